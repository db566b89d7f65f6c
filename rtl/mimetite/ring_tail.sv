// Ring tail register

module ring_tail (
  input  logic ring_clk,
  input  logic ring_reset_n,
  input  logic [7:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic ring_out_valid
);

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  // hold the last byte while valid is low
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_out_data <= '0;
    end else if (ring_in_valid) begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
