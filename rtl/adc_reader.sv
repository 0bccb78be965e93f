// ===========================================================================
// adc_reader.sv  Serial ADC readout, calibration and overcurrent trip
// ===========================================================================

module adc_reader #(
  parameter bit LEAD   = 1'b0,
  parameter int READER = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         scan_en,
  input  logic         cfg_valid,
  input  logic [11:0]  p_count,
  input  logic [10:0]  adc_wait,
  input  logic         sdo,
  output logic         adc_sclk,
  output logic         adc_cnv,
  output logic         cal_req,
  input  logic         cal_gnt,
  input  logic         cal_rvalid,
  output logic [5:0]   cal_addr,
  // Only gain, offset and limit are read. The parity bits and the loss
  // weight field belong to other users of the word.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  cal_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [127:0] current,
  output logic         last_word,
  output logic         ready,
  output logic         oc_trip,
  output logic [2:0]   oc_channel
);

  localparam logic [9:0]  LAST_STEP   = 10'd515;
  localparam logic [9:0]  FINAL_BIT   = 10'd512;
  localparam logic [11:0] LAST_CYCLE  = 12'd2349;
  localparam logic [11:0] CNV_CYCLES  = 12'd31;
  localparam logic [5:0]  BASE_WORD   = 6'(8 * READER);

  // -------------------------------------------------------------------------
  // Sequencer
  // -------------------------------------------------------------------------

  // seq_step counts core cycles from the first rising edge of adc_sclk. The
  // launch compare runs two cycles ahead of ADC_WAIT because the step counter
  // and the clock flop each add one register.
  logic        launch;
  logic        seq_active;
  logic [9:0]  seq_step;
  logic [9:0]  step_next;
  logic        next_active;
  logic [9:0]  next_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch <= 1'b0;
    end else if (clear) begin
      launch <= 1'b0;
    end else begin
      launch <= (p_count == {1'b0, adc_wait} - 12'd2);
    end
  end

  assign step_next   = seq_step + 10'd1;
  assign next_active = launch | (seq_active & (seq_step != LAST_STEP));
  assign next_step   = launch ? 10'd0 : step_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_active <= 1'b0;
      seq_step   <= 10'd0;
    end else if (clear) begin
      seq_active <= 1'b0;
      seq_step   <= 10'd0;
    end else begin
      seq_active <= next_active;
      if (next_active) begin
        seq_step <= next_step;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Decoded strobes, one cycle ahead
  // -------------------------------------------------------------------------

  logic       sample;
  logic       word_end;
  logic       fetch;
  logic [2:0] fetch_channel;
  logic       final_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample        <= 1'b0;
      word_end      <= 1'b0;
      fetch         <= 1'b0;
      fetch_channel <= 3'd0;
      final_bit     <= 1'b0;
    end else if (clear) begin
      sample        <= 1'b0;
      word_end      <= 1'b0;
      fetch         <= 1'b0;
      fetch_channel <= 3'd0;
      final_bit     <= 1'b0;
    end else begin
      sample        <= next_active & (next_step[1:0] == 2'd0) & (next_step != 10'd0);
      word_end      <= next_active & (next_step[5:0] == 6'd0) & (next_step != 10'd0);
      fetch         <= next_active & (next_step[5:0] == 6'd4) & ~next_step[9];
      fetch_channel <= next_step[8:6];
      final_bit     <= next_active & (next_step == FINAL_BIT);
    end
  end

  assign last_word = final_bit;

  // -------------------------------------------------------------------------
  // ADC clock and convert
  // -------------------------------------------------------------------------

  generate
    if (LEAD) begin : g_lead
      logic sclk_q;
      logic cnv_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          sclk_q <= 1'b0;
          cnv_q  <= 1'b0;
        end else if (clear) begin
          sclk_q <= 1'b0;
          cnv_q  <= 1'b0;
        end else begin
          sclk_q <= next_active & ~next_step[1];
          cnv_q  <= (p_count == LAST_CYCLE) | (p_count < CNV_CYCLES);
        end
      end

      assign adc_sclk = sclk_q;
      assign adc_cnv  = cnv_q;
    end else begin : g_follow
      assign adc_sclk = 1'b0;
      assign adc_cnv  = 1'b0;
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Serial input
  // -------------------------------------------------------------------------

  // sdo is timed against adc_sclk at the pad, so it meets exactly one plain
  // flop before any logic. That flop samples every cycle. Bit b is taken in
  // the cycle after the clk edge that launches rising edge b+1.
  logic        sdo_q;
  logic [14:0] shift_q;
  logic [15:0] raw;
  logic [2:0]  channel;

  always_ff @(posedge clk) begin
    sdo_q <= sdo;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q <= 15'd0;
      channel <= 3'd0;
    end else if (clear) begin
      shift_q <= 15'd0;
      channel <= 3'd0;
    end else begin
      if (sample) begin
        shift_q <= {shift_q[13:0], sdo_q};
      end
      if (launch) begin
        channel <= 3'd0;
      end else if (word_end) begin
        channel <= channel + 3'd1;
      end
    end
  end

  assign raw = {shift_q, sdo_q};

  // -------------------------------------------------------------------------
  // Clock gate
  // -------------------------------------------------------------------------

  // The calibration words and the correction pipeline load around the end
  // of each word, eight times a period
  logic data_gclk;
  logic diff_valid;
  logic part_valid;
  logic scaled_valid;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (clear | cal_rvalid | word_end | diff_valid | part_valid | scaled_valid),
    .scan_en (scan_en),
    .gclk    (data_gclk)
  );

  // -------------------------------------------------------------------------
  // Calibration fetch
  // -------------------------------------------------------------------------

  // Each channel's word is fetched while its first bits shift in, well after
  // the previous channel has left the correction pipeline.
  logic [14:0] gain;
  logic [15:0] offset;
  logic [14:0] limit;
  logic [18:0] neg_limit;
  logic        limit_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_req  <= 1'b0;
      cal_addr <= 6'd0;
    end else if (clear) begin
      cal_req  <= 1'b0;
      cal_addr <= 6'd0;
    end else if (fetch) begin
      cal_req  <= 1'b1;
      cal_addr <= BASE_WORD + {3'd0, fetch_channel};
    end else if (cal_gnt) begin
      cal_req  <= 1'b0;
    end
  end

  always_ff @(posedge data_gclk or negedge rst_n) begin
    if (!rst_n) begin
      gain       <= 15'd0;
      offset     <= 16'd0;
      limit      <= 15'd0;
      neg_limit  <= 19'd0;
      limit_full <= 1'b0;
    end else if (clear) begin
      gain       <= 15'd0;
      offset     <= 16'd0;
      limit      <= 15'd0;
      neg_limit  <= 19'd0;
      limit_full <= 1'b0;
    end else if (cal_rvalid) begin
      gain       <= cal_rdata[14:0];
      offset     <= {cal_rdata[30], cal_rdata[30:16]};
      limit      <= cal_rdata[46:32];
      neg_limit  <= 19'd0 - {4'd0, cal_rdata[46:32]};
      limit_full <= (cal_rdata[46:32] == 15'h7fff);
    end
  end

  // Set once the word of the channel being shifted in has arrived under
  // CFG_VALID. A channel converted without it reports 0 and never trips,
  // since the registers above may then hold another channel's word or none.
  logic cal_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cal_loaded <= 1'b0;
    else if (clear || !cfg_valid || fetch)
      cal_loaded <= 1'b0;
    else if (cal_rvalid)
      cal_loaded <= 1'b1;
  end

  // -------------------------------------------------------------------------
  // Correction pipeline
  // -------------------------------------------------------------------------

  // Stage 1: remove offset
  logic               diff_known;
  logic [2:0]         diff_channel;
  logic signed [16:0] diff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid   <= 1'b0;
      diff_known   <= 1'b0;
      diff_channel <= 3'd0;
    end else if (clear) begin
      diff_valid   <= 1'b0;
      diff_known   <= 1'b0;
      diff_channel <= 3'd0;
    end else begin
      diff_valid   <= word_end;
      diff_known   <= cal_loaded;
      diff_channel <= channel;
    end
  end

  always_ff @(posedge data_gclk) begin
    if (word_end) begin
      diff <= $signed({raw[15], raw}) - $signed({offset[15], offset});
    end
  end

  // Stage 2: partial products of the two halves of the difference
  logic               part_known;
  logic [2:0]         part_channel;
  logic        [22:0] part_low;
  logic signed [24:0] part_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid   <= 1'b0;
      part_known   <= 1'b0;
      part_channel <= 3'd0;
    end else if (clear) begin
      part_valid   <= 1'b0;
      part_known   <= 1'b0;
      part_channel <= 3'd0;
    end else begin
      part_valid   <= diff_valid;
      part_known   <= diff_known;
      part_channel <= diff_channel;
    end
  end

  always_ff @(posedge data_gclk) begin
    part_low  <= diff[7:0] * gain;
    part_high <= $signed(diff[16:8]) * $signed({1'b0, gain});
  end

  // Stage 3: sum and scale
  logic               scaled_known;
  logic [2:0]         scaled_channel;
  logic signed [18:0] scaled;

  // The fraction below bit 14 only feeds the carry and is then dropped.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product = ($signed({{8{part_high[24]}}, part_high}) <<< 8) + $signed({10'd0, part_low});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid   <= 1'b0;
      scaled_known   <= 1'b0;
      scaled_channel <= 3'd0;
    end else if (clear) begin
      scaled_valid   <= 1'b0;
      scaled_known   <= 1'b0;
      scaled_channel <= 3'd0;
    end else begin
      scaled_valid   <= part_valid;
      scaled_known   <= part_known;
      scaled_channel <= part_channel;
    end
  end

  always_ff @(posedge data_gclk) begin
    scaled <= product[32:14];
  end

  // Stage 4: saturate, store, compare with the limit
  // The limit compare works on the unsaturated value. A saturated current of
  // 32767 is not above a limit of 32767, hence limit_full.
  logic signed [15:0] corrected;
  logic               above;
  logic               below;

  always_comb begin
    if (scaled > 19'sd32767) begin
      corrected = 16'sd32767;
    end else if (scaled < -19'sd32768) begin
      corrected = -16'sd32768;
    end else begin
      corrected = scaled[15:0];
    end
  end

  logic signed [15:0] reported;
  logic               trip;

  assign above    = (scaled > $signed({4'd0, limit})) & ~limit_full;
  assign below    = (scaled < $signed(neg_limit));
  assign reported = scaled_known ? corrected : 16'sd0;
  assign trip     = scaled_valid & scaled_known & (above | below);

  always_ff @(posedge data_gclk or negedge rst_n) begin
    if (!rst_n) begin
      current <= 128'd0;
    end else if (clear) begin
      current <= 128'd0;
    end else begin
      // Each channel writes a fixed slice. A slice at a variable offset
      // becomes a shifter with a negative offset in synthesis, whose netlist
      // the simulator reads as zero for every channel but the first.
      for (int c = 0; c < 8; c++) begin
        if (scaled_valid && scaled_channel == 3'(c)) begin
          current[c * 16 +: 16] <= reported;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oc_trip    <= 1'b0;
      oc_channel <= 3'd0;
    end else if (clear) begin
      oc_trip    <= 1'b0;
      oc_channel <= 3'd0;
    end else begin
      oc_trip <= trip;
      if (trip) begin
        oc_channel <= scaled_channel;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Ready
  // -------------------------------------------------------------------------

  logic [3:0] ready_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_delay <= 4'd0;
    end else if (clear) begin
      ready_delay <= 4'd0;
    end else begin
      ready_delay <= {ready_delay[2:0], final_bit};
    end
  end

  assign ready = ready_delay[3];

endmodule
