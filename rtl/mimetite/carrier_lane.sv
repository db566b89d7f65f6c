// Carrier lane

module carrier_lane (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [23:0] lane_data,
  input  logic beat_valid,
  input  logic beat_phase,
  input  logic read_valid,
  input  logic [6:0] delay_low,
  input  logic [6:0] delay_high,
  input  logic [15:0] next_gain_low,
  input  logic [15:0] next_gain_high,
  output logic [25:0] faded
);

  logic [23:0] sample;

  logic [6:0] write_pointer_low;
  logic [6:0] write_pointer_high;
  logic [7:0] fill_low;
  logic [7:0] fill_high;
  logic [6:0] active_delay_high;
  logic low_clk;
  logic high_clk;

  logic [6:0] write_pointer;
  logic [7:0] fill;
  logic [7:0] fill_next;
  logic [6:0] delay;

  logic [7:0] read_address;
  logic [31:0] read_data;
  logic [23:0] captured;
  logic unwritten_read;
  logic unwritten_data;
  logic unwritten_captured;
  logic phase_data;

  logic signed [11:0] component_i;
  logic signed [11:0] component_q;
  logic [15:0] gain;
  logic signed [12:0] faded_i;
  logic signed [12:0] faded_q;

  // register the lane at the pins
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample <= '0;
    end else begin
      sample <= lane_data;
    end
  end

  // select the carrier of this beat
  assign write_pointer = beat_phase ? write_pointer_high : write_pointer_low;
  assign fill = beat_phase ? fill_high : fill_low;
  assign fill_next = fill[7] ? fill : fill + 8'd1;
  assign delay = beat_phase ? active_delay_high : delay_low;

  // Advance the phase-0 carrier and load the pair's phase-1 delay. Both reads of a pair then use
  // the delays programmed at its phase-0 beat.
  // Open the gates during reset as well, so that a simulator that sees no falling edge on
  // reset_n still loads the reset values.
  clock_gate u_low_gate (
    .clk(clk),
    .enable(~reset_n | (beat_valid & ~beat_phase)),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer_low <= '0;
      fill_low <= '0;
      active_delay_high <= '0;
    end else begin
      write_pointer_low <= write_pointer_low + 7'd1;
      fill_low <= fill_next;
      active_delay_high <= delay_high;
    end
  end

  // advance the phase-1 carrier
  clock_gate u_high_gate (
    .clk(clk),
    .enable(~reset_n | (beat_valid & beat_phase)),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge high_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer_high <= '0;
      fill_high <= '0;
    end else begin
      write_pointer_high <= write_pointer_high + 7'd1;
      fill_high <= fill_next;
    end
  end

  // Prepare the read of the word just written, d samples back. A word not written since reset
  // is flagged here and reads as zero.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_address <= '0;
      unwritten_read <= 1'b0;
    end else begin
      read_address <= {beat_phase, write_pointer - delay};
      unwritten_read <= {1'b0, delay} >= fill_next;
    end
  end

  // delay line, carrier l in words 0-127 and carrier l+6 in words 128-255
  ram_2p_256x32 u_ram (
    .clk(clk),
    .write_enable(beat_valid),
    .write_address({beat_phase, write_pointer}),
    .write_data({8'd0, sample}),
    .read_enable(read_valid),
    .read_address(read_address),
    .read_data(read_data)
  );

  // Capture the read data at the macro pins with no logic in front. The zero fill is applied
  // in the multiplier to keep the macro's output path short.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      captured <= '0;
    end else begin
      captured <= read_data[23:0];
    end
  end

  // carry the zero fill and the beat phase along the read
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      unwritten_data <= 1'b0;
      unwritten_captured <= 1'b0;
      phase_data <= 1'b0;
    end else begin
      unwritten_data <= unwritten_read;
      unwritten_captured <= unwritten_data;
      phase_data <= read_address[7];
    end
  end

  // select the gain of this beat's carrier beside the capture
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gain <= '0;
    end else if (phase_data) begin
      gain <= next_gain_high;
    end else begin
      gain <= next_gain_low;
    end
  end

  // fade both components
  assign component_i = $signed(captured[23:12]);
  assign component_q = $signed(captured[11:0]);

  fading_multiplier u_multiply_i (
    .clk(clk),
    .reset_n(reset_n),
    .component(component_i),
    .clear(unwritten_captured),
    .gain(gain),
    .faded(faded_i)
  );

  fading_multiplier u_multiply_q (
    .clk(clk),
    .reset_n(reset_n),
    .component(component_q),
    .clear(unwritten_captured),
    .gain(gain),
    .faded(faded_q)
  );

  assign faded = {faded_i, faded_q};

endmodule
