// Pairs the two merged candidates of a crossing with anode entries of the
// window and ranks the pairs into correlated_stub. Cycle 10 holds the entries
// that take part and their order, cycle 11 the entries taken with their anode
// data, cycle 12 the pairs in output order and cycle 13 the output register.
// The used bits are kept with the stubs in the anode window, which also passes
// on the entries that the crossing before took.
module coincidence (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_enable,
  input  logic [12:9]           crossing_cycle,
  input  logic [1:0][15:0]      merged,
  input  logic [6:0][1:0][15:0] window,
  input  logic [6:0]            cfg_window_mask,
  output logic [13:0]           taken,
  output logic [1:0][15:0]      record_candidates,
  output logic [63:0]           correlated_stub
);

  localparam int ENTRIES = 14;

  logic                           order_clk;
  logic                           assign_clk;
  logic                           rank_clk;
  logic                           output_clk;
  logic [ENTRIES-1:0]             participate_next;
  logic [ENTRIES-1:0][1:0]        quality;
  logic [ENTRIES-1:0][ENTRIES-1:0] ahead_next;
  logic [ENTRIES-1:0]             participate;
  logic [ENTRIES-1:0][ENTRIES-1:0] ahead;
  logic [ENTRIES-1:0]             first;
  logic [ENTRIES-1:0]             second;
  logic [1:0][ENTRIES-1:0]        take_next;
  logic [1:0][ENTRIES-1:0]        take;
  logic [1:0][15:0]               candidate;
  logic [ENTRIES-1:0][13:0]       entry_data;
  logic [1:0][13:0]               anode_next;
  logic [1:0][13:0]               anode;
  logic [1:0]                     paired;
  logic [1:0][3:0]                combined;
  logic [1:0][31:0]               stub;
  logic                           swap;
  logic [1:0][31:0]               slot;

  function automatic logic exactly_one(input logic [ENTRIES-1:0] bits);
    logic seen;
    logic twice;
    seen = 1'b0;
    twice = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      twice = twice | (seen & bits[i]);
      seen = seen | bits[i];
    end
    return seen & ~twice;
  endfunction

  function automatic logic [13:0] select_entry(input logic [ENTRIES-1:0][13:0] data, input logic [ENTRIES-1:0] select);
    logic [13:0] result;
    result = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      result = result | (data[i] & {14{select[i]}});
    end
    return result;
  endfunction

  // window flags, entry e = 2 * position + stub
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_flag
    assign participate_next[e] = window[e/2][e%2][14] & cfg_window_mask[e/2] & ~window[e/2][e%2][15];
    assign quality[e] = window[e/2][e%2][13:12];
    assign entry_data[e] = window[e/2][e%2][13:0];
  end

  // Entry order. Entries nearer the centre always come first, so only
  // entries at the same distance need a quality compare.
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_order_row
    for (genvar f = 0; f < ENTRIES; f++) begin : gen_order_column
      localparam int DISTANCE_E = (e / 2 > 3) ? e / 2 - 3 : 3 - e / 2;
      localparam int DISTANCE_F = (f / 2 > 3) ? f / 2 - 3 : 3 - f / 2;
      localparam logic EARLIER = (f / 2 > e / 2) || ((f / 2 == e / 2) && (f % 2 < e % 2));
      if (f == e || DISTANCE_F > DISTANCE_E) begin : gen_after
        assign ahead_next[e][f] = 1'b0;
      end else if (DISTANCE_F < DISTANCE_E) begin : gen_nearer
        assign ahead_next[e][f] = participate_next[f];
      end else begin : gen_compare
        assign ahead_next[e][f] = participate_next[f] & ((quality[f] > quality[e]) | ((quality[f] == quality[e]) & EARLIER));
      end
    end
  end

  // entry order and window flags, cycle 10
  clock_gate u_order_gate (
    .clk         (clk),
    .enable      (crossing_cycle[9]),
    .test_enable (scan_enable),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      participate <= '0;
    end else begin
      participate <= participate_next;
    end
  end

  always_ff @(posedge order_clk) begin
    ahead <= ahead_next;
  end

  // first and second entry in order
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_pick
    assign first[e] = participate[e] & ~|ahead[e];
    assign second[e] = participate[e] & exactly_one(ahead[e]);
  end

  assign take_next[0] = first & {ENTRIES{merged[0][15]}};
  assign take_next[1] = (merged[0][15] ? second : first) & {ENTRIES{merged[1][15]}};

  // The window shifts at the end of cycle 10, so the anode data of the entries
  // taken is held from this cycle.
  for (genvar c = 0; c < 2; c++) begin : gen_anode
    assign anode_next[c] = select_entry(entry_data, take_next[c]);
  end

  // entries taken, cycle 11
  clock_gate u_assign_gate (
    .clk         (clk),
    .enable      (crossing_cycle[10]),
    .test_enable (scan_enable),
    .gated_clk   (assign_clk)
  );

  always_ff @(posedge assign_clk or negedge rst_n) begin
    if (!rst_n) begin
      take <= '0;
      candidate <= '0;
      anode <= '0;
    end else begin
      take <= take_next;
      candidate <= merged;
      anode <= anode_next;
    end
  end

  assign record_candidates = candidate;
  assign taken = take[0] | take[1];

  // pairs
  for (genvar c = 0; c < 2; c++) begin : gen_pair
    assign paired[c] = |take[c];
    assign combined[c] = {1'b0, candidate[c][14:12]} + {2'b00, anode[c][13:12]};
    assign stub[c] = {1'b1, combined[c], candidate[c][7:0], candidate[c][11:8], anode[c][11:0], 3'b000} & {32{paired[c]}};
  end

  // Candidate 1 is paired only when candidate 0 is, so a swap needs no
  // check of paired[0].
  assign swap = paired[1] & (combined[1] > combined[0]);

  // pairs in output order, cycle 12
  clock_gate u_rank_gate (
    .clk         (clk),
    .enable      (crossing_cycle[11]),
    .test_enable (scan_enable),
    .gated_clk   (rank_clk)
  );

  always_ff @(posedge rank_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot[0] <= swap ? stub[1] : stub[0];
      slot[1] <= swap ? stub[0] : stub[1];
    end
  end

  // output register, cycle 13
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (crossing_cycle[12]),
    .test_enable (scan_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      correlated_stub <= '0;
    end else begin
      correlated_stub <= {slot[1], slot[0]};
    end
  end

endmodule
