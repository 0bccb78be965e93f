// ===========================================================================
// nufenen_chip.sv  Die top: pad ring around the controller core
// ===========================================================================

module nufenen_chip (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        link_clk,
  input  wire        link_frame,
  // Read bit by bit through inout pad pins, which lint does not count as a use
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]  link_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        adc_sclk,
  output wire        adc_cnv,
  // Read bit by bit through inout pad pins, which lint does not count as a use
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [2:0]  adc_sdo,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [23:0] pwm,
  output wire [1:0]  gate_en,
  output wire        fault_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        scan_in,
  output wire        scan_out
);

  // -------------------------------------------------------------------------
  // Core side of the pads
  // -------------------------------------------------------------------------

  wire        clk_core;
  wire        rst_n_core;
  wire        link_clk_core;
  wire        link_frame_core;
  wire [3:0]  link_data_core;
  wire        spi_sclk_core;
  wire        spi_cs_n_core;
  wire        spi_mosi_core;
  wire        spi_miso_core;
  wire        adc_sclk_core;
  wire        adc_cnv_core;
  wire [2:0]  adc_sdo_core;
  wire [23:0] pwm_core;
  wire [1:0]  gate_en_core;
  wire        fault_n_core;
  wire        test_mode_core;
  wire        scan_en_core;
  wire        scan_in_core;
  wire        scan_out_core;

  scc_core u_core (
    .clk        (clk_core),
    .rst_n      (rst_n_core),
    .link_clk   (link_clk_core),
    .link_frame (link_frame_core),
    .link_data  (link_data_core),
    .spi_sclk   (spi_sclk_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .spi_miso   (spi_miso_core),
    .adc_sclk   (adc_sclk_core),
    .adc_cnv    (adc_cnv_core),
    .adc_sdo    (adc_sdo_core),
    .pwm        (pwm_core),
    .gate_en    (gate_en_core),
    .fault_n    (fault_n_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .scan_in    (scan_in_core),
    .scan_out   (scan_out_core)
  );

  // The pad models declare their supplies and pads as inout. The supplies
  // are joined by abutment in the ring, and an input pad only reads its pad.
  /* verilator lint_off PINMISSING */
  /* verilator lint_off ASSIGNIN */

  // -------------------------------------------------------------------------
  // North edge: pwm 0 to 11, gate_en 0
  // -------------------------------------------------------------------------

  genvar n;
  generate
    for (n = 0; n < 12; n = n + 1) begin : g_pad_pwm_north
      sg13g2_IOPadOut16mA u_pad (.pad(pwm[n]), .c2p(pwm_core[n]));
    end
  endgenerate

  sg13g2_IOPadOut16mA u_pad_gate_en_0 (.pad(gate_en[0]), .c2p(gate_en_core[0]));

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_north   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  // -------------------------------------------------------------------------
  // West edge: pwm 12 to 23, gate_en 1
  // -------------------------------------------------------------------------

  genvar w;
  generate
    for (w = 12; w < 24; w = w + 1) begin : g_pad_pwm_west
      sg13g2_IOPadOut16mA u_pad (.pad(pwm[w]), .c2p(pwm_core[w]));
    end
  endgenerate

  sg13g2_IOPadOut16mA u_pad_gate_en_1 (.pad(gate_en[1]), .c2p(gate_en_core[1]));

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_west   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

  // -------------------------------------------------------------------------
  // South edge: clocks, link, SPI
  // -------------------------------------------------------------------------

  sg13g2_IOPadIn u_pad_clk        (.pad(clk),        .p2c(clk_core));
  sg13g2_IOPadIn u_pad_link_clk   (.pad(link_clk),   .p2c(link_clk_core));
  sg13g2_IOPadIn u_pad_link_frame (.pad(link_frame), .p2c(link_frame_core));

  genvar l;
  generate
    for (l = 0; l < 4; l = l + 1) begin : g_pad_link_data
      sg13g2_IOPadIn u_pad (.pad(link_data[l]), .p2c(link_data_core[l]));
    end
  endgenerate

  sg13g2_IOPadIn      u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_core));
  sg13g2_IOPadIn      u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn      u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();

  // -------------------------------------------------------------------------
  // East edge: ADC, fault, reset and test
  // -------------------------------------------------------------------------

  sg13g2_IOPadOut16mA u_pad_adc_sclk (.pad(adc_sclk), .c2p(adc_sclk_core));
  sg13g2_IOPadOut16mA u_pad_adc_cnv  (.pad(adc_cnv),  .c2p(adc_cnv_core));

  genvar a;
  generate
    for (a = 0; a < 3; a = a + 1) begin : g_pad_adc_sdo
      sg13g2_IOPadIn u_pad (.pad(adc_sdo[a]), .p2c(adc_sdo_core[a]));
    end
  endgenerate

  sg13g2_IOPadOut16mA u_pad_fault_n   (.pad(fault_n),   .c2p(fault_n_core));
  sg13g2_IOPadIn      u_pad_rst_n     (.pad(rst_n),     .p2c(rst_n_core));
  sg13g2_IOPadIn      u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn      u_pad_scan_en   (.pad(scan_en),   .p2c(scan_en_core));
  sg13g2_IOPadIn      u_pad_scan_in   (.pad(scan_in),   .p2c(scan_in_core));
  sg13g2_IOPadOut16mA u_pad_scan_out  (.pad(scan_out),  .c2p(scan_out_core));

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();

  /* verilator lint_on ASSIGNIN */
  /* verilator lint_on PINMISSING */

endmodule
