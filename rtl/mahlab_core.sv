// Core logic inside the pad ring
module mahlab_core
  import mahlab_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fe_clk,
  input  logic       fe_i,
  input  logic       fe_q,
  output logic [1:0] fe_en,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  input  logic       scan_en,
  input  logic       test_mode,
  // The top chains are stitched by the flow, which also uses scan_in[7:4]
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  // Clocks and resets
  logic clk_sample;
  logic clk_spi;
  logic gclk_writer;
  logic gclk_corr;
  logic gclk_map_update;
  logic gclk_solver;
  logic gclk_regfile;
  logic gclk_bist;
  logic gclk_capture_sram;
  logic gclk_code_sram;
  logic gclk_map_sram;
  logic core_rst_n;
  logic datapath_rst_n;
  // The sample reset is also synchronized into the core as a level, so the
  // capture writer can see when the packer leaves reset.
  /* verilator lint_off SYNCASYNCNET */
  logic sample_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  // SPI requests
  logic        req_toggle;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        rsp_toggle;
  logic [31:0] rsp_rdata;

  // Configuration
  logic [9:0]       cfg_burst_length;
  logic [9:0]       cfg_sat_enable;
  logic [3:0]       cfg_bin_count;
  logic [31:0]      cfg_bin_step;
  logic [4:0]       cfg_grid_t;
  logic [4:0]       cfg_grid_e;
  logic [4:0]       cfg_grid_n;
  logic [19:0]      cfg_threshold;
  logic [9:0][3:0]  cfg_code_sel;
  logic [9:0]       cfg_code_bds;
  logic [9:0][13:0] cfg_window_start;
  logic [9:0][31:0] cfg_doppler;
  logic [9:0][21:0] cfg_phase;
  logic [9:0][22:0] cfg_inc_t;
  logic [9:0][22:0] cfg_inc_e;
  logic [9:0][22:0] cfg_inc_n;
  logic [12:0]      cfg_bist_mask;
  logic             fe_power;
  logic             soft_reset;
  logic             capture_reset;
  logic             cmd_valid;
  logic [4:0]       cmd_bits;

  // Sequencer
  logic [2:0]  state;
  logic        burst_valid;
  logic        run_clear;
  logic        run_capture;
  logic        run_correlate;
  logic        run_solve;
  logic        run_bist;
  logic        clear_start;
  logic        capture_start;
  logic        solve_start;
  logic        bist_start;
  logic        ev_capture_done;
  logic        ev_correlate_done;
  logic        ev_solve_done;
  logic        ev_bist_done;
  logic        ev_clear_done;
  logic        ev_aborted;
  logic        any_event;
  logic [31:0] corr_cycles;
  logic [31:0] corr_passes;
  logic [31:0] solve_cycles;

  // Capture
  logic        sampling;
  logic        word_toggle;
  logic [31:0] held_word;
  logic        word_toggle_sync;
  logic        sample_ready;
  logic        capture_enable;
  logic        capture_blocked;
  logic        capture_done;
  logic        capture_aborted;
  logic        capture_wr_en0;
  logic        capture_wr_en1;
  logic [8:0]  capture_wr_addr;
  logic [31:0] capture_wr_data;
  logic [31:0] capture0_rd_data;
  logic [31:0] capture1_rd_data;

  // Partition
  logic        ctl_load;
  logic [31:0] ctl_step;
  logic [3:0]  ctl_code_sel;
  logic        ctl_code_bds;
  logic [13:0] ctl_code_phase;
  logic [9:0]  ctl_length;
  logic [15:0] ctl_tag;
  logic        ctl_ready;
  logic        ctl_busy;
  logic        smp_rd;
  logic [8:0]  smp_addr;
  logic        code_rd;
  logic [8:0]  code_addr;
  logic [63:0] code_word;
  logic        mag_valid;
  logic [4:0]  mag_lane;
  logic [15:0] mag_data;
  logic [15:0] mag_tag;
  logic [3:0]  corr_scan_out;

  // Code store
  logic        code_wr;
  logic [8:0]  code_wr_addr;
  logic [63:0] code_wr_data;
  logic        code_men;
  logic [8:0]  code_sram_addr;

  // Maps
  logic             map_busy;
  logic             clear_done;
  logic             upd_men;
  logic             upd_wen;
  logic [3:0]       upd_slot;
  logic [8:0]       upd_addr;
  logic [31:0]      upd_wdata;
  logic             map_host_men;
  logic             map_host_wen;
  logic [3:0]       map_host_slot;
  logic [8:0]       map_host_addr;
  logic [31:0]      map_host_wdata;
  logic             map_host_capture;
  logic [31:0]      map_host_rdata;
  logic [9:0]       sol_men;
  logic [9:0][8:0]  sol_addr;
  logic [9:0]       sol_half;
  logic [9:0][31:0] map_dout;

  // Solver
  logic        solve_done;
  logic        solver_busy;
  logic [19:0] result_sum;
  logic [15:0] result_t;
  logic [15:0] result_e;
  logic [15:0] result_n;
  logic [2:0]  result_retries;
  logic        result_accepted;
  logic [2:0]  result_edge;
  logic [31:0] solve_hyps;

  // BIST
  logic        bist_busy;
  logic        bist_done;
  logic        bist_status_pass;
  logic        bist_status_fail;
  logic [12:0] bist_fail_mask;
  logic        bist_fail_valid;
  logic [3:0]  bist_fail_sram;
  logic [8:0]  bist_fail_addr;
  logic        bist_en;
  logic [12:0] bist_men;
  logic        bist_wen;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic [12:0] bist_compare;
  logic        bist_expect;
  logic [12:0] bist_fail;

  // Clocks, root gates and resets
  assign any_event = ev_capture_done || ev_correlate_done || ev_solve_done
                     || ev_bist_done || ev_clear_done || ev_aborted;

  mahlab_clocks u_clocks (
    .clk(clk),
    .fe_clk(fe_clk),
    .spi_sclk(spi_sclk),
    .rst_n(core_rst_n),
    .datapath_rst_n(datapath_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .run_clear(run_clear),
    .run_capture(run_capture),
    .run_correlate(run_correlate),
    .run_solve(run_solve),
    .run_bist(run_bist),
    .solver_busy(solver_busy),
    .bist_busy(bist_busy),
    .capture_blocked(capture_blocked),
    .req_toggle(req_toggle),
    .any_event(any_event),
    .clk_sample(clk_sample),
    .clk_spi(clk_spi),
    .gclk_writer(gclk_writer),
    .gclk_corr(gclk_corr),
    .gclk_map_update(gclk_map_update),
    .gclk_solver(gclk_solver),
    .gclk_regfile(gclk_regfile),
    .gclk_bist(gclk_bist),
    .gclk_capture_sram(gclk_capture_sram),
    .gclk_code_sram(gclk_code_sram),
    .gclk_map_sram(gclk_map_sram)
  );

  mahlab_resets u_resets (
    .clk_core(clk),
    .clk_sample(clk_sample),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .soft_reset(soft_reset),
    .capture_reset(capture_reset),
    .core_rst_n(core_rst_n),
    .datapath_rst_n(datapath_rst_n),
    .sample_rst_n(sample_rst_n)
  );

  // SPI target and register file
  mahlab_spi u_spi (
    .sclk(clk_spi),
    .cs_n(spi_cs_n),
    .mosi(spi_mosi),
    .miso(spi_miso),
    .chip_rst_n(core_rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .rsp_toggle(rsp_toggle),
    .rsp_rdata(rsp_rdata)
  );

  mahlab_regfile u_regfile (
    .clk(gclk_regfile),
    .rst_n(core_rst_n),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .rsp_toggle(rsp_toggle),
    .rsp_rdata(rsp_rdata),
    .cfg_burst_length(cfg_burst_length),
    .cfg_sat_enable(cfg_sat_enable),
    .cfg_bin_count(cfg_bin_count),
    .cfg_bin_step(cfg_bin_step),
    .cfg_grid_t(cfg_grid_t),
    .cfg_grid_e(cfg_grid_e),
    .cfg_grid_n(cfg_grid_n),
    .cfg_threshold(cfg_threshold),
    .cfg_code_sel(cfg_code_sel),
    .cfg_code_bds(cfg_code_bds),
    .cfg_window_start(cfg_window_start),
    .cfg_doppler(cfg_doppler),
    .cfg_phase(cfg_phase),
    .cfg_inc_t(cfg_inc_t),
    .cfg_inc_e(cfg_inc_e),
    .cfg_inc_n(cfg_inc_n),
    .cfg_bist_mask(cfg_bist_mask),
    .fe_power(fe_power),
    .soft_reset(soft_reset),
    .capture_reset(capture_reset),
    .cmd_valid(cmd_valid),
    .cmd_bits(cmd_bits),
    .state(state),
    .burst_valid(burst_valid),
    .soft_reset_active(!datapath_rst_n),
    .capture_reset_active(capture_blocked),
    .result_sum(result_sum),
    .result_t(result_t),
    .result_e(result_e),
    .result_n(result_n),
    .result_retries(result_retries),
    .result_accepted(result_accepted),
    .result_edge(result_edge),
    .corr_cycles(corr_cycles),
    .corr_passes(corr_passes),
    .solve_cycles(solve_cycles),
    .solve_hyps(solve_hyps),
    .bist_pass(bist_status_pass),
    .bist_fail(bist_status_fail),
    .bist_fail_mask(bist_fail_mask),
    .bist_fail_valid(bist_fail_valid),
    .bist_fail_sram(bist_fail_sram),
    .bist_fail_addr(bist_fail_addr),
    .ev_capture_done(ev_capture_done),
    .ev_correlate_done(ev_correlate_done),
    .ev_solve_done(ev_solve_done),
    .ev_bist_done(ev_bist_done),
    .ev_clear_done(ev_clear_done),
    .ev_aborted(ev_aborted),
    .code_wr(code_wr),
    .code_wr_addr(code_wr_addr),
    .code_wr_data(code_wr_data),
    .map_host_men(map_host_men),
    .map_host_wen(map_host_wen),
    .map_host_slot(map_host_slot),
    .map_host_addr(map_host_addr),
    .map_host_wdata(map_host_wdata),
    .map_host_capture(map_host_capture),
    .map_host_rdata(map_host_rdata),
    .irq(irq)
  );

  // Sequencer
  mahlab_sequencer u_sequencer (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .chip_rst_n(core_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_bits(cmd_bits),
    .soft_reset(soft_reset),
    .burst_length(cfg_burst_length),
    .sat_enable(cfg_sat_enable),
    .bin_count(cfg_bin_count),
    .bin_step(cfg_bin_step),
    .doppler(cfg_doppler),
    .window_start(cfg_window_start),
    .code_sel(cfg_code_sel),
    .code_bds(cfg_code_bds),
    .bist_capture_mask(cfg_bist_mask[SRAM_CAPTURE1:SRAM_CAPTURE0]),
    .clear_start(clear_start),
    .clear_done(clear_done),
    .capture_start(capture_start),
    .capture_done(capture_done),
    .capture_aborted(capture_aborted),
    .solve_start(solve_start),
    .solve_done(solve_done),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .map_busy(map_busy),
    .ctl_load(ctl_load),
    .ctl_step(ctl_step),
    .ctl_code_sel(ctl_code_sel),
    .ctl_code_bds(ctl_code_bds),
    .ctl_code_phase(ctl_code_phase),
    .ctl_length(ctl_length),
    .ctl_tag(ctl_tag),
    .ctl_ready(ctl_ready),
    .ctl_busy(ctl_busy),
    .state(state),
    .burst_valid(burst_valid),
    .run_clear(run_clear),
    .run_capture(run_capture),
    .run_correlate(run_correlate),
    .run_solve(run_solve),
    .run_bist(run_bist),
    .ev_capture_done(ev_capture_done),
    .ev_correlate_done(ev_correlate_done),
    .ev_solve_done(ev_solve_done),
    .ev_bist_done(ev_bist_done),
    .ev_clear_done(ev_clear_done),
    .ev_aborted(ev_aborted),
    .corr_cycles(corr_cycles),
    .corr_passes(corr_passes),
    .solve_cycles(solve_cycles)
  );

  // Capture: packer in the sample domain, writer in the core
  mahlab_capture_packer u_packer (
    .clk(clk_sample),
    .rst_n(sample_rst_n),
    .capture_enable(capture_enable),
    .fe_i(fe_i),
    .fe_q(fe_q),
    .sampling(sampling),
    .word_toggle(word_toggle),
    .held_word(held_word)
  );

  mahlab_sync u_word_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(word_toggle),
    .q(word_toggle_sync)
  );

  mahlab_sync u_sample_ready_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(sample_rst_n),
    .q(sample_ready)
  );

  mahlab_capture_writer u_writer (
    .clk(gclk_writer),
    .rst_n(datapath_rst_n),
    .chip_rst_n(core_rst_n),
    .start(capture_start),
    .burst_length(cfg_burst_length),
    .capture_reset(capture_reset),
    .sample_ready(sample_ready),
    .word_toggle(word_toggle_sync),
    .held_word(held_word),
    .capture_enable(capture_enable),
    .blocked(capture_blocked),
    .wr_en0(capture_wr_en0),
    .wr_en1(capture_wr_en1),
    .wr_addr(capture_wr_addr),
    .wr_data(capture_wr_data),
    .done(capture_done),
    .aborted(capture_aborted)
  );

  assign fe_en = {sampling, fe_power};

  // Capture SRAMs: port A from the writer, port B to the partition
  mahlab_sram_2p u_capture0 (
    .clk(gclk_capture_sram),
    .rst_n(datapath_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .wr_en(capture_wr_en0),
    .wr_addr(capture_wr_addr),
    .wr_data(capture_wr_data),
    .rd_en(smp_rd),
    .rd_addr(smp_addr),
    .rd_data(capture0_rd_data),
    .bist_en(bist_en),
    .bist_men(bist_men[SRAM_CAPTURE0]),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare[SRAM_CAPTURE0]),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[SRAM_CAPTURE0])
  );

  mahlab_sram_2p u_capture1 (
    .clk(gclk_capture_sram),
    .rst_n(datapath_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .wr_en(capture_wr_en1),
    .wr_addr(capture_wr_addr),
    .wr_data(capture_wr_data),
    .rd_en(smp_rd),
    .rd_addr(smp_addr),
    .rd_data(capture1_rd_data),
    .bist_en(bist_en),
    .bist_men(bist_men[SRAM_CAPTURE1]),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare[SRAM_CAPTURE1]),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[SRAM_CAPTURE1])
  );

  // Code store: host loads while idle, partition reads while correlating
  assign code_men = code_wr || code_rd;
  assign code_sram_addr = code_wr ? code_wr_addr : code_addr;

  mahlab_sram_1p #(
    .WIDTH(64)
  ) u_code (
    .clk(gclk_code_sram),
    .rst_n(datapath_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .men(code_men),
    .wen(code_wr),
    .addr(code_sram_addr),
    .din(code_wr_data),
    .load_half(2'b11),
    .dout(code_word),
    .bist_en(bist_en),
    .bist_men(bist_men[SRAM_CODE]),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare[SRAM_CODE]),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[SRAM_CODE])
  );

  // Correlator partition
  mahlab_corr u_corr (
    .clk(gclk_corr),
    .rst_n(datapath_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(corr_scan_out),
    .ctl_load(ctl_load),
    .ctl_step(ctl_step),
    .ctl_code_sel(ctl_code_sel),
    .ctl_code_bds(ctl_code_bds),
    .ctl_code_phase(ctl_code_phase),
    .ctl_length(ctl_length),
    .ctl_tag(ctl_tag),
    .ctl_ready(ctl_ready),
    .ctl_busy(ctl_busy),
    .smp_rd(smp_rd),
    .smp_addr(smp_addr),
    .smp_word({capture1_rd_data, capture0_rd_data}),
    .code_rd(code_rd),
    .code_addr(code_addr),
    .code_word(code_word),
    .mag_valid(mag_valid),
    .mag_lane(mag_lane),
    .mag_data(mag_data),
    .mag_tag(mag_tag)
  );

  // Partition chains end on scan_out[3:0]; the top chains are tied low
  // here until the flow stitches them.
  assign scan_out = {4'b0000, corr_scan_out};

  // Map update, map bank and solver
  mahlab_map_update u_map_update (
    .clk(gclk_map_update),
    .rst_n(datapath_rst_n),
    .clear_start(clear_start),
    .sat_enable(cfg_sat_enable),
    .clear_done(clear_done),
    .mag_valid(mag_valid),
    .mag_lane(mag_lane),
    .mag_data(mag_data),
    .mag_tag(mag_tag),
    .busy(map_busy),
    .upd_men(upd_men),
    .upd_wen(upd_wen),
    .upd_slot(upd_slot),
    .upd_addr(upd_addr),
    .upd_wdata(upd_wdata),
    .map_dout(map_dout)
  );

  mahlab_map_bank u_maps (
    .clk(gclk_map_sram),
    .rst_n(datapath_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .upd_men(upd_men),
    .upd_wen(upd_wen),
    .upd_slot(upd_slot),
    .upd_addr(upd_addr),
    .upd_wdata(upd_wdata),
    .host_men(map_host_men),
    .host_wen(map_host_wen),
    .host_slot(map_host_slot),
    .host_addr(map_host_addr),
    .host_wdata(map_host_wdata),
    .sol_men(sol_men),
    .sol_addr(sol_addr),
    .sol_half(sol_half),
    .dout(map_dout),
    .bist_en(bist_en),
    .bist_men(bist_men[SRAMS-1:SRAM_MAP0]),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare[SRAMS-1:SRAM_MAP0]),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[SRAMS-1:SRAM_MAP0])
  );

  // Host read-back
  // The slot is selected only in the cycle that the register file takes the
  // word, so the select holds still while the solver loads the read registers.
  always_comb begin
    map_host_rdata = '0;
    for (int slot = 0; slot < SATS; slot++) begin
      if (map_host_capture && map_host_slot == 4'(slot)) begin
        map_host_rdata = map_host_rdata | map_dout[slot];
      end
    end
  end

  mahlab_solver u_solver (
    .clk(gclk_solver),
    .rst_n(datapath_rst_n),
    .start(solve_start),
    .sat_enable(cfg_sat_enable),
    .grid_t(cfg_grid_t),
    .grid_e(cfg_grid_e),
    .grid_n(cfg_grid_n),
    .threshold(cfg_threshold),
    .window_start(cfg_window_start),
    .phase(cfg_phase),
    .inc_t(cfg_inc_t),
    .inc_e(cfg_inc_e),
    .inc_n(cfg_inc_n),
    .busy(solver_busy),
    .done(solve_done),
    .result_sum(result_sum),
    .result_t(result_t),
    .result_e(result_e),
    .result_n(result_n),
    .result_retries(result_retries),
    .result_accepted(result_accepted),
    .result_edge(result_edge),
    .hyps(solve_hyps),
    .sol_men(sol_men),
    .sol_addr(sol_addr),
    .sol_half(sol_half),
    .map_dout(map_dout)
  );

  // Memory BIST
  mahlab_bist u_bist (
    .clk(gclk_bist),
    .rst_n(datapath_rst_n),
    .start(bist_start),
    .mask(cfg_bist_mask),
    .busy(bist_busy),
    .done(bist_done),
    .status_pass(bist_status_pass),
    .status_fail(bist_status_fail),
    .fail_mask(bist_fail_mask),
    .fail_valid(bist_fail_valid),
    .fail_sram(bist_fail_sram),
    .fail_addr(bist_fail_addr),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail)
  );

endmodule
