// Estimate routing and output boundary

module amp_output_stage (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [23:0] estimate,
  input  logic estimate_slot_a,
  input  logic estimate_slot_b,
  output logic [23:0] estimate_hat,
  output logic [23:0] out_data,
  output logic out_valid
);

  logic [23:0] forward_delay_1;
  logic [23:0] forward_delay_2;
  logic valid_delay_1;
  logic valid_delay_2;
  logic hat_clk;
  logic out_clk;

  // keep the slot B estimate for the updater
  // Open the gate during reset too, so that a simulator that sees no falling edge
  // of the reset still loads the reset values.
  clock_gate u_hat_gate (
    .clk(clk),
    .enable(~reset_n | estimate_slot_b),
    .test_enable(scan_en),
    .gated_clk(hat_clk)
  );

  always_ff @(posedge hat_clk or negedge reset_n) begin
    if (!reset_n) begin
      estimate_hat <= '0;
    end else begin
      estimate_hat <= estimate;
    end
  end

  // carry the slot A estimate toward the output pins
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      forward_delay_1 <= '0;
      forward_delay_2 <= '0;
      valid_delay_1 <= 1'b0;
      valid_delay_2 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      forward_delay_1 <= estimate;
      forward_delay_2 <= forward_delay_1;
      valid_delay_1 <= estimate_slot_a;
      valid_delay_2 <= valid_delay_1;
      out_valid <= valid_delay_2;
    end
  end

  // hold the output data while valid is low
  clock_gate u_out_gate (
    .clk(clk),
    .enable(~reset_n | valid_delay_2),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk or negedge reset_n) begin
    if (!reset_n) begin
      out_data <= '0;
    end else begin
      out_data <= forward_delay_2;
    end
  end

endmodule
