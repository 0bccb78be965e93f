// ===========================================================================
// force_solver.sv  Least-loss coil currents for lone movers and pairs
// ===========================================================================

module force_solver #(
  parameter int MAC_LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [17*16-1:0] frame_words,
  input  logic             frame_new,
  output logic             frame_take,
  output logic [2:0]       tab_req,
  input  logic [2:0]       tab_gnt,
  input  logic [2:0]       tab_rvalid,
  output logic [3*9-1:0]   tab_addr,
  input  logic [3*32-1:0]  tab_rdata,
  output logic             cal_req,
  input  logic             cal_gnt,
  input  logic             cal_rvalid,
  output logic [5:0]       cal_addr,
  input  logic [63:0]      cal_rdata,
  output logic             wrk_req,
  output logic             wrk_we,
  output logic [5:0]       wrk_addr,
  output logic [63:0]      wrk_wdata,
  output logic [3:0]       wrk_fmask,
  input  logic             wrk_gnt,
  input  logic             wrk_rvalid,
  input  logic [63:0]      wrk_rdata,
  input  logic             copy_busy,
  input  logic             copy_half,
  output logic             set_done,
  output logic             set_half,
  output logic             solving,
  output logic             range_flag,
  output logic             isat_flag,
  output logic             chain_flag,
  output logic             singular_flag,
  output logic             solver_fault,
  output logic [15:0]      solve_cycles,
  output logic             solve_cycles_valid
);

  localparam int LANES = MAC_LANES;

  localparam logic [1:0] BASE_ZERO = 2'd0;
  localparam logic [1:0] BASE_ACC  = 2'd1;
  localparam logic [1:0] BASE_TWO  = 2'd2;

  localparam logic [3:0] KIND_PROD   = 4'd0;
  localparam logic [3:0] KIND_WIDE   = 4'd1;
  localparam logic [3:0] KIND_ERROR  = 4'd2;
  localparam logic [3:0] KIND_RECIP  = 4'd3;
  localparam logic [3:0] KIND_LAMBDA = 4'd4;
  localparam logic [3:0] KIND_FF     = 4'd5;
  localparam logic [3:0] KIND_REF    = 4'd6;

  // -------------------------------------------------------------------------
  // Arithmetic helpers
  // -------------------------------------------------------------------------

  function automatic logic [55:0] magnitude(input logic [55:0] value);
    return value ^ {56{value[55]}};
  endfunction

  // Leading one in two levels (byte, then bit) to keep the priority chain short
  function automatic logic [5:0] leading_one(input logic [55:0] value);
    logic [2:0] top_byte;
    logic [2:0] top_bit;
    logic [7:0] byte_value;
    top_byte = 3'd0;
    for (int k = 0; k < 7; k++) begin
      if (|value[k*8 +: 8])
        top_byte = 3'(k);
    end
    byte_value = value[top_byte*8 +: 8];
    top_bit = 3'd0;
    for (int k = 0; k < 8; k++) begin
      if (byte_value[k])
        top_bit = 3'(k);
    end
    return {top_byte, top_bit};
  endfunction

  // value x 2^(30 - position), so that the largest value of a group lands
  // with its leading one on bit 30
  function automatic logic [31:0] normalized(input logic [55:0] value, input logic [5:0] position);
    return 32'($signed({value, 30'd0}) >>> position);
  endfunction

  // Current from a coil sum, shift right with rounding, saturated to
  // +-16383; bit 15 flags the saturation
  function automatic logic [15:0] current_of(input logic [55:0] sum, input logic [7:0] shift);
    logic signed [8:0]  amount;
    logic signed [70:0] scaled;
    amount = $signed({shift[7], shift}) + 9'sd14;
    if (amount < 0)
      return (sum == 56'd0) ? 16'd0 : (sum[55] ? {1'b1, 15'h4001} : {1'b1, 15'h3fff});
    if (amount > 9'sd70)
      amount = 9'sd70;
    scaled = $signed({sum, 15'd0}) >>> amount[6:0];
    if (scaled >= 71'sd32767)
      return {1'b1, 15'h3fff};
    if (scaled <= -71'sd32768)
      return {1'b1, 15'h4001};
    return {1'b0, 15'(($signed(scaled[16:0]) + 17'sd1) >>> 1)};
  endfunction

  function automatic logic [14:0] feed_forward_of(input logic signed [41:0] scaled);
    if (scaled > 42'sd16383)
      return 15'h3fff;
    if (scaled < -42'sd16383)
      return 15'h4001;
    return scaled[14:0];
  endfunction

  // -------------------------------------------------------------------------
  // Clock gate
  // -------------------------------------------------------------------------

  typedef enum logic [3:0] {
    S_IDLE,
    S_DECODE,
    S_ASSIGN,
    S_SOLVE,
    S_HOLD,
    S_ISSUE,
    S_DRAIN,
    S_WRITE,
    S_END
  } state_t;

  state_t state;
  logic   frame_pending;
  logic   gclk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  ((state != S_IDLE) | frame_new | frame_pending | frame_take | set_done
              | solver_fault | solve_cycles_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  assign solving = (state != S_IDLE);

  // -------------------------------------------------------------------------
  // Frame take
  // -------------------------------------------------------------------------

  logic take;

  assign take = (state == S_IDLE) & (frame_new | frame_pending);

  logic [3:0]         mover_valid;
  logic [4:0]         mover_coil     [4];
  logic [15:0]        mover_fraction [4];
  logic signed [15:0] mover_velocity [4];
  logic signed [15:0] mover_force    [4];
  logic               range_hit;

  logic [3:0] frame_valid;
  logic [3:0] frame_outside;
  logic [3:0] frame_dropped;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      frame_valid[m]   = frame_words[m];
      frame_outside[m] = (|frame_words[(1+4*m)*16+5 +: 11])
                       | (frame_words[(1+4*m)*16 +: 5] > 5'd23);
      frame_dropped[m] = frame_words[(1+4*m)*16 +: 5] >= 5'd22;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mover_valid <= 4'd0;
      range_hit   <= 1'b0;
      for (int m = 0; m < 4; m++) begin
        mover_coil[m]     <= 5'd0;
        mover_fraction[m] <= 16'd0;
        mover_velocity[m] <= 16'sd0;
        mover_force[m]    <= 16'sd0;
      end
    end else if (take) begin
      mover_valid <= frame_valid & ~frame_outside;
      range_hit   <= |(frame_valid & (frame_outside | frame_dropped));
      for (int m = 0; m < 4; m++) begin
        mover_coil[m]     <= frame_words[(1+4*m)*16 +: 5];
        mover_fraction[m] <= frame_words[(2+4*m)*16 +: 16];
        mover_velocity[m] <= frame_words[(3+4*m)*16 +: 16];
        mover_force[m]    <= frame_words[(4+4*m)*16 +: 16];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Grouping
  // -------------------------------------------------------------------------

  // Two coil ranges c..c+2 meet when the first coils differ by two or less.
  // A mover with two neighbours belongs to a chain.
  logic [3:0] neighbour [4];
  logic [1:0] partner_now [4];
  logic [3:0] leader_now;
  logic [3:0] paired_now;
  logic [1:0] lane_now [4];
  logic       chain_now;

  always_comb begin
    logic [2:0] rank;
    chain_now = 1'b0;
    rank      = 3'd0;
    for (int m = 0; m < 4; m++) begin
      partner_now[m] = 2'd0;
      for (int n = 0; n < 4; n++) begin
        neighbour[m][n] = (m != n) & mover_valid[m] & mover_valid[n]
                        & (mover_coil[m] <= mover_coil[n] + 5'd2)
                        & (mover_coil[n] <= mover_coil[m] + 5'd2);
        if (neighbour[m][n])
          partner_now[m] = 2'(n);
      end
      paired_now[m] = |neighbour[m];
      if ($countones(neighbour[m]) > 1)
        chain_now = 1'b1;
      leader_now[m] = mover_valid[m] & (~paired_now[m] | (partner_now[m] > 2'(m)));
      lane_now[m]   = 2'(rank % 3'(LANES));
      if (leader_now[m])
        rank = rank + 3'd1;
    end
  end

  logic [3:0] group_leader;
  logic [3:0] group_paired;
  logic [1:0] group_partner [4];
  logic [1:0] group_lane    [4];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      group_leader <= 4'd0;
      group_paired <= 4'd0;
      for (int m = 0; m < 4; m++) begin
        group_partner[m] <= 2'd0;
        group_lane[m]    <= 2'd0;
      end
    end else if (state == S_DECODE) begin
      group_leader <= leader_now;
      group_paired <= paired_now;
      for (int m = 0; m < 4; m++) begin
        group_partner[m] <= partner_now[m];
        group_lane[m]    <= lane_now[m];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Coil assignment
  // -------------------------------------------------------------------------

  logic              assign_start;
  logic              assign_busy;
  logic              assign_done;
  logic [12*16-1:0]  slot_kf_bus;
  logic [12*16-1:0]  slot_ke_bus;
  logic [12*16-1:0]  slot_g_bus;
  logic [4*5-1:0]    mover_coil_bus;
  logic [4*16-1:0]   mover_fraction_bus;

  assign assign_start = (state == S_DECODE) & ~chain_now;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      mover_coil_bus[m*5 +: 5]       = mover_coil[m];
      mover_fraction_bus[m*16 +: 16] = mover_fraction[m];
    end
  end

  coil_assign u_assign (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (assign_start),
    .mover_valid    (mover_valid),
    .mover_coil     (mover_coil_bus),
    .mover_fraction (mover_fraction_bus),
    .busy           (assign_busy),
    .done           (assign_done),
    .slot_kf        (slot_kf_bus),
    .slot_ke        (slot_ke_bus),
    .slot_g         (slot_g_bus),
    .tab_req        (tab_req),
    .tab_gnt        (tab_gnt),
    .tab_rvalid     (tab_rvalid),
    .tab_addr       (tab_addr),
    .tab_rdata      (tab_rdata),
    .cal_req        (cal_req),
    .cal_gnt        (cal_gnt),
    .cal_rvalid     (cal_rvalid),
    .cal_addr       (cal_addr),
    .cal_rdata      (cal_rdata)
  );

  // The staging area is written only, the operands stay in registers.
  logic unused_inputs;
  assign unused_inputs = ^{wrk_rvalid, wrk_rdata, frame_words[15:4], assign_busy};

  logic signed [15:0] slot_kf [12];
  logic signed [15:0] slot_ke [12];
  logic        [15:0] slot_g  [12];

  always_comb begin
    for (int s = 0; s < 12; s++) begin
      slot_kf[s] = slot_kf_bus[s*16 +: 16];
      slot_ke[s] = slot_ke_bus[s*16 +: 16];
      slot_g[s]  = slot_g_bus[s*16 +: 16];
    end
  end

  // -------------------------------------------------------------------------
  // Shared results
  // -------------------------------------------------------------------------

  logic [31:0] slot_product [12];
  logic [23:0] mover_lambda [4];
  logic [7:0]  mover_shift  [4];

  // Lane write ports into the shared results
  logic        product_write [LANES];
  logic [3:0]  product_slot  [LANES];
  logic [31:0] product_value [LANES];
  logic        lambda_write  [LANES];
  logic        lambda_both   [LANES];
  logic [1:0]  lambda_first  [LANES];
  logic [1:0]  lambda_second [LANES];
  logic [23:0] lambda_value  [LANES];
  logic [7:0]  lambda_shift  [LANES];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 12; s++)
        slot_product[s] <= 32'd0;
      for (int m = 0; m < 4; m++) begin
        mover_lambda[m] <= 24'd0;
        mover_shift[m]  <= 8'd0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (product_write[l])
          slot_product[product_slot[l]] <= product_value[l];
        if (lambda_write[l]) begin
          mover_lambda[lambda_first[l]] <= lambda_value[l];
          mover_shift[lambda_first[l]]  <= lambda_shift[l];
        end
        if (lambda_both[l]) begin
          mover_lambda[lambda_second[l]] <= lambda_value[l];
          mover_shift[lambda_second[l]]  <= lambda_shift[l];
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Staging control
  // -------------------------------------------------------------------------

  logic [3:0] out_round;
  logic [2:0] out_step;
  logic [1:0] out_lane;
  logic [3:0] out_word;
  logic       newest_half;
  logic       stage_half;

  assign stage_half = ~newest_half;
  assign out_word   = 4'(out_round * LANES + out_lane);

  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] lane_done;
  logic [LANES-1:0] lane_singular;
  logic [LANES-1:0] lane_saturated;
  logic [59:0]      lane_word [LANES];
  logic             solve_start;
  logic             all_singular;

  assign solve_start  = (state == S_ASSIGN) & assign_done;
  assign all_singular = |lane_singular;

  assign wrk_req   = (state == S_WRITE);
  assign wrk_we    = 1'b1;
  assign wrk_fmask = 4'hf;
  assign wrk_addr  = (stage_half ? 6'd52 : 6'd40) + {2'd0, out_word};

  always_comb begin
    wrk_wdata = 64'd0;
    for (int l = 0; l < LANES; l++) begin
      if (out_lane == 2'(l))
        wrk_wdata = {1'b0, lane_word[l][59:45], 1'b0, lane_word[l][44:30],
                     1'b0, lane_word[l][29:15], 1'b0, lane_word[l][14:0]};
    end
  end

  // -------------------------------------------------------------------------
  // Main sequence
  // -------------------------------------------------------------------------

  logic [15:0] latency_count;
  logic [15:0] pending_count;
  logic        chain_hit;
  logic        isat_hit;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= S_IDLE;
      frame_pending      <= 1'b0;
      frame_take         <= 1'b0;
      latency_count      <= 16'd0;
      pending_count      <= 16'd0;
      chain_hit          <= 1'b0;
      isat_hit           <= 1'b0;
      out_round          <= 4'd0;
      out_step           <= 3'd0;
      out_lane           <= 2'd0;
      newest_half        <= 1'b1;
      set_done           <= 1'b0;
      set_half           <= 1'b0;
      range_flag         <= 1'b0;
      isat_flag          <= 1'b0;
      chain_flag         <= 1'b0;
      singular_flag      <= 1'b0;
      solver_fault       <= 1'b0;
      solve_cycles       <= 16'd0;
      solve_cycles_valid <= 1'b0;
    end else begin
      frame_take         <= take;
      set_done           <= 1'b0;
      solver_fault       <= 1'b0;
      solve_cycles_valid <= 1'b0;

      // Latency from the frame_new cycle, also for a frame that waited
      if (latency_count != 16'hffff)
        latency_count <= latency_count + 16'd1;
      if (pending_count != 16'hffff)
        pending_count <= pending_count + 16'd1;
      if (frame_new && !take) begin
        frame_pending <= 1'b1;
        pending_count <= 16'd1;
      end else if (take) begin
        frame_pending <= 1'b0;
        latency_count <= frame_new ? 16'd1 : pending_count + 16'd1;
      end

      if (|lane_saturated)
        isat_hit <= 1'b1;

      case (state)
        S_IDLE: begin
          if (take)
            state <= S_DECODE;
        end
        S_DECODE: begin
          chain_hit <= chain_now;
          isat_hit  <= 1'b0;
          state     <= chain_now ? S_END : S_ASSIGN;
        end
        S_ASSIGN: begin
          if (assign_done)
            state <= S_SOLVE;
        end
        S_SOLVE: begin
          if (&lane_done)
            state <= all_singular ? S_END : S_HOLD;
        end
        S_HOLD: begin
          // Never start on the half that the copy is reading
          out_round <= 4'd0;
          out_step  <= 3'd0;
          out_lane  <= 2'd0;
          if (!(copy_busy && copy_half == stage_half))
            state <= S_ISSUE;
        end
        S_ISSUE: begin
          out_step <= out_step + 3'd1;
          if (out_step == 3'd7)
            state <= S_DRAIN;
        end
        S_DRAIN: begin
          out_lane <= 2'd0;
          if (&lane_idle)
            state <= S_WRITE;
        end
        S_WRITE: begin
          if (wrk_gnt) begin
            if (out_word == 4'd11) begin
              newest_half        <= stage_half;
              set_done           <= 1'b1;
              set_half           <= stage_half;
              solve_cycles       <= latency_count;
              solve_cycles_valid <= 1'b1;
              state              <= S_END;
            end else if (out_lane == 2'(LANES - 1)) begin
              out_round <= out_round + 4'd1;
              out_lane  <= 2'd0;
              out_step  <= 3'd0;
              state     <= S_ISSUE;
            end else begin
              out_lane <= out_lane + 2'd1;
            end
          end
        end
        S_END: begin
          range_flag    <= range_hit;
          chain_flag    <= chain_hit;
          singular_flag <= ~chain_hit & all_singular;
          isat_flag     <= isat_hit;
          solver_fault  <= chain_hit | all_singular;
          state         <= S_IDLE;
        end
        default: state <= S_IDLE;
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Lanes
  // -------------------------------------------------------------------------

  typedef enum logic [4:0] {
    L_IDLE,
    L_SCAN,
    L_PRODUCT,
    L_PRODUCT_WAIT,
    L_NORMAL,
    L_NORMAL_WAIT,
    L_LEAD_NORMAL,
    L_SHIFT_NORMAL,
    L_DETERMINANT,
    L_DETERMINANT_WAIT,
    L_LEAD_DETERMINANT,
    L_SHIFT_DETERMINANT,
    L_LEAD_NUMERATOR,
    L_SHIFT_NUMERATOR,
    L_SEED,
    L_NEWTON,
    L_NEWTON_WAIT,
    L_LAMBDA,
    L_LAMBDA_WAIT,
    L_DONE
  } lane_state_t;

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    lane_state_t lane_state;
    logic [3:0]  step;
    logic [2:0]  scan;
    logic [1:0]  mover_a;
    logic [1:0]  mover_b;
    logic        pair;
    logic        singular;

    // Group context
    logic [55:0] wide [4];
    logic [31:0] form_aa;
    logic [31:0] form_bb;
    logic [31:0] form_ab;
    logic        diagonal_swap;
    logic [5:0]  lead_normal;
    logic [5:0]  lead_determinant;
    logic [5:0]  lead_numerator;
    logic [23:0] determinant_b;
    logic [23:0] numerator_a_b;
    logic [23:0] numerator_b_b;
    logic [31:0] reciprocal;
    logic [23:0] error_b;

    logic [31:0] form_small;
    logic [23:0] form_large_b;
    logic [23:0] form_ab_b;
    logic [23:0] force_a;
    logic [23:0] force_b;

    // The smaller diagonal takes the 32-bit operand, so that det keeps its
    // precision when the two movers differ widely in N.
    assign form_small   = diagonal_swap ? form_aa : form_bb;
    assign form_large_b = diagonal_swap ? form_bb[31:8] : form_aa[31:8];
    assign form_ab_b    = form_ab[31:8];
    assign force_a      = 24'(mover_force[mover_a]);
    assign force_b      = pair ? 24'(mover_force[mover_b]) : 24'd0;

    // -----------------------------------------------------------------------
    // Operand issue
    // -----------------------------------------------------------------------

    logic        issue_valid;
    logic [31:0] issue_a;
    logic [23:0] issue_b;
    logic [1:0]  issue_base;
    logic        issue_negate;
    logic        issue_last;
    logic [7:0]  issue_tag;

    logic [1:0]  chain;
    logic [1:0]  position;
    logic [3:0]  slot_a;
    logic [3:0]  slot_b;
    logic [3:0]  slot_product_step;
    logic [5:0]  cross_offset;
    logic [3:0]  cross_slot;
    logic        cross_inside;

    assign chain        = (step >= 4'd6) ? 2'd2 : (step >= 4'd3) ? 2'd1 : 2'd0;
    assign position     = 2'(step - 4'(3 * chain));
    assign slot_a       = 4'(3 * mover_a + position);
    assign slot_b       = 4'(3 * mover_b + position);
    assign cross_offset = {1'b0, mover_coil[mover_a]} + {4'd0, position} - {1'b0, mover_coil[mover_b]};
    assign cross_inside = (cross_offset <= 6'd2);
    assign cross_slot   = 4'(3 * mover_b + cross_offset[1:0]);

    assign slot_product_step = (step < 4'd3) ? slot_a : 4'(3 * mover_b) + step - 4'd3;

    // Staging operands: coil 2w or 2w+1 and the movers above it
    logic [3:0]  word;
    logic [4:0]  coil;
    logic [3:0]  above;
    logic [1:0]  cover_first;
    logic [1:0]  cover_second;
    logic        cover_any;
    logic        cover_two;
    logic [3:0]  cover_slot_first;
    logic [3:0]  cover_slot_second;

    assign word = 4'(out_round * LANES + l);
    assign coil = {word, out_step[2]};

    always_comb begin
      cover_first  = 2'd0;
      cover_second = 2'd0;
      cover_any    = 1'b0;
      cover_two    = 1'b0;
      for (int m = 0; m < 4; m++) begin
        above[m] = mover_valid[m] & (coil >= mover_coil[m]) & (coil <= mover_coil[m] + 5'd2);
      end
      for (int m = 3; m >= 0; m--) begin
        if (above[m]) begin
          cover_second = cover_first;
          cover_two    = cover_any;
          cover_first  = 2'(m);
          cover_any    = 1'b1;
        end
      end
      cover_slot_first  = 4'(3 * cover_first + 2'(coil - mover_coil[cover_first]));
      cover_slot_second = 4'(3 * cover_second + 2'(coil - mover_coil[cover_second]));
    end

    always_comb begin
      issue_valid  = 1'b0;
      issue_a      = 32'd0;
      issue_b      = 24'd0;
      issue_base   = BASE_ZERO;
      issue_negate = 1'b0;
      issue_last   = 1'b0;
      issue_tag    = 8'd0;

      if (state == S_ISSUE) begin
        issue_valid = (word < 4'd12);
        case (out_step[1:0])
          2'd0: begin
            issue_a = cover_any ? 32'(mover_velocity[cover_first]) : 32'd0;
            issue_b = 24'(slot_ke[cover_slot_first]);
          end
          2'd1: begin
            issue_a    = cover_two ? 32'(mover_velocity[cover_second]) : 32'd0;
            issue_b    = 24'(slot_ke[cover_slot_second]);
            issue_base = BASE_ACC;
            issue_last = 1'b1;
            issue_tag  = {KIND_FF, 3'd0, out_step[2]};
          end
          2'd2: begin
            issue_a = cover_any ? slot_product[cover_slot_first] : 32'd0;
            issue_b = mover_lambda[cover_first];
          end
          default: begin
            issue_a    = cover_two ? slot_product[cover_slot_second] : 32'd0;
            issue_b    = mover_lambda[cover_second];
            issue_base = BASE_ACC;
            issue_last = 1'b1;
            issue_tag  = {KIND_REF, 1'b0, out_step[2], cover_first};
          end
        endcase
      end else begin
        case (lane_state)
          L_PRODUCT: begin
            issue_valid = (step < 4'd3) | pair;
            issue_a     = {16'd0, slot_g[slot_product_step]};
            issue_b     = 24'(slot_kf[slot_product_step]);
            issue_last  = 1'b1;
            issue_tag   = {KIND_PROD, slot_product_step};
          end
          L_NORMAL: begin
            issue_valid = 1'b1;
            issue_base  = (position == 2'd0) ? BASE_ZERO : BASE_ACC;
            issue_last  = (position == 2'd2);
            issue_tag   = {KIND_WIDE, 2'd0, chain};
            case (chain)
              2'd0: begin
                issue_a = slot_product[slot_a];
                issue_b = 24'(slot_kf[slot_a]);
              end
              2'd1: begin
                issue_a = pair ? slot_product[slot_b] : 32'd0;
                issue_b = 24'(slot_kf[slot_b]);
              end
              default: begin
                issue_a = (pair && cross_inside) ? slot_product[slot_a] : 32'd0;
                issue_b = 24'(slot_kf[cross_slot]);
              end
            endcase
          end
          L_DETERMINANT: begin
            issue_valid = 1'b1;
            case (step)
              4'd0: begin
                issue_a    = form_small;
                issue_b    = form_large_b;
                issue_last = 1'b1;
                issue_tag  = {KIND_WIDE, 4'd0};
              end
              4'd1: begin
                issue_a = form_small;
                issue_b = form_large_b;
              end
              4'd2: begin
                issue_a      = form_ab;
                issue_b      = form_ab_b;
                issue_base   = BASE_ACC;
                issue_negate = 1'b1;
                issue_last   = 1'b1;
                issue_tag    = {KIND_WIDE, 4'd1};
              end
              4'd3: begin
                issue_a = form_bb;
                issue_b = force_a;
              end
              4'd4: begin
                issue_a      = form_ab;
                issue_b      = force_b;
                issue_base   = BASE_ACC;
                issue_negate = 1'b1;
                issue_last   = 1'b1;
                issue_tag    = {KIND_WIDE, 4'd2};
              end
              4'd5: begin
                issue_a = form_aa;
                issue_b = force_b;
              end
              default: begin
                issue_a      = form_ab;
                issue_b      = force_a;
                issue_base   = BASE_ACC;
                issue_negate = 1'b1;
                issue_last   = 1'b1;
                issue_tag    = {KIND_WIDE, 4'd3};
              end
            endcase
          end
          L_NEWTON: begin
            issue_valid = 1'b1;
            issue_a     = reciprocal;
            issue_last  = 1'b1;
            if (!step[0]) begin
              issue_b      = determinant_b;
              issue_base   = BASE_TWO;
              issue_negate = 1'b1;
              issue_tag    = {KIND_ERROR, 4'd0};
            end else begin
              issue_b   = error_b;
              issue_tag = {KIND_RECIP, 4'd0};
            end
          end
          L_LAMBDA: begin
            issue_valid = 1'b1;
            issue_a     = reciprocal;
            issue_b     = step[0] ? numerator_b_b : numerator_a_b;
            issue_last  = 1'b1;
            issue_tag   = {KIND_LAMBDA, 3'd0, step[0]};
          end
          default: ;
        endcase
      end
    end

    logic        result_valid;
    logic [7:0]  result_tag;
    logic [55:0] result;

    mac_lane u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (issue_valid),
      .in_a      (issue_a),
      .in_b      (issue_b),
      .in_base   (issue_base),
      .in_negate (issue_negate),
      .in_last   (issue_last),
      .in_tag    (issue_tag),
      .idle      (lane_idle[l]),
      .out_valid (result_valid),
      .out_tag   (result_tag),
      .out_acc   (result)
    );

    // -----------------------------------------------------------------------
    // Normalizer and seed
    // -----------------------------------------------------------------------

    logic [55:0] shift_input;
    logic [5:0]  shift_position;
    logic [31:0] shift_output;
    logic [7:0]  seed;

    always_comb begin
      case (lane_state)
        L_SHIFT_NORMAL: begin
          shift_input    = wide[step[1:0]];
          shift_position = lead_normal;
        end
        L_SHIFT_DETERMINANT: begin
          shift_input    = wide[1];
          shift_position = lead_determinant;
        end
        default: begin
          shift_input    = step[0] ? wide[3] : wide[2];
          shift_position = lead_numerator;
        end
      endcase
    end

    assign shift_output = normalized(shift_input, shift_position);

    recip_seed u_seed (
      .index (determinant_b[21:17]),
      .seed  (seed)
    );

    // Singular when det <= 0 or 256 det < Naa Nbb, both in the same scale
    logic singular_now;

    assign singular_now = ($signed(wide[1]) <= 56'sd0)
                        | ($signed({wide[1], 8'd0}) < $signed({{8{wide[0][55]}}, wide[0]}));

    // -----------------------------------------------------------------------
    // Group sequence
    // -----------------------------------------------------------------------

    logic next_leader;

    assign next_leader = group_leader[scan[1:0]] & (group_lane[scan[1:0]] == 2'(l));

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        lane_state <= L_IDLE;
        step       <= 4'd0;
        scan       <= 3'd0;
        mover_a    <= 2'd0;
        mover_b    <= 2'd0;
        pair       <= 1'b0;
        singular   <= 1'b0;
      end else if (solve_start) begin
        lane_state <= L_SCAN;
        scan       <= 3'd0;
        singular   <= 1'b0;
      end else begin
        case (lane_state)
          L_SCAN: begin
            step <= 4'd0;
            scan <= scan + 3'd1;
            if (scan[2]) begin
              lane_state <= L_DONE;
            end else if (next_leader) begin
              mover_a    <= scan[1:0];
              mover_b    <= group_partner[scan[1:0]];
              pair       <= group_paired[scan[1:0]];
              lane_state <= L_PRODUCT;
            end
          end
          L_PRODUCT: begin
            step <= step + 4'd1;
            if (step == 4'd5)
              lane_state <= L_PRODUCT_WAIT;
          end
          L_PRODUCT_WAIT: begin
            step <= 4'd0;
            if (lane_idle[l])
              lane_state <= L_NORMAL;
          end
          L_NORMAL: begin
            step <= step + 4'd1;
            if (step == 4'd8)
              lane_state <= L_NORMAL_WAIT;
          end
          L_NORMAL_WAIT: begin
            step <= 4'd0;
            if (lane_idle[l])
              lane_state <= L_LEAD_NORMAL;
          end
          L_LEAD_NORMAL: begin
            lane_state <= L_SHIFT_NORMAL;
          end
          L_SHIFT_NORMAL: begin
            step <= step + 4'd1;
            if (step == 4'd2) begin
              step       <= 4'd0;
              lane_state <= L_DETERMINANT;
            end
          end
          L_DETERMINANT: begin
            step <= step + 4'd1;
            if (step == 4'd6)
              lane_state <= L_DETERMINANT_WAIT;
          end
          L_DETERMINANT_WAIT: begin
            step <= 4'd0;
            if (lane_idle[l])
              lane_state <= L_LEAD_DETERMINANT;
          end
          L_LEAD_DETERMINANT: begin
            if (singular_now) begin
              singular   <= 1'b1;
              lane_state <= L_SCAN;
            end else begin
              lane_state <= L_SHIFT_DETERMINANT;
            end
          end
          L_SHIFT_DETERMINANT: begin
            lane_state <= L_LEAD_NUMERATOR;
          end
          L_LEAD_NUMERATOR: begin
            lane_state <= L_SHIFT_NUMERATOR;
          end
          L_SHIFT_NUMERATOR: begin
            step <= step + 4'd1;
            if (step == 4'd1)
              lane_state <= L_SEED;
          end
          L_SEED: begin
            step       <= 4'd0;
            lane_state <= L_NEWTON;
          end
          L_NEWTON: begin
            lane_state <= L_NEWTON_WAIT;
          end
          L_NEWTON_WAIT: begin
            if (lane_idle[l]) begin
              step <= step + 4'd1;
              if (step == 4'd3) begin
                step       <= 4'd0;
                lane_state <= L_LAMBDA;
              end else begin
                lane_state <= L_NEWTON;
              end
            end
          end
          L_LAMBDA: begin
            step <= step + 4'd1;
            if (step == 4'd1)
              lane_state <= L_LAMBDA_WAIT;
          end
          L_LAMBDA_WAIT: begin
            if (lane_idle[l])
              lane_state <= L_SCAN;
          end
          default: ;
        endcase
      end
    end

    assign lane_done[l]     = (lane_state == L_DONE);
    assign lane_singular[l] = singular;

    // -----------------------------------------------------------------------
    // Context updates
    // -----------------------------------------------------------------------

    always_ff @(posedge gclk) begin
      case (lane_state)
        L_LEAD_NORMAL:
          lead_normal <= leading_one(magnitude(wide[0]) | magnitude(wide[1]) | magnitude(wide[2]));
        // A lone mover is solved as a pair with a unit partner (Nbb = 1,
        // Nab = 0, Fb = 0), which reduces to i = g kF F / N.
        L_SHIFT_NORMAL: begin
          case (step[1:0])
            2'd0:    form_aa <= shift_output;
            2'd1:    form_bb <= pair ? shift_output : 32'h4000_0000;
            default: begin
              form_ab       <= pair ? shift_output : 32'd0;
              diagonal_swap <= $signed(form_bb) > $signed(form_aa);
            end
          endcase
        end
        L_LEAD_DETERMINANT:
          lead_determinant <= leading_one(wide[1]);
        L_SHIFT_DETERMINANT:
          determinant_b <= shift_output[31:8];
        L_LEAD_NUMERATOR:
          lead_numerator <= leading_one(magnitude(wide[2]) | magnitude(wide[3]));
        L_SHIFT_NUMERATOR: begin
          if (step[0])
            numerator_b_b <= shift_output[31:8];
          else
            numerator_a_b <= shift_output[31:8];
        end
        L_SEED:
          reciprocal <= {2'b01, seed, 22'd0};
        default: ;
      endcase

      if (result_valid) begin
        case (result_tag[7:4])
          KIND_WIDE:
            wide[result_tag[1:0]] <= result;
          KIND_ERROR:
            error_b <= result[54:31];
          KIND_RECIP:
            reciprocal <= (|result[55:53]) ? 32'h7fff_ffff : result[53:22];
          default: ;
        endcase
      end
    end

    // -----------------------------------------------------------------------
    // Shared result writes
    // -----------------------------------------------------------------------

    assign product_write[l] = result_valid & (result_tag[7:4] == KIND_PROD);
    assign product_slot[l]  = result_tag[3:0];
    assign product_value[l] = result[31:0];
    assign lambda_write[l]  = result_valid & (result_tag[7:4] == KIND_LAMBDA) & ~result_tag[0];
    assign lambda_both[l]   = result_valid & (result_tag[7:4] == KIND_LAMBDA) & result_tag[0] & pair;
    assign lambda_first[l]  = mover_a;
    assign lambda_second[l] = mover_b;
    assign lambda_value[l]  = result[54:31];
    // lambda carries a scale of 2^(p1 + p2 - p3) and the current 2^14 less
    assign lambda_shift[l]  = 8'({2'd0, lead_normal} + {2'd0, lead_determinant}
                                 - {2'd0, lead_numerator} - 8'd14);

    // -----------------------------------------------------------------------
    // Staging word
    // -----------------------------------------------------------------------

    logic [15:0] current;
    logic        saturated;
    logic [59:0] word_buffer;

    assign current   = current_of(result, mover_shift[result_tag[1:0]]);
    assign saturated = result_valid & (result_tag[7:4] == KIND_REF) & current[15];

    assign lane_saturated[l] = saturated;

    always_ff @(posedge gclk) begin
      if (result_valid && result_tag[7:4] == KIND_FF) begin
        if (result_tag[0])
          word_buffer[59:45] <= feed_forward_of(result[55:14]);
        else
          word_buffer[29:15] <= feed_forward_of(result[55:14]);
      end
      if (result_valid && result_tag[7:4] == KIND_REF) begin
        if (result_tag[2])
          word_buffer[44:30] <= current[14:0];
        else
          word_buffer[14:0] <= current[14:0];
      end
    end

    assign lane_word[l] = word_buffer;

  end

endmodule
