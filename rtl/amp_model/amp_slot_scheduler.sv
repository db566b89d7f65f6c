// Slot scheduler

module amp_slot_scheduler (
  input  logic clk,
  input  logic reset_n,
  input  logic [23:0] in_data,
  input  logic in_valid,
  input  logic [23:0] aligned_sample,
  output logic [23:0] input_sample,
  output logic input_valid,
  output logic [1:0] valid_history,
  output logic aligned_read,
  output logic aligned_capture,
  output logic [23:0] stage_sample,
  output logic stage_slot_a,
  output logic stage_slot_b
);

  logic pending_slot_b;

  // register the input boundary and keep two edges of valid history
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_sample <= '0;
      input_valid <= 1'b0;
      valid_history <= '0;
    end else begin
      input_sample <= in_data;
      input_valid <= in_valid;
      valid_history <= {valid_history[0], input_valid};
    end
  end

  // Read the aligned sample one edge after its write and capture it one edge later. A write on
  // the same edge wins the single port, which only a sample on consecutive edges can cause.
  assign aligned_read = valid_history[0] && !input_valid;
  assign aligned_capture = valid_history[1] && !valid_history[0];

  // hold slot B while a slot A takes the stage
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending_slot_b <= 1'b0;
    end else begin
      pending_slot_b <= aligned_capture || (pending_slot_b && input_valid);
    end
  end

  // enter stage 1, slot A first
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_sample <= '0;
      stage_slot_a <= 1'b0;
      stage_slot_b <= 1'b0;
    end else begin
      stage_sample <= input_valid ? input_sample : aligned_sample;
      stage_slot_a <= input_valid;
      stage_slot_b <= !input_valid && pending_slot_b;
    end
  end

endmodule
