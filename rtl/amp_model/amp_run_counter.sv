// Run count

module amp_run_counter
  import mimetite_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic input_valid,
  input  logic [1:0] valid_history,
  input  logic [7:0] align_delay,
  output logic trainable
);

  logic [8:0] run_count;
  logic [8:0] run_base;
  logic [8:0] run_next;
  logic [9:0] run_needed;

  // Restart after two edges without a sample and count each sample, saturating. The register holds
  // the count one edge late, so its next value is the count as held after the current edge.
  assign run_base = (valid_history == 2'b00) ? 9'd0 : run_count;
  assign run_next = (input_valid && run_base != 9'h1ff) ? run_base + 9'd1 : run_base;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      run_count <= '0;
    end else begin
      run_count <= run_next;
    end
  end

  // require enough samples in the run to fill the aligned taps of the estimate
  assign run_needed = 10'(align_delay) + 10'(7 + MEMORY_DEPTH);
  assign trainable = 10'(run_next) >= run_needed;

endmodule
