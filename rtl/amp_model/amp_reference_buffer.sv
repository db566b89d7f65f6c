// Reference buffer

module amp_reference_buffer
  import mimetite_pkg::*;
#(
  parameter int ALIGNED_TAPS = MEMORY_DEPTH + 3
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [23:0] ref_data,
  input  logic ref_valid,
  input  logic [23:0] estimate_hat,
  input  logic [ALIGNED_TAPS-1:0][71:0] aligned_taps,
  input  logic [4:0] stage_slot_b,
  input  logic trainable,
  input  logic capture_window,
  input  logic sweep_start,
  output logic [25:0] error,
  output logic [NUM_COEFFICIENTS-1:0][23:0] snapshot,
  output logic step_valid
);

  logic [23:0] reference;
  logic reference_valid;
  logic capture;
  logic capture_clk;
  logic [2:0] newer_count;
  logic [12:0] error_i;
  logic [12:0] error_q;
  logic [NUM_COEFFICIENTS-1:0][23:0] window;
  logic stored_trainable;
  logic fresh;

  // register the reference boundary
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reference <= '0;
      reference_valid <= 1'b0;
    end else begin
      reference <= ref_data;
      reference_valid <= ref_valid;
    end
  end

  // take only a reference that a sweep can use: sampled at its take edge or the edge before
  assign capture = reference_valid && capture_window;

  // Count the aligned samples that shifted into the taps after those of the held estimate. They are
  // the slot B samples between the tap shift and the estimate register, at most three.
  always_comb begin
    newer_count = '0;
    for (int s = 0; s < 5; s++) begin
      newer_count = newer_count + 3'(stage_slot_b[s]);
    end
  end

  // pick the taps that produced the held estimate, coefficient k = order * MEMORY_DEPTH + tap
  always_comb begin
    window = '0;
    for (int newer = 0; newer <= ALIGNED_TAPS - MEMORY_DEPTH; newer++) begin
      if (newer_count == 3'(newer)) begin
        for (int k = 0; k < NUM_COEFFICIENTS; k++) begin
          window[k] = aligned_taps[newer + k % MEMORY_DEPTH][24 * (k / MEMORY_DEPTH) +: 24];
        end
      end
    end
  end

  // form the error of the estimate
  assign error_i = {reference[23], reference[23:12]} - {estimate_hat[23], estimate_hat[23:12]};
  assign error_q = {reference[11], reference[11:0]} - {estimate_hat[11], estimate_hat[11:0]};

  // store the captured set
  // Open the gate during reset too, so that a simulator that sees no falling edge
  // of the reset still loads the reset values.
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(~reset_n | capture),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge reset_n) begin
    if (!reset_n) begin
      error <= '0;
      snapshot <= '0;
      stored_trainable <= 1'b0;
    end else begin
      error <= {error_i, error_q};
      snapshot <= window;
      stored_trainable <= trainable;
    end
  end

  // mark a set as fresh until its sweep starts
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fresh <= 1'b0;
    end else if (capture) begin
      fresh <= 1'b1;
    end else if (sweep_start) begin
      fresh <= 1'b0;
    end
  end

  assign step_valid = fresh && stored_trainable;

endmodule
