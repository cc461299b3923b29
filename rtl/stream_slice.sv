// Register slice of the readout stream at its pins. The read sequencer's
// output register is in the band, and readout_ready comes in at the east end
// of the south strip with most of a cycle spent outside the block. The slice
// sits beside the pins, so that readout_ready only steers the slice's own
// registers, and both directions cross the partition row from a register with
// a whole cycle. It holds up to two words: the one on the pins and one caught
// in the cycle after readout_ready fell. The valid and ready rule holds at both
// sides, so the packets are unchanged and only start one cycle later.
module stream_slice (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] in_data,
  input  logic        in_valid,
  input  logic        in_last,
  output logic        in_ready,

  output logic [31:0] readout_data,
  output logic        readout_valid,
  output logic        readout_last,
  input  logic        readout_ready
);

  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        in_take;
  logic        out_free;

  // in_ready comes straight from a register
  assign in_ready = !skid_valid;
  assign in_take = in_valid && in_ready;
  assign out_free = !readout_valid || readout_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_valid <= 1'b0;
      readout_last <= 1'b0;
      readout_data <= 32'd0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      skid_data <= 32'd0;
    end else if (out_free) begin
      if (skid_valid) begin
        readout_valid <= 1'b1;
        readout_last <= skid_last;
        readout_data <= skid_data;
        skid_valid <= 1'b0;
      end else begin
        readout_valid <= in_take;
        if (in_take) begin
          readout_last <= in_last;
          readout_data <= in_data;
        end
      end
    end else if (in_take) begin
      skid_valid <= 1'b1;
      skid_last <= in_last;
      skid_data <= in_data;
    end
  end

endmodule
