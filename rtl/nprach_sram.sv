// 512x32 dual-port SRAM macro with a capture register on each read port.
module nprach_sram (
  input  logic        clk,
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [8:0]  port0_addr,
  input  logic [31:0] port0_wdata,
  output logic [31:0] port0_rdata,
  input  logic        port1_enable,
  input  logic [8:0]  port1_addr,
  output logic [31:0] port1_rdata
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!port0_enable),
    .web0   (!port0_write),
    .wmask0 (4'b1111),
    .addr0  (port0_addr),
    .din0   (port0_wdata),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (!port1_enable),
    .addr1  (port1_addr),
    .dout1  (macro_dout1)
  );

  // Read data is only valid after the falling edge, so it is registered at the pins
  // with nothing in between.
  always_ff @(posedge clk) begin
    port0_rdata <= macro_dout0;
    port1_rdata <= macro_dout1;
  end

endmodule
