// Correlator top level
module correlator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  input  logic [479:0] hit_data,
  input  logic         hit_first,
  input  logic [31:0]  anode_stub,
  input  logic         l1a,
  output logic [63:0]  correlated_stub,

  output logic [31:0]  readout_data,
  output logic         readout_valid,
  output logic         readout_last,
  input  logic         readout_ready,

  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [7:0]   s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  logic                  core_rst_n;

  logic [31:0]           stream_data;
  logic                  stream_valid;
  logic                  stream_last;
  logic                  stream_ready;
  logic                  control_rst_n;

  logic [2:0]            cfg_threshold;
  logic [1:0]            cfg_stretch;
  logic [3:0]            cfg_anode_delay;
  logic [6:0]            cfg_window_mask;
  logic [7:0]            cfg_latency;
  logic [2:0]            cfg_record_window;
  logic [4:0]            cfg_board_enable;
  logic                  clear_phase_error;
  logic                  clear_overflow;

  logic [3:0][149:0]     slice_beat;
  logic                  crossing_start;
  logic [13:8]           crossing_cycle;
  logic [31:0]           anode_sampled;
  logic [11:0]           crossing;
  logic                  locked;
  logic                  phase_error;
  logic                  accept;

  logic [1:0]            dead_east_0;
  logic [1:0]            dead_west_1;
  logic [1:0]            dead_east_1;
  logic [1:0]            dead_west_2;
  logic [1:0]            dead_east_2;
  logic [1:0]            dead_west_3;
  logic [3:0][1:0][13:0] slice_candidate;

  logic [1:0][15:0]      merged;
  logic [6:0][1:0][15:0] window;
  logic [13:0]           anode_taken;
  logic [31:0]           record_anode;
  logic [1:0][15:0]      record_candidates;

  logic [63:0]           record_half;
  logic                  record_half_valid;
  logic                  record_half_first;
  logic [11:0]           record_crossing;
  logic                  overflow;
  logic [4:0]            queue_level;
  logic [15:0]           dropped;

  // resets
  reset_synchronizer u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_synchronizer u_control_reset (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (control_rst_n)
  );

  // control and status
  control_registers u_control (
    .axi_clk           (axi_clk),
    .rst_n             (control_rst_n),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .cfg_threshold     (cfg_threshold),
    .cfg_stretch       (cfg_stretch),
    .cfg_anode_delay   (cfg_anode_delay),
    .cfg_window_mask   (cfg_window_mask),
    .cfg_latency       (cfg_latency),
    .cfg_record_window (cfg_record_window),
    .cfg_board_enable  (cfg_board_enable),
    .core_in_reset     (~core_rst_n),
    .phase_error       (phase_error),
    .locked            (locked),
    .crossing          (crossing),
    .overflow          (overflow),
    .queue_level       (queue_level),
    .dropped           (dropped),
    .clear_phase_error (clear_phase_error),
    .clear_overflow    (clear_overflow)
  );

  // pins and crossing phase
  hit_input u_hit_input (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hit_data          (hit_data),
    .hit_first         (hit_first),
    .anode_stub        (anode_stub),
    .l1a               (l1a),
    .clear_phase_error (clear_phase_error),
    .board_enable      (cfg_board_enable),
    .slice_beat        (slice_beat),
    .crossing_start    (crossing_start),
    .crossing_cycle    (crossing_cycle),
    .anode_sampled     (anode_sampled),
    .crossing          (crossing),
    .locked            (locked),
    .phase_error       (phase_error),
    .accept            (accept)
  );

  // pattern finder slices, west to east
  pattern_finder u_slice0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hit_first     (crossing_start),
    .hit_beat      (slice_beat[0]),
    .cfg_threshold (cfg_threshold),
    .cfg_stretch   (cfg_stretch),
    .dead_west_in  (2'b00),
    .dead_east_in  (dead_west_1),
    .dead_west_out (),
    .dead_east_out (dead_east_0),
    .candidate0    (slice_candidate[0][0]),
    .candidate1    (slice_candidate[0][1]),
    .test_mode     (test_mode),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  pattern_finder u_slice1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hit_first     (crossing_start),
    .hit_beat      (slice_beat[1]),
    .cfg_threshold (cfg_threshold),
    .cfg_stretch   (cfg_stretch),
    .dead_west_in  (dead_east_0),
    .dead_east_in  (dead_west_2),
    .dead_west_out (dead_west_1),
    .dead_east_out (dead_east_1),
    .candidate0    (slice_candidate[1][0]),
    .candidate1    (slice_candidate[1][1]),
    .test_mode     (test_mode),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  pattern_finder u_slice2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hit_first     (crossing_start),
    .hit_beat      (slice_beat[2]),
    .cfg_threshold (cfg_threshold),
    .cfg_stretch   (cfg_stretch),
    .dead_west_in  (dead_east_1),
    .dead_east_in  (dead_west_3),
    .dead_west_out (dead_west_2),
    .dead_east_out (dead_east_2),
    .candidate0    (slice_candidate[2][0]),
    .candidate1    (slice_candidate[2][1]),
    .test_mode     (test_mode),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  pattern_finder u_slice3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hit_first     (crossing_start),
    .hit_beat      (slice_beat[3]),
    .cfg_threshold (cfg_threshold),
    .cfg_stretch   (cfg_stretch),
    .dead_west_in  (dead_east_2),
    .dead_east_in  (2'b00),
    .dead_west_out (dead_west_3),
    .dead_east_out (),
    .candidate0    (slice_candidate[3][0]),
    .candidate1    (slice_candidate[3][1]),
    .test_mode     (test_mode),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // The top's own chains are not stitched yet.
  assign scan_out[23:16] = '0;

  // trigger
  candidate_merge u_candidate_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_enable     (scan_enable),
    .capture         (crossing_cycle[8]),
    .slice_candidate (slice_candidate),
    .merged          (merged)
  );

  anode_window u_anode_window (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_enable     (scan_enable),
    .shift           (crossing_start),
    .anode_sampled   (anode_sampled),
    .cfg_anode_delay (cfg_anode_delay),
    .taken           (anode_taken),
    .window          (window),
    .record_anode    (record_anode)
  );

  coincidence u_coincidence (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_enable       (scan_enable),
    .crossing_cycle    (crossing_cycle[12:9]),
    .merged            (merged),
    .window            (window),
    .cfg_window_mask   (cfg_window_mask),
    .taken             (anode_taken),
    .record_candidates (record_candidates),
    .correlated_stub   (correlated_stub)
  );

  // record and readout
  record_builder u_record_builder (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_enable       (scan_enable),
    .crossing_cycle    (crossing_cycle[13:12]),
    .crossing          (crossing),
    .record_anode      (record_anode),
    .record_candidates (record_candidates),
    .correlated_stub   (correlated_stub),
    .record_half       (record_half),
    .record_half_valid (record_half_valid),
    .record_half_first (record_half_first),
    .record_crossing   (record_crossing)
  );

  readout_buffer u_readout_buffer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .accept            (accept),
    .accept_crossing   (crossing),
    .record_half       (record_half),
    .record_half_valid (record_half_valid),
    .record_half_first (record_half_first),
    .record_crossing   (record_crossing),
    .cfg_latency       (cfg_latency),
    .cfg_record_window (cfg_record_window),
    .clear_overflow    (clear_overflow),
    .readout_data      (stream_data),
    .readout_valid     (stream_valid),
    .readout_last      (stream_last),
    .readout_ready     (stream_ready),
    .queue_level       (queue_level),
    .overflow          (overflow),
    .dropped           (dropped)
  );

  // register slice beside the stream's pins
  stream_slice u_stream_slice (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_data       (stream_data),
    .in_valid      (stream_valid),
    .in_last       (stream_last),
    .in_ready      (stream_ready),
    .readout_data  (readout_data),
    .readout_valid (readout_valid),
    .readout_last  (readout_last),
    .readout_ready (readout_ready)
  );

endmodule
