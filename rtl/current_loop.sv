// ===========================================================================
// current_loop.sv  Pipelined PI current loop, one coil per cycle
// ===========================================================================

module current_loop (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         scan_en,
  input  logic         start,
  input  logic         parity,
  input  logic         last_word,
  input  logic [383:0] current,
  input  logic [1:0]   gate_on,
  input  logic [14:0]  kp,
  input  logic [14:0]  ki,
  input  logic [14:0]  int_lim,
  input  logic [15:0]  vbus_scale,
  output logic [1:0]   lp_req,
  output logic [1:0]   lp_we,
  output logic [11:0]  lp_addr,
  output logic [127:0] lp_wdata,
  output logic [7:0]   lp_fmask,
  input  logic [1:0]   lp_gnt,
  input  logic [1:0]   lp_rvalid,
  input  logic [127:0] lp_rdata,
  output logic         duty_valid,
  output logic [4:0]   duty_coil,
  output logic [10:0]  duty_value,
  output logic         burst_start,
  output logic         burst_done,
  output logic         burst_active,
  output logic [15:0]  duty_latency,
  output logic         duty_latency_valid
);

  localparam logic [4:0]  LAST_COIL  = 5'd23;
  localparam logic [14:0] DUTY_MAX   = 15'd1172;
  localparam logic [14:0] DUTY_MIN   = 15'd3;
  localparam logic [14:0] FIELD_MAX  = 15'd16383;

  // -------------------------------------------------------------------------
  // Clock gate
  // -------------------------------------------------------------------------

  // The pipeline runs from the start of a burst until its last duty has been
  // broadcast, and then holds every register until the next burst.
  logic       gclk;
  logic       start_delay;
  logic       read_req;
  logic       word_valid;
  logic [7:0] valid;
  logic       write_req;
  logic [2:0] cast_busy;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (clear | start_delay | read_req | word_valid | (|valid) | write_req | (|cast_busy)),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // -------------------------------------------------------------------------
  // Issue
  // -------------------------------------------------------------------------

  // start is the readers' ready pulse, 4 cycles after the last ADC word.
  // start_delay and the request flop add the 2 transport cycles, so coil 0
  // is requested 6 cycles after the last word.
  logic [4:0] read_coil;
  logic       read_bank;
  logic       read_grant;

  assign read_grant = read_req & lp_gnt[read_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= 1'b0;
      burst_start <= 1'b0;
      read_req    <= 1'b0;
      read_coil   <= 5'd0;
      read_bank   <= 1'b0;
    end else if (clear) begin
      start_delay <= 1'b0;
      burst_start <= 1'b0;
      read_req    <= 1'b0;
      read_coil   <= 5'd0;
      read_bank   <= 1'b0;
    end else begin
      start_delay <= start;
      burst_start <= start_delay;
      if (start_delay) begin
        read_req  <= 1'b1;
        read_coil <= 5'd0;
        read_bank <= parity;
      end else if (read_grant) begin
        if (read_coil == LAST_COIL) begin
          read_req  <= 1'b0;
        end else begin
          read_coil <= read_coil + 5'd1;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Current transport
  // -------------------------------------------------------------------------

  // The coil's current is selected in its grant cycle and moves through two
  // registers, so it meets the read data in the cycle of rvalid.
  logic [15:0] current_pick;
  logic [15:0] current_near;
  logic [15:0] current_far;

  always_comb begin
    current_pick = 16'd0;
    for (int k = 0; k < 24; k++) begin
      if (read_coil == 5'(k)) begin
        current_pick = current[k * 16 +: 16];
      end
    end
  end

  always_ff @(posedge gclk) begin
    current_far  <= current_pick;
    current_near <= current_far;
  end

  // -------------------------------------------------------------------------
  // Stage 0: read data, error
  // -------------------------------------------------------------------------

  logic [4:0]  coil_far;
  logic [4:0]  coil_near;

  // Field parity bits are checked in the memory wrapper.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] word;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      coil_far  <= 5'd0;
      coil_near <= 5'd0;
    end else if (clear) begin
      coil_far  <= 5'd0;
      coil_near <= 5'd0;
    end else begin
      coil_far  <= read_coil;
      coil_near <= coil_far;
    end
  end

  assign word       = read_bank ? lp_rdata[127:64] : lp_rdata[63:0];
  assign word_valid = lp_rvalid[read_bank];

  logic signed [15:0] reference;
  logic signed [15:0] measured;
  logic signed [16:0] error_wide;
  logic signed [15:0] error_sat;

  assign reference  = {word[14], word[14:0]};
  assign measured   = current_near;
  assign error_wide = {reference[15], reference} - {measured[15], measured};

  always_comb begin
    if (error_wide > 17'sd32767) begin
      error_sat = 16'sd32767;
    end else if (error_wide < -17'sd32768) begin
      error_sat = -16'sd32768;
    end else begin
      error_sat = error_wide[15:0];
    end
  end

  // -------------------------------------------------------------------------
  // Pipeline control
  // -------------------------------------------------------------------------

  // valid[n] and coil[n] belong to the data registers of stage n+1.
  logic [4:0] coil [8];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 8'd0;
      for (int n = 0; n < 8; n++) begin
        coil[n] <= 5'd0;
      end
    end else if (clear) begin
      valid <= 8'd0;
      for (int n = 0; n < 8; n++) begin
        coil[n] <= 5'd0;
      end
    end else begin
      valid <= {valid[6:0], word_valid};
      coil[0] <= coil_near;
      for (int n = 1; n < 8; n++) begin
        coil[n] <= coil[n - 1];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stage 1: partial products of KI x e and KP x e
  // -------------------------------------------------------------------------

  logic signed [15:0] error_1;
  logic signed [14:0] ff_1;
  logic signed [14:0] integ_1;
  logic               duty_high_1;
  logic               duty_low_1;

  always_ff @(posedge gclk) begin
    error_1     <= error_sat;
    ff_1        <= word[30:16];
    integ_1     <= word[46:32];
    duty_high_1 <= (word[62:48] == DUTY_MAX);
    duty_low_1  <= (word[62:48] == DUTY_MIN);
  end

  logic        [14:0] ki_low_2;
  logic signed [23:0] ki_high_2;
  logic        [14:0] kp_low_2;
  logic signed [23:0] kp_high_2;

  // Bits 7:0 of the low products lie below the shift and carry into nothing.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [22:0] ki_low;
  logic        [22:0] kp_low;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ki_low = error_1[7:0] * ki;
  assign kp_low = error_1[7:0] * kp;
  logic signed [14:0] ff_2;
  logic signed [14:0] integ_2;
  logic               hold_2;

  always_ff @(posedge gclk) begin
    ki_low_2  <= ki_low[22:8];
    ki_high_2 <= $signed(error_1[15:8]) * $signed({1'b0, ki});
    kp_low_2  <= kp_low[22:8];
    kp_high_2 <= $signed(error_1[15:8]) * $signed({1'b0, kp});
    ff_2      <= ff_1;
    integ_2   <= integ_1;
    hold_2    <= (duty_high_1 & (error_1 > 16'sd0)) | (duty_low_1 & (error_1 < 16'sd0));
  end

  // -------------------------------------------------------------------------
  // Stage 2: sum partial products
  // -------------------------------------------------------------------------

  // Bits 9:8 of each sum fall to the shift.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] ki_upper;
  logic signed [23:0] kp_upper;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [21:0] ki_term_3;
  logic signed [21:0] kp_term_3;
  logic signed [14:0] ff_3;
  logic signed [14:0] integ_3;
  logic               hold_3;

  assign ki_upper = ki_high_2 + $signed({9'd0, ki_low_2});
  assign kp_upper = kp_high_2 + $signed({9'd0, kp_low_2});

  always_ff @(posedge gclk) begin
    ki_term_3 <= ki_upper[23:2];
    kp_term_3 <= kp_upper[23:2];
    ff_3      <= ff_2;
    integ_3   <= integ_2;
    hold_3    <= hold_2;
  end

  // -------------------------------------------------------------------------
  // Stage 3: integrator sum, proportional plus feed-forward
  // -------------------------------------------------------------------------

  logic signed [22:0] integ_sum_4;
  logic signed [22:0] kp_ff_4;
  logic signed [14:0] integ_4;
  logic               hold_4;

  always_ff @(posedge gclk) begin
    integ_sum_4 <= {{8{integ_3[14]}}, integ_3} + {ki_term_3[21], ki_term_3};
    kp_ff_4     <= {kp_term_3[21], kp_term_3} + {{8{ff_3[14]}}, ff_3};
    integ_4     <= integ_3;
    hold_4      <= hold_3;
  end

  // -------------------------------------------------------------------------
  // Stage 4: clamp, anti-windup, gate
  // -------------------------------------------------------------------------

  // The limit is held to 16383 as well, because the integrator field has 15
  // bits. A larger INT_LIM would otherwise wrap in the stored state.
  logic signed [22:0] limit_pos;
  logic signed [22:0] limit_neg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_pos <= 23'sd0;
      limit_neg <= 23'sd0;
    end else if (clear) begin
      limit_pos <= 23'sd0;
      limit_neg <= 23'sd0;
    end else if (int_lim > FIELD_MAX) begin
      limit_pos <= 23'sd16383;
      limit_neg <= -23'sd16383;
    end else begin
      limit_pos <= $signed({8'd0, int_lim});
      limit_neg <= -$signed({8'd0, int_lim});
    end
  end

  logic               gate_coil;
  logic signed [14:0] integ_clamped;
  logic signed [14:0] integ_5;
  logic signed [22:0] kp_ff_5;

  assign gate_coil = (coil[3] < 5'd12) ? gate_on[0] : gate_on[1];

  always_comb begin
    if (integ_sum_4 > limit_pos) begin
      integ_clamped = limit_pos[14:0];
    end else if (integ_sum_4 < limit_neg) begin
      integ_clamped = limit_neg[14:0];
    end else begin
      integ_clamped = integ_sum_4[14:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (!gate_coil) begin
      integ_5 <= 15'sd0;
    end else if (hold_4) begin
      integ_5 <= integ_4;
    end else begin
      integ_5 <= integ_clamped;
    end
    kp_ff_5 <= kp_ff_4;
  end

  // -------------------------------------------------------------------------
  // Stage 5: voltage
  // -------------------------------------------------------------------------

  logic signed [23:0] voltage_wide;
  logic signed [15:0] voltage_6;
  logic signed [14:0] integ_6;

  assign voltage_wide = {kp_ff_5[22], kp_ff_5} + {{9{integ_5[14]}}, integ_5};

  always_ff @(posedge gclk) begin
    if (voltage_wide > 24'sd32767) begin
      voltage_6 <= 16'sd32767;
    end else if (voltage_wide < -24'sd32768) begin
      voltage_6 <= -16'sd32768;
    end else begin
      voltage_6 <= voltage_wide[15:0];
    end
    integ_6 <= integ_5;
  end

  // -------------------------------------------------------------------------
  // Stage 6: partial products of v x VBUS_SCALE
  // -------------------------------------------------------------------------

  logic        [15:0] bus_low_7;
  logic signed [24:0] bus_high_7;
  logic signed [14:0] integ_7;

  /* verilator lint_off UNUSEDSIGNAL */
  logic        [23:0] bus_low;
  /* verilator lint_on UNUSEDSIGNAL */

  assign bus_low = voltage_6[7:0] * vbus_scale;

  always_ff @(posedge gclk) begin
    bus_low_7  <= bus_low[23:8];
    bus_high_7 <= $signed(voltage_6[15:8]) * $signed({1'b0, vbus_scale});
    integ_7    <= integ_6;
  end

  // -------------------------------------------------------------------------
  // Stage 7: sum partial products
  // -------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [24:0] bus_upper;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0] bus_term_8;
  logic signed [14:0] integ_8;

  assign bus_upper = bus_high_7 + $signed({9'd0, bus_low_7});

  always_ff @(posedge gclk) begin
    bus_term_8 <= bus_upper[24:8];
    integ_8    <= integ_7;
  end

  // -------------------------------------------------------------------------
  // Stage 8: duty and clamp
  // -------------------------------------------------------------------------

  logic signed [17:0] duty_wide;
  logic [10:0]        duty_clamped;

  assign duty_wide = {bus_term_8[16], bus_term_8} + 18'sd587;

  always_comb begin
    if (duty_wide > 18'sd1172) begin
      duty_clamped = 11'd1172;
    end else if (duty_wide < 18'sd3) begin
      duty_clamped = 11'd3;
    end else begin
      duty_clamped = duty_wide[10:0];
    end
  end

  // -------------------------------------------------------------------------
  // Loop-state write
  // -------------------------------------------------------------------------

  // The write goes to the bank that the burst does not read. Both banks share
  // one set of registers, and the per-bank select follows them.
  logic [4:0]  write_coil;
  logic [14:0] write_integ;
  logic [10:0] write_duty;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_req  <= 1'b0;
      write_coil <= 5'd0;
    end else if (clear) begin
      write_req  <= 1'b0;
      write_coil <= 5'd0;
    end else begin
      write_req  <= valid[7];
      write_coil <= coil[7];
    end
  end

  always_ff @(posedge gclk) begin
    write_integ <= integ_8;
    write_duty  <= duty_clamped;
  end

  logic [63:0] write_word;

  assign write_word = {5'd0, write_duty, 1'b0, write_integ, 32'd0};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (read_bank == b[0]) begin
        lp_req[b]            = read_req;
        lp_we[b]             = 1'b0;
        lp_addr[b * 6 +: 6]  = {1'b0, read_coil};
      end else begin
        lp_req[b]            = write_req;
        lp_we[b]             = write_req;
        lp_addr[b * 6 +: 6]  = {1'b0, write_coil};
      end
      lp_wdata[b * 64 +: 64] = write_word;
      lp_fmask[b * 4 +: 4]   = 4'b1100;
    end
  end

  // The loop and the copy rank first on the loop-state banks, and their
  // windows never overlap, so a write is granted in its own cycle.
  always_ff @(posedge clk) begin
    if (write_req) begin
      assert (lp_gnt[~read_bank]);
    end
  end

  // -------------------------------------------------------------------------
  // Burst span
  // -------------------------------------------------------------------------

  // High from the first issue cycle to the last loop-state write. SPI waits
  // for it on both banks, so that a host access falls before or after the
  // burst and never between its read and its write of a word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
    end else if (clear) begin
      burst_active <= 1'b0;
    end else if (start_delay) begin
      burst_active <= 1'b1;
    end else if (write_req && write_coil == LAST_COIL) begin
      burst_active <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Duty broadcast
  // -------------------------------------------------------------------------

  // Three transport registers carry the duty to both PWM banks. Both banks
  // write their shadow register in the cycle duty_valid is high.
  logic        cast_valid [3];
  logic [4:0]  cast_coil  [3];
  logic [10:0] cast_duty  [3];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 3; n++) begin
        cast_valid[n] <= 1'b0;
        cast_coil[n]  <= 5'd0;
        cast_duty[n]  <= 11'd0;
      end
    end else if (clear) begin
      for (int n = 0; n < 3; n++) begin
        cast_valid[n] <= 1'b0;
        cast_coil[n]  <= 5'd0;
        cast_duty[n]  <= 11'd0;
      end
    end else begin
      cast_valid[0] <= valid[7];
      cast_coil[0]  <= coil[7];
      cast_duty[0]  <= duty_clamped;
      for (int n = 1; n < 3; n++) begin
        cast_valid[n] <= cast_valid[n - 1];
        cast_coil[n]  <= cast_coil[n - 1];
        cast_duty[n]  <= cast_duty[n - 1];
      end
    end
  end

  assign cast_busy  = {cast_valid[2], cast_valid[1], cast_valid[0]};
  assign duty_valid = cast_valid[2];
  assign duty_coil  = cast_coil[2];
  assign duty_value = cast_duty[2];

  // -------------------------------------------------------------------------
  // Duty latency and burst end
  // -------------------------------------------------------------------------

  logic        last_cast;
  logic        counting;
  logic [15:0] latency_count;

  assign last_cast = cast_valid[2] & (cast_coil[2] == LAST_COIL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting           <= 1'b0;
      latency_count      <= 16'd0;
      duty_latency       <= 16'd0;
      duty_latency_valid <= 1'b0;
      burst_done         <= 1'b0;
    end else if (clear) begin
      counting           <= 1'b0;
      latency_count      <= 16'd0;
      duty_latency       <= 16'd0;
      duty_latency_valid <= 1'b0;
      burst_done         <= 1'b0;
    end else begin
      if (last_word) begin
        counting      <= 1'b1;
        latency_count <= 16'd1;
      end else if (last_cast) begin
        counting      <= 1'b0;
      end else if (counting && latency_count != 16'hffff) begin
        latency_count <= latency_count + 16'd1;
      end
      duty_latency_valid <= last_cast;
      if (last_cast) begin
        duty_latency <= latency_count;
      end
      burst_done <= last_cast;
    end
  end

endmodule
