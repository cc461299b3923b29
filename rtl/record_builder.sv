// Crossing record to the readout buffer, first half in cycle 13, second in 14
module record_builder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic [13:12]     crossing_cycle,
  input  logic [11:0]      crossing,
  input  logic [31:0]      record_anode,
  input  logic [1:0][15:0] record_candidates,
  input  logic [63:0]      correlated_stub,
  output logic [63:0]      record_half,
  output logic             record_half_valid,
  output logic             record_half_first,
  output logic [11:0]      record_crossing
);

  logic half_clk;
  logic crossing_clk;

  clock_gate u_half_gate (
    .clk         (clk),
    .enable      (crossing_cycle[12] | crossing_cycle[13]),
    .test_enable (scan_enable),
    .gated_clk   (half_clk)
  );

  clock_gate u_crossing_gate (
    .clk         (clk),
    .enable      (crossing_cycle[12]),
    .test_enable (scan_enable),
    .gated_clk   (crossing_clk)
  );

  // words 1 and 0, then words 3 and 2
  always_ff @(posedge half_clk) begin
    record_half <= crossing_cycle[12] ? {record_candidates, record_anode} : correlated_stub;
  end

  // The counter has moved six crossings on by cycle 12.
  always_ff @(posedge crossing_clk) begin
    record_crossing <= crossing - 12'd6;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_half_valid <= 1'b0;
      record_half_first <= 1'b0;
    end else begin
      record_half_valid <= crossing_cycle[12] | crossing_cycle[13];
      record_half_first <= crossing_cycle[12];
    end
  end

endmodule
