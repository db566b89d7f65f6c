// Mimetite reference model

package mimetite_model_pkg;

  import mimetite_pkg::*;

  // partition register map
  localparam int ADDRESS_LMS_ENABLE = 'h0000;
  localparam int ADDRESS_MU_SHIFT = 'h0001;
  localparam int ADDRESS_ALIGN_DELAY = 'h0002;
  localparam int ADDRESS_DRIVE_GAIN = 'h0003;
  localparam int ADDRESS_COEFFICIENT = 'h0100;

  // top register map
  localparam int ADDRESS_CARRIER_DELAY = 'h0000;
  localparam int ADDRESS_STEP_LENGTH = 'h0010;
  localparam int ADDRESS_FADE_ENABLE = 'h0014;
  localparam int ADDRESS_COMBINER_SHIFT = 'h0018;
  localparam int ADDRESS_FADING_TABLE = 'h1000;

  // partition timing
  localparam int LMS_LAG = 7;
  localparam int SWEEP_LENGTH = 3 * MEMORY_DEPTH;
  localparam int SWEEP_FIRST_WRITE = 5;
  localparam int RUN_COUNT_MAX = 511;

  // top sizes
  localparam int NUM_LANES = 6;
  localparam int NUM_CARRIERS = 12;
  localparam int NUM_TABLES = 3;
  localparam int NUM_PORTS = 4;
  localparam int DELAY_WORDS = 128;
  localparam logic [15:0] UNITY_GAIN = 16'h8000;

  typedef struct packed {
    int i;
    int q;
  } complex_t;

  typedef complex_t [2:0] basis_t;
  typedef basis_t [MEMORY_DEPTH-1:0] tap_line_t;

  // reference set kept for one sweep
  typedef struct packed {
    logic valid;
    logic trainable;
    longint cycle;
    complex_t reference_sample;
    complex_t estimate;
    tap_line_t taps;
  } capture_t;

  typedef struct packed {
    logic valid;
    logic slot_b;
    basis_t basis;
  } stage_t;

  typedef struct packed {
    logic valid;
    complex_t value;
    tap_line_t taps;
  } result_t;

  typedef struct packed {
    logic valid;
    logic [23:0] data;
    logic [7:0] word;
    int fill;
  } alignment_entry_t;

  typedef struct packed {
    logic [23:0] data;
    longint ready;
  } waiting_t;

  typedef struct packed {
    int address;
    logic [31:0] data;
  } register_write_t;

  // arithmetic
  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    if (shift == 0) return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic complex_t unpack_sample(logic [23:0] sample);
    complex_t result;
    result.i = int'(signed'(sample[23:12]));
    result.q = int'(signed'(sample[11:0]));
    return result;
  endfunction

  function automatic logic [23:0] pack_sample(complex_t value);
    logic [11:0] component_i;
    logic [11:0] component_q;
    component_i = value.i[11:0];
    component_q = value.q[11:0];
    return {component_i, component_q};
  endfunction

  function automatic complex_t unpack_coefficient(logic [31:0] data);
    complex_t result;
    result.i = int'(signed'(data[31:16]));
    result.q = int'(signed'(data[15:0]));
    return result;
  endfunction

  function automatic logic [31:0] pack_coefficient(complex_t value);
    logic [15:0] component_i;
    logic [15:0] component_q;
    component_i = value.i[15:0];
    component_q = value.q[15:0];
    return {component_i, component_q};
  endfunction

  // partition arithmetic
  function automatic complex_t drive_scale(complex_t x, logic [15:0] gain);
    complex_t result;
    result.i = int'(saturate(round_shift(longint'(x.i) * longint'(gain), 12), 12));
    result.q = int'(saturate(round_shift(longint'(x.q) * longint'(gain), 12), 12));
    return result;
  endfunction

  function automatic basis_t make_basis(complex_t xd);
    basis_t result;
    longint magnitude2;
    longint magnitude4;
    magnitude2 = round_shift(longint'(xd.i) * xd.i + longint'(xd.q) * xd.q, 11);
    magnitude4 = round_shift(magnitude2 * magnitude2, 11);
    result[0] = xd;
    result[1].i = int'(saturate(round_shift(longint'(xd.i) * magnitude2, 11), 12));
    result[1].q = int'(saturate(round_shift(longint'(xd.q) * magnitude2, 11), 12));
    result[2].i = int'(saturate(round_shift(longint'(xd.i) * magnitude4, 11), 12));
    result[2].q = int'(saturate(round_shift(longint'(xd.q) * magnitude4, 11), 12));
    return result;
  endfunction

  function automatic complex_t estimate(complex_t coefficient [NUM_COEFFICIENTS], tap_line_t taps);
    complex_t result;
    longint sum_i;
    longint sum_q;
    complex_t a;
    complex_t p;
    sum_i = 0;
    sum_q = 0;
    for (int order = 0; order < 3; order++) begin
      for (int tap = 0; tap < MEMORY_DEPTH; tap++) begin
        a = coefficient[order * MEMORY_DEPTH + tap];
        p = taps[tap][order];
        sum_i += longint'(a.i) * p.i - longint'(a.q) * p.q;
        sum_q += longint'(a.i) * p.q + longint'(a.q) * p.i;
      end
    end
    result.i = int'(saturate(round_shift(sum_i, 13), 12));
    result.q = int'(saturate(round_shift(sum_q, 13), 12));
    return result;
  endfunction

  function automatic complex_t lms_delta(complex_t error, complex_t basis, int mu);
    complex_t result;
    longint product_i;
    longint product_q;
    product_i = longint'(error.i) * basis.i + longint'(error.q) * basis.q;
    product_q = longint'(error.q) * basis.i - longint'(error.i) * basis.q;
    result.i = int'(round_shift(product_i, 9 + mu));
    result.q = int'(round_shift(product_q, 9 + mu));
    return result;
  endfunction

  function automatic complex_t lms_update(complex_t coefficient, complex_t delta);
    complex_t result;
    result.i = int'(saturate(longint'(coefficient.i) + delta.i, 16));
    result.q = int'(saturate(longint'(coefficient.q) + delta.q, 16));
    return result;
  endfunction

  // top arithmetic
  function automatic complex_t fade(complex_t x, logic [15:0] gain);
    complex_t result;
    result.i = int'(round_shift(longint'(x.i) * longint'(gain), 15));
    result.q = int'(round_shift(longint'(x.q) * longint'(gain), 15));
    return result;
  endfunction

  function automatic complex_t combine(complex_t a, complex_t b, complex_t c, int shift);
    complex_t result;
    result.i = int'(saturate(round_shift(longint'(a.i) + b.i + c.i, shift), 12));
    result.q = int'(saturate(round_shift(longint'(a.q) + b.q + c.q, shift), 12));
    return result;
  endfunction

  function automatic bit out_of_range(longint value, int width);
    return saturate(value, width) != value;
  endfunction

  // whether sat12 changes the scaled sum of either component
  function automatic bit combine_clamps(complex_t a, complex_t b, complex_t c, int shift);
    return out_of_range(round_shift(longint'(a.i) + b.i + c.i, shift), 12)
        || out_of_range(round_shift(longint'(a.q) + b.q + c.q, shift), 12);
  endfunction

  // larger magnitude of the two component sums, before the shift
  function automatic int sum_magnitude(complex_t a, complex_t b, complex_t c);
    int sum_i = a.i + b.i + c.i;
    int sum_q = a.q + b.q + c.q;
    sum_i = (sum_i < 0) ? -sum_i : sum_i;
    sum_q = (sum_q < 0) ? -sum_q : sum_q;
    return (sum_i > sum_q) ? sum_i : sum_q;
  endfunction

  // One partition at its own pins. A set_register() call between the
  // tick() of edge w-1 and the tick() of edge w is a write landing at edge w.
  class amp_model_ref;

    // configuration
    logic lms_enable;
    logic [3:0] mu_shift;
    logic [7:0] align_delay;
    logic [15:0] drive_gain;
    complex_t coefficient [NUM_COEFFICIENTS];
    register_write_t pending_writes [$];
    logic [NUM_COEFFICIENTS-1:0] ring_written;

    // input and run count
    longint cycle;
    logic valid_history [2];
    logic input_valid;
    logic [23:0] input_data;
    int run_count;

    // alignment memory
    logic [23:0] alignment_memory [256];
    logic [7:0] write_pointer;
    int fill;
    alignment_entry_t alignment_history [2];
    logic read_zero;
    logic [23:0] read_data;
    logic read_valid;
    waiting_t slot_b_waiting [$];

    // shared pipeline
    stage_t stages [6];
    tap_line_t forward_taps;
    tap_line_t aligned_taps;
    result_t results_a [8];
    result_t results_b [6];

    // outputs and estimate
    logic [23:0] out_data;
    logic out_valid;
    complex_t y_hat;
    tap_line_t y_hat_taps;

    // references and sweeps
    capture_t capture_current;
    capture_t capture_previous;
    capture_t sweep_set [2];

    function new();
      for (int word = 0; word < 256; word++) alignment_memory[word] = '0;
      reset();
    endfunction

    function amp_model_ref copy();
      amp_model_ref duplicate;
      duplicate = new this;
      return duplicate;
    endfunction

    function void reset();
      lms_enable = 1'b0;
      mu_shift = 4'd8;
      align_delay = 8'd0;
      drive_gain = 16'h1000;
      for (int k = 0; k < NUM_COEFFICIENTS; k++) coefficient[k] = '0;
      coefficient[0].i = 'h2000;
      pending_writes.delete();
      ring_written = '0;
      cycle = 0;
      valid_history[0] = 1'b0;
      valid_history[1] = 1'b0;
      input_valid = 1'b0;
      input_data = '0;
      run_count = 0;
      write_pointer = '0;
      fill = 0;
      alignment_history[0] = '0;
      alignment_history[1] = '0;
      read_zero = 1'b1;
      read_data = '0;
      read_valid = 1'b0;
      slot_b_waiting.delete();
      for (int index = 0; index < 6; index++) stages[index] = '0;
      for (int index = 0; index < 8; index++) results_a[index] = '0;
      for (int index = 0; index < 6; index++) results_b[index] = '0;
      forward_taps = '0;
      aligned_taps = '0;
      out_data = '0;
      out_valid = 1'b0;
      y_hat = '0;
      y_hat_taps = '0;
      capture_current = '0;
      capture_previous = '0;
      sweep_set[0] = '0;
      sweep_set[1] = '0;
    endfunction

    function bit is_mapped(int address);
      if (address >= ADDRESS_LMS_ENABLE && address <= ADDRESS_DRIVE_GAIN) return 1'b1;
      return address >= ADDRESS_COEFFICIENT && address < ADDRESS_COEFFICIENT + NUM_COEFFICIENTS;
    endfunction

    // Coefficient writes take effect at once so that the array of the
    // landing edge uses them, and the sweep write of that edge is dropped.
    function void set_register(int address, logic [31:0] data);
      int k;
      if (address >= ADDRESS_COEFFICIENT && address < ADDRESS_COEFFICIENT + NUM_COEFFICIENTS) begin
        k = address - ADDRESS_COEFFICIENT;
        coefficient[k] = unpack_coefficient(data);
        ring_written[k] = 1'b1;
      end else if (is_mapped(address)) begin
        pending_writes.push_back('{address, data});
      end
    endfunction

    function void apply_write(int address, logic [31:0] data);
      case (address)
        ADDRESS_LMS_ENABLE: lms_enable = data[0];
        ADDRESS_MU_SHIFT: mu_shift = data[3:0];
        ADDRESS_ALIGN_DELAY: align_delay = data[7:0];
        ADDRESS_DRIVE_GAIN: drive_gain = data[15:0];
        default: ;
      endcase
    endfunction

    function logic [31:0] get_register(int address);
      logic [31:0] value;
      value = '0;
      case (address)
        ADDRESS_LMS_ENABLE: value = {31'd0, lms_enable};
        ADDRESS_MU_SHIFT: value = {28'd0, mu_shift};
        ADDRESS_ALIGN_DELAY: value = {24'd0, align_delay};
        ADDRESS_DRIVE_GAIN: value = {16'd0, drive_gain};
        default: begin
          if (address >= ADDRESS_COEFFICIENT && address < ADDRESS_COEFFICIENT + NUM_COEFFICIENTS)
            value = pack_coefficient(coefficient[address - ADDRESS_COEFFICIENT]);
        end
      endcase
      foreach (pending_writes[index]) begin
        if (pending_writes[index].address == address) begin
          case (address)
            ADDRESS_LMS_ENABLE: value = {31'd0, pending_writes[index].data[0]};
            ADDRESS_MU_SHIFT: value = {28'd0, pending_writes[index].data[3:0]};
            ADDRESS_ALIGN_DELAY: value = {24'd0, pending_writes[index].data[7:0]};
            ADDRESS_DRIVE_GAIN: value = {16'd0, pending_writes[index].data[15:0]};
            default: ;
          endcase
        end
      end
      return value;
    endfunction

    function bit trainable_threshold_met();
      return run_count >= int'(align_delay) + LMS_LAG + MEMORY_DEPTH;
    endfunction

    function void tick(input logic [23:0] in_data, input logic in_valid,
                       input logic [23:0] ref_data, input logic ref_valid,
                       output logic [23:0] out_data_value, output logic out_valid_value);
      int u;
      int k;
      int order;
      int tap;
      capture_t set;
      complex_t error;
      complex_t delta;
      stage_t entry;
      result_t result;
      logic gap;
      capture_t captured;
      logic [7:0] read_word;

      // update one coefficient of the running sweep
      u = int'(cycle) - SWEEP_FIRST_WRITE;
      if (u >= 0) begin
        k = u % SWEEP_LENGTH;
        set = sweep_set[(u / SWEEP_LENGTH) % 2];
        if (lms_enable && set.valid && set.trainable && !ring_written[k]) begin
          order = k / MEMORY_DEPTH;
          tap = k % MEMORY_DEPTH;
          error.i = set.reference_sample.i - set.estimate.i;
          error.q = set.reference_sample.q - set.estimate.q;
          delta = lms_delta(error, set.taps[tap][order], int'(mu_shift));
          coefficient[k] = lms_update(coefficient[k], delta);
        end
      end
      ring_written = '0;

      // choose the slot entering drive scaling
      entry = '0;
      if (input_valid) begin
        entry.valid = 1'b1;
        entry.slot_b = 1'b0;
        entry.basis = make_basis(drive_scale(unpack_sample(input_data), drive_gain));
      end else if (slot_b_waiting.size() > 0 && slot_b_waiting[0].ready <= cycle) begin
        entry.valid = 1'b1;
        entry.slot_b = 1'b1;
        entry.basis = make_basis(drive_scale(unpack_sample(slot_b_waiting[0].data), drive_gain));
        void'(slot_b_waiting.pop_front());
      end
      for (int index = 5; index > 0; index--) stages[index] = stages[index - 1];
      stages[0] = entry;

      // shift the slot's taps and run the array
      for (int index = 7; index > 0; index--) results_a[index] = results_a[index - 1];
      for (int index = 5; index > 0; index--) results_b[index] = results_b[index - 1];
      results_a[0] = '0;
      results_b[0] = '0;
      if (stages[5].valid) begin
        result.valid = 1'b1;
        if (stages[5].slot_b) begin
          for (int index = MEMORY_DEPTH - 1; index > 0; index--) aligned_taps[index] = aligned_taps[index - 1];
          aligned_taps[0] = stages[5].basis;
          result.value = estimate(coefficient, aligned_taps);
          result.taps = aligned_taps;
          results_b[0] = result;
        end else begin
          for (int index = MEMORY_DEPTH - 1; index > 0; index--) forward_taps[index] = forward_taps[index - 1];
          forward_taps[0] = stages[5].basis;
          result.value = estimate(coefficient, forward_taps);
          result.taps = forward_taps;
          results_a[0] = result;
        end
      end

      // load the output and estimate registers
      out_valid = results_a[7].valid;
      if (results_a[7].valid) out_data = pack_sample(results_a[7].value);
      if (results_b[5].valid) begin
        y_hat = results_b[5].value;
        y_hat_taps = results_b[5].taps;
      end

      // capture the aligned sample read one edge earlier
      if (read_valid) slot_b_waiting.push_back('{read_zero ? 24'd0 : read_data, cycle + 1});
      read_valid = 1'b0;

      // read the alignment memory for the sample written one edge earlier
      if (alignment_history[1].valid) begin
        read_word = alignment_history[1].word - align_delay;
        read_valid = 1'b1;
        read_data = alignment_memory[read_word];
        read_zero = int'(align_delay) >= alignment_history[1].fill;
      end

      // write the sample taken one edge earlier
      if (alignment_history[0].valid) begin
        alignment_memory[write_pointer] = alignment_history[0].data;
        alignment_history[0].word = write_pointer;
        write_pointer = write_pointer + 8'd1;
        if (fill < 256) fill++;
        alignment_history[0].fill = fill;
      end
      alignment_history[1] = alignment_history[0];
      alignment_history[0] = '0;
      alignment_history[0].valid = in_valid;
      alignment_history[0].data = in_data;

      // sample the input boundary register
      input_valid = in_valid;
      if (in_valid) input_data = in_data;

      // count the run of steady samples
      gap = !valid_history[0] && !valid_history[1];
      if (gap) run_count = 0;
      if (in_valid && run_count < RUN_COUNT_MAX) run_count++;
      valid_history[1] = valid_history[0];
      valid_history[0] = in_valid;

      // capture the reference set
      captured = '0;
      if (ref_valid) begin
        captured.valid = 1'b1;
        captured.trainable = trainable_threshold_met();
        captured.cycle = cycle;
        captured.reference_sample = unpack_sample(ref_data);
        captured.estimate = y_hat;
        captured.taps = y_hat_taps;
      end
      capture_previous = capture_current;
      capture_current = captured;

      // pick the reference of a starting sweep
      if (cycle % SWEEP_LENGTH == 0) begin
        if (capture_current.valid) sweep_set[(cycle / SWEEP_LENGTH) % 2] = capture_current;
        else if (capture_previous.valid) sweep_set[(cycle / SWEEP_LENGTH) % 2] = capture_previous;
        else sweep_set[(cycle / SWEEP_LENGTH) % 2] = '0;
      end

      // land configuration writes
      while (pending_writes.size() > 0) begin
        apply_write(pending_writes[0].address, pending_writes[0].data);
        void'(pending_writes.pop_front());
      end

      cycle++;
      out_data_value = out_data;
      out_valid_value = out_valid;
    endfunction

  endclass

  // The whole top at its pins
  class mimetite_ref;

    amp_model_ref amp [4];

    // configuration
    logic [6:0] carrier_delay [NUM_CARRIERS];
    logic [15:0] step_length [NUM_TABLES];
    logic [2:0] fade_enable;
    logic [1:0] combiner_shift [NUM_PORTS];
    logic clip_flag [NUM_PORTS];
    logic [63:0] table_memory [NUM_TABLES][256];
    logic [3:0] table_valid [NUM_TABLES][256];
    register_write_t pending_writes [$];
    int invalid_gain_reads;

    // ingest
    logic pin_valid;
    logic pin_phase;
    logic [143:0] pin_data;

    // delay lines
    logic [23:0] delay_memory [NUM_CARRIERS][DELAY_WORDS];
    logic [6:0] write_pointer [NUM_CARRIERS];
    int fill [NUM_CARRIERS];
    logic [6:0] active_delay [NUM_CARRIERS];
    logic written_valid;
    logic written_phase;
    logic [6:0] written_word [NUM_LANES];
    int written_fill [NUM_LANES];
    logic read_valid;
    logic read_phase;
    logic [23:0] read_sample [NUM_LANES];
    logic captured_valid;
    logic captured_phase;
    logic [23:0] captured_sample [NUM_LANES];

    // fading
    logic fading_started [NUM_TABLES];
    int step_count [NUM_TABLES];
    logic [7:0] step [NUM_TABLES];
    logic [63:0] gain [NUM_TABLES];
    logic table_read_latched [NUM_TABLES];
    logic [63:0] table_read_data [NUM_TABLES];
    logic table_captured [NUM_TABLES];
    logic [63:0] table_capture_data [NUM_TABLES];
    logic multiply_valid;
    logic multiply_phase;
    complex_t multiply_sample [NUM_LANES];
    logic faded_valid;
    logic faded_phase;
    complex_t faded_sample [NUM_LANES];

    // combiners and transport
    logic clamp_held [NUM_PORTS];
    longint clamp_count [NUM_PORTS];
    int sum_peak [NUM_PORTS];
    logic [23:0] transport_data [3][NUM_PORTS];
    logic transport_valid [3][NUM_PORTS];
    logic [23:0] partition_out_data [NUM_PORTS];
    logic partition_out_valid [NUM_PORTS];
    logic [23:0] hub_out_data [NUM_PORTS];
    logic hub_out_valid [NUM_PORTS];
    logic [95:0] port_out_data;
    logic [3:0] port_out_valid;

    // reference streams
    logic [95:0] ref_pin_data;
    logic [3:0] ref_pin_valid;
    logic [95:0] ref_hub_data;
    logic [3:0] ref_hub_valid;

    function new();
      for (int port = 0; port < NUM_PORTS; port++) amp[port] = new();
      for (int t = 0; t < NUM_TABLES; t++) begin
        for (int s = 0; s < 256; s++) begin
          table_memory[t][s] = '0;
          table_valid[t][s] = '0;
        end
      end
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        for (int word = 0; word < DELAY_WORDS; word++) delay_memory[c][word] = '0;
      end
      invalid_gain_reads = 0;
      reset();
    endfunction

    function mimetite_ref copy();
      mimetite_ref duplicate;
      duplicate = new this;
      for (int port = 0; port < NUM_PORTS; port++) duplicate.amp[port] = amp[port].copy();
      return duplicate;
    endfunction

    // Table contents survive rst_n but are marked invalid until rewritten.
    function void reset();
      for (int port = 0; port < NUM_PORTS; port++) amp[port].reset();
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        carrier_delay[c] = '0;
        write_pointer[c] = '0;
        fill[c] = 0;
        active_delay[c] = '0;
      end
      for (int t = 0; t < NUM_TABLES; t++) begin
        step_length[t] = '0;
        for (int s = 0; s < 256; s++) table_valid[t][s] = '0;
        fading_started[t] = 1'b0;
        step_count[t] = 0;
        step[t] = '0;
        gain[t] = {4{UNITY_GAIN}};
        table_read_latched[t] = 1'b0;
        table_read_data[t] = '0;
        table_captured[t] = 1'b0;
        table_capture_data[t] = '0;
      end
      fade_enable = '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        combiner_shift[port] = 2'd2;
        clip_flag[port] = 1'b0;
        clamp_held[port] = 1'b0;
        clamp_count[port] = 0;
        sum_peak[port] = 0;
        for (int stage = 0; stage < 3; stage++) begin
          transport_data[stage][port] = '0;
          transport_valid[stage][port] = 1'b0;
        end
        partition_out_data[port] = '0;
        partition_out_valid[port] = 1'b0;
        hub_out_data[port] = '0;
        hub_out_valid[port] = 1'b0;
      end
      pending_writes.delete();
      pin_valid = 1'b0;
      pin_phase = 1'b0;
      pin_data = '0;
      written_valid = 1'b0;
      written_phase = 1'b0;
      read_valid = 1'b0;
      read_phase = 1'b0;
      captured_valid = 1'b0;
      captured_phase = 1'b0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        written_word[lane] = '0;
        written_fill[lane] = 0;
        read_sample[lane] = '0;
        captured_sample[lane] = '0;
        multiply_sample[lane] = '0;
        faded_sample[lane] = '0;
      end
      multiply_valid = 1'b0;
      multiply_phase = 1'b0;
      faded_valid = 1'b0;
      faded_phase = 1'b0;
      port_out_data = '0;
      port_out_valid = '0;
      ref_pin_data = '0;
      ref_pin_valid = '0;
      ref_hub_data = '0;
      ref_hub_valid = '0;
    endfunction

    function bit is_mapped(int address);
      if (address >= ADDRESS_CARRIER_DELAY && address < ADDRESS_CARRIER_DELAY + NUM_CARRIERS) return 1'b1;
      if (address >= ADDRESS_STEP_LENGTH && address < ADDRESS_STEP_LENGTH + NUM_TABLES) return 1'b1;
      if (address == ADDRESS_FADE_ENABLE) return 1'b1;
      if (address >= ADDRESS_COMBINER_SHIFT && address < ADDRESS_COMBINER_SHIFT + NUM_PORTS) return 1'b1;
      return address >= ADDRESS_FADING_TABLE && address < ADDRESS_FADING_TABLE + (NUM_TABLES << 10);
    endfunction

    function void set_register(int node, int address, logic [31:0] data);
      if (node >= 1 && node <= NUM_PORTS) amp[node - 1].set_register(address, data);
      else if (node == 0 && is_mapped(address)) pending_writes.push_back('{address, data});
    endfunction

    function void apply_write(int address, logic [31:0] data);
      int t;
      int s;
      int g;
      if (address >= ADDRESS_FADING_TABLE) begin
        t = (address >> 10) & 3;
        s = (address >> 2) & 255;
        g = address & 3;
        table_memory[t][s][16*g +: 16] = data[15:0];
        table_valid[t][s][g] = 1'b1;
      end else if (address >= ADDRESS_COMBINER_SHIFT) begin
        combiner_shift[address - ADDRESS_COMBINER_SHIFT] = data[1:0];
        if (data[2]) clip_flag[address - ADDRESS_COMBINER_SHIFT] = 1'b0;
      end else if (address == ADDRESS_FADE_ENABLE) begin
        fade_enable = data[2:0];
      end else if (address >= ADDRESS_STEP_LENGTH) begin
        step_length[address - ADDRESS_STEP_LENGTH] = data[15:0];
      end else begin
        carrier_delay[address - ADDRESS_CARRIER_DELAY] = data[6:0];
      end
    endfunction

    function logic [31:0] read_top(int address);
      int t;
      int s;
      int g;
      if (!is_mapped(address)) return '0;
      if (address >= ADDRESS_FADING_TABLE) begin
        t = (address >> 10) & 3;
        s = (address >> 2) & 255;
        g = address & 3;
        return {16'd0, table_memory[t][s][16*g +: 16]};
      end
      if (address >= ADDRESS_COMBINER_SHIFT)
        return {29'd0, clip_flag[address - ADDRESS_COMBINER_SHIFT], combiner_shift[address - ADDRESS_COMBINER_SHIFT]};
      if (address == ADDRESS_FADE_ENABLE) return {29'd0, fade_enable};
      if (address >= ADDRESS_STEP_LENGTH) return {16'd0, step_length[address - ADDRESS_STEP_LENGTH]};
      return {25'd0, carrier_delay[address - ADDRESS_CARRIER_DELAY]};
    endfunction

    // Pending writes are applied on a copy so that a read sees them at once.
    function logic [31:0] get_register(int node, int address);
      mimetite_ref preview;
      if (node >= 1 && node <= NUM_PORTS) return amp[node - 1].get_register(address);
      if (node != 0) return '0;
      if (pending_writes.size() == 0) return read_top(address);
      preview = new this;
      while (preview.pending_writes.size() > 0) begin
        preview.apply_write(preview.pending_writes[0].address, preview.pending_writes[0].data);
        void'(preview.pending_writes.pop_front());
      end
      preview.load_clip_flags();
      return preview.read_top(address);
    endfunction

    // A clamp loaded at the edge of a clearing write leaves the flag set, so this
    // runs after the writes of the edge have landed.
    function void load_clip_flags();
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (clamp_held[port]) clip_flag[port] = 1'b1;
      end
    endfunction

    function void tick(input logic [143:0] car_data, input logic car_valid,
                       input logic [95:0] ref_data, input logic [3:0] ref_valid,
                       output logic [95:0] out_data, output logic [3:0] out_valid);
      int carrier;
      int t;
      int port;
      int delay;
      logic [15:0] lane_gain;
      complex_t sum_sample;
      logic [23:0] amp_out_data;
      logic amp_out_valid;
      logic phase;
      logic [6:0] word;
      logic clamp_next [NUM_PORTS];
      int magnitude;

      // run the partitions on the hub registers held before this edge
      for (port = 0; port < NUM_PORTS; port++) begin
        port_out_valid[port] = hub_out_valid[port];
        if (hub_out_valid[port]) port_out_data[24*port +: 24] = hub_out_data[port];
        hub_out_valid[port] = partition_out_valid[port];
        if (partition_out_valid[port]) hub_out_data[port] = partition_out_data[port];
        amp[port].tick(transport_data[2][port], transport_valid[2][port],
                       ref_hub_data[24*port +: 24], ref_hub_valid[port], amp_out_data, amp_out_valid);
        partition_out_data[port] = amp_out_data;
        partition_out_valid[port] = amp_out_valid;
      end

      // move the reference streams one register closer
      ref_hub_data = ref_pin_data;
      ref_hub_valid = ref_pin_valid;
      ref_pin_data = ref_data;
      ref_pin_valid = ref_valid;

      // move the port sums towards the partitions
      for (port = 0; port < NUM_PORTS; port++) begin
        for (int stage = 2; stage > 0; stage--) begin
          transport_valid[stage][port] = transport_valid[stage - 1][port];
          if (transport_valid[stage - 1][port]) transport_data[stage][port] = transport_data[stage - 1][port];
        end
        transport_valid[0][port] = 1'b0;
      end

      // Combine three faded carriers per port. The clamp reaches the flag one edge
      // later, when the combiner's sample register loads.
      for (port = 0; port < NUM_PORTS; port++) clamp_next[port] = 1'b0;
      if (faded_valid) begin
        for (int side = 0; side < 2; side++) begin
          port = side + 2 * int'(faded_phase);
          sum_sample = combine(faded_sample[3*side], faded_sample[3*side + 1], faded_sample[3*side + 2],
                               int'(combiner_shift[port]));
          clamp_next[port] = combine_clamps(faded_sample[3*side], faded_sample[3*side + 1], faded_sample[3*side + 2],
                                            int'(combiner_shift[port]));
          magnitude = sum_magnitude(faded_sample[3*side], faded_sample[3*side + 1], faded_sample[3*side + 2]);
          if (magnitude > sum_peak[port]) sum_peak[port] = magnitude;
          transport_data[0][port] = pack_sample(sum_sample);
          transport_valid[0][port] = 1'b1;
        end
      end

      // finish the fading multiply
      faded_valid = multiply_valid;
      faded_phase = multiply_phase;
      for (int lane = 0; lane < NUM_LANES; lane++) faded_sample[lane] = multiply_sample[lane];

      // start the fading multiply with the gains held before this edge
      multiply_valid = captured_valid;
      multiply_phase = captured_phase;
      if (captured_valid) begin
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          t = lane / 2;
          lane_gain = gain[t][16 * ((lane % 2) + 2 * int'(captured_phase)) +: 16];
          if (!fade_enable[t]) lane_gain = UNITY_GAIN;
          multiply_sample[lane] = fade(unpack_sample(captured_sample[lane]), lane_gain);
        end
      end

      // capture the delay line reads at the memory pins
      captured_valid = read_valid;
      captured_phase = read_phase;
      if (read_valid) begin
        for (int lane = 0; lane < NUM_LANES; lane++) captured_sample[lane] = read_sample[lane];
      end

      // load gain registers from captured table reads
      for (t = 0; t < NUM_TABLES; t++) begin
        if (table_captured[t]) gain[t] = table_capture_data[t];
        table_captured[t] = table_read_latched[t];
        table_capture_data[t] = table_read_data[t];
        table_read_latched[t] = 1'b0;
      end

      // read each delay line at the active delay, zero where unwritten
      read_valid = written_valid;
      read_phase = written_phase;
      if (written_valid) begin
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          carrier = lane + 6 * int'(written_phase);
          delay = int'(active_delay[carrier]);
          word = written_word[lane] - active_delay[carrier];
          read_sample[lane] = delay_memory[carrier][word];
          if (delay >= written_fill[lane]) read_sample[lane] = '0;
        end
      end

      // write the beat into its carriers' halves
      written_valid = pin_valid;
      written_phase = pin_phase;
      if (pin_valid) begin
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          carrier = lane + 6 * int'(pin_phase);
          delay_memory[carrier][write_pointer[carrier]] = pin_data[24*lane +: 24];
          written_word[lane] = write_pointer[carrier];
          write_pointer[carrier] = write_pointer[carrier] + 7'd1;
          if (fill[carrier] < DELAY_WORDS) fill[carrier]++;
          written_fill[lane] = fill[carrier];
        end
        if (!pin_phase) begin
          for (carrier = 0; carrier < NUM_CARRIERS; carrier++) active_delay[carrier] = carrier_delay[carrier];
        end
      end

      // step the fading tables on each phase-0 write
      for (t = 0; t < NUM_TABLES; t++) begin
        if (!fade_enable[t]) begin
          fading_started[t] = 1'b0;
          step_count[t] = 0;
          step[t] = '0;
          gain[t] = {4{UNITY_GAIN}};
        end else if (pin_valid && !pin_phase) begin
          if (!fading_started[t] || (step_length[t] != 0 && step_count[t] == 0)) begin
            table_read_latched[t] = 1'b1;
            table_read_data[t] = table_memory[t][step[t]];
            if (table_valid[t][step[t]] != 4'hf) invalid_gain_reads++;
          end
          fading_started[t] = 1'b1;
          step_count[t]++;
          if (step_length[t] != 0 && step_count[t] >= int'(step_length[t])) begin
            step_count[t] = 0;
            step[t] = step[t] + 8'd1;
          end
        end
      end

      // sample the carrier pins and assign the phase
      phase = pin_valid && !pin_phase;
      pin_valid = car_valid;
      pin_phase = car_valid && phase;
      if (car_valid) pin_data = car_data;

      // land configuration writes after every table read of this edge
      while (pending_writes.size() > 0) begin
        apply_write(pending_writes[0].address, pending_writes[0].data);
        void'(pending_writes.pop_front());
      end

      // set the clip flags of the clamps loaded at this edge
      load_clip_flags();
      for (port = 0; port < NUM_PORTS; port++) begin
        if (clamp_held[port]) clamp_count[port]++;
        clamp_held[port] = clamp_next[port];
      end

      out_data = port_out_data;
      out_valid = port_out_valid;
    endfunction

  endclass

endpackage
