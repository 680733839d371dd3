// Map update: folds the lane magnitudes of every pass into the map SRAMs.
// Lanes j (even) and j + 1 share one map word, which takes the next read slot
// and a write slot three cycles later. Read and write slots alternate, so a
// stream of one magnitude a cycle keeps the single-port SRAM exactly busy
// without a stall. The first Doppler bin skips the read, and a clear writes
// zeros to the enabled slots one word a cycle.
module mahlab_map_update
  import mahlab_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              clear_start,
  input  logic [9:0]        sat_enable,
  output logic              clear_done,

  input  logic              mag_valid,
  input  logic [4:0]        mag_lane,
  input  logic [15:0]       mag_data,
  input  logic [15:0]       mag_tag,

  output logic              busy,
  output logic              upd_men,
  output logic              upd_wen,
  output logic [3:0]        upd_slot,
  output logic [8:0]        upd_addr,
  output logic [31:0]       upd_wdata,
  input  logic [9:0][31:0]  map_dout
);

  localparam int PAIRS = LANES / 2;
  localparam logic [8:0] LAST_WORD = 9'(MAP_WORDS - 1);
  localparam logic [3:0] LAST_SLOT = 4'(SATS - 1);

  logic        take_even;
  logic        take_odd;
  logic [8:0]  pair_word;
  logic [15:0] even_q;

  logic        pair_valid_q;
  logic [31:0] pair_data_q;
  logic [8:0]  pair_addr_q;
  logic [3:0]  pair_slot_q;
  logic        pair_first_q;

  logic        flight_valid_q;
  logic [31:0] flight_data_q;
  logic [8:0]  flight_addr_q;
  logic [3:0]  flight_slot_q;
  logic        flight_first_q;

  logic        merge_valid_q;
  logic [31:0] merge_data_q;
  logic [8:0]  merge_addr_q;
  logic [3:0]  merge_slot_q;
  logic        merge_first_q;

  logic        read_slot_q;
  logic        next_is_read;
  logic        next_is_write;

  logic [9:0]  stored_select;
  logic [31:0] stored;
  logic [15:0] max_low;
  logic [15:0] max_high;
  logic [31:0] merged;

  logic        clear_active_q;
  logic [3:0]  clear_slot_q;
  logic [8:0]  clear_addr_q;
  logic        clear_write;
  logic        clear_slot_end;
  logic        clear_last;
  logic        clear_done_q;

  logic        request;
  logic        request_men;
  logic        request_wen;
  logic [3:0]  request_slot;
  logic [8:0]  request_addr;

  logic        men_q;
  logic        wen_q;
  logic [3:0]  slot_q;
  logic [8:0]  addr_q;
  logic [31:0] wdata_q;

  // Lane pairing
  assign take_even = mag_valid & ~mag_lane[0];
  assign take_odd = mag_valid & mag_lane[0];
  assign pair_word = 9'(mag_tag[5:0] * PAIRS) + 9'(mag_lane[4:1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_q <= '0;
    end else if (take_even) begin
      even_q <= mag_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_data_q <= '0;
      pair_addr_q <= '0;
      pair_slot_q <= '0;
      pair_first_q <= 1'b0;
    end else if (take_odd) begin
      pair_data_q <= {mag_data, even_q};
      pair_addr_q <= pair_word;
      pair_slot_q <= mag_tag[9:6];
      pair_first_q <= mag_tag[10];
    end
  end

  // Slot phase
  // The request register alternates between read slots and write slots. A
  // pair is complete at most every second cycle, so it waits at most one
  // cycle for a read slot, and its write three cycles later always falls on
  // a write slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot_q <= 1'b0;
    end else begin
      read_slot_q <= ~read_slot_q;
    end
  end

  assign next_is_read = ~read_slot_q;
  assign next_is_write = read_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
    end else if (take_odd | next_is_read) begin
      pair_valid_q <= take_odd;
    end
  end

  // Read pipeline
  // Flight holds the pair whose read is on the SRAM pins, and merge the pair
  // whose read data is in the read register this cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid_q <= 1'b0;
      merge_valid_q <= 1'b0;
    end else if (next_is_read) begin
      flight_valid_q <= pair_valid_q;
      merge_valid_q <= flight_valid_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_data_q <= '0;
      flight_addr_q <= '0;
      flight_slot_q <= '0;
      flight_first_q <= 1'b0;
    end else if (next_is_read & pair_valid_q) begin
      flight_data_q <= pair_data_q;
      flight_addr_q <= pair_addr_q;
      flight_slot_q <= pair_slot_q;
      flight_first_q <= pair_first_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_data_q <= '0;
      merge_addr_q <= '0;
      merge_slot_q <= '0;
      merge_first_q <= 1'b0;
    end else if (next_is_read & flight_valid_q) begin
      merge_data_q <= flight_data_q;
      merge_addr_q <= flight_addr_q;
      merge_slot_q <= flight_slot_q;
      merge_first_q <= flight_first_q;
    end
  end

  // Maximum per half
  // The stored word is selected only while a merge is in the stage, so the
  // compares hold still while another operation loads the read registers.
  always_comb begin
    stored = '0;
    for (int slot = 0; slot < SATS; slot++) begin
      stored_select[slot] = merge_valid_q & ~merge_first_q & (merge_slot_q == 4'(slot));
      stored = stored | ({32{stored_select[slot]}} & map_dout[slot]);
    end
  end

  assign max_low = (merge_data_q[15:0] > stored[15:0]) ? merge_data_q[15:0] : stored[15:0];
  assign max_high = (merge_data_q[31:16] > stored[31:16]) ? merge_data_q[31:16] : stored[31:16];
  assign merged = merge_first_q ? merge_data_q : {max_high, max_low};

  // Clear
  assign clear_write = clear_active_q & sat_enable[clear_slot_q];
  assign clear_slot_end = ~sat_enable[clear_slot_q] | (clear_addr_q == LAST_WORD);
  assign clear_last = clear_slot_end & (clear_slot_q == LAST_SLOT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active_q <= 1'b0;
      clear_slot_q <= '0;
      clear_addr_q <= '0;
    end else if (clear_start) begin
      clear_active_q <= 1'b1;
      clear_slot_q <= '0;
      clear_addr_q <= '0;
    end else if (clear_active_q) begin
      if (clear_last) begin
        clear_active_q <= 1'b0;
      end
      if (clear_slot_end) begin
        clear_slot_q <= clear_slot_q + 4'd1;
        clear_addr_q <= '0;
      end else begin
        clear_addr_q <= clear_addr_q + 9'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_done_q <= 1'b0;
    end else begin
      clear_done_q <= clear_active_q & clear_last;
    end
  end

  // Request register
  // A clear never overlaps a correlate operation, so it simply owns the
  // request register while it runs.
  always_comb begin
    if (clear_active_q) begin
      request_men = clear_write;
      request_wen = 1'b1;
      request_slot = clear_slot_q;
      request_addr = clear_addr_q;
    end else if (next_is_write) begin
      request_men = merge_valid_q;
      request_wen = 1'b1;
      request_slot = merge_slot_q;
      request_addr = merge_addr_q;
    end else begin
      request_men = pair_valid_q & ~pair_first_q;
      request_wen = 1'b0;
      request_slot = pair_slot_q;
      request_addr = pair_addr_q;
    end
  end

  assign request = request_men | men_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
    end else if (request) begin
      men_q <= request_men;
      wen_q <= request_wen;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= '0;
      addr_q <= '0;
    end else if (request_men) begin
      slot_q <= request_slot;
      addr_q <= request_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wdata_q <= '0;
    end else if (request_men & request_wen) begin
      wdata_q <= clear_active_q ? '0 : merged;
    end
  end

  assign upd_men = men_q;
  assign upd_wen = wen_q;
  assign upd_slot = slot_q;
  assign upd_addr = addr_q;
  assign upd_wdata = wdata_q;

  assign busy = pair_valid_q | flight_valid_q | merge_valid_q | men_q | clear_active_q;
  assign clear_done = clear_done_q;

endmodule
