// ===========================================================================
// scc_core.sv  Segment current controller core
// ===========================================================================

module scc_core #(
  parameter int MAC_LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_clk,
  input  logic        link_frame,
  input  logic [3:0]  link_data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        adc_sclk,
  output logic        adc_cnv,
  input  logic [2:0]  adc_sdo,
  output logic [23:0] pwm,
  output logic [1:0]  gate_en,
  output logic        fault_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out
);

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  logic link_clk_int;
  logic spi_clk_int;

  clock_mux u_link_clk_mux (
    .clk_func (link_clk),
    .clk_test (clk),
    .select   (test_mode),
    .clk_out  (link_clk_int)
  );

  clock_mux u_spi_clk_mux (
    .clk_func (spi_sclk),
    .clk_test (clk),
    .select   (test_mode),
    .clk_out  (spi_clk_int)
  );

  logic rst_core_n;
  logic rst_link_n;
  logic core_soft_rst;
  logic link_soft_rst;
  logic link_rst_in_n;

  // Soft resets are masked in test mode, where every reset follows rst_n
  assign link_rst_in_n = rst_n & ~(link_soft_rst & ~test_mode);

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  reset_sync u_rst_link (
    .clk       (link_clk_int),
    .rst_n     (link_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_link_n)
  );

  // The core soft reset clears the datapath synchronously. Every path from
  // the pulse is then an ordinary clk path through this one register, and
  // no unit is cleared before the faults have sampled its causes.
  logic dp_clear_q;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n)
      dp_clear_q <= 1'b0;
    else
      dp_clear_q <= core_soft_rst & ~test_mode;
  end

  // Placeholder: the scan chain is stitched between these ports after placement
  assign scan_out = test_mode & scan_in;

  // =========================================================================
  // Nets between units
  // =========================================================================

  // period timer
  logic [11:0] p_count;
  logic        period_start;
  logic        period_peak;
  logic        period_parity;
  logic [15:0] periods;

  // link
  logic [17*16-1:0] frame_words;
  logic        frame_new;
  logic        frame_take;
  logic        frame_held;
  logic        frame_good;
  logic        frame_overwrite;
  logic [15:0] frames;
  logic [15:0] crc_errors;
  logic [11:0] frame_phase;

  // register file
  logic [1:0]  drive_en;
  logic        cfg_valid;
  logic        bist_start;
  logic [10:0] fault_clear;
  logic [10:0] adc_wait;
  logic [14:0] kp;
  logic [14:0] ki;
  logic [14:0] int_lim;
  logic [15:0] vbus_scale;

  // faults and gates
  logic [10:0] fault;
  logic [4:0]  oc_coil;
  logic [1:0]  gate_on;
  logic [1:0]  gate_next;
  logic [23:0] pwm_q;

  // BIST
  logic        bist_busy;
  logic        bist_done;
  logic        bist_refused;
  logic [6:0]  bist_result;
  logic        bist_fault;
  logic        bist_en;
  logic [1:0]  bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_bg;
  logic [1:0]  bist_cmp;
  logic        bist_clr;
  logic [6:0]  bist_fail;

  // init pass
  logic [2:0]  init_req;
  logic [2:0]  init_gnt;
  logic [5:0]  init_addr;
  logic        init_done;

  // ADC readers
  logic [2:0]     cal_want;
  logic [2:0]     cal_req;
  logic [2:0]     cal_gnt;
  logic [2:0]     cal_rvalid;
  logic [3*6-1:0] cal_addr;
  logic [3*128-1:0] current_raw;
  logic [2:0]     last_word;
  logic [2:0]     ready;
  logic [2:0]     oc_trip;
  logic [8:0]     oc_channel;

  // current loop
  logic [1:0]   loop_want;
  logic [1:0]   loop_req;
  logic         loop_start;
  logic [1:0]   loop_we;
  logic [11:0]  loop_addr;
  logic [127:0] loop_wdata;
  logic [7:0]   loop_fmask;
  logic [1:0]   loop_gnt;
  logic [1:0]   loop_rvalid;
  logic [127:0] loop_rdata;
  logic         duty_valid;
  logic [4:0]   duty_coil;
  logic [10:0]  duty_value;
  logic         burst_start;
  logic         burst_done;
  logic         burst_active;
  logic [15:0]  duty_latency;
  logic         duty_latency_valid;

  // reference copy
  logic         copy_busy;
  logic         copy_half;
  logic         copy_wrk_want;
  logic         copy_wrk_req;
  logic [5:0]   copy_wrk_addr;
  logic         copy_wrk_gnt;
  logic         copy_wrk_rvalid;
  logic [1:0]   copy_want;
  logic [1:0]   copy_req;
  logic [1:0]   copy_we;
  logic [11:0]  copy_addr;
  logic [127:0] copy_wdata;
  logic [7:0]   copy_fmask;
  logic [1:0]   copy_gnt;
  logic         set_overwrite;
  logic         reuse;

  // solver
  logic [2:0]   tab_want;
  logic [2:0]   tab_req;
  logic [2:0]   tab_gnt;
  logic [2:0]   tab_rvalid;
  logic [3*9-1:0]  tab_addr;
  logic [3*32-1:0] tab_rdata;
  logic         sol_cal_want;
  logic         sol_cal_req;
  logic         sol_cal_gnt;
  logic         sol_cal_rvalid;
  logic [5:0]   sol_cal_addr;
  logic         sol_wrk_want;
  logic         sol_wrk_req;
  logic         sol_wrk_we;
  logic [5:0]   sol_wrk_addr;
  logic [63:0]  sol_wrk_wdata;
  logic [3:0]   sol_wrk_fmask;
  logic         sol_wrk_gnt;
  logic         sol_wrk_rvalid;
  logic         set_done;
  logic         set_half;
  logic         solving;
  logic         range_flag;
  logic         isat_flag;
  logic         chain_flag;
  logic         singular_flag;
  logic         solver_fault;
  logic [15:0]  solve_cycles;
  logic         solve_cycles_valid;

  // SPI port of every SRAM
  logic [6:0]   spi_req;
  logic [6:0]   spi_sram_req;
  logic [6:0]   spi_gnt;
  logic         spi_we;
  logic         spi_pflip;
  logic [8:0]   spi_addr;
  logic [63:0]  spi_wdata;
  logic [3:0]   spi_fmask;

  // SRAM read data and parity
  logic [63:0]  loop0_rdata;
  logic [63:0]  loop1_rdata;
  logic [63:0]  calib_rdata;
  logic [63:0]  work_rdata;
  logic [31:0]  table0_rdata;
  logic [31:0]  table1_rdata;
  logic [31:0]  table2_rdata;
  logic [6:0]   parity_err;

  // =========================================================================
  // Host link and register file
  // =========================================================================

  link_rx u_link_rx (
    .link_clk      (link_clk_int),
    .rst_link_n    (rst_link_n),
    .clk           (clk),
    .rst_n         (rst_core_n),
    .link_soft_rst (link_soft_rst),
    .scan_en       (scan_en),
    .link_frame    (link_frame),
    .link_data     (link_data),
    .p_count       (p_count),
    .frame_words   (frame_words),
    .frame_new     (frame_new),
    .frame_take    (frame_take),
    .frames        (frames),
    .crc_errors    (crc_errors),
    .frame_phase   (frame_phase),
    .overwrite     (frame_overwrite),
    .frame_held    (frame_held),
    .frame_good    (frame_good)
  );

  spi_regs u_spi_regs (
    .spi_sclk           (spi_clk_int),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .clk                (clk),
    .rst_core_n         (rst_core_n),
    .dp_clear           (dp_clear_q),
    .drive_en           (drive_en),
    .cfg_valid          (cfg_valid),
    .link_soft_rst      (link_soft_rst),
    .core_soft_rst      (core_soft_rst),
    .bist_start         (bist_start),
    .fault_clear        (fault_clear),
    .adc_wait           (adc_wait),
    .kp                 (kp),
    .ki                 (ki),
    .int_lim            (int_lim),
    .vbus_scale         (vbus_scale),
    .init_done          (init_done),
    .gate_on            (gate_on),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_refused       (bist_refused),
    .bist_fail          (bist_result),
    .solving            (solving),
    .range_flag         (range_flag),
    .isat_flag          (isat_flag),
    .chain_flag         (chain_flag),
    .singular_flag      (singular_flag),
    .fault              (fault),
    .frame_phase        (frame_phase),
    .frames             (frames),
    .crc_errors         (crc_errors),
    .frame_overwrite    (frame_overwrite),
    .set_overwrite      (set_overwrite),
    .reuse              (reuse),
    .solve_cycles       (solve_cycles),
    .solve_cycles_valid (solve_cycles_valid),
    .duty_latency       (duty_latency),
    .duty_latency_valid (duty_latency_valid),
    .oc_coil            (oc_coil),
    .periods            (periods),
    .mem_req            (spi_req),
    .mem_we             (spi_we),
    .mem_pflip          (spi_pflip),
    .mem_addr           (spi_addr),
    .mem_wdata          (spi_wdata),
    .mem_fmask          (spi_fmask),
    .mem_gnt            (spi_gnt),
    .mem_rdata          ({32'd0, table2_rdata, 32'd0, table1_rdata, 32'd0, table0_rdata,
                          work_rdata, calib_rdata, loop1_rdata, loop0_rdata})
  );

  // =========================================================================
  // Faults, BIST and init pass
  // =========================================================================

  fault_ctrl u_fault_ctrl (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .parity_err    (parity_err),
    .oc_trip       (oc_trip),
    .oc_channel    (oc_channel),
    .solver_fault  (solver_fault),
    .bist_fault    (bist_fault),
    .frame_good    (frame_good),
    .period_start  (period_start),
    .fault_clear   (fault_clear),
    .drive_en      (drive_en),
    .cfg_valid     (cfg_valid),
    .init_done     (init_done),
    .bist_busy     (bist_busy),
    .core_soft_rst (core_soft_rst),
    .fault         (fault),
    .oc_coil       (oc_coil),
    .gate_en       (gate_on),
    .gate_next     (gate_next),
    .fault_n       (fault_n)
  );

  mbist u_mbist (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .clear      (dp_clear_q),
    .start      (bist_start),
    .gate_on    (gate_on),
    .gate_next  (gate_next),
    .busy       (bist_busy),
    .done       (bist_done),
    .refused    (bist_refused),
    .fail       (bist_result),
    .bist_fault (bist_fault),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_cmp   (bist_cmp),
    .bist_clr   (bist_clr),
    .bist_fail  (bist_fail)
  );

  init_clear u_init_clear (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .clear     (dp_clear_q),
    .bist_busy (bist_busy),
    .req       (init_req),
    .addr      (init_addr),
    .gnt       (init_gnt),
    .init_done (init_done)
  );

  // =========================================================================
  // Period timer, ADC readers, current loop and PWM
  // =========================================================================

  period_timer u_period_timer (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .clear        (dp_clear_q),
    .p_count      (p_count),
    .period_start (period_start),
    .peak         (period_peak),
    .parity       (period_parity),
    .periods      (periods)
  );

  // ADC_WAIT takes effect at the next period, so that a write in mid-period
  // never starts a second readout or moves the copy window of this one
  logic [10:0] adc_wait_period;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n)
      adc_wait_period <= 11'd480;
    else if (dp_clear_q)
      adc_wait_period <= adc_wait;
    else if (p_count == 12'd2349)
      adc_wait_period <= adc_wait;
  end

  logic [2:0] reader_sclk;
  logic [2:0] reader_cnv;

  genvar r;
  generate
    for (r = 0; r < 3; r++) begin : g_reader
      adc_reader #(
        .LEAD   (r == 0),
        .READER (r)
      ) u_adc_reader (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .clear      (dp_clear_q),
        .scan_en    (scan_en),
        .cfg_valid  (cfg_valid),
        .p_count    (p_count),
        .adc_wait   (adc_wait_period),
        .sdo        (adc_sdo[r]),
        .adc_sclk   (reader_sclk[r]),
        .adc_cnv    (reader_cnv[r]),
        .cal_req    (cal_want[r]),
        .cal_gnt    (cal_gnt[r]),
        .cal_rvalid (cal_rvalid[r]),
        .cal_addr   (cal_addr[6*r +: 6]),
        .cal_rdata  (calib_rdata),
        .current    (current_raw[128*r +: 128]),
        .last_word  (last_word[r]),
        .ready      (ready[r]),
        .oc_trip    (oc_trip[r]),
        .oc_channel (oc_channel[3*r +: 3])
      );
    end
  endgenerate

  // Only reader 0 drives the ADC pins
  assign adc_sclk = reader_sclk[0];
  assign adc_cnv  = reader_cnv[0];

  // The other readers run in step with reader 0
  logic unused_reader_outputs;

  assign unused_reader_outputs = ^{reader_sclk[2:1], reader_cnv[2:1], last_word[2:1], ready[2:1]};

  // The burst runs only on valid loop state and calibrated currents
  assign loop_start = ready[0] & init_done & cfg_valid;

  // BIST stops the burst, the copy and the solve as the soft reset does.
  // Their requests would otherwise wait through the run and then read what
  // it left, and a loop write blocked by the run would be lost.
  logic unit_clear;
  logic solve_enable;

  assign unit_clear   = dp_clear_q | bist_busy;
  assign solve_enable = cfg_valid & init_done & ~core_soft_rst;

  current_loop u_current_loop (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .clear              (unit_clear),
    .scan_en            (scan_en),
    .start              (loop_start),
    .parity             (period_parity),
    .last_word          (last_word[0]),
    .current            (current_raw),
    .gate_on            (gate_on),
    .kp                 (kp),
    .ki                 (ki),
    .int_lim            (int_lim),
    .vbus_scale         (vbus_scale),
    .lp_req             (loop_want),
    .lp_we              (loop_we),
    .lp_addr            (loop_addr),
    .lp_wdata           (loop_wdata),
    .lp_fmask           (loop_fmask),
    .lp_gnt             (loop_gnt),
    .lp_rvalid          (loop_rvalid),
    .lp_rdata           (loop_rdata),
    .duty_valid         (duty_valid),
    .duty_coil          (duty_coil),
    .duty_value         (duty_value),
    .burst_start        (burst_start),
    .burst_done         (burst_done),
    .burst_active       (burst_active),
    .duty_latency       (duty_latency),
    .duty_latency_valid (duty_latency_valid)
  );

  genvar b;
  generate
    for (b = 0; b < 2; b++) begin : g_pwm
      pwm_bank #(
        .BANK (b)
      ) u_pwm_bank (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .clear      (dp_clear_q),
        .soft_rst   (core_soft_rst),
        .scan_en    (scan_en),
        .duty_valid (duty_valid),
        .duty_coil  (duty_coil),
        .duty_value (duty_value),
        .p_count    (p_count),
        .burst_done (burst_done),
        .gate_next  (gate_next[b]),
        .pwm        (pwm_q[12*b +: 12])
      );
    end
  endgenerate

  // Pins are forced low in test mode after their output registers
  assign pwm     = pwm_q & {24{~test_mode}};
  assign gate_en = gate_on & {2{~test_mode}};

  ref_copy u_ref_copy (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .clear       (unit_clear),
    .burst_start (burst_start),
    .burst_done  (burst_done),
    .p_count     (p_count),
    .adc_wait    (adc_wait_period),
    .set_done    (set_done),
    .set_half    (set_half),
    .copy_busy   (copy_busy),
    .copy_half   (copy_half),
    .wrk_req     (copy_wrk_want),
    .wrk_addr    (copy_wrk_addr),
    .wrk_gnt     (copy_wrk_gnt),
    .wrk_rvalid  (copy_wrk_rvalid),
    .wrk_rdata   (work_rdata),
    .lp_req      (copy_want),
    .lp_we       (copy_we),
    .lp_addr     (copy_addr),
    .lp_wdata    (copy_wdata),
    .lp_fmask    (copy_fmask),
    .lp_gnt      (copy_gnt),
    .overwrite   (set_overwrite),
    .reuse       (reuse)
  );

  // =========================================================================
  // Solver
  // =========================================================================

  force_solver #(
    .MAC_LANES (MAC_LANES)
  ) u_force_solver (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .clear              (unit_clear),
    .run_enable         (solve_enable),
    .scan_en            (scan_en),
    .frame_words        (frame_words),
    .frame_new          (frame_new),
    .frame_held         (frame_held),
    .frame_take         (frame_take),
    .tab_req            (tab_want),
    .tab_gnt            (tab_gnt),
    .tab_rvalid         (tab_rvalid),
    .tab_addr           (tab_addr),
    .tab_rdata          (tab_rdata),
    .cal_req            (sol_cal_want),
    .cal_gnt            (sol_cal_gnt),
    .cal_rvalid         (sol_cal_rvalid),
    .cal_addr           (sol_cal_addr),
    .cal_rdata          (calib_rdata),
    .wrk_req            (sol_wrk_want),
    .wrk_we             (sol_wrk_we),
    .wrk_addr           (sol_wrk_addr),
    .wrk_wdata          (sol_wrk_wdata),
    .wrk_fmask          (sol_wrk_fmask),
    .wrk_gnt            (sol_wrk_gnt),
    .wrk_rvalid         (sol_wrk_rvalid),
    .wrk_rdata          (work_rdata),
    .copy_busy          (copy_busy),
    .copy_half          (copy_half),
    .set_done           (set_done),
    .set_half           (set_half),
    .solving            (solving),
    .range_flag         (range_flag),
    .isat_flag          (isat_flag),
    .chain_flag         (chain_flag),
    .singular_flag      (singular_flag),
    .solver_fault       (solver_fault),
    .solve_cycles       (solve_cycles),
    .solve_cycles_valid (solve_cycles_valid)
  );

  // =========================================================================
  // SRAMs
  // =========================================================================

  // -------------------------------------------------------------------------
  // Requests held while contents are not valid
  // -------------------------------------------------------------------------

  // The loop-state and work SRAMs hold valid words only once the init pass
  // has written them, the calibration and tables only while CFG_VALID is
  // set. A unit's request waits until then and is served as any late grant.
  assign loop_req     = loop_want & {2{init_done}};
  assign copy_req     = copy_want & {2{init_done}};
  assign copy_wrk_req = copy_wrk_want & init_done;
  assign sol_wrk_req  = sol_wrk_want & init_done;
  assign cal_req      = cal_want & {3{cfg_valid}};
  assign sol_cal_req  = sol_cal_want & cfg_valid;
  assign tab_req      = tab_want & {3{cfg_valid}};

  // Port order gives the fixed priority: loop burst, reference copy, init
  // pass, ADC, SPI, solver and assignment. The loop's writes are granted in
  // their issue cycle because nothing ranks above them.

  // -------------------------------------------------------------------------
  // SPI requests held off the burst and the assignment
  // -------------------------------------------------------------------------

  logic assign_reading;
  logic table_write_hold;

  // SPI waits on both loop-state banks from the burst's first read to its
  // last write, so that a read returns the word after the burst's write and
  // a write is not overwritten by the burst.
  assign spi_sram_req[1:0] = spi_req[1:0] & {2{~burst_active}};

  // Coil assignment reads every table entry and loss weight of a solve ahead
  // of the solver's first u_work read, and the solver reads neither again.
  // SPI writes to u_calib and the tables wait until then, so one solve never
  // mixes the old and the new form of a word that two movers share. Without
  // CFG_VALID the writes pass, because the solver then stops the assignment
  // and reads every word again once CFG_VALID is set.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n)
      assign_reading <= 1'b0;
    else if (unit_clear)
      assign_reading <= 1'b0;
    else if (frame_take)
      assign_reading <= 1'b1;
    else if (!solving || (sol_wrk_want && !sol_wrk_we))
      assign_reading <= 1'b0;
  end

  assign table_write_hold  = assign_reading & cfg_valid & spi_we;
  assign spi_sram_req[2]   = spi_req[2] & ~table_write_hold;
  assign spi_sram_req[3]   = spi_req[3];
  assign spi_sram_req[6:4] = spi_req[6:4] & {3{~table_write_hold}};

  // -------------------------------------------------------------------------
  // Loop state banks
  // -------------------------------------------------------------------------

  logic [3:0] loop0_rvalid;
  logic [3:0] loop0_gnt;
  logic [3:0] loop1_rvalid;
  logic [3:0] loop1_gnt;
  logic [3:0] loop0_rperr;
  logic [3:0] loop1_rperr;

  sram_64x64 #(
    .NPORTS (4)
  ) u_loop0 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .clear     (dp_clear_q),
    .scan_en   (scan_en),
    .req       ({spi_sram_req[0], init_req[0], copy_req[0], loop_req[0]}),
    .we        ({spi_we, 1'b1, copy_we[0], loop_we[0]}),
    .pflip     ({spi_pflip, 3'b000}),
    .addr      ({spi_addr[5:0], init_addr, copy_addr[5:0], loop_addr[5:0]}),
    .wdata     ({spi_wdata, 64'd0, copy_wdata[63:0], loop_wdata[63:0]}),
    .fmask     ({spi_fmask, 4'b1111, copy_fmask[3:0], loop_fmask[3:0]}),
    .gnt       (loop0_gnt),
    .rvalid    (loop0_rvalid),
    .rdata     (loop0_rdata),
    .rperr     (loop0_rperr),
    .perr      (parity_err[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_cmp  (bist_cmp[0]),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail[0])
  );

  sram_64x64 #(
    .NPORTS (4)
  ) u_loop1 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .clear     (dp_clear_q),
    .scan_en   (scan_en),
    .req       ({spi_sram_req[1], init_req[1], copy_req[1], loop_req[1]}),
    .we        ({spi_we, 1'b1, copy_we[1], loop_we[1]}),
    .pflip     ({spi_pflip, 3'b000}),
    .addr      ({spi_addr[5:0], init_addr, copy_addr[11:6], loop_addr[11:6]}),
    .wdata     ({spi_wdata, 64'd0, copy_wdata[127:64], loop_wdata[127:64]}),
    .fmask     ({spi_fmask, 4'b1111, copy_fmask[7:4], loop_fmask[7:4]}),
    .gnt       (loop1_gnt),
    .rvalid    (loop1_rvalid),
    .rdata     (loop1_rdata),
    .rperr     (loop1_rperr),
    .perr      (parity_err[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_cmp  (bist_cmp[0]),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail[1])
  );

  assign loop_gnt     = {loop1_gnt[0], loop0_gnt[0]};
  assign copy_gnt     = {loop1_gnt[1], loop0_gnt[1]};
  assign init_gnt[0]  = loop0_gnt[2];
  assign init_gnt[1]  = loop1_gnt[2];
  assign spi_gnt[0]   = loop0_gnt[3];
  assign spi_gnt[1]   = loop1_gnt[3];
  assign loop_rvalid  = {loop1_rvalid[0], loop0_rvalid[0]};
  assign loop_rdata   = {loop1_rdata, loop0_rdata};

  // -------------------------------------------------------------------------
  // Calibration
  // -------------------------------------------------------------------------

  logic [4:0] calib_gnt;
  logic [4:0] calib_rvalid;
  logic [3:0] calib_rperr;

  sram_64x64 #(
    .NPORTS (5)
  ) u_calib (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .clear     (dp_clear_q),
    .scan_en   (scan_en),
    .req       ({sol_cal_req, spi_sram_req[2], cal_req}),
    .we        ({1'b0, spi_we, 3'b000}),
    .pflip     ({1'b0, spi_pflip, 3'b000}),
    .addr      ({sol_cal_addr, spi_addr[5:0], cal_addr}),
    .wdata     ({64'd0, spi_wdata, 192'd0}),
    .fmask     ({4'b0000, spi_fmask, 12'd0}),
    .gnt       (calib_gnt),
    .rvalid    (calib_rvalid),
    .rdata     (calib_rdata),
    .rperr     (calib_rperr),
    .perr      (parity_err[2]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_cmp  (bist_cmp[0]),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail[2])
  );

  assign cal_gnt        = calib_gnt[2:0];
  assign cal_rvalid     = calib_rvalid[2:0];
  assign spi_gnt[2]     = calib_gnt[3];
  assign sol_cal_gnt    = calib_gnt[4];
  assign sol_cal_rvalid = calib_rvalid[4];

  // -------------------------------------------------------------------------
  // Work and staging
  // -------------------------------------------------------------------------

  logic [3:0] work_gnt;
  logic [3:0] work_rvalid;
  logic [3:0] work_rperr;

  sram_64x64 #(
    .NPORTS (4)
  ) u_work (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .clear     (dp_clear_q),
    .scan_en   (scan_en),
    .req       ({sol_wrk_req, spi_sram_req[3], copy_wrk_req, init_req[2]}),
    .we        ({sol_wrk_we, spi_we, 1'b0, 1'b1}),
    .pflip     ({1'b0, spi_pflip, 2'b00}),
    .addr      ({sol_wrk_addr, spi_addr[5:0], copy_wrk_addr, init_addr}),
    .wdata     ({sol_wrk_wdata, spi_wdata, 64'd0, 64'd0}),
    .fmask     ({sol_wrk_fmask, spi_fmask, 4'b0000, 4'b1111}),
    .gnt       (work_gnt),
    .rvalid    (work_rvalid),
    .rdata     (work_rdata),
    .rperr     (work_rperr),
    .perr      (parity_err[3]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_cmp  (bist_cmp[0]),
    .bist_clr  (bist_clr),
    .bist_fail (bist_fail[3])
  );

  assign init_gnt[2]      = work_gnt[0];
  assign copy_wrk_gnt     = work_gnt[1];
  assign spi_gnt[3]       = work_gnt[2];
  assign sol_wrk_gnt      = work_gnt[3];
  assign copy_wrk_rvalid  = work_rvalid[1];
  assign sol_wrk_rvalid   = work_rvalid[3];

  // -------------------------------------------------------------------------
  // Coil tables
  // -------------------------------------------------------------------------

  logic [3*2-1:0] table_gnt;
  logic [3*2-1:0] table_rvalid;
  logic [3*2-1:0] table_rperr;
  logic [3*32-1:0] table_rdata;

  genvar t;
  generate
    for (t = 0; t < 3; t++) begin : g_table
      sram_512x32 #(
        .NPORTS (2)
      ) u_table (
        .clk       (clk),
        .rst_n     (rst_core_n),
        .clear     (dp_clear_q),
        .scan_en   (scan_en),
        .req       ({tab_req[t], spi_sram_req[4+t]}),
        .we        ({1'b0, spi_we}),
        .pflip     ({1'b0, spi_pflip}),
        .addr      ({tab_addr[9*t +: 9], spi_addr}),
        .wdata     ({32'd0, spi_wdata[31:0]}),
        .fmask     ({2'b00, spi_fmask[1:0]}),
        .gnt       (table_gnt[2*t +: 2]),
        .rvalid    (table_rvalid[2*t +: 2]),
        .rdata     (table_rdata[32*t +: 32]),
        .rperr     (table_rperr[2*t +: 2]),
        .perr      (parity_err[4+t]),
        .bist_en   (bist_en),
        .bist_men  (bist_men[1]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_bg   (bist_bg),
        .bist_cmp  (bist_cmp[1]),
        .bist_clr  (bist_clr),
        .bist_fail (bist_fail[4+t])
      );

      assign spi_gnt[4+t]    = table_gnt[2*t];
      assign tab_gnt[t]      = table_gnt[2*t+1];
      assign tab_rvalid[t]   = table_rvalid[2*t+1];
    end
  endgenerate

  assign tab_rdata    = table_rdata;
  assign table0_rdata = table_rdata[31:0];
  assign table1_rdata = table_rdata[63:32];
  assign table2_rdata = table_rdata[95:64];

  // Write-only ports have no use for read valid, the SPI engine times its
  // reads itself, and the parity fault takes only the summary flag
  logic unused_sram_flags;

  assign unused_sram_flags = ^{loop0_rvalid[3:1], loop1_rvalid[3:1], calib_rvalid[3], work_rvalid[2],
                               work_rvalid[0], table_rvalid[4], table_rvalid[2],
                               table_rvalid[0], loop0_rperr, loop1_rperr, calib_rperr,
                               work_rperr, table_rperr, period_peak};

endmodule
