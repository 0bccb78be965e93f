// ===========================================================================
// reset_xcheck_tb.sv  Outputs known after reset from an unknown start
// ===========================================================================

`timescale 1ns/10ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD   = 8.5106;
  localparam real LINK_PERIOD  = 20.0;
  localparam real RESET_LENGTH = 100.0;
  localparam int  RUN_CYCLES   = 200;
  localparam int  SETTLE       = 4;
  localparam int  SHOWN_ERRORS = 10;

  // -------------------------------------------------------------------------
  // Pins
  // -------------------------------------------------------------------------

  logic        clk        = 1'b0;
  logic        rst_n      = 1'b0;
  logic        link_clk   = 1'b0;
  logic        link_frame = 1'b0;
  logic [3:0]  link_data  = 4'd0;
  logic        spi_sclk   = 1'b0;
  logic        spi_cs_n   = 1'b1;
  logic        spi_mosi   = 1'b0;
  logic [2:0]  adc_sdo    = 3'd0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic        scan_in    = 1'b0;

  wire         spi_miso;
  wire         adc_sclk;
  wire         adc_cnv;
  wire [23:0]  pwm;
  wire [1:0]   gate_en;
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

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // Offset so that the link edges drift against clk
  initial begin
    #3.1;
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  // Control outputs in one vector: pwm, gate_en, fault_n, adc_sclk, adc_cnv,
  // spi_miso, scan_out
  wire [30:0] outputs = {pwm, gate_en, fault_n, adc_sclk, adc_cnv, spi_miso, scan_out};

  function automatic string describe(logic [30:0] value);
    return $sformatf("pwm %h gate_en %b fault_n %b adc_sclk %b adc_cnv %b spi_miso %b scan_out %b",
                     value[30:7], value[6:5], value[4], value[3], value[2], value[1], value[0]);
  endfunction

  int unknown_errors = 0;
  int held_errors    = 0;
  int samples        = 0;

  task automatic check_known();
    samples++;
    if ($isunknown(outputs)) begin
      unknown_errors++;
      if (unknown_errors <= SHOWN_ERRORS)
        $display("xcheck: unknown output at %t: %s", $realtime, describe(outputs));
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    string label;

    $timeformat(-9, 2, " ns", 0);
    if (!$value$plusargs("label=%s", label))
      label = "design";

    // rst_n is low from the start for exactly its minimum length
    #(RESET_LENGTH - 0.01);
    if (outputs !== 31'd0) begin
      held_errors++;
      $display("xcheck: outputs not low at the end of reset: %s", describe(outputs));
    end
    #0.01;
    rst_n = 1'b1;

    // From SETTLE cycles after the release, every half cycle until the end
    repeat (SETTLE) @(posedge clk);
    for (int half = 0; half < 2 * (RUN_CYCLES - SETTLE); half++) begin
      #(CLK_PERIOD / 4.0);
      check_known();
      @(clk);
    end

    if (unknown_errors == 0 && held_errors == 0 && samples > 0) begin
      $display("XCHECK PASS %s: %0d samples known", label, samples);
      $finish;
    end
    $display("XCHECK FAIL %s: %0d of %0d samples unknown, %0d reset errors",
             label, unknown_errors, samples, held_errors);
    $fatal(1);
  end

endmodule
