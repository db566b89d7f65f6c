// Multiply-accumulate array with coefficient registers

module amp_mac_array
  import mimetite_pkg::*;
#(
  parameter int INDEX_WIDTH = $clog2(NUM_COEFFICIENTS)
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [MEMORY_DEPTH-1:0][71:0] taps,
  input  logic taps_slot_a,
  input  logic taps_slot_b,
  input  logic [INDEX_WIDTH-1:0] coefficient_index,
  input  logic coefficient_write,
  input  logic [31:0] coefficient_write_data,
  output logic [31:0] coefficient_read_data,
  output logic [23:0] estimate,
  output logic estimate_slot_a,
  output logic estimate_slot_b,
  output logic [3:0] stage_slot_b
);

  localparam int PRODUCT_WIDTH = 29;
  localparam int SHARED_GROUP_SIZE = 3;
  localparam int SHARED_GROUPS = (NUM_COEFFICIENTS + SHARED_GROUP_SIZE - 1) / SHARED_GROUP_SIZE;
  localparam int SHARED_WIDTH = PRODUCT_WIDTH + $clog2(SHARED_GROUP_SIZE);
  localparam int DIRECT_GROUP_SIZE = 6;
  localparam int DIRECT_GROUPS = (NUM_COEFFICIENTS + DIRECT_GROUP_SIZE - 1) / DIRECT_GROUP_SIZE;
  localparam int DIRECT_WIDTH = PRODUCT_WIDTH + $clog2(DIRECT_GROUP_SIZE);
  localparam int PART_WIDTH = PRODUCT_WIDTH + $clog2(NUM_COEFFICIENTS);
  localparam int SUM_WIDTH = PART_WIDTH + 1;

  logic signed [16:0] write_sum;
  logic signed [16:0] write_difference;
  logic [NUM_COEFFICIENTS-1:0][15:0] coefficient_i;
  logic [15:0] read_i;
  logic [16:0] read_sum;
  logic [NUM_COEFFICIENTS-1:0][16:0] coefficient_sum;
  logic [NUM_COEFFICIENTS-1:0][16:0] coefficient_difference;
  logic signed [SHARED_WIDTH-1:0] shared_sum [SHARED_GROUPS];
  logic signed [DIRECT_WIDTH-1:0] real_sum [DIRECT_GROUPS];
  logic signed [DIRECT_WIDTH-1:0] imaginary_sum [DIRECT_GROUPS];
  logic signed [SHARED_WIDTH-1:0] shared_stage [SHARED_GROUPS];
  logic signed [DIRECT_WIDTH-1:0] real_stage [DIRECT_GROUPS];
  logic signed [DIRECT_WIDTH-1:0] imaginary_stage [DIRECT_GROUPS];
  logic signed [PART_WIDTH-1:0] shared_total;
  logic signed [PART_WIDTH-1:0] real_total;
  logic signed [PART_WIDTH-1:0] imaginary_total;
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;
  logic [23:0] estimate_delay_1;
  logic [23:0] estimate_delay_2;
  logic [3:0] slot_a_stages;
  logic [3:0] slot_b_stages;

  // round and clamp one component of the sum
  function automatic logic [11:0] round_component(input logic signed [SUM_WIDTH-1:0] sum);
    logic signed [SUM_WIDTH-14:0] scaled;
    scaled = (SUM_WIDTH-13)'(sum >>> 13);
    if (scaled > (SUM_WIDTH-13)'(2047)) begin
      round_component = 12'h7ff;
    end else if (scaled < -(SUM_WIDTH-13)'(2048)) begin
      round_component = 12'h800;
    end else begin
      round_component = scaled[11:0];
    end
  endfunction

  // Form the sum and difference of the components once, on the write port, so that the product
  // trees start from registers.
  assign write_sum = 17'($signed(coefficient_write_data[31:16])) + 17'($signed(coefficient_write_data[15:0]));
  assign write_difference = 17'($signed(coefficient_write_data[15:0])) - 17'($signed(coefficient_write_data[31:16]));

  // coefficient registers, one clock gate each
  for (genvar k = 0; k < NUM_COEFFICIENTS; k++) begin : g_coefficient
    localparam logic [15:0] RESET_I = (k == 0) ? 16'h2000 : 16'h0;
    localparam logic [16:0] RESET_SUM = (k == 0) ? 17'h02000 : 17'h0;
    localparam logic [16:0] RESET_DIFFERENCE = (k == 0) ? 17'h1e000 : 17'h0;
    logic load;
    logic gated_clk;
    logic [15:0] value_i;
    logic [16:0] value_sum;
    logic [16:0] value_difference;

    assign load = coefficient_write && (coefficient_index == INDEX_WIDTH'(k));

    // Open the gate during reset too, so that a simulator that sees no falling edge
    // of the reset still loads the reset values.
    clock_gate u_gate (
      .clk(clk),
      .enable(~reset_n | load),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge reset_n) begin
      if (!reset_n) begin
        value_i <= RESET_I;
        value_sum <= RESET_SUM;
        value_difference <= RESET_DIFFERENCE;
      end else begin
        value_i <= coefficient_write_data[31:16];
        value_sum <= write_sum;
        value_difference <= write_difference;
      end
    end

    assign coefficient_i[k] = value_i;
    assign coefficient_sum[k] = value_sum;
    assign coefficient_difference[k] = value_difference;
  end

  // read port of the updater and the ring
  always_comb begin
    read_i = '0;
    read_sum = '0;
    for (int k = 0; k < NUM_COEFFICIENTS; k++) begin
      if (coefficient_index == INDEX_WIDTH'(k)) begin
        read_i = coefficient_i[k];
        read_sum = coefficient_sum[k];
      end
    end
    coefficient_read_data = {read_i, 16'(read_sum - 17'(read_i))};
  end

  // Sum the complex products a * p with three real products per coefficient:
  // real = a_i (p_i + p_q) - p_q (a_i + a_q), imaginary = a_i (p_i + p_q) + p_i (a_q - a_i).
  // The shared term goes in groups of three coefficients, because its late operand p_i + p_q
  // leaves too little time for one tree over all of them.
  always_comb begin
    for (int g = 0; g < SHARED_GROUPS; g++) begin
      shared_sum[g] = '0;
    end
    for (int g = 0; g < DIRECT_GROUPS; g++) begin
      real_sum[g] = '0;
      imaginary_sum[g] = '0;
    end
    for (int k = 0; k < NUM_COEFFICIENTS; k++) begin
      logic signed [15:0] weight;
      logic signed [16:0] weight_sum;
      logic signed [16:0] weight_difference;
      logic signed [11:0] basis_i;
      logic signed [11:0] basis_q;
      logic signed [12:0] basis_sum;
      weight = coefficient_i[k];
      weight_sum = coefficient_sum[k];
      weight_difference = coefficient_difference[k];
      basis_i = taps[k % MEMORY_DEPTH][24 * (k / MEMORY_DEPTH) + 12 +: 12];
      basis_q = taps[k % MEMORY_DEPTH][24 * (k / MEMORY_DEPTH) +: 12];
      basis_sum = 13'(basis_i) + 13'(basis_q);
      shared_sum[k / SHARED_GROUP_SIZE] = shared_sum[k / SHARED_GROUP_SIZE] + weight * basis_sum;
      real_sum[k / DIRECT_GROUP_SIZE] = real_sum[k / DIRECT_GROUP_SIZE] + basis_q * weight_sum;
      imaginary_sum[k / DIRECT_GROUP_SIZE] = imaginary_sum[k / DIRECT_GROUP_SIZE] + basis_i * weight_difference;
    end
  end

  // register the partial sums
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int g = 0; g < SHARED_GROUPS; g++) begin
        shared_stage[g] <= '0;
      end
      for (int g = 0; g < DIRECT_GROUPS; g++) begin
        real_stage[g] <= '0;
        imaginary_stage[g] <= '0;
      end
    end else begin
      for (int g = 0; g < SHARED_GROUPS; g++) begin
        shared_stage[g] <= shared_sum[g];
      end
      for (int g = 0; g < DIRECT_GROUPS; g++) begin
        real_stage[g] <= real_sum[g];
        imaginary_stage[g] <= imaginary_sum[g];
      end
    end
  end

  // add the groups with the rounding constant
  always_comb begin
    shared_total = '0;
    real_total = '0;
    imaginary_total = '0;
    for (int g = 0; g < SHARED_GROUPS; g++) begin
      shared_total = shared_total + PART_WIDTH'(shared_stage[g]);
    end
    for (int g = 0; g < DIRECT_GROUPS; g++) begin
      real_total = real_total + PART_WIDTH'(real_stage[g]);
      imaginary_total = imaginary_total + PART_WIDTH'(imaginary_stage[g]);
    end
  end

  assign sum_i = SUM_WIDTH'(shared_total) - SUM_WIDTH'(real_total) + SUM_WIDTH'(4096);
  assign sum_q = SUM_WIDTH'(shared_total) + SUM_WIDTH'(imaginary_total) + SUM_WIDTH'(4096);

  // register the estimate, then carry it to the edge at which it is due
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      estimate_delay_1 <= '0;
      estimate_delay_2 <= '0;
      estimate <= '0;
    end else begin
      estimate_delay_1 <= {round_component(sum_i), round_component(sum_q)};
      estimate_delay_2 <= estimate_delay_1;
      estimate <= estimate_delay_2;
    end
  end

  // slot tags of the stages
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_a_stages <= '0;
      slot_b_stages <= '0;
    end else begin
      slot_a_stages <= {slot_a_stages[2:0], taps_slot_a};
      slot_b_stages <= {slot_b_stages[2:0], taps_slot_b};
    end
  end

  assign estimate_slot_a = slot_a_stages[3];
  assign estimate_slot_b = slot_b_stages[3];
  assign stage_slot_b = slot_b_stages;

endmodule
