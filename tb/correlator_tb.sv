`timescale 1ns/1ps

// Self-checking testbench of the correlator, against correlator_model_pkg
module correlator_tb;
  import correlator_model_pkg::*;

  localparam int STUB_LATENCY = 13;
  localparam int TRIGGER = 0;
  localparam int WINDOW = 1;
  localparam int READOUT = 2;
  localparam int UNIT_REGISTER [UNITS] = '{TRIGGER, TRIGGER, WINDOW, WINDOW, READOUT};
  localparam logic [31:0] RESET_VALUE [3] = '{32'h0000_0034, 32'h0000_7f00, 32'h0000_0180};
  localparam logic [31:0] FIELD_MASK [3] = '{32'h0000_0037, 32'h0000_7f0f, 32'h0000_07ff};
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
  function automatic void note_change(int register, int handshake, int new_from, logic [31:0] value);
    change_t change;
    if (register == READOUT && value != register_shadow[READOUT] && locked && last_accept_beat0 >= handshake - CHANGE_REACH)
      fail($sformatf("bench: READOUT changed %0d cycles after an accept", handshake - last_accept_beat0));
    change.register = register;
    change.handshake = handshake;
    change.new_from = new_from;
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
      if (kept.size() == 0) begin
        for (int s = 0; s < 2; s++)
          if (entry.slot[s] !== expected)
            fail($sformatf("crossing %0d slot %0d: correlated_stub %h, expected %h", entry.crossing, s, entry.slot[s], expected));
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

  function automatic bit choose_ready(int c);
    if (c < hold_until) return 1'b0;
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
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
      return;
    end
    if (!locked) begin
      if (!lock_wanted) begin
        drive_junk(1'b0);
        return;
      end
      locked = 1'b1;
      lock_wanted = 1'b0;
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
        note_change(register, c, c + CHANGE_SETTLED, value);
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

  task automatic axi_transfer(input bit do_write, input logic [7:0] write_address, input logic [31:0] write_data,
                              input logic [3:0] strobe, input bit do_read, input logic [7:0] read_address,
                              input int response_wait, output axi_result_t result, input bit immediate = 1'b0);
    bit write_pending = do_write;
    bit read_pending = do_read;
    bit write_open = do_write;
    bit read_open = do_read;
    bit write_judged = 1'b1;
    logic [1:0] write_expected = OKAY;
    int waited = 0;
    int request_cycle;
    logic [1:0] held_response = '0;
    logic [31:0] held_data = '0;
    bit write_held = 1'b0;
    bit read_held = 1'b0;
    int started = cycle;
    logic [31:0] shadow_at_read [3];
    result.write_response = 'x;
    result.read_response = 'x;
    result.read_data = 'x;
    result.lost = 1'b0;
    result.write_handshake = -1;
    result.read_handshake = -1;

    // no accept may be in flight while the latency or window changes
    if (do_write && register_index(write_address) == 3) begin
      readout_write_busy = 1'b1;
      do first_half(); while (cycle < last_accept_beat0 + CHANGE_REACH + 4);
    end
    if (!immediate) first_half();
    s_axi_awaddr = write_address;
    s_axi_wdata = write_data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = do_write;
    s_axi_wvalid = do_write;
    s_axi_araddr = read_address;
    s_axi_arvalid = do_read;
    s_axi_bready = response_wait == 0;
    s_axi_rready = response_wait == 0;
    request_cycle = axi_clk === 1'b1 ? cycle + 1 : cycle;

    while (write_open || read_open) begin
      bit reset_seen;
      second_half();
      reset_seen = !axi_rst_n || control_fall >= started;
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
      if (waited >= response_wait) begin
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
      end
    end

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
    phase_must = last_phase_event > last_phase_clear + 2 && last_phase_event + 12 < read_cycle;
    phase_may = last_phase_event >= last_phase_clear - 12;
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
  function automatic void core_pin_low();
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

  function automatic void control_pin_low();
    axi_rst_n = 1'b0;
    control_fall = cycle;
    for (int r = 0; r < 3; r++) note_change(r, cycle, cycle + 8, RESET_VALUE[r]);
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
    trigger = {26'b0, 2'($urandom_range(3)), 1'b0, 3'(threshold)};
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

    configure(32'h0000_0003, 32'h0000_7f00, 32'h0000_0710);
    lock_core();

    // every shape in every group, with neighbouring groups never in successive crossings
    foreach (shapes[v])
      for (int n = 0; n < 20; n++) begin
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
      axi_write(8'h04, {26'b0, 2'($urandom_range(3)), 1'b0, 3'($urandom_range(5, 3))});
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

  // Each probe puts its half-strip into one crossing and the other five layers of its track
  // into the next, so at threshold 6 and stretch 2 its key is reported only if the stretch
  // held that one hit. Two probes start in each crossing, clear of the others still in flight,
  // and every crossing brings two anode stubs for them.
  task automatic send_stretch_probes(ref probe_t sent [$]);
    probe_t waiting [$];
    probe_t flight [$];
    probe_t started [$];
    stimulus_t x;

    send_idle(30);
    wait_sent();
    axi_write(8'h04, 32'h0000_0016);
    send_idle(5);
    plan_probes(waiting);
    sent.delete();
    while (waiting.size() > 0 || started.size() > 0) begin
      int crossing_now = next_free_crossing();
      x = empty_crossing();
      foreach (started[i]) add_probe_track(x, started[i]);
      flight = flight.find(p) with (p.crossing >= crossing_now - 3);
      started.delete();
      for (int i = 0; i < waiting.size() && started.size() < 2; i++) begin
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
      end
      x.anode_stub = {anode(2, 100, crossing_now), anode(2, 101, crossing_now)};
      send(x);
    end
    send_idle(10);
    drain();
  endtask

  function automatic void expect_probes(probe_t sent [$]);
    int missed = 0;
    foreach (sent[i]) begin
      logic [31:0] first = stub_of(sent[i].crossing + 1, 0);
      logic [31:0] second = stub_of(sent[i].crossing + 1, 1);
      if ((first[31] && int'(first[26:19]) == sent[i].key) || (second[31] && int'(second[26:19]) == sent[i].key)) continue;
      missed++;
      if (missed <= 5)
        fail($sformatf("stretch probe: layer %0d half-strip %0d held by the stretch, key %0d not reported in crossing %0d",
                       sent[i].layer, sent[i].half_strip, sent[i].key, sent[i].crossing + 1));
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

    configure(32'h0000_0034, 32'h0000_7f00, 32'h0000_0710);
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

    configure(32'h0000_0034, 32'h0000_7f00, 32'h0000_0710);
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

    // ties and near ties between close keys, in every slice and across slice edges
    for (int i = 0; i < SLICES; i++) begin
      int base = SLICE_KEYS * i;
      send_close_tracks(base + 10, 0, base + 11, 0);
      send_close_tracks(base + 20, 0, base + 22, 0);
      send_close_tracks(base + 3, 1, base + 6, 0);
      send_close_tracks(base + 32, 0, base + 37, 0, base + 34, 2);
      send_close_tracks(base + 1, 0, base + 5, 0, base + 9, 0);
      send_close_tracks(base + 17, 3, base + 29, 1, base + 25, 1);
    end
    for (int b = 40; b < HALF_STRIPS; b += 40) begin
      send_close_tracks(b - 1, 0, b + 1, 0);
      send_close_tracks(b - 2, 1, b, 0);
      send_close_tracks(b - 30, 0, b + 10, 0);
    end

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
  endtask

  // readout: latency limits, illegal writes, windows, overwrites

  task automatic test_readout();
    int mark;
    int burst;

    configure(32'h0000_0034, 32'h0000_7f00, 32'h0000_0710);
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

    configure(32'h0000_0034, 32'h0000_7f00, 32'h0000_0228);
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

    configure(32'h0000_0013, 32'h0000_3e02, 32'h0000_021e);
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
        axi_transfer(k % 2 == 0, 8'h04, 32'h0000_0013, 4'hf, k % 2 == 1, 8'h10, k, result);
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
    axi_write(8'h04, 32'h0000_0031);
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

    configure(32'h0000_0034, 32'h0000_7f00, 32'h0000_0314);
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
          default: axi_transfer(1'b1, 8'h04, 32'h0000_0034, 4'hf, 1'b1, 8'h10, 3, result);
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
    axi_write(8'h04, 32'h0000_0036);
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
          first_access_after_control_release(8'h04, 32'h0000_0013 + 32'(k), 8'h00);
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
      reset_around_transfer(1'b1, n / 2, n % 2, n % 4 < 2 ? 32'h0000_0033 : 32'h0000_0034);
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
    s_axi_wdata = 32'h0000_0023;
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
    void'(apply_write(8'h04, 32'h0000_0023, 4'hf, cycle, judged));

    first_half();
    s_axi_wdata = 32'h0000_0014;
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
    void'(apply_write(8'h04, 32'h0000_0014, 4'hf, cycle, judged));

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
    axi_transfer(1'b1, 8'h04, 32'h0000_0025, 4'hf, 1'b1, 8'h04, 0, result);
    axi_transfer(1'b1, 8'h08, 32'h0000_6f00, 4'hf, 1'b1, 8'h08, 0, result);
    check_configuration();

    // byte strobes
    axi_write(8'h08, 32'hffff_ff10, 4'b0001);
    axi_write(8'h0c, 32'h0000_0000, 4'b0010);
    axi_write(8'h0c, 32'hffff_ff20, 4'b0001);
    axi_write(8'h04, 32'h0000_0000, 4'b0010);
    axi_write(8'h04, 32'hffff_ff13, 4'b0001);
    axi_write(8'h08, 32'h0000_7700, 4'b0010);
    check_configuration();

    // responses held until taken
    axi_transfer(1'b1, 8'h04, 32'h0000_0034, 4'hf, 1'b0, 8'h00, 3, result);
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
      if (n % 2 == 0) axi_write(8'h04, {26'b0, 2'($urandom_range(3)), 1'b0, 3'($urandom_range(5, 3))});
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

  task automatic test_phase();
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
  endtask

  initial begin
    #(1.5e6);
    $display("BENCH FAIL watchdog: no verdict after 1.5 ms");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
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
    case (test_name)
      "workload": test_workload();
      "crowded": test_crowded();
      "tracks": test_tracks();
      "ranking": test_ranking();
      "readout": test_readout();
      "overflow": test_overflow();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "both_resets": test_both_resets();
      "reset_cycles": test_reset_cycles();
      "axi": test_axi();
      "phase": test_phase();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
