// Pattern finder partition: the best two track candidates of one slice's 40
// keys in every crossing. The two beats are banked, stretched, matched against
// the patterns, reduced to one pattern per key, thinned by neighbour
// suppression and dead time, and sorted down to two candidates. A shift
// register of hit_first opens one clock gate per stage, so each stage captures
// once per crossing and holds its result for both cycles of the crossing.
module pattern_finder #(
  parameter int PATTERNS = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hit_first,
  input  logic [149:0] hit_beat,
  input  logic [2:0]   cfg_threshold,
  input  logic [1:0]   cfg_stretch,
  input  logic [1:0]   dead_west_in,
  input  logic [1:0]   dead_east_in,
  output logic [1:0]   dead_west_out,
  output logic [1:0]   dead_east_out,
  output logic [13:0]  candidate0,
  output logic [13:0]  candidate1,
  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic [7:1]                     stage_enable;
  logic                           clk_bank0;
  logic                           clk_bank1;
  logic                           clk_stretch;
  logic                           clk_layers;
  logic                           clk_best;
  logic                           clk_dead;
  logic                           clk_group;
  logic                           clk_final;
  logic [149:0]                   bank0;
  logic [149:0]                   bank1;
  logic [2:0]                     threshold_bank;
  logic [2:0]                     threshold_stretch;
  logic [7:0]                     threshold_select;
  logic [1:0]                     stretch_bank;
  logic [1:0]                     stretch_stretch;
  logic [1:0]                     stretch_layers;
  logic [5:0][49:0]               stretched;
  logic [39:0][PATTERNS-1:0][2:0] layers;
  logic [39:0]                    reported;
  logic [39:0][2:0]               report_layers;
  logic [39:0][3:0]               report_pattern;
  logic                           unused_scan;

  // Stage enables. Bit k is hit_first delayed by k cycles and opens the
  // stage that captures at the end of cycle k of the crossing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_enable <= '0;
    end else begin
      stage_enable <= {stage_enable[6:1], hit_first};
    end
  end

  // stage clock gates
  clock_gate u_gate_bank0 (
    .clk         (clk),
    .enable      (hit_first),
    .test_enable (scan_enable),
    .gated_clk   (clk_bank0)
  );

  clock_gate u_gate_bank1 (
    .clk         (clk),
    .enable      (stage_enable[1]),
    .test_enable (scan_enable),
    .gated_clk   (clk_bank1)
  );

  clock_gate u_gate_stretch (
    .clk         (clk),
    .enable      (stage_enable[2]),
    .test_enable (scan_enable),
    .gated_clk   (clk_stretch)
  );

  clock_gate u_gate_layers (
    .clk         (clk),
    .enable      (stage_enable[3]),
    .test_enable (scan_enable),
    .gated_clk   (clk_layers)
  );

  clock_gate u_gate_best (
    .clk         (clk),
    .enable      (stage_enable[4]),
    .test_enable (scan_enable),
    .gated_clk   (clk_best)
  );

  clock_gate u_gate_dead (
    .clk         (clk),
    .enable      (stage_enable[5]),
    .test_enable (scan_enable),
    .gated_clk   (clk_dead)
  );

  clock_gate u_gate_group (
    .clk         (clk),
    .enable      (stage_enable[6]),
    .test_enable (scan_enable),
    .gated_clk   (clk_group)
  );

  clock_gate u_gate_final (
    .clk         (clk),
    .enable      (stage_enable[7]),
    .test_enable (scan_enable),
    .gated_clk   (clk_final)
  );

  // input banks
  always_ff @(posedge clk_bank0) begin
    bank0 <= hit_beat;
  end

  // The configuration comes straight from the control registers and may
  // change at any cycle. It is sampled once per crossing with beat 1 and
  // travels with the crossing, so all stages of a crossing use one setting.
  always_ff @(posedge clk_bank1) begin
    bank1 <= hit_beat;
    threshold_bank <= cfg_threshold;
    stretch_bank <= cfg_stretch;
  end

  // configuration pipeline
  always_ff @(posedge clk_stretch) begin
    threshold_stretch <= threshold_bank;
    stretch_stretch <= stretch_bank;
  end

  // The threshold is decoded here, ahead of its fanout to all 40 keys
  always_ff @(posedge clk_layers) begin
    threshold_select <= 8'd1 << threshold_stretch;
    stretch_layers <= stretch_stretch;
  end

  hit_stretch u_hit_stretch (
    .clk       (clk_stretch),
    .rst_n     (rst_n),
    .beat0     (bank0),
    .beat1     (bank1),
    .stretch   (stretch_bank),
    .stretched (stretched)
  );

  pattern_layers #(
    .PATTERNS (PATTERNS)
  ) u_pattern_layers (
    .clk       (clk_layers),
    .stretched (stretched),
    .layers    (layers)
  );

  key_select #(
    .PATTERNS (PATTERNS)
  ) u_key_select (
    .clk_best         (clk_best),
    .clk_dead         (clk_dead),
    .rst_n            (rst_n),
    .layers           (layers),
    .threshold_select (threshold_select),
    .stretch          (stretch_layers),
    .dead_west_in     (dead_west_in),
    .dead_east_in     (dead_east_in),
    .reported         (reported),
    .report_layers    (report_layers),
    .report_pattern   (report_pattern)
  );

  assign dead_west_out = reported[1:0];
  assign dead_east_out = reported[39:38];

  best_two u_best_two (
    .clk_group      (clk_group),
    .clk_final      (clk_final),
    .rst_n          (rst_n),
    .reported       (reported),
    .report_layers  (report_layers),
    .report_pattern (report_pattern),
    .candidate0     (candidate0),
    .candidate1     (candidate1)
  );

  // scan chains are stitched later
  assign scan_out = '0;
  assign unused_scan = ^{test_mode, scan_in};

endmodule
