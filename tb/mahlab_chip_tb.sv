// Self-checking chip testbench of Mahlab-ACQ
`timescale 1ns/1ps
module mahlab_chip_tb;

  import mahlab_tb_pkg::*;

  // Chip pins
  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       fe_clk = 1'b0;
  logic       fe_i = 1'b0;
  logic       fe_q = 1'b0;
  wire  [1:0] fe_en;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        irq;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire  [7:0] scan_out;

  mahlab_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe_clk(fe_clk),
    .fe_i(fe_i),
    .fe_q(fe_q),
    .fe_en(fe_en),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  localparam real FE_HALF_NS = 61.095 / 2.0;
  localparam real SPI_HALF_NS = 25.0;
  localparam real CS_HIGH_NS = 100.0;

  real period_ns = 8.5106;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Cycle counts use the period as simulated, after rounding to the time precision
  real cycle_ns = 8.5106;

  initial begin
    real first_edge_ns;
    @(posedge clk);
    first_edge_ns = $realtime;
    @(posedge clk);
    cycle_ns = $realtime - first_edge_ns;
  end

  // The sample clock starts at an odd phase to the core clock. A test can
  // stop it low with fe_clk_stopped; it keeps its phase when it runs again.
  bit fe_clk_stopped = 1'b0;

  initial begin
    #(17.3);
    forever begin
      #(FE_HALF_NS);
      if (!fe_clk_stopped || fe_clk) begin
        fe_clk = ~fe_clk;
      end
    end
  end

  // Results
  string test_name = "";
  int    errors = 0;

  function automatic void fail(string message);
    if (errors < 40) begin
      $display("BENCH FAIL %s at %0.1f ns: %s", test_name, $realtime, message);
    end
    errors++;
  endfunction

  function automatic void check(string what, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected) begin
      fail($sformatf("%s: expected 0x%08h, seen 0x%08h", what, expected, seen));
    end
  endfunction

  // $finish ends the run at the end of the time step, so the calling
  // process is parked to keep it from running on into later checks
  bit finished = 1'b0;

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
      end
      $finish;
    end
    forever begin
      #(1.0e6);
    end
  endtask

  task automatic abort_run(string message);
    fail(message);
    finish_run();
  endtask

  // Front end: the next sample goes out on every falling edge of fe_clk with fe_en[1] high
  logic [3:0] samples [16384];
  int         sample_lines = 0;
  int         fe_index = 0;
  int         fe_burst_samples = 0;

  always @(negedge fe_clk) begin
    if (fe_en[1] === 1'b1) begin
      if (sample_lines > 0) begin
        fe_i <= samples[fe_index % sample_lines][0];
        fe_q <= samples[fe_index % sample_lines][1];
      end
      fe_index <= fe_index + 1;
    end else begin
      if (fe_index != 0) begin
        fe_burst_samples <= fe_index;
      end
      fe_index <= 0;
    end
  end

  // SPI host
  real  last_request_ns = 0.0;
  real  last_write_ns = 0.0;
  int   last_request_sample = 0;
  int   reset_assert_edge = -1;
  int   reset_release_edge = -1;

  // One frame of frame_edges rising edges, run by a single process so that
  // the frame code is not copied into every register access. The host samples
  // spi_miso just before each rising edge, one clock after the chip launched it.
  logic [7:0]  frame_command = 8'h00;
  logic [7:0]  frame_address = 8'h00;
  logic [31:0] frame_data = 32'h0;
  logic [31:0] frame_read_data = 32'h0;
  int          frame_edges = 56;
  bit          frame_busy = 1'b0;

  initial begin
    logic [55:0] shift;
    logic [63:0] miso_bits;
    logic [63:0] miso_high;
    logic        miso_after;
    bit          reset_inside;
    forever begin
      wait (frame_busy);
      shift = {frame_command, frame_address, 8'h00, frame_data};
      miso_bits = '0;
      miso_high = '0;
      reset_inside = reset_assert_edge >= 0 || reset_release_edge >= 0;
      if (spi_miso !== 1'b0 && rst_n === 1'b1) begin
        fail("spi_miso is not 0 between frames");
      end

      spi_cs_n = 1'b0;
      spi_mosi = shift[55];
      #(SPI_HALF_NS);
      for (int e = 0; e < frame_edges; e++) begin
        if (e < 64) begin
          miso_bits[e] = spi_miso;
        end
        if (e == reset_release_edge) begin
          rst_n = 1'b1;
        end
        spi_sclk = 1'b1;
        if (e == 55 && frame_command == SPI_WRITE) begin
          last_write_ns = $realtime;
        end
        if (e == 55) begin
          last_request_ns = $realtime;
          last_request_sample = fe_index;
        end
        #(SPI_HALF_NS / 2.0);
        if (e < 64) begin
          miso_high[e] = spi_miso;
        end
        if (e == reset_assert_edge) begin
          rst_n = 1'b0;
        end
        #(SPI_HALF_NS / 2.0);
        spi_sclk = 1'b0;
        spi_mosi = (e < 55) ? shift[54 - e] : 1'b0;
        #(SPI_HALF_NS);
      end
      miso_after = spi_miso;
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;

      for (int b = 0; b < 32; b++) begin
        frame_read_data[31 - b] = miso_bits[24 + b];
      end

      // spi_miso is 0 whenever no read data is shifted out
      if (frame_edges == 56 && !reset_inside) begin
        if (frame_command == SPI_READ) begin
          if (miso_bits[23:0] !== 24'h0 || miso_after !== 1'b0) begin
            fail($sformatf("spi_miso not 0 outside the read data of a frame to 0x%02h", frame_address));
          end
        end else if (miso_bits[55:0] !== 56'h0 || miso_after !== 1'b0) begin
          fail($sformatf("spi_miso not 0 in a frame with command 0x%02h", frame_command));
        end

        // spi_miso changes only on rising edges of spi_sclk
        if (miso_high[54:0] !== miso_bits[55:1] || miso_high[55] !== miso_after) begin
          fail($sformatf("spi_miso changed between rising edges in a frame to 0x%02h", frame_address));
        end
      end
      #(CS_HIGH_NS);
      frame_busy = 1'b0;
    end
  end

  task automatic spi_frame(input logic [7:0] command, input logic [7:0] address,
                           input logic [31:0] data, input int edges,
                           output logic [31:0] read_data);
    frame_command = command;
    frame_address = address;
    frame_data = data;
    frame_edges = edges;
    frame_busy = 1'b1;
    wait (!frame_busy);
    read_data = frame_read_data;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame(SPI_WRITE, address, data, 56, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    spi_frame(SPI_READ, address, 32'h0, 56, data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] seen;
    reg_read(address, seen);
    check($sformatf("%s (0x%02h)", what, address), seen, expected);
  endtask

  // Register values that the bench has set, for checks after a reset
  logic [31:0] shadow [256];
  bit          shadow_kept [256];

  task automatic shadow_reset();
    for (int a = 0; a < 256; a++) begin
      shadow[a] = reset_value(8'(a));
      shadow_kept[a] = 1'b0;
    end
  endtask

  task automatic config_write(input logic [7:0] address, input logic [31:0] data);
    reg_write(address, data);
    shadow[address] = stored_value(address, data);
    shadow_kept[address] = !(address inside {COMMAND, RESET, IRQ_ENABLE, IRQ_STATUS, FE_CONTROL,
                                              CODE_ADDR, CODE_DATA_LO, CODE_DATA_HI,
                                              MAP_ADDR, MAP_DATA});
  endtask

  task automatic expect_flags(input logic [31:0] expected, input string what);
    logic [31:0] flags;
    reg_read(IRQ_STATUS, flags);
    check($sformatf("IRQ_STATUS %s", what), flags, expected);
    if (flags != 32'h0) begin
      reg_write(IRQ_STATUS, flags);
    end
  endtask

  // A refused write keeps the register and raises IRQ_STATUS.refused
  task automatic expect_refused(input logic [7:0] address, input logic [31:0] value,
                                input logic [31:0] kept, input string what);
    reg_write(address, value);
    if (address != COMMAND) begin
      reg_expect(address, kept, $sformatf("%s refused, register kept", what));
    end
    expect_flags(IRQ_REFUSED, $sformatf("after %s", what));
  endtask

  // SRAM use, from the access log that the SRAM models keep
  function automatic void expect_srams_idle(input real since_ns, input string what);
    if (mahlab_sram_log::models != SRAM_COUNT) begin
      fail($sformatf("the SRAM access log holds %0d models, not %0d", mahlab_sram_log::models, SRAM_COUNT));
    end
    for (int i = 0; i < mahlab_sram_log::models; i++) begin
      if (mahlab_sram_log::model_last_ns[i] > since_ns) begin
        fail($sformatf("%s enabled at %0.1f ns %s", mahlab_sram_log::model_name[i],
                       mahlab_sram_log::model_last_ns[i], what));
      end
    end
  endfunction

  // Chip reset
  // Every unit is held in reset, so no SRAM may be enabled at any clock edge
  // after rst_n falls.
  task automatic chip_reset();
    real reset_ns;
    rst_n = 1'b0;
    reset_ns = $realtime;
    #(100.0);
    if (irq !== 1'b0 || fe_en !== 2'b00 || spi_miso !== 1'b0) begin
      fail($sformatf("outputs in reset: irq %b, fe_en %b, spi_miso %b", irq, fe_en, spi_miso));
    end
    expect_srams_idle(reset_ns, "while rst_n was low");
    rst_n = 1'b1;
    shadow_reset();
    #(100.0);
  endtask

  // Interrupt wait; the deadline is checked on core clock edges
  real irq_deadline_ns = 1.0e15;
  real irq_rise_ns = 0.0;
  bit  irq_late = 1'b0;

  always @(posedge clk) begin
    irq_late <= $realtime > irq_deadline_ns;
  end

  always @(posedge irq) begin
    irq_rise_ns = $realtime;
  end

  real fe_power_rise_ns = 0.0;

  always @(posedge fe_en[0]) begin
    fe_power_rise_ns = $realtime;
  end

  // The wait wakes in the time step of the rise, possibly before the
  // process that stamps irq_rise_ns, so that stamp serves only a rise that
  // happened before the wait began.
  task automatic wait_irq(input real deadline_ns, input string what, output real seen_ns);
    bit high_before;
    high_before = irq === 1'b1;
    irq_deadline_ns = deadline_ns;
    wait (irq === 1'b1 || irq_late);
    irq_deadline_ns = 1.0e15;
    if (irq !== 1'b1) begin
      abort_run($sformatf("no irq for %s before %0.0f ns", what, deadline_ns));
    end
    seen_ns = high_before ? irq_rise_ns : $realtime;
  endtask

  // Runs one COMMAND and waits for its interrupt, checking every flag it leaves
  task automatic run_command(input logic [31:0] bits, input logic [31:0] irq_bit,
                             input logic [31:0] flags, input real timeout_ns, input string what,
                             input int running_state, output real start_ns, output real end_ns);
    logic [31:0] status;
    reg_write(IRQ_ENABLE, irq_bit);
    reg_write(COMMAND, bits);
    start_ns = last_request_ns;
    if (running_state >= 0) begin
      reg_read(STATUS, status);
      check($sformatf("STATUS.state during %s", what), 32'(status[2:0]), 32'(running_state));
    end
    wait_irq(start_ns + timeout_ns, what, end_ns);
    expect_flags(flags, $sformatf("after %s", what));
    if (irq !== 1'b0) begin
      fail($sformatf("irq still high after IRQ_STATUS was cleared (%s)", what));
    end
    reg_read(STATUS, status);
    check($sformatf("STATUS.state after %s", what), 32'(status[2:0]), STATE_IDLE);
  endtask

  // Case vectors
  logic [31:0] case_config [8];
  logic [39:0] case_regs [256];
  logic [39:0] case_solve_regs [256];
  logic [75:0] case_codes [512];
  logic [47:0] case_maps [4800];
  logic [47:0] case_map_init [4800];
  logic [31:0] case_result [6];
  string       case_name = "";

  // Lines that hold data: blank lines and comments do not count
  function automatic int data_lines(string path);
    int    fd;
    int    count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    count = 0;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == "/") begin
          break;
        end
        if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") begin
          count++;
          break;
        end
      end
    end
    $fclose(fd);
    return count;
  endfunction

  task automatic load_file(input string name, input int expected_lines, input int limit, output bit ok);
    string path;
    int    lines;
    path = {"tests/cases/", case_name, "/", name};
    ok = 1'b0;
    if (expected_lines > limit) begin
      fail($sformatf("%s: %0d lines, the bench holds %0d", path, expected_lines, limit));
      return;
    end
    lines = data_lines(path);
    if (lines < 0) begin
      fail($sformatf("%s is missing", path));
      return;
    end
    if (lines != expected_lines) begin
      fail($sformatf("%s has %0d lines, config.hex says %0d", path, lines, expected_lines));
      return;
    end
    ok = 1'b1;
  endtask

  task automatic load_case(input string name);
    string path;
    bit    ok;
    case_name = name;
    path = {"tests/cases/", name, "/config.hex"};
    if (data_lines(path) != 8) begin
      abort_run($sformatf("%s is missing or not 8 lines", path));
    end
    $readmemh(path, case_config);

    load_file("regs.hex", int'(case_config[1]), 256, ok);
    if (ok && case_config[1] > 0) $readmemh({"tests/cases/", name, "/regs.hex"}, case_regs);
    if (!ok) abort_run("case regs");

    load_file("codes.hex", int'(case_config[2]), 512, ok);
    if (ok && case_config[2] > 0) $readmemh({"tests/cases/", name, "/codes.hex"}, case_codes);
    if (!ok) abort_run("case codes");

    load_file("samples.hex", int'(case_config[3]), 16384, ok);
    if (ok && case_config[3] > 0) $readmemh({"tests/cases/", name, "/samples.hex"}, samples);
    if (!ok) abort_run("case samples");
    sample_lines = int'(case_config[3]);

    load_file("maps.hex", int'(case_config[4]), 4800, ok);
    if (ok && case_config[4] > 0) $readmemh({"tests/cases/", name, "/maps.hex"}, case_maps);
    if (!ok) abort_run("case maps");

    load_file("map_init.hex", int'(case_config[5]), 4800, ok);
    if (ok && case_config[5] > 0) $readmemh({"tests/cases/", name, "/map_init.hex"}, case_map_init);
    if (!ok) abort_run("case map_init");

    load_file("solve_regs.hex", int'(case_config[7]), 256, ok);
    if (ok && case_config[7] > 0) $readmemh({"tests/cases/", name, "/solve_regs.hex"}, case_solve_regs);
    if (!ok) abort_run("case solve_regs");

    if (case_config[6][3]) begin
      load_file("result.hex", 6, 6, ok);
      if (ok) $readmemh({"tests/cases/", name, "/result.hex"}, case_result);
      if (!ok) abort_run("case result");
    end
    $display("case %s: burst %0d units, %0d registers, %0d code words, %0d samples, %0d map words, flags 0x%0h",
             name, case_config[0], case_config[1], case_config[2], case_config[3], case_config[4],
             case_config[6]);
  endtask

  // Case steps
  real capture_start_ns = 0.0;
  real capture_end_ns = 0.0;
  real correlate_start_ns = 0.0;
  real correlate_end_ns = 0.0;
  real solve_start_ns = 0.0;
  real solve_end_ns = 0.0;
  int  case_passes = 0;

  function automatic int expected_passes();
    return ones(shadow[SAT_ENABLE]) * int'(shadow[BIN_COUNT]) * (960 / mahlab_pkg::LANES);
  endfunction

  function automatic real clear_timeout_ns();
    return 480.0 * real'(ones(shadow[SAT_ENABLE]) + 1) * 1.5 * cycle_ns + 20000.0;
  endfunction

  function automatic real capture_timeout_ns();
    return real'(shadow[BURST_LENGTH]) * 32.0 * 61.095 + 20000.0;
  endfunction

  function automatic real correlate_timeout_ns();
    return real'(expected_passes()) * (real'(shadow[BURST_LENGTH]) + 200.0) * cycle_ns + 50000.0;
  endfunction

  task automatic case_write_registers(input bit solve_set);
    int          count;
    logic [39:0] line;
    count = solve_set ? int'(case_config[7]) : int'(case_config[1]);
    for (int i = 0; i < count; i++) begin
      line = solve_set ? case_solve_regs[i] : case_regs[i];
      config_write(line[39:32], line[31:0]);
    end
  endtask

  task automatic case_load_codes();
    int          next_address;
    logic [75:0] line;
    next_address = -1;
    for (int i = 0; i < int'(case_config[2]); i++) begin
      line = case_codes[i];
      if (line[75:64] > 12'd511) begin
        abort_run($sformatf("codes.hex line %0d: word address 0x%0h", i, line[75:64]));
      end
      if (int'(line[75:64]) != next_address) begin
        reg_write(CODE_ADDR, 32'(line[75:64]));
      end
      reg_write(CODE_DATA_LO, line[31:0]);
      reg_write(CODE_DATA_HI, line[63:32]);
      next_address = (int'(line[75:64]) + 1) % 512;
    end
  endtask

  // MAP_ADDR is written only where the auto-increment does not already point
  int map_next_slot = -1;
  int map_next_word = -1;

  task automatic map_seek(input int slot, input int word);
    if (slot != map_next_slot || word != map_next_word) begin
      reg_write(MAP_ADDR, 32'(slot) << 16 | 32'(word));
    end
    map_next_slot = slot;
    map_next_word = (word + 1) % MAP_WORDS;
  endtask

  task automatic case_init_maps();
    logic [47:0] line;
    map_next_slot = -1;
    for (int i = 0; i < int'(case_config[5]); i++) begin
      line = case_map_init[i];
      map_seek(int'(line[47:44]), int'(line[43:32]));
      reg_write(MAP_DATA, line[31:0]);
    end
  endtask

  // With sampled set, only words 48 s to 48 s + 47 of slot s are read, which
  // together still cover every slot and every phase group
  task automatic case_check_maps(input bit sampled);
    logic [47:0] line;
    logic [31:0] seen;
    int          wrong;
    int          checked;
    wrong = 0;
    checked = 0;
    map_next_slot = -1;
    for (int i = 0; i < int'(case_config[4]); i++) begin
      line = case_maps[i];
      if (sampled && int'(line[43:32]) / 48 != int'(line[47:44])) begin
        continue;
      end
      checked++;
      map_seek(int'(line[47:44]), int'(line[43:32]));
      reg_read(MAP_DATA, seen);
      if (seen !== line[31:0]) begin
        if (wrong < 8) begin
          fail($sformatf("%s map slot %0d word %0d: expected 0x%08h, seen 0x%08h",
                         case_name, line[47:44], line[43:32], line[31:0], seen));
        end
        wrong++;
      end
    end
    if (wrong > 0) begin
      fail($sformatf("%s: %0d of %0d map words differ", case_name, wrong, checked));
    end
    $display("case %s: %0d map words checked, %0d differ", case_name, checked, wrong);
  endtask

  // Configuration of a case: registers, code store, clear and initial map words
  task automatic case_setup(input bit reset_first, input bit load_codes, input bit fold_clear);
    if (reset_first) begin
      chip_reset();
    end
    case_write_registers(1'b0);
    check("BURST_LENGTH set by regs.hex against config.hex", shadow[BURST_LENGTH], case_config[0]);
    if (load_codes) begin
      case_load_codes();
    end
    expect_flags(32'h0, "after the case registers and codes");
    if (case_config[6][0] && !fold_clear) begin
      run_command(CMD_CLEAR, IRQ_CLEAR, IRQ_CLEAR, clear_timeout_ns(), "clear maps",
                  STATE_CLEAR, capture_start_ns, capture_end_ns);
    end
    case_init_maps();
  endtask

  // The counters must agree with the bench's own time from the command to irq
  task automatic check_counter(input logic [7:0] address, input real start_ns, input real end_ns,
                               input string what);
    logic [31:0] counted;
    real         measured;
    reg_read(address, counted);
    measured = (end_ns - start_ns) / cycle_ns;
    if (real'(counted) > measured + 2.0 || real'(counted) < measured - 20.0) begin
      fail($sformatf("%s %0d against %0.1f cycles from the command to irq", what, counted, measured));
    end
  endtask

  // Code store reads of a correlate. Passes run in the order of the interface
  // (slot, bin, phase group), and each one asks for the word that holds its
  // first chip and then for the following words of its sequence as it needs
  // them, wrapping at the sequence's last word. A pass may start on the word
  // that the previous pass read last, so every reading of the log that fits
  // is followed.
  function automatic int pass_slot(int pass);
    int rank;
    rank = pass / (int'(shadow[BIN_COUNT]) * (960 / mahlab_pkg::LANES));
    for (int s = 0; s < 10; s++) begin
      if (shadow[SAT_ENABLE][s]) begin
        if (rank == 0) begin
          return s;
        end
        rank--;
      end
    end
    return -1;
  endfunction

  function automatic int pass_first_word(int pass);
    int          slot;
    int          group;
    int          phase;
    logic [31:0] code_sel;
    slot = pass_slot(pass);
    group = pass % (960 / mahlab_pkg::LANES);
    code_sel = shadow[slot_register(slot, CODE_SEL)];
    phase = (int'(shadow[slot_register(slot, WINDOW_START)]) + group * mahlab_pkg::LANES) % 16368;
    return 32 * int'(code_sel[3:0]) + phase / (code_sel[8] ? 8 : 16) / 64;
  endfunction

  function automatic int next_code_word(int slot, int word);
    int words;
    words = shadow[slot_register(slot, CODE_SEL)][8] ? 32 : 16;
    return word - word % 32 + (word % 32 + 1) % words;
  endfunction

  task automatic code_log_start();
    mahlab_sram_log::code_log.delete();
    mahlab_sram_log::code_log_on = 1'b1;
  endtask

  task automatic check_code_reads(input string what);
    int passes;
    int previous;
    int word;
    int states [$];
    int next_states [$];
    passes = expected_passes();
    mahlab_sram_log::code_log_on = 1'b0;
    states = '{-1};
    previous = -1;
    foreach (mahlab_sram_log::code_log[i]) begin
      word = mahlab_sram_log::code_log[i];
      next_states.delete();
      foreach (states[k]) begin
        if (states[k] >= 0 && word == next_code_word(pass_slot(states[k]), previous)) begin
          next_states.push_back(states[k]);
        end
        if (states[k] + 1 < passes && word == pass_first_word(states[k] + 1)
            && !(states[k] + 1 inside {next_states})) begin
          next_states.push_back(states[k] + 1);
        end
      end
      if (next_states.size() == 0) begin
        fail($sformatf("%s: code store read %0d is word %0d, after word %0d in pass %0d",
                       what, i, word, previous, states[0]));
        return;
      end
      states = next_states;
      previous = word;
    end
    if (!((passes - 1) inside {states})) begin
      fail($sformatf("%s: %0d code store reads, which do not reach the first word of pass %0d",
                     what, mahlab_sram_log::code_log.size(), passes - 1));
    end
    $display("%s: %0d code store reads in sequence order over %0d passes",
             what, mahlab_sram_log::code_log.size(), passes);
  endtask

  // Mode 0 runs capture and correlate as two commands, mode 1 as one, and
  // mode 2 folds the clear into that command as well
  task automatic case_correlate(input int mode);
    logic [31:0] status;
    logic [31:0] bits;
    logic [31:0] flags;
    int          burst_samples;
    burst_samples = 32 * int'(shadow[BURST_LENGTH]);
    case_passes = expected_passes();
    code_log_start();
    if (mode > 0) begin
      bits = CMD_CAPTURE | CMD_CORRELATE;
      flags = IRQ_CAPTURE | IRQ_CORRELATE;
      if (mode == 2) begin
        bits |= CMD_CLEAR;
        flags |= IRQ_CLEAR;
      end
      run_command(bits, IRQ_CORRELATE, flags,
                  clear_timeout_ns() + capture_timeout_ns() + correlate_timeout_ns(),
                  "one command from capture to correlate", (mode == 2) ? STATE_CLEAR : STATE_CAPTURE,
                  correlate_start_ns, correlate_end_ns);
    end else begin
      run_command(CMD_CAPTURE, IRQ_CAPTURE, IRQ_CAPTURE, capture_timeout_ns(), "capture",
                  STATE_CAPTURE, capture_start_ns, capture_end_ns);
      reg_read(STATUS, status);
      check("STATUS.burst_valid after capture", status & STATUS_BURST_VALID, STATUS_BURST_VALID);
      run_command(CMD_CORRELATE, IRQ_CORRELATE, IRQ_CORRELATE, correlate_timeout_ns(), "correlate",
                  STATE_CORRELATE, correlate_start_ns, correlate_end_ns);
      check_counter(CORR_CYCLES, correlate_start_ns, correlate_end_ns, "CORR_CYCLES");
    end
    check_code_reads(case_name);
    $display("case %s: the front end presented %0d samples for a burst of %0d",
             case_name, fe_burst_samples, burst_samples);
    if (fe_burst_samples < burst_samples) begin
      fail($sformatf("front end presented %0d samples for a burst of %0d", fe_burst_samples, burst_samples));
    end
    reg_expect(CORR_PASSES, 32'(case_passes), "CORR_PASSES");
  endtask

  task automatic case_solve();
    logic [31:0] status;
    real         timeout_ns;
    case_write_registers(1'b1);
    expect_flags(32'h0, "after the solve registers");
    timeout_ns = 5.0 * real'(grid_points(shadow[GRID_SIZE])) * 1.2 * cycle_ns + 50000.0;
    run_command(CMD_SOLVE, IRQ_SOLVE, IRQ_SOLVE, timeout_ns, "solve",
                (grid_points(shadow[GRID_SIZE]) >= 1000) ? STATE_SOLVE : -1, solve_start_ns, solve_end_ns);
    check_counter(SOLVE_CYCLES, solve_start_ns, solve_end_ns, "SOLVE_CYCLES");
    reg_expect(RESULT_SUM, case_result[0], "RESULT_SUM");
    reg_expect(RESULT_T, case_result[1], "RESULT_T");
    reg_expect(RESULT_E, case_result[2], "RESULT_E");
    reg_expect(RESULT_N, case_result[3], "RESULT_N");
    reg_expect(RESULT_INFO, case_result[4], "RESULT_INFO");
    reg_expect(SOLVE_HYPS, case_result[5], "SOLVE_HYPS");
    reg_read(STATUS, status);
    check("STATUS.solve_accepted", status & STATUS_ACCEPTED, case_result[4][8] ? STATUS_ACCEPTED : 32'h0);
  endtask

  task automatic run_case(input string name, input int mode);
    load_case(name);
    if (mode == 2 && (case_config[5] != 0 || !case_config[6][0])) begin
      abort_run("a clear folded into the capture command needs a case with a clear and no map_init.hex");
    end
    case_setup(1'b1, 1'b1, mode == 2);
    if (case_config[6][1]) begin
      case_correlate(mode);
    end
    if (case_config[6][2]) begin
      case_check_maps(1'b0);
    end
    if (case_config[6][3]) begin
      case_solve();
    end
  endtask

  // Run workload: capture, correlate and solve as separate commands, with figures
  task automatic test_workload();
    logic [31:0] hypotheses;
    logic [31:0] cycles;
    real         pass_cycles;
    real         solve_cycles;

    load_case("workload");
    if (!case_config[6][1] || !case_config[6][3]) begin
      abort_run("the workload case must capture, correlate and solve");
    end
    case_setup(1'b1, 1'b1, 1'b0);
    if (shadow[BURST_LENGTH] != 32'd512) begin
      fail($sformatf("workload burst is %0d units, not 512", shadow[BURST_LENGTH]));
    end
    case_correlate(0);
    if (case_passes < 40) begin
      fail($sformatf("workload runs %0d passes, fewer than 40", case_passes));
    end
    pass_cycles = (correlate_end_ns - correlate_start_ns) / cycle_ns / real'(case_passes);
    reg_read(CORR_CYCLES, cycles);
    $display("correlate: %0d passes, %0.1f cycles a pass from the command to irq, CORR_CYCLES %0d",
             case_passes, pass_cycles, cycles);

    // The workload case leaves its 4,800 map words out of the check, to keep
    // the run short, so a tenth of them is read here
    if (case_config[6][2]) begin
      case_check_maps(1'b0);
    end else begin
      case_check_maps(1'b1);
    end
    case_solve();
    reg_read(SOLVE_HYPS, hypotheses);
    if (hypotheses < 1000) begin
      fail($sformatf("workload solve evaluates %0d hypotheses, fewer than 1000", hypotheses));
    end
    solve_cycles = (solve_end_ns - solve_start_ns) / cycle_ns;
    reg_read(SOLVE_CYCLES, cycles);
    $display("solve: %0d hypotheses, %0.1f cycles from the command to irq, SOLVE_CYCLES %0d",
             hypotheses, solve_cycles, cycles);

    $display("FIGURE pass_cycles %0d", int'($ceil(pass_cycles)));
    $display("FIGURE solve_cycles %0d", int'($ceil(solve_cycles)));
    $display("FIGURE solve_hypotheses %0d", hypotheses);
    $display("FIGURE idle_start_ns %0d", int'($floor(capture_start_ns)));
    $display("FIGURE idle_end_ns %0d", int'($ceil(capture_end_ns)));
    $display("FIGURE full_start_ns %0d", int'($floor(correlate_start_ns)));
    $display("FIGURE full_end_ns %0d", int'($ceil(correlate_end_ns)));
    $display("FIGURE partial_start_ns %0d", int'($floor(solve_start_ns)));
    $display("FIGURE partial_end_ns %0d", int'($ceil(solve_end_ns)));
  endtask

  // Run spi_regs: reset values, fields, refusals, flags, code and map access
  task automatic write_and_read(input logic [7:0] address, input logic [31:0] value);
    reg_write(address, value);
    reg_expect(address, stored_value(address, value), $sformatf("read back of 0x%08h", value));
  endtask

  // Register checks are kept in tables, because every call site of a task
  // with delays becomes its own copy of code in the compiled bench
  typedef struct packed {
    logic [7:0]  address;
    logic [31:0] value;
    logic [31:0] kept;
  } access_t;

  task automatic write_and_read_all(input access_t list [$]);
    foreach (list[i]) begin
      write_and_read(list[i].address, list[i].value);
    end
  endtask

  task automatic refuse_all(input access_t list [$], input string when);
    foreach (list[i]) begin
      expect_refused(list[i].address, list[i].value, list[i].kept,
                     $sformatf("0x%08h to 0x%02h %s", list[i].value, list[i].address, when));
    end
  endtask

  function automatic logic [31:0] slot_pattern(int slot, int offset, bit second);
    if (second) begin
      case (offset)
        CODE_SEL: return 32'h0000_0000;
        WINDOW_START: return 32'd0;
        DOPPLER: return 32'hFFFF_FFFF;
        PHASE: return 32'd0;
        INC_T: return 32'hFFFF_FFFF;
        INC_E: return 32'd1;
        default: return 32'(-(PHASE_MODULUS - 1));
      endcase
    end
    case (offset)
      CODE_SEL: return (slot == 0) ? 32'hFFFF_FFFF : 32'((slot % 2) << 8 | (15 - slot));
      WINDOW_START: return 32'(16367 - 1111 * slot);
      DOPPLER: return 32'h1357_9BDF + 32'h0123_4567 * 32'(slot);
      PHASE: return 32'(PHASE_MODULUS - 1 - 32'h5_4321 * slot);
      INC_T: return 32'(PHASE_MODULUS - 1 - 3 * slot);
      INC_E: return 32'(-(PHASE_MODULUS - 1 - 5 * slot));
      default: return (slot % 2 == 0) ? 32'h0001_2345 * 32'(slot + 1) : 32'(-(32'h0001_2345 * (slot + 1)));
    endcase
  endfunction

  task automatic test_spi_regs();
    logic [31:0] window;
    logic [31:0] phase;
    logic [31:0] doppler;
    logic [31:0] status;
    logic [7:0]  ignored [$];

    chip_reset();

    // Reset values (MAP_DATA reads the map, so it is left to the map checks)
    for (int a = 0; a < 256; a++) begin
      if (a == int'(MAP_DATA)) continue;
      if (a >= 'h90 && !(a inside {'h90, 'hA7, 'hC0, 'hFE, 'hFF})) continue;
      reg_expect(8'(a), reset_value(8'(a)), "reset value");
    end
    if (irq !== 1'b0 || fe_en !== 2'b00) begin
      fail($sformatf("pins after reset: irq %b, fe_en %b", irq, fe_en));
    end

    // Control registers
    write_and_read(RESET, 32'hFFFF_FFFC);
    write_and_read(RESET, 32'h1);
    reg_expect(STATUS, STATUS_SOFT_HELD, "STATUS with the soft reset held");
    write_and_read(RESET, 32'h0);
    reg_expect(STATUS, 32'h0, "STATUS after the soft reset");
    write_and_read(RESET, 32'h2);
    reg_expect(STATUS, STATUS_CAPTURE_HELD, "STATUS with the capture reset held");
    write_and_read(RESET, 32'h0);
    reg_expect(STATUS, 32'h0, "STATUS after the capture reset");
    write_and_read(IRQ_ENABLE, 32'hFFFF_FFFF);
    if (irq !== 1'b0) fail("irq high with IRQ_STATUS clear");
    write_and_read(IRQ_ENABLE, 32'h55);
    write_and_read(IRQ_ENABLE, 32'h0);
    write_and_read(FE_CONTROL, 32'hFFFF_FFFF);
    if (fe_en[0] !== 1'b1) fail("fe_en[0] low with FE_CONTROL.power set");
    if (fe_power_rise_ns - last_write_ns > 11.0 * cycle_ns) begin
      fail($sformatf("fe_en[0] rose %0.1f ns after the request edge of its write", fe_power_rise_ns - last_write_ns));
    end
    write_and_read(FE_CONTROL, 32'h0);
    if (fe_en[0] !== 1'b0) fail("fe_en[0] high with FE_CONTROL.power clear");

    // Configuration registers
    write_and_read_all('{
      '{BURST_LENGTH, 32'd341, 32'h0},
      '{BURST_LENGTH, 32'd16, 32'h0},
      '{BURST_LENGTH, 32'd512, 32'h0},
      '{SAT_ENABLE, 32'hFFFF_FFFF, 32'h0},
      '{SAT_ENABLE, 32'h155, 32'h0},
      '{SAT_ENABLE, 32'h2AA, 32'h0},
      '{SAT_ENABLE, 32'h0, 32'h0},
      '{SAT_ENABLE, 32'h3FF, 32'h0},
      '{BIN_COUNT, 32'd5, 32'h0},
      '{BIN_COUNT, 32'd1, 32'h0},
      '{BIN_COUNT, 32'd8, 32'h0},
      '{BIN_STEP, 32'hA5A5_A5A5, 32'h0},
      '{BIN_STEP, 32'h5A5A_5A5A, 32'h0},
      '{GRID_SIZE, 32'h001F_1F1F, 32'h0},
      '{GRID_SIZE, 32'h0015_0B03, 32'h0},
      '{GRID_SIZE, 32'h0001_0101, 32'h0},
      '{THRESHOLD, 32'hFFFF_FFFF, 32'h0},
      '{THRESHOLD, 32'h000A_5A5A, 32'h0},
      '{THRESHOLD, 32'h0, 32'h0},
      '{CODE_ADDR, 32'hFFFF_FFFF, 32'h0},
      '{CODE_ADDR, 32'h0AA, 32'h0},
      '{CODE_DATA_LO, 32'hA5A5_A5A5, 32'h0},
      '{CODE_DATA_LO, 32'h5A5A_5A5A, 32'h0},
      '{MAP_ADDR, 32'h0009_01DF, 32'h0},
      '{MAP_ADDR, 32'h0005_00AA, 32'h0},
      '{MAP_ADDR, 32'h0, 32'h0},
      '{BIST_CONTROL, 32'hFFFF_FFFF, 32'h0},
      '{BIST_CONTROL, 32'h0AAA, 32'h0},
      '{BIST_CONTROL, 32'h1555, 32'h0},
      '{BIST_CONTROL, 32'h1FFF, 32'h0}
    });

    // Slot registers: every slot written before any is read, to catch aliasing
    for (int s = 0; s < 10; s++) begin
      for (int k = 0; k < 7; k++) begin
        reg_write(slot_register(s, k), slot_pattern(s, k, 1'b0));
      end
      reg_write(slot_register(s, 7), 32'hFFFF_FFFF);
    end
    for (int s = 0; s < 10; s++) begin
      for (int k = 0; k < 7; k++) begin
        reg_expect(slot_register(s, k), stored_value(slot_register(s, k), slot_pattern(s, k, 1'b0)),
                   $sformatf("slot %0d register %0d", s, k));
      end
    end
    reg_expect(slot_register(4, 7), 32'h0, "unused slot register");
    for (int s = 0; s < 10; s += 9) begin
      for (int k = 0; k < 7; k++) begin
        write_and_read(slot_register(s, k), slot_pattern(s, k, 1'b1));
      end
    end
    expect_flags(32'h0, "after legal writes");

    // Read-only registers and unused addresses ignore writes, with no flag
    ignored = '{ID, STATUS, RESULT_SUM, RESULT_T, RESULT_E, RESULT_N, RESULT_INFO,
                CORR_CYCLES, CORR_PASSES, SOLVE_CYCLES, SOLVE_HYPS, BIST_STATUS, BIST_FAIL,
                8'h07, 8'h0E, 8'h19, 8'h1F, 8'h23, 8'h26, 8'h2B, 8'h3F, 8'h47, 8'h8F, 8'h90, 8'hFF};
    foreach (ignored[i]) begin
      reg_write(ignored[i], 32'hFFFF_FFFF);
      reg_expect(ignored[i], reset_value(ignored[i]), "register after an ignored write");
    end
    expect_flags(32'h0, "after writes to read-only and unused addresses");

    // Out-of-range values
    window = stored_value(slot_register(3, WINDOW_START), slot_pattern(3, WINDOW_START, 1'b0));
    phase = stored_value(slot_register(7, PHASE), slot_pattern(7, PHASE, 1'b0));
    refuse_all('{
      '{BURST_LENGTH, 32'd15, 32'd512},
      '{BURST_LENGTH, 32'd513, 32'd512},
      '{BURST_LENGTH, 32'd0, 32'd512},
      '{BURST_LENGTH, 32'd1023, 32'd512},
      '{BIN_COUNT, 32'd0, 32'd8},
      '{BIN_COUNT, 32'd9, 32'd8},
      '{BIN_COUNT, 32'd15, 32'd8},
      '{GRID_SIZE, 32'h0001_0102, 32'h0001_0101},
      '{GRID_SIZE, 32'h0001_0201, 32'h0001_0101},
      '{GRID_SIZE, 32'h0002_0101, 32'h0001_0101},
      '{GRID_SIZE, 32'h0001_0100, 32'h0001_0101},
      '{GRID_SIZE, 32'h0000_1F1F, 32'h0001_0101},
      '{GRID_SIZE, 32'h0001_1E01, 32'h0001_0101},
      '{slot_register(3, WINDOW_START), 32'd16368, window},
      '{slot_register(3, WINDOW_START), 32'h3FFF, window},
      '{slot_register(7, PHASE), 32'(PHASE_MODULUS), phase},
      '{slot_register(7, PHASE), 32'h3F_FFFF, phase},
      '{slot_register(0, INC_T), 32'(PHASE_MODULUS), slot_pattern(0, INC_T, 1'b1)},
      '{slot_register(0, INC_T), 32'h7FFF_FFFF, slot_pattern(0, INC_T, 1'b1)},
      '{slot_register(5, INC_E), 32'(-PHASE_MODULUS), slot_pattern(5, INC_E, 1'b0)},
      '{slot_register(5, INC_E), 32'h8000_0000, slot_pattern(5, INC_E, 1'b0)},
      '{slot_register(9, INC_N), 32'h0040_0000, slot_pattern(9, INC_N, 1'b1)},
      '{MAP_ADDR, 32'd480, 32'h0},
      '{MAP_ADDR, 32'h000A_0000, 32'h0},
      '{MAP_ADDR, 32'h000F_01FF, 32'h0}
    }, "out of range");

    // Commands that are never legal, and a correlate with no burst
    refuse_all('{
      '{COMMAND, 32'h0, 32'h0},
      '{COMMAND, CMD_BIST | CMD_CAPTURE, 32'h0},
      '{COMMAND, CMD_BIST | CMD_SOLVE, 32'h0},
      '{COMMAND, CMD_CORRELATE, 32'h0}
    }, "as a command");
    reg_expect(STATUS, 32'h0, "STATUS after refused commands");

    // Writes during a running operation
    config_write(BURST_LENGTH, 32'd128);
    reg_write(IRQ_ENABLE, IRQ_CAPTURE);
    reg_write(COMMAND, CMD_CAPTURE);
    capture_start_ns = last_request_ns;
    reg_read(STATUS, status);
    check("STATUS.state during capture", 32'(status[2:0]), STATE_CAPTURE);
    doppler = stored_value(slot_register(2, DOPPLER), slot_pattern(2, DOPPLER, 1'b0));
    refuse_all('{
      '{BURST_LENGTH, 32'd100, 32'd128},
      '{COMMAND, CMD_BIST, 32'h0},
      '{COMMAND, CMD_CORRELATE, 32'h0},
      '{THRESHOLD, 32'h1, 32'h0},
      '{BIST_CONTROL, 32'h1, 32'h1FFF},
      '{slot_register(2, DOPPLER), 32'h1234_5678, doppler},
      '{CODE_DATA_HI, 32'h1234_5678, 32'h0},
      '{MAP_ADDR, 32'h0002_0002, 32'h0}
    }, "during capture");
    reg_expect(CODE_ADDR, 32'h0AA, "CODE_ADDR after a refused code load");
    reg_expect(MAP_DATA, 32'h0, "MAP_DATA read during capture");
    reg_expect(MAP_ADDR, 32'h0, "MAP_ADDR after a refused MAP_DATA read");
    expect_flags(IRQ_REFUSED, "after a MAP_DATA read during capture");
    reg_write(IRQ_ENABLE, IRQ_CAPTURE);
    reg_write(FE_CONTROL, 32'h1);
    if (fe_en[0] !== 1'b1) fail("FE_CONTROL write during capture not taken");
    reg_write(FE_CONTROL, 32'h0);
    expect_flags(32'h0, "after IRQ_ENABLE and FE_CONTROL writes during capture");
    reg_read(STATUS, status);
    check("STATUS.state at the end of the refusal checks", 32'(status[2:0]), STATE_CAPTURE);
    wait_irq(capture_start_ns + capture_timeout_ns(), "capture", capture_end_ns);
    expect_flags(IRQ_CAPTURE, "after capture");
    reg_expect(STATUS, STATUS_BURST_VALID, "STATUS after capture");

    // Writes with the soft reset held
    reg_write(RESET, 32'h1);
    expect_refused(BURST_LENGTH, 32'd64, 32'd128, "BURST_LENGTH with the soft reset held");
    expect_refused(COMMAND, CMD_CLEAR, 32'h0, "COMMAND with the soft reset held");
    reg_write(RESET, 32'h0);
    write_and_read(BURST_LENGTH, 32'd16);
    expect_flags(32'h0, "after the soft reset is released");

    // Flags: write-1-to-clear and the irq pin
    reg_write(IRQ_ENABLE, 32'h0);
    reg_write(COMMAND, CMD_CLEAR);
    #(6000.0 * cycle_ns);
    reg_read(STATUS, status);
    check("STATUS.state after clear maps", 32'(status[2:0]), STATE_IDLE);
    reg_expect(IRQ_STATUS, IRQ_CLEAR, "IRQ_STATUS after clear maps");
    if (irq !== 1'b0) fail("irq high with clear_done not enabled");
    reg_write(BIN_COUNT, 32'd0);
    reg_expect(IRQ_STATUS, IRQ_CLEAR | IRQ_REFUSED, "IRQ_STATUS with two flags");
    reg_write(IRQ_ENABLE, IRQ_REFUSED);
    if (irq !== 1'b1) fail("irq low with refused set and enabled");
    reg_write(IRQ_STATUS, IRQ_CLEAR);
    reg_expect(IRQ_STATUS, IRQ_REFUSED, "IRQ_STATUS after clearing clear_done");
    if (irq !== 1'b1) fail("irq low after clearing another flag");
    reg_write(IRQ_STATUS, 32'h0);
    reg_expect(IRQ_STATUS, IRQ_REFUSED, "IRQ_STATUS after writing 0");
    reg_write(IRQ_STATUS, IRQ_REFUSED);
    if (irq !== 1'b0) fail("irq high after its flag was cleared");
    reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after writing all ones");
    reg_write(IRQ_ENABLE, 32'h7F);
    if (irq !== 1'b0) fail("irq high with no flag");
    reg_write(IRQ_ENABLE, 32'h0);

    // Code store load address
    reg_write(CODE_ADDR, 32'd510);
    reg_write(CODE_DATA_LO, 32'h0F0F_0F0F);
    reg_write(CODE_DATA_HI, 32'hF0F0_F0F0);
    reg_expect(CODE_ADDR, 32'd511, "CODE_ADDR after one load");
    reg_write(CODE_DATA_HI, 32'h1111_2222);
    reg_expect(CODE_ADDR, 32'd0, "CODE_ADDR after 511");
    reg_write(CODE_DATA_HI, 32'h3333_4444);
    reg_expect(CODE_ADDR, 32'd1, "CODE_ADDR after the wrap");
    reg_expect(CODE_DATA_LO, 32'h0F0F_0F0F, "CODE_DATA_LO held");
    reg_expect(CODE_DATA_HI, 32'h3333_4444, "CODE_DATA_HI held");

    // MAP_DATA access with increment and wrap
    reg_write(MAP_ADDR, 32'h0003_01DE);
    reg_write(MAP_DATA, 32'hD000_0478);
    reg_write(MAP_DATA, 32'hD100_0479);
    reg_write(MAP_DATA, 32'hD200_0000);
    reg_expect(MAP_ADDR, 32'h0003_0001, "MAP_ADDR after three writes from word 478");
    reg_write(MAP_ADDR, 32'h0004_01DE);
    reg_write(MAP_DATA, 32'hE000_0478);
    reg_expect(MAP_ADDR, 32'h0004_01DF, "MAP_ADDR after one write");
    reg_write(MAP_ADDR, 32'h0003_01DE);
    reg_expect(MAP_DATA, 32'hD000_0478, "map slot 3 word 478");
    reg_expect(MAP_DATA, 32'hD100_0479, "map slot 3 word 479");
    reg_expect(MAP_DATA, 32'hD200_0000, "map slot 3 word 0");
    reg_expect(MAP_ADDR, 32'h0003_0001, "MAP_ADDR after three reads from word 478");
    reg_write(MAP_ADDR, 32'h0004_01DE);
    reg_expect(MAP_DATA, 32'hE000_0478, "map slot 4 word 478");
    reg_write(MAP_ADDR, 32'h0009_01DF);
    reg_write(MAP_DATA, 32'hF000_0479);
    reg_expect(MAP_ADDR, 32'h0009_0000, "MAP_ADDR after a write to word 479");
    reg_expect(MAP_DATA, 32'h0, "cleared map slot 9 word 0");
    reg_expect(MAP_ADDR, 32'h0009_0001, "MAP_ADDR after a read of word 0");
    reg_write(MAP_ADDR, 32'h0009_01DF);
    reg_expect(MAP_DATA, 32'hF000_0479, "map slot 9 word 479");
    reg_expect(MAP_ADDR, 32'h0009_0000, "MAP_ADDR after a read of word 479");
    expect_flags(32'h0, "after the code and map access");
  endtask

  // Run spi_frames: frame timing, unknown commands, short frames and rst_n inside a frame
  task automatic frame_with_reset(input logic [7:0] command, input logic [7:0] address,
                                  input logic [31:0] data, input int assert_edge, input int release_edge);
    logic [31:0] unused;
    reset_assert_edge = assert_edge;
    reset_release_edge = release_edge;
    spi_frame(command, address, data, 56, unused);
    reset_assert_edge = -1;
    reset_release_edge = -1;
    shadow_reset();
  endtask

  task automatic test_spi_frames();
    logic [31:0] unused;
    logic [7:0]  unknown [$];

    // First frame after reset: a write, then its read
    chip_reset();
    reg_write(THRESHOLD, 32'h0001_2345);
    reg_expect(THRESHOLD, 32'h0001_2345, "THRESHOLD written in the first frame after reset");
    chip_reset();
    reg_expect(ID, CHIP_ID, "ID read in the first frame after reset");

    // Back-to-back writes with spi_cs_n raised at the earliest time
    reg_write(BIN_STEP, 32'h8765_4321);
    reg_write(THRESHOLD, 32'h000F_EDCB);
    for (int s = 0; s < 4; s++) begin
      reg_write(slot_register(s, DOPPLER), 32'hC0DE_0000 + 32'(s));
    end
    reg_write(CODE_DATA_LO, 32'h0BAD_F00D);
    reg_write(GRID_SIZE, 32'h0007_0503);
    reg_write(SAT_ENABLE, 32'h0F0);
    reg_expect(BIN_STEP, 32'h8765_4321, "BIN_STEP after back-to-back writes");
    reg_expect(THRESHOLD, 32'h000F_EDCB, "THRESHOLD after back-to-back writes");
    for (int s = 0; s < 4; s++) begin
      reg_expect(slot_register(s, DOPPLER), 32'hC0DE_0000 + 32'(s), "DOPPLER after back-to-back writes");
    end
    reg_expect(CODE_DATA_LO, 32'h0BAD_F00D, "CODE_DATA_LO after back-to-back writes");
    reg_expect(GRID_SIZE, 32'h0007_0503, "GRID_SIZE after back-to-back writes");
    reg_expect(SAT_ENABLE, 32'h0F0, "SAT_ENABLE after back-to-back writes");
    for (int i = 0; i < 4; i++) begin
      reg_write(THRESHOLD, 32'h0005_5555 ^ 32'(i * 32'h1_1111));
      reg_expect(THRESHOLD, 32'h0005_5555 ^ 32'(i * 32'h1_1111), "THRESHOLD read in the frame after its write");
    end

    // Unknown commands make no request
    reg_write(THRESHOLD, 32'h0001_1111);
    reg_write(MAP_ADDR, 32'h0000_0005);
    unknown = '{8'h00, 8'h01, 8'h04, 8'h06, 8'h12, 8'h42, 8'h82, 8'h83, 8'hFF};
    foreach (unknown[i]) begin
      spi_frame(unknown[i], THRESHOLD, 32'h0002_2222, 56, unused);
      spi_frame(unknown[i], MAP_DATA, 32'h0002_2222, 56, unused);
      spi_frame(unknown[i], COMMAND, CMD_CLEAR, 56, unused);
    end
    reg_expect(THRESHOLD, 32'h0001_1111, "THRESHOLD after unknown commands");
    reg_expect(MAP_ADDR, 32'h0000_0005, "MAP_ADDR after unknown commands");
    reg_expect(STATUS, 32'h0, "STATUS after unknown commands");
    expect_flags(32'h0, "after unknown commands");

    // Frames cut short
    spi_frame(SPI_WRITE, THRESHOLD, 32'h0003_3333, 55, unused);
    spi_frame(SPI_WRITE, THRESHOLD, 32'h0003_3333, 40, unused);
    spi_frame(SPI_WRITE, THRESHOLD, 32'h0003_3333, 24, unused);
    spi_frame(SPI_WRITE, THRESHOLD, 32'h0003_3333, 8, unused);
    spi_frame(SPI_WRITE, THRESHOLD, 32'h0003_3333, 1, unused);
    reg_expect(THRESHOLD, 32'h0001_1111, "THRESHOLD after short write frames");
    spi_frame(SPI_READ, MAP_DATA, 32'h0, 15, unused);
    reg_expect(MAP_ADDR, 32'h0000_0005, "MAP_ADDR after a MAP_DATA read cut before edge 15");
    spi_frame(SPI_READ, MAP_DATA, 32'h0, 16, unused);
    reg_expect(MAP_ADDR, 32'h0000_0006, "MAP_ADDR after a MAP_DATA read cut after edge 15");
    spi_frame(SPI_READ, MAP_DATA, 32'h0, 30, unused);
    reg_expect(MAP_ADDR, 32'h0000_0007, "MAP_ADDR after a MAP_DATA read cut after edge 29");
    write_and_read(THRESHOLD, 32'h0004_4444);

    // Bits after the 56th are ignored
    spi_frame(SPI_WRITE, THRESHOLD, 32'h0005_5555, 60, unused);
    reg_expect(THRESHOLD, 32'h0005_5555, "THRESHOLD after a 60-bit write frame");
    spi_frame(SPI_READ, MAP_DATA, 32'h0, 60, unused);
    reg_expect(MAP_ADDR, 32'h0000_0008, "MAP_ADDR after a 60-bit MAP_DATA read");
    expect_flags(32'h0, "after short and long frames");

    // rst_n pulse inside a write frame: that frame is dropped and the next one runs
    frame_with_reset(SPI_WRITE, THRESHOLD, 32'h0005_A5A5, 20, 30);
    reg_expect(THRESHOLD, 32'h0, "THRESHOLD after a write frame with rst_n inside");
    write_and_read(THRESHOLD, 32'h0001_1111);

    // rst_n released on the last SCLK edge of the frame
    write_and_read(BIN_STEP, 32'h2222_2222);
    frame_with_reset(SPI_WRITE, THRESHOLD, 32'h0003_3333, 40, 55);
    reg_expect(THRESHOLD, 32'h0, "THRESHOLD after a write frame with rst_n released on edge 55");
    reg_expect(BIN_STEP, 32'h0, "BIN_STEP reset by rst_n inside a frame");
    write_and_read(THRESHOLD, 32'h0004_4444);

    // rst_n inside a MAP_DATA read: no increment
    write_and_read(MAP_ADDR, 32'h0000_0007);
    frame_with_reset(SPI_READ, MAP_DATA, 32'h0, 3, 9);
    reg_expect(MAP_ADDR, 32'h0, "MAP_ADDR after a MAP_DATA read with rst_n inside");

    // Frame started with rst_n low and released inside it
    write_and_read(THRESHOLD, 32'h0001_2121);
    rst_n = 1'b0;
    #(50.0);
    frame_with_reset(SPI_WRITE, THRESHOLD, 32'h0003_4343, -1, 10);
    reg_expect(THRESHOLD, 32'h0, "THRESHOLD after a write frame that began in reset");
    write_and_read(THRESHOLD, 32'h0006_6666);

    // A whole frame inside rst_n low
    rst_n = 1'b0;
    #(50.0);
    frame_with_reset(SPI_WRITE, THRESHOLD, 32'h0007_7777, -1, -1);
    rst_n = 1'b1;
    #(CS_HIGH_NS);
    reg_expect(THRESHOLD, 32'h0, "THRESHOLD after a write frame inside rst_n low");
    reg_expect(ID, CHIP_ID, "ID at the end of the frame checks");
    expect_flags(32'h0, "at the end of the frame checks");
    test_status_sweep();
  endtask

  // STATUS read across the ends of operations. A read takes the whole
  // register in one core cycle, so STATUS.burst_valid must change on the
  // edge on which STATUS.state changes. Each trial starts its command at the
  // same phase of both clocks, so that the operations end at the same time
  // in every trial; the read's request edge (edge 15) then moves in
  // half-cycle steps across the end that the first trial shows at irq. Every
  // read must give the value before or the value after the end, and the
  // trials together must give both. A start from idle cannot be read this
  // way, since the read frame follows the COMMAND frame.
  localparam int  SWEEP_TRIALS = 24;
  localparam real SWEEP_LEAD_CYCLES = 10.0;
  localparam real SPI_READ_EDGE_NS = SPI_HALF_NS * (1.0 + 2.0 * 15.0);

  // The last rising edge of clk
  real clk_rise_ns = 0.0;

  always @(posedge clk) begin
    clk_rise_ns = $realtime;
  end

  // Waits for a rising edge of fe_clk that falls 2.0 to 2.2 ns after a
  // rising edge of clk, and then for the next rising edge of clk
  task automatic align_to_clocks();
    real phase_ns;
    forever begin
      @(posedge fe_clk);
      phase_ns = $realtime - clk_rise_ns;
      if (phase_ns >= 2.0 && phase_ns < 2.2) begin
        break;
      end
    end
    @(posedge clk);
    #(1.0);
  endtask

  // Reads STATUS with its request edge at request_ns and sorts the value
  task automatic sweep_read(input real request_ns, input logic [31:0] value_before, input logic [31:0] value_after,
                            input string what, inout int before_count, inout int after_count);
    logic [31:0] status;
    if (request_ns - SPI_READ_EDGE_NS < $realtime) begin
      abort_run($sformatf("no time to place the STATUS read %s", what));
    end
    #(request_ns - SPI_READ_EDGE_NS - $realtime);
    reg_read(STATUS, status);
    if (status == value_before) begin
      before_count++;
    end else if (status == value_after) begin
      after_count++;
    end else begin
      fail($sformatf("STATUS 0x%08h read %s (0x%08h before, 0x%08h after)", status, what,
                     value_before, value_after));
    end
  endtask

  // Aborts the running operation with a soft reset and clears every flag
  task automatic sweep_abort();
    logic [31:0] flags;
    reg_write(RESET, 32'h1);
    reg_write(RESET, 32'h0);
    reg_read(IRQ_STATUS, flags);
    if (flags != 32'h0) begin
      reg_write(IRQ_STATUS, flags);
    end
  endtask

  task automatic test_status_sweep();
    real start_ns;
    real clear_irq_ns;
    real capture_irq_ns;
    real seen_ns;
    real offset_ns;
    int  before_a;
    int  after_a;
    int  before_b;
    int  after_b;
    int  before_c;
    int  after_c;

    chip_reset();
    config_write(FE_CONTROL, 32'h1);
    config_write(BURST_LENGTH, 32'd16);
    config_write(SAT_ENABLE, 32'h001);
    config_write(BIN_COUNT, 32'd1);
    run_command(CMD_CAPTURE, IRQ_CAPTURE, IRQ_CAPTURE, capture_timeout_ns(), "capture before the sweep",
                STATE_CAPTURE, start_ns, seen_ns);
    reg_expect(STATUS, STATUS_BURST_VALID, "STATUS before the sweep");

    // Clear, capture and correlate: where the clear ends and where the capture ends
    reg_write(IRQ_ENABLE, IRQ_CLEAR);
    align_to_clocks();
    reg_write(COMMAND, CMD_CLEAR | CMD_CAPTURE | CMD_CORRELATE);
    start_ns = last_request_ns;
    wait_irq(start_ns + clear_timeout_ns(), "clear in the sweep", seen_ns);
    clear_irq_ns = seen_ns - start_ns;
    reg_write(IRQ_STATUS, IRQ_CLEAR);
    reg_write(IRQ_ENABLE, IRQ_CAPTURE);
    wait_irq(start_ns + capture_timeout_ns(), "capture in the sweep", seen_ns);
    capture_irq_ns = seen_ns - start_ns;
    sweep_abort();
    reg_write(IRQ_ENABLE, 32'h0);

    before_a = 0;
    after_a = 0;
    before_b = 0;
    after_b = 0;
    for (int k = 0; k < SWEEP_TRIALS; k++) begin
      offset_ns = (0.5 * real'(k) - SWEEP_LEAD_CYCLES) * cycle_ns;
      align_to_clocks();
      reg_write(COMMAND, CMD_CLEAR | CMD_CAPTURE | CMD_CORRELATE);
      start_ns = last_request_ns;
      sweep_read(start_ns + clear_irq_ns + offset_ns, 32'h0000_0101, 32'h0000_0002,
                 "across the end of the clear", before_a, after_a);
      sweep_read(start_ns + capture_irq_ns + offset_ns, 32'h0000_0002, 32'h0000_0103,
                 "across the end of the capture", before_b, after_b);
      sweep_abort();
    end

    // Capture alone: where it ends
    reg_write(IRQ_ENABLE, IRQ_CAPTURE);
    align_to_clocks();
    reg_write(COMMAND, CMD_CAPTURE);
    start_ns = last_request_ns;
    wait_irq(start_ns + capture_timeout_ns(), "capture alone in the sweep", seen_ns);
    capture_irq_ns = seen_ns - start_ns;
    expect_flags(IRQ_CAPTURE, "after the capture alone in the sweep");
    reg_write(IRQ_ENABLE, 32'h0);

    before_c = 0;
    after_c = 0;
    for (int k = 0; k < SWEEP_TRIALS; k++) begin
      offset_ns = (0.5 * real'(k) - SWEEP_LEAD_CYCLES) * cycle_ns;
      align_to_clocks();
      reg_write(COMMAND, CMD_CAPTURE);
      start_ns = last_request_ns;
      sweep_read(start_ns + capture_irq_ns + offset_ns, 32'h0000_0002, 32'h0000_0100,
                 "across the end of a capture alone", before_c, after_c);
      #(50.0 * cycle_ns);
      expect_flags(IRQ_CAPTURE, "after a capture alone in the sweep");
    end

    $display("STATUS sweep: end of clear %0d/%0d, end of capture %0d/%0d, end of capture alone %0d/%0d (before/after)",
             before_a, after_a, before_b, after_b, before_c, after_c);
    if (before_a == 0 || after_a == 0 || before_b == 0 || after_b == 0 || before_c == 0 || after_c == 0) begin
      fail("the STATUS reads did not straddle every end");
    end
  endtask

  // Run resets: rst_n, RESET.soft and RESET.capture in mid-traffic
  task automatic check_kept_registers(input string what);
    for (int a = 0; a < 256; a++) begin
      if (shadow_kept[a]) begin
        reg_expect(8'(a), shadow[a], $sformatf("register kept %s", what));
      end
    end
  endtask

  task automatic test_resets();
    logic [31:0] status;
    real         unused_ns;
    int          word;

    // rst_n during a correlate, then the first frame after it
    load_case("burst_mid");
    if (!case_config[6][1] || !case_config[6][2]) begin
      abort_run("burst_mid must capture, correlate and check maps");
    end
    case_setup(1'b1, 1'b1, 1'b0);
    run_command(CMD_CAPTURE, IRQ_CAPTURE, IRQ_CAPTURE, capture_timeout_ns(), "capture",
                STATE_CAPTURE, capture_start_ns, capture_end_ns);
    reg_write(IRQ_ENABLE, IRQ_CORRELATE);
    reg_write(COMMAND, CMD_CORRELATE);
    reg_read(STATUS, status);
    check("STATUS.state during correlate", 32'(status[2:0]), STATE_CORRELATE);
    #(3.3);
    chip_reset();
    reg_write(THRESHOLD, 32'h0000_0777);
    reg_expect(THRESHOLD, 32'h0000_0777, "THRESHOLD written right after rst_n");
    reg_expect(STATUS, 32'h0, "STATUS after rst_n during correlate");
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after rst_n during correlate");
    reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_n");
    reg_expect(CORR_PASSES, 32'h0, "CORR_PASSES after rst_n");
    reg_expect(BURST_LENGTH, 32'd512, "BURST_LENGTH after rst_n");
    reg_expect(SAT_ENABLE, 32'h3FF, "SAT_ENABLE after rst_n");
    reg_expect(slot_register(0, WINDOW_START), 32'h0, "WINDOW_START[0] after rst_n");
    if (irq !== 1'b0 || fe_en !== 2'b00) fail("irq or fe_en high after rst_n");

    // RESET.soft during a correlate: aborted, registers kept, and a command right after release
    case_setup(1'b1, 1'b1, 1'b0);
    run_command(CMD_CAPTURE, IRQ_CAPTURE, IRQ_CAPTURE, capture_timeout_ns(), "capture",
                STATE_CAPTURE, capture_start_ns, capture_end_ns);
    reg_write(IRQ_ENABLE, IRQ_ABORTED);
    reg_write(COMMAND, CMD_CORRELATE);
    correlate_start_ns = last_request_ns;
    #(20.0 * cycle_ns * real'(shadow[BURST_LENGTH] + 24));
    if (irq !== 1'b0) fail("irq before the soft reset");
    reg_write(RESET, 32'h1);
    wait_irq($realtime + 10000.0, "aborted", unused_ns);
    expect_flags(IRQ_ABORTED, "after the soft reset during correlate");
    reg_read(STATUS, status);
    check("STATUS.state and soft reset bit during the soft reset",
          status & 32'h0000_0407, STATUS_SOFT_HELD);
    reg_expect(RESET, 32'h1, "RESET with the soft reset held");
    check_kept_registers("through the soft reset");
    expect_refused(BURST_LENGTH, 32'd16, shadow[BURST_LENGTH], "BURST_LENGTH with the soft reset held");
    expect_refused(COMMAND, CMD_CAPTURE | CMD_CORRELATE, 32'h0, "COMMAND with the soft reset held");
    reg_write(IRQ_ENABLE, IRQ_CORRELATE);
    reg_write(RESET, 32'h0);
    code_log_start();
    reg_write(COMMAND, CMD_CAPTURE | CMD_CORRELATE);
    correlate_start_ns = last_request_ns;
    wait_irq(correlate_start_ns + capture_timeout_ns() + correlate_timeout_ns(), "correlate after the soft reset",
             correlate_end_ns);
    expect_flags(IRQ_CAPTURE | IRQ_CORRELATE, "after capture and correlate following the soft reset");
    check_code_reads("correlate after the soft reset");
    reg_expect(CORR_PASSES, 32'(expected_passes()), "CORR_PASSES after the soft reset");
    case_check_maps(1'b0);

    // RESET.capture at word 301 of a 512-unit burst
    chip_reset();
    reg_write(BURST_LENGTH, 32'd512);
    reg_write(IRQ_ENABLE, IRQ_ABORTED);
    reg_write(COMMAND, CMD_CAPTURE);
    capture_start_ns = last_request_ns;
    // The write request leaves on edge 55, about 46 samples after the frame
    // starts, so it lands in the middle of word 301
    wait (fe_index >= 301 * 16 + 8 - 46);
    reg_write(RESET, 32'h2);
    word = last_request_sample / 16;
    $display("capture reset written during word %0d of the burst", word);
    if (word != 301) fail($sformatf("capture reset landed at word %0d", word));
    wait_irq($realtime + 10000.0, "capture aborted", unused_ns);
    reg_expect(IRQ_STATUS, IRQ_ABORTED, "IRQ_STATUS after the capture reset");
    reg_expect(STATUS, STATUS_CAPTURE_HELD, "STATUS with the capture reset held");
    #(500.0);
    if (fe_en[1] !== 1'b0) fail("fe_en[1] high with the capture reset held");
    reg_write(IRQ_STATUS, IRQ_ABORTED);

    // The new burst is set up while the capture reset is held, so that its
    // capture command is the first frame after the release
    case_setup(1'b0, 1'b0, 1'b0);
    reg_write(IRQ_ENABLE, IRQ_CAPTURE);
    reg_write(RESET, 32'h0);
    reg_write(COMMAND, CMD_CAPTURE);
    capture_start_ns = last_request_ns;
    wait_irq(capture_start_ns + capture_timeout_ns(), "capture after the capture reset", capture_end_ns);
    expect_flags(IRQ_CAPTURE, "after the capture following the capture reset");
    reg_expect(STATUS, STATUS_BURST_VALID, "STATUS after the capture following the capture reset");
    if (fe_burst_samples < 32 * int'(shadow[BURST_LENGTH])) begin
      fail($sformatf("front end presented %0d samples after the capture reset", fe_burst_samples));
    end
    code_log_start();
    run_command(CMD_CORRELATE, IRQ_CORRELATE, IRQ_CORRELATE, correlate_timeout_ns(), "correlate",
                STATE_CORRELATE, correlate_start_ns, correlate_end_ns);
    check_code_reads("correlate after the capture reset");
    reg_expect(CORR_PASSES, 32'(expected_passes()), "CORR_PASSES after the capture reset");
    case_check_maps(1'b0);

    test_solve_reset();
    test_soft_reset_race();
    test_capture_held_soft_reset();
  endtask

  // STATUS.capture_reset_held stays 1 while fe_clk is stopped after a
  // capture reset, through a core soft reset, and falls once fe_clk runs
  task automatic test_capture_held_soft_reset();
    chip_reset();
    fe_clk_stopped = 1'b1;
    #(4.0 * FE_HALF_NS);
    reg_write(RESET, 32'h2);
    reg_write(RESET, 32'h0);
    reg_expect(STATUS, STATUS_CAPTURE_HELD, "STATUS after a capture reset with fe_clk stopped");
    reg_write(RESET, 32'h1);
    reg_expect(STATUS, STATUS_SOFT_HELD | STATUS_CAPTURE_HELD,
               "STATUS in a soft reset after a capture reset with fe_clk stopped");
    reg_write(RESET, 32'h0);
    reg_expect(STATUS, STATUS_CAPTURE_HELD, "STATUS after a soft reset with fe_clk stopped");
    fe_clk_stopped = 1'b0;
    #(20.0 * FE_HALF_NS);
    reg_expect(STATUS, 32'h0, "STATUS once fe_clk runs after the capture and soft resets");
    expect_flags(32'h0, "after the capture and soft resets with fe_clk stopped");
  endtask

  // rst_n during a solve, in a cycle in which every map SRAM is read. Every
  // slot's phase moves by one map word per hypothesis and stays inside the
  // window, so each hypothesis reads a new word of all ten maps.
  task automatic test_solve_reset();
    logic [31:0] status;
    real         edge_ns;
    int          index;
    int          maps_read;

    chip_reset();
    for (int s = 0; s < 10; s++) begin
      config_write(slot_register(s, PHASE), 32'(480 * 256));
      config_write(slot_register(s, INC_T), 32'(2 * 256));
      config_write(slot_register(s, INC_N), 32'(2 * 256));
    end
    config_write(GRID_SIZE, 32'h001F_011F);
    reg_write(COMMAND, CMD_SOLVE);
    reg_read(STATUS, status);
    check("STATUS.state during the solve", 32'(status[2:0]), STATE_SOLVE);

    maps_read = 0;
    for (int c = 0; c < 1000 && maps_read < 10; c++) begin
      @(posedge clk);
      edge_ns = $realtime;
      #(cycle_ns / 4.0);
      maps_read = 0;
      for (int i = 0; i < mahlab_sram_log::models; i++) begin
        index = sram_index(mahlab_sram_log::model_name[i]);
        if (index >= 3 && mahlab_sram_log::model_last_ns[i] == edge_ns) begin
          maps_read++;
        end
      end
    end
    if (maps_read < 10) begin
      abort_run("no cycle of the solve read all ten maps");
    end
    chip_reset();
    reg_expect(STATUS, 32'h0, "STATUS after rst_n during a solve");
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after rst_n during a solve");
    reg_expect(SOLVE_HYPS, 32'h0, "SOLVE_HYPS after rst_n during a solve");
    reg_expect(slot_register(4, PHASE), 32'h0, "PHASE[4] after rst_n during a solve");
  endtask

  // RESET.soft against the end of a clear. A finished clear cannot be aborted
  // and an aborted one never finishes, so every trial must end with exactly
  // one of clear_done and aborted. The request edge of the RESET write moves
  // in half-cycle steps across the end that a clear alone shows at irq, so
  // some trial lands in each cycle around the last cycle of the clear.
  localparam int  RACE_TRIALS = 32;
  localparam real RACE_LEAD_CYCLES = 12.0;

  // From the start of a frame to its request edge (edge 55)
  localparam real SPI_REQUEST_NS = SPI_HALF_NS * (1.0 + 2.0 * 55.0);

  task automatic clear_for_race(output real start_ns);
    @(posedge clk);
    #(1.0);
    reg_write(IRQ_ENABLE, IRQ_CLEAR | IRQ_ABORTED);
    reg_write(COMMAND, CMD_CLEAR);
    start_ns = last_request_ns;
  endtask

  task automatic test_soft_reset_race();
    logic [31:0] flags;
    real         start_ns;
    real         end_ns;
    real         clear_ns;
    real         request_ns;
    int          done_count;
    int          aborted_count;

    chip_reset();
    config_write(SAT_ENABLE, 32'h010);
    clear_for_race(start_ns);
    wait_irq(start_ns + clear_timeout_ns(), "clear of one map", end_ns);
    clear_ns = end_ns - start_ns;
    expect_flags(IRQ_CLEAR, "after the clear of one map");
    $display("clear of one map: %0.1f cycles from the command to irq", clear_ns / cycle_ns);

    done_count = 0;
    aborted_count = 0;
    for (int k = 0; k < RACE_TRIALS; k++) begin
      clear_for_race(start_ns);
      request_ns = start_ns + clear_ns - (RACE_LEAD_CYCLES - 0.5 * real'(k)) * cycle_ns;
      if (request_ns - SPI_REQUEST_NS < $realtime) begin
        abort_run("the clear is too short to place the RESET frame against its end");
      end
      #(request_ns - SPI_REQUEST_NS - $realtime);
      reg_write(RESET, 32'h1);
      request_ns = last_request_ns;
      wait_irq(start_ns + clear_ns + 100.0 * cycle_ns, "clear_done or aborted", end_ns);
      reg_read(IRQ_STATUS, flags);
      if (flags == IRQ_CLEAR) begin
        done_count++;
      end else if (flags == IRQ_ABORTED) begin
        aborted_count++;
      end else begin
        fail($sformatf("IRQ_STATUS 0x%08h after RESET.soft %0.1f cycles from the end of a clear",
                       flags, (request_ns - start_ns - clear_ns) / cycle_ns));
      end
      reg_write(IRQ_STATUS, flags);
      reg_write(RESET, 32'h0);
      if (irq !== 1'b0) fail("irq high after the race flags were cleared");
    end
    $display("soft reset against the end of a clear: %0d trials finished, %0d aborted",
             done_count, aborted_count);
    if (done_count == 0 || aborted_count == 0) begin
      fail("the RESET.soft trials did not straddle the end of the clear");
    end
    reg_expect(STATUS, 32'h0, "STATUS after the soft reset trials");
  endtask

  // Runs solver_retry and solver_slots
  task automatic test_solver_retry();
    logic [31:0] info;
    logic [31:0] hypotheses;
    run_case("solver_retry", 0);
    reg_read(RESULT_INFO, info);
    reg_read(SOLVE_HYPS, hypotheses);
    check("RESULT_INFO retries and accepted", info & 32'h107, 32'h4);
    check("SOLVE_HYPS of five grids", hypotheses, 32'(5 * grid_points(shadow[GRID_SIZE])));
    run_case("solver_slots", 0);
  endtask

  // Map words written before a solve read back through MAP_DATA after it. At
  // most 64 words are read, spread over map_init.hex.
  task automatic case_read_back_init(input string what);
    logic [47:0] line;
    logic [31:0] seen;
    int          stride;
    int          wrong;
    int          checked;
    stride = (int'(case_config[5]) + 63) / 64;
    wrong = 0;
    checked = 0;
    map_next_slot = -1;
    for (int i = 0; i < int'(case_config[5]); i += stride) begin
      line = case_map_init[i];
      checked++;
      map_seek(int'(line[47:44]), int'(line[43:32]));
      reg_read(MAP_DATA, seen);
      if (seen !== line[31:0]) begin
        if (wrong < 8) begin
          fail($sformatf("%s: map slot %0d word %0d read back 0x%08h, written 0x%08h",
                         what, line[47:44], line[43:32], seen, line[31:0]));
        end
        wrong++;
      end
    end
    $display("%s: %0d map words read back, %0d differ", what, checked, wrong);
  endtask

  // Run map_reads: solves with n steps below one sample, sums that tie at the
  // first hypothesis, phases that wrap at the window start, and a correlate
  // right after a solve
  task automatic test_map_reads();
    logic [31:0] position;

    run_case("solver_quarter", 0);
    case_read_back_init("solver_quarter after the solve");

    // Every sum is 0, so the first hypothesis of every grid is the best. It
    // lies on every edge, which keeps the steps and the scale of 16, and the
    // five grids move each position by -16.
    run_case("solver_zero", 0);
    position = -32'sd80;
    reg_expect(RESULT_SUM, 32'h0, "solver_zero RESULT_SUM");
    reg_expect(RESULT_T, position, "solver_zero RESULT_T");
    reg_expect(RESULT_E, position, "solver_zero RESULT_E");
    reg_expect(RESULT_N, position, "solver_zero RESULT_N");
    reg_expect(RESULT_INFO, 32'h0E04, "solver_zero RESULT_INFO, four retries on every edge");

    run_case("solver_flat", 0);
    run_case("solver_crossing", 0);
    run_case("solver_fine", 0);
    case_read_back_init("solver_fine after the solve");

    // The correlate follows the solve with no reset or clear in between
    load_case("map_reread");
    if (case_config[6][0] || !case_config[6][1] || !case_config[6][2]) begin
      abort_run("map_reread must correlate and check maps with no clear");
    end
    case_setup(1'b0, 1'b1, 1'b0);
    if (int'(shadow[BIN_COUNT]) < 2) begin
      fail($sformatf("map_reread runs %0d bins, fewer than 2", shadow[BIN_COUNT]));
    end
    case_correlate(0);
    case_check_maps(1'b0);
  endtask

  // Run bist: all 13 SRAMs pass, then a stuck-at bit planted in one SRAM is found
  task automatic run_bist(input logic [31:0] mask, input logic [31:0] status_expected,
                          input logic [31:0] fail_expected, input string what);
    logic [31:0] status;
    logic [31:0] unused_value;
    real         start_ns;
    real         end_ns;
    reg_write(BIST_CONTROL, mask);
    reg_write(IRQ_ENABLE, IRQ_BIST);
    reg_write(COMMAND, CMD_BIST);
    start_ns = last_request_ns;
    reg_read(STATUS, status);
    check($sformatf("STATUS.state during %s", what), 32'(status[2:0]), STATE_BIST);
    wait_irq(start_ns + 20000.0 * cycle_ns, what, end_ns);
    $display("%s: %0.0f cycles from the command to irq", what, (end_ns - start_ns) / cycle_ns);
    expect_flags(IRQ_BIST, $sformatf("after %s", what));
    reg_expect(BIST_STATUS, status_expected, $sformatf("BIST_STATUS after %s", what));
    if (fail_expected[31]) begin
      reg_expect(BIST_FAIL, fail_expected, $sformatf("BIST_FAIL after %s", what));
    end else begin
      reg_read(BIST_FAIL, unused_value);
      check($sformatf("BIST_FAIL.valid after %s", what), unused_value & 32'h8000_0000, 32'h0);
    end
    reg_read(STATUS, status);
    check($sformatf("STATUS.state after %s", what), 32'(status[2:0]), STATE_IDLE);
  endtask

  task automatic test_bist();
    string       fault_text;
    int          fault_address;
    int          fault_from_ns;
    int          index;
    logic [31:0] status;
    logic [31:0] fail_word;

    fault_address = -1;
    fault_from_ns = 0;
    chip_reset();
    reg_expect(BIST_CONTROL, 32'h1FFF, "BIST_CONTROL after reset");

    // A burst first, so that the capture SRAM test can be seen clearing burst_valid
    config_write(BURST_LENGTH, 32'd16);
    run_command(CMD_CAPTURE, IRQ_CAPTURE, IRQ_CAPTURE, capture_timeout_ns(), "capture",
                STATE_CAPTURE, capture_start_ns, capture_end_ns);
    reg_expect(STATUS, STATUS_BURST_VALID, "STATUS after capture");
    run_bist(32'h1FFF, 32'h1, 32'h0, "BIST of all SRAMs");
    reg_expect(BIST_FAIL, 32'h0, "BIST_FAIL after a clean BIST");
    reg_read(STATUS, status);
    check("STATUS.burst_valid after BIST of the capture SRAMs", status & STATUS_BURST_VALID, 32'h0);
    expect_refused(COMMAND, CMD_CORRELATE, 32'h0, "correlate after BIST of the capture SRAMs");

    // Planted fault, armed in the SRAM model from +sram_fault_from_ns on
    if (!$value$plusargs("sram_fault=%s", fault_text)) begin
      abort_run("the bist run needs +sram_fault=<instance text> and +sram_fault_from_ns");
    end
    void'($value$plusargs("sram_fault_addr=%d", fault_address));
    void'($value$plusargs("sram_fault_from_ns=%d", fault_from_ns));
    index = sram_index(fault_text);
    if (index < 0) begin
      abort_run($sformatf("+sram_fault=%s names no SRAM", fault_text));
    end
    if ($realtime >= real'(fault_from_ns)) begin
      abort_run($sformatf("the fault is armed at %0d ns, before the clean BIST ended", fault_from_ns));
    end
    #(real'(fault_from_ns) - $realtime + 1.0);
    fail_word = 32'h8000_0000 | 32'(index) << 16 | 32'((fault_address < 0) ? 0 : fault_address);
    status = 32'h2 | (32'h1 << (16 + index));
    run_bist(32'h1FFF, status, fail_word, "BIST of all SRAMs with a stuck-at bit");
    run_bist(32'h1FFF & ~(32'h1 << index), 32'h1, 32'h0, "BIST without the faulty SRAM");
    if (index >= 2) begin
      run_command(CMD_CAPTURE, IRQ_CAPTURE, IRQ_CAPTURE, capture_timeout_ns(), "capture",
                  STATE_CAPTURE, capture_start_ns, capture_end_ns);
    end
    run_bist(32'h1 << index, status, fail_word, "BIST of the faulty SRAM alone");
    if (index >= 2) begin
      reg_read(STATUS, status);
      check("STATUS.burst_valid after BIST of no capture SRAM", status & STATUS_BURST_VALID, STATUS_BURST_VALID);
    end
  endtask

  // Watchdog and test selection
  real watchdog_ns = 12.0e6;

  initial begin
    shadow_reset();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    #(watchdog_ns);
    abort_run($sformatf("watchdog at %0.0f ns", watchdog_ns));
  end

  // Power-up reset. In simulation, flops that start from random values are
  // cleared only by an edge on their asynchronous reset, so spi_cs_n is
  // pulsed inside a first rst_n pulse (a frame with no clock, which the chip
  // ignores) and every run then gives its own rst_n pulse after the reset
  // synchronizers have been released once.
  bit powered = 1'b0;

  initial begin
    #(1.0);
    rst_n = 1'b0;
    #(30.0);
    spi_cs_n = 1'b0;
    #(40.0);
    spi_cs_n = 1'b1;
    #(30.0);
    if (irq !== 1'b0 || fe_en !== 2'b00 || spi_miso !== 1'b0) begin
      fail($sformatf("outputs in the power-up reset: irq %b, fe_en %b, spi_miso %b", irq, fe_en, spi_miso));
    end
    rst_n = 1'b1;
    #(400.0);
    powered = 1'b1;
  end

  // Each run has its own process, which keeps every compiled function small
  bit test_known = 1'b0;

  initial begin
    #(1.0);
    test_known = test_name inside {"workload", "spi_regs", "spi_frames", "resets", "gps_bins", "bds",
                                   "burst_min", "solver_edge", "solver_retry", "solver_wrap", "map_reads",
                                   "bist"};
    if (!test_known) begin
      abort_run($sformatf("unknown test '%s'", test_name));
    end
  end

  initial begin
    wait (powered);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "spi_regs") begin
      test_spi_regs();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "spi_frames") begin
      test_spi_frames();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name inside {"bds", "solver_edge", "solver_wrap"}) begin
      run_case(test_name, 0);
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "burst_min") begin
      run_case(test_name, 1);
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "gps_bins") begin
      run_case("gps_bins", 2);
      run_case("wide_bins", 0);
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "solver_retry") begin
      test_solver_retry();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "map_reads") begin
      test_map_reads();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "bist") begin
      test_bist();
      finish_run();
    end
  end

endmodule
