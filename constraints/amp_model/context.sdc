# Partition port context, written by flow/partition_context.tcl (make partition-context) from run N3: build/flat/so_mimetite/layout/final.v with build/flat/so_mimetite/parasitics/slow_1p08V_125C.spef
# Parasitics of 19:42:10 Wednesday December 23, 2026, partition view build/amp_model/views/amp_model_slow.lib.
# Do not edit: run make partition-context on the new routed top.

# Each load is the capacitance outside the partition on the pin's net, the worst of
# u_amp0, u_amp1, u_amp2, u_amp3 at the slow corner in sign-off's extraction of the routed top, with
# 10% added and rounded up to 5 fF. The margin covers the repairs and antenna diodes that the
# top still adds on these nets, and the rounding keeps a new measurement from changing every line.

# Output loads, none below the specification's 20 fF, with the measured load and its placement
set_load 0.020 [get_ports {out_data[0]}] ;# 11.3 fF at u_amp0, kept
set_load 0.020 [get_ports {out_data[1]}] ;# 12.8 fF at u_amp1
set_load 0.020 [get_ports {out_data[2]}] ;# 12.0 fF at u_amp0
set_load 0.020 [get_ports {out_data[3]}] ;# 11.6 fF at u_amp3, kept
set_load 0.020 [get_ports {out_data[4]}] ;# 12.5 fF at u_amp2
set_load 0.020 [get_ports {out_data[5]}] ;# 12.3 fF at u_amp1, kept
set_load 0.020 [get_ports {out_data[6]}] ;# 9.7 fF at u_amp0
set_load 0.020 [get_ports {out_data[7]}] ;# 10.2 fF at u_amp0
set_load 0.020 [get_ports {out_data[8]}] ;# 14.2 fF at u_amp0, kept
set_load 0.020 [get_ports {out_data[9]}] ;# 12.9 fF at u_amp1
set_load 0.020 [get_ports {out_data[10]}] ;# 12.2 fF at u_amp0
set_load 0.020 [get_ports {out_data[11]}] ;# 14.2 fF at u_amp0
set_load 0.020 [get_ports {out_data[12]}] ;# 11.1 fF at u_amp1
set_load 0.020 [get_ports {out_data[13]}] ;# 12.8 fF at u_amp0
set_load 0.020 [get_ports {out_data[14]}] ;# 13.8 fF at u_amp2, kept
set_load 0.020 [get_ports {out_data[15]}] ;# 10.0 fF at u_amp0
set_load 0.020 [get_ports {out_data[16]}] ;# 12.6 fF at u_amp3, kept
set_load 0.020 [get_ports {out_data[17]}] ;# 15.4 fF at u_amp0, kept
set_load 0.020 [get_ports {out_data[18]}] ;# 12.1 fF at u_amp0, kept
set_load 0.020 [get_ports {out_data[19]}] ;# 11.6 fF at u_amp0
set_load 0.020 [get_ports {out_data[20]}] ;# 10.8 fF at u_amp2
set_load 0.020 [get_ports {out_data[21]}] ;# 10.2 fF at u_amp2
set_load 0.020 [get_ports {out_data[22]}] ;# 12.3 fF at u_amp0
set_load 0.020 [get_ports {out_data[23]}] ;# 11.7 fF at u_amp1
set_load 0.020 [get_ports {out_valid}] ;# 8.7 fF at u_amp0
set_load 0.020 [get_ports {ring_out_data[0]}] ;# 11.1 fF at u_amp3, kept
set_load 0.020 [get_ports {ring_out_data[1]}] ;# 7.1 fF at u_amp0
set_load 0.020 [get_ports {ring_out_data[2]}] ;# 8.4 fF at u_amp3, kept
set_load 0.020 [get_ports {ring_out_data[3]}] ;# 7.8 fF at u_amp3
set_load 0.020 [get_ports {ring_out_data[4]}] ;# 9.1 fF at u_amp3, kept
set_load 0.020 [get_ports {ring_out_data[5]}] ;# 10.1 fF at u_amp1
set_load 0.020 [get_ports {ring_out_data[6]}] ;# 9.9 fF at u_amp1
set_load 0.020 [get_ports {ring_out_data[7]}] ;# 9.8 fF at u_amp1
set_load 0.020 [get_ports {ring_out_valid}] ;# 10.5 fF at u_amp1, kept
set_load 0.020 [get_ports {scan_out[0]}] ;# 9.5 fF at u_amp3, kept
set_load 0.020 [get_ports {scan_out[1]}] ;# 10.4 fF at u_amp1
set_load 0.020 [get_ports {scan_out[2]}] ;# 10.0 fF at u_amp3, kept
set_load 0.020 [get_ports {scan_out[3]}] ;# 10.7 fF at u_amp1
set_load 0.020 [get_ports {scan_out[4]}] ;# 11.3 fF at u_amp1, kept

