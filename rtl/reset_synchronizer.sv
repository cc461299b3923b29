// Two-stage reset synchronizer, bypassed in scan test
module reset_synchronizer (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // Both stages are plain flip-flops, so the output asserts as well as releases
  // on a clock edge and no register of the domain sees a reset edge between two
  // clock edges.
  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    second_stage <= first_stage;
  end

  // A kit cell, so the bypass keeps its name through synthesis
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0 (second_stage),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
