// ===========================================================================
// nufenen_chip_tb.sv  Self-checking testbench of the complete die
// ===========================================================================

`timescale 1ns/1ps

module nufenen_chip_tb;

  import nufenen_model::*;

  // =========================================================================
  // Pins and device
  // =========================================================================

  logic        clk        = 1'b0;
  logic        rst_n      = 1'b0;
  logic        link_clk   = 1'b0;
  logic        link_frame = 1'b0;
  logic [3:0]  link_data  = 4'h0;
  logic        spi_sclk   = 1'b0;
  logic        spi_cs_n   = 1'b1;
  logic        spi_mosi   = 1'b0;
  wire         spi_miso;
  wire         adc_sclk;
  wire         adc_cnv;
  logic [2:0]  adc_sdo    = 3'b000;
  wire  [23:0] pwm;
  wire  [1:0]  gate_en;
  wire         fault_n;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic        scan_in    = 1'b0;
  wire         scan_out;

  nufenen_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .link_clk   (link_clk),
    .link_frame (link_frame),
    .link_data  (link_data),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .adc_sclk   (adc_sclk),
    .adc_cnv    (adc_cnv),
    .adc_sdo    (adc_sdo),
    .pwm        (pwm),
    .gate_en    (gate_en),
    .fault_n    (fault_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // =========================================================================
  // Run control and verdict
  // =========================================================================

  string  test_name   = "workload";
  real    clk_period  = 8.5106;
  real    link_period = 20.0;
  real    spi_half    = 25.0;
  int     failures    = 0;
  bit     verbose     = 1'b0;
  bit     finished    = 1'b0;

  // Host faults that break a crossing condition on purpose, for runs by hand
  bit     break_sclk_reset = 1'b0;
  bit     break_turnaround = 1'b0;
  real    turnaround_half  = 25.0;

  function automatic void fail(string reason);
    failures++;
    if (failures <= 60)
      $display("BENCH FAIL %.3f us %s: %s", $realtime / 1000.0, test_name, reason);
  endfunction

  function automatic void check(bit condition, string reason);
    if (!condition) fail(reason);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (failures == 0) $display("BENCH PASS");
    else               $display("BENCH FAIL %s: %0d failed checks", test_name, failures);
    $finish;
  endtask

  // =========================================================================
  // Clocks
  // =========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    break_sclk_reset = $test$plusargs("break_sclk_reset");
    break_turnaround = $test$plusargs("break_turnaround");
    if (break_turnaround) turnaround_half = 4.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #(link_period / 2.0) link_clk = ~link_clk;
  end

  // Link and SPI frames keep their times in ns, so the clk cycles that
  // they span follow the applied period. A host frame lasts 72 link cycles
  // and lands 6 cycles after its last nibble, the 24th spi_sclk rise takes
  // a write, and a command reaches the core 3 cycles after that.
  function automatic int clk_cycles(real ns);
    return int'(ns / clk_period);
  endfunction

  function automatic int frame_lead();
    return clk_cycles(72.0 * link_period) + 6;
  endfunction

  function automatic int spi_write_edge();
    return clk_cycles(24.0 * 2.0 * spi_half);
  endfunction

  function automatic int command_lead();
    return spi_write_edge() + 3;
  endfunction

  function automatic int spi_spacing();
    return clk_cycles(16.0 * 2.0 * spi_half);
  endfunction

  // Watchdog in PWM periods of the applied clock, set by each test
  int watchdog_periods = 150;

  initial forever begin
    #1000.0;
    if ($realtime > real'(watchdog_periods) * real'(PERIOD) * clk_period) begin
      fail("watchdog expired");
      finish_run();
    end
  end

  // =========================================================================
  // Bench state shared by monitors, model and tests
  // =========================================================================

  localparam int RING = 64;

  longint cyc = 0;                         // clk samples since start
  bit     synced = 1'b0;                   // period count valid
  int     period = -1;                     // index of the current period
  longint period_start  [RING];            // sample of the adc_cnv rise
  int     period_wait   [RING];            // ADC_WAIT in effect
  int     period_current[RING][COILS];     // corrected ADC current sent
  bit     period_gate   [RING][2];         // gate enable during the burst
  bit     period_gate_ok[RING][2];         // no gate change near the burst
  int     obs_before    [RING][COILS];     // duty seen before each valley
  int     obs_after     [RING][COILS];     // duty seen after each valley
  bit     obs_before_ok [RING][COILS];
  bit     obs_after_ok  [RING][COILS];

  // Register values the bench has written
  gains_t gains;
  calib_t cal;
  int     adc_wait_reg = 480;

  // Loop state of both banks and the set they hold
  int     bank_ref  [2][COILS];
  int     bank_ff   [2][COILS];
  int     bank_integ[2][COILS];
  int     bank_duty [2][COILS];
  int     bank_frame = -1;
  int     parity_base = 0;

  // Staged sets not yet seen in a burst, oldest first
  solution_t set_solution [RING];
  int        set_frame    [RING];
  longint    set_lo       [RING];
  longint    set_hi       [RING];
  int        set_head = 0;
  int        set_tail = 0;

  // Burst verdicts
  int     checked_upto = -1;
  int     burst_reuse_min [RING];
  int     burst_reuse_max [RING];
  int     burst_ovw_min   [RING];
  int     burst_ovw_max   [RING];
  int     burst_used      [RING];
  int     check_from = 0;                  // first burst that is checked
  int     peak_from_burst = -1;            // first burst of the peak-load span
  bit     checker_on = 1'b0;

  // Pin offset between the adc_cnv rise and the carrier valley at the pins
  bit     offset_known = 1'b0;
  int     pin_offset = 0;
  int     pwm_period_seen = 0;

  // Figures
  int     max_solve_cycles = 0;
  int     max_duty_latency = 0;
  int     min_duty_latency = 1 << 30;

  function automatic int ring(longint n);
    return int'(n % RING);
  endfunction

  function automatic int bank_of(int burst);
    return (burst + parity_base) & 1;
  endfunction

  // =========================================================================
  // Default configuration
  // =========================================================================

  task automatic default_config();
    gains.kp      = 2048;
    gains.ki      = 64;
    gains.int_lim = 16383;
    gains.vbus    = 65535;
    for (int k = 0; k < COILS; k++) begin
      cal.gain[k]   = 16384 + ((k % 5) - 2) * 96;
      cal.offset[k] = ((k * 37) % 41) - 20;
      cal.limit[k]  = 32767;
      cal.weight[k] = 14000 + (k % 7) * 650;
    end
  endtask

  // =========================================================================
  // SPI master, mode 0
  // =========================================================================

  int          spi_ticket  = 0;
  int          spi_serving = 0;
  logic [15:0] spi_words [0:255];

  // Tickets keep the pacer and a test from starving each other
  task automatic spi_acquire();
    int mine;
    mine = spi_ticket;
    spi_ticket++;
    while (spi_serving != mine) @(posedge clk);
  endtask

  task automatic spi_release();
    spi_serving++;
  endtask

  task automatic spi_bit(input bit value, output bit sampled, input real half);
    spi_mosi = value;
    #(half);
    sampled  = spi_miso;
    spi_sclk = 1'b1;
    #(half);
    spi_sclk = 1'b0;
  endtask

  // Write frame: command byte, then count words from spi_words; a frame cut
  // after cut_bits data bits when cut_bits is not negative
  task automatic spi_write_frame_now(int address, int count, int cut_bits);
    bit sampled;
    int sent;
    spi_cs_n = 1'b0;
    #(spi_half);
    for (int b = 7; b >= 0; b--) begin
      spi_bit((b == 7) ? 1'b1 : address[b], sampled, spi_half);
      if (sampled !== 1'b0) fail("spi_miso not low during a write command");
    end
    sent = 0;
    for (int w = 0; w < count; w++)
      for (int b = 15; b >= 0; b--) begin
        if (cut_bits >= 0 && sent == cut_bits) break;
        spi_bit(spi_words[w][b], sampled, spi_half);
        if (sampled !== 1'b0) fail("spi_miso not low during write data");
        sent++;
      end
    spi_cs_n = 1'b1;
    #(2.0 * spi_half);
  endtask

  task automatic spi_read_frame_now(int address, int count, output int values [4]);
    bit sampled;
    spi_cs_n = 1'b0;
    #(spi_half);
    for (int b = 7; b >= 0; b--) begin
      spi_bit((b == 7) ? 1'b0 : address[b], sampled, spi_half);
      if (sampled !== 1'b0) fail($sformatf("spi_miso not low in the command of a read of 0x%02h", address));
    end
    for (int b = 0; b < 8; b++) begin
      spi_bit(1'b0, sampled, turnaround_half);
      if (b > 0 && sampled !== 1'b0) fail("spi_miso not low in the turnaround");
    end
    for (int w = 0; w < count; w++) begin
      values[w] = 0;
      for (int b = 15; b >= 0; b--) begin
        spi_bit(1'b0, sampled, spi_half);
        if (sampled !== 1'b0 && sampled !== 1'b1) fail($sformatf("spi_miso unknown in a read of 0x%02h", address));
        values[w][b] = (sampled === 1'b1);
      end
    end
    // the bit launched by the last edge is still on the pin here
    spi_cs_n = 1'b1;
    #(2.0 * spi_half);
  endtask

  // One process drives the pins; the tasks below post frames to it, which
  // keeps the simulator's compiled code small.
  bit spi_pending = 1'b0;
  bit spi_is_read;
  int spi_address;
  int spi_count;
  int spi_cut;
  int spi_values [4];

  initial forever begin
    wait (spi_pending);
    if (spi_is_read) spi_read_frame_now(spi_address, spi_count, spi_values);
    else             spi_write_frame_now(spi_address, spi_count, spi_cut);
    spi_pending = 1'b0;
  end

  task automatic spi_write_frame(int address, int count, int cut_bits = -1);
    spi_is_read = 1'b0;
    spi_address = address;
    spi_count   = count;
    spi_cut     = cut_bits;
    spi_pending = 1'b1;
    wait (!spi_pending);
  endtask

  task automatic spi_read_frame(int address, int count, output int values [4]);
    spi_is_read = 1'b1;
    spi_address = address;
    spi_count   = count;
    spi_pending = 1'b1;
    wait (!spi_pending);
    values = spi_values;
  endtask

  task automatic reg_write(int address, int value);
    spi_acquire();
    spi_words[0] = value[15:0];
    spi_write_frame(address, 1);
    spi_release();
  endtask

  task automatic reg_read(int address, output int value);
    int values [4];
    spi_acquire();
    spi_read_frame(address, 1, values);
    spi_release();
    value = values[0];
  endtask

  // =========================================================================
  // Crossing conditions
  // =========================================================================

  // The SPI port ignores a frame in which spi_sclk rose before rst_n rose.
  // In test mode the SPI side runs on clk, so neither rule applies there.
  localparam real SCLK_AFTER_RESET = 10.0;
  localparam real CS_HIGH_MIN      = 50.0;

  // Limits are compared less half a picosecond, because a difference of two
  // $realtime values can round just below a whole number of ps
  localparam real TIME_SLACK = 0.0005;

  realtime reset_rise_time  = 0.0;
  realtime cs_rise_time     = 0.0;
  bit      cs_risen         = 1'b0;
  bit      cs_fell_in_reset = 1'b0;
  bit      sclk_first_edge  = 1'b0;

  always @(posedge rst_n) reset_rise_time = $realtime;

  always @(posedge spi_cs_n) begin
    cs_rise_time = $realtime;
    cs_risen     = 1'b1;
  end

  // High time between frames
  always @(negedge spi_cs_n) begin
    if (cs_risen && !test_mode)
      assert ($realtime - cs_rise_time >= CS_HIGH_MIN - TIME_SLACK)
        else fail($sformatf("spi_cs_n high %.3f ns between frames, at least %.1f ns", $realtime - cs_rise_time,
                            CS_HIGH_MIN));
    cs_fell_in_reset = !rst_n;
    sclk_first_edge  = 1'b1;
  end

  // First edge of a frame started while rst_n is low
  always @(posedge spi_sclk)
    if (spi_cs_n === 1'b0 && sclk_first_edge) begin
      sclk_first_edge = 1'b0;
      if (cs_fell_in_reset && !test_mode)
        assert (rst_n === 1'b1 && $realtime - reset_rise_time >= SCLK_AFTER_RESET - TIME_SLACK)
          else if (rst_n !== 1'b1)
            fail("first spi_sclk rise of a frame started in reset comes before rst_n rose");
          else
            fail($sformatf("first spi_sclk rise of a frame started in reset %.3f ns after rst_n rose, at least %.1f ns",
                           $realtime - reset_rise_time, SCLK_AFTER_RESET));
    end

  // A read is taken at the 12th rising edge of its frame and every 16th
  // after it. The register file loads the read data at most four clk edges
  // later, and the shift register takes it at the 16th edge and every 16th
  // after it, so at least 16 more clk edges and no reset must lie between.
  localparam int READ_SETTLE_EDGES = 4 + 16;

  int     frame_edges    = 0;
  bit     frame_is_read  = 1'b0;
  longint read_taken_cyc = 0;
  bit     read_reset     = 1'b0;

  always @(negedge spi_cs_n) frame_edges = 0;

  always @(negedge rst_n) read_reset = 1'b1;

  always @(posedge spi_sclk)
    if (spi_cs_n === 1'b0 && !test_mode) begin
      frame_edges++;
      if (frame_edges == 1) frame_is_read = (spi_mosi === 1'b0);
      if (frame_is_read && frame_edges >= 16 && frame_edges % 16 == 0)
        assert (rst_n && !read_reset && cyc - read_taken_cyc >= READ_SETTLE_EDGES)
          else fail($sformatf("read data loaded %0d clk edges after the read was taken, reset %b",
                              cyc - read_taken_cyc, read_reset));
      if (frame_is_read && frame_edges >= 12 && frame_edges % 16 == 12) begin
        read_taken_cyc = cyc;
        read_reset     = !rst_n;
      end
    end

  // In test mode the SPI registers run on clk, so spi_miso moves only with
  // its rising edge
  realtime clk_rise_time = 0.0;

  always @(posedge clk) clk_rise_time = $realtime;

  always @(spi_miso)
    if (test_mode && rst_n && $realtime > clk_rise_time)
      fail($sformatf("spi_miso moved %.2f ns after a clk rise in test mode", $realtime - clk_rise_time));

  // =========================================================================
  // Posted SRAM access
  // =========================================================================

  function automatic int mem_address(int select, int word);
    return (select << 12) | (word & 511);
  endfunction

  task automatic mem_wait_idle(string what, output int status);
    int polls;
    polls = 0;
    do begin
      reg_read(REG_MEM_STATUS, status);
      polls++;
    end while ((status & 1) && polls < 200);
    if (status & 1) fail($sformatf("MEM_STATUS stays busy after %s", what));
  endtask

  task automatic mem_read(int select, int word, output int fields [4], output int status);
    reg_write(REG_MEM_ADDR, mem_address(select, word));
    reg_write(REG_MEM_CMD, 32'h3D);
    mem_wait_idle("a read", status);
    if (!(status & 2)) fail($sformatf("MEM_STATUS shows no read data for SRAM %0d word %0d", select, word));
    for (int f = 0; f < 4; f++) reg_read(REG_MEM_DATA0 + f, fields[f]);
  endtask

  task automatic mem_write(int select, int word, int fields [4], int mask, bit flip);
    int status;
    reg_write(REG_MEM_ADDR, mem_address(select, word));
    for (int f = 0; f < 4; f++) if (mask[f]) reg_write(REG_MEM_DATA0 + f, fields[f] & 16'h7FFF);
    reg_write(REG_MEM_CMD, 2 | (mask << 2) | (int'(flip) << 6));
    mem_wait_idle("a write", status);
  endtask

  // Streamed write of spi_words[0:count-1] from the given word on
  task automatic mem_stream(int select, int word, int count);
    spi_acquire();
    spi_words[255] = 16'(mem_address(select, word));
    begin
      logic [15:0] first;
      first = spi_words[255];
      // address first, then the stream frame with all fields
      for (int n = count; n > 0; n--) spi_words[n] = spi_words[n - 1];
      spi_words[0] = first;
      spi_write_frame(REG_MEM_ADDR, 1);
      for (int n = 0; n < count; n++) spi_words[n] = spi_words[n + 1];
      spi_write_frame(REG_MEM_STREAM, count);
    end
    spi_release();
  endtask

  task automatic load_calibration();
    for (int k = 0; k < COILS; k++) begin
      spi_words[4*k]     = 16'(cal.gain[k]   & 16'h7FFF);
      spi_words[4*k + 1] = 16'(cal.offset[k] & 16'h7FFF);
      spi_words[4*k + 2] = 16'(cal.limit[k]  & 16'h7FFF);
      spi_words[4*k + 3] = 16'(cal.weight[k] & 16'h7FFF);
    end
    mem_stream(MEM_CALIB, 0, 4 * COILS);
  endtask

  // Table entries first to first + count - 1 of all three banks
  task automatic load_tables(int first, int count);
    for (int bank = 0; bank < 3; bank++) begin
      for (int n = 0; n < count; n++) begin
        spi_words[2*n]     = 16'(table_kf(bank, first + n) & 16'h7FFF);
        spi_words[2*n + 1] = 16'(table_ke(bank, first + n) & 16'h7FFF);
      end
      mem_stream(MEM_TABLE0 + bank, first, 2 * count);
    end
  endtask

  task automatic load_gains();
    reg_write(REG_KP,         gains.kp);
    reg_write(REG_KI,         gains.ki);
    reg_write(REG_INT_LIM,    gains.int_lim);
    reg_write(REG_VBUS_SCALE, gains.vbus);
  endtask

  // =========================================================================
  // Link driver
  // =========================================================================

  bit     link_busy = 1'b0;
  longint link_end_cyc = 0;                // sample of the last CRC nibble

  // Sends words over cycles link cycles; nibbles past word 17 are zero
  task automatic link_send_now(logic [15:0] words [FRAME_WORDS], int cycles);
    @(negedge link_clk);
    for (int c = 0; c < cycles; c++) begin
      link_frame = 1'b1;
      if (c / 4 < FRAME_WORDS) link_data = words[c / 4][4 * (3 - c % 4) +: 4];
      else                     link_data = 4'h0;
      @(posedge link_clk);
      link_end_cyc = cyc;
      @(negedge link_clk);
    end
    link_frame = 1'b0;
    link_data  = 4'h0;
    repeat (4) @(negedge link_clk);
  endtask

  bit          link_pending = 1'b0;
  logic [15:0] link_words [FRAME_WORDS];
  int          link_cycles;

  initial forever begin
    wait (link_pending);
    link_send_now(link_words, link_cycles);
    link_pending = 1'b0;
  end

  task automatic link_send(logic [15:0] words [FRAME_WORDS], int cycles = 72);
    while (link_busy) @(posedge clk);
    link_busy    = 1'b1;
    link_words   = words;
    link_cycles  = cycles;
    link_pending = 1'b1;
    wait (!link_pending);
    link_busy    = 1'b0;
  endtask

  // =========================================================================
  // ADC model, three lanes
  // =========================================================================

  logic [127:0] adc_lane_word [3];
  int           adc_edges = 0;

  always @(posedge adc_cnv) adc_edges = 0;

  // Each bit is preceded by its complement, and both changes fall at
  // varied times inside the 17 ns after the rising edge. A sample taken
  // one clk cycle off the edge that follows then reads a wrong bit.
  int      adc_jitter = 0;
  realtime adc_rise_time = 0.0;

  always @(posedge adc_sclk) begin
    int         bit_index;
    logic [2:0] next_bits;
    real        invalid, settle;
    adc_rise_time = $realtime;
    bit_index = adc_edges;
    adc_edges++;
    for (int r = 0; r < 3; r++)
      next_bits[r] = (bit_index < 128) ? adc_lane_word[r][127 - bit_index] : 1'b0;
    adc_jitter = (adc_jitter + 7) % 16;
    invalid = 0.5 + 0.25 * adc_jitter;
    settle  = 6.0 + 0.7 * adc_jitter;
    #(invalid);
    adc_sdo = ~next_bits;
    #(settle - invalid);
    adc_sdo = next_bits;
  end

  // The model itself keeps to the data window
  always @(adc_sdo)
    if (rst_n && $realtime - adc_rise_time > 17.0)
      fail($sformatf("adc_sdo changed %.2f ns after the adc_sclk rise", $realtime - adc_rise_time));

  // Extra current that tests add on top of the tracking value
  int adc_extra [COILS];
  bit adc_force [COILS];
  int adc_forced_value [COILS];

  // Currents for the coming burst: centred between the sets the burst may
  // use, so that the loop output stays inside the duty range.
  function automatic void plan_adc(int n);
    int p;
    p = bank_of(n);
    for (int k = 0; k < COILS; k++) begin
      real lo, hi, x;
      int  wanted, raw;
      bit must;
      must = 1'b0;
      for (int s = set_head; s != set_tail; s = (s + 1) % RING)
        if (set_timing(s, n) == 1) must = 1'b1;
      lo = 2.0 * bank_ref[p][k] + bank_ff[p][k];
      hi = lo;
      if (must) begin lo = 1.0e9; hi = -1.0e9; end
      for (int s = set_head; s != set_tail; s = (s + 1) % RING) begin
        bit newest_must;
        newest_must = (set_timing(s, n) == 1);
        for (int t = (s + 1) % RING; t != set_tail; t = (t + 1) % RING)
          if (set_timing(t, n) == 1) newest_must = 1'b0;
        if (set_timing(s, n) == 0 || (set_timing(s, n) == 1 && !newest_must)) continue;
        x = 2.0 * target_current(set_solution[s], k) + set_solution[s].ff[k];
        if (x < lo) lo = x;
        if (x > hi) hi = x;
      end
      wanted = int'(((lo + hi) / 2.0 + bank_integ[p][k]) / 2.0) + adc_extra[k];
      if (adc_force[k]) wanted = adc_forced_value[k];
      wanted = sat(wanted, -30000, 30000);
      raw = adc_raw_for(wanted, cal.gain[k], sext15(cal.offset[k]));
      period_current[ring(n)][k] = adc_correct(raw, cal.gain[k], sext15(cal.offset[k]));
      adc_lane_word[k / 8][127 - 16 * (k % 8) -: 16] = raw[15:0];
    end
  endfunction

  // =========================================================================
  // Pin monitor: periods, ADC sequencer, PWM pulses and minimum levels
  // =========================================================================

  logic [23:0] pwm_level;
  int          pwm_run   [24];
  longint      pwm_rise  [24];
  longint      pwm_fall  [24];
  longint      pulse_rise [24];
  longint      pulse_fall [24];
  logic [1:0]  gate_level;
  int          gate_run  [2];
  longint      gate_change [2];
  logic        fault_level;
  int          fault_run;
  longint      fault_rise_cyc = 0;
  longint      fault_fall_cyc = 0;
  logic        cnv_level;
  int          cnv_run;
  logic        sclk_level;
  int          sclk_run;
  int          sclk_rises;
  longint      cnv_change = 0;
  int          cnv_rises = 0;
  longint      reset_cyc = 0;
  bit          adc_check_on = 1'b1;
  longint      last_center [24];
  int          gate_offenders [2];
  int          cs_high_run = 0;
  longint      test_change = -100;

  // Fault pin and gate enables are watched while nothing should move them
  bit          watch_on = 1'b0;
  logic [1:0]  gate_expect = 2'b00;

  function automatic void level_rule(string pin, logic now, logic previous, int run);
    if (cyc - reset_cyc < 4 || cyc - test_change < 3) return;
    if (now !== previous && run < 2)
      fail($sformatf("%s held a level for %0d cycle", pin, run));
  endfunction

  // Core soft reset placed by the bench. The sample pulse_edge + 1 + n
  // shows the result of clk edge n of the pulse, edge 0 being the one that
  // sets the pulse register.
  localparam int KIND_PWM   = 0;
  localparam int KIND_GATE  = 1;
  localparam int KIND_FAULT = 2;

  longint      pulse_edge = -1;
  bit          pulse_gates_on = 1'b0;      // both gates on and steady at edge 0
  bit          pulse_late [26];            // pwm and gate_en pins that changed at edge 0
  logic        pulse_fault;
  bit          offset_reached [3][2][4];   // pin kind, new level, edges from the pin edge to edge 0

  function automatic void note_edge(int kind, int pin, logic level, longint change);
    longint offset;
    offset = pulse_edge + 1 - change;
    if (pin >= 0) pulse_late[pin] = (offset == 0);
    if (offset >= 0 && offset <= 3 && (level === 1'b0 || level === 1'b1))
      offset_reached[kind][int'(level)][offset] = 1'b1;
  endfunction

  function automatic void judge_pulse();
    longint shown;
    shown = cyc - pulse_edge - 1;
    if (shown == 0) begin
      for (int k = 0; k < 24; k++)
        note_edge(KIND_PWM, k, pwm[k], (pwm[k] === 1'b1) ? pwm_rise[k] : pwm_fall[k]);
      for (int b = 0; b < 2; b++)
        note_edge(KIND_GATE, 24 + b, gate_en[b], gate_change[b]);
      note_edge(KIND_FAULT, -1, fault_n, (fault_n === 1'b1) ? fault_rise_cyc : fault_fall_cyc);
      pulse_fault = fault_n;
      if (pulse_gates_on && (gate_en !== 2'b11 || gate_change[0] > cyc - 4 || gate_change[1] > cyc - 4))
        fail($sformatf("bench: gate_en %b moved before edge 0 of a core soft reset, the pulse is not where planned",
                       gate_en));
    end
    if (shown >= 1) begin
      for (int k = 0; k < 24; k++)
        if (pwm[k] !== 1'b0 && !(shown == 1 && pulse_late[k]))
          fail($sformatf("pwm[%0d] %b at edge %0d of a core soft reset", k, pwm[k], shown));
      for (int b = 0; b < 2; b++)
        if (gate_en[b] !== 1'b0 && !(shown == 1 && pulse_late[24 + b]))
          fail($sformatf("gate_en[%0d] %b at edge %0d of a core soft reset", b, gate_en[b], shown));
      if (fault_n !== pulse_fault)
        fail($sformatf("fault_n moved to %b at edge %0d of a core soft reset", fault_n, shown));
    end
    if (shown >= 16) pulse_edge = -1;
  endfunction

  function automatic void pulse_seen(int k, longint rise, longint fall);
    int     bank, n;
    longint valley;
    bank = (k < 12) ? 0 : 1;
    if (!synced || period < 1) return;
    if (gate_change[bank] > rise - 3 || !gate_level[bank]) return;
    if (rise <= reset_cyc + 4) return;

    if (!offset_known) begin
      if ((rise + fall - 1) % 2 != 0) begin
        fail($sformatf("first pulse of pwm[%0d] not centred on a cycle", k));
        return;
      end
      for (int m = period; m >= 0 && m > period - 3; m--) begin
        longint d;
        d = (rise + fall - 1) / 2 - period_start[ring(m)];
        if (d > -40 && d < 40) begin
          pin_offset   = int'(d);
          offset_known = 1'b1;
          $display("NOTE pwm valley at the pins is %0d cycles after the adc_cnv rise", pin_offset);
        end
      end
      if (!offset_known) return;
    end

    n = -1;
    for (int m = period; m >= 0 && m > period - 3; m--) begin
      valley = period_start[ring(m)] + pin_offset;
      if (valley >= rise && valley < fall) n = m;
    end
    if (n < 0) begin
      fail($sformatf("pwm[%0d] pulse %0d..%0d does not span a carrier valley", k, rise, fall));
      return;
    end
    valley = period_start[ring(n)] + pin_offset;
    obs_before[ring(n)][k]    = int'(valley - rise + 1);
    obs_after[ring(n)][k]     = int'(fall - valley);
    obs_before_ok[ring(n)][k] = 1'b1;
    obs_after_ok[ring(n)][k]  = 1'b1;
    if ((rise + fall - 1) % 2 == 0) begin
      longint center;
      center = (rise + fall - 1) / 2;
      if (last_center[k] > 0 && center - last_center[k] < 2 * PERIOD)
        pwm_period_seen = int'(center - last_center[k]);
      last_center[k] = center;
    end
  endfunction

  function automatic void period_begin();
    int r;
    period++;
    r = ring(period);
    period_start[r] = cyc;
    period_wait[r]  = adc_wait_reg;
    for (int k = 0; k < COILS; k++) begin
      obs_before_ok[ring(period + 2)][k] = 1'b0;
      obs_after_ok[ring(period + 2)][k]  = 1'b0;
    end
    if (checker_on)
      for (int b = checked_upto + 1; b <= period - 3; b++) check_burst(b);
    checked_upto = (period - 3 > checked_upto) ? period - 3 : checked_upto;
  endfunction

  always @(posedge clk) begin
    cyc <= cyc + 1;

    // Reset: every output low, fault_n low
    if (!rst_n) begin
      if (cyc - reset_cyc > 1 && (pwm !== 24'h0 || gate_en !== 2'b00 || fault_n !== 1'b0 ||
                                  adc_cnv !== 1'b0 || adc_sclk !== 1'b0 || spi_miso !== 1'b0))
        fail("outputs not low while rst_n is low");
    end

    // Minimum level of pwm, gate_en and fault_n
    for (int b = 0; b < 2; b++) begin
      level_rule($sformatf("gate_en[%0d]", b), gate_en[b], gate_level[b], gate_run[b]);
      if (gate_en[b] !== gate_level[b]) begin
        gate_run[b] = 1; gate_change[b] = cyc;
        if (verbose) $display("NOTE %.3f us gate_en[%0d] -> %b, fault_n %b", $realtime / 1000.0, b, gate_en[b], fault_n);
      end
      else gate_run[b]++;
    end
    gate_level = gate_en;
    gate_offenders = '{0, 0};

    // pulses are judged a few cycles late, to see a gate or reset cut them
    for (int k = 0; k < 24; k++)
      if (pulse_fall[k] > 0 && cyc == pulse_fall[k] + 4) begin
        pulse_seen(k, pulse_rise[k], pulse_fall[k]);
        pulse_fall[k] = 0;
      end
    for (int k = 0; k < 24; k++) begin
      level_rule($sformatf("pwm[%0d]", k), pwm[k], pwm_level[k], pwm_run[k]);
      if (pwm[k] !== pwm_level[k]) begin
        if (pwm_level[k] === 1'b1 && pwm[k] === 1'b0) begin
          pulse_rise[k] = pwm_rise[k];
          pulse_fall[k] = cyc;
        end
        if (pwm[k] === 1'b1) pwm_rise[k] = cyc;
        else                 pwm_fall[k] = cyc;
        pwm_run[k] = 1;
      end else pwm_run[k]++;
      if (rst_n && pwm[k] === 1'b1 && gate_en[k / 12] === 1'b0 && cyc - gate_change[k / 12] >= 2 &&
          cyc - reset_cyc > 4)
        gate_offenders[k / 12]++;
      if (rst_n && cyc - reset_cyc > 4 && pwm[k] !== 1'b0 && pwm[k] !== 1'b1)
        fail($sformatf("pwm[%0d] unknown", k));
    end
    for (int b = 0; b < 2; b++)
      if (gate_offenders[b] > 0)
        fail($sformatf("%0d pwm pins of bank %0d high %0d cycles after its gate enable fell",
                       gate_offenders[b], b, cyc - gate_change[b]));
    pwm_level = pwm;
    level_rule("fault_n", fault_n, fault_level, fault_run);
    if (fault_n !== fault_level) fault_run = 1; else fault_run++;
    if (fault_n === 1'b1 && fault_level === 1'b0) fault_rise_cyc = cyc;
    if (fault_n === 1'b0 && fault_level === 1'b1) fault_fall_cyc = cyc;
    fault_level = fault_n;
    if (rst_n && cyc - reset_cyc > 4 && (gate_en[0] === 1'bx || gate_en[1] === 1'bx || fault_n === 1'bx))
      fail("gate_en or fault_n unknown");
    if (scan_out !== 1'b0 && rst_n && cyc - reset_cyc > 4 && !test_mode) fail("scan_out not low outside test mode");

    // Outputs through a core soft reset placed by the bench
    if (pulse_edge >= 0) judge_pulse();

    // SPI output outside frames
    if (spi_cs_n === 1'b1) cs_high_run++; else cs_high_run = 0;
    if (rst_n && !test_mode && cyc - test_change > 2 && cs_high_run > 4 && spi_miso !== 1'b0)
      fail("spi_miso not low while spi_cs_n is high");

    // No fault and steady gates where none is provoked
    if (rst_n && watch_on && (fault_n !== 1'b1 || gate_en !== gate_expect)) begin
      fail($sformatf("fault_n %b and gate_en %b where 1 and %b are expected", fault_n, gate_en, gate_expect));
      watch_on = 1'b0;
    end

    // ADC convert pulse and serial clock
    if (rst_n && adc_cnv === 1'b1 && cnv_level !== 1'b1) begin
      cnv_rises++;
      if (synced && adc_check_on && period >= 0 && cyc - period_start[ring(period)] != PERIOD)
        fail($sformatf("adc_cnv period %0d cycles", cyc - period_start[ring(period)]));
      if (synced && adc_check_on && period >= 0 && sclk_rises != 129)
        fail($sformatf("adc_sclk made %0d rising edges in a period", sclk_rises));
      if (!synced && cyc - reset_cyc > 2) synced = 1'b1;
      sclk_rises = 0;
      if (synced) period_begin();
    end
    if (adc_cnv !== cnv_level) begin
      if (cnv_level === 1'b1 && synced && adc_check_on && cnv_run != 32)
        fail($sformatf("adc_cnv high for %0d cycles", cnv_run));
      cnv_run = 1;
      cnv_change = cyc;
    end else cnv_run++;
    cnv_level = adc_cnv;

    if (adc_sclk !== sclk_level) begin
      if (synced && adc_check_on && sclk_rises > 0 && sclk_rises < 129 && sclk_run != 2)
        fail($sformatf("adc_sclk level held %0d cycles", sclk_run));
      if (adc_sclk === 1'b1) begin
        if (rst_n && cyc - cnv_change < 8)
          fail($sformatf("adc_sclk rose %0d cycles after adc_cnv changed", cyc - cnv_change));
        if (sclk_rises == 0) begin
          if (synced && adc_check_on && period >= 0 && cyc - period_start[ring(period)] != period_wait[ring(period)])
            fail($sformatf("readout starts %0d cycles after adc_cnv, ADC_WAIT is %0d",
                           cyc - period_start[ring(period)], period_wait[ring(period)]));
        end
        sclk_rises++;
      end
      sclk_run = 1;
    end else sclk_run++;
    sclk_level = adc_sclk;

    // Currents are planned just before the readout, when every set that the
    // burst can use has been sent
    if (synced && period >= 0 && cyc == period_start[ring(period)] + period_wait[ring(period)] - 4)
      plan_adc(period);

    // Gate state at the burst of this period
    if (synced && period >= 0) begin
      longint at;
      at = period_start[ring(period)] + period_wait[ring(period)] + BURST_START;
      if (cyc == at)
        for (int b = 0; b < 2; b++) begin
          period_gate[ring(period)][b]    = (gate_en[b] === 1'b1);
          period_gate_ok[ring(period)][b] = (cyc - gate_change[b] > 40);
        end
      if (cyc == at + 80)
        for (int b = 0; b < 2; b++)
          if (cyc - gate_change[b] <= 80) period_gate_ok[ring(period)][b] = 1'b0;
    end
  end

  // Only rst_n excuses a level cut short; soft resets get no excuse
  always @(negedge rst_n) reset_cyc = cyc;

  // Restart period counting after a reset of the core
  task automatic resync(bit restart = 1'b1);
    synced       = 1'b0;
    watch_on     = 1'b0;
    if (restart) cnv_rises = 0;
    period       = -1;
    checked_upto = -1;
    check_from   = 0;
    bank_frame   = -1;
    set_head     = 0;
    set_tail     = 0;
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < COILS; k++) begin
        bank_ref[p][k] = 0; bank_ff[p][k] = 0; bank_integ[p][k] = 0; bank_duty[p][k] = 0;
      end
    for (int n = 0; n < RING; n++)
      for (int k = 0; k < COILS; k++) begin
        obs_before_ok[n][k] = 1'b0;
        obs_after_ok[n][k]  = 1'b0;
      end
    for (int k = 0; k < 24; k++) last_center[k] = 0;
  endtask

  // =========================================================================
  // Burst checker
  // =========================================================================

  // Duty seen at the pins for burst b, or -1
  function automatic int duty_seen(int b, int k, output bit both_ok);
    int r1, r2, left, right;
    bit peak;
    peak = (period_wait[ring(b)] + 512 + LATENCY_MAX < PEAK);
    r1 = ring(b + 1);
    r2 = ring(b + 2);
    both_ok = 1'b0;
    if (peak) begin
      if (!obs_before_ok[r1][k] || !obs_after_ok[r1][k]) return -1;
      left  = obs_before[r1][k];
      right = obs_after[r1][k];
    end else if (period_wait[ring(b + 1)] + 512 + LATENCY_MAX < PEAK) begin
      if (!obs_after_ok[r1][k]) return -1;
      right = obs_after[r1][k];
      left  = right;
    end else begin
      if (!obs_after_ok[r1][k] || !obs_before_ok[r2][k]) return -1;
      right = obs_after[r1][k];
      left  = obs_before[r2][k];
    end
    if (left != right) return -2;
    both_ok = 1'b1;
    return right;
  endfunction

  // Does candidate c (-1: the banks as they are) explain burst b? Returns
  // the references that it infers.
  function automatic bit explains(int b, int c, output int refs [COILS], output string why, output int loose);
    int p, lo, hi, s, d, seen;
    bit ok, gate_on, gate_ok;
    p = bank_of(b);
    why = "";
    loose = -1;
    for (int k = 0; k < COILS; k++) begin
      int ff, best, best_gap, first_s;
      real target;
      bit found;
      gate_on = period_gate[ring(b)][k / 12];
      gate_ok = period_gate_ok[ring(b)][k / 12];
      if (c < 0) begin
        lo = bank_ref[p][k]; hi = lo; ff = bank_ff[p][k]; target = lo;
      end else begin
        current_window(set_solution[c], k, lo, hi);
        ff = set_solution[c].ff[k];
        target = target_current(set_solution[c], k);
      end
      seen = gate_on && gate_ok ? duty_seen(b, k, ok) : -1;
      if (seen == -2) begin
        why = $sformatf("coil %0d pulse halves differ around the transfer", k);
        return 1'b0;
      end
      found = 1'b0; best = lo; best_gap = 1 << 30;
      first_s = 0;
      for (int r = lo; r <= hi; r++) begin
        loop_step(r, period_current[ring(b)][k], bank_integ[p][k], bank_duty[p][k], ff, gate_on, gains, s, d);
        if (seen >= 0 && d == seen) begin
          if (found && s != first_s && loose < 0) loose = k;
          if (!found) first_s = s;
        end
        if (seen < 0 || d == seen) begin
          int gap;
          gap = int'((real'(r) - target) * ((real'(r) > target) ? 1.0 : -1.0));
          if (!found || gap < best_gap) begin best = r; best_gap = gap; end
          found = 1'b1;
        end
      end
      if (!found) begin
        int d_lo, d_hi;
        loop_step(lo, period_current[ring(b)][k], bank_integ[p][k], bank_duty[p][k], ff, gate_on, gains, s, d_lo);
        loop_step(hi, period_current[ring(b)][k], bank_integ[p][k], bank_duty[p][k], ff, gate_on, gains, s, d_hi);
        why = $sformatf("coil %0d duty %0d, model %0d..%0d for reference %0d..%0d", k, seen, d_lo, d_hi, lo, hi);
        return 1'b0;
      end
      refs[k] = best;
    end
    return 1'b1;
  endfunction

  // SPI writes of loop words that land right after a burst, and a copy of
  // the loop state after one burst for SPI reads
  int patch_burst = -1;
  int patch_bank;
  int patch_coil;
  int patch_integ;
  int patch_duty;
  int snapshot_burst = -1;
  int snapshot_integ [2][COILS];
  int snapshot_duty  [2][COILS];

  // Integrator writes by burst, for runs that post one every other period
  int ring_patch_burst [RING];
  int ring_patch_coil  [RING];
  int ring_patch_integ [RING];

  function automatic void apply_burst(int b, int c, int refs [COILS]);
    int p, s, d;
    apply_step(b, c, refs);
    if (b == patch_burst)
      for (int q = 0; q < 2; q++) begin
        bank_integ[q][patch_coil] = patch_integ;
        if (patch_duty >= 0) bank_duty[q][patch_coil] = patch_duty;
      end
    if (ring_patch_burst[ring(b)] == b)
      for (int q = 0; q < 2; q++) bank_integ[q][ring_patch_coil[ring(b)]] = ring_patch_integ[ring(b)];
    if (b == snapshot_burst) begin
      for (int q = 0; q < 2; q++)
        for (int k = 0; k < COILS; k++) begin
          snapshot_integ[q][k] = bank_integ[q][k];
          snapshot_duty[q][k]  = bank_duty[q][k];
        end
    end
  endfunction

  function automatic void apply_step(int b, int c, int refs [COILS]);
    int p, s, d;
    p = bank_of(b);
    if (c >= 0)
      for (int q = 0; q < 2; q++)
        for (int k = 0; k < COILS; k++) begin
          bank_ref[q][k] = refs[k];
          bank_ff[q][k]  = set_solution[c].ff[k];
        end
    for (int k = 0; k < COILS; k++) begin
      loop_step(bank_ref[p][k], period_current[ring(b)][k], bank_integ[p][k], bank_duty[p][k],
                bank_ff[p][k], period_gate[ring(b)][k / 12], gains, s, d);
      bank_integ[1 - p][k] = s;
      bank_duty[1 - p][k]  = d;
    end
  endfunction

  // Timing of a set against the window of burst b: 1 copied before it,
  // 0 not, 2 too close to tell
  function automatic int set_timing(int c, int b);
    longint close;
    close = period_start[ring(b)] + period_wait[ring(b)];
    if (set_hi[c] + 6 < close) return 1;
    if (set_lo[c] - 6 > close) return 0;
    return 2;
  endfunction

  function automatic void check_burst(int b);
    int     refs [COILS];
    int     chosen, must, newest, loose;
    string  why, first_why;
    bit     matched;
    int     r;

    r = ring(b);
    burst_reuse_min[r] = 0; burst_reuse_max[r] = 0; burst_ovw_min[r] = 0; burst_ovw_max[r] = 0; burst_used[r] = -1;
    if (b < check_from) begin
      // not judged: take the model's expectation
      chosen = -1;
      for (int c = set_head; c != set_tail; c = (c + 1) % RING)
        if (set_timing(c, b) == 1) chosen = c;
      if (chosen >= 0) begin
        for (int k = 0; k < COILS; k++) refs[k] = int'(target_current(set_solution[chosen], k));
        bank_frame = set_frame[chosen];
        set_head = (chosen + 1) % RING;
      end
      apply_burst(b, chosen, refs);
      return;
    end

    // Every driven channel shows a pulse around the transfer
    for (int k = 0; k < COILS; k++) begin
      bit ok;
      if (period_gate[r][k / 12] && period_gate_ok[r][k / 12] && gate_level[k / 12] === 1'b1 &&
          gate_change[k / 12] < period_start[r] && duty_seen(b, k, ok) == -1)
        fail($sformatf("burst %0d: no whole pulse on pwm[%0d] after it", b, k));
    end

    // Newest set that must have been copied, and newer ones that may have been
    must = -1;
    for (int c = set_head; c != set_tail; c = (c + 1) % RING)
      if (set_timing(c, b) == 1) must = c;

    matched = 1'b0;
    chosen  = -2;
    first_why = "";
    // newest first: a set that may have been copied, then the one that must
    for (int c = (set_tail + RING - 1) % RING; ; c = (c + RING - 1) % RING) begin
      bit in_list;
      in_list = (set_head != set_tail);
      if (!in_list) break;
      if (set_timing(c, b) != 0) begin
        if (explains(b, c, refs, why, loose)) begin chosen = c; matched = 1'b1; break; end
        if (first_why == "") first_why = $sformatf("frame %0d: %s", set_frame[c], why);
      end
      if (c == must || c == set_head) break;
    end
    if (!matched && must < 0) begin
      if (explains(b, -1, refs, why, loose)) begin chosen = -1; matched = 1'b1; end
      else if (first_why == "") first_why = $sformatf("loop banks: %s", why);
    end
    if (!matched) begin
      fail($sformatf("burst %0d matches no complete set (frames pending %0d): %s", b,
                     (set_tail - set_head + RING) % RING, first_why));
      chosen = must;
      if (chosen >= 0)
        for (int k = 0; k < COILS; k++) refs[k] = int'(target_current(set_solution[chosen], k));
    end

    if (matched && loose >= 0)
      begin
        bit ok;
        fail($sformatf("burst %0d: the duty of coil %0d is %0d, at a limit, so its reference cannot be recovered",
                       b, loose, duty_seen(b, loose, ok)));
      end

    // Bookkeeping: reuse, or sets that were passed over
    if (chosen < 0 && peak_from_burst >= 0 && b >= peak_from_burst)
      fail($sformatf("burst %0d runs without a new set inside the peak-load span", b));
    if (chosen < 0) begin
      burst_reuse_min[r] = 1;
      burst_reuse_max[r] = 1;
    end else begin
      // A set too close to the window close that the banks explain as well
      // may have missed it. Frames that alternate two variants make the banks
      // show the set before last, so the burst may be a reuse.
      if (must < 0 && set_timing(chosen, b) == 2) begin
        int    bank_refs [COILS];
        int    bank_loose;
        string bank_why;
        if (explains(b, -1, bank_refs, bank_why, bank_loose)) burst_reuse_max[r] = 1;
      end
      burst_used[r] = set_frame[chosen];
      for (int c = set_head; c != chosen; c = (c + 1) % RING) begin
        int next;
        next = (c + 1) % RING;
        // passed over: overwritten unless it was copied in an open window
        case (overwrite_verdict(c, next, b))
          1: begin burst_ovw_min[r]++; burst_ovw_max[r]++; end
          2: burst_ovw_max[r]++;
          default: ;
        endcase
      end
      bank_frame = set_frame[chosen];
      set_head = (chosen + 1) % RING;
    end
    if (verbose) begin
      int seen_count;
      bit ok;
      seen_count = 0;
      for (int k = 0; k < COILS; k++) if (duty_seen(b, k, ok) >= 0) seen_count++;
      $display("NOTE burst %0d uses frame %0d%s, %0d duties seen, coil 3 ref %0d duty %0d", b, burst_used[r],
               (burst_reuse_max[r] > burst_reuse_min[r]) ? " or reuses the banks" : "",
               seen_count, refs[3], obs_after[ring(b + 1)][3]);
    end
    apply_burst(b, chosen, refs);
  endfunction

  // 1: set c was overwritten by set next before a copy, 0: it was copied,
  // 2: too close to tell
  function automatic int overwrite_verdict(int c, int next, int b);
    for (int m = b - 2; m <= b; m++) begin
      longint close, open;
      if (m < 0) continue;
      close = period_start[ring(m)] + period_wait[ring(m)];
      open  = close + 512 + 57;
      if (set_lo[c] > close + 6 && set_hi[c] < open - 10) begin
        if (set_hi[next] + 10 < open) return 1;
        if (set_lo[next] - 10 > open) return 0;
        return 2;
      end
      if ((set_hi[c] >= close - 6 && set_lo[c] <= close + 6) || (set_hi[c] >= open - 10 && set_lo[c] <= open + 10))
        return 2;
    end
    return 0;
  endfunction

  // =========================================================================
  // Frames and scenes
  // =========================================================================

  scene_t scene;
  int     frame_seq = 1;
  int     frames_sent = 0;
  int     variant_count = 3;
  bit     vary = 1'b1;
  longint last_frame_end = 0;

  function automatic scene_t empty_scene();
    scene_t s;
    s.seq = 0;
    for (int m = 0; m < MOVERS; m++) begin
      s.valid[m] = 1'b0; s.pos_hi[m] = 0; s.pos_lo[m] = 0; s.vel[m] = 0; s.thrust[m] = 0;
    end
    return s;
  endfunction

  function automatic void place(int m, int coil, int fraction, int velocity, int thrust);
    scene.valid[m]  = 1'b1;
    scene.pos_hi[m] = coil;
    scene.pos_lo[m] = fraction;
    scene.vel[m]    = velocity & 16'hFFFF;
    scene.thrust[m] = thrust & 16'hFFFF;
  endfunction

  // Signed scaling of a force word. The product is kept in a signed
  // variable because a mask in the same expression would make the division
  // unsigned.
  function automatic int scale_force(int word, int numerator, int denominator);
    int scaled;
    scaled = sext16(word) * numerator / denominator;
    return scaled & 16'hFFFF;
  endfunction

  // Scale the commanded forces for variant v of a frame, or the velocities
  // instead, which keeps the forces at full scale
  bit vary_speed = 1'b0;

  function automatic scene_t variant(scene_t s, int v);
    scene_t t;
    t = s;
    for (int m = 0; m < MOVERS; m++)
      if (vary_speed) t.vel[m]    = scale_force(s.vel[m], 16 - v, 16);
      else            t.thrust[m] = scale_force(s.thrust[m], 16 - v, 16);
    return t;
  endfunction

  // Peak load: four movers, each at full force and inside the segment,
  // each sharing coils with exactly one other
  function automatic bit is_peak(scene_t s);
    for (int m = 0; m < MOVERS; m++) begin
      int force_word, neighbours;
      force_word = s.thrust[m] & 16'hFFFF;
      if (!s.valid[m] || s.pos_hi[m] > 21) return 1'b0;
      if (force_word != 16'h7FFF && force_word != 16'h8001 && force_word != 16'h8000) return 1'b0;
      neighbours = 0;
      for (int n = 0; n < MOVERS; n++)
        if (n != m && s.pos_hi[n] <= s.pos_hi[m] + 2 && s.pos_hi[m] <= s.pos_hi[n] + 2) neighbours++;
      if (neighbours != 1) return 1'b0;
    end
    return 1'b1;
  endfunction

  bit peak_only = 1'b0;

  // Sends a good frame of scene s and records the set it should stage
  task automatic send_scene(scene_t s, output solution_t sol, input int solve_bound = 920);
    logic [15:0] words [FRAME_WORDS];
    if (peak_only) check(is_peak(s), "frame below the peak load");
    s.seq = frame_seq & 12'hFFF;
    frame_seq++;
    frame_words(s, words);
    sol = solve_frame(s, cal);
    link_send(words);
    frames_sent++;
    last_frame_end = link_end_cyc;
    if (sol.staged) begin
      set_solution[set_tail] = sol;
      set_frame[set_tail]    = s.seq;
      set_lo[set_tail]       = link_end_cyc;
      set_hi[set_tail]       = link_end_cyc + solve_bound;
      set_tail = (set_tail + 1) % RING;
      if (set_tail == set_head) fail("bench set queue overflow");
    end
  endtask

  // Narrow the completion of the newest set from FRAME_PHASE and SOLVE_CYCLES
  task automatic refine_newest(int phase, int cycles);
    int     c;
    longint start, base;
    if (set_head == set_tail) return;
    c = (set_tail + RING - 1) % RING;
    // period in which the CRC word left the FIFO
    base = -1;
    for (int n = period; n >= 0 && n > period - 3; n--) begin
      start = period_start[ring(n)];
      if (start + phase >= set_lo[c] - 4 && start + phase <= set_lo[c] + 30) base = start;
    end
    if (base < 0) begin
      fail($sformatf("FRAME_PHASE %0d does not match the frame sent at cycle %0d", phase, set_lo[c]));
      return;
    end
    set_lo[c] = base + phase + cycles - 4;
    set_hi[c] = base + phase + cycles + 4;
  endtask

  // Background host: one frame a period, CRC word near pacer_phase
  bit pacer_on = 1'b0;
  int pacer_phase = 1100;
  bit pacer_readback = 1'b0;
  int pacer_variant = 0;

  task automatic wait_phase(int phase);
    longint target;
    if (!synced) while (!synced) @(posedge clk);
    target = period_start[ring(period)] + phase;
    if (cyc >= target) target += PERIOD;
    while (cyc < target) @(posedge clk);
  endtask

  initial begin : pacer
    solution_t sol;
    int value;
    forever begin
      @(posedge clk);
      if (!pacer_on || !synced) continue;
      wait_phase((pacer_phase - frame_lead() + PERIOD) % PERIOD);
      if (!pacer_on) continue;
      send_scene(vary ? variant(scene, pacer_variant % variant_count) : scene, sol);
      pacer_variant++;
      if (pacer_readback) begin
        repeat (930) @(posedge clk);
        read_solve_figures();
      end
    end
  end

  // The three reads hold the port together, so that a test's accesses in
  // between cannot push them past the next frame of the pacer. Interleaved,
  // they ended 65 cycles before it at 117.5 MHz and 16 cycles after it at
  // 125 MHz, since SPI frames keep their time in ns.
  task automatic read_solve_figures();
    int phase, cycles, latency, values [4];
    spi_acquire();
    spi_read_frame(REG_FRAME_PHASE, 1, values);
    phase = values[0];
    spi_read_frame(REG_SOLVE_CYCLES, 1, values);
    cycles = values[0];
    spi_read_frame(REG_DUTY_LATENCY, 1, values);
    latency = values[0];
    spi_release();
    if (verbose) $display("NOTE frame at phase %0d solved in %0d cycles, duty latency %0d", phase, cycles, latency);
    refine_newest(phase & 12'hFFF, cycles);
    if (cycles > max_solve_cycles) max_solve_cycles = cycles;
    if (latency > max_duty_latency) max_duty_latency = latency;
    if (latency < min_duty_latency) min_duty_latency = latency;
    if (cycles > 900 || cycles == 0) fail($sformatf("SOLVE_CYCLES %0d outside 1..900", cycles));
    if (latency > LATENCY_MAX || latency == 0) fail($sformatf("DUTY_LATENCY %0d outside 1..64", latency));
  endtask

  // Name the fault behind every fall of fault_n
  initial forever begin
    int value;
    @(negedge fault_n);
    if (!verbose || !rst_n) continue;
    reg_read(REG_FAULT, value);
    $display("NOTE %.3f us fault_n fell, FAULT 0x%03h", $realtime / 1000.0, value);
  end

  // =========================================================================
  // Common sequences
  // =========================================================================

  task automatic apply_reset(real length_ns = 200.0);
    rst_n = 1'b0;
    resync();
    if (break_sclk_reset) spi_cs_n = 1'b0;
    #(length_ns);
    @(negedge clk);
    rst_n = 1'b1;
    reset_cyc = cyc;
    if (break_sclk_reset) begin
      #2.0;
      spi_sclk = 1'b1;
      #(spi_half);
      spi_sclk = 1'b0;
      #(spi_half);
      spi_cs_n = 1'b1;
      #(2.0 * spi_half);
    end
  endtask

  task automatic wait_periods(int count);
    int target;
    while (!synced) @(posedge clk);
    target = period + count;
    while (period < target) @(posedge clk);
  endtask

  task automatic wait_init_done();
    int status, polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (!(status & 1) && polls < 100);
    if (!(status & 1)) fail("INIT_DONE not set after reset");
  endtask

  // PERIODS is the number of the running period, the first after a reset
  // or a core soft reset being 0
  task automatic check_periods(string what);
    int value, expected;
    wait_phase(1000);
    expected = (cnv_rises - 1) & 16'hFFFF;
    reg_read(REG_PERIODS, value);
    check(value == expected, $sformatf("PERIODS %0d %s, %0d periods have started", value, what, cnv_rises));
  endtask

  // Drive enable of both banks, CFG_VALID and a clean fault register
  task automatic enable_drive(bit north = 1'b1, bit west = 1'b1);
    int value;
    reg_read(REG_FAULT, value);
    check((value & 16'h7F) == 0, $sformatf("FAULT 0x%03h holds a parity fault after the bring-up", value));
    reg_write(REG_FAULT, 16'h07FF);
    reg_read(REG_FAULT, value);
    if (value != 0) fail($sformatf("FAULT 0x%03h after clearing", value));
    reg_write(REG_CTRL, int'(north) | (int'(west) << 1) | 4);
    repeat (40) @(posedge clk);
    if (gate_en !== {west, north}) fail($sformatf("gate_en %b after the drive enable", gate_en));
    gate_expect = {west, north};
    watch_on    = 1'b1;
  endtask

  // Reset, init, calibration, tables around first_entry, gains
  task automatic bring_up(int first_entry = 96, int entries = 4);
    int value;
    apply_reset(200.0);
    wait_init_done();
    load_calibration();
    load_tables(first_entry, entries);
    load_gains();
    // the readers have now read good calibration in a whole period
    wait_periods(2);
    reg_read(REG_FAULT, value);
    check(value == 0, $sformatf("FAULT 0x%03h after power-up and the bring-up writes", value));
  endtask

  // Compare a counter delta with the model
  task automatic read_counters(output int values [4]);
    reg_read(REG_FRAMES,     values[0]);
    reg_read(REG_CRC_ERRORS, values[1]);
    reg_read(REG_OVERWRITES, values[2]);
    reg_read(REG_REUSES,     values[3]);
  endtask

  // Reads at a quiet phase and returns the last burst that has run
  task automatic counters_now(output int values [4], output int last_burst);
    wait_phase((adc_wait_reg + 700) % PERIOD);
    last_burst = (cyc - period_start[ring(period)] > adc_wait_reg + 600) ? period : period - 1;
    read_counters(values);
  endtask

  task automatic wait_checked(int burst);
    while (checked_upto < burst) @(posedge clk);
  endtask

  task automatic compare_counters(int start [4], int burst_before, int stop [4], int burst_after,
                                  int frames, int crc_errors, int frame_overwrites);
    int reuse_min, reuse_max, ovw_min, ovw_max;
    wait_checked(burst_after);
    reuse_min = 0; reuse_max = 0; ovw_min = frame_overwrites; ovw_max = frame_overwrites;
    for (int b = burst_before + 1; b <= burst_after; b++) begin
      reuse_min += burst_reuse_min[ring(b)];
      reuse_max += burst_reuse_max[ring(b)];
      ovw_min += burst_ovw_min[ring(b)];
      ovw_max += burst_ovw_max[ring(b)];
    end
    check(((stop[0] - start[0]) & 16'hFFFF) == frames,
          $sformatf("FRAMES rose by %0d, %0d good frames sent", (stop[0] - start[0]) & 16'hFFFF, frames));
    check(stop[1] - start[1] == crc_errors,
          $sformatf("CRC_ERRORS rose by %0d, model %0d", stop[1] - start[1], crc_errors));
    check(stop[2] - start[2] >= ovw_min && stop[2] - start[2] <= ovw_max,
          $sformatf("OVERWRITES rose by %0d, model %0d..%0d", stop[2] - start[2], ovw_min, ovw_max));
    check(stop[3] - start[3] >= reuse_min && stop[3] - start[3] <= reuse_max,
          $sformatf("REUSES rose by %0d over bursts %0d..%0d, model %0d..%0d",
                    stop[3] - start[3], burst_before + 1, burst_after, reuse_min, reuse_max));
  endtask

  // Read staging half h of u_work and compare with a solution
  task automatic check_staging(int half, solution_t sol, bit compare_loop_refs);
    int fields [4], status;
    for (int j = 0; j < 12; j++) begin
      mem_read(MEM_WORK, 40 + 12 * half + j, fields, status);
      if (status & 16'h3C) fail($sformatf("parity error reading u_work word %0d", 40 + 12 * half + j));
      if (verbose && fault_n !== 1'b1) begin
        int fault;
        reg_read(REG_FAULT, fault);
        $display("NOTE u_work word %0d fields %h %h %h %h status %h FAULT %h", 40 + 12 * half + j,
                 fields[0], fields[1], fields[2], fields[3], status, fault);
      end
      for (int h = 0; h < 2; h++) begin
        int k, reference, ff;
        k = 2 * j + h;
        reference = sext15(fields[2 * h]);
        ff        = sext15(fields[2 * h + 1]);
        if (!current_ok(sol, k, reference))
          fail($sformatf("staged reference of coil %0d is %0d, exact %.2f", k, reference, sol.exact[k]));
        if (ff != sol.ff[k])
          fail($sformatf("staged feed-forward of coil %0d is %0d, model %0d", k, ff, sol.ff[k]));
        if (compare_loop_refs && reference != bank_ref[0][k])
          fail($sformatf("staged reference of coil %0d is %0d, the loop inferred %0d", k, reference, bank_ref[0][k]));
      end
    end
  endtask

  task automatic check_status_flags(solution_t sol, string what);
    int status;
    reg_read(REG_STATUS, status);
    check(status[ST_RANGE] == sol.range, $sformatf("%s: STATUS.RANGE %0d, model %0d", what, status[ST_RANGE], sol.range));
    check(status[ST_CHAIN] == sol.chain, $sformatf("%s: STATUS.CHAIN %0d, model %0d", what, status[ST_CHAIN], sol.chain));
    check(status[ST_SINGULAR] == sol.singular,
          $sformatf("%s: STATUS.SINGULAR %0d, model %0d", what, status[ST_SINGULAR], sol.singular));
    if (sol.staged && sol.isat_must) check(status[ST_ISAT], $sformatf("%s: STATUS.ISAT clear, a current saturates", what));
    if (sol.staged && !sol.isat_may) check(!status[ST_ISAT], $sformatf("%s: STATUS.ISAT set, no current saturates", what));
  endtask

  // Peak scene: four movers at full force in two sharing pairs
  task automatic peak_scene();
    scene = empty_scene();
    place(0, 1,  16'h3021, 1500,   32767);
    place(1, 3,  16'h3076, -1200, -32767);
    place(2, 13, 16'h30A5, 900,    32767);
    place(3, 15, 16'h30F3, -600,   32767);
  endtask

  // Same plates at a sixth of the force, currents of a few thousand
  task automatic moderate_scene();
    peak_scene();
    for (int m = 0; m < MOVERS; m++) scene.thrust[m] = scale_force(scene.thrust[m], 1, 6);
  endtask

  // =========================================================================
  // Test: workload
  // =========================================================================

  // The span from the first burst with a set of the host to the end of the
  // run holds the peak load: every frame is a peak scene, whose variants
  // differ in speed only, and every burst uses a new set with both banks
  // driving.
  task automatic test_workload();
    int opening [4], closing [4], b0, b1, status;
    real peak_from_ns;
    solution_t sol;
    watchdog_periods = 75;
    bring_up(96, 4);
    peak_scene();
    vary_speed = 1'b1;
    peak_only  = 1'b1;
    enable_drive();
    checker_on  = 1'b1;
    check_from  = period + 1;
    pacer_phase = (adc_wait_reg + 620) % PERIOD;
    pacer_readback = 1'b1;
    pacer_on    = 1'b1;
    while (frames_sent == 0) @(posedge clk);
    peak_from_burst = period + 1;
    wait_periods(1);
    peak_from_ns = $realtime;
    wait_periods(2);
    counters_now(opening, b0);
    wait_periods(12);
    counters_now(closing, b1);
    compare_counters(opening, b0, closing, b1, 12, 0, 0);
    sol = solve_frame(scene, cal);
    check_status_flags(sol, "peak scene");

    // SOLVING during a solve and after it
    wait_phase((pacer_phase + 200) % PERIOD);
    reg_read(REG_STATUS, status);
    check(status[ST_SOLVING], $sformatf("STATUS 0x%03h: SOLVING clear during a solve", status));
    wait_phase((pacer_phase + 1000) % PERIOD);
    reg_read(REG_STATUS, status);
    check(!status[ST_SOLVING], $sformatf("STATUS 0x%03h: SOLVING set with the solver idle", status));
    check(status[ST_INIT_DONE] && status[ST_GATE_N] && status[ST_GATE_W] && !status[ST_BIST_BUSY],
          $sformatf("STATUS 0x%03h with both banks driving", status));
    check_periods("in the workload");

    // One variant only, so that both staging halves hold the same set
    vary = 1'b0;
    wait_periods(3);
    wait_checked(period - 1);
    check_staging(0, sol, 1'b1);
    check_staging(1, sol, 1'b1);
    reg_read(REG_FAULT, status);
    check(status == 0, $sformatf("FAULT 0x%03h after the workload", status));
    check(min_duty_latency == max_duty_latency,
          $sformatf("DUTY_LATENCY varies from %0d to %0d at fixed timing", min_duty_latency, max_duty_latency));
    wait_checked(period - 1);
    check(frames_sent >= period - peak_from_burst,
          $sformatf("%0d peak frames for %0d periods of the span", frames_sent, period - peak_from_burst));
    $display("FIGURE peak_from_ns %.1f", peak_from_ns);
    $display("FIGURE peak_to_ns %.1f", $realtime);
    $display("FIGURE solve_cycles %0d", max_solve_cycles);
    $display("FIGURE duty_latency_cycles %0d", max_duty_latency);
    $display("FIGURE pwm_period_cycles %0d", pwm_period_seen);
    $display("FIGURE cycles %0d", cyc);
    check(pwm_period_seen == PERIOD, $sformatf("PWM period at the pins %0d cycles", pwm_period_seen));
  endtask

  // =========================================================================
  // Helpers of the directed tests
  // =========================================================================

  // Start a frame of scene s so that its CRC word ends near phase, and
  // read back where it landed
  task automatic frame_at(scene_t s, int phase, output int landed, output int cycles, input int bound = 920);
    solution_t sol;
    wait_phase((phase - frame_lead() + PERIOD) % PERIOD);
    send_scene(s, sol, bound);
    repeat (sol.staged ? bound : 300) @(posedge clk);
    reg_read(REG_FRAME_PHASE, landed);
    reg_read(REG_SOLVE_CYCLES, cycles);
    if (sol.staged) refine_newest(landed, cycles);
  endtask

  task automatic expect_fault(int bit_index, string what);
    int value;
    repeat (20) @(posedge clk);
    reg_read(REG_FAULT, value);
    check(value[bit_index], $sformatf("%s: FAULT 0x%03h, bit %0d not set", what, value, bit_index));
    check(fault_n === 1'b0, $sformatf("%s: fault_n not low", what));
    check(gate_en === 2'b00, $sformatf("%s: gate_en %b with a fault set", what, gate_en));
  endtask

  task automatic clear_fault(int mask, string what);
    int value;
    reg_write(REG_FAULT, mask);
    reg_read(REG_FAULT, value);
    check((value & mask) == 0, $sformatf("%s: FAULT 0x%03h after clearing 0x%03h", what, value, mask));
    repeat (20) @(posedge clk);
    check(fault_n === (value == 0), $sformatf("%s: fault_n %b with FAULT 0x%03h", what, fault_n, value));
    watch_on = (value == 0);
  endtask

  task automatic start_pacer(int phase_after_wait = 620);
    pacer_phase = (adc_wait_reg + phase_after_wait) % PERIOD;
    pacer_on    = 1'b1;
  endtask

  task automatic begin_checking();
    checker_on = 1'b1;
    check_from = period + 1;
  endtask

  // Written late in the period, after both the old and the new readout
  // start. A value outside 40 to 1700 is clamped on write.
  task automatic set_adc_wait(int value);
    int clamped, readback;
    clamped = (value < 40) ? 40 : (value > 1700) ? 1700 : value;
    wait_phase(2100);
    reg_write(REG_ADC_WAIT, value);
    adc_wait_reg = clamped;
    reg_read(REG_ADC_WAIT, readback);
    check(readback == clamped, $sformatf("ADC_WAIT reads %0d after writing %0d", readback, value));
  endtask

  // Four lone movers: four solver rounds, the longest solve
  task automatic lone_four_scene();
    scene = empty_scene();
    place(0, 0,  16'h3021, 600,  5000);
    place(1, 5,  16'h3076, -400, -5000);
    place(2, 10, 16'h30A5, 300,  5000);
    place(3, 16, 16'h30F3, -200, 4500);
  endtask

  // One sharing pair and two lone movers
  task automatic pair_lone_scene();
    moderate_scene();
    place(2, 10, 16'h30A5, 300,  5000);
    place(3, 16, 16'h30F3, -200, 4500);
  endtask

  // Lone mover over coils 9 to 11
  task automatic lone_scene();
    scene = empty_scene();
    place(0, 9, 16'h3040, 700, 9000);
  endtask

  // =========================================================================
  // Core soft reset against output edges
  // =========================================================================

  int soft_reset_delay = -1;               // samples from a SOFT_RESET frame start to edge 0

  // The frame starts on a falling clk edge, which puts the rising spi_sclk
  // edge that takes the write in mid-cycle, so edge 0 follows the start at
  // a fixed number of samples
  task automatic soft_reset_write(longint start, int value);
    spi_acquire();
    do @(negedge clk); while (cyc < start);
    if (cyc != start) fail($sformatf("bench: SOFT_RESET frame started at sample %0d, planned at %0d", cyc, start));
    spi_words[0] = 16'(value);
    spi_write_frame(REG_SOFT_RESET, 1);
    spi_release();
  endtask

  // Delay from the frame start to edge 0, from a reset with both gates on
  // and steady, which fall at edge 1
  task automatic measure_soft_reset_delay();
    longint start;
    wait_phase(300);
    check(gate_en === 2'b11, $sformatf("bench: gate_en %b before the soft reset delay is measured", gate_en));
    start = cyc + 8;
    fork
      soft_reset_write(start, 2);
      begin
        while (gate_en !== 2'b00) @(posedge clk);
        resync();
      end
    join
    soft_reset_delay = int'(gate_change[0] - 2 - start);
    $display("NOTE core soft reset edge 0 is %0d samples after its frame starts", soft_reset_delay);
    check(gate_change[1] == gate_change[0] && soft_reset_delay >= spi_write_edge() && soft_reset_delay <= spi_write_edge() + 9,
          $sformatf("core soft reset began %0d samples after its frame started, the write is taken after %0d",
                    soft_reset_delay, spi_write_edge()));
  endtask

  // Core soft reset with edge 0 offset edges after an output edge seen at
  // phase of the next period
  task automatic soft_reset_at(int phase, int offset, bit gates_on);
    longint first, start;
    while (!synced) @(posedge clk);
    first = period_start[ring(period)] + PERIOD + phase - 1 + offset;
    start = first - soft_reset_delay;
    fork
      begin
        while (cyc < start - 4) @(posedge clk);
        pulse_gates_on = gates_on;
        pulse_edge     = first;
        soft_reset_write(start, 2);
      end
      begin
        while (cyc < first + 2) @(posedge clk);
        resync();
      end
    join
    while (pulse_edge >= 0) @(posedge clk);
  endtask

  function automatic string offsets_of(int kind, int level);
    string list;
    list = "";
    for (int offset = 0; offset < 4; offset++)
      if (offset_reached[kind][level][offset]) list = {list, $sformatf("%0d", offset)};
    return (list == "") ? "none" : list;
  endfunction

  // Each reset lands on an edge of the period after the one before it, so
  // the chip replays the same state each time. The coils without a plate
  // are clamped at the top duty, so their pins fall and rise once around
  // the peak, inside the burst, and every channel of both banks that can
  // meets the pulse. Coil 3 trips the overcurrent fault in the readout,
  // which drops fault_n and both gates. The solve of four lone movers spans
  // both.
  task automatic soft_reset_offsets();
    int        fields [4], pwm_phase [2], gate_phase, fault_phase;
    scene_t    kept;
    solution_t sol;

    // Traffic and clamped duties
    adc_check_on = 1'b0;
    checker_on   = 1'b0;
    watch_on     = 1'b0;
    kept = scene;
    lone_four_scene();
    set_adc_wait(650);
    start_pacer(50);
    sol = solve_frame(scene, cal);
    for (int k = 0; k < COILS; k++)
      if (!sol.covered[k] && k != 3) begin
        adc_force[k] = 1'b1;
        adc_forced_value[k] = -20000;
      end
    cal.limit[3] = 3000;
    fields[2] = cal.limit[3];
    mem_write(MEM_CALIB, 3, fields, 4'b0100, 1'b0);
    wait_periods(3);

    // Phases of the pwm edges
    wait_phase(PEAK + 200);
    pwm_phase[0] = int'(pwm_fall[4] - period_start[ring(period)]);
    pwm_phase[1] = int'(pwm_rise[4] - period_start[ring(period)]);
    wait_periods(1);
    wait_phase(PEAK + 200);
    check(pwm_fall[4] - period_start[ring(period)] == pwm_phase[0] &&
          pwm_rise[4] - period_start[ring(period)] == pwm_phase[1] && pwm_phase[1] > pwm_phase[0],
          $sformatf("bench: pwm[4] at the top duty falls at %0d and rises at %0d, not steady",
                    pwm_phase[0], pwm_phase[1]));

    // Phases of the trip
    wait_phase(adc_wait_reg + 100);
    adc_force[3] = 1'b1; adc_forced_value[3] = 3500;
    wait_periods(1);
    wait_phase(adc_wait_reg + 100);
    adc_force[3] = 1'b0;
    wait_phase(adc_wait_reg + 600);
    gate_phase  = int'(gate_change[0] - period_start[ring(period)]);
    fault_phase = int'(fault_fall_cyc - period_start[ring(period)]);
    check(gate_en === 2'b00 && fault_n === 1'b0 && gate_change[1] == gate_change[0] && gate_phase > adc_wait_reg,
          $sformatf("bench: no overcurrent trip on coil 3 in the readout, gate_en %b fault_n %b", gate_en, fault_n));
    reg_write(REG_FAULT, 1 << FT_OVERCURRENT);
    wait_periods(1);

    measure_soft_reset_delay();

    // Sweep: pwm falls, pwm rises, then the trip for gate_en and fault_n
    for (int target = 0; target < 4; target++)
      for (int offset = 0; offset < 4; offset++) begin
        int  kind, level, phase;
        bit  trip;
        kind  = (target < 2) ? KIND_PWM : (target == 2) ? KIND_GATE : KIND_FAULT;
        level = (target == 1);
        phase = (target < 2) ? pwm_phase[target] : (target == 2) ? gate_phase : fault_phase;
        trip  = (target >= 2);
        if (offset_reached[kind][level][offset]) continue;
        if (trip) begin
          while (!synced) @(posedge clk);
          if (fault_n !== 1'b1) reg_write(REG_FAULT, 1 << FT_OVERCURRENT);
          wait_phase(adc_wait_reg + 100);
          check(gate_en === 2'b11 && fault_n === 1'b1,
                $sformatf("bench: gate_en %b fault_n %b before an overcurrent trip", gate_en, fault_n));
          adc_force[3] = 1'b1;
        end
        soft_reset_at(phase, offset, !trip);
        adc_force[3] = 1'b0;
        if (verbose)
          $display("NOTE %.3f us core soft reset %0d edges after phase %0d", $realtime / 1000.0, offset, phase);
      end

    // Offsets reached
    $display("NOTE core soft reset offsets reached: pwm rise %s, pwm fall %s, gate_en fall %s, fault_n fall %s",
             offsets_of(KIND_PWM, 1), offsets_of(KIND_PWM, 0), offsets_of(KIND_GATE, 0), offsets_of(KIND_FAULT, 0));
    // A gate_en or fault_n rise follows a register write or the init pass,
    // and the next SPI write comes at least a frame later, so the pins place
    // no core soft reset 0 to 3 edges after one. The proof of the output
    // levels covers these two edges at every offset.
    $display("NOTE core soft reset next to gate_en rise %s and fault_n rise %s, the rest by proof",
             offsets_of(KIND_GATE, 1), offsets_of(KIND_FAULT, 1));
    for (int offset = 0; offset < 4; offset++) begin
      check(offset_reached[KIND_PWM][1][offset], $sformatf("no core soft reset began %0d edges after a pwm rise", offset));
      check(offset_reached[KIND_PWM][0][offset], $sformatf("no core soft reset began %0d edges after a pwm fall", offset));
      check(offset_reached[KIND_GATE][0][offset], $sformatf("no core soft reset began %0d edges after a gate_en fall", offset));
      check(offset_reached[KIND_FAULT][0][offset], $sformatf("no core soft reset began %0d edges after a fault_n fall", offset));
    end

    // Back to the traffic of the run. Frames wait until the checker is on,
    // since the loop state it starts from is the one the last pulse cleared.
    pacer_on = 1'b0;
    for (int k = 0; k < COILS; k++) adc_force[k] = 1'b0;
    while (!synced) @(posedge clk);
    reg_write(REG_FAULT, 1 << FT_OVERCURRENT);
    cal.limit[3] = 32767;
    fields[2] = cal.limit[3];
    mem_write(MEM_CALIB, 3, fields, 4'b0100, 1'b0);
    scene = kept;
    set_adc_wait(480);
    wait_periods(1);
    check(gate_en === 2'b11 && fault_n === 1'b1,
          $sformatf("gate_en %b fault_n %b after the core soft reset sweep", gate_en, fault_n));

    // The forced readouts wound up integrators that the model does not
    // follow, so a last core soft reset clears them before checking resumes
    wait_phase((adc_wait_reg + 1300) % PERIOD);
    watch_on = 1'b0;
    reg_write(REG_SOFT_RESET, 2);
    while (gate_en !== 2'b00) @(posedge clk);
    resync();
    while (gate_en !== 2'b11) @(posedge clk);
    watch_on = 1'b1;
    check_periods("after the core soft reset sweep");
    wait_periods(1);
    adc_check_on = 1'b1;
    begin_checking();
    start_pacer();
    wait_periods(5);
  endtask

  // =========================================================================
  // State kept and cleared by a core soft reset
  // =========================================================================

  // A frame with a mover out of the segment, then a chain of three, each
  // followed by a core soft reset with the solver idle. The reset clears the
  // solver's status flags, keeps FRAME_PHASE and the sticky faults, and the
  // first period after it samples at the ADC_WAIT of the register file.
  task automatic soft_reset_kept_state();
    scene_t kept, s;
    int     landed, cycles, value, phase_before, flag;
    longint cnv, sclk;

    kept = scene;
    pacer_on = 1'b0;
    wait_periods(1);
    set_adc_wait(650);
    for (int kind = 0; kind < 2; kind++) begin
      s = empty_scene();
      if (kind == 0) begin
        s.valid[0] = 1; s.pos_hi[0] = 24; s.pos_lo[0] = 16'h3040; s.thrust[0] = 4000;
        flag = ST_RANGE;
      end else begin
        s.valid[0] = 1; s.pos_hi[0] = 2; s.pos_lo[0] = 16'h3010; s.thrust[0] = 5000;
        s.valid[1] = 1; s.pos_hi[1] = 4; s.pos_lo[1] = 16'h3050; s.thrust[1] = 5000;
        s.valid[2] = 1; s.pos_hi[2] = 6; s.pos_lo[2] = 16'h3090; s.thrust[2] = 5000;
        flag = ST_CHAIN;
      end
      checker_on = 1'b0;
      watch_on   = 1'b0;
      frame_at(s, (adc_wait_reg + 620) % PERIOD, landed, cycles);
      reg_read(REG_STATUS, value);
      check(value[flag] && !value[ST_SOLVING], $sformatf("STATUS 0x%03h after a frame that sets bit %0d", value, flag));
      reg_read(REG_FRAME_PHASE, phase_before);

      wait_phase((adc_wait_reg + 1300) % PERIOD);
      adc_check_on = 1'b0;
      reg_write(REG_SOFT_RESET, 2);
      resync();
      @(posedge adc_cnv);
      cnv = cyc;
      @(posedge adc_sclk);
      sclk = cyc;
      check(sclk - cnv == adc_wait_reg,
            $sformatf("first readout after a core soft reset starts %0d cycles after adc_cnv, ADC_WAIT is %0d",
                      sclk - cnv, adc_wait_reg));
      reg_read(REG_STATUS, value);
      check(value[ST_SINGULAR:ST_SOLVING] == 0,
            $sformatf("STATUS 0x%03h after a core soft reset, the solver flags must be clear", value));
      reg_read(REG_FRAME_PHASE, value);
      check(value == phase_before, $sformatf("FRAME_PHASE %0d after a core soft reset, %0d before", value, phase_before));
      if (kind == 1) begin
        reg_read(REG_FAULT, value);
        check(value == (1 << FT_SOLVER), $sformatf("FAULT 0x%03h after a core soft reset, the solver fault is kept",
                                                   value));
        reg_write(REG_FAULT, 1 << FT_SOLVER);
      end
      wait_periods(1);
    end

    // Back to the traffic of the run
    set_adc_wait(480);
    scene = kept;
    while (gate_en !== 2'b11) @(posedge clk);
    watch_on = 1'b1;
    check_periods("after the soft resets with the solver idle");
    wait_periods(1);
    adc_check_on = 1'b1;
    begin_checking();
    start_pacer();
    wait_periods(4);
  endtask

  // =========================================================================
  // Test: resets
  // =========================================================================

  task automatic test_resets();
    int value, counts [4], counts2 [4];
    longint fall, rise, cnv;
    watchdog_periods = 125;

    // Minimum rst_n, frame in the first cycle after it
    default_config();
    rst_n = 1'b0;
    resync();
    #100.0;
    @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    reset_cyc = cyc;
    reg_read(REG_ID, value);
    check(value == 16'h5CC1, $sformatf("ID 0x%04h in the frame right after rst_n", value));
    reg_read(REG_ADC_WAIT, value);
    check(value == 480, $sformatf("ADC_WAIT %0d after rst_n", value));
    wait_init_done();

    // Full bring-up, traffic, then soft resets
    bring_up(96, 4);
    lone_scene();
    enable_drive();
    begin_checking();
    start_pacer();
    wait_periods(4);

    // Link soft reset alone in mid-traffic
    read_counters(counts);
    wait_phase((adc_wait_reg + 1300) % PERIOD);
    reg_write(REG_SOFT_RESET, 1);
    reg_read(REG_CTRL, value);
    check(value == 7, $sformatf("CTRL 0x%0h right after a link soft reset", value));
    check(gate_en === 2'b11, "gate enables dropped by a link soft reset");
    wait_periods(3);
    read_counters(counts2);
    check(counts2[0] - counts[0] >= 2, "frames not taken after a link soft reset");

    // Core soft reset alone: gates off for the pulse and the init pass
    wait_phase((adc_wait_reg + 1300) % PERIOD);
    adc_check_on = 1'b0;
    checker_on   = 1'b0;
    pacer_on     = 1'b0;
    watch_on     = 1'b0;
    reg_write(REG_SOFT_RESET, 2);
    fork
      begin
        reg_read(REG_ID, value);
        check(value == 16'h5CC1, $sformatf("ID 0x%04h read during a core soft reset", value));
      end
      begin
        while (gate_en !== 2'b00) @(posedge clk);
        fall = cyc;
        resync();
        while (adc_cnv !== 1'b1) @(posedge clk);
        cnv = cyc;
        while (gate_en !== 2'b11) @(posedge clk);
        rise = cyc;
      end
    join
    $display("NOTE core soft reset: gates off %0d cycles, adc_cnv restarts %0d cycles after the gate fell",
             rise - fall, cnv - fall);
    check(rise - fall >= 16, $sformatf("gates back %0d cycles after a core soft reset began", rise - fall));
    check(cnv - fall >= 12 && cnv - fall <= 18,
          $sformatf("period restarts %0d cycles after the core soft reset began, pulse is 16", cnv - fall));
    reg_read(REG_CTRL, value);
    check(value == 7, $sformatf("CTRL 0x%0h after a core soft reset", value));
    reg_read(REG_FRAMES, value);
    check(value == counts2[0] + 1 || value == counts2[0], $sformatf("FRAMES %0d after a core soft reset", value));
    reg_read(REG_SOFT_RESET, value);
    check(value == 0, $sformatf("SOFT_RESET reads 0x%0h", value));
    watch_on = 1'b1;
    check_periods("after a core soft reset");
    wait_periods(1);
    adc_check_on = 1'b1;
    begin_checking();
    start_pacer();
    wait_periods(5);

    // Solver flags, FRAME_PHASE and ADC_WAIT across a core soft reset
    soft_reset_kept_state();

    // Core soft reset at each offset from pwm, gate_en and fault_n edges
    soft_reset_offsets();

    // Test mode forces every pwm and gate_en pin low and clocks the link
    // from clk, so a frame sent meanwhile is not taken; the state it leaves
    // is cleared by the reset below
    pacer_on   = 1'b0;
    watch_on   = 1'b0;
    checker_on = 1'b0;
    begin
      logic [15:0] words [FRAME_WORDS];
      scene_t s;
      int before_frames;
      s = scene;
      s.seq = frame_seq & 12'hFFF;
      frame_seq++;
      frame_words(s, words);
      reg_read(REG_FRAMES, before_frames);
      wait_phase(PERIOD - DUTY_MID);
      @(negedge clk);
      test_mode   = 1'b1;
      test_change = cyc;
      fork
        repeat (64) begin
          @(posedge clk);
          #0.1;
          check(pwm === 24'h0 && gate_en === 2'b00,
                $sformatf("pwm 0x%06h gate_en %b in test mode", pwm, gate_en));
        end
        link_send(words);
      join
      // the gate enables come back through their output registers, at a
      // clk edge and not with the fall of test_mode
      @(negedge clk);
      test_mode   = 1'b0;
      test_change = cyc;
      #0.1;
      check(gate_en === 2'b00, $sformatf("gate_en %b between clk edges as test mode ends", gate_en));
      @(posedge clk);
      #0.1;
      check(gate_en === 2'b11, $sformatf("gate_en %b one clk edge after test mode", gate_en));
      repeat (20) @(posedge clk);
      reg_read(REG_FRAMES, value);
      check(value == before_frames, $sformatf("FRAMES rose from %0d to %0d for a frame sent in test mode",
                                              before_frames, value));
    end
    adc_check_on = 1'b0;

    // rst_n of minimum length over a core soft reset
    wait_phase(300);
    reg_write(REG_SOFT_RESET, 3);
    #40.0;
    checker_on = 1'b0;
    rst_n = 1'b0;
    resync();
    #100.0;
    @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    reset_cyc = cyc;
    adc_check_on = 1'b1;
    reg_read(REG_CTRL, value);
    check(value == 0, $sformatf("CTRL 0x%0h right after rst_n", value));
    reg_read(REG_FRAMES, value);
    check(value == 0, $sformatf("FRAMES %0d right after rst_n", value));
    repeat (100) @(posedge clk);
    check(gate_en === 2'b00, "gate enables on after rst_n");
    wait_init_done();
    wait_periods(2);
  endtask

  // =========================================================================
  // Test: link
  // =========================================================================

  task automatic bad_frame(int kind);
    logic [15:0] words [FRAME_WORDS];
    scene_t s;
    s = scene;
    s.seq = frame_seq & 12'hFFF;
    frame_seq++;
    frame_words(s, words);
    case (kind)
      0: begin words[17] ^= 16'h0100; link_send(words); end
      1: link_send(words, 71);
      2: link_send(words, 73);
      3: link_send(words, 68);
      4: link_send(words, 76);
      default: ;
    endcase
  endtask

  task automatic test_link();
    int c0 [4], c1 [4], b0, b1, frames, value, landed, cycles, taken, errors;
    real lead;
    solution_t sol;
    watchdog_periods = 200;
    bring_up(96, 4);
    lone_scene();
    enable_drive();
    begin_checking();
    start_pacer();
    wait_periods(3);

    // Discarded frames between good ones
    counters_now(c0, b0);
    for (int kind = 0; kind < 5; kind++) begin
      wait_phase((adc_wait_reg + 1300) % PERIOD);
      bad_frame(kind);
    end
    wait_periods(1);
    counters_now(c1, b1);
    frames = ((c1[0] - c0[0]) & 16'hFFFF);
    check(c1[1] - c0[1] == 5, $sformatf("CRC_ERRORS rose by %0d for 5 bad frames", c1[1] - c0[1]));
    check(frames == b1 - b0, $sformatf("FRAMES rose by %0d over %0d periods", frames, b1 - b0));
    compare_counters(c0, b0, c1, b1, frames, 5, 0);

    // A lost frame: the burst reuses the last set
    counters_now(c0, b0);
    pacer_on = 1'b0;
    wait_periods(2);
    start_pacer();
    wait_periods(3);
    counters_now(c1, b1);
    compare_counters(c0, b0, c1, b1, (c1[0] - c0[0]) & 16'hFFFF, 0, 0);
    check(c1[3] - c0[3] >= 1, "no reuse counted for a lost frame");

    // Link soft reset at every word position, each followed by a good frame
    pacer_on = 1'b0;
    wait_periods(1);
    counters_now(c0, b0);
    taken = 0;
    for (int position = 0; position < FRAME_WORDS; position++) begin
      logic [15:0] words [FRAME_WORDS];
      scene_t s;
      int before_frames, after_frames;
      reg_read(REG_FRAMES, before_frames);
      if (verbose) $display("NOTE %.3f us link soft reset at word %0d", $realtime / 1000.0, position);
      s = variant(scene, position % 3);
      s.seq = frame_seq & 12'hFFF;
      frame_seq++;
      frame_words(s, words);
      wait_phase((adc_wait_reg + 450) % PERIOD);
      // the write is taken about 1.2 us after its frame starts, in mid-word
      lead = real'(position) * 4.0 * link_period + 2.0 * link_period - 24.0 * 2.0 * spi_half;
      fork
        begin
          if (lead < 0.0) #(-lead);
          link_send(words);
        end
        begin
          if (lead > 0.0) #(lead);
          spi_acquire();
          spi_words[0] = 16'h0001;
          spi_write_frame(REG_SOFT_RESET, 1);
          spi_release();
        end
      join
      reg_read(REG_FRAMES, after_frames);
      if (after_frames != before_frames) begin
        taken++;
        check(position == 0 || position >= 17,
              $sformatf("frame taken despite a link soft reset at word %0d", position));
        sol = solve_frame(s, cal);
        set_solution[set_tail] = sol;
        set_frame[set_tail]    = s.seq;
        set_lo[set_tail]       = link_end_cyc;
        set_hi[set_tail]       = link_end_cyc + 920;
        set_tail = (set_tail + 1) % RING;
      end
      frame_at(variant(scene, (position + 1) % 3), (adc_wait_reg + 1150) % PERIOD, landed, cycles);
      reg_read(REG_FRAMES, value);
      check(value == after_frames + 1, $sformatf("good frame after a link soft reset at word %0d not taken", position));
    end
    counters_now(c1, b1);
    compare_counters(c0, b0, c1, b1, FRAME_WORDS + taken, 0, 0);
    $display("NOTE %0d of %0d frames cut by a link soft reset were still taken", taken, FRAME_WORDS);

    // Core soft reset in mid-frame, then a good frame
    start_pacer();
    wait_periods(2);
    pacer_on = 1'b0;
    begin
      logic [15:0] words [FRAME_WORDS];
      scene_t s;
      int before_frames;
      reg_read(REG_FRAMES, before_frames);
      s = variant(scene, 1);
      s.seq = frame_seq & 12'hFFF;
      frame_seq++;
      frame_words(s, words);
      wait_phase((adc_wait_reg + 1300) % PERIOD);
      adc_check_on = 1'b0;
      checker_on   = 1'b0;
      watch_on     = 1'b0;
      // The write is taken 24 SPI bits after it starts, which is later than
      // word 9 of the frame, so the frame starts after the write instead.
      lead = 9.0 * 4.0 * link_period + 2.0 * link_period - 24.0 * 2.0 * spi_half;
      fork
        begin
          if (lead < 0.0) #(-lead);
          link_send(words);
        end
        begin
          if (lead > 0.0) #(lead);
          spi_acquire();
          spi_words[0] = 16'h0002;
          spi_write_frame(REG_SOFT_RESET, 1);
          spi_release();
        end
        begin
          // the period count restarts with the pulse
          while (gate_en !== 2'b00) @(posedge clk);
          resync();
        end
      join
      repeat (400) begin
        if (gate_en === 2'b11) break;
        @(posedge clk);
      end
      check(gate_en === 2'b11, "gates not back after a core soft reset");
      watch_on = 1'b1;

      // A frame that ends after the pulse is solved and staged
      reg_read(REG_FRAMES, value);
      errors = value - before_frames;
      check(errors == 0 || errors == 1, $sformatf("FRAMES rose by %0d around a core soft reset", errors));
      if (errors == 1) begin
        sol = solve_frame(s, cal);
        set_solution[set_tail] = sol;
        set_frame[set_tail]    = s.seq;
        set_lo[set_tail]       = link_end_cyc;
        set_hi[set_tail]       = link_end_cyc + 920;
        set_tail = (set_tail + 1) % RING;
      end
      wait_periods(1);
      adc_check_on = 1'b1;
      begin_checking();
      if (verbose) $display("NOTE %.3f us good frame after the core soft reset", $realtime / 1000.0);
      frame_at(scene, (adc_wait_reg + 700) % PERIOD, landed, cycles);
      reg_read(REG_FRAMES, value);
      check(value == before_frames + errors + 1, "good frame after a core soft reset not taken");
      start_pacer();
      wait_periods(4);
    end

    // No good frame for four periods while enabled: link fault
    pacer_on = 1'b0;
    watch_on = 1'b0;
    wait_periods(3);
    reg_read(REG_FAULT, value);
    check(!value[FT_LINK], "link fault before four periods without frames");
    wait_periods(3);
    expect_fault(FT_LINK, "four periods without a frame");
    start_pacer();
    wait_periods(1);
    clear_fault(1 << FT_LINK, "link fault");
    check(gate_en === 2'b11, "gates not back after the link fault was cleared");
    wait_periods(4);
  endtask

  // =========================================================================
  // Test: drift
  // =========================================================================

  // Host on its own clock: one frame each PWM period of the applied clk,
  // drifted by ppm as the link clock is, with the completion placed just on
  // one side of the window close and drifting across it.
  // Two variants only, so that the duties stay inside their range while
  // either of two sets may be in use.
  task automatic drift_run(real ppm, int start_offset, int count);
    int landed, cycles, first_landed, last_landed, c0 [4], c1 [4], b0, b1, target, shift, sent;
    bit crossed;
    solution_t sol;
    link_period = 20.0 / (1.0 + ppm * 1.0e-6);
    pacer_on = 1'b0;
    frame_at(scene, (adc_wait_reg + 1200) % PERIOD, landed, cycles);

    // Next frame completes at adc_wait + start_offset
    target = (adc_wait_reg + start_offset - cycles + 2 * PERIOD) % PERIOD;
    shift  = (target - landed + 2 * PERIOD) % PERIOD;
    counters_now(c0, b0);
    sent = frames_sent;
    wait_phase((landed + shift - frame_lead() + PERIOD) % PERIOD);
    first_landed = -1;
    for (int n = 0; n < count; n++) begin
      realtime start;
      start = $realtime;
      fork
        send_scene(variant(scene, n % 2), sol);
        begin
          repeat (930) @(posedge clk);
          reg_read(REG_FRAME_PHASE, landed);
          reg_read(REG_SOLVE_CYCLES, cycles);
          refine_newest(landed, cycles);
          // A pair's solve varies by a few cycles with its data, so the
          // drift is read between frames of the same variant
          if (first_landed < 0) first_landed = (landed + cycles) % PERIOD;
          if (n % 2 == 0) last_landed = (landed + cycles) % PERIOD;
          if (verbose) $display("NOTE drift frame %0d completes at %0d", n, last_landed);
        end
      join
      #(start + real'(PERIOD) * clk_period / (1.0 + ppm * 1.0e-6) - $realtime - 1.0);
    end

    // The pacer keeps the link alive while the counters are read
    link_period = 20.0;
    start_pacer();
    wait_periods(1);
    counters_now(c1, b1);
    compare_counters(c0, b0, c1, b1, frames_sent - sent, 0, 0);
    crossed = (ppm > 0) ? (first_landed > adc_wait_reg && last_landed < adc_wait_reg)
                        : (first_landed < adc_wait_reg && last_landed > adc_wait_reg);
    check(crossed, $sformatf("completion moved from %0d to %0d and did not cross ADC_WAIT %0d at %0.0f ppm",
                             first_landed, last_landed, adc_wait_reg, ppm));
  endtask

  task automatic test_drift();
    watchdog_periods = 200;
    bring_up(96, 4);
    moderate_scene();
    enable_drive();
    begin_checking();
    start_pacer();
    wait_periods(2);
    drift_run(-100.0, -4, 40);
    start_pacer();
    wait_periods(2);
    drift_run(100.0, 4, 40);
    start_pacer();
    wait_periods(3);
  endtask

  // =========================================================================
  // Solver against tables that the bench writes
  // =========================================================================

  int     table_kf_now [3][TABLE_WORDS];
  int     table_ke_now [3][TABLE_WORDS];
  longint command_cyc = 0;                 // sample at which the last MEM_CMD frame started
  int     newest_half = -1;                // staging half of the newest complete set
  real    table_part [COILS];              // larger part of each coil in the last solve_tables

  always @(negedge spi_cs_n) command_cyc = cyc;

  function automatic void model_tables();
    for (int bank = 0; bank < 3; bank++)
      for (int index = 0; index < TABLE_WORDS; index++) begin
        table_kf_now[bank][index] = table_kf(bank, index);
        table_ke_now[bank][index] = table_ke(bank, index);
      end
  endfunction

  function automatic int table_constant(bit is_ke, int bank, int fraction);
    int index, w, t0, t1;
    index = (fraction >> 7) & 511;
    w     = fraction & 127;
    t0    = is_ke ? table_ke_now[bank][index] : table_kf_now[bank][index];
    if (index == 511) t1 = t0;
    else t1 = is_ke ? table_ke_now[bank][index + 1] : table_kf_now[bank][index + 1];
    return interpolate(t0, t1, w);
  endfunction

  // The reference model's solve with the constants of the bench's tables
  function automatic solution_t solve_tables(scene_t sc, calib_t c);
    solution_t r;
    bit        on    [MOVERS][COILS];
    int        kf    [MOVERS][COILS];
    int        ke    [MOVERS][COILS];
    bit        alive [MOVERS];
    int        group [MOVERS];
    int        size  [MOVERS];
    longint    ff_sum;
    bit        merged;

    r.staged = 1;
    r.range = 0; r.chain = 0; r.singular = 0; r.isat_must = 0; r.isat_may = 0;
    for (int k = 0; k < COILS; k++) begin
      r.covered[k] = 0; r.exact[k] = 0.0; r.ff[k] = 0;
      table_part[k] = 0.0;
    end

    // Coils under each plate
    for (int m = 0; m < MOVERS; m++) begin
      int first;
      alive[m] = 0;
      for (int k = 0; k < COILS; k++) begin on[m][k] = 0; kf[m][k] = 0; ke[m][k] = 0; end
      if (!sc.valid[m]) continue;
      first = sc.pos_hi[m] & 16'hFFFF;
      if (first > 23) begin r.range = 1; continue; end
      for (int j = 0; j < 3; j++) begin
        if (first + j > 23) begin r.range = 1; continue; end
        on[m][first + j] = 1;
        kf[m][first + j] = table_constant(0, j, sc.pos_lo[m] & 16'hFFFF);
        ke[m][first + j] = table_constant(1, j, sc.pos_lo[m] & 16'hFFFF);
        alive[m] = 1;
      end
    end

    // Feed-forward
    for (int k = 0; k < COILS; k++) begin
      ff_sum = 0;
      for (int m = 0; m < MOVERS; m++)
        if (on[m][k]) begin
          ff_sum += longint'(ke[m][k]) * sext16(sc.vel[m]);
          r.covered[k] = 1;
        end
      r.ff[k] = sat(ff_sum >>> 14, -CUR_MAX, CUR_MAX);
    end

    // Grouping by shared coils
    for (int m = 0; m < MOVERS; m++) group[m] = m;
    do begin
      merged = 0;
      for (int a = 0; a < MOVERS; a++)
        for (int b = 0; b < MOVERS; b++)
          if (a != b && alive[a] && alive[b] && group[a] != group[b])
            for (int k = 0; k < COILS; k++)
              if (on[a][k] && on[b][k] && group[a] != group[b]) begin
                int low, high;
                low  = (group[a] < group[b]) ? group[a] : group[b];
                high = (group[a] < group[b]) ? group[b] : group[a];
                for (int n = 0; n < MOVERS; n++) if (group[n] == high) group[n] = low;
                merged = 1;
              end
    end while (merged);
    for (int m = 0; m < MOVERS; m++) size[m] = 0;
    for (int m = 0; m < MOVERS; m++) if (alive[m]) size[group[m]]++;
    for (int m = 0; m < MOVERS; m++) if (size[m] >= 3) r.chain = 1;
    if (r.chain) begin r.staged = 0; return r; end

    // Normal matrix and currents
    for (int lead = 0; lead < MOVERS; lead++) begin
      int  members [2];
      int  count;
      real naa, nab, nbb, det, la, lb, fa, fb;
      if (size[lead] == 0) continue;
      count = 0;
      for (int m = 0; m < MOVERS; m++)
        if (alive[m] && group[m] == lead) begin members[count] = m; count++; end
      naa = 0.0; nab = 0.0; nbb = 0.0;
      for (int k = 0; k < COILS; k++) begin
        real g, xa, xb;
        g  = real'(c.weight[k]) / 16384.0;
        xa = real'(kf[members[0]][k]) / 16384.0;
        xb = (count == 2) ? real'(kf[members[1]][k]) / 16384.0 : 0.0;
        naa += g * xa * xa;
        nab += g * xa * xb;
        nbb += g * xb * xb;
      end
      fa = real'(sext16(sc.thrust[members[0]]));
      if (count == 1) begin
        if (naa == 0.0) begin r.singular = 1; continue; end
        for (int k = 0; k < COILS; k++)
          if (on[members[0]][k]) begin
            r.exact[k] = (real'(c.weight[k]) / 16384.0) * (real'(kf[members[0]][k]) / 16384.0) * fa / naa;
            table_part[k] = (r.exact[k] < 0.0) ? -r.exact[k] : r.exact[k];
          end
      end else begin
        fb  = real'(sext16(sc.thrust[members[1]]));
        det = naa * nbb - nab * nab;
        if (256.0 * det < naa * nbb) begin r.singular = 1; continue; end
        la = (nbb * fa - nab * fb) / det;
        lb = (naa * fb - nab * fa) / det;
        for (int k = 0; k < COILS; k++)
          if (on[members[0]][k] || on[members[1]][k]) begin
            real pa, pb;
            pa = (real'(c.weight[k]) / 16384.0) * (real'(kf[members[0]][k]) / 16384.0) * la;
            pb = (real'(c.weight[k]) / 16384.0) * (real'(kf[members[1]][k]) / 16384.0) * lb;
            r.exact[k] = (real'(c.weight[k]) / 16384.0) *
                         ((real'(kf[members[0]][k]) / 16384.0) * la +
                          (real'(kf[members[1]][k]) / 16384.0) * lb);
            if (pa < 0.0) pa = -pa;
            if (pb < 0.0) pb = -pb;
            table_part[k] = (pa > pb) ? pa : pb;
          end
      end
    end
    if (r.singular) begin r.staged = 0; return r; end

    // Saturation flags
    for (int k = 0; k < COILS; k++) begin
      real mag;
      mag = (r.exact[k] < 0.0) ? -r.exact[k] : r.exact[k];
      if (mag - current_tolerance(r.exact[k]) > real'(CUR_MAX)) r.isat_must = 1;
      if (mag + current_tolerance(r.exact[k]) > real'(CUR_MAX)) r.isat_may = 1;
    end
    return r;
  endfunction

  // A current whose whole window lies past the limit saturates to it, so a
  // coil far past saturation is held to the limit itself
  function automatic bit staged_ok(solution_t s, int k, int value);
    real tol;
    tol = current_tolerance(s.exact[k]);
    if (s.exact[k] - tol > real'(CUR_MAX)) return value == CUR_MAX;
    if (s.exact[k] + tol < -real'(CUR_MAX)) return value == -CUR_MAX;
    return current_ok(s, k, value);
  endfunction

  function automatic bit set_matches(solution_t s, int mask, int refs [COILS], int ffs [COILS]);
    for (int k = 0; k < COILS; k++)
      if (mask[k / 2] && (!staged_ok(s, k, refs[k]) || ffs[k] != s.ff[k])) return 1'b0;
    return 1'b1;
  endfunction

  // Parts that cancel may leave, beyond the usual tolerance, an error of
  // 2^-CANCEL_BITS of the larger part of the coil
  localparam int CANCEL_BITS = 24;

  function automatic bit cancel_ok(solution_t s, real larger, int k, int value);
    real x, tol;
    int  lo, hi;
    if (!s.covered[k]) return value == 0;
    tol = current_tolerance(s.exact[k]) + larger * (2.0 ** (-CANCEL_BITS));
    if (s.exact[k] - tol > real'(CUR_MAX)) return value == CUR_MAX;
    if (s.exact[k] + tol < -real'(CUR_MAX)) return value == -CUR_MAX;
    x  = target_current(s, k);
    lo = sat(longint'($ceil(x - tol)), -CUR_MAX, CUR_MAX);
    hi = sat(longint'($floor(x + tol)), -CUR_MAX, CUR_MAX);
    return value >= lo && value <= hi;
  endfunction

  task automatic write_entry(int bank, int index, int kf, int ke);
    spi_words[0] = 16'(kf & 16'h7FFF);
    spi_words[1] = 16'(ke & 16'h7FFF);
    mem_stream(MEM_TABLE0 + bank, index, 2);
    table_kf_now[bank][index] = kf;
    table_ke_now[bank][index] = ke;
  endtask

  task automatic write_weight(int coil, int weight);
    int fields [4];
    fields[3] = weight;
    mem_write(MEM_CALIB, coil, fields, 4'b1000, 1'b0);
    cal.weight[coil] = weight;
  endtask

  // Frame of scene s, and a write of command to MEM_CMD, or to address,
  // taken delay cycles after its last nibble when command is not negative.
  // The last nibble is sampled 71.5 link cycles after link_frame rises.
  task automatic frame_and_command(scene_t s, int delay, int command, output int taken,
                                   input int address = REG_MEM_CMD);
    logic [15:0] words [FRAME_WORDS];
    s.seq = frame_seq & 12'hFFF;
    frame_seq++;
    frame_words(s, words);
    fork
      link_send(words);
      if (command >= 0) begin
        realtime rise;
        @(posedge link_frame);
        rise = $realtime;
        #(rise + 71.5 * link_period + real'(delay - command_lead()) * clk_period - $realtime);
        spi_acquire();
        spi_words[0] = 16'(command);
        spi_write_frame(address, 1);
        spi_release();
      end
    join
    taken = int'(command_cyc + command_lead() - link_end_cyc);
  endtask

  // Waits for the solve of the last frame. A staged set goes to the other
  // half; a set that is not staged is reported and leaves the halves alone.
  task automatic solve_end(string what, output int status, output bit staged);
    int fault, polls;
    repeat (300) @(posedge clk);
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[ST_SOLVING] && polls < 20);
    reg_read(REG_FAULT, fault);
    staged = !status[ST_SOLVING] && !status[ST_SINGULAR] && !status[ST_CHAIN] && !fault[FT_SOLVER];
    check(!status[ST_SOLVING], $sformatf("%s: solve not done, STATUS 0x%03h", what, status));
    check(staged && fault == 0 && fault_n === 1'b1,
          $sformatf("%s: STATUS 0x%03h FAULT 0x%03h fault_n %b, the set must be staged", what, status, fault, fault_n));
    if (fault != 0) reg_write(REG_FAULT, 16'h07FF);
    if (staged) newest_half = 1 - newest_half;
  endtask

  // Staged references and feed-forward of the words in mask (bit j for
  // word j, coils 2j and 2j+1) of the newest half
  task automatic read_staged(int mask, output int refs [COILS], output int ffs [COILS]);
    int fields [4], status;
    for (int k = 0; k < COILS; k++) begin refs[k] = 0; ffs[k] = 0; end
    for (int j = 0; j < 12; j++)
      if (mask[j]) begin
        mem_read(MEM_WORK, 40 + 12 * newest_half + j, fields, status);
        check((status & 16'h3C) == 0, $sformatf("parity error reading u_work word %0d", 40 + 12 * newest_half + j));
        for (int h = 0; h < 2; h++) begin
          refs[2 * j + h] = sext15(fields[2 * h]);
          ffs[2 * j + h]  = sext15(fields[2 * h + 1]);
        end
      end
  endtask

  // After init both halves hold zeros, so the first set shows its half
  task automatic find_newest_half();
    scene_t    s;
    solution_t sol;
    int        fields [4], status, taken, found;
    bit        staged;
    s = empty_scene();
    s.valid[0] = 1; s.pos_hi[0] = 14; s.pos_lo[0] = 16'h3040; s.thrust[0] = 9000;
    sol = solve_frame(s, cal);
    frame_and_command(s, 0, -1, taken);
    newest_half = 0;
    solve_end("first frame", status, staged);
    found = 0;
    for (int h = 0; h < 2; h++) begin
      mem_read(MEM_WORK, 40 + 12 * h + 7, fields, status);
      if (sext15(fields[0]) != 0 && current_ok(sol, 14, sext15(fields[0]))) begin newest_half = h; found++; end
    end
    check(found == 1, $sformatf("bench: the first staged set found in %0d halves", found));
  endtask

  // =========================================================================
  // Solver: a mover far past saturation beside another
  // =========================================================================

  // Mover 0 takes entry FAR_ENTRY on coils 8 to 10 and mover 3 entry
  // NEAR_ENTRY on coils 10 to 12, both at a fraction of zero. The entries
  // after them hold the same constants, because the interpolation reads
  // them all the same. With no weight on coil 10 the two movers are
  // independent, and with weight they form a coupled pair.
  localparam int FAR_ENTRY  = 200;
  localparam int NEAR_ENTRY = 300;

  task automatic plate_entry(int index, int first_kf, int second_kf, int third_kf);
    for (int n = 0; n < 2; n++) begin
      write_entry(0, index + n, first_kf, 0);
      write_entry(1, index + n, second_kf, 0);
      write_entry(2, index + n, third_kf, 0);
    end
  endtask

  task automatic saturation_case(int far_kf, int far_shared_kf, int near_shared_kf, int shared_weight, int far_force);
    scene_t    s;
    solution_t sol;
    int        refs [COILS], ffs [COILS], status, taken;
    bit        staged;
    string     what;
    what = $sformatf("far mover kF %0d %0d %0d, near mover %0d 7000 8000, weight of coil 10 %0d, forces %0d and 1500",
                     far_kf, far_kf, far_shared_kf, near_shared_kf, shared_weight, far_force);
    plate_entry(FAR_ENTRY, far_kf, far_kf, far_shared_kf);
    if (table_kf_now[0][NEAR_ENTRY] != near_shared_kf) plate_entry(NEAR_ENTRY, near_shared_kf, 7000, 8000);
    if (cal.weight[10] != shared_weight) write_weight(10, shared_weight);
    s = empty_scene();
    s.valid[0] = 1; s.pos_hi[0] = 8;  s.pos_lo[0] = FAR_ENTRY << 7;  s.thrust[0] = far_force & 16'hFFFF;
    s.valid[3] = 1; s.pos_hi[3] = 10; s.pos_lo[3] = NEAR_ENTRY << 7; s.thrust[3] = 1500;
    sol = solve_tables(s, cal);
    check(sol.staged && sol.isat_must, $sformatf("bench: %s gives no staged and saturated set", what));
    frame_and_command(s, 0, -1, taken);
    solve_end(what, status, staged);
    if (!staged) return;
    check(status[ST_ISAT], $sformatf("%s: STATUS 0x%03h, ISAT clear", what, status));
    read_staged(12'b000001110000, refs, ffs);
    for (int k = 8; k <= 13; k++) begin
      check(staged_ok(sol, k, refs[k]),
            $sformatf("%s: coil %0d staged %0d, exact %.1f", what, k, refs[k], sol.exact[k]));
      check(ffs[k] == sol.ff[k], $sformatf("%s: coil %0d feed-forward %0d, model %0d", what, k, ffs[k], sol.ff[k]));
    end
  endtask

  // Far currents from 2^18 to 2^28 counts, alone and coupled
  task automatic saturation_sweep();
    int far [6];
    far = '{-1, -2, -4, -8, -16, -64};
    for (int n = 0; n < 6; n++) saturation_case(far[n], far[n], 6000, 0, 32767);
    saturation_case(-1, -2, 1, 22395, 32767);
    saturation_case(-1, -4, 1, 22395, 32767);
    saturation_case(-1, -2, 4, 22395, 3000);
    saturation_case(-8, -1, 6000, 22395, 100);
  endtask

  // =========================================================================
  // Solver: a weak mover beside a strong one
  // =========================================================================

  // Entries first to first + count - 1 of the three banks, one kF for each
  // bank and kE 0
  task automatic plate_span(int first, int count, int first_kf, int second_kf, int third_kf);
    int kf [3];
    kf = '{first_kf, second_kf, third_kf};
    for (int bank = 0; bank < 3; bank++) begin
      for (int n = 0; n < count; n++) begin
        spi_words[2 * n]     = 16'(kf[bank] & 16'h7FFF);
        spi_words[2 * n + 1] = 16'h0000;
        table_kf_now[bank][first + n] = kf[bank];
        table_ke_now[bank][first + n] = 0;
      end
      mem_stream(MEM_TABLE0 + bank, first, 2 * count);
    end
  endtask

  // Mover 0 at coil 8 on FAR_ENTRY and mover 3 at near_coil on NEAR_ENTRY,
  // both standing. With cancel set, each coil may also be off by
  // 2^-CANCEL_BITS of its larger part.
  task automatic weak_mover_case(int near_coil, int far_force, int near_force, bit cancel);
    scene_t    s;
    solution_t sol;
    real       larger [COILS];
    int        refs [COILS], ffs [COILS], status, taken;
    bit        staged, ok;
    string     what;
    what = $sformatf("mover 0 at coil 8 kF %0d %0d %0d force %0d, mover 3 at coil %0d kF %0d %0d %0d force %0d",
                     table_kf_now[0][FAR_ENTRY], table_kf_now[1][FAR_ENTRY], table_kf_now[2][FAR_ENTRY], far_force,
                     near_coil, table_kf_now[0][NEAR_ENTRY], table_kf_now[1][NEAR_ENTRY], table_kf_now[2][NEAR_ENTRY],
                     near_force);
    s = empty_scene();
    s.valid[0] = 1; s.pos_hi[0] = 8;         s.pos_lo[0] = FAR_ENTRY << 7;  s.thrust[0] = far_force & 16'hFFFF;
    s.valid[3] = 1; s.pos_hi[3] = near_coil; s.pos_lo[3] = NEAR_ENTRY << 7; s.thrust[3] = near_force & 16'hFFFF;
    sol = solve_tables(s, cal);
    larger = table_part;
    check(sol.staged && sol.isat_must, $sformatf("bench: %s gives no staged and saturated set", what));
    frame_and_command(s, 0, -1, taken);
    solve_end(what, status, staged);
    if (!staged) return;
    check(status[ST_ISAT], $sformatf("%s: STATUS 0x%03h, ISAT clear", what, status));
    read_staged(12'b000001110000, refs, ffs);
    for (int k = 8; k <= 13; k++) begin
      ok = cancel ? cancel_ok(sol, larger[k], k, refs[k]) : staged_ok(sol, k, refs[k]);
      check(ok, $sformatf("%s: coil %0d staged %0d, exact %.1f, larger part %.4g", what, k, refs[k], sol.exact[k],
                          larger[k]));
      check(ffs[k] == sol.ff[k], $sformatf("%s: coil %0d feed-forward %0d, model %0d", what, k, ffs[k], sol.ff[k]));
    end
    if (cancel)
      $display("NOTE cancelling parts, coil 10: staged %0d, exact %.2f, error %.3g of the larger part %.4g",
               refs[10], sol.exact[10], (real'(refs[10]) - sol.exact[10]) / larger[10], larger[10]);
  endtask

  // The weak mover's multiplier lies within 16 bits of the strong one's.
  // Coil 10 carries no kF of mover 3, so the two are independent.
  task automatic weak_mover_sweep();
    int far_forces [8], near_forces [8];
    far_forces  = '{-1, -1, -1, -1, -1, -1, -1, -32436};
    near_forces = '{64, 512, 4096, 16384, 32767, 32767, 4096, -16891};
    plate_span(FAR_ENTRY, 11, 1, 1, 1);
    plate_span(NEAR_ENTRY, 11, 0, -1, -1);
    for (int k = 0; k < COILS; k++) begin
      int weight;
      weight = (k >= 8 && k <= 12) ? 1 : 16384;
      if (cal.weight[k] != weight) write_weight(k, weight);
    end
    for (int n = 0; n < 8; n++) begin
      if (n == 5) plate_entry(FAR_ENTRY, -3, 1, 0);

      // Parts of about 3e10 counts that cancel to -62.5 on coil 10
      if (n == 7) begin
        plate_entry(FAR_ENTRY, 0, -1, -4);
        plate_entry(NEAR_ENTRY, 0, 4, -1);
        write_weight(8, 16384);
        write_weight(9, 2193);
        write_weight(10, 31431);
        write_weight(11, 1142);
      end
      weak_mover_case((n == 7) ? 9 : 10, far_forces[n], near_forces[n], n == 7);
    end
  endtask

  // =========================================================================
  // Solver: loss weight and table entry written during a solve
  // =========================================================================

  // MEM_CMD posted while CFG_VALID is clear, which must not be held, then
  // CFG_VALID set again with the other CTRL bits as they were
  task automatic valid_gap_write(int command, int control, string what);
    int status;
    reg_write(REG_MEM_CMD, command);
    mem_wait_idle($sformatf("a write with CFG_VALID clear (%s)", what), status);
    reg_write(REG_CTRL, control | 4);
  endtask

  // A sharing pair over coils 4 to 7 whose weight of coil 5 flips between
  // two values, the write taken delay cycles after the frame's last nibble.
  // Every value of the set comes from the old weight or every one from the
  // new weight.
  task automatic weight_during_solve(int delay, bit valid_clear = 1'b0);
    scene_t    s;
    solution_t old_set, new_set;
    calib_t    changed;
    int        refs [COILS], ffs [COILS], status, taken, weight, control;
    bit        staged, old_ok, new_ok;
    string     what;
    weight  = (cal.weight[5] == 6000) ? 26000 : 6000;
    changed = cal;
    changed.weight[5] = weight;
    s = empty_scene();
    s.valid[0] = 1; s.pos_hi[0] = 4; s.pos_lo[0] = 16'h3040; s.vel[0] = 1200;  s.thrust[0] = -3279 & 16'hFFFF;
    s.valid[1] = 1; s.pos_hi[1] = 5; s.pos_lo[1] = 16'h30A0; s.vel[1] = -800 & 16'hFFFF; s.thrust[1] = 3740;
    old_set = solve_tables(s, cal);
    new_set = solve_tables(s, changed);
    reg_write(REG_MEM_ADDR, mem_address(MEM_CALIB, 5));
    reg_write(REG_MEM_DATA0 + 3, weight);
    if (valid_clear) begin
      reg_read(REG_CTRL, control);
      frame_and_command(s, delay, control & ~4, taken, REG_CTRL);
      what = $sformatf("weight of coil 5 written %0d to %0d with CFG_VALID cleared %0d cycles after the frame",
                       cal.weight[5], weight, taken);
      valid_gap_write(2 | (8 << 2), control, what);
    end else begin
      frame_and_command(s, delay, 2 | (8 << 2), taken);
      what = $sformatf("weight of coil 5 written %0d to %0d %0d cycles after the frame", cal.weight[5], weight, taken);
    end
    cal = changed;
    solve_end(what, status, staged);
    if (!staged) return;
    read_staged(12'b000000001100, refs, ffs);
    old_ok = set_matches(old_set, 12'b000000001100, refs, ffs);
    new_ok = set_matches(new_set, 12'b000000001100, refs, ffs);
    check(old_ok || new_ok,
          $sformatf("%s: coils 4 to 7 staged %0d %0d %0d %0d, old weight %.1f %.1f %.1f %.1f, new %.1f %.1f %.1f %.1f",
                    what, refs[4], refs[5], refs[6], refs[7], old_set.exact[4], old_set.exact[5], old_set.exact[6],
                    old_set.exact[7], new_set.exact[4], new_set.exact[5], new_set.exact[6], new_set.exact[7]));
  endtask

  // Two movers whose fractions share index TABLE_ENTRY, at coils first and
  // second (a pair when their plates overlap), and entry TABLE_ENTRY + step
  // of u_table0 flipped between the model's value and another by a write
  // taken delay cycles after the frame's last nibble
  localparam int TABLE_ENTRY = 97;

  task automatic entry_during_solve(int delay, int first, int second, int step, bit valid_clear = 1'b0);
    scene_t    s;
    solution_t old_set, new_set;
    int        refs [COILS], ffs [COILS], status, taken, index, kf, ke, mask, control;
    bit        staged, old_ok, new_ok, model;
    string     what, movers;
    index = TABLE_ENTRY + step;
    model = (table_kf_now[0][index] == table_kf(0, index));
    kf    = model ? 12000 : table_kf(0, index);
    ke    = model ? -9000 : table_ke(0, index);
    mask  = 0;
    for (int j = 0; j < 3; j++) begin
      mask[(first + j) / 2]  = 1'b1;
      mask[(second + j) / 2] = 1'b1;
    end
    movers = $sformatf("%s at coils %0d and %0d", (second - first < 3) ? "a pair" : "lone movers", first, second);
    s = empty_scene();
    s.valid[0] = 1; s.pos_hi[0] = first; s.pos_lo[0] = (TABLE_ENTRY << 7) | 30; s.vel[0] = 2500;
    s.thrust[0] = 6000;
    s.valid[1] = 1; s.pos_hi[1] = second; s.pos_lo[1] = (TABLE_ENTRY << 7) | 90; s.vel[1] = -1800 & 16'hFFFF;
    s.thrust[1] = -4500 & 16'hFFFF;
    old_set = solve_tables(s, cal);
    table_kf_now[0][index] = kf;
    table_ke_now[0][index] = ke;
    new_set = solve_tables(s, cal);
    reg_write(REG_MEM_ADDR, mem_address(MEM_TABLE0, index));
    reg_write(REG_MEM_DATA0, kf & 16'h7FFF);
    reg_write(REG_MEM_DATA0 + 1, ke & 16'h7FFF);
    if (valid_clear) begin
      reg_read(REG_CTRL, control);
      frame_and_command(s, delay, control & ~4, taken, REG_CTRL);
      what = $sformatf("u_table0 entry %0d written to kF %0d kE %0d with CFG_VALID cleared %0d cycles after a frame of %s",
                       index, kf, ke, taken, movers);
      valid_gap_write(2 | (3 << 2), control, what);
    end else begin
      frame_and_command(s, delay, 2 | (3 << 2), taken);
      what = $sformatf("u_table0 entry %0d written to kF %0d kE %0d %0d cycles after a frame of %s", index, kf, ke,
                       taken, movers);
    end
    solve_end(what, status, staged);
    if (!staged) return;
    read_staged(mask, refs, ffs);
    old_ok = set_matches(old_set, mask, refs, ffs);
    new_ok = set_matches(new_set, mask, refs, ffs);
    if (!old_ok && !new_ok) begin
      string list;
      list = "";
      for (int k = 0; k < COILS; k++)
        if (mask[k / 2] && old_set.covered[k])
          list = {list, $sformatf(" coil %0d %0d/%0d (old %.1f/%0d, new %.1f/%0d)", k, refs[k], ffs[k],
                                  old_set.exact[k], old_set.ff[k], new_set.exact[k], new_set.ff[k])};
      fail($sformatf("%s: the set mixes the old and the new entry, reference/feed-forward:%s", what, list));
    end
  endtask

  // =========================================================================
  // Solver cases of the copy run
  // =========================================================================

  // Unit loss weights and none on coil 10, from a bring-up of their own.
  // The pacer must be off, since a frame that lands before CFG_VALID would
  // take the first staging half.
  task automatic solver_cases();
    for (int k = 0; k < COILS; k++) cal.weight[k] = 16384;
    cal.weight[10] = 0;
    model_tables();
    bring_up(96, 4);
    reg_write(REG_CTRL, 4);
    wait_periods(1);

    // The bench's solve agrees with the model on the model's tables
    begin
      solution_t ours, theirs;
      peak_scene();
      ours   = solve_tables(scene, cal);
      theirs = solve_frame(scene, cal);
      for (int k = 0; k < COILS; k++)
        check(ours.exact[k] == theirs.exact[k] && ours.ff[k] == theirs.ff[k],
              $sformatf("bench: coil %0d solved to %.2f here, %.2f by the model", k, ours.exact[k], theirs.exact[k]));
    end
    find_newest_half();

    saturation_sweep();

    // Words written during coil assignment, then with CFG_VALID cleared
    // there, the weak mover sweep between the two rounds. Each case task is
    // called from one place, because the coverage build inlines every call
    // and its compiler fails once one function holds too many of them.
    for (int round = 0; round < 2; round++) begin
      bit valid_clear;
      valid_clear = (round == 1);
      if (valid_clear) weak_mover_sweep();
      write_weight(5, 6000);
      for (int delay = valid_clear ? 17 : 4; delay <= (valid_clear ? 34 : 40); delay++)
        weight_during_solve(delay, valid_clear);
      for (int delay = 8; delay <= 42; delay++)
        entry_during_solve(delay, valid_clear ? 4 : 0, valid_clear ? 16 : (delay[0] ? 2 : 12),
                           valid_clear ? delay[0] : delay[1], valid_clear);
    end
  endtask

  // =========================================================================
  // Test: copy
  // =========================================================================

  task automatic test_copy();
    int landed, cycles, c0 [4], c1 [4], b0, b1, covered, shift, first, offset;
    bit seen [-30:30];
    solution_t sol;
    watchdog_periods = 480;
    bring_up(96, 4);
    moderate_scene();
    variant_count = 2;
    enable_drive();
    begin_checking();
    start_pacer();
    wait_periods(2);
    pacer_on = 1'b0;

    // Solve closing from 24 cycles before the burst to its end
    frame_at(scene, (adc_wait_reg + 1200) % PERIOD, landed, cycles);
    for (int j = -30; j <= 30; j++) seen[j] = 1'b0;
    counters_now(c0, b0);
    covered = 0;
    for (int n = 0; n < 26; n++) begin
      int target;
      target = adc_wait_reg + BURST_START - 24 + (n * 48) / 25 - cycles;
      frame_at(variant(scene, n % variant_count), (target + PERIOD) % PERIOD, landed, cycles);
      offset = landed + cycles - (adc_wait_reg + BURST_START);
      if (offset >= -30 && offset <= 30 && !seen[offset]) begin seen[offset] = 1'b1; covered++; end
      if (verbose) $display("NOTE copy frame %0d closes %0d cycles from the burst start", n, offset);
    end
    wait_periods(1);
    counters_now(c1, b1);
    compare_counters(c0, b0, c1, b1, 26, 0, 0);
    $display("FIGURE copy_close_positions %0d", covered);
    check(covered >= 15, $sformatf("solve closed at only %0d distinct cycles around the burst", covered));

    // ADC_WAIT 640, last host word at cycle 2000
    start_pacer();
    set_adc_wait(640);
    pacer_phase = (640 + 620) % PERIOD;
    wait_periods(2);
    pacer_on = 1'b0;
    for (int n = 0; n < 3; n++) frame_at(variant(scene, n % variant_count), 2000, landed, cycles);
    check(landed >= 1995 && landed <= 2010, $sformatf("frame landed at %0d, not near 2000", landed));
    start_pacer();
    wait_periods(4);

    // Solver cases on the bench's own tables, after a reset that takes
    // ADC_WAIT back to 480. rst_n must fall away from a clk edge, or the
    // pin monitor sees it low before it notes the reset.
    pacer_on   = 1'b0;
    checker_on = 1'b0;
    wait_periods(1);
    adc_wait_reg = 480;
    @(negedge clk);
    solver_cases();
  endtask

  // =========================================================================
  // Loop words met by their burst
  // =========================================================================

  // A read of word k of the bank that burst b writes, taken delay cycles
  // after the burst's first issue cycle. Both banks' word k are written
  // with integrator start_integ after burst b - 1, and the current of burst
  // b is raised by half of it, so that the word changes in burst b while
  // its duty stays off the limits. The read must return the word as a read
  // after the burst finds it.
  task automatic loop_read_in_burst(int delay, int coil, int start_integ);
    int b, p, fields [4], settled [4], status, taken;
    wait_phase((adc_wait_reg + BURST_START + 120) % PERIOD);
    b = period + 1;
    p = 1 - bank_of(b);
    ring_patch_burst[ring(b - 1)] = b - 1;
    ring_patch_coil[ring(b - 1)]  = coil;
    ring_patch_integ[ring(b - 1)] = start_integ;
    fields[2] = start_integ;
    mem_write(1 - p, coil, fields, 4'b0100, 1'b0);
    mem_write(p, coil, fields, 4'b0100, 1'b0);
    check(period < b || cyc < period_start[ring(b)] + adc_wait_reg - 20,
          $sformatf("bench: integrator of coil %0d written after the readout of burst %0d began", coil, b));
    adc_extra[coil] = start_integ / 2;
    wait_phase((adc_wait_reg + BURST_START + delay - command_lead()) % PERIOD);
    check(period == b, $sformatf("bench: loop read of coil %0d placed in burst %0d, not %0d", coil, period, b));
    adc_extra[coil] = 0;
    reg_write(REG_MEM_CMD, 32'h3D);
    taken = int'(command_cyc + command_lead() - (period_start[ring(b)] + adc_wait_reg + BURST_START));
    mem_wait_idle("a loop read in a burst", status);
    for (int f = 0; f < 4; f++) reg_read(REG_MEM_DATA0 + f, fields[f]);
    mem_read(p, coil, settled, status);
    check(sext15(settled[2]) != start_integ, $sformatf("bench: burst %0d left the integrator of coil %0d at %0d", b, coil, start_integ));
    check(fields[2] == settled[2] && fields[3] == settled[3],
          $sformatf("u_loop%0d word %0d read %0d cycles into burst %0d: integrator %0d duty %0d, the burst writes %0d %0d (%0d before it)",
                    p, coil, taken, b, sext15(fields[2]), fields[3], sext15(settled[2]), settled[3], start_integ));
  endtask

  // A write of the integrator of word k of the bank that burst b writes,
  // taken delay cycles after its first issue cycle. It lands after the
  // burst, and the written value is restored for the next burst if the
  // burst overwrote it, so that the pin checker keeps following the loop.
  task automatic loop_write_in_burst(int delay, int coil, int value);
    int b, p, fields [4], status, taken;
    wait_phase((adc_wait_reg + BURST_START + 120) % PERIOD);
    b = period + 1;
    p = 1 - bank_of(b);
    reg_write(REG_MEM_ADDR, mem_address(p, coil));
    reg_write(REG_MEM_DATA0 + 2, value & 16'h7FFF);
    ring_patch_burst[ring(b)] = b;
    ring_patch_coil[ring(b)]  = coil;
    ring_patch_integ[ring(b)] = value;
    wait_phase((adc_wait_reg + BURST_START + delay - command_lead()) % PERIOD);
    check(period == b, $sformatf("bench: loop write of coil %0d placed in burst %0d, not %0d", coil, period, b));
    reg_write(REG_MEM_CMD, 2 | (4 << 2));
    taken = int'(command_cyc + command_lead() - (period_start[ring(b)] + adc_wait_reg + BURST_START));
    mem_wait_idle("a loop write in a burst", status);
    mem_read(p, coil, fields, status);
    check(sext15(fields[2]) == value,
          $sformatf("u_loop%0d word %0d written %0d cycles into burst %0d: integrator %0d written, %0d read back",
                    p, coil, taken, b, value, sext15(fields[2])));
    if (sext15(fields[2]) != value) begin
      fields[2] = value;
      mem_write(p, coil, fields, 4'b0100, 1'b0);
    end
  endtask

  // =========================================================================
  // Test: sram
  // =========================================================================

  task automatic test_sram();
    int fields [4], status, value, words [7], landed, cycles, p, expect_fields [4];
    watchdog_periods = 300;
    bring_up(96, 4);
    lone_scene();
    enable_drive();
    begin_checking();
    start_pacer();
    wait_periods(3);
    reg_read(REG_PERIODS, value);
    // PERIODS counts from the first period after reset, as does the bench
    parity_base = (value - period) & 1;

    // Reads and same-value writes during a solve
    words = '{5, 1, 7, 45, 97, 98, 99};
    for (int select = 0; select < 7; select++) begin
      int mask;
      mask = (select >= MEM_TABLE0) ? 3 : 15;
      wait_phase((pacer_phase + 10) % PERIOD);
      mem_read(select, words[select], fields, status);
      check((status & 16'h3C) == 0, $sformatf("parity error reading SRAM %0d word %0d", select, words[select]));
      if (select == MEM_CALIB) begin
        check(fields[0] == (cal.gain[7] & 16'h7FFF) && fields[1] == (cal.offset[7] & 16'h7FFF) &&
              fields[2] == (cal.limit[7] & 16'h7FFF) && fields[3] == (cal.weight[7] & 16'h7FFF),
              "calibration word 7 read back wrong");
      end
      if (select >= MEM_TABLE0)
        check(fields[0] == (table_kf(select - MEM_TABLE0, words[select]) & 16'h7FFF) &&
              fields[1] == (table_ke(select - MEM_TABLE0, words[select]) & 16'h7FFF),
              $sformatf("table %0d entry %0d read back wrong", select - MEM_TABLE0, words[select]));
      if (select == MEM_CALIB || select >= MEM_TABLE0) begin
        wait_phase((pacer_phase + 10) % PERIOD);
        mem_write(select, words[select], fields, mask, 1'b0);
        mem_read(select, words[select], expect_fields, status);
        for (int f = 0; f < 4; f++)
          if (mask[f]) check(expect_fields[f] == fields[f], $sformatf("SRAM %0d field %0d changed by a same-value write", select, f));
      end
    end

    // Loop word across a burst: integrator of coil 20 set in both banks, one
    // bank through a write posted in the burst and the other right after it.
    // Over the two rounds the burst writes one of them itself.
    wait_checked(period - 1);
    for (int q = 0; q < 2; q++) begin
      int burst, value_in;
      value_in = 1200 - 500 * q;
      wait_phase((adc_wait_reg + BURST_START + 3) % PERIOD);
      burst = period;
      reg_write(REG_MEM_ADDR, mem_address(q, 20));
      reg_write(REG_MEM_DATA0 + 2, value_in & 16'h7FFF);
      patch_burst = burst;
      patch_coil  = 20;
      patch_integ = value_in;
      patch_duty  = -1;
      reg_write(REG_MEM_CMD, 2 | (4 << 2));
      mem_wait_idle("a loop write across a burst", status);
      reg_write(REG_MEM_ADDR, mem_address(1 - q, 20));
      reg_write(REG_MEM_CMD, 2 | (4 << 2));
      mem_wait_idle("a loop write", status);
      check(period == burst, "bench: loop writes not done before the next burst");
      wait_checked(burst + 1);
    end

    // A write of the next bank's word that lands just before the burst:
    // the burst then writes the integrator and duty fields itself, so the
    // written integrator does not survive
    wait_phase((adc_wait_reg + BURST_START - 500) % PERIOD);
    snapshot_burst = period;
    p = 1 - bank_of(period);
    reg_write(REG_MEM_ADDR, mem_address(p, 20));
    reg_write(REG_MEM_DATA0 + 2, 3333);
    wait_phase((adc_wait_reg + BURST_START - 12 - command_lead()) % PERIOD);
    check(period == snapshot_burst, "bench: loop write not posted before its burst");
    reg_write(REG_MEM_CMD, 2 | (4 << 2));
    mem_wait_idle("a loop write before a burst", status);
    mem_read(p, 20, fields, status);
    wait_checked(snapshot_burst);
    check(sext15(fields[2]) == snapshot_integ[p][20] && fields[3] == snapshot_duty[p][20],
          $sformatf("loop word 20 written before burst %0d: integrator %0d duty %0d, model %0d %0d",
                    snapshot_burst, sext15(fields[2]), fields[3], snapshot_integ[p][20], snapshot_duty[p][20]));

    // A write of the next bank's word taken while the burst writes that
    // bank waits for the burst and lands after it, so the integrator takes
    // the written value. The other bank gets it right after the burst.
    wait_phase((adc_wait_reg + BURST_START - 500) % PERIOD);
    p = 1 - bank_of(period);
    reg_write(REG_MEM_ADDR, mem_address(p, 21));
    reg_write(REG_MEM_DATA0 + 2, -2222 & 16'h7FFF);
    wait_phase((adc_wait_reg + BURST_START + 14 - command_lead()) % PERIOD);
    patch_burst = period;
    patch_coil  = 21;
    patch_integ = -2222;
    patch_duty  = -1;
    reg_write(REG_MEM_CMD, 2 | (4 << 2));
    mem_wait_idle("a loop write during a burst", status);
    reg_write(REG_MEM_ADDR, mem_address(1 - p, 21));
    reg_write(REG_MEM_CMD, 2 | (4 << 2));
    mem_wait_idle("a loop write", status);
    check(period == patch_burst, "bench: loop writes not done before the next burst");
    wait_checked(patch_burst + 1);

    // A loop word read while the copy writes it holds the reference of the
    // set before or after the copy: the set of one frame is timed, and the
    // read of the next one is posted to meet coil 10 of its copy run
    pacer_on = 1'b0;
    wait_periods(1);
    begin
      int landed, cycles, next_landed, next_cycles, reference;
      solution_t before_copy, after_copy;
      before_copy = solve_frame(variant(scene, 0), cal);
      after_copy  = solve_frame(variant(scene, 1), cal);
      frame_at(variant(scene, 0), (adc_wait_reg + 620) % PERIOD, landed, cycles);
      reg_write(REG_MEM_ADDR, mem_address(MEM_LOOP0, 10));
      fork
        frame_at(variant(scene, 1), (adc_wait_reg + 620) % PERIOD, next_landed, next_cycles);
        begin
          wait_phase((landed + cycles + 29 - command_lead()) % PERIOD);
          reg_write(REG_MEM_CMD, 32'h3D);
        end
      join
      mem_wait_idle("a loop read during a copy", status);
      for (int f = 0; f < 4; f++) reg_read(REG_MEM_DATA0 + f, fields[f]);
      reference = sext15(fields[0]);
      check((status & 16'h3C) == 0 && (current_ok(before_copy, 10, reference) || current_ok(after_copy, 10, reference)),
            $sformatf("loop word 10 read during a copy: reference %0d, sets %.1f and %.1f, MEM_STATUS 0x%02h",
                      reference, before_copy.exact[10], after_copy.exact[10], status));
    end

    // A set that completes during a copy run waits for the next window: one
    // set completes after ADC_WAIT and is copied when the window opens, and
    // the next one completes during that run, some 556 to 613 cycles after
    // ADC_WAIT
    begin
      int landed, cycles, alone, newest;
      solution_t sol;
      frame_at(variant(scene, 0), (adc_wait_reg + 620) % PERIOD, landed, alone);
      wait_phase((adc_wait_reg + 20 - alone - frame_lead() + PERIOD) % PERIOD);
      send_scene(variant(scene, 1), sol);
      wait_phase((adc_wait_reg + 580 - alone - frame_lead()) % PERIOD);
      send_scene(variant(scene, 2), sol);
      repeat (alone + 20) @(posedge clk);
      reg_read(REG_FRAME_PHASE, landed);
      reg_read(REG_SOLVE_CYCLES, cycles);
      refine_newest(landed, cycles);
      check(landed + cycles > adc_wait_reg + 565 && landed + cycles < adc_wait_reg + 600,
            $sformatf("set completed %0d cycles after ADC_WAIT, not inside the copy run", landed + cycles - adc_wait_reg));
      newest = (set_tail + RING - 1) % RING;
      set_lo[newest] = period_start[ring(period)] + PERIOD + adc_wait_reg + BURST_START + 40;
      set_hi[newest] = set_lo[newest];
    end
    start_pacer();
    wait_periods(2);

    // Loop read across a burst returns the state after its writes
    wait_phase((adc_wait_reg + BURST_START + 2) % PERIOD);
    snapshot_burst = period;
    p = 1 - bank_of(period);
    reg_write(REG_MEM_ADDR, mem_address(p, 10));
    reg_write(REG_MEM_CMD, 32'h3D);
    mem_wait_idle("a loop read across a burst", status);
    for (int f = 0; f < 4; f++) reg_read(REG_MEM_DATA0 + f, fields[f]);
    wait_checked(snapshot_burst);
    check(sext15(fields[2]) == snapshot_integ[p][10] && fields[3] == snapshot_duty[p][10],
          $sformatf("loop word 10 read across burst %0d: integrator %0d duty %0d, model %0d %0d",
                    snapshot_burst, sext15(fields[2]), fields[3], snapshot_integ[p][10], snapshot_duty[p][10]));

    // SPI reads and integrator writes of the loop word that the burst
    // writes, taken 0 to 20 cycles into it. A spare period after every odd
    // delay takes the next two to the other bank.
    for (int delay = 0; delay <= 20; delay++) begin
      loop_read_in_burst(delay, 16 + delay % 4, 400 + 10 * delay);
      loop_write_in_burst(delay, 20 + delay % 4, (delay[0] ? -1 : 1) * (2500 + 150 * delay));
      if (delay[0]) wait_periods(1);
    end
    wait_periods(4);

    // Parity injection on every SRAM
    words = '{40, 40, 40, 39, 400, 400, 400};
    for (int select = 0; select < 7; select++) begin
      int mask, original [4];
      mask = (select >= MEM_TABLE0) ? 3 : 15;
      // a word the host never wrote may hold bad parity from power-up
      watch_on = 1'b0;
      mem_read(select, words[select], original, status);
      mem_write(select, words[select], original, mask, 1'b1);
      mem_read(select, words[select], fields, status);
      check(((status >> 2) & 15) == mask,
            $sformatf("SRAM %0d: parity flags %b after flipping fields %b", select, (status >> 2) & 15, mask));
      expect_fault(select, $sformatf("parity on SRAM %0d", select));
      mem_write(select, words[select], original, mask, 1'b0);
      clear_fault(16'h7FF, $sformatf("parity on SRAM %0d", select));
      check(gate_en === 2'b11, $sformatf("gates not back after the parity fault of SRAM %0d", select));
      wait_periods(1);
    end
    wait_periods(4);
  endtask

  // =========================================================================
  // Fault causes against a core soft reset
  // =========================================================================

  // A cause is raised at the clk edge that sets it in its unit. FAULT takes
  // it at the next edge and fault_n falls at the edge after, which the
  // bench samples one edge later again.
  localparam int CAUSE_TO_PIN = 3;
  localparam int CAUSE_TRIP   = 0;
  localparam int CAUSE_PARITY = 1;
  localparam int CAUSE_COIL   = 7;

  function automatic int cause_bit(int kind);
    return (kind == CAUSE_TRIP) ? FT_OVERCURRENT : MEM_CALIB;
  endfunction

  // Arms one cause for the next period: a current one count above the limit
  // of coil 7, or field 0 of its calibration word with the parity bit
  // flipped, which reader 0 fetches in every readout. Called after this
  // period's readout, so that the cause is raised once, in the next one.
  task automatic arm_cause(int kind);
    int fields [4];
    if (kind == CAUSE_TRIP) begin
      adc_forced_value[CAUSE_COIL] = cal.limit[CAUSE_COIL] + 1;
      adc_force[CAUSE_COIL] = 1'b1;
    end else begin
      fields[0] = cal.gain[CAUSE_COIL];
      mem_write(MEM_CALIB, CAUSE_COIL, fields, 4'b0001, 1'b1);
    end
  endtask

  task automatic disarm_cause(int kind);
    int fields [4];
    if (kind == CAUSE_TRIP) begin
      adc_force[CAUSE_COIL] = 1'b0;
    end else begin
      fields[0] = cal.gain[CAUSE_COIL];
      mem_write(MEM_CALIB, CAUSE_COIL, fields, 4'b0001, 1'b0);
    end
  endtask

  // The overcurrent current is planned at the readout start, so it is taken
  // back once the target readout runs
  task automatic release_trip(longint at);
    while (cyc < at) @(posedge clk);
    adc_force[CAUSE_COIL] = 1'b0;
  endtask

  // A cause raised at or before edge 1 of a core soft reset is recorded, and
  // none is raised from edge 2 to edge 17. Each cause is first timed alone at
  // the pin, then met by a pulse whose edge 0 lies offset edges before the
  // edge that raises it, from -2 to 2.
  task automatic soft_reset_causes();
    int     fall_phase [2], value, oc_coil;
    longint target, edge0, start;
    bit     recorded;

    pacer_on     = 1'b0;
    checker_on   = 1'b0;
    adc_check_on = 1'b0;
    wait_periods(2);
    measure_soft_reset_delay();
    while (gate_en !== 2'b11) @(posedge clk);
    watch_on = 1'b0;
    wait_periods(1);

    for (int kind = 0; kind < 2; kind++) begin
      string name;
      name = (kind == CAUSE_TRIP) ? "overcurrent trip" : "parity error of a calibration read";

      // Phase of the fault_n fall with no reset
      wait_phase(adc_wait_reg + 700);
      target = period_start[ring(period)] + PERIOD;
      arm_cause(kind);
      fork
        if (kind == CAUSE_TRIP) release_trip(target + adc_wait_reg + 100);
      join_none
      while (cyc < target + adc_wait_reg + 1100) @(posedge clk);
      fall_phase[kind] = int'(fault_fall_cyc - target);
      check(fault_n === 1'b0 && fall_phase[kind] > adc_wait_reg && fall_phase[kind] < adc_wait_reg + 1100,
            $sformatf("bench: no %s seen in the readout, fault_n %b", name, fault_n));
      disarm_cause(kind);
      reg_write(REG_FAULT, 1 << cause_bit(kind));
      wait_periods(1);
      check(fault_n === 1'b1, $sformatf("bench: fault_n %b after the %s was cleared", fault_n, name));
      $display("NOTE %s reaches fault_n %0d cycles after the adc_cnv rise", name, fall_phase[kind]);

      for (int offset = -2; offset <= 2; offset++) begin
        wait_phase(adc_wait_reg + 700);
        check(fault_n === 1'b1, $sformatf("bench: fault_n %b before a %s", fault_n, name));
        target = period_start[ring(period)] + PERIOD;
        arm_cause(kind);
        edge0  = target + fall_phase[kind] - CAUSE_TO_PIN - offset;
        start  = edge0 - soft_reset_delay;
        check(cyc < start - 4, $sformatf("bench: %s armed too late for its soft reset", name));
        fork
          if (kind == CAUSE_TRIP) release_trip(target + adc_wait_reg + 100);
          soft_reset_write(start, 2);
          begin
            while (cyc < edge0 + 2) @(posedge clk);
            resync();
          end
        join

        // The pulse has ended before the next readout of the restarted period
        while (cyc < edge0 + 20) @(posedge clk);
        recorded = (offset <= 1);
        // The gates fall at edge 1, or at edge 0 where FAULT took the cause
        // two edges before
        check(gate_change[0] == edge0 + 2 || (offset == -2 && gate_change[0] == edge0 + 1),
              $sformatf("bench: gate_en fell at sample %0d, core soft reset edge 0 planned at %0d",
                        gate_change[0], edge0));
        check(fault_n === !recorded,
              $sformatf("%s raised %0d edges after edge 0 of a core soft reset: fault_n %b", name, offset, fault_n));
        reg_read(REG_FAULT, value);
        reg_read(REG_OC_COIL, oc_coil);
        check(value == (int'(recorded) << cause_bit(kind)),
              $sformatf("%s raised %0d edges after edge 0 of a core soft reset: FAULT 0x%03h, %s expected", name,
                        offset, value, recorded ? "only its bit" : "none"));
        if (kind == CAUSE_TRIP && recorded)
          check(oc_coil == CAUSE_COIL, $sformatf("OC_COIL %0d after a trip on coil %0d met a core soft reset",
                                                 oc_coil, CAUSE_COIL));
        disarm_cause(kind);
        reg_write(REG_FAULT, 16'h07FF);
        wait_periods(1);
        if (verbose) $display("NOTE %s %0d edges after edge 0: FAULT 0x%03h", name, offset, value);
      end
    end
    reg_read(REG_FAULT, value);
    check(value == 0, $sformatf("FAULT 0x%03h after the soft reset and fault cause sweep", value));
  endtask

  // =========================================================================
  // Test: overcurrent
  // =========================================================================

  // A limit met with an odd gain, one coil of each reader. With a gain of
  // 16383 (one count under 1.0) a raw difference d in 16129..16383 gives
  // d * 16383 = (d - 1) * 2^14 + (2^14 - d), so the corrected current d - 1
  // rests on a fraction under 256/2^14 that the low partial product (bit 8
  // set for these d) carries into it. The current is exact, and its trip is
  // judged one count on each side of the limit.
  localparam int LIMIT_COILS [3] = '{4, 12, 20};
  localparam int LIMIT_GAIN      = 16383;
  localparam int LIMIT_AT        = 16299;

  task automatic odd_gain_trips();
    int value;
    for (int r = 0; r < 3; r++) begin
      int k;
      k = LIMIT_COILS[r];
      adc_force[k] = 1'b1; adc_forced_value[k] = LIMIT_AT;
      wait_periods(3);
      check(adc_correct(adc_raw_for(LIMIT_AT + 1, LIMIT_GAIN, sext15(cal.offset[k])),
                        LIMIT_GAIN, sext15(cal.offset[k])) == LIMIT_AT + 1,
            $sformatf("coil %0d: no raw word for a current of %0d", k, LIMIT_AT + 1));
      reg_read(REG_FAULT, value);
      check(value == 0, $sformatf("FAULT 0x%03h with coil %0d at its limit, gain %0d", value, k, LIMIT_GAIN));
      watch_on = 1'b0;
      adc_forced_value[k] = LIMIT_AT + 1;
      wait_periods(2);
      expect_fault(FT_OVERCURRENT, $sformatf("coil %0d one count above its limit, gain %0d", k, LIMIT_GAIN));
      reg_read(REG_OC_COIL, value);
      check(value == k, $sformatf("OC_COIL %0d, trip on coil %0d", value, k));
      adc_force[k] = 1'b0;
      wait_periods(2);
      clear_fault(1 << FT_OVERCURRENT, "overcurrent");
      wait_periods(3);
    end
  endtask

  task automatic test_overcurrent();
    int value, fields [4];
    watchdog_periods = 150;
    default_config();
    cal.limit[7]  = 3000;
    cal.limit[17] = 2500;
    for (int r = 0; r < 3; r++) begin
      cal.gain[LIMIT_COILS[r]]  = LIMIT_GAIN;
      cal.limit[LIMIT_COILS[r]] = LIMIT_AT;
    end
    bring_up(96, 4);
    lone_scene();
    enable_drive();
    begin_checking();
    start_pacer();
    wait_periods(2);

    // At the limit: no trip
    adc_force[7] = 1'b1; adc_forced_value[7] = 3000;
    wait_periods(3);
    reg_read(REG_FAULT, value);
    check(value == 0, $sformatf("FAULT 0x%03h with a current at its limit", value));

    // One count above: trip on coil 7
    watch_on = 1'b0;
    adc_forced_value[7] = 3001;
    wait_periods(2);
    expect_fault(FT_OVERCURRENT, "current above the limit");
    reg_read(REG_OC_COIL, value);
    check(value == 7, $sformatf("OC_COIL %0d, trip on coil 7", value));

    // A drive enable written while a fault is set is kept, and the gates
    // follow it once the fault is cleared
    reg_write(REG_CTRL, 4);
    reg_write(REG_CTRL, 7);
    reg_read(REG_CTRL, value);
    check(value == 7, $sformatf("CTRL 0x%0h after a drive enable written during a fault", value));
    repeat (40) @(posedge clk);
    check(gate_en === 2'b00, $sformatf("gate_en %b with a fault set after a drive enable write", gate_en));
    adc_force[7] = 1'b0;
    wait_periods(2);
    clear_fault(1 << FT_OVERCURRENT, "overcurrent");
    check(gate_en === 2'b11, "gates not back after clearing the overcurrent");
    wait_periods(3);

    // A negative trip on coil 17 while the cause persists
    watch_on = 1'b0;
    adc_force[17] = 1'b1; adc_forced_value[17] = -2501;
    wait_periods(2);
    expect_fault(FT_OVERCURRENT, "negative current above the limit");
    reg_read(REG_OC_COIL, value);
    check(value == 17, $sformatf("OC_COIL %0d, trip on coil 17", value));
    reg_write(REG_FAULT, 1 << FT_OVERCURRENT);
    wait_periods(1);
    reg_read(REG_FAULT, value);
    check(value[FT_OVERCURRENT], "overcurrent cleared while the current stays high");

    // A clear that meets a new trip, moved across it one clk cycle a period.
    // fault_n rises one cycle after a clear takes effect and falls one cycle
    // after a trip sets the bit, so the pin shows the order of the two. A
    // clear before the trip is undone by it, one in the trip's own cycle
    // leaves the bit set and fault_n low, and a later one clears the bit.
    begin
      longint start, at, trip, delay, rise_before, fall_before;
      wait_phase((adc_wait_reg + 700) % PERIOD);
      start = cyc;
      reg_write(REG_FAULT, 1 << FT_OVERCURRENT);
      while (fault_rise_cyc < start) @(posedge clk);
      delay = fault_rise_cyc - start;
      while (fault_fall_cyc < fault_rise_cyc) @(posedge clk);
      trip = fault_fall_cyc - period_start[ring(period)];
      for (int k = -2; k <= 2; k++) begin
        wait_phase(int'((trip - delay + k - 200 + PERIOD) % PERIOD));
        at = period_start[ring(period)] + trip - delay + k;
        while (cyc < at) @(posedge clk);
        rise_before = fault_rise_cyc;
        fall_before = fault_fall_cyc;
        reg_write(REG_FAULT, 1 << FT_OVERCURRENT);
        while (cyc < at + delay - k + 20) @(posedge clk);
        reg_read(REG_FAULT, value);
        if (k < 0)
          check(fault_rise_cyc == at + delay && fault_fall_cyc > fault_rise_cyc,
                $sformatf("clear %0d cycles before a trip: fault_n rose at %0d and fell at %0d, clear at %0d",
                          -k, fault_rise_cyc, fault_fall_cyc, at + delay));
        else if (k == 0)
          check(fault_rise_cyc == rise_before && fault_fall_cyc == fall_before && fault_n === 1'b0,
                $sformatf("clear in the cycle of a trip: fault_n rose at %0d, clear at %0d", fault_rise_cyc, at + delay));
        else
          check(fault_rise_cyc == at + delay && fault_fall_cyc == fall_before,
                $sformatf("clear %0d cycles after a trip: fault_n rose at %0d, clear at %0d",
                          k, fault_rise_cyc, at + delay));
        check(value[FT_OVERCURRENT] == (k <= 0),
              $sformatf("FAULT 0x%03h after a clear %0d cycles from a trip", value, k));
        // the next trip sets the bit again before the next clear
        if (k > 0) begin
          wait_periods(1);
          wait_phase(int'((trip + 100) % PERIOD));
        end
      end
    end
    adc_force[17] = 1'b0;
    wait_periods(2);
    clear_fault(1 << FT_OVERCURRENT, "overcurrent");
    wait_periods(4);

    odd_gain_trips();

    soft_reset_causes();
  endtask

  // =========================================================================
  // BIST against a held SRAM read bit
  // =========================================================================

  // The SRAM models hold one read bit of the macro whose instance path holds
  // the given part, from their next clock edge on
  string sram_parts [7] = '{"u_loop0.", "u_loop1.", "u_calib.", "u_work.",
                            "g_table[0].", "g_table[1].", "g_table[2]."};

  task automatic bist_to_end(string what, output int result);
    int polls;
    reg_write(REG_BIST, 1);
    reg_read(REG_BIST, result);
    check(result[0] && !result[1] && !result[2], $sformatf("%s: BIST 0x%03h after the start", what, result));
    polls = 0;
    do begin
      reg_read(REG_BIST, result);
      polls++;
    end while (result[0] && polls < 2000);
    check(result[1] && !result[0], $sformatf("%s: BIST 0x%03h, the run did not end", what, result));
  endtask

  // Each SRAM in turn fails alone: BIST reports it and no other, FAULT holds
  // the BIST bit alone, fault_n is low until the bit is cleared, and a run on
  // good SRAMs then passes. Bit 21 of a 64-bit word and bit 9 of a table
  // word are held, at 1 for even select codes and at 0 for odd ones.
  task automatic bist_stuck_bits();
    int result, fault, ctrl;
    if (sram_model_pkg::models == 0 && $test$plusargs("kit_sram_models")) begin
      $display("NOTE PDK SRAM models without read faults: held-bit BIST runs left out");
      return;
    end
    check(sram_model_pkg::models == 7,
          $sformatf("%0d SRAM models with a read fault, 7 expected", sram_model_pkg::models));

    for (int sram = 0; sram < 7; sram++) begin
      string what;
      what = $sformatf("SRAM %0d read bit held", sram);
      sram_model_pkg::hold_read_bit(sram_parts[sram], (sram >= MEM_TABLE0) ? 9 : 21, sram % 2 == 0);
      repeat (4) @(posedge clk);
      bist_to_end(what, result);
      check(((result >> 3) & 7'h7F) == (1 << sram),
            $sformatf("%s: BIST 0x%03h, fail flags %07b", what, result, (result >> 3) & 7'h7F));
      check(!result[2], $sformatf("%s: BIST 0x%03h, start refused", what, result));
      reg_read(REG_FAULT, fault);
      check(fault == (1 << FT_BIST), $sformatf("%s: FAULT 0x%03h, the BIST bit alone expected", what, fault));
      repeat (4) @(posedge clk);
      check(fault_n === 1'b0, $sformatf("%s: fault_n high after a failed run", what));
      reg_read(REG_CTRL, ctrl);
      check(ctrl == 0, $sformatf("%s: CTRL 0x%0h after a failed run", what, ctrl));
      check(gate_en === 2'b00, $sformatf("%s: gate_en %b after a failed run", what, gate_en));

      // The bit clears, since its cause is the end of the run alone
      reg_write(REG_FAULT, 1 << FT_BIST);
      reg_read(REG_FAULT, fault);
      check(fault == 0, $sformatf("%s: FAULT 0x%03h after clearing the BIST bit", what, fault));
      repeat (4) @(posedge clk);
      check(fault_n === 1'b1, $sformatf("%s: fault_n low after FAULT was cleared", what));
      sram_model_pkg::release_read_bit();
    end

    repeat (4) @(posedge clk);
    bist_to_end("good SRAMs after held bits", result);
    check(result == 2, $sformatf("BIST 0x%03h on good SRAMs after runs with held bits", result));
    reg_read(REG_FAULT, fault);
    check(fault == 0, $sformatf("FAULT 0x%03h after a passing run", fault));
    check(fault_n === 1'b1, "fault_n low after a passing run");
  endtask

  // =========================================================================
  // Frames held by CFG_VALID and BIST
  // =========================================================================

  // SOLVE_CYCLES counts from the frame's arrival, taken as the bench's
  // landing estimate of frame_lead(), to the last staged write. The frame
  // waits for CFG_VALID, whose write is taken at the estimate of
  // command_lead(), and then takes the cycles of the same solve alone. Each
  // estimate is within two cycles of its edge, and the solve may start a
  // cycle or two apart from one after an arrival, so WAIT_WINDOW cycles
  // either side hold the pin-level measurement.
  localparam int WAIT_WINDOW = 8;
  localparam int SOLVE_SATURATED = 65535;

  function automatic void judge_wait(string what, int cycles, longint arrival, longint valid, int alone);
    longint expected;
    expected = valid - arrival + alone;
    $display("NOTE %s: SOLVE_CYCLES %0d, %0d from the arrival", what, cycles, expected);
    if (expected - WAIT_WINDOW > SOLVE_SATURATED)
      check(cycles == SOLVE_SATURATED,
            $sformatf("%s: SOLVE_CYCLES %0d, the latency from the arrival is %0d, saturated %0d",
                      what, cycles, expected, SOLVE_SATURATED));
    else
      check(cycles >= expected - WAIT_WINDOW && cycles <= expected + WAIT_WINDOW,
            $sformatf("%s: SOLVE_CYCLES %0d, the latency from the arrival is %0d to %0d",
                      what, cycles, expected - WAIT_WINDOW, expected + WAIT_WINDOW));
  endfunction

  // CFG_VALID clear, the frame, then CFG_VALID set at a quiet phase at
  // least wait cycles after its arrival
  task automatic frame_before_valid(int wait_cycles, int alone);
    int     taken, cycles;
    longint arrival, valid;
    reg_write(REG_CTRL, 0);
    wait_phase((adc_wait_reg + 620 - frame_lead() + PERIOD) % PERIOD);
    frame_and_command(scene, 0, -1, taken);
    arrival = link_end_cyc + 6;
    while (cyc < arrival + wait_cycles) @(posedge clk);
    wait_phase((adc_wait_reg + 620 - command_lead() + PERIOD) % PERIOD);
    reg_write(REG_CTRL, 4);
    valid = command_cyc + command_lead();
    repeat (alone + 200) @(posedge clk);
    reg_read(REG_SOLVE_CYCLES, cycles);
    judge_wait($sformatf("frame held %0d cycles by CFG_VALID", valid - arrival), cycles, arrival, valid, alone);
  endtask

  // A frame that arrives some 1,000 cycles into BIST, solved once the host
  // has reloaded calibration and tables and set CFG_VALID some 55,000 cycles
  // after the frame
  task automatic frame_during_bist(int alone);
    int     taken, cycles, value, frames, polls;
    longint start, arrival, valid;
    reg_read(REG_FRAMES, frames);
    reg_write(REG_BIST, 1);
    start = command_cyc + command_lead();
    reg_read(REG_BIST, value);
    check(value[0], $sformatf("BIST 0x%03h after a start with the gates off", value));
    while (cyc < start + 1000 - frame_lead()) @(posedge clk);
    frame_and_command(scene, 0, -1, taken);
    arrival = link_end_cyc + 6;
    polls = 0;
    do begin
      reg_read(REG_BIST, value);
      polls++;
    end while (value[0] && polls < 2000);
    check(value == 2, $sformatf("BIST 0x%03h after the run that a frame met", value));
    check(arrival < cyc, "bench: BIST ended before the frame arrived");
    wait_init_done();
    load_calibration();
    load_tables(96, 4);
    while (cyc < arrival + 55000) @(posedge clk);
    wait_phase((adc_wait_reg + 620 - command_lead() + PERIOD) % PERIOD);
    reg_write(REG_CTRL, 4);
    valid = command_cyc + command_lead();
    repeat (alone + 200) @(posedge clk);
    reg_read(REG_SOLVE_CYCLES, cycles);
    judge_wait($sformatf("frame that arrived %0d cycles into BIST, CFG_VALID %0d cycles later", arrival - start,
                         valid - arrival), cycles, arrival, valid, alone);
    reg_read(REG_FRAMES, value);
    check(value == frames + 1, $sformatf("FRAMES %0d after one frame during BIST, %0d before", value, frames));
  endtask

  // =========================================================================
  // Test: bist
  // =========================================================================

  task automatic test_bist();
    int value, polls, alone, taken;
    watchdog_periods = 300;
    bring_up(96, 4);
    lone_scene();
    enable_drive();
    begin_checking();
    start_pacer();
    wait_periods(2);

    // Refused with a gate enable on
    reg_write(REG_BIST, 1);
    reg_read(REG_BIST, value);
    check(value[2] && !value[0], $sformatf("BIST 0x%03h: start not refused with the gates on", value));
    check(gate_en === 2'b11, "BIST start with gates on dropped them");

    // Gates off, start, drive enable ignored while running. The run lasts
    // about 5,130 cycles and is started so that it ends some 700 cycles
    // after ADC_WAIT, past the start of that period's burst.
    pacer_on = 1'b0;
    watch_on = 1'b0;
    reg_write(REG_CTRL, 4);
    repeat (20) @(posedge clk);
    checker_on = 1'b0;
    wait_phase((adc_wait_reg + 128) % PERIOD);
    reg_write(REG_BIST, 1);
    reg_read(REG_BIST, value);
    check(value[0], $sformatf("BIST 0x%03h: not busy after start", value));
    reg_read(REG_STATUS, value);
    check(value[ST_BIST_BUSY], "STATUS.BIST_BUSY not set");
    reg_write(REG_CTRL, 7);
    polls = 0;
    fork
      begin
        do begin
          reg_read(REG_BIST, value);
          polls++;
        end while (value[0] && polls < 2000);
      end
      begin
        while (polls < 2000 && !(value[1] && !value[0])) begin
          @(posedge clk);
          if (gate_en !== 2'b00 || pwm !== 24'h0) begin
            fail("gate or PWM output on during BIST");
            break;
          end
        end
      end
    join
    check(value[1] && !value[0], $sformatf("BIST 0x%03h: not done", value));
    check(((value >> 3) & 7'h7F) == 0, $sformatf("BIST 0x%03h: SRAM failures reported", value));

    // The run ends after the burst start of its period. No unit reads an
    // SRAM that BIST left behind: the burst waits for the init pass, and the
    // readers and the solver for CFG_VALID, which BIST cleared.
    begin
      int phase, fault;
      phase = int'(cyc - period_start[ring(period)]);
      reg_read(REG_FAULT, fault);
      check(phase > adc_wait_reg + BURST_START + 30 && phase < adc_wait_reg + 1100,
            $sformatf("BIST seen done %0d cycles into the period, not after its burst", phase));
      check(fault == 0, $sformatf("FAULT 0x%03h after BIST, no parity fault expected", fault));
    end
    reg_read(REG_CTRL, value);
    check(value == 0, $sformatf("CTRL 0x%0h after BIST, CFG_VALID and drive enables must be clear", value));
    repeat (200) @(posedge clk);
    check(gate_en === 2'b00, "gates on after BIST");

    // A second run clears DONE and REFUSED at its start
    reg_write(REG_BIST, 1);
    reg_read(REG_BIST, value);
    check(value[0] && !value[1] && !value[2], $sformatf("BIST 0x%03h: DONE or REFUSED kept by a new start", value));
    polls = 0;
    do begin
      reg_read(REG_BIST, value);
      polls++;
    end while (value[0] && polls < 2000);
    check(value == 2, $sformatf("BIST 0x%03h after the second run", value));

    // Runs with one SRAM failing
    bist_stuck_bits();

    // Bring-up after BIST: the tables and the calibration, then CFG_VALID.
    // The readers then fetch good calibration in every readout.
    wait_init_done();
    load_calibration();
    load_tables(96, 4);
    load_gains();
    reg_write(REG_CTRL, 4);
    wait_periods(2);
    reg_read(REG_FAULT, value);
    check(value == 0, $sformatf("FAULT 0x%03h after BIST and the bring-up writes", value));
    reg_read(REG_CTRL, value);
    check(value == 4, $sformatf("CTRL 0x%0h after the bring-up that follows BIST", value));

    // BIST started while a solve runs. The start stops the solve, and after
    // the run and the bring-up FAULT is clear; the frames that follow the
    // reload at the end of the run are checked against the model.
    begin
      solution_t sol;
      longint    sent;
      send_scene(scene, sol);
      sent = link_end_cyc;
      reg_write(REG_BIST, 1);
      check(cyc - sent < 300, $sformatf("bench: BIST started %0d cycles after the frame, not during its solve",
                                        cyc - sent));
      reg_read(REG_STATUS, value);
      check(value[ST_BIST_BUSY] && !value[ST_SOLVING], $sformatf("STATUS 0x%03h after a BIST start during a solve", value));
      polls = 0;
      do begin
        reg_read(REG_BIST, value);
        polls++;
      end while (value[0] && polls < 2000);
      check(value == 2, $sformatf("BIST 0x%03h after a run started during a solve", value));
      resync(1'b0);
      wait_init_done();
      load_calibration();
      load_tables(96, 4);
      reg_write(REG_CTRL, 4);
      wait_periods(2);
      reg_read(REG_FAULT, value);
      check(value == 0, $sformatf("FAULT 0x%03h after BIST during a solve and the bring-up writes", value));
    end

    // A core soft reset while a posted write waits for BIST: the run stops
    // with its result cleared, the write lands after the pulse and the init
    // pass on the SRAM it was posted to, and the register file keeps its
    // values
    adc_check_on = 1'b0;
    begin
      int status, fields [4];
      reg_write(REG_BIST, 1);
      reg_write(REG_MEM_ADDR, mem_address(MEM_CALIB, 3));
      for (int f = 0; f < 4; f++) reg_write(REG_MEM_DATA0 + f, 1111 * (f + 1));
      reg_write(REG_MEM_CMD, 2 | (15 << 2));
      reg_read(REG_MEM_STATUS, status);
      check(status[0], $sformatf("MEM_STATUS 0x%02h: a write posted during BIST is not held", status));
      // the held write keeps the address it was posted with
      reg_write(REG_MEM_ADDR, mem_address(MEM_WORK, 9));
      reg_write(REG_SOFT_RESET, 2);
      resync(1'b0);
      mem_wait_idle("a write held by BIST and a core soft reset", status);
      reg_read(REG_BIST, value);
      check(value == 0, $sformatf("BIST 0x%03h after a core soft reset stopped the run", value));
      reg_read(REG_KP, value);
      check(value == gains.kp, $sformatf("KP 0x%04h after a core soft reset", value));
      mem_read(MEM_CALIB, 3, fields, status);
      for (int f = 0; f < 4; f++)
        check(fields[f] == 1111 * (f + 1),
              $sformatf("field %0d of a write held by BIST reads %0d after a core soft reset", f, fields[f]));
    end

    // Reload and run again
    resync(1'b0);
    wait_init_done();
    load_calibration();
    load_tables(96, 4);
    wait_periods(2);
    adc_check_on = 1'b1;
    enable_drive();
    begin_checking();
    start_pacer();
    wait_periods(6);

    // Frames held by CFG_VALID and by BIST, with the gates off
    pacer_on = 1'b0;
    watch_on = 1'b0;
    reg_write(REG_CTRL, 4);
    repeat (20) @(posedge clk);
    checker_on = 1'b0;
    wait_periods(1);
    wait_phase((adc_wait_reg + 620 - frame_lead() + PERIOD) % PERIOD);
    frame_and_command(scene, 0, -1, taken);
    repeat (1500) @(posedge clk);
    reg_read(REG_SOLVE_CYCLES, alone);
    $display("NOTE lone mover solved alone in %0d cycles", alone);
    frame_before_valid(30000, alone);
    frame_before_valid(66000, alone);
    frame_during_bist(alone);
    reg_read(REG_FAULT, value);
    check(value == 0, $sformatf("FAULT 0x%03h after the held frames", value));
  endtask

  // =========================================================================
  // Test: latency
  // =========================================================================

  // Cycles that the requesters ranked above the solver can take from one
  // solve: one copy run (12 reads of u_work), one group of three ADC reader
  // fetches against each of the 12 weight reads of u_calib, and one cycle
  // for each SPI access, which needs 16 spi_sclk periods
  localparam int COPY_TAKES   = 12;
  localparam int READER_TAKES = 36;

  // Four lone movers give the longest solve alone; with the cycles above
  // it makes the worst case
  localparam int SOLVE_ALONE_WORST = 1042;
  localparam int SOLVE_WORST       = SOLVE_ALONE_WORST + COPY_TAKES + READER_TAKES + 12;
  localparam int SOLVE_LIMIT       = 1400;

  // Frame A of scene s completes its set just after the readout starts, so
  // that the set waits for the copy window. Frame B arrives after A's solve,
  // in the readout, so that its weight reads meet the ADC readers and its
  // later steps meet the loop burst and the copy of A's set. Meanwhile SPI
  // posts one command every 16 bits, the highest rate of the port: reads of
  // scratch word 5 of u_work, or first same-value writes of calibration
  // word 4, which reader 0 fetches in that time.
  task automatic contention_solve(scene_t s, int alone, int arrival, bit calib_first, output int cycles);
    int     landed, status, fields [4], reads, bound;
    longint end_b;
    solution_t sol;
    bound = alone + 120;
    wait_phase((adc_wait_reg + 20 - alone - frame_lead() + 2 * PERIOD) % PERIOD);
    send_scene(variant(s, 1), sol, bound);
    fork
      begin
        spi_acquire();
        if (calib_first) begin
          spi_words[0] = 16'(cal.gain[4] & 16'h7FFF);   spi_write_frame(REG_MEM_DATA0, 1);
          spi_words[0] = 16'(cal.offset[4] & 16'h7FFF); spi_write_frame(REG_MEM_DATA0 + 1, 1);
          spi_words[0] = 16'(cal.limit[4] & 16'h7FFF);  spi_write_frame(REG_MEM_DATA0 + 2, 1);
          spi_words[0] = 16'(cal.weight[4] & 16'h7FFF); spi_write_frame(REG_MEM_DATA0 + 3, 1);
          spi_words[0] = 16'(mem_address(MEM_CALIB, 4)); spi_write_frame(REG_MEM_ADDR, 1);
                wait_phase((adc_wait_reg + arrival - command_lead()) % PERIOD);
          for (int n = 0; n < 3; n++) spi_words[n] = 16'h003E;
          spi_write_frame(REG_MEM_CMD, 3);
          reads = (alone - 500) / spi_spacing() + 2;
        end else begin
          reads = (alone + 60) / spi_spacing() + 1;
        end
        spi_words[0] = 16'(mem_address(MEM_WORK, 5));
        spi_write_frame(REG_MEM_ADDR, 1);
        if (!calib_first) wait_phase((adc_wait_reg + arrival - command_lead()) % PERIOD);
        for (int n = 0; n < reads; n++) spi_words[n] = 16'h003D;
        spi_write_frame(REG_MEM_CMD, reads);
        spi_release();
      end
      begin
        wait_phase((adc_wait_reg + arrival - frame_lead()) % PERIOD);
        send_scene(variant(s, 0), sol, bound);
        end_b = link_end_cyc;
      end
    join
    while (cyc < end_b + bound) @(posedge clk);
    reg_read(REG_FRAME_PHASE, landed);
    reg_read(REG_SOLVE_CYCLES, cycles);
    refine_newest(landed & 12'hFFF, cycles);
    if (cycles > max_solve_cycles) max_solve_cycles = cycles;

    // The solve spans the burst and the opening of the copy window
    check(arrival < BURST_START && arrival + cycles > BURST_START + 90,
          $sformatf("solve from %0d to %0d cycles after ADC_WAIT misses the burst and the copy",
                    arrival, arrival + cycles));
    check(cycles >= alone, $sformatf("SOLVE_CYCLES %0d under contention, %0d alone", cycles, alone));
    check(cycles <= alone + COPY_TAKES + READER_TAKES + (cycles + spi_spacing() - 1) / spi_spacing(),
          $sformatf("SOLVE_CYCLES %0d under contention, above %0d alone and what the arbitration allows",
                    cycles, alone));
    check(cycles <= SOLVE_WORST && cycles <= SOLVE_LIMIT,
          $sformatf("SOLVE_CYCLES %0d under contention, above %0d", cycles, SOLVE_WORST));
    mem_wait_idle("reads of u_work during a solve", status);
    check((status & 16'h3C) == 0, $sformatf("MEM_STATUS 0x%02h after reads of u_work during a solve", status));
    if (calib_first) begin
      mem_read(MEM_CALIB, 4, fields, status);
      check(fields[0] == (cal.gain[4] & 16'h7FFF) && fields[1] == (cal.offset[4] & 16'h7FFF) &&
            fields[2] == (cal.limit[4] & 16'h7FFF) && fields[3] == (cal.weight[4] & 16'h7FFF) &&
            (status & 16'h3C) == 0, "calibration word 4 changed by same-value writes in the readout");
    end
    $display("NOTE solve under contention %0d cycles, %0d alone, frame %0d cycles after ADC_WAIT",
             cycles, alone, arrival);
  endtask

  // Reads of u_table0 over SPI against the coil assignment, which reads
  // each entry pair of a table with two grants in a row. Each frame moves
  // the reads one cycle later, so that over as many frames as an SPI access
  // has cycles (94 at 117.5 MHz) an SPI grant meets every cycle of the
  // assignment, the second grant of a pair included. The solve must still
  // end and wait one cycle at most for each grant.
  localparam int SWEEP_READS = 3;

  task automatic table_contention_sweep(int alone);
    int landed, cycles, status, delayed, bound;
    solution_t sol;
    bound   = alone + COPY_TAKES + 40;
    delayed = 0;
    reg_write(REG_MEM_ADDR, mem_address(MEM_TABLE0, 97));
    for (int shift = 0; shift < spi_spacing(); shift++) begin
      wait_phase((adc_wait_reg + 200) % PERIOD);
      fork
        begin
          wait_phase((adc_wait_reg + 620 - command_lead() - 20 + shift) % PERIOD);
          spi_acquire();
          for (int n = 0; n < SWEEP_READS; n++) spi_words[n] = 16'h003D;
          spi_write_frame(REG_MEM_CMD, SWEEP_READS);
          spi_release();
        end
        begin
          wait_phase((adc_wait_reg + 620 - frame_lead()) % PERIOD);
          send_scene(variant(scene, shift % 2), sol, bound);
        end
      join
      while (cyc < link_end_cyc + bound) @(posedge clk);
      reg_read(REG_STATUS, status);
      reg_read(REG_FRAME_PHASE, landed);
      reg_read(REG_SOLVE_CYCLES, cycles);
      check(!status[ST_SOLVING],
            $sformatf("STATUS 0x%03h: solve still running %0d cycles after the frame, first table read at %0d",
                      status, bound, shift - 20));
      if (status[ST_SOLVING]) break;
      refine_newest(landed & 12'hFFF, cycles);
      check(cycles >= alone && cycles <= alone + COPY_TAKES + SWEEP_READS,
            $sformatf("SOLVE_CYCLES %0d with %0d table reads, %0d alone", cycles, SWEEP_READS, alone));
      if (cycles > alone) delayed++;
    end
    mem_wait_idle("reads of u_table0 during a solve", status);
    check((status & 16'h3C) == 0, $sformatf("MEM_STATUS 0x%02h after reads of u_table0 during a solve", status));
    $display("NOTE table reads against the assignment: %0d of %0d solves delayed", delayed, spi_spacing());
  endtask

  // Frames whose assignment meets the ADC readers' calibration fetches at
  // each offset of their 64-cycle spacing, one cycle later each period.
  // Neighbouring coils of each mover carry different loss weights, so a
  // weight read that returns after its entry has ended must not be taken
  // for the next coil's weight. A frame lands on an edge of link_clk, which
  // at 8 ns keeps a fixed phase to clk, so the host runs 100 ppm fast here
  // to let the landing take every alignment to clk.
  task automatic weight_read_sweep(int alone);
    int landed, cycles;
    link_period = 20.0 / (1.0 + 100.0e-6);
    for (int shift = 0; shift < 64; shift++)
      frame_at(scene, (adc_wait_reg + 60 + shift) % PERIOD, landed, cycles, alone + COPY_TAKES + READER_TAKES + 20);
    link_period = 20.0;
  endtask

  task automatic test_latency();
    int value, c0 [4], c1 [4], b0, b1, landed, cycles, lone [2], gap, four_alone;
    longint first_end;
    solution_t sol;
    watchdog_periods = 275;
    bring_up(96, 4);
    // two variants keep the duties in range when either set may be in use
    moderate_scene();
    variant_count = 2;
    enable_drive();
    begin_checking();
    pacer_readback = 1'b1;
    start_pacer();
    wait_periods(4);
    check(max_duty_latency <= LATENCY_MAX, "duty latency above 64 at the default ADC timing");
    $display("NOTE duty latency %0d at ADC_WAIT 480", max_duty_latency);

    // A frame that arrives during a solve waits, counted from its own
    // arrival, and leaves the running solve alone. The two frames differ in
    // speed, and the first set is timed to serve the next burst, the
    // second one the burst after it.
    pacer_on = 1'b0;
    pacer_readback = 1'b0;
    vary_speed = 1'b1;
    wait_periods(1);
    for (int v = 0; v < 2; v++) frame_at(variant(scene, v), (adc_wait_reg + 620) % PERIOD, landed, lone[v]);
    wait_phase((adc_wait_reg + 1020 - frame_lead() + PERIOD) % PERIOD);
    send_scene(variant(scene, 1), sol);
    first_end = link_end_cyc;
    send_scene(variant(scene, 0), sol, 2 * 920);
    vary_speed = 1'b0;
    gap = int'(link_end_cyc - first_end);
    repeat (2 * 920) @(posedge clk);
    reg_read(REG_FRAME_PHASE, landed);
    reg_read(REG_SOLVE_CYCLES, cycles);
    refine_newest(landed & 12'hFFF, cycles);
    check(gap < lone[1], $sformatf("second frame %0d cycles after the first, not during its solve", gap));
    check(cycles >= lone[1] - gap + lone[0] && cycles <= lone[1] - gap + lone[0] + 8,
          $sformatf("SOLVE_CYCLES %0d for a frame that waited, model %0d", cycles, lone[1] - gap + lone[0]));
    $display("NOTE waiting frame: SOLVE_CYCLES %0d, alone %0d and %0d, gap %0d", cycles, lone[1], lone[0], gap);
    $display("FIGURE waited_solve_cycles %0d", cycles);
    pacer_readback = 1'b1;
    start_pacer();
    wait_periods(2);

    // Worst contention, for two sharing pairs and for four lone movers, the
    // longest solve; a pair with two lone movers is timed alone
    pacer_on = 1'b0;
    pacer_readback = 1'b0;
    begin
      scene_t kept;
      string  movers;
      int     alone;
      kept = scene;
      for (int kind = 0; kind < 3; kind++) begin
        case (kind)
          1: begin lone_four_scene(); movers = "four lone movers"; end
          2: begin pair_lone_scene(); movers = "a pair and two lone movers"; end
          default: movers = "two pairs";
        endcase
        frame_at(scene, (adc_wait_reg + 620) % PERIOD, landed, alone, 1150);
        check(alone <= SOLVE_ALONE_WORST, $sformatf("solve alone %0d cycles, above %0d", alone, SOLVE_ALONE_WORST));
        $display("NOTE solve alone %0d cycles, %s", alone, movers);
        if (kind == 1) four_alone = alone;
        if (kind < 2)
          for (int round = 0; round < 4; round++)
            contention_solve(scene, alone, 150 + 23 * round, round[0], cycles);
      end
      lone_four_scene();
      table_contention_sweep(four_alone);
      weight_read_sweep(four_alone);
      scene = kept;
    end
    pacer_readback = 1'b1;
    start_pacer();
    wait_periods(3);

    // Earliest timing, written below the range
    pacer_readback = 1'b0;
    set_adc_wait(20);
    pacer_phase = (adc_wait_reg + 620) % PERIOD;
    wait_periods(2);
    counters_now(c0, b0);
    wait_periods(4);
    counters_now(c1, b1);
    compare_counters(c0, b0, c1, b1, (c1[0] - c0[0]) & 16'hFFFF, 0, 0);

    // Latest timing, written above the range: transfer moves to the valley
    max_duty_latency = 0;
    set_adc_wait(2047);
    pacer_phase = (adc_wait_reg + 620) % PERIOD;
    wait_periods(2);
    pacer_readback = 1'b1;
    counters_now(c0, b0);
    wait_periods(5);
    counters_now(c1, b1);
    compare_counters(c0, b0, c1, b1, (c1[0] - c0[0]) & 16'hFFFF, 0, 0);
    reg_read(REG_DUTY_LATENCY, value);
    check(value <= LATENCY_MAX && value > 0, $sformatf("DUTY_LATENCY %0d at ADC_WAIT 1700", value));
    $display("NOTE duty latency %0d at ADC_WAIT 1700", value);
    $display("FIGURE duty_latency_cycles %0d", max_duty_latency);
    $display("FIGURE solve_cycles %0d", max_solve_cycles);
  endtask

  // =========================================================================
  // Test: errors
  // =========================================================================

  task automatic error_frame(scene_t s, string what, int fault_bit);
    int landed, cycles, value;
    solution_t sol;
    sol = solve_frame(s, cal);
    if (fault_bit >= 0) watch_on = 1'b0;
    frame_at(s, (adc_wait_reg + 620) % PERIOD, landed, cycles);
    check_status_flags(sol, what);
    if (fault_bit >= 0) begin
      expect_fault(fault_bit, what);
      frame_at(scene, (adc_wait_reg + 620) % PERIOD, landed, cycles);
      clear_fault(1 << fault_bit, what);
    end
    wait_periods(2);
  endtask

  task automatic test_errors();
    scene_t s;
    watchdog_periods = 200;
    bring_up(96, 4);
    lone_scene();
    enable_drive();
    begin_checking();
    start_pacer();
    wait_periods(2);
    pacer_on = 1'b0;

    // Chain of three movers
    s = empty_scene();
    s.valid[0] = 1; s.pos_hi[0] = 2; s.pos_lo[0] = 16'h3010; s.thrust[0] = 5000;
    s.valid[1] = 1; s.pos_hi[1] = 4; s.pos_lo[1] = 16'h3050; s.thrust[1] = 5000;
    s.valid[2] = 1; s.pos_hi[2] = 6; s.pos_lo[2] = 16'h3090; s.thrust[2] = 5000;
    error_frame(s, "chain of three movers", FT_SOLVER);

    // Singular pair: two plates on the same coils
    s = empty_scene();
    s.valid[0] = 1; s.pos_hi[0] = 8; s.pos_lo[0] = 16'h3040; s.thrust[0] = 4000;
    s.valid[1] = 1; s.pos_hi[1] = 8; s.pos_lo[1] = 16'h3040; s.thrust[1] = -4000;
    error_frame(s, "singular pair", FT_SOLVER);

    // Mover out of the segment, and a plate over the end of it
    s = empty_scene();
    s.valid[0] = 1; s.pos_hi[0] = 24;    s.pos_lo[0] = 16'h3040; s.thrust[0] = 4000;
    s.valid[1] = 1; s.pos_hi[1] = 16'h0021; s.pos_lo[1] = 16'h3040; s.thrust[1] = 4000;
    s.valid[2] = 1; s.pos_hi[2] = 9;     s.pos_lo[2] = 16'h3040; s.thrust[2] = 6000;
    scene = s;
    error_frame(s, "mover out of the segment", -1);
    s = empty_scene();
    s.valid[0] = 1; s.pos_hi[0] = 22; s.pos_lo[0] = 16'h3040; s.thrust[0] = 3000; s.vel[0] = 400;
    s.valid[1] = 1; s.pos_hi[1] = 9;  s.pos_lo[1] = 16'h3040; s.thrust[1] = 6000;
    scene = s;
    error_frame(s, "plate over the end of the segment", -1);
    s = empty_scene();
    s.valid[0] = 1; s.pos_hi[0] = 9;  s.pos_lo[0] = 16'h3040; s.thrust[0] = 6000;
    s.valid[2] = 1; s.pos_hi[2] = 21; s.pos_lo[2] = 16'h3040; s.thrust[2] = 3000;
    scene = s;
    error_frame(s, "third plate on the last three coils", -1);
    s.pos_hi[2] = 23;
    scene = s;
    error_frame(s, "third plate two coils over the end of the segment", -1);

    // Bits 15:5 of POS_HI put every mover out of the segment, whatever its
    // coil field
    s = empty_scene();
    s.valid[0] = 1; s.pos_hi[0] = 16'h0022; s.pos_lo[0] = 16'h3040; s.thrust[0] = 4000;
    s.valid[1] = 1; s.pos_hi[1] = 16'h0048; s.pos_lo[1] = 16'h3040; s.thrust[1] = -4000;
    s.valid[2] = 1; s.pos_hi[2] = 16'h010E; s.pos_lo[2] = 16'h3040; s.thrust[2] = 5000;
    s.valid[3] = 1; s.pos_hi[3] = 16'h8014; s.pos_lo[3] = 16'h3040; s.thrust[3] = 3000;
    scene = s;
    error_frame(s, "high bits of POS_HI on every mover", -1);
    start_pacer();
    wait_periods(3);
    pacer_on = 1'b0;

    // Current saturation of a lone mover
    s = empty_scene();
    s.valid[0] = 1; s.pos_hi[0] = 12; s.pos_lo[0] = 16'h3040; s.thrust[0] = 32767;
    scene = s;
    error_frame(s, "saturated currents", -1);
    start_pacer();
    wait_periods(4);
  endtask

  // =========================================================================
  // Write frame cut by rst_n
  // =========================================================================

  // A write frame of KP whose logic is reset by rst_n, low from the low
  // phase before rising edge 2 to the one before rising edge release. The
  // host keeps spi_cs_n low and clocks on, and from edge release on its
  // bits are a write command of KI and value. No register may take them.
  task automatic frame_cut_by_reset(int release_edge, int value);
    logic [55:0] head;
    logic [23:0] tail;
    int          total, kp, ki;
    head  = {8'h87, 16'h1357, 16'h2468, 16'h7E7E};
    tail  = {8'h88, value[15:0]};
    total = release_edge - 1 + 24;
    reg_write(REG_KP, 16'h0222);
    reg_write(REG_KI, 16'h0111);

    spi_acquire();
    spi_cs_n = 1'b0;
    #(spi_half);
    for (int e = 1; e <= total; e++) begin
      spi_mosi = (e < release_edge) ? head[56 - e] : tail[23 - (e - release_edge)];
      if (e == 2) begin
        #(spi_half / 2.0);
        rst_n = 1'b0;
        resync();
        #(spi_half / 2.0);
      end else if (e == release_edge) begin
        // low phase stretched, so that rst_n rises with spi_sclk still
        #(1.5 * spi_half);
        rst_n = 1'b1;
        reset_cyc = cyc;
        #(1.5 * spi_half);
      end else #(spi_half);
      spi_sclk = 1'b1;
      #(spi_half);
      spi_sclk = 1'b0;
    end
    spi_cs_n = 1'b1;
    #(2.0 * spi_half);
    spi_release();

    reg_read(REG_KP, kp);
    reg_read(REG_KI, ki);
    check(kp == 0 && ki == 0,
          $sformatf("write frame of KP cut by rst_n from edge 2 to edge %0d: KP 0x%04h KI 0x%04h, reset value 0 expected (KI sent as 0x%04h from edge %0d)",
                    release_edge, kp, ki, value, release_edge));
    reg_write(REG_KI, value ^ 16'h0F0F);
    reg_read(REG_KI, ki);
    check(ki == ((value ^ 16'h0F0F) & 16'h7FFF),
          $sformatf("KI 0x%04h after a frame that follows the cut one, 0x%04h written", ki, (value ^ 16'h0F0F) & 16'h7FFF));
  endtask

  // =========================================================================
  // Test: registers
  // =========================================================================

  task automatic test_registers();
    int value, values [4];
    int rw_address [11];
    int rw_mask    [11];
    int releases   [6];
    watchdog_periods = 75;
    default_config();
    apply_reset(100.0);

    // Reset values
    reg_read(REG_ID, value);          check(value == 16'h5CC1, $sformatf("ID 0x%04h", value));
    reg_read(REG_CTRL, value);        check(value == 0, $sformatf("CTRL 0x%04h after reset", value));
    reg_read(REG_SOFT_RESET, value);  check(value == 0, $sformatf("SOFT_RESET 0x%04h after reset", value));
    reg_read(REG_ADC_WAIT, value);    check(value == 480, $sformatf("ADC_WAIT %0d after reset", value));
    reg_read(REG_INT_LIM, value);     check(value == 16383, $sformatf("INT_LIM %0d after reset", value));
    reg_read(REG_FRAMES, value);      check(value == 0, $sformatf("FRAMES %0d after reset", value));
    reg_read(REG_CRC_ERRORS, value);  check(value == 0, $sformatf("CRC_ERRORS %0d after reset", value));
    reg_read(REG_OVERWRITES, value);  check(value == 0, $sformatf("OVERWRITES %0d after reset", value));
    reg_read(REG_MEM_STATUS, value);  check((value & 1) == 0, $sformatf("MEM_STATUS 0x%04h after reset", value));
    wait_init_done();

    // Read-write registers and their widths
    rw_address = '{REG_CTRL, REG_ADC_WAIT, REG_KP, REG_KI, REG_INT_LIM, REG_VBUS_SCALE,
                   REG_MEM_ADDR, REG_MEM_DATA0, REG_MEM_DATA0 + 1, REG_MEM_DATA0 + 2, REG_MEM_DATA0 + 3};
    rw_mask    = '{16'h0007, 16'h07FF, 16'h7FFF, 16'h7FFF, 16'h7FFF, 16'hFFFF,
                   16'h71FF, 16'h7FFF, 16'h7FFF, 16'h7FFF, 16'h7FFF};
    adc_check_on = 1'b0;
    for (int n = 0; n < 11; n++) begin
      int pattern;
      pattern = (n == 1) ? 16'h0555 : 16'hFFFF;
      reg_write(rw_address[n], pattern);
      reg_read(rw_address[n], value);
      check(value == (pattern & rw_mask[n]),
            $sformatf("register 0x%02h reads 0x%04h after writing 0x%04h", rw_address[n], value, pattern));
      pattern = (n == 1) ? 16'h02AA : 16'h5A5A;
      reg_write(rw_address[n], pattern);
      reg_read(rw_address[n], value);
      check(value == (pattern & rw_mask[n]),
            $sformatf("register 0x%02h reads 0x%04h after writing 0x%04h", rw_address[n], value, pattern));
    end
    reg_write(REG_CTRL, 0);
    reg_write(REG_ADC_WAIT, 480);
    wait_periods(2);
    adc_check_on = 1'b1;

    // Read-only and unused addresses ignore writes
    reg_write(REG_ID, 0);
    reg_read(REG_ID, value);
    check(value == 16'h5CC1, "ID changed by a write");
    reg_write(REG_FRAMES, 16'h1234);
    reg_read(REG_FRAMES, value);
    check(value == 0, "FRAMES changed by a write");
    for (int address = 16'h14; address < 16'h80; address++) begin
      if (address >= 16'h18 && address <= 16'h1F) continue;
      if (address > 16'h20 && address % 8 != 0) continue;
      reg_write(address, 16'hFFFF);
      reg_read(address, value);
      check(value == 0, $sformatf("unused address 0x%02h reads 0x%04h", address, value));
    end

    // Repeated words: a write frame goes to one address, a read repeats
    spi_acquire();
    spi_words[0] = 16'h0100; spi_words[1] = 16'h0123;
    spi_write_frame(REG_KP, 2);
    spi_read_frame(REG_KP, 2, values);
    spi_release();
    check(values[0] == 16'h0123 && values[1] == 16'h0123,
          $sformatf("KP reads 0x%04h 0x%04h after a two-word write", values[0], values[1]));

    // A cut word has no effect
    spi_acquire();
    spi_words[0] = 16'h0077;
    spi_write_frame(REG_KP, 1, 15);
    spi_release();
    reg_read(REG_KP, value);
    check(value == 16'h0123, $sformatf("KP 0x%04h after a cut write frame", value));

    // Streamed write of a calibration word and posted read back
    for (int f = 0; f < 4; f++) spi_words[f] = 16'(1000 * (f + 1));
    mem_stream(MEM_CALIB, 5, 4);
    reg_read(REG_MEM_ADDR, value);
    check(value == mem_address(MEM_CALIB, 6), $sformatf("MEM_ADDR 0x%04h after one streamed word", value));
    begin
      int fields [4], status;
      mem_read(MEM_CALIB, 5, fields, status);
      for (int f = 0; f < 4; f++)
        check(fields[f] == 1000 * (f + 1), $sformatf("streamed field %0d reads %0d", f, fields[f]));
      for (int f = 0; f < 2; f++) spi_words[f] = 16'(300 + f);
      mem_stream(MEM_TABLE0 + 1, 511, 2);
      reg_read(REG_MEM_ADDR, value);
      check((value & 16'h7000) == (MEM_TABLE0 + 1) << 12, "MEM_ADDR select changed by a table stream");
      mem_read(MEM_TABLE0 + 1, 511, fields, status);
      check(fields[0] == 300 && fields[1] == 301, "streamed table word reads wrong");
      // masked write changes only its fields
      fields = '{11, 22, 33, 44};
      mem_write(MEM_CALIB, 5, fields, 4'b0101, 1'b0);
      mem_read(MEM_CALIB, 5, fields, status);
      check(fields[0] == 11 && fields[1] == 2000 && fields[2] == 33 && fields[3] == 4000,
            $sformatf("masked write gives %0d %0d %0d %0d", fields[0], fields[1], fields[2], fields[3]));
    end

    // FAULT is write-one-to-clear, PERIODS runs
    reg_write(REG_FAULT, 16'h07FF);
    reg_read(REG_FAULT, value);
    check(value == 0, $sformatf("FAULT 0x%03h after clearing", value));
    wait_phase(1000);
    reg_read(REG_PERIODS, values[0]);
    wait_periods(2);
    wait_phase(1000);
    reg_read(REG_PERIODS, values[1]);
    check(((values[1] - values[0]) & 16'hFFFF) == 2, $sformatf("PERIODS advanced by %0d in two periods", values[1] - values[0]));
    check_periods("after the register checks");

    // A read that meets an increment returns the whole count before or after
    // it: PERIODS is sampled about 74 cycles after its read frame starts, and
    // the frame moves across the period start one clk cycle a period, while
    // a write to PERIODS in between is ignored
    begin
      int count_old, reads_new;
      bit was_new;
      reads_new = 0;
      was_new   = 1'b0;
      for (int k = 0; k < 10; k++) begin
        wait_phase(PERIOD - 74 - 5 + k);
        count_old = (cnv_rises - 1) & 16'hFFFF;
        reg_read(REG_PERIODS, value);
        check(value == count_old || value == ((count_old + 1) & 16'hFFFF),
              $sformatf("PERIODS %0d read across the start of period %0d", value, count_old + 1));
        check(!was_new || value != count_old, "PERIODS read across a period start goes back");
        if (value != count_old) begin was_new = 1'b1; reads_new++; end
        reg_write(REG_PERIODS, 0);
      end
      check(reads_new > 0 && reads_new < 10,
            $sformatf("%0d of 10 reads across a period start saw the new count", reads_new));
    end
    reg_read(REG_STATUS, value);
    check(value[ST_INIT_DONE] && !value[ST_GATE_N] && !value[ST_GATE_W], $sformatf("STATUS 0x%03h", value));

    // Write frames of KP cut by rst_n while the host clocks on
    releases = '{9, 16, 21, 24, 30, 37};
    for (int n = 0; n < 6; n++) frame_cut_by_reset(releases[n], 16'h4000 + 16'h0123 * (n + 1));
  endtask

  // =========================================================================
  // Test: loop limits
  // =========================================================================

  task automatic test_loop();
    int value;
    watchdog_periods = 250;
    bring_up(96, 4);
    gains.int_lim = 600;
    // odd, so that the low product reaches the rounding of the integrator
    gains.ki      = 301;
    load_gains();
    lone_scene();
    enable_drive(1'b1, 1'b0);
    begin_checking();
    start_pacer();
    wait_periods(2);

    // Clamped duties and a wound-up integrator on coils without a mover
    adc_force[0] = 1'b1; adc_forced_value[0] = -2000;
    adc_force[1] = 1'b1; adc_forced_value[1] = 2000;
    adc_force[2] = 1'b1; adc_forced_value[2] = -150;
    adc_force[3] = 1'b1; adc_forced_value[3] = 150;
    adc_force[14] = 1'b1; adc_forced_value[14] = -2000;
    wait_periods(6);
    reg_read(REG_STATUS, value);
    check(value[ST_GATE_N] && !value[ST_GATE_W], $sformatf("STATUS 0x%03h with only the north bank on", value));

    // West bank on: its integrators start from zero
    watch_on = 1'b0;
    reg_write(REG_CTRL, 7);
    repeat (40) @(posedge clk);
    gate_expect = 2'b11;
    watch_on    = 1'b1;
    wait_periods(4);
    adc_forced_value[0] = 2000;
    adc_forced_value[1] = -2000;
    wait_periods(4);
    for (int k = 0; k < COILS; k++) adc_force[k] = 1'b0;
    wait_periods(3);

    // North gate cut at every cycle around the rising edges of the idle
    // channels (duty near 587), so that one cut lands just before a PWM
    // edge. The write is taken about 145 cycles after it starts.
    for (int shift = 0; shift < 32; shift++) begin
      watch_on = 1'b0;
      wait_phase(PERIOD - DUTY_MID + 3 - 145 - 16 + shift);
      reg_write(REG_CTRL, 6);
      wait_periods(1);
      reg_write(REG_CTRL, 7);
      repeat (40) @(posedge clk);
      watch_on = 1'b1;
      wait_periods(1);
    end
    reg_read(REG_STATUS, value);
    check(value[ST_GATE_N] && value[ST_GATE_W], $sformatf("STATUS 0x%03h after the gate cuts", value));
  endtask

  // =========================================================================
  // Test selection
  // =========================================================================

  initial begin
    default_config();
    for (int k = 0; k < COILS; k++) begin adc_extra[k] = 0; adc_force[k] = 0; adc_forced_value[k] = 0; end
    for (int n = 0; n < RING; n++) ring_patch_burst[n] = -1;
    scene = empty_scene();
    #1;
    if (!(test_name inside {"workload", "resets", "link", "drift", "copy", "sram", "overcurrent",
                            "bist", "latency", "errors", "registers", "loop"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // Each run has an initial block of its own, so that the simulator builds
  // twelve processes of moderate size rather than one that holds every run
  initial begin #1; if (test_name == "workload")    begin test_workload();    finish_run(); end end
  initial begin #1; if (test_name == "resets")      begin test_resets();      finish_run(); end end
  initial begin #1; if (test_name == "link")        begin test_link();        finish_run(); end end
  initial begin #1; if (test_name == "drift")       begin test_drift();       finish_run(); end end
  initial begin #1; if (test_name == "copy")        begin test_copy();        finish_run(); end end
  initial begin #1; if (test_name == "sram")        begin test_sram();        finish_run(); end end
  initial begin #1; if (test_name == "overcurrent") begin test_overcurrent(); finish_run(); end end
  initial begin #1; if (test_name == "bist")        begin test_bist();        finish_run(); end end
  initial begin #1; if (test_name == "latency")     begin test_latency();     finish_run(); end end
  initial begin #1; if (test_name == "errors")      begin test_errors();      finish_run(); end end
  initial begin #1; if (test_name == "registers")   begin test_registers();   finish_run(); end end
  initial begin #1; if (test_name == "loop")        begin test_loop();        finish_run(); end end

endmodule
