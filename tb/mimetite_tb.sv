// Mimetite top-level testbench

module mimetite_tb;

  import mimetite_pkg::*;
  import mimetite_model_pkg::*;

  // ring nodes: 0 is the top, 1 to 4 are the partitions of ports 0 to 3
  localparam int NODE_COUNT = 5;
  localparam int CARRIER_COUNT = 12;
  localparam int PORT_COUNT = 4;

  // ring timing
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RESET_MINIMUM_NS = 240.0;
  localparam int COMMAND_SPACING = 12;
  localparam int RESPONSE_LIMIT = 24;
  localparam int FETCH_ATTEMPTS = 40;

  // data path timing
  localparam int CARRIER_LATENCY_LIMIT = 26;
  localparam int DRAIN_CYCLES = 60;
  localparam int PORT_LATENCY = 24;

  // top register map
  localparam int DELAY_ADDRESS = 'h0000;
  localparam int STEP_LENGTH_ADDRESS = 'h0010;
  localparam int FADE_ENABLE_ADDRESS = 'h0014;
  localparam int SHIFT_ADDRESS = 'h0018;
  localparam int TABLE_ADDRESS = 'h1000;
  localparam logic [31:0] CLIP_FLAG = 32'h0000_0004;

  // partition register map
  localparam int LMS_ENABLE_ADDRESS = 'h0000;
  localparam int MU_SHIFT_ADDRESS = 'h0001;
  localparam int ALIGN_DELAY_ADDRESS = 'h0002;
  localparam int DRIVE_GAIN_ADDRESS = 'h0003;
  localparam int COEFFICIENT_ADDRESS = 'h0100;

  // carrier patterns
  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_IMPULSE = 1;
  localparam int PATTERN_PHASE_MARK = 2;
  localparam int PATTERN_FIXED = 3;

  // reference stream modes
  localparam int REFERENCE_OFF = 0;
  localparam int REFERENCE_FULL = 1;
  localparam int REFERENCE_RANDOM = 2;

  // impulse used for latency measurement
  localparam logic [23:0] IMPULSE_SAMPLE = {12'sd1000, -12'sd1000};

  // pins
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [143:0] car_data = '0;
  logic car_valid = 1'b0;
  logic [95:0] ref_data = '0;
  logic [3:0] ref_valid = '0;
  logic [95:0] out_data;
  logic [3:0] out_valid;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  mimetite dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .car_data(car_data),
    .car_valid(car_valid),
    .ref_data(ref_data),
    .ref_valid(ref_valid),
    .out_data(out_data),
    .out_valid(out_valid),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  localparam byte COMMA = 8'h2C;
  string test_name = "workload";
  int seed = 1;
  real clk_period = 7.518;
  real ring_phase = 3.3;
  real watchdog_ns = 3.0e6;
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;
  int error_count = 0;
  longint compare_count = 0;

  // clock and reset bookkeeping
  mimetite_ref model;
  longint clk_cycle = 0;
  longint ring_cycle = 0;
  realtime last_clk_rise = 0.0;
  bit clk_stall = 1'b0;
  int clk_release_edges = 0;
  int ring_release_edges = 0;
  bit clk_domain_active = 1'b0;
  bit ring_domain_active = 1'b0;
  longint clk_first_active_cycle = 0;
  longint ring_first_active_cycle = 0;
  longint clk_release_cycle = 0;
  longint ring_release_cycle = 0;
  realtime clk_assert_time = 0.0;
  realtime clk_release_time = 0.0;
  int clk_reset_count = 0;
  int ring_reset_count = 0;
  bit data_checks_on = 1'b0;
  bit ring_checks_on = 1'b0;

  // expected data outputs
  logic [95:0] model_out_data = '0;
  logic [3:0] model_out_valid = '0;
  logic [23:0] held_out_data [PORT_COUNT] = '{default: '0};

  // carrier source
  bit carrier_run = 1'b0;
  bit carrier_active = 1'b0;
  longint carrier_start_cycle = 0;
  int carrier_pairs_left = -1;
  int carrier_pattern = PATTERN_RANDOM;
  int carrier_amplitude = 600;
  int carrier_gap_percent = 0;
  int carrier_split_percent = 0;
  int carrier_drop_percent = 0;
  bit carrier_junk_when_idle = 1'b0;
  bit source_phase = 1'b0;
  bit gap_pending = 1'b0;
  bit drop_pending = 1'b0;
  bit idle_request = 1'b0;
  bit next_beat_source_phase = 1'b0;
  bit [CARRIER_COUNT-1:0] impulse_request = '0;
  longint impulse_cycle [CARRIER_COUNT] = '{default: 0};

  // reference source
  bit reference_run = 1'b0;
  longint reference_start_cycle = 0;
  int reference_mode [PORT_COUNT] = '{default: REFERENCE_OFF};
  int reference_parity [PORT_COUNT] = '{default: 0};
  int reference_amplitude = 500;

  // latency and throughput observation
  bit latency_armed [PORT_COUNT] = '{default: 1'b0};
  int latency_carrier [PORT_COUNT] = '{default: 0};
  int carrier_delay [CARRIER_COUNT] = '{default: 0};
  int measured_latency [CARRIER_COUNT] = '{default: -1};
  bit window_on = 1'b0;
  longint window_first [PORT_COUNT] = '{default: 0};
  longint window_last [PORT_COUNT] = '{default: 0};
  longint window_samples [PORT_COUNT] = '{default: 0};
  longint window_longest_gap [PORT_COUNT] = '{default: 0};

  // phase swap observation
  bit swap_check_on = 1'b0;
  bit previous_phase0_accepted = 1'b0;
  bit beat_valid_history [64] = '{default: 1'b0};
  bit beat_phase_history [64] = '{default: 1'b0};
  bit beat_source_history [64] = '{default: 1'b0};
  int swapped_samples = 0;
  int aligned_samples = 0;

  // fixed samples per carrier, loud ones for beats up to the edge loud_last_beat
  localparam longint LOUD_ALWAYS = 64'h7FFF_FFFF_FFFF_FFFF;
  logic [23:0] quiet_samples [CARRIER_COUNT] = '{default: '0};
  logic [23:0] loud_samples [CARRIER_COUNT] = '{default: '0};
  longint loud_last_beat = LOUD_ALWAYS;

  // clip flags as the model sets them, and the port samples of a clip trial
  logic clip_flag_seen [PORT_COUNT] = '{default: 1'b0};
  longint clip_flag_changed [PORT_COUNT] = '{default: -1};
  bit clip_record_on = 1'b0;
  int clip_record_port = 0;
  longint clip_record_beats [$];
  logic [23:0] clip_record_samples [$];

  // zero and first-output observation
  int zero_samples_expected [PORT_COUNT] = '{default: 0};
  int nonzero_window [PORT_COUNT] = '{default: 0};
  longint first_output_cycle [PORT_COUNT] = '{default: 0};
  bit first_output_armed [PORT_COUNT] = '{default: 1'b0};

  // ring model: entry NODE_COUNT is the tail register
  logic ring_model_valid [NODE_COUNT + 1] = '{default: 1'b0};
  logic [7:0] ring_model_data [NODE_COUNT + 1] = '{default: '0};
  longint ring_model_tag [NODE_COUNT + 1] = '{default: -1};
  bit ring_model_wild [NODE_COUNT + 1] = '{default: 1'b0};
  bit node_previous_valid [NODE_COUNT] = '{default: 1'b0};
  bit node_in_packet [NODE_COUNT] = '{default: 1'b0};
  int node_byte_index [NODE_COUNT] = '{default: 0};
  bit node_target [NODE_COUNT] = '{default: 1'b0};
  logic [1:0] node_opcode [NODE_COUNT] = '{default: '0};
  logic [7:0] ring_out_held = '0;

  // ring host
  typedef struct packed {
    logic valid;
    logic [7:0] data;
    logic has_tag;
    logic [31:0] tag;
  } host_byte_t;
  host_byte_t host_queue [$];
  longint ring_in_tag = -1;
  longint host_start_cycle = 0;
  bit host_idle_cycle [longint];
  bit host_junk_when_idle = 1'b0;

  // packets
  int packet_total = 0;
  int packet_node [int];
  logic [1:0] packet_opcode [int];
  logic [15:0] packet_address [int];
  logic [31:0] packet_data [int];
  bit packet_targets [int];
  bit packet_check_read [int];
  bit packet_has_expected [int];
  logic [31:0] packet_expected [int];
  longint packet_start [int];
  bit packet_executed [int];
  longint packet_exec_cycle [int];
  longint packet_exec_clk [int];
  int packet_exec_clk_resets [int];
  bit packet_done [int];
  logic [7:0] packet_status [int];
  logic [7:0] packet_final [int];
  logic [31:0] packet_result_data [int];
  logic [7:0] capture [longint];

  // stored result of each node as the host knows it
  logic [7:0] node_result_status [NODE_COUNT] = '{default: STATUS_NONE};
  int node_result_packet [NODE_COUNT] = '{default: -1};

  // register shadow written from the specification, independent of the model
  logic [31:0] shadow [int];

  // batched ring operations, one queue for all nodes in the order given
  typedef struct packed {
    logic [2:0] node;
    logic [1:0] opcode;
    logic [15:0] address;
    logic [31:0] data;
    logic check;
    logic has_expected;
    logic [31:0] expected;
  } ring_operation_t;
  ring_operation_t batch_queue [$];

  // figures
  int latency_figure = -1;
  bit mid_run_flags_read = 1'b0;
  real cycles_per_sample_figure = 0.0;

  // random numbers
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span = unsigned'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // reporting
  function automatic void fail(string message);
    error_count = error_count + 1;
    if (error_count <= 40)
      $display("ERROR at %0.3f ns, clk cycle %0d, ring cycle %0d: %s", $realtime, clk_cycle, ring_cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0s %0.1f ns] %s", test_name, $realtime, message);
  endfunction

  function automatic void expect_equal(string what, logic [31:0] got, logic [31:0] expected);
    if (got !== expected)
      fail($sformatf("%s: expected %08h, got %08h", what, expected, got));
  endfunction

  // register map from the specification
  function automatic int table_address(int table_index, int step, int gain);
    return TABLE_ADDRESS | (table_index << 10) | (step << 2) | gain;
  endfunction

  function automatic bit is_table_address(int node, int address);
    return node == 0 && address >= TABLE_ADDRESS && address < (TABLE_ADDRESS | (3 << 10));
  endfunction

  function automatic bit is_shift_address(int node, int address);
    return node == 0 && address >= SHIFT_ADDRESS && address < SHIFT_ADDRESS + PORT_COUNT;
  endfunction

  function automatic bit is_coefficient_address(int node, int address);
    return node != 0 && address >= COEFFICIENT_ADDRESS && address < COEFFICIENT_ADDRESS + NUM_COEFFICIENTS;
  endfunction

  function automatic bit register_mapped(int node, int address);
    if (node == 0) begin
      if (address >= DELAY_ADDRESS && address < DELAY_ADDRESS + CARRIER_COUNT)
        return 1'b1;
      if (address >= STEP_LENGTH_ADDRESS && address < STEP_LENGTH_ADDRESS + 3)
        return 1'b1;
      if (address == FADE_ENABLE_ADDRESS)
        return 1'b1;
      if (address >= SHIFT_ADDRESS && address < SHIFT_ADDRESS + PORT_COUNT)
        return 1'b1;
      return is_table_address(node, address);
    end
    if (address <= DRIVE_GAIN_ADDRESS)
      return 1'b1;
    return is_coefficient_address(node, address);
  endfunction

  function automatic logic [31:0] register_mask(int node, int address);
    if (node == 0) begin
      if (address < DELAY_ADDRESS + CARRIER_COUNT)
        return 32'h7F;
      if (address < STEP_LENGTH_ADDRESS + 3)
        return 32'hFFFF;
      if (address == FADE_ENABLE_ADDRESS)
        return 32'h7;
      if (address < SHIFT_ADDRESS + PORT_COUNT)
        return 32'h3;
      return 32'hFFFF;
    end
    case (address)
      LMS_ENABLE_ADDRESS: return 32'h1;
      MU_SHIFT_ADDRESS: return 32'hF;
      ALIGN_DELAY_ADDRESS: return 32'hFF;
      DRIVE_GAIN_ADDRESS: return 32'hFFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] register_reset_value(int node, int address);
    if (node == 0)
      return (address >= SHIFT_ADDRESS && address < SHIFT_ADDRESS + PORT_COUNT) ? 32'd2 : 32'd0;
    case (address)
      MU_SHIFT_ADDRESS: return 32'd8;
      DRIVE_GAIN_ADDRESS: return 32'h1000;
      COEFFICIENT_ADDRESS: return 32'h2000_0000;
      default: return 32'd0;
    endcase
  endfunction

  // every mapped address except table entries
  function automatic void register_list(int node, ref int addresses [$]);
    addresses.delete();
    if (node == 0) begin
      for (int c = 0; c < CARRIER_COUNT; c++)
        addresses.push_back(DELAY_ADDRESS + c);
      for (int t = 0; t < 3; t++)
        addresses.push_back(STEP_LENGTH_ADDRESS + t);
      addresses.push_back(FADE_ENABLE_ADDRESS);
      for (int p = 0; p < PORT_COUNT; p++)
        addresses.push_back(SHIFT_ADDRESS + p);
    end else begin
      for (int a = 0; a <= DRIVE_GAIN_ADDRESS; a++)
        addresses.push_back(a);
      for (int k = 0; k < NUM_COEFFICIENTS; k++)
        addresses.push_back(COEFFICIENT_ADDRESS + k);
    end
  endfunction

  function automatic int shadow_key(int node, int address);
    return (node << 16) | address;
  endfunction

  // set the shadow to the reset state; table entries become unknown
  function automatic void shadow_reset();
    int addresses [$];
    shadow.delete();
    for (int n = 0; n < NODE_COUNT; n++) begin
      register_list(n, addresses);
      foreach (addresses[i])
        if (!is_coefficient_address(n, addresses[i]))
          shadow[shadow_key(n, addresses[i])] = register_reset_value(n, addresses[i]);
    end
  endfunction

  // mirror an applied write into the model and the shadow
  function automatic void mirror_write(int node, int address, logic [31:0] data);
    if (!register_mapped(node, address))
      return;
    model.set_register(node, address, data);
    if (!is_coefficient_address(node, address))
      shadow[shadow_key(node, address)] = data & register_mask(node, address);
    if (node == 0 && address < DELAY_ADDRESS + CARRIER_COUNT)
      carrier_delay[address] = int'(data & 32'h7F);
  endfunction

  // The shadow cannot follow clamps, so the clip flag of a shift register comes from the model.
  function automatic logic [31:0] expected_register(int node, int address);
    logic [31:0] from_model = model.get_register(node, address);
    logic [31:0] flag = is_shift_address(node, address) ? (from_model & CLIP_FLAG) : 32'd0;
    if (shadow.exists(shadow_key(node, address))) begin
      if ((from_model & ~flag) !== shadow[shadow_key(node, address)])
        fail($sformatf("model get_register(%0d, %04h) gives %08h, the specification %08h", node, address, from_model,
                       shadow[shadow_key(node, address)]));
      return shadow[shadow_key(node, address)] | flag;
    end
    return from_model;
  endfunction

  // A read crosses to the clk domain at an edge that the host does not know, so a flag that the
  // model changed after the read started may have been read either way.
  function automatic bit clip_flag_unsettled(int id, int node, int address);
    if (!is_shift_address(node, address) || !packet_exec_clk.exists(id))
      return 1'b0;
    return clip_flag_changed[address - SHIFT_ADDRESS] >= packet_exec_clk[id];
  endfunction

  function automatic void track_clip_flags();
    for (int p = 0; p < PORT_COUNT; p++) begin
      if (model.clip_flag[p] !== clip_flag_seen[p]) begin
        clip_flag_seen[p] = model.clip_flag[p];
        clip_flag_changed[p] = clk_cycle;
      end
    end
  endfunction

  // edges near a time, so that no reset edge meets a clock edge
  function automatic bit near_grid(realtime t, realtime base, real step, real margin);
    real position = (t - base) / step;
    real fraction = position - $floor(position);
    return fraction * step < margin || (1.0 - fraction) * step < margin;
  endfunction

  function automatic bit near_edge(realtime t);
    return near_grid(t, last_clk_rise, clk_period / 2.0, 0.3) || near_grid(t, ring_phase, RING_PERIOD_NS / 2.0, 0.3);
  endfunction

  function automatic realtime ring_edge_time(longint cycle);
    return ring_phase + real'(cycle - 1) * RING_PERIOD_NS;
  endfunction

  // clocks
  task automatic clock_loop();
    forever begin
      #(clk_period / 2.0);
      if (clk_stall)
        wait (!clk_stall);
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  endtask

  task automatic ring_clock_loop();
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  endtask

  task automatic watchdog();
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not finish within %0.0f ns", watchdog_ns));
    finish_bench();
  endtask

  task automatic finish_bench();
    $display("FIGURE cycles %0d", clk_cycle);
    $display("compared %0d output cycles, %0d packets, %0d errors", compare_count, packet_total, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // clk domain: model step and reset tracking
  always @(posedge clk) begin
    clk_cycle = clk_cycle + 1;
    last_clk_rise = $realtime;
    if (!rst_n)
      clk_release_edges = 0;
    else if (clk_release_edges < 1000)
      clk_release_edges = clk_release_edges + 1;
    if (rst_n && !clk_domain_active && clk_release_edges >= (test_mode ? 1 : 3)) begin
      clk_domain_active = 1'b1;
      clk_first_active_cycle = clk_cycle;
    end
    if (clk_domain_active && model != null) begin
      model.tick(car_data, car_valid, ref_data, ref_valid, model_out_data, model_out_valid);
      track_phases();
      track_clip_flags();
    end
  end


  // record each accepted beat's phase, by the ingest rule and by the source
  function automatic void track_phases();
    int slot = int'(clk_cycle % 64);
    bit phase = previous_phase0_accepted;
    beat_valid_history[slot] = car_valid;
    beat_phase_history[slot] = phase;
    beat_source_history[slot] = next_beat_source_phase;
    previous_phase0_accepted = car_valid && !phase;
  endfunction

  // data outputs: compare with the model after every clk edge
  always @(negedge clk) begin
    if (data_checks_on)
      check_data_outputs();
    if (error_count > 500)
      finish_bench();
  end

  function automatic void check_data_outputs();
    bit reported = 1'b0;
    compare_count = compare_count + 1;
    for (int p = 0; p < PORT_COUNT; p++) begin
      logic [23:0] got = out_data[24*p +: 24];
      logic got_valid = out_valid[p];
      logic [23:0] expected = clk_domain_active ? model_out_data[24*p +: 24] : 24'd0;
      logic expected_valid = clk_domain_active ? model_out_valid[p] : 1'b0;
      if ((got !== expected || got_valid !== expected_valid) && !reported) begin
        fail($sformatf("port %0d after clk edge %0d: expected valid %b data %06h, got valid %b data %06h", p, clk_cycle,
                       expected_valid, expected, got_valid, got));
        reported = 1'b1;
      end
      if (got_valid !== 1'b1 && got !== held_out_data[p])
        fail($sformatf("port %0d: out_data changed from %06h to %06h while out_valid was low", p, held_out_data[p], got));
      held_out_data[p] = got;
      if (got_valid === 1'b1)
        observe_sample(p, got);
    end
  endfunction

  function automatic void observe_sample(int p, logic [23:0] sample);
    if (latency_armed[p] && sample != 24'd0) begin
      int c = latency_carrier[p];
      measured_latency[c] = int'(clk_cycle + 1 - impulse_cycle[c]) - 2 * carrier_delay[c];
      latency_armed[p] = 1'b0;
      note($sformatf("carrier %0d on port %0d: latency %0d cycles beyond 2d (d = %0d)", c, p, measured_latency[c], carrier_delay[c]));
    end
    if (window_on) begin
      if (window_samples[p] > 0 && clk_cycle - window_last[p] > window_longest_gap[p])
        window_longest_gap[p] = clk_cycle - window_last[p];
      if (window_samples[p] == 0)
        window_first[p] = clk_cycle;
      window_last[p] = clk_cycle;
      window_samples[p] = window_samples[p] + 1;
    end
    if (first_output_armed[p]) begin
      if (clk_cycle != first_output_cycle[p])
        fail($sformatf("port %0d: first sample after reset at clk edge %0d, expected at edge %0d", p, clk_cycle, first_output_cycle[p]));
      first_output_armed[p] = 1'b0;
    end
    if (zero_samples_expected[p] > 0) begin
      if (sample != 24'd0)
        fail($sformatf("port %0d: sample %06h where the delay line holds no written word yet", p, sample));
      zero_samples_expected[p] = zero_samples_expected[p] - 1;
    end else if (nonzero_window[p] > 0) begin
      if (sample != 24'd0)
        nonzero_window[p] = 0;
      else if (nonzero_window[p] == 1)
        fail($sformatf("port %0d: still zero after the delay line filled", p));
      else
        nonzero_window[p] = nonzero_window[p] - 1;
    end
    if (swap_check_on)
      check_swap(p, sample);
  endfunction

  // with identity settings and d = 0 a sample shows which source phase reached the port
  function automatic void check_swap(int p, logic [23:0] sample);
    int slot = int'((clk_cycle - PORT_LATENCY + 64) % 64);
    bit expected_phase = p >= 2;
    bit source;
    bit carries_in_phase_part;
    bit carries_quadrature_part;
    if (!beat_valid_history[slot] || beat_phase_history[slot] != expected_phase) begin
      fail($sformatf("port %0d: sample %06h at clk edge %0d has no phase-%0d beat %0d edges before", p, sample, clk_cycle, expected_phase,
                     PORT_LATENCY));
      return;
    end
    source = beat_source_history[slot];
    carries_in_phase_part = sample[23:12] != 12'd0 && sample[11:0] == 12'd0;
    carries_quadrature_part = sample[23:12] == 12'd0 && sample[11:0] != 12'd0;
    if (source ? !carries_quadrature_part : !carries_in_phase_part)
      fail($sformatf("port %0d: sample %06h does not carry the source's phase-%0d beat", p, sample, source));
    if (source != expected_phase)
      swapped_samples = swapped_samples + 1;
    else
      aligned_samples = aligned_samples + 1;
  endfunction

  // carrier source
  always @(negedge clk) begin
    drive_carriers();
    drive_references();
  end

  function automatic logic [23:0] random_sample(int amplitude);
    logic signed [11:0] in_phase = 12'(random_range(-amplitude, amplitude));
    logic signed [11:0] quadrature = 12'(random_range(-amplitude, amplitude));
    return {in_phase, quadrature};
  endfunction

  function automatic logic [23:0] carrier_sample(int carrier, bit phase);
    logic [11:0] magnitude = 12'(random_range(150, 650));
    case (carrier_pattern)
      PATTERN_IMPULSE: begin
        if (impulse_request[carrier]) begin
          impulse_request[carrier] = 1'b0;
          impulse_cycle[carrier] = clk_cycle + 1;
          latency_carrier[carrier / 3] = carrier;
          latency_armed[carrier / 3] = 1'b1;
          return IMPULSE_SAMPLE;
        end
        return 24'd0;
      end
      PATTERN_PHASE_MARK: return phase ? {12'd0, magnitude} : {magnitude, 12'd0};
      PATTERN_FIXED: return (clk_cycle + 1 <= loud_last_beat) ? loud_samples[carrier] : quiet_samples[carrier];
      default: return random_sample(carrier_amplitude);
    endcase
  endfunction

  function automatic void drive_carriers();
    if (carrier_active && !source_phase && (!carrier_run || carrier_pairs_left == 0))
      carrier_active = 1'b0;
    if (!carrier_active && carrier_run && carrier_pairs_left != 0 && clk_cycle + 1 >= carrier_start_cycle) begin
      carrier_active = 1'b1;
      source_phase = 1'b0;
      gap_pending = 1'b0;
    end
    if (idle_request && !source_phase) begin
      idle_request = 1'b0;
      gap_pending = 1'b1;
    end
    if (!carrier_active || gap_pending) begin
      gap_pending = 1'b0;
      car_valid = 1'b0;
      if (carrier_junk_when_idle)
        car_data = {random_word(), random_word(), random_word(), random_word(), random_word()};
      return;
    end
    if (drop_pending) begin
      source_phase = !source_phase;
      drop_pending = 1'b0;
    end
    for (int lane = 0; lane < 6; lane++)
      car_data[24*lane +: 24] = carrier_sample(lane + 6 * source_phase, source_phase);
    car_valid = 1'b1;
    next_beat_source_phase = source_phase;
    source_phase = !source_phase;
    if (!source_phase) begin
      if (carrier_pairs_left > 0)
        carrier_pairs_left = carrier_pairs_left - 1;
      if (random_percent(carrier_gap_percent))
        gap_pending = 1'b1;
      if (random_percent(carrier_drop_percent))
        drop_pending = 1'b1;
    end else if (random_percent(carrier_split_percent)) begin
      gap_pending = 1'b1;
    end
  endfunction

  function automatic void drive_references();
    for (int p = 0; p < PORT_COUNT; p++) begin
      bit valid = 1'b0;
      if (reference_run && clk_cycle + 1 >= reference_start_cycle) begin
        case (reference_mode[p])
          REFERENCE_FULL: valid = int'((clk_cycle + 1) % 2) == reference_parity[p];
          REFERENCE_RANDOM: valid = random_percent(50);
          default: valid = 1'b0;
        endcase
      end
      ref_valid[p] = valid;
      if (valid)
        ref_data[24*p +: 24] = random_sample(reference_amplitude);
    end
  endfunction

  // ring domain: model step and reset tracking
  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (!ring_rst_n)
      ring_release_edges = 0;
    else if (ring_release_edges < 1000)
      ring_release_edges = ring_release_edges + 1;
    if (ring_rst_n && !ring_domain_active && ring_release_edges >= (test_mode ? 1 : 3)) begin
      ring_domain_active = 1'b1;
      ring_first_active_cycle = ring_cycle;
    end
    ring_model_step();
  end


  function automatic void ring_model_reset();
    for (int i = 0; i <= NODE_COUNT; i++) begin
      ring_model_valid[i] = 1'b0;
      ring_model_data[i] = '0;
      ring_model_tag[i] = -1;
      ring_model_wild[i] = 1'b0;
    end
    for (int i = 0; i < NODE_COUNT; i++) begin
      node_in_packet[i] = 1'b0;
      node_byte_index[i] = 0;
      node_target[i] = 1'b0;
    end
  endfunction

  // one ring_clk edge through the tail and the five nodes, downstream first
  function automatic void ring_model_step();
    if (!ring_domain_active) begin
      ring_model_valid[NODE_COUNT] = 1'b0;
      ring_model_data[NODE_COUNT] = '0;
      ring_model_tag[NODE_COUNT] = -1;
    end else begin
      ring_model_valid[NODE_COUNT] = ring_model_valid[NODE_COUNT - 1];
      if (ring_model_valid[NODE_COUNT - 1]) begin
        ring_model_data[NODE_COUNT] = ring_model_data[NODE_COUNT - 1];
        ring_model_tag[NODE_COUNT] = ring_model_tag[NODE_COUNT - 1];
        ring_model_wild[NODE_COUNT] = ring_model_wild[NODE_COUNT - 1];
      end
    end
    for (int i = NODE_COUNT - 1; i >= 0; i--) begin
      logic valid = (i == 0) ? ring_in_valid : ring_model_valid[i - 1];
      logic [7:0] data = (i == 0) ? ring_in_data : ring_model_data[i - 1];
      longint tag = (i == 0) ? ring_in_tag : ring_model_tag[i - 1];
      bit wild = (i == 0) ? 1'b0 : ring_model_wild[i - 1];
      if (!ring_domain_active) begin
        ring_model_valid[i] = 1'b0;
        node_in_packet[i] = 1'b0;
      end else begin
        node_step(i, valid, data, tag, wild);
      end
      node_previous_valid[i] = valid;
    end
  endfunction

  function automatic void node_step(int i, logic valid, logic [7:0] data, longint tag, bit wild);
    if (valid !== 1'b1) begin
      ring_model_valid[i] = 1'b0;
      node_in_packet[i] = 1'b0;
      return;
    end
    if (!node_previous_valid[i] || (node_in_packet[i] && node_byte_index[i] == 7)) begin
      node_in_packet[i] = 1'b1;
      node_byte_index[i] = 0;
      node_target[i] = 1'b0;
      node_opcode[i] = data[7:6];
      ring_model_data[i] = data;
      if (data[7:6] != OPCODE_NOOP && !data[5]) begin
        if (data[4:0] == 5'd0) begin
          node_target[i] = 1'b1;
          ring_model_data[i] = data | 8'h20;
        end else begin
          ring_model_data[i] = data - 8'd1;
        end
      end
      ring_model_valid[i] = 1'b1;
      ring_model_tag[i] = tag;
      ring_model_wild[i] = 1'b0;
      return;
    end
    if (!node_in_packet[i]) begin
      ring_model_valid[i] = 1'b0;
      return;
    end
    node_byte_index[i] = node_byte_index[i] + 1;
    ring_model_valid[i] = 1'b1;
    ring_model_data[i] = data;
    ring_model_tag[i] = tag;
    ring_model_wild[i] = wild;
    if (node_target[i]) begin
      if (node_opcode[i] == OPCODE_FETCH) begin
        ring_model_wild[i] = 1'b1;
      end else if (node_byte_index[i] == 7) begin
        ring_model_wild[i] = 1'b1;
        if (tag >= 0) begin
          packet_executed[int'(tag / 8)] = 1'b1;
          packet_exec_cycle[int'(tag / 8)] = ring_cycle;
          packet_exec_clk[int'(tag / 8)] = clk_cycle;
          packet_exec_clk_resets[int'(tag / 8)] = clk_reset_count;
        end
      end
    end
  endfunction

  // ring output: compare with the ring model after every ring_clk edge
  always @(negedge ring_clk) begin
    if (ring_checks_on)
      check_ring_output();
  end

  function automatic void check_ring_output();
    logic expected_valid = ring_domain_active ? ring_model_valid[NODE_COUNT] : 1'b0;
    longint tag = ring_model_tag[NODE_COUNT];
    string place = tag >= 0 ? $sformatf("packet %0d byte %0d", tag / 8, tag % 8) : "no packet";
    if (ring_out_valid !== expected_valid) begin
      fail($sformatf("ring_out_valid is %b, expected %b (%s)", ring_out_valid, expected_valid, place));
    end else if (expected_valid) begin
      if (!ring_model_wild[NODE_COUNT] && ring_out_data !== ring_model_data[NODE_COUNT])
        fail($sformatf("ring_out_data is %02h, expected %02h (%s)", ring_out_data, ring_model_data[NODE_COUNT], place));
      if (tag >= 0) begin
        capture[tag] = ring_out_data;
        if (tag % 8 == 7)
          packet_returned(int'(tag / 8));
      end
    end else if (ring_out_data !== ring_out_held) begin
      fail($sformatf("ring_out_data changed from %02h to %02h while ring_out_valid was low", ring_out_held, ring_out_data));
    end
    if (ring_out_valid === 1'b1)
      ring_out_held = ring_out_data;
  endfunction

  function automatic logic [31:0] captured_word(int id, int first);
    return {capture[8*id + first], capture[8*id + first + 1], capture[8*id + first + 2], capture[8*id + first + 3]};
  endfunction

  // a packet's status byte has left the ring
  function automatic void packet_returned(int id);
    int node;
    logic [7:0] status;
    packet_done[id] = 1'b1;
    if (!packet_targets[id])
      return;
    node = packet_node[id];
    status = capture[8*id + 7];
    packet_status[id] = status;
    if (packet_opcode[id] != OPCODE_FETCH) begin
      if (status == STATUS_PENDING) begin
        // a write accepted before this one has finished; with the clk domain running it was applied
        if (node_result_status[node] == STATUS_PENDING && packet_opcode[node_result_packet[node]] == OPCODE_WRITE)
          command_resolved(node_result_packet[node], STATUS_APPLIED, packet_data[node_result_packet[node]]);
        node_result_status[node] = STATUS_PENDING;
        node_result_packet[node] = id;
      end else if (status != STATUS_BUSY && status != STATUS_REFUSED) begin
        fail($sformatf("node %0d: command status %02h is not pending, busy or refused", node, status));
      end
      return;
    end
    check_fetch(id, node, status, {capture[8*id + 1], capture[8*id + 2]}, captured_word(id, 3));
  endfunction

  function automatic void check_fetch(int id, int node, logic [7:0] status, logic [15:0] address, logic [31:0] data);
    int command = node_result_packet[node];
    packet_result_data[id] = data;
    case (status)
      STATUS_NONE: begin
        if (node_result_status[node] != STATUS_NONE)
          fail($sformatf("node %0d: fetch returned none after command packet %0d", node, command));
      end
      STATUS_PENDING: begin
        if (node_result_status[node] == STATUS_NONE)
          fail($sformatf("node %0d: fetch returned pending with no command since ring reset", node));
        else if (node_result_status[node] != STATUS_PENDING)
          fail($sformatf("node %0d: fetch returned pending after the result was %02h", node, node_result_status[node]));
      end
      STATUS_APPLIED, STATUS_REFUSED: begin
        if (node_result_status[node] == STATUS_NONE) begin
          fail($sformatf("node %0d: fetch returned %02h with no command since ring reset", node, status));
          return;
        end
        if (address !== packet_address[command])
          fail($sformatf("node %0d: fetch returned address %04h, the command had %04h", node, address, packet_address[command]));
        if ((status == STATUS_REFUSED || packet_opcode[command] == OPCODE_WRITE) && data !== packet_data[command])
          fail($sformatf("node %0d: fetch returned data %08h with status %02h, the command had %08h", node, data, status,
                         packet_data[command]));
        if (node_result_status[node] == STATUS_PENDING) begin
          node_result_status[node] = status;
          command_resolved(command, status, data);
        end else if (node_result_status[node] != status) begin
          fail($sformatf("node %0d: fetch returned %02h after %02h for the same command", node, status, node_result_status[node]));
        end else if (data !== packet_result_data[command]) begin
          fail($sformatf("node %0d: fetch returned data %08h after %08h for the same command", node, data, packet_result_data[command]));
        end
      end
      default: fail($sformatf("node %0d: fetch status %02h is not none, pending, applied or refused", node, status));
    endcase
  endfunction

  // a command's outcome is known
  function automatic void command_resolved(int id, logic [7:0] status, logic [31:0] data);
    int node = packet_node[id];
    int address = int'(packet_address[id]);
    bit untouched = packet_exec_clk_resets.exists(id) && packet_exec_clk_resets[id] == clk_reset_count;
    packet_final[id] = status;
    packet_result_data[id] = data;
    if (status != STATUS_APPLIED || !untouched)
      return;
    if (packet_opcode[id] == OPCODE_WRITE) begin
      mirror_write(node, address, packet_data[id]);
    end else if (packet_check_read[id]) begin
      logic [31:0] expected = register_mapped(node, address) ? expected_register(node, address) : packet_data[id];
      if (clip_flag_unsettled(id, node, address) && (data & CLIP_FLAG) != (expected & CLIP_FLAG)) begin
        note($sformatf("node %0d read of %04h: the clip flag changed while the read crossed, either value holds", node, address));
        expected = (expected & ~CLIP_FLAG) | (data & CLIP_FLAG);
      end
      expect_equal($sformatf("node %0d read of %04h", node, address), data, expected);
      if (packet_has_expected[id])
        expect_equal($sformatf("node %0d read of %04h against the specification", node, address), data, packet_expected[id]);
    end
  endfunction

  // ring host: one byte per ring_clk cycle
  always @(negedge ring_clk) begin
    drive_ring();
  end

  function automatic void drive_ring();
    longint next_cycle = ring_cycle + 1;
    if (host_idle_cycle.exists(next_cycle)) begin
      ring_in_valid = 1'b0;
      ring_in_tag = -1;
      while (host_queue.size() > 0 && (!host_queue[0].has_tag || host_queue[0].tag % 8 != 0))
        void'(host_queue.pop_front());
    end else if (host_queue.size() > 0 && next_cycle >= host_start_cycle) begin
      host_byte_t entry = host_queue.pop_front();
      ring_in_valid = entry.valid;
      ring_in_tag = entry.has_tag ? longint'(entry.tag) : -1;
      if (entry.valid)
        ring_in_data = entry.data;
      if (entry.valid && entry.has_tag && entry.tag % 8 == 0)
        packet_start[int'(entry.tag / 8)] = next_cycle;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_tag = -1;
    end
    if (!ring_in_valid && host_junk_when_idle)
      ring_in_data = 8'(random_word());
  endfunction

  function automatic int ring_send_header(logic [7:0] header, logic [15:0] address, logic [31:0] data, bit check = 1'b1);
    int id = packet_total;
    logic [7:0] bytes [8];
    packet_total = packet_total + 1;
    bytes[0] = header;
    bytes[1] = address[15:8];
    bytes[2] = address[7:0];
    bytes[3] = data[31:24];
    bytes[4] = data[23:16];
    bytes[5] = data[15:8];
    bytes[6] = data[7:0];
    bytes[7] = STATUS_NONE;
    packet_node[id] = int'(header[4:0]);
    packet_opcode[id] = header[7:6];
    packet_address[id] = address;
    packet_data[id] = data;
    packet_targets[id] = header[7:6] != OPCODE_NOOP && !header[5] && header[4:0] < NODE_COUNT;
    packet_check_read[id] = check;
    packet_has_expected[id] = 1'b0;
    for (int i = 0; i < 8; i++)
      host_queue.push_back('{valid: 1'b1, data: bytes[i], has_tag: 1'b1, tag: 32'(8 * id + i)});
    return id;
  endfunction

  function automatic int ring_send(int node, logic [1:0] opcode, int address, logic [31:0] data, bit check = 1'b1);
    return ring_send_header({opcode, 1'b0, 5'(node)}, 16'(address), data, check);
  endfunction

  // wait for a packet's status byte at ring_out
  task automatic ring_wait(int id, output bit complete);
    longint deadline = ring_cycle + 400;
    complete = 1'b0;
    forever begin
      if (packet_done.exists(id))
        break;
      if (packet_start.exists(id) && ring_cycle > packet_start[id] + RESPONSE_LIMIT)
        break;
      if (ring_cycle > deadline)
        break;
      @(posedge ring_clk);
      #1;
    end
    complete = packet_done.exists(id);
  endtask

  task automatic ring_expect(int id, logic [7:0] expected, string what);
    bit complete;
    ring_wait(id, complete);
    if (!complete)
      fail($sformatf("%s: packet %0d did not return", what, id));
    else if (packet_status.exists(id) && packet_status[id] != expected)
      fail($sformatf("%s: status %02h, expected %02h", what, packet_status[id], expected));
  endtask

  task automatic ring_fetch(int node, output logic [7:0] status, output int id);
    bit complete;
    id = ring_send(node, OPCODE_FETCH, 0, 0);
    ring_wait(id, complete);
    status = complete ? packet_status[id] : 8'hFF;
    if (!complete)
      fail($sformatf("node %0d: fetch packet %0d did not return", node, id));
  endtask

  task automatic ring_fetch_until_done(int node, output logic [7:0] status);
    int id = -1;
    status = 8'hFF;
    for (int attempt = 0; attempt < FETCH_ATTEMPTS; attempt++) begin
      ring_fetch(node, status, id);
      if (status != STATUS_PENDING)
        return;
    end
    fail($sformatf("node %0d: still pending after %0d fetches", node, FETCH_ATTEMPTS));
  endtask

  task automatic ring_command_checked(int node, logic [1:0] opcode, int address, logic [31:0] data, logic [7:0] expected_final,
                                      output int id, input bit check = 1'b1);
    logic [7:0] status = 8'hFF;
    id = ring_send(node, opcode, address, data, check);
    ring_expect(id, STATUS_PENDING, $sformatf("node %0d command on %04h", node, address));
    ring_fetch_until_done(node, status);
    if (status != expected_final)
      fail($sformatf("node %0d command on %04h: final status %02h, expected %02h", node, address, status, expected_final));
  endtask

  task automatic ring_write(int node, int address, logic [31:0] data);
    int id;
    ring_command_checked(node, OPCODE_WRITE, address, data, STATUS_APPLIED, id);
  endtask

  task automatic ring_read(int node, int address, output logic [31:0] data, input bit check = 1'b1);
    int id;
    ring_command_checked(node, OPCODE_READ, address, 32'(random_word()), STATUS_APPLIED, id, check);
    data = packet_result_data.exists(id) ? packet_result_data[id] : 32'hXXXX_XXXX;
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
    #1;
  endtask

  task automatic wait_host_idle();
    while (host_queue.size() > 0)
      wait_ring_cycles(1);
  endtask

  // batched ring operations, pipelined across nodes
  function automatic void queue_write(int node, int address, logic [31:0] data);
    batch_queue.push_back('{node: 3'(node), opcode: OPCODE_WRITE, address: 16'(address), data: data, check: 1'b0, has_expected: 1'b0,
                                  expected: '0});
  endfunction

  function automatic void queue_read(int node, int address, bit check = 1'b1);
    batch_queue.push_back('{node: 3'(node), opcode: OPCODE_READ, address: 16'(address), data: random_word(), check: check, has_expected: 1'b0,
                                  expected: '0});
  endfunction

  function automatic void queue_read_expect(int node, int address, logic [31:0] expected);
    batch_queue.push_back('{node: 3'(node), opcode: OPCODE_READ, address: 16'(address), data: random_word(), check: 1'b1, has_expected: 1'b1,
                                  expected: expected});
  endfunction

  // position of a node's next operation, or -1
  function automatic int batch_next(int node);
    foreach (batch_queue[i])
      if (int'(batch_queue[i].node) == node)
        return i;
    return -1;
  endfunction

  task automatic ring_batch_run();
    longint next_start [NODE_COUNT] = '{default: 0};
    int awaited [NODE_COUNT] = '{default: -1};
    bit fetch_due [NODE_COUNT] = '{default: 1'b0};
    int commands [$];
    int last_node = NODE_COUNT - 1;
    longint deadline = ring_cycle + 200000;
    forever begin
      bit busy = host_queue.size() > 0;
      for (int n = 0; n < NODE_COUNT; n++) begin
        if (awaited[n] >= 0) begin
          int id = awaited[n];
          if (packet_done.exists(id)) begin
            awaited[n] = -1;
            if (packet_status[id] == STATUS_PENDING)
              fetch_due[n] = 1'b1;
            else if (packet_status[id] != STATUS_APPLIED)
              fail($sformatf("node %0d: batched command packet %0d ended with status %02h", n, node_result_packet[n], packet_status[id]));
          end else if (packet_start.exists(id) && ring_cycle > packet_start[id] + RESPONSE_LIMIT) begin
            fail($sformatf("node %0d: fetch packet %0d did not return", n, id));
            awaited[n] = -1;
          end
        end
        busy = busy || awaited[n] >= 0 || fetch_due[n];
      end
      if (!busy && batch_queue.size() == 0)
        break;
      if (ring_cycle > deadline) begin
        fail("ring batch did not finish");
        break;
      end
      if (host_queue.size() == 0) begin
        for (int k = 1; k <= NODE_COUNT; k++) begin
          int n = (last_node + k) % NODE_COUNT;
          if (awaited[n] >= 0 || ring_cycle + 1 < next_start[n])
            continue;
          if (fetch_due[n]) begin
            awaited[n] = ring_send(n, OPCODE_FETCH, 0, 0);
            fetch_due[n] = 1'b0;
            next_start[n] = ring_cycle + 9;
            last_node = n;
            break;
          end
          if (batch_next(n) >= 0) begin
            ring_operation_t operation = batch_queue[batch_next(n)];
            int id;
            batch_queue.delete(batch_next(n));
            id = ring_send(n, operation.opcode, int'(operation.address), operation.data, operation.check);
            packet_has_expected[id] = operation.has_expected;
            packet_expected[id] = operation.expected;
            commands.push_back(id);
            next_start[n] = ring_cycle + 1 + COMMAND_SPACING;
            if (operation.opcode == OPCODE_READ || batch_next(n) < 0)
              fetch_due[n] = 1'b1;
            last_node = n;
            break;
          end
        end
      end
      wait_ring_cycles(1);
    end
    foreach (commands[i]) begin
      int id = commands[i];
      if (!packet_done.exists(id))
        fail($sformatf("batched command packet %0d did not return", id));
      else if (packet_status[id] != STATUS_PENDING)
        fail($sformatf("node %0d: batched command packet %0d had status %02h, expected pending", packet_node[id], id, packet_status[id]));
    end
  endtask

  // resets: every change of rst_n and ring_rst_n goes through here, away from clock edges
  function automatic void drive_resets(bit clk_reset, bit ring_reset, logic level);
    if (clk_reset && !level && rst_n) begin
      rst_n = 1'b0;
      clk_domain_active = 1'b0;
      clk_reset_count = clk_reset_count + 1;
      clk_assert_time = $realtime;
      model.reset();
      track_clip_flags();
      model_out_data = '0;
      model_out_valid = '0;
      held_out_data = '{default: '0};
      previous_phase0_accepted = 1'b0;
      shadow_reset();
    end
    if (clk_reset && level && !rst_n) begin
      rst_n = 1'b1;
      clk_release_cycle = clk_cycle;
      clk_release_time = $realtime;
    end
    if (ring_reset && !level && ring_rst_n) begin
      ring_rst_n = 1'b0;
      ring_domain_active = 1'b0;
      ring_reset_count = ring_reset_count + 1;
      ring_model_reset();
      ring_out_held = '0;
      node_result_status = '{default: STATUS_NONE};
      node_result_packet = '{default: -1};
    end
    if (ring_reset && level && !ring_rst_n) begin
      ring_rst_n = 1'b1;
      ring_release_cycle = ring_cycle;
    end
  endfunction

  task automatic reset_pulse_at(realtime when, bit clk_reset, bit ring_reset, real length);
    realtime start = when;
    while (near_edge(start) || near_edge(start + length))
      start = start + 0.173;
    if (start > $realtime)
      #(start - $realtime);
    drive_resets(clk_reset, ring_reset, 1'b0);
    #(length);
    drive_resets(clk_reset, ring_reset, 1'b1);
  endtask

  function automatic realtime safe_time(realtime when);
    realtime result = when;
    while (near_edge(result))
      result = result + 0.173;
    return result;
  endfunction

  task automatic set_resets(bit clk_reset, bit ring_reset, logic level);
    #(safe_time($realtime + 0.5) - $realtime);
    drive_resets(clk_reset, ring_reset, level);
  endtask

  task automatic reset_pulse(bit clk_reset, bit ring_reset, real length);
    reset_pulse_at($realtime + 0.5, clk_reset, ring_reset, length);
  endtask

  // a command reaching its node in clk reset is refused; one before or well after is accepted
  function automatic void check_status_around_clk_reset(int id);
    realtime exec;
    if (!packet_done.exists(id) || !packet_executed.exists(id) || !packet_status.exists(id))
      return;
    exec = ring_edge_time(packet_exec_cycle[id]);
    if (exec < clk_assert_time - 1.0 && packet_status[id] != STATUS_PENDING)
      fail($sformatf("packet %0d reached node %0d before rst_n, status %02h", id, packet_node[id], packet_status[id]));
    if (exec > clk_assert_time + 3.0 * RING_PERIOD_NS && exec < clk_release_time && packet_status[id] != STATUS_REFUSED)
      fail($sformatf("packet %0d reached node %0d in clk reset, status %02h", id, packet_node[id], packet_status[id]));
    if (exec > clk_release_time + 3.0 * clk_period + 3.0 * RING_PERIOD_NS && packet_status[id] != STATUS_PENDING)
      fail($sformatf("packet %0d reached node %0d after the clk domain left reset, status %02h", id, packet_node[id],
                     packet_status[id]));
  endfunction

  task automatic wait_domains_active();
    while (!clk_domain_active || !ring_domain_active)
      wait_ring_cycles(1);
    wait_ring_cycles(4);
  endtask

  // power-up: both resets together, from whatever state the design started in
  task automatic start_up(real length);
    #1;
    fork
      reset_pulse(1'b1, 1'b1, length);
    join_none
    wait (!rst_n);
    repeat (2) @(posedge clk);
    @(posedge ring_clk);
    #1;
    data_checks_on = 1'b1;
    ring_checks_on = 1'b1;
    wait (rst_n && ring_rst_n);
    wait_domains_active();
  endtask

  // data path
  task automatic run_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic traffic_start();
    carrier_run = 1'b1;
    reference_run = 1'b1;
  endtask

  task automatic traffic_stop();
    carrier_run = 1'b0;
    reference_run = 1'b0;
    while (carrier_active)
      @(posedge clk);
  endtask

  task automatic data_path_idle();
    traffic_stop();
    run_cycles(DRAIN_CYCLES);
  endtask

  function automatic void references_all(int mode);
    for (int p = 0; p < PORT_COUNT; p++) begin
      reference_mode[p] = mode;
      reference_parity[p] = p % 2;
    end
  endfunction

  // configuration builders
  function automatic logic [31:0] random_coefficient(int k, int spread);
    int real_part = (k == 0) ? random_range(8192 - spread, 8192 + spread) : random_range(-spread, spread);
    int imaginary_part = random_range(-spread, spread);
    return {16'(real_part), 16'(imaginary_part)};
  endfunction

  function automatic void queue_tables(int table_index, int steps);
    for (int s = 0; s < steps; s++)
      for (int g = 0; g < 4; g++)
        queue_write(0, table_address(table_index, s, g), random_range(0, 65535));
  endfunction

  // a random configuration; fading reads at most the steps written for the pairs to come
  function automatic void queue_random_configuration(int pairs, bit fading, bit extreme = 1'b0);
    logic [2:0] fade = '0;

    // clear fade_enable first, so that every table counts its steps from zero again
    queue_write(0, FADE_ENABLE_ADDRESS, 0);
    for (int c = 0; c < CARRIER_COUNT; c++)
      queue_write(0, DELAY_ADDRESS + c, random_percent(60) ? random_range(0, 12) : random_range(0, 127));
    for (int p = 0; p < PORT_COUNT; p++)
      queue_write(0, SHIFT_ADDRESS + p, extreme ? 0 : random_range(0, 3));
    for (int t = 0; t < 3; t++) begin
      if (fading && random_percent(70)) begin
        int step_length = random_percent(30) ? 0 : random_range(pairs / 5 + 1, pairs + 1);
        int steps = (step_length == 0) ? 1 : pairs / step_length + 2;
        queue_write(0, STEP_LENGTH_ADDRESS + t, step_length);
        queue_tables(t, steps);
        fade[t] = 1'b1;
      end
    end
    queue_write(0, FADE_ENABLE_ADDRESS, fade);
    for (int n = 1; n < NODE_COUNT; n++) begin
      int align = random_percent(70) ? random_range(0, 20) : (random_percent(50) ? 255 : random_range(21, 255));
      queue_write(n, LMS_ENABLE_ADDRESS, extreme || random_percent(75));
      queue_write(n, MU_SHIFT_ADDRESS, extreme ? random_range(0, 2) : random_range(3, 12));
      queue_write(n, ALIGN_DELAY_ADDRESS, align);
      queue_write(n, DRIVE_GAIN_ADDRESS, random_range('h0800, 'h1800));
      for (int k = 0; k < NUM_COEFFICIENTS; k++)
        queue_write(n, COEFFICIENT_ADDRESS + k, random_coefficient(k, (extreme || random_percent(20)) ? 16000 : 1500));
    end
  endfunction

  // read back every register and coefficient against shadow and model
  function automatic void queue_read_all();
    int addresses [$];
    for (int n = 0; n < NODE_COUNT; n++) begin
      register_list(n, addresses);
      foreach (addresses[i])
        queue_read(n, addresses[i]);
    end
  endfunction

  function automatic void queue_read_reset_values();
    int addresses [$];
    for (int n = 0; n < NODE_COUNT; n++) begin
      register_list(n, addresses);
      foreach (addresses[i])
        queue_read_expect(n, addresses[i], register_reset_value(n, addresses[i]));
    end
  endfunction

  task automatic check_fetch_none_all();
    logic [7:0] status;
    int id;
    for (int n = 0; n < NODE_COUNT; n++) begin
      ring_fetch(n, status, id);
      if (status != STATUS_NONE)
        fail($sformatf("node %0d: fetch after ring reset returned %02h, expected none", n, status));
    end
  endtask

  // sustained workload with a latency measuring phase
  task automatic test_workload();
    int window_cycles = 2000;
    int delays [CARRIER_COUNT] = '{2, 9, 15, 22, 30, 37, 5, 12, 19, 27, 34, 41};
    int shifts [PORT_COUNT] = '{1, 2, 3, 2};
    int step_lengths [3] = '{300, 340, 380};
    int mu_shifts [PORT_COUNT] = '{7, 8, 9, 10};
    int align_delays [PORT_COUNT] = '{0, 5, 40, 255};
    int drive_gains [PORT_COUNT] = '{'h1000, 'h0E00, 'h1200, 'h0C00};
    int pairs;
    real worst = 0.0;
    void'($value$plusargs("window_cycles=%d", window_cycles));
    pairs = (window_cycles + 600) / 2;
    start_up(6 * RING_PERIOD_NS);

    note("measuring carrier latency with single impulses");
    for (int c = 0; c < CARRIER_COUNT; c++)
      queue_write(0, DELAY_ADDRESS + c, delays[c]);
    ring_batch_run();
    carrier_pattern = PATTERN_IMPULSE;
    references_all(REFERENCE_OFF);
    traffic_start();
    run_cycles(20);
    for (int round = 0; round < 3; round++) begin
      int longest = 0;
      for (int p = 0; p < PORT_COUNT; p++) begin
        int c = 3 * p + round;
        impulse_request[c] = 1'b1;
        longest = (delays[c] > longest) ? delays[c] : longest;
      end
      run_cycles(2 * longest + 2 * CARRIER_LATENCY_LIMIT + 10);
    end
    data_path_idle();
    latency_armed = '{default: 1'b0};
    latency_figure = -1;
    for (int c = 0; c < CARRIER_COUNT; c++) begin
      if (measured_latency[c] < 0)
        fail($sformatf("carrier %0d: impulse never reached its port", c));
      else if (measured_latency[c] > latency_figure)
        latency_figure = measured_latency[c];
    end
    if (latency_figure > CARRIER_LATENCY_LIMIT)
      fail($sformatf("carrier latency %0d cycles exceeds %0d", latency_figure, CARRIER_LATENCY_LIMIT));

    note("configuring delays, fading, shifts and LMS for the sustained run");
    queue_write(0, FADE_ENABLE_ADDRESS, 0);
    for (int p = 0; p < PORT_COUNT; p++)
      queue_write(0, SHIFT_ADDRESS + p, shifts[p]);
    for (int t = 0; t < 3; t++) begin
      queue_write(0, STEP_LENGTH_ADDRESS + t, step_lengths[t]);
      for (int s = 0; s < pairs / step_lengths[t] + 2; s++)
        for (int g = 0; g < 4; g++)
          queue_write(0, table_address(t, s, g), random_range(16384, 40000));
    end
    queue_write(0, FADE_ENABLE_ADDRESS, 7);
    for (int n = 1; n < NODE_COUNT; n++) begin
      queue_write(n, MU_SHIFT_ADDRESS, mu_shifts[n - 1]);
      queue_write(n, ALIGN_DELAY_ADDRESS, align_delays[n - 1]);
      queue_write(n, DRIVE_GAIN_ADDRESS, drive_gains[n - 1]);
      for (int k = 0; k < NUM_COEFFICIENTS; k++)
        queue_write(n, COEFFICIENT_ADDRESS + k, random_coefficient(k, 600));
      queue_write(n, LMS_ENABLE_ADDRESS, 1);
    end
    ring_batch_run();

    note($sformatf("sustained traffic on every carrier and reference stream, window of %0d cycles", window_cycles));
    carrier_pattern = PATTERN_RANDOM;
    carrier_amplitude = 700;
    references_all(REFERENCE_FULL);
    traffic_start();
    run_cycles(200);
    window_on = 1'b1;
    $display("FIGURE workload_window_start_ns %0.1f", $realtime);
    mid_run_flags_read = 1'b0;
    fork
      begin
        run_cycles(window_cycles / 4);
        compare_clip_flags("a quarter into the window");
        mid_run_flags_read = 1'b1;
      end
    join_none
    run_cycles(window_cycles);
    window_on = 1'b0;
    $display("FIGURE workload_window_end_ns %0.1f", $realtime);
    wait (mid_run_flags_read);
    data_path_idle();
    compare_clip_flags("after the run");

    for (int p = 0; p < PORT_COUNT; p++) begin
      real rate;
      if (window_samples[p] < 2) begin
        fail($sformatf("port %0d: %0d samples in the window", p, window_samples[p]));
        continue;
      end
      rate = real'(window_last[p] - window_first[p]) / real'(window_samples[p] - 1);
      note($sformatf("port %0d: %0d samples, %0.3f cycles per sample, longest gap %0d", p, window_samples[p], rate,
                     window_longest_gap[p]));
      worst = (rate > worst) ? rate : worst;
    end
    cycles_per_sample_figure = worst;

    note("reading back every register and coefficient after the run");
    queue_read_all();
    ring_batch_run();
    $display("FIGURE port_cycles_per_sample %0.3f", cycles_per_sample_figure);
    $display("FIGURE carrier_latency_cycles %0d", latency_figure);
  endtask

  // statuses, read-back and widths on every node
  task automatic node_status_sequence(int node);
    int register_address = (node == 0) ? SHIFT_ADDRESS + 1 : DRIVE_GAIN_ADDRESS;
    int entry_address = (node == 0) ? table_address(random_range(0, 2), random_range(0, 255), random_range(0, 3))
                                    : COEFFICIENT_ADDRESS + random_range(0, NUM_COEFFICIENTS - 1);
    int unmapped [$];
    logic [31:0] value = 32'(random_word());
    logic [31:0] data;
    logic [7:0] status;
    int id;
    int fetch_id;
    bit complete;

    if (node == 0)
      unmapped = '{'h000C, 'h0013, 'h0017, 'h001C, 'h0100, 'h1C00, 'h2000, 'hFFFF};
    else
      unmapped = '{'h0004, 'h00FF, 'h0100 + NUM_COEFFICIENTS, 'h0200, 'h1000, 'h8003, 'hFFFF};

    // write, then fetch at once behind it
    id = ring_send(node, OPCODE_WRITE, register_address, value);
    fetch_id = ring_send(node, OPCODE_FETCH, 0, 0);
    ring_expect(id, STATUS_PENDING, $sformatf("node %0d write", node));
    ring_wait(fetch_id, complete);
    if (complete && packet_status[fetch_id] != STATUS_PENDING && packet_status[fetch_id] != STATUS_APPLIED)
      fail($sformatf("node %0d: fetch behind a write returned %02h", node, packet_status[fetch_id]));
    ring_fetch_until_done(node, status);
    expect_equal($sformatf("node %0d write status", node), status, STATUS_APPLIED);
    ring_read(node, register_address, data);
    expect_equal($sformatf("node %0d register %04h", node, register_address), data, value & register_mask(node, register_address));

    // table entry or coefficient
    value = 32'(random_word());
    ring_write(node, entry_address, value);
    ring_read(node, entry_address, data);
    expect_equal($sformatf("node %0d entry %04h", node, entry_address), data, value & register_mask(node, entry_address));

    // unmapped addresses are refused, reads and writes alike
    foreach (unmapped[i]) begin
      ring_command_checked(node, (i % 2 == 0) ? OPCODE_WRITE : OPCODE_READ, unmapped[i], random_word(), STATUS_REFUSED, id);
    end
  endtask

  task automatic busy_sequence(int node);
    int address = (node == 0) ? DELAY_ADDRESS + random_range(0, CARRIER_COUNT - 1) : MU_SHIFT_ADDRESS;
    logic [31:0] first_value = random_range(1, 15);
    logic [31:0] second_value = first_value ^ 32'h5;
    logic [31:0] data;
    logic [7:0] status;
    int first;
    int second;
    int third;
    int fetch_id;

    // hold clk so that the crossing cannot finish
    clk_stall = 1'b1;
    first = ring_send(node, OPCODE_WRITE, address, first_value);
    ring_expect(first, STATUS_PENDING, $sformatf("node %0d first write", node));
    ring_fetch(node, status, fetch_id);
    expect_equal($sformatf("node %0d fetch while pending", node), status, STATUS_PENDING);
    second = ring_send(node, OPCODE_WRITE, address, second_value);
    third = ring_send(node, OPCODE_READ, address, random_word());
    ring_expect(second, STATUS_BUSY, $sformatf("node %0d write while pending", node));
    ring_expect(third, STATUS_BUSY, $sformatf("node %0d read while pending", node));
    ring_fetch(node, status, fetch_id);
    expect_equal($sformatf("node %0d fetch after busy commands", node), status, STATUS_PENDING);
    clk_stall = 1'b0;

    // the pending write completes; the busy ones never ran
    ring_fetch_until_done(node, status);
    expect_equal($sformatf("node %0d write after stall", node), status, STATUS_APPLIED);
    ring_read(node, address, data);
    expect_equal($sformatf("node %0d register after busy write", node), data, first_value & register_mask(node, address));
  endtask

  task automatic test_ring_status();
    logic [31:0] data;
    logic [7:0] status;
    int id;
    int addresses [$];
    start_up(6 * RING_PERIOD_NS);

    note("fetch before any command returns none on every node");
    check_fetch_none_all();

    note("every register reads its reset value");
    queue_read_reset_values();
    ring_batch_run();

    note("bits above each register's width are dropped on write and read as zero");
    for (int n = 0; n < NODE_COUNT; n++) begin
      register_list(n, addresses);
      foreach (addresses[i]) begin
        queue_write(n, addresses[i], 32'hFFFF_FFFF);
        queue_read_expect(n, addresses[i], register_mask(n, addresses[i]));
        queue_write(n, addresses[i], register_reset_value(n, addresses[i]));
      end
    end
    queue_write(0, table_address(2, 255, 3), 32'hFFFF_FFFF);
    queue_read_expect(0, table_address(2, 255, 3), 32'h0000_FFFF);
    ring_batch_run();

    note("write, read, fetch and refusal of unmapped addresses on every node");
    for (int n = 0; n < NODE_COUNT; n++)
      node_status_sequence(n);

    note("busy while a command is pending, with clk held");
    for (int n = 0; n < NODE_COUNT; n++)
      busy_sequence(n);

    note("back-to-back commands to one node");
    for (int n = 0; n < NODE_COUNT; n++) begin
      int first = ring_send(n, OPCODE_WRITE, (n == 0) ? SHIFT_ADDRESS + 2 : ALIGN_DELAY_ADDRESS, random_range(0, 3));
      int second = ring_send(n, OPCODE_READ, (n == 0) ? SHIFT_ADDRESS + 2 : ALIGN_DELAY_ADDRESS, random_word());
      bit complete;
      ring_expect(first, STATUS_PENDING, $sformatf("node %0d first of a pair", n));
      ring_wait(second, complete);
      if (complete && packet_status[second] != STATUS_PENDING && packet_status[second] != STATUS_BUSY)
        fail($sformatf("node %0d: second of a pair returned %02h", n, packet_status[second]));
      if (complete && packet_status[second] == STATUS_BUSY)
        note($sformatf("node %0d: a read right behind a write was busy", n));
      else if (complete)
        note($sformatf("node %0d: a read right behind a write was accepted", n));
      ring_fetch_until_done(n, status);
      expect_equal($sformatf("node %0d result of a pair", n), status, STATUS_APPLIED);
    end

    note("commands are refused while the clk domain is in reset");
    set_resets(1'b1, 1'b0, 1'b0);
    wait_ring_cycles(4);
    for (int n = 0; n < NODE_COUNT; n++) begin
      id = ring_send(n, (n % 2 == 0) ? OPCODE_WRITE : OPCODE_READ, (n == 0) ? SHIFT_ADDRESS : DRIVE_GAIN_ADDRESS, random_word());
      ring_expect(id, STATUS_REFUSED, $sformatf("node %0d command during clk reset", n));
      ring_fetch(n, status, id);
    end
    set_resets(1'b1, 1'b0, 1'b1);
    wait_domains_active();
    wait_ring_cycles(4);
    queue_read_reset_values();
    ring_batch_run();

    note("a command pending when the clk domain enters reset is refused");
    clk_stall = 1'b1;
    id = ring_send(2, OPCODE_WRITE, DRIVE_GAIN_ADDRESS, 32'h0000_0800);
    ring_expect(id, STATUS_PENDING, "write held by a stopped clk");
    set_resets(1'b1, 1'b0, 1'b0);
    wait_ring_cycles(4);
    ring_fetch_until_done(2, status);
    expect_equal("write pending when the clk domain entered reset", status, STATUS_REFUSED);
    clk_stall = 1'b0;
    #(RESET_MINIMUM_NS);
    set_resets(1'b1, 1'b0, 1'b1);
    wait_domains_active();
    ring_read(2, DRIVE_GAIN_ADDRESS, data);
    expect_equal("drive gain after the refused write", data, 32'h1000);

    note("every node returns none after a ring reset");
    reset_pulse(1'b0, 1'b1, RESET_MINIMUM_NS);
    wait_domains_active();
    check_fetch_none_all();

    note("packets for no node, executed packets and no-ops pass unchanged");
    void'(ring_send_header({OPCODE_NOOP, 1'b0, 5'd0}, 16'h0018, 32'h0000_0003));
    void'(ring_send_header({OPCODE_WRITE, 1'b1, 5'd0}, 16'h0018, 32'h0000_0003));
    void'(ring_send_header({OPCODE_WRITE, 1'b0, 5'd7}, 16'h0018, 32'h0000_0003));
    void'(ring_send_header({OPCODE_FETCH, 1'b0, 5'd31}, 16'h0000, 32'h0000_0000));
    void'(ring_send_header({OPCODE_READ, 1'b1, 5'd5}, 16'h0003, 32'h1234_5678));
    wait_host_idle();
    wait_ring_cycles(10);
    check_fetch_none_all();
    queue_read_all();
    ring_batch_run();

    note("written settings reach the data path");
    queue_random_configuration(200, 1'b1);
    ring_batch_run();
    references_all(REFERENCE_FULL);
    traffic_start();
    run_cycles(300);
    data_path_idle();
    queue_read_all();
    ring_batch_run();
  endtask

  // host streaming through a ring reset; each mode places the idle cycle differently
  task automatic framing_scenario(int mode);
    longint legit_from = -1;
    longint release_seen = -1;
    longint ring_first = -1;
    longint idle_at = -1;
    int legit [$];
    int poison [$];
    int plain [$];
    int legit_sent = 0;
    int resets_before = ring_reset_count;
    bit asserted = 1'b0;
    realtime assert_time = $realtime + random_range(150, 400);
    real length = RESET_MINIMUM_NS + random_range(0, 3) * RING_PERIOD_NS + random_range(0, 30);
    logic [7:0] status;

    fork
      reset_pulse_at(assert_time, 1'b0, 1'b1, length);
    join_none
    host_start_cycle = 0;
    while (legit_sent < 2 * NODE_COUNT) begin
      wait_ring_cycles(1);
      if (!asserted && ring_reset_count != resets_before) begin
        asserted = 1'b1;
        if (mode == 3)
          host_idle_cycle[ring_cycle + 2] = 1'b1;
        if (mode == 2)
          host_queue.delete();
      end
      if (asserted && release_seen < 0 && ring_rst_n) begin
        release_seen = ring_release_cycle;
        ring_first = release_seen + 3;
        case (mode)
          1: idle_at = ring_first - 1;
          2: idle_at = -1;
          default: idle_at = ring_first + random_range(9, 40);
        endcase
        if (idle_at >= 0)
          host_idle_cycle[idle_at] = 1'b1;
        legit_from = (mode == 2) ? ring_first : idle_at + 1;
      end
      if (host_queue.size() == 0) begin
        longint start = ring_cycle + 1;
        if (host_idle_cycle.exists(start))
          start = start + 1;
        if (mode == 2 && asserted && (legit_from < 0 || start < legit_from))
          continue;
        if (!asserted) begin
          plain.push_back(ring_send_header({OPCODE_NOOP, 1'b0, 5'(random_range(0, 31))}, 16'(random_word()), random_word()));
        end else if (legit_from < 0 || start < legit_from) begin
          int node = random_range(0, NODE_COUNT - 1);
          int address = (node == 0) ? SHIFT_ADDRESS + random_range(0, PORT_COUNT - 1) : DRIVE_GAIN_ADDRESS;
          logic [31:0] current = shadow[shadow_key(node, address)];
          logic [31:0] wrong = (node == 0) ? ((current + 1) & 32'h3) : (current ^ 32'h0400);
          poison.push_back(ring_send(node, OPCODE_WRITE, address, wrong));
        end else begin
          int node = legit_sent % NODE_COUNT;
          if (legit_sent < NODE_COUNT)
            legit.push_back(ring_send(node, OPCODE_READ, (node == 0) ? SHIFT_ADDRESS + random_range(0, PORT_COUNT - 1)
                                                                      : random_range(LMS_ENABLE_ADDRESS, DRIVE_GAIN_ADDRESS), random_word()));
          else
            legit.push_back(ring_send(node, OPCODE_FETCH, 0, 0));
          legit_sent = legit_sent + 1;
        end
      end
    end
    wait_host_idle();
    wait_ring_cycles(RESPONSE_LIMIT);
    host_idle_cycle.delete();

    // the first packet after the idle must have started at the planned edge
    if (packet_start.exists(legit[0]) && packet_start[legit[0]] != legit_from)
      fail($sformatf("framing mode %0d: first packet after the idle started at ring cycle %0d, planned %0d", mode,
                     packet_start[legit[0]], legit_from));
    if (ring_first_active_cycle != ring_first)
      fail($sformatf("framing mode %0d: ring domain became active at cycle %0d, expected %0d", mode, ring_first_active_cycle, ring_first));
    foreach (poison[i])
      if (packet_executed.exists(poison[i]) || packet_done.exists(poison[i]))
        fail($sformatf("framing mode %0d: packet %0d sent while unframed was forwarded or executed", mode, poison[i]));
    foreach (legit[i]) begin
      if (!packet_done.exists(legit[i]))
        fail($sformatf("framing mode %0d: packet %0d after the idle did not return", mode, legit[i]));
      else if (packet_status[legit[i]] != ((i < NODE_COUNT) ? STATUS_PENDING : STATUS_APPLIED))
        fail($sformatf("framing mode %0d: packet %0d after the idle has status %02h", mode, legit[i], packet_status[legit[i]]));
    end
    note($sformatf("framing mode %0d: %0d packets before the reset, %0d while unframed, %0d after the idle", mode, plain.size(),
                   poison.size(), legit.size()));
  endtask

  task automatic test_ring_framing();
    start_up(6 * RING_PERIOD_NS);
    note("configuring and starting traffic");
    queue_random_configuration(1500, 1'b1);
    ring_batch_run();
    references_all(REFERENCE_FULL);
    carrier_gap_percent = 5;
    traffic_start();
    for (int mode = 0; mode < 4; mode++) begin
      note($sformatf("ring reset in mid-traffic with the host streaming, idle placement %0d", mode));
      framing_scenario(mode);
      run_cycles(50);
    end
    data_path_idle();
    note("registers written by no packet sent while unframed");
    queue_read_all();
    ring_batch_run();
  endtask

  // rst_n alone, an access at the first accepting edge, ring_rst_n alone, phase swap and recovery
  task automatic test_reset_traffic();
    logic [31:0] data;
    logic [7:0] status;
    int id;
    int reads [$];
    start_up(6 * RING_PERIOD_NS);

    note("rst_n alone in mid-traffic; carrier and reference beats at the first accepting edge");
    queue_random_configuration(600, 1'b1);
    ring_batch_run();
    references_all(REFERENCE_FULL);
    traffic_start();
    run_cycles(random_range(200, 400));
    carrier_run = 1'b0;
    reference_run = 1'b0;
    while (carrier_active)
      @(posedge clk);
    fork
      reset_pulse(1'b1, 1'b0, RESET_MINIMUM_NS + random_range(0, 80));
    join_none
    for (int n = 0; n < NODE_COUNT; n++)
      reads.push_back(ring_send(n, OPCODE_READ, (n == 0) ? DELAY_ADDRESS : ALIGN_DELAY_ADDRESS, random_word(), 1'b0));
    wait (!rst_n);
    wait (rst_n);
    carrier_start_cycle = clk_release_cycle + 3;
    reference_start_cycle = clk_release_cycle + 3;
    for (int p = 0; p < PORT_COUNT; p++) begin
      first_output_cycle[p] = carrier_start_cycle + PORT_LATENCY + ((p >= 2) ? 1 : 0);
      first_output_armed[p] = 1'b1;
    end
    traffic_start();
    run_cycles(PORT_LATENCY + 10);
    if (clk_first_active_cycle != carrier_start_cycle)
      fail($sformatf("clk domain first active at edge %0d, expected %0d", clk_first_active_cycle, carrier_start_cycle));
    foreach (first_output_armed[p])
      if (first_output_armed[p])
        fail($sformatf("port %0d: no sample from the beat at the first accepting edge", p));
    first_output_armed = '{default: 1'b0};
    run_cycles(200);
    data_path_idle();
    foreach (reads[i]) begin
      bit complete;
      ring_wait(reads[i], complete);
      if (!complete)
        fail($sformatf("read packet %0d sent during rst_n did not return", reads[i]));
      check_status_around_clk_reset(reads[i]);
    end
    for (int n = 0; n < NODE_COUNT; n++)
      ring_fetch_until_done(n, status);
    queue_read_reset_values();
    ring_batch_run();
    carrier_start_cycle = 0;
    reference_start_cycle = 0;

    note("ring_rst_n alone in mid-traffic with commands in flight; a packet at the first accepting ring edge");
    queue_random_configuration(600, 1'b1);
    ring_batch_run();
    traffic_start();
    run_cycles(100);
    for (int n = 0; n < NODE_COUNT; n++)
      void'(ring_send(n, OPCODE_READ, (n == 0) ? SHIFT_ADDRESS : MU_SHIFT_ADDRESS, random_word(), 1'b0));
    wait_ring_cycles(random_range(3, 30));
    reset_pulse(1'b0, 1'b1, RESET_MINIMUM_NS + random_range(0, 40));
    host_queue.delete();
    host_start_cycle = ring_release_cycle + 3;
    id = ring_send(3, OPCODE_READ, MU_SHIFT_ADDRESS, random_word());
    ring_expect(id, STATUS_PENDING, "read at the first accepting ring edge");
    if (packet_start[id] != ring_first_active_cycle)
      fail($sformatf("read started at ring cycle %0d, ring domain first active at %0d", packet_start[id], ring_first_active_cycle));
    host_start_cycle = 0;
    ring_fetch_until_done(3, status);
    expect_equal("read at the first accepting ring edge", status, STATUS_APPLIED);
    for (int n = 0; n < NODE_COUNT; n++)
      if (n != 3) begin
        ring_fetch(n, status, id);
        expect_equal($sformatf("node %0d fetch after ring reset", n), status, STATUS_NONE);
      end
    run_cycles(200);
    data_path_idle();
    queue_read_all();
    ring_batch_run();

    // With the synchronizers bypassed and clk stopped, no clk edge meets rst_n
    // low, so only the asynchronous clear can empty the pipelines. Each round
    // stops clk at another phase of the beat pairs.
    for (int phase = 0; phase < 4; phase++) begin
      note($sformatf("rst_n in test_mode with clk stopped after phase %0d of the traffic", phase));
      queue_random_configuration(300, 1'b0);
      ring_batch_run();
      references_all(REFERENCE_FULL);
      carrier_pattern = PATTERN_RANDOM;
      traffic_start();
      run_cycles(120);
      while (clk_cycle % 4 != phase)
        @(posedge clk);
      test_mode = 1'b1;
      clk_stall = 1'b1;
      #(clk_period);
      reset_pulse(1'b1, 1'b0, RESET_MINIMUM_NS);
      #(clk_period);
      clk_stall = 1'b0;
      run_cycles(4);
      if (clk_first_active_cycle != clk_release_cycle + 1)
        fail("test_mode: clk domain did not take the first edge after release");
      test_mode = 1'b0;
      run_cycles(200);
      data_path_idle();
      queue_read_all();
      ring_batch_run();
    end

    note("phase swap: rst_n with the source streaming on, then one idle cycle");
    reset_pulse(1'b1, 1'b0, RESET_MINIMUM_NS);
    wait_domains_active();
    references_all(REFERENCE_OFF);
    carrier_pattern = PATTERN_PHASE_MARK;
    carrier_gap_percent = 0;
    for (int parity = 0; parity < 2; parity++) begin
      realtime release_time;
      bit wanted = (parity == 0);
      traffic_start();
      run_cycles(60);
      swap_check_on = 1'b1;
      set_resets(1'b1, 1'b0, 1'b0);
      #(RESET_MINIMUM_NS);

      // release between edges n and n + 1; the beat at edge n + 3 then has the phase the source holds now
      @(posedge clk);
      if (source_phase != wanted)
        @(posedge clk);
      release_time = safe_time($realtime + 1.3);
      #(release_time - $realtime);
      drive_resets(1'b1, 1'b0, 1'b1);
      swapped_samples = 0;
      aligned_samples = 0;
      run_cycles(120);
      if (parity == 0 && (swapped_samples == 0 || aligned_samples != 0))
        fail($sformatf("source phase 1 at the first accepting edge: %0d swapped and %0d aligned samples, expected only swapped",
                       swapped_samples, aligned_samples));
      if (parity == 1 && (swapped_samples != 0 || aligned_samples == 0))
        fail($sformatf("source phase 0 at the first accepting edge: %0d swapped and %0d aligned samples, expected only aligned",
                       swapped_samples, aligned_samples));
      note($sformatf("after release: %0d swapped, %0d aligned samples", swapped_samples, aligned_samples));
      idle_request = 1'b1;
      run_cycles(PORT_LATENCY + 4);
      swapped_samples = 0;
      aligned_samples = 0;
      run_cycles(100);
      if (swapped_samples != 0 || aligned_samples == 0)
        fail($sformatf("after one idle cycle: %0d swapped, %0d aligned samples", swapped_samples, aligned_samples));
      swap_check_on = 1'b0;
      data_path_idle();
    end

    note("phase swap: a dropped beat, then one idle cycle");
    traffic_start();
    swap_check_on = 1'b1;
    run_cycles(60);
    drop_pending = 1'b1;
    run_cycles(PORT_LATENCY + 4);
    swapped_samples = 0;
    aligned_samples = 0;
    run_cycles(80);
    if (swapped_samples == 0 || aligned_samples != 0)
      fail($sformatf("after a dropped beat: %0d swapped, %0d aligned samples", swapped_samples, aligned_samples));
    drop_pending = 1'b1;
    run_cycles(PORT_LATENCY + 4);
    swapped_samples = 0;
    aligned_samples = 0;
    run_cycles(60);
    if (swapped_samples != 0 || aligned_samples == 0)
      fail($sformatf("after a second dropped beat: %0d swapped, %0d aligned samples", swapped_samples, aligned_samples));
    drop_pending = 1'b1;
    run_cycles(40);
    idle_request = 1'b1;
    run_cycles(PORT_LATENCY + 4);
    swapped_samples = 0;
    aligned_samples = 0;
    run_cycles(80);
    if (swapped_samples != 0 || aligned_samples == 0)
      fail($sformatf("after a dropped beat and one idle cycle: %0d swapped, %0d aligned samples", swapped_samples, aligned_samples));
    swap_check_on = 1'b0;
    data_path_idle();
  endtask

  // d = 127 and align_delay = 255 from reset, then a delay increase after a mid-traffic reset
  task automatic test_delay_fill();
    start_up(6 * RING_PERIOD_NS);
    note("d = 127 on every carrier and align_delay = 255 on every partition, from reset");
    for (int c = 0; c < CARRIER_COUNT; c++)
      queue_write(0, DELAY_ADDRESS + c, 127);
    for (int n = 1; n < NODE_COUNT; n++) begin
      queue_write(n, ALIGN_DELAY_ADDRESS, 255);
      queue_write(n, MU_SHIFT_ADDRESS, 6);
      for (int k = 0; k < NUM_COEFFICIENTS; k++)
        queue_write(n, COEFFICIENT_ADDRESS + k, random_coefficient(k, 1200));
      queue_write(n, LMS_ENABLE_ADDRESS, 1);
    end
    ring_batch_run();
    carrier_pattern = PATTERN_RANDOM;
    carrier_amplitude = 900;
    references_all(REFERENCE_FULL);
    for (int p = 0; p < PORT_COUNT; p++) begin
      zero_samples_expected[p] = 127;
      nonzero_window[p] = 8;
    end
    traffic_start();
    run_cycles(2 * (127 + 255) + 300);
    foreach (zero_samples_expected[p])
      if (zero_samples_expected[p] != 0 || nonzero_window[p] != 0)
        fail($sformatf("port %0d: %0d zero samples still expected", p, zero_samples_expected[p]));

    note("rst_n in mid-traffic, a few samples, then a delay increase");
    carrier_run = 1'b0;
    while (carrier_active)
      @(posedge clk);
    fork
      reset_pulse(1'b1, 1'b0, RESET_MINIMUM_NS);
    join_none
    wait (!rst_n);
    wait (rst_n);
    carrier_start_cycle = clk_release_cycle + 3;
    carrier_pairs_left = 20;
    carrier_run = 1'b1;
    run_cycles(60);
    data_path_idle();
    carrier_start_cycle = 0;
    carrier_pairs_left = -1;
    for (int c = 0; c < CARRIER_COUNT; c++)
      queue_write(0, DELAY_ADDRESS + c, 100);
    for (int n = 1; n < NODE_COUNT; n++) begin
      queue_write(n, ALIGN_DELAY_ADDRESS, 200);
      queue_write(n, LMS_ENABLE_ADDRESS, 1);
    end
    ring_batch_run();
    for (int p = 0; p < PORT_COUNT; p++) begin
      zero_samples_expected[p] = 80;
      nonzero_window[p] = 8;
    end
    traffic_start();
    run_cycles(2 * 100 + 300);
    data_path_idle();
    foreach (zero_samples_expected[p])
      if (zero_samples_expected[p] != 0 || nonzero_window[p] != 0)
        fail($sformatf("port %0d: %0d zero samples still expected after the delay increase", p, zero_samples_expected[p]));
    queue_read_all();
    ring_batch_run();
  endtask

  // fading tables with random gains, rst_n, reload and check
  task automatic fading_tables(int steps, int step_lengths [3]);
    queue_write(0, FADE_ENABLE_ADDRESS, 0);
    for (int t = 0; t < 3; t++) begin
      queue_write(0, STEP_LENGTH_ADDRESS + t, step_lengths[t]);
      queue_tables(t, steps);
    end
    queue_write(0, FADE_ENABLE_ADDRESS, 7);
    ring_batch_run();
    for (int i = 0; i < 12; i++)
      queue_read(0, table_address(random_range(0, 2), random_range(0, steps - 1), random_range(0, 3)));
    ring_batch_run();
  endtask

  task automatic test_fading_reload();
    int step_lengths [3] = '{20, 33, 47};
    int steps = 7;
    start_up(6 * RING_PERIOD_NS);
    note("fading tables filled with random gains");
    for (int c = 0; c < CARRIER_COUNT; c++)
      queue_write(0, DELAY_ADDRESS + c, random_range(0, 6));
    ring_batch_run();
    fading_tables(steps, step_lengths);
    carrier_pattern = PATTERN_RANDOM;
    carrier_amplitude = 1500;
    references_all(REFERENCE_RANDOM);
    traffic_start();
    run_cycles(2 * 20 * steps - 40);

    note("rst_n in mid-traffic");
    carrier_run = 1'b0;
    while (carrier_active)
      @(posedge clk);
    reset_pulse(1'b1, 1'b0, RESET_MINIMUM_NS);
    traffic_start();
    run_cycles(150);
    data_path_idle();

    note("tables reloaded with new gains and fading enabled again");
    fading_tables(steps, step_lengths);
    traffic_start();
    run_cycles(2 * 20 * steps - 40);
    data_path_idle();

    note("step lengths above 512 and 1024 pairs");
    step_lengths = '{600, 1030, 513};
    fading_tables(3, step_lengths);
    traffic_start();
    run_cycles(2 * 1040);
    data_path_idle();

    note("step_length 0 holds step 0");
    queue_write(0, FADE_ENABLE_ADDRESS, 0);
    for (int t = 0; t < 3; t++)
      queue_write(0, STEP_LENGTH_ADDRESS + t, 0);
    queue_write(0, FADE_ENABLE_ADDRESS, 5);
    ring_batch_run();
    traffic_start();
    run_cycles(300);
    data_path_idle();
    queue_read_all();
    ring_batch_run();
  endtask

  // minimum-length resets, alone and together, from a random state
  task automatic test_reset_minimum();
    int order [3] = '{0, 1, 2};
    start_up(RESET_MINIMUM_NS);
    for (int i = 2; i > 0; i--) begin
      int j = random_range(0, i);
      int keep = order[i];
      order[i] = order[j];
      order[j] = keep;
    end
    for (int round = 0; round < 4; round++) begin
      int kind = (round < 3) ? order[round] : 2;
      bit clk_reset = kind != 1;
      bit ring_reset = kind != 0;
      bit streaming = random_percent(50);
      bit staggered = kind == 2 && round == 3;
      realtime when;
      int in_flight [$];
      logic [7:0] status;
      string name = "both together";
      string manner = "";

      if (kind == 0)
        name = "rst_n alone";
      else if (kind == 1)
        name = "ring_rst_n alone";
      else if (staggered)
        name = "both, overlapping";
      if (streaming)
        manner = " with the source streaming on";
      note($sformatf("random state, then %s at the minimum length%s", name, manner));
      queue_random_configuration(700, 1'b1);
      ring_batch_run();
      references_all(random_percent(50) ? REFERENCE_FULL : REFERENCE_RANDOM);
      carrier_gap_percent = random_range(0, 10);
      carrier_drop_percent = random_range(0, 2);
      carrier_split_percent = random_range(0, 2);
      carrier_junk_when_idle = random_percent(50);
      host_junk_when_idle = random_percent(50);
      traffic_start();
      run_cycles(random_range(100, 400));
      for (int n = 0; n < NODE_COUNT; n++)
        in_flight.push_back(ring_send(n, OPCODE_READ, (n == 0) ? random_range(0, 11) : random_range(0, 3), random_word(), 1'b0));
      wait_ring_cycles(random_range(0, 40));
      if (!streaming) begin
        carrier_run = 1'b0;
        reference_run = 1'b0;
        while (carrier_active)
          @(posedge clk);
      end
      when = $realtime + real'(random_range(0, 40000)) / 1000.0;
      if (staggered) begin
        fork
          reset_pulse_at(when, 1'b0, 1'b1, RESET_MINIMUM_NS);
          reset_pulse_at(when + 70.0, 1'b1, 1'b0, RESET_MINIMUM_NS);
        join
      end else begin
        reset_pulse_at(when, clk_reset, ring_reset, RESET_MINIMUM_NS);
      end
      if (ring_reset) begin
        host_queue.delete();
        host_start_cycle = ring_release_cycle + 3;
        in_flight.delete();
        in_flight.push_back(ring_send(random_range(0, NODE_COUNT - 1), OPCODE_READ, 0, random_word()));
      end
      if (clk_reset && !streaming) begin
        carrier_start_cycle = clk_release_cycle + 3;
        reference_start_cycle = clk_release_cycle + 3;
        traffic_start();
      end
      wait_domains_active();
      host_start_cycle = 0;
      run_cycles(random_range(100, 300));
      data_path_idle();
      carrier_start_cycle = 0;
      reference_start_cycle = 0;
      carrier_junk_when_idle = 1'b0;
      host_junk_when_idle = 1'b0;
      foreach (in_flight[i]) begin
        bit complete;
        ring_wait(in_flight[i], complete);
        if (clk_reset && !ring_reset)
          check_status_around_clk_reset(in_flight[i]);
      end
      for (int n = 0; n < NODE_COUNT; n++)
        ring_fetch_until_done(n, status);
      if (clk_reset)
        queue_read_reset_values();
      else
        queue_read_all();
      ring_batch_run();
    end
  endtask

  // a reset asserted across each cycle of a command's crossing
  task automatic test_reset_sweep(bit clk_reset);
    int points = 0;
    int applied = 0;
    int refused = 0;
    int refused_on_arrival = 0;
    int kept_old = 0;
    int took_new = 0;
    real step = 7.0;
    real first_offset = clk_reset ? -3.5 * RING_PERIOD_NS : -2.0 * RING_PERIOD_NS;
    real last_offset = 10.0 * RING_PERIOD_NS;
    void'($value$plusargs("sweep_step_ns=%f", step));
    start_up(6 * RING_PERIOD_NS);
    if (!clk_reset) begin
      note("LMS on without references, so zero-step sweeps run against the ring writes");
      for (int n = 1; n < NODE_COUNT; n++)
        queue_write(n, LMS_ENABLE_ADDRESS, 1);
      ring_batch_run();
    end
    for (real offset = first_offset; offset <= last_offset + 4.0 * RING_PERIOD_NS; offset = offset + step) begin
      int node = points % NODE_COUNT;
      int kind = (points / NODE_COUNT) % 3;
      int address;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] after;
      logic [31:0] reset_value;
      logic [1:0] opcode = (kind == 2) ? OPCODE_READ : OPCODE_WRITE;
      logic [7:0] status;
      longint start;
      realtime exec_time;
      int id;
      bit complete;
      bit must_be_old;
      bit must_be_new;

      // past the main window, take a few late points only
      if (offset > last_offset && points % 4 != 0) begin
        points = points + 1;
        continue;
      end
      if (node == 0)
        address = (kind == 1) ? DELAY_ADDRESS + random_range(0, CARRIER_COUNT - 1) : SHIFT_ADDRESS + random_range(0, PORT_COUNT - 1);
      else
        address = (kind == 1 || !clk_reset) ? COEFFICIENT_ADDRESS + random_range(0, NUM_COEFFICIENTS - 1) : DRIVE_GAIN_ADDRESS;
      reset_value = register_reset_value(node, address);

      // an old value other than the reset value, for the clk reset sweep
      if (clk_reset) begin
        old_value = is_coefficient_address(node, address) ? random_coefficient(0, 3000) : (reset_value ^ 32'h1) & register_mask(node, address);
        ring_write(node, address, old_value);
      end
      old_value = model.get_register(node, address);
      new_value = is_coefficient_address(node, address) ? random_coefficient(1, 3000) : (old_value ^ 32'h2) & register_mask(node, address);

      // send the command and time the reset from its status byte at the node
      start = ring_cycle + 4;
      host_start_cycle = start;
      id = ring_send(node, opcode, address, (opcode == OPCODE_WRITE) ? new_value : random_word(), 1'b0);
      exec_time = ring_edge_time(start + 7 + node);
      reset_pulse_at(exec_time + offset, clk_reset, !clk_reset, RESET_MINIMUM_NS);
      host_start_cycle = 0;
      wait_domains_active();
      wait_ring_cycles(4);
      ring_wait(id, complete);

      if (clk_reset) begin
        ring_fetch_until_done(node, status);
        if (complete && packet_status[id] == STATUS_REFUSED)
          refused_on_arrival = refused_on_arrival + 1;
        if (complete && packet_status[id] == STATUS_PENDING && packet_final.exists(id)) begin
          if (packet_final[id] == STATUS_APPLIED)
            applied = applied + 1;
          else
            refused = refused + 1;
          if (packet_final[id] == STATUS_APPLIED && opcode == OPCODE_READ && packet_result_data[id] !== old_value &&
              packet_result_data[id] !== reset_value)
            fail($sformatf("offset %0.1f ns: read returned %08h, neither old %08h nor reset %08h", offset, packet_result_data[id],
                           old_value, reset_value));
          if (offset > 12.0 * RING_PERIOD_NS && packet_final[id] != STATUS_APPLIED)
            fail($sformatf("offset %0.1f ns: command finished long before rst_n, status %02h", offset, packet_final[id]));
          if (offset < 0.0 && packet_final[id] != STATUS_REFUSED)
            fail($sformatf("offset %0.1f ns: command arrived in clk reset, status %02h", offset, packet_final[id]));
        end else if (complete && packet_status[id] != STATUS_REFUSED) begin
          fail($sformatf("offset %0.1f ns: command status %02h, expected pending or refused", offset, packet_status[id]));
        end
        if (complete && packet_status[id] == STATUS_REFUSED && offset > 0.0)
          fail($sformatf("offset %0.1f ns: command refused on arrival before rst_n", offset));
      end else begin
        ring_fetch(node, status, id);
        expect_equal($sformatf("offset %0.1f ns: fetch after ring reset", offset), status, STATUS_NONE);
      end

      // the register holds the old, the new or the reset value, never another
      ring_read(node, address, after, 1'b0);
      must_be_old = !clk_reset && offset < -0.5;
      must_be_new = !clk_reset && offset > 12.0 * RING_PERIOD_NS;
      if (clk_reset) begin
        if (after !== reset_value)
          fail($sformatf("offset %0.1f ns: register %04h of node %0d holds %08h after rst_n, reset value %08h", offset, address, node,
                         after, reset_value));
      end else if (opcode == OPCODE_WRITE) begin
        if (after !== old_value && after !== new_value)
          fail($sformatf("offset %0.1f ns: register %04h of node %0d holds %08h, neither old %08h nor new %08h", offset, address, node,
                         after, old_value, new_value));
        else if ((must_be_old && after !== old_value) || (must_be_new && after !== new_value))
          fail($sformatf("offset %0.1f ns: register %04h of node %0d holds %08h against the timing of the reset", offset, address,
                         node, after));
        if (after === new_value && after !== old_value) begin
          mirror_write(node, address, new_value);
          took_new = took_new + 1;
        end else begin
          kept_old = kept_old + 1;
        end
      end else if (after !== old_value) begin
        fail($sformatf("offset %0.1f ns: read changed register %04h of node %0d to %08h", offset, address, node, after));
      end

      // the data path agrees with the outcome
      if (points % 4 == 3) begin
        references_all(REFERENCE_OFF);
        traffic_start();
        run_cycles(80);
        data_path_idle();
      end
      points = points + 1;
    end
    if (clk_reset)
      note($sformatf("%0d reset times swept: %0d commands applied, %0d refused after arrival, %0d refused on arrival", points,
                     applied, refused, refused_on_arrival));
    else
      note($sformatf("%0d reset times swept: writes kept the old value %0d times and took the new one %0d times", points, kept_old,
                     took_new));

    // an unmapped command ends refused wherever rst_n meets its crossing
    if (clk_reset) begin
      refused = 0;
      points = 0;
      for (int node = 0; node < NODE_COUNT; node++) begin
        for (real offset = -RING_PERIOD_NS; offset <= 6.0 * RING_PERIOD_NS; offset = offset + 9.0) begin
          int address = (node == 0) ? 'h000C : ((points % 2 == 0) ? 'h0004 : 'h00FF);
          logic [1:0] opcode = (points % 2 == 0) ? OPCODE_WRITE : OPCODE_READ;
          logic [7:0] status;
          longint start;
          int id;
          bit complete;
          start = ring_cycle + 4;
          host_start_cycle = start;
          id = ring_send(node, opcode, address, random_word(), 1'b0);
          reset_pulse_at(ring_edge_time(start + 7 + node) + offset, 1'b1, 1'b0, RESET_MINIMUM_NS);
          host_start_cycle = 0;
          wait_domains_active();
          ring_wait(id, complete);
          if (complete && packet_status[id] == STATUS_PENDING) begin
            ring_fetch_until_done(node, status);
            if (status != STATUS_REFUSED)
              fail($sformatf("offset %0.1f ns: unmapped command on node %0d finished with status %02h", offset, node, status));
            refused = refused + 1;
          end else if (complete && packet_status[id] != STATUS_REFUSED) begin
            fail($sformatf("offset %0.1f ns: unmapped command on node %0d returned status %02h", offset, node, packet_status[id]));
          end
          points = points + 1;
        end
      end
      note($sformatf("unmapped commands across rst_n: %0d of %0d ended refused after pending", refused, points));
      if (refused == 0)
        fail("no unmapped command was pending when rst_n fell");
    end
    queue_read_all();
    ring_batch_run();
  endtask

  // random settings and traffic in bursts
  task automatic test_random();
    int rounds = 6;
    start_up(6 * RING_PERIOD_NS);
    for (int round = 0; round < rounds; round++) begin
      int cycles = random_range(200, 500);
      bit extreme = round == 1;
      note($sformatf("round %0d: random settings and %0d cycles of traffic", round, cycles));
      if (extreme)
        note("full-scale carriers with shift 0, and LMS steps large enough to saturate coefficients");
      queue_random_configuration(cycles / 2 + 20, 1'b1, extreme);
      ring_batch_run();
      carrier_amplitude = (extreme || random_percent(30)) ? 2047 : random_range(100, 900);
      reference_amplitude = extreme ? 2047 : random_range(100, 2047);
      carrier_gap_percent = random_range(0, 20);
      carrier_drop_percent = random_range(0, 3);
      carrier_split_percent = random_range(0, 3);
      carrier_junk_when_idle = 1'b1;
      host_junk_when_idle = 1'b1;
      for (int p = 0; p < PORT_COUNT; p++) begin
        reference_mode[p] = random_range(0, 2);
        reference_parity[p] = random_range(0, 1);
      end
      traffic_start();
      if (round == 2) begin
        note("test_mode raised and lowered while both resets are released");
        run_cycles(cycles / 2);
        test_mode = 1'b1;
        run_cycles(20);
        test_mode = 1'b0;
        run_cycles(cycles / 2);
      end else if (round == 4) begin
        note("rst_n and ring_rst_n in test_mode, which bypasses the synchronizers");
        run_cycles(cycles / 2);
        data_path_idle();
        test_mode = 1'b1;
        reset_pulse(1'b1, 1'b1, RESET_MINIMUM_NS);
        wait_domains_active();
        if (clk_first_active_cycle != clk_release_cycle + 1)
          fail("test_mode: clk domain did not take the first edge after release");
        test_mode = 1'b0;
        check_fetch_none_all();
        queue_read_reset_values();
        ring_batch_run();
        traffic_start();
        run_cycles(cycles / 2);
      end else begin
        run_cycles(cycles);
      end
      data_path_idle();
      void'(ring_send_header({OPCODE_NOOP, 1'b1, 5'(random_range(0, 31))}, 16'(random_word()), random_word()));
      void'(ring_send_header({2'(random_range(1, 3)), 1'b0, 5'(random_range(5, 31))}, 16'(random_word()), random_word()));
      queue_read_all();
      for (int i = 0; i < 4; i++) begin
        int address = table_address(random_range(0, 2), 0, random_range(0, 3));
        if (shadow.exists(shadow_key(0, address)))
          queue_read(0, address);
      end
      ring_batch_run();
    end
  endtask

  // one of three carrier values that add up to a port sum, rounded down
  function automatic int carrier_share(int sum, int k);
    int base = (sum >= 0) ? sum / 3 : -((2 - sum) / 3);
    return base + ((k < sum - 3 * base) ? 1 : 0);
  endfunction

  function automatic void port_sums(bit loud, int p, int sum_i, int sum_q);
    for (int k = 0; k < 3; k++) begin
      logic [23:0] sample = {12'(carrier_share(sum_i, k)), 12'(carrier_share(sum_q, k))};
      if (loud)
        loud_samples[3 * p + k] = sample;
      else
        quiet_samples[3 * p + k] = sample;
    end
  endfunction

  function automatic void silence_carriers();
    quiet_samples = '{default: '0};
    loud_samples = '{default: '0};
    loud_last_beat = LOUD_ALWAYS;
  endfunction

  // stream the fixed samples for some pairs and let the data path drain
  task automatic fixed_burst(int pairs);
    carrier_pattern = PATTERN_FIXED;
    carrier_pairs_left = pairs;
    traffic_start();
    while (carrier_pairs_left != 0)
      @(posedge clk);
    data_path_idle();
    carrier_pairs_left = -1;
  endtask

  // read shift[p] of every port against the flags given and the shifts written
  task automatic expect_clip_flags(logic [3:0] flags, string what);
    logic [31:0] data;
    logic [3:0] seen = '0;
    for (int p = 0; p < PORT_COUNT; p++) begin
      ring_read(0, SHIFT_ADDRESS + p, data);
      seen[p] = data[2];
      expect_equal($sformatf("%s, shift[%0d]", what, p), data, shadow[shadow_key(0, SHIFT_ADDRESS + p)] | (flags[p] ? CLIP_FLAG : 32'd0));
    end
    note($sformatf("%s: flags of ports 3 to 0 read %b", what, seen));
  endtask

  // Read every flag against the model's, and log the model's clamps and its largest sums before
  // the shift, which tell whether a flag could have been set.
  task automatic compare_clip_flags(string when);
    logic [31:0] data;
    logic [3:0] seen = '0;
    logic [3:0] expected = '0;
    string counts = "";
    string peaks = "";
    for (int p = 0; p < PORT_COUNT; p++) begin
      ring_read(0, SHIFT_ADDRESS + p, data);
      seen[p] = data[2];
      expected[p] = model.clip_flag[p];
      counts = {counts, $sformatf(" %0d", model.clamp_count[p])};
      peaks = {peaks, $sformatf(" %0d", model.sum_peak[p])};
    end
    note($sformatf("clip flags %s: ports 3 to 0 read %b, model %b; clamps in the model, ports 0 to 3:%s; largest sum before the shift:%s",
                   when, seen, expected, counts, peaks));
  endtask

  // port samples of a clip trial, by the edge of their beat
  always @(negedge clk) begin
    if (clip_record_on)
      record_port_samples();
  end

  function automatic void record_port_samples();
    for (int p = 0; p < PORT_COUNT; p++) begin
      if (out_valid[p] !== 1'b1)
        continue;
      if (p == clip_record_port) begin
        clip_record_beats.push_back(clk_cycle - PORT_LATENCY);
        clip_record_samples.push_back(out_data[24*p +: 24]);
      end else if (out_data[24*p +: 24] !== 24'd0) begin
        fail($sformatf("port %0d: sample %06h during a clip trial on port %0d, expected zero", p, out_data[24*p +: 24], clip_record_port));
      end
    end
  endfunction

  // clk edges from now on, with clk running freely
  function automatic longint clk_edge_after(realtime t);
    return clk_cycle + longint'($ceil((t - last_clk_rise) / clk_period));
  endfunction

  function automatic real clk_edge_distance(realtime t);
    real position = (t - last_clk_rise) / clk_period;
    real fraction = position - $floor(position);
    return clk_period * ((fraction < 0.5) ? fraction : 1.0 - fraction);
  endfunction

  // Q of the trial samples shows the shift that each sample used
  localparam int TRIAL_LOUD_I = 6141;
  localparam int TRIAL_Q = 900;

  function automatic int scaled_sum(int sum, int shift);
    return int'(saturate(round_shift(longint'(sum), shift), 12));
  endfunction

  // Find the first beat of port p that used the new shift, and check every sample of the trial.
  function automatic longint first_new_shift_beat(int p, int old_shift, int new_shift, longint loud_last);
    longint first = -1;
    longint previous = -1;
    int old_q = scaled_sum(TRIAL_Q, old_shift);
    int new_q = scaled_sum(TRIAL_Q, new_shift);
    foreach (clip_record_beats[i]) begin
      longint beat = clip_record_beats[i];
      int in_phase = int'(signed'(clip_record_samples[i][23:12]));
      int quadrature = int'(signed'(clip_record_samples[i][11:0]));
      int expected_in_phase = (beat <= loud_last) ? 2047 : 0;
      if (in_phase != expected_in_phase)
        fail($sformatf("port %0d: beat at edge %0d gave I %0d, expected %0d", p, beat, in_phase, expected_in_phase));
      if (first < 0 && quadrature == new_q) begin
        first = beat;
        if (previous != beat - 2)
          fail($sformatf("port %0d: no sample two edges before the first one with the new shift, at edge %0d", p, beat));
      end else if (quadrature != ((first < 0) ? old_q : new_q)) begin
        fail($sformatf("port %0d: beat at edge %0d gave Q %0d, expected %0d", p, beat, quadrature, (first < 0) ? old_q : new_q));
      end
      previous = beat;
    end
    if (first < 0)
      fail($sformatf("port %0d: no sample used the new shift %0d", p, new_shift));
    return first;
  endfunction

  // One trial: port p streams from the edge stream_first, loud up to the beat at loud_last, while a
  // write that sets bit 2 and the shift new_shift starts at ring cycle start. Returns the first beat
  // with the new shift and the flag read after the write was applied.
  task automatic clip_trial(int p, longint start, longint stream_first, longint loud_last, int new_shift,
                            output longint first_new, output bit flag);
    int old_shift = int'(shadow[shadow_key(0, SHIFT_ADDRESS + p)]);
    logic [31:0] data;
    if (ring_cycle + 2 >= start || clk_cycle + 2 >= stream_first)
      fail($sformatf("port %0d: clip trial at ring cycle %0d scheduled too late", p, start));
    clip_record_beats.delete();
    clip_record_samples.delete();
    clip_record_port = p;
    clip_record_on = 1'b1;
    loud_last_beat = loud_last;
    carrier_start_cycle = stream_first;
    traffic_start();
    host_start_cycle = start;
    ring_write(0, SHIFT_ADDRESS + p, CLIP_FLAG | 32'(new_shift));
    host_start_cycle = 0;

    // the model takes the write late, so this read is checked here alone
    ring_read(0, SHIFT_ADDRESS + p, data, 1'b0);
    flag = data[2];
    if (data[1:0] != 2'(new_shift))
      fail($sformatf("port %0d: shift reads %0d after a write of %0d", p, data[1:0], new_shift));
    traffic_stop();
    run_cycles(DRAIN_CYCLES);
    clip_record_on = 1'b0;
    carrier_start_cycle = 0;
    first_new = first_new_shift_beat(p, old_shift, new_shift, loud_last);
  endtask

  // Clearing writes around the last clamp of port p, down to the edge.
  //
  // Sample register edges of one port are two edges apart, so the first sample with the new shift
  // (beat F, shift taken by the sum register at F+6) places the write at edge F+4 or F+5. The ring
  // and clk edges repeat almost exactly after a whole number of ring cycles, so trials started that
  // far apart apply their writes the same number of clk edges apart. Two trials on opposite beat
  // parities then fix the edge exactly, and the later trials put their last clamp one edge before,
  // at and one edge after it.
  task automatic clip_edge_sweep(int p);
    int phase = p / 2;
    int spacing = 0;
    longint edges = 0;
    real best = 1.0;
    longint first;
    longint start = -1;
    longint stream_first [5];
    longint loud_last [5];
    longint first_new [5];
    bit flag [5];
    longint applied = -1;
    int offsets [5] = '{0, 0, 0, -1, 1};
    int same_edge = 0;

    // trial spacing: ring cycles that are closest to a whole number of clk periods
    for (int m = 150; m <= 400; m++) begin
      real drift = 40.0 * m - clk_period * $floor(40.0 * m / clk_period + 0.5);
      if ((drift < 0.0 ? -drift : drift) < best) begin
        best = drift < 0.0 ? -drift : drift;
        spacing = m;
        edges = longint'($floor(40.0 * m / clk_period + 0.5));
      end
    end

    // first trial: no ring edge of any trial near a clk edge, and all trials alike
    first = ring_cycle + 12;
    for (longint candidate = first; candidate < first + 400 && start < 0; candidate++) begin
      bit alike = 1'b1;
      for (int c = 0; c <= 16; c++) begin
        longint reference = clk_edge_after(ring_edge_time(candidate + c));
        for (int k = 0; k < 5; k++) begin
          realtime t = ring_edge_time(candidate + k * spacing + c);
          if (clk_edge_distance(t) < 0.1 || clk_edge_after(t) != reference + k * edges)
            alike = 1'b0;
        end
      end
      if (alike)
        start = candidate;
    end
    if (start < 0) begin
      fail("no ring cycle found whose trials line up with the clk edges");
      return;
    end
    note($sformatf("port %0d: trials every %0d ring cycles, %0d clk edges apart (drift %0.3f ns)", p, spacing, edges, best));

    // Trials 0 and 1 clamp on every sample of the port, so a clearing write lands at an edge that
    // loads a clamp or one edge before the next one, and the flag must read 1 after it.
    stream_first[0] = clk_edge_after(ring_edge_time(start)) - 8;
    stream_first[1] = stream_first[0] + edges + 1;
    for (int k = 0; k < 2; k++) begin
      loud_last[k] = LOUD_ALWAYS;
      clip_trial(p, start + k * spacing, stream_first[k], loud_last[k], (k + 1) % 2, first_new[k], flag[k]);
      if (flag[k] !== 1'b1)
        fail($sformatf("port %0d: flag cleared by a write applied while every sample clamped", p));
    end

    // the edge of trial 0 lies in both trials' windows
    for (longint w = first_new[0] + 4; w <= first_new[0] + 5; w++)
      if (w + edges >= first_new[1] + 4 && w + edges <= first_new[1] + 5)
        applied = w;
    if (applied < 0) begin
      fail($sformatf("port %0d: trials 0 and 1 place the write at no common edge (first new beats %0d and %0d)", p, first_new[0],
                     first_new[1]));
      return;
    end
    note($sformatf("port %0d: continuous clamps kept the flag; the write of trial 0 was applied at clk edge %0d", p, applied));

    // last clamp at the write's edge, one edge before and one edge after it
    for (int k = 2; k < 5; k++) begin
      longint edge_k = applied + k * edges;
      bit expected;
      loud_last[k] = edge_k + offsets[k] - 7;
      stream_first[k] = loud_last[k] - phase - 40;
      clip_trial(p, start + k * spacing, stream_first[k], loud_last[k], (k + 1) % 2, first_new[k], flag[k]);
      if (edge_k < first_new[k] + 4 || edge_k > first_new[k] + 5)
        fail($sformatf("port %0d: trial %0d applied its write outside edges %0d to %0d, expected %0d", p, k, first_new[k] + 4,
                       first_new[k] + 5, edge_k));
      expected = offsets[k] >= 0;
      if (flag[k] !== expected)
        fail($sformatf("port %0d: last clamp %0d edges from the clearing write at edge %0d, flag %b, expected %b", p, offsets[k],
                       edge_k, flag[k], expected));
      if (offsets[k] == 0)
        same_edge = same_edge + 1;
      note($sformatf("port %0d: last clamp at edge %0d, clearing write at edge %0d: flag %b", p, loud_last[k] + 7, edge_k, flag[k]));
    end
    if (same_edge == 0)
      fail($sformatf("port %0d: no trial put a clamp at the edge of a clearing write", p));
  endtask

  // sticky clip flags of the four port combiners
  task automatic test_clip_flag();
    int shifts [9] = '{0, 0, 0, 0, 0, 1, 1, 1, 2};
    int sums_i [9] = '{2047, 2048, -2049, 0, 0, 4094, 4095, 0, 6141};
    int sums_q [9] = '{-2048, 0, 0, 2048, -2049, -4097, 0, -4098, -6144};
    bit clamps [9] = '{0, 1, 1, 1, 1, 0, 1, 1, 0};
    int sweep_ports [2] = '{0, 3};
    logic [3:0] cleared;
    start_up(6 * RING_PERIOD_NS);
    carrier_pattern = PATTERN_FIXED;
    references_all(REFERENCE_OFF);
    carrier_gap_percent = 0;
    carrier_drop_percent = 0;
    carrier_split_percent = 0;
    silence_carriers();

    note("flags read 0 beside the reset shift");
    expect_clip_flags(4'b0000, "after reset");

    note("full-scale carriers on every port, which the reset shift of 2 keeps in range");
    for (int p = 0; p < PORT_COUNT; p++)
      port_sums(1'b1, p, 6141, -6144);
    fixed_burst(8);
    expect_clip_flags(4'b0000, "full scale at shift 2");

    note("a clamp on one port sets its own flag; bit 2 clear keeps it, bit 2 set clears it");
    for (int p = 0; p < PORT_COUNT; p++) begin
      ring_write(0, SHIFT_ADDRESS + p, 0);
      silence_carriers();
      port_sums(1'b1, p, 2100, 0);
      fixed_burst(6);
      expect_clip_flags(4'(1 << p), $sformatf("clamp on port %0d", p));
      ring_write(0, SHIFT_ADDRESS + p, 1);
      expect_clip_flags(4'(1 << p), $sformatf("port %0d written with shift 1, bit 2 clear", p));
      ring_write(0, SHIFT_ADDRESS + p, CLIP_FLAG | 32'd3);
      expect_clip_flags(4'b0000, $sformatf("port %0d written with shift 3, bit 2 set", p));
    end

    note("I and Q each at both limits, with gaps and junk between beats; a sum that lands on a limit sets nothing");
    carrier_gap_percent = 25;
    carrier_junk_when_idle = 1'b1;
    for (int i = 0; i < 9; i++) begin
      for (int p = 0; p < PORT_COUNT; p++)
        ring_write(0, SHIFT_ADDRESS + p, CLIP_FLAG | 32'(shifts[i]));
      for (int p = 0; p < PORT_COUNT; p++) begin
        silence_carriers();
        port_sums(1'b1, p, sums_i[i], sums_q[i]);
        fixed_burst(6);
        expect_clip_flags(clamps[i] ? 4'(1 << p) : 4'b0000, $sformatf("port %0d, shift %0d, sums I %0d Q %0d", p, shifts[i], sums_i[i],
                                                                      sums_q[i]));
        ring_write(0, SHIFT_ADDRESS + p, CLIP_FLAG | 32'(shifts[i]));
      end
    end
    carrier_gap_percent = 0;
    carrier_junk_when_idle = 1'b0;

    note("a clearing write clears its own port's flag alone");
    silence_carriers();
    for (int p = 0; p < PORT_COUNT; p++) begin
      ring_write(0, SHIFT_ADDRESS + p, 0);
      port_sums(1'b1, p, -2100, 2100);
    end
    fixed_burst(6);
    expect_clip_flags(4'b1111, "clamps on every port");
    cleared = '0;
    for (int p = 0; p < PORT_COUNT; p++) begin
      ring_write(0, SHIFT_ADDRESS + p, CLIP_FLAG);
      cleared[p] = 1'b1;
      expect_clip_flags(~cleared, $sformatf("port %0d cleared", p));
    end

    note("ring_rst_n alone keeps the flags, rst_n clears them");
    fixed_burst(6);
    expect_clip_flags(4'b1111, "clamps on every port");
    reset_pulse(1'b0, 1'b1, RESET_MINIMUM_NS);
    wait_domains_active();
    expect_clip_flags(4'b1111, "after ring_rst_n");
    reset_pulse(1'b1, 1'b0, RESET_MINIMUM_NS);
    wait_domains_active();
    expect_clip_flags(4'b0000, "after rst_n");

    note("after rst_n, loud samples that the unfilled delay lines replace by zero set nothing");
    for (int c = 3; c < 6; c++)
      ring_write(0, DELAY_ADDRESS + c, 127);
    ring_write(0, SHIFT_ADDRESS + 1, 0);
    silence_carriers();
    port_sums(1'b1, 1, 6141, -6144);
    fixed_burst(100);
    expect_clip_flags(4'b0000, "100 samples with d = 127");
    fixed_burst(40);
    expect_clip_flags(4'b0010, "140 samples with d = 127");
    for (int c = 3; c < 6; c++)
      ring_write(0, DELAY_ADDRESS + c, 0);
    ring_write(0, SHIFT_ADDRESS + 1, CLIP_FLAG);

    // The model takes each write when its applied status returns, after the edge at which it was
    // applied, so the output check stops while the shift changes under a stream.
    note("a clamp and a clearing write at one edge, and at neighbouring edges");
    data_checks_on = 1'b0;
    foreach (sweep_ports[i]) begin
      silence_carriers();
      port_sums(1'b0, sweep_ports[i], 0, TRIAL_Q);
      port_sums(1'b1, sweep_ports[i], TRIAL_LOUD_I, TRIAL_Q);
      ring_write(0, SHIFT_ADDRESS + sweep_ports[i], CLIP_FLAG);
      clip_edge_sweep(sweep_ports[i]);
    end
    for (int p = 0; p < PORT_COUNT; p++)
      held_out_data[p] = out_data[24*p +: 24];
    data_checks_on = 1'b1;

    note("flags back in step with the model");
    silence_carriers();
    for (int p = 0; p < PORT_COUNT; p++) begin
      ring_write(0, SHIFT_ADDRESS + p, 0);
      port_sums(1'b1, p, 2100, -2100);
    end
    fixed_burst(4);
    expect_clip_flags(4'b1111, "clamps on every port");
    for (int p = 0; p < PORT_COUNT; p++)
      ring_write(0, SHIFT_ADDRESS + p, CLIP_FLAG | 32'd2);
    expect_clip_flags(4'b0000, "every flag cleared");
    queue_read_all();
    ring_batch_run();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "ring_status": test_ring_status();
      "ring_framing": test_ring_framing();
      "reset_traffic": test_reset_traffic();
      "delay_fill": test_delay_fill();
      "fading_reload": test_fading_reload();
      "reset_minimum": test_reset_minimum();
      "reset_sweep_clk": test_reset_sweep(1'b1);
      "reset_sweep_ring": test_reset_sweep(1'b0);
      "random": test_random();
      "clip_flag": test_clip_flag();
      default: fail($sformatf("unknown test %0s", name));
    endcase
  endtask

  // plusargs, clocks and the selected tests
  initial begin : main
    string text;
    int first;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    random_state = random_state ^ (64'(unsigned'(seed)) * 64'h9E37_79B9_7F4A_7C15);
    void'(random_word());
    ring_phase = 1.0 + real'(random_range(0, 36000)) / 1000.0 + 0.0137;
    if ($value$plusargs("ring_phase_ns=%s", text))
      ring_phase = text.atoreal();
    if ($value$plusargs("watchdog_ns=%s", text))
      watchdog_ns = text.atoreal();
    model = new();
    shadow_reset();
    $display("[%0s] seed %0d, clk period %0.3f ns, ring_clk 40 ns from %0.3f ns", test_name, seed, clk_period, ring_phase);
    fork
      clock_loop();
      ring_clock_loop();
      watchdog();
    join_none

    // run the tests of a comma-separated list one after another
    text = test_name;
    first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == COMMA) begin
        test_name = text.substr(first, i - 1);
        first = i + 1;
        run_test(test_name);
      end
    end
    run_cycles(4);
    finish_bench();
  end

endmodule
