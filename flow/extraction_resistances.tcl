# Cut resistances for extraction, as the technology LEF gives them
#
# The platform's wire settings, which every stage reads for its estimates, also overwrite the
# resistance that the database keeps for each via layer (2 mOhm for Via1 against the LEF's 20 Ohm),
# and extraction reads the database's value. Sign-off's extraction sets the LEF's values again, so
# extraction in the flow does so too: the routed repair, the final parasitics and the partition's
# views and clock insertion table then see the vias that sign-off sees.
set channel [open $::env(TECH_LEF)]
set lef [read $channel]
close $channel
set cuts 0
foreach {block name body} [regexp -all -inline {\nLAYER (\S+)\n(.*?)\nEND \1\M} $lef] {
  if { ![regexp {\mTYPE\s+CUT\s*;} $body] || ![regexp {\mRESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms] } {
    continue
  }
  set layer [[ord::get_db_tech] findLayer $name]
  if { $layer eq "NULL" } {
    utl::error FLW 990 "Cut layer $name of the technology LEF is not in the database."
  }
  $layer setResistance $ohms
  incr cuts
}
if { $cuts == 0 } {
  utl::error FLW 991 "No cut layer with a resistance in $::env(TECH_LEF)."
}
puts "Extraction: resistances of $cuts cut layers from the technology LEF"
