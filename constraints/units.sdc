# Unit synthesized alone, port delays

# The lines ahead of this file give the level's clocks on the unit's clock ports (unit_clocks) and
# its other ports (unit_inputs, unit_outputs).

# Ring ports follow ring_clk in a unit that has both clocks, and every other port follows the first
# clock of the unit.
set port_clock {}
foreach port [concat $unit_inputs $unit_outputs] {
    set clock [lindex $unit_clocks 0]
    if {[string match ring_* $port] && "ring_clk" in $unit_clocks} {
        set clock ring_clk
    }
    dict set port_clock $port $clock
}

# Nearly every port of a unit is driven or taken by a register of the neighbouring unit, so each
# input arrives 0.5 ns after its clock edge and each output is due 0.5 ns before the next one.
foreach port $unit_inputs {
    set_input_delay 0.5 -clock [dict get $port_clock $port] [get_ports $port]
}
foreach port $unit_outputs {
    set_output_delay 0.5 -clock [dict get $port_clock $port] [get_ports $port]
}

# Hold the test controls low, as the level does
foreach port $unit_test_ports {
    set_case_analysis 0 [get_ports $port]
}
