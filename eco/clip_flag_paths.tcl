# Worst paths through the clip flag logic and elsewhere

# Read a top with sign-off's parasitics and constraints, in one mode at one corner
foreach library $::env(PATHS_LIBS) {
  read_liberty $library
}
read_db $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)
# Sign-off writes the loads of its constraints in fF
set_cmd_units -capacitance fF
read_sdc $::env(PATHS_SDC)

# Every path through the new logic crosses one of the patch's nets and ends at a flag or at bit 2 of
# the read data register. The rest are the register paths that end elsewhere, compared with the same
# paths of the frozen top, which has no patch.
set nets [get_nets -quiet eco_clip_*]
if { $::env(PATHS_PATCH) && [llength $nets] == 0 } {
  error "no net of the patch in $::env(PATHS_DB)"
}
set patch_ends {}
foreach pin [get_pins -quiet {spare_*_0_flop/D u_registers.bus_read_data[2]$_DFFE_PP0P_/D}] {
  lappend patch_ends [get_full_name $pin]
}

# Worst path of a search that the filter keeps
proc worst { delay through keep } {
  foreach path [find_timing_paths -path_delay $delay {*}$through -group_path_count 200 -endpoint_path_count 1 \
                  -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if { [{*}$keep $start $end] } {
      return $path
    }
  }
  return ""
}
proc any_path { start end } {
  return 1
}
proc register_path_elsewhere { start end } {
  if { [get_property $start is_port] || [get_property $end is_port] } {
    return 0
  }
  return [expr { [lsearch -exact $::patch_ends [get_full_name $end]] < 0 }]
}

# Print the worst setup and hold path of each scope
set report [open $::env(PATHS_REPORT) w]
foreach kind { setup hold } {
  set delay [expr { $kind eq "setup" ? "max" : "min" }]
  set scopes [list elsewhere {} register_path_elsewhere]
  if { $::env(PATHS_PATCH) } {
    set scopes [concat [list patch [list -through $nets] any_path] $scopes]
  }
  foreach { scope through keep } $scopes {
    set path [worst $delay $through $keep]
    if { $path eq "" } {
      error "no $kind path $scope"
    }
    set line [format "%-6s %-5s %-5s %-9s slack %8.3f  %s -> %s" $::env(PATHS_MODE) $::env(PATHS_CORNER) \
      $kind $scope [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $report $line
  }
  if { $::env(PATHS_PATCH) } {
    report_checks -path_delay $delay -through $nets -format full_clock_expanded -fields { slew cap fanout } \
      -digits 3
  }
}
close $report
