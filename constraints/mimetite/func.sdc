# Mimetite top level, functional mode

# sample clock
create_clock -name clk -period 7.518 [get_ports clk]

# ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# clock margins
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold scan_en low: the clock gates follow their enables and the scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low: the reset synchronizers drive the resets and their bypass is idle
set_case_analysis 0 [get_ports test_mode]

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

# carrier bus, west edge
set carrier_inputs [get_ports {car_data* car_valid}]
set_input_delay {*}$sample_arrival -max 3.4 $carrier_inputs
set_input_delay {*}$sample_arrival -min 0.0 $carrier_inputs

# reference streams, south edge
set reference_inputs [get_ports {ref_data* ref_valid*}]
set_input_delay {*}$sample_arrival -max 4.1 $reference_inputs
set_input_delay {*}$sample_arrival -min 0.0 $reference_inputs

# port outputs, east edge
set port_outputs [get_ports {out_data* out_valid*}]
set_output_delay {*}$sample_arrival -max 3.0 $port_outputs
set_output_delay {*}$sample_arrival -min 0.0 $port_outputs

# configuration ring, north edge
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}$ring_arrival -max 20.0 $ring_inputs
set_input_delay {*}$ring_arrival -min 0.0 $ring_inputs
set_output_delay {*}$ring_arrival -max 20.0 $ring_outputs
set_output_delay {*}$ring_arrival -min 0.0 $ring_outputs

# Scan ports carry nothing in this mode. They get half of their clock's usable cycle, as the
# partition ports do: chains 0 to 7 run on clk and chain 8 on ring_clk.
set scan_sample_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_sample_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$sample_arrival -max 3.6 $scan_sample_inputs
set_input_delay {*}$sample_arrival -min 0.0 $scan_sample_inputs
set_output_delay {*}$sample_arrival -max 3.6 $scan_sample_outputs
set_output_delay {*}$sample_arrival -min 0.0 $scan_sample_outputs
set_input_delay {*}$ring_arrival -max 20.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_arrival -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {scan_out[8]}]

# Bound the raw resets to one sample cycle. Both are asynchronous and reach only the reset
# synchronizers of the top and the partitions, so they are timed by this limit alone.
set_max_delay -ignore_clock_latency 7.518 -from [get_ports {rst_n ring_rst_n}]

# Drop the hold checks of the raw resets, which release only through the synchronizers.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Bound ring_clk to clk paths to one sample cycle. The ring head loads the held command at the edge
# that raises the request, and the clk side takes the command two synchronizer stages later.
set_max_delay -ignore_clock_latency 7.518 -from [get_clocks ring_clk] -to [get_clocks clk]

# Drop the hold checks of ring_clk to clk paths. They end only on the request synchronizer's first
# stage and on the bus registers, which load the held command only while it is stable.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Bound clk to ring_clk paths to one sample cycle. The answer and the acknowledge are registered
# in the clk domain, and the ring side takes the answer two synchronizer stages after the acknowledge.
# The clk domain's synchronized reset crosses here too, into a two-flop synchronizer on the ring side.
set_max_delay -ignore_clock_latency 7.518 -from [get_clocks clk] -to [get_clocks ring_clk]

# Drop the hold checks of clk to ring_clk paths. They end only on synchronizers' first stages and on
# the result registers, which load the held answer only while it is stable.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
