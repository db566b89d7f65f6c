// Port output registers

module port_outputs (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [3:0][23:0] return_data,
  input  logic [3:0] return_valid,
  output logic [3:0][23:0] port_data,
  output logic [3:0] port_valid
);

  // Hold each port's data while its valid is low. The gate also opens during reset, so that a
  // simulator that sees no falling edge on reset_n still loads the reset value.
  for (genvar p = 0; p < 4; p++) begin : ports
    logic data_clk;
    logic [23:0] data;

    clock_gate u_gate (
      .clk(clk),
      .enable(~reset_n | return_valid[p]),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk or negedge reset_n) begin
      if (!reset_n) begin
        data <= '0;
      end else begin
        data <= return_data[p];
      end
    end

    assign port_data[p] = data;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= return_valid;
    end
  end

endmodule
