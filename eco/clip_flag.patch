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
