--- a/tb/correlator_tb.sv
+++ b/tb/correlator_tb.sv
@@ -8,9 +8,9 @@
   localparam int TRIGGER = 0;
   localparam int WINDOW = 1;
   localparam int READOUT = 2;
-  localparam int UNIT_REGISTER [UNITS] = '{TRIGGER, TRIGGER, WINDOW, WINDOW, READOUT};
-  localparam logic [31:0] RESET_VALUE [3] = '{32'h0000_0034, 32'h0000_7f00, 32'h0000_0180};
-  localparam logic [31:0] FIELD_MASK [3] = '{32'h0000_0037, 32'h0000_7f0f, 32'h0000_07ff};
+  localparam int UNIT_REGISTER [UNITS] = '{TRIGGER, TRIGGER, WINDOW, WINDOW, READOUT, TRIGGER};
+  localparam logic [31:0] RESET_VALUE [3] = '{32'h0000_1f34, 32'h0000_7f00, 32'h0000_0180};
+  localparam logic [31:0] FIELD_MASK [3] = '{32'h0000_1f37, 32'h0000_7f0f, 32'h0000_07ff};
   localparam logic [31:0] IDENTIFIER = 32'h544d_4201;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -47,6 +47,7 @@
     int register;
     int handshake;
     int new_from;
+    int mask_from;
     logic [31:0] value;
   } change_t;
 
@@ -170,6 +171,7 @@
 
   // run state
   string test_name = "workload";
+  string then_name = "";
   int seed = 1;
   int errors = 0;
   int cycle = 0;
@@ -278,6 +280,7 @@
     result.window_mask = window[14:8];
     result.latency = readout[7:0];
     result.record_window = readout[10:8];
+    result.board_enable = trigger[12:8];
     return result;
   endfunction
 
@@ -328,6 +331,18 @@
     endcase
   endfunction
 
+  // The board mask of a crossing is known to the cycle, so it needs no model copies
+  function automatic int mask_count(int beat0);
+    int seen = 0;
+    int count = 0;
+    foreach (changes[j]) begin
+      if (changes[j].register != TRIGGER) continue;
+      seen++;
+      if (beat0 >= changes[j].mask_from) count = seen;
+    end
+    return count;
+  endfunction
+
   function automatic bit readout_settled(int beat0);
     for (int j = definite_count(READOUT, beat0); j < possible_count(READOUT, beat0); j++)
       if (register_after(READOUT, j + 1) != register_after(READOUT, j)) return 1'b0;
@@ -341,13 +356,14 @@
   endfunction
 
   // A write handshake at the edge that ends cycle handshake
-  function automatic void note_change(int register, int handshake, int new_from, logic [31:0] value);
+  function automatic void note_change(int register, int handshake, int new_from, int mask_from, logic [31:0] value);
     change_t change;
     if (register == READOUT && value != register_shadow[READOUT] && locked && last_accept_beat0 >= handshake - CHANGE_REACH)
       fail($sformatf("bench: READOUT changed %0d cycles after an accept", handshake - last_accept_beat0));
     change.register = register;
     change.handshake = handshake;
     change.new_from = new_from;
+    change.mask_from = mask_from;
     change.value = value;
     changes.push_back(change);
     register_shadow[register] = value;
@@ -424,6 +440,7 @@
           rest /= choice_count[u];
         end
         branch.applied[ACCEPT_QUEUE] = definite[READOUT];
