// Bench model of the IHP 1-port 512x32 SRAM macro: the 2-port model with port B idle
`timescale 1ns/1ps
module RM_IHPSG13_1P_512x32_c2_bm_bist #(
  parameter int WIDTH = 32
) (
  input  logic             A_CLK,
  input  logic             A_MEN,
  input  logic             A_WEN,
  input  logic             A_REN,
  input  logic [8:0]       A_ADDR,
  input  logic [WIDTH-1:0] A_DIN,
  input  logic             A_DLY,
  output logic [WIDTH-1:0] A_DOUT,
  input  logic [WIDTH-1:0] A_BM,
  input  logic             A_BIST_CLK,
  input  logic             A_BIST_EN,
  input  logic             A_BIST_MEN,
  input  logic             A_BIST_WEN,
  input  logic             A_BIST_REN,
  input  logic [8:0]       A_BIST_ADDR,
  input  logic [WIDTH-1:0] A_BIST_DIN,
  input  logic [WIDTH-1:0] A_BIST_BM
);

  RM_IHPSG13_2P_512x32_c2_bm_bist #(
    .WIDTH(WIDTH)
  ) u_model (
    .*,
    .B_CLK(1'b0),
    .B_MEN(1'b0),
    .B_WEN(1'b0),
    .B_REN(1'b0),
    .B_ADDR(9'd0),
    .B_DIN('0),
    .B_DLY(1'b1),
    .B_DOUT(),
    .B_BM('0),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN('0),
    .B_BIST_BM('0)
  );

endmodule
