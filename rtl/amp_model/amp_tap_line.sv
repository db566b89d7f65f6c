// Basis tap line

module amp_tap_line
  import mimetite_pkg::*;
#(
  parameter int ALIGNED_TAPS = MEMORY_DEPTH + 3
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [71:0] basis,
  input  logic basis_slot_a,
  input  logic basis_slot_b,
  output logic [MEMORY_DEPTH-1:0][71:0] taps,
  output logic taps_slot_a,
  output logic taps_slot_b,
  output logic [ALIGNED_TAPS-1:0][71:0] aligned_taps
);

  logic [MEMORY_DEPTH-1:0][71:0] forward_taps;
  logic forward_clk;
  logic aligned_clk;

  // shift the forward taps on slot A
  // Open the gate during reset too, so that a simulator that sees no falling edge
  // of the reset still loads the reset values.
  clock_gate u_forward_gate (
    .clk(clk),
    .enable(~reset_n | basis_slot_a),
    .test_enable(scan_en),
    .gated_clk(forward_clk)
  );

  always_ff @(posedge forward_clk or negedge reset_n) begin
    if (!reset_n) begin
      forward_taps <= '0;
    end else begin
      forward_taps <= {forward_taps[MEMORY_DEPTH-2:0], basis};
    end
  end

  // Shift the aligned taps on slot B. The line runs three taps past the memory depth, because up
  // to three newer aligned samples shift in before the estimate of a sample is taken as reference.
  clock_gate u_aligned_gate (
    .clk(clk),
    .enable(~reset_n | basis_slot_b),
    .test_enable(scan_en),
    .gated_clk(aligned_clk)
  );

  always_ff @(posedge aligned_clk or negedge reset_n) begin
    if (!reset_n) begin
      aligned_taps <= '0;
    end else begin
      aligned_taps <= {aligned_taps[ALIGNED_TAPS-2:0], basis};
    end
  end

  // slot tag of the taps
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      taps_slot_a <= 1'b0;
      taps_slot_b <= 1'b0;
    end else begin
      taps_slot_a <= basis_slot_a;
      taps_slot_b <= basis_slot_b;
    end
  end

  // Load the operands of the next slot
  // The line of the slot is chosen here, a cycle ahead of the array, so that the multipliers start
  // from registers rather than behind one select that fans out to all 144 operand bits.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      taps <= '0;
    end else if (basis_slot_b) begin
      taps <= {aligned_taps[MEMORY_DEPTH-2:0], basis};
    end else if (basis_slot_a) begin
      taps <= {forward_taps[MEMORY_DEPTH-2:0], basis};
    end else begin
      taps <= forward_taps;
    end
  end

endmodule
