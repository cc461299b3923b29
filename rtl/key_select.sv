// Key selection in two stages. The first picks each key's best pattern from
// thermometer codes of the layer counts and marks keys that have just crossed
// the threshold. The second drops dead keys and keys with a better eligible
// neighbour within two keys, and restarts the dead time around every key it
// reports, including those reported at the slice edges by the neighbours.
module key_select #(
  parameter int PATTERNS = 5
) (
  input  logic                           clk_best,
  input  logic                           clk_dead,
  input  logic                           rst_n,
  input  logic [39:0][PATTERNS-1:0][2:0] layers,
  input  logic [7:0]                     threshold_select,
  input  logic [1:0]                     stretch,
  input  logic [1:0]                     dead_west_in,
  input  logic [1:0]                     dead_east_in,
  output logic [39:0]                    reported,
  output logic [39:0][2:0]               report_layers,
  output logic [39:0][3:0]               report_pattern
);

  logic [39:0][2:0] best_layers;
  logic [39:0][3:0] best_pattern;
  logic [39:0][2:0] key_layers;
  logic [39:0][3:0] key_pattern;
  logic [39:0]      above;
  logic [39:0]      above_last;
  logic [39:0]      newly_above;
  logic [39:0]      new_key;
  logic [1:0]       stretch_best;
  logic [1:0]       stretch_last;

  logic [39:0]      neighbour_dead;
  logic [39:0]      eligible;
  logic [39:0][6:0] rank;
  logic [39:0][2:1] lower_first;
  logic [39:0]      suppressed;
  logic [39:0]      report;
  logic [39:0]      made_dead;
  logic [39:0][1:0] remaining_now;
  logic [39:0]      dead;
  logic [39:0][1:0] remaining;
  logic [39:0]      dead_next;
  logic [39:0][1:0] remaining_next;

  // Best pattern per key. reach[p][v] says pattern p finds at least v layers.
  // The best count is the OR of all patterns' codes, and the best pattern is
  // the lowest one whose code covers it.
  for (genvar k = 0; k < 40; k++) begin : gen_best
    logic [PATTERNS-1:0][6:1] reach;
    logic [7:0]               reach_any;
    logic [PATTERNS-1:0]      at_best;
    logic [PATTERNS-1:0]      first_best;
    logic                     found_before;
    logic [3:0]               pattern;
    logic [2:0]               count;

    always_comb begin
      for (int p = 0; p < PATTERNS; p++) begin
        for (int v = 1; v <= 6; v++) begin
          reach[p][v] = layers[k][p] >= 3'(v);
        end
      end

      reach_any = 8'b0000_0001;
      for (int p = 0; p < PATTERNS; p++) begin
        reach_any[6:1] = reach_any[6:1] | reach[p];
      end

      for (int p = 0; p < PATTERNS; p++) begin
        at_best[p] = &(reach[p] | ~reach_any[6:1]);
      end

      found_before = 1'b0;
      for (int p = 0; p < PATTERNS; p++) begin
        first_best[p] = at_best[p] & ~found_before;
        found_before = found_before | at_best[p];
      end

      pattern = 4'd0;
      for (int p = 0; p < PATTERNS; p++) begin
        pattern = pattern | ({4{first_best[p]}} & 4'(p));
      end

      count[2] = reach_any[4];
      count[1] = reach_any[6] | (reach_any[2] & ~reach_any[4]);
      count[0] = (reach_any[1] & ~reach_any[2]) | (reach_any[3] & ~reach_any[4]) | (reach_any[5] & ~reach_any[6]);
    end

    assign best_pattern[k] = pattern;
    assign best_layers[k] = count;

    // threshold_select is one-hot, and bits 0 and 7 stand for the illegal settings
    assign above[k] = |(reach_any & threshold_select);
  end

  assign newly_above = above & ~above_last;

  always_ff @(posedge clk_best) begin
    key_layers <= best_layers;
    key_pattern <= best_pattern;
    stretch_best <= stretch;
  end

  always_ff @(posedge clk_best or negedge rst_n) begin
    if (!rst_n) begin
      above_last <= '0;
      new_key <= '0;
    end else begin
      above_last <= above;
      new_key <= newly_above;
    end
  end

  // Dead keys at the edges. A neighbour's report arrives one crossing late,
  // so it counts as dead now and its own countdown replaces ours.
  always_comb begin
    neighbour_dead = '0;
    neighbour_dead[0] = dead_west_in[0] | dead_west_in[1];
    neighbour_dead[1] = dead_west_in[1];
    neighbour_dead[38] = dead_east_in[0];
    neighbour_dead[39] = dead_east_in[0] | dead_east_in[1];
  end

  assign eligible = new_key & ~(dead | neighbour_dead);

  // Neighbour suppression. lower_first[k][d] says key k comes before key
  // k + d, so a tie of layers and pattern goes to the lower key.
  always_comb begin
    for (int k = 0; k < 40; k++) begin
      rank[k] = {key_layers[k], ~key_pattern[k]};
    end

    lower_first = '0;
    for (int k = 0; k < 40; k++) begin
      for (int d = 1; d <= 2; d++) begin
        if (k + d < 40) begin
          lower_first[k][d] = rank[k] >= rank[k + d];
        end
      end
    end

    suppressed = '0;
    for (int k = 0; k < 40; k++) begin
      for (int d = 1; d <= 2; d++) begin
        if (k - d >= 0) begin
          suppressed[k] = suppressed[k] | (eligible[k - d] & lower_first[k - d][d]);
        end
        if (k + d < 40) begin
          suppressed[k] = suppressed[k] | (eligible[k + d] & ~lower_first[k][d]);
        end
      end
    end

    report = eligible & ~suppressed;
  end

  // Dead time. dead says the key is dead in the next crossing, and remaining
  // counts the crossings after that one.
  always_comb begin
    for (int k = 0; k < 40; k++) begin
      made_dead[k] = 1'b0;
      for (int d = -2; d <= 2; d++) begin
        if (k + d >= 0 && k + d < 40) begin
          made_dead[k] = made_dead[k] | report[k + d];
        end
      end

      remaining_now[k] = neighbour_dead[k] ? stretch_last : remaining[k];

      if (made_dead[k]) begin
        dead_next[k] = 1'b1;
        remaining_next[k] = stretch_best;
      end else if (remaining_now[k] != 2'd0) begin
        dead_next[k] = 1'b1;
        remaining_next[k] = remaining_now[k] - 2'd1;
      end else begin
        dead_next[k] = 1'b0;
        remaining_next[k] = 2'd0;
      end
    end
  end

  // Every stage holds its crossing for two cycles, so the best-pattern
  // registers are still valid when the group sort captures the reports. The
  // sort reads them directly instead of through a copy in this stage.
  assign report_layers = key_layers;
  assign report_pattern = key_pattern;

  // stretch_last is the setting of the crossing whose reports the neighbours
  // send now
  always_ff @(posedge clk_dead) begin
    stretch_last <= stretch_best;
  end

  always_ff @(posedge clk_dead or negedge rst_n) begin
    if (!rst_n) begin
      reported <= '0;
      dead <= '0;
      remaining <= '0;
    end else begin
      reported <= report;
      dead <= dead_next;
      remaining <= remaining_next;
    end
  end

endmodule
