# Lane multipliers

# Each lane's fading multiplier registers are held in the lane channel that its delay line's SRAM
# faces, beside the samples that they take, while global placement places their logic around them.
# Left to the placer, several multipliers went to the strip east of the SRAM column, which also
# carries every vertical route between the lane channels.
set keep_out $::env(SRAM_PIN_KEEP_OUT)
set columns 8
set column_pitch 40.0
foreach index [lsort -integer [dict keys $delay_lines]] {
  set sram [dict get $delay_lines $index]
  set box [$sram getBBox]
  set right [expr { [$box xMax] / double($dbu) }]
  if { [$sram getOrient] eq "R0" } {
    set top [expr { [$box yMin] / double($dbu) - $keep_out }]
    set bottom [expr { [$box yMin] / double($dbu) - $lane_channel }]
  } else {
    set bottom [expr { [$box yMax] / double($dbu) + $keep_out }]
    set top [expr { [$box yMax] / double($dbu) + $lane_channel }]
  }
  set bottom [expr { max($bottom, $core_bottom) }]
  set top [expr { min($top, $core_top) }]

  # Spread the registers in a grid over the east half of the channel
  set registers [lsort -dictionary [lmap inst [$block getInsts] {
    expr { [string match "u_lane${index}.u_multiply_*" [$inst getName]] ? $inst : [continue] } }]]
  if { ![llength $registers] } {
    utl::error FLW 966 "Lane $index has no fading multiplier registers."
  }
  set rows [expr { int(ceil([llength $registers] / double($columns))) }]
  set position 0
  foreach inst $registers {
    set x [expr { $right - $column_pitch * (1 + $position % $columns) }]
    set y [expr { $bottom + ($top - $bottom) * (0.5 + $position / $columns) / $rows }]
    hold_at $inst [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    incr position
  }
  puts [format "Lane %d: %d multiplier registers held from x %.1f to %.1f, y %.1f to %.1f" $index \
    [llength $registers] [expr { $right - $column_pitch * $columns }] [expr { $right - $column_pitch }] $bottom $top]
}
