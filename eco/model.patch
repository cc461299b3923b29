--- a/model/correlator_model.sv
+++ b/model/correlator_model.sv
@@ -14,6 +14,13 @@
   localparam int CROSSING_WRAP = 4096;
   localparam int LOOKAHEAD = 3;
   localparam int MAX_STRETCH = 4;
+  localparam int BOARDS = 5;
+  localparam int BOARD_HALF_STRIPS = 32;
+
+  // The board mask of a crossing is the board_enable in force in the cycle before its beat 0, and
+  // both beats use it. A TRIGGER write whose handshake edge ends cycle h is in force from cycle
+  // h + 1, so it reaches the crossings whose beat 0 is at the pins from cycle h + 2 on.
+  localparam int MASK_FROM_HANDSHAKE = 2;
 
   localparam int PATTERN_LOW [ALL_PATTERNS][LAYERS] = '{
     '{-1, -1,  0, -1, -1, -1},
@@ -47,11 +54,13 @@
     logic [6:0] window_mask;
     logic [7:0] latency;
     logic [2:0] record_window;
+    logic [4:0] board_enable;
   } configuration_t;
 
-  // Each unit of the core may take a new register value at its own crossing
-  typedef enum int {HIT_STRETCH, KEY_SELECT, ANODE_WINDOW, COINCIDENCE, ACCEPT_QUEUE} unit_t;
-  localparam int UNITS = 5;
+  // Each unit of the core may take a new register value at its own crossing. The board mask
+  // takes it at exactly one crossing boundary.
+  typedef enum int {HIT_STRETCH, KEY_SELECT, ANODE_WINDOW, COINCIDENCE, ACCEPT_QUEUE, BOARD_MASK} unit_t;
+  localparam int UNITS = 6;
   typedef configuration_t unit_configuration_t [UNITS];
 
   typedef struct packed {
@@ -87,6 +96,15 @@
     return remainder < 0 ? remainder + base : remainder;
   endfunction
 
+  // Hits of the boards whose enable bit is 0 read as zero, in both beats
+  function automatic hits_t board_masked(hits_t hits, logic [BOARDS-1:0] board_enable);
+    hits_t result = hits;
+    for (int b = 0; b < BOARDS; b++)
+      if (!board_enable[b])
+        for (int l = 0; l < LAYERS; l++) result[l][BOARD_HALF_STRIPS * b +: BOARD_HALF_STRIPS] = '0;
+    return result;
+  endfunction
+
   function automatic logic [31:0] header_word(accept_t entry, bit error, int drops);
     return {8'ha5, 12'(modulo(entry.accept, CROSSING_WRAP)), 3'(entry.count), error, 8'(drops > 255 ? 255 : drops)};
   endfunction
@@ -170,7 +188,7 @@
       result_t result;
       candidate_t merged [2];
 
-      find_candidates(hits, configuration);
+      find_candidates(board_masked(hits, configuration[BOARD_MASK].board_enable), configuration);
       merge_candidates(merged);
 
       entry.crossing = crossing;
