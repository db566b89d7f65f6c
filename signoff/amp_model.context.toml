# Partition port context for sign-off, written by flow/partition_context.tcl (make partition-context) from run N3: build/flat/so_mimetite/layout/final.v with build/flat/so_mimetite/parasitics/slow_1p08V_125C.spef
# Do not edit: the loads and driving cells match constraints/amp_model/context.sdc.

[[timing.port]]
name = ["clk", "ring_clk"]
driver = "sg13g2_inv_8"

[[timing.port]]
name = ["in_data[0]", "in_data[1]", "in_data[2]", "in_data[3]", "in_data[4]", "in_data[5]", "in_data[6]", "in_data[7]", "in_data[8]", "in_data[9]", "in_data[10]", "in_data[11]", "in_data[12]", "in_data[13]", "in_data[14]", "in_data[15]", "in_data[16]", "in_data[17]", "in_data[18]", "in_data[19]", "in_data[20]", "in_data[21]", "in_data[22]", "in_data[23]", "in_valid", "ref_data[0]", "ref_data[1]", "ref_data[2]", "ref_data[3]", "ref_data[4]", "ref_data[5]", "ref_data[6]", "ref_data[7]", "ref_data[8]", "ref_data[9]", "ref_data[10]", "ref_data[11]", "ref_data[12]", "ref_data[13]", "ref_data[14]", "ref_data[15]", "ref_data[16]", "ref_data[17]", "ref_data[18]", "ref_data[19]", "ref_data[20]", "ref_data[21]", "ref_data[22]", "ref_data[23]", "ring_in_data[0]", "ring_in_data[1]", "ring_in_data[2]", "ring_in_data[3]", "ring_in_data[4]", "ring_in_data[5]", "ring_in_data[6]", "ring_in_data[7]", "ring_in_valid"]
driver = "sg13g2_sdfrbpq_1"

[[timing.port]]
name = ["ref_valid"]
driver = "sg13g2_dlygate4sd2_1"

[[timing.port]]
name = ["ring_rst_n", "rst_n", "scan_en", "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "test_mode"]
driver = "sg13g2_buf_1"

[[timing.port]]
name = ["out_data[0]", "out_data[1]", "out_data[2]", "out_data[3]", "out_data[4]", "out_data[5]", "out_data[6]", "out_data[7]", "out_data[8]", "out_data[9]", "out_data[10]", "out_data[11]", "out_data[12]", "out_data[13]", "out_data[14]", "out_data[15]", "out_data[16]", "out_data[17]", "out_data[18]", "out_data[19]", "out_data[20]", "out_data[21]", "out_data[22]", "out_data[23]", "out_valid", "ring_out_data[0]", "ring_out_data[1]", "ring_out_data[2]", "ring_out_data[3]", "ring_out_data[4]", "ring_out_data[5]", "ring_out_data[6]", "ring_out_data[7]", "ring_out_valid", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]"]
load_ff = 20
