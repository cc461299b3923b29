// The pins are sampled every cycle, and the first hit_first after a core reset
// locks the crossing phase. From then on the phase runs free, so a wrong
// hit_first only sets phase_error. crossing_cycle[k] is high in cycle k of
// every crossing since the lock, and each later stage captures on its bit.
// Each front-end board's 96 bits of a beat are taken as zero at the pin
// registers while its bit of board_enable is 0. The enable is held for a whole
// crossing: it is taken in the cycle before the pins carry a first beat, so both
// beats of a crossing see one value.
module hit_input (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [479:0]      hit_data,
  input  logic              hit_first,
  input  logic [31:0]       anode_stub,
  input  logic              l1a,
  input  logic              clear_phase_error,
  input  logic [4:0]        board_enable,
  output logic [3:0][149:0] slice_beat,
  output logic              crossing_start,
  output logic [13:8]       crossing_cycle,
  output logic [31:0]       anode_sampled,
  output logic [11:0]       crossing,
  output logic              locked,
  output logic              phase_error,
  output logic              accept
);

  logic [479:0] hit_sampled;
  logic         hit_first_sampled;
  logic         l1a_sampled;
  logic [479:0] hit_live;
  logic         phase_slip;
  logic         slip_seen;
  logic         clear_seen;
  logic         clear_now;
  logic [13:0]  stage_mark;
  logic [4:0]   board_hold;
  logic         hold_load;
  logic [479:0] hit_masked;

  // Board mask. Once locked, the pins carry a crossing's second beat while
  // crossing_start is high, so the hold loads at the end of that cycle for the
  // next crossing. Before the lock it follows board_enable, except in the cycle
  // whose hit_first starts the first crossing. The synchronized reset is read
  // as data here because hit_first means nothing during a core reset, so the
  // hold must follow the field in every cycle of it.
  assign hold_load = locked ? crossing_start : (~hit_first | ~rst_n);

  always_ff @(posedge clk) begin
    if (hold_load) begin
      board_hold <= board_enable;
    end
  end

  for (genvar b = 0; b < 5; b++) begin : gen_board
    assign hit_masked[96*b +: 96] = hit_data[96*b +: 96] & {96{board_hold[b]}};
  end

  // pin registers
  always_ff @(posedge clk) begin
    hit_sampled <= hit_masked;
    hit_first_sampled <= hit_first;
    anode_sampled <= anode_stub;
    l1a_sampled <= l1a;
  end

  // phase lock and stage marks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      stage_mark <= '0;
    end else begin
      locked <= locked | hit_first;
      stage_mark[0] <= locked ? ~stage_mark[0] : hit_first;
      stage_mark[13:1] <= stage_mark[12:0];
    end
  end

  assign crossing_start = stage_mark[0];
  assign crossing_cycle = stage_mark[13:8];

  // crossing number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing <= '0;
    end else if (locked && !crossing_start) begin
      crossing <= crossing + 12'd1;
    end
  end

  // Phase check. The clear arrives as an axi_clk pulse seen in two clk cycles
  // just after its handshake, and it acts in the first one. A slip is found a
  // cycle after the pins, so the clear also gives way to a slip found in the
  // cycle before. An event at the pins in either cycle of the handshake wins.
  assign phase_slip = locked & (hit_first_sampled ^ crossing_start);
  assign clear_now = clear_phase_error & ~clear_seen & ~slip_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_seen <= 1'b0;
      clear_seen <= 1'b0;
      phase_error <= 1'b0;
    end else begin
      slip_seen <= phase_slip;
      clear_seen <= clear_phase_error;
      if (phase_slip) begin
        phase_error <= 1'b1;
      end else if (clear_now) begin
        phase_error <= 1'b0;
      end
    end
  end

  // level-1 accept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept <= 1'b0;
    end else begin
      accept <= l1a_sampled & crossing_start;
    end
  end

  // slice beats, zero before the lock
  assign hit_live = hit_sampled & {480{locked}};

  for (genvar i = 0; i < 4; i++) begin : gen_slice
    for (genvar j = 0; j < 50; j++) begin : gen_strip
      localparam int STRIP = 40 * i - 5 + j;
      if (STRIP >= 0 && STRIP < 160) begin : gen_inside
        assign slice_beat[i][3*j +: 3] = hit_live[3*STRIP +: 3];
      end else begin : gen_outside
        assign slice_beat[i][3*j +: 3] = 3'b000;
      end
    end
  end

endmodule
