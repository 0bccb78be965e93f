// ===========================================================================
// nufenen_model.sv  Reference model of the segment controller
// ===========================================================================

`timescale 1ns/1ps

package nufenen_model;

  // -------------------------------------------------------------------------
  // Sizes and fixed values
  // -------------------------------------------------------------------------

  localparam int COILS        = 24;
  localparam int MOVERS       = 4;
  localparam int PERIOD       = 2350;
  localparam int PEAK         = 1175;
  localparam int DUTY_MID     = 587;
  localparam int DUTY_MIN     = 3;
  localparam int DUTY_MAX     = 1172;
  localparam int CUR_MAX      = 16383;
  localparam int FRAME_WORDS  = 18;
  localparam int TABLE_WORDS  = 512;
  localparam int BURST_START  = 518;     // after ADC_WAIT
  localparam int LATENCY_MAX  = 64;

  // Register addresses
  localparam int REG_ID           = 8'h00;
  localparam int REG_CTRL         = 8'h01;
  localparam int REG_STATUS       = 8'h02;
  localparam int REG_FAULT        = 8'h03;
  localparam int REG_SOFT_RESET   = 8'h04;
  localparam int REG_BIST         = 8'h05;
  localparam int REG_ADC_WAIT     = 8'h06;
  localparam int REG_KP           = 8'h07;
  localparam int REG_KI           = 8'h08;
  localparam int REG_INT_LIM      = 8'h09;
  localparam int REG_VBUS_SCALE   = 8'h0A;
  localparam int REG_FRAME_PHASE  = 8'h0B;
  localparam int REG_FRAMES       = 8'h0C;
  localparam int REG_CRC_ERRORS   = 8'h0D;
  localparam int REG_OVERWRITES   = 8'h0E;
  localparam int REG_REUSES       = 8'h0F;
  localparam int REG_SOLVE_CYCLES = 8'h10;
  localparam int REG_DUTY_LATENCY = 8'h11;
  localparam int REG_OC_COIL      = 8'h12;
  localparam int REG_PERIODS      = 8'h13;
  localparam int REG_MEM_ADDR     = 8'h18;
  localparam int REG_MEM_CMD      = 8'h19;
  localparam int REG_MEM_STATUS   = 8'h1A;
  localparam int REG_MEM_STREAM   = 8'h1B;
  localparam int REG_MEM_DATA0    = 8'h1C;

  // SRAM select codes
  localparam int MEM_LOOP0  = 0;
  localparam int MEM_LOOP1  = 1;
  localparam int MEM_CALIB  = 2;
  localparam int MEM_WORK   = 3;
  localparam int MEM_TABLE0 = 4;

  // Status and fault bits
  localparam int ST_INIT_DONE = 0;
  localparam int ST_GATE_N    = 1;
  localparam int ST_GATE_W    = 2;
  localparam int ST_BIST_BUSY = 3;
  localparam int ST_SOLVING   = 4;
  localparam int ST_RANGE     = 5;
  localparam int ST_ISAT      = 6;
  localparam int ST_CHAIN     = 7;
  localparam int ST_SINGULAR  = 8;

  localparam int FT_OVERCURRENT = 7;
  localparam int FT_LINK        = 8;
  localparam int FT_SOLVER      = 9;
  localparam int FT_BIST        = 10;

  // -------------------------------------------------------------------------
  // Types
  // -------------------------------------------------------------------------

  typedef struct {
    int seq;
    bit valid  [MOVERS];
    int pos_hi [MOVERS];
    int pos_lo [MOVERS];
    int vel    [MOVERS];
    int thrust [MOVERS];
  } scene_t;

  typedef struct {
    bit  staged;
    bit  range;
    bit  chain;
    bit  singular;
    bit  isat_must;
    bit  isat_may;
    bit  covered [COILS];
    real exact   [COILS];
    int  ff      [COILS];
  } solution_t;

  typedef struct {
    int gain   [COILS];
    int offset [COILS];
    int limit  [COILS];
    int weight [COILS];
  } calib_t;

  typedef struct {
    int kp;
    int ki;
    int int_lim;
    int vbus;
  } gains_t;

  // -------------------------------------------------------------------------
  // Field helpers
  // -------------------------------------------------------------------------

  function automatic int sat(longint x, longint lo, longint hi);
    if (x < lo) return int'(lo);
    if (x > hi) return int'(hi);
    return int'(x);
  endfunction

  function automatic int sext15(int field);
    int d;
    d = field & 16'h7FFF;
    return (d >= 16'h4000) ? d - 32768 : d;
  endfunction

  function automatic int sext16(int word);
    int d;
    d = word & 16'hFFFF;
    return (d >= 16'h8000) ? d - 65536 : d;
  endfunction

  // Bit 15 makes the number of ones in the field odd
  function automatic logic [15:0] with_parity(int value);
    logic [14:0] data;
    data = value[14:0];
    return {~(^data), data};
  endfunction

  // -------------------------------------------------------------------------
  // CRC-16/CCITT-FALSE over frame words 0 to 16
  // -------------------------------------------------------------------------

  function automatic logic [15:0] crc16(logic [15:0] words [FRAME_WORDS]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int n = 0; n < FRAME_WORDS - 1; n++)
      for (int b = 15; b >= 0; b--) begin
        if (crc[15] ^ words[n][b]) crc = {crc[14:0], 1'b0} ^ 16'h1021;
        else                       crc = {crc[14:0], 1'b0};
      end
    return crc;
  endfunction

  function automatic void frame_words(scene_t sc, output logic [15:0] words [FRAME_WORDS]);
    logic [3:0] mask;
    for (int m = 0; m < MOVERS; m++) mask[m] = sc.valid[m];
    words[0] = {sc.seq[11:0], mask};
    for (int m = 0; m < MOVERS; m++) begin
      words[1 + 4*m] = sc.pos_hi[m][15:0];
      words[2 + 4*m] = sc.pos_lo[m][15:0];
      words[3 + 4*m] = sc.vel[m][15:0];
      words[4 + 4*m] = sc.thrust[m][15:0];
    end
    words[17] = crc16(words);
  endfunction

  // -------------------------------------------------------------------------
  // Test tables
  // -------------------------------------------------------------------------

  // Smooth kF and kE shapes over the plate with a small ripple, so that
  // interpolation between neighbouring entries is exercised with odd steps.
  function automatic int table_kf(int bank, int index);
    int ripple;
    ripple = ((index * 37 + bank * 11) % 61) - 30;
    case (bank)
      0:       return 4000 + index * 14 + ripple;
      1:       return 12000 - index * 4 + ripple;
      default: return 11000 - index * 20 + ripple;
    endcase
  endfunction

  function automatic int table_ke(int bank, int index);
    int ripple;
    ripple = ((index * 53 + bank * 7) % 41) - 20;
    case (bank)
      0:       return -3000 + index * 6 + ripple;
      1:       return 5000 - index * 3 + ripple;
      default: return 2500 + index * 5 + ripple;
    endcase
  endfunction

  function automatic int interpolate(int t0, int t1, int w);
    return t0 + ((longint'(t1 - t0) * w) >>> 7);
  endfunction

  function automatic int constant_at(bit is_ke, int bank, int fraction);
    int index, w, t0, t1;
    index = (fraction >> 7) & 511;
    w     = fraction & 127;
    t0    = is_ke ? table_ke(bank, index) : table_kf(bank, index);
    t1    = (index == 511) ? t0 : (is_ke ? table_ke(bank, index + 1) : table_kf(bank, index + 1));
    return interpolate(t0, t1, w);
  endfunction

  // -------------------------------------------------------------------------
  // Coil assignment, grouping and least-loss solution
  // -------------------------------------------------------------------------

  function automatic real current_tolerance(real exact);
    return 2.0 + ((exact < 0.0) ? -exact : exact) / 64.0;
  endfunction

  function automatic solution_t solve_frame(scene_t sc, calib_t cal);
    solution_t r;
    bit        on    [MOVERS][COILS];
    int        kf    [MOVERS][COILS];
    int        ke    [MOVERS][COILS];
    bit        alive [MOVERS];
    int        group [MOVERS];
    int        size  [MOVERS];
    longint    ff_sum;
    bit        merged;

    r.staged = 1;
    r.range = 0; r.chain = 0; r.singular = 0; r.isat_must = 0; r.isat_may = 0;
    for (int k = 0; k < COILS; k++) begin
      r.covered[k] = 0; r.exact[k] = 0.0; r.ff[k] = 0;
    end

    // Coils under each plate
    for (int m = 0; m < MOVERS; m++) begin
      int c;
      alive[m] = 0;
      for (int k = 0; k < COILS; k++) begin on[m][k] = 0; kf[m][k] = 0; ke[m][k] = 0; end
      if (!sc.valid[m]) continue;
      c = sc.pos_hi[m] & 16'hFFFF;
      if (c > 23) begin r.range = 1; continue; end
      for (int j = 0; j < 3; j++) begin
        if (c + j > 23) begin r.range = 1; continue; end
        on[m][c + j] = 1;
        kf[m][c + j] = constant_at(0, j, sc.pos_lo[m] & 16'hFFFF);
        ke[m][c + j] = constant_at(1, j, sc.pos_lo[m] & 16'hFFFF);
        alive[m] = 1;
      end
    end

    // Feed-forward
    for (int k = 0; k < COILS; k++) begin
      ff_sum = 0;
      for (int m = 0; m < MOVERS; m++)
        if (on[m][k]) begin
          ff_sum += longint'(ke[m][k]) * sext16(sc.vel[m]);
          r.covered[k] = 1;
        end
      r.ff[k] = sat(ff_sum >>> 14, -CUR_MAX, CUR_MAX);
    end

    // Grouping by shared coils
    for (int m = 0; m < MOVERS; m++) group[m] = m;
    do begin
      merged = 0;
      for (int a = 0; a < MOVERS; a++)
        for (int b = 0; b < MOVERS; b++)
          if (a != b && alive[a] && alive[b] && group[a] != group[b])
            for (int k = 0; k < COILS; k++)
              if (on[a][k] && on[b][k] && group[a] != group[b]) begin
                int low, high;
                low  = (group[a] < group[b]) ? group[a] : group[b];
                high = (group[a] < group[b]) ? group[b] : group[a];
                for (int n = 0; n < MOVERS; n++) if (group[n] == high) group[n] = low;
                merged = 1;
              end
    end while (merged);
    for (int m = 0; m < MOVERS; m++) size[m] = 0;
    for (int m = 0; m < MOVERS; m++) if (alive[m]) size[group[m]]++;
    for (int m = 0; m < MOVERS; m++) if (size[m] >= 3) r.chain = 1;
    if (r.chain) begin r.staged = 0; return r; end

    // Normal matrix and currents, kF and g as real values
    for (int lead = 0; lead < MOVERS; lead++) begin
      int  members [2];
      int  count;
      real naa, nab, nbb, det, la, lb, fa, fb;
      if (size[lead] == 0) continue;
      count = 0;
      for (int m = 0; m < MOVERS; m++)
        if (alive[m] && group[m] == lead) begin members[count] = m; count++; end
      naa = 0.0; nab = 0.0; nbb = 0.0;
      for (int k = 0; k < COILS; k++) begin
        real g, xa, xb;
        g  = real'(cal.weight[k]) / 16384.0;
        xa = real'(kf[members[0]][k]) / 16384.0;
        xb = (count == 2) ? real'(kf[members[1]][k]) / 16384.0 : 0.0;
        naa += g * xa * xa;
        nab += g * xa * xb;
        nbb += g * xb * xb;
      end
      fa = real'(sext16(sc.thrust[members[0]]));
      if (count == 1) begin
        if (naa == 0.0) begin r.singular = 1; continue; end
        for (int k = 0; k < COILS; k++)
          if (on[members[0]][k])
            r.exact[k] = (real'(cal.weight[k]) / 16384.0) * (real'(kf[members[0]][k]) / 16384.0) * fa / naa;
      end else begin
        fb  = real'(sext16(sc.thrust[members[1]]));
        det = naa * nbb - nab * nab;
        if (256.0 * det < naa * nbb) begin r.singular = 1; continue; end
        la = (nbb * fa - nab * fb) / det;
        lb = (naa * fb - nab * fa) / det;
        for (int k = 0; k < COILS; k++)
          if (on[members[0]][k] || on[members[1]][k])
            r.exact[k] = (real'(cal.weight[k]) / 16384.0) *
                         ((real'(kf[members[0]][k]) / 16384.0) * la +
                          (real'(kf[members[1]][k]) / 16384.0) * lb);
      end
    end
    if (r.singular) begin r.staged = 0; return r; end

    // Saturation flags
    for (int k = 0; k < COILS; k++) begin
      real mag;
      mag = (r.exact[k] < 0.0) ? -r.exact[k] : r.exact[k];
      if (mag - current_tolerance(r.exact[k]) > real'(CUR_MAX)) r.isat_must = 1;
      if (mag + current_tolerance(r.exact[k]) > real'(CUR_MAX)) r.isat_may = 1;
    end
    return r;
  endfunction

  // Saturated exact value and its admissible window
  function automatic real target_current(solution_t s, int k);
    real x;
    x = s.exact[k];
    if (x >  real'(CUR_MAX)) x =  real'(CUR_MAX);
    if (x < -real'(CUR_MAX)) x = -real'(CUR_MAX);
    return x;
  endfunction

  function automatic void current_window(solution_t s, int k, output int lo, output int hi);
    real x, tol;
    if (!s.covered[k]) begin lo = 0; hi = 0; return; end
    x   = target_current(s, k);
    tol = current_tolerance(s.exact[k]);
    lo  = sat(longint'($ceil(x - tol)), -CUR_MAX, CUR_MAX);
    hi  = sat(longint'($floor(x + tol)), -CUR_MAX, CUR_MAX);
  endfunction

  function automatic bit current_ok(solution_t s, int k, int value);
    int lo, hi;
    current_window(s, k, lo, hi);
    return value >= lo && value <= hi;
  endfunction

  // -------------------------------------------------------------------------
  // ADC correction
  // -------------------------------------------------------------------------

  function automatic int adc_correct(int raw, int gain, int offset);
    longint x;
    x = longint'(sext16(raw) - offset) * gain;
    return sat(x >>> 14, -32768, 32767);
  endfunction

  function automatic bit adc_trips(int current, int limit);
    int mag;
    mag = (current < 0) ? -current : current;
    return mag > limit;
  endfunction

  // Raw word whose corrected value is closest to the wanted current
  function automatic int adc_raw_for(int wanted, int gain, int offset);
    int  best, best_err, guess;
    if (gain == 0) return offset & 16'hFFFF;
    guess = offset + int'((longint'(wanted) * 16384) / gain);
    best = 0; best_err = 1 << 30;
    for (int delta = -4; delta <= 4; delta++) begin
      int raw, err;
      raw = sat(guess + delta, -32768, 32767);
      err = adc_correct(raw & 16'hFFFF, gain, offset) - wanted;
      if (err < 0) err = -err;
      if (err < best_err) begin best_err = err; best = raw; end
    end
    return best & 16'hFFFF;
  endfunction

  // -------------------------------------------------------------------------
  // Current loop step, bit-exact
  // -------------------------------------------------------------------------

  function automatic void loop_step(int reference, int current, int integ, int last_duty, int ff,
                                    bit gate_on, gains_t gn, output int s, output int d);
    int     e, v;
    longint t;
    e = sat(longint'(reference) - current, -32768, 32767);
    if (!gate_on)
      s = 0;
    else if ((last_duty == DUTY_MAX && e > 0) || (last_duty == DUTY_MIN && e < 0))
      s = integ;
    else begin
      t = longint'(integ) + ((longint'(gn.ki) * e) >>> 10);
      s = sat(t, -gn.int_lim, gn.int_lim);
    end
    v = sat(((longint'(gn.kp) * e) >>> 10) + s + ff, -32768, 32767);
    d = sat(DUTY_MID + ((longint'(v) * gn.vbus) >>> 16), DUTY_MIN, DUTY_MAX);
  endfunction

  // -------------------------------------------------------------------------
  // Carrier and pin rule
  // -------------------------------------------------------------------------

  function automatic int carrier(int p);
    return (p < PEAK) ? p : PERIOD - p;
  endfunction

  function automatic bit pwm_level(int p, int duty);
    return carrier(p) < duty;
  endfunction

endpackage
