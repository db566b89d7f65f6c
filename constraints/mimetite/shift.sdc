# Mimetite top level, scan shift mode

# sample clock, at the shift rate
create_clock -name clk -period 40.0 [get_ports clk]

# ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# clock margins
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold scan_en high: every scan flop takes its chain input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high: the raw resets bypass their synchronizers, as the tester drives them
set_case_analysis 1 [get_ports test_mode]

# port loads
set_load 0.020 [all_outputs]

# Hold every net to the kit's fanout limit of 8, also a net that a partition's output drives, whose
# view carries no limit of its own
set_max_fanout 8 [current_design]

# Drive every input, the clocks too, from a neighbour's buffer. Timing views are written with
# SDC_NO_DRIVERS set.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# clock arrivals at the port registers
source /opt/signoff/sdc.tcl
set sample_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# sample ports and clk chains
set sample_inputs [get_ports {car_* ref_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set sample_outputs [get_ports {out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$sample_arrival -max 20.0 $sample_inputs
set_input_delay {*}$sample_arrival -min 0.0 $sample_inputs
set_output_delay {*}$sample_arrival -max 20.0 $sample_outputs
set_output_delay {*}$sample_arrival -min 0.0 $sample_outputs

# ring ports and ring chain
set ring_inputs [get_ports {ring_in_* scan_in[8]}]
set ring_outputs [get_ports {ring_out_* scan_out[8]}]
set_input_delay {*}$ring_arrival -max 20.0 $ring_inputs
set_input_delay {*}$ring_arrival -min 0.0 $ring_inputs
set_output_delay {*}$ring_arrival -max 20.0 $ring_outputs
set_output_delay {*}$ring_arrival -min 0.0 $ring_outputs

# scan port limits, toward the tester
# The 25 MHz shift leaves 20 ns outside each port, so the kit's tables bind: they end at 2.5074 ns
set_max_transition 2.5074 [get_ports {scan_in* scan_out* scan_en test_mode}]
# The tester's stand-in driver, sg13g2_buf_4, may drive 1.2 pF (max_capacitance, slow corner)
set_max_capacitance 1.2 [get_ports scan_in*]
# The 20 fF load above is the tester's; the timer skips the load of scan_en and test_mode, constant here

# Bound the raw resets as in functional mode. With test_mode high they reach every register's
# clear pin, the clock gates' enables, the ring head's synchronizer of the clk reset and the
# partitions' reset pins.
set_max_delay -ignore_clock_latency 7.518 -from [get_ports {rst_n ring_rst_n}]

# Drop the hold checks of the raw resets. The tester changes them only with the clocks stopped, so
# no register sees a release near its clock edge.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Bound ring_clk to clk paths as in functional mode. The chains never cross between the clocks,
# so only the ring head's handshake crosses, and it keeps the functional limit.
set_max_delay -ignore_clock_latency 7.518 -from [get_clocks ring_clk] -to [get_clocks clk]

# Drop the hold checks of ring_clk to clk paths. They end only on the request synchronizer's first
# stage and on the bus registers, which load the held command only while it is stable.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Bound clk to ring_clk paths as in functional mode, for the same handshake.
set_max_delay -ignore_clock_latency 7.518 -from [get_clocks clk] -to [get_clocks ring_clk]

# Drop the hold checks of clk to ring_clk paths. They end only on the acknowledge synchronizer's first
# stage and on the result registers, which load the held answer only while it is stable.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
