// LMS latency test

// Coefficient k of the partition as {real, imaginary}. This is the one place
// that follows the partition's internal hierarchy: the array keeps the real
// part and the sum of both parts.
`ifndef LMS_COEFFICIENT
`define LMS_COEFFICIENT(k) {dut.u_mac_array.coefficient_i[k], \
    16'(dut.u_mac_array.coefficient_sum[k] - 17'($signed(dut.u_mac_array.coefficient_i[k])))}
`endif

module lms_latency_tb;
  import mimetite_pkg::*;
  import mimetite_model_pkg::*;

  typedef logic [63:0] packet_t;

  localparam real RING_HALF_NS = 20.0;
  localparam int LATENCY_BOUND = SWEEP_LENGTH + 5;

  // pins
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic [23:0] in_data;
  logic in_valid;
  logic [23:0] ref_data;
  logic ref_valid;
  logic [23:0] out_data;
  logic out_valid;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic [4:0] scan_out;

  amp_model dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .ref_data(ref_data),
    .ref_valid(ref_valid),
    .out_data(out_data),
    .out_valid(out_valid),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out)
  );

  real period_ns;
  real clk_half_ns = 0.0;
  int seed;
  int errors;
  bit test_started = 1'b0;
  longint edge_count = 0;
  longint release_edge;
  bit active;
  longint cycle;
  amp_model_ref model;

  // stimulus
  int input_percent;
  int reference_mode;
  int reference_parity;
  int reference_percent;
  longint last_sample_cycle;
  logic [23:0] applied_in_data;
  logic applied_in_valid;
  logic [23:0] applied_ref_data;
  logic applied_ref_valid;

  // observations
  logic [31:0] previous_value [NUM_COEFFICIENTS];
  longint last_change [NUM_COEFFICIENTS];
  longint sweep_changes [longint];
  int sweeps;
  int sweeps_with_reference;
  int sweeps_measured;
  int worst_latency;
  int scenario_worst;
  int refresh_exact;
  int refresh_longer;
  longint reference_edges [$];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR at edge %0d: %s", cycle, message);
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    wait (clk_half_ns > 0.0);
    forever begin
      #(clk_half_ns) clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(2.1);
    forever begin
      #(RING_HALF_NS) ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) edge_count++;

  function automatic longint modulo(longint value, longint base);
    longint result;
    result = value % base;
    if (result < 0) result += base;
    return result;
  endfunction

  function automatic logic [23:0] random_sample();
    return {12'($urandom_range(4095)), 12'($urandom_range(4095))};
  endfunction

  // Sweep bookkeeping after the model's edge: sweep i writes coefficient k
  // at R + SWEEP_LENGTH * i + 5 + k and uses the set it picked at its start.
  function automatic void observe_edge();
    logic [31:0] value;
    longint offset;
    longint sweep;
    capture_t set;
    int latency;
    for (int k = 0; k < NUM_COEFFICIENTS; k++) begin
      value = `LMS_COEFFICIENT(k);
      if (value !== model.get_register(ADDRESS_COEFFICIENT + k))
        fail($sformatf("coefficient %0d is %08x, model %08x", k, value, model.get_register(ADDRESS_COEFFICIENT + k)));
      if (value !== previous_value[k]) begin
        offset = cycle - SWEEP_FIRST_WRITE - k;
        if (modulo(offset, SWEEP_LENGTH) != 0) fail($sformatf("coefficient %0d written outside its sweep slot", k));
        if (last_change[k] >= 0) begin
          if (modulo(cycle - last_change[k], SWEEP_LENGTH) != 0)
            fail($sformatf("coefficient %0d written %0d edges after its last write", k, cycle - last_change[k]));
          else if (cycle - last_change[k] == SWEEP_LENGTH) refresh_exact++;
          else refresh_longer++;
        end
        last_change[k] = cycle;
        sweep = offset / SWEEP_LENGTH;
        if (sweep_changes.exists(sweep)) sweep_changes[sweep]++;
        else sweep_changes[sweep] = 1;
        previous_value[k] = value;
      end
    end

    // judge a sweep at its last coefficient
    offset = cycle - SWEEP_FIRST_WRITE;
    if (offset >= 0 && modulo(offset, SWEEP_LENGTH) == SWEEP_LENGTH - 1) begin
      sweep = offset / SWEEP_LENGTH;
      set = model.sweep_set[int'(modulo(sweep, 2))];
      sweeps++;
      if (set.valid && set.trainable) begin
        sweeps_with_reference++;
        if (!sweep_changes.exists(sweep)) fail($sformatf("sweep %0d with a reference changed no coefficient", sweep));
        if (last_change[NUM_COEFFICIENTS - 1] == cycle) begin
          latency = int'(cycle - set.cycle);
          sweeps_measured++;
          if (latency > scenario_worst) scenario_worst = latency;
          if (latency > LATENCY_BOUND) fail($sformatf("sweep %0d ends %0d edges after its reference", sweep, latency));
        end
      end
      // check that some reference lies within the bound of the last write
      if (sweep_changes.exists(sweep)) begin
        while (reference_edges.size() > 0 && reference_edges[0] < cycle - LATENCY_BOUND) void'(reference_edges.pop_front());
        if (reference_edges.size() == 0 || reference_edges[0] > cycle - SWEEP_LENGTH)
          fail($sformatf("sweep %0d has no reference within %0d edges", sweep, LATENCY_BOUND));
        sweep_changes.delete(sweep);
      end
    end
  endfunction

  always @(negedge clk) begin
    logic [23:0] model_out_data;
    logic model_out_valid;
    longint next_cycle;
    bit take_sample;
    if (test_started) begin
      // model and observe the edge just passed
      if (rst_n && edge_count >= release_edge + 3) begin
        if (!active) begin
          active = 1'b1;
          cycle = -1;
        end
        cycle++;
        model.tick(applied_in_data, applied_in_valid, applied_ref_data, applied_ref_valid, model_out_data, model_out_valid);
        if (model_out_valid !== out_valid || model_out_data !== out_data)
          fail($sformatf("output %b %06x, model %b %06x", out_valid, out_data, model_out_valid, model_out_data));
        if (applied_ref_valid) reference_edges.push_back(cycle);
        observe_edge();
      end

      // drive the next edge
      next_cycle = cycle + 1;
      take_sample = active && next_cycle > last_sample_cycle + 1 && $urandom_range(99) < input_percent;
      if (take_sample) last_sample_cycle = next_cycle;
      in_valid = take_sample;
      in_data = random_sample();
      case (reference_mode)
        1: ref_valid = active && modulo(next_cycle, 2) == reference_parity;
        2: ref_valid = active && $urandom_range(99) < reference_percent;
        3: ref_valid = active && modulo(next_cycle, SWEEP_LENGTH) == SWEEP_LENGTH - 1;
        default: ref_valid = 1'b0;
      endcase
      ref_data = random_sample();
      applied_in_data = in_data;
      applied_in_valid = in_valid;
      applied_ref_data = ref_data;
      applied_ref_valid = ref_valid;
    end
  end

  // Ring: one write with its completion
  task automatic ring_packet(input packet_t packet, output packet_t returned);
    for (int index = 0; index <= 8; index++) begin
      @(negedge ring_clk);
      if (index > 0) returned[63 - 8 * (index - 1) -: 8] = ring_out_data;
      ring_in_valid = (index < 8);
      ring_in_data = (index < 8) ? packet[63 - 8 * index -: 8] : 8'h00;
    end
  endtask

  task automatic ring_write(input int address, input logic [31:0] data);
    packet_t returned;
    ring_packet({OPCODE_WRITE, 1'b0, 5'd0, 16'(address), data, 8'h00}, returned);
    if (returned[7:0] != STATUS_PENDING) fail($sformatf("write 0x%04x returned %02x", address, returned[7:0]));
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_packet({OPCODE_FETCH, 1'b0, 5'd0, 48'h0, 8'h00}, returned);
      if (returned[7:0] != STATUS_PENDING) break;
    end
    if (returned[7:0] != STATUS_APPLIED) fail($sformatf("write 0x%04x finished with %02x", address, returned[7:0]));
    model.set_register(address, data);
  endtask

  task automatic run_scenario(input string name, input int input_rate, input int mode, input int parity, input int percent,
                              input int length, input bit every_sweep);
    int before_sweeps;
    int before_with_reference;
    int before_measured;
    input_percent = input_rate;
    reference_mode = mode;
    reference_parity = parity;
    reference_percent = percent;
    scenario_worst = 0;
    refresh_exact = 0;
    refresh_longer = 0;
    repeat (4 * SWEEP_LENGTH + 40) @(negedge clk);
    before_sweeps = sweeps;
    before_with_reference = sweeps_with_reference;
    before_measured = sweeps_measured;
    repeat (length) @(negedge clk);
    $display("%-28s %0d sweeps, %0d with a reference, %0d measured, worst %0d edges (bound %0d), refresh %0d at %0d, %0d longer",
             name, sweeps - before_sweeps, sweeps_with_reference - before_with_reference,
             sweeps_measured - before_measured, scenario_worst, LATENCY_BOUND, refresh_exact, SWEEP_LENGTH,
             refresh_longer);
    if (scenario_worst > worst_latency) worst_latency = scenario_worst;
    if (sweeps_measured == before_measured) fail($sformatf("%s measured no sweep", name));
    if (every_sweep) begin
      if (sweeps_with_reference - before_with_reference != sweeps - before_sweeps)
        fail($sformatf("%s: a sweep of a steady stream found no reference", name));
      if (refresh_longer * 20 > refresh_exact)
        fail($sformatf("%s: coefficients not refreshed every %0d edges", name, SWEEP_LENGTH));
    end
    input_percent = 0;
    reference_mode = 0;
    repeat (4 * SWEEP_LENGTH + 40) @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.518;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors = 0;
    edge_count = 0;
    release_edge = 64'h3FFF_FFFF_FFFF_FFFF;
    active = 1'b0;
    cycle = -1;
    input_percent = 0;
    reference_mode = 0;
    reference_parity = 0;
    reference_percent = 0;
    last_sample_cycle = -10;
    applied_in_data = '0;
    applied_in_valid = 1'b0;
    applied_ref_data = '0;
    applied_ref_valid = 1'b0;
    sweeps = 0;
    sweeps_with_reference = 0;
    sweeps_measured = 0;
    worst_latency = 0;
    model = new();
    for (int k = 0; k < NUM_COEFFICIENTS; k++) begin
      previous_value[k] = model.get_register(ADDRESS_COEFFICIENT + k);
      last_change[k] = -1;
    end
    in_data = '0;
    in_valid = 1'b0;
    ref_data = '0;
    ref_valid = 1'b0;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("lms_latency_tb: memory depth %0d, clk period %0.3f ns", MEMORY_DEPTH, period_ns);
    test_started = 1'b1;
    clk_half_ns = period_ns / 2.0;

    // Let both synchronizers pass a high before the resets fall, so that
    // gated registers see a reset edge, then release the ring and clk.
    #(100.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(200.0);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = edge_count;
    wait (active);
    repeat (6) @(negedge ring_clk);

    // configure the updater
    ring_write(ADDRESS_ALIGN_DELAY, 32'd3);
    ring_write(ADDRESS_MU_SHIFT, 32'd4);
    ring_write(ADDRESS_LMS_ENABLE, 32'd1);

    // run steady streams on both parities, the latest reference that a
    // sweep takes, then gaps in both streams
    run_scenario("steady, references even", 100, 1, 0, 0, 300 * SWEEP_LENGTH, 1'b1);
    run_scenario("steady, references odd", 100, 1, 1, 0, 300 * SWEEP_LENGTH, 1'b1);
    run_scenario("one edge before each sweep", 100, 3, 0, 0, 300 * SWEEP_LENGTH, 1'b1);
    run_scenario("gaps in both streams", 94, 2, 0, 45, 400 * SWEEP_LENGTH, 1'b0);

    $display("FIGURE lms_latency_cycles %0d", worst_latency);
    if (worst_latency > LATENCY_BOUND) fail("latency bound exceeded");
    if (errors == 0) $display("LMS LATENCY PASS");
    else $display("LMS LATENCY FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(2_000_000.0);
    $display("ERROR watchdog expired");
    $display("LMS LATENCY FAIL");
    $finish;
  end

endmodule
