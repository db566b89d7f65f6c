// Basis generator

module amp_basis_generator (
  input  logic clk,
  input  logic reset_n,
  input  logic [23:0] sample,
  input  logic sample_slot_a,
  input  logic sample_slot_b,
  output logic [71:0] basis,
  output logic basis_slot_a,
  output logic basis_slot_b
);

  logic [12:0] magnitude_2;
  logic [12:0] magnitude_2_delayed;
  logic [13:0] magnitude_4;
  logic [23:0] sample_2;
  logic [23:0] sample_3;
  logic [2:0] slot_a_stages;
  logic [2:0] slot_b_stages;

  // square magnitude, rounded to 2^-11
  function automatic logic [12:0] square_magnitude(input logic signed [11:0] real_part,
                                                   input logic signed [11:0] imaginary_part);
    logic signed [23:0] real_wide;
    logic signed [23:0] imaginary_wide;
    logic [23:0] sum;
    real_wide = 24'(real_part);
    imaginary_wide = 24'(imaginary_part);
    sum = real_wide * real_wide + imaginary_wide * imaginary_wide + 24'sd1024;
    square_magnitude = 13'(sum >> 11);
  endfunction

  // fourth power of the magnitude, rounded to 2^-11
  function automatic logic [13:0] fourth_power(input logic [12:0] square);
    logic [25:0] square_wide;
    logic [25:0] product;
    square_wide = 26'(square);
    product = square_wide * square_wide + 26'd1024;
    fourth_power = 14'(product >> 11);
  endfunction

  // weight one component by a magnitude term, round and clamp
  function automatic logic [11:0] weight(input logic signed [11:0] component, input logic [13:0] magnitude);
    logic signed [26:0] product;
    logic signed [15:0] rounded;
    product = component * $signed({1'b0, magnitude});
    rounded = 16'((product + 27'sd1024) >>> 11);
    if (rounded > 16'sd2047) begin
      weight = 12'h7ff;
    end else if (rounded < -16'sd2048) begin
      weight = 12'h800;
    end else begin
      weight = rounded[11:0];
    end
  endfunction

  // compute |x|^2, then |x|^4, then both weighted orders
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      magnitude_2 <= '0;
      sample_2 <= '0;
      magnitude_4 <= '0;
      magnitude_2_delayed <= '0;
      sample_3 <= '0;
      basis <= '0;
    end else begin
      magnitude_2 <= square_magnitude(sample[23:12], sample[11:0]);
      sample_2 <= sample;
      magnitude_4 <= fourth_power(magnitude_2);
      magnitude_2_delayed <= magnitude_2;
      sample_3 <= sample_2;
      basis[71:48] <= {weight(sample_3[23:12], magnitude_4), weight(sample_3[11:0], magnitude_4)};
      basis[47:24] <= {weight(sample_3[23:12], {1'b0, magnitude_2_delayed}),
                       weight(sample_3[11:0], {1'b0, magnitude_2_delayed})};
      basis[23:0] <= sample_3;
    end
  end

  // slot tags of the stages
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_a_stages <= '0;
      slot_b_stages <= '0;
    end else begin
      slot_a_stages <= {slot_a_stages[1:0], sample_slot_a};
      slot_b_stages <= {slot_b_stages[1:0], sample_slot_b};
    end
  end

  assign basis_slot_a = slot_a_stages[2];
  assign basis_slot_b = slot_b_stages[2];

endmodule
