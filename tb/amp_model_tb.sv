// Amplifier-model partition testbench

module amp_model_tb;
  import mimetite_pkg::*;
  import mimetite_model_pkg::*;

  // One possible state of the partition while a ring access lands at an edge
  // that the bench cannot see.
  class candidate_state;
    amp_model_ref model;
    bit write_pending;
    longint write_edge;
    logic [31:0] seen_values [$];

    function new(amp_model_ref source);
      model = source;
      write_pending = 1'b0;
      write_edge = -1;
    endfunction

    function candidate_state duplicate();
      candidate_state other;
      other = new(model.copy());
      other.write_pending = write_pending;
      other.write_edge = write_edge;
      other.seen_values = seen_values;
      return other;
    endfunction
  endclass

  typedef logic [63:0] packet_t;

  typedef struct packed {
    int kind;
    logic [1:0] opcode;
    int address;
    logic [31:0] data;
  } ring_request_t;

  localparam int RING_TRANSFER = 0;
  localparam int RING_COMMAND = 1;
  localparam int RING_FETCH = 2;
  localparam int RING_COMPLETE = 3;
  localparam int RING_WRITE = 4;
  localparam int RING_READ = 5;
  localparam int RING_CHECK = 6;

  localparam int INPUT_IDLE = 0;
  localparam int INPUT_STEADY = 1;
  localparam int INPUT_BURSTS = 2;
  localparam int INPUT_RANDOM = 3;

  localparam int REFERENCE_OFF = 0;
  localparam int REFERENCE_PARITY = 1;
  localparam int REFERENCE_PERCENT = 2;
  localparam int REFERENCE_SWEEP_OFFSET = 3;

  localparam int SOURCE_RANDOM = 0;
  localparam int SOURCE_AMPLIFIER = 1;
  localparam int SOURCE_LIMITS = 2;

  localparam int MAX_CANDIDATES = 600;
  localparam int HISTORY_LENGTH = 1024;
  localparam real RING_HALF_NS = 20.0;
  localparam real RESET_LENGTH_NS = 240.0;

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
  logic scan_en;
  logic test_mode;
  logic [4:0] scan_in;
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name;
  int seed;
  real period_ns;
  real clk_half_ns = 0.0;
  int errors;
  int checked_edges;
  int checked_outputs;

  real ring_slip_ns = 0.0;

  // clk domain bookkeeping, with initial values ahead of every process
  bit bench_started = 1'b0;
  bit reset_seen = 1'b0;
  longint edge_count = 0;
  realtime last_posedge_time;
  realtime reset_fall_time;
  longint release_edge;
  int release_latency;
  bit model_active;
  longint cycle;
  longint first_edge;
  candidate_state candidates [$];

  // stimulus of the edge under check
  logic [23:0] applied_in_data;
  logic applied_in_valid;
  logic [23:0] applied_ref_data;
  logic applied_ref_valid;

  // stimulus settings
  int input_mode;
  int input_parity;
  int input_amplitude;
  int input_percent;
  longint next_sample_cycle;
  longint last_sample_edge;
  int burst_remaining;
  int burst_lengths [$];
  int gap_spacings [$];
  int reference_mode;
  int reference_parity;
  int reference_percent;
  int reference_offset;
  int reference_source;
  int limit_index;

  // accepted samples since reset, for the reference amplifier
  complex_t sample_history [HISTORY_LENGTH];
  longint sample_count;
  int configured_align_delay;
  real amplifier_i [3][3];
  real amplifier_q [3][3];

  // windows for ring accesses that land at an unknown edge
  bit write_window_armed;
  bit write_window_wait_byte;
  longint write_window_open;
  longint write_window_close;
  int write_window_address;
  logic [31:0] write_window_data;
  bit read_window_armed;
  bit read_window_wait_byte;
  longint read_window_open;
  longint read_window_close;
  int read_window_address;
  logic [31:0] read_window_value;
  bit read_window_done;
  bit write_window_done;

  // ring server
  longint byte7_edge;
  ring_request_t ring_requests [$];
  longint ring_issued;
  longint ring_finished;
  packet_t ring_packets [$];
  packet_t ring_returned [$];
  logic [7:0] ring_status;
  logic [15:0] ring_address;
  logic [31:0] ring_data;

  // results of the collision run
  int landing_phase_count [SWEEP_LENGTH];
  int target_phase_count [SWEEP_LENGTH];

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("ERROR at %0.1f ns (edge %0d): %s", $realtime, cycle, message);
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    wait (clk_half_ns > 0.0);
    forever begin
      #(clk_half_ns) clk = ~clk;
    end
  end

  // A slip delays one ring edge, for clk periods that divide the ring's.
  initial begin
    real slip;
    ring_clk = 1'b0;
    #(1.3);
    forever begin
      slip = ring_slip_ns;
      ring_slip_ns = 0.0;
      #(RING_HALF_NS + slip) ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    edge_count++;
    last_posedge_time = $realtime;
  end

  always @(negedge rst_n) reset_fall_time = $realtime;

  // Arithmetic of the stimulus
  function automatic int clip12(int value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return value;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic complex_t random_sample(int amplitude);
    complex_t value;
    value.i = clip12(random_range(-amplitude, amplitude));
    value.q = clip12(random_range(-amplitude, amplitude));
    return value;
  endfunction

  // Uniform over a disk of radius 0.97, so that no basis term saturates.
  function automatic complex_t disk_sample();
    real radius;
    real angle;
    complex_t value;
    radius = 0.97 * $sqrt(real'($urandom_range(1000000)) / 1000000.0);
    angle = 6.283185307179586 * real'($urandom_range(1000000)) / 1000000.0;
    value.i = clip12(int'($floor(radius * $cos(angle) * 2048.0 + 0.5)));
    value.q = clip12(int'($floor(radius * $sin(angle) * 2048.0 + 0.5)));
    return value;
  endfunction

  // Components that drive scaling takes onto and just inside its clamp limits at
  // the current gain, in turn, so that every limit value is met.
  function automatic int limit_component(int index);
    int gain;
    int target;
    target = (index % 26 < 13) ? -2052 + index % 13 : 2039 + index % 13;
    gain = int'(candidates[0].model.get_register(ADDRESS_DRIVE_GAIN));
    if (gain == 0) return clip12(target);
    return clip12(int'($floor(real'(target) * 4096.0 / real'(gain) + 0.5)));
  endfunction

  function automatic complex_t limit_sample();
    complex_t value;
    value.i = limit_component(limit_index);
    value.q = limit_component(7 * limit_index + 3);
    limit_index++;
    return value;
  endfunction

  function automatic longint modulo(longint value, longint base);
    longint result;
    result = value % base;
    if (result < 0) result += base;
    return result;
  endfunction

  function automatic complex_t history_sample(longint index);
    complex_t zero;
    zero = '0;
    if (index < 0 || index < sample_count - HISTORY_LENGTH) return zero;
    return sample_history[int'(modulo(index, HISTORY_LENGTH))];
  endfunction

  // Reference amplifier coefficients by order and tap
  function automatic void set_amplifier();
    amplifier_i[0][0] = 0.90;
    amplifier_q[0][0] = 0.10;
    amplifier_i[1][0] = -0.25;
    amplifier_q[1][0] = 0.08;
    amplifier_i[2][0] = 0.06;
    amplifier_q[2][0] = -0.02;
    amplifier_i[0][1] = 0.12;
    amplifier_q[0][1] = -0.05;
    amplifier_i[1][1] = 0.04;
    amplifier_q[1][1] = 0.02;
    amplifier_i[2][1] = -0.02;
    amplifier_q[2][1] = 0.01;
    amplifier_i[0][2] = -0.05;
    amplifier_q[0][2] = 0.03;
    amplifier_i[1][2] = 0.01;
    amplifier_q[1][2] = 0.00;
    amplifier_i[2][2] = 0.00;
    amplifier_q[2][2] = 0.01;
  endfunction

  function automatic int amplifier_target(int k, bit imaginary);
    int order;
    int tap;
    order = k / MEMORY_DEPTH;
    tap = k % MEMORY_DEPTH;
    return int'($floor((imaginary ? amplifier_q[order][tap] : amplifier_i[order][tap]) * 8192.0 + 0.5));
  endfunction

  // Reference amplifier: the memory polynomial of the aligned input that the
  // estimate held at this edge belongs to, in floating point.
  function automatic complex_t amplifier_output();
    real sum_i;
    real sum_q;
    real x_i;
    real x_q;
    real power;
    real basis_i;
    real basis_q;
    real scale;
    complex_t x;
    complex_t result;
    sum_i = 0.0;
    sum_q = 0.0;
    for (int tap = 0; tap < MEMORY_DEPTH; tap++) begin
      x = history_sample(sample_count - 1 - LMS_LAG - configured_align_delay - tap);
      x_i = real'(x.i) / 2048.0;
      x_q = real'(x.q) / 2048.0;
      power = x_i * x_i + x_q * x_q;
      for (int order = 0; order < 3; order++) begin
        scale = (order == 0) ? 1.0 : (order == 1) ? power : power * power;
        basis_i = x_i * scale;
        basis_q = x_q * scale;
        sum_i += amplifier_i[order][tap] * basis_i - amplifier_q[order][tap] * basis_q;
        sum_q += amplifier_i[order][tap] * basis_q + amplifier_q[order][tap] * basis_i;
      end
    end
    result.i = clip12(int'($floor(sum_i * 2048.0 + 0.5)));
    result.q = clip12(int'($floor(sum_q * 2048.0 + 0.5)));
    return result;
  endfunction

  // Stimulus for the next edge
  function automatic bit next_input(longint next_cycle);
    case (input_mode)
      INPUT_STEADY: return modulo(next_cycle, 2) == input_parity;
      INPUT_BURSTS: begin
        if (next_cycle < next_sample_cycle) return 1'b0;
        if (burst_remaining > 0) begin
          burst_remaining--;
          next_sample_cycle = next_cycle + 2;
        end else begin
          burst_remaining = burst_lengths[$urandom_range(burst_lengths.size() - 1)] - 1;
          next_sample_cycle = next_cycle + gap_spacings[$urandom_range(gap_spacings.size() - 1)];
        end
        return 1'b1;
      end
      INPUT_RANDOM: return $urandom_range(99) < input_percent;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit next_reference(longint next_cycle);
    case (reference_mode)
      REFERENCE_PARITY: return modulo(next_cycle, 2) == reference_parity;
      REFERENCE_PERCENT: return $urandom_range(99) < reference_percent;
      REFERENCE_SWEEP_OFFSET: return modulo(next_cycle, SWEEP_LENGTH) == reference_offset;
      default: return 1'b0;
    endcase
  endfunction

  function automatic void drive_stimulus();
    longint next_cycle;
    bit take_sample;
    bit take_reference;
    complex_t sample;
    next_cycle = edge_count + 1 - (release_edge + release_latency);
    // keep samples two edges apart, also across a change of mode
    take_sample = next_input(next_cycle) && edge_count + 1 > last_sample_edge + 1;
    if (reference_source == SOURCE_AMPLIFIER) sample = disk_sample();
    else if (reference_source == SOURCE_LIMITS && take_sample) sample = limit_sample();
    else sample = random_sample(input_amplitude);
    if (take_sample) begin
      last_sample_edge = edge_count + 1;
      if (rst_n && next_cycle >= 0) begin
        sample_history[int'(modulo(sample_count, HISTORY_LENGTH))] = sample;
        sample_count++;
      end
    end
    in_valid = take_sample;
    in_data = take_sample ? pack_sample(sample) : pack_sample(random_sample(2048));
    take_reference = next_reference(next_cycle);
    ref_valid = take_reference;
    if (take_reference && reference_source == SOURCE_AMPLIFIER) ref_data = pack_sample(amplifier_output());
    else ref_data = pack_sample(random_sample(2048));
    applied_in_data = in_data;
    applied_in_valid = in_valid;
    applied_ref_data = ref_data;
    applied_ref_valid = ref_valid;
  endfunction

  // Edge check against every candidate state
  function automatic void start_model();
    amp_model_ref model;
    candidate_state first;
    model = new();
    first = new(model);
    candidates.delete();
    candidates.push_back(first);
    sample_count = 0;
    write_window_armed = 1'b0;
    read_window_armed = 1'b0;
    configured_align_delay = 0;
  endfunction

  function automatic void check_edge();
    candidate_state kept [$];
    candidate_state landed;
    logic [23:0] model_out_data;
    logic model_out_valid;
    logic [23:0] first_out_data;
    logic first_out_valid;
    longint this_edge;

    this_edge = edge_count;
    if (!reset_seen) return;
    if (!rst_n) begin
      sample_count = 0;
      configured_align_delay = 0;
      if (model_active) begin
        model_active = 1'b0;
        while (candidates.size() > 1) void'(candidates.pop_back());
        candidates[0].model.reset();
        candidates[0].write_pending = 1'b0;
        write_window_armed = 1'b0;
        read_window_armed = 1'b0;
      end
      if ($realtime > reset_fall_time && (out_valid !== 1'b0 || out_data !== '0))
        fail("outputs not cleared while rst_n is low");
      return;
    end
    if (!model_active) begin
      if (this_edge < release_edge + release_latency) begin
        if (out_valid !== 1'b0 || out_data !== '0) fail("outputs not cleared before the first active edge");
        return;
      end
      model_active = 1'b1;
      first_edge = this_edge;
      cycle = -1;
    end
    cycle++;
    checked_edges++;

    // branch a landed copy of every state still waiting for the write
    if (write_window_armed && this_edge >= write_window_open) begin
      if (this_edge > write_window_close) begin
        kept.delete();
        foreach (candidates[index]) if (!candidates[index].write_pending) kept.push_back(candidates[index]);
        candidates = kept;
        write_window_armed = 1'b0;
        write_window_done = 1'b1;
      end else begin
        kept = candidates;
        foreach (kept[index]) begin
          if (kept[index].write_pending) begin
            landed = kept[index].duplicate();
            landed.write_pending = 1'b0;
            landed.write_edge = cycle;
            landed.model.set_register(write_window_address, write_window_data);
            candidates.push_back(landed);
          end
        end
        if (candidates.size() > MAX_CANDIDATES) fail("too many candidate states");
      end
    end

    // note the values that a read in flight may return
    if (read_window_armed && this_edge >= read_window_open) begin
      if (this_edge > read_window_close) begin
        kept.delete();
        foreach (candidates[index]) begin
          foreach (candidates[index].seen_values[value_index]) begin
            if (candidates[index].seen_values[value_index] === read_window_value) begin
              kept.push_back(candidates[index]);
              break;
            end
          end
          candidates[index].seen_values.delete();
        end
        if (kept.size() == 0) fail($sformatf("read-back 0x%08x of address 0x%04x matches no allowed outcome",
                                            read_window_value, read_window_address));
        else candidates = kept;
        read_window_armed = 1'b0;
        read_window_done = 1'b1;
      end else begin
        foreach (candidates[index])
          candidates[index].seen_values.push_back(candidates[index].model.get_register(read_window_address));
      end
    end

    // step every candidate and keep those that agree with the pins
    kept.delete();
    foreach (candidates[index]) begin
      candidates[index].model.tick(applied_in_data, applied_in_valid, applied_ref_data, applied_ref_valid,
                                   model_out_data, model_out_valid);
      if (index == 0) begin
        first_out_data = model_out_data;
        first_out_valid = model_out_valid;
      end
      if (model_out_valid === out_valid && model_out_data === out_data) kept.push_back(candidates[index]);
    end
    if (out_valid === 1'b1) checked_outputs++;
    if (kept.size() == 0) begin
      fail($sformatf("out_valid %b out_data %06x, model %b %06x (%0d states)", out_valid, out_data,
                     first_out_valid, first_out_data, candidates.size()));
    end else begin
      candidates = kept;
    end
  endfunction

  always @(negedge clk) begin
    if (bench_started) begin
      check_edge();
      drive_stimulus();
    end
  end

  // Ring driver
  function automatic packet_t make_packet(logic [1:0] opcode, logic [15:0] address, logic [31:0] data,
                                          logic [4:0] hop, logic executed);
    return {opcode, executed, hop, address, data, 8'h00};
  endfunction

  function automatic void note_byte7();
    byte7_edge = edge_count + longint'($floor(($realtime + RING_HALF_NS - last_posedge_time) / (2.0 * clk_half_ns))) + 1;
    if (write_window_wait_byte) begin
      write_window_wait_byte = 1'b0;
      write_window_open = edge_count + 1;
    end
    if (read_window_wait_byte) begin
      read_window_wait_byte = 1'b0;
      read_window_open = edge_count + 1;
    end
  endfunction

  task automatic serve_transfer(input packet_t packets [$], output packet_t returned [$]);
    logic [7:0] collected [$];
    int total;
    packet_t packet;
    total = packets.size() * 8;
    for (int index = 0; index <= total; index++) begin
      @(negedge ring_clk);
      if (index > 0) begin
        if (ring_out_valid !== 1'b1) fail("ring_out_valid low inside a packet");
        collected.push_back(ring_out_data);
      end
      if (index < total) begin
        ring_in_valid = 1'b1;
        ring_in_data = packets[index / 8][63 - 8 * (index % 8) -: 8];
        if (index % 8 == 7) note_byte7();
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
    end
    @(negedge ring_clk);
    if (ring_out_valid !== 1'b0) fail("ring_out_valid high after the last packet");
    returned.delete();
    for (int index = 0; index < packets.size(); index++) begin
      for (int byte_index = 0; byte_index < 8; byte_index++) packet[63 - 8 * byte_index -: 8] = collected[8 * index + byte_index];
      returned.push_back(packet);
    end
  endtask

  task automatic serve_command(input logic [1:0] opcode, input int address, input logic [31:0] data,
                              output logic [7:0] status);
    packet_t sent [$];
    packet_t returned [$];
    sent.push_back(make_packet(opcode, 16'(address), data, 5'd0, 1'b0));
    serve_transfer(sent, returned);
    if (returned[0][63:56] !== {opcode, 1'b1, 5'd0}) fail($sformatf("command header returned %02x", returned[0][63:56]));
    if (opcode != OPCODE_FETCH && returned[0][55:8] !== sent[0][55:8]) fail("command address or data changed by the node");
    status = returned[0][7:0];
  endtask

  task automatic serve_fetch(output logic [7:0] status, output logic [15:0] address, output logic [31:0] data);
    packet_t sent [$];
    packet_t returned [$];
    sent.push_back(make_packet(OPCODE_FETCH, 16'h0000, 32'h0000_0000, 5'd0, 1'b0));
    serve_transfer(sent, returned);
    if (returned[0][63:56] !== {OPCODE_FETCH, 1'b1, 5'd0}) fail($sformatf("fetch header returned %02x", returned[0][63:56]));
    status = returned[0][7:0];
    address = returned[0][55:40];
    data = returned[0][39:8];
  endtask

  task automatic serve_complete(output logic [7:0] status, output logic [15:0] address, output logic [31:0] data);
    for (int attempt = 0; attempt < 60; attempt++) begin
      serve_fetch(status, address, data);
      if (status != STATUS_PENDING) return;
    end
    fail("command still pending after 60 fetches");
  endtask

  function automatic bit mapped(int address);
    return candidates[0].model.is_mapped(address);
  endfunction

  function automatic void models_set(int address, logic [31:0] data);
    foreach (candidates[index]) candidates[index].model.set_register(address, data);
    if (address == ADDRESS_ALIGN_DELAY) configured_align_delay = int'(data[7:0]);
  endfunction

  task automatic serve_write(input int address, input logic [31:0] data);
    logic [7:0] status;
    logic [15:0] result_address;
    logic [31:0] result_data;
    serve_command(OPCODE_WRITE, address, data, status);
    if (status != STATUS_PENDING) fail($sformatf("write 0x%04x returned status %02x", address, status));
    serve_complete(status, result_address, result_data);
    if (status != (mapped(address) ? STATUS_APPLIED : STATUS_REFUSED))
      fail($sformatf("write 0x%04x finished with status %02x", address, status));
    if (result_address !== 16'(address) || result_data !== data)
      fail($sformatf("write result %04x %08x", result_address, result_data));
    if (status == STATUS_APPLIED) models_set(address, data);
  endtask

  task automatic serve_read(input int address, output logic [31:0] data);
    logic [7:0] status;
    logic [15:0] result_address;
    serve_command(OPCODE_READ, address, 32'hA5A5_5A5A, status);
    if (status != STATUS_PENDING) fail($sformatf("read 0x%04x returned status %02x", address, status));
    serve_complete(status, result_address, data);
    if (status != (mapped(address) ? STATUS_APPLIED : STATUS_REFUSED))
      fail($sformatf("read 0x%04x finished with status %02x", address, status));
    if (result_address !== 16'(address)) fail($sformatf("read result address %04x", result_address));
    if (status == STATUS_REFUSED && data !== 32'hA5A5_5A5A) fail("refused read does not return the command's data");
  endtask


  // Ring operations run in one server process, so that their code is
  // elaborated once rather than at every call site.
  task automatic ring_call(input int kind, input logic [1:0] opcode, input int address, input logic [31:0] data);
    longint ticket;
    ticket = ring_issued;
    ring_issued++;
    ring_requests.push_back('{kind, opcode, address, data});
    wait (ring_finished > ticket);
  endtask

  task automatic ring_transfer(input packet_t packets [$], output packet_t returned [$]);
    ring_packets = packets;
    ring_call(RING_TRANSFER, OPCODE_NOOP, 0, 32'h0);
    returned = ring_returned;
  endtask

  task automatic ring_command(input logic [1:0] opcode, input int address, input logic [31:0] data,
                              output logic [7:0] status);
    ring_call(RING_COMMAND, opcode, address, data);
    status = ring_status;
  endtask

  task automatic ring_fetch(output logic [7:0] status, output logic [15:0] address, output logic [31:0] data);
    ring_call(RING_FETCH, OPCODE_FETCH, 0, 32'h0);
    status = ring_status;
    address = ring_address;
    data = ring_data;
  endtask

  task automatic ring_complete(output logic [7:0] status, output logic [15:0] address, output logic [31:0] data);
    ring_call(RING_COMPLETE, OPCODE_FETCH, 0, 32'h0);
    status = ring_status;
    address = ring_address;
    data = ring_data;
  endtask

  task automatic ring_write(input int address, input logic [31:0] data);
    ring_call(RING_WRITE, OPCODE_WRITE, address, data);
  endtask

  task automatic ring_read(input int address, output logic [31:0] data);
    ring_call(RING_READ, OPCODE_READ, address, 32'h0);
    data = ring_data;
  endtask

  task automatic check_register(input int address);
    ring_call(RING_CHECK, OPCODE_READ, address, 32'h0);
  endtask

  initial begin
    ring_request_t request;
    ring_issued = 0;
    ring_finished = 0;
    forever begin
      wait (ring_requests.size() > 0);
      request = ring_requests.pop_front();
      case (request.kind)
        RING_TRANSFER: serve_transfer(ring_packets, ring_returned);
        RING_COMMAND: serve_command(request.opcode, request.address, request.data, ring_status);
        RING_FETCH: serve_fetch(ring_status, ring_address, ring_data);
        RING_COMPLETE: serve_complete(ring_status, ring_address, ring_data);
        RING_WRITE: serve_write(request.address, request.data);
        RING_READ: serve_read(request.address, ring_data);
        RING_CHECK: serve_check(request.address);
        default: fail("unknown ring request");
      endcase
      ring_finished++;
    end
  end

  // Read one register while it is static and keep the states that hold it.
  task automatic serve_check(input int address);
    logic [31:0] value;
    candidate_state kept [$];
    serve_read(address, value);
    foreach (candidates[index]) if (candidates[index].model.get_register(address) === value) kept.push_back(candidates[index]);
    if (kept.size() == 0) fail($sformatf("register 0x%04x reads 0x%08x, model 0x%08x", address, value,
                                         candidates[0].model.get_register(address)));
    else candidates = kept;
  endtask

  task automatic check_all_registers();
    for (int address = ADDRESS_LMS_ENABLE; address <= ADDRESS_DRIVE_GAIN; address++) check_register(address);
    for (int k = 0; k < NUM_COEFFICIENTS; k++) check_register(ADDRESS_COEFFICIENT + k);
  endtask

  // Time and traffic
  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic stop_traffic();
    input_mode = INPUT_IDLE;
    reference_mode = REFERENCE_OFF;
    wait_edges(3 * SWEEP_LENGTH + 40);
  endtask

  task automatic steady_traffic(input int parity, input int reference, input int source);
    input_mode = INPUT_STEADY;
    input_parity = parity;
    reference_mode = REFERENCE_PARITY;
    reference_parity = reference;
    reference_source = source;
  endtask

  task automatic collapse_candidates();
    while (candidates.size() > 1) void'(candidates.pop_back());
  endtask

  // Clock domain reset of exactly RESET_LENGTH_NS ending between two edges
  task automatic pulse_clk_reset();
    realtime now;
    realtime release_time;
    now = $realtime;
    release_time = last_posedge_time + clk_half_ns;
    while (release_time < now + RESET_LENGTH_NS + 1.0) release_time += 2.0 * clk_half_ns;
    #(release_time - RESET_LENGTH_NS - now);
    rst_n = 1'b0;
    #(RESET_LENGTH_NS);
    rst_n = 1'b1;
    release_edge = edge_count;
  endtask

  task automatic hold_clk_reset();
    rst_n = 1'b0;
  endtask

  task automatic release_clk_reset();
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = edge_count;
  endtask

  task automatic pulse_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    #(RESET_LENGTH_NS);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_active();
    wait (model_active);
    repeat (6) @(negedge ring_clk);
  endtask

  // Start-up: the resets fall only once both synchronizers have passed a
  // high, so that every register, gated ones included, sees a reset edge.
  task automatic start_up();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(4.0 * RING_HALF_NS + 10.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    reset_seen = 1'b1;
    #(RESET_LENGTH_NS + 40.0);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    release_clk_reset();
    wait_active();
  endtask

  // Runs
  task automatic run_workload();
    longint first_output;
    longint last_output;
    int outputs;
    $display("workload: steady traffic with LMS against the reference amplifier");
    ring_write(ADDRESS_ALIGN_DELAY, 32'd20);
    ring_write(ADDRESS_MU_SHIFT, 32'd4);
    ring_write(ADDRESS_LMS_ENABLE, 32'd1);
    input_amplitude = 1500;
    steady_traffic(0, 1, SOURCE_AMPLIFIER);
    wait_edges(100);
    first_output = -1;
    outputs = 0;
    for (int index = 0; index < 6000; index++) begin
      @(negedge clk);
      if (out_valid) begin
        if (first_output < 0) first_output = cycle;
        last_output = cycle;
        outputs++;
      end
    end
    $display("FIGURE partition_cycles_per_sample %0.3f", real'(last_output - first_output) / real'(outputs - 1));
    if (last_output - first_output != 2 * (outputs - 1)) fail("outputs not one every two cycles");
    stop_traffic();
    check_all_registers();
  endtask

  task automatic run_basic();
    logic [31:0] value;
    logic [15:0] drive_gains [4];
    logic [15:0] limit_gains [4];
    drive_gains = '{16'h1800, 16'hFFFF, 16'h0000, 16'h0C00};
    limit_gains = '{16'h1000, 16'h1800, 16'h1003, 16'h0C00};
    $display("basic: identity model, drive gain, coefficient writes, register widths");
    check_all_registers();
    input_amplitude = 2048;
    steady_traffic(0, 0, SOURCE_RANDOM);
    reference_mode = REFERENCE_PERCENT;
    reference_percent = 30;
    wait_edges(400);
    input_parity = 1;
    wait_edges(200);
    input_mode = INPUT_RANDOM;
    input_percent = 60;
    wait_edges(400);
    stop_traffic();

    // sweep the drive gain above and below unity
    foreach (drive_gains[index]) begin
      ring_write(ADDRESS_DRIVE_GAIN, {16'h0000, drive_gains[index]});
      steady_traffic(index % 2, 0, SOURCE_RANDOM);
      wait_edges(160);
      stop_traffic();
    end

    // take every value at and next to the clamp limits of drive scaling
    foreach (limit_gains[index]) begin
      ring_write(ADDRESS_DRIVE_GAIN, {16'h0000, limit_gains[index]});
      limit_index = 0;
      steady_traffic(index % 2, 0, SOURCE_LIMITS);
      wait_edges(2 * 2 * 26 + 20);
      stop_traffic();
    end

    // load random and extreme coefficients
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < NUM_COEFFICIENTS; k++) begin
        value = $urandom();
        if (round == 1) value = (k % 2 == 0) ? 32'h7FFF_7FFF : 32'h8000_8000;
        if (round == 2) value = {16'(random_range(-3000, 3000)), 16'(random_range(-3000, 3000))};
        ring_write(ADDRESS_COEFFICIENT + k, value);
      end
      check_all_registers();
      steady_traffic(round % 2, 0, SOURCE_RANDOM);
      input_amplitude = (round == 2) ? 2048 : 1200;
      wait_edges(200);
      stop_traffic();
    end

    // write bits above each register's width
    ring_write(ADDRESS_LMS_ENABLE, 32'hFFFF_FFFE);
    ring_write(ADDRESS_MU_SHIFT, 32'hFFFF_FFF3);
    ring_write(ADDRESS_ALIGN_DELAY, 32'hFFFF_FF05);
    ring_write(ADDRESS_DRIVE_GAIN, 32'hABCD_1000);
    check_all_registers();

    // send references with the LMS off
    steady_traffic(1, 0, SOURCE_RANDOM);
    wait_edges(300);
    stop_traffic();
    check_all_registers();
  endtask

  // Error power of coefficients against the amplifier, relative to its
  // output power, over a fixed set of disk samples, in dB.
  function automatic real misadjustment(logic [31:0] coefficients [NUM_COEFFICIENTS]);
    real error_power;
    real output_power;
    real x_i [MEMORY_DEPTH];
    real x_q [MEMORY_DEPTH];
    real power;
    real scale;
    real error_i;
    real error_q;
    real output_i;
    real output_q;
    real difference_i;
    real difference_q;
    complex_t x;
    error_power = 0.0;
    output_power = 0.0;
    for (int trial = 0; trial < 2000; trial++) begin
      for (int tap = 0; tap < MEMORY_DEPTH; tap++) begin
        x = disk_sample();
        x_i[tap] = real'(x.i) / 2048.0;
        x_q[tap] = real'(x.q) / 2048.0;
      end
      error_i = 0.0;
      error_q = 0.0;
      output_i = 0.0;
      output_q = 0.0;
      for (int k = 0; k < NUM_COEFFICIENTS; k++) begin
        power = x_i[k % MEMORY_DEPTH] * x_i[k % MEMORY_DEPTH] + x_q[k % MEMORY_DEPTH] * x_q[k % MEMORY_DEPTH];
        scale = (k / MEMORY_DEPTH == 0) ? 1.0 : (k / MEMORY_DEPTH == 1) ? power : power * power;
        difference_i = real'(signed'(coefficients[k][31:16])) / 8192.0 - amplifier_i[k / MEMORY_DEPTH][k % MEMORY_DEPTH];
        difference_q = real'(signed'(coefficients[k][15:0])) / 8192.0 - amplifier_q[k / MEMORY_DEPTH][k % MEMORY_DEPTH];
        error_i += scale * (difference_i * x_i[k % MEMORY_DEPTH] - difference_q * x_q[k % MEMORY_DEPTH]);
        error_q += scale * (difference_i * x_q[k % MEMORY_DEPTH] + difference_q * x_i[k % MEMORY_DEPTH]);
        output_i += scale * (amplifier_i[k / MEMORY_DEPTH][k % MEMORY_DEPTH] * x_i[k % MEMORY_DEPTH]
                             - amplifier_q[k / MEMORY_DEPTH][k % MEMORY_DEPTH] * x_q[k % MEMORY_DEPTH]);
        output_q += scale * (amplifier_i[k / MEMORY_DEPTH][k % MEMORY_DEPTH] * x_q[k % MEMORY_DEPTH]
                             + amplifier_q[k / MEMORY_DEPTH][k % MEMORY_DEPTH] * x_i[k % MEMORY_DEPTH]);
      end
      error_power += error_i * error_i + error_q * error_q;
      output_power += output_i * output_i + output_q * output_q;
    end
    return 10.0 * $log10(error_power / output_power);
  endfunction

  function automatic int distance(logic [31:0] value, int k);
    int difference_i;
    int difference_q;
    difference_i = int'(signed'(value[31:16])) - amplifier_target(k, 1'b0);
    difference_q = int'(signed'(value[15:0])) - amplifier_target(k, 1'b1);
    if (difference_i < 0) difference_i = -difference_i;
    if (difference_q < 0) difference_q = -difference_q;
    return (difference_i > difference_q) ? difference_i : difference_q;
  endfunction

  // LMS from the identity against the amplifier. Over |x| <= 1 the terms
  // x|x|^2 and x|x|^4 are nearly collinear, so their coefficients settle
  // slowly along one direction: those get a wide tolerance, the first-order
  // ones a tight one, and the fit as a whole is judged by its error power.
  task automatic converge(input int align_delay, input int parity, input int reference, input int length);
    logic [31:0] start [NUM_COEFFICIENTS];
    logic [31:0] final_value [NUM_COEFFICIENTS];
    real start_error;
    real final_error;
    ring_write(ADDRESS_ALIGN_DELAY, align_delay);
    for (int k = 0; k < NUM_COEFFICIENTS; k++) begin
      start[k] = (k == 0) ? 32'h2000_0000 : 32'h0;
      ring_write(ADDRESS_COEFFICIENT + k, start[k]);
    end
    ring_write(ADDRESS_MU_SHIFT, 32'd1);
    ring_write(ADDRESS_LMS_ENABLE, 32'd1);
    steady_traffic(parity, reference, SOURCE_AMPLIFIER);
    wait_edges(length);
    stop_traffic();
    ring_write(ADDRESS_MU_SHIFT, 32'd4);
    steady_traffic(parity, reference, SOURCE_AMPLIFIER);
    wait_edges(length / 3);
    stop_traffic();
    ring_write(ADDRESS_LMS_ENABLE, 32'd0);
    check_all_registers();

    // compare the read-back fit with the amplifier
    for (int k = 0; k < NUM_COEFFICIENTS; k++) begin
      final_value[k] = candidates[0].model.get_register(ADDRESS_COEFFICIENT + k);
      $display("  coefficient %0d: %6d %6d, amplifier %6d %6d, distance %0d from %0d", k, signed'(final_value[k][31:16]),
               signed'(final_value[k][15:0]), amplifier_target(k, 1'b0), amplifier_target(k, 1'b1),
               distance(final_value[k], k), distance(start[k], k));
      if (distance(final_value[k], k) > ((k < MEMORY_DEPTH) ? 320 : 1024))
        fail($sformatf("coefficient %0d is %0d from the amplifier's", k, distance(final_value[k], k)));
    end
    start_error = misadjustment(start);
    final_error = misadjustment(final_value);
    $display("  align_delay %0d: error power %0.1f dB at the start, %0.1f dB at the end", align_delay, start_error,
             final_error);
    if (final_error > -35.0) fail($sformatf("LMS did not converge at align_delay %0d: %0.1f dB", align_delay, final_error));
  endtask

  task automatic run_lms();
    $display("lms: convergence to a known amplifier, references on the odd edges");
    converge(37, 0, 1, 18000);
  endtask

  task automatic run_align();
    $display("align: pairing at align_delay 0 and 255");
    converge(0, 1, 1, 18000);
    converge(255, 0, 0, 18000);
  endtask

  // Lower align_delay to 0 just after the reads at fill old_delay - 1 and
  // old_delay, with zero samples and the LMS on. The next sets are trainable
  // and hold taps read with old_delay, which must be zero although the memory
  // still holds samples from before rst_n, so no coefficient may move.
  task automatic lowered_align_delay(input int old_delay, input int parity);
    longint first_sample;
    longint target;
    longint predicted_edge;
    realtime byte7_time;
    int attempts;
    logic [7:0] status;
    logic [15:0] result_address;
    logic [31:0] result_data;
    $display("  align_delay %0d lowered to 0 after %0d zero samples since rst_n", old_delay, old_delay);
    pulse_clk_reset();
    wait_active();
    ring_write(ADDRESS_MU_SHIFT, 32'd0);
    ring_write(ADDRESS_LMS_ENABLE, 32'd1);
    ring_write(ADDRESS_ALIGN_DELAY, old_delay);
    input_amplitude = 0;
    steady_traffic(parity, 0, SOURCE_RANDOM);
    reference_mode = REFERENCE_PERCENT;
    reference_percent = 100;
    wait (sample_count > 0);
    first_sample = cycle + 1;

    // aim the write, which lands three edges after its byte 7 reaches the node
    target = first_sample + 2 * old_delay + 2;
    attempts = 0;
    forever begin
      @(negedge ring_clk);
      byte7_time = $realtime + 8.0 * 2.0 * RING_HALF_NS + RING_HALF_NS;
      predicted_edge = edge_count + longint'($floor((byte7_time - last_posedge_time) / (2.0 * clk_half_ns))) + 1;
      if (predicted_edge - first_edge + 3 >= target) break;
      attempts++;
      if (attempts > 200) begin
        fail("no ring edge found for the align_delay write");
        break;
      end
    end
    if (predicted_edge - first_edge + 3 > target + 6) fail("align_delay write aimed too late");
    ring_command(OPCODE_WRITE, ADDRESS_ALIGN_DELAY, 32'd0, status);
    if (byte7_edge != predicted_edge) fail("align_delay write not sent at the aimed edge");
    ring_complete(status, result_address, result_data);
    if (status != STATUS_APPLIED) fail($sformatf("align_delay write finished with %02x", status));
    models_set(ADDRESS_ALIGN_DELAY, 32'd0);
    wait_edges(60);
    stop_traffic();
    input_amplitude = 2048;
    check_all_registers();
  endtask

  task automatic run_align_reset();
    $display("align_reset: align_delay 255 from reset, unwritten words read as zero");
    ring_write(ADDRESS_ALIGN_DELAY, 32'd255);
    ring_write(ADDRESS_MU_SHIFT, 32'd3);
    ring_write(ADDRESS_LMS_ENABLE, 32'd1);
    input_amplitude = 2048;
    steady_traffic(1, 1, SOURCE_AMPLIFIER);
    wait_edges(2400);
    reference_source = SOURCE_RANDOM;
    wait_edges(600);
    stop_traffic();
    check_all_registers();

    // words written before rst_n read as zero until written again
    lowered_align_delay(50, 0);
    lowered_align_delay(51, 1);
    lowered_align_delay(99, 0);
    steady_traffic(0, 1, SOURCE_RANDOM);
    reference_mode = REFERENCE_PERCENT;
    reference_percent = 50;
    wait_edges(600);
    stop_traffic();
    check_all_registers();
  endtask

  // Send a write of coefficient k whose byte 7 reaches the node so that the
  // next clk edge has the given phase within the sweep.
  task automatic collision_write(input int k, input int phase, input logic [31:0] value);
    realtime byte7_time;
    longint predicted_edge;
    int attempts;
    logic [7:0] status;
    logic [15:0] result_address;
    logic [31:0] result_data;
    attempts = 0;
    forever begin
      @(negedge ring_clk);
      // aim at the next falling ring edge, where the server drives byte 0
      byte7_time = $realtime + 8.0 * 2.0 * RING_HALF_NS + RING_HALF_NS;
      predicted_edge = edge_count + longint'($floor((byte7_time - last_posedge_time) / (2.0 * clk_half_ns))) + 1;
      if (modulo(predicted_edge - first_edge, SWEEP_LENGTH) == phase) break;
      attempts++;
      if (attempts % 12 == 0) ring_slip_ns = 2.0 * clk_half_ns;
      if (attempts > 200) begin
        fail("no ring edge found for the sweep phase");
        break;
      end
    end
    target_phase_count[phase]++;
    write_window_address = ADDRESS_COEFFICIENT + k;
    write_window_data = value;
    write_window_open = 64'h7FFF_FFFF_FFFF_FFFF;
    write_window_close = 64'h7FFF_FFFF_FFFF_FFFF;
    write_window_done = 1'b0;
    foreach (candidates[index]) candidates[index].write_pending = 1'b1;
    write_window_wait_byte = 1'b1;
    write_window_armed = 1'b1;
    ring_command(OPCODE_WRITE, ADDRESS_COEFFICIENT + k, value, status);
    if (status != STATUS_PENDING) fail($sformatf("collision write returned %02x", status));
    if (byte7_edge != predicted_edge) fail("collision write not sent at the aimed edge");
    ring_complete(status, result_address, result_data);
    if (status != STATUS_APPLIED) fail($sformatf("collision write finished with %02x", status));
    write_window_close = edge_count;
    wait (write_window_done);
  endtask

  task automatic collision_read(input int k);
    logic [7:0] status;
    logic [15:0] result_address;
    logic [31:0] result_data;
    read_window_address = ADDRESS_COEFFICIENT + k;
    read_window_open = 64'h7FFF_FFFF_FFFF_FFFF;
    read_window_close = 64'h7FFF_FFFF_FFFF_FFFF;
    read_window_done = 1'b0;
    foreach (candidates[index]) candidates[index].seen_values.delete();
    read_window_wait_byte = 1'b1;
    read_window_armed = 1'b1;
    ring_command(OPCODE_READ, ADDRESS_COEFFICIENT + k, 32'h0, status);
    if (status != STATUS_PENDING) fail($sformatf("collision read returned %02x", status));
    ring_complete(status, result_address, result_data);
    if (status != STATUS_APPLIED) fail($sformatf("collision read finished with %02x", status));
    read_window_value = result_data;
    read_window_close = edge_count;
    wait (read_window_done);
  endtask

  task automatic run_collision();
    int k;
    int landed_low;
    int landed_high;
    logic [31:0] value;
    $display("collision: coefficient writes and reads while the LMS sweeps run");
    ring_write(ADDRESS_MU_SHIFT, 32'd4);
    ring_write(ADDRESS_ALIGN_DELAY, 32'd2);
    ring_write(ADDRESS_LMS_ENABLE, 32'd1);
    input_amplitude = 1800;
    k = (seed % 2 == 0) ? 0 : NUM_COEFFICIENTS - 1;
    for (int parity = 0; parity < 2; parity++) begin
      for (int phase = 0; phase < SWEEP_LENGTH; phase++) begin
        steady_traffic(parity, 0, SOURCE_RANDOM);
        reference_mode = REFERENCE_PERCENT;
        reference_percent = 100;
        wait_edges(60);
        value = {16'(random_range(-12000, 12000)), 16'(random_range(-12000, 12000))};
        collision_write(k, phase, value);
        wait_edges(20);
        collision_read(k);
        landed_low = 1 << 30;
        landed_high = -1;
        foreach (candidates[index]) begin
          if (candidates[index].write_edge < landed_low) landed_low = int'(candidates[index].write_edge);
          if (candidates[index].write_edge > landed_high) landed_high = int'(candidates[index].write_edge);
        end
        if (landed_low == landed_high) landing_phase_count[modulo(landed_low, SWEEP_LENGTH)]++;
        $display("  k %0d target phase %0d: %0d states left, landing edges %0d..%0d (sweep phases %0d..%0d)",
                 k, phase, candidates.size(), landed_low, landed_high,
                 modulo(landed_low, SWEEP_LENGTH), modulo(landed_high, SWEEP_LENGTH));
        stop_traffic();
        for (int other = 0; other < NUM_COEFFICIENTS; other++) check_register(ADDRESS_COEFFICIENT + other);
        if (candidates.size() > 1) $display("  %0d states agree with every coefficient", candidates.size());
        collapse_candidates();
      end
    end
    for (int phase = 0; phase < SWEEP_LENGTH; phase++) begin
      if (target_phase_count[phase] == 0) fail($sformatf("no write aimed at sweep phase %0d", phase));
    end
    $display("  landing phases resolved to one edge: %p", landing_phase_count);
  endtask

  // Statuses, pass-through and framing
  task automatic run_status();
    packet_t sent [$];
    packet_t returned [$];
    logic [7:0] status;
    logic [15:0] result_address;
    logic [31:0] result_data;
    logic [31:0] value;
    int unmapped [6];
    packet_t cut;
    unmapped = '{'h0004, 'h00FF, ADDRESS_COEFFICIENT + NUM_COEFFICIENTS, 'h0200, 'h8000, 'hFFFF};
    $display("status: none, pending, applied, refused, busy, pass-through");

    // fetch before any command
    ring_fetch(status, result_address, result_data);
    if (status != STATUS_NONE) fail($sformatf("first fetch status %02x", status));

    // write and read back
    ring_write(ADDRESS_DRIVE_GAIN, 32'h0000_1234);
    check_register(ADDRESS_DRIVE_GAIN);
    ring_write(ADDRESS_COEFFICIENT + 1, 32'h1357_9BDF);
    check_register(ADDRESS_COEFFICIENT + 1);

    // send commands to unmapped addresses
    foreach (unmapped[index]) begin
      ring_write(unmapped[index], 32'h1234_5678 + index);
      ring_read(unmapped[index], value);
    end

    // pass packets for later nodes, executed packets and no-ops
    sent.delete();
    sent.push_back(make_packet(OPCODE_WRITE, 16'h0003, 32'h0000_0777, 5'd1, 1'b0));
    sent.push_back(make_packet(OPCODE_READ, 16'h0003, 32'h0, 5'd0, 1'b1));
    sent.push_back(make_packet(OPCODE_NOOP, 16'h0003, 32'h0000_0666, 5'd0, 1'b0));
    sent.push_back(make_packet(OPCODE_FETCH, 16'h0001, 32'h0, 5'd7, 1'b0));
    sent.push_back(make_packet(OPCODE_WRITE, 16'h0003, 32'h0000_0555, 5'd16, 1'b0));
    sent.push_back(make_packet(OPCODE_READ, 16'h0003, 32'h0, 5'd31, 1'b0));
    sent[2][7:0] = 8'h5A;
    ring_transfer(sent, returned);
    if (returned[0] !== {sent[0][63:61], 5'd0, sent[0][55:0]}) fail("packet for the next node not passed with hop - 1");
    if (returned[1] !== sent[1]) fail("executed packet changed");
    if (returned[2] !== sent[2]) fail("no-op packet changed");
    if (returned[3] !== {sent[3][63:61], 5'd6, sent[3][55:0]}) fail("fetch for a later node changed");
    if (returned[4] !== {sent[4][63:61], 5'd15, sent[4][55:0]}) fail("packet with hop 16 not passed with hop 15");
    if (returned[5] !== {sent[5][63:61], 5'd30, sent[5][55:0]}) fail("packet with hop 31 not passed with hop 30");
    check_register(ADDRESS_DRIVE_GAIN);

    // cut a packet short
    cut = make_packet(OPCODE_WRITE, ADDRESS_DRIVE_GAIN, 32'h0000_0BAD, 5'd0, 1'b0);
    for (int index = 0; index < 5; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = cut[63 - 8 * index -: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (3) @(negedge ring_clk);
    ring_fetch(status, result_address, result_data);
    if (status != STATUS_APPLIED || result_address != ADDRESS_DRIVE_GAIN) fail("cut packet changed the stored result");
    check_register(ADDRESS_DRIVE_GAIN);

    // Slow clk down while the data path is idle, so that a handshake
    // outlasts a packet and the next commands find the node busy.
    clk_half_ns = 100.0;
    repeat (4) @(negedge clk);
    sent.delete();
    sent.push_back(make_packet(OPCODE_WRITE, ADDRESS_DRIVE_GAIN, 32'h0000_0F0F, 5'd0, 1'b0));
    sent.push_back(make_packet(OPCODE_READ, ADDRESS_MU_SHIFT, 32'h0000_0001, 5'd0, 1'b0));
    sent.push_back(make_packet(OPCODE_WRITE, ADDRESS_MU_SHIFT, 32'h0000_0002, 5'd0, 1'b0));
    sent.push_back(make_packet(OPCODE_FETCH, 16'h0000, 32'h0, 5'd0, 1'b0));
    ring_transfer(sent, returned);
    if (returned[0][7:0] !== STATUS_PENDING) fail($sformatf("first command status %02x", returned[0][7:0]));
    if (returned[1][7:0] !== STATUS_BUSY) fail($sformatf("read while pending: status %02x, not busy", returned[1][7:0]));
    if (returned[2][7:0] !== STATUS_BUSY) fail($sformatf("write while pending: status %02x, not busy", returned[2][7:0]));
    if (returned[3][7:0] !== STATUS_PENDING) fail($sformatf("fetch while pending: status %02x", returned[3][7:0]));
    ring_complete(status, result_address, result_data);
    if (status != STATUS_APPLIED || result_address != ADDRESS_DRIVE_GAIN || result_data != 32'h0000_0F0F)
      fail($sformatf("busy commands replaced the stored result: %02x %04x %08x", status, result_address, result_data));
    models_set(ADDRESS_DRIVE_GAIN, 32'h0000_0F0F);
    check_register(ADDRESS_DRIVE_GAIN);
    check_register(ADDRESS_MU_SHIFT);
    clk_half_ns = period_ns / 2.0;
    repeat (4) @(negedge clk);

    // send commands while the clk domain is in reset
    hold_clk_reset();
    repeat (6) @(negedge ring_clk);
    ring_command(OPCODE_WRITE, ADDRESS_ALIGN_DELAY, 32'h0000_0011, status);
    if (status != STATUS_REFUSED) fail($sformatf("write during rst_n: status %02x", status));
    ring_command(OPCODE_READ, ADDRESS_ALIGN_DELAY, 32'h0000_0022, status);
    if (status != STATUS_REFUSED) fail($sformatf("read during rst_n: status %02x", status));
    ring_fetch(status, result_address, result_data);
    if (status != STATUS_APPLIED || result_address != ADDRESS_MU_SHIFT)
      fail($sformatf("refused command replaced the stored result: %02x %04x", status, result_address));
    release_clk_reset();
    wait_active();
    check_all_registers();

    // run traffic after the statuses
    input_amplitude = 2048;
    steady_traffic(1, 0, SOURCE_RANDOM);
    wait_edges(400);
    stop_traffic();
  endtask

  task automatic run_gaps();
    $display("gaps: bursts around the trainable run length, slot B moved by a sample at E+3");
    ring_write(ADDRESS_ALIGN_DELAY, 32'd1);
    ring_write(ADDRESS_MU_SHIFT, 32'd3);
    ring_write(ADDRESS_LMS_ENABLE, 32'd1);
    input_amplitude = 1800;
    burst_lengths = '{1, 2, 3, 8, 9, 10, 11, 12, 20, 40};
    gap_spacings = '{3, 3, 4, 5, 6, 9};
    input_mode = INPUT_BURSTS;
    next_sample_cycle = cycle + 2;
    burst_remaining = 0;
    reference_mode = REFERENCE_PERCENT;
    reference_percent = 60;
    reference_source = SOURCE_RANDOM;
    wait_edges(5000);
    input_mode = INPUT_RANDOM;
    input_percent = 70;
    wait_edges(2000);
    stop_traffic();
    check_all_registers();
  endtask

  task automatic run_reference_parity();
    $display("ref_parity: reference streams on both parities and at every sweep offset");
    ring_write(ADDRESS_ALIGN_DELAY, 32'd5);
    ring_write(ADDRESS_MU_SHIFT, 32'd4);
    ring_write(ADDRESS_LMS_ENABLE, 32'd1);
    input_amplitude = 1800;
    for (int parity = 0; parity < 2; parity++) begin
      steady_traffic(0, parity, SOURCE_RANDOM);
      wait_edges(900);
    end
    reference_mode = REFERENCE_SWEEP_OFFSET;
    for (int offset = 0; offset < SWEEP_LENGTH; offset++) begin
      $display("  references at sweep offset %0d from edge %0d", offset, cycle);
      reference_offset = offset;
      input_parity = offset % 2;
      wait_edges(20 * SWEEP_LENGTH);
    end
    reference_mode = REFERENCE_PERCENT;
    reference_percent = 100;
    wait_edges(600);
    stop_traffic();
    check_all_registers();
  endtask

  function automatic logic [15:0] nonzero_component();
    int magnitude;
    magnitude = random_range(1000, 12000);
    return 16'(($urandom_range(1) == 1) ? magnitude : -magnitude);
  endfunction

  // With the synchronizers bypassed and clk slowed, rst_n falls and rises
  // between two clk edges, so that only the asynchronous clear can empty the
  // registers and pipelines. The reset follows edge phase + 2 of a sweep.
  task automatic reset_between_edges(input int phase, input int parity);
    for (int k = 0; k < NUM_COEFFICIENTS; k++)
      ring_write(ADDRESS_COEFFICIENT + k, {nonzero_component(), nonzero_component()});
    ring_write(ADDRESS_MU_SHIFT, 32'd5);
    ring_write(ADDRESS_ALIGN_DELAY, 32'd3);
    ring_write(ADDRESS_DRIVE_GAIN, 32'h0000_1400);
    ring_write(ADDRESS_LMS_ENABLE, 32'd1);
    steady_traffic(parity, 0, SOURCE_RANDOM);
    reference_mode = REFERENCE_PERCENT;
    reference_percent = 100;
    wait_edges(80);
    while (modulo(cycle, SWEEP_LENGTH) != phase) @(negedge clk);
    test_mode = 1'b1;
    release_latency = 1;
    clk_half_ns = 150.0;
    repeat (2) @(posedge clk);
    #(20.0);
    rst_n = 1'b0;
    #(RESET_LENGTH_NS);
    rst_n = 1'b1;
    release_edge = edge_count;
    @(posedge clk);
    clk_half_ns = period_ns / 2.0;
    wait_active();
    wait_edges(60);
    stop_traffic();
    check_all_registers();
    test_mode = 1'b0;
    release_latency = 3;
  endtask

  task automatic run_reset();
    logic [7:0] status;
    logic [1:0] opcode;
    logic [15:0] result_address;
    logic [31:0] result_data;
    int applied;
    int refused;
    int refused_at_once;
    $display("reset: rst_n in mid-traffic and during each step of a ring command");
    ring_write(ADDRESS_MU_SHIFT, 32'd4);
    ring_write(ADDRESS_LMS_ENABLE, 32'd1);
    input_amplitude = 1800;

    // stream across a minimum-length rst_n
    for (int round = 0; round < 4; round++) begin
      steady_traffic(round % 2, (round / 2) % 2, SOURCE_RANDOM);
      reference_mode = REFERENCE_PERCENT;
      reference_percent = 50;
      wait_edges(300 + 13 * round);
      pulse_clk_reset();
      wait_active();
      wait_edges(150);
      stop_traffic();
      check_all_registers();
      ring_write(ADDRESS_MU_SHIFT, 32'd4);
      ring_write(ADDRESS_LMS_ENABLE, 32'd1);
    end

    // assert rst_n at each step of a write's handshake
    applied = 0;
    refused = 0;
    refused_at_once = 0;
    for (int offset = 0; offset < 32; offset++) begin
      fork
        ring_command(OPCODE_WRITE, ADDRESS_DRIVE_GAIN, 32'h0000_0321 + offset, status);
        begin
          #(240.0 + 12.0 * offset);
          pulse_clk_reset();
        end
      join
      if (status == STATUS_REFUSED) begin
        refused_at_once++;
      end else if (status == STATUS_PENDING) begin
        ring_complete(status, result_address, result_data);
        if (status == STATUS_APPLIED) applied++;
        else if (status == STATUS_REFUSED) refused++;
        else fail($sformatf("write across rst_n finished with %02x", status));
      end else begin
        fail($sformatf("write across rst_n returned %02x", status));
      end
      wait_active();
      check_register(ADDRESS_DRIVE_GAIN);
    end
    $display("  writes across rst_n: %0d refused at once, %0d refused, %0d applied", refused_at_once, refused, applied);
    if (applied == 0 || refused == 0) fail("offsets did not reach both outcomes of a write across rst_n");

    // An unmapped command keeps its refusal across rst_n at every step of its
    // handshake, also when the acknowledge is seen after the reset.
    refused = 0;
    for (int offset = 0; offset < 32; offset++) begin
      opcode = (offset % 2 == 0) ? OPCODE_WRITE : OPCODE_READ;
      fork
        ring_command(opcode, (offset % 2 == 0) ? 'h0004 : 'h00FF, 32'h5A00_0000 + offset, status);
        begin
          #(240.0 + 12.0 * offset);
          pulse_clk_reset();
        end
      join
      if (status == STATUS_PENDING) begin
        ring_complete(status, result_address, result_data);
        if (status != STATUS_REFUSED) fail($sformatf("unmapped command across rst_n finished with %02x", status));
        else if (result_data !== 32'h5A00_0000 + offset) fail("unmapped command across rst_n returned other data");
        refused++;
      end else if (status != STATUS_REFUSED) begin
        fail($sformatf("unmapped command across rst_n returned %02x", status));
      end
      wait_active();
    end
    $display("  unmapped commands across rst_n: %0d refused after pending", refused);
    if (refused == 0) fail("no unmapped command was pending when rst_n fell");

    // send a command as rst_n releases
    for (int offset = 0; offset < 8; offset++) begin
      hold_clk_reset();
      repeat (5) @(negedge ring_clk);
      fork
        release_clk_reset();
        begin
          #(10.0 * offset);
          ring_command(OPCODE_WRITE, ADDRESS_ALIGN_DELAY, 32'd9 + offset, status);
        end
      join
      if (status == STATUS_PENDING) begin
        ring_complete(status, result_address, result_data);
        if (status != STATUS_APPLIED) fail($sformatf("write after release finished with %02x", status));
        wait (model_active);
        models_set(ADDRESS_ALIGN_DELAY, 32'd9 + offset);
      end else if (status != STATUS_REFUSED) begin
        fail($sformatf("write at release returned %02x", status));
      end
      wait_active();
      check_register(ADDRESS_ALIGN_DELAY);
    end

    // rst_n with no clk edge, at every phase of a sample pair and of a sweep
    for (int parity = 0; parity < 2; parity++)
      for (int phase = 0; phase < SWEEP_LENGTH; phase++) reset_between_edges(phase, parity);

    input_amplitude = 2048;
    steady_traffic(0, 1, SOURCE_RANDOM);
    wait_edges(200);
    stop_traffic();
  endtask

  task automatic run_ring_reset();
    logic [7:0] status;
    logic [15:0] result_address;
    logic [31:0] result_data;
    logic [31:0] value;
    logic [31:0] before_value;
    int landed;
    packet_t packet;
    $display("ring_reset: ring_rst_n alone, with rst_n, during a handshake and inside a packet");
    ring_write(ADDRESS_MU_SHIFT, 32'd4);
    ring_write(ADDRESS_LMS_ENABLE, 32'd1);
    input_amplitude = 1800;
    steady_traffic(0, 0, SOURCE_RANDOM);
    reference_mode = REFERENCE_PERCENT;
    reference_percent = 50;
    wait_edges(200);

    // reset the ring alone in mid-traffic
    pulse_ring_reset();
    repeat (4) @(negedge ring_clk);
    ring_fetch(status, result_address, result_data);
    if (status != STATUS_NONE) fail($sformatf("fetch after ring reset: status %02x", status));
    wait_edges(200);
    stop_traffic();
    check_all_registers();

    // reset the ring during a write's handshake, which may land or not
    landed = 0;
    for (int offset = 0; offset < 16; offset++) begin
      before_value = candidates[0].model.get_register(ADDRESS_COEFFICIENT + 2);
      value = 32'h0101_0000 + offset;
      ring_command(OPCODE_WRITE, ADDRESS_COEFFICIENT + 2, value, status);
      #(10.0 * offset);
      ring_rst_n = 1'b0;
      #(RESET_LENGTH_NS);
      ring_rst_n = 1'b1;
      repeat (4) @(negedge ring_clk);
      ring_fetch(status, result_address, result_data);
      if (status != STATUS_NONE) fail($sformatf("fetch after ring reset: status %02x", status));
      ring_read(ADDRESS_COEFFICIENT + 2, result_data);
      if (result_data === value) begin
        landed++;
        models_set(ADDRESS_COEFFICIENT + 2, value);
      end else if (result_data !== before_value) begin
        fail($sformatf("coefficient after ring reset %08x, neither %08x nor %08x", result_data, before_value, value));
      end
    end
    $display("  writes across ring_rst_n: %0d of 16 landed", landed);

    // assert both resets together in mid-traffic
    steady_traffic(1, 1, SOURCE_RANDOM);
    wait_edges(300);
    fork
      pulse_ring_reset();
      begin
        #(RESET_LENGTH_NS / 2.0);
        pulse_clk_reset();
      end
    join
    wait_active();
    ring_fetch(status, result_address, result_data);
    if (status != STATUS_NONE) fail($sformatf("fetch after both resets: status %02x", status));
    wait_edges(300);
    stop_traffic();
    check_all_registers();

    // hold valid high through a ring reset, which leaves the node unframed
    packet = make_packet(OPCODE_WRITE, ADDRESS_MU_SHIFT, 32'h0000_000C, 5'd0, 1'b0);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 8'h40;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH_NS);
    ring_rst_n = 1'b1;
    for (int index = 0; index < 12; index++) begin
      @(negedge ring_clk);
      ring_in_data = packet[63 - 8 * (index % 8) -: 8];
      if (ring_out_valid !== 1'b0) fail("unframed node forwards bytes");
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (3) @(negedge ring_clk);
    ring_fetch(status, result_address, result_data);
    if (status != STATUS_NONE) fail($sformatf("unframed node executed a command: status %02x", status));
    check_register(ADDRESS_MU_SHIFT);

    // start a packet while the ring is in reset, which the node must not forward
    packet = make_packet(OPCODE_WRITE, ADDRESS_MU_SHIFT, 32'h0000_000E, 5'd0, 1'b0);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    for (int index = 0; index < 12; index++) begin
      @(negedge ring_clk);
      if (ring_out_valid !== 1'b0 || ring_out_data !== '0) fail("ring output not cleared while ring_rst_n is low");
      ring_in_valid = index >= 2 && index < 10;
      ring_in_data = ring_in_valid ? packet[63 - 8 * (index - 2) -: 8] : '0;
    end
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_fetch(status, result_address, result_data);
    if (status != STATUS_NONE) fail($sformatf("packet sent in ring reset executed: status %02x", status));
    check_register(ADDRESS_MU_SHIFT);

    // reset the ring inside a packet
    packet = make_packet(OPCODE_WRITE, ADDRESS_MU_SHIFT, 32'h0000_000D, 5'd0, 1'b0);
    for (int index = 0; index < 4; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = packet[63 - 8 * index -: 8];
    end
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    #(RESET_LENGTH_NS);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_fetch(status, result_address, result_data);
    if (status != STATUS_NONE) fail($sformatf("cut packet executed: status %02x", status));
    check_all_registers();

    // Bypass the reset synchronizers: the first active edge is then the
    // first edge after the release.
    test_mode = 1'b1;
    release_latency = 1;
    steady_traffic(0, 0, SOURCE_RANDOM);
    reference_mode = REFERENCE_OFF;
    wait_edges(50);
    fork
      pulse_ring_reset();
      pulse_clk_reset();
    join
    wait_active();
    ring_write(ADDRESS_LMS_ENABLE, 32'd1);
    reference_mode = REFERENCE_PERCENT;
    reference_percent = 50;
    wait_edges(300);
    stop_traffic();
    check_all_registers();
    test_mode = 1'b0;
    release_latency = 3;
    pulse_clk_reset();
    wait_active();
    check_all_registers();
  endtask

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.518;
    void'($urandom(seed));
    errors = 0;
    checked_edges = 0;
    checked_outputs = 0;
    edge_count = 0;
    last_posedge_time = 0;
    release_edge = 64'h3FFF_FFFF_FFFF_FFFF;
    release_latency = 3;
    model_active = 1'b0;
    cycle = -1;
    first_edge = 0;
    input_mode = INPUT_IDLE;
    input_parity = 0;
    input_amplitude = 2048;
    input_percent = 50;
    next_sample_cycle = 0;
    last_sample_edge = -10;
    burst_remaining = 0;
    reference_mode = REFERENCE_OFF;
    reference_parity = 0;
    reference_percent = 0;
    reference_offset = 0;
    reference_source = SOURCE_RANDOM;
    limit_index = 0;
    sample_count = 0;
    configured_align_delay = 0;
    write_window_armed = 1'b0;
    write_window_wait_byte = 1'b0;
    read_window_armed = 1'b0;
    read_window_wait_byte = 1'b0;
    write_window_done = 1'b0;
    read_window_done = 1'b0;
    for (int phase = 0; phase < SWEEP_LENGTH; phase++) begin
      landing_phase_count[phase] = 0;
      target_phase_count[phase] = 0;
    end
    in_data = '0;
    in_valid = 1'b0;
    ref_data = '0;
    ref_valid = 1'b0;
    applied_in_data = '0;
    applied_in_valid = 1'b0;
    applied_ref_data = '0;
    applied_ref_valid = 1'b0;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    set_amplifier();
    start_model();
    $display("amp_model_tb: test %s, seed %0d, clk period %0.3f ns, memory depth %0d", test_name, seed, period_ns,
             MEMORY_DEPTH);
    bench_started = 1'b1;
    clk_half_ns = period_ns / 2.0;
    start_up();
    case (test_name)
      "workload": run_workload();
      "basic": run_basic();
      "lms": run_lms();
      "align": run_align();
      "align_reset": run_align_reset();
      "collision": run_collision();
      "status": run_status();
      "gaps": run_gaps();
      "ref_parity": run_reference_parity();
      "reset": run_reset();
      "ring_reset": run_ring_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_edges(40);
    $display("checked %0d edges and %0d output samples, %0d errors", checked_edges, checked_outputs, errors);
    if (checked_outputs < 100) fail("too few output samples checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(3_000_000.0);
    $display("ERROR watchdog: test %s did not finish", test_name);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
