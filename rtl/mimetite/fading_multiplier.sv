// Fading multiplier

module fading_multiplier (
  input  logic clk,
  input  logic reset_n,
  input  logic signed [11:0] component,
  input  logic clear,
  input  logic [15:0] gain,
  output logic signed [12:0] faded
);

  logic signed [19:0] low_product;
  logic signed [19:0] high_product;
  logic signed [11:0] low_product_top;
  logic signed [19:0] high_product_held;
  logic clear_held;
  logic signed [20:0] rounded;

  // multiply by each gain byte
  assign low_product = component * $signed({1'b0, gain[7:0]});
  assign high_product = component * $signed({1'b0, gain[15:8]});

  // The low byte of the low product is dropped here. It can never carry into the rounded bits,
  // because the rounding constant and the high product have zeros in those places.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      low_product_top <= '0;
      high_product_held <= '0;
      clear_held <= 1'b0;
    end else begin
      low_product_top <= low_product[19:8];
      high_product_held <= high_product;
      clear_held <= clear;
    end
  end

  // add, round and scale by 2^-15
  assign rounded = 21'(high_product_held) + 21'(low_product_top) + 21'sd64;

  // Clear the result here rather than the multiplier input, to keep the mask off the longer path.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      faded <= '0;
    end else if (clear_held) begin
      faded <= '0;
    end else begin
      faded <= rounded[19:7];
    end
  end

endmodule
