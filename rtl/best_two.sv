// Best two reported keys of the slice, in two stages. The first takes the
// best two of each group of eight keys, the second the best two of the ten
// group results. Both compare all pairs at once and pick the entry that no
// other entry beats and the one that exactly one entry beats.
module best_two (
  input  logic             clk_group,
  input  logic             clk_final,
  input  logic             rst_n,
  input  logic [39:0]      reported,
  input  logic [39:0][2:0] report_layers,
  input  logic [39:0][3:0] report_pattern,
  output logic [13:0]      candidate0,
  output logic [13:0]      candidate1
);

  logic [4:0][1:0]       group_valid;
  logic [4:0][1:0][2:0]  group_layers;
  logic [4:0][1:0][3:0]  group_pattern;
  logic [4:0][1:0][2:0]  group_position;
  logic [4:0][1:0]       valid_next;
  logic [4:0][1:0][2:0]  layers_next;
  logic [4:0][1:0][3:0]  pattern_next;
  logic [4:0][1:0][2:0]  position_next;

  logic [4:0][1:0][6:0]  entry_rank;
  logic [4:0][4:0]       first_before_first;
  logic [4:0][4:0]       first_before_second;
  logic [4:0]            first_beaten;
  logic [4:0]            first_beaten_twice;
  logic [4:0]            first_beaten_by_second;
  logic [4:0]            second_beaten;
  logic [4:0][1:0]       choose_best;
  logic [4:0][1:0]       choose_second;
  logic [4:0][1:0][13:0] entry_word;
  logic [13:0]           best_next;
  logic [13:0]           second_next;

  // Group stage. Two reported keys are never within two keys of each other,
  // so those pairs are not compared.
  for (genvar g = 0; g < 5; g++) begin : gen_group
    logic [7:0][6:0] rank;
    logic [7:0]      valid;
    logic [7:0][7:0] beats;
    logic [7:0]      first;
    logic [7:0]      second;
    logic [7:0]      beaten;
    logic [7:0]      beaten_twice;

    always_comb begin
      for (int a = 0; a < 8; a++) begin
        valid[a] = reported[8*g + a];
        rank[a] = {report_layers[8*g + a], ~report_pattern[8*g + a]};
      end

      beats = '0;
      for (int a = 0; a < 8; a++) begin
        for (int b = a + 3; b < 8; b++) begin
          beats[a][b] = valid[a] & (rank[a] >= rank[b]);
          beats[b][a] = valid[b] & (rank[a] < rank[b]);
        end
      end

      for (int b = 0; b < 8; b++) begin
        beaten[b] = 1'b0;
        beaten_twice[b] = 1'b0;
        for (int a = 0; a < 8; a++) begin
          beaten_twice[b] = beaten_twice[b] | (beaten[b] & beats[a][b]);
          beaten[b] = beaten[b] | beats[a][b];
        end
        first[b] = valid[b] & ~beaten[b];
        second[b] = valid[b] & beaten[b] & ~beaten_twice[b];
      end
    end

    always_comb begin
      valid_next[g] = {|second, |first};
      layers_next[g] = '0;
      pattern_next[g] = '0;
      position_next[g] = '0;
      for (int a = 0; a < 8; a++) begin
        layers_next[g][0] = layers_next[g][0] | ({3{first[a]}} & report_layers[8*g + a]);
        layers_next[g][1] = layers_next[g][1] | ({3{second[a]}} & report_layers[8*g + a]);
        pattern_next[g][0] = pattern_next[g][0] | ({4{first[a]}} & report_pattern[8*g + a]);
        pattern_next[g][1] = pattern_next[g][1] | ({4{second[a]}} & report_pattern[8*g + a]);
        position_next[g][0] = position_next[g][0] | ({3{first[a]}} & 3'(a));
        position_next[g][1] = position_next[g][1] | ({3{second[a]}} & 3'(a));
      end
    end
  end

  always_ff @(posedge clk_group or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= '0;
    end else begin
      group_valid <= valid_next;
    end
  end

  always_ff @(posedge clk_group) begin
    group_layers <= layers_next;
    group_pattern <= pattern_next;
    group_position <= position_next;
  end

  // Final stage. A group's second is overall second when no other group's
  // first beats it. A group's first is overall second when exactly one other
  // first beats it and no other second does. Other seconds need no check,
  // because a second that beats an entry brings its own first along.
  always_comb begin
    for (int g = 0; g < 5; g++) begin
      for (int s = 0; s < 2; s++) begin
        entry_rank[g][s] = {group_layers[g][s], ~group_pattern[g][s]};
      end
    end

    first_before_first = '0;
    first_before_second = '0;
    for (int g = 0; g < 5; g++) begin
      for (int h = 0; h < 5; h++) begin
        if (g < h) begin
          first_before_first[g][h] = group_valid[g][0] & (entry_rank[g][0] >= entry_rank[h][0]);
          first_before_first[h][g] = group_valid[h][0] & (entry_rank[g][0] < entry_rank[h][0]);
          first_before_second[g][h] = group_valid[g][0] & (entry_rank[g][0] >= entry_rank[h][1]);
        end else if (g > h) begin
          first_before_second[g][h] = group_valid[g][0] & (entry_rank[g][0] > entry_rank[h][1]);
        end
      end
    end

    for (int g = 0; g < 5; g++) begin
      first_beaten[g] = 1'b0;
      first_beaten_twice[g] = 1'b0;
      first_beaten_by_second[g] = 1'b0;
      second_beaten[g] = 1'b0;
      for (int h = 0; h < 5; h++) begin
        if (h != g) begin
          first_beaten_twice[g] = first_beaten_twice[g] | (first_beaten[g] & first_before_first[h][g]);
          first_beaten[g] = first_beaten[g] | first_before_first[h][g];
          first_beaten_by_second[g] = first_beaten_by_second[g] | (group_valid[h][1] & ~first_before_second[g][h]);
          second_beaten[g] = second_beaten[g] | first_before_second[h][g];
        end
      end
      choose_best[g][0] = group_valid[g][0] & ~first_beaten[g];
      choose_best[g][1] = 1'b0;
      choose_second[g][0] = group_valid[g][0] & first_beaten[g] & ~first_beaten_twice[g] & ~first_beaten_by_second[g];
      choose_second[g][1] = group_valid[g][1] & ~second_beaten[g];
    end

    best_next = '0;
    second_next = '0;
    for (int g = 0; g < 5; g++) begin
      for (int s = 0; s < 2; s++) begin
        entry_word[g][s] = {1'b1, group_layers[g][s], group_pattern[g][s], 3'(g), group_position[g][s]};
        best_next = best_next | ({14{choose_best[g][s]}} & entry_word[g][s]);
        second_next = second_next | ({14{choose_second[g][s]}} & entry_word[g][s]);
      end
    end
  end

  // an invalid candidate reads zero, also after a reset
  always_ff @(posedge clk_final or negedge rst_n) begin
    if (!rst_n) begin
      candidate0 <= '0;
      candidate1 <= '0;
    end else begin
      candidate0 <= best_next;
      candidate1 <= second_next;
    end
  end

endmodule
