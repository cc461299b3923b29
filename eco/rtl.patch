--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -32,6 +32,7 @@
   output logic [6:0]  cfg_window_mask,
   output logic [7:0]  cfg_latency,
   output logic [2:0]  cfg_record_window,
+  output logic [4:0]  cfg_board_enable,
 
   input  logic        core_in_reset,
   input  logic        phase_error,
@@ -74,6 +75,7 @@
   logic [6:0]  window_mask_written;
   logic [7:0]  latency_written;
   logic [2:0]  record_window_written;
+  logic [4:0]  board_enable_written;
   logic        trigger_legal;
   logic        readout_legal;
   logic        status_clear;
@@ -104,7 +106,7 @@
   assign read_register = s_axi_araddr[7:2];
 
   // register images
-  assign trigger_value = {26'd0, cfg_stretch, 1'b0, cfg_threshold};
+  assign trigger_value = {19'd0, cfg_board_enable, 2'd0, cfg_stretch, 1'b0, cfg_threshold};
   assign window_value = {17'd0, cfg_window_mask, 4'd0, cfg_anode_delay};
   assign readout_value = {21'd0, cfg_record_window, cfg_latency};
   assign status_value = {dropped, 3'd0, queue_level, 6'd0, overflow, phase_error};
@@ -117,6 +119,7 @@
   assign window_mask_written = s_axi_wstrb[1] ? s_axi_wdata[14:8] : cfg_window_mask;
   assign latency_written = s_axi_wstrb[0] ? s_axi_wdata[7:0] : cfg_latency;
   assign record_window_written = s_axi_wstrb[1] ? s_axi_wdata[10:8] : cfg_record_window;
+  assign board_enable_written = s_axi_wstrb[1] ? s_axi_wdata[12:8] : cfg_board_enable;
 
   assign trigger_legal = threshold_written != 3'd0 && threshold_written != 3'd7;
   assign readout_legal = latency_written >= 8'd16 && record_window_written != 3'd0;
@@ -142,10 +145,12 @@
       cfg_window_mask <= 7'h7F;
       cfg_latency <= 8'd128;
       cfg_record_window <= 3'd1;
+      cfg_board_enable <= 5'h1F;
     end else if (write_accept) begin
       if (write_register == REGISTER_TRIGGER && trigger_legal) begin
         cfg_threshold <= threshold_written;
         cfg_stretch <= stretch_written;
+        cfg_board_enable <= board_enable_written;
       end
       if (write_register == REGISTER_WINDOW) begin
         cfg_anode_delay <= anode_delay_written;
--- a/rtl/correlator.sv
+++ b/rtl/correlator.sv
@@ -54,6 +54,7 @@
   logic [6:0]            cfg_window_mask;
   logic [7:0]            cfg_latency;
   logic [2:0]            cfg_record_window;
+  logic [4:0]            cfg_board_enable;
   logic                  clear_phase_error;
   logic                  clear_overflow;
 
@@ -129,6 +130,7 @@
     .cfg_window_mask   (cfg_window_mask),
     .cfg_latency       (cfg_latency),
     .cfg_record_window (cfg_record_window),
+    .cfg_board_enable  (cfg_board_enable),
     .core_in_reset     (~core_rst_n),
     .phase_error       (phase_error),
     .locked            (locked),
@@ -149,6 +151,7 @@
     .anode_stub        (anode_stub),
     .l1a               (l1a),
     .clear_phase_error (clear_phase_error),
+    .board_enable      (cfg_board_enable),
     .slice_beat        (slice_beat),
     .crossing_start    (crossing_start),
     .crossing_cycle    (crossing_cycle),
--- a/rtl/hit_input.sv
+++ b/rtl/hit_input.sv
@@ -2,6 +2,10 @@
 // locks the crossing phase. From then on the phase runs free, so a wrong
 // hit_first only sets phase_error. crossing_cycle[k] is high in cycle k of
 // every crossing since the lock, and each later stage captures on its bit.
+// Each front-end board's 96 bits of a beat are taken as zero at the pin
+// registers while its bit of board_enable is 0. The enable is held for a whole
+// crossing: it is taken in the cycle before the pins carry a first beat, so both
+// beats of a crossing see one value.
 module hit_input (
   input  logic              clk,
   input  logic              rst_n,
@@ -10,6 +14,7 @@
   input  logic [31:0]       anode_stub,
   input  logic              l1a,
   input  logic              clear_phase_error,
+  input  logic [4:0]        board_enable,
   output logic [3:0][149:0] slice_beat,
   output logic              crossing_start,
   output logic [13:8]       crossing_cycle,
@@ -28,10 +33,29 @@
   logic         clear_seen;
   logic         clear_now;
   logic [13:0]  stage_mark;
+  logic [4:0]   board_hold;
+  logic         hold_load;
+  logic [479:0] hit_masked;
+
+  // Board mask. Once locked, the pins carry a crossing's second beat while
+  // crossing_start is high, so the hold loads at the end of that cycle for the
+  // next crossing. Before the lock it follows board_enable, except in the cycle
+  // whose hit_first starts the first crossing.
+  assign hold_load = locked ? crossing_start : ~hit_first;
+
+  always_ff @(posedge clk) begin
+    if (hold_load) begin
+      board_hold <= board_enable;
+    end
+  end
+
+  for (genvar b = 0; b < 5; b++) begin : gen_board
+    assign hit_masked[96*b +: 96] = hit_data[96*b +: 96] & {96{board_hold[b]}};
+  end
 
   // pin registers
   always_ff @(posedge clk) begin
-    hit_sampled <= hit_data;
+    hit_sampled <= hit_masked;
     hit_first_sampled <= hit_first;
     anode_sampled <= anode_stub;
     l1a_sampled <= l1a;
