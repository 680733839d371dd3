// Operation sequencer.
// A command runs its operations one after the other in the order clear maps,
// capture, correlate, solve (BIST alone), starting each unit with a pulse and
// waiting for its done pulse, and it keeps STATUS, the interrupt events and
// the operation counters. A capture that is aborted cancels what is left of
// the command. The abort of a soft reset is seen from the chip reset side,
// because the soft reset clears the state machine in the same cycle.
module mahlab_sequencer
  import mahlab_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              chip_rst_n,

  // Commands and settings
  input  logic              cmd_valid,
  input  logic [4:0]        cmd_bits,
  input  logic              soft_reset,
  input  logic [9:0]        burst_length,
  input  logic [9:0]        sat_enable,
  input  logic [3:0]        bin_count,
  input  logic [31:0]       bin_step,
  input  logic [9:0][31:0]  doppler,
  input  logic [9:0][13:0]  window_start,
  input  logic [9:0][3:0]   code_sel,
  input  logic [9:0]        code_bds,
  input  logic [1:0]        bist_capture_mask,

  // Units
  output logic              clear_start,
  input  logic              clear_done,
  output logic              capture_start,
  input  logic              capture_done,
  input  logic              capture_aborted,
  output logic              solve_start,
  input  logic              solve_done,
  output logic              bist_start,
  input  logic              bist_done,
  input  logic              map_busy,

  // Partition pass control
  output logic              ctl_load,
  output logic [31:0]       ctl_step,
  output logic [3:0]        ctl_code_sel,
  output logic              ctl_code_bds,
  output logic [13:0]       ctl_code_phase,
  output logic [9:0]        ctl_length,
  output logic [15:0]       ctl_tag,
  input  logic              ctl_ready,
  input  logic              ctl_busy,

  // Status, clock enables and events
  output logic [2:0]        state,
  output logic              burst_valid,
  output logic              run_clear,
  output logic              run_capture,
  output logic              run_correlate,
  output logic              run_solve,
  output logic              run_bist,
  output logic              ev_capture_done,
  output logic              ev_correlate_done,
  output logic              ev_solve_done,
  output logic              ev_bist_done,
  output logic              ev_clear_done,
  output logic              ev_aborted,
  output logic [31:0]       corr_cycles,
  output logic [31:0]       corr_passes,
  output logic [31:0]       solve_cycles
);

  logic [4:0] pending;
  logic [4:0] source;
  logic [4:0] source_left;
  logic [2:0] next_state;
  logic       correlate_start;
  logic       correlate_done;
  logic       op_end;
  logic       advance;
  logic       capture_abort;
  logic       soft_reset_q;
  logic       running_q;
  logic       soft_abort;
  logic       any_start;
  logic       any_done;
  logic       burst_clear;
  logic       burst_set;

  // Next operation of the command
  assign source = cmd_valid ? cmd_bits : pending;

  always_comb begin
    next_state = STATE_IDLE;
    source_left = source;
    if (!capture_abort) begin
      if (source[CMD_CLEAR_MAPS]) begin
        next_state = STATE_CLEAR;
        source_left[CMD_CLEAR_MAPS] = 1'b0;
      end else if (source[CMD_CAPTURE]) begin
        next_state = STATE_CAPTURE;
        source_left[CMD_CAPTURE] = 1'b0;
      end else if (source[CMD_CORRELATE]) begin
        next_state = STATE_CORRELATE;
        source_left[CMD_CORRELATE] = 1'b0;
      end else if (source[CMD_SOLVE]) begin
        next_state = STATE_SOLVE;
        source_left[CMD_SOLVE] = 1'b0;
      end else if (source[CMD_BIST]) begin
        next_state = STATE_BIST;
        source_left[CMD_BIST] = 1'b0;
      end
    end else begin
      source_left = '0;
    end
  end

  // End of the running operation
  assign capture_abort = state == STATE_CAPTURE && capture_aborted;

  always_comb begin
    case (state)
      STATE_CLEAR: op_end = clear_done;
      STATE_CAPTURE: op_end = capture_done || capture_aborted;
      STATE_CORRELATE: op_end = correlate_done;
      STATE_SOLVE: op_end = solve_done;
      STATE_BIST: op_end = bist_done;
      default: op_end = 1'b0;
    endcase
  end

  assign advance = (state == STATE_IDLE && cmd_valid) || op_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      pending <= '0;
    end else if (advance) begin
      state <= next_state;
      pending <= source_left;
    end
  end

  assign run_clear = state == STATE_CLEAR;
  assign run_capture = state == STATE_CAPTURE;
  assign run_correlate = state == STATE_CORRELATE;
  assign run_solve = state == STATE_SOLVE;
  assign run_bist = state == STATE_BIST;

  // Start pulses, in the first cycle of each operation
  // Pulses and events load only when they can change, so that their clock
  // stays gated through an operation.
  assign any_start = clear_start || capture_start || correlate_start || solve_start || bist_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_start <= 1'b0;
      capture_start <= 1'b0;
      correlate_start <= 1'b0;
      solve_start <= 1'b0;
      bist_start <= 1'b0;
    end else if (advance || any_start) begin
      clear_start <= advance && next_state == STATE_CLEAR;
      capture_start <= advance && next_state == STATE_CAPTURE;
      correlate_start <= advance && next_state == STATE_CORRELATE;
      solve_start <= advance && next_state == STATE_SOLVE;
      bist_start <= advance && next_state == STATE_BIST;
    end
  end

  // Events
  assign any_done = ev_clear_done || ev_capture_done || ev_correlate_done || ev_solve_done || ev_bist_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_clear_done <= 1'b0;
      ev_capture_done <= 1'b0;
      ev_correlate_done <= 1'b0;
      ev_solve_done <= 1'b0;
      ev_bist_done <= 1'b0;
    end else if (op_end || any_done) begin
      ev_clear_done <= run_clear && clear_done;
      ev_capture_done <= run_capture && capture_done && !capture_aborted;
      ev_correlate_done <= run_correlate && correlate_done;
      ev_solve_done <= run_solve && solve_done;
      ev_bist_done <= run_bist && bist_done;
    end
  end

  // Aborts
  // The soft reset clears the state in the cycle that it is written, so the
  // running flag from the cycle before decides whether anything was aborted.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      soft_reset_q <= 1'b0;
      running_q <= 1'b0;
    end else begin
      soft_reset_q <= soft_reset;
      running_q <= state != STATE_IDLE;
    end
  end

  assign soft_abort = soft_reset && !soft_reset_q && running_q;

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      ev_aborted <= 1'b0;
    end else begin
      ev_aborted <= soft_abort || capture_abort;
    end
  end

  // Burst valid survives a soft reset, because the SRAMs keep the burst. It
  // changes on the clock edge that changes the state: it clears as the state
  // enters capture, or BIST with a capture SRAM selected, and sets as the
  // state leaves a capture that wrote its last word.
  assign burst_clear = advance && (next_state == STATE_CAPTURE
                                   || (next_state == STATE_BIST && bist_capture_mask != '0));
  assign burst_set = run_capture && capture_done && !capture_aborted;

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      burst_valid <= 1'b0;
    end else if (burst_clear) begin
      burst_valid <= 1'b0;
    end else if (burst_set) begin
      burst_valid <= 1'b1;
    end
  end

  // Pass scheduler
  mahlab_sequencer_pass u_pass (
    .clk(clk),
    .rst_n(rst_n),
    .start(correlate_start),
    .sat_enable(sat_enable),
    .bin_count(bin_count),
    .bin_step(bin_step),
    .doppler(doppler),
    .window_start(window_start),
    .code_sel(code_sel),
    .code_bds(code_bds),
    .burst_length(burst_length),
    .ctl_ready(ctl_ready),
    .ctl_busy(ctl_busy),
    .map_busy(map_busy),
    .ctl_load(ctl_load),
    .ctl_step(ctl_step),
    .ctl_code_sel(ctl_code_sel),
    .ctl_code_bds(ctl_code_bds),
    .ctl_code_phase(ctl_code_phase),
    .ctl_length(ctl_length),
    .ctl_tag(ctl_tag),
    .done(correlate_done)
  );

  // Operation counters
  // The cycle counters count in a low byte, and the upper part loads only on
  // the low byte's carry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_cycles[7:0] <= '0;
    end else if (correlate_start) begin
      corr_cycles[7:0] <= 8'd1;
    end else if (run_correlate) begin
      corr_cycles[7:0] <= corr_cycles[7:0] + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_cycles[31:8] <= '0;
    end else if (correlate_start) begin
      corr_cycles[31:8] <= '0;
    end else if (run_correlate && corr_cycles[7:0] == 8'hFF) begin
      corr_cycles[31:8] <= corr_cycles[31:8] + 24'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_passes <= '0;
    end else if (correlate_start) begin
      corr_passes <= '0;
    end else if (ctl_load) begin
      corr_passes <= corr_passes + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_cycles[7:0] <= '0;
    end else if (solve_start) begin
      solve_cycles[7:0] <= 8'd1;
    end else if (run_solve) begin
      solve_cycles[7:0] <= solve_cycles[7:0] + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_cycles[31:8] <= '0;
    end else if (solve_start) begin
      solve_cycles[31:8] <= '0;
    end else if (run_solve && solve_cycles[7:0] == 8'hFF) begin
      solve_cycles[31:8] <= solve_cycles[31:8] + 24'd1;
    end
  end

endmodule
