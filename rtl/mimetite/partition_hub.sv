// Partition hub registers

module partition_hub (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [23:0] north_sample,
  input  logic north_valid,
  input  logic north_phase,
  input  logic [23:0] south_sample,
  input  logic south_valid,
  input  logic south_phase,
  output logic [3:0][23:0] amp_in_data,
  output logic [3:0] amp_in_valid,
  input  logic [3:0][23:0] reference_data,
  input  logic [3:0] reference_valid,
  output logic [3:0][23:0] amp_ref_data,
  output logic [3:0] amp_ref_valid,
  input  logic [3:0][23:0] amp_out_data,
  input  logic [3:0] amp_out_valid,
  output logic [3:0][23:0] return_data,
  output logic [3:0] return_valid
);

  // Ports 0 and 2 take the north combiner, 1 and 3 the south. Ports 0 and 1 take phase 0.
  // Every gate also opens during reset, so that a simulator that sees no falling edge on reset_n
  // still loads the reset values.
  for (genvar p = 0; p < 4; p++) begin : ports
    logic [23:0] port_sample;
    logic port_valid;
    logic in_clk;
    logic [23:0] in_data;
    logic in_valid;
    logic ref_clk;
    logic [23:0] ref_data;
    logic ref_valid;
    logic out_clk;
    logic [23:0] out_data;
    logic out_valid;

    if (p % 2 == 0) begin : north
      assign port_sample = north_sample;
      assign port_valid = north_valid & (north_phase == (p >= 2));
    end else begin : south
      assign port_sample = south_sample;
      assign port_valid = south_valid & (south_phase == (p >= 2));
    end

    // drive the partition input
    clock_gate u_in_gate (
      .clk(clk),
      .enable(~reset_n | port_valid),
      .test_enable(scan_en),
      .gated_clk(in_clk)
    );

    always_ff @(posedge in_clk or negedge reset_n) begin
      if (!reset_n) begin
        in_data <= '0;
      end else begin
        in_data <= port_sample;
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        in_valid <= 1'b0;
      end else begin
        in_valid <= port_valid;
      end
    end

    // drive the partition reference
    clock_gate u_ref_gate (
      .clk(clk),
      .enable(~reset_n | reference_valid[p]),
      .test_enable(scan_en),
      .gated_clk(ref_clk)
    );

    always_ff @(posedge ref_clk or negedge reset_n) begin
      if (!reset_n) begin
        ref_data <= '0;
      end else begin
        ref_data <= reference_data[p];
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        ref_valid <= 1'b0;
      end else begin
        ref_valid <= reference_valid[p];
      end
    end

    // take the partition output
    clock_gate u_out_gate (
      .clk(clk),
      .enable(~reset_n | amp_out_valid[p]),
      .test_enable(scan_en),
      .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk or negedge reset_n) begin
      if (!reset_n) begin
        out_data <= '0;
      end else begin
        out_data <= amp_out_data[p];
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= amp_out_valid[p];
      end
    end

    assign amp_in_data[p] = in_data;
    assign amp_in_valid[p] = in_valid;
    assign amp_ref_data[p] = ref_data;
    assign amp_ref_valid[p] = ref_valid;
    assign return_data[p] = out_data;
    assign return_valid[p] = out_valid;
  end

endmodule
