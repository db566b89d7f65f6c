// Scan lockup latch

module scan_lockup (
  input  logic clk,
  input  logic scan_data,
  output logic scan_data_held
);

  sg13g2_dllrq_1 u_cell (
    .D(scan_data),
    .GATE_N(clk),
    .RESET_B(1'b1),
    .Q(scan_data_held)
  );

endmodule
