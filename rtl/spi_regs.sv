// ===========================================================================
// spi_regs.sv  SPI slave, register file and SRAM access
// ===========================================================================

module spi_regs (
  // spi_sclk domain
  input  logic          spi_sclk,
  input  logic          spi_cs_n,
  input  logic          spi_mosi,
  output logic          spi_miso,
  input  logic          rst_n,
  input  logic          test_mode,

  // clk domain
  input  logic          clk,
  input  logic          rst_core_n,
  input  logic          dp_clear,

  // control
  output logic [1:0]    drive_en,
  output logic          cfg_valid,
  output logic          link_soft_rst,
  output logic          core_soft_rst,
  output logic          bist_start,
  output logic [10:0]   fault_clear,
  output logic [10:0]   adc_wait,
  output logic [14:0]   kp,
  output logic [14:0]   ki,
  output logic [14:0]   int_lim,
  output logic [15:0]   vbus_scale,

  // status
  input  logic          init_done,
  input  logic [1:0]    gate_on,
  input  logic          bist_busy,
  input  logic          bist_done,
  input  logic          bist_refused,
  input  logic [6:0]    bist_fail,
  input  logic          solving,
  input  logic          range_flag,
  input  logic          isat_flag,
  input  logic          chain_flag,
  input  logic          singular_flag,
  input  logic [10:0]   fault,
  input  logic [11:0]   frame_phase,
  input  logic [15:0]   frames,
  input  logic [15:0]   crc_errors,
  input  logic          frame_overwrite,
  input  logic          set_overwrite,
  input  logic          reuse,
  input  logic [15:0]   solve_cycles,
  input  logic          solve_cycles_valid,
  input  logic [15:0]   duty_latency,
  input  logic          duty_latency_valid,
  input  logic [4:0]    oc_coil,
  input  logic [15:0]   periods,

  // SRAM port, one request per SRAM select code
  output logic [6:0]    mem_req,
  output logic          mem_we,
  output logic          mem_pflip,
  output logic [8:0]    mem_addr,
  output logic [63:0]   mem_wdata,
  output logic [3:0]    mem_fmask,
  input  logic [6:0]    mem_gnt,
  input  logic [7*64-1:0] mem_rdata
);

  // =========================================================================
  // Register addresses
  // =========================================================================

  localparam logic [6:0] A_ID           = 7'h00;
  localparam logic [6:0] A_CTRL         = 7'h01;
  localparam logic [6:0] A_STATUS       = 7'h02;
  localparam logic [6:0] A_FAULT        = 7'h03;
  localparam logic [6:0] A_SOFT_RESET   = 7'h04;
  localparam logic [6:0] A_BIST         = 7'h05;
  localparam logic [6:0] A_ADC_WAIT     = 7'h06;
  localparam logic [6:0] A_KP           = 7'h07;
  localparam logic [6:0] A_KI           = 7'h08;
  localparam logic [6:0] A_INT_LIM      = 7'h09;
  localparam logic [6:0] A_VBUS_SCALE   = 7'h0A;
  localparam logic [6:0] A_FRAME_PHASE  = 7'h0B;
  localparam logic [6:0] A_FRAMES       = 7'h0C;
  localparam logic [6:0] A_CRC_ERRORS   = 7'h0D;
  localparam logic [6:0] A_OVERWRITES   = 7'h0E;
  localparam logic [6:0] A_REUSES       = 7'h0F;
  localparam logic [6:0] A_SOLVE_CYCLES = 7'h10;
  localparam logic [6:0] A_DUTY_LATENCY = 7'h11;
  localparam logic [6:0] A_OC_COIL      = 7'h12;
  localparam logic [6:0] A_PERIODS      = 7'h13;
  localparam logic [6:0] A_MEM_ADDR     = 7'h18;
  localparam logic [6:0] A_MEM_CMD      = 7'h19;
  localparam logic [6:0] A_MEM_STATUS   = 7'h1A;
  localparam logic [6:0] A_MEM_STREAM   = 7'h1B;
  localparam logic [6:0] A_MEM_DATA0    = 7'h1C;
  localparam logic [6:0] A_MEM_DATA3    = 7'h1F;

  localparam logic [15:0] CHIP_ID = 16'h5CC1;

  // =========================================================================
  // spi_sclk domain
  // =========================================================================

  // -------------------------------------------------------------------------
  // Frame logic
  // -------------------------------------------------------------------------

  // Cleared while the select is high. Test mode leaves only rst_n, so that
  // scan shift can't reset these flops from a data pin.
  logic select_rst_n;
  logic frame_rst_n;

  assign select_rst_n = test_mode | ~spi_cs_n;
  assign frame_rst_n  = rst_n & select_rst_n;

  // -------------------------------------------------------------------------
  // Frame cut by rst_n
  // -------------------------------------------------------------------------

  // A frame that had an spi_sclk edge before rst_n fell is ignored up to
  // spi_cs_n high, since the bit count restarts at the first edge after the
  // release. frame_edge_q and frame_cut_q see only the select, so they keep
  // counting through rst_n.
  logic frame_edge_q;
  logic reset_edge_q;
  logic frame_cut_q;

  always_ff @(posedge spi_sclk or negedge select_rst_n) begin
    if (!select_rst_n) begin
      frame_edge_q <= 1'b0;
      frame_cut_q  <= 1'b0;
    end else begin
      frame_edge_q <= 1'b1;
      if (frame_edge_q && !reset_edge_q)
        frame_cut_q <= 1'b1;
    end
  end

  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n)
      reset_edge_q <= 1'b0;
    else
      reset_edge_q <= 1'b1;
  end

  logic [3:0]  bit_q;
  logic        past_first_q;
  logic [14:0] shift_q;
  logic [7:0]  cmd_q;
  logic        cmd_write;
  logic        take_write;
  logic        take_read;
  logic        load_miso;

  assign cmd_write  = cmd_q[7];
  assign take_write = ~frame_cut_q & cmd_write & past_first_q & (bit_q == 4'd7);
  assign take_read  = ~frame_cut_q & ~cmd_write & (bit_q == 4'd11);
  assign load_miso  = ~frame_cut_q & ~cmd_write & (bit_q == 4'd15);

  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_q        <= '0;
      past_first_q <= 1'b0;
      shift_q      <= '0;
      cmd_q        <= '0;
    end else begin
      bit_q   <= bit_q + 4'd1;
      shift_q <= {shift_q[13:0], spi_mosi};
      if (bit_q == 4'd15)
        past_first_q <= 1'b1;
      if (!past_first_q && bit_q == 4'd7)
        cmd_q <= {shift_q[6:0], spi_mosi};
    end
  end

  // -------------------------------------------------------------------------
  // Read data out
  // -------------------------------------------------------------------------

  logic [15:0] read_data_q;
  logic [14:0] miso_shift_q;

  // read_data_q is written in the clk domain at least four spi_sclk periods
  // before this edge samples it, and then held
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso     <= 1'b0;
      miso_shift_q <= '0;
    end else if (load_miso) begin
      spi_miso     <= read_data_q[15];
      miso_shift_q <= read_data_q[14:0];
    end else if (!cmd_write && past_first_q) begin
      spi_miso     <= miso_shift_q[14];
      miso_shift_q <= {miso_shift_q[13:0], 1'b0};
    end
  end

  // -------------------------------------------------------------------------
  // Request toggle and held request
  // -------------------------------------------------------------------------

  logic        req_toggle_q;
  logic        req_write_q;
  logic [6:0]  req_addr_q;
  logic [15:0] req_data_q;

  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle_q <= 1'b0;
      req_write_q  <= 1'b0;
      req_addr_q   <= '0;
      req_data_q   <= '0;
    end else if (take_write) begin
      req_toggle_q <= ~req_toggle_q;
      req_write_q  <= 1'b1;
      req_addr_q   <= cmd_q[6:0];
      req_data_q   <= {shift_q[14:0], spi_mosi};
    end else if (take_read) begin
      req_toggle_q <= ~req_toggle_q;
      req_write_q  <= 1'b0;
      req_addr_q   <= cmd_q[6:0];
    end
  end

  // =========================================================================
  // clk domain
  // =========================================================================

  // -------------------------------------------------------------------------
  // Handshake
  // -------------------------------------------------------------------------

  logic toggle_sync;
  logic toggle_seen_q;
  logic access;
  logic wr;
  logic rd;

  sync_2ff u_sync_req (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (req_toggle_q),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n)
      toggle_seen_q <= 1'b0;
    else
      toggle_seen_q <= toggle_sync;
  end

  assign access = toggle_sync ^ toggle_seen_q;
  assign wr     = access & req_write_q;
  assign rd     = access & ~req_write_q;

  // -------------------------------------------------------------------------
  // Control registers
  // -------------------------------------------------------------------------

  logic [15:0] wdata;
  logic [10:0] adc_wait_in;

  assign wdata = req_data_q;

  // ADC_WAIT is clamped to its legal range on write. Below 40 the first
  // adc_sclk rise would meet the fall of adc_cnv.
  always_comb begin
    if (wdata > 16'd1700)
      adc_wait_in = 11'd1700;
    else if (wdata < 16'd40)
      adc_wait_in = 11'd40;
    else
      adc_wait_in = wdata[10:0];
  end

  // A BIST start written during a core soft reset waits for the clear to
  // end, since the clear would drop it from the controller
  logic core_reset;
  logic bist_request_q;

  assign core_reset = core_soft_rst | dp_clear;
  assign bist_start = bist_request_q & ~core_reset;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      drive_en    <= '0;
      cfg_valid   <= 1'b0;
      adc_wait    <= 11'd480;
      kp          <= '0;
      ki          <= '0;
      int_lim     <= 15'd16383;
      vbus_scale  <= '0;
      bist_request_q <= 1'b0;
      fault_clear <= '0;
    end else begin
      bist_request_q <= (wr && req_addr_q == A_BIST && wdata[0]) | (bist_request_q & core_reset);
      fault_clear <= (wr && req_addr_q == A_FAULT) ? wdata[10:0] : 11'd0;
      if (bist_busy) begin
        drive_en  <= '0;
        cfg_valid <= 1'b0;
      end else if (wr && req_addr_q == A_CTRL) begin
        drive_en  <= wdata[1:0];
        cfg_valid <= wdata[2];
      end
      if (wr) begin
        case (req_addr_q)
          A_ADC_WAIT:   adc_wait   <= adc_wait_in;
          A_KP:         kp         <= wdata[14:0];
          A_KI:         ki         <= wdata[14:0];
          A_INT_LIM:    int_lim    <= wdata[14:0];
          A_VBUS_SCALE: vbus_scale <= wdata;
          default: ;
        endcase
      end
    end
  end

  // -------------------------------------------------------------------------
  // Soft resets
  // -------------------------------------------------------------------------

  // Each level comes straight from a flop, since the link pulse drives a
  // reset synchronizer and the core pulse the datapath clear register. It
  // rises at the edge that takes the write and lasts 16 cycles.
  logic [3:0] link_count_q;
  logic [3:0] core_count_q;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      link_soft_rst <= 1'b0;
      core_soft_rst <= 1'b0;
      link_count_q  <= '0;
      core_count_q  <= '0;
    end else begin
      if (wr && req_addr_q == A_SOFT_RESET && wdata[0]) begin
        link_soft_rst <= 1'b1;
        link_count_q  <= '0;
      end else if (link_soft_rst) begin
        link_count_q <= link_count_q + 4'd1;
        if (link_count_q == 4'd15)
          link_soft_rst <= 1'b0;
      end
      if (wr && req_addr_q == A_SOFT_RESET && wdata[1]) begin
        core_soft_rst <= 1'b1;
        core_count_q  <= '0;
      end else if (core_soft_rst) begin
        core_count_q <= core_count_q + 4'd1;
        if (core_count_q == 4'd15)
          core_soft_rst <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Counters and held values
  // -------------------------------------------------------------------------

  logic [15:0] overwrites_q;
  logic [15:0] reuses_q;
  logic [15:0] solve_cycles_q;
  logic [15:0] duty_latency_q;
  logic [1:0]  overwrite_inc;

  assign overwrite_inc = {1'b0, frame_overwrite} + {1'b0, set_overwrite};

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      overwrites_q   <= '0;
      reuses_q       <= '0;
      solve_cycles_q <= '0;
      duty_latency_q <= '0;
    end else begin
      if (overwrite_inc != 2'd0)
        overwrites_q <= (overwrites_q >= 16'hFFFF - 16'(overwrite_inc))
                      ? 16'hFFFF : overwrites_q + 16'(overwrite_inc);
      if (reuse && reuses_q != 16'hFFFF)
        reuses_q <= reuses_q + 16'd1;
      if (solve_cycles_valid)
        solve_cycles_q <= solve_cycles;
      if (duty_latency_valid)
        duty_latency_q <= duty_latency;
    end
  end

  // =========================================================================
  // SRAM access engine
  // =========================================================================

  logic [2:0]  mem_sel_q;
  logic [8:0]  mem_word_q;
  logic [14:0] mem_data_q [4];
  logic [1:0]  stream_field_q;
  logic        rvalid_q;
  logic [3:0]  rperr_q;

  typedef enum logic [2:0] {IDLE, WAIT, REQUEST, READ1, READ2} engine_t;

  engine_t     state_q;
  logic        busy;
  logic        hold;

  assign busy = (state_q != IDLE);
  assign hold = core_reset | ~init_done | bist_busy;

  // -------------------------------------------------------------------------
  // Posting
  // -------------------------------------------------------------------------

  logic        table_sel;
  logic        cmd_post;
  logic        stream_wr;
  logic        stream_post;
  logic        post;
  logic [14:0] data_next [4];

  assign table_sel   = (mem_sel_q >= 3'd4);
  assign cmd_post    = wr && req_addr_q == A_MEM_CMD && (wdata[0] || wdata[1]);
  assign stream_wr   = wr && req_addr_q == A_MEM_STREAM;
  assign stream_post = stream_wr && stream_field_q == (table_sel ? 2'd1 : 2'd3);
  assign post        = (cmd_post | stream_post) & ~busy & (mem_sel_q != 3'd7);

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      data_next[f] = mem_data_q[f];
      if (wr && req_addr_q == A_MEM_DATA0 + 7'(f))
        data_next[f] = wdata[14:0];
      if (stream_wr && stream_field_q == 2'(f))
        data_next[f] = wdata[14:0];
    end
  end

  logic [2:0]  op_sel_q;
  logic        op_we_q;
  logic        op_flip_q;
  logic [8:0]  op_addr_q;
  logic [3:0]  op_fmask_q;
  logic [63:0] op_wdata_q;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      op_sel_q   <= '0;
      op_we_q    <= 1'b0;
      op_flip_q  <= 1'b0;
      op_addr_q  <= '0;
      op_fmask_q <= '0;
      op_wdata_q <= '0;
    end else if (post) begin
      op_sel_q   <= mem_sel_q;
      op_addr_q  <= mem_word_q;
      op_wdata_q <= {1'b0, data_next[3], 1'b0, data_next[2], 1'b0, data_next[1], 1'b0, data_next[0]};
      if (stream_post) begin
        op_we_q    <= 1'b1;
        op_flip_q  <= 1'b0;
        op_fmask_q <= table_sel ? 4'b0011 : 4'b1111;
      end else begin
        op_we_q    <= wdata[1];
        op_flip_q  <= wdata[6];
        op_fmask_q <= wdata[5:2];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sequencing
  // -------------------------------------------------------------------------

  logic        granted;
  logic        op_table;
  logic [63:0] read_word;
  logic [3:0]  read_err;

  // Select code 7 names no SRAM and is never posted; the padding keeps the
  // index inside the vectors
  logic [7:0]    gnt_by_sel;
  logic [511:0]  rdata_by_sel;

  assign gnt_by_sel   = {1'b0, mem_gnt};
  assign rdata_by_sel = {64'd0, mem_rdata};

  assign granted   = gnt_by_sel[op_sel_q];
  assign op_table  = (op_sel_q >= 3'd4);
  assign read_word = rdata_by_sel[64*op_sel_q +: 64];

  // Read data is taken two cycles after the grant by count, not by the
  // wrapper's valid, which the datapath clear may drop in flight
  always_comb
    for (int f = 0; f < 4; f++)
      read_err[f] = ~(^read_word[16*f +: 16]) & ~(op_table && f >= 2);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state_q  <= IDLE;
      rvalid_q <= 1'b0;
      rperr_q  <= '0;
    end else begin
      case (state_q)
        IDLE:
          if (post) begin
            state_q  <= WAIT;
            rvalid_q <= 1'b0;
            rperr_q  <= '0;
          end
        WAIT:
          if (!hold)
            state_q <= REQUEST;
        REQUEST:
          if (granted)
            state_q <= op_we_q ? IDLE : READ1;
        READ1:
          state_q <= READ2;
        READ2: begin
          state_q  <= IDLE;
          rvalid_q <= 1'b1;
          rperr_q  <= read_err;
        end
        default:
          state_q <= IDLE;
      endcase
    end
  end

  // The request is withdrawn during a core soft reset, BIST and the init
  // pass, and the access is served whole after them
  always_comb begin
    mem_req = '0;
    if (state_q == REQUEST && !hold)
      mem_req[op_sel_q] = 1'b1;
  end

  assign mem_we    = op_we_q;
  assign mem_pflip = op_flip_q;
  assign mem_addr  = op_addr_q;
  assign mem_wdata = op_wdata_q;
  assign mem_fmask = op_fmask_q;

  // -------------------------------------------------------------------------
  // MEM_ADDR and data registers
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mem_sel_q      <= '0;
      mem_word_q     <= '0;
      stream_field_q <= '0;
      for (int f = 0; f < 4; f++)
        mem_data_q[f] <= '0;
    end else begin
      if (wr && req_addr_q == A_MEM_ADDR) begin
        mem_sel_q      <= wdata[14:12];
        mem_word_q     <= wdata[8:0];
        stream_field_q <= '0;
      end else if (stream_wr) begin
        if (stream_post) begin
          stream_field_q <= '0;
          if (post)
            mem_word_q <= mem_word_q + 9'd1;
        end else begin
          stream_field_q <= stream_field_q + 2'd1;
        end
      end
      if (state_q == READ2) begin
        for (int f = 0; f < 4; f++)
          mem_data_q[f] <= (op_table && f >= 2) ? 15'd0 : read_word[16*f +: 15];
      end else begin
        for (int f = 0; f < 4; f++)
          mem_data_q[f] <= data_next[f];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Read multiplexer
  // -------------------------------------------------------------------------

  logic [15:0] read_value;

  always_comb begin
    case (req_addr_q)
      A_ID:           read_value = CHIP_ID;
      A_CTRL:         read_value = {13'd0, cfg_valid, drive_en};
      A_STATUS:       read_value = {7'd0, singular_flag, chain_flag, isat_flag, range_flag,
                                    solving, bist_busy, gate_on, init_done};
      A_FAULT:        read_value = {5'd0, fault};
      A_BIST:         read_value = {6'd0, bist_fail, bist_refused, bist_done, bist_busy};
      A_ADC_WAIT:     read_value = {5'd0, adc_wait};
      A_KP:           read_value = {1'b0, kp};
      A_KI:           read_value = {1'b0, ki};
      A_INT_LIM:      read_value = {1'b0, int_lim};
      A_VBUS_SCALE:   read_value = vbus_scale;
      A_FRAME_PHASE:  read_value = {4'd0, frame_phase};
      A_FRAMES:       read_value = frames;
      A_CRC_ERRORS:   read_value = crc_errors;
      A_OVERWRITES:   read_value = overwrites_q;
      A_REUSES:       read_value = reuses_q;
      A_SOLVE_CYCLES: read_value = solve_cycles_q;
      A_DUTY_LATENCY: read_value = duty_latency_q;
      A_OC_COIL:      read_value = {11'd0, oc_coil};
      A_PERIODS:      read_value = periods;
      A_MEM_ADDR:     read_value = {1'b0, mem_sel_q, 3'd0, mem_word_q};
      A_MEM_STATUS:   read_value = {10'd0, rperr_q, rvalid_q, busy};
      default:        read_value = 16'h0000;
    endcase
    if (req_addr_q >= A_MEM_DATA0 && req_addr_q <= A_MEM_DATA3)
      read_value = {1'b0, mem_data_q[req_addr_q[1:0]]};
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n)
      read_data_q <= '0;
    else if (rd)
      read_data_q <= read_value;
  end

endmodule
