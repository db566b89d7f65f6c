# Cut resistances for extraction, as the technology LEF gives them
#
# The platform's wire settings, which every stage reads for its estimates, also overwrite the
# resistance that the database keeps for each cut layer (2 mOhm for Via1 against the LEF's 20 Ohm),
# and extraction reads the database's value. Sign-off's extraction sets the LEF's values again, so
# extraction in the flow does so too: the routed repair, the final parasitics and the partition's
# views and clock insertion table then see the vias that sign-off sees. Wires take their resistance
# from the extraction rules, which is why the routing layers are left as they are.

# Read the statements of the technology LEF without its comments
# The LEF keeps an old value of Via3 (0.68 ohm) in a commented line above the live one (20 ohm).
set channel [open $::env(TECH_LEF)]
set statements {}
foreach line [split [read $channel] "\n"] {
  set line [regsub {#.*} $line ""]
  set words [regexp -all -inline {[^\s;]+} $line]
  if { [llength $words] > 0 } {
    lappend statements [list $words [string match "*;*" $line]]
  }
}
close $channel

# Collect the resistance of each cut layer and each via
set cut_ohms {}
set via_ohms {}
set section ""
set name ""
foreach statement $statements {
  lassign $statement words closed
  set keyword [string toupper [lindex $words 0]]
  if { $section eq "" } {
    if { !$closed && $keyword in { LAYER VIA VIARULE } && [llength $words] >= 2 } {
      lassign [list $keyword [lindex $words 1] 0] section name cut
    }
    continue
  }
  if { $keyword eq "END" } {
    if { [lindex $words 1] eq $name } {
      set section ""
    }
    continue
  }
  if { $section eq "LAYER" && $keyword eq "TYPE" } {
    set cut [expr { [string toupper [lindex $words 1]] eq "CUT" }]
  }
  if { $keyword ne "RESISTANCE" } {
    continue
  }
  set value [lindex $words end]
  if { ![string is double -strict $value] } {
    utl::error FLW 992 "$::env(TECH_LEF): no number in the resistance of $name: [join $words]"
  }
  switch -- $section {
    LAYER { if { $cut } { dict set cut_ohms $name $value } }
    VIA { dict set via_ohms $name $value }
  }
}

# Set every cut layer and via of the database from the LEF
# A cut layer or via that the LEF gives no resistance would keep the platform's setting, so it stops
# the flow instead.
set tech [ord::get_db_tech]
set cuts 0
foreach layer [$tech getLayers] {
  if { [$layer getType] ne "CUT" } {
    continue
  }
  if { ![dict exists $cut_ohms [$layer getName]] } {
    utl::error FLW 990 "Cut layer [$layer getName] has no resistance in $::env(TECH_LEF)."
  }
  $layer setResistance [dict get $cut_ohms [$layer getName]]
  incr cuts
}
if { $cuts == 0 } {
  utl::error FLW 991 "No cut layer in the database."
}
set vias 0
foreach via [$tech getVias] {
  if { ![dict exists $via_ohms [$via getName]] } {
    utl::error FLW 993 "Via [$via getName] has no resistance in $::env(TECH_LEF)."
  }
  $via setResistance [dict get $via_ohms [$via getName]]
  incr vias
}
puts "Extraction: resistances of $cuts cut layers and $vias vias from the technology LEF\
  ([join [lmap {layer ohms} $cut_ohms { string cat $layer " " $ohms }] {, }] ohm)"
