// Scan shift through the chip pins, with spi_cs_n held at the level of +spi_cs_n
`timescale 1ns/1ps
module scan_shift_chip_tb;

  wire        clk;
  logic       spi_cs_n = 1'b0;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;
  wire  [1:0] fe_en;
  wire        spi_miso;
  wire        irq;
  int         level;

  mahlab_chip dut (
    .clk(clk),
    .rst_n(1'b1),
    .fe_clk(1'b0),
    .fe_i(1'b0),
    .fe_q(1'b0),
    .fe_en(fe_en),
    .spi_sclk(1'b0),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .irq(irq),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_chain_driver #(
    .CHAINS(8)
  ) u_driver (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    level = 0;
    void'($value$plusargs("spi_cs_n=%d", level));
    spi_cs_n = level[0];
    $display("spi_cs_n held at %0d", level[0]);
  end

endmodule
