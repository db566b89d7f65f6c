// Mimetite top level

module mimetite (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic [143:0] car_data,
  input  logic car_valid,
  input  logic [95:0] ref_data,
  input  logic [3:0] ref_valid,
  output logic [95:0] out_data,
  output logic [3:0] out_valid,
  input  logic [7:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic ring_out_valid,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  logic reset_n;
  logic ring_reset_n;

  logic [4:0][7:0] ring_data;
  logic [4:0] ring_valid;

  logic bus_valid;
  logic bus_write;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data;
  logic bus_done;
  logic bus_ok;
  logic [31:0] bus_read_data;

  logic [11:0][6:0] carrier_delay;
  logic [2:0][15:0] step_length;
  logic [2:0] fade_enable;
  logic [3:0][1:0] port_shift;
  logic [3:0] port_clamped;
  logic [1:0] north_clamped;
  logic [1:0] south_clamped;
  logic [2:0] table_start;
  logic [2:0] table_done;
  logic [2:0][15:0] table_read_data;

  logic write_valid;
  logic write_phase;
  logic read_valid;
  logic combine_valid;
  logic combine_phase;
  logic [2:0][63:0] next_gain;
  logic [5:0][25:0] lane_faded;

  logic [23:0] north_sample;
  logic north_valid;
  logic north_phase;
  logic [23:0] south_sample;
  logic south_valid;
  logic south_phase;

  logic [3:0][23:0] reference_data;
  logic [3:0] reference_valid;
  logic [3:0][23:0] amp_in_data;
  logic [3:0] amp_in_valid;
  logic [3:0][23:0] amp_ref_data;
  logic [3:0] amp_ref_valid;
  logic [3:0][23:0] amp_out_data;
  logic [3:0] amp_out_valid;
  logic [3:0][4:0] amp_scan_in;
  logic [3:0][4:0] amp_scan_out;
  logic [3:0][4:0] amp_scan_held;
  logic [3:0][23:0] return_data;
  logic [3:0] return_valid;
  logic [3:0][23:0] port_data;

  // reset synchronizers
  reset_synchronizer u_reset (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_n_out(reset_n)
  );

  reset_synchronizer u_ring_reset (
    .clk(ring_clk),
    .reset_n_in(ring_rst_n),
    .test_mode(test_mode),
    .reset_n_out(ring_reset_n)
  );

  // ring head and register block
  ring_node u_ring_head (
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .clk(clk),
    .reset_n(reset_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_data[0]),
    .ring_out_valid(ring_valid[0]),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_address(bus_address),
    .bus_write_data(bus_write_data),
    .bus_done(bus_done),
    .bus_ok(bus_ok),
    .bus_read_data(bus_read_data)
  );

  mimetite_registers u_registers (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_address(bus_address),
    .bus_write_data(bus_write_data),
    .bus_done(bus_done),
    .bus_ok(bus_ok),
    .bus_read_data(bus_read_data),
    .carrier_delay(carrier_delay),
    .step_length(step_length),
    .fade_enable(fade_enable),
    .port_shift(port_shift),
    .port_clamped(port_clamped),
    .table_start(table_start),
    .table_done(table_done),
    .table_read_data(table_read_data)
  );

  // carrier ingest
  carrier_ingest u_ingest (
    .clk(clk),
    .reset_n(reset_n),
    .car_valid(car_valid),
    .write_valid(write_valid),
    .write_phase(write_phase),
    .read_valid(read_valid),
    .combine_valid(combine_valid),
    .combine_phase(combine_phase)
  );

  // delay lines and fading multipliers, one lane per delay macro
  carrier_lane u_lane0 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .lane_data(car_data[23:0]),
    .beat_valid(write_valid),
    .beat_phase(write_phase),
    .read_valid(read_valid),
    .delay_low(carrier_delay[0]),
    .delay_high(carrier_delay[6]),
    .next_gain_low(next_gain[0][15:0]),
    .next_gain_high(next_gain[0][47:32]),
    .faded(lane_faded[0])
  );

  carrier_lane u_lane1 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .lane_data(car_data[47:24]),
    .beat_valid(write_valid),
    .beat_phase(write_phase),
    .read_valid(read_valid),
    .delay_low(carrier_delay[1]),
    .delay_high(carrier_delay[7]),
    .next_gain_low(next_gain[0][31:16]),
    .next_gain_high(next_gain[0][63:48]),
    .faded(lane_faded[1])
  );

  carrier_lane u_lane2 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .lane_data(car_data[71:48]),
    .beat_valid(write_valid),
    .beat_phase(write_phase),
    .read_valid(read_valid),
    .delay_low(carrier_delay[2]),
    .delay_high(carrier_delay[8]),
    .next_gain_low(next_gain[1][15:0]),
    .next_gain_high(next_gain[1][47:32]),
    .faded(lane_faded[2])
  );

  carrier_lane u_lane3 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .lane_data(car_data[95:72]),
    .beat_valid(write_valid),
    .beat_phase(write_phase),
    .read_valid(read_valid),
    .delay_low(carrier_delay[3]),
    .delay_high(carrier_delay[9]),
    .next_gain_low(next_gain[1][31:16]),
    .next_gain_high(next_gain[1][63:48]),
    .faded(lane_faded[3])
  );

  carrier_lane u_lane4 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .lane_data(car_data[119:96]),
    .beat_valid(write_valid),
    .beat_phase(write_phase),
    .read_valid(read_valid),
    .delay_low(carrier_delay[4]),
    .delay_high(carrier_delay[10]),
    .next_gain_low(next_gain[2][15:0]),
    .next_gain_high(next_gain[2][47:32]),
    .faded(lane_faded[4])
  );

  carrier_lane u_lane5 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .lane_data(car_data[143:120]),
    .beat_valid(write_valid),
    .beat_phase(write_phase),
    .read_valid(read_valid),
    .delay_low(carrier_delay[5]),
    .delay_high(carrier_delay[11]),
    .next_gain_low(next_gain[2][31:16]),
    .next_gain_high(next_gain[2][63:48]),
    .faded(lane_faded[5])
  );

  // fading tables, table t serving lanes 2t and 2t+1
  fading_table u_table0 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .fade_enable(fade_enable[0]),
    .step_length(step_length[0]),
    .pair_start(write_valid & ~write_phase),
    .access_start(table_start[0]),
    .access_write(bus_write),
    .access_step(bus_address[9:2]),
    .access_gain(bus_address[1:0]),
    .access_write_data(bus_write_data[15:0]),
    .access_done(table_done[0]),
    .access_read_data(table_read_data[0]),
    .next_gain(next_gain[0])
  );

  fading_table u_table1 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .fade_enable(fade_enable[1]),
    .step_length(step_length[1]),
    .pair_start(write_valid & ~write_phase),
    .access_start(table_start[1]),
    .access_write(bus_write),
    .access_step(bus_address[9:2]),
    .access_gain(bus_address[1:0]),
    .access_write_data(bus_write_data[15:0]),
    .access_done(table_done[1]),
    .access_read_data(table_read_data[1]),
    .next_gain(next_gain[1])
  );

  fading_table u_table2 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .fade_enable(fade_enable[2]),
    .step_length(step_length[2]),
    .pair_start(write_valid & ~write_phase),
    .access_start(table_start[2]),
    .access_write(bus_write),
    .access_step(bus_address[9:2]),
    .access_gain(bus_address[1:0]),
    .access_write_data(bus_write_data[15:0]),
    .access_done(table_done[2]),
    .access_read_data(table_read_data[2]),
    .next_gain(next_gain[2])
  );

  // combiners, north for ports 0 and 2, south for ports 1 and 3
  port_combiner u_north (
    .clk(clk),
    .reset_n(reset_n),
    .beat_valid(combine_valid),
    .beat_phase(combine_phase),
    .faded_a(lane_faded[0]),
    .faded_b(lane_faded[1]),
    .faded_c(lane_faded[2]),
    .shift_phase0(port_shift[0]),
    .shift_phase1(port_shift[2]),
    .sample(north_sample),
    .sample_valid(north_valid),
    .sample_phase(north_phase),
    .clamped(north_clamped)
  );

  port_combiner u_south (
    .clk(clk),
    .reset_n(reset_n),
    .beat_valid(combine_valid),
    .beat_phase(combine_phase),
    .faded_a(lane_faded[3]),
    .faded_b(lane_faded[4]),
    .faded_c(lane_faded[5]),
    .shift_phase0(port_shift[1]),
    .shift_phase1(port_shift[3]),
    .sample(south_sample),
    .sample_valid(south_valid),
    .sample_phase(south_phase),
    .clamped(south_clamped)
  );

  // Order the clamps by port
  assign port_clamped = {south_clamped[1], north_clamped[1], south_clamped[0], north_clamped[0]};

  // reference streams at the south pins
  reference_inputs u_references (
    .clk(clk),
    .reset_n(reset_n),
    .ref_data(ref_data),
    .ref_valid(ref_valid),
    .reference_data(reference_data),
    .reference_valid(reference_valid)
  );

  // registers at the partition pins
  partition_hub u_hub (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .north_sample(north_sample),
    .north_valid(north_valid),
    .north_phase(north_phase),
    .south_sample(south_sample),
    .south_valid(south_valid),
    .south_phase(south_phase),
    .amp_in_data(amp_in_data),
    .amp_in_valid(amp_in_valid),
    .reference_data(reference_data),
    .reference_valid(reference_valid),
    .amp_ref_data(amp_ref_data),
    .amp_ref_valid(amp_ref_valid),
    .amp_out_data(amp_out_data),
    .amp_out_valid(amp_out_valid),
    .return_data(return_data),
    .return_valid(return_valid)
  );

  // amplifier-model partitions, one per port
  amp_model u_amp0 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .in_data(amp_in_data[0]),
    .in_valid(amp_in_valid[0]),
    .ref_data(amp_ref_data[0]),
    .ref_valid(amp_ref_valid[0]),
    .out_data(amp_out_data[0]),
    .out_valid(amp_out_valid[0]),
    .ring_in_data(ring_data[0]),
    .ring_in_valid(ring_valid[0]),
    .ring_out_data(ring_data[1]),
    .ring_out_valid(ring_valid[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(amp_scan_in[0]),
    .scan_out(amp_scan_out[0])
  );

  amp_model u_amp1 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .in_data(amp_in_data[1]),
    .in_valid(amp_in_valid[1]),
    .ref_data(amp_ref_data[1]),
    .ref_valid(amp_ref_valid[1]),
    .out_data(amp_out_data[1]),
    .out_valid(amp_out_valid[1]),
    .ring_in_data(ring_data[1]),
    .ring_in_valid(ring_valid[1]),
    .ring_out_data(ring_data[2]),
    .ring_out_valid(ring_valid[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(amp_scan_in[1]),
    .scan_out(amp_scan_out[1])
  );

  amp_model u_amp2 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .in_data(amp_in_data[2]),
    .in_valid(amp_in_valid[2]),
    .ref_data(amp_ref_data[2]),
    .ref_valid(amp_ref_valid[2]),
    .out_data(amp_out_data[2]),
    .out_valid(amp_out_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_in_valid(ring_valid[2]),
    .ring_out_data(ring_data[3]),
    .ring_out_valid(ring_valid[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(amp_scan_in[2]),
    .scan_out(amp_scan_out[2])
  );

  amp_model u_amp3 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .in_data(amp_in_data[3]),
    .in_valid(amp_in_valid[3]),
    .ref_data(amp_ref_data[3]),
    .ref_valid(amp_ref_valid[3]),
    .out_data(amp_out_data[3]),
    .out_valid(amp_out_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_in_valid(ring_valid[3]),
    .ring_out_data(ring_data[4]),
    .ring_out_valid(ring_valid[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(amp_scan_in[3]),
    .scan_out(amp_scan_out[3])
  );

  // port registers at the east pins
  port_outputs u_outputs (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .return_data(return_data),
    .return_valid(return_valid),
    .port_data(port_data),
    .port_valid(out_valid)
  );

  assign out_data = port_data;

  // ring tail
  ring_tail u_ring_tail (
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .ring_in_data(ring_data[4]),
    .ring_in_valid(ring_valid[4]),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

  // Scan chains through the partitions
  // Chain c passes chains 2(c mod 2) and 2(c mod 2) + 1 of partition c / 2, and chain 8 passes chain 4
  // of every partition in ring order. A lockup latch on the partition's clock follows each partition
  // chain. This level's own flops are stitched in after placement, between the last latch and scan_out.
  for (genvar p = 0; p < 4; p++) begin : g_partition_scan
    for (genvar k = 0; k < 4; k++) begin : g_chain
      scan_lockup u_scan_lockup (
        .clk(clk),
        .scan_data(amp_scan_out[p][k]),
        .scan_data_held(amp_scan_held[p][k])
      );
    end

    scan_lockup u_scan_lockup_ring (
      .clk(ring_clk),
      .scan_data(amp_scan_out[p][4]),
      .scan_data_held(amp_scan_held[p][4])
    );

    assign amp_scan_in[p][0] = scan_in[2 * p];
    assign amp_scan_in[p][1] = amp_scan_held[p][0];
    assign amp_scan_in[p][2] = scan_in[2 * p + 1];
    assign amp_scan_in[p][3] = amp_scan_held[p][2];
    assign scan_out[2 * p] = amp_scan_held[p][1];
    assign scan_out[2 * p + 1] = amp_scan_held[p][3];

    if (p == 0) begin : g_ring_first
      assign amp_scan_in[p][4] = scan_in[8];
    end else begin : g_ring_next
      assign amp_scan_in[p][4] = amp_scan_held[p - 1][4];
    end
  end

  assign scan_out[8] = amp_scan_held[3][4];

endmodule
