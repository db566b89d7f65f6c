// Scan lockup latch cell, simulation model

module sg13g2_dllrq_1 (
  output reg  Q,
  input  wire D,
  input  wire GATE_N,
  input  wire RESET_B
);

  // pass D while the gate is low, clear while RESET_B is low
  always @(D or GATE_N or RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else if (!GATE_N) begin
      Q <= D;
    end
  end

endmodule
