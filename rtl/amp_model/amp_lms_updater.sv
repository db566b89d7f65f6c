// LMS coefficient updater

module amp_lms_updater
  import mimetite_pkg::*;
#(
  parameter int INDEX_WIDTH = $clog2(NUM_COEFFICIENTS)
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic lms_enable,
  input  logic [3:0] mu_shift,
  input  logic [25:0] error,
  input  logic [NUM_COEFFICIENTS-1:0][23:0] snapshot,
  input  logic step_valid,
  input  logic ring_write,
  input  logic [31:0] ring_write_data,
  input  logic [31:0] coefficient_read_data,
  output logic capture_window,
  output logic sweep_start,
  output logic [INDEX_WIDTH-1:0] coefficient_index,
  output logic coefficient_write,
  output logic [31:0] coefficient_write_data
);

  localparam int LAST = NUM_COEFFICIENTS - 1;

  logic [INDEX_WIDTH-1:0] phase;
  logic [INDEX_WIDTH-1:0] product_index;
  logic sweep_clk;
  logic [25:0] sweep_error;
  logic [1:0][23:0] sweep_tail;
  logic sweep_valid;
  logic [NUM_COEFFICIENTS-1:0][23:0] sweep_basis;
  logic [23:0] basis;
  logic signed [24:0] product_i;
  logic signed [24:0] product_q;
  logic product_valid;
  logic signed [15:0] delta_i;
  logic signed [15:0] delta_q;
  logic delta_valid;
  logic [15:0] updated_i;
  logic [15:0] updated_q;

  // P = e * conj(phi), one component
  function automatic logic signed [24:0] correlate(input logic signed [12:0] error_a,
                                                   input logic signed [11:0] basis_a,
                                                   input logic signed [12:0] error_b,
                                                   input logic signed [11:0] basis_b,
                                                   input logic subtract);
    logic signed [24:0] first;
    logic signed [24:0] second;
    first = error_a * basis_a;
    second = error_b * basis_b;
    correlate = subtract ? first - second : first + second;
  endfunction

  // floor((P + 2^(8+mu)) / 2^(9+mu)), as the shift by 8+mu rounded by one more halving
  function automatic logic signed [15:0] step(input logic signed [24:0] correlation, input logic [3:0] mu);
    logic signed [16:0] shifted;
    logic signed [16:0] incremented;
    shifted = 17'(correlation >>> (5'd8 + 5'(mu)));
    incremented = shifted + 17'sd1;
    step = 16'(incremented >>> 1);
  endfunction

  // add with clamping to 16 bits
  function automatic logic [15:0] clamp_add(input logic signed [15:0] coefficient, input logic signed [15:0] delta);
    logic signed [16:0] sum;
    sum = coefficient + delta;
    if (sum > 17'sd32767) begin
      clamp_add = 16'h7fff;
    end else if (sum < -17'sd32768) begin
      clamp_add = 16'h8000;
    end else begin
      clamp_add = sum[15:0];
    end
  endfunction

  // count the sweep phase, which is 0 before each take edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= '0;
    end else if (phase == INDEX_WIDTH'(LAST)) begin
      phase <= '0;
    end else begin
      phase <= phase + INDEX_WIDTH'(1);
    end
  end

  // A reference sampled at a take edge or the edge before is captured at the next edge, and its
  // sweep starts two edges after the take edge. Coefficient k is multiplied at take + 3 + k, scaled
  // at take + 4 + k and written at take + 5 + k.
  assign capture_window = (phase == INDEX_WIDTH'(0)) || (phase == INDEX_WIDTH'(1));
  assign sweep_start = (phase == INDEX_WIDTH'(2));
  assign product_index = (phase >= INDEX_WIDTH'(3)) ? phase - INDEX_WIDTH'(3)
                                                    : phase + INDEX_WIDTH'(NUM_COEFFICIENTS - 3);
  assign coefficient_index = (phase >= INDEX_WIDTH'(5)) ? phase - INDEX_WIDTH'(5)
                                                        : phase + INDEX_WIDTH'(NUM_COEFFICIENTS - 5);

  // Hold the error and the last two basis terms for the sweep, because the next capture replaces
  // the buffer before the sweep reaches them.
  // Open the gate during reset too, so that a simulator that sees no falling edge
  // of the reset still loads the reset values.
  clock_gate u_sweep_gate (
    .clk(clk),
    .enable(~reset_n | sweep_start),
    .test_enable(scan_en),
    .gated_clk(sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge reset_n) begin
    if (!reset_n) begin
      sweep_error <= '0;
      sweep_tail <= '0;
      sweep_valid <= 1'b0;
    end else begin
      sweep_error <= error;
      sweep_tail <= snapshot[LAST:LAST-1];
      sweep_valid <= step_valid;
    end
  end

  // select the basis term of the coefficient in turn
  always_comb begin
    sweep_basis = snapshot;
    sweep_basis[LAST:LAST-1] = sweep_tail;
  end

  always_comb begin
    basis = '0;
    for (int k = 0; k < NUM_COEFFICIENTS; k++) begin
      if (product_index == INDEX_WIDTH'(k)) begin
        basis = sweep_basis[k];
      end
    end
  end

  // multiply, then scale by mu
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product_i <= '0;
      product_q <= '0;
      product_valid <= 1'b0;
      delta_i <= '0;
      delta_q <= '0;
      delta_valid <= 1'b0;
    end else begin
      product_i <= correlate(sweep_error[25:13], basis[23:12], sweep_error[12:0], basis[11:0], 1'b0);
      product_q <= correlate(sweep_error[12:0], basis[23:12], sweep_error[25:13], basis[11:0], 1'b1);
      product_valid <= sweep_valid;
      delta_i <= step(product_i, mu_shift);
      delta_q <= step(product_q, mu_shift);
      delta_valid <= product_valid;
    end
  end

  // Read, add and write one coefficient. A ring write in the same cycle wins over the update.
  assign updated_i = clamp_add(coefficient_read_data[31:16], delta_i);
  assign updated_q = clamp_add(coefficient_read_data[15:0], delta_q);
  assign coefficient_write = ring_write || (lms_enable && delta_valid);
  assign coefficient_write_data = ring_write ? ring_write_data : {updated_i, updated_q};

endmodule
