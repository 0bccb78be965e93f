// ===========================================================================
// link_rx.sv  Host link receiver, FIFO, CRC check, frame store
// ===========================================================================

module link_rx (
  input  logic            link_clk,
  input  logic            rst_link_n,
  input  logic            clk,
  input  logic            rst_n,
  input  logic            link_soft_rst,
  input  logic            scan_en,

  input  logic            link_frame,
  input  logic [3:0]      link_data,
  input  logic [11:0]     p_count,

  output logic [17*16-1:0] frame_words,
  output logic            frame_new,
  input  logic            frame_take,

  output logic [15:0]     frames,
  output logic [15:0]     crc_errors,
  output logic [11:0]     frame_phase,
  output logic            overwrite,
  output logic            frame_held,
  output logic            frame_good
);

  // FIFO entry: {length ok, start of frame, end of frame, word}
  localparam int EW = 19;

  // =========================================================================
  // link_clk domain
  // =========================================================================

  // -------------------------------------------------------------------------
  // Lane sampling
  // -------------------------------------------------------------------------

  logic       frame_q;
  logic [3:0] data_q;
  logic       frame_prev_q;

  // Both frame flops reset high, so a frame already running when the reset
  // ends is discarded up to the next rising link_frame
  always_ff @(posedge link_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      frame_q      <= 1'b1;
      data_q       <= '0;
      frame_prev_q <= 1'b1;
    end else begin
      frame_q      <= link_frame;
      data_q       <= link_data;
      frame_prev_q <= frame_q;
    end
  end

  // -------------------------------------------------------------------------
  // Word assembly
  // -------------------------------------------------------------------------

  logic        frame_rise;
  logic        in_frame_q;
  logic [1:0]  nibble_q;
  logic [4:0]  word_count_q;
  logic [11:0] shift_q;
  logic        hold_valid_q;
  logic        hold_first_q;
  logic        hold_last_q;
  logic [15:0] hold_word_q;
  logic        first_pushed_q;

  assign frame_rise = frame_q & ~frame_prev_q;

  always_ff @(posedge link_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      in_frame_q   <= 1'b0;
      nibble_q     <= '0;
      word_count_q <= '0;
      shift_q      <= '0;
      hold_valid_q <= 1'b0;
      hold_first_q <= 1'b0;
      hold_last_q  <= 1'b0;
      hold_word_q  <= '0;
    end else begin
      hold_valid_q <= 1'b0;
      if (frame_rise) begin
        in_frame_q   <= 1'b1;
        nibble_q     <= 2'd1;
        word_count_q <= '0;
        shift_q      <= {8'h00, data_q};
      end else if (in_frame_q && frame_q) begin
        nibble_q <= nibble_q + 2'd1;
        shift_q  <= {shift_q[7:0], data_q};
        if (nibble_q == 2'd3) begin
          hold_valid_q <= 1'b1;
          hold_word_q  <= {shift_q, data_q};
          hold_first_q <= (word_count_q == 5'd0);
          hold_last_q  <= (word_count_q == 5'd17);
          if (word_count_q != 5'd31)
            word_count_q <= word_count_q + 5'd1;
        end
      end else begin
        in_frame_q <= 1'b0;
      end
    end
  end

  // A word is pushed one cycle after its last nibble, once the next sample
  // shows whether the frame ended on it. A frame that ends inside a word
  // pushes an end marker without the length flag.
  logic          push;
  logic [EW-1:0] push_entry;
  logic          frame_end;
  logic          partial_end;

  assign frame_end   = in_frame_q & ~frame_q;
  assign partial_end = frame_end & ~hold_valid_q & (nibble_q != 2'd0);
  assign push        = hold_valid_q | partial_end;

  always_comb begin
    if (hold_valid_q)
      push_entry = {hold_last_q & ~frame_q, hold_first_q, ~frame_q, hold_word_q};
    else
      push_entry = {1'b0, ~first_pushed_q, 1'b1, 16'h0000};
  end

  always_ff @(posedge link_clk or negedge rst_link_n) begin
    if (!rst_link_n)
      first_pushed_q <= 1'b0;
    else if (frame_rise)
      first_pushed_q <= 1'b0;
    else if (push)
      first_pushed_q <= 1'b1;
  end

  // -------------------------------------------------------------------------
  // FIFO write side
  // -------------------------------------------------------------------------

  logic [EW-1:0] fifo_mem [8];
  logic [3:0]    wr_bin_q;
  logic [3:0]    wr_gray_q;
  logic [3:0]    rd_gray_sync;
  logic          fifo_full;

  assign fifo_full = (wr_gray_q == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});

  // A word that meets a full FIFO is dropped, and the word count check
  // then discards its frame
  always_ff @(posedge link_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (push && !fifo_full) begin
      wr_bin_q  <= wr_bin_q + 4'd1;
      wr_gray_q <= (wr_bin_q + 4'd1) ^ ((wr_bin_q + 4'd1) >> 1);
    end
  end

  always_ff @(posedge link_clk)
    if (push && !fifo_full)
      fifo_mem[wr_bin_q[2:0]] <= push_entry;

  logic [3:0] rd_gray_q;

  sync_2ff #(.WIDTH(4)) u_sync_rd_ptr (
    .clk   (link_clk),
    .rst_n (rst_link_n),
    .d     (rd_gray_q),
    .q     (rd_gray_sync)
  );

  // =========================================================================
  // clk domain
  // =========================================================================

  // -------------------------------------------------------------------------
  // FIFO read side
  // -------------------------------------------------------------------------

  logic [3:0] wr_gray_sync;
  logic [3:0] rd_bin_q;
  logic       fifo_empty;
  logic       pop;

  sync_2ff #(.WIDTH(4)) u_sync_wr_ptr (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_sync)
  );

  assign fifo_empty = (rd_gray_q == wr_gray_sync);
  assign pop        = ~fifo_empty & ~link_soft_rst;

  // The read side is cleared for the whole soft reset while the write side
  // is held in reset, so both pointers restart at zero together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else if (link_soft_rst) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else if (pop) begin
      rd_bin_q  <= rd_bin_q + 4'd1;
      rd_gray_q <= (rd_bin_q + 4'd1) ^ ((rd_bin_q + 4'd1) >> 1);
    end
  end

  logic [EW-1:0] entry;
  logic          entry_len_ok;
  logic          entry_first;
  logic          entry_last;
  logic [15:0]   entry_word;

  assign entry = fifo_mem[rd_bin_q[2:0]];
  assign {entry_len_ok, entry_first, entry_last, entry_word} = entry;

  // -------------------------------------------------------------------------
  // Frame assembly and CRC
  // -------------------------------------------------------------------------

  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] c;
    c = crc;
    for (int b = 15; b >= 0; b--)
      c = {c[14:0], 1'b0} ^ ((c[15] ^ word[b]) ? 16'h1021 : 16'h0000);
    return c;
  endfunction

  logic              active_q;
  logic [4:0]        index_q;
  logic [15:0]       crc_q;
  logic [17*16-1:0]  stage_q;
  logic              cur_active;
  logic [4:0]        cur_index;
  logic [15:0]       cur_crc;
  logic              good;
  logic              bad;

  assign cur_active = entry_first | active_q;
  assign cur_index  = entry_first ? 5'd0 : index_q;
  assign cur_crc    = entry_first ? 16'hFFFF : crc_q;

  assign good = pop & cur_active & entry_last & entry_len_ok
              & (cur_index == 5'd17) & (cur_crc == entry_word);
  assign bad  = pop & ((cur_active & entry_last & ~good) | (entry_first & active_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      index_q  <= '0;
      crc_q    <= 16'hFFFF;
    end else if (link_soft_rst) begin
      active_q <= 1'b0;
      index_q  <= '0;
      crc_q    <= 16'hFFFF;
    end else if (pop && cur_active) begin
      if (entry_last) begin
        active_q <= 1'b0;
      end else begin
        active_q <= 1'b1;
        crc_q    <= crc16_word(cur_crc, entry_word);
        if (cur_index != 5'd31)
          index_q <= cur_index + 5'd1;
      end
    end
  end

  // The frame stage and store load only on a word taken from the FIFO
  logic frame_gclk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (pop),
    .scan_en (scan_en),
    .gclk    (frame_gclk)
  );

  always_ff @(posedge frame_gclk)
    for (int w = 0; w < 17; w++)
      if (pop && cur_active && !entry_last && cur_index == 5'(w))
        stage_q[w*16 +: 16] <= entry_word;

  // -------------------------------------------------------------------------
  // Frame store and counters
  // -------------------------------------------------------------------------

  logic [17*16-1:0] store_q;
  logic             new_q;
  logic             pending_q;

  always_ff @(posedge frame_gclk or negedge rst_n) begin
    if (!rst_n)
      store_q <= '0;
    else if (good)
      store_q <= stage_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_q       <= 1'b0;
      pending_q   <= 1'b0;
      frames      <= '0;
      crc_errors  <= '0;
      frame_phase <= '0;
    end else begin
      new_q     <= good;
      pending_q <= (pending_q | new_q) & ~frame_take;
      if (good) begin
        frames      <= frames + 16'd1;
        frame_phase <= p_count;
      end
      if (bad && crc_errors != 16'hFFFF)
        crc_errors <= crc_errors + 16'd1;
    end
  end

  assign frame_words = store_q;
  assign frame_new   = new_q;
  assign frame_good  = new_q;
  assign overwrite   = new_q & pending_q;
  assign frame_held  = pending_q;

endmodule
