// Reference stream input registers

module reference_inputs (
  input  logic clk,
  input  logic reset_n,
  input  logic [95:0] ref_data,
  input  logic [3:0] ref_valid,
  output logic [3:0][23:0] reference_data,
  output logic [3:0] reference_valid
);

  // register the streams at the south pins
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reference_data <= '0;
      reference_valid <= '0;
    end else begin
      reference_data <= ref_data;
      reference_valid <= ref_valid;
    end
  end

endmodule
