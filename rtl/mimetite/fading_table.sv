// Fading table

module fading_table (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic fade_enable,
  input  logic [15:0] step_length,
  input  logic pair_start,
  input  logic access_start,
  input  logic access_write,
  input  logic [7:0] access_step,
  input  logic [1:0] access_gain,
  input  logic [15:0] access_write_data,
  output logic access_done,
  output logic [15:0] access_read_data,
  output logic [63:0] next_gain
);

  localparam logic [15:0] UNITY_GAIN = 16'h8000;

  logic [15:0] position;
  logic [16:0] position_next;
  logic [7:0] step;
  logic started;
  logic counter_clk;

  logic step_read;
  logic step_read_issued;
  logic step_read_captured;

  logic ring_pending;
  logic ring_issued;
  logic ring_go;

  logic ram_enable;
  logic ram_write;
  logic [7:0] ram_address;
  logic [63:0] ram_write_mask;
  logic [63:0] read_data;
  logic [63:0] captured;
  logic [63:0] gain;
  logic gain_clk;

  // A pair reads the table when it starts a step. With a step length of 0 only the first pair
  // after fading is enabled reads it.
  assign step_read = pair_start & fade_enable & (position == 16'd0) & (~started | (step_length != 16'd0));

  // count pairs within the step, and steps
  assign position_next = {1'b0, position} + 17'd1;

  clock_gate u_counter_gate (
    .clk(clk),
    .enable(pair_start | ~fade_enable),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  // A position at or beyond the step length wraps, so that a shorter length written while the
  // table runs takes effect within one step.
  always_ff @(posedge counter_clk or negedge reset_n) begin
    if (!reset_n) begin
      position <= '0;
      step <= '0;
      started <= 1'b0;
    end else if (!fade_enable) begin
      position <= '0;
      step <= '0;
      started <= 1'b0;
    end else begin
      started <= 1'b1;
      if (step_length == 16'd0) begin
        position <= '0;
      end else if (position_next >= {1'b0, step_length}) begin
        position <= '0;
        step <= step + 8'd1;
      end else begin
        position <= position_next[15:0];
      end
    end
  end

  // Ring accesses wait for a cycle with no step read, so the step read always wins the macro.
  assign ring_go = ring_pending & ~step_read;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ring_pending <= 1'b0;
      ring_issued <= 1'b0;
      access_done <= 1'b0;
    end else begin
      ring_pending <= access_start | (ring_pending & step_read);
      ring_issued <= ring_go;
      access_done <= ring_issued;
    end
  end

  // drive the macro
  assign ram_enable = step_read | ring_go;
  assign ram_write = ring_go & access_write;
  assign ram_address = step_read ? step : access_step;
  assign ram_write_mask = {48'd0, 16'hFFFF} << {access_gain, 4'd0};

  ram_1p_256x64 u_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data({4{access_write_data}}),
    .write_mask(ram_write_mask),
    .read_data(read_data)
  );

  // capture the read data at the macro pins
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      captured <= '0;
    end else begin
      captured <= read_data;
    end
  end

  // return one gain to the ring while the capture still holds its read
  assign access_read_data = captured[{access_gain, 4'd0} +: 16];

  // load the step's gains, or unity while fading is off
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step_read_issued <= 1'b0;
      step_read_captured <= 1'b0;
    end else begin
      step_read_issued <= step_read;
      step_read_captured <= step_read_issued;
    end
  end

  clock_gate u_gain_gate (
    .clk(clk),
    .enable(step_read_captured | ~fade_enable),
    .test_enable(scan_en),
    .gated_clk(gain_clk)
  );

  always_ff @(posedge gain_clk or negedge reset_n) begin
    if (!reset_n) begin
      gain <= {4{UNITY_GAIN}};
    end else if (fade_enable) begin
      gain <= captured;
    end else begin
      gain <= {4{UNITY_GAIN}};
    end
  end

  // Give the lanes the value that the gain register holds after the next edge. Each lane selects
  // its gain from this one edge ahead, so the multiplier starts from a register.
  always_comb begin
    if (!fade_enable) begin
      next_gain = {4{UNITY_GAIN}};
    end else if (step_read_captured) begin
      next_gain = captured;
    end else begin
      next_gain = gain;
    end
  end

endmodule
