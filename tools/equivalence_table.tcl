# Table of the unit proofs
#
# tclsh equivalence_table.tcl DIR PROOF..
# PROOF is UNIT-alone or UNIT-NETLIST-INSTANCE, as equivalence_units.mk names them; each folder holds
# the checker's report.json. A proof without a report is listed as such.

package require json

lassign $argv folder
set proofs [lrange $argv 1 end]
if { $folder eq "" || [llength $proofs] == 0 } {
  puts stderr "usage: tclsh equivalence_table.tcl DIR PROOF.."
  exit 1
}

set format "%-18s %-7s %-24s %7s %7s %-16s %8s %8s"
puts [format $format unit netlist placement cells points verdict wall_s budget_s]
foreach proof $proofs {
  set words [split $proof -]
  set unit [lindex $words 0]
  if { [lindex $words 1] eq "alone" } {
    set netlist alone
    set placement -
    set path [file join $folder $unit alone]
  } else {
    lassign [lrange $words 1 end] netlist placement
    set path [file join $folder $unit $netlist $placement]
  }

  # Count the cells compared
  set cells -
  if { [file exists [file join $path cut cut.log]] } {
    set channel [open [file join $path cut cut.log]]
    set text [read $channel]
    close $channel
    if { [regexp {: (\d+) flip-flops and clock gates, (\d+) other cells} $text -> registers gates] } {
      set cells [expr { $registers + $gates }]
    }
  } elseif { [file exists [file join $path synth units.txt]] } {
    set channel [open [file join $path synth units.txt]]
    set text [read $channel]
    close $channel
    regexp {\ntotal\s+(\d+)} $text -> cells
  }

  # Read the verdict
  set report [file join $path report.json]
  if { ![file exists $report] } {
    puts [format $format $unit $netlist $placement $cells - "no report" - -]
    continue
  }
  set channel [open $report]
  set result [json::json2dict [read $channel]]
  close $channel
  set points [dict get $result comparison compare_points_compared]
  set wall [format %.1f [dict get $result resources wall_s]]
  set budget [dict get $result budgets wall_s]
  puts [format $format $unit $netlist $placement $cells $points [dict get $result verdict] $wall $budget]
}
