--- a/rtl/mimetite/mimetite.sv
+++ b/rtl/mimetite/mimetite.sv
@@ -39,6 +39,9 @@
   logic [2:0][15:0] step_length;
   logic [2:0] fade_enable;
   logic [3:0][1:0] port_shift;
+  logic [3:0] port_clamped;
+  logic [1:0] north_clamped;
+  logic [1:0] south_clamped;
   logic [2:0] table_start;
   logic [2:0] table_done;
   logic [2:0][15:0] table_read_data;
@@ -122,6 +125,7 @@
     .step_length(step_length),
     .fade_enable(fade_enable),
     .port_shift(port_shift),
+    .port_clamped(port_clamped),
     .table_start(table_start),
     .table_done(table_done),
     .table_read_data(table_read_data)
@@ -295,7 +299,8 @@
     .shift_phase1(port_shift[2]),
     .sample(north_sample),
     .sample_valid(north_valid),
-    .sample_phase(north_phase)
+    .sample_phase(north_phase),
+    .clamped(north_clamped)
   );
 
   port_combiner u_south (
@@ -310,9 +315,13 @@
     .shift_phase1(port_shift[3]),
     .sample(south_sample),
     .sample_valid(south_valid),
-    .sample_phase(south_phase)
+    .sample_phase(south_phase),
+    .clamped(south_clamped)
   );
 
