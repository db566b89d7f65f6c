// Scan shift bench of the top level

module scan_shift_mimetite_tb;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  scan_shift_driver #(.CHAINS(9)) u_driver (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // hold the functional inputs idle
  mimetite dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .car_data(144'd0),
    .car_valid(1'b0),
    .ref_data(96'd0),
    .ref_valid(4'd0),
    .out_data(),
    .out_valid(),
    .ring_in_data(8'd0),
    .ring_in_valid(1'b0),
    .ring_out_data(),
    .ring_out_valid(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
