// ===========================================================================
// scan_shift_tb.sv  Scan chain shift and capture test on the netlist
// ===========================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  EXTRA_BITS   = 64;
  localparam int  SHOWN_ERRORS = 10;

  // -------------------------------------------------------------------------
  // Pins
  // -------------------------------------------------------------------------

  logic        clk        = 1'b0;
  logic        rst_n      = 1'b1;
  logic        link_clk   = 1'b0;
  logic        link_frame = 1'b0;
  logic [3:0]  link_data  = 4'd0;
  logic        spi_sclk   = 1'b0;
  logic        spi_cs_n   = 1'b1;
  logic        spi_mosi   = 1'b0;
  logic [2:0]  adc_sdo    = 3'd0;
  logic        test_mode  = 1'b1;
  logic        scan_en    = 1'b1;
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
  // Stimulus stream
  // -------------------------------------------------------------------------

  int  chain_length;
  int  seed;
  bit  stream [$];
  int  segment_start [string];

  function automatic void add_random(int count, int unsigned state);
    for (int i = 0; i < count; i++) begin
      // 32-bit Galois LFSR, taps 32 22 2 1
      state = (state >> 1) ^ ((state & 1) ? 32'h8020_0003 : 32'd0);
      stream.push_back(state[0]);
    end
  endfunction

  function automatic void add_constant(int count, bit value);
    for (int i = 0; i < count; i++)
      stream.push_back(value);
  endfunction

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  int errors        = 0;
  int pin_errors    = 0;
  int gated_errors  = 0;
  int reset_errors  = 0;
  int checked_bits  = 0;
  int first_error   = -1;

  task automatic check_pins(string when);
    if (pwm !== 24'd0 || gate_en !== 2'd0) begin
      pin_errors++;
      if (pin_errors <= SHOWN_ERRORS)
        $display("scan: %s at %t, pwm %h gate_en %b", when, $realtime, pwm, gate_en);
    end
  endtask

  // Pins low on every change in test mode, besides the sampled checks
  always @(pwm or gate_en)
    if ($realtime > 0 && test_mode === 1'b1)
      check_pins("test mode");

  // Test mode bypasses the reset synchronizers, so a move of rst_n while clk
  // runs would clear every flop with a reset. rst_n must stay high in shift
  // and capture.
  always @(rst_n or clk)
    if (test_mode === 1'b1)
      reset_held: assert (rst_n === 1'b1)
      else begin
        reset_errors++;
        if (reset_errors <= SHOWN_ERRORS)
          $error("scan: rst_n %b in test mode at %t", rst_n, $realtime);
      end

  function automatic string segment_of(int index);
    string name = "?";
    int    start = -1;
    foreach (segment_start[key])
      if (segment_start[key] <= index && segment_start[key] > start) begin
        start = segment_start[key];
        name  = key;
      end
    return $sformatf("%s bit %0d", name, index - start);
  endfunction

  // -------------------------------------------------------------------------
  // Shift
  // -------------------------------------------------------------------------

  initial begin
    int total;
    int pulse_cycle;

    // Off for the whole run, since the BIST port registers hold scan data
    sram_model_pkg::port_rule = 1'b0;

    $timeformat(-9, 2, " ns", 0);
    if (!$value$plusargs("chain_length=%d", chain_length) || chain_length < 1) begin
      $display("SCAN FAIL no chain length given (+chain_length=N)");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    segment_start["random"] = stream.size();
    add_random(chain_length + EXTRA_BITS, 32'h1D87_2B41 ^ seed);
    segment_start["ones"] = stream.size();
    add_constant(chain_length, 1'b1);
    segment_start["zeros"] = stream.size();
    add_constant(chain_length, 1'b0);
    segment_start["walking one"] = stream.size();
    add_constant(1, 1'b1);
    add_constant(chain_length, 1'b0);
    total = stream.size();
    $display("scan: chain length %0d, %0d bits checked", chain_length, total);

    // Broken input on request: a short rst_n pulse in the final flush, where
    // the chain holds only zeros, so that only the reset assertion sees it
    pulse_cycle = -1;
    if ($test$plusargs("reset_pulse") && !$value$plusargs("reset_pulse=%d", pulse_cycle))
      pulse_cycle = total + chain_length / 2;
    if (pulse_cycle >= 0)
      $display("scan: rst_n pulsed low in shift cycle %0d", pulse_cycle);

    // Bit k of the stream is taken at rising edge k (from 0) and reaches the
    // last flop at edge k + length - 1. Each cycle starts at the falling edge,
    // where scan_in changes, and scan_out is checked a quarter period later.
    for (int cycle = 0; cycle < total + chain_length; cycle++) begin
      scan_in = (cycle < total) ? stream[cycle] : 1'b0;
      if (cycle == pulse_cycle) begin
        rst_n = 1'b0;
        #(SHIFT_PERIOD / 8.0);
        rst_n = 1'b1;
        #(SHIFT_PERIOD / 8.0);
      end
      else
        #(SHIFT_PERIOD / 4.0);
      check_pins("shift, clock low");
      if (cycle >= chain_length) begin
        automatic int index    = cycle - chain_length;
        automatic bit expected = stream[index];
        checked_bits++;
        if (scan_out !== expected) begin
          errors++;
          if (first_error < 0)
            first_error = index;
          if (errors <= SHOWN_ERRORS)
            $display("scan: %s expected %b, scan_out %b", segment_of(index), expected, scan_out);
        end
      end
      #(SHIFT_PERIOD / 4.0);
      clk = 1'b1;
      #(SHIFT_PERIOD / 4.0);
      check_pins("shift, clock high");
      #(SHIFT_PERIOD / 4.0);
      clk = 1'b0;
    end

    // Capture, one clock with scan_en low; the ones below refill the chain
    scan_en = 1'b0;
    #(SHIFT_PERIOD / 4.0);
    check_pins("capture, clock low");
    #(SHIFT_PERIOD / 4.0);
    clk = 1'b1;
    #(SHIFT_PERIOD / 4.0);
    check_pins("capture, clock high");
    #(SHIFT_PERIOD / 4.0);
    clk = 1'b0;
    scan_en = 1'b1;

    // scan_out is gated off outside test mode, also with ones in the chain
    for (int cycle = 0; cycle < chain_length + EXTRA_BITS; cycle++) begin
      scan_in = 1'b1;
      #(SHIFT_PERIOD / 4.0);
      if (cycle == chain_length) begin
        if (scan_out !== 1'b1) begin
          gated_errors++;
          $display("scan: chain end not 1 after shifting ones, scan_out %b", scan_out);
        end
        test_mode = 1'b0;
      end
      #(SHIFT_PERIOD / 4.0);
      if (cycle >= chain_length && scan_out !== 1'b0) begin
        gated_errors++;
        if (gated_errors <= SHOWN_ERRORS)
          $display("scan: test_mode low at %t, scan_out %b", $realtime, scan_out);
      end
      clk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      clk = 1'b0;
    end

    // -----------------------------------------------------------------------
    // Verdict
    // -----------------------------------------------------------------------

    if (errors == 0 && pin_errors == 0 && gated_errors == 0 && reset_errors == 0
        && checked_bits == total) begin
      $display("SCAN PASS length %0d", chain_length);
      $finish;
    end
    $write("SCAN FAIL length %0d: %0d of %0d bits wrong (first at %s), ", chain_length, errors,
           checked_bits, first_error < 0 ? "none" : segment_of(first_error));
    $display("%0d pin errors, %0d gating errors, %0d reset errors", pin_errors, gated_errors,
             reset_errors);
    $fatal(1);
  end

endmodule
