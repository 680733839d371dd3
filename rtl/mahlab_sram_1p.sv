// Single-port 512-word SRAM with its clock gate, read register and BIST collar.
// The read register takes the macro output directly, with no logic in front,
// and each half loads on its own enable so that a reader of one half leaves
// the other half's clock stopped.
module mahlab_sram_1p #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  // Functional port
  input  logic             men,
  input  logic             wen,
  input  logic [8:0]       addr,
  input  logic [WIDTH-1:0] din,
  input  logic [1:0]       load_half,
  output logic [WIDTH-1:0] dout,

  // BIST port
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic [8:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_compare,
  input  logic             bist_expect,
  output logic             bist_fail
);

  localparam int HALF = WIDTH / 2;

  logic             sram_clk;
  logic             access;
  logic             macro_men;
  logic             macro_bist_men;
  logic [WIDTH-1:0] sram_dout;
  logic [1:0]       load_q;
  logic             rd_lo_clk;
  logic             rd_hi_clk;
  logic [HALF-1:0]  dout_lo_q;
  logic [HALF-1:0]  dout_hi_q;
  logic             collar_clk;

  // Macro clock runs only in cycles with an access
  assign access = bist_en ? bist_men : men;

  // No macro access in test mode
  // The macro gate opens in shift like every gate, and the request pins come
  // from scan flops there, so they are forced low to keep the macro still.
  assign macro_men = men & ~test_mode;
  assign macro_bist_men = bist_men & ~test_mode;

  mahlab_clock_gate u_cg_sram (
    .clk(clk),
    .enable(access),
    .scan_en(scan_en),
    .gclk(sram_clk)
  );

  generate
    if (WIDTH == 64) begin : g_512x64
      RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK(sram_clk),
        .A_MEN(macro_men),
        .A_WEN(macro_men & wen),
        .A_REN(macro_men & ~wen),
        .A_ADDR(addr),
        .A_DIN(din),
        .A_DLY(1'b1),
        .A_DOUT(sram_dout),
        .A_BM({WIDTH{1'b1}}),
        .A_BIST_CLK(sram_clk),
        .A_BIST_EN(bist_en),
        .A_BIST_MEN(macro_bist_men),
        .A_BIST_WEN(macro_bist_men & bist_wen),
        .A_BIST_REN(macro_bist_men & ~bist_wen),
        .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN({WIDTH{bist_data}}),
        .A_BIST_BM({WIDTH{1'b1}})
      );
    end else begin : g_512x32
      RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK(sram_clk),
        .A_MEN(macro_men),
        .A_WEN(macro_men & wen),
        .A_REN(macro_men & ~wen),
        .A_ADDR(addr),
        .A_DIN(din),
        .A_DLY(1'b1),
        .A_DOUT(sram_dout),
        .A_BM({WIDTH{1'b1}}),
        .A_BIST_CLK(sram_clk),
        .A_BIST_EN(bist_en),
        .A_BIST_MEN(macro_bist_men),
        .A_BIST_WEN(macro_bist_men & bist_wen),
        .A_BIST_REN(macro_bist_men & ~bist_wen),
        .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN({WIDTH{bist_data}}),
        .A_BIST_BM({WIDTH{1'b1}})
      );
    end
  endgenerate

  // Read register halves load one cycle after their read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q <= 2'b00;
    end else begin
      if (bist_en) begin
        load_q <= {2{bist_men & ~bist_wen}};
      end else begin
        load_q <= load_half & {2{men & ~wen}};
      end
    end
  end

  mahlab_clock_gate u_cg_read_lo (
    .clk(clk),
    .enable(load_q[0]),
    .scan_en(scan_en),
    .gclk(rd_lo_clk)
  );

  mahlab_clock_gate u_cg_read_hi (
    .clk(clk),
    .enable(load_q[1]),
    .scan_en(scan_en),
    .gclk(rd_hi_clk)
  );

  always_ff @(posedge rd_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_lo_q <= '0;
    end else begin
      dout_lo_q <= sram_dout[HALF-1:0];
    end
  end

  always_ff @(posedge rd_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_hi_q <= '0;
    end else begin
      dout_hi_q <= sram_dout[WIDTH-1:HALF];
    end
  end

  assign dout = {dout_hi_q, dout_lo_q};

  // BIST collar: compare the read register with the solid expected pattern
  // The read register is masked before the comparator, so that the compare
  // logic holds still while other readers load the register. The flag is
  // clocked only while its collar compares or while it is set, so that it
  // clears in the cycle after the compare.
  mahlab_clock_gate u_cg_collar (
    .clk(clk),
    .enable(bist_compare | bist_fail),
    .scan_en(scan_en),
    .gclk(collar_clk)
  );

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= (dout & {WIDTH{bist_compare}}) != {WIDTH{bist_compare & bist_expect}};
    end
  end

endmodule
