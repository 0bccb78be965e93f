// ===========================================================================
// nufenen_probe_tb.sv  Internal checks of resets, BIST and clock gates
// ===========================================================================

`timescale 1ns/1ps

module nufenen_probe_tb;

  import nufenen_model::*;

  localparam real SHIFT_PERIOD = 40.0;
  localparam real LINK_PERIOD  = 20.0;
  localparam real SPI_HALF     = 25.0;
  localparam int  PULSE        = 16;
  localparam int  CHANNELS     = 24;

  localparam logic [6:0] A_CTRL       = 7'h01;
  localparam logic [6:0] A_FAULT      = 7'h03;
  localparam logic [6:0] A_SOFT_RESET = 7'h04;
  localparam logic [6:0] A_BIST       = 7'h05;
  localparam logic [6:0] A_KP         = 7'h07;
  localparam logic [6:0] A_MEM_ADDR   = 7'h18;
  localparam logic [6:0] A_MEM_CMD    = 7'h19;
  localparam logic [6:0] A_MEM_STATUS = 7'h1A;
  localparam logic [6:0] A_MEM_STREAM = 7'h1B;
  localparam logic [6:0] A_MEM_DATA0  = 7'h1C;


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
  logic [2:0]  adc_sdo    = 3'b000;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic        scan_in    = 1'b0;

  wire         spi_miso;
  wire         adc_sclk;
  wire         adc_cnv;
  wire  [23:0] pwm;
  wire  [1:0]  gate_en;
  wire         fault_n;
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
  // Twin die
  // =========================================================================

  // A second die on the same input pins gives the run without a forced
  // state. Its clocks run only in the probe unused_states, so that it costs
  // the other probes nothing.
  logic        twin_on = 1'b0;
  wire         twin_clk      = clk & twin_on;
  wire         twin_link_clk = link_clk & twin_on;

  wire         twin_spi_miso;
  wire         twin_adc_sclk;
  wire         twin_adc_cnv;
  wire  [23:0] twin_pwm;
  wire  [1:0]  twin_gate_en;
  wire         twin_fault_n;
  wire         twin_scan_out;

  nufenen_chip twin (
    .clk        (twin_clk),
    .rst_n      (rst_n),
    .link_clk   (twin_link_clk),
    .link_frame (link_frame),
    .link_data  (link_data),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (twin_spi_miso),
    .adc_sclk   (twin_adc_sclk),
    .adc_cnv    (twin_adc_cnv),
    .adc_sdo    (adc_sdo),
    .pwm        (twin_pwm),
    .gate_en    (twin_gate_en),
    .fault_n    (twin_fault_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (twin_scan_out)
  );

  // =========================================================================
  // Internal views
  // =========================================================================

  wire       core_soft_rst = dut.u_core.u_spi_regs.core_soft_rst;
  wire       init_done     = dut.u_core.init_done;
  wire       bist_busy     = dut.u_core.bist_busy;
  wire       bist_refused  = dut.u_core.bist_refused;
  wire [1:0] gate_on       = dut.u_core.gate_on;
  wire [1:0] gate_next     = dut.u_core.gate_next;
  wire [1:0] drive_en      = dut.u_core.drive_en;
  wire [6:0] spi_gnt       = dut.u_core.spi_gnt;
  wire       spi_access    = dut.u_core.u_spi_regs.access;

  // Every clock gate of the one-lane build. The runner compares the number
  // with the clock gates that the RTL instantiates.
  localparam int GATES = 17;

  wire [GATES-1:0] gclk = {dut.u_core.u_work.u_gate.gclk,
                           dut.u_core.u_loop1.u_gate.gclk,
                           dut.u_core.u_loop0.u_gate.gclk,
                           dut.u_core.u_link_rx.u_gate.gclk,
                           dut.u_core.u_force_solver.u_gate.gclk,
                           dut.u_core.u_force_solver.u_assign.u_gate.gclk,
                           dut.u_core.u_force_solver.g_lane[0].u_lane.u_gate.gclk,
                           dut.u_core.u_current_loop.u_gate.gclk,
                           dut.u_core.u_calib.u_gate.gclk,
                           dut.u_core.g_table[2].u_table.u_gate.gclk,
                           dut.u_core.g_table[1].u_table.u_gate.gclk,
                           dut.u_core.g_table[0].u_table.u_gate.gclk,
                           dut.u_core.g_reader[2].u_adc_reader.u_gate.gclk,
                           dut.u_core.g_reader[1].u_adc_reader.u_gate.gclk,
                           dut.u_core.g_reader[0].u_adc_reader.u_gate.gclk,
                           dut.u_core.g_pwm[1].u_pwm_bank.u_gate.gclk,
                           dut.u_core.g_pwm[0].u_pwm_bank.u_gate.gclk};

  string gate_names [GATES] = '{"u_core.g_pwm[0].u_pwm_bank.u_gate",
                                "u_core.g_pwm[1].u_pwm_bank.u_gate",
                                "u_core.g_reader[0].u_adc_reader.u_gate",
                                "u_core.g_reader[1].u_adc_reader.u_gate",
                                "u_core.g_reader[2].u_adc_reader.u_gate",
                                "u_core.g_table[0].u_table.u_gate",
                                "u_core.g_table[1].u_table.u_gate",
                                "u_core.g_table[2].u_table.u_gate",
                                "u_core.u_calib.u_gate",
                                "u_core.u_current_loop.u_gate",
                                "u_core.u_force_solver.g_lane[0].u_lane.u_gate",
                                "u_core.u_force_solver.u_assign.u_gate",
                                "u_core.u_force_solver.u_gate",
                                "u_core.u_link_rx.u_gate",
                                "u_core.u_loop0.u_gate",
                                "u_core.u_loop1.u_gate",
                                "u_core.u_work.u_gate"};

  // =========================================================================
  // Run control and verdict
  // =========================================================================

  string  probe_name = "";
  int     failures   = 0;
  // Functional clk period, 8.5106 ns unless +period_ns gives another
  function automatic real applied_period();
    real period_ns = 8.5106;
    void'($value$plusargs("period_ns=%f", period_ns));
    return period_ns;
  endfunction

  real    func_period = applied_period();
  real    clk_period  = func_period;
  bit     clk_on     = 1'b1;
  longint cycle      = 0;

  // Edge 0 of a core soft reset lies this many edges after its frame starts
  longint reset_delay = -1;

  function automatic void fail(string reason);
    failures++;
    if (failures <= 40)
      $error("PROBE FAIL %.3f us %s: %s", $realtime / 1000.0, probe_name, reason);
  endfunction

  function automatic void check(bit condition, string reason);
    if (!condition) fail(reason);
  endfunction

  initial begin
    forever begin
      #(clk_period / 2.0);
      if (clk_on) clk = ~clk;
    end
  end

  initial begin
    #3.1;
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Watchdog in PWM periods of the applied clk, longest for the BIST sweep
  int watchdog_periods = 1000;

  initial begin
    wait (probe_name != "");
    if (probe_name == "bist_requests") watchdog_periods = 4000;
    #(real'(watchdog_periods) * real'(PERIOD) * func_period);
    fail("watchdog expired");
    $fatal(1, "PROBE FAIL %s: watchdog", probe_name);
  end

  // =========================================================================
  // Checks in every run
  // =========================================================================

  // The datapath is cleared at the edges after the pulse register is set,
  // one cycle later than the pulse itself
  logic clear_q = 1'b0;

  always @(posedge clk) clear_q <= core_soft_rst & ~test_mode;

  always @(negedge clk)
    if (rst_n && !test_mode) begin
      if (dut.u_core.dp_clear_q !== clear_q)
        fail($sformatf("dp_clear_q %b, the pulse of the cycle before %b", dut.u_core.dp_clear_q, clear_q));
      if (bist_busy === 1'b1 && gate_on !== 2'b00)
        fail($sformatf("BIST runs with gate enable %b on", gate_on));
      if (spi_gnt !== 7'd0 && (clear_q || init_done !== 1'b1))
        fail($sformatf("SPI grant %b while the units are cleared (clear %b, init_done %b)",
                       spi_gnt, clear_q, init_done));
    end

  // =========================================================================
  // SPI host, mode 0
  // =========================================================================

  task automatic spi_frame(bit write, logic [6:0] address, logic [15:0] data, output logic [15:0] value);
    logic [31:0] bits;
    int          count;
    bits     = write ? {write, address, data, 8'd0} : {write, address, 24'd0};
    count    = write ? 24 : 32;
    value    = '0;
    spi_cs_n = 1'b0;
    for (int index = 0; index < count; index++) begin
      spi_mosi = bits[31 - index];
      #(SPI_HALF);
      if (index >= 16) value[31 - index] = (spi_miso === 1'b1);
      spi_sclk = 1'b1;
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2.0 * SPI_HALF);
  endtask

  task automatic reg_write(logic [6:0] address, logic [15:0] value);
    logic [15:0] unused;
    spi_frame(1'b1, address, value, unused);
  endtask

  task automatic reg_read(logic [6:0] address, output logic [15:0] value);
    spi_frame(1'b0, address, 16'd0, value);
  endtask

  function automatic logic [15:0] mem_address(int select, int word);
    return 16'((select << 12) | (word & 511));
  endfunction

  task automatic mem_wait_idle(string what);
    logic [15:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(A_MEM_STATUS, status);
      polls++;
    end while (status[0] && polls < 100);
    check(!status[0], $sformatf("MEM_STATUS stays busy after %s", what));
  endtask

  task automatic mem_read(int select, int word, output logic [15:0] fields [4]);
    reg_write(A_MEM_ADDR, mem_address(select, word));
    reg_write(A_MEM_CMD, 16'h3D);
    mem_wait_idle("a read");
    for (int f = 0; f < 4; f++) reg_read(A_MEM_DATA0 + 7'(f), fields[f]);
  endtask

  // Calibration of every channel: unity gain, no offset, the highest limit
  // and unity weight, streamed in one frame
  task automatic load_calibration();
    logic [15:0] word [4];
    logic [7:0]  command;
    word     = '{16'h4000, 16'h0000, 16'h7FFF, 16'h4000};
    command  = {1'b1, A_MEM_STREAM};
    reg_write(A_MEM_ADDR, mem_address(MEM_CALIB, 0));
    spi_cs_n = 1'b0;
    for (int index = 0; index < 8 + 64 * CHANNELS; index++) begin
      spi_mosi = (index < 8) ? command[7 - index] : word[((index - 8) / 16) % 4][15 - (index - 8) % 16];
      #(SPI_HALF);
      spi_sclk = 1'b1;
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2.0 * SPI_HALF);
  endtask

  // Entries 96 to 99 of every table, which hold the plate of the test scene
  task automatic load_tables();
    logic [7:0] command;
    logic [15:0] word;
    command = {1'b1, A_MEM_STREAM};
    for (int bank = 0; bank < 3; bank++) begin
      reg_write(A_MEM_ADDR, mem_address(MEM_TABLE0 + bank, 96));
      spi_cs_n = 1'b0;
      for (int index = 0; index < 8 + 16 * 8; index++) begin
        if (index < 8) spi_mosi = command[7 - index];
        else begin
          int entry, field;
          entry = 96 + (index - 8) / 32;
          field = ((index - 8) / 16) % 2;
          word  = 16'(((field == 0) ? table_kf(bank, entry) : table_ke(bank, entry)) & 16'h7FFF);
          spi_mosi = word[15 - (index - 8) % 16];
        end
        #(SPI_HALF);
        spi_sclk = 1'b1;
        #(SPI_HALF);
        spi_sclk = 1'b0;
      end
      #(SPI_HALF);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #(2.0 * SPI_HALF);
    end
  endtask

  // One good frame of a lone mover over coils 9 to 11
  int frame_seq = 1;

  task automatic send_frame();
    scene_t      scene;
    logic [15:0] words [FRAME_WORDS];
    scene.seq = frame_seq & 12'hFFF;
    frame_seq++;
    for (int m = 0; m < MOVERS; m++) begin
      scene.valid[m] = (m == 0); scene.pos_hi[m] = 0; scene.pos_lo[m] = 0; scene.vel[m] = 0; scene.thrust[m] = 0;
    end
    scene.pos_hi[0] = 9;
    scene.pos_lo[0] = 16'h3040;
    scene.vel[0]    = 700;
    scene.thrust[0] = 9000;
    frame_words(scene, words);
    @(negedge link_clk);
    for (int c = 0; c < 4 * FRAME_WORDS; c++) begin
      link_frame = 1'b1;
      link_data  = words[c / 4][4 * (3 - c % 4) +: 4];
      @(negedge link_clk);
    end
    link_frame = 1'b0;
    link_data  = 4'h0;
    repeat (4) @(negedge link_clk);
  endtask

  task automatic wait_init_done();
    logic [15:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(7'h02, status);
      polls++;
    end while (!status[0] && polls < 100);
    check(status[0], "INIT_DONE not set");
  endtask

  task automatic bring_up();
    rst_n = 1'b0;
    #200.0;
    @(negedge clk);
    rst_n = 1'b1;
    wait_init_done();
    load_calibration();
    reg_write(A_FAULT, 16'h07FF);
    reg_write(A_CTRL, 16'h0007);
    repeat (40) @(posedge clk);
    check(gate_en === 2'b11, $sformatf("gate_en %b after the bring-up", gate_en));
  endtask

  // Frame started at a falling clk edge, so that the edge that takes the
  // write lies a fixed number of cycles after the start
  longint frame_start = -1;

  task automatic write_at_negedge(logic [6:0] address, logic [15:0] value);
    @(negedge clk);
    frame_start = cycle;
    reg_write(address, value);
  endtask

  // Edge index of the next rise of the pulse register
  task automatic wait_edge0(output longint edge0);
    @(negedge clk);
    while (core_soft_rst !== 1'b1) @(negedge clk);
    edge0 = cycle - 1;
  endtask

  // =========================================================================
  // Probe: clock gates in shift mode
  // =========================================================================

  // With test_mode and scan_en high every gated clock must follow clk, so
  // that the chain shifts through the gated registers whatever their
  // enables hold
  task automatic probe_shift();
    int missed [GATES];
    bring_up();

    // Into shift mode with clk stopped around the rst_n changes
    @(negedge clk);
    clk_on    = 1'b0;
    test_mode = 1'b1;
    rst_n     = 1'b0;
    #100.0;
    rst_n     = 1'b1;
    #10.0;
    scan_en   = 1'b1;
    #10.0;
    clk_period = SHIFT_PERIOD;
    clk_on     = 1'b1;

    missed = '{default: 0};
    repeat (64) begin
      @(posedge clk);
      #(SHIFT_PERIOD / 4.0);
      for (int g = 0; g < GATES; g++) if (gclk[g] !== 1'b1) missed[g]++;
      @(negedge clk);
      #(SHIFT_PERIOD / 4.0);
      for (int g = 0; g < GATES; g++) if (gclk[g] !== 1'b0) missed[g]++;
    end
    for (int g = 0; g < GATES; g++)
      check(missed[g] == 0, $sformatf("%s misses clk in %0d of 128 shift half cycles", gate_names[g], missed[g]));
    $display("NOTE %0d clock gates checked in shift mode", GATES);

    // Out of test mode with rst_n low
    @(negedge clk);
    scan_en = 1'b0;
    clk_on  = 1'b0;
    rst_n   = 1'b0;
    #10.0;
    test_mode  = 1'b0;
    clk_period = func_period;
    clk_on     = 1'b1;
    #200.0;
    rst_n = 1'b1;
    wait_init_done();
  endtask

  // =========================================================================
  // Probe: BIST start next to a rising gate enable
  // =========================================================================

  // Drives the start of the BIST controller for the one cycle that ends at
  // edge at, and judges the start against the gate state of that cycle. A
  // start is refused when a gate enable is on or rises at that edge.
  int starts_seen [3];                     // accepted, refused with a rising gate, refused with a gate on

  task automatic forced_start(longint at, string what);
    bit on, rising;
    while (cycle < at) @(negedge clk);
    force dut.u_core.bist_start = 1'b1;
    on     = (gate_on !== 2'b00);
    rising = !on && (gate_next !== 2'b00);
    @(negedge clk);
    release dut.u_core.bist_start;
    if (on || rising) begin
      check(bist_refused === 1'b1 && bist_busy === 1'b0,
            $sformatf("%s: start with a gate enable %s not refused (busy %b, refused %b)",
                      what, on ? "on" : "rising", bist_busy, bist_refused));
      starts_seen[on ? 2 : 1]++;
    end else begin
      check(bist_refused === 1'b0 && bist_busy === 1'b1,
            $sformatf("%s: start with the gates off and steady not taken (busy %b, refused %b)",
                      what, bist_busy, bist_refused));
      starts_seen[0]++;
    end
    $display("NOTE %s: gates %s, %s", what, on ? "on" : rising ? "rising" : "off",
             bist_busy === 1'b1 ? "BIST runs" : "refused");
  endtask

  // After a run that was taken, the calibration is written again and the
  // drive enabled, so that the next start meets the gates on
  task automatic recover(logic [15:0] ctrl);
    logic [15:0] value;
    while (bist_busy === 1'b1) @(negedge clk);
    wait_init_done();

    // Gates off while the calibration is written, since the link fault
    // would take a gate enable that stays on for four periods with no frame
    reg_write(A_CTRL, 16'h0000);
    load_calibration();
    reg_write(A_FAULT, 16'h07FF);
    reg_write(A_CTRL, ctrl);
    repeat (40) @(posedge clk);
    reg_read(A_FAULT, value);
    check(value == 0, $sformatf("FAULT 0x%03h before the next BIST start", value));
  endtask

  task automatic probe_bist_start();
    longint edge0, rise, effect, init_delay, ctrl_delay;
    bring_up();
    starts_seen = '{0, 0, 0};

    // init_done rise after a core soft reset, which the gates follow
    write_at_negedge(A_SOFT_RESET, 16'h0002);
    wait_edge0(edge0);
    while (init_done !== 1'b1) @(negedge clk);
    init_delay = cycle - 1 - frame_start;
    $display("NOTE init_done rises %0d edges after its core soft reset frame starts", init_delay);
    repeat (40) @(posedge clk);
    check(gate_en === 2'b11, $sformatf("gate_en %b after the init pass", gate_en));

    for (int offset = -2; offset <= 2; offset++) begin
      write_at_negedge(A_SOFT_RESET, 16'h0002);
      rise = frame_start + init_delay;
      forced_start(rise + offset, $sformatf("start %0d edges from the init_done rise", offset));
      recover(16'h0007);
    end

    // Drive enable written with CFG_VALID set and no fault
    reg_write(A_CTRL, 16'h0004);
    repeat (40) @(posedge clk);
    fork
      write_at_negedge(A_CTRL, 16'h0007);
      begin
        @(negedge clk);
        while (drive_en !== 2'b11) @(negedge clk);
        ctrl_delay = cycle - 1 - frame_start;
      end
    join
    $display("NOTE drive_en takes a CTRL write %0d edges after its frame starts", ctrl_delay);

    for (int offset = -2; offset <= 2; offset++) begin
      reg_write(A_CTRL, 16'h0004);
      repeat (40) @(posedge clk);
      frame_start = -1;
      fork
        write_at_negedge(A_CTRL, 16'h0007);
        begin
          wait (frame_start >= 0);
          effect = frame_start + ctrl_delay;
          forced_start(effect + offset, $sformatf("start %0d edges from a drive enable write", offset));
        end
      join
      recover(16'h0004);
    end

    $display("NOTE BIST starts: %0d taken, %0d refused with a gate rising, %0d refused with a gate on",
             starts_seen[0], starts_seen[1], starts_seen[2]);
    check(starts_seen[0] > 0 && starts_seen[1] > 0 && starts_seen[2] > 0,
          "the offsets missed a start with the gates off, with a gate rising or with a gate on");
  endtask

  // =========================================================================
  // Probe: BIST start against held requests
  // =========================================================================

  // BIST starts in every cycle in which the loop burst, the reference copy or
  // an ADC reader requests an SRAM, with CFG_VALID set and the drives off.
  // After the run and the bring-up writes FAULT must be clear, because no
  // request left standing by BIST may read what the run left behind.
  wire [11:0] p_count   = dut.u_core.p_count;
  wire        unit_reqs = |{dut.u_core.loop_want, dut.u_core.copy_want, dut.u_core.copy_wrk_want,
                            dut.u_core.cal_want};

  // A frame late in the period before gives a set that the copy takes after
  // the burst of the period in which BIST starts
  localparam int FRAME_PHASE_SENT = 1300;

  task automatic next_period_phase(int phase);
    @(negedge clk);
    while (p_count != 12'(phase)) @(negedge clk);
  endtask

  task automatic bring_up_drives_off();
    wait_init_done();
    load_calibration();
    load_tables();
    reg_write(A_CTRL, 16'h0004);
  endtask

  task automatic probe_bist_requests();
    int          phases [$];
    logic [15:0] value;
    bit          previous;

    bring_up();
    reg_write(A_CTRL, 16'h0000);
    load_tables();
    reg_write(A_CTRL, 16'h0004);

    // Request cycles of one period
    next_period_phase(FRAME_PHASE_SENT);
    send_frame();
    next_period_phase(0);
    previous = 1'b0;
    repeat (PERIOD) begin
      @(negedge clk);
      if (unit_reqs === 1'b1 || previous) phases.push_back(int'(p_count));
      previous = (unit_reqs === 1'b1);
    end
    $display("NOTE %0d request cycles in a period with a copy run", phases.size());
    check(phases.size() >= 24, $sformatf("only %0d request cycles seen in a period", phases.size()));

    foreach (phases[n]) begin
      next_period_phase(FRAME_PHASE_SENT);
      send_frame();
      next_period_phase(phases[n]);
      force dut.u_core.bist_start = 1'b1;
      @(negedge clk);
      release dut.u_core.bist_start;
      check(bist_busy === 1'b1, $sformatf("BIST start at period cycle %0d not taken", phases[n]));
      while (bist_busy === 1'b1) @(negedge clk);
      bring_up_drives_off();
      repeat (2 * PERIOD) @(negedge clk);
      reg_read(A_FAULT, value);
      check(value == 0, $sformatf("FAULT 0x%03h after BIST started at period cycle %0d and the bring-up",
                                  value, phases[n]));
    end
  endtask

  // =========================================================================
  // Probe: SRAM read held by BIST, then a core soft reset
  // =========================================================================

  // A read of u_calib posted during BIST waits for the run and the init pass.
  // A core soft reset at 0 to 2 edges after the init_done rise meets it as
  // it is granted. The read is served once, before or after the pulse, and
  // the parity bits of MEM_STATUS and FAULT agree. The word holds the March
  // background, so the read fails parity.
  task automatic probe_held_read();
    longint      edge0, rise, bist_delay;
    logic [15:0] status, fault, value;

    bring_up();
    measure_reset_delay();
    reg_write(A_CTRL, 16'h0000);

    fork
      write_at_negedge(A_BIST, 16'h0001);
      begin
        @(negedge clk);
        while (bist_busy !== 1'b1) @(negedge clk);
        while (init_done !== 1'b0) @(negedge clk);
        while (init_done !== 1'b1) @(negedge clk);
        bist_delay = cycle - 1 - frame_start;
      end
    join
    $display("NOTE init_done rises %0d edges after the BIST frame starts", bist_delay);

    for (int offset = 0; offset <= 2; offset++) begin
      reg_write(A_FAULT, 16'h07FF);
      write_at_negedge(A_BIST, 16'h0001);
      rise = frame_start + bist_delay;
      reg_write(A_MEM_ADDR, mem_address(MEM_CALIB, 5));
      reg_write(A_MEM_CMD, 16'h003D);
      check(cycle < rise + offset - reset_delay - 4, "bench: the read was posted too late for the soft reset");
      while (cycle < rise + offset - reset_delay - 1) @(negedge clk);
      fork
        write_at_negedge(A_SOFT_RESET, 16'h0002);
        wait_edge0(edge0);
      join
      check(edge0 == rise + offset, $sformatf("bench: soft reset at edge %0d, planned %0d after the init_done rise",
                                              edge0 - rise, offset));
      mem_wait_idle("a read held by BIST");
      reg_read(A_MEM_STATUS, status);
      reg_read(A_FAULT, fault);
      $display("NOTE soft reset %0d edges after init_done: MEM_STATUS 0x%02h FAULT 0x%03h", offset, status, fault);
      check(status[1], $sformatf("soft reset %0d edges after init_done: MEM_STATUS 0x%02h shows no read data",
                                 offset, status));
      check((status[5:2] != 0) == fault[MEM_CALIB],
            $sformatf("soft reset %0d edges after init_done: MEM_STATUS 0x%02h and FAULT 0x%03h disagree on parity",
                      offset, status, fault));
      wait_init_done();
    end
  endtask

  // =========================================================================
  // Probe: SPI accesses inside a core soft reset
  // =========================================================================

  // A request arrives at the register file when the SPI side toggles its
  // request bit with the address and data held. The bench sets those four
  // registers itself, one clk cycle apart from the pulse as it chooses,
  // because two SPI frames lie far more than a pulse apart.
  localparam int KINDS = 3;

  bit    seen_kind [KINDS][PULSE];
  string kind_names [KINDS] = '{"KP write", "SRAM write", "BIST start"};

  logic        inject_toggle;
  logic [6:0]  inject_address;
  logic [15:0] inject_data;

  task automatic inject_request(logic [6:0] address, logic [15:0] data);
    inject_toggle  = ~dut.u_core.u_spi_regs.req_toggle_q;
    inject_address = address;
    inject_data    = data;
    force dut.u_core.u_spi_regs.req_write_q  = 1'b1;
    force dut.u_core.u_spi_regs.req_addr_q   = inject_address;
    force dut.u_core.u_spi_regs.req_data_q   = inject_data;
    force dut.u_core.u_spi_regs.req_toggle_q = inject_toggle;
    #1.0;
    release dut.u_core.u_spi_regs.req_write_q;
    release dut.u_core.u_spi_regs.req_addr_q;
    release dut.u_core.u_spi_regs.req_data_q;
    release dut.u_core.u_spi_regs.req_toggle_q;
  endtask

  task automatic measure_reset_delay();
    longint edge0;
    fork
      write_at_negedge(A_SOFT_RESET, 16'h0002);
      wait_edge0(edge0);
    join
    reset_delay = edge0 - frame_start;
    $display("NOTE core soft reset edge 0 is %0d edges after its frame starts", reset_delay);
    wait_init_done();
  endtask

  // The request is set up in the cycle that ends at edge edge0 + lead, so
  // the register file sees it two edges later through its synchronizer
  task automatic pulse_access(int kind, int lead, int serial);
    longint edge0, taken;
    int     accesses, grants, at;
    logic [15:0] value, fields [4], data [4];
    string  what;

    for (int f = 0; f < 4; f++) data[f] = 16'((serial * 97 + f * 1013) & 16'h7FFF);
    if (kind == 1) begin
      reg_write(A_MEM_ADDR, mem_address(MEM_CALIB, 40));
      for (int f = 0; f < 4; f++) reg_write(A_MEM_DATA0 + 7'(f), data[f]);
    end

    frame_start    = -1;
    edge0          = -1;
    accesses       = 0;
    grants         = 0;
    taken          = -1;
    inject_address = (kind == 0) ? A_KP : (kind == 1) ? A_MEM_CMD : A_BIST;
    fork
      write_at_negedge(A_SOFT_RESET, 16'h0002);
      begin
        wait (frame_start >= 0);
        while (cycle < frame_start + reset_delay + lead) @(negedge clk);
        case (kind)
          0:       inject_request(A_KP, data[0]);
          1:       inject_request(A_MEM_CMD, 16'h003E);
          default: inject_request(A_BIST, 16'h0001);
        endcase
      end
      begin
        wait (frame_start >= 0);
        repeat (reset_delay + lead + 300) begin
          @(negedge clk);
          if (core_soft_rst === 1'b1 && edge0 < 0) edge0 = cycle - 1;
          if (spi_access === 1'b1 && dut.u_core.u_spi_regs.req_addr_q === inject_address) begin
            accesses++;
            taken = cycle;
          end
          if (spi_gnt[MEM_CALIB] === 1'b1) grants++;
        end
      end
    join
    check(edge0 == frame_start + reset_delay,
          $sformatf("core soft reset began %0d edges after its frame, not %0d", edge0 - frame_start, reset_delay));

    // Cycle n of the pulse follows edge n
    at   = int'(taken - edge0) - 1;
    what = $sformatf("%s taken in cycle %0d of a core soft reset", kind_names[kind], at);
    check(accesses == 1, $sformatf("%s: %0d accesses for one request", what, accesses));
    if (at >= 0 && at < PULSE) seen_kind[kind][at] = 1'b1;
    $display("NOTE %s", what);
    if (kind == 0) begin
      reg_read(A_KP, value);
      check(value == data[0], $sformatf("%s: KP reads 0x%04h, written 0x%04h", what, value, data[0]));
    end else if (kind == 2) begin
      // The start is held until the clear ends and then runs, since the
      // gate enables are still off
      reg_read(A_BIST, value);
      check((value[0] || value[1]) && !value[2], $sformatf("%s: BIST 0x%03h, the held start did not run", what, value));
      recover(16'h0007);
    end else begin
      mem_wait_idle(what);
      check(grants == 1, $sformatf("%s: granted %0d times", what, grants));
      mem_read(MEM_CALIB, 40, fields);
      for (int f = 0; f < 4; f++)
        check(fields[f] == data[f], $sformatf("%s: field %0d reads 0x%04h, written 0x%04h", what, f,
                                              fields[f], data[f]));
    end
  endtask

  // The SOFT_RESET write holds the request registers until edge 0 takes it,
  // and the next request needs two more edges through the synchronizer, so
  // no other access is taken in cycle 0 or 1 of the pulse. Requests taken
  // up to ten cycles before edge 0 are in flight when the pulse begins.
  task automatic probe_pulse_access();
    int serial;
    bring_up();
    measure_reset_delay();
    seen_kind = '{default: 1'b0};
    serial = 1;
    for (int kind = 0; kind < KINDS; kind++)
      for (int lead = -10; lead <= PULSE; lead++) begin
        if (lead > -5 && lead < 1) continue;
        if (kind == 2 && (lead < 1 || lead > PULSE - 2)) continue;
        pulse_access(kind, lead, serial);
        serial++;
        wait_init_done();
      end
    for (int kind = 0; kind < KINDS; kind++)
      for (int at = 2; at < PULSE; at++)
        if (at < 4 || at >= PULSE - 4)
          check(seen_kind[kind][at], $sformatf("no %s taken in cycle %0d of a core soft reset", kind_names[kind], at));
  endtask

  // =========================================================================
  // Probe: frame arriving inside a core soft reset
  // =========================================================================

  // The CRC word of a good frame leaves the link FIFO in each cycle from 0 to
  // 17 of the pulse. The frame is counted once, is not an overwrite, and is
  // taken by the solver once, after the clear.
  wire frame_new  = dut.u_core.frame_new;
  wire frame_take = dut.u_core.frame_take;

  bit frame_seen [-4:24];

  task automatic frame_trial(int offset, longint delay);
    longint      link_start, edge0, arrival;
    int          takes_in, takes_after, at;
    logic [15:0] frames [2], overwrites [2], cycles;
    reg_read(7'h0C, frames[0]);
    reg_read(7'h0E, overwrites[0]);
    edge0       = -1;
    arrival     = -1;
    takes_in    = 0;
    takes_after = 0;
    fork
      send_frame();
      begin
        @(posedge link_frame);
        link_start = cycle;
        while (cycle < link_start + delay - offset - reset_delay - 1) @(negedge clk);
        write_at_negedge(A_SOFT_RESET, 16'h0002);
      end
      begin
        @(posedge link_frame);
        repeat (4000) begin
          @(negedge clk);
          if (core_soft_rst === 1'b1 && edge0 < 0) edge0 = cycle - 1;
          if (frame_new === 1'b1 && arrival < 0) arrival = cycle - 1;
          if (frame_take === 1'b1 && edge0 >= 0) begin
            if (cycle - 1 <= edge0 + 17) takes_in++;
            else                         takes_after++;
          end
        end
      end
    join
    at = int'(arrival - edge0);
    if (at >= -4 && at <= 24) frame_seen[at] = 1'b1;
    reg_read(7'h0C, frames[1]);
    reg_read(7'h0E, overwrites[1]);
    reg_read(7'h10, cycles);
    $display("NOTE frame in cycle %0d of a core soft reset: taken %0d times in the pulse and %0d after, SOLVE_CYCLES %0d",
             at, takes_in, takes_after, cycles);
    check(frames[1] == frames[0] + 16'd1, $sformatf("frame in cycle %0d of a core soft reset: FRAMES rose by %0d", at,
                                                    frames[1] - frames[0]));
    check(overwrites[1] == overwrites[0], $sformatf("frame in cycle %0d of a core soft reset: OVERWRITES rose by %0d",
                                                    at, overwrites[1] - overwrites[0]));
    if (at >= 0 && at <= 17)
      check(takes_in == 0 && takes_after == 1,
            $sformatf("frame in cycle %0d of a core soft reset: taken %0d times in the pulse and %0d after",
                      at, takes_in, takes_after));
  endtask

  task automatic probe_frame_in_pulse();
    longint link_start, delay;

    bring_up();
    reg_write(A_CTRL, 16'h0004);
    load_tables();
    measure_reset_delay();
    frame_seen = '{default: 1'b0};

    // Cycles from the frame start to its CRC word leaving the FIFO
    fork
      send_frame();
      begin
        @(posedge link_frame);
        link_start = cycle;
        while (frame_new !== 1'b1) @(negedge clk);
        delay = cycle - link_start;
      end
    join
    $display("NOTE a frame leaves the link FIFO %0d cycles after it starts", delay);
    repeat (3000) @(negedge clk);

    // The link clock runs apart from clk, so an offset lands within a cycle
    // of its aim and the misses are tried again
    for (int target = 0; target <= 17; target++)
      for (int attempt = 0; attempt < 8 && !frame_seen[target]; attempt++)
        frame_trial(target + attempt % 3 - 1, delay);
    for (int at = 0; at <= 17; at++)
      check(frame_seen[at], $sformatf("no frame left the link FIFO in cycle %0d of a core soft reset", at));
  endtask

  // =========================================================================
  // Probe: unused state encodings
  // =========================================================================

  // Each state register with codes that no transition reaches is forced to
  // every such code for one cycle while the die drives its coils and copies
  // a new set each period. The register must be idle again at the next edge,
  // and the pins and the enables of every SRAM macro must match the twin
  // die cycle by cycle. The runner compares the number of such registers
  // with the RTL's.
  localparam int RECOVERING = 2;

  string state_names [RECOVERING] = '{"u_ref_copy.state", "u_spi_regs.state_q"};
  int    state_codes [RECOVERING] = '{5, 5};              // codes in use, idle being 0

  // Phase of a quiet cycle: the set of the period before is copied, no solve
  // runs and no SPI access is posted
  localparam int QUIET_PHASE = 200;

  wire [2:0] copy_state = dut.u_core.u_ref_copy.state;
  wire [2:0] spi_state  = dut.u_core.u_spi_regs.state_q;

  function automatic logic [2:0] state_of(int index);
    return (index == 0) ? copy_state : spi_state;
  endfunction

  wire [30:0] pins      = {pwm, gate_en, fault_n, spi_miso, adc_sclk, adc_cnv, scan_out};
  wire [30:0] twin_pins = {twin_pwm, twin_gate_en, twin_fault_n, twin_spi_miso, twin_adc_sclk, twin_adc_cnv,
                           twin_scan_out};

  `define SRAM_ENABLES(die) {die.u_core.u_loop0.u_mem.A_MEN, die.u_core.u_loop0.u_mem.A_WEN, \
                             die.u_core.u_loop1.u_mem.A_MEN, die.u_core.u_loop1.u_mem.A_WEN, \
                             die.u_core.u_calib.u_mem.A_MEN, die.u_core.u_calib.u_mem.A_WEN, \
                             die.u_core.u_work.u_mem.A_MEN,  die.u_core.u_work.u_mem.A_WEN, \
                             die.u_core.g_table[0].u_table.u_mem.A_MEN, die.u_core.g_table[0].u_table.u_mem.A_WEN, \
                             die.u_core.g_table[1].u_table.u_mem.A_MEN, die.u_core.g_table[1].u_table.u_mem.A_WEN, \
                             die.u_core.g_table[2].u_table.u_mem.A_MEN, die.u_core.g_table[2].u_table.u_mem.A_WEN}

  wire [13:0] enables      = `SRAM_ENABLES(dut);
  wire [13:0] twin_enables = `SRAM_ENABLES(twin);

  `undef SRAM_ENABLES

  bit     comparing  = 1'b0;
  longint compared   = 0;
  int     mismatches = 0;

  always @(negedge clk)
    if (comparing) begin
      compared++;
      if (pins !== twin_pins || enables !== twin_enables) begin
        mismatches++;
        if (mismatches <= 5)
          fail($sformatf("pins %08h and SRAM enables %04h, the twin die %08h and %04h", pins, enables,
                         twin_pins, twin_enables));
      end
    end

  // Copy runs of the forced die, counted from their start
  int  copy_runs = 0;
  bit  copy_busy_before = 1'b0;

  always @(negedge clk) begin
    if (dut.u_core.u_ref_copy.copy_busy === 1'b1 && !copy_busy_before) copy_runs++;
    copy_busy_before = (dut.u_core.u_ref_copy.copy_busy === 1'b1);
  end

  logic [2:0] forced_code;

  task automatic force_state(int index, logic [2:0] code);
    @(posedge clk);
    #1.0;
    forced_code = code;
    case (index)
      0:       force dut.u_core.u_ref_copy.state = type(dut.u_core.u_ref_copy.state)'(forced_code);
      default: force dut.u_core.u_spi_regs.state_q = type(dut.u_core.u_spi_regs.state_q)'(forced_code);
    endcase
    #1.0;
    case (index)
      0:       release dut.u_core.u_ref_copy.state;
      default: release dut.u_core.u_spi_regs.state_q;
    endcase
  endtask

  // The forced code stands until the next edge, which must take the
  // register back to idle
  task automatic unused_trial(int index, logic [2:0] code);
    string       what;
    int          runs;
    logic [2:0]  after;
    logic [15:0] fields [4], status;

    what = $sformatf("%s forced to %0d", state_names[index], code);
    next_period_phase(QUIET_PHASE);
    check(state_of(index) === 3'd0, $sformatf("%s: register at %0d before the force", what, state_of(index)));
    force_state(index, code);
    check(state_of(index) === code, $sformatf("%s: register reads %0d in the forced cycle", what, state_of(index)));
    @(posedge clk);
    @(negedge clk);
    after = state_of(index);
    check(after === 3'd0, $sformatf("%s: register at %0d one edge later, not idle", what, after));

    // An SRAM read over SPI and a copy run afterwards
    runs = copy_runs;
    mem_read(MEM_CALIB, 3, fields);
    reg_read(A_MEM_STATUS, status);
    check(status[1] && status[5:2] == 0, $sformatf("%s: MEM_STATUS 0x%02h after a read", what, status));
    check(fields[0] == 16'h4000, $sformatf("%s: calibration gain reads 0x%04h", what, fields[0]));
    next_period_phase(QUIET_PHASE);
    check(copy_runs > runs, $sformatf("%s: no copy run in the period after", what));
    $display("NOTE %s: %0d at the next edge, %0d copy runs after it", what, after, copy_runs - runs);
  endtask

  task automatic probe_unused_states();
    int forced;

    twin_on = 1'b1;
    bring_up();
    reg_write(A_CTRL, 16'h0004);
    load_tables();
    reg_write(A_CTRL, 16'h0007);

    // A frame each period, so that the link fault stays clear and every
    // period copies a new set
    fork
      forever begin
        next_period_phase(FRAME_PHASE_SENT);
        send_frame();
      end
    join_none
    repeat (2) next_period_phase(QUIET_PHASE);
    check(gate_en === 2'b11 && fault_n === 1'b1, $sformatf("gate_en %b fault_n %b before the trials", gate_en,
                                                          fault_n));
    check(copy_runs > 0, "no copy run before the trials");

    comparing = 1'b1;
    forced    = 0;
    for (int index = 0; index < RECOVERING; index++)
      for (int code = state_codes[index]; code < 8; code++) begin
        unused_trial(index, 3'(code));
        forced++;
      end
    comparing = 1'b0;

    check(gate_en === 2'b11 && fault_n === 1'b1, $sformatf("gate_en %b fault_n %b after the trials", gate_en,
                                                          fault_n));
    $display("NOTE %0d unused codes forced, %0d cycles compared with the twin die, %0d differ", forced, compared,
             mismatches);
  endtask

  // =========================================================================
  // Selection
  // =========================================================================

  initial begin
    void'($value$plusargs("probe=%s", probe_name));
    case (probe_name)
      "shift":         probe_shift();
      "bist_start":    probe_bist_start();
      "bist_requests": probe_bist_requests();
      "pulse_access":  probe_pulse_access();
      "held_read":     probe_held_read();
      "frame_in_pulse": probe_frame_in_pulse();
      "unused_states": probe_unused_states();
      default:         fail($sformatf("unknown probe %s", probe_name));
    endcase
    if (failures == 0) $display("PROBE PASS %s", probe_name);
    else               $display("PROBE FAIL %s: %0d failed checks", probe_name, failures);
    $finish;
  end

endmodule