+  // Order the clamps by port
+  assign port_clamped = {south_clamped[1], north_clamped[1], south_clamped[0], north_clamped[0]};
+
   // reference streams at the south pins
   reference_inputs u_references (
     .clk(clk),
--- a/rtl/mimetite/mimetite_registers.sv
+++ b/rtl/mimetite/mimetite_registers.sv
@@ -15,6 +15,7 @@
   output logic [2:0][15:0] step_length,
   output logic [2:0] fade_enable,
   output logic [3:0][1:0] port_shift,
+  input  logic [3:0] port_clamped,
   output logic [2:0] table_start,
   input  logic [2:0] table_done,
   input  logic [2:0][15:0] table_read_data
@@ -38,6 +39,7 @@
   logic [3:0][15:0] step_entries;
   logic [3:0] done_entries;
   logic [3:0][15:0] table_entries;
+  logic [3:0] clip_flag;
 
   // decode the address map
   assign delay_hit = bus_address[15:4] == 12'h000 && bus_address[3:0] < 4'd12;
@@ -120,6 +122,21 @@
     end
 
     assign port_shift[p] = shift_value;
+
+    // Hold the port's clip flag
+    // A clamp at the edge of a clearing write sets the flag, so that the clamp is not lost.
+    logic clip_value;
+
+    always_ff @(posedge clk or negedge reset_n) begin
+      if (!reset_n) begin
+        clip_value <= 1'b0;
+      end else begin
+        clip_value <= port_clamped[p]
+          | (clip_value & ~(access & bus_write & shift_hit & (bus_address[1:0] == 2'(p)) & bus_write_data[2]));
+      end
+    end
+
+    assign clip_flag[p] = clip_value;
   end
 
   // Pad the register arrays to a power of two so that every address bit pattern selects an entry.
@@ -138,7 +155,7 @@
     end else if (enable_hit) begin
       read_value[2:0] = fade_enable;
     end else if (shift_hit) begin
-      read_value[1:0] = port_shift[bus_address[1:0]];
+      read_value[2:0] = {clip_flag[bus_address[1:0]], port_shift[bus_address[1:0]]};
     end
   end
 
--- a/rtl/mimetite/port_combiner.sv
+++ b/rtl/mimetite/port_combiner.sv
@@ -12,7 +12,8 @@
   input  logic [1:0] shift_phase1,
   output logic [23:0] sample,
   output logic sample_valid,
-  output logic sample_phase
+  output logic sample_phase,
+  output logic [1:0] clamped
 );
 
   logic [1:0] shift;
@@ -23,6 +24,13 @@
   logic sum_valid;
   logic sum_phase;
 
+  // Detect a clamp of the shift and saturation
+  function automatic logic clamps(input logic signed [14:0] sum, input logic [1:0] amount);
+    logic signed [14:0] scaled;
+    scaled = sum >>> amount;
+    return (scaled > 15'sd2047) || (scaled < -15'sd2048);
+  endfunction
+
   // Shift right and saturate to 12 bits.
   function automatic logic [11:0] scale(input logic signed [14:0] sum, input logic [1:0] amount);
     logic signed [14:0] scaled;
@@ -71,4 +79,8 @@
     end
   end
 
+  // Mark a clamped valid sum for the port of its phase
+  assign clamped[0] = sum_valid & ~sum_phase & (clamps(sum_i, sum_shift) | clamps(sum_q, sum_shift));
+  assign clamped[1] = sum_valid & sum_phase & (clamps(sum_i, sum_shift) | clamps(sum_q, sum_shift));
+
 endmodule
--- a/model/mimetite_model_pkg.sv
+++ b/model/mimetite_model_pkg.sv
@@ -201,6 +201,25 @@
     return result;
   endfunction
 
+  function automatic bit out_of_range(longint value, int width);
+    return saturate(value, width) != value;
+  endfunction
+
+  // whether sat12 changes the scaled sum of either component
+  function automatic bit combine_clamps(complex_t a, complex_t b, complex_t c, int shift);
+    return out_of_range(round_shift(longint'(a.i) + b.i + c.i, shift), 12)
+        || out_of_range(round_shift(longint'(a.q) + b.q + c.q, shift), 12);
+  endfunction
+
+  // larger magnitude of the two component sums, before the shift
+  function automatic int sum_magnitude(complex_t a, complex_t b, complex_t c);
+    int sum_i = a.i + b.i + c.i;
+    int sum_q = a.q + b.q + c.q;
+    sum_i = (sum_i < 0) ? -sum_i : sum_i;
+    sum_q = (sum_q < 0) ? -sum_q : sum_q;
+    return (sum_i > sum_q) ? sum_i : sum_q;
+  endfunction
+
   // One partition at its own pins. A set_register() call between the
   // tick() of edge w-1 and the tick() of edge w is a write landing at edge w.
   class amp_model_ref;
@@ -513,6 +532,7 @@
     logic [15:0] step_length [NUM_TABLES];
     logic [2:0] fade_enable;
     logic [1:0] combiner_shift [NUM_PORTS];
+    logic clip_flag [NUM_PORTS];
     logic [63:0] table_memory [NUM_TABLES][256];
     logic [3:0] table_valid [NUM_TABLES][256];
     register_write_t pending_writes [$];
@@ -556,6 +576,9 @@
     complex_t faded_sample [NUM_LANES];
 
     // combiners and transport
+    logic clamp_held [NUM_PORTS];
+    longint clamp_count [NUM_PORTS];
+    int sum_peak [NUM_PORTS];
     logic [23:0] transport_data [3][NUM_PORTS];
     logic transport_valid [3][NUM_PORTS];
     logic [23:0] partition_out_data [NUM_PORTS];
@@ -617,6 +640,10 @@
       fade_enable = '0;
       for (int port = 0; port < NUM_PORTS; port++) begin
         combiner_shift[port] = 2'd2;
+        clip_flag[port] = 1'b0;
+        clamp_held[port] = 1'b0;
+        clamp_count[port] = 0;
+        sum_peak[port] = 0;
         for (int stage = 0; stage < 3; stage++) begin
           transport_data[stage][port] = '0;
           transport_valid[stage][port] = 1'b0;
@@ -681,6 +708,7 @@
         table_valid[t][s][g] = 1'b1;
       end else if (address >= ADDRESS_COMBINER_SHIFT) begin
         combiner_shift[address - ADDRESS_COMBINER_SHIFT] = data[1:0];
+        if (data[2]) clip_flag[address - ADDRESS_COMBINER_SHIFT] = 1'b0;
       end else if (address == ADDRESS_FADE_ENABLE) begin
         fade_enable = data[2:0];
       end else if (address >= ADDRESS_STEP_LENGTH) begin
@@ -701,7 +729,8 @@
         g = address & 3;
         return {16'd0, table_memory[t][s][16*g +: 16]};
       end
-      if (address >= ADDRESS_COMBINER_SHIFT) return {30'd0, combiner_shift[address - ADDRESS_COMBINER_SHIFT]};
+      if (address >= ADDRESS_COMBINER_SHIFT)
+        return {29'd0, clip_flag[address - ADDRESS_COMBINER_SHIFT], combiner_shift[address - ADDRESS_COMBINER_SHIFT]};
       if (address == ADDRESS_FADE_ENABLE) return {29'd0, fade_enable};
       if (address >= ADDRESS_STEP_LENGTH) return {16'd0, step_length[address - ADDRESS_STEP_LENGTH]};
       return {25'd0, carrier_delay[address - ADDRESS_CARRIER_DELAY]};
@@ -718,9 +747,18 @@
         preview.apply_write(preview.pending_writes[0].address, preview.pending_writes[0].data);
         void'(preview.pending_writes.pop_front());
       end
+      preview.load_clip_flags();
       return preview.read_top(address);
     endfunction
 
+    // A clamp loaded at the edge of a clearing write leaves the flag set, so this
+    // runs after the writes of the edge have landed.
+    function void load_clip_flags();
+      for (int port = 0; port < NUM_PORTS; port++) begin
+        if (clamp_held[port]) clip_flag[port] = 1'b1;
+      end
+    endfunction
+
     function void tick(input logic [143:0] car_data, input logic car_valid,
                        input logic [95:0] ref_data, input logic [3:0] ref_valid,
                        output logic [95:0] out_data, output logic [3:0] out_valid);
@@ -734,6 +772,8 @@
       logic amp_out_valid;
       logic phase;
       logic [6:0] word;
+      logic clamp_next [NUM_PORTS];
+      int magnitude;
 
       // run the partitions on the hub registers held before this edge
       for (port = 0; port < NUM_PORTS; port++) begin
@@ -762,12 +802,18 @@
         transport_valid[0][port] = 1'b0;
       end
 
-      // combine three faded carriers per port
+      // Combine three faded carriers per port. The clamp reaches the flag one edge
+      // later, when the combiner's sample register loads.
+      for (port = 0; port < NUM_PORTS; port++) clamp_next[port] = 1'b0;
       if (faded_valid) begin
         for (int side = 0; side < 2; side++) begin
           port = side + 2 * int'(faded_phase);
           sum_sample = combine(faded_sample[3*side], faded_sample[3*side + 1], faded_sample[3*side + 2],
                                int'(combiner_shift[port]));
+          clamp_next[port] = combine_clamps(faded_sample[3*side], faded_sample[3*side + 1], faded_sample[3*side + 2],
+                                            int'(combiner_shift[port]));
+          magnitude = sum_magnitude(faded_sample[3*side], faded_sample[3*side + 1], faded_sample[3*side + 2]);
+          if (magnitude > sum_peak[port]) sum_peak[port] = magnitude;
           transport_data[0][port] = pack_sample(sum_sample);
           transport_valid[0][port] = 1'b1;
         end
@@ -869,6 +915,13 @@
         void'(pending_writes.pop_front());
       end
 
+      // set the clip flags of the clamps loaded at this edge
+      load_clip_flags();
+      for (port = 0; port < NUM_PORTS; port++) begin
+        if (clamp_held[port]) clamp_count[port]++;
+        clamp_held[port] = clamp_next[port];
+      end
+
       out_data = port_out_data;
       out_valid = port_out_valid;
     endfunction
--- a/tb/mimetite_tb.sv
+++ b/tb/mimetite_tb.sv
@@ -28,6 +28,7 @@
   localparam int FADE_ENABLE_ADDRESS = 'h0014;
   localparam int SHIFT_ADDRESS = 'h0018;
   localparam int TABLE_ADDRESS = 'h1000;
+  localparam logic [31:0] CLIP_FLAG = 32'h0000_0004;
 
   // partition register map
   localparam int LMS_ENABLE_ADDRESS = 'h0000;
@@ -40,6 +41,7 @@
   localparam int PATTERN_RANDOM = 0;
   localparam int PATTERN_IMPULSE = 1;
   localparam int PATTERN_PHASE_MARK = 2;
+  localparam int PATTERN_FIXED = 3;
 
   // reference stream modes
   localparam int REFERENCE_OFF = 0;
@@ -91,6 +93,7 @@
   );
 
   // run settings
+  localparam byte COMMA = 8'h2C;
   string test_name = "workload";
   int seed = 1;
   real clk_period = 7.518;
@@ -172,6 +175,20 @@
   int swapped_samples = 0;
   int aligned_samples = 0;
 
+  // fixed samples per carrier, loud ones for beats up to the edge loud_last_beat
+  localparam longint LOUD_ALWAYS = 64'h7FFF_FFFF_FFFF_FFFF;
+  logic [23:0] quiet_samples [CARRIER_COUNT] = '{default: '0};
+  logic [23:0] loud_samples [CARRIER_COUNT] = '{default: '0};
+  longint loud_last_beat = LOUD_ALWAYS;
+
+  // clip flags as the model sets them, and the port samples of a clip trial
+  logic clip_flag_seen [PORT_COUNT] = '{default: 1'b0};
+  longint clip_flag_changed [PORT_COUNT] = '{default: -1};
+  bit clip_record_on = 1'b0;
+  int clip_record_port = 0;
+  longint clip_record_beats [$];
+  logic [23:0] clip_record_samples [$];
+
   // zero and first-output observation
   int zero_samples_expected [PORT_COUNT] = '{default: 0};
   int nonzero_window [PORT_COUNT] = '{default: 0};
@@ -216,6 +233,7 @@
   longint packet_start [int];
   bit packet_executed [int];
   longint packet_exec_cycle [int];
+  longint packet_exec_clk [int];
   int packet_exec_clk_resets [int];
   bit packet_done [int];
   logic [7:0] packet_status [int];
@@ -244,6 +262,7 @@
 
   // figures
   int latency_figure = -1;
+  bit mid_run_flags_read = 1'b0;
   real cycles_per_sample_figure = 0.0;
 
   // random numbers
@@ -288,6 +307,10 @@
     return node == 0 && address >= TABLE_ADDRESS && address < (TABLE_ADDRESS | (3 << 10));
   endfunction
 
+  function automatic bit is_shift_address(int node, int address);
+    return node == 0 && address >= SHIFT_ADDRESS && address < SHIFT_ADDRESS + PORT_COUNT;
+  endfunction
+
   function automatic bit is_coefficient_address(int node, int address);
     return node != 0 && address >= COEFFICIENT_ADDRESS && address < COEFFICIENT_ADDRESS + NUM_COEFFICIENTS;
   endfunction
@@ -387,17 +410,36 @@
       carrier_delay[address] = int'(data & 32'h7F);
   endfunction
 
+  // The shadow cannot follow clamps, so the clip flag of a shift register comes from the model.
   function automatic logic [31:0] expected_register(int node, int address);
     logic [31:0] from_model = model.get_register(node, address);
+    logic [31:0] flag = is_shift_address(node, address) ? (from_model & CLIP_FLAG) : 32'd0;
     if (shadow.exists(shadow_key(node, address))) begin
-      if (from_model !== shadow[shadow_key(node, address)])
+      if ((from_model & ~flag) !== shadow[shadow_key(node, address)])
         fail($sformatf("model get_register(%0d, %04h) gives %08h, the specification %08h", node, address, from_model,
                        shadow[shadow_key(node, address)]));
-      return shadow[shadow_key(node, address)];
+      return shadow[shadow_key(node, address)] | flag;
     end
     return from_model;
   endfunction
 
+  // A read crosses to the clk domain at an edge that the host does not know, so a flag that the
+  // model changed after the read started may have been read either way.
+  function automatic bit clip_flag_unsettled(int id, int node, int address);
+    if (!is_shift_address(node, address) || !packet_exec_clk.exists(id))
+      return 1'b0;
+    return clip_flag_changed[address - SHIFT_ADDRESS] >= packet_exec_clk[id];
+  endfunction
+
+  function automatic void track_clip_flags();
+    for (int p = 0; p < PORT_COUNT; p++) begin
+      if (model.clip_flag[p] !== clip_flag_seen[p]) begin
+        clip_flag_seen[p] = model.clip_flag[p];
+        clip_flag_changed[p] = clk_cycle;
+      end
+    end
+  endfunction
+
   // edges near a time, so that no reset edge meets a clock edge
   function automatic bit near_grid(realtime t, realtime base, real step, real margin);
     real position = (t - base) / step;
@@ -466,6 +508,7 @@
     if (clk_domain_active && model != null) begin
       model.tick(car_data, car_valid, ref_data, ref_valid, model_out_data, model_out_valid);
       track_phases();
+      track_clip_flags();
     end
   end
 
@@ -594,6 +637,7 @@
         return 24'd0;
       end
       PATTERN_PHASE_MARK: return phase ? {12'd0, magnitude} : {magnitude, 12'd0};
+      PATTERN_FIXED: return (clk_cycle + 1 <= loud_last_beat) ? loud_samples[carrier] : quiet_samples[carrier];
       default: return random_sample(carrier_amplitude);
     endcase
   endfunction
@@ -754,6 +798,7 @@
         if (tag >= 0) begin
           packet_executed[int'(tag / 8)] = 1'b1;
           packet_exec_cycle[int'(tag / 8)] = ring_cycle;
+          packet_exec_clk[int'(tag / 8)] = clk_cycle;
           packet_exec_clk_resets[int'(tag / 8)] = clk_reset_count;
         end
       end
@@ -866,6 +911,10 @@
       mirror_write(node, address, packet_data[id]);
     end else if (packet_check_read[id]) begin
       logic [31:0] expected = register_mapped(node, address) ? expected_register(node, address) : packet_data[id];
+      if (clip_flag_unsettled(id, node, address) && (data & CLIP_FLAG) != (expected & CLIP_FLAG)) begin
+        note($sformatf("node %0d read of %04h: the clip flag changed while the read crossed, either value holds", node, address));
+        expected = (expected & ~CLIP_FLAG) | (data & CLIP_FLAG);
+      end
       expect_equal($sformatf("node %0d read of %04h", node, address), data, expected);
       if (packet_has_expected[id])
         expect_equal($sformatf("node %0d read of %04h against the specification", node, address), data, packet_expected[id]);
@@ -1107,6 +1156,7 @@
       clk_reset_count = clk_reset_count + 1;
       clk_assert_time = $realtime;
       model.reset();
+      track_clip_flags();
       model_out_data = '0;
       model_out_valid = '0;
       held_out_data = '{default: '0};
@@ -1372,10 +1422,20 @@
     run_cycles(200);
     window_on = 1'b1;
     $display("FIGURE workload_window_start_ns %0.1f", $realtime);
+    mid_run_flags_read = 1'b0;
+    fork
+      begin
+        run_cycles(window_cycles / 4);
+        compare_clip_flags("a quarter into the window");
+        mid_run_flags_read = 1'b1;
+      end
+    join_none
     run_cycles(window_cycles);
     window_on = 1'b0;
     $display("FIGURE workload_window_end_ns %0.1f", $realtime);
+    wait (mid_run_flags_read);
     data_path_idle();
+    compare_clip_flags("after the run");
 
     for (int p = 0; p < PORT_COUNT; p++) begin
       real rate;
@@ -2330,9 +2390,411 @@
     end
   endtask
 
-  // plusargs, clocks and the selected test
+  // one of three carrier values that add up to a port sum, rounded down
+  function automatic int carrier_share(int sum, int k);
+    int base = (sum >= 0) ? sum / 3 : -((2 - sum) / 3);
+    return base + ((k < sum - 3 * base) ? 1 : 0);
+  endfunction
+
+  function automatic void port_sums(bit loud, int p, int sum_i, int sum_q);
+    for (int k = 0; k < 3; k++) begin
+      logic [23:0] sample = {12'(carrier_share(sum_i, k)), 12'(carrier_share(sum_q, k))};
+      if (loud)
+        loud_samples[3 * p + k] = sample;
+      else
+        quiet_samples[3 * p + k] = sample;
+    end
+  endfunction
+
+  function automatic void silence_carriers();
+    quiet_samples = '{default: '0};
+    loud_samples = '{default: '0};
+    loud_last_beat = LOUD_ALWAYS;
+  endfunction
+
+  // stream the fixed samples for some pairs and let the data path drain
+  task automatic fixed_burst(int pairs);
+    carrier_pattern = PATTERN_FIXED;
+    carrier_pairs_left = pairs;
+    traffic_start();
+    while (carrier_pairs_left != 0)
+      @(posedge clk);
+    data_path_idle();
+    carrier_pairs_left = -1;
+  endtask
+
+  // read shift[p] of every port against the flags given and the shifts written
+  task automatic expect_clip_flags(logic [3:0] flags, string what);
+    logic [31:0] data;
+    logic [3:0] seen = '0;
+    for (int p = 0; p < PORT_COUNT; p++) begin
+      ring_read(0, SHIFT_ADDRESS + p, data);
+      seen[p] = data[2];
+      expect_equal($sformatf("%s, shift[%0d]", what, p), data, shadow[shadow_key(0, SHIFT_ADDRESS + p)] | (flags[p] ? CLIP_FLAG : 32'd0));
+    end
+    note($sformatf("%s: flags of ports 3 to 0 read %b", what, seen));
+  endtask
+
+  // Read every flag against the model's, and log the model's clamps and its largest sums before
+  // the shift, which tell whether a flag could have been set.
+  task automatic compare_clip_flags(string when);
+    logic [31:0] data;
+    logic [3:0] seen = '0;
+    logic [3:0] expected = '0;
+    string counts = "";
+    string peaks = "";
+    for (int p = 0; p < PORT_COUNT; p++) begin
+      ring_read(0, SHIFT_ADDRESS + p, data);
+      seen[p] = data[2];
+      expected[p] = model.clip_flag[p];
+      counts = {counts, $sformatf(" %0d", model.clamp_count[p])};
+      peaks = {peaks, $sformatf(" %0d", model.sum_peak[p])};
+    end
+    note($sformatf("clip flags %s: ports 3 to 0 read %b, model %b; clamps in the model, ports 0 to 3:%s; largest sum before the shift:%s",
+                   when, seen, expected, counts, peaks));
+  endtask
+
+  // port samples of a clip trial, by the edge of their beat
+  always @(negedge clk) begin
+    if (clip_record_on)
+      record_port_samples();
+  end
+
+  function automatic void record_port_samples();
+    for (int p = 0; p < PORT_COUNT; p++) begin
+      if (out_valid[p] !== 1'b1)
+        continue;
+      if (p == clip_record_port) begin
+        clip_record_beats.push_back(clk_cycle - PORT_LATENCY);
+        clip_record_samples.push_back(out_data[24*p +: 24]);
+      end else if (out_data[24*p +: 24] !== 24'd0) begin
+        fail($sformatf("port %0d: sample %06h during a clip trial on port %0d, expected zero", p, out_data[24*p +: 24], clip_record_port));
+      end
+    end
+  endfunction
+
+  // clk edges from now on, with clk running freely
+  function automatic longint clk_edge_after(realtime t);
+    return clk_cycle + longint'($ceil((t - last_clk_rise) / clk_period));
+  endfunction
+
+  function automatic real clk_edge_distance(realtime t);
+    real position = (t - last_clk_rise) / clk_period;
+    real fraction = position - $floor(position);
+    return clk_period * ((fraction < 0.5) ? fraction : 1.0 - fraction);
+  endfunction
+
+  // Q of the trial samples shows the shift that each sample used
+  localparam int TRIAL_LOUD_I = 6141;
+  localparam int TRIAL_Q = 900;
+
+  function automatic int scaled_sum(int sum, int shift);
+    return int'(saturate(round_shift(longint'(sum), shift), 12));
+  endfunction
+
+  // Find the first beat of port p that used the new shift, and check every sample of the trial.
+  function automatic longint first_new_shift_beat(int p, int old_shift, int new_shift, longint loud_last);
+    longint first = -1;
+    longint previous = -1;
+    int old_q = scaled_sum(TRIAL_Q, old_shift);
+    int new_q = scaled_sum(TRIAL_Q, new_shift);
+    foreach (clip_record_beats[i]) begin
+      longint beat = clip_record_beats[i];
+      int in_phase = int'(signed'(clip_record_samples[i][23:12]));
+      int quadrature = int'(signed'(clip_record_samples[i][11:0]));
+      int expected_in_phase = (beat <= loud_last) ? 2047 : 0;
+      if (in_phase != expected_in_phase)
+        fail($sformatf("port %0d: beat at edge %0d gave I %0d, expected %0d", p, beat, in_phase, expected_in_phase));
+      if (first < 0 && quadrature == new_q) begin
+        first = beat;
+        if (previous != beat - 2)
+          fail($sformatf("port %0d: no sample two edges before the first one with the new shift, at edge %0d", p, beat));
+      end else if (quadrature != ((first < 0) ? old_q : new_q)) begin
+        fail($sformatf("port %0d: beat at edge %0d gave Q %0d, expected %0d", p, beat, quadrature, (first < 0) ? old_q : new_q));
+      end
+      previous = beat;
+    end
+    if (first < 0)
+      fail($sformatf("port %0d: no sample used the new shift %0d", p, new_shift));
+    return first;
+  endfunction
+
+  // One trial: port p streams from the edge stream_first, loud up to the beat at loud_last, while a
+  // write that sets bit 2 and the shift new_shift starts at ring cycle start. Returns the first beat
+  // with the new shift and the flag read after the write was applied.
+  task automatic clip_trial(int p, longint start, longint stream_first, longint loud_last, int new_shift,
+                            output longint first_new, output bit flag);
+    int old_shift = int'(shadow[shadow_key(0, SHIFT_ADDRESS + p)]);
+    logic [31:0] data;
+    if (ring_cycle + 2 >= start || clk_cycle + 2 >= stream_first)
+      fail($sformatf("port %0d: clip trial at ring cycle %0d scheduled too late", p, start));
+    clip_record_beats.delete();
+    clip_record_samples.delete();
+    clip_record_port = p;
+    clip_record_on = 1'b1;
+    loud_last_beat = loud_last;
+    carrier_start_cycle = stream_first;
+    traffic_start();
+    host_start_cycle = start;
+    ring_write(0, SHIFT_ADDRESS + p, CLIP_FLAG | 32'(new_shift));
+    host_start_cycle = 0;
+
+    // the model takes the write late, so this read is checked here alone
+    ring_read(0, SHIFT_ADDRESS + p, data, 1'b0);
+    flag = data[2];
+    if (data[1:0] != 2'(new_shift))
+      fail($sformatf("port %0d: shift reads %0d after a write of %0d", p, data[1:0], new_shift));
+    traffic_stop();
+    run_cycles(DRAIN_CYCLES);
+    clip_record_on = 1'b0;
+    carrier_start_cycle = 0;
+    first_new = first_new_shift_beat(p, old_shift, new_shift, loud_last);
+  endtask
+
+  // Clearing writes around the last clamp of port p, down to the edge.
+  //
+  // Sample register edges of one port are two edges apart, so the first sample with the new shift
+  // (beat F, shift taken by the sum register at F+6) places the write at edge F+4 or F+5. The ring
+  // and clk edges repeat almost exactly after a whole number of ring cycles, so trials started that
+  // far apart apply their writes the same number of clk edges apart. Two trials on opposite beat
+  // parities then fix the edge exactly, and the later trials put their last clamp one edge before,
+  // at and one edge after it.
+  task automatic clip_edge_sweep(int p);
+    int phase = p / 2;
+    int spacing = 0;
+    longint edges = 0;
+    real best = 1.0;
+    longint first;
+    longint start = -1;
+    longint stream_first [5];
+    longint loud_last [5];
+    longint first_new [5];
+    bit flag [5];
+    longint applied = -1;
+    int offsets [5] = '{0, 0, 0, -1, 1};
+    int same_edge = 0;
+
+    // trial spacing: ring cycles that are closest to a whole number of clk periods
+    for (int m = 150; m <= 400; m++) begin
+      real drift = 40.0 * m - clk_period * $floor(40.0 * m / clk_period + 0.5);
+      if ((drift < 0.0 ? -drift : drift) < best) begin
+        best = drift < 0.0 ? -drift : drift;
+        spacing = m;
+        edges = longint'($floor(40.0 * m / clk_period + 0.5));
+      end
+    end
+
+    // first trial: no ring edge of any trial near a clk edge, and all trials alike
+    first = ring_cycle + 12;
+    for (longint candidate = first; candidate < first + 400 && start < 0; candidate++) begin
+      bit alike = 1'b1;
+      for (int c = 0; c <= 16; c++) begin
+        longint reference = clk_edge_after(ring_edge_time(candidate + c));
+        for (int k = 0; k < 5; k++) begin
+          realtime t = ring_edge_time(candidate + k * spacing + c);
+          if (clk_edge_distance(t) < 0.1 || clk_edge_after(t) != reference + k * edges)
+            alike = 1'b0;
+        end
+      end
+      if (alike)
+        start = candidate;
+    end
+    if (start < 0) begin
+      fail("no ring cycle found whose trials line up with the clk edges");
+      return;
+    end
+    note($sformatf("port %0d: trials every %0d ring cycles, %0d clk edges apart (drift %0.3f ns)", p, spacing, edges, best));
+
+    // Trials 0 and 1 clamp on every sample of the port, so a clearing write lands at an edge that
+    // loads a clamp or one edge before the next one, and the flag must read 1 after it.
+    stream_first[0] = clk_edge_after(ring_edge_time(start)) - 8;
+    stream_first[1] = stream_first[0] + edges + 1;
+    for (int k = 0; k < 2; k++) begin
+      loud_last[k] = LOUD_ALWAYS;
+      clip_trial(p, start + k * spacing, stream_first[k], loud_last[k], (k + 1) % 2, first_new[k], flag[k]);
+      if (flag[k] !== 1'b1)
+        fail($sformatf("port %0d: flag cleared by a write applied while every sample clamped", p));
+    end
+
+    // the edge of trial 0 lies in both trials' windows
+    for (longint w = first_new[0] + 4; w <= first_new[0] + 5; w++)
+      if (w + edges >= first_new[1] + 4 && w + edges <= first_new[1] + 5)
+        applied = w;
+    if (applied < 0) begin
+      fail($sformatf("port %0d: trials 0 and 1 place the write at no common edge (first new beats %0d and %0d)", p, first_new[0],
+                     first_new[1]));
+      return;
+    end
+    note($sformatf("port %0d: continuous clamps kept the flag; the write of trial 0 was applied at clk edge %0d", p, applied));
+
+    // last clamp at the write's edge, one edge before and one edge after it
+    for (int k = 2; k < 5; k++) begin
+      longint edge_k = applied + k * edges;
+      bit expected;
+      loud_last[k] = edge_k + offsets[k] - 7;
+      stream_first[k] = loud_last[k] - phase - 40;
+      clip_trial(p, start + k * spacing, stream_first[k], loud_last[k], (k + 1) % 2, first_new[k], flag[k]);
+      if (edge_k < first_new[k] + 4 || edge_k > first_new[k] + 5)
+        fail($sformatf("port %0d: trial %0d applied its write outside edges %0d to %0d, expected %0d", p, k, first_new[k] + 4,
+                       first_new[k] + 5, edge_k));
+      expected = offsets[k] >= 0;
+      if (flag[k] !== expected)
+        fail($sformatf("port %0d: last clamp %0d edges from the clearing write at edge %0d, flag %b, expected %b", p, offsets[k],
+                       edge_k, flag[k], expected));
+      if (offsets[k] == 0)
+        same_edge = same_edge + 1;
+      note($sformatf("port %0d: last clamp at edge %0d, clearing write at edge %0d: flag %b", p, loud_last[k] + 7, edge_k, flag[k]));
+    end
+    if (same_edge == 0)
+      fail($sformatf("port %0d: no trial put a clamp at the edge of a clearing write", p));
+  endtask
+
+  // sticky clip flags of the four port combiners
+  task automatic test_clip_flag();
+    int shifts [9] = '{0, 0, 0, 0, 0, 1, 1, 1, 2};
+    int sums_i [9] = '{2047, 2048, -2049, 0, 0, 4094, 4095, 0, 6141};
+    int sums_q [9] = '{-2048, 0, 0, 2048, -2049, -4097, 0, -4098, -6144};
+    bit clamps [9] = '{0, 1, 1, 1, 1, 0, 1, 1, 0};
+    int sweep_ports [2] = '{0, 3};
+    logic [3:0] cleared;
+    start_up(6 * RING_PERIOD_NS);
+    carrier_pattern = PATTERN_FIXED;
+    references_all(REFERENCE_OFF);
+    carrier_gap_percent = 0;
+    carrier_drop_percent = 0;
+    carrier_split_percent = 0;
+    silence_carriers();
+
+    note("flags read 0 beside the reset shift");
+    expect_clip_flags(4'b0000, "after reset");
+
+    note("full-scale carriers on every port, which the reset shift of 2 keeps in range");
+    for (int p = 0; p < PORT_COUNT; p++)
+      port_sums(1'b1, p, 6141, -6144);
+    fixed_burst(8);
+    expect_clip_flags(4'b0000, "full scale at shift 2");
+
+    note("a clamp on one port sets its own flag; bit 2 clear keeps it, bit 2 set clears it");
+    for (int p = 0; p < PORT_COUNT; p++) begin
+      ring_write(0, SHIFT_ADDRESS + p, 0);
+      silence_carriers();
+      port_sums(1'b1, p, 2100, 0);
+      fixed_burst(6);
+      expect_clip_flags(4'(1 << p), $sformatf("clamp on port %0d", p));
+      ring_write(0, SHIFT_ADDRESS + p, 1);
+      expect_clip_flags(4'(1 << p), $sformatf("port %0d written with shift 1, bit 2 clear", p));
+      ring_write(0, SHIFT_ADDRESS + p, CLIP_FLAG | 32'd3);
+      expect_clip_flags(4'b0000, $sformatf("port %0d written with shift 3, bit 2 set", p));
+    end
+
+    note("I and Q each at both limits, with gaps and junk between beats; a sum that lands on a limit sets nothing");
+    carrier_gap_percent = 25;
+    carrier_junk_when_idle = 1'b1;
+    for (int i = 0; i < 9; i++) begin
+      for (int p = 0; p < PORT_COUNT; p++)
+        ring_write(0, SHIFT_ADDRESS + p, CLIP_FLAG | 32'(shifts[i]));
+      for (int p = 0; p < PORT_COUNT; p++) begin
+        silence_carriers();
+        port_sums(1'b1, p, sums_i[i], sums_q[i]);
+        fixed_burst(6);
+        expect_clip_flags(clamps[i] ? 4'(1 << p) : 4'b0000, $sformatf("port %0d, shift %0d, sums I %0d Q %0d", p, shifts[i], sums_i[i],
+                                                                      sums_q[i]));
+        ring_write(0, SHIFT_ADDRESS + p, CLIP_FLAG | 32'(shifts[i]));
+      end
+    end
+    carrier_gap_percent = 0;
+    carrier_junk_when_idle = 1'b0;
+
+    note("a clearing write clears its own port's flag alone");
+    silence_carriers();
+    for (int p = 0; p < PORT_COUNT; p++) begin
+      ring_write(0, SHIFT_ADDRESS + p, 0);
+      port_sums(1'b1, p, -2100, 2100);
+    end
+    fixed_burst(6);
+    expect_clip_flags(4'b1111, "clamps on every port");
+    cleared = '0;
+    for (int p = 0; p < PORT_COUNT; p++) begin
+      ring_write(0, SHIFT_ADDRESS + p, CLIP_FLAG);
+      cleared[p] = 1'b1;
+      expect_clip_flags(~cleared, $sformatf("port %0d cleared", p));
+    end
+
+    note("ring_rst_n alone keeps the flags, rst_n clears them");
+    fixed_burst(6);
+    expect_clip_flags(4'b1111, "clamps on every port");
+    reset_pulse(1'b0, 1'b1, RESET_MINIMUM_NS);
+    wait_domains_active();
+    expect_clip_flags(4'b1111, "after ring_rst_n");
+    reset_pulse(1'b1, 1'b0, RESET_MINIMUM_NS);
+    wait_domains_active();
+    expect_clip_flags(4'b0000, "after rst_n");
+
+    note("after rst_n, loud samples that the unfilled delay lines replace by zero set nothing");
+    for (int c = 3; c < 6; c++)
+      ring_write(0, DELAY_ADDRESS + c, 127);
+    ring_write(0, SHIFT_ADDRESS + 1, 0);
+    silence_carriers();
+    port_sums(1'b1, 1, 6141, -6144);
+    fixed_burst(100);
+    expect_clip_flags(4'b0000, "100 samples with d = 127");
+    fixed_burst(40);
+    expect_clip_flags(4'b0010, "140 samples with d = 127");
+    for (int c = 3; c < 6; c++)
+      ring_write(0, DELAY_ADDRESS + c, 0);
+    ring_write(0, SHIFT_ADDRESS + 1, CLIP_FLAG);
+
+    // The model takes each write when its applied status returns, after the edge at which it was
+    // applied, so the output check stops while the shift changes under a stream.
+    note("a clamp and a clearing write at one edge, and at neighbouring edges");
+    data_checks_on = 1'b0;
+    foreach (sweep_ports[i]) begin
+      silence_carriers();
+      port_sums(1'b0, sweep_ports[i], 0, TRIAL_Q);
+      port_sums(1'b1, sweep_ports[i], TRIAL_LOUD_I, TRIAL_Q);
+      ring_write(0, SHIFT_ADDRESS + sweep_ports[i], CLIP_FLAG);
+      clip_edge_sweep(sweep_ports[i]);
+    end
+    for (int p = 0; p < PORT_COUNT; p++)
+      held_out_data[p] = out_data[24*p +: 24];
+    data_checks_on = 1'b1;
+
+    note("flags back in step with the model");
+    silence_carriers();
+    for (int p = 0; p < PORT_COUNT; p++) begin
+      ring_write(0, SHIFT_ADDRESS + p, 0);
+      port_sums(1'b1, p, 2100, -2100);
+    end
+    fixed_burst(4);
+    expect_clip_flags(4'b1111, "clamps on every port");
+    for (int p = 0; p < PORT_COUNT; p++)
+      ring_write(0, SHIFT_ADDRESS + p, CLIP_FLAG | 32'd2);
+    expect_clip_flags(4'b0000, "every flag cleared");
+    queue_read_all();
+    ring_batch_run();
+  endtask
+
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload();
+      "ring_status": test_ring_status();
+      "ring_framing": test_ring_framing();
+      "reset_traffic": test_reset_traffic();
+      "delay_fill": test_delay_fill();
+      "fading_reload": test_fading_reload();
+      "reset_minimum": test_reset_minimum();
+      "reset_sweep_clk": test_reset_sweep(1'b1);
+      "reset_sweep_ring": test_reset_sweep(1'b0);
+      "random": test_random();
+      "clip_flag": test_clip_flag();
+      default: fail($sformatf("unknown test %0s", name));
+    endcase
+  endtask
+
+  // plusargs, clocks and the selected tests
   initial begin : main
     string text;
+    int first;
     if ($value$plusargs("test=%s", text))
       test_name = text;
     void'($value$plusargs("seed=%d", seed));
@@ -2353,19 +2815,17 @@
       ring_clock_loop();
       watchdog();
     join_none
-    case (test_name)
-      "workload": test_workload();
-      "ring_status": test_ring_status();
-      "ring_framing": test_ring_framing();
-      "reset_traffic": test_reset_traffic();
-      "delay_fill": test_delay_fill();
-      "fading_reload": test_fading_reload();
-      "reset_minimum": test_reset_minimum();
-      "reset_sweep_clk": test_reset_sweep(1'b1);
-      "reset_sweep_ring": test_reset_sweep(1'b0);
-      "random": test_random();
-      default: fail($sformatf("unknown test %0s", test_name));
-    endcase
+
+    // run the tests of a comma-separated list one after another
+    text = test_name;
+    first = 0;
+    for (int i = 0; i <= text.len(); i++) begin
+      if (i == text.len() || text.getc(i) == COMMA) begin
+        test_name = text.substr(first, i - 1);
+        first = i + 1;
+        run_test(test_name);
+      end
+    end
     run_cycles(4);
     finish_bench();
   end