# Drive each input, the clocks too, as the top does in the placement with the slowest edge: its cell,
# and the wire and pins of the top and other placements on the net as a load. The edge at the pin then
# follows the partition's own load too. Note that the cell's delay counts after the input delay, on top
# of the port budget. Each line shows the edge that the top gives and its placement. Timing views are
# written with SDC_NO_DRIVERS set, since the top counts its own drivers.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell sg13g2_inv_8 -pin Y -from_pin A [get_ports {clk}] ;# 0.123 ns at u_amp3
    set_load 0.130 [get_ports {clk}] ;# 117.5 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {in_data[0]}] ;# 1.062 ns at u_amp2, as in_data[14], kept
    set_load 0.015 [get_ports {in_data[0]}] ;# 12.5 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {in_data[1]}] ;# 1.062 ns at u_amp2, as in_data[14], kept, as in_data[0]
    set_load 0.015 [get_ports {in_data[1]}] ;# 12.5 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {in_data[2]}] ;# 1.062 ns at u_amp2, as in_data[14], kept, as in_data[0]
    set_load 0.015 [get_ports {in_data[2]}] ;# 12.5 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {in_data[3]}] ;# 1.062 ns at u_amp2, as in_data[14], kept, as in_data[0]
    set_load 0.015 [get_ports {in_data[3]}] ;# 12.5 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {in_data[4]}] ;# 1.062 ns at u_amp2, as in_data[14], kept, as in_data[0]
    set_load 0.015 [get_ports {in_data[4]}] ;# 12.5 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {in_data[5]}] ;# 1.062 ns at u_amp2, as in_data[14], kept, as in_data[0]
    set_load 0.015 [get_ports {in_data[5]}] ;# 12.5 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {in_data[6]}] ;# 1.062 ns at u_amp2, as in_data[14], kept, as in_data[0]
    set_load 0.015 [get_ports {in_data[6]}] ;# 12.5 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {in_data[7]}] ;# 1.062 ns at u_amp2, as in_data[14], kept, as in_data[0]
    set_load 0.015 [get_ports {in_data[7]}] ;# 12.5 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {in_data[8]}] ;# 1.062 ns at u_amp2, as in_data[14], kept, as in_data[0]
    set_load 0.015 [get_ports {in_data[8]}] ;# 12.5 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {in_data[9]}] ;# 1.062 ns at u_amp2, as in_data[14], kept, as in_data[0]
    set_load 0.015 [get_ports {in_data[9]}] ;# 12.5 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {in_data[10]}] ;# 1.062 ns at u_amp2, as in_data[14], kept, as in_data[0]
    set_load 0.015 [get_ports {in_data[10]}] ;# 12.5 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {in_data[11]}] ;# 1.062 ns at u_amp2, as in_data[14], kept, as in_data[0]
    set_load 0.015 [get_ports {in_data[11]}] ;# 12.5 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {in_data[12]}] ;# 1.062 ns at u_amp2, as in_data[14], kept, as in_data[0]
    set_load 0.015 [get_ports {in_data[12]}] ;# 12.5 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {in_data[13]}] ;# 1.062 ns at u_amp2, as in_data[14], kept, as in_data[0]
    set_load 0.015 [get_ports {in_data[13]}] ;# 12.5 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {in_data[14]}] ;# 1.062 ns at u_amp2, as in_data[14], kept, as in_data[0]
    set_load 0.015 [get_ports {in_data[14]}] ;# 12.5 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {in_data[15]}] ;# 1.062 ns at u_amp2, as in_data[14], kept, as in_data[0]
    set_load 0.015 [get_ports {in_data[15]}] ;# 12.5 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {in_data[16]}] ;# 1.062 ns at u_amp2, as in_data[14], kept, as in_data[0]
    set_load 0.015 [get_ports {in_data[16]}] ;# 12.5 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {in_data[17]}] ;# 1.062 ns at u_amp2, as in_data[14], kept, as in_data[0]
    set_load 0.015 [get_ports {in_data[17]}] ;# 12.5 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {in_data[18]}] ;# 1.062 ns at u_amp2, as in_data[14], kept, as in_data[0]
    set_load 0.015 [get_ports {in_data[18]}] ;# 12.5 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {in_data[19]}] ;# 1.062 ns at u_amp2, as in_data[14], kept, as in_data[0]
    set_load 0.015 [get_ports {in_data[19]}] ;# 12.5 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {in_data[20]}] ;# 1.062 ns at u_amp2, as in_data[14], kept, as in_data[0]
    set_load 0.015 [get_ports {in_data[20]}] ;# 12.5 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {in_data[21]}] ;# 1.062 ns at u_amp2, as in_data[14], kept, as in_data[0]
    set_load 0.015 [get_ports {in_data[21]}] ;# 12.5 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {in_data[22]}] ;# 1.062 ns at u_amp2, as in_data[14], kept, as in_data[0]
    set_load 0.015 [get_ports {in_data[22]}] ;# 12.5 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {in_data[23]}] ;# 1.062 ns at u_amp2, as in_data[14], kept, as in_data[0]
    set_load 0.015 [get_ports {in_data[23]}] ;# 12.5 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {in_valid}] ;# 0.738 ns at u_amp0, kept
    set_load 0.020 [get_ports {in_valid}] ;# 15.0 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ref_data[0]}] ;# 0.886 ns at u_amp2, as ref_data[20], kept
    set_load 0.150 [get_ports {ref_data[0]}] ;# 133.8 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ref_data[1]}] ;# 0.886 ns at u_amp2, as ref_data[20], kept, as ref_data[0]
    set_load 0.150 [get_ports {ref_data[1]}] ;# 133.8 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ref_data[2]}] ;# 0.886 ns at u_amp2, as ref_data[20], kept, as ref_data[0]
    set_load 0.150 [get_ports {ref_data[2]}] ;# 133.8 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ref_data[3]}] ;# 0.886 ns at u_amp2, as ref_data[20], kept, as ref_data[0]
    set_load 0.150 [get_ports {ref_data[3]}] ;# 133.8 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ref_data[4]}] ;# 0.886 ns at u_amp2, as ref_data[20], kept, as ref_data[0]
    set_load 0.150 [get_ports {ref_data[4]}] ;# 133.8 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ref_data[5]}] ;# 0.886 ns at u_amp2, as ref_data[20], kept, as ref_data[0]
    set_load 0.150 [get_ports {ref_data[5]}] ;# 133.8 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ref_data[6]}] ;# 0.886 ns at u_amp2, as ref_data[20], kept, as ref_data[0]
    set_load 0.150 [get_ports {ref_data[6]}] ;# 133.8 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ref_data[7]}] ;# 0.886 ns at u_amp2, as ref_data[20], kept, as ref_data[0]
    set_load 0.150 [get_ports {ref_data[7]}] ;# 133.8 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ref_data[8]}] ;# 0.886 ns at u_amp2, as ref_data[20], kept, as ref_data[0]
    set_load 0.150 [get_ports {ref_data[8]}] ;# 133.8 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ref_data[9]}] ;# 0.886 ns at u_amp2, as ref_data[20], kept, as ref_data[0]
    set_load 0.150 [get_ports {ref_data[9]}] ;# 133.8 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ref_data[10]}] ;# 0.886 ns at u_amp2, as ref_data[20], kept, as ref_data[0]
    set_load 0.150 [get_ports {ref_data[10]}] ;# 133.8 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ref_data[11]}] ;# 0.886 ns at u_amp2, as ref_data[20], kept, as ref_data[0]
    set_load 0.150 [get_ports {ref_data[11]}] ;# 133.8 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ref_data[12]}] ;# 0.886 ns at u_amp2, as ref_data[20], kept, as ref_data[0]
    set_load 0.150 [get_ports {ref_data[12]}] ;# 133.8 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ref_data[13]}] ;# 0.886 ns at u_amp2, as ref_data[20], kept, as ref_data[0]
    set_load 0.150 [get_ports {ref_data[13]}] ;# 133.8 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ref_data[14]}] ;# 0.886 ns at u_amp2, as ref_data[20], kept, as ref_data[0]
    set_load 0.150 [get_ports {ref_data[14]}] ;# 133.8 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ref_data[15]}] ;# 0.886 ns at u_amp2, as ref_data[20], kept, as ref_data[0]
    set_load 0.150 [get_ports {ref_data[15]}] ;# 133.8 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ref_data[16]}] ;# 0.886 ns at u_amp2, as ref_data[20], kept, as ref_data[0]
    set_load 0.150 [get_ports {ref_data[16]}] ;# 133.8 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ref_data[17]}] ;# 0.886 ns at u_amp2, as ref_data[20], kept, as ref_data[0]
    set_load 0.150 [get_ports {ref_data[17]}] ;# 133.8 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ref_data[18]}] ;# 0.886 ns at u_amp2, as ref_data[20], kept, as ref_data[0]
    set_load 0.150 [get_ports {ref_data[18]}] ;# 133.8 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ref_data[19]}] ;# 0.886 ns at u_amp2, as ref_data[20], kept, as ref_data[0]
    set_load 0.150 [get_ports {ref_data[19]}] ;# 133.8 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ref_data[20]}] ;# 0.886 ns at u_amp2, as ref_data[20], kept, as ref_data[0]
    set_load 0.150 [get_ports {ref_data[20]}] ;# 133.8 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ref_data[21]}] ;# 0.886 ns at u_amp2, as ref_data[20], kept, as ref_data[0]
    set_load 0.150 [get_ports {ref_data[21]}] ;# 133.8 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ref_data[22]}] ;# 0.886 ns at u_amp2, as ref_data[20], kept, as ref_data[0]
    set_load 0.150 [get_ports {ref_data[22]}] ;# 133.8 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ref_data[23]}] ;# 0.886 ns at u_amp2, as ref_data[20], kept, as ref_data[0]
    set_load 0.150 [get_ports {ref_data[23]}] ;# 133.8 fF
    set_driving_cell -lib_cell sg13g2_dlygate4sd2_1 -pin X -from_pin A [get_ports {ref_valid}] ;# 0.546 ns at u_amp1, kept
    set_load 0.010 [get_ports {ref_valid}] ;# 7.9 fF
    set_driving_cell -lib_cell sg13g2_inv_8 -pin Y -from_pin A [get_ports {ring_clk}] ;# 0.173 ns at u_amp0, kept
    set_load 0.185 [get_ports {ring_clk}] ;# 165.8 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ring_in_data[0]}] ;# 0.912 ns at u_amp0, as ring_in_data[4], kept
    set_load 0.155 [get_ports {ring_in_data[0]}] ;# 136.7 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ring_in_data[1]}] ;# 0.912 ns at u_amp0, as ring_in_data[4], kept, as ring_in_data[0]
    set_load 0.155 [get_ports {ring_in_data[1]}] ;# 136.7 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ring_in_data[2]}] ;# 0.912 ns at u_amp0, as ring_in_data[4], kept, as ring_in_data[0]
    set_load 0.155 [get_ports {ring_in_data[2]}] ;# 136.7 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ring_in_data[3]}] ;# 0.912 ns at u_amp0, as ring_in_data[4], kept, as ring_in_data[0]
    set_load 0.155 [get_ports {ring_in_data[3]}] ;# 136.7 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ring_in_data[4]}] ;# 0.912 ns at u_amp0, as ring_in_data[4], kept, as ring_in_data[0]
    set_load 0.155 [get_ports {ring_in_data[4]}] ;# 136.7 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ring_in_data[5]}] ;# 0.912 ns at u_amp0, as ring_in_data[4], kept, as ring_in_data[0]
    set_load 0.155 [get_ports {ring_in_data[5]}] ;# 136.7 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ring_in_data[6]}] ;# 0.912 ns at u_amp0, as ring_in_data[4], kept, as ring_in_data[0]
    set_load 0.155 [get_ports {ring_in_data[6]}] ;# 136.7 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ring_in_data[7]}] ;# 0.912 ns at u_amp0, as ring_in_data[4], kept, as ring_in_data[0]
    set_load 0.155 [get_ports {ring_in_data[7]}] ;# 136.7 fF
    set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q -from_pin CLK [get_ports {ring_in_valid}] ;# 0.647 ns at u_amp0, kept
    set_load 0.105 [get_ports {ring_in_valid}] ;# 91.4 fF
    set_driving_cell -lib_cell sg13g2_buf_1 -pin X -from_pin A [get_ports {ring_rst_n}] ;# 0.653 ns at u_amp2, kept
    set_load 0.105 [get_ports {ring_rst_n}] ;# 92.5 fF
    set_driving_cell -lib_cell sg13g2_buf_1 -pin X -from_pin A [get_ports {rst_n}] ;# 0.413 ns at u_amp3, kept
    set_load 0.065 [get_ports {rst_n}] ;# 54.7 fF
    set_driving_cell -lib_cell sg13g2_buf_1 -pin X -from_pin A [get_ports {scan_en}] ;# 0.965 ns at u_amp2, kept
    set_load 0.045 [get_ports {scan_en}] ;# 40.5 fF
    set_driving_cell -lib_cell sg13g2_buf_1 -pin X -from_pin A [get_ports {scan_in[0]}] ;# 0.841 ns at u_amp0, as scan_in[4], kept
    set_load 0.105 [get_ports {scan_in[0]}] ;# 94.7 fF
    set_driving_cell -lib_cell sg13g2_buf_1 -pin X -from_pin A [get_ports {scan_in[1]}] ;# 0.841 ns at u_amp0, as scan_in[4], kept, as scan_in[0]
    set_load 0.105 [get_ports {scan_in[1]}] ;# 94.7 fF
    set_driving_cell -lib_cell sg13g2_buf_1 -pin X -from_pin A [get_ports {scan_in[2]}] ;# 0.841 ns at u_amp0, as scan_in[4], kept, as scan_in[0]
    set_load 0.105 [get_ports {scan_in[2]}] ;# 94.7 fF
    set_driving_cell -lib_cell sg13g2_buf_1 -pin X -from_pin A [get_ports {scan_in[3]}] ;# 0.841 ns at u_amp0, as scan_in[4], kept, as scan_in[0]
    set_load 0.105 [get_ports {scan_in[3]}] ;# 94.7 fF
    set_driving_cell -lib_cell sg13g2_buf_1 -pin X -from_pin A [get_ports {scan_in[4]}] ;# 0.841 ns at u_amp0, as scan_in[4], kept, as scan_in[0]
    set_load 0.105 [get_ports {scan_in[4]}] ;# 94.7 fF
    set_driving_cell -lib_cell sg13g2_buf_1 -pin X -from_pin A [get_ports {test_mode}] ;# 0.628 ns at u_amp1, kept
    set_load 0.100 [get_ports {test_mode}] ;# 87.5 fF
}
