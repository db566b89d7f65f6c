# Amplifier-model partition, functional mode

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

# Port loads and driving cells of the placed partitions, generated from the routed top
# The path counts from the checkout, where every tool runs, since synthesis copies this file into the
# build folder. The fragment leaves the driving cells out under SDC_NO_DRIVERS, for the timing views.
source constraints/amp_model/context.sdc

# clock arrivals at the port registers
source /opt/signoff/sdc.tcl
set sample_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# Port budgets outside the partition, in ns after the mean clock arrival. Every data port has a
# register on each side of the boundary and a short route to the hub between them, so each side
# gets half of the usable cycle, rounded down: 7.518 less 0.23 ns on clk. A ring hop runs from one
# node's register to the next node's through the top's channel, so each partition keeps 10 ns of the
# 40 ns ring cycle and the top's wire gets the other 20.
set port_budgets {
    in_data     input   sample  3.6
    in_valid    input   sample  3.6
    ref_data    input   sample  3.6
    ref_valid   input   sample  3.6
    out_data    output  sample  3.6
    out_valid   output  sample  3.6
    ring_in_*   input   ring    30.0
    ring_out_*  output  ring    30.0
}

# apply the budgets
foreach {ports direction clock budget} $port_budgets {
    set arrival [set ${clock}_arrival]
    set_${direction}_delay {*}$arrival -max $budget [get_ports $ports]
    set_${direction}_delay {*}$arrival -min 0.0 [get_ports $ports]
}

# Scan ports carry nothing in this mode. They keep the budget of the other ports on their clock:
# chains 0 to 3 run on clk and chain 4 on ring_clk.
set_input_delay {*}$sample_arrival -max 3.6 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$sample_arrival -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$sample_arrival -max 3.6 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$sample_arrival -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$ring_arrival -max 20.0 [get_ports {scan_in[4]}]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_arrival -max 20.0 [get_ports {scan_out[4]}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {scan_out[4]}]

# Bound the raw resets to one sample cycle. Both are asynchronous and reach only the reset
# synchronizers' clear pins, so they are timed by this limit alone.
set_max_delay -ignore_clock_latency 7.518 -from [get_ports {rst_n ring_rst_n}]
# Drop the hold checks of the raw resets, which release only through the synchronizers.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Bound ring_clk to clk paths to one sample cycle. The ring node loads the held command at the edge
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
