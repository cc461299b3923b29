`timescale 1ns/1ps

// Self-checking testbench of the correlator, against correlator_model_pkg
module correlator_tb;
  import correlator_model_pkg::*;

  localparam int STUB_LATENCY = 13;
  localparam int TRIGGER = 0;
  localparam int WINDOW = 1;
  localparam int READOUT = 2;
  localparam int UNIT_REGISTER [UNITS] = '{TRIGGER, TRIGGER, WINDOW, WINDOW, READOUT, TRIGGER};
  localparam logic [31:0] RESET_VALUE [3] = '{32'h0000_1f34, 32'h0000_7f00, 32'h0000_0180};
  localparam logic [31:0] FIELD_MASK [3] = '{32'h0000_1f37, 32'h0000_7f0f, 32'h0000_07ff};
  localparam logic [31:0] IDENTIFIER = 32'h544d_4201;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // A record is written no earlier than this many cycles after its crossing's cycle 0, and
  // within 8 crossings of it (one cycle of margin on the latest).
  localparam int WRITE_EARLIEST = 4;
  localparam int WRITE_LATEST = 17;

  // A configuration write whose handshake ends cycle c reaches no crossing whose stubs left the
  // pins before cycle c - 1 (beat 0 up to c - 17) and every crossing whose beat 0 comes after the
  // response (from c + 3). The models step a crossing only once every write that may reach it is
  // known, and the stubs seen meanwhile wait for them.
  localparam int CHANGE_REACH = 16;
  localparam int CHANGE_SETTLED = 3;
  localparam int STEP_DELAY = CHANGE_REACH + 1;

  typedef struct {
    hits_t hits;
    logic [31:0] anode_stub;
    bit l1a;
    bit missing_first;
    bit extra_first;
  } stimulus_t;

  typedef struct {
    int crossing;
    int beat0;
    stimulus_t stimulus;
  } driven_t;

  typedef struct {
    int register;
    int handshake;
    int new_from;
    int mask_from;
    logic [31:0] value;
  } change_t;

  typedef struct {
    accept_t entry;
    int accept_cycle;
  } expected_packet_t;

  typedef struct {
    logic [31:0] header;
    logic [31:0] trailer;
    int words;
    int header_cycle;
    int trailer_cycle;
  } packet_log_t;

  typedef struct {
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    bit lost;
    int write_handshake;
    int read_handshake;
  } axi_result_t;

  class hypothesis;
    correlator_model model;
    int applied [UNITS];
  endclass

  // clocks
  real period_ns = 12.475;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // design
  // Both resets start high and fall after the first clk edge. A synchronizer that starts at 0 from
  // a random start would otherwise never give its clears a falling edge in simulation.
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic [479:0] hit_data = '0;
  logic hit_first = 1'b0;
  logic [31:0] anode_stub = '0;
  logic l1a = 1'b0;
  wire [63:0] correlated_stub;
  wire [31:0] readout_data;
  wire readout_valid;
  wire readout_last;
  logic readout_ready = 1'b0;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic test_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [23:0] scan_in = '0;
  wire [23:0] scan_out;

  correlator dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .hit_data(hit_data),
    .hit_first(hit_first),
    .anode_stub(anode_stub),
    .l1a(l1a),
    .correlated_stub(correlated_stub),
    .readout_data(readout_data),
    .readout_valid(readout_valid),
    .readout_last(readout_last),
    .readout_ready(readout_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "workload";
  string then_name = "";
  int seed = 1;
  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // reset pins, by the cycle in which each edge fell
  int core_fall = 0;
  int core_rise = -1;
  int control_fall = 0;
  int control_rise = -1;

  // crossing driver
  bit locked = 1'b0;
  bit lock_wanted = 1'b0;
  int lock_cycle = 0;
  int next_crossing = 0;
  stimulus_t directed [$];
  stimulus_t current;
  driven_t to_step [$];
  bit random_traffic = 1'b0;
  int track_limit = 3;
  int noise_percent = 20;
  int anode_percent = 50;
  int anode_percent_saved = 50;
  int accept_per_mille = 30;
  int outstanding_limit = 12;
  hits_t carried_hits [3] = '{default: '0};
  int late_percent = 10;
  bit crowded = 1'b0;
  int readout_quiet_until = 0;
  int first_in_reset_from = -1;

  // reference model copies, one per allowed order of configuration changes
  hypothesis hypotheses [$];
  int pattern_counts [$] = '{3, 4, 5, 6, 7, 8, 9};
  change_t changes [$];
  logic [31:0] register_start [3];
  logic [31:0] register_shadow [3];
  bit committed_known [int];
  logic [63:0] observed_of [int];

  // stub checks and figures
  int slots_checked = 0;
  int record_words_checked = 0;
  int first_slot_cycle = -1;
  int last_slot_cycle = -1;
  int latency_measured = -1;
  logic [63:0] pin_history [64];
  int latency_crossings [$];
  logic [63:0] latency_wanted [$];

  // stream
  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 90;
  int hold_after_header = 0;
  int hold_until = 0;
  int ready_orders [$][2];
  int words_taken = 0;
  expected_packet_t expected_packets [$];
  expected_packet_t packet;
  bit packet_active = 1'b0;
  int word_index = 0;
  int header_present = 0;
  int word_present = 0;
  int record_present = 0;
  bit trailer_must = 1'b0;
  bit trailer_may = 1'b0;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  logic [31:0] previous_data = '0;
  bit previous_last = 1'b0;
  int drop_cycles [$];
  packet_log_t packet_log [$];
  int packets_cut = 0;

  // phase errors as the bench expects them
  int last_phase_event = -1000;
  int last_phase_clear = -1000;
  bit phase_errors_on = 1'b0;
  int missing_next = 0;
  int forced_accepts = 0;

  // Outputs are not judged while the design runs from an unknown state before its first reset
  bit prelude = 1'b0;

  // AXI
  bit readout_write_busy = 1'b0;
  int last_accept_beat0 = -1000;

  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR %.1f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic int beat1_cycle(int crossing);
    return lock_cycle + 1 + 2 * crossing;
  endfunction

  // configuration in force

  function automatic configuration_t configuration_of(logic [31:0] trigger, logic [31:0] window, logic [31:0] readout);
    configuration_t result;
    result.threshold = trigger[2:0];
    result.stretch = trigger[5:4];
    result.anode_delay = window[3:0];
    result.window_mask = window[14:8];
    result.latency = readout[7:0];
    result.record_window = readout[10:8];
    result.board_enable = trigger[12:8];
    return result;
  endfunction

  // One queue of changes for all registers, because Verilator loses pushes to a queue picked by
  // a variable index from an array of queues.
  function automatic logic [31:0] register_after(int register, int count);
    logic [31:0] value = register_start[register];
    int seen = 0;
    foreach (changes[j]) begin
      if (changes[j].register != register || seen == count) continue;
      value = changes[j].value;
      seen++;
    end
    return value;
  endfunction

  function automatic int definite_count(int register, int beat0);
    int seen = 0;
    int count = 0;
    foreach (changes[j]) begin
      if (changes[j].register != register) continue;
      seen++;
      if (beat0 >= changes[j].new_from) count = seen;
    end
    return count;
  endfunction

  function automatic int possible_count(int register, int beat0);
    int seen = 0;
    int count = 0;
    foreach (changes[j]) begin
      if (changes[j].register != register) continue;
      seen++;
      if (beat0 >= changes[j].handshake - CHANGE_REACH) count = seen;
    end
    return count;
  endfunction

  // The fields that each unit reads
  function automatic logic [31:0] unit_setting(int unit, int count);
    logic [31:0] value = register_after(UNIT_REGISTER[unit], count);
    case (unit)
      HIT_STRETCH: return value & 32'h0000_0030;
      KEY_SELECT: return value & 32'h0000_0037;
      ANODE_WINDOW: return value & 32'h0000_000f;
      COINCIDENCE: return value & 32'h0000_7f00;
      default: return value;
    endcase
  endfunction

  // The board mask of a crossing is known to the cycle, so it needs no model copies
  function automatic int mask_count(int beat0);
    int seen = 0;
    int count = 0;
    foreach (changes[j]) begin
      if (changes[j].register != TRIGGER) continue;
      seen++;
      if (beat0 >= changes[j].mask_from) count = seen;
    end
    return count;
  endfunction

  function automatic bit readout_settled(int beat0);
    for (int j = definite_count(READOUT, beat0); j < possible_count(READOUT, beat0); j++)
      if (register_after(READOUT, j + 1) != register_after(READOUT, j)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic configuration_t definite_configuration(int beat0);
    return configuration_of(register_after(TRIGGER, definite_count(TRIGGER, beat0)),
                            register_after(WINDOW, definite_count(WINDOW, beat0)),
                            register_after(READOUT, definite_count(READOUT, beat0)));
  endfunction

  // A write handshake at the edge that ends cycle handshake
  function automatic void note_change(int register, int handshake, int new_from, int mask_from, logic [31:0] value);
    change_t change;
    if (register == READOUT && value != register_shadow[READOUT] && locked && last_accept_beat0 >= handshake - CHANGE_REACH)
      fail($sformatf("bench: READOUT changed %0d cycles after an accept", handshake - last_accept_beat0));
    change.register = register;
    change.handshake = handshake;
    change.new_from = new_from;
    change.mask_from = mask_from;
    change.value = value;
    changes.push_back(change);
    register_shadow[register] = value;
  endfunction

  // model copies

  // The pattern count is a parameter of the design, so every legal count starts with
  // its own model copy until the outputs rule it out.
  function automatic void fresh_hypotheses(int beat0);
    hypotheses.delete();
    foreach (pattern_counts[i]) begin
      hypothesis result = new;
      result.model = new(pattern_counts[i]);
      foreach (result.applied[u]) result.applied[u] = definite_count(UNIT_REGISTER[u], beat0);
      hypotheses.push_back(result);
    end
  endfunction

  function automatic void note_pattern_counts();
    int alive [$];
    foreach (hypotheses[i]) if (!(hypotheses[i].model.patterns inside {alive})) alive.push_back(hypotheses[i].model.patterns);
    if (alive.size() < pattern_counts.size()) begin
      pattern_counts = alive;
      if (alive.size() == 1) $display("pattern count %0d", alive[0]);
    end
  endfunction

  function automatic hypothesis clone(hypothesis original);
    hypothesis result = new;
    result.model = original.model.copy();
    result.applied = original.applied;
    return result;
  endfunction

  function automatic void step_models(driven_t crossing_in);
    hypothesis next [$];
    int definite [3];
    int possible [3];
    for (int r = 0; r < 3; r++) begin
      definite[r] = definite_count(r, crossing_in.beat0);
      possible[r] = possible_count(r, crossing_in.beat0);
    end
    foreach (hypotheses[i]) begin
      hypothesis original = hypotheses[i];
      int choices [UNITS][16];
      int choice_count [UNITS];
      int combinations = 1;

      // A later count with a setting already offered adds nothing, because the earlier one can still move on to it
      for (int u = 0; u < ACCEPT_QUEUE; u++) begin
        int r = UNIT_REGISTER[u];
        int low = original.applied[u] > definite[r] ? original.applied[u] : definite[r];
        logic [31:0] offered [16];
        choice_count[u] = 0;
        for (int count = low; count <= (possible[r] > low ? possible[r] : low) && choice_count[u] < 16; count++) begin
          logic [31:0] setting = unit_setting(u, count);
          bit repeated = 1'b0;
          for (int k = 0; k < choice_count[u]; k++) if (offered[k] == setting) repeated = 1'b1;
          if (repeated) continue;
          offered[choice_count[u]] = setting;
          choices[u][choice_count[u]] = count;
          choice_count[u]++;
        end
        combinations *= choice_count[u];
      end

      for (int n = combinations - 1; n >= 0; n--) begin
        hypothesis branch = n == 0 ? original : clone(original);
        unit_configuration_t unit_configuration;
        int rest = n;
        for (int u = 0; u < ACCEPT_QUEUE; u++) begin
          branch.applied[u] = choices[u][rest % choice_count[u]];
          rest /= choice_count[u];
        end
        branch.applied[ACCEPT_QUEUE] = definite[READOUT];
        branch.applied[BOARD_MASK] = mask_count(crossing_in.beat0);
        for (int u = 0; u < UNITS; u++) begin
          int a = branch.applied[u];
          unit_configuration[u] = configuration_of(register_after(TRIGGER, UNIT_REGISTER[u] == TRIGGER ? a : definite[TRIGGER]),
                                                   register_after(WINDOW, UNIT_REGISTER[u] == WINDOW ? a : definite[WINDOW]),
                                                   register_after(READOUT, definite[READOUT]));
        end
        void'(branch.model.step(crossing_in.stimulus.hits, crossing_in.stimulus.anode_stub, unit_configuration));
        next.push_back(branch);
      end
    end
    hypotheses = next;
    if (hypotheses.size() > 2000) begin
      fail($sformatf("%0d model copies after configuration changes; keeping the first", hypotheses.size()));
      hypotheses = '{hypotheses[0]};
    end
  endfunction

  // Copies in the same state merge into one that has applied no unit's change that either had not,
  // so whatever either could still do, the merged copy can do too.
  function automatic void merge_hypotheses();
    longint signatures [$];
    hypothesis kept [$];
    if (hypotheses.size() < 2) return;
    foreach (hypotheses[i]) begin
      longint signature = hypotheses[i].model.signature() * 131 + 64'(hypotheses[i].model.patterns);
      int found [$] = signatures.find_first_index(x) with (x == signature);
      if (found.size() > 0) begin
        foreach (hypotheses[i].applied[u])
          if (hypotheses[i].applied[u] < kept[found[0]].applied[u]) kept[found[0]].applied[u] = hypotheses[i].applied[u];
        continue;
      end
      signatures.push_back(signature);
      kept.push_back(hypotheses[i]);
    end
    hypotheses = kept;
  endfunction

  // correlated stubs

  typedef struct {
    int crossing;
    int cycle;
    logic [63:0] slot [2];
  } seen_stub_t;

  seen_stub_t seen_stubs [$];

  function automatic void observe_stub(int c, logic [63:0] seen);
    int offset;
    pin_history[c % 64] = seen;

    if (prelude || (c >= core_fall && c < core_fall + 4)) return;
    if (!locked || c < beat1_cycle(0) + STUB_LATENCY) begin
      if (seen !== '0) fail($sformatf("correlated_stub %h with no crossing due", seen));
      return;
    end

    offset = c - beat1_cycle(0) - STUB_LATENCY;
    if (offset % 2 == 0) begin
      seen_stub_t entry;
      entry.crossing = offset / 2;
      entry.cycle = c;
      entry.slot[0] = seen;
      seen_stubs.push_back(entry);
    end else if (seen_stubs.size() > 0) begin
      seen_stubs[$].slot[1] = seen;
    end
  endfunction

  // Both cycles of a crossing against every model copy, once the copies have its result
  function automatic void judge_stubs(int c);
    while (seen_stubs.size() > 0 && (seen_stubs.size() > 1 || c > seen_stubs[0].cycle + 1)) begin
      seen_stub_t entry = seen_stubs[0];
      hypothesis kept [$];
      logic [63:0] expected;
      kept.delete();
      if (hypotheses.size() == 0 || !hypotheses[0].model.result_of.exists(entry.crossing)) begin
        if (c > entry.cycle + 2 * STEP_DELAY) begin
          fail($sformatf("no model result for crossing %0d", entry.crossing));
          void'(seen_stubs.pop_front());
          continue;
        end
        return;
      end
      void'(seen_stubs.pop_front());

      expected = hypotheses[0].model.result_of[entry.crossing].correlated_stub;
      slots_checked++;
      if (first_slot_cycle < 0) first_slot_cycle = entry.cycle;
      last_slot_cycle = entry.cycle;
      if (expected != '0) begin
        latency_crossings.push_back(entry.crossing);
        latency_wanted.push_back(expected);
      end
      foreach (hypotheses[i])
        if (hypotheses[i].model.result_of.exists(entry.crossing)
            && hypotheses[i].model.result_of[entry.crossing].correlated_stub === entry.slot[0]
            && hypotheses[i].model.result_of[entry.crossing].correlated_stub === entry.slot[1])
          kept.push_back(hypotheses[i]);
      // The tests' own checks judge the pins, even where no model copy agreed with them
      if (kept.size() == 0) begin
        for (int s = 0; s < 2; s++)
          if (entry.slot[s] !== expected)
            fail($sformatf("crossing %0d slot %0d: correlated_stub %h, expected %h", entry.crossing, s, entry.slot[s], expected));
        observed_of[entry.crossing] = entry.slot[0];
        continue;
      end
      hypotheses = kept;
      note_pattern_counts();
      observed_of[entry.crossing] = entry.slot[0];
      observed_of.delete(entry.crossing - 8192);
      commit_record(entry.crossing);
      merge_hypotheses();
    end
  endfunction

  // A record is judged only where every model copy left alive agrees on it
  function automatic void commit_record(int crossing);
    logic [127:0] content = hypotheses[0].model.result_of[crossing].record;
    bit agreed = 1'b1;
    foreach (hypotheses[i]) if (hypotheses[i].model.result_of[crossing].record !== content) agreed = 1'b0;
    committed_known[crossing] = agreed;
    committed_known.delete(crossing - 1024);
  endfunction

  // First cycle at which each valid stub was at the pins, from the cycle of its last beat
  function automatic void measure_latency(int c);
    while (latency_crossings.size() > 0 && beat1_cycle(latency_crossings[0]) + 40 <= c) begin
      int crossing = latency_crossings.pop_front();
      logic [63:0] wanted = latency_wanted.pop_front();
      for (int k = 1; k < 40; k++)
        if (pin_history[(beat1_cycle(crossing) + k) % 64] === wanted) begin
          if (k > latency_measured) latency_measured = k;
          break;
        end
    end
  endfunction

  // written window, as far as the bench can know it

  function automatic int written_bound(int t, int delay);
    int span;
    int bound;
    if (!locked) return -1;
    span = t - delay - beat1_cycle(0);
    bound = span < 0 ? -1 : span / 2;
    return bound > next_crossing - 1 ? next_crossing - 1 : bound;
  endfunction

  function automatic window_state_t state_between(int record, int from_cycle, int to_cycle);
    return correlator_model::record_state(record, written_bound(from_cycle, WRITE_LATEST), written_bound(to_cycle, WRITE_EARLIEST));
  endfunction

  // stream

  function automatic void stream_reset();
    if (packet_active) packets_cut++;
    packet_active = 1'b0;
    expected_packets.delete();
    drop_cycles.delete();
    previous_valid = 1'b0;
  endfunction

  // READY_LOW still takes words for each queued order, from its first cycle until words_taken
  // reaches its count
  function automatic bit choose_ready(int c);
    if (c < hold_until) return 1'b0;
    while (ready_orders.size() > 0 && words_taken >= ready_orders[0][1]) void'(ready_orders.pop_front());
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return ready_orders.size() > 0 && c >= ready_orders[0][0];
      default: return $urandom_range(99) < ready_percent;
    endcase
  endfunction

  function automatic void take_header(logic [31:0] word, bit last, int c);
    int must = 0;
    int may = 0;
    bit error_must = 1'b0;
    bit error_may = 1'b0;
    int drops = int'(word[7:0]);
    if (word[31:24] != 8'ha5) begin
      fail($sformatf("stream word %h where a header was due", word));
      return;
    end
    if (last) fail("readout_last high with a header");
    if (expected_packets.size() == 0) begin
      fail($sformatf("header %h with no accept queued", word));
      return;
    end
    packet = expected_packets.pop_front();
    packet_active = 1'b1;
    word_index = 1;
    header_present = word_present;
    trailer_must = 1'b0;
    trailer_may = 1'b0;
    if (word[31:9] != 23'(header_word(packet.entry, 1'b0, 0) >> 9))
      fail($sformatf("header %h, expected accept %0d and %0d records", word, modulo(packet.entry.accept, CROSSING_WRAP),
                     packet.entry.count));

    for (int r = 0; r < packet.entry.count; r++) begin
      window_state_t state = state_between(packet.entry.start + r, header_present - 6, header_present);
      if (state == OUTSIDE) error_must = 1'b1;
      if (state != INSIDE) error_may = 1'b1;
    end
    if (word[8] && !error_may) fail($sformatf("header %h of accept %0d has the error flag with every record written", word,
                                              packet.entry.accept));
    if (!word[8] && error_must) fail($sformatf("header %h of accept %0d lacks the error flag for a record outside the window",
                                               word, packet.entry.accept));

    foreach (drop_cycles[i]) begin
      if (drop_cycles[i] + 6 < header_present) must++;
      if (drop_cycles[i] < header_present) may++;
    end
    if (drops < (must > 255 ? 255 : must) || drops > (may > 255 ? 255 : may))
      fail($sformatf("header %h counts %0d drops, expected %0d to %0d", word, drops, must, may));
    for (int i = 0; i < drops && drop_cycles.size() > 0; i++) void'(drop_cycles.pop_front());
    foreach (hypotheses[i]) hypotheses[i].model.header_sent();
    packet_log.push_back('{header: word, trailer: '0, words: 1, header_cycle: header_present, trailer_cycle: 0});
  endfunction

  function automatic void take_record_word(logic [31:0] word, bit last, int c);
    int index = word_index - 1;
    int record = packet.entry.start + index / 4;
    int part = index % 4;
    window_state_t state;
    if (last) fail("readout_last high before the trailer");
    if (part == 0) begin
      record_present = word_present;
      if (state_between(record, record_present, record_present) == OUTSIDE) trailer_must = 1'b1;
    end
    state = state_between(record, packet.accept_cycle, c);
    if (state != INSIDE) trailer_may = 1'b1;
    if (state == INSIDE && committed_known.exists(record) && committed_known[record]) begin
      logic [31:0] expected = hypotheses[0].model.record_content(record) >> (32 * part);
      record_words_checked++;
      if (word !== expected)
        fail($sformatf("accept %0d record %0d word %0d: %h, expected %h", packet.entry.accept, record, part, word, expected));
    end
    word_index++;
    packet_log[$].words++;
  endfunction

  function automatic void take_trailer(logic [31:0] word, bit last, int c);
    logic [31:0] expected = trailer_word(packet.entry, 1'b0);
    if (!last) fail("trailer without readout_last");
    if ({word[31:9], word[7:0]} != {expected[31:9], expected[7:0]})
      fail($sformatf("trailer %h of accept %0d, expected %h", word, packet.entry.accept, expected));
    if (word[8] && !trailer_may) fail($sformatf("trailer %h of accept %0d has the error flag with every record inside the window",
                                                word, packet.entry.accept));
    if (!word[8] && trailer_must) fail($sformatf("trailer %h of accept %0d lacks the error flag for an overwritten record",
                                                 word, packet.entry.accept));
    packet_log[$].trailer = word;
    packet_log[$].words++;
    packet_log[$].trailer_cycle = c;
    packet_active = 1'b0;
    foreach (hypotheses[i]) hypotheses[i].model.packet_done();
  endfunction

  function automatic void take_word(logic [31:0] word, bit last, int c);
    if (!packet_active) take_header(word, last, c);
    else if (word_index <= 4 * packet.entry.count) take_record_word(word, last, c);
    else take_trailer(word, last, c);
  endfunction

  function automatic void watch_stream(int c);
    bit ready;
    bit quiet = c >= core_fall + 4 && (core_rise < core_fall || c <= core_rise + 1);
    bit free = c >= core_fall && c < core_fall + 4;
    if (prelude) begin
      readout_ready = 1'($urandom_range(1));
      return;
    end
    if (quiet && (readout_valid !== 1'b0 || readout_last !== 1'b0)) fail("readout_valid or readout_last high in core reset");
    if (!free && !quiet && previous_valid && !previous_ready
        && (readout_valid !== 1'b1 || readout_data !== previous_data || readout_last !== previous_last))
      fail($sformatf("stream word %h changed while readout_ready was low", previous_data));
    if (readout_valid === 1'b1 && !(previous_valid && !previous_ready)) word_present = c;
    ready = choose_ready(c);
    readout_ready = ready;
    if (!free && !quiet && readout_valid === 1'b1 && ready) begin
      bit was_header = !packet_active;
      take_word(readout_data, readout_last, c);
      words_taken++;
      if (was_header && packet_active && hold_after_header > 0) begin
        hold_until = c + 1 + hold_after_header;
        hold_after_header = 0;
      end
    end
    previous_valid = readout_valid === 1'b1;
    previous_ready = ready;
    previous_data = readout_data;
    previous_last = readout_last;
  endfunction

  // stimulus

  function automatic stimulus_t empty_crossing();
    stimulus_t result;
    result.hits = '0;
    result.anode_stub = '0;
    result.l1a = 1'b0;
    result.missing_first = 1'b0;
    result.extra_first = 1'b0;
    return result;
  endfunction

  function automatic void add_hit(ref stimulus_t crossing_in, input int layer, input int half_strip);
    if (half_strip >= 0 && half_strip < HALF_STRIPS) crossing_in.hits[layer][half_strip] = 1'b1;
  endfunction

  // Hits that make key the only best key of its neighbourhood, with pattern 0
  function automatic void add_centred_track(ref stimulus_t crossing_in, input int key, input int layer_count = 6);
    for (int l = 0; l < layer_count; l++) add_hit(crossing_in, l, l == 0 ? key - 1 : l == 1 ? key + 1 : key);
  endfunction

  // Hits at the offsets of the pattern farthest from the key, so no lower pattern finds them all.
  // The key layer comes first.
  function automatic void add_pattern_track(ref stimulus_t crossing_in, input int key, input int pattern, input int layer_count = 6);
    int order [LAYERS] = '{2, 0, 1, 3, 4, 5};
    for (int n = 0; n < layer_count; n++) begin
      int l = order[n];
      int low = PATTERN_LOW[pattern][l];
      int high = PATTERN_HIGH[pattern][l];
      add_hit(crossing_in, l, pattern == 0 ? key : key + (high >= -low ? high : low));
    end
  endfunction

  function automatic logic [15:0] anode(int quality, int wire_group, int bunch, bit accelerator = 1'b0);
    return {1'b1, 2'(quality), accelerator, 7'(wire_group), 5'(bunch)};
  endfunction

  function automatic int outstanding();
    return expected_packets.size() + int'(packet_active);
  endfunction

  // Some tracks have their later layers one to three crossings late, so the stretch decides whether they count
  function automatic void add_random_track(ref stimulus_t crossing_in, input int key, input int pattern);
    int delay = $urandom_range(99) < late_percent ? $urandom_range(3, 1) : 0;
    int first_late = $urandom_range(5, 1);
    for (int l = 0; l < LAYERS; l++) begin
      int half_strip = key + PATTERN_LOW[pattern][l] + $urandom_range(PATTERN_HIGH[pattern][l] - PATTERN_LOW[pattern][l]);
      if ($urandom_range(99) < 12) continue;
      if (half_strip < 0 || half_strip >= HALF_STRIPS) continue;
      if (delay > 0 && l >= first_late) carried_hits[delay - 1][l][half_strip] = 1'b1;
      else crossing_in.hits[l][half_strip] = 1'b1;
    end
  endfunction

  // Crowded crossings put their tracks into one group of eight keys, or two groups side by side
  function automatic stimulus_t random_crossing(int c);
    stimulus_t result = empty_crossing();
    int tracks = $urandom_range(track_limit);
    int first_key = 8 * $urandom_range(19);
    result.hits = carried_hits[0];
    carried_hits[0] = carried_hits[1];
    carried_hits[1] = carried_hits[2];
    carried_hits[2] = '0;
    for (int t = 0; t < tracks; t++) begin
      int key = crowded ? first_key + $urandom_range(15) : $urandom_range(HALF_STRIPS - 1);
      add_random_track(result, key < HALF_STRIPS ? key : key - 8, $urandom_range(ALL_PATTERNS - 1));
    end
    for (int l = 0; l < LAYERS; l++)
      if ($urandom_range(99) < noise_percent) result.hits[l][$urandom_range(HALF_STRIPS - 1)] = 1'b1;
    for (int s = 0; s < 2; s++)
      if ($urandom_range(99) < anode_percent)
        result.anode_stub[16 * s +: 16] = anode($urandom_range(3), $urandom_range(127), $urandom_range(31), 1'($urandom_range(1)));
      else if ($urandom_range(3) == 0)
        result.anode_stub[16 * s +: 16] = 16'($urandom_range(16'h7fff));
    result.l1a = $urandom_range(999) < accept_per_mille && outstanding() < outstanding_limit && !readout_write_busy
                 && c >= readout_quiet_until;
    if (phase_errors_on) result.extra_first = 1'b1;
    return result;
  endfunction

  function automatic stimulus_t next_stimulus(int c);
    stimulus_t result = directed.size() > 0 ? directed.pop_front() : random_traffic ? random_crossing(c) : empty_crossing();
    if (forced_accepts > 0) begin
      result.l1a = 1'b1;
      forced_accepts--;
    end
    if (missing_next > 0) begin
      result.missing_first = 1'b1;
      missing_next--;
    end
    return result;
  endfunction

  function automatic logic [479:0] beat_bits(hits_t hits, int beat);
    logic [479:0] bits;
    for (int h = 0; h < HALF_STRIPS; h++)
      for (int l = 0; l < 3; l++) bits[3 * h + l] = hits[l + 3 * beat][h];
    return bits;
  endfunction

  function automatic void drive_junk(bit first_allowed);
    hit_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                $urandom, $urandom, $urandom, $urandom, $urandom};
    anode_stub = $urandom;
    l1a = 1'($urandom_range(1));
    hit_first = first_allowed ? 1'($urandom_range(1)) : 1'b0;
  endfunction

  function automatic void drive(int c);
    bit in_reset = !rst_n || c <= core_rise + 1;
    if (prelude) begin
      drive_junk(1'b1);
      return;
    end
    if (in_reset) begin
      drive_junk(!rst_n && c > core_fall + 4 && c < core_fall + 8);
      if (first_in_reset_from >= 0 && c >= first_in_reset_from) begin
        hit_data = '0;
        hit_first = 1'b1;
        anode_stub = '0;
        l1a = 1'b0;
      end
      return;
    end
    if (!locked) begin
      if (!lock_wanted) begin
        drive_junk(1'b0);
        return;
      end
      locked = 1'b1;
      lock_wanted = 1'b0;
      first_in_reset_from = -1;
      lock_cycle = c;
      next_crossing = 0;
      to_step.delete();
      seen_stubs.delete();
      committed_known.delete();
      observed_of.delete();
      latency_crossings.delete();
      latency_wanted.delete();
      fresh_hypotheses(c);
    end

    if ((c - lock_cycle) % 2 == 0) begin
      driven_t entry;
      current = next_stimulus(c);
      hit_data = beat_bits(current.hits, 0);
      hit_first = !current.missing_first || next_crossing == 0;
      anode_stub = current.anode_stub;
      l1a = current.l1a;
      if (current.missing_first && next_crossing != 0) last_phase_event = c;
      if (current.l1a) accept_now(next_crossing, c);
      entry.crossing = next_crossing;
      entry.beat0 = c;
      entry.stimulus = current;
      to_step.push_back(entry);
      next_crossing++;
    end else begin
      hit_data = beat_bits(current.hits, 1);
      hit_first = current.extra_first;
      if (current.extra_first) last_phase_event = c;
      anode_stub = $urandom;
      l1a = 1'($urandom_range(1));
    end
  endfunction

  function automatic void accept_now(int crossing, int c);
    configuration_t configuration = definite_configuration(c);
    bit queued = 1'b0;
    expected_packet_t expected;
    last_accept_beat0 = c;
    if (!readout_settled(c)) fail($sformatf("bench: accept in crossing %0d while a READOUT change settles", crossing));
    foreach (hypotheses[i]) queued = hypotheses[i].model.accept(crossing, configuration);
    if (!queued) begin
      drop_cycles.push_back(c);
      return;
    end
    expected.entry = hypotheses[0].model.accept_queue[$];
    expected.accept_cycle = c;
    expected_packets.push_back(expected);
  endfunction

  // AXI watch, every clk cycle
  function automatic void watch_control(int c);
    if (prelude) return;
    if (c >= control_fall + 6 && (control_rise < control_fall || c <= control_rise + 1))
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail("AXI ready or response valid high in control reset");
  endfunction

  // Ready rule at every axi_clk edge, from the pins of the cycle before
  logic [6:0] axi_before = '0;
  bit axi_before_judged = 1'b0;

  always @(posedge axi_clk) begin
    bit settled;
    bit write_due;
    bit read_due;
    settled = axi_rst_n === 1'b1 && control_rise >= control_fall && cycle >= control_rise + 6;
    if (settled && axi_before_judged) begin
      write_due = axi_before[6] && axi_before[5] && !axi_before[4] && !axi_before[3];
      read_due = axi_before[2] && !axi_before[1] && !axi_before[0];
      if (s_axi_awready !== write_due || s_axi_wready !== write_due)
        fail($sformatf("s_axi_awready %b and s_axi_wready %b, expected %b", s_axi_awready, s_axi_wready, write_due));
      if (s_axi_arready !== read_due) fail($sformatf("s_axi_arready %b, expected %b", s_axi_arready, read_due));
    end
    axi_before = {s_axi_awvalid, s_axi_wvalid, s_axi_awready, s_axi_bvalid, s_axi_arvalid, s_axi_arready, s_axi_rvalid};
    axi_before_judged = settled;
  end

  always @(negedge clk) begin
    int c;
    c = cycle;
    observe_stub(c, correlated_stub);
    measure_latency(c);
    watch_stream(c);
    watch_control(c);
    while (to_step.size() > 0 && to_step[0].beat0 + STEP_DELAY <= c) step_models(to_step.pop_front());
    judge_stubs(c);
    drive(c);
  end

  // AXI master, driving in the first clk cycle of each axi_clk cycle and sampling in the second

  task automatic first_half();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  task automatic second_half();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  function automatic int register_index(logic [7:0] address);
    return int'(address[7:2]);
  endfunction

  // A handshake at the edge ending cycle c, against the two-stage core reset synchronizer
  function automatic bit core_surely_in_reset(int c);
    return c >= core_fall + 3 && (core_rise < core_fall || c <= core_rise + 1);
  endfunction

  function automatic bit core_surely_running(int c);
    return c <= core_fall + 1 || (core_rise >= core_fall && c >= core_rise + 2);
  endfunction

  function automatic void expect_read(logic [7:0] address, int c, logic [1:0] response, logic [31:0] data, logic [31:0] shadow [3]);
    int index = register_index(address);
    logic [1:0] wanted = OKAY;
    logic [31:0] value = '0;
    bit judged = 1'b1;
    case (index)
      0: value = IDENTIFIER;
      1, 2, 3: value = shadow[index - 1];
      4, 5: begin
        judged = 1'b0;
        if (core_surely_in_reset(c) && (response !== SLVERR || data !== '0))
          fail($sformatf("read of %h during core reset answered %b with %h", address, response, data));
        if (core_surely_running(c) && response !== OKAY)
          fail($sformatf("read of %h outside core reset answered %b", address, response));
      end
      default: wanted = DECERR;
    endcase
    if (judged && (response !== wanted || data !== value))
      fail($sformatf("read of %h answered %b with %h, expected %b with %h", address, response, data, wanted, value));
  endfunction

  function automatic logic [1:0] apply_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, int c, output bit judged);
    int index = register_index(address);
    logic [31:0] byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    judged = 1'b1;
    case (index)
      0, 5: return OKAY;
      1, 2, 3: begin
        int register = index - 1;
        logic [31:0] value = ((register_shadow[register] & ~byte_mask) | (data & byte_mask)) & FIELD_MASK[register];
        bit legal = register == TRIGGER ? value[2:0] inside {[1:6]} : register == READOUT ? value[7:0] >= 16 && value[10:8] != 0 : 1'b1;
        if (!legal) return SLVERR;
        note_change(register, c, c + CHANGE_SETTLED, c + MASK_FROM_HANDSHAKE, value);
        return OKAY;
      end
      4: begin
        if (core_surely_in_reset(c)) return SLVERR;
        judged = core_surely_running(c);
        return OKAY;
      end
      default: return DECERR;
    endcase
  endfunction

  // AXI master. Verilator inlines a task at every call, and the test coroutine then took far too long
  // to compile, so the transfer itself runs in one process and each call hands it the request and
  // waits. The call still releases the pins at its own clk edge, so the timing is unchanged.
  typedef struct {
    bit do_write;
    logic [7:0] write_address;
    logic [31:0] write_data;
    logic [3:0] strobe;
    bit do_read;
    logic [7:0] read_address;
    int response_wait;
    bit immediate;
    int started;
  } axi_request_t;

  axi_request_t axi_request;
  axi_result_t axi_outcome;
  int axi_requested = 0;
  int axi_served = 0;

  task automatic axi_handshakes(axi_request_t request, output axi_result_t result);
    bit write_pending = request.do_write;
    bit read_pending = request.do_read;
    bit write_open = request.do_write;
    bit read_open = request.do_read;
    bit write_judged = 1'b1;
    logic [1:0] write_expected = OKAY;
    int waited = 0;
    logic [1:0] held_response = '0;
    logic [31:0] held_data = '0;
    bit write_held = 1'b0;
    bit read_held = 1'b0;
    logic [31:0] shadow_at_read [3];
    logic [7:0] write_address = request.write_address;
    logic [7:0] read_address = request.read_address;
    logic [31:0] write_data = request.write_data;
    logic [3:0] strobe = request.strobe;
    int request_cycle;
    result.write_response = 'x;
    result.read_response = 'x;
    result.read_data = 'x;
    result.lost = 1'b0;
    result.write_handshake = -1;
    result.read_handshake = -1;

    // no accept may be in flight while the latency or window changes
    if (request.do_write && register_index(write_address) == 3) begin
      readout_write_busy = 1'b1;
      do first_half(); while (cycle < last_accept_beat0 + CHANGE_REACH + 4);
    end
    if (!request.immediate) first_half();
    s_axi_awaddr = write_address;
    s_axi_wdata = write_data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = request.do_write;
    s_axi_wvalid = request.do_write;
    s_axi_araddr = read_address;
    s_axi_arvalid = request.do_read;
    s_axi_bready = request.response_wait == 0;
    s_axi_rready = request.response_wait == 0;
    request_cycle = axi_clk === 1'b1 ? cycle + 1 : cycle;

    while (write_open || read_open) begin
      bit reset_seen;
      second_half();
      reset_seen = !axi_rst_n || control_fall >= request.started;
      if (reset_seen) begin
        result.lost = 1'b1;
        break;
      end
      // responses of earlier handshakes
      if (!write_pending && write_open && result.write_handshake < cycle) begin
        if (s_axi_bvalid !== 1'b1) fail($sformatf("no write response in the cycle after the handshake to %h", write_address));
        else if (write_held && s_axi_bresp !== held_response) fail("bresp changed while bready was low");
        else if (s_axi_bready) begin
          result.write_response = s_axi_bresp;
          write_open = 1'b0;
          if (write_judged && s_axi_bresp !== write_expected)
            fail($sformatf("write of %h to %h with strobes %b answered %b, expected %b", write_data, write_address, strobe,
                           s_axi_bresp, write_expected));
          if (s_axi_bresp === OKAY && register_index(write_address) == 4 && strobe[0]) begin
            if (write_data[0]) last_phase_clear = result.write_handshake;
            if (write_data[1]) foreach (hypotheses[i]) hypotheses[i].model.clear_overflow();
          end
        end else begin
          write_held = 1'b1;
          held_response = s_axi_bresp;
        end
      end
      if (!read_pending && read_open && result.read_handshake < cycle) begin
        if (s_axi_rvalid !== 1'b1) fail($sformatf("no read response in the cycle after the handshake from %h", read_address));
        else if (read_held && (s_axi_rresp !== result.read_response || s_axi_rdata !== held_data))
          fail("read response changed while rready was low");
        else if (s_axi_rready) begin
          result.read_response = s_axi_rresp;
          result.read_data = s_axi_rdata;
          read_open = 1'b0;
          expect_read(read_address, result.read_handshake, s_axi_rresp, s_axi_rdata, shadow_at_read);
        end else begin
          read_held = 1'b1;
          result.read_response = s_axi_rresp;
          held_data = s_axi_rdata;
        end
      end

      // handshakes; a read in the same cycle as a write sees the old value
      if (read_pending) begin
        if (s_axi_arready === 1'b1) begin
          if (cycle != request_cycle + 2)
            fail($sformatf("read of %h accepted %0d axi_clk cycles after its request", read_address, (cycle - request_cycle) / 2));
          read_pending = 1'b0;
          result.read_handshake = cycle;
          shadow_at_read = register_shadow;
        end else if (cycle == request_cycle + 2) fail($sformatf("read of %h not accepted in the cycle after its request", read_address));
      end
      if (write_pending) begin
        if (s_axi_awready !== s_axi_wready) fail("awready and wready apart");
        if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
          if (cycle != request_cycle + 2)
            fail($sformatf("write to %h accepted %0d axi_clk cycles after its request", write_address, (cycle - request_cycle) / 2));
          write_pending = 1'b0;
          result.write_handshake = cycle;
          write_expected = apply_write(write_address, write_data, strobe, cycle, write_judged);
        end else if (cycle == request_cycle + 2) fail($sformatf("write to %h not accepted in the cycle after its request", write_address));
      end
      if ((read_pending || write_pending) && cycle > request_cycle + 16) begin
        fail("AXI request never accepted");
        result.lost = 1'b1;
        break;
      end

      first_half();
      if (!write_pending) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (!read_pending) s_axi_arvalid = 1'b0;
      if (!write_pending && !read_pending) waited++;
      if (waited >= request.response_wait) begin
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
      end
    end

  endtask

  initial forever begin
    wait (axi_requested > axi_served);
    axi_handshakes(axi_request, axi_outcome);
    axi_served++;
  end

  task automatic axi_transfer(input bit do_write, input logic [7:0] write_address, input logic [31:0] write_data,
                              input logic [3:0] strobe, input bit do_read, input logic [7:0] read_address,
                              input int response_wait, output axi_result_t result, input bit immediate = 1'b0);
    int ticket;
    if (axi_requested != axi_served) fail("bench: AXI transfers overlap");
    axi_request = '{do_write: do_write, write_address: write_address, write_data: write_data, strobe: strobe, do_read: do_read,
                    read_address: read_address, response_wait: response_wait, immediate: immediate, started: cycle};
    axi_requested++;
    ticket = axi_requested;
    wait (axi_served >= ticket);
    result = axi_outcome;

    if (!result.lost) first_half();
    if (do_write && register_index(write_address) == 3) begin
      if (result.write_handshake > 0 && readout_quiet_until < result.write_handshake + 12)
        readout_quiet_until = result.write_handshake + 12;
      readout_write_busy = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    axi_result_t result;
    axi_transfer(1'b1, address, data, strobe, 1'b0, '0, 0, result);
    if (result.lost) fail($sformatf("write to %h lost", address));
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_result_t result;
    axi_transfer(1'b0, '0, '0, '0, 1'b1, address, 0, result);
    if (result.lost) fail($sformatf("read of %h lost", address));
    data = result.read_data;
    response = result.read_response;
  endtask

  task automatic configure(logic [31:0] trigger, logic [31:0] window, logic [31:0] readout);
    axi_write(8'h04, trigger);
    axi_write(8'h08, window);
    axi_write(8'h0c, readout);
  endtask

  task automatic check_configuration();
    logic [31:0] data;
    logic [1:0] response;
    for (int r = 0; r < 3; r++) axi_read(8'(4 + 4 * r), data, response);
  endtask

  // Fields given as -1 are not judged; phase_error follows the events the bench drove
  task automatic check_status(int overflow, int queue_level, int dropped);
    logic [31:0] data;
    logic [1:0] response;
    int read_cycle;
    bit phase_must;
    bit phase_may;
    axi_read(8'h10, data, response);
    read_cycle = cycle;
    phase_must = last_phase_event >= 0 && last_phase_event >= last_phase_clear - 1 && last_phase_event + 12 < read_cycle;
    phase_may = last_phase_event >= last_phase_clear - 1;
    if (response !== OKAY || data[15:13] !== '0 || data[7:2] !== '0 || (data[0] && !phase_may) || (!data[0] && phase_must)
        || (overflow >= 0 && data[1] !== 1'(overflow)) || (queue_level >= 0 && int'(data[12:8]) != queue_level)
        || (dropped >= 0 && int'(data[31:16]) != dropped))
      fail($sformatf("STATUS %h (%b), expected phase_error %0d overflow %0d queue_level %0d dropped %0d", data, response,
                     phase_must, overflow, queue_level, dropped));
  endtask

  task automatic check_crossing();
    logic [31:0] data;
    logic [1:0] response;
    int newest;
    axi_read(8'h14, data, response);
    newest = (cycle - lock_cycle) / 2;
    if (response !== OKAY || data[16] !== locked || data[31:17] !== '0 || data[15:12] !== '0
        || (locked && modulo(newest - int'(data[11:0]), CROSSING_WRAP) > 5) || (!locked && data[11:0] !== '0))
      fail($sformatf("CROSSING %h (%b), expected locked %0d near crossing %0d", data, response, locked, newest));
  endtask

  // crossings and waiting

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send(stimulus_t crossing_in);
    directed.push_back(crossing_in);
  endtask

  task automatic send_idle(int count);
    repeat (count) directed.push_back(empty_crossing());
  endtask

  task automatic wait_sent();
    while (directed.size() > 0) @(negedge clk);
    wait_cycles(2);
  endtask

  task automatic lock_core();
    lock_wanted = 1'b1;
    while (!locked) @(negedge clk);
  endtask

  // Let every driven crossing through the pipeline and every queued packet out
  task automatic drain();
    int limit = cycle + 20000;
    wait_sent();
    wait_cycles(2 * 20);
    while (outstanding() > 0 && cycle < limit) @(negedge clk);
    if (outstanding() > 0) fail($sformatf("%0d packets never arrived", outstanding()));
    wait_cycles(4);
  endtask

  function automatic int stubs_between(int first, int last);
    int count = 0;
    for (int n = first; n <= last; n++)
      if (observed_of.exists(n)) count += int'(observed_of[n][31]) + int'(observed_of[n][63]);
    return count;
  endfunction

  function automatic logic [31:0] stub_of(int crossing_out, int slot);
    return observed_of.exists(crossing_out) ? observed_of[crossing_out][32 * slot +: 32] : '0;
  endfunction

  function automatic void expect_stub(int crossing_out, int slot, int key, int wire_group, int quality, string what);
    logic [31:0] stub = stub_of(crossing_out, slot);
    if (!stub[31] || int'(stub[26:19]) != key || int'(stub[14:8]) != wire_group || int'(stub[30:27]) != quality)
      fail($sformatf("%s: crossing %0d slot %0d is %h, expected key %0d wire group %0d quality %0d", what, crossing_out, slot, stub,
                     key, wire_group, quality));
  endfunction

  // resets; each pin edge lands a quarter clk cycle off the clock edges

  task automatic at_phase(int phase);
    @(posedge axi_clk);
    #(period_ns * (0.25 + 0.5 * phase));
  endtask

  // The crossings whose stubs are out are judged before the models are dropped
  function automatic void core_pin_falls();
    while (locked && to_step.size() > 0) step_models(to_step.pop_front());
    if (locked) judge_stubs(cycle);
    seen_stubs.delete();
    rst_n = 1'b0;
    core_fall = cycle;
    locked = 1'b0;
    lock_wanted = 1'b0;
    to_step.delete();
    directed.delete();
    stream_reset();
    last_phase_event = -1000;
  endfunction

  // The model steps behind a core reset are large, so they run in one process of their own and
  // each reset waits for it within the same time step.
  int core_falls_requested = 0;
  int core_falls_done = 0;

  initial forever begin
    wait (core_falls_requested > core_falls_done);
    core_pin_falls();
    core_falls_done++;
  end

  task automatic core_pin_low();
    core_falls_requested++;
    wait (core_falls_done == core_falls_requested);
  endtask

  // The synchronized reset clears the registers at the second axi_clk edge after the pin falls,
  // which ends cycle cleared, so the board mask takes the reset value as a write there would.
  function automatic void control_pin_low();
    int cleared = cycle + (axi_clk ? 3 : 2);
    axi_rst_n = 1'b0;
    control_fall = cycle;
    for (int r = 0; r < 3; r++) note_change(r, cycle, cycle + 8, cleared + MASK_FROM_HANDSHAKE, RESET_VALUE[r]);
    readout_quiet_until = cycle + 24;
  endfunction

  task automatic pulse_resets(bit core, bit control, int fall_phase, int release_phase, real length_ns = 110.0);
    at_phase(fall_phase);
    if (core) core_pin_low();
    if (control) control_pin_low();
    #(length_ns);
    at_phase(release_phase);
    if (core) begin
      rst_n = 1'b1;
      core_rise = cycle;
    end
    if (control) begin
      axi_rst_n = 1'b1;
      control_rise = cycle;
    end
  endtask

  // Both resets at exactly the given length, from any point in time
  task automatic exact_resets(bit core, bit control, real offset_ns, real length_ns);
    #(offset_ns);
    if (core) core_pin_low();
    if (control) control_pin_low();
    #(length_ns);
    if (core) begin
      rst_n = 1'b1;
      core_rise = cycle;
    end
    if (control) begin
      axi_rst_n = 1'b1;
      control_rise = cycle;
    end
  endtask

  // Returns at the second axi_clk edge after the control reset pin rose, so the next
  // request is at the pins in the first cycle after the synchronized release.
  task automatic after_control_release();
    int edges = 0;
    while (edges < 2) begin
      @(posedge axi_clk);
      edges++;
    end
  endtask

  // A write and a read at the pins in the first cycle after the synchronized control release.
  // axi_transfer fails either of them unless it is accepted in the cycle after its request.
  task automatic first_access_after_control_release(logic [7:0] write_address, logic [31:0] data, logic [7:0] read_address);
    axi_result_t result;
    after_control_release();
    axi_transfer(1'b1, write_address, data, 4'hf, 1'b1, read_address, 0, result);
    if (result.lost) fail($sformatf("first access after the control reset, to %h and %h, lost", write_address, read_address));
  endtask

  task automatic start_run();
    for (int r = 0; r < 3; r++) begin
      register_start[r] = RESET_VALUE[r];
      register_shadow[r] = RESET_VALUE[r];
    end
    changes.delete();
    wait_cycles(10);
    at_phase($urandom_range(3));
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_rise = cycle;
    control_rise = cycle;
    wait_cycles(6);
  endtask

  // The design first runs on junk at every input, the AXI slave included, with both resets high.
  // Both pins then fall together for exactly the minimum length, from whatever state that left.
  task automatic random_start();
    for (int r = 0; r < 3; r++) begin
      register_start[r] = RESET_VALUE[r];
      register_shadow[r] = RESET_VALUE[r];
    end
    changes.delete();
    prelude = 1'b1;
    repeat ($urandom_range(600, 300)) begin
      @(negedge clk);
      {s_axi_awvalid, s_axi_wvalid, s_axi_arvalid, s_axi_bready, s_axi_rready} = 5'($urandom);
      s_axi_awaddr = 8'(4 * $urandom_range(6));
      s_axi_araddr = 8'(4 * $urandom_range(6));
      s_axi_wdata = $urandom;
      s_axi_wstrb = 4'($urandom);
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;

    at_phase($urandom_range(3));
    #($urandom_range(800) * period_ns / 4000.0);
    prelude = 1'b0;
    core_pin_low();
    control_pin_low();
    #(100.0);
    forced_accepts = 1;
    ready_mode = READY_HIGH;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_rise = cycle;
    control_rise = cycle;
    fork
      first_access_after_control_release(8'h08, 32'h0000_3f00, 8'h04);
      lock_core();
    join
    check_configuration();
    check_status(0, -1, 0);
  endtask

  task automatic finish_run();
    if (latency_measured < 0) fail("no correlated stub was seen, so the latency was not measured");
    else if (latency_measured != STUB_LATENCY)
      fail($sformatf("latency %0d cycles, the specification's %0d", latency_measured, STUB_LATENCY));
    $display("FIGURE latency_cycles %0d", latency_measured < 0 ? 99 : latency_measured);
    $display("checked %0d crossings, %0d record words and %0d packets (%0d cut by a core reset)", slots_checked,
             record_words_checked, packet_log.size(), packets_cut);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // common test steps

  function automatic int next_free_crossing();
    return next_crossing + directed.size();
  endfunction

  task automatic send_accept_at(int accept_crossing);
    stimulus_t x = empty_crossing();
    while (next_free_crossing() < accept_crossing) send(empty_crossing());
    x.l1a = 1'b1;
    send(x);
  endtask

  task automatic wait_crossings(int count);
    int target = next_crossing + count;
    int limit = cycle + 4 * count + 200;
    while (next_crossing < target && cycle < limit) @(negedge clk);
    if (next_crossing < target) fail("crossings stopped");
  endtask

  task automatic wait_packets_out(int limit_cycles = 20000);
    int limit = cycle + limit_cycles;
    while (outstanding() > 0 && cycle < limit) @(negedge clk);
    if (outstanding() > 0) fail($sformatf("%0d packets still queued", outstanding()));
  endtask

  function automatic configuration_t random_configuration(output logic [31:0] trigger, output logic [31:0] window,
                                                           output logic [31:0] readout);
    int threshold = $urandom_range(3) == 0 ? $urandom_range(5, 3) : 4;
    trigger = {19'b0, 5'h1f, 2'b0, 2'($urandom_range(3)), 1'b0, 3'(threshold)};
    window = {17'b0, 7'($urandom_range(127) | 8), 4'b0, 4'($urandom_range(3))};
    readout = {21'b0, 3'($urandom_range(7, 1)), 8'($urandom_range(255, 16))};
    return configuration_of(trigger, window, readout);
  endfunction

  task automatic configure_randomly();
    logic [31:0] trigger;
    logic [31:0] window;
    logic [31:0] readout;
    void'(random_configuration(trigger, window, readout));
    configure(trigger, window, readout);
    $display("configuration TRIGGER %h WINDOW %h READOUT %h", trigger, window, readout);
  endtask

  function automatic void expect_packet_flags(int index, bit header_error, bit trailer_error, string what);
    if (index < 0 || index >= packet_log.size()) fail($sformatf("%s: no packet %0d", what, index));
    else if (packet_log[index].header[8] != header_error || packet_log[index].trailer[8] != trailer_error)
      fail($sformatf("%s: header %h trailer %h, expected error flags %0d and %0d", what, packet_log[index].header,
                     packet_log[index].trailer, header_error, trailer_error));
  endfunction

  function automatic void expect_key_between(int crossing_out, int slot, int low, int high, int wire_group, int quality, string what);
    logic [31:0] stub = stub_of(crossing_out, slot);
    if (!stub[31] || int'(stub[26:19]) < low || int'(stub[26:19]) > high || int'(stub[14:8]) != wire_group
        || int'(stub[30:27]) != quality)
      fail($sformatf("%s: crossing %0d slot %0d is %h, expected a key from %0d to %0d, wire group %0d, quality %0d", what,
                     crossing_out, slot, stub, low, high, wire_group, quality));
  endfunction

  function automatic void expect_stub_count(int first, int last, int count, string what);
    if (stubs_between(first, last) != count)
      fail($sformatf("%s: %0d stubs in crossings %0d to %0d, expected %0d", what, stubs_between(first, last), first, last, count));
  endfunction

  function automatic void expect_pattern(int crossing_out, int slot, int pattern, string what);
    logic [31:0] stub = stub_of(crossing_out, slot);
    if (!stub[31] || int'(stub[18:15]) != pattern)
      fail($sformatf("%s: crossing %0d slot %0d is %h, expected pattern %0d", what, crossing_out, slot, stub, pattern));
  endfunction

  // workload: sustained random traffic, two configurations

  task automatic test_workload();
    configure_randomly();
    lock_core();
    random_traffic = 1'b1;
    accept_per_mille = 40;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    wait_crossings(2500);

    random_traffic = 1'b0;
    wait_crossings(30);
    configure_randomly();
    wait_crossings(30);
    random_traffic = 1'b1;
    ready_percent = 60;
    wait_crossings(300);
    ready_percent = 95;
    wait_crossings(2200);

    random_traffic = 1'b0;
    drain();
    if (slots_checked > 0)
      $display("FIGURE cycles_per_crossing %.3f", real'(last_slot_cycle - first_slot_cycle + 2) / real'(slots_checked));
  endtask

  // crowded: many tracks in one group of keys, and most records read back

  task automatic test_crowded();
    // position, pattern and layer count of up to three tracks in one group of eight keys
    int shapes [14][9] = '{
      '{0, 0, 6, 3, 0, 6, 6, 0, 6},
      '{1, 0, 4, 4, 0, 4, 7, 0, 4},
      '{2, 0, 6, 5, 0, 6, -1, 0, 0},
      '{0, 0, 4, 7, 0, 4, -1, 0, 0},
      '{1, 1, 5, 6, 0, 4, -1, 0, 0},
      '{0, 0, 6, 3, 0, 5, -1, 0, 0},
      '{1, 0, 5, 6, 0, 4, -1, 0, 0},
      '{2, 0, 4, 7, 0, 5, -1, 0, 0},
      '{0, 1, 6, 4, 0, 6, -1, 0, 0},
      '{3, 2, 6, 6, 1, 6, -1, 0, 0},
      '{0, 3, 6, 5, 2, 6, -1, 0, 0},
      '{2, 0, 6, 5, 0, 4, -1, 0, 0},
      '{0, 0, 5, 3, 0, 5, 6, 0, 5},
      '{1, 0, 4, 4, 0, 6, 7, 0, 5}
    };

    configure(32'h0000_1f03, 32'h0000_7f00, 32'h0000_0710);
    lock_core();

    // Every shape in every group, with neighbouring groups never in successive crossings. One flat
    // loop, because Verilator unrolls short nested ones into the test's coroutine.
    for (int m = 0; m < 14 * 20; m++) begin
        int v = m / 20;
        int n = m % 20;
        stimulus_t x = empty_crossing();
        int group = (2 * n) % 20 + (n >= 10 ? 1 : 0);
        for (int t = 0; t < 3; t++)
          if (shapes[v][3 * t] >= 0) add_pattern_track(x, 8 * group + shapes[v][3 * t], shapes[v][3 * t + 1], shapes[v][3 * t + 2]);
        x.anode_stub = {anode(1, 8 * group + v, n), anode(3, (8 * group + 64) % 128, n)};
        send(x);
      end
    send_idle(10);
    wait_sent();
    random_traffic = 1'b1;
    crowded = 1'b1;
    track_limit = 5;
    late_percent = 30;
    anode_percent = 80;
    accept_per_mille = 150;
    wait_crossings(600);

    for (int n = 0; n < 6; n++) begin
      axi_write(8'h04, {19'b0, 5'h1f, 2'b0, 2'($urandom_range(3)), 1'b0, 3'($urandom_range(5, 3))});
      wait_crossings(300);
    end

    crowded = 1'b0;
    random_traffic = 1'b0;
    drain();
  endtask

  // tracks: one report per track, slice edges, chamber ends

  typedef struct {
    int layer;
    int half_strip;
    int key;
    int pattern;
    int crossing;
  } probe_t;

  // One probe for each half-strip of each layer that a slice reads, through the nearest of that
  // slice's keys whose pattern reaches it. Only patterns that every model copy still has are used.
  function automatic void plan_probes(ref probe_t probes [$]);
    int usable = ALL_PATTERNS;
    foreach (pattern_counts[i]) if (pattern_counts[i] < usable) usable = pattern_counts[i];
    probes.delete();

    // flat loops, because Verilator unrolls short nested ones into the test's coroutine
    for (int n = 0; n < SLICES * LAYERS * (SLICE_KEYS + 10); n++) begin
      int s = n / (LAYERS * (SLICE_KEYS + 10));
      int l = n / (SLICE_KEYS + 10) % LAYERS;
      int h = SLICE_KEYS * s - 5 + n % (SLICE_KEYS + 10);
      probe_t probe = '{layer: l, half_strip: h, key: -1, pattern: 0, crossing: -1};
      int kept = 99;
      if (h < 0 || h >= HALF_STRIPS) continue;
      for (int m = 0; m < SLICE_KEYS * usable; m++) begin
        int k = SLICE_KEYS * s + m / usable;
        int p = m % usable;
        int offset = h - k;
        int distance = offset < 0 ? -offset : offset;
        if (offset < PATTERN_LOW[p][l] || offset > PATTERN_HIGH[p][l] || distance >= kept) continue;
        probe.key = k;
        probe.pattern = p;
        kept = distance;
      end
      if (probe.key >= 0) probes.push_back(probe);
    end
  endfunction

  // The five other layers of a probe's track, at offsets inside its pattern
  function automatic void add_probe_track(ref stimulus_t crossing_in, input probe_t probe);
    for (int l = 0; l < LAYERS; l++) begin
      int low = PATTERN_LOW[probe.pattern][l];
      int high = PATTERN_HIGH[probe.pattern][l];
      if (l != probe.layer) add_hit(crossing_in, l, probe.key + (low + high) / 2);
    end
  endfunction

  function automatic bit probes_apart(probe_t a, probe_t b);
    int a_low = a.key < a.half_strip ? a.key : a.half_strip;
    int a_high = a.key > a.half_strip ? a.key : a.half_strip;
    int b_low = b.key < b.half_strip ? b.key : b.half_strip;
    int b_high = b.key > b.half_strip ? b.key : b.half_strip;
    return a_high + 16 < b_low || b_high + 16 < a_low;
  endfunction

  // Each probe puts its half-strip into one crossing and the other five layers of its track into
  // the last crossing that the stretch reaches, so at threshold 6 its key is reported only if the
  // stretch held that one hit. Two probes start in each crossing, clear of the others until their
  // dead time is over, and every crossing brings two anode stubs for them.
  task automatic send_stretch_probes(ref probe_t sent [$], input int stretch = 2);
    probe_t waiting [$];
    probe_t flight [$];
    probe_t started [$];
    stimulus_t x;

    send_idle(30);
    wait_sent();
    axi_write(8'h04, {19'b0, 5'h1f, 2'b0, 2'(stretch - 1), 4'h6});
    send_idle(5);
    plan_probes(waiting);
    sent.delete();
    while (waiting.size() > 0 || started.size() > 0) begin
      int crossing_now = next_free_crossing();
      int fresh = 0;
      x = empty_crossing();
      foreach (started[i]) if (started[i].crossing + stretch - 1 == crossing_now) add_probe_track(x, started[i]);
      flight = flight.find(p) with (p.crossing >= crossing_now - 2 * stretch + 1);
      started = started.find(p) with (p.crossing + stretch - 1 > crossing_now);
      for (int i = 0; i < waiting.size() && fresh < 2; i++) begin
        bit clear = 1'b1;
        foreach (flight[j]) if (!probes_apart(waiting[i], flight[j])) clear = 1'b0;
        if (!clear) continue;
        waiting[i].crossing = crossing_now;
        add_hit(x, waiting[i].layer, waiting[i].half_strip);
        started.push_back(waiting[i]);
        flight.push_back(waiting[i]);
        sent.push_back(waiting[i]);
        waiting.delete(i);
        i--;
        fresh++;
      end
      x.anode_stub = {anode(2, 100, crossing_now), anode(2, 101, crossing_now)};
      send(x);
    end
    send_idle(10);
    drain();
  endtask

  function automatic void expect_probes(probe_t sent [$], int stretch = 2);
    int missed = 0;
    foreach (sent[i]) begin
      logic [31:0] first = stub_of(sent[i].crossing + stretch - 1, 0);
      logic [31:0] second = stub_of(sent[i].crossing + stretch - 1, 1);
      if ((first[31] && int'(first[26:19]) == sent[i].key) || (second[31] && int'(second[26:19]) == sent[i].key)) continue;
      missed++;
      if (missed <= 5)
        fail($sformatf("stretch probe: layer %0d half-strip %0d held by the stretch, key %0d not reported in crossing %0d",
                       sent[i].layer, sent[i].half_strip, sent[i].key, sent[i].crossing + stretch - 1));
    end
    $display("%0d stretch probes, %0d missed", sent.size(), missed);
  endfunction

  task automatic test_tracks();
    stimulus_t x;
    int single;
    int pair;
    int edge_start [3];
    int ends;
    int dead;
    int boundary [3] = '{40, 80, 120};
    int weaker [3] = '{100, 20, 60};
    probe_t probes [$];

    configure(32'h0000_1f34, 32'h0000_7f00, 32'h0000_0710);
    lock_core();
    ready_mode = READY_RANDOM;
    send_idle(20);

    // one track, anode stubs in four crossings
    single = next_free_crossing();
    for (int n = 0; n < 4; n++) begin
      x = empty_crossing();
      if (n == 0) add_centred_track(x, 50);
      x.anode_stub[15:0] = anode(2, 20 + n, single + n);
      send(x);
    end
    send_accept_at(single + 16);
    send_idle(20);

    // two tracks three crossings apart
    pair = next_free_crossing();
    x = empty_crossing();
    add_centred_track(x, 50);
    x.anode_stub[15:0] = anode(1, 40, pair);
    send(x);
    send_idle(2);
    x = empty_crossing();
    add_centred_track(x, 90);
    x.anode_stub[15:0] = anode(1, 60, pair + 3);
    send(x);
    send_accept_at(pair + 16);
    send_idle(20);

    // a track across each slice boundary and a weaker one elsewhere
    for (int i = 0; i < 3; i++) begin
      edge_start[i] = next_free_crossing();
      x = empty_crossing();
      for (int l = 0; l < LAYERS; l++) add_hit(x, l, l < 3 ? boundary[i] - 1 : boundary[i]);
      add_centred_track(x, weaker[i], 5);
      x.anode_stub = {anode(2, 14 + i, edge_start[i]), anode(3, 11 + i, edge_start[i])};
      send(x);
      send_accept_at(edge_start[i] + 16);
      send_idle(20);
    end

    // tracks at the chamber ends
    ends = next_free_crossing();
    x = empty_crossing();
    for (int l = 0; l < LAYERS; l++) add_hit(x, l, l == 1 ? 1 : 0);
    x.anode_stub[15:0] = anode(1, 70, ends);
    send(x);
    send_idle(9);
    x = empty_crossing();
    for (int l = 0; l < LAYERS; l++) add_hit(x, l, l == 0 ? 158 : 159);
    x.anode_stub[15:0] = anode(1, 71, ends + 10);
    send(x);
    send_accept_at(ends + 16);
    send_idle(20);

    // key 39 reaches threshold in one crossing, key 40 of the next slice in the next
    dead = next_free_crossing();
    x = empty_crossing();
    for (int l = 0; l < 4; l++) add_hit(x, l, 39);
    x.anode_stub[15:0] = anode(2, 80, dead);
    send(x);
    x = empty_crossing();
    add_hit(x, 4, 40);
    x.anode_stub[15:0] = anode(2, 81, dead + 1);
    send(x);
    for (int n = 2; n < 5; n++) begin
      x = empty_crossing();
      x.anode_stub[15:0] = anode(2, 80 + n, dead + n);
      send(x);
    end
    send_accept_at(dead + 16);
    send_idle(20);

    // random tracks for the rest of the run
    drain();
    random_traffic = 1'b1;
    accept_per_mille = 30;
    wait_crossings(300);
    random_traffic = 1'b0;
    drain();

    // every half-strip held by the stretch
    send_stretch_probes(probes);

    expect_stub_count(single, single + 12, 1, "one track");
    expect_stub(single, 0, 50, 20, 8, "one track");
    expect_stub_count(pair, pair + 12, 2, "two tracks");
    expect_stub(pair, 0, 50, 40, 7, "first of two tracks");
    expect_stub(pair + 3, 0, 90, 60, 7, "second of two tracks");
    for (int i = 0; i < 3; i++) begin
      expect_stub_count(edge_start[i], edge_start[i] + 12, 2, "slice boundary");
      expect_key_between(edge_start[i], 0, boundary[i] - 2, boundary[i] + 1, 11 + i, 9, "slice boundary track");
      expect_stub(edge_start[i], 1, weaker[i], 14 + i, 7, "weaker track beside a slice boundary");
    end
    expect_key_between(ends, 0, 0, 1, 70, 7, "track at half-strip 0");
    expect_key_between(ends + 10, 0, 157, 159, 71, 7, "track at half-strip 159");
    expect_stub_count(dead, dead + 12, 1, "dead time across the slice edge");
    expect_stub(dead, 0, 39, 80, 6, "dead time across the slice edge");
    expect_probes(probes);
  endtask

  // ranking: anode order, pair order, window mask and delay

  task automatic quiet_window_change(logic [31:0] window);
    send_idle(30);
    wait_sent();
    axi_write(8'h08, window);
    send_idle(5);
  endtask

  // The specification gives the window only in terms of the delay in force, so
  // the delay is moved while the delay line and history hold no valid stub.
  task automatic quiet_anode_change(logic [31:0] window);
    anode_percent_saved = anode_percent;
    anode_percent = 0;
    wait_crossings(24);
    axi_write(8'h08, window);
    wait_crossings(24);
    anode_percent = anode_percent_saved;
  endtask

  // Tracks of full layer count in one crossing, with two anode stubs of unequal quality, so the
  // candidate order decides which key takes which stub. The records are read back.
  task automatic send_close_tracks(int key0, int pattern0, int key1, int pattern1, int key2 = -1, int pattern2 = 0);
    stimulus_t x = empty_crossing();
    int start = next_free_crossing();
    add_pattern_track(x, key0, pattern0);
    add_pattern_track(x, key1, pattern1);
    if (key2 >= 0) add_pattern_track(x, key2, pattern2);
    x.anode_stub = {anode(1, key1 % 128, start), anode(3, key0 % 128, start)};
    send(x);
    send_accept_at(start + 16);
  endtask

  // Every crossing has a six-layer track, keyed on one of four half-strips in turn so that no key is
  // dead, and two anode stubs whose wire group and bunch crossing give the crossing number. The
  // delay is written so that the handshake's first clk cycle carries beat 0 of a set crossing.
  // A raise by k brings back k crossings' stubs, which the window must still hold as used. The
  // stub qualities are random, so which stub of a crossing was paired differs from crossing to
  // crossing, and a used bit kept on the wrong crossing shows.
  task automatic raise_anode_delay();
    int crossings = 190;
    int write_at [$] = '{39, 90, 140};
    int delays [$] = '{15, 5, 10};
    int first_pairing [int];
    int pairings = 0;
    int repeats = 0;
    axi_result_t result;
    stimulus_t x;

    drain();
    pulse_resets(1'b1, 1'b0, 0, 2);
    wait_cycles(4);
    configure(32'h0000_1f04, 32'h0000_7f04, 32'h0000_0180);
    for (int n = 0; n < crossings; n++) begin
      x = empty_crossing();
      add_pattern_track(x, 10 + 37 * (n % 4), 0);
      x.anode_stub = {anode($urandom_range(3), n % 128, n / 128 % 16 + 16), anode($urandom_range(3), n % 128, n / 128 % 16)};
      send(x);
    end
    lock_core_with_axi_clk(1'b1);

    // beat 0 is in the first clk cycle of each axi_clk cycle, so a request put out at beat 0 of
    // the crossing before is taken at beat 0 of this one
    foreach (write_at[k]) begin
      while (cycle < lock_cycle + 2 * (write_at[k] - 1)) @(negedge clk);
      axi_transfer(1'b1, 8'h08, {17'b0, 7'h7f, 4'b0, 4'(delays[k])}, 4'hf, 1'b0, '0, 0, result, 1'b1);
      if (result.lost || result.write_handshake != beat1_cycle(write_at[k]))
        fail($sformatf("bench: WINDOW write ended cycle %0d, planned with beat 1 of crossing %0d in cycle %0d",
                       result.write_handshake, write_at[k], beat1_cycle(write_at[k])));
    end
    drain();

    for (int m = 0; m < 2 * crossings; m++) begin
      logic [31:0] stub = stub_of(m / 2, m % 2);
      int carried = int'(stub[14:3]);
      if (!stub[31]) continue;
      pairings++;
      if (first_pairing.exists(carried)) begin
        repeats++;
        fail($sformatf("anode delay raised: the stub of wire group %0d, bunch crossing %0d was paired in crossing %0d and again in %0d",
                       stub[14:8], stub[7:3], first_pairing[carried], m / 2));
      end else first_pairing[carried] = m / 2;
    end
    $display("anode delay raised and lowered: %0d pairs in %0d crossings, %0d of them with a stub paired before", pairings,
             crossings, repeats);
  endtask

  // Every line place that a pick can mark, one lone stub at a time. At each delay a stub is picked at
  // position p, and candidates two crossings later see it again at p + 2 and must leave it. Positions
  // 5 and 6 come back into view only when the delay rises, so those picks are followed by a raise of
  // four, written while crossing N + 5's beat 0 is at the pins, and the delay is then restored.
  task automatic mark_every_place();
    int writes_at [$];
    int write_values [$];
    int picks [$];
    int watch_first [$];
    int watch_last [$];
    logic [15:0] picked_stub [$];
    int n = 0;
    int block = 0;
    axi_result_t result;
    stimulus_t x;
    stimulus_t crossings [$];

    // plan
    for (int delay = 0; delay < 16; delay++) begin
      if (delay > 0) begin
        writes_at.push_back(n);
        write_values.push_back(delay);
        n += 8;
      end
      for (int position = 0; position < 7; position++) begin
        for (int slot = 0; slot < 2; slot++) begin
          int stub_crossing = n + 8;
          int pick = stub_crossing + delay + position - 3;
          bit raise = position >= 5;
          if (raise && delay > 11) continue;
          while (crossings.size() <= pick + (raise ? 18 : 8)) crossings.push_back(empty_crossing());
          picked_stub.push_back(anode($urandom_range(3), block % 128, block / 128 % 16 + 16 * slot));
          x = crossings[stub_crossing];
          x.anode_stub[16 * slot +: 16] = picked_stub[$];
          crossings[stub_crossing] = x;
          picks.push_back(pick);
          watch_first.push_back(pick + 2);
          watch_last.push_back(raise ? pick + 5 : pick + 2);
          for (int k = pick; k <= watch_last[$]; k++) begin
            if (k == pick + 1) continue;
            x = crossings[k];
            add_pattern_track(x, 10 + 37 * (k % 4), 0);
            crossings[k] = x;
          end
          if (raise) begin
            writes_at.push_back(pick + 5);
            write_values.push_back(delay + 4);
            writes_at.push_back(pick + 12);
            write_values.push_back(delay);
          end
          n = pick + (raise ? 18 : 8);
          block++;
        end
      end
    end

    drain();
    pulse_resets(1'b1, 1'b0, 0, 2);
    wait_cycles(4);
    configure(32'h0000_1f04, 32'h0000_7f00, 32'h0000_0180);
    foreach (crossings[c]) send(crossings[c]);
    lock_core_with_axi_clk(1'b1);

    foreach (writes_at[k]) begin
      while (cycle < lock_cycle + 2 * (writes_at[k] - 1)) @(negedge clk);
      axi_transfer(1'b1, 8'h08, {17'b0, 7'h7f, 4'b0, 4'(write_values[k])}, 4'hf, 1'b0, '0, 0, result, 1'b1);
      if (result.lost || result.write_handshake != beat1_cycle(writes_at[k]))
        fail($sformatf("bench: WINDOW write ended cycle %0d, planned with beat 1 of crossing %0d in cycle %0d",
                       result.write_handshake, writes_at[k], beat1_cycle(writes_at[k])));
    end
    drain();

    // the pick, and nothing for the stub afterwards
    foreach (picks[b]) begin
      logic [31:0] stub = stub_of(picks[b], 0);
      if (!stub[31] || stub[14:3] != picked_stub[b][11:0])
        fail($sformatf("line places: crossing %0d did not pick the lone stub %h, slot 0 is %h", picks[b], picked_stub[b], stub));
      for (int k = watch_first[b]; k <= watch_last[b]; k++) begin
        stub = stub_of(k, 0);
        if (stub[31])
          fail($sformatf("line places: the stub %h picked in crossing %0d was paired again in crossing %0d", picked_stub[b],
                         picks[b], k));
      end
    end
    $display("line places: %0d lone stubs picked over %0d crossings", picks.size(), crossings.size());
  endtask

  task automatic test_ranking();
    stimulus_t x;
    int equal;
    int distance;
    int ranked;
    int reversed;
    int masked;
    int closed;
    int delayed;
    int farthest;
    int close_cases [$][6];
    int group_cases [4];

    configure(32'h0000_1f34, 32'h0000_7f00, 32'h0000_0710);
    lock_core();
    ready_mode = READY_RANDOM;
    send_idle(20);

    // equal anode stubs at positions 2 and 4: the earlier crossing wins
    equal = next_free_crossing() + 1;
    x = empty_crossing();
    x.anode_stub[15:0] = anode(2, 11, equal - 1);
    send(x);
    x = empty_crossing();
    add_centred_track(x, 70);
    send(x);
    x = empty_crossing();
    x.anode_stub[15:0] = anode(2, 33, equal + 1);
    send(x);
    send_accept_at(equal + 15);
    send_idle(20);

    // distance from the centre before quality
    distance = next_free_crossing();
    x = empty_crossing();
    add_centred_track(x, 30);
    x.anode_stub[15:0] = anode(1, 5, distance);
    send(x);
    send_idle(1);
    x = empty_crossing();
    add_centred_track(x, 120);
    x.anode_stub[15:0] = anode(3, 99, distance + 2);
    send(x);
    send_accept_at(distance + 16);
    send_idle(20);

    // two candidates in one crossing
    ranked = next_free_crossing();
    x = empty_crossing();
    add_centred_track(x, 20);
    add_centred_track(x, 100, 4);
    x.anode_stub = {anode(3, 2, ranked), anode(0, 1, ranked)};
    send(x);
    send_idle(15);

    // the second candidate's pair has the higher combined quality
    reversed = next_free_crossing();
    x = empty_crossing();
    add_centred_track(x, 20, 5);
    add_centred_track(x, 100, 4);
    x.anode_stub[15:0] = anode(0, 7, reversed);
    send(x);
    x = empty_crossing();
    x.anode_stub[15:0] = anode(3, 8, reversed + 1);
    send(x);
    send_accept_at(ranked + 16);
    send_idle(20);

    // Ties and near ties between close keys, in every slice and across slice edges. The cases go
    // through a queue, because Verilator unrolls a loop of constant length into the coroutine.
    for (int i = 0; i < SLICES; i++) begin
      int base = SLICE_KEYS * i;
      close_cases.push_back('{base + 10, 0, base + 11, 0, -1, 0});
      close_cases.push_back('{base + 20, 0, base + 22, 0, -1, 0});
      close_cases.push_back('{base + 3, 1, base + 6, 0, -1, 0});
      close_cases.push_back('{base + 32, 0, base + 37, 0, base + 34, 2});
      close_cases.push_back('{base + 1, 0, base + 5, 0, base + 9, 0});
      close_cases.push_back('{base + 17, 3, base + 29, 1, base + 25, 1});
    end
    for (int b = 40; b < HALF_STRIPS; b += 40) begin
      close_cases.push_back('{b - 1, 0, b + 1, 0, -1, 0});
      close_cases.push_back('{b - 2, 1, b, 0, -1, 0});
      close_cases.push_back('{b - 30, 0, b + 10, 0, -1, 0});
    end
    foreach (close_cases[n])
      send_close_tracks(close_cases[n][0], close_cases[n][1], close_cases[n][2], close_cases[n][3], close_cases[n][4],
                        close_cases[n][5]);

    // centre masked
    quiet_window_change(32'h0000_7700);
    masked = next_free_crossing() + 1;
    x = empty_crossing();
    x.anode_stub[15:0] = anode(0, 51, masked - 1);
    send(x);
    x = empty_crossing();
    add_centred_track(x, 60);
    x.anode_stub[15:0] = anode(3, 50, masked);
    send(x);
    send_accept_at(masked + 15);

    // every position masked
    quiet_window_change(32'h0000_0000);
    closed = next_free_crossing();
    x = empty_crossing();
    add_centred_track(x, 60);
    x.anode_stub[15:0] = anode(3, 52, closed);
    send(x);
    send_accept_at(closed + 16);

    // anode delay 5 and 15
    quiet_window_change(32'h0000_7f05);
    delayed = next_free_crossing() + 5;
    x = empty_crossing();
    x.anode_stub[15:0] = anode(1, 60, delayed - 5);
    send(x);
    send_idle(4);
    x = empty_crossing();
    add_centred_track(x, 45);
    x.anode_stub[15:0] = anode(3, 61, delayed);
    send(x);
    send_accept_at(delayed + 16);

    quiet_window_change(32'h0000_7f0f);
    farthest = next_free_crossing() + 15;
    x = empty_crossing();
    x.anode_stub[15:0] = anode(2, 70, farthest - 15);
    send(x);
    send_idle(14);
    x = empty_crossing();
    add_centred_track(x, 45);
    send(x);
    send_accept_at(farthest + 16);

    // random traffic with a narrow, delayed window
    quiet_window_change(32'h0000_5d03);
    drain();
    random_traffic = 1'b1;
    accept_per_mille = 30;
    wait_crossings(400);
    random_traffic = 1'b0;
    drain();

    expect_stub_count(equal - 1, equal + 10, 1, "equal anode stubs around the centre");
    expect_stub(equal, 0, 70, 11, 8, "equal anode stubs around the centre");
    expect_stub(distance, 0, 30, 5, 7, "nearest anode stub");
    expect_stub(distance + 2, 0, 120, 99, 9, "own anode stub");
    expect_stub(ranked, 0, 20, 2, 9, "first pair");
    expect_stub(ranked, 1, 100, 1, 4, "second pair");
    expect_stub(reversed, 0, 100, 8, 7, "pair of the second candidate first");
    expect_stub(reversed, 1, 20, 7, 5, "pair of the first candidate second");
    expect_stub(masked, 0, 60, 51, 6, "centre masked");
    expect_stub_count(closed - 3, closed + 10, 0, "window closed");
    expect_stub(delayed, 0, 45, 60, 7, "anode delay 5");
    expect_stub(farthest, 0, 45, 70, 8, "anode delay 15");

    // The second key of slice 2's last group of eight ranks just above the first key of another
    // group (5 layers, patterns 0 and 2), and the best key of the slice sits in the last group too.
    quiet_window_change(32'h0000_7f00);
    for (int g = 0; g < 4; g++) begin
      group_cases[g] = next_free_crossing();
      x = empty_crossing();
      add_centred_track(x, 112);
      add_centred_track(x, 116, 5);
      add_pattern_track(x, 82 + 8 * g, 2, 5);
      x.anode_stub = {anode(1, 40 + g, group_cases[g]), anode(3, 20 + g, group_cases[g])};
      send(x);
      send_idle(8);
    end
    drain();
    for (int g = 0; g < 4; g++) begin
      expect_stub(group_cases[g], 0, 112, 20 + g, 9, "best key of slice 2");
      expect_stub(group_cases[g], 1, 116, 40 + g, 6, "second key of slice 2 over another group's first");
    end

    // anode delay raised while crossings are in flight
    raise_anode_delay();
    mark_every_place();
  endtask

  // threshold: two-layer tracks at threshold 2

  // Each slice's key 18 gets a key layer hit and a layer 0 hit three half-strips west. Patterns 0
  // to 2 find only the key layer and patterns 3 and 5 find both, so the best pattern is 3 with two
  // layers, and no other key reaches two.
  task automatic test_threshold();
    stimulus_t x;
    int start [SLICES];

    configure(32'h0000_1f02, 32'h0000_7f00, 32'h0000_0710);
    lock_core();
    ready_mode = READY_RANDOM;
    send_idle(20);

    for (int i = 0; i < SLICES; i++) begin
      int key = SLICE_KEYS * i + 18;
      start[i] = next_free_crossing();
      x = empty_crossing();
      add_hit(x, 2, key);
      add_hit(x, 0, key - 3);
      x.anode_stub[15:0] = anode(1, 30 + i, start[i]);
      send(x);
      send_accept_at(start[i] + 16);
      send_idle(20);
    end
    drain();

    for (int i = 0; i < SLICES; i++) begin
      expect_stub_count(start[i], start[i] + 12, 1, "two-layer track");
      expect_stub(start[i], 0, SLICE_KEYS * i + 18, 30 + i, 3, "two-layer track");
      expect_pattern(start[i], 0, 3, "two-layer track");
    end
  endtask

  // Far end of the written window, with the record count saturated. Two-record packets queue
  // behind a first packet while readout_ready is low, and each header is loaded at a set number of
  // cycles after beat 0 of its start crossing. The two packets of a pair share that offset and
  // have starts of opposite parity, so their header flags must agree.
  // The stream stops for 24 cycles after each header. The second record is then read well
  // outside the window, so no trailer lands at the edge, where the trailer check has no margin.
  task automatic window_end_round(int first_offset, int pairs, inout string flags);
    int latency = int'(register_shadow[READOUT][7:0]);
    int accept_crossing = next_free_crossing() + 2;
    int mark = packet_log.size();
    int base = words_taken;
    int loads [$];

    ready_mode = READY_LOW;
    send_accept_at(accept_crossing);
    for (int k = 0; k < 2 * pairs; k++) begin
      accept_crossing += k % 2 == 1 ? 25 : 24;
      send_accept_at(accept_crossing);
      loads.push_back(lock_cycle + 2 * (accept_crossing - latency) + first_offset + 2 * (k / 2));
    end

    // ten words a packet, three taken around the header load and seven after the stop
    ready_orders.push_back('{loads[0] - 30, base + 7});
    foreach (loads[k]) begin
      ready_orders.push_back('{loads[k], base + 10 * k + 10});
      ready_orders.push_back('{loads[k] + 27, base + 10 * k + 17});
    end
    while (ready_orders.size() > 0) @(negedge clk);
    ready_mode = READY_HIGH;
    wait_packets_out();

    if (packet_log.size() != mark + 1 + 2 * pairs) begin
      fail($sformatf("written window end: %0d packets, expected %0d", packet_log.size() - mark, 1 + 2 * pairs));
      return;
    end
    for (int j = 0; j < pairs; j++) begin
      packet_log_t earlier = packet_log[mark + 1 + 2 * j];
      packet_log_t later = packet_log[mark + 2 + 2 * j];
      flags = {flags, earlier.header[8] ? "1" : "0"};
      if (earlier.header[8] != later.header[8])
        fail($sformatf("written window end, %0d cycles after the start crossing: headers %h and %h differ in the error flag",
                       first_offset + 2 * j, earlier.header, later.header));
    end
  endtask

  // readout: latency limits, illegal writes, windows, overwrites

  task automatic test_readout();
    int mark;
    int burst;
    string flags = "";

    configure(32'h0000_1f34, 32'h0000_7f00, 32'h0000_0710);
    lock_core();
    random_traffic = 1'b1;
    accept_per_mille = 0;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    wait_crossings(40);

    // lowest latency
    mark = packet_log.size();
    forced_accepts = 1;
    wait_crossings(20);
    forced_accepts = 1;
    wait_crossings(20);
    wait_packets_out();
    expect_packet_flags(mark, 1'b0, 1'b0, "latency 16");
    expect_packet_flags(mark + 1, 1'b0, 1'b0, "latency 16");

    // window of three records
    axi_write(8'h0c, 32'h0000_0310);
    wait_crossings(5);
    forced_accepts = 2;
    wait_crossings(30);

    // illegal values leave the registers as they were
    axi_write(8'h0c, 32'h0000_030f);
    axi_write(8'h0c, 32'h0000_0000);
    axi_write(8'h0c, 32'h0000_00ff);
    axi_write(8'h04, 32'h0000_0030);
    axi_write(8'h04, 32'h0000_0037);
    axi_write(8'h0c, 32'h0000_0000, 4'b0010);
    check_configuration();

    // highest latency, single and in a burst of 16
    axi_write(8'h0c, 32'h0000_07ff);
    wait_crossings(280);
    mark = packet_log.size();
    forced_accepts = 1;
    wait_crossings(40);
    wait_packets_out();
    ready_mode = READY_HIGH;
    burst = packet_log.size();
    forced_accepts = 16;
    wait_crossings(20);
    wait_packets_out();
    if (packet_log.size() != burst + 16) fail($sformatf("burst of 16 accepts gave %0d packets", packet_log.size() - burst));
    for (int i = mark; i < packet_log.size(); i++) expect_packet_flags(i, 1'b0, 1'b0, "latency 255");

    // records overwritten while the receiver holds readout_ready low
    axi_write(8'h0c, 32'h0000_07c8);
    wait_crossings(10);
    mark = packet_log.size();
    hold_after_header = 800;
    forced_accepts = 1;
    wait_crossings(20);
    wait_packets_out();
    expect_packet_flags(mark, 1'b0, 1'b1, "overwritten while held");

    // latency and window changed while accepts wait in the queue
    ready_mode = READY_LOW;
    axi_write(8'h0c, 32'h0000_0264);
    wait_crossings(10);
    mark = packet_log.size();
    forced_accepts = 2;
    wait_crossings(10);
    axi_write(8'h0c, 32'h0000_0532);
    wait_crossings(10);
    forced_accepts = 1;
    wait_crossings(10);
    ready_mode = READY_RANDOM;
    wait_packets_out();
    if (packet_log.size() != mark + 3) fail("queued accepts around a READOUT change were lost");
    else if (packet_log[mark].header[11:9] != 2 || packet_log[mark + 1].header[11:9] != 2 || packet_log[mark + 2].header[11:9] != 5)
      fail("queued accepts did not keep their record windows");

    // accepts in the first crossings after a core reset
    pulse_resets(1'b1, 1'b0, 1, 2);
    lock_core();
    wait_crossings(3);
    mark = packet_log.size();
    forced_accepts = 1;
    wait_crossings(10);
    wait_packets_out();
    expect_packet_flags(mark, 1'b1, 1'b1, "accept right after a core reset");
    random_traffic = 1'b0;
    drain();

    // headers at the far end of the written window, over the cycles where the flag must turn on
    axi_write(8'h0c, 32'h0000_02ff);
    if (next_free_crossing() < 300) send_idle(300 - next_free_crossing());
    window_end_round(1026, 7, flags);
    window_end_round(1040, 7, flags);
    $display("written window end, header error flags by pair: %s", flags);
    if (flags[0] != "0" || flags[flags.len() - 1] != "1")
      fail($sformatf("written window end: flags %s do not turn on inside the sweep", flags));
    drain();

    // held back past the crossing number's wrap
    hold_past_wrap();
  endtask

  // The receiver holds readout_ready low for 4,156 crossings from the first of 16 accepts, 12
  // crossings apart. That packet's header is already at the pins, the second packet waits at the
  // sequencer and the others in the accept queue, one in each of its entries. Crossing numbers wrap
  // at 4,096, so by the time the records are read the newest record written is again only a few
  // dozen crossings past them, and every record must still count as overwritten.
  task automatic hold_past_wrap();
    int first = 668;
    int accepts = 16;
    int held = 4156;
    int mark;
    stimulus_t x;

    axi_write(8'h0c, 32'h0000_0710);
    pulse_resets(1'b1, 1'b0, 0, 2);
    anode_percent = 100;
    accept_per_mille = 0;
    ready_mode = READY_LOW;
    random_traffic = 1'b1;
    lock_core();
    while (next_free_crossing() < first + 12 * accepts) begin
      int n = next_free_crossing();
      x = random_crossing(cycle);
      x.l1a = n >= first && (n - first) % 12 == 0;
      send(x);
    end
    mark = packet_log.size();
    while (cycle < lock_cycle + 2 * (first + held)) @(negedge clk);
    ready_mode = READY_HIGH;
    wait_packets_out();
    random_traffic = 1'b0;
    anode_percent = 50;
    accept_per_mille = 30;
    drain();

    expect_packet_flags(mark, 1'b0, 1'b1, "packet held at the pins past the crossing wrap");
    expect_packet_flags(mark + 1, 1'b1, 1'b1, "packet held at the sequencer past the crossing wrap");
    for (int k = 2; k < accepts; k++)
      expect_packet_flags(mark + k, 1'b1, 1'b1, $sformatf("packet %0d held in the accept queue past the crossing wrap", k));
  endtask

  // overflow: a full queue drops and counts

  function automatic int drops_from(int first_beat0);
    int count = 0;
    foreach (drop_cycles[i]) if (drop_cycles[i] >= first_beat0) count++;
    return count;
  endfunction

  task automatic lock_core_with_axi_clk(bit level);
    do @(negedge clk); while (axi_clk !== !level);
    @(posedge clk);
    lock_core();
    if ((axi_clk === level) != ((cycle - lock_cycle) % 2 == 0)) fail("bench: lock in the wrong half of the axi_clk cycle");
  endtask

  // The clear pulse covers both clk cycles of one crossing, and the lock decides in which of them the
  // drops land, so this runs once for each axi_clk level at beat 0. A drop from an accept at beat 0 of
  // cycle c lands in cycle c + 3, and a clear whose handshake ends cycle h acts in cycle h + 1. Every
  // drop from beat 0 of cycle h - 2 on must be counted.
  task automatic clear_during_drops(bit level);
    axi_result_t result;
    int counted;

    pulse_resets(1'b1, 1'b0, 0, 2);
    wait_cycles(4);
    lock_core_with_axi_clk(level);
    ready_mode = READY_LOW;
    forced_accepts = 32;
    wait_crossings(22);
    axi_transfer(1'b1, 8'h10, 32'h0000_0002, 4'hf, 1'b0, '0, 0, result);
    if (result.lost) fail("STATUS clear during drops lost");
    while (forced_accepts > 0) @(negedge clk);
    wait_crossings(4);

    counted = drops_from(result.write_handshake - 2);
    if (counted < 1 || counted >= drop_cycles.size())
      fail($sformatf("bench: the STATUS clear came outside the drops, %0d of %0d after it", counted, drop_cycles.size()));
    check_status(1, 16, counted);
    axi_write(8'h10, 32'h0000_0002);
    check_status(0, 16, 0);
    ready_mode = READY_HIGH;
    wait_packets_out();
  endtask

  task automatic test_overflow();
    int mark;
    int drops = 0;

    configure(32'h0000_1f34, 32'h0000_7f00, 32'h0000_0228);
    lock_core();
    random_traffic = 1'b1;
    accept_per_mille = 0;
    wait_crossings(60);

    ready_mode = READY_LOW;
    mark = packet_log.size();
    forced_accepts = 20;
    wait_crossings(30);
    check_status(1, 16, 4);
    ready_mode = READY_HIGH;
    wait_packets_out();
    if (packet_log.size() != mark + 16) fail($sformatf("20 accepts on a full queue gave %0d packets", packet_log.size() - mark));
    for (int i = mark; i < packet_log.size(); i++) drops += int'(packet_log[i].header[7:0]);
    if (drops != 4 || packet_log[mark + 1].header[7:0] != 4) fail($sformatf("headers counted %0d drops, expected 4 in the second", drops));
    axi_write(8'h10, 32'h0000_0002);
    check_status(0, 0, 0);

    // clear while drops keep coming
    ready_mode = READY_LOW;
    forced_accepts = 40;
    wait_crossings(24);
    axi_write(8'h10, 32'h0000_0002);
    wait_crossings(4);
    check_status(1, 16, -1);
    wait_crossings(20);
    axi_write(8'h10, 32'h0000_0002);
    check_status(0, 16, 0);
    ready_mode = READY_RANDOM;
    wait_packets_out();
    random_traffic = 1'b0;
    drain();

    // clear with the drop in each clk cycle of the clear
    clear_during_drops(1'b0);
    clear_during_drops(1'b1);
    drain();
  endtask

  // core reset: mid-packet, at each phase, around AXI transfers

  task automatic core_low_at(int phase);
    at_phase(phase);
    core_pin_low();
  endtask

  task automatic core_high_at(int phase);
    at_phase(phase);
    rst_n = 1'b1;
    core_rise = cycle;
  endtask

  // The clear and the read are at the pins as the core reset pin rises, so their handshake is the
  // first that the synchronized release allows.
  task automatic status_access_after_core_release();
    axi_result_t result;
    axi_transfer(1'b1, 8'h10, 32'h0000_0003, 4'hf, 1'b1, 8'h10, 0, result, 1'b1);
    if (result.read_handshake > core_rise + 3 || result.write_handshake > core_rise + 3)
      fail("STATUS access after the core reset came late");
    if (result.write_response !== OKAY)
      fail($sformatf("STATUS clear answered %b after the core reset pin rose in cycle %0d", result.write_response, core_rise));
    if (result.read_response !== OKAY || result.read_data[31:16] !== '0 || result.read_data[1:0] !== '0)
      fail($sformatf("STATUS %h (%b) in the cycle ending %0d, after the core reset pin rose in cycle %0d", result.read_data,
                     result.read_response, result.read_handshake, core_rise));
  endtask

  // The first crossings after a core reset bring anode stubs but no tracks, so a hit that the
  // reset failed to clear would show as a stub of its own.
  task automatic tracks_after_reset();
    track_limit = 0;
    anode_percent = 100;
  endtask

  task automatic test_core_reset();
    axi_result_t result;
    logic [31:0] data;
    logic [1:0] response;
    stimulus_t x;
    int cut;

    configure(32'h0000_1f13, 32'h0000_3e02, 32'h0000_021e);
    lock_core();
    random_traffic = 1'b1;
    accept_per_mille = 30;
    ready_mode = READY_RANDOM;
    wait_crossings(80);

    // cut a packet after its header and two record words
    axi_write(8'h0c, 32'h0000_071e);
    wait_crossings(20);
    cut = packets_cut;
    forced_accepts = 1;
    while (!(packet_active && word_index >= 3)) @(negedge clk);
    #(period_ns / 4.0);
    core_pin_low();
    #(110.0);
    core_high_at(1);
    lock_core();
    if (packets_cut != cut + 1) fail("no packet was cut by the core reset");
    wait_crossings(60);

    for (int k = 0; k < 4; k++) begin
      track_limit = 10;
      wait_crossings(3);
      fork
        axi_transfer(k % 2 == 0, 8'h04, 32'h0000_1f13, 4'hf, k % 2 == 1, 8'h10, k, result);
        begin
          repeat (k) first_half();
          core_low_at(k);
        end
      join
      wait_cycles(4);
      axi_read(8'h10, data, response);
      axi_read(8'h14, data, response);
      axi_write(8'h10, 32'h0000_0003);
      axi_write(8'h08, k % 2 == 0 ? 32'h0000_7f01 : 32'h0000_3e02);
      forced_accepts = 1;
      wait_cycles(4);
      tracks_after_reset();
      fork
        core_high_at((k + 2) % 4);
        begin
          wait (rst_n === 1'b1);
          lock_core();
        end
        begin
          wait (rst_n === 1'b1);
          status_access_after_core_release();
        end
      join
      check_configuration();
      wait_crossings(6);
      track_limit = 3;
      anode_percent = 50;
      wait_crossings(54);
    end
    random_traffic = 1'b0;
    drain();

    // Every half-strip of every layer is hit just before the reset, at threshold 1 and stretch 4.
    // A single stretch counter that the reset missed then reports a key in the first crossings
    // after the lock. The reset pin falls after the hits have entered the stretch and before the
    // stretch has run out.
    axi_write(8'h04, 32'h0000_1f31);
    send_idle(10);
    wait_sent();
    x = empty_crossing();
    x.hits = '1;
    send(x);
    wait_crossings(2);
    pulse_resets(1'b1, 1'b0, 0, 2);
    for (int n = 0; n < 8; n++) begin
      x = empty_crossing();
      x.anode_stub = {anode(3, 90 + n, n), anode(3, 100 + n, n)};
      send(x);
    end
    lock_core();
    drain();
    expect_stub_count(0, 8, 0, "stretch after a core reset");
  endtask

  // control reset: at each phase, around AXI transfers, with the trigger running

  task automatic test_axi_reset();
    axi_result_t result;
    logic [31:0] data;
    logic [1:0] response;
    stimulus_t x;
    int threshold_six;
    int threshold_four;
    int mark;

    configure(32'h0000_1f34, 32'h0000_7f00, 32'h0000_0314);
    lock_core();
    random_traffic = 1'b1;
    accept_per_mille = 30;
    ready_mode = READY_RANDOM;
    wait_crossings(60);

    for (int k = 0; k < 4; k++) begin
      readout_quiet_until = cycle + 1000000;
      wait_cycles(16);
      fork
        case (k)
          0: axi_transfer(1'b1, 8'h0c, 32'h0000_0314, 4'hf, 1'b1, 8'h04, 0, result);
          1: axi_transfer(1'b1, 8'h0c, 32'h0000_0314, 4'hf, 1'b0, 8'h00, 1, result);
          2: axi_transfer(1'b0, 8'h00, 32'h0, 4'h0, 1'b1, 8'h08, 2, result);
          default: axi_transfer(1'b1, 8'h04, 32'h0000_1f34, 4'hf, 1'b1, 8'h10, 3, result);
        endcase
        begin
          repeat (k) first_half();
          at_phase(k);
          control_pin_low();
        end
      join
      #(110.0);
      at_phase((k + 3) % 4);
      axi_rst_n = 1'b1;
      control_rise = cycle;
      after_control_release();
      axi_read(8'h00, data, response);
      check_configuration();

      // the queue takes the reset latency and window
      readout_quiet_until = cycle + 40;
      wait_cycles(40);
      mark = packet_log.size();
      forced_accepts = 1;
      wait_crossings(8);
      wait_packets_out();
      if (packet_log.size() <= mark || packet_log[mark].header[11:9] != 1) fail("accept after a control reset did not take window 1");
      axi_write(8'h0c, 32'h0000_0314);
      wait_crossings(40);
    end

    // the trigger takes the reset threshold
    random_traffic = 1'b0;
    drain();
    axi_write(8'h04, 32'h0000_1f36);
    send_idle(20);
    threshold_six = next_free_crossing();
    for (int n = 0; n < 3; n++) begin
      x = empty_crossing();
      add_centred_track(x, 30 + 40 * n, 4);
      x.anode_stub[15:0] = anode(1, 30 + n, threshold_six + 10 * n);
      send(x);
      send_idle(9);
    end
    wait_sent();
    pulse_resets(1'b0, 1'b1, 2, 0);
    after_control_release();
    send_idle(20);
    threshold_four = next_free_crossing();
    for (int n = 0; n < 3; n++) begin
      x = empty_crossing();
      add_centred_track(x, 30 + 40 * n, 4);
      x.anode_stub[15:0] = anode(1, 30 + n, threshold_four + 10 * n);
      send(x);
      send_idle(9);
    end
    drain();
    expect_stub_count(threshold_six, threshold_six + 30, 0, "threshold 6");
    for (int n = 0; n < 3; n++) expect_stub(threshold_four + 10 * n, 0, 30 + 40 * n, 30 + n, 5, "reset threshold after a control reset");
  endtask

  // both resets together at their minimum length from a random state

  task automatic test_both_resets();
    for (int k = 0; k < 3; k++) begin
      configure_randomly();
      if (k == 0) lock_core();
      random_traffic = 1'b1;
      accept_per_mille = 40;
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      wait_crossings(150);
      readout_quiet_until = cycle + 1000000;
      track_limit = 10;
      wait_cycles(2 * CHANGE_REACH);
      at_phase($urandom_range(3));
      forced_accepts = 1;
      exact_resets(1'b1, 1'b1, $urandom_range(800) * period_ns / 4000.0, 100.0);
      ready_mode = READY_HIGH;
      tracks_after_reset();
      fork
        begin
          first_access_after_control_release(8'h04, 32'h0000_1f13 + 32'(k), 8'h00);
          check_configuration();
        end
        lock_core();
      join
      ready_mode = READY_RANDOM;
      readout_quiet_until = cycle + 30;
      wait_crossings(6);
      track_limit = 3;
      anode_percent = 50;
      wait_crossings(144);
      random_traffic = 1'b0;
      drain();
    end
  endtask

  // reset_cycles: each reset alone at its minimum length, falling in each clk cycle of a transfer
  // between the clocks, with accesses in the first cycle after it

  bit transfer_open = 1'b0;

  // The request is at the pins from the fourth cycle after the reference and the reset pin falls
  // offset cycles after it. With offsets 0 to 9 the synchronized reset asserts in every cycle from
  // the one before the request to the one after the response.
  task automatic reset_around_transfer(bit core, int offset, int kind, logic [31:0] trigger);
    axi_result_t result;
    first_half();
    fork
      begin
        transfer_open = 1'b1;
        repeat (4) @(negedge clk);
        if (kind == 0) axi_transfer(1'b1, 8'h04, trigger, 4'hf, 1'b1, 8'h10, 0, result, 1'b1);
        else axi_transfer(1'b1, 8'h10, 32'h0000_0003, 4'hf, 1'b1, 8'h14, 0, result, 1'b1);
        transfer_open = 1'b0;
      end
      begin
        repeat (offset) @(negedge clk);
        #(period_ns / 4.0);
        if (core) core_pin_low();
        else control_pin_low();
        #(100.0);
        if (core) begin
          forced_accepts = 1;
          ready_mode = READY_HIGH;
          rst_n = 1'b1;
          core_rise = cycle;

          // the STATUS access is left out when the transfer still holds the AXI pins
          fork
            lock_core();
            if (!transfer_open) status_access_after_core_release();
          join
          ready_mode = READY_RANDOM;
        end else begin
          axi_rst_n = 1'b1;
          control_rise = cycle;
          first_access_after_control_release(8'h08, offset % 2 == 0 ? 32'h0000_3f00 : 32'h0000_7e00, 8'h0c);
        end
      end
    join
  endtask

  task automatic test_reset_cycles();
    configure(RESET_VALUE[TRIGGER], RESET_VALUE[WINDOW], RESET_VALUE[READOUT]);
    lock_core();
    random_traffic = 1'b1;
    accept_per_mille = 30;
    ready_mode = READY_RANDOM;
    wait_crossings(40);

    // core reset; the TRIGGER writes change the threshold
    for (int n = 0; n < 20; n++) begin
      reset_around_transfer(1'b1, n / 2, n % 2, n % 4 < 2 ? 32'h0000_1f33 : 32'h0000_1f34);
      check_configuration();
      wait_crossings(16);
    end

    // Control reset. TRIGGER and READOUT stay at their reset values, so that a write the reset
    // cuts short cannot change a unit's setting unseen, and accepts may go on.
    for (int n = 0; n < 20; n++) begin
      reset_around_transfer(1'b0, n / 2, n % 2, RESET_VALUE[TRIGGER]);
      check_configuration();
      wait_crossings(12);
    end
    random_traffic = 1'b0;
    drain();
  endtask

  // The second write and read come while the responses of the first wait, and the ready rule
  // holds them off until the responses have been taken.
  task automatic requests_behind_responses();
    logic [31:0] shadow_at_read [3];
    bit judged;

    first_half();
    s_axi_awaddr = 8'h04;
    s_axi_wdata = 32'h0000_1f23;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = 8'h08;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    second_half();
    second_half();
    if (s_axi_awready !== 1'b1 || s_axi_arready !== 1'b1) fail("first write and read behind no response not accepted");
    shadow_at_read = register_shadow;
    void'(apply_write(8'h04, 32'h0000_1f23, 4'hf, cycle, judged));

    first_half();
    s_axi_wdata = 32'h0000_1f14;
    s_axi_araddr = 8'h04;
    repeat (2) begin
      second_half();
      if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== OKAY || s_axi_rvalid !== 1'b1 || s_axi_rresp !== OKAY
          || s_axi_rdata !== shadow_at_read[WINDOW])
        fail($sformatf("responses %b %b %b %b %h held, expected OKAY and WINDOW %h", s_axi_bvalid, s_axi_bresp, s_axi_rvalid,
                       s_axi_rresp, s_axi_rdata, shadow_at_read[WINDOW]));
      first_half();
    end
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    second_half();
    first_half();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    second_half();
    first_half();
    second_half();
    if (s_axi_awready !== 1'b1 || s_axi_arready !== 1'b1) fail("write and read behind taken responses not accepted");
    shadow_at_read = register_shadow;
    void'(apply_write(8'h04, 32'h0000_1f14, 4'hf, cycle, judged));

    first_half();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    second_half();
    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== OKAY || s_axi_rvalid !== 1'b1 || s_axi_rresp !== OKAY
        || s_axi_rdata !== shadow_at_read[TRIGGER])
      fail($sformatf("responses %b %b %b %b %h, expected OKAY and TRIGGER %h", s_axi_bvalid, s_axi_bresp, s_axi_rvalid,
                     s_axi_rresp, s_axi_rdata, shadow_at_read[TRIGGER]));
    first_half();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // AXI: decoding, strobes, meeting requests, responses held, writes during traffic

  task automatic test_axi();
    axi_result_t result;
    logic [31:0] data;
    logic [1:0] response;
    logic [7:0] addresses [$] = '{8'h00, 8'h03, 8'h07, 8'h0b, 8'h0e, 8'h18, 8'h1c, 8'h40, 8'h80, 8'hfc};

    lock_core();
    random_traffic = 1'b1;
    accept_per_mille = 20;
    ready_mode = READY_RANDOM;
    wait_crossings(40);

    foreach (addresses[i]) axi_read(addresses[i], data, response);
    axi_write(8'h00, 32'hffff_ffff);
    axi_write(8'h14, 32'hffff_ffff);
    axi_write(8'h18, 32'hffff_ffff);
    axi_write(8'h41, 32'hffff_ffff);
    axi_write(8'hfc, 32'hffff_ffff);
    check_configuration();
    axi_read(8'h00, data, response);
    check_crossing();

    // a write and a read of one register in the same cycle
    axi_transfer(1'b1, 8'h04, 32'h0000_1f25, 4'hf, 1'b1, 8'h04, 0, result);
    axi_transfer(1'b1, 8'h08, 32'h0000_6f00, 4'hf, 1'b1, 8'h08, 0, result);
    check_configuration();

    // byte strobes
    axi_write(8'h08, 32'hffff_ff10, 4'b0001);
    axi_write(8'h0c, 32'h0000_0000, 4'b0010);
    axi_write(8'h0c, 32'hffff_ff20, 4'b0001);
    axi_write(8'h04, 32'h0000_1f00, 4'b0010);
    axi_write(8'h04, 32'hffff_ff13, 4'b0001);
    axi_write(8'h08, 32'h0000_7700, 4'b0010);
    check_configuration();

    // responses held until taken
    axi_transfer(1'b1, 8'h04, 32'h0000_1f34, 4'hf, 1'b0, 8'h00, 3, result);
    axi_transfer(1'b0, 8'h00, 32'h0, 4'h0, 1'b1, 8'h0c, 2, result);
    axi_transfer(1'b1, 8'h10, 32'h0, 4'hf, 1'b1, 8'h14, 4, result);
    requests_behind_responses();
    check_configuration();

    // STATUS clear while phase errors keep coming
    phase_errors_on = 1'b1;
    wait_crossings(10);
    axi_write(8'h10, 32'h0000_0001);
    wait_crossings(10);
    check_status(-1, -1, -1);
    phase_errors_on = 1'b0;
    wait_crossings(10);
    axi_write(8'h10, 32'h0000_0001);
    check_status(-1, -1, -1);

    // configuration writes during traffic
    for (int n = 0; n < 8; n++) begin
      wait_crossings($urandom_range(40, 5));
      if (n % 2 == 0) axi_write(8'h04, {19'b0, 5'h1f, 2'b0, 2'($urandom_range(3)), 1'b0, 3'($urandom_range(5, 3))});
      else axi_write(8'h08, {17'b0, 7'($urandom_range(127)), 8'h00});
    end
    check_configuration();

    // anode delay, changed while no anode stub is in the history
    quiet_anode_change(32'h0000_7f03);
    wait_crossings(60);
    quiet_anode_change(32'h0000_7f00);
    wait_crossings(60);
    random_traffic = 1'b0;
    drain();
  endtask

  // phase: hits before the lock, missing and repeated hit_first

  // A STATUS clear whose handshake spans clk cycles h and h + 1 meets a wrong hit_first in one
  // cycle from h - 2 to h + 1. The lock level decides which of h and h + 1 is a beat 0 cycle, where
  // the wrong hit_first is a missing one.
  task automatic clear_against_phase_error(bit level);
    int offsets [$] = '{-2, -1, 0, 1};
    axi_result_t result;
    logic [31:0] data;
    logic [1:0] response;
    stimulus_t x;

    pulse_resets(1'b1, 1'b0, 0, 2);
    wait_cycles(4);
    lock_core_with_axi_clk(level);
    send_idle(10);
    wait_sent();
    foreach (offsets[k]) begin
      int handshake;
      int slip;
      axi_write(8'h10, 32'h0000_0001);
      send_idle(4);
      wait_sent();

      // the request goes out two axi_clk cycles from here and is taken in the next one
      second_half();
      handshake = cycle + 7;
      slip = handshake + offsets[k];
      while (next_free_crossing() < (slip - lock_cycle) / 2) send(empty_crossing());
      x = empty_crossing();
      if ((slip - lock_cycle) % 2 == 0) x.missing_first = 1'b1;
      else x.extra_first = 1'b1;
      send(x);
      second_half();
      second_half();
      axi_transfer(1'b1, 8'h10, 32'h0000_0001, 4'hf, 1'b0, '0, 0, result);
      if (result.lost || result.write_handshake != handshake + 1 || last_phase_event != slip)
        fail($sformatf("bench: STATUS clear taken at the end of cycle %0d with the phase error in cycle %0d, planned %0d and %0d",
                       result.write_handshake, last_phase_event, handshake + 1, slip));

      wait_cycles(10);
      axi_read(8'h10, data, response);
      if (response !== OKAY || data[0] !== (offsets[k] >= 0))
        fail($sformatf("wrong hit_first at offset %0d from the first clk cycle of a STATUS clear's handshake, lock level %0d: STATUS %h (%b), expected phase_error %0d",
                       offsets[k], level, data, response, offsets[k] >= 0));
    end
    check_status(-1, -1, -1);
  endtask

  task automatic test_phase();
    bit levels [$] = '{1'b0, 1'b1};

    wait_cycles(30);
    lock_core();
    random_traffic = 1'b1;
    accept_per_mille = 20;
    ready_mode = READY_RANDOM;
    wait_crossings(30);
    check_status(0, -1, 0);
    check_crossing();

    missing_next = 1;
    wait_crossings(20);
    check_status(-1, -1, -1);
    axi_write(8'h10, 32'h0000_0001);
    wait_crossings(20);
    check_status(-1, -1, -1);

    phase_errors_on = 1'b1;
    wait_crossings(1);
    phase_errors_on = 1'b0;
    wait_crossings(20);
    check_status(-1, -1, -1);
    axi_write(8'h10, 32'h0000_0001);

    missing_next = 5;
    wait_crossings(20);
    check_status(-1, -1, -1);
    check_crossing();
    axi_write(8'h10, 32'h0000_0001);
    check_status(-1, -1, -1);
    wait_crossings(100);
    random_traffic = 1'b0;
    drain();

    // clear against an event in each clk cycle of its handshake
    foreach (levels[k]) clear_against_phase_error(levels[k]);
  endtask

  // board mask: common steps

  // The first crossing whose beat 0 is at the pins in cycle from or later
  function automatic int crossing_at(int from);
    return from <= lock_cycle ? 0 : (from - lock_cycle + 1) / 2;
  endfunction

  // Byte 1 alone, so the threshold stays and the write is always taken. Returns the first crossing
  // that the new enables reach.
  task automatic write_boards(logic [4:0] enable, output int first);
    axi_result_t result;
    axi_transfer(1'b1, 8'h04, {19'b0, enable, 8'h00}, 4'b0010, 1'b0, '0, 0, result);
    if (result.lost) fail("board enable write lost");
    first = crossing_at(result.write_handshake + MASK_FROM_HANDSHAKE);
  endtask

  task automatic expect_trigger(logic [31:0] value, string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(8'h04, data, response);
    if (response !== OKAY || data !== value)
      fail($sformatf("%s: TRIGGER reads %h (%b), expected %h", what, data, response, value));
  endtask

  task automatic write_trigger(logic [31:0] data, logic [3:0] strobe, logic [1:0] response, string what);
    axi_result_t result;
    axi_transfer(1'b1, 8'h04, data, strobe, 1'b0, '0, 0, result);
    if (result.lost || result.write_response !== response)
      fail($sformatf("%s: TRIGGER write of %h with strobes %b answered %b, expected %b", what, data, strobe,
                     result.write_response, response));
  endtask

  function automatic void expect_no_key_between(int first, int last, int low, int high, string what);
    for (int n = first; n <= last; n++)
      for (int s = 0; s < 2; s++) begin
        logic [31:0] stub = stub_of(n, s);
        if (stub[31] && int'(stub[26:19]) >= low && int'(stub[26:19]) <= high)
          fail($sformatf("%s: crossing %0d slot %0d is %h, key inside a masked board", what, n, s, stub));
      end
  endfunction

  function automatic bit key_reported(int crossing_out, int key);
    for (int s = 0; s < 2; s++) begin
      logic [31:0] stub = stub_of(crossing_out, s);
      if (stub[31] && int'(stub[26:19]) == key) return 1'b1;
    end
    return 1'b0;
  endfunction

  // One track in the middle of each board, three crossings apart
  task automatic send_board_tracks(output int start);
    stimulus_t x;
    send_idle(6);
    start = next_free_crossing();
    for (int b = 0; b < BOARDS; b++) begin
      x = empty_crossing();
      add_centred_track(x, BOARD_HALF_STRIPS * b + 16);
      x.anode_stub[15:0] = anode(2, 40 + b, start + 3 * b);
      send(x);
      send_idle(2);
    end
    send_idle(6);
    wait_sent();
  endtask

  function automatic void expect_board_tracks(int start, logic [4:0] enable, string what);
    for (int b = 0; b < BOARDS; b++)
      if (enable[b]) expect_stub(start + 3 * b, 0, BOARD_HALF_STRIPS * b + 16, 40 + b, 8, what);
      else expect_stub_count(start + 3 * b, start + 3 * b, 0, what);
  endfunction

  // mask_boards: each board masked alone in random traffic, then all five

  task automatic test_mask_boards();
    int first [BOARDS + 1];
    int last [BOARDS + 1];

    configure(32'h0000_1f34, 32'h0000_7f00, 32'h0000_0710);
    lock_core();
    random_traffic = 1'b1;
    track_limit = 4;
    noise_percent = 40;
    anode_percent = 90;
    accept_per_mille = 30;
    ready_mode = READY_RANDOM;
    wait_crossings(40);

    for (int b = 0; b <= BOARDS; b++) begin
      write_boards(b < BOARDS ? 5'h1f & ~(5'd1 << b) : 5'h00, first[b]);
      wait_crossings(60);
      write_boards(5'h1f, last[b]);
      wait_crossings(20);
    end
    random_traffic = 1'b0;
    drain();

    // A key more than five half-strips inside a board sees no other board, and the stretch holds a
    // hit for at most four crossings.
    for (int b = 0; b < BOARDS; b++)
      expect_no_key_between(first[b] + MAX_STRETCH, last[b] - 1, BOARD_HALF_STRIPS * b + 6, BOARD_HALF_STRIPS * b + 25,
                            $sformatf("board %0d masked", b));
    expect_stub_count(first[BOARDS] + MAX_STRETCH, last[BOARDS] - 1, 0, "all boards masked");
  endtask

  // mask_edges: tracks on the keys beside a masked board full of noise

  // Unmasked, the noise would report keys within two of each track, and their suppression or
  // dead time would take the track. Tracks come every other crossing, since the stretch is one.
  task automatic test_mask_edges();
    stimulus_t x;
    int start [BOARDS];
    int first;

    configure(32'h0000_1f04, 32'h0000_7f00, 32'h0000_0710);
    lock_core();
    ready_mode = READY_RANDOM;
    send_idle(20);
    wait_sent();

    for (int b = 0; b < BOARDS; b++) begin
      write_boards(5'h1f & ~(5'd1 << b), first);
      send_idle(2);
      start[b] = next_free_crossing();
      for (int n = 0; n < 8; n++) begin
        x = empty_crossing();
        for (int l = 0; l < LAYERS; l++) x.hits[l][BOARD_HALF_STRIPS * b +: BOARD_HALF_STRIPS] = $urandom;
        if (n % 2 == 0) begin
          if (b > 0) add_centred_track(x, BOARD_HALF_STRIPS * b - 1);
          if (b < BOARDS - 1) add_centred_track(x, BOARD_HALF_STRIPS * (b + 1));
        end
        x.anode_stub = {anode(1, 2 * b + 1, start[b] + n), anode(2, 2 * b, start[b] + n)};
        send(x);
      end
      send_idle(6);
      wait_sent();
    end
    write_boards(5'h1f, first);
    drain();

    for (int b = 0; b < BOARDS; b++)
      for (int n = 0; n < 8; n += 2) begin
        if (b > 0 && !key_reported(start[b] + n, BOARD_HALF_STRIPS * b - 1))
          fail($sformatf("board %0d masked: key %0d not reported in crossing %0d", b, BOARD_HALF_STRIPS * b - 1, start[b] + n));
        if (b < BOARDS - 1 && !key_reported(start[b] + n, BOARD_HALF_STRIPS * (b + 1)))
          fail($sformatf("board %0d masked: key %0d not reported in crossing %0d", b, BOARD_HALF_STRIPS * (b + 1), start[b] + n));
      end
  endtask

  // mask_phase: mask writes at both phases of the crossing, the first of them around the lock

  // Every crossing has a six-layer track on board 2, at threshold 3 and stretch 1. Both beats
  // unmasked give quality 8, both masked give no stub, and one beat alone would give quality 5.
  // The first write's handshake edge ends cycle c0 + 3 and the lock comes lead cycles after it, so
  // with lead 1 crossing 0 keeps the old mask and later writes land at the end of a beat 1 cycle,
  // and with lead 2 crossing 0 takes the new mask and later writes land at the end of a beat 0 cycle.
  task automatic mask_switches(int lead);
    int crossings = 70;
    logic [4:0] enable [4] = '{5'h1b, 5'h1f, 5'h1b, 5'h1f};
    int first [4];
    axi_result_t result;
    stimulus_t x;
    int c0;

    pulse_resets(1'b1, 1'b0, 0, 2);
    wait_cycles(6);
    for (int n = 0; n < crossings; n++) begin
      x = empty_crossing();
      add_centred_track(x, n % 2 == 0 ? 70 : 86);
      x.anode_stub[15:0] = anode(2, n, n);
      send(x);
    end

    first_half();
    c0 = cycle;
    fork
      axi_transfer(1'b1, 8'h04, {19'b0, enable[0], 8'h00}, 4'b0010, 1'b0, '0, 0, result, 1'b1);
      begin
        while (cycle < c0 + 2 + lead) @(negedge clk);
        #(period_ns / 4.0);
        lock_wanted = 1'b1;
      end
    join
    while (!locked) @(negedge clk);
    if (result.write_handshake != c0 + 3 || lock_cycle != c0 + 3 + lead)
      fail($sformatf("bench: handshake in cycle %0d and lock in cycle %0d, planned %0d and %0d", result.write_handshake,
                     lock_cycle, c0 + 3, c0 + 3 + lead));
    first[0] = crossing_at(result.write_handshake + MASK_FROM_HANDSHAKE);

    for (int k = 1; k < 4; k++) begin
      wait_crossings(9 + 4 * k);
      if (k == 2) begin
        axi_transfer(1'b1, 8'h04, {19'b0, enable[k], 8'h03}, 4'hf, 1'b0, '0, 0, result);
        first[k] = crossing_at(result.write_handshake + MASK_FROM_HANDSHAKE);
      end else write_boards(enable[k], first[k]);
    end
    drain();

    for (int n = 0; n < crossings; n++) begin
      logic [4:0] in_force = 5'h1f;
      string what = $sformatf("lead %0d, crossing %0d", lead, n);
      for (int k = 0; k < 4; k++) if (n >= first[k]) in_force = enable[k];
      if (in_force[2]) expect_stub(n, 0, n % 2 == 0 ? 70 : 86, n, 8, what);
      else expect_stub_count(n, n, 0, what);
    end
    $display("board 2 mask from crossings %0d %0d %0d %0d with lead %0d", first[0], first[1], first[2], first[3], lead);
  endtask

  task automatic test_mask_phase();
    configure(32'h0000_1f03, 32'h0000_7f00, 32'h0000_0180);
    ready_mode = READY_RANDOM;
    mask_switches(1);
    mask_switches(2);
  endtask

  // mask_resets: a control reset alone and a core reset alone, each with a board masked

  task automatic test_mask_resets();
    int first;
    int masked_three;
    int reset_control;
    int masked_one;
    int ways [$] = '{0, 1, 2};

    configure(RESET_VALUE[TRIGGER], RESET_VALUE[WINDOW], RESET_VALUE[READOUT]);
    lock_core();
    random_traffic = 1'b1;
    track_limit = 4;
    anode_percent = 90;
    accept_per_mille = 30;
    ready_mode = READY_RANDOM;
    wait_crossings(40);

    // control reset: the field returns to 0x1F
    write_boards(5'h17, first);
    wait_crossings(30);
    send_board_tracks(masked_three);
    wait_crossings(10);
    pulse_resets(1'b0, 1'b1, 1, 3);
    after_control_release();
    expect_trigger(RESET_VALUE[TRIGGER], "after a control reset");
    wait_crossings(10);
    send_board_tracks(reset_control);
    wait_crossings(30);
    random_traffic = 1'b0;
    drain();
    expect_board_tracks(masked_three, 5'h17, "board 3 masked");
    expect_board_tracks(reset_control, 5'h1f, "after a control reset");

    // core reset: the mask stays, from the first crossing after the lock
    random_traffic = 1'b1;
    write_boards(5'h1d, first);
    wait_crossings(30);
    pulse_resets(1'b1, 1'b0, 2, 0);
    lock_core();
    expect_trigger(32'h0000_1d34, "after a core reset");
    wait_crossings(30);
    send_board_tracks(masked_one);
    wait_crossings(30);
    random_traffic = 1'b0;
    drain();
    expect_board_tracks(masked_one, 5'h1d, "board 1 masked through a core reset");
    expect_no_key_between(MAX_STRETCH, masked_one - 1, BOARD_HALF_STRIPS + 6, BOARD_HALF_STRIPS + 25, "board 1 masked after the lock");

    // board_enable changed while the core leaves reset
    foreach (ways[k]) mask_before_lock(ways[k]);
  endtask

  // A board_enable change in the last cycles of a core reset, with hit_first high from the change
  // to the lock in cycle R. Crossing 0 has six-layer tracks on boards 0 and 1 and two anode stubs,
  // so key 3, key 34 or both show which mask it took. The ways are a write whose handshake ends
  // cycle R - 2 (0), a control reset asserting at the end of R - 2 (1) and a write four cycles
  // earlier (2).
  task automatic mask_before_lock(int way);
    axi_result_t result;
    stimulus_t x;
    int start;
    int rise;
    logic [4:0] expected = way == 1 ? 5'h1f : 5'h02;
    string what = $sformatf("board_enable %h taken before the lock, way %0d", expected, way);

    axi_write(8'h04, 32'h0000_0104);
    random_traffic = 1'b1;
    wait_crossings(30);
    at_phase(0);
    core_pin_low();
    x = empty_crossing();
    add_centred_track(x, 3);
    add_centred_track(x, 34);
    x.anode_stub = {anode(2, 61, 0), anode(2, 60, 0)};
    send(x);
    send_idle(10);
    lock_wanted = 1'b1;
    wait_cycles(10);

    // rise ends up as R - 2, with axi_clk low in it
    second_half();
    start = cycle;
    rise = start + (way == 2 ? 8 : 4);
    first_in_reset_from = way == 2 ? start + 5 : rise + 1;
    fork
      if (way != 1) axi_transfer(1'b1, 8'h04, 32'h0000_0204, 4'hf, 1'b0, '0, 0, result);
      begin
        if (way == 1) begin
          while (cycle < rise - 2) @(negedge clk);
          #(period_ns / 4.0);
          control_pin_low();
        end
        while (cycle < rise) @(negedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
        core_rise = cycle;
      end
    join
    if (way == 1) begin
      #(100.0);
      axi_rst_n = 1'b1;
      control_rise = cycle;
      after_control_release();
    end
    while (!locked) @(negedge clk);
    if (lock_cycle != rise + 2 || (way != 1 && result.write_handshake != start + 4))
      fail($sformatf("bench: %s, lock in cycle %0d and handshake ending cycle %0d, planned %0d and %0d", what, lock_cycle,
                     result.write_handshake, rise + 2, start + 4));
    wait_crossings(20);
    random_traffic = 1'b0;
    drain();

    expect_trigger(way == 1 ? RESET_VALUE[TRIGGER] : 32'h0000_0204, what);
    if (expected[0]) begin
      expect_stub(0, 0, 3, 60, 8, what);
      expect_stub(0, 1, 34, 61, 8, what);
    end else begin
      expect_stub_count(0, 0, 1, what);
      expect_stub(0, 0, 34, 60, 8, what);
    end
  endtask

  // mask_register: TRIGGER read-back, byte strobes and refused writes, with traffic running

  task automatic test_mask_register();
    configure(32'h0000_1f34, 32'h0000_7f00, 32'h0000_0180);
    lock_core();
    random_traffic = 1'b1;
    track_limit = 4;
    anode_percent = 90;
    accept_per_mille = 30;
    ready_mode = READY_RANDOM;
    wait_crossings(30);
    expect_trigger(32'h0000_1f34, "reset enables");

    write_trigger(32'h0000_1534, 4'hf, OKAY, "whole word");
    expect_trigger(32'h0000_1534, "whole word");
    wait_crossings(20);
    write_trigger(32'hffff_ea00, 4'b0010, OKAY, "byte 1 alone");
    expect_trigger(32'h0000_0a34, "byte 1 alone");
    wait_crossings(20);
    write_trigger(32'hffff_ff25, 4'b0001, OKAY, "byte 0 alone");
    expect_trigger(32'h0000_0a25, "byte 0 alone");
    write_trigger(32'hffff_ffff, 4'b1100, OKAY, "bytes 2 and 3 alone");
    expect_trigger(32'h0000_0a25, "bytes 2 and 3 alone");
    wait_crossings(20);

    // an illegal threshold refuses the enables written with it
    write_trigger(32'h0000_1f30, 4'hf, SLVERR, "threshold 0");
    write_trigger(32'h0000_1f37, 4'hf, SLVERR, "threshold 7");
    write_trigger(32'h0000_1f00, 4'b0011, SLVERR, "threshold 0 in bytes 0 and 1");
    expect_trigger(32'h0000_0a25, "after refused writes");
    wait_crossings(20);

    write_trigger(32'h0000_1f07, 4'b0010, OKAY, "byte 1 alone beside an illegal byte 0");
    expect_trigger(32'h0000_1f25, "byte 1 alone beside an illegal byte 0");
    wait_crossings(20);
    random_traffic = 1'b0;
    drain();
  endtask

  // trigger_read_write: a TRIGGER write and a TRIGGER read accepted in the same cycle

  // The read returns the register as it was before the write, for a whole word, for byte 1 alone
  // and for a refused write, while the board mask is in use and traffic runs.
  task automatic read_during_trigger_write(logic [31:0] data, logic [3:0] strobe, logic [1:0] response, logic [31:0] after,
                                           string what);
    axi_result_t result;
    logic [31:0] old_value = register_shadow[TRIGGER];

    axi_transfer(1'b1, 8'h04, data, strobe, 1'b1, 8'h04, 0, result);
    if (result.lost || result.write_handshake < 0 || result.write_handshake != result.read_handshake)
      fail($sformatf("%s: write handshake in cycle %0d and read handshake in cycle %0d, expected one cycle", what,
                     result.write_handshake, result.read_handshake));
    if (result.write_response !== response)
      fail($sformatf("%s: TRIGGER write of %h with strobes %b answered %b, expected %b", what, data, strobe,
                     result.write_response, response));
    if (result.read_response !== OKAY || result.read_data !== old_value)
      fail($sformatf("%s: TRIGGER read in the write's cycle returned %h (%b), expected the old value %h", what,
                     result.read_data, result.read_response, old_value));
    expect_trigger(after, what);
  endtask

  task automatic test_trigger_read_write();
    configure(32'h0000_1f34, 32'h0000_7f00, 32'h0000_0180);
    lock_core();
    random_traffic = 1'b1;
    track_limit = 4;
    anode_percent = 90;
    accept_per_mille = 30;
    ready_mode = READY_RANDOM;
    wait_crossings(30);

    read_during_trigger_write(32'h0000_1534, 4'hf, OKAY, 32'h0000_1534, "whole word, board_enable 0x15");
    wait_crossings(20);
    read_during_trigger_write(32'hffff_ea00, 4'b0010, OKAY, 32'h0000_0a34, "byte 1 alone, board_enable 0x0A");
    wait_crossings(20);
    read_during_trigger_write(32'h0000_1f23, 4'hf, OKAY, 32'h0000_1f23, "whole word, threshold 3 and stretch 2");
    wait_crossings(20);
    read_during_trigger_write(32'h0000_0030, 4'hf, SLVERR, 32'h0000_1f23, "refused write, threshold 0");
    wait_crossings(20);
    read_during_trigger_write(32'h0000_1b34, 4'b0011, OKAY, 32'h0000_1b34, "bytes 0 and 1, board_enable 0x1B");
    wait_crossings(20);
    random_traffic = 1'b0;
    drain();
  endtask

  // mask_reset_sweep: a control reset in each of ten cycles around a hold load

  // Every crossing has a six-layer track on board 2, on one of five keys six half-strips apart, so
  // that at the reset stretch of four crossings each track's key is new again, and two anode stubs.
  function automatic int sweep_key(int crossing);
    return BOARD_HALF_STRIPS * 2 + 2 + 6 * (crossing % 5);
  endfunction

  task automatic send_sweep_tracks(int ahead);
    stimulus_t x;
    while (next_free_crossing() < next_crossing + ahead) begin
      int n = next_free_crossing();
      x = empty_crossing();
      add_centred_track(x, sweep_key(n));
      x.anode_stub = {anode(2, n % 128, n), anode(1, (n + 64) % 128, n)};
      send(x);
    end
  endtask

  // board_enable is 0x1B before each reset, so board 2 is masked, and TRIGGER otherwise keeps its
  // reset value. The synchronized reset asserts at the second axi_clk rising edge after the pin
  // falls, which ends cycle cleared, and the first crossing whose beat 0 is at the pins at least
  // one full clk cycle later takes 0x1F. With level 1 the axi_clk rising edges end beat 1 cycles,
  // where the hold loads, and with level 0 they end beat 0 cycles.
  task automatic control_reset_sweep(bit level);
    int masked_from [11];
    int open_from [10];
    int fall;
    int cleared;
    int load;
    int judged_masked = 0;
    int judged_open = 0;

    pulse_resets(1'b1, 1'b0, 0, 2);
    wait_cycles(4);
    lock_core_with_axi_clk(level);

    for (int p = 0; p < 10; p++) begin
      send_sweep_tracks(80);
      write_boards(5'h1b, masked_from[p]);
      wait_crossings(6);

      // the pin falls a quarter cycle before the end of cycle fall
      load = cycle + 8;
      if ((load - lock_cycle) % 2 == 0) load++;
      fall = load - 6 + p;
      while (cycle < fall) @(negedge clk);
      #(period_ns / 4.0);
      cleared = fall + (axi_clk ? 3 : 2);
      control_pin_low();
      #(100.0);
      axi_rst_n = 1'b1;
      control_rise = cycle;
      open_from[p] = crossing_at(cleared + 2);
      $display("level %0d placement %0d: pin falls %0d cycles from the hold load, reset asserts %0d from it, 0x1F from crossing %0d",
               level, p, fall - load, cleared - load, open_from[p]);

      after_control_release();
      expect_trigger(RESET_VALUE[TRIGGER], $sformatf("level %0d placement %0d after the control reset", level, p));
      wait_crossings(8);
    end
    masked_from[10] = next_crossing;
    wait_crossings(4);
    drain();

    // A six-layer track pairs with its own crossing's first anode stub, for quality 8
    for (int p = 0; p < 10; p++) begin
      for (int n = masked_from[p]; n < open_from[p]; n++) begin
        expect_stub_count(n, n, 0, $sformatf("level %0d placement %0d, board 2 masked", level, p));
        judged_masked++;
      end
      for (int n = open_from[p]; n < masked_from[p + 1]; n++) begin
        expect_stub(n, 0, sweep_key(n), n % 128, 8, $sformatf("level %0d placement %0d, board 2 after the control reset", level, p));
        judged_open++;
      end
    end
    $display("level %0d: %0d crossings judged with board 2 masked and %0d with it back", level, judged_masked, judged_open);
  endtask

  task automatic test_mask_reset_sweep();
    configure(RESET_VALUE[TRIGGER], RESET_VALUE[WINDOW], RESET_VALUE[READOUT]);
    ready_mode = READY_RANDOM;
    control_reset_sweep(1'b1);
    control_reset_sweep(1'b0);
  endtask

  // threshold_one: one- and two-layer tracks at threshold 1, on keys 18 and 19 of each slice

  // A lone key layer hit makes only its key reach one layer, with pattern 0. The two-hit track of
  // the threshold test lights the keys west of it with one layer at threshold 1, but its key alone
  // has two. Threshold 2 then takes no lone hit.
  task automatic test_threshold_one();
    stimulus_t x;
    int keys [$] = '{18, 19};
    int lone [SLICES][2];
    int pair [SLICES][2];
    int below [SLICES];

    configure(32'h0000_1f01, 32'h0000_7f00, 32'h0000_0710);
    lock_core();
    ready_mode = READY_RANDOM;
    send_idle(20);

    for (int n = 0; n < SLICES * keys.size(); n++) begin
      int i = n / keys.size();
      int k = n % keys.size();
      int key = SLICE_KEYS * i + keys[k];
      lone[i][k] = next_free_crossing();
      x = empty_crossing();
      add_hit(x, 2, key);
      x.anode_stub[15:0] = anode(1, 40 + n, lone[i][k]);
      send(x);
      send_accept_at(lone[i][k] + 16);
      send_idle(20);

      pair[i][k] = next_free_crossing();
      x = empty_crossing();
      add_hit(x, 2, key);
      add_hit(x, 0, key - 3);
      x.anode_stub[15:0] = anode(1, 60 + n, pair[i][k]);
      send(x);
      send_accept_at(pair[i][k] + 16);
      send_idle(20);
    end
    drain();

    axi_write(8'h04, 32'h0000_1f02);
    send_idle(5);
    for (int i = 0; i < SLICES; i++) begin
      below[i] = next_free_crossing();
      x = empty_crossing();
      add_hit(x, 2, SLICE_KEYS * i + keys[1]);
      x.anode_stub[15:0] = anode(1, 80 + i, below[i]);
      send(x);
      send_idle(20);
    end
    drain();

    for (int n = 0; n < SLICES * keys.size(); n++) begin
      int i = n / keys.size();
      int k = n % keys.size();
      int key = SLICE_KEYS * i + keys[k];
      expect_stub_count(lone[i][k], lone[i][k] + 12, 1, "lone hit at threshold 1");
      expect_stub(lone[i][k], 0, key, 40 + n, 2, "lone hit at threshold 1");
      expect_pattern(lone[i][k], 0, 0, "lone hit at threshold 1");
      expect_stub_count(pair[i][k], pair[i][k] + 12, 1, "two-layer track at threshold 1");
      expect_stub(pair[i][k], 0, key, 60 + n, 3, "two-layer track at threshold 1");
      expect_pattern(pair[i][k], 0, 3, "two-layer track at threshold 1");
    end
    for (int i = 0; i < SLICES; i++) expect_stub_count(below[i], below[i] + 12, 0, "lone hit at threshold 2");
  endtask

  // field_strobes: byte strobes leave the fields of the other bytes as they were

  task automatic expect_register(logic [7:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY || data !== value)
      fail($sformatf("%s: register %h reads %h (%b), expected %h", what, address, data, response, value));
  endtask

  // Each write carries a value in the bytes without a strobe that differs from the register, and
  // the core is idle, so a changed anode delay is harmless.
  task automatic test_field_strobes();
    stimulus_t x;

    configure(32'h0000_1f34, 32'h0000_7f00, 32'h0000_0180);
    lock_core();
    send_idle(20);
    wait_sent();

    axi_write(8'h04, 32'hffff_ea23, 4'b0001);
    expect_register(8'h04, 32'h0000_1f23, "TRIGGER byte 0 alone");
    axi_write(8'h04, 32'hffff_ff00, 4'b0000);
    expect_register(8'h04, 32'h0000_1f23, "TRIGGER with no strobe");
    axi_write(8'h08, 32'hffff_3a0d, 4'b0010);
    expect_register(8'h08, 32'h0000_3a00, "WINDOW byte 1 alone");
    axi_write(8'h08, 32'hffff_4503, 4'b0001);
    expect_register(8'h08, 32'h0000_3a03, "WINDOW byte 0 alone");
    axi_write(8'h08, 32'hffff_7f00, 4'b0001);
    expect_register(8'h08, 32'h0000_3a00, "WINDOW byte 0 alone, delay 0");
    axi_write(8'h08, 32'hffff_ffff, 4'b1100);
    expect_register(8'h08, 32'h0000_3a00, "WINDOW bytes 2 and 3 alone");
    axi_write(8'h0c, 32'hffff_0520, 4'b0010);
    expect_register(8'h0c, 32'h0000_0580, "READOUT byte 1 alone");
    axi_write(8'h0c, 32'hffff_0340, 4'b0001);
    expect_register(8'h0c, 32'h0000_0540, "READOUT byte 0 alone");
    axi_write(8'h0c, 32'hffff_0205, 4'b0010);
    expect_register(8'h0c, 32'h0000_0240, "READOUT byte 1 alone beside a latency of 5");

    // one track, so that the run measures the latency even with this test alone
    x = empty_crossing();
    add_centred_track(x, 50);
    x.anode_stub[15:0] = anode(2, 20, next_free_crossing());
    send(x);
    drain();
  endtask

  // dead_neighbours: a report makes every key within two dead, the key itself included

  // At threshold 6 and stretch 1 a six-layer track reports its key alone. A second track one or two
  // keys away in the next crossing is new there, so it is reported unless the first report made
  // its key dead. Every key and every neighbour is tried, across slice edges too.
  task automatic test_dead_neighbours();
    stimulus_t x;
    int offsets [$] = '{-2, -1, 1, 2};
    int first [$];
    int key_of [$];
    int reported [$];

    configure(32'h0000_1f06, 32'h0000_7f00, 32'h0000_0710);
    lock_core();
    ready_mode = READY_RANDOM;
    send_idle(20);

    for (int n = 0; n < HALF_STRIPS * offsets.size(); n++) begin
      int key = n / offsets.size();
      int other = key + offsets[n % offsets.size()];
      if (other < 0 || other >= HALF_STRIPS) continue;
      first.push_back(next_free_crossing());
      key_of.push_back(key);
      x = empty_crossing();
      add_pattern_track(x, key, 0);
      x.anode_stub = {anode(1, (key + 64) % 128, n), anode(2, key % 128, n)};
      send(x);
      x = empty_crossing();
      add_pattern_track(x, other, 0);
      x.anode_stub = {anode(1, (other + 64) % 128, n), anode(2, other % 128, n)};
      send(x);
      send_idle(1);
    end
    drain();

    // The key itself, at stretch 2. Layers 0 to 2 come one crossing early, so the key is above
    // threshold in its report's crossing alone, and a whole track two crossings later makes it new
    // again inside its dead time.
    axi_write(8'h04, 32'h0000_1f16);
    send_idle(5);
    for (int key = 0; key < HALF_STRIPS; key++) begin
      x = empty_crossing();
      for (int l = 0; l < 3; l++) add_hit(x, l, key);
      send(x);
      reported.push_back(next_free_crossing());
      x = empty_crossing();
      for (int l = 3; l < LAYERS; l++) add_hit(x, l, key);
      x.anode_stub = {anode(1, (key + 64) % 128, key), anode(2, key % 128, key)};
      send(x);
      send_idle(1);
      x = empty_crossing();
      add_pattern_track(x, key, 0);
      x.anode_stub = {anode(1, (key + 64) % 128, key), anode(2, key % 128, key)};
      send(x);
      send_idle(3);
    end
    drain();

    foreach (first[i]) begin
      expect_stub_count(first[i], first[i] + 2, 1, "dead neighbours");
      expect_stub(first[i], 0, key_of[i], key_of[i] % 128, 8, "dead neighbours");
    end
    foreach (reported[key]) begin
      expect_stub_count(reported[key] - 1, reported[key] + 4, 1, "key new again while dead");
      expect_stub(reported[key], 0, key, key % 128, 8, "key new again while dead");
    end
    $display("%0d pairs of neighbouring tracks and %0d keys new again while dead", first.size(), reported.size());
  endtask

  // stretch_probes: every half-strip held by stretches of three and four crossings

  task automatic test_stretch_probes();
    probe_t probes [$];
    int stretches [$] = '{3, 4};

    configure(32'h0000_1f34, 32'h0000_7f00, 32'h0000_0710);
    lock_core();
    ready_mode = READY_RANDOM;
    foreach (stretches[n]) begin
      send_stretch_probes(probes, stretches[n]);
      expect_probes(probes, stretches[n]);
    end
  endtask

  // A chained test starts, as the first one does, from both resets with the bench's defaults
  task automatic restart();
    random_traffic = 1'b0;
    ready_mode = READY_HIGH;
    drain();
    pulse_resets(1'b1, 1'b1, 0, 2);
    track_limit = 3;
    noise_percent = 20;
    anode_percent = 50;
    accept_per_mille = 30;
    outstanding_limit = 12;
    late_percent = 10;
    crowded = 1'b0;
    ready_percent = 90;
    hold_after_header = 0;
    after_control_release();
    wait_cycles(4);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "crowded": test_crowded();
      "tracks": test_tracks();
      "ranking": test_ranking();
      "threshold": test_threshold();
      "readout": test_readout();
      "overflow": test_overflow();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "both_resets": test_both_resets();
      "reset_cycles": test_reset_cycles();
      "axi": test_axi();
      "phase": test_phase();
      "mask_boards": test_mask_boards();
      "mask_edges": test_mask_edges();
      "mask_phase": test_mask_phase();
      "mask_resets": test_mask_resets();
      "mask_register": test_mask_register();
      "trigger_read_write": test_trigger_read_write();
      "mask_reset_sweep": test_mask_reset_sweep();
      "threshold_one": test_threshold_one();
      "field_strobes": test_field_strobes();
      "dead_neighbours": test_dead_neighbours();
      "stretch_probes": test_stretch_probes();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    #(1.5e6);
    $display("BENCH FAIL watchdog: no verdict after 1.5 ms");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    $display("test %s seed %0d period %.3f ns", test_name, seed, period_ns);
    @(negedge clk);
    if (test_name == "both_resets") random_start();
    else begin
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      start_run();
    end

    // one call of run_test, so that the chained test shares its code
    for (int n = 0; n < (then_name == "" ? 1 : 2); n++) begin
      if (n > 0) begin
        $display("then %s", then_name);
        restart();
      end
      run_test(n == 0 ? test_name : then_name);
    end
    finish_run();
  end

endmodule
