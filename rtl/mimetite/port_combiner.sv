// Port combiner

module port_combiner (
  input  logic clk,
  input  logic reset_n,
  input  logic beat_valid,
  input  logic beat_phase,
  input  logic [25:0] faded_a,
  input  logic [25:0] faded_b,
  input  logic [25:0] faded_c,
  input  logic [1:0] shift_phase0,
  input  logic [1:0] shift_phase1,
  output logic [23:0] sample,
  output logic sample_valid,
  output logic sample_phase,
  output logic [1:0] clamped
);

  logic [1:0] shift;
  logic signed [14:0] rounding;
  logic signed [14:0] sum_i;
  logic signed [14:0] sum_q;
  logic [1:0] sum_shift;
  logic sum_valid;
  logic sum_phase;

  // Detect a clamp of the shift and saturation
  function automatic logic clamps(input logic signed [14:0] sum, input logic [1:0] amount);
    logic signed [14:0] scaled;
    scaled = sum >>> amount;
    return (scaled > 15'sd2047) || (scaled < -15'sd2048);
  endfunction

  // Shift right and saturate to 12 bits.
  function automatic logic [11:0] scale(input logic signed [14:0] sum, input logic [1:0] amount);
    logic signed [14:0] scaled;
    scaled = sum >>> amount;
    if (scaled > 15'sd2047) begin
      return 12'h7FF;
    end else if (scaled < -15'sd2048) begin
      return 12'h800;
    end
    return scaled[11:0];
  endfunction

  // pick the shift of the port that this phase serves, and its rounding constant
  assign shift = beat_phase ? shift_phase1 : shift_phase0;
  assign rounding = (shift == 2'd0) ? 15'sd0 : (15'sd1 <<< (shift - 2'd1));

  // Sum the three faded carriers with the rounding constant. The sum of 12288 at most keeps
  // 15 bits.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_i <= '0;
      sum_q <= '0;
      sum_shift <= '0;
      sum_valid <= 1'b0;
      sum_phase <= 1'b0;
    end else begin
      sum_i <= 15'($signed(faded_a[25:13])) + 15'($signed(faded_b[25:13])) + 15'($signed(faded_c[25:13])) + rounding;
      sum_q <= 15'($signed(faded_a[12:0])) + 15'($signed(faded_b[12:0])) + 15'($signed(faded_c[12:0])) + rounding;
      sum_shift <= shift;
      sum_valid <= beat_valid;
      sum_phase <= beat_phase;
    end
  end

  // Scale and saturate. This register is also the first transport stage toward the partitions,
  // so it is placed beside the sum.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample <= '0;
      sample_valid <= 1'b0;
      sample_phase <= 1'b0;
    end else begin
      sample <= {scale(sum_i, sum_shift), scale(sum_q, sum_shift)};
      sample_valid <= sum_valid;
      sample_phase <= sum_phase;
    end
  end

  // Mark a clamped valid sum for the port of its phase
  assign clamped[0] = sum_valid & ~sum_phase & (clamps(sum_i, sum_shift) | clamps(sum_q, sum_shift));
  assign clamped[1] = sum_valid & sum_phase & (clamps(sum_i, sum_shift) | clamps(sum_q, sum_shift));

endmodule
