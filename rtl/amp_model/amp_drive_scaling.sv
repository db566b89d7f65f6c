// Drive scaling

module amp_drive_scaling (
  input  logic clk,
  input  logic reset_n,
  input  logic [15:0] drive_gain,
  input  logic [23:0] sample,
  input  logic sample_slot_a,
  input  logic sample_slot_b,
  output logic [23:0] scaled,
  output logic scaled_slot_a,
  output logic scaled_slot_b
);

  // scale one component by gain / 4096, round and clamp
  function automatic logic [11:0] scale(input logic signed [11:0] component, input logic [15:0] gain);
    logic signed [28:0] product;
    logic signed [16:0] rounded;
    product = component * $signed({1'b0, gain});
    rounded = 17'((product + 29'sd2048) >>> 12);
    if (rounded > 17'sd2047) begin
      scale = 12'h7ff;
    end else if (rounded < -17'sd2048) begin
      scale = 12'h800;
    end else begin
      scale = rounded[11:0];
    end
  endfunction

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      scaled <= '0;
      scaled_slot_a <= 1'b0;
      scaled_slot_b <= 1'b0;
    end else begin
      scaled <= {scale(sample[23:12], drive_gain), scale(sample[11:0], drive_gain)};
      scaled_slot_a <= sample_slot_a;
      scaled_slot_b <= sample_slot_b;
    end
  end

endmodule
