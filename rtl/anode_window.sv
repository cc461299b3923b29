// The anode stubs of each crossing enter a 16-deep delay line, and the tap
// chosen by cfg_anode_delay feeds a history of window positions. Both shift
// once per crossing, at the end of its cycle 0, so while crossing N is in
// cycles 9 and 10 position p holds the stubs of crossing N + 3 - D - p.
// Position 7 keeps the stubs that just left the window for the pairing stage.
module anode_window (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_enable,
  input  logic                  shift,
  input  logic [31:0]           anode_sampled,
  input  logic [3:0]            cfg_anode_delay,
  output logic [7:0][1:0][14:0] window,
  output logic [31:0]           record_anode
);

  logic                   gated_clk;
  logic [15:0][1:0][13:0] delay_data;
  logic [15:0][1:0]       delay_valid;
  logic [5:0][1:0]        delay_accelerator;
  logic [1:0][13:0]       tap_data;
  logic [1:0]             tap_valid;
  logic [7:0][1:0][13:0]  window_data;
  logic [7:0][1:0]        window_valid;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // Delay line. The accelerator flags are kept only as far as the record
  // needs them.
  always_ff @(posedge gated_clk) begin
    delay_data[0][0] <= {anode_sampled[14:13], anode_sampled[11:0]};
    delay_data[0][1] <= {anode_sampled[30:29], anode_sampled[27:16]};
    delay_data[15:1] <= delay_data[14:0];
    delay_accelerator[0] <= {anode_sampled[28], anode_sampled[12]};
    delay_accelerator[5:1] <= delay_accelerator[4:0];
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid[0] <= {anode_sampled[31], anode_sampled[15]};
      delay_valid[15:1] <= delay_valid[14:0];
    end
  end

  assign tap_data = delay_data[cfg_anode_delay];
  assign tap_valid = delay_valid[cfg_anode_delay];

  // history
  always_ff @(posedge gated_clk) begin
    window_data[0] <= tap_data;
    window_data[7:1] <= window_data[6:0];
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= '0;
    end else begin
      window_valid[0] <= tap_valid;
      window_valid[7:1] <= window_valid[6:0];
    end
  end

  for (genvar p = 0; p < 8; p++) begin : gen_position
    for (genvar s = 0; s < 2; s++) begin : gen_stub
      assign window[p][s] = {window_valid[p][s], window_data[p][s]};
    end
  end

  // The record of crossing N takes its stubs at the end of cycle 12, when
  // they sit in delay position 5.
  assign record_anode[31:16] = {delay_valid[5][1], delay_data[5][1][13:12], delay_accelerator[5][1], delay_data[5][1][11:0]};
  assign record_anode[15:0] = {delay_valid[5][0], delay_data[5][0][13:12], delay_accelerator[5][0], delay_data[5][0][11:0]};

endmodule
