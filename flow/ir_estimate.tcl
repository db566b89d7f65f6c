# Inputs of the final IR estimate

# Give every net the activity of the sustained workload
# The workload brings one sample every two clk cycles, so a data bit of random samples toggles 0.25
# times a cycle. The default, 0.1 at the inputs and propagated through the multiplier array, gave the
# partition 25 times the workload's power in run S3.
set_power_activity -global -activity 0.25

# Take the grid's resistances from the technology LEF
# The database keeps the platform's wire settings in its layers, fits for signal wires that give Metal1
# ten times the kit's sheet resistance and every via a tenth of the kit's. Extraction takes the cut
# layers' values from the LEF again (flow/extraction_resistances.tcl), and the IR estimate takes every
# layer's here, in the corners, which only it reads. set_layer_rc takes the Liberty's kilohms.
set channel [open $::env(TECH_LEF)]
set lef [read $channel]
close $channel
set layers 0
foreach {block name body} [regexp -all -inline {\nLAYER (\S+)\n(.*?)\nEND \1\M} $lef] {
  if { ![regexp {\n\s*RESISTANCE (RPERSQ )?([0-9.eE+-]+) ;} $body -> per_square ohms] } {
    continue
  }
  incr layers
  foreach corner $::env(CORNERS) {
    if { $per_square ne "" } {
      set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $name] getWidth]]
      set_layer_rc -corner $corner -layer $name -resistance [expr { $ohms / $width / 1000.0 }]
    } else {
      set_layer_rc -corner $corner -via $name -resistance [expr { $ohms / 1000.0 }]
    }
  }
}
if { $layers == 0 } {
  error "no layer resistance found in $::env(TECH_LEF)"
}
puts "IR estimate: activity 0.25, resistances of $layers layers from the technology LEF"

# Count each hardened partition with its own workload power
# The partition's timing view carries no power, so the top would see none of its current.
if { [env_var_exists_and_non_empty IR_PARTITION_POWER] } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $::env(PARTITION) } {
      set_pdnsim_inst_power -inst [$inst getName] -power $::env(IR_PARTITION_POWER)
    }
  }
}
