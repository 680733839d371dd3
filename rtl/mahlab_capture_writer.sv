// Capture writer in the core domain.
// Each change of the packer's synchronized toggle marks a held word, which is
// registered and written to capture SRAM (w mod 2) at address w / 2 until the
// burst is complete, when the capture enable drops and done pulses. A capture
// reset blocks every word from the write of the bit until two cycles after
// the sample domain is seen out of reset, then reloads the toggle copy. The
// tracking of the capture reset has the chip reset alone, because the core
// soft reset leaves the sample domain as it is.
module mahlab_capture_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chip_rst_n,
  input  logic        start,
  input  logic [9:0]  burst_length,
  input  logic        capture_reset,
  input  logic        sample_ready,
  input  logic        word_toggle,
  input  logic [31:0] held_word,
  output logic        capture_enable,
  output logic        blocked,
  output logic        wr_en0,
  output logic        wr_en1,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        done,
  output logic        aborted
);

  typedef enum logic [1:0] {
    RESET_CLEAR,
    RESET_ASSERT,
    RESET_RELEASE,
    RESET_SETTLE
  } reset_phase_t;

  reset_phase_t reset_phase;
  logic         settle_count;
  logic         settled;
  logic         toggle_seen;
  logic [9:0]   word_count;
  logic [9:0]   last_word;
  logic         take;
  logic         final_word;

  // Capture reset tracking
  // The sample domain must be seen in reset before its release counts,
  // because the synchronized view still shows the old release for a few
  // cycles after the bit is written.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      reset_phase <= RESET_CLEAR;
    end else begin
      case (reset_phase)
        RESET_CLEAR: begin
          if (capture_reset) begin
            reset_phase <= RESET_ASSERT;
          end
        end
        RESET_ASSERT: begin
          if (!sample_ready) begin
            reset_phase <= RESET_RELEASE;
          end
        end
        RESET_RELEASE: begin
          if (!capture_reset && sample_ready) begin
            reset_phase <= RESET_SETTLE;
          end
        end
        default: begin
          if (capture_reset) begin
            reset_phase <= RESET_ASSERT;
          end else if (settle_count) begin
            reset_phase <= RESET_CLEAR;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      settle_count <= 1'b0;
    end else if (reset_phase == RESET_SETTLE && !capture_reset) begin
      settle_count <= ~settle_count;
    end else if (settle_count) begin
      settle_count <= 1'b0;
    end
  end

  assign settled = reset_phase == RESET_SETTLE && settle_count && !capture_reset;
  assign blocked = capture_reset || reset_phase != RESET_CLEAR;

  // Burst progress
  assign last_word = 10'({burst_length - 10'd1, 1'b1});
  assign take = capture_enable && !blocked && word_toggle != toggle_seen;
  assign final_word = word_count == last_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else if (start || take || settled) begin
      toggle_seen <= word_toggle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (start) begin
      word_count <= '0;
    end else if (take) begin
      word_count <= word_count + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
    end else if (start) begin
      capture_enable <= 1'b1;
    end else if (capture_reset || (take && final_word)) begin
      capture_enable <= 1'b0;
    end
  end

  // SRAM port A, written the cycle after the word is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en0 <= 1'b0;
      wr_en1 <= 1'b0;
    end else begin
      wr_en0 <= take && !word_count[0];
      wr_en1 <= take && word_count[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr <= '0;
      wr_data <= '0;
    end else if (take) begin
      wr_addr <= word_count[9:1];
      wr_data <= held_word;
    end
  end

  // Outcome pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      aborted <= 1'b0;
    end else begin
      done <= take && final_word;
      aborted <= capture_enable && capture_reset;
    end
  end

endmodule
