// Amplifier-model partition

module amp_model
  import mimetite_pkg::*;
(
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic [23:0] in_data,
  input  logic in_valid,
  input  logic [23:0] ref_data,
  input  logic ref_valid,
  output logic [23:0] out_data,
  output logic out_valid,
  input  logic [7:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic ring_out_valid,
  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0] scan_out
);

  localparam int INDEX_WIDTH = $clog2(NUM_COEFFICIENTS);
  localparam int ALIGNED_TAPS = MEMORY_DEPTH + 3;

  logic reset_n;
  logic ring_reset_n;

  logic bus_valid;
  logic bus_write;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data;
  logic bus_done;
  logic bus_ok;
  logic [31:0] bus_read_data;

  logic lms_enable;
  logic [3:0] mu_shift;
  logic [7:0] align_delay;
  logic [15:0] drive_gain;

  logic [23:0] input_sample;
  logic input_valid;
  logic [1:0] valid_history;
  logic aligned_read;
  logic aligned_capture;
  logic [23:0] aligned_sample;
  logic [23:0] stage_sample;
  logic stage_slot_a;
  logic stage_slot_b;
  logic [23:0] scaled;
  logic scaled_slot_a;
  logic scaled_slot_b;
  logic [71:0] basis;
  logic basis_slot_a;
  logic basis_slot_b;
  logic [MEMORY_DEPTH-1:0][71:0] taps;
  logic taps_slot_a;
  logic taps_slot_b;
  logic [ALIGNED_TAPS-1:0][71:0] aligned_taps;
  logic [23:0] estimate;
  logic estimate_slot_a;
  logic estimate_slot_b;
  logic [3:0] array_slot_b;
  logic [23:0] estimate_hat;

  logic trainable;
  logic capture_window;
  logic sweep_start;
  logic [25:0] error;
  logic [NUM_COEFFICIENTS-1:0][23:0] snapshot;
  logic step_valid;
  logic [INDEX_WIDTH-1:0] coefficient_index;
  logic [31:0] coefficient_read_data;
  logic ring_coefficient_write;
  logic coefficient_write;
  logic [31:0] coefficient_write_data;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  reset_synchronizer u_reset_synchronizer (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_n_out(reset_n)
  );

  reset_synchronizer u_ring_reset_synchronizer (
    .clk(ring_clk),
    .reset_n_in(ring_rst_n),
    .test_mode(test_mode),
    .reset_n_out(ring_reset_n)
  );

  // configuration ring and registers
  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .clk(clk),
    .reset_n(reset_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_address(bus_address),
    .bus_write_data(bus_write_data),
    .bus_done(bus_done),
    .bus_ok(bus_ok),
    .bus_read_data(bus_read_data)
  );

  amp_register_block u_register_block (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_address(bus_address),
    .bus_write_data(bus_write_data[15:0]),
    .bus_done(bus_done),
    .bus_ok(bus_ok),
    .bus_read_data(bus_read_data),
    .coefficient_index(coefficient_index),
    .coefficient_read_data(coefficient_read_data),
    .coefficient_write(ring_coefficient_write),
    .lms_enable(lms_enable),
    .mu_shift(mu_shift),
    .align_delay(align_delay),
    .drive_gain(drive_gain)
  );

  // input boundary, slots and alignment
  amp_slot_scheduler u_slot_scheduler (
    .clk(clk),
    .reset_n(reset_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .aligned_sample(aligned_sample),
    .input_sample(input_sample),
    .input_valid(input_valid),
    .valid_history(valid_history),
    .aligned_read(aligned_read),
    .aligned_capture(aligned_capture),
    .stage_sample(stage_sample),
    .stage_slot_a(stage_slot_a),
    .stage_slot_b(stage_slot_b)
  );

  amp_alignment_line u_alignment_line (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .align_delay(align_delay),
    .write(input_valid),
    .write_data(input_sample),
    .read(aligned_read),
    .capture(aligned_capture),
    .aligned_sample(aligned_sample)
  );

  amp_run_counter u_run_counter (
    .clk(clk),
    .reset_n(reset_n),
    .input_valid(input_valid),
    .valid_history(valid_history),
    .align_delay(align_delay),
    .trainable(trainable)
  );

  // shared model pipeline
  amp_drive_scaling u_drive_scaling (
    .clk(clk),
    .reset_n(reset_n),
    .drive_gain(drive_gain),
    .sample(stage_sample),
    .sample_slot_a(stage_slot_a),
    .sample_slot_b(stage_slot_b),
    .scaled(scaled),
    .scaled_slot_a(scaled_slot_a),
    .scaled_slot_b(scaled_slot_b)
  );

  amp_basis_generator u_basis_generator (
    .clk(clk),
    .reset_n(reset_n),
    .sample(scaled),
    .sample_slot_a(scaled_slot_a),
    .sample_slot_b(scaled_slot_b),
    .basis(basis),
    .basis_slot_a(basis_slot_a),
    .basis_slot_b(basis_slot_b)
  );

  amp_tap_line #(
    .ALIGNED_TAPS(ALIGNED_TAPS)
  ) u_tap_line (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .basis(basis),
    .basis_slot_a(basis_slot_a),
    .basis_slot_b(basis_slot_b),
    .taps(taps),
    .taps_slot_a(taps_slot_a),
    .taps_slot_b(taps_slot_b),
    .aligned_taps(aligned_taps)
  );

  amp_mac_array u_mac_array (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .taps(taps),
    .taps_slot_a(taps_slot_a),
    .taps_slot_b(taps_slot_b),
    .coefficient_index(coefficient_index),
    .coefficient_write(coefficient_write),
    .coefficient_write_data(coefficient_write_data),
    .coefficient_read_data(coefficient_read_data),
    .estimate(estimate),
    .estimate_slot_a(estimate_slot_a),
    .estimate_slot_b(estimate_slot_b),
    .stage_slot_b(array_slot_b)
  );

  amp_output_stage u_output_stage (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .estimate(estimate),
    .estimate_slot_a(estimate_slot_a),
    .estimate_slot_b(estimate_slot_b),
    .estimate_hat(estimate_hat),
    .out_data(out_data),
    .out_valid(out_valid)
  );

  // reference capture and coefficient updates
  amp_reference_buffer #(
    .ALIGNED_TAPS(ALIGNED_TAPS)
  ) u_reference_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .ref_data(ref_data),
    .ref_valid(ref_valid),
    .estimate_hat(estimate_hat),
    .aligned_taps(aligned_taps),
    .stage_slot_b({array_slot_b, taps_slot_b}),
    .trainable(trainable),
    .capture_window(capture_window),
    .sweep_start(sweep_start),
    .error(error),
    .snapshot(snapshot),
    .step_valid(step_valid)
  );

  amp_lms_updater u_lms_updater (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .lms_enable(lms_enable),
    .mu_shift(mu_shift),
    .error(error),
    .snapshot(snapshot),
    .step_valid(step_valid),
    .ring_write(ring_coefficient_write),
    .ring_write_data(bus_write_data),
    .coefficient_read_data(coefficient_read_data),
    .capture_window(capture_window),
    .sweep_start(sweep_start),
    .coefficient_index(coefficient_index),
    .coefficient_write(coefficient_write),
    .coefficient_write_data(coefficient_write_data)
  );

endmodule
