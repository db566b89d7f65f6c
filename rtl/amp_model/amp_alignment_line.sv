// Alignment delay line

module amp_alignment_line (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [7:0] align_delay,
  input  logic write,
  input  logic [23:0] write_data,
  input  logic read,
  input  logic capture,
  output logic [23:0] aligned_sample
);

  logic [7:0] write_address;
  logic [7:0] read_address;
  logic [8:0] fill;
  logic unwritten;
  // the top byte of each word is written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] captured;
  logic capture_clk;

  // read the word written align_delay samples before the last write
  assign read_address = write_address + ~align_delay;

  ram_1p_256x32 u_ram (
    .clk(clk),
    .enable(write || read),
    .write(write),
    .address(write ? write_address : read_address),
    .write_data({8'd0, write_data}),
    .read_data(read_data)
  );

  // advance the write address and count the words written since reset
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_address <= '0;
      fill <= '0;
    end else if (write) begin
      write_address <= write_address + 8'd1;
      if (!fill[8]) begin
        fill <= fill + 9'd1;
      end
    end
  end

  // mark a read of a word not written since reset
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      unwritten <= 1'b1;
    end else if (read) begin
      unwritten <= {1'b0, align_delay} >= fill;
    end
  end

  // capture the read data at the macro pins
  // Open the gate during reset too, so that a simulator that sees no falling edge
  // of the reset still loads the reset values.
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(~reset_n | capture),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge reset_n) begin
    if (!reset_n) begin
      captured <= '0;
    end else begin
      captured <= read_data[23:0];
    end
  end

  assign aligned_sample = unwritten ? 24'd0 : captured;

endmodule
