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

# Port budgets outside the partition, in ns after the mean clock arrival. Both clocks run at 40 ns,
# so every data, ring and scan port gets 20 ns outside and the rest of the cycle inside. A scan input
# gets 30 ns, because the top drives it from a lockup latch that opens at the falling edge, or from
# its own scan input, whose tester budget is 20 ns.
set port_budgets {
    in_*         input   sample  20.0
    ref_*        input   sample  20.0
    out_*        output  sample  20.0
    ring_in_*    input   ring    20.0
    ring_out_*   output  ring    20.0
    scan_in[0]   input   sample  30.0
    scan_in[1]   input   sample  30.0
    scan_in[2]   input   sample  30.0
    scan_in[3]   input   sample  30.0
    scan_in[4]   input   ring    30.0
    scan_out[0]  output  sample  20.0
    scan_out[1]  output  sample  20.0
    scan_out[2]  output  sample  20.0
    scan_out[3]  output  sample  20.0
    scan_out[4]  output  ring    20.0
}

# apply the budgets
foreach {ports direction clock budget} $port_budgets {
    set arrival [set ${clock}_arrival]
    set_${direction}_delay {*}$arrival -max $budget [get_ports $ports]
    set_${direction}_delay {*}$arrival -min 0.0 [get_ports $ports]
}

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