+        branch.applied[BOARD_MASK] = mask_count(crossing_in.beat0);
         for (int u = 0; u < UNITS; u++) begin
           int a = branch.applied[u];
           unit_configuration[u] = configuration_of(register_after(TRIGGER, UNIT_REGISTER[u] == TRIGGER ? a : definite[TRIGGER]),
@@ -983,7 +1000,7 @@
         logic [31:0] value = ((register_shadow[register] & ~byte_mask) | (data & byte_mask)) & FIELD_MASK[register];
         bit legal = register == TRIGGER ? value[2:0] inside {[1:6]} : register == READOUT ? value[7:0] >= 16 && value[10:8] != 0 : 1'b1;
         if (!legal) return SLVERR;
-        note_change(register, c, c + CHANGE_SETTLED, value);
+        note_change(register, c, c + CHANGE_SETTLED, c + MASK_FROM_HANDSHAKE, value);
         return OKAY;
       end
       4: begin
@@ -1261,10 +1278,13 @@
     last_phase_event = -1000;
   endfunction
 
+  // The synchronized reset clears the registers at the second axi_clk edge after the pin falls,
+  // which ends cycle cleared, so the board mask takes the reset value as a write there would.
   function automatic void control_pin_low();
+    int cleared = cycle + (axi_clk ? 3 : 2);
     axi_rst_n = 1'b0;
     control_fall = cycle;
-    for (int r = 0; r < 3; r++) note_change(r, cycle, cycle + 8, RESET_VALUE[r]);
+    for (int r = 0; r < 3; r++) note_change(r, cycle, cycle + 8, cleared + MASK_FROM_HANDSHAKE, RESET_VALUE[r]);
     readout_quiet_until = cycle + 24;
   endfunction
 
@@ -1418,7 +1438,7 @@
   function automatic configuration_t random_configuration(output logic [31:0] trigger, output logic [31:0] window,
                                                            output logic [31:0] readout);
     int threshold = $urandom_range(3) == 0 ? $urandom_range(5, 3) : 4;
-    trigger = {26'b0, 2'($urandom_range(3)), 1'b0, 3'(threshold)};
+    trigger = {19'b0, 5'h1f, 2'b0, 2'($urandom_range(3)), 1'b0, 3'(threshold)};
     window = {17'b0, 7'($urandom_range(127) | 8), 4'b0, 4'($urandom_range(3))};
     readout = {21'b0, 3'($urandom_range(7, 1)), 8'($urandom_range(255, 16))};
     return configuration_of(trigger, window, readout);
@@ -1507,7 +1527,7 @@
       '{1, 0, 4, 4, 0, 6, 7, 0, 5}
     };
 
-    configure(32'h0000_0003, 32'h0000_7f00, 32'h0000_0710);
+    configure(32'h0000_1f03, 32'h0000_7f00, 32'h0000_0710);
     lock_core();
 
     // every shape in every group, with neighbouring groups never in successive crossings
@@ -1531,7 +1551,7 @@
     wait_crossings(600);
 
     for (int n = 0; n < 6; n++) begin
-      axi_write(8'h04, {26'b0, 2'($urandom_range(3)), 1'b0, 3'($urandom_range(5, 3))});
+      axi_write(8'h04, {19'b0, 5'h1f, 2'b0, 2'($urandom_range(3)), 1'b0, 3'($urandom_range(5, 3))});
       wait_crossings(300);
     end
 
@@ -1608,7 +1628,7 @@
 
     send_idle(30);
     wait_sent();
-    axi_write(8'h04, 32'h0000_0016);
+    axi_write(8'h04, 32'h0000_1f16);
     send_idle(5);
     plan_probes(waiting);
     sent.delete();
@@ -1662,7 +1682,7 @@
     int weaker [3] = '{100, 20, 60};
     probe_t probes [$];
 
-    configure(32'h0000_0034, 32'h0000_7f00, 32'h0000_0710);
+    configure(32'h0000_1f34, 32'h0000_7f00, 32'h0000_0710);
     lock_core();
     ready_mode = READY_RANDOM;
     send_idle(20);
@@ -1808,7 +1828,7 @@
     int delayed;
     int farthest;
 
-    configure(32'h0000_0034, 32'h0000_7f00, 32'h0000_0710);
+    configure(32'h0000_1f34, 32'h0000_7f00, 32'h0000_0710);
     lock_core();
     ready_mode = READY_RANDOM;
     send_idle(20);
@@ -1956,7 +1976,7 @@
     stimulus_t x;
     int start [SLICES];
 
-    configure(32'h0000_0002, 32'h0000_7f00, 32'h0000_0710);
+    configure(32'h0000_1f02, 32'h0000_7f00, 32'h0000_0710);
     lock_core();
     ready_mode = READY_RANDOM;
     send_idle(20);
@@ -1987,7 +2007,7 @@
     int mark;
     int burst;
 
-    configure(32'h0000_0034, 32'h0000_7f00, 32'h0000_0710);
+    configure(32'h0000_1f34, 32'h0000_7f00, 32'h0000_0710);
     lock_core();
     random_traffic = 1'b1;
     accept_per_mille = 0;
@@ -2123,7 +2143,7 @@
     int mark;
     int drops = 0;
 
-    configure(32'h0000_0034, 32'h0000_7f00, 32'h0000_0228);
+    configure(32'h0000_1f34, 32'h0000_7f00, 32'h0000_0228);
     lock_core();
     random_traffic = 1'b1;
     accept_per_mille = 0;
@@ -2204,7 +2224,7 @@
     stimulus_t x;
     int cut;
 
-    configure(32'h0000_0013, 32'h0000_3e02, 32'h0000_021e);
+    configure(32'h0000_1f13, 32'h0000_3e02, 32'h0000_021e);
     lock_core();
     random_traffic = 1'b1;
     accept_per_mille = 30;
@@ -2229,7 +2249,7 @@
       track_limit = 10;
       wait_crossings(3);
       fork
-        axi_transfer(k % 2 == 0, 8'h04, 32'h0000_0013, 4'hf, k % 2 == 1, 8'h10, k, result);
+        axi_transfer(k % 2 == 0, 8'h04, 32'h0000_1f13, 4'hf, k % 2 == 1, 8'h10, k, result);
         begin
           repeat (k) first_half();
           core_low_at(k);
@@ -2267,7 +2287,7 @@
     // A single stretch counter that the reset missed then reports a key in the first crossings
     // after the lock. The reset pin falls after the hits have entered the stretch and before the
     // stretch has run out.
-    axi_write(8'h04, 32'h0000_0031);
+    axi_write(8'h04, 32'h0000_1f31);
     send_idle(10);
     wait_sent();
     x = empty_crossing();
@@ -2296,7 +2316,7 @@
     int threshold_four;
     int mark;
 
-    configure(32'h0000_0034, 32'h0000_7f00, 32'h0000_0314);
+    configure(32'h0000_1f34, 32'h0000_7f00, 32'h0000_0314);
     lock_core();
     random_traffic = 1'b1;
     accept_per_mille = 30;
@@ -2311,7 +2331,7 @@
           0: axi_transfer(1'b1, 8'h0c, 32'h0000_0314, 4'hf, 1'b1, 8'h04, 0, result);
           1: axi_transfer(1'b1, 8'h0c, 32'h0000_0314, 4'hf, 1'b0, 8'h00, 1, result);
           2: axi_transfer(1'b0, 8'h00, 32'h0, 4'h0, 1'b1, 8'h08, 2, result);
-          default: axi_transfer(1'b1, 8'h04, 32'h0000_0034, 4'hf, 1'b1, 8'h10, 3, result);
+          default: axi_transfer(1'b1, 8'h04, 32'h0000_1f34, 4'hf, 1'b1, 8'h10, 3, result);
         endcase
         begin
           repeat (k) first_half();
@@ -2342,7 +2362,7 @@
     // the trigger takes the reset threshold
     random_traffic = 1'b0;
     drain();
-    axi_write(8'h04, 32'h0000_0036);
+    axi_write(8'h04, 32'h0000_1f36);
     send_idle(20);
     threshold_six = next_free_crossing();
     for (int n = 0; n < 3; n++) begin
@@ -2390,7 +2410,7 @@
       tracks_after_reset();
       fork
         begin
-          first_access_after_control_release(8'h04, 32'h0000_0013 + 32'(k), 8'h00);
+          first_access_after_control_release(8'h04, 32'h0000_1f13 + 32'(k), 8'h00);
           check_configuration();
         end
         lock_core();
@@ -2462,7 +2482,7 @@
 
     // core reset; the TRIGGER writes change the threshold
     for (int n = 0; n < 20; n++) begin
-      reset_around_transfer(1'b1, n / 2, n % 2, n % 4 < 2 ? 32'h0000_0033 : 32'h0000_0034);
+      reset_around_transfer(1'b1, n / 2, n % 2, n % 4 < 2 ? 32'h0000_1f33 : 32'h0000_1f34);
       check_configuration();
       wait_crossings(16);
     end
@@ -2486,7 +2506,7 @@
 
     first_half();
     s_axi_awaddr = 8'h04;
-    s_axi_wdata = 32'h0000_0023;
+    s_axi_wdata = 32'h0000_1f23;
     s_axi_wstrb = 4'hf;
     s_axi_awvalid = 1'b1;
     s_axi_wvalid = 1'b1;
@@ -2498,10 +2518,10 @@
     second_half();
     if (s_axi_awready !== 1'b1 || s_axi_arready !== 1'b1) fail("first write and read behind no response not accepted");
     shadow_at_read = register_shadow;
-    void'(apply_write(8'h04, 32'h0000_0023, 4'hf, cycle, judged));
+    void'(apply_write(8'h04, 32'h0000_1f23, 4'hf, cycle, judged));
 
     first_half();
-    s_axi_wdata = 32'h0000_0014;
+    s_axi_wdata = 32'h0000_1f14;
     s_axi_araddr = 8'h04;
     repeat (2) begin
       second_half();
@@ -2522,7 +2542,7 @@
     second_half();
     if (s_axi_awready !== 1'b1 || s_axi_arready !== 1'b1) fail("write and read behind taken responses not accepted");
     shadow_at_read = register_shadow;
-    void'(apply_write(8'h04, 32'h0000_0014, 4'hf, cycle, judged));
+    void'(apply_write(8'h04, 32'h0000_1f14, 4'hf, cycle, judged));
 
     first_half();
     s_axi_awvalid = 1'b0;
@@ -2565,7 +2585,7 @@
     check_crossing();
 
     // a write and a read of one register in the same cycle
-    axi_transfer(1'b1, 8'h04, 32'h0000_0025, 4'hf, 1'b1, 8'h04, 0, result);
+    axi_transfer(1'b1, 8'h04, 32'h0000_1f25, 4'hf, 1'b1, 8'h04, 0, result);
     axi_transfer(1'b1, 8'h08, 32'h0000_6f00, 4'hf, 1'b1, 8'h08, 0, result);
     check_configuration();
 
@@ -2573,13 +2593,13 @@
     axi_write(8'h08, 32'hffff_ff10, 4'b0001);
     axi_write(8'h0c, 32'h0000_0000, 4'b0010);
     axi_write(8'h0c, 32'hffff_ff20, 4'b0001);
-    axi_write(8'h04, 32'h0000_0000, 4'b0010);
+    axi_write(8'h04, 32'h0000_1f00, 4'b0010);
     axi_write(8'h04, 32'hffff_ff13, 4'b0001);
     axi_write(8'h08, 32'h0000_7700, 4'b0010);
     check_configuration();
 
     // responses held until taken
-    axi_transfer(1'b1, 8'h04, 32'h0000_0034, 4'hf, 1'b0, 8'h00, 3, result);
+    axi_transfer(1'b1, 8'h04, 32'h0000_1f34, 4'hf, 1'b0, 8'h00, 3, result);
     axi_transfer(1'b0, 8'h00, 32'h0, 4'h0, 1'b1, 8'h0c, 2, result);
     axi_transfer(1'b1, 8'h10, 32'h0, 4'hf, 1'b1, 8'h14, 4, result);
     requests_behind_responses();
@@ -2599,7 +2619,7 @@
     // configuration writes during traffic
     for (int n = 0; n < 8; n++) begin
       wait_crossings($urandom_range(40, 5));
-      if (n % 2 == 0) axi_write(8'h04, {26'b0, 2'($urandom_range(3)), 1'b0, 3'($urandom_range(5, 3))});
+      if (n % 2 == 0) axi_write(8'h04, {19'b0, 5'h1f, 2'b0, 2'($urandom_range(3)), 1'b0, 3'($urandom_range(5, 3))});
       else axi_write(8'h08, {17'b0, 7'($urandom_range(127)), 8'h00});
     end
     check_configuration();
@@ -2650,6 +2670,351 @@
     drain();
   endtask
 
+  // board mask: common steps
+
+  // The first crossing whose beat 0 is at the pins in cycle from or later
+  function automatic int crossing_at(int from);
+    return from <= lock_cycle ? 0 : (from - lock_cycle + 1) / 2;
+  endfunction
+
+  // Byte 1 alone, so the threshold stays and the write is always taken. Returns the first crossing
+  // that the new enables reach.
+  task automatic write_boards(logic [4:0] enable, output int first);
+    axi_result_t result;
+    axi_transfer(1'b1, 8'h04, {19'b0, enable, 8'h00}, 4'b0010, 1'b0, '0, 0, result);
+    if (result.lost) fail("board enable write lost");
+    first = crossing_at(result.write_handshake + MASK_FROM_HANDSHAKE);
+  endtask
+
+  task automatic expect_trigger(logic [31:0] value, string what);
+    logic [31:0] data;
+    logic [1:0] response;
+    axi_read(8'h04, data, response);
+    if (response !== OKAY || data !== value)
+      fail($sformatf("%s: TRIGGER reads %h (%b), expected %h", what, data, response, value));
+  endtask
+
+  task automatic write_trigger(logic [31:0] data, logic [3:0] strobe, logic [1:0] response, string what);
+    axi_result_t result;
+    axi_transfer(1'b1, 8'h04, data, strobe, 1'b0, '0, 0, result);
+    if (result.lost || result.write_response !== response)
+      fail($sformatf("%s: TRIGGER write of %h with strobes %b answered %b, expected %b", what, data, strobe,
+                     result.write_response, response));
+  endtask
+
+  function automatic void expect_no_key_between(int first, int last, int low, int high, string what);
+    for (int n = first; n <= last; n++)
+      for (int s = 0; s < 2; s++) begin
+        logic [31:0] stub = stub_of(n, s);
+        if (stub[31] && int'(stub[26:19]) >= low && int'(stub[26:19]) <= high)
+          fail($sformatf("%s: crossing %0d slot %0d is %h, key inside a masked board", what, n, s, stub));
+      end
+  endfunction
+
+  function automatic bit key_reported(int crossing_out, int key);
+    for (int s = 0; s < 2; s++) begin
+      logic [31:0] stub = stub_of(crossing_out, s);
+      if (stub[31] && int'(stub[26:19]) == key) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // One track in the middle of each board, three crossings apart
+  task automatic send_board_tracks(output int start);
+    stimulus_t x;
+    send_idle(6);
+    start = next_free_crossing();
+    for (int b = 0; b < BOARDS; b++) begin
+      x = empty_crossing();
+      add_centred_track(x, BOARD_HALF_STRIPS * b + 16);
+      x.anode_stub[15:0] = anode(2, 40 + b, start + 3 * b);
+      send(x);
+      send_idle(2);
+    end
+    send_idle(6);
+    wait_sent();
+  endtask
+
+  function automatic void expect_board_tracks(int start, logic [4:0] enable, string what);
+    for (int b = 0; b < BOARDS; b++)
+      if (enable[b]) expect_stub(start + 3 * b, 0, BOARD_HALF_STRIPS * b + 16, 40 + b, 8, what);
+      else expect_stub_count(start + 3 * b, start + 3 * b, 0, what);
+  endfunction
+
+  // mask_boards: each board masked alone in random traffic, then all five
+
+  task automatic test_mask_boards();
+    int first [BOARDS + 1];
+    int last [BOARDS + 1];
+
+    configure(32'h0000_1f34, 32'h0000_7f00, 32'h0000_0710);
+    lock_core();
+    random_traffic = 1'b1;
+    track_limit = 4;
+    noise_percent = 40;
+    anode_percent = 90;
+    accept_per_mille = 30;
+    ready_mode = READY_RANDOM;
+    wait_crossings(40);
+
+    for (int b = 0; b <= BOARDS; b++) begin
+      write_boards(b < BOARDS ? 5'h1f & ~(5'd1 << b) : 5'h00, first[b]);
+      wait_crossings(60);
+      write_boards(5'h1f, last[b]);
+      wait_crossings(20);
+    end
+    random_traffic = 1'b0;
+    drain();
+
+    // A key more than five half-strips inside a board sees no other board, and the stretch holds a
+    // hit for at most four crossings.
+    for (int b = 0; b < BOARDS; b++)
+      expect_no_key_between(first[b] + MAX_STRETCH, last[b] - 1, BOARD_HALF_STRIPS * b + 6, BOARD_HALF_STRIPS * b + 25,
+                            $sformatf("board %0d masked", b));
+    expect_stub_count(first[BOARDS] + MAX_STRETCH, last[BOARDS] - 1, 0, "all boards masked");
+  endtask
+
+  // mask_edges: tracks on the keys beside a masked board full of noise
+
+  // Unmasked, the noise would report keys within two of each track, and their suppression or
+  // dead time would take the track. Tracks come every other crossing, since the stretch is one.
+  task automatic test_mask_edges();
+    stimulus_t x;
+    int start [BOARDS];
+    int first;
+
+    configure(32'h0000_1f04, 32'h0000_7f00, 32'h0000_0710);
+    lock_core();
+    ready_mode = READY_RANDOM;
+    send_idle(20);
+    wait_sent();
+
+    for (int b = 0; b < BOARDS; b++) begin
+      write_boards(5'h1f & ~(5'd1 << b), first);
+      send_idle(2);
+      start[b] = next_free_crossing();
+      for (int n = 0; n < 8; n++) begin
+        x = empty_crossing();
+        for (int l = 0; l < LAYERS; l++) x.hits[l][BOARD_HALF_STRIPS * b +: BOARD_HALF_STRIPS] = $urandom;
+        if (n % 2 == 0) begin
+          if (b > 0) add_centred_track(x, BOARD_HALF_STRIPS * b - 1);
+          if (b < BOARDS - 1) add_centred_track(x, BOARD_HALF_STRIPS * (b + 1));
+        end
+        x.anode_stub = {anode(1, 2 * b + 1, start[b] + n), anode(2, 2 * b, start[b] + n)};
+        send(x);
+      end
+      send_idle(6);
+      wait_sent();
+    end
+    write_boards(5'h1f, first);
+    drain();
+
+    for (int b = 0; b < BOARDS; b++)
+      for (int n = 0; n < 8; n += 2) begin
+        if (b > 0 && !key_reported(start[b] + n, BOARD_HALF_STRIPS * b - 1))
+          fail($sformatf("board %0d masked: key %0d not reported in crossing %0d", b, BOARD_HALF_STRIPS * b - 1, start[b] + n));
+        if (b < BOARDS - 1 && !key_reported(start[b] + n, BOARD_HALF_STRIPS * (b + 1)))
+          fail($sformatf("board %0d masked: key %0d not reported in crossing %0d", b, BOARD_HALF_STRIPS * (b + 1), start[b] + n));
+      end
+  endtask
+
+  // mask_phase: mask writes at both phases of the crossing, the first of them around the lock
+
+  // Every crossing has a six-layer track on board 2, at threshold 3 and stretch 1. Both beats
+  // unmasked give quality 8, both masked give no stub, and one beat alone would give quality 5.
+  // The first write's handshake edge ends cycle c0 + 3 and the lock comes lead cycles after it, so
+  // with lead 1 crossing 0 keeps the old mask and later writes land at the end of a beat 1 cycle,
+  // and with lead 2 crossing 0 takes the new mask and later writes land at the end of a beat 0 cycle.
+  task automatic mask_switches(int lead);
+    int crossings = 70;
+    logic [4:0] enable [4] = '{5'h1b, 5'h1f, 5'h1b, 5'h1f};
+    int first [4];
+    axi_result_t result;
+    stimulus_t x;
+    int c0;
+
+    pulse_resets(1'b1, 1'b0, 0, 2);
+    wait_cycles(6);
+    for (int n = 0; n < crossings; n++) begin
+      x = empty_crossing();
+      add_centred_track(x, n % 2 == 0 ? 70 : 86);
+      x.anode_stub[15:0] = anode(2, n, n);
+      send(x);
+    end
+
+    first_half();
+    c0 = cycle;
+    fork
+      axi_transfer(1'b1, 8'h04, {19'b0, enable[0], 8'h00}, 4'b0010, 1'b0, '0, 0, result, 1'b1);
+      begin
+        while (cycle < c0 + 2 + lead) @(negedge clk);
+        #(period_ns / 4.0);
+        lock_wanted = 1'b1;
+      end
+    join
+    while (!locked) @(negedge clk);
+    if (result.write_handshake != c0 + 3 || lock_cycle != c0 + 3 + lead)
+      fail($sformatf("bench: handshake in cycle %0d and lock in cycle %0d, planned %0d and %0d", result.write_handshake,
+                     lock_cycle, c0 + 3, c0 + 3 + lead));
+    first[0] = crossing_at(result.write_handshake + MASK_FROM_HANDSHAKE);
+
+    for (int k = 1; k < 4; k++) begin
+      wait_crossings(9 + 4 * k);
+      if (k == 2) begin
+        axi_transfer(1'b1, 8'h04, {19'b0, enable[k], 8'h03}, 4'hf, 1'b0, '0, 0, result);
+        first[k] = crossing_at(result.write_handshake + MASK_FROM_HANDSHAKE);
+      end else write_boards(enable[k], first[k]);
+    end
+    drain();
+
+    for (int n = 0; n < crossings; n++) begin
+      logic [4:0] in_force = 5'h1f;
+      string what = $sformatf("lead %0d, crossing %0d", lead, n);
+      for (int k = 0; k < 4; k++) if (n >= first[k]) in_force = enable[k];
+      if (in_force[2]) expect_stub(n, 0, n % 2 == 0 ? 70 : 86, n, 8, what);
+      else expect_stub_count(n, n, 0, what);
+    end
+    $display("board 2 mask from crossings %0d %0d %0d %0d with lead %0d", first[0], first[1], first[2], first[3], lead);
+  endtask
+
+  task automatic test_mask_phase();
+    configure(32'h0000_1f03, 32'h0000_7f00, 32'h0000_0180);
+    ready_mode = READY_RANDOM;
+    mask_switches(1);
+    mask_switches(2);
+  endtask
+
+  // mask_resets: a control reset alone and a core reset alone, each with a board masked
+
+  task automatic test_mask_resets();
+    int first;
+    int masked_three;
+    int reset_control;
+    int masked_one;
+
+    configure(RESET_VALUE[TRIGGER], RESET_VALUE[WINDOW], RESET_VALUE[READOUT]);
+    lock_core();
+    random_traffic = 1'b1;
+    track_limit = 4;
+    anode_percent = 90;
+    accept_per_mille = 30;
+    ready_mode = READY_RANDOM;
+    wait_crossings(40);
+
+    // control reset: the field returns to 0x1F
+    write_boards(5'h17, first);
+    wait_crossings(30);
+    send_board_tracks(masked_three);
+    wait_crossings(10);
+    pulse_resets(1'b0, 1'b1, 1, 3);
+    after_control_release();
+    expect_trigger(RESET_VALUE[TRIGGER], "after a control reset");
+    wait_crossings(10);
+    send_board_tracks(reset_control);
+    wait_crossings(30);
+    random_traffic = 1'b0;
+    drain();
+    expect_board_tracks(masked_three, 5'h17, "board 3 masked");
+    expect_board_tracks(reset_control, 5'h1f, "after a control reset");
+
+    // core reset: the mask stays, from the first crossing after the lock
+    random_traffic = 1'b1;
+    write_boards(5'h1d, first);
+    wait_crossings(30);
+    pulse_resets(1'b1, 1'b0, 2, 0);
+    lock_core();
+    expect_trigger(32'h0000_1d34, "after a core reset");
+    wait_crossings(30);
+    send_board_tracks(masked_one);
+    wait_crossings(30);
+    random_traffic = 1'b0;
+    drain();
+    expect_board_tracks(masked_one, 5'h1d, "board 1 masked through a core reset");
+    expect_no_key_between(MAX_STRETCH, masked_one - 1, BOARD_HALF_STRIPS + 6, BOARD_HALF_STRIPS + 25, "board 1 masked after the lock");
+  endtask
+
+  // mask_register: TRIGGER read-back, byte strobes and refused writes, with traffic running
+
+  task automatic test_mask_register();
+    configure(32'h0000_1f34, 32'h0000_7f00, 32'h0000_0180);
+    lock_core();
+    random_traffic = 1'b1;
+    track_limit = 4;
+    anode_percent = 90;
+    accept_per_mille = 30;
+    ready_mode = READY_RANDOM;
+    wait_crossings(30);
+    expect_trigger(32'h0000_1f34, "reset enables");
+
+    write_trigger(32'h0000_1534, 4'hf, OKAY, "whole word");
+    expect_trigger(32'h0000_1534, "whole word");
+    wait_crossings(20);
+    write_trigger(32'hffff_ea00, 4'b0010, OKAY, "byte 1 alone");
+    expect_trigger(32'h0000_0a34, "byte 1 alone");
+    wait_crossings(20);
+    write_trigger(32'hffff_ff25, 4'b0001, OKAY, "byte 0 alone");
+    expect_trigger(32'h0000_0a25, "byte 0 alone");
+    write_trigger(32'hffff_ffff, 4'b1100, OKAY, "bytes 2 and 3 alone");
+    expect_trigger(32'h0000_0a25, "bytes 2 and 3 alone");
+    wait_crossings(20);
+
+    // an illegal threshold refuses the enables written with it
+    write_trigger(32'h0000_1f30, 4'hf, SLVERR, "threshold 0");
+    write_trigger(32'h0000_1f37, 4'hf, SLVERR, "threshold 7");
+    write_trigger(32'h0000_1f00, 4'b0011, SLVERR, "threshold 0 in bytes 0 and 1");
+    expect_trigger(32'h0000_0a25, "after refused writes");
+    wait_crossings(20);
+
+    write_trigger(32'h0000_1f07, 4'b0010, OKAY, "byte 1 alone beside an illegal byte 0");
+    expect_trigger(32'h0000_1f25, "byte 1 alone beside an illegal byte 0");
+    wait_crossings(20);
+    random_traffic = 1'b0;
+    drain();
+  endtask
+
+  // A chained test starts, as the first one does, from both resets with the bench's defaults
+  task automatic restart();
+    random_traffic = 1'b0;
+    ready_mode = READY_HIGH;
+    drain();
+    pulse_resets(1'b1, 1'b1, 0, 2);
+    track_limit = 3;
+    noise_percent = 20;
+    anode_percent = 50;
+    accept_per_mille = 30;
+    outstanding_limit = 12;
+    late_percent = 10;
+    crowded = 1'b0;
+    ready_percent = 90;
+    hold_after_header = 0;
+    after_control_release();
+    wait_cycles(4);
+  endtask
+
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload();
+      "crowded": test_crowded();
+      "tracks": test_tracks();
+      "ranking": test_ranking();
+      "threshold": test_threshold();
+      "readout": test_readout();
+      "overflow": test_overflow();
+      "core_reset": test_core_reset();
+      "axi_reset": test_axi_reset();
+      "both_resets": test_both_resets();
+      "reset_cycles": test_reset_cycles();
+      "axi": test_axi();
+      "phase": test_phase();
+      "mask_boards": test_mask_boards();
+      "mask_edges": test_mask_edges();
+      "mask_phase": test_mask_phase();
+      "mask_resets": test_mask_resets();
+      "mask_register": test_mask_register();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin
     #(1.5e6);
     $display("BENCH FAIL watchdog: no verdict after 1.5 ms");
@@ -2659,6 +3024,7 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("then=%s", then_name));
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($urandom(seed));
     $display("test %s seed %0d period %.3f ns", test_name, seed, period_ns);
@@ -2669,22 +3035,12 @@
       axi_rst_n = 1'b0;
       start_run();
     end
-    case (test_name)
-      "workload": test_workload();
-      "crowded": test_crowded();
-      "tracks": test_tracks();
-      "ranking": test_ranking();
-      "threshold": test_threshold();
-      "readout": test_readout();
-      "overflow": test_overflow();
-      "core_reset": test_core_reset();
-      "axi_reset": test_axi_reset();
-      "both_resets": test_both_resets();
-      "reset_cycles": test_reset_cycles();
-      "axi": test_axi();
-      "phase": test_phase();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    run_test(test_name);
+    if (then_name != "") begin
+      $display("then %s", then_name);
+      restart();
+      run_test(then_name);
+    end
     finish_run();
   end
 
