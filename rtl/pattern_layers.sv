// Layer count of every key and pattern
module pattern_layers #(
  parameter int PATTERNS = 5
) (
  input  logic                           clk,
  input  logic [5:0][49:0]               stretched,
  output logic [39:0][PATTERNS-1:0][2:0] layers
);

  // Half-strip offsets from the key, per pattern and layer, with layer 2 as
  // the key layer. The table sits in a constant function because Verilator
  // does not take elements of an unpacked localparam array as constants.
  function automatic int window_edge(input logic [3:0] pattern, input logic [2:0] layer, input logic high);
    int low [9][6];
    int top [9][6];
    low = '{
      '{-1, -1,  0, -1, -1, -1},
      '{-2, -2,  0, -1,  0,  0},
      '{ 0,  0,  0, -1, -2, -2},
      '{-3, -2,  0,  0,  1,  2},
      '{ 1,  0,  0, -2, -3, -4},
      '{-4, -3,  0,  0,  2,  3},
      '{ 2,  1,  0, -2, -4, -5},
      '{-5, -3,  0,  1,  3,  5},
      '{ 3,  1,  0, -3, -5, -5}
    };
    top = '{
      '{ 1,  1,  0,  1,  1,  1},
      '{ 0,  0,  0,  1,  2,  2},
      '{ 2,  2,  0,  1,  0,  0},
      '{-1,  0,  0,  2,  3,  4},
      '{ 3,  2,  0,  0, -1, -2},
      '{-2, -1,  0,  2,  4,  5},
      '{ 4,  3,  0,  0, -2, -3},
      '{-3, -1,  0,  3,  5,  5},
      '{ 5,  3,  0, -1, -3, -5}
    };
    window_edge = high ? top[pattern][layer] : low[pattern][layer];
  endfunction

  // Key k sits at half-strip k + 5 of the slice's window
  localparam int KEY_OFFSET = 5;

  logic [39:0][PATTERNS-1:0][2:0] counts;

  // Carry-save count of six bits, two full adders and a half adder into a
  // last full adder, to keep the stage at three adder delays.
  function automatic logic [2:0] count_layers(input logic [5:0] found);
    logic sum_low;
    logic carry_low;
    logic sum_high;
    logic carry_high;
    logic carry_middle;
    sum_low = found[0] ^ found[1] ^ found[2];
    carry_low = (found[0] & found[1]) | (found[2] & (found[0] ^ found[1]));
    sum_high = found[3] ^ found[4] ^ found[5];
    carry_high = (found[3] & found[4]) | (found[5] & (found[3] ^ found[4]));
    carry_middle = sum_low & sum_high;
    count_layers[0] = sum_low ^ sum_high;
    count_layers[1] = carry_low ^ carry_high ^ carry_middle;
    count_layers[2] = (carry_low & carry_high) | (carry_middle & (carry_low ^ carry_high));
  endfunction

  for (genvar k = 0; k < 40; k++) begin : gen_key
    for (genvar p = 0; p < PATTERNS; p++) begin : gen_pattern
      logic [5:0] found;
      for (genvar l = 0; l < 6; l++) begin : gen_layer
        localparam int FIRST = k + KEY_OFFSET + window_edge(4'(p), 3'(l), 1'b0);
        localparam int LAST = k + KEY_OFFSET + window_edge(4'(p), 3'(l), 1'b1);
        assign found[l] = |stretched[l][LAST:FIRST];
      end
      assign counts[k][p] = count_layers(found);
    end
  end

  always_ff @(posedge clk) begin
    layers <= counts;
  end

endmodule
