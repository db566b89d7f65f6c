# Amplifier-model partition, scan shift mode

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

# Port loads and driving cells of the placed partitions, generated from the routed top
# The path counts from the checkout, where every tool runs, since synthesis copies this file into the
# build folder. The fragment leaves the driving cells out under SDC_NO_DRIVERS, for the timing views.
source constraints/amp_model/context.sdc

# clock arrivals at the port registers
source /opt/signoff/sdc.tcl
set sample_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# sample ports
set sample_inputs [get_ports {in_* ref_* scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set sample_outputs [get_ports {out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$sample_arrival -max 20.0 $sample_inputs
set_input_delay {*}$sample_arrival -min 0.0 $sample_inputs
set_output_delay {*}$sample_arrival -max 20.0 $sample_outputs
set_output_delay {*}$sample_arrival -min 0.0 $sample_outputs

# ring ports
set ring_inputs [get_ports {ring_in_* scan_in[4]}]
set ring_outputs [get_ports {ring_out_* scan_out[4]}]
set_input_delay {*}$ring_arrival -max 20.0 $ring_inputs
set_input_delay {*}$ring_arrival -min 0.0 $ring_inputs
set_output_delay {*}$ring_arrival -max 20.0 $ring_outputs
set_output_delay {*}$ring_arrival -min 0.0 $ring_outputs

# scan port limits
# The top's lockup latch (sg13g2_dllrq_1) has D setup and hold tables up to 2.5074 ns, slow corner
set_max_transition 2.5074 [get_ports scan_out*]
# The port loads, 20 fF at least, cover that latch's D pin: 2.11 fF at the slow corner, 2.43 fF at the fast one
# The latch's Q gives edges of 1.88 ns at most (0.3 pF, slow corner), inside the kit's 2.5074 ns
set_max_transition 2.5074 [get_ports scan_in*]
# Half the 0.3 pF that the latch's Q may drive (slow corner), leaving the other half to the top's wire
set_max_capacitance 0.150 [get_ports scan_in*]
# Edges from the top's buffers within the kit's 2.5074 ns; the timer skips the load of a constant port
set_max_transition 2.5074 [get_ports {scan_en test_mode}]

# Bound the raw resets as in functional mode. With test_mode high they reach every register's
# clear pin, the clock gates' enables and the ring side's synchronizer of the clk reset.
set_max_delay -ignore_clock_latency 7.518 -from [get_ports {rst_n ring_rst_n}]
# Drop the hold checks of the raw resets. The tester changes them only with the clocks stopped, so
# no register sees a release near its clock edge.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Bound ring_clk to clk paths as in functional mode. The chains never cross between the clocks,
# so only the ring node's handshake crosses, and it keeps the functional limit.
set_max_delay -ignore_clock_latency 7.518 -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop the hold checks of ring_clk to clk paths. They end only on the request synchronizer's first
# stage and on the bus registers, which load the held command only while it is stable.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Bound clk to ring_clk paths as in functional mode, for the same handshake.
set_max_delay -ignore_clock_latency 7.518 -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop the hold checks of clk to ring_clk paths. They end only on the acknowledge synchronizer's first
# stage and on the result registers, which load the held answer only while it is stable.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
