// Hit stretch of the slice's 50 half-strips in six layers
module hit_stretch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [149:0]     beat0,
  input  logic [149:0]     beat1,
  input  logic [1:0]       stretch,
  output logic [5:0][49:0] stretched
);

  logic [5:0][49:0]      hits;
  logic [5:0][49:0]      recent;
  logic [5:0][49:0][1:0] countdown;
  logic [5:0][49:0][1:0] countdown_next;

  // layer order
  always_comb begin
    for (int j = 0; j < 50; j++) begin
      for (int l = 0; l < 3; l++) begin
        hits[l][j] = beat0[3*j + l];
        hits[l + 3][j] = beat1[3*j + l];
      end
    end
  end

  // Each hit keeps a countdown instead of a history of crossings. It loads 3
  // on a hit and steps down to 0, so a value v means the last hit was 4 - v
  // crossings ago, and the hit still counts while v + stretch >= 4. A new
  // stretch setting is then exact from its first crossing, as with a history.
  always_comb begin
    for (int l = 0; l < 6; l++) begin
      for (int j = 0; j < 50; j++) begin
        recent[l][j] = ({1'b0, countdown[l][j]} + {1'b0, stretch}) >= 3'd4;
        if (hits[l][j]) begin
          countdown_next[l][j] = 2'd3;
        end else if (countdown[l][j] != 2'd0) begin
          countdown_next[l][j] = countdown[l][j] - 2'd1;
        end else begin
          countdown_next[l][j] = 2'd0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      countdown <= '0;
    end else begin
      countdown <= countdown_next;
    end
  end

  always_ff @(posedge clk) begin
    stretched <= hits | recent;
  end

endmodule
