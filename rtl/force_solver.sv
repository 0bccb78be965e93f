// ===========================================================================
// force_solver.sv  Least-loss coil currents for lone movers and pairs
// ===========================================================================

module force_solver #(
  parameter int MAC_LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             run_enable,
  input  logic             scan_en,
  input  logic [17*16-1:0] frame_words,
  input  logic             frame_new,
  input  logic             frame_held,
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
  localparam int LW    = (LANES > 1) ? $clog2(LANES) : 1;

  // =========================================================================
  // Micro-operations
  // =========================================================================

  typedef enum logic [3:0] {
    K_LOAD,
    K_STORE,
    K_ASSIGN_LOOP,
    K_ROUND,
    K_READ,
    K_ISSUE,
    K_DRAIN,
    K_NORM,
    K_SKIP,
    K_SINGULAR,
    K_SEED,
    K_LOOP_COIL,
    K_LOOP_NEWTON,
    K_WRITE,
    K_FILL
  } kind_t;

  // Register parts as lane operands
  localparam logic [1:0] HI  = 2'd0;
  localparam logic [1:0] LO  = 2'd1;
  localparam logic [1:0] LOS = 2'd2;
  localparam logic [1:0] VAL = 2'd3;

  // Accumulate bases; FIRST is zero on the first coil of a loop
  localparam logic [1:0] ZERO  = 2'd0;
  localparam logic [1:0] ACC   = 2'd1;
  localparam logic [1:0] SHR   = 2'd2;
  localparam logic [1:0] FIRST = 2'd3;

  // Normalizer sources
  localparam logic [2:0] SRC_ACC0  = 3'd0;
  localparam logic [2:0] SRC_ACC1  = 3'd1;
  localparam logic [2:0] SRC_REG0  = 3'd2;
  localparam logic [2:0] SRC_REG1  = 3'd3;
  localparam logic [2:0] SRC_FORCE_A = 3'd4;
  localparam logic [2:0] SRC_FORCE_B = 3'd5;
  localparam logic [2:0] SRC_SMALL   = 3'd6;
  localparam logic [2:0] SRC_PARTS   = 3'd7;

  // Normalizer modes
  localparam logic [1:0] M_NORM  = 2'd0;
  localparam logic [1:0] M_EVEN  = 2'd1;
  localparam logic [1:0] M_FIXED = 2'd2;

  // Exponent formulas; bit 0 picks mover b where a formula has two forms
  localparam logic [3:0] X_NONE      = 4'd0;
  localparam logic [3:0] X_CROSS     = 4'd1;
  localparam logic [3:0] X_FORCE_A   = 4'd2;
  localparam logic [3:0] X_FORCE_B   = 4'd3;
  localparam logic [3:0] X_ERROR     = 4'd4;
  localparam logic [3:0] X_RECIP     = 4'd5;
  localparam logic [3:0] X_LAMBDA_A  = 4'd6;
  localparam logic [3:0] X_LAMBDA_B  = 4'd7;
  localparam logic [3:0] X_ALIGN     = 4'd8;
  localparam logic [3:0] X_COUNTS    = 4'd9;
  localparam logic [3:0] X_CURRENT_A = 4'd10;
  localparam logic [3:0] X_CURRENT_B = 4'd11;
  localparam logic [3:0] X_FF        = 4'd12;

  // Exponent destinations
  localparam logic [2:0] E_NONE = 3'd0;
  localparam logic [2:0] E_HA   = 3'd1;
  localparam logic [2:0] E_HB   = 3'd2;
  localparam logic [2:0] E_0    = 3'd3;
  localparam logic [2:0] E_1    = 3'd4;
  localparam logic [2:0] E_3    = 3'd5;
  localparam logic [2:0] E_PART = 3'd6;

  // Value of a lone mover's missing partner
  localparam logic [1:0] LONE_KEEP = 2'd0;
  localparam logic [1:0] LONE_UNIT = 2'd1;
  localparam logic [1:0] LONE_ZERO = 2'd2;

  // Normalizer destinations beyond the lane registers
  localparam logic [2:0] D_REF = 3'd6;
  localparam logic [2:0] D_FF  = 3'd7;

  typedef struct packed {
    kind_t      kind;
    logic [6:0] target;
    logic       acc;
    logic [1:0] base;
    logic [2:0] a_reg;
    logic [1:0] a_part;
    logic [2:0] b_reg;
    logic [1:0] b_part;
    logic       shift;
    logic       negate;
    logic [2:0] source;
    logic [1:0] mode;
    logic [3:0] formula;
    logic [2:0] dest;
    logic [2:0] dest_exp;
    logic [1:0] lone;
    logic       clear;
  } micro_t;

  function automatic micro_t op(input kind_t kind, input logic [6:0] target);
    micro_t u;
    u        = '0;
    u.kind   = kind;
    u.target = target;
    u.a_reg  = 3'd7;
    u.b_reg  = 3'd7;
    return u;
  endfunction

  function automatic micro_t mac(input logic acc, input logic [1:0] base,
                                 input logic [2:0] a_reg, input logic [1:0] a_part,
                                 input logic [2:0] b_reg, input logic [1:0] b_part,
                                 input logic shift, input logic negate);
    micro_t u;
    u        = op(K_ISSUE, 7'd0);
    u.acc    = acc;
    u.base   = base;
    u.a_reg  = a_reg;
    u.a_part = a_part;
    u.b_reg  = b_reg;
    u.b_part = b_part;
    u.shift  = shift;
    u.negate = negate;
    return u;
  endfunction

  function automatic micro_t norm(input logic [2:0] source, input logic [1:0] mode,
                                  input logic [3:0] formula, input logic [2:0] dest,
                                  input logic [2:0] dest_exp, input logic [1:0] lone,
                                  input logic clear_acc);
    micro_t u;
    u          = op(K_NORM, 7'd0);
    u.source   = source;
    u.mode     = mode;
    u.formula  = formula;
    u.dest     = dest;
    u.dest_exp = dest_exp;
    u.lone     = lone;
    u.clear    = clear_acc;
    return u;
  endfunction

  // x y of two 30-bit registers in four passes, as floor(x y / 2^15)
  function automatic micro_t product4(input int pass, input logic acc, input logic [2:0] x,
                                      input logic [2:0] y, input logic negate);
    case (pass)
      0:       return mac(acc, ZERO, x, LO, y, LO, 1'b0, negate);
      1:       return mac(acc, SHR,  x, HI, y, LO, 1'b0, negate);
      2:       return mac(acc, ACC,  x, LO, y, HI, 1'b0, negate);
      default: return mac(acc, ACC,  x, HI, y, HI, 1'b1, negate);
    endcase
  endfunction

  // x y - z w in eight passes, as floor((x y - z w) / 2^15)
  function automatic micro_t difference8(input int pass, input logic acc,
                                         input logic [2:0] x, input logic [2:0] y,
                                         input logic [2:0] z, input logic [2:0] w,
                                         input logic negate_second);
    case (pass)
      0:       return mac(acc, ZERO, x, LO, y, LO, 1'b0, 1'b0);
      1:       return mac(acc, ACC,  z, LO, w, LO, 1'b0, negate_second);
      2:       return mac(acc, SHR,  x, HI, y, LO, 1'b0, 1'b0);
      3:       return mac(acc, ACC,  x, LO, y, HI, 1'b0, 1'b0);
      4:       return mac(acc, ACC,  z, HI, w, LO, 1'b0, negate_second);
      5:       return mac(acc, ACC,  z, LO, w, HI, 1'b0, negate_second);
      6:       return mac(acc, ACC,  x, HI, y, HI, 1'b1, 1'b0);
      default: return mac(acc, ACC,  z, HI, w, HI, 1'b1, negate_second);
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Program
  // -------------------------------------------------------------------------

  // Register use in a round: R2..R5 take the slot words of the coil in
  // hand, R0 R1 R2 the normal matrix, R3 its determinant, R4 R5 the scaled
  // forces, then R0 R1 the numerators and multipliers and R2 the reciprocal.
  // In the current pass R3 takes the first mover's part of the current once
  // its products have been issued.
  localparam logic [6:0] P_LOAD    = 7'd0;
  localparam logic [6:0] P_ROUND   = 7'd5;
  localparam logic [6:0] P_SWEEP   = 7'd6;
  localparam logic [6:0] P_CROSS   = 7'd16;
  localparam logic [6:0] P_SCALE   = 7'd21;
  localparam logic [6:0] P_NEWTON  = 7'd59;
  localparam logic [6:0] P_CURRENT = 7'd83;
  localparam logic [6:0] P_CAPTURE = 7'd92;
  localparam logic [6:0] P_FILL    = 7'd98;

  function automatic micro_t microcode(input logic [6:0] pc);
    case (pc)
      // Slot words: kF, kE, g kF
      7'd0:  return op(K_LOAD, 7'd0);
      7'd1:  return mac(1'b0, ZERO, 3'd3, LO, 3'd2, LOS, 1'b0, 1'b0);
      7'd2:  return op(K_DRAIN, 7'd0);
      7'd3:  return op(K_STORE, 7'd0);
      7'd4:  return op(K_ASSIGN_LOOP, P_LOAD);

      // Normal matrix diagonal
      7'd5:  return op(K_ROUND, P_FILL);
      7'd6:  return op(K_READ, 7'd0);
      7'd7:  return mac(1'b0, FIRST, 3'd3, LO, 3'd2, LOS, 1'b0, 1'b0);
      7'd8:  return mac(1'b0, ACC,   3'd3, HI, 3'd2, LOS, 1'b1, 1'b0);
      7'd9:  return mac(1'b1, FIRST, 3'd5, LO, 3'd4, LOS, 1'b0, 1'b0);
      7'd10: return mac(1'b1, ACC,   3'd5, HI, 3'd4, LOS, 1'b1, 1'b0);
      7'd11: return op(K_LOOP_COIL, P_SWEEP);
      7'd12: return op(K_DRAIN, 7'd0);
      7'd13: return norm(SRC_ACC0, M_EVEN, X_NONE, 3'd0, E_HA, LONE_KEEP, 1'b0);
      7'd14: return norm(SRC_ACC1, M_EVEN, X_NONE, 3'd1, E_HB, LONE_UNIT, 1'b0);

      // Cross term, only where a lane has a pair
      7'd15: return op(K_SKIP, P_SCALE);
      7'd16: return op(K_READ, 7'd0);
      7'd17: return mac(1'b0, FIRST, 3'd3, LO, 3'd4, LOS, 1'b0, 1'b0);
      7'd18: return mac(1'b0, ACC,   3'd3, HI, 3'd4, LOS, 1'b1, 1'b0);
      7'd19: return op(K_LOOP_COIL, P_CROSS);
      7'd20: return op(K_DRAIN, 7'd0);
      7'd21: return norm(SRC_ACC0, M_FIXED, X_CROSS, 3'd2, E_NONE, LONE_ZERO, 1'b0);

      // Scaled forces, determinant and the singular test
      7'd22: return norm(SRC_FORCE_A, M_FIXED, X_FORCE_A, 3'd4, E_NONE, LONE_KEEP, 1'b0);
      7'd23: return norm(SRC_FORCE_B, M_FIXED, X_FORCE_B, 3'd5, E_NONE, LONE_KEEP, 1'b0);
      7'd24, 7'd25, 7'd26, 7'd27, 7'd28, 7'd29, 7'd30, 7'd31:
             return difference8(int'(pc) - 24, 1'b0, 3'd0, 3'd1, 3'd2, 3'd2, 1'b1);
      7'd32, 7'd33, 7'd34, 7'd35:
             return product4(int'(pc) - 32, 1'b1, 3'd0, 3'd1, 1'b0);
      7'd36: return op(K_DRAIN, 7'd0);
      7'd37: return op(K_SINGULAR, 7'd0);
      7'd38: return norm(SRC_ACC0, M_NORM, X_NONE, 3'd3, E_3, LONE_KEEP, 1'b0);

      // Numerators
      7'd39, 7'd40, 7'd41, 7'd42, 7'd43, 7'd44, 7'd45, 7'd46:
             return difference8(int'(pc) - 39, 1'b0, 3'd1, 3'd4, 3'd2, 3'd5, 1'b1);
      7'd47, 7'd48, 7'd49, 7'd50, 7'd51, 7'd52, 7'd53, 7'd54:
             return difference8(int'(pc) - 47, 1'b1, 3'd0, 3'd5, 3'd2, 3'd4, 1'b1);
      7'd55: return op(K_DRAIN, 7'd0);
      7'd56: return norm(SRC_ACC0, M_NORM, X_NONE, 3'd0, E_0, LONE_KEEP, 1'b0);
      7'd57: return norm(SRC_ACC1, M_NORM, X_NONE, 3'd1, E_1, LONE_KEEP, 1'b0);

      // Reciprocal: seed, then r = r (2 - d r) twice
      7'd58: return op(K_SEED, 7'd0);
      7'd59, 7'd60, 7'd61, 7'd62:
             return product4(int'(pc) - 59, 1'b0, 3'd3, 3'd2, 1'b1);
      7'd63: return op(K_DRAIN, 7'd0);
      7'd64: return norm(SRC_ACC0, M_FIXED, X_ERROR, 3'd4, E_NONE, LONE_KEEP, 1'b1);
      7'd65, 7'd66, 7'd67, 7'd68:
             return product4(int'(pc) - 65, 1'b0, 3'd2, 3'd4, 1'b0);
      7'd69: return op(K_DRAIN, 7'd0);
      7'd70: return norm(SRC_ACC0, M_FIXED, X_RECIP, 3'd2, E_NONE, LONE_KEEP, 1'b0);
      7'd71: return op(K_LOOP_NEWTON, P_NEWTON);

      // Multipliers
      7'd72, 7'd73, 7'd74, 7'd75:
             return product4(int'(pc) - 72, 1'b0, 3'd0, 3'd2, 1'b0);
      7'd76, 7'd77, 7'd78, 7'd79:
             return product4(int'(pc) - 76, 1'b1, 3'd1, 3'd2, 1'b0);
      7'd80: return op(K_DRAIN, 7'd0);
      7'd81: return norm(SRC_ACC0, M_NORM, X_LAMBDA_A, 3'd0, E_0, LONE_KEEP, 1'b0);
      7'd82: return norm(SRC_ACC1, M_NORM, X_LAMBDA_B, 3'd1, E_1, LONE_KEEP, 1'b0);

      // Currents and feed-forward, coil by coil. Each mover's part goes to
      // its own accumulator at its own multiplier's exponent, ACC1 and
      // ACC0. ACC1 passes to R3 while the feed-forward is issued into it.
      7'd83: return op(K_READ, 7'd0);
      7'd84: return mac(1'b1, ZERO, 3'd3, LO, 3'd0, LO, 1'b0, 1'b0);
      7'd85: return mac(1'b0, ZERO, 3'd5, LO, 3'd1, LO, 1'b0, 1'b0);
      7'd86: return mac(1'b1, SHR,  3'd3, HI, 3'd0, LO, 1'b0, 1'b0);
      7'd87: return mac(1'b1, ACC,  3'd3, LO, 3'd0, HI, 1'b0, 1'b0);
      7'd88: return mac(1'b1, ACC,  3'd3, HI, 3'd0, HI, 1'b1, 1'b0);
      7'd89: return mac(1'b0, SHR,  3'd5, HI, 3'd1, LO, 1'b0, 1'b0);
      7'd90: return mac(1'b0, ACC,  3'd5, LO, 3'd1, HI, 1'b0, 1'b0);
      7'd91: return mac(1'b0, ACC,  3'd5, HI, 3'd1, HI, 1'b1, 1'b0);
      7'd92: return mac(1'b1, ZERO, 3'd2, HI, 3'd0, VAL, 1'b0, 1'b0);
      7'd93: return mac(1'b1, ACC,  3'd4, HI, 3'd1, VAL, 1'b0, 1'b0);
      7'd94: return op(K_DRAIN, 7'd0);
      7'd95: return op(K_WRITE, 7'd0);
      7'd96: return op(K_LOOP_COIL, P_CURRENT);
      7'd97: return op(K_ROUND, P_ROUND);
      default: return op(K_FILL, 7'd0);
    endcase
  endfunction

  // =========================================================================
  // Frame take
  // =========================================================================

  typedef enum logic [1:0] {
    S_IDLE,
    S_DECODE,
    S_RUN,
    S_END
  } state_t;

  state_t state;
  logic   frame_pending;
  logic   gclk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  ((state != S_IDLE) | frame_new | frame_pending | frame_held | frame_take
              | set_done | solver_fault | solve_cycles_valid | clear),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  assign solving = (state != S_IDLE);

  logic take;

  // A frame waits for CFG_VALID and the init pass, so that no solve reads
  // a table, a weight or scratch that was not written since BIST. The
  // frame store's own flag survives the clear, so a frame that arrives
  // during a soft reset or BIST is solved once they end.
  assign take = (state == S_IDLE) & (frame_new | frame_pending | frame_held) & run_enable;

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
    end else if (clear) begin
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

  logic unused_frame;
  assign unused_frame = ^{frame_words[15:4]};

  // =========================================================================
  // Grouping
  // =========================================================================

  // Two coil ranges c..c+2 meet when the first coils differ by two or less.
  // A mover with two neighbours belongs to a chain. A pair is led by the
  // mover with the lower first coil.
  logic [3:0] neighbour [4];
  logic [1:0] partner   [4];
  logic       chain_now;
  logic [1:0] list_first  [4];
  logic [1:0] list_second [4];
  logic [3:0] list_pair;
  logic [2:0] list_count;

  always_comb begin
    logic leader;
    chain_now  = 1'b0;
    list_count = 3'd0;
    list_pair  = 4'd0;
    for (int g = 0; g < 4; g++) begin
      list_first[g]  = 2'd0;
      list_second[g] = 2'd0;
    end
    for (int m = 0; m < 4; m++) begin
      partner[m] = 2'd0;
      for (int n = 0; n < 4; n++) begin
        neighbour[m][n] = (m != n) & mover_valid[m] & mover_valid[n]
                        & (mover_coil[m] <= mover_coil[n] + 5'd2)
                        & (mover_coil[n] <= mover_coil[m] + 5'd2);
        if (neighbour[m][n])
          partner[m] = 2'(n);
      end
      if ($countones(neighbour[m]) > 1)
        chain_now = 1'b1;
    end
    for (int m = 0; m < 4; m++) begin
      leader = ~(|neighbour[m])
             | (mover_coil[m] < mover_coil[partner[m]])
             | ((mover_coil[m] == mover_coil[partner[m]]) & (2'(m) < partner[m]));
      if (mover_valid[m] && leader) begin
        list_first[list_count[1:0]]  = 2'(m);
        list_second[list_count[1:0]] = partner[m];
        list_pair[list_count[1:0]]   = |neighbour[m];
        list_count                   = list_count + 3'd1;
      end
    end
  end

  logic [1:0] group_first  [4];
  logic [1:0] group_second [4];
  logic [3:0] group_pair;
  logic [2:0] group_count;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      group_pair  <= 4'd0;
      group_count <= 3'd0;
      for (int g = 0; g < 4; g++) begin
        group_first[g]  <= 2'd0;
        group_second[g] <= 2'd0;
      end
    end else if (clear) begin
      group_pair  <= 4'd0;
      group_count <= 3'd0;
      for (int g = 0; g < 4; g++) begin
        group_first[g]  <= 2'd0;
        group_second[g] <= 2'd0;
      end
    end else if (state == S_DECODE) begin
      group_pair  <= list_pair;
      group_count <= list_count;
      for (int g = 0; g < 4; g++) begin
        group_first[g]  <= list_first[g];
        group_second[g] <= list_second[g];
      end
    end
  end

  // =========================================================================
  // Coil assignment
  // =========================================================================

  logic        assign_start;
  logic        slot_valid;
  logic [3:0]  slot_index;
  logic [14:0] slot_kf;
  logic [14:0] slot_ke;
  logic [14:0] slot_g;
  logic        slot_taken;
  logic        assign_done;
  logic [4*5-1:0]  mover_coil_bus;
  logic [4*16-1:0] mover_fraction_bus;

  logic        assign_stop;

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
    .clear          (clear | assign_stop),
    .scan_en        (scan_en),
    .start          (assign_start),
    .mover_valid    (mover_valid),
    .mover_coil     (mover_coil_bus),
    .mover_fraction (mover_fraction_bus),
    .slot_valid     (slot_valid),
    .slot_index     (slot_index),
    .slot_kf        (slot_kf),
    .slot_ke        (slot_ke),
    .slot_g         (slot_g),
    .slot_taken     (slot_taken),
    .done           (assign_done),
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

  // =========================================================================
  // Sequencer state
  // =========================================================================

  logic [6:0] pc;
  micro_t     uop;
  logic [3:0] turn;
  logic [2:0] sub;

  // Steps of one coil's write in a lane. The normalizer's result lands two
  // cycles after its issue, so a step that reads it waits one cycle.
  localparam logic [2:0] SUB_PART   = 3'd0;
  localparam logic [2:0] SUB_FF     = 3'd1;
  localparam logic [2:0] SUB_ALIGN  = 3'd2;
  localparam logic [2:0] SUB_COUNTS = 3'd4;
  localparam logic [2:0] SUB_WRITE  = 3'd6;
  logic [2:0] coil_step;
  logic [1:0] newton;
  logic [2:0] round;
  logic       assign_finished;
  logic       singular_hit;
  logic       isat_hit;
  logic       chain_hit;
  logic       newest_half;
  logic       staging;
  logic       write_hold;
  logic       stage_half;

  assign uop        = microcode(pc);
  assign stage_half = ~newest_half;

  // A solve that loses CFG_VALID while coil assignment reads stops, and its
  // frame is taken again once CFG_VALID is back. The host may rewrite the
  // tables and the weights meanwhile, and every word of the solve then
  // comes from after the rewrite.
  assign assign_stop = ~run_enable & ((state == S_DECODE) | ((state == S_RUN) & (pc < P_ROUND)));

  // Lane operand selects, decoded one cycle ahead
  typedef struct packed {
    logic       acc;
    logic [1:0] base;
    logic [2:0] a_reg;
    logic [1:0] a_part;
    logic [2:0] b_reg;
    logic [1:0] b_part;
    logic       shift;
    logic       negate;
  } operand_t;

  logic [6:0] pc_ahead;
  micro_t     uop_ahead;
  operand_t   operand;

  // An issue never waits, and the Newton loop is the only jump onto one, so
  // the selects of the next issue follow from pc + 1 or that jump's target.
  // This keeps the microcode decode out of the path to the lane operands.
  assign pc_ahead  = (uop.kind == K_LOOP_NEWTON && newton == 2'd0) ? uop.target : pc + 7'd1;
  assign uop_ahead = microcode(pc_ahead);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      operand <= '0;
    else if (clear)
      operand <= '0;
    else
      operand <= '{acc:    uop_ahead.acc,
                   base:   uop_ahead.base,
                   a_reg:  uop_ahead.a_reg,
                   a_part: uop_ahead.a_part,
                   b_reg:  uop_ahead.b_reg,
                   b_part: uop_ahead.b_part,
                   shift:  uop_ahead.shift,
                   negate: uop_ahead.negate};
  end

  // Each decode drives only part of its micro-operation
  logic unused_decode;
  assign unused_decode = ^{uop, uop_ahead};

  // Lane in hand for the steps that visit the lanes one by one
  logic [1:0] turn_lane;
  logic       turn_second;

  assign turn_lane   = (uop.kind == K_READ) ? turn[2:1] : turn[1:0];
  assign turn_second = turn[0];

  logic [LW-1:0] lane_index;
  logic [LW-1:0] norm_index;

  // Turns run one past the last lane. The index of that turn is folded onto
  // lane 0, so that no read of a lane array passes its end, which would be
  // X in simulation and any value in the netlist.
  function automatic logic [LW-1:0] lane_at(input logic [1:0] lane);
    if (LANES == 1 || 32'(lane) >= LANES)
      return '0;
    return LW'(lane);
  endfunction

  assign lane_index = lane_at(turn_lane);

  // =========================================================================
  // Lane context
  // =========================================================================

  logic [LANES-1:0] lane_on;
  logic [1:0]       lane_first  [LANES];
  logic [1:0]       lane_second [LANES];
  logic [LANES-1:0] lane_pair;
  logic [3:0]       lane_slot   [LANES];
  logic [4:0]       lane_coil   [LANES];
  logic [1:0]       lane_offset [LANES];
  logic [2:0]       lane_width  [LANES];
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] lane_writes;
  logic [LANES-1:0] read_a;
  logic [LANES-1:0] read_b;
  logic [2:0]       width_max;
  logic             any_pair;

  // Union of the coils of the lane's group, from the first coil of the
  // leader, clipped at the end of the segment
  always_comb begin
    width_max = 3'd0;
    any_pair  = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      logic [5:0] coil_k;
      lane_coil[l]   = mover_coil[lane_first[l]];
      lane_offset[l] = lane_pair[l] ? 2'(mover_coil[lane_second[l]] - lane_coil[l]) : 2'd0;
      if (6'd24 - {1'b0, lane_coil[l]} < 6'({1'b0, lane_offset[l]} + 3'd3))
        lane_width[l] = 3'(6'd24 - {1'b0, lane_coil[l]});
      else
        lane_width[l] = {1'b0, lane_offset[l]} + 3'd3;
      coil_k         = {1'b0, lane_coil[l]} + {3'd0, coil_step};
      read_a[l]      = lane_on[l] & (coil_step <= 3'd2) & (coil_k <= 6'd23);
      read_b[l]      = lane_on[l] & lane_pair[l] & (coil_step >= {1'b0, lane_offset[l]})
                     & (coil_step - {1'b0, lane_offset[l]} <= 3'd2) & (coil_k <= 6'd23);
      lane_writes[l] = lane_on[l] & (coil_step < lane_width[l]);
      if (lane_on[l] && lane_width[l] > width_max)
        width_max = lane_width[l];
      if (lane_on[l] && lane_pair[l])
        any_pair = 1'b1;
    end
  end

  // =========================================================================
  // Normalizer
  // =========================================================================

  // Stage 1 takes the value and the exponent term of one lane, stage 2
  // shifts it and writes the result back. Values are M 2^E with M a 30-bit
  // mantissa whose leading bit is bit 28 when normalized.
  logic              norm_issue;
  logic [1:0]        norm_lane_now;
  logic [2:0]        norm_source;
  logic [1:0]        norm_mode;
  logic [3:0]        norm_formula;
  logic [2:0]        norm_dest;
  logic [2:0]        norm_dest_exp;
  logic [1:0]        norm_lone;
  logic              norm_clear;

  // Current parts in counts with four fraction bits
  localparam int CURRENT_FRACTION = 4;

  // Per-lane exponents
  logic signed [9:0] exp_ha [LANES];
  logic signed [9:0] exp_hb [LANES];
  logic signed [9:0] exp_0  [LANES];
  logic signed [9:0] exp_1  [LANES];
  logic signed [9:0] exp_3  [LANES];

  logic [47:0] lane_acc0 [LANES];
  logic [47:0] lane_acc1 [LANES];
  logic [29:0] lane_reg0 [LANES];
  logic [29:0] lane_reg1 [LANES];
  logic [29:0] lane_reg2 [LANES];
  logic [29:0] lane_reg3 [LANES];

  assign norm_index = lane_at(norm_lane_now);

  logic [47:0]       in_value;
  logic signed [9:0] in_exp;
  logic [29:0]       out_current;

  // Operands of the lane in hand
  logic [47:0]        pick_acc0;
  logic [47:0]        pick_acc1;
  logic [29:0]        pick_reg0;
  logic [29:0]        pick_reg1;
  logic signed [15:0] pick_force_a;
  logic signed [15:0] pick_force_b;
  logic signed [9:0]  pick_ha;
  logic signed [9:0]  pick_hb;
  logic signed [9:0]  pick_e0;
  logic signed [9:0]  pick_e1;
  logic signed [9:0]  pick_e3;

  always_comb begin
    pick_acc0    = lane_acc0[norm_index];
    pick_acc1    = lane_acc1[norm_index];
    pick_reg0    = lane_reg0[norm_index];
    pick_reg1    = lane_reg1[norm_index];
    pick_force_a = mover_force[lane_first[norm_index]];
    pick_force_b = lane_pair[norm_index] ? mover_force[lane_second[norm_index]] : 16'sd0;
    pick_ha      = exp_ha[norm_index];
    pick_hb      = exp_hb[norm_index];
    pick_e0      = exp_0[norm_index];
    pick_e1      = exp_1[norm_index];
    pick_e3      = exp_3[norm_index];
  end

  // Parts of a coil's current, each normalized at its own exponent: the
  // first mover's in R3 with its exponent in E_3, the second's in the
  // current register with its exponent in the lane's second half exponent.
  // The smaller part is shifted to the larger one's exponent before the
  // two are added, so that parts that cancel stay exact and a part alone
  // keeps its own precision.
  logic [29:0]        pick_reg3;
  logic [29:0]        write_reg3;
  logic signed [9:0]  write_e3;
  logic signed [9:0]  write_hb;
  logic               part_a_zero;
  logic               part_b_zero;
  logic               a_smaller;
  logic signed [10:0] part_gap;
  logic signed [9:0]  part_exp;
  logic signed [10:0] count_exp;
  logic               need_align;

  // The write steps take the lane in hand by its turn, not through the
  // normalizer's lane select, which they drive
  assign pick_reg3   = lane_reg3[norm_index];
  assign write_reg3  = lane_reg3[lane_index];
  assign write_e3    = exp_3[lane_index];
  assign write_hb    = exp_hb[lane_index];
  assign part_a_zero = (write_reg3 == 30'd0);
  assign part_b_zero = (out_current == 30'd0);
  assign a_smaller   = write_e3 < write_hb;
  assign part_gap    = a_smaller ? 11'(write_hb) - 11'(write_e3) : 11'(write_e3) - 11'(write_hb);
  assign need_align  = ~part_a_zero & ~part_b_zero & (part_gap != 11'sd0);
  assign part_exp    = (part_a_zero || (!part_b_zero && a_smaller)) ? write_hb : write_e3;
  assign count_exp   = 11'(part_exp) - 11'sd4;

  always_comb begin
    logic signed [9:0] high;
    logic signed [9:0] low;
    logic signed [9:0] cap;
    logic signed [9:0] own;
    logic signed [9:0] scaled;

    case (norm_source)
      SRC_ACC0:    in_value = pick_acc0;
      SRC_ACC1:    in_value = pick_acc1;
      SRC_REG0:    in_value = 48'($signed(pick_reg0));
      SRC_REG1:    in_value = 48'($signed(pick_reg1));
      SRC_FORCE_A: in_value = 48'(pick_force_a);
      SRC_FORCE_B: in_value = 48'(pick_force_b);
      SRC_SMALL:   in_value = 48'($signed(a_smaller ? pick_reg3 : out_current));
      default:     in_value = 48'($signed(31'($signed(pick_reg3)) + 31'($signed(out_current))));
    endcase

    // Diagonal scaling 2^ha, 2^hb; the forces are aligned on the larger
    // one and shifted by at most 14, so that they fit the mantissa
    high   = (pick_ha > pick_hb) ? pick_ha : pick_hb;
    low    = (pick_ha > pick_hb) ? pick_hb : pick_ha;
    cap    = (high > low + 10'sd14) ? low + 10'sd14 : high;
    own    = norm_formula[0] ? pick_hb : pick_ha;
    scaled = norm_formula[0] ? pick_e1 : pick_e0;

    case (norm_formula)
      X_CROSS:                in_exp = -(pick_ha + pick_hb);
      X_FORCE_A, X_FORCE_B:   in_exp = cap - own;
      X_ERROR, X_FF:          in_exp = -10'sd14;
      X_RECIP:                in_exp = -10'sd13;
      X_LAMBDA_A, X_LAMBDA_B: in_exp = scaled - pick_e3 - own - cap - 10'sd42;
      X_ALIGN:                in_exp = (part_gap > 11'sd63) ? -10'sd63 : -10'(part_gap);
      X_COUNTS:               in_exp = (count_exp > 11'sd63) ? 10'sd63
                                     : (count_exp < -11'sd63) ? -10'sd63 : 10'(count_exp);
      X_CURRENT_A,
      X_CURRENT_B:            in_exp = scaled + 10'sd29 + 10'(CURRENT_FRACTION);
      default:                in_exp = 10'sd0;
    endcase
  end

  logic              st_valid;
  logic [1:0]        st_lane;
  logic [47:0]       st_value;
  logic signed [9:0] st_exp;
  logic [1:0]        st_mode;
  logic [2:0]        st_dest;
  logic [2:0]        st_dest_exp;
  logic              st_lone_unit;
  logic              st_zero;
  logic              st_clear;
  logic              st_counts;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
      st_lane  <= 2'd0;
    end else if (clear) begin
      st_valid <= 1'b0;
      st_lane  <= 2'd0;
    end else begin
      st_valid <= norm_issue;
      st_lane  <= norm_lane_now;
    end
  end

  always_ff @(posedge gclk) begin
    if (norm_issue) begin
      st_value     <= in_value;
      st_exp       <= in_exp;
      st_mode      <= norm_mode;
      st_dest      <= norm_dest;
      st_dest_exp  <= norm_dest_exp;
      st_lone_unit <= (norm_lone == LONE_UNIT) & ~lane_pair[norm_index];
      st_zero      <= (norm_lone == LONE_ZERO) & ~lane_pair[norm_index];
      st_clear     <= norm_clear;
      st_counts    <= (norm_formula == X_COUNTS);
    end
  end

  // Leading magnitude bit
  logic [5:0] leading_bit;

  always_comb begin
    leading_bit = 6'd0;
    for (int b = 1; b < 47; b++) begin
      if (st_value[b] != st_value[47])
        leading_bit = 6'(b);
    end
  end

  logic signed [9:0] out_shift;
  logic signed [9:0] out_exp;
  logic [5:0]        out_top;

  always_comb begin
    logic signed [9:0] raw;
    raw     = st_exp + $signed({4'd0, leading_bit}) - 10'sd28;
    out_exp = raw;
    // The feed-forward and the summed current saturate at 15 bits
    out_top = (st_dest == D_FF || st_counts) ? 6'd13 : 6'd28;
    case (st_mode)
      M_NORM: out_shift = 10'sd28 - $signed({4'd0, leading_bit});
      M_EVEN: begin
        out_shift = raw[0] ? 10'sd27 - $signed({4'd0, leading_bit}) : 10'sd28 - $signed({4'd0, leading_bit});
        out_exp   = raw[0] ? raw + 10'sd1 : raw;
      end
      default: out_shift = st_exp;
    endcase
  end

  logic [29:0] out_value;
  logic        out_zero;
  logic        out_saturated;
  logic [47:0] shifted;

  always_comb begin
    logic negative;
    negative = st_value[47];
    out_zero = (st_value == 48'd0);
    if (out_shift >= 10'sd0)
      shifted = st_value << out_shift[5:0];
    else if (out_shift < -10'sd47)
      shifted = {48{negative}};
    else
      shifted = 48'($signed(st_value) >>> 6'(-out_shift));

    // Minus one has no leading magnitude bit and saturates one shift later
    if (&st_value)
      out_saturated = out_shift > $signed({4'd0, out_top}) + 10'sd1;
    else
      out_saturated = ~out_zero
                    & ($signed({4'd0, leading_bit}) + out_shift > $signed({4'd0, out_top}));
    if (out_saturated)
      out_value = (out_top == 6'd13) ? (negative ? 30'h3fffc001 : 30'h00003fff)
                                     : (negative ? 30'h20000000 : 30'h1fffffff);
    else if (out_top == 6'd13 && shifted[29:0] == 30'h3fffc000)
      out_value = 30'h3fffc001;
    else
      out_value = shifted[29:0];

    if (st_clear)
      out_value[29] = 1'b0;
    if (st_lone_unit)
      out_value = 30'h10000000;
    if (st_zero)
      out_value = 30'd0;
  end

  // =========================================================================
  // Lanes
  // =========================================================================

  logic        lane_issue;
  logic [1:0]  issue_base;
  logic        reg_write   [LANES];
  logic [2:0]  reg_index;
  logic [29:0] reg_value;
  logic        pair_write  [LANES];
  logic        pair_high   [LANES];
  logic [59:0] pair_value  [LANES];
  logic [7:0]  seed;
  logic [29:0] turn_reg2;
  logic [29:0] turn_reg3;
  logic [47:0] turn_acc0;
  logic [47:0] turn_acc1;

  assign lane_issue = (state == S_RUN) & (uop.kind == K_ISSUE);
  assign issue_base = (operand.base == FIRST) ? ((coil_step == 3'd0) ? ZERO : ACC) : operand.base;

  always_comb begin
    turn_reg2 = 30'd0;
    turn_reg3 = 30'd0;
    turn_acc0 = 48'd0;
    turn_acc1 = 48'd0;
    for (int l = 0; l < LANES; l++) begin
      if (turn_lane == 2'(l)) begin
        turn_reg2 = lane_reg2[l];
        turn_reg3 = lane_reg3[l];
        turn_acc0 = lane_acc0[l];
        turn_acc1 = lane_acc1[l];
      end
    end
  end

  // The divisor lies in [0.5, 1) as bits 28:0, so the seed 1 + s/256 goes
  // in as (256 + s) 2^20
  recip_seed u_seed (
    .index (turn_reg3[27:23]),
    .seed  (seed)
  );

  assign reg_index = st_valid ? st_dest : 3'd2;
  assign reg_value = st_valid ? out_value : {1'b0, 1'b1, seed, 20'd0};

  // Read returns of the work SRAM
  logic       tag_valid_d1;
  logic       tag_valid_d2;
  logic [2:0] tag_d1;
  logic [2:0] tag_d2;

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    logic [15:0] velocity;
    assign velocity = (operand.b_reg == 3'd0) ? mover_velocity[lane_first[l]]
                    : (lane_pair[l] ? mover_velocity[lane_second[l]] : 16'sd0);

    logic        write_one;
    logic        write_pair;
    logic        write_high;
    logic [59:0] write_value;

    always_comb begin
      write_one   = 1'b0;
      write_pair  = 1'b0;
      write_high  = 1'b0;
      write_value = 60'd0;
      if (st_valid && st_lane == 2'(l) && st_dest < D_REF)
        write_one = 1'b1;
      if (state == S_RUN && uop.kind == K_SEED && turn_lane == 2'(l) && lane_on[l])
        write_one = 1'b1;
      if (tag_valid_d2 && wrk_rvalid && tag_d2[2:1] == 2'(l)) begin
        write_pair  = 1'b1;
        write_high  = tag_d2[0];
        write_value = {wrk_rdata[62:48], wrk_rdata[46:32], wrk_rdata[30:16], wrk_rdata[14:0]};
      end
      if (state == S_RUN && uop.kind == K_READ && turn_lane == 2'(l) && turn < 4'(2*LANES)
          && !(turn_second ? read_b[l] : read_a[l])) begin
        write_pair = 1'b1;
        write_high = turn_second;
      end
      if (state == S_RUN && uop.kind == K_LOAD && turn_lane == 2'(l) && slot_valid) begin
        write_pair  = 1'b1;
        write_value = {15'd0, slot_g, slot_ke, slot_kf};
      end
    end

    assign reg_write[l]  = write_one;
    assign pair_write[l] = write_pair;
    assign pair_high[l]  = write_high;
    assign pair_value[l] = write_value;

    mac_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (clear),
      .scan_en    (scan_en),
      .in_valid   (lane_issue & lane_on[l]),
      .in_a_reg   (operand.a_reg),
      .in_a_part  (operand.a_part),
      .in_b_reg   (operand.b_reg),
      .in_b_part  (operand.b_part),
      .in_b_value (velocity),
      .in_acc     (operand.acc),
      .in_base    (issue_base),
      .in_shift   (operand.shift),
      .in_negate  (operand.negate),
      .reg_write  (reg_write[l]),
      .reg_index  (reg_index),
      .reg_value  (reg_value),
      .pair_write (pair_write[l]),
      .pair_high  (pair_high[l]),
      .pair_value (pair_value[l]),
      .idle       (lane_idle[l]),
      .acc0       (lane_acc0[l]),
      .acc1       (lane_acc1[l]),
      .reg0       (lane_reg0[l]),
      .reg1       (lane_reg1[l]),
      .reg2       (lane_reg2[l]),
      .reg3       (lane_reg3[l])
    );

    // Exponents of the lane's values
    logic signed [9:0] half_a;
    logic signed [9:0] half_b;
    logic signed [9:0] exponent_0;
    logic signed [9:0] exponent_1;
    logic signed [9:0] exponent_3;

    always_ff @(posedge gclk) begin
      if (st_valid && st_lane == 2'(l)) begin
        case (st_dest_exp)
          E_HA: half_a <= out_exp >>> 1;
          E_HB: half_b <= st_lone_unit ? 10'sd0 : out_exp >>> 1;
          E_PART: half_b <= out_exp;
          E_0: exponent_0 <= (st_mode == M_FIXED) ? exponent_0 - st_exp : out_exp;
          E_1: exponent_1 <= (st_mode == M_FIXED) ? exponent_1 - st_exp : out_exp;
          E_3: exponent_3 <= out_exp;
          default: ;
        endcase
      end
    end

    assign exp_ha[l] = half_a;
    assign exp_hb[l] = half_b;
    assign exp_0[l]  = exponent_0;
    assign exp_1[l]  = exponent_1;
    assign exp_3[l]  = exponent_3;

  end

  // =========================================================================
  // Work SRAM
  // =========================================================================

  logic [14:0] out_ff;
  logic [4:0]  write_coil;
  logic [3:0]  fill_mask;
  logic        read_want;

  always_comb begin
    write_coil = 5'd0;
    for (int l = 0; l < LANES; l++) begin
      if (turn_lane == 2'(l))
        write_coil = lane_coil[l] + {2'd0, coil_step};
    end
    // Coils that no valid mover covers get zero in the staged set
    fill_mask = 4'hf;
    for (int m = 0; m < 4; m++) begin
      logic [5:0] offset;
      offset = {1'b0, turn, 1'b0} - {1'b0, mover_coil[m]};
      if (mover_valid[m] && offset <= 6'd2)
        fill_mask[1:0] = 2'b00;
      if (mover_valid[m] && offset <= 6'd1)
        fill_mask[3:2] = 2'b00;
      if (mover_valid[m] && offset == 6'h3f)
        fill_mask[3:2] = 2'b00;
    end
  end

  always_comb begin
    read_want = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (turn_lane == 2'(l))
        read_want = turn_second ? read_b[l] : read_a[l];
    end
  end

  always_comb begin
    logic [1:0] mover;
    logic [1:0] offset;
    mover     = 2'd0;
    offset    = coil_step[1:0];
    for (int l = 0; l < LANES; l++) begin
      if (turn_lane == 2'(l)) begin
        mover  = turn_second ? lane_second[l] : lane_first[l];
        offset = turn_second ? coil_step[1:0] - lane_offset[l] : coil_step[1:0];
      end
    end

    wrk_req   = 1'b0;
    wrk_we    = 1'b1;
    wrk_addr  = 6'd0;
    wrk_wdata = 64'd0;
    wrk_fmask = 4'hf;
    if (state == S_RUN) begin
      case (uop.kind)
        K_READ: begin
          wrk_req  = (turn < 4'(2*LANES)) & read_want;
          wrk_we   = 1'b0;
          wrk_addr = {2'd0, {mover, 2'd0} - {2'd0, mover} + {2'd0, offset}};
        end
        K_STORE: begin
          wrk_req   = (turn < 4'(LANES)) & lane_on[lane_index];
          wrk_addr  = {2'd0, lane_slot[lane_index]};
          wrk_wdata = {1'b0, turn_acc0[29:15], 1'b0, turn_acc0[14:0],
                       1'b0, turn_reg2[29:15], 1'b0, turn_reg2[14:0]};
        end
        K_WRITE: begin
          wrk_req   = (turn < 4'(LANES)) & (sub == SUB_WRITE) & ~write_hold;
          wrk_addr  = (stage_half ? 6'd52 : 6'd40) + {2'd0, write_coil[4:1]};
          wrk_fmask = write_coil[0] ? 4'b1100 : 4'b0011;
          wrk_wdata = {2{1'b0, out_ff, 1'b0, out_current[14:0]}};
        end
        K_FILL: begin
          wrk_req   = (turn < 4'd12) & (|fill_mask) & ~write_hold;
          wrk_addr  = (stage_half ? 6'd52 : 6'd40) + {2'd0, turn};
          wrk_fmask = fill_mask;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_d1 <= 1'b0;
      tag_valid_d2 <= 1'b0;
      tag_d1       <= 3'd0;
      tag_d2       <= 3'd0;
    end else if (clear) begin
      tag_valid_d1 <= 1'b0;
      tag_valid_d2 <= 1'b0;
      tag_d1       <= 3'd0;
      tag_d2       <= 3'd0;
    end else begin
      tag_valid_d1 <= wrk_req & wrk_gnt & ~wrk_we;
      tag_d1       <= {turn_lane, turn_second};
      tag_valid_d2 <= tag_valid_d1;
      tag_d2       <= tag_d1;
    end
  end

  // =========================================================================
  // Normalizer issue
  // =========================================================================

  // The first mover's part of the current goes from ACC1 to R3, one lane a
  // cycle from the first feed-forward issue on. Its product is complete by
  // then, and the feed-forward reaches ACC1 only three cycles later.
  logic       capture_first;
  logic       capture_now;
  logic [1:0] capture_lane;
  logic [1:0] capture_next;

  assign capture_first = (state == S_RUN) & (pc == P_CAPTURE);
  assign capture_now   = capture_first | (capture_next != 2'd0);
  assign capture_lane  = capture_first ? 2'd0 : capture_next;

  if (LANES > 1) begin : g_capture
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n)
        capture_next <= 2'd0;
      else if (clear)
        capture_next <= 2'd0;
      else if (capture_now && 32'(capture_lane) + 1 < LANES)
        capture_next <= capture_lane + 2'd1;
      else
        capture_next <= 2'd0;
    end
  end else begin : g_capture_one
    assign capture_next = 2'd0;
  end

  always_comb begin
    norm_issue    = 1'b0;
    norm_lane_now = turn_lane;
    norm_source   = uop.source;
    norm_mode     = uop.mode;
    norm_formula  = uop.formula;
    norm_dest     = uop.dest;
    norm_dest_exp = uop.dest_exp;
    norm_lone     = uop.lone;
    norm_clear    = uop.clear;
    if (state == S_RUN) begin
      if (uop.kind == K_NORM)
        norm_issue = (turn < 4'(LANES)) & lane_on[lane_index];
      if (uop.kind == K_WRITE) begin
        norm_issue    = (turn < 4'(LANES)) & lane_writes[lane_index];
        norm_mode     = M_FIXED;
        norm_dest_exp = E_NONE;
        norm_lone     = LONE_KEEP;
        norm_clear    = 1'b0;
        case (sub)
          SUB_PART: begin
            norm_source   = SRC_ACC0;
            norm_mode     = M_NORM;
            norm_formula  = X_CURRENT_B;
            norm_dest     = D_REF;
            norm_dest_exp = E_PART;
          end
          SUB_FF: begin
            norm_source   = SRC_ACC1;
            norm_formula  = X_FF;
            norm_dest     = D_FF;
          end
          SUB_ALIGN: begin
            norm_source   = need_align ? SRC_SMALL : SRC_PARTS;
            norm_formula  = need_align ? X_ALIGN : X_COUNTS;
            norm_dest     = (need_align && a_smaller) ? 3'd3 : D_REF;
          end
          SUB_COUNTS: begin
            norm_source   = SRC_PARTS;
            norm_formula  = X_COUNTS;
            norm_dest     = D_REF;
          end
          default: norm_issue = 1'b0;
        endcase
      end
      if (capture_now) begin
        norm_issue    = lane_on[lane_at(capture_lane)];
        norm_lane_now = capture_lane;
        norm_source   = SRC_ACC1;
        norm_mode     = M_NORM;
        norm_formula  = X_CURRENT_A;
        norm_dest     = 3'd3;
        norm_dest_exp = E_3;
        norm_lone     = LONE_KEEP;
        norm_clear    = 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (st_valid && st_dest == D_REF)
      out_current <= out_value;
    if (st_valid && st_dest == D_FF)
      out_ff <= out_value[14:0];
  end

  // =========================================================================
  // Main sequence
  // =========================================================================

  // Group of each lane in this round
  logic [2:0] round_group [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++)
      round_group[l] = 3'(round * 3'(LANES) + 3'(l));
  end

  logic [15:0] latency_count;
  logic [15:0] pending_count;
  logic        lanes_quiet;
  logic        singular_now;
  logic        copy_clash;

  assign lanes_quiet = (&lane_idle) & ~st_valid;
  assign copy_clash  = copy_busy & (copy_half == stage_half);

  // Never start writing the half that the copy is reading
  assign write_hold  = ~staging & copy_clash;

  // Singular when det <= 0 or 256 det < Naa Nbb, both in the same scale
  assign singular_now = lane_on[lane_index]
                      & (($signed(turn_acc0) <= 48'sd0)
                         | ($signed(turn_acc0) < ($signed(turn_acc1) >>> 8)));

  assign slot_taken = (state == S_RUN) & (uop.kind == K_LOAD) & (turn < 4'(LANES)) & slot_valid;

  // Wait of the stored frame. It takes no clear, because the frame store
  // keeps its frame through a soft reset or BIST and the frame is solved
  // after them with the latency from its own arrival.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      pending_count <= 16'd0;
    else if (frame_new)
      pending_count <= 16'd1;
    else if (pending_count != 16'hffff)
      pending_count <= pending_count + 16'd1;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= S_IDLE;
      frame_pending      <= 1'b0;
      frame_take         <= 1'b0;
      latency_count      <= 16'd0;
      pc                 <= 7'd0;
      turn               <= 4'd0;
      sub                <= 3'd0;
      coil_step          <= 3'd0;
      newton             <= 2'd0;
      round              <= 3'd0;
      assign_finished    <= 1'b0;
      singular_hit       <= 1'b0;
      isat_hit           <= 1'b0;
      chain_hit          <= 1'b0;
      lane_on            <= '0;
      lane_pair          <= '0;
      for (int l = 0; l < LANES; l++) begin
        lane_first[l]  <= 2'd0;
        lane_second[l] <= 2'd0;
        lane_slot[l]   <= 4'd0;
      end
      newest_half        <= 1'b1;
      staging            <= 1'b0;
      set_done           <= 1'b0;
      set_half           <= 1'b0;
      range_flag         <= 1'b0;
      isat_flag          <= 1'b0;
      chain_flag         <= 1'b0;
      singular_flag      <= 1'b0;
      solver_fault       <= 1'b0;
      solve_cycles       <= 16'd0;
      solve_cycles_valid <= 1'b0;
    end else if (clear) begin
      state              <= S_IDLE;
      frame_pending      <= 1'b0;
      frame_take         <= 1'b0;
      latency_count      <= 16'd0;
      pc                 <= 7'd0;
      turn               <= 4'd0;
      sub                <= 3'd0;
      coil_step          <= 3'd0;
      newton             <= 2'd0;
      round              <= 3'd0;
      assign_finished    <= 1'b0;
      singular_hit       <= 1'b0;
      isat_hit           <= 1'b0;
      chain_hit          <= 1'b0;
      lane_on            <= '0;
      lane_pair          <= '0;
      for (int l = 0; l < LANES; l++) begin
        lane_first[l]  <= 2'd0;
        lane_second[l] <= 2'd0;
        lane_slot[l]   <= 4'd0;
      end
      newest_half        <= 1'b1;
      staging            <= 1'b0;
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
      if (frame_new && !take) begin
        frame_pending <= 1'b1;
      end else if (take) begin
        frame_pending <= 1'b0;
        if (frame_new)
          latency_count <= 16'd1;
        else if (pending_count != 16'hffff)
          latency_count <= pending_count + 16'd1;
        else
          latency_count <= 16'hffff;
      end

      if (st_valid && st_counts && out_saturated)
        isat_hit <= 1'b1;
      if (wrk_req && wrk_gnt && wrk_we && state == S_RUN && (uop.kind == K_WRITE || uop.kind == K_FILL))
        staging <= 1'b1;

      case (state)
        S_IDLE: begin
          if (take)
            state <= S_DECODE;
        end

        S_DECODE: begin
          chain_hit       <= chain_now;
          singular_hit    <= 1'b0;
          isat_hit        <= 1'b0;
          assign_finished <= 1'b0;
          staging         <= 1'b0;
          pc              <= P_LOAD;
          turn            <= 4'd0;
          sub             <= 3'd0;
          coil_step       <= 3'd0;
          newton          <= 2'd0;
          round           <= 3'd0;
          lane_on         <= '0;
          state           <= chain_now ? S_END : S_RUN;
        end

        S_RUN: begin
          case (uop.kind)
            // One slot into each lane, until the assignment is done
            K_LOAD: begin
              if (turn == 4'(LANES)) begin
                turn <= 4'd0;
                pc   <= pc + 7'd1;
              end else if (slot_valid) begin
                lane_on[lane_index]   <= 1'b1;
                lane_slot[lane_index] <= slot_index;
                turn                 <= turn + 4'd1;
              end else if (assign_done) begin
                lane_on[lane_index] <= 1'b0;
                assign_finished    <= 1'b1;
                turn               <= turn + 4'd1;
              end
            end

            K_STORE: begin
              if (turn == 4'(LANES)) begin
                turn <= 4'd0;
                pc   <= pc + 7'd1;
              end else if (!lane_on[lane_index] || wrk_gnt) begin
                turn <= turn + 4'd1;
              end
            end

            K_ASSIGN_LOOP: begin
              pc <= assign_finished ? P_ROUND : uop.target;
            end

            // Groups go to the lanes in rounds
            K_ROUND: begin
              coil_step <= 3'd0;
              if (pc != P_ROUND) begin
                round <= round + 3'd1;
                pc    <= uop.target;
              end else if (round * 3'(LANES) >= group_count) begin
                pc <= uop.target;
              end else begin
                for (int l = 0; l < LANES; l++) begin
                  lane_on[l]     <= round_group[l] < group_count;
                  lane_first[l]  <= group_first[round_group[l][1:0]];
                  lane_second[l] <= group_second[round_group[l][1:0]];
                  lane_pair[l]   <= group_pair[round_group[l][1:0]] & (round_group[l] < group_count);
                end
                pc <= pc + 7'd1;
              end
            end

            K_READ: begin
              if (turn == 4'(2*LANES)) begin
                if (!tag_valid_d1 && !tag_valid_d2) begin
                  turn <= 4'd0;
                  pc   <= pc + 7'd1;
                end
              end else if (!read_want || wrk_gnt) begin
                turn <= turn + 4'd1;
              end
            end

            K_ISSUE: begin
              pc <= pc + 7'd1;
            end

            K_DRAIN: begin
              if (lanes_quiet)
                pc <= pc + 7'd1;
            end

            // One lane a cycle, and one more for the last write-back
            K_NORM, K_SEED: begin
              if (turn == 4'(LANES)) begin
                turn <= 4'd0;
                pc   <= pc + 7'd1;
              end else begin
                turn <= turn + 4'd1;
              end
            end

            K_SKIP: begin
              coil_step <= 3'd0;
              pc        <= any_pair ? pc + 7'd1 : uop.target;
            end

            K_SINGULAR: begin
              if (turn == 4'(LANES)) begin
                turn <= 4'd0;
                if (singular_hit)
                  state <= S_END;
                else
                  pc <= pc + 7'd1;
              end else begin
                if (singular_now)
                  singular_hit <= 1'b1;
                turn <= turn + 4'd1;
              end
            end

            K_LOOP_COIL: begin
              if (coil_step + 3'd1 < width_max) begin
                coil_step <= coil_step + 3'd1;
                pc        <= uop.target;
              end else begin
                coil_step <= 3'd0;
                pc        <= pc + 7'd1;
              end
            end

            K_LOOP_NEWTON: begin
              if (newton == 2'd0) begin
                newton <= 2'd1;
                pc     <= uop.target;
              end else begin
                newton <= 2'd0;
                pc     <= pc + 7'd1;
              end
            end

            // Current and feed-forward of one coil from each lane
            K_WRITE: begin
              if (turn == 4'(LANES)) begin
                turn <= 4'd0;
                pc   <= pc + 7'd1;
              end else if (!lane_writes[lane_index]) begin
                turn <= turn + 4'd1;
              end else if (sub == SUB_ALIGN && !need_align) begin
                sub <= SUB_COUNTS + 3'd1;
              end else if (sub != SUB_WRITE) begin
                sub <= sub + 3'd1;
              end else if (wrk_req && wrk_gnt) begin
                sub  <= SUB_PART;
                turn <= turn + 4'd1;
              end
            end

            // Zero for the coils without a mover, then the set is complete
            default: begin
              if (turn == 4'd12) begin
                newest_half        <= stage_half;
                set_done           <= 1'b1;
                set_half           <= stage_half;
                solve_cycles       <= latency_count;
                solve_cycles_valid <= 1'b1;
                turn               <= 4'd0;
                state              <= S_END;
              end else if (!(|fill_mask) || (wrk_req && wrk_gnt)) begin
                turn <= turn + 4'd1;
              end
            end
          endcase
        end

        S_END: begin
          range_flag    <= range_hit;
          chain_flag    <= chain_hit;
          singular_flag <= ~chain_hit & singular_hit;
          isat_flag     <= isat_hit;
          solver_fault  <= chain_hit | singular_hit;
          lane_on       <= '0;
          state         <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase

      if (assign_stop) begin
        frame_pending <= 1'b1;
        lane_on       <= '0;
        state         <= S_IDLE;
      end
    end
  end

  // Parity bits are checked in the wrapper
  logic unused_bits;
  assign unused_bits = ^{turn_acc0[47:30], shifted[47:30],
                         wrk_rdata[63], wrk_rdata[47], wrk_rdata[31], wrk_rdata[15]};

endmodule
