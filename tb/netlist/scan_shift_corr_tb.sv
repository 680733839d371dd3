// Scan shift through the correlator partition's ports
`timescale 1ns/1ps
module scan_shift_corr_tb;

  wire         clk;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;
  wire         code_rd;
  wire         ctl_busy;
  wire         ctl_ready;
  wire         mag_valid;
  wire         smp_rd;
  wire  [8:0]  code_addr;
  wire  [15:0] mag_data;
  wire  [4:0]  mag_lane;
  wire  [15:0] mag_tag;
  wire  [8:0]  smp_addr;

  mahlab_corr dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ctl_load(1'b0),
    .ctl_step(32'd0),
    .ctl_code_sel(4'd0),
    .ctl_code_bds(1'b0),
    .ctl_code_phase(14'd0),
    .ctl_length(10'd0),
    .ctl_tag(16'd0),
    .ctl_ready(ctl_ready),
    .ctl_busy(ctl_busy),
    .smp_rd(smp_rd),
    .smp_addr(smp_addr),
    .smp_word(64'd0),
    .code_rd(code_rd),
    .code_addr(code_addr),
    .code_word(64'd0),
    .mag_valid(mag_valid),
    .mag_lane(mag_lane),
    .mag_data(mag_data),
    .mag_tag(mag_tag)
  );

  scan_chain_driver #(
    .CHAINS(4)
  ) u_driver (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
