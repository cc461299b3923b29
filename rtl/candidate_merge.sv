// Picks the best two of the eight slice candidates of a crossing and makes
// their keys absolute. A candidate is dropped first when a valid candidate of
// a neighbouring slice within two half-strips comes before it. Between
// slices, the candidate order reduces to layers and pattern with the lower
// slice winning a tie, so we compare 7 bits instead of 15.
module candidate_merge (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_enable,
  input  logic                  capture,
  input  logic [3:0][1:0][13:0] slice_candidate,
  output logic [1:0][15:0]      merged
);

  localparam int CANDIDATES = 8;

  logic                        gated_clk;
  logic [CANDIDATES-1:0]       valid;
  logic [CANDIDATES-1:0][6:0]  grade;
  logic [CANDIDATES-1:0][5:0]  key;
  logic [CANDIDATES-1:0][15:0] absolute;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] precedes;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] suppress;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] ahead;
  logic [CANDIDATES-1:0]       alive;
  logic [CANDIDATES-1:0]       best;
  logic [CANDIDATES-1:0]       second;
  logic [1:0][15:0]            merged_next;

  function automatic logic exactly_one(input logic [CANDIDATES-1:0] bits);
    logic seen;
    logic twice;
    seen = 1'b0;
    twice = 1'b0;
    for (int i = 0; i < CANDIDATES; i++) begin
      twice = twice | (seen & bits[i]);
      seen = seen | bits[i];
    end
    return seen & ~twice;
  endfunction

  function automatic logic [15:0] select_candidate(input logic [CANDIDATES-1:0][15:0] data, input logic [CANDIDATES-1:0] select);
    logic [15:0] result;
    result = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      result = result | (data[i] & {16{select[i]}});
    end
    return result;
  endfunction

  // candidate fields, index 2 * slice + rank
  for (genvar x = 0; x < CANDIDATES; x++) begin : gen_field
    localparam int SLICE = x / 2;
    localparam logic [7:0] BASE = 8'(40 * SLICE);
    assign valid[x] = slice_candidate[SLICE][x%2][13];
    assign grade[x] = {slice_candidate[SLICE][x%2][12:10], ~slice_candidate[SLICE][x%2][9:6]};
    assign key[x] = slice_candidate[SLICE][x%2][5:0];
    assign absolute[x] = {slice_candidate[SLICE][x%2][13:6], BASE + {2'b00, key[x]}};
  end

  // precedes[x][y]: candidate y comes before candidate x
  for (genvar x = 0; x < CANDIDATES; x++) begin : gen_row
    for (genvar y = 0; y < CANDIDATES; y++) begin : gen_column
      if (y == x) begin : gen_self
        assign precedes[x][y] = 1'b0;
      end else if (y / 2 == x / 2) begin : gen_same
        assign precedes[x][y] = (y < x);
      end else if (y / 2 < x / 2) begin : gen_west
        assign precedes[x][y] = (grade[y] >= grade[x]);
      end else begin : gen_east
        assign precedes[x][y] = (grade[y] > grade[x]);
      end
    end
  end

  // neighbour suppression
  for (genvar x = 0; x < CANDIDATES; x++) begin : gen_suppress_row
    for (genvar y = 0; y < CANDIDATES; y++) begin : gen_suppress_column
      if (y / 2 == x / 2 - 1) begin : gen_west
        assign suppress[x][y] = valid[y] & precedes[x][y] & (((key[x] == 6'd0) & (key[y][5:1] == 5'b10011)) | ((key[x] == 6'd1) & (key[y] == 6'd39)));
      end else if (y / 2 == x / 2 + 1) begin : gen_east
        assign suppress[x][y] = valid[y] & precedes[x][y] & (((key[x] == 6'd39) & (key[y][5:1] == 5'b00000)) | ((key[x] == 6'd38) & (key[y] == 6'd0)));
      end else begin : gen_far
        assign suppress[x][y] = 1'b0;
      end
    end
  end

  // best two survivors
  for (genvar x = 0; x < CANDIDATES; x++) begin : gen_rank
    assign alive[x] = valid[x] & ~|suppress[x];
    assign ahead[x] = alive & precedes[x];
    assign best[x] = alive[x] & ~|ahead[x];
    assign second[x] = alive[x] & exactly_one(ahead[x]);
  end

  assign merged_next[0] = select_candidate(absolute, best);
  assign merged_next[1] = select_candidate(absolute, second);

  // merged candidates, cycle 9
  clock_gate u_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      merged <= '0;
    end else begin
      merged <= merged_next;
    end
  end

endmodule
