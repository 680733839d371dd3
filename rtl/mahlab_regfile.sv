// Register file in the core clock domain.
// A request from the SPI target arrives as a toggle with held fields. The
// toggle is synchronized, and in the cycle that it changes the request is
// checked, executed and, for a read, answered through rsp_rdata and a flip
// of rsp_toggle one cycle later. MAP_DATA reads go to the map SRAM first and
// answer four cycles after the request.
module mahlab_regfile
  import mahlab_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              req_toggle,
  input  logic              req_write,
  input  logic [7:0]        req_addr,
  input  logic [31:0]       req_wdata,
  output logic              rsp_toggle,
  output logic [31:0]       rsp_rdata,
  output logic [9:0]        cfg_burst_length,
  output logic [9:0]        cfg_sat_enable,
  output logic [3:0]        cfg_bin_count,
  output logic [31:0]       cfg_bin_step,
  output logic [4:0]        cfg_grid_t,
  output logic [4:0]        cfg_grid_e,
  output logic [4:0]        cfg_grid_n,
  output logic [19:0]       cfg_threshold,
  output logic [9:0][3:0]   cfg_code_sel,
  output logic [9:0]        cfg_code_bds,
  output logic [9:0][13:0]  cfg_window_start,
  output logic [9:0][31:0]  cfg_doppler,
  output logic [9:0][21:0]  cfg_phase,
  output logic [9:0][22:0]  cfg_inc_t,
  output logic [9:0][22:0]  cfg_inc_e,
  output logic [9:0][22:0]  cfg_inc_n,
  output logic [12:0]       cfg_bist_mask,
  output logic              fe_power,
  output logic              soft_reset,
  output logic              capture_reset,
  output logic              cmd_valid,
  output logic [4:0]        cmd_bits,
  input  logic [2:0]        state,
  input  logic              burst_valid,
  input  logic              soft_reset_active,
  input  logic              capture_reset_active,
  input  logic [19:0]       result_sum,
  input  logic [15:0]       result_t,
  input  logic [15:0]       result_e,
  input  logic [15:0]       result_n,
  input  logic [2:0]        result_retries,
  input  logic              result_accepted,
  input  logic [2:0]        result_edge,
  input  logic [31:0]       corr_cycles,
  input  logic [31:0]       corr_passes,
  input  logic [31:0]       solve_cycles,
  input  logic [31:0]       solve_hyps,
  input  logic              bist_pass,
  input  logic              bist_fail,
  input  logic [12:0]       bist_fail_mask,
  input  logic              bist_fail_valid,
  input  logic [3:0]        bist_fail_sram,
  input  logic [8:0]        bist_fail_addr,
  input  logic              ev_capture_done,
  input  logic              ev_correlate_done,
  input  logic              ev_solve_done,
  input  logic              ev_bist_done,
  input  logic              ev_clear_done,
  input  logic              ev_aborted,
  output logic              code_wr,
  output logic [8:0]        code_wr_addr,
  output logic [63:0]       code_wr_data,
  output logic              map_host_men,
  output logic              map_host_wen,
  output logic [3:0]        map_host_slot,
  output logic [8:0]        map_host_addr,
  output logic [31:0]       map_host_wdata,
  output logic              map_host_capture,
  input  logic [31:0]       map_host_rdata,
  output logic              irq
);

  localparam logic [7:0] SAT_LAST = 8'h8F;
  localparam logic [9:0] BURST_RESET = 10'd512;
  localparam logic [3:0] BIN_COUNT_RESET = 4'd8;
  localparam logic [4:0] GRID_RESET = 5'd1;
  localparam logic [12:0] BIST_MASK_RESET = 13'h1FFF;
  localparam logic [13:0] WINDOW_LIMIT = 14'd16368;
  localparam logic [21:0] PHASE_LIMIT = 22'd4190208;
  localparam logic [31:0] INC_POSITIVE_LIMIT = 32'h003F_F000;
  localparam logic [31:0] INC_NEGATIVE_LIMIT = 32'hFFC0_1000;
  localparam logic [8:0] MAP_WORD_LAST = 9'd479;
  localparam logic [3:0] MAP_SLOT_LAST = 4'd9;
  localparam int IRQ_BITS = 7;

  logic                 req_sync;
  logic                 req_seen;
  logic                 request;
  logic                 write_request;
  logic                 read_request;
  logic                 busy;
  logic                 sat_space;
  logic [3:0]           sat_slot;
  logic [2:0]           sat_offset;
  logic                 checked_address;
  logic                 value_ok;
  logic                 refuse_write;
  logic                 refuse_read;
  logic                 write_ok;
  logic                 map_read_start;
  logic                 map_write_start;
  logic [2:0]           map_read_wait;
  logic                 rsp_flip;
  logic [31:0]          read_value;
  logic [31:0]          sat_read_value;
  logic [9:0]           sat_write;
  logic [IRQ_BITS-1:0]  irq_enable;
  logic [IRQ_BITS-1:0]  irq_status;
  logic [IRQ_BITS-1:0]  irq_set;
  logic [IRQ_BITS-1:0]  irq_clear;
  logic [31:0]          code_data_lo;
  logic [31:0]          code_data_hi;
  logic [8:0]           code_addr;
  logic [8:0]           map_word;
  logic [3:0]           map_slot;
  logic [4:0]           command;
  logic                 command_ok;
  logic                 burst_ok;
  logic                 bin_count_ok;
  logic                 grid_ok;
  logic                 window_ok;
  logic                 phase_ok;
  logic                 inc_ok;
  logic                 map_addr_ok;

  // Request detection
  mahlab_sync u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_toggle),
    .q(req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= req_sync;
    end
  end

  assign request = req_sync ^ req_seen;
  assign write_request = request & req_write;
  assign read_request = request & ~req_write;

  // Address decode
  assign busy = state != STATE_IDLE || soft_reset_active || soft_reset;
  assign sat_space = req_addr >= REG_SAT_BASE && req_addr <= SAT_LAST;
  assign sat_slot = req_addr[6:3] - 4'd8;
  assign sat_offset = req_addr[2:0];

  // Value checks
  assign command = req_wdata[4:0];
  assign command_ok = command != '0
                      && !(command[CMD_BIST] && command[3:0] != '0)
                      && !(command[CMD_CORRELATE] && !command[CMD_CAPTURE] && !burst_valid);
  assign burst_ok = req_wdata[9:0] >= 10'(BURST_MIN) && req_wdata[9:0] <= 10'(BURST_MAX);
  assign bin_count_ok = req_wdata[3:0] >= 4'd1 && req_wdata[3:0] <= 4'(BINS);
  assign grid_ok = req_wdata[0] && req_wdata[8] && req_wdata[16];
  assign window_ok = req_wdata[13:0] < WINDOW_LIMIT;
  assign phase_ok = req_wdata[21:0] < PHASE_LIMIT;
  assign inc_ok = req_wdata[31] ? req_wdata > INC_NEGATIVE_LIMIT : req_wdata < INC_POSITIVE_LIMIT;
  assign map_addr_ok = req_wdata[8:0] <= MAP_WORD_LAST && req_wdata[19:16] <= MAP_SLOT_LAST;

  // Checked registers and their value rules
  always_comb begin
    checked_address = 1'b1;
    value_ok = 1'b1;
    if (sat_space) begin
      case (sat_offset)
        SAT_WINDOW_START: value_ok = window_ok;
        SAT_PHASE: value_ok = phase_ok;
        SAT_INC_T, SAT_INC_E, SAT_INC_N: value_ok = inc_ok;
        SAT_CODE_SEL, SAT_DOPPLER: value_ok = 1'b1;
        default: checked_address = 1'b0;
      endcase
    end else begin
      case (req_addr)
        REG_COMMAND: value_ok = command_ok;
        REG_BURST_LENGTH: value_ok = burst_ok;
        REG_BIN_COUNT: value_ok = bin_count_ok;
        REG_GRID_SIZE: value_ok = grid_ok;
        REG_MAP_ADDR: value_ok = map_addr_ok;
        REG_SAT_ENABLE, REG_BIN_STEP, REG_THRESHOLD: value_ok = 1'b1;
        REG_CODE_ADDR, REG_CODE_DATA_LO, REG_CODE_DATA_HI: value_ok = 1'b1;
        REG_MAP_DATA, REG_BIST_CONTROL: value_ok = 1'b1;
        default: checked_address = 1'b0;
      endcase
    end
  end

  assign refuse_write = write_request && checked_address && (busy || !value_ok);
  assign refuse_read = read_request && req_addr == REG_MAP_DATA && busy;
  assign write_ok = write_request && !refuse_write;

  // Control registers, never refused
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 1'b0;
      capture_reset <= 1'b0;
    end else if (write_ok && req_addr == REG_RESET) begin
      soft_reset <= req_wdata[0];
      capture_reset <= req_wdata[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (write_ok && req_addr == REG_IRQ_ENABLE) begin
      irq_enable <= req_wdata[IRQ_BITS-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_power <= 1'b0;
    end else if (write_ok && req_addr == REG_FE_CONTROL) begin
      fe_power <= req_wdata[0];
    end
  end

  // Interrupt status
  // A set and a clear of one bit in the same cycle leave it set, so no event
  // is lost to a write-1-to-clear that was aimed at an older one.
  always_comb begin
    irq_set = '0;
    irq_set[IRQ_CAPTURE_DONE] = ev_capture_done;
    irq_set[IRQ_CORRELATE_DONE] = ev_correlate_done;
    irq_set[IRQ_SOLVE_DONE] = ev_solve_done;
    irq_set[IRQ_BIST_DONE] = ev_bist_done;
    irq_set[IRQ_CLEAR_DONE] = ev_clear_done;
    irq_set[IRQ_REFUSED] = refuse_write || refuse_read;
    irq_set[IRQ_ABORTED] = ev_aborted;
  end

  assign irq_clear = (write_ok && req_addr == REG_IRQ_STATUS) ? req_wdata[IRQ_BITS-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else if (irq_set != '0 || irq_clear != '0) begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // Commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= write_ok && req_addr == REG_COMMAND;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_bits <= '0;
    end else if (write_ok && req_addr == REG_COMMAND) begin
      cmd_bits <= command;
    end
  end

  // Acquisition settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_burst_length <= BURST_RESET;
    end else if (write_ok && req_addr == REG_BURST_LENGTH) begin
      cfg_burst_length <= req_wdata[9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_sat_enable <= '1;
    end else if (write_ok && req_addr == REG_SAT_ENABLE) begin
      cfg_sat_enable <= req_wdata[9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_bin_count <= BIN_COUNT_RESET;
    end else if (write_ok && req_addr == REG_BIN_COUNT) begin
      cfg_bin_count <= req_wdata[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_bin_step <= '0;
    end else if (write_ok && req_addr == REG_BIN_STEP) begin
      cfg_bin_step <= req_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_grid_t <= GRID_RESET;
      cfg_grid_e <= GRID_RESET;
      cfg_grid_n <= GRID_RESET;
    end else if (write_ok && req_addr == REG_GRID_SIZE) begin
      cfg_grid_t <= req_wdata[4:0];
      cfg_grid_e <= req_wdata[12:8];
      cfg_grid_n <= req_wdata[20:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_threshold <= '0;
    end else if (write_ok && req_addr == REG_THRESHOLD) begin
      cfg_threshold <= req_wdata[19:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_bist_mask <= BIST_MASK_RESET;
    end else if (write_ok && req_addr == REG_BIST_CONTROL) begin
      cfg_bist_mask <= req_wdata[12:0];
    end
  end

  // Per-satellite settings
  always_comb begin
    for (int s = 0; s < SATS; s++) begin
      sat_write[s] = write_ok && sat_space && sat_slot == 4'(s);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_code_sel <= '0;
      cfg_code_bds <= '0;
      cfg_window_start <= '0;
      cfg_doppler <= '0;
      cfg_phase <= '0;
      cfg_inc_t <= '0;
      cfg_inc_e <= '0;
      cfg_inc_n <= '0;
    end else begin
      for (int s = 0; s < SATS; s++) begin
        if (sat_write[s] && sat_offset == SAT_CODE_SEL) begin
          cfg_code_sel[s] <= req_wdata[3:0];
          cfg_code_bds[s] <= req_wdata[8];
        end
        if (sat_write[s] && sat_offset == SAT_WINDOW_START) begin
          cfg_window_start[s] <= req_wdata[13:0];
        end
        if (sat_write[s] && sat_offset == SAT_DOPPLER) begin
          cfg_doppler[s] <= req_wdata;
        end
        if (sat_write[s] && sat_offset == SAT_PHASE) begin
          cfg_phase[s] <= req_wdata[21:0];
        end
        if (sat_write[s] && sat_offset == SAT_INC_T) begin
          cfg_inc_t[s] <= req_wdata[22:0];
        end
        if (sat_write[s] && sat_offset == SAT_INC_E) begin
          cfg_inc_e[s] <= req_wdata[22:0];
        end
        if (sat_write[s] && sat_offset == SAT_INC_N) begin
          cfg_inc_n[s] <= req_wdata[22:0];
        end
      end
    end
  end

  // Code store load
  // The HI write stores the word in the next cycle and then steps CODE_ADDR,
  // so code_wr_addr still holds the address of the word being written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_data_lo <= '0;
    end else if (write_ok && req_addr == REG_CODE_DATA_LO) begin
      code_data_lo <= req_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_data_hi <= '0;
    end else if (write_ok && req_addr == REG_CODE_DATA_HI) begin
      code_data_hi <= req_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_wr <= 1'b0;
    end else begin
      code_wr <= write_ok && req_addr == REG_CODE_DATA_HI;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_addr <= '0;
    end else if (write_ok && req_addr == REG_CODE_ADDR) begin
      code_addr <= req_wdata[8:0];
    end else if (code_wr) begin
      code_addr <= code_addr + 9'd1;
    end
  end

  assign code_wr_addr = code_addr;
  assign code_wr_data = {code_data_hi, code_data_lo};

  // Host map access
  assign map_read_start = read_request && req_addr == REG_MAP_DATA && !busy;
  assign map_write_start = write_ok && req_addr == REG_MAP_DATA;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_host_men <= 1'b0;
      map_host_wen <= 1'b0;
    end else begin
      map_host_men <= map_read_start || map_write_start;
      map_host_wen <= map_write_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_host_wdata <= '0;
    end else if (map_write_start) begin
      map_host_wdata <= req_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_slot <= '0;
    end else if (write_ok && req_addr == REG_MAP_ADDR) begin
      map_slot <= req_wdata[19:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_word <= '0;
    end else if (write_ok && req_addr == REG_MAP_ADDR) begin
      map_word <= req_wdata[8:0];
    end else if (map_host_men) begin
      map_word <= (map_word == MAP_WORD_LAST) ? '0 : map_word + 9'd1;
    end
  end

  assign map_host_slot = map_slot;
  assign map_host_addr = map_word;

  // MAP_DATA read data is on map_host_rdata two cycles after map_host_men
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_read_wait <= '0;
    end else if (map_read_start || map_read_wait != '0) begin
      map_read_wait <= {map_read_wait[1:0], map_read_start};
    end
  end

  assign map_host_capture = map_read_wait[2];

  // Read data
  always_comb begin
    sat_read_value = '0;
    for (int s = 0; s < SATS; s++) begin
      if (sat_slot == 4'(s)) begin
        case (sat_offset)
          SAT_CODE_SEL: sat_read_value = {23'd0, cfg_code_bds[s], 4'd0, cfg_code_sel[s]};
          SAT_WINDOW_START: sat_read_value = {18'd0, cfg_window_start[s]};
          SAT_DOPPLER: sat_read_value = cfg_doppler[s];
          SAT_PHASE: sat_read_value = {10'd0, cfg_phase[s]};
          SAT_INC_T: sat_read_value = 32'(signed'(cfg_inc_t[s]));
          SAT_INC_E: sat_read_value = 32'(signed'(cfg_inc_e[s]));
          SAT_INC_N: sat_read_value = 32'(signed'(cfg_inc_n[s]));
          default: sat_read_value = '0;
        endcase
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (sat_space) begin
      read_value = sat_read_value;
    end else begin
      case (req_addr)
        REG_ID: read_value = CHIP_ID;
        REG_STATUS: read_value = {20'd0, capture_reset_active, soft_reset_active, result_accepted, burst_valid, 5'd0, state};
        REG_RESET: read_value = {30'd0, capture_reset, soft_reset};
        REG_IRQ_ENABLE: read_value = {25'd0, irq_enable};
        REG_IRQ_STATUS: read_value = {25'd0, irq_status};
        REG_FE_CONTROL: read_value = {31'd0, fe_power};
        REG_BURST_LENGTH: read_value = {22'd0, cfg_burst_length};
        REG_SAT_ENABLE: read_value = {22'd0, cfg_sat_enable};
        REG_BIN_COUNT: read_value = {28'd0, cfg_bin_count};
        REG_BIN_STEP: read_value = cfg_bin_step;
        REG_GRID_SIZE: read_value = {11'd0, cfg_grid_n, 3'd0, cfg_grid_e, 3'd0, cfg_grid_t};
        REG_THRESHOLD: read_value = {12'd0, cfg_threshold};
        REG_RESULT_SUM: read_value = {12'd0, result_sum};
        REG_RESULT_T: read_value = {{16{result_t[15]}}, result_t};
        REG_RESULT_E: read_value = {{16{result_e[15]}}, result_e};
        REG_RESULT_N: read_value = {{16{result_n[15]}}, result_n};
        REG_RESULT_INFO: read_value = {20'd0, result_edge, result_accepted, 5'd0, result_retries};
        REG_CORR_CYCLES: read_value = corr_cycles;
        REG_CORR_PASSES: read_value = corr_passes;
        REG_SOLVE_CYCLES: read_value = solve_cycles;
        REG_SOLVE_HYPS: read_value = solve_hyps;
        REG_CODE_ADDR: read_value = {23'd0, code_addr};
        REG_CODE_DATA_LO: read_value = code_data_lo;
        REG_CODE_DATA_HI: read_value = code_data_hi;
        REG_MAP_ADDR: read_value = {12'd0, map_slot, 7'd0, map_word};
        REG_BIST_CONTROL: read_value = {19'd0, cfg_bist_mask};
        REG_BIST_STATUS: read_value = {3'd0, bist_fail_mask, 14'd0, bist_fail, bist_pass};
        REG_BIST_FAIL: read_value = {bist_fail_valid, 11'd0, bist_fail_sram, 7'd0, bist_fail_addr};
        default: read_value = '0;
      endcase
    end
  end

  // Answer
  // Register reads load rsp_rdata in the request cycle and MAP_DATA reads
  // when the SRAM data arrives. The toggle flips one cycle after the load,
  // so the SPI side never sees it ahead of the word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_rdata <= '0;
    end else if (read_request && !map_read_start) begin
      rsp_rdata <= read_value;
    end else if (map_read_wait[2]) begin
      rsp_rdata <= map_host_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_flip <= 1'b0;
    end else begin
      rsp_flip <= (read_request && !map_read_start) || map_read_wait[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_toggle <= 1'b0;
    end else if (rsp_flip) begin
      rsp_toggle <= ~rsp_toggle;
    end
  end

endmodule
