// Top register block

module mimetite_registers (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic bus_valid,
  input  logic bus_write,
  input  logic [15:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic bus_done,
  output logic bus_ok,
  output logic [31:0] bus_read_data,
  output logic [11:0][6:0] carrier_delay,
  output logic [2:0][15:0] step_length,
  output logic [2:0] fade_enable,
  output logic [3:0][1:0] port_shift,
  input  logic [3:0] port_clamped,
  output logic [2:0] table_start,
  input  logic [2:0] table_done,
  input  logic [2:0][15:0] table_read_data
);

  localparam logic [1:0] SHIFT_RESET = 2'd2;

  logic finished;
  logic table_wait;
  logic access;

  logic delay_hit;
  logic step_hit;
  logic enable_hit;
  logic shift_hit;
  logic table_hit;
  logic mapped;
  logic [1:0] table_index;
  logic [31:0] read_value;
  logic [15:0][6:0] delay_entries;
  logic [3:0][15:0] step_entries;
  logic [3:0] done_entries;
  logic [3:0][15:0] table_entries;
  logic [3:0] clip_flag;

  // decode the address map
  assign delay_hit = bus_address[15:4] == 12'h000 && bus_address[3:0] < 4'd12;
  assign step_hit = bus_address[15:2] == 14'h0004 && bus_address[1:0] != 2'd3;
  assign enable_hit = bus_address == 16'h0014;
  assign shift_hit = bus_address[15:2] == 14'h0006;
  assign table_hit = bus_address[15:12] == 4'h1 && bus_address[11:10] != 2'd3;
  assign mapped = delay_hit | step_hit | enable_hit | shift_hit;
  assign table_index = bus_address[11:10];

  // Take one access per bus request. The bus keeps valid high for one cycle after the answer,
  // so a new access waits until valid has fallen.
  assign access = bus_valid & ~finished & ~table_wait;

  // Carrier delays. The gates of this block also open during reset, so that a simulator that
  // sees no falling edge on reset_n still loads the reset values.
  for (genvar c = 0; c < 12; c++) begin : delay_registers
    logic delay_clk;
    logic [6:0] delay_value;

    clock_gate u_gate (
      .clk(clk),
      .enable(~reset_n | (access & bus_write & delay_hit & (bus_address[3:0] == 4'(c)))),
      .test_enable(scan_en),
      .gated_clk(delay_clk)
    );

    always_ff @(posedge delay_clk or negedge reset_n) begin
      if (!reset_n) begin
        delay_value <= '0;
      end else begin
        delay_value <= bus_write_data[6:0];
      end
    end

    assign carrier_delay[c] = delay_value;
  end

  // step lengths of the fading tables
  for (genvar t = 0; t < 3; t++) begin : step_registers
    logic step_clk;
    logic [15:0] step_value;

    clock_gate u_gate (
      .clk(clk),
      .enable(~reset_n | (access & bus_write & step_hit & (bus_address[1:0] == 2'(t)))),
      .test_enable(scan_en),
      .gated_clk(step_clk)
    );

    always_ff @(posedge step_clk or negedge reset_n) begin
      if (!reset_n) begin
        step_value <= '0;
      end else begin
        step_value <= bus_write_data[15:0];
      end
    end

    assign step_length[t] = step_value;
  end

  // fade enables and combiner shifts
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fade_enable <= '0;
    end else if (access & bus_write & enable_hit) begin
      fade_enable <= bus_write_data[2:0];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : shift_registers
    logic [1:0] shift_value;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        shift_value <= SHIFT_RESET;
      end else if (access & bus_write & shift_hit & (bus_address[1:0] == 2'(p))) begin
        shift_value <= bus_write_data[1:0];
      end
    end

    assign port_shift[p] = shift_value;

    // Hold the port's clip flag
    // A clamp at the edge of a clearing write sets the flag, so that the clamp is not lost.
    logic clip_value;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        clip_value <= 1'b0;
      end else begin
        clip_value <= port_clamped[p]
          | (clip_value & ~(access & bus_write & shift_hit & (bus_address[1:0] == 2'(p)) & bus_write_data[2]));
      end
    end

    assign clip_flag[p] = clip_value;
  end

  // Pad the register arrays to a power of two so that every address bit pattern selects an entry.
  assign delay_entries = {28'd0, carrier_delay};
  assign step_entries = {16'd0, step_length};
  assign done_entries = {1'b0, table_done};
  assign table_entries = {16'd0, table_read_data};

  // select the read value
  always_comb begin
    read_value = '0;
    if (delay_hit) begin
      read_value[6:0] = delay_entries[bus_address[3:0]];
    end else if (step_hit) begin
      read_value[15:0] = step_entries[bus_address[1:0]];
    end else if (enable_hit) begin
      read_value[2:0] = fade_enable;
    end else if (shift_hit) begin
      read_value[2:0] = {clip_flag[bus_address[1:0]], port_shift[bus_address[1:0]]};
    end
  end

  // answer the bus, handing table accesses to their table
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      finished <= 1'b0;
      table_wait <= 1'b0;
      table_start <= '0;
      bus_done <= 1'b0;
      bus_ok <= 1'b0;
      bus_read_data <= '0;
    end else begin
      table_start <= '0;
      bus_done <= 1'b0;
      if (!bus_valid) begin
        finished <= 1'b0;
      end
      if (access && table_hit) begin
        table_start <= 3'b001 << table_index;
        table_wait <= 1'b1;
      end else if (access) begin
        finished <= 1'b1;
        bus_done <= 1'b1;
        bus_ok <= mapped;
        bus_read_data <= read_value;
      end else if (table_wait && done_entries[table_index]) begin
        table_wait <= 1'b0;
        finished <= 1'b1;
        bus_done <= 1'b1;
        bus_ok <= 1'b1;
        bus_read_data <= {16'd0, table_entries[table_index]};
      end
    end
  end

endmodule
