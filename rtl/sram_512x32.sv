// 512 x 32 single-port memory on the kit SRAM macro
module sram_512x32 (
  input  logic        clk,
  input  logic        chip_select,
  input  logic        write_enable,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic chip_select_n;
  logic write_enable_n;

  assign chip_select_n = ~chip_select;
  assign write_enable_n = ~write_enable;

  // Port 1 is unused. Its clock is tied low like its other inputs, so the ties
  // on the north edge of the macro need no clock net.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (chip_select_n),
    .web0   (write_enable_n),
    .wmask0 (4'hF),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
