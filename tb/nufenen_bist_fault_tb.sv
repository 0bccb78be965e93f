// ===========================================================================
// nufenen_bist_fault_tb.sv  BIST against a stuck SRAM read bit
// ===========================================================================

`timescale 1ns/1ps

module nufenen_bist_fault_tb;

  localparam logic [6:0] REG_CTRL   = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_FAULT  = 7'h03;
  localparam logic [6:0] REG_SOFT   = 7'h04;
  localparam logic [6:0] REG_BIST   = 7'h05;

  localparam int FAULT_BIST = 10;
  localparam int SRAMS      = 7;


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
  // Run control and verdict
  // =========================================================================

  int  sram       = 2;
  int  level      = 1;
  real clk_period = 8.5106;
  real spi_half   = 25.0;
  int  failures   = 0;

  function automatic void fail(string reason);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL %.3f us sram=%0d: %s", $realtime / 1000.0, sram, reason);
  endfunction

  function automatic void check(bit condition, string reason);
    if (!condition) fail(reason);
  endfunction

  task automatic finish_run();
    if (failures == 0) $display("BENCH PASS");
    else               $display("BENCH FAIL sram=%0d: %0d failed checks", sram, failures);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #10.0 link_clk = ~link_clk;
  end

  // Watchdog in simulated time
  initial begin
    #400_000.0;
    fail("watchdog expired");
    finish_run();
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
      #(spi_half);
      if (index >= 16) value[31 - index] = (spi_miso === 1'b1);
      spi_sclk = 1'b1;
      #(spi_half);
      spi_sclk = 1'b0;
    end
    #(spi_half);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2.0 * spi_half);
  endtask

  task automatic reg_write(logic [6:0] address, logic [15:0] value);
    logic [15:0] unused;
    spi_frame(1'b1, address, value, unused);
  endtask

  task automatic reg_read(logic [6:0] address, output logic [15:0] value);
    spi_frame(1'b0, address, 16'd0, value);
  endtask

  // =========================================================================
  // Stuck read bit
  // =========================================================================

  // The fault is bound into the kit's macro model instead of forced through
  // a path into the RTL, because the mutation runs simulate a flattened
  // netlist in which only the macro instances keep their hierarchy. Each
  // bound instance holds one bit of its macro's read register while hold is
  // set, if the macro belongs to the SRAM of this run.
  bit hold = 1'b0;

  // Bit 5 of field 1 in a 64-bit word, bit 9 of field 0 in a table word
  bind RM_IHPSG13_1P_64x64_c2_bm_bist  sram_read_fault #(.BIT(21)) u_read_fault ();
  bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_read_fault #(.BIT(9))  u_read_fault ();

  string sram_names [SRAMS] = '{"u_loop0.", "u_loop1.", "u_calib.", "u_work.",
                                "g_table[0].", "g_table[1].", "g_table[2]."};

  function automatic bit chosen(string path);
    string name;
    name = sram_names[sram];
    for (int at = 0; at + name.len() <= path.len(); at++)
      if (path.substr(at, at + name.len() - 1) == name) return 1'b1;
    return 1'b0;
  endfunction

  // =========================================================================
  // BIST run
  // =========================================================================

  // The drive pins stay low while a run is watched
  bit watching = 1'b0;
  bit drive_seen = 1'b0;

  always @(posedge clk)
    if (watching && !drive_seen && (gate_en !== 2'b00 || pwm !== 24'h0)) begin
      drive_seen = 1'b1;
      fail($sformatf("gate_en %b pwm %06h while BIST runs", gate_en, pwm));
    end

  // Starts a run and polls it until it is done, then returns the final
  // BIST register
  task automatic bist_run(string what, output logic [15:0] result);
    logic [15:0] value;
    int          polls;

    watching = 1'b1;
    reg_write(REG_BIST, 16'h0001);
    reg_read(REG_BIST, value);
    check(value[0] && !value[1] && !value[2], $sformatf("%s: BIST 0x%03h after the start", what, value));
    reg_read(REG_STATUS, value);
    check(value[3], $sformatf("%s: STATUS 0x%03h shows no BIST_BUSY", what, value));

    polls = 0;
    do begin
      reg_read(REG_BIST, result);
      polls++;
    end while (result[0] && polls < 200);
    watching = 1'b0;
    check(result[1] && !result[0], $sformatf("%s: BIST 0x%03h, the run did not end", what, result));
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  initial begin
    logic [15:0] result, fault, ctrl;
    logic [6:0]  expected;

    void'($value$plusargs("sram=%d", sram));
    void'($value$plusargs("level=%d", level));
    if (sram < 0 || sram >= SRAMS) begin
      fail($sformatf("no SRAM with select code %0d", sram));
      finish_run();
    end
    expected = 7'(1 << sram);

    // Reset and init pass
    #200.0;
    @(negedge clk);
    rst_n = 1'b1;
    begin
      logic [15:0] status;
      int polls;
      polls = 0;
      do begin
        reg_read(REG_STATUS, status);
        polls++;
      end while (!status[0] && polls < 100);
      check(status[0], "INIT_DONE not set after reset");
    end
    reg_write(REG_FAULT, 16'h07FF);
    reg_read(REG_FAULT, fault);
    check(fault == 0, $sformatf("FAULT 0x%03h after reset", fault));

    // Run with the stuck bit: this SRAM alone fails
    hold = 1'b1;
    bist_run("stuck bit", result);
    $display("NOTE SRAM %0d bit held at %0d: BIST 0x%03h", sram, level, result);
    check(result[9:3] == expected, $sformatf("BIST 0x%03h, fail flags %07b where SRAM %0d alone must fail",
                                             result, result[9:3], sram));
    check(!result[2], $sformatf("BIST 0x%03h, start refused", result));

    reg_read(REG_FAULT, fault);
    check(fault == 16'(1 << FAULT_BIST), $sformatf("FAULT 0x%03h after the failed run, only BIST expected", fault));
    repeat (4) @(posedge clk);
    check(fault_n === 1'b0, "fault_n high after a failed BIST run");
    reg_read(REG_CTRL, ctrl);
    check(ctrl == 0, $sformatf("CTRL 0x%0h after BIST", ctrl));
    check(gate_en === 2'b00, $sformatf("gate_en %b after a failed BIST run", gate_en));

    // The fault bit clears, since its cause is the end of the run alone
    reg_write(REG_FAULT, 16'(1 << FAULT_BIST));
    reg_read(REG_FAULT, fault);
    check(fault == 0, $sformatf("FAULT 0x%03h after clearing the BIST bit", fault));
    repeat (4) @(posedge clk);
    check(fault_n === 1'b1, "fault_n low after FAULT was cleared");

    // Next run without the stuck bit: every flag clear, no fault
    hold = 1'b0;
    bist_run("no stuck bit", result);
    $display("NOTE SRAM %0d bit released: BIST 0x%03h", sram, result);
    check(result == 16'h0002, $sformatf("BIST 0x%03h after a run on good SRAMs", result));
    reg_read(REG_FAULT, fault);
    check(fault == 0, $sformatf("FAULT 0x%03h after a passing run", fault));
    check(fault_n === 1'b1, "fault_n low after a passing run");

    // Core soft reset: the clear must leave every BIST port deselected
    reg_write(REG_SOFT, 16'h0002);
    begin
      logic [15:0] status;
      int polls;
      polls = 0;
      do begin
        reg_read(REG_STATUS, status);
        polls++;
      end while (!status[0] && polls < 100);
      check(status[0], "INIT_DONE not set after a core soft reset");
    end
    reg_read(REG_FAULT, fault);
    check(fault == 0, $sformatf("FAULT 0x%03h after a core soft reset", fault));

    finish_run();
  end

endmodule

// ===========================================================================
// Read fault of one SRAM macro, bound into the kit's model
// ===========================================================================

module sram_read_fault #(
  parameter int BIT = 0
) ();

  // The instance path reads the same in the RTL and in a flattened netlist
  always @(nufenen_bist_fault_tb.hold)
    if (nufenen_bist_fault_tb.hold && nufenen_bist_fault_tb.chosen($sformatf("%m"))) begin
      force i_SRAM_1P_behavioral_bm_bist.dr_r[BIT] = nufenen_bist_fault_tb.level[0];
      $display("NOTE read bit %0d held at %0d in %m", BIT, nufenen_bist_fault_tb.level[0]);
    end else begin
      release i_SRAM_1P_behavioral_bm_bist.dr_r[BIT];
    end

endmodule
