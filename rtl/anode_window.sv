// The anode stubs of each crossing enter a 22-deep line that shifts once per
// crossing, at the end of its cycle 0, and every stub carries a used bit along
// the line. At each shift the window positions are loaded from the line at the
// delay then in force, so while crossing N is in cycles 9 and 10 position p
// holds the stubs of crossing N + 3 - D - p with their used bits, whatever the
// delay of earlier crossings was.
module anode_window (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_enable,
  input  logic                  shift,
  input  logic [31:0]           anode_sampled,
  input  logic [3:0]            cfg_anode_delay,
  input  logic [13:0]           taken,
  output logic [6:0][1:0][15:0] window,
  output logic [31:0]           record_anode
);

  localparam int DEPTH = 22;
  localparam int POSITIONS = 7;

  logic                     gated_clk;
  logic [DEPTH-1:0][1:0][13:0] line_data;
  logic [DEPTH-1:0][1:0]    line_valid;
  logic [DEPTH-1:0][1:0]    line_used;
  logic [5:0][1:0]          line_accelerator;
  logic [3:0]               delay;
  logic [3:0]               previous_delay;
  logic [12:0]              step;
  logic [DEPTH-1:0][1:0]    mark;
  logic [DEPTH-1:0][1:0][15:0] line_entry;
  logic [DEPTH-1:0][1:0][15:0] line_shifted;
  logic [POSITIONS-1:0][1:0][13:0] window_data;
  logic [POSITIONS-1:0][1:0] window_valid;
  logic [POSITIONS-1:0][1:0] window_used;
  logic [POSITIONS-1:0][1:0] taken_here;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // line
  always_ff @(posedge gated_clk) begin
    line_data[0][0] <= {anode_sampled[14:13], anode_sampled[11:0]};
    line_data[0][1] <= {anode_sampled[30:29], anode_sampled[27:16]};
    line_data[DEPTH-1:1] <= line_data[DEPTH-2:0];
    line_accelerator[0] <= {anode_sampled[28], anode_sampled[12]};
    line_accelerator[5:1] <= line_accelerator[4:0];
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid[0] <= {anode_sampled[31], anode_sampled[15]};
      line_valid[DEPTH-1:1] <= line_valid[DEPTH-2:0];
    end
  end

  // Used bits. The entries taken by crossing N - 1 are marked in the cycle
  // between two shifts, at the line places that the delay of N - 1 gave them.
  for (genvar j = 0; j < DEPTH; j++) begin : gen_mark
    for (genvar s = 0; s < 2; s++) begin : gen_mark_stub
      always_comb begin
        mark[j][s] = 1'b0;
        for (int p = 0; p < POSITIONS; p++) begin
          if (j >= p + 2 && j - p - 2 < 16) begin
            mark[j][s] = mark[j][s] | (taken[2*p+s] && previous_delay == 4'(j - p - 2));
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_used <= '0;
    end else if (shift) begin
      line_used[0] <= 2'b00;
      line_used[DEPTH-1:1] <= line_used[DEPTH-2:0];
    end else begin
      line_used <= line_used | mark;
    end
  end

  // Window positions, loaded at the delay in force. One shift of the whole
  // line serves all seven positions.
  for (genvar j = 0; j < DEPTH; j++) begin : gen_entry
    for (genvar s = 0; s < 2; s++) begin : gen_entry_stub
      assign line_entry[j][s] = {line_used[j][s], line_valid[j][s], line_data[j][s]};
    end
  end

  assign line_shifted = line_entry >> (32 * int'(cfg_anode_delay));

  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < POSITIONS; p++) begin
      for (int s = 0; s < 2; s++) begin
        window_data[p][s] <= line_shifted[p][s][13:0];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= '0;
      window_used <= '0;
      delay <= '0;
      previous_delay <= '0;
      step <= '0;
    end else begin
      for (int p = 0; p < POSITIONS; p++) begin
        for (int s = 0; s < 2; s++) begin
          window_valid[p][s] <= line_shifted[p][s][14];
          window_used[p][s] <= line_shifted[p][s][15];
        end
      end
      delay <= cfg_anode_delay;
      previous_delay <= delay;
      for (int k = 0; k < 13; k++) begin
        step[k] <= 5'(cfg_anode_delay) == 5'(delay) + 5'(k) - 5'd5;
      end
    end
  end

  // The entries that crossing N - 1 took are not in the line yet when crossing
  // N reads its window, so they are passed on here. A stub at position p for
  // crossing N was at position p + D(N) - D(N - 1) - 1 for crossing N - 1, and
  // step holds that offset.
  for (genvar p = 0; p < POSITIONS; p++) begin : gen_taken
    for (genvar s = 0; s < 2; s++) begin : gen_taken_stub
      always_comb begin
        taken_here[p][s] = 1'b0;
        for (int k = 0; k < 13; k++) begin
          if (p + k - 6 >= 0 && p + k - 6 < POSITIONS) begin
            taken_here[p][s] = taken_here[p][s] | (step[k] & taken[2*(p+k-6)+s]);
          end
        end
      end
    end
  end

  for (genvar p = 0; p < POSITIONS; p++) begin : gen_position
    for (genvar s = 0; s < 2; s++) begin : gen_stub
      assign window[p][s] = {window_used[p][s] | taken_here[p][s], window_valid[p][s], window_data[p][s]};
    end
  end

  // The record of crossing N takes its stubs at the end of cycle 12, when
  // they sit in line position 5.
  assign record_anode[31:16] = {line_valid[5][1], line_data[5][1][13:12], line_accelerator[5][1], line_data[5][1][11:0]};
  assign record_anode[15:0] = {line_valid[5][0], line_data[5][0][13:12], line_accelerator[5][0], line_data[5][0][11:0]};

endmodule
