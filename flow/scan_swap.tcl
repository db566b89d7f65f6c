# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Map each flop to its mux-D twin
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  utl::error FLW 901 "The scan_en port drives no net."
}

# Swap every plain flop
# The swap makes a new instance under the old name, so that registers still pair with the source.
# Until the chains are stitched, SCD takes the functional data, so shift behaves as capture.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_twins $master_name] } {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [[$iterm getMTerm] getSigType] ni { POWER GROUND } } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}.unscanned"
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  odb::dbInst_destroy $inst
  foreach { pin net } $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect [dict get $connections D]
  incr swapped
}
puts "Scan flops swapped in: $swapped"
