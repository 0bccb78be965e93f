// ===========================================================================
// fault_ctrl.sv  Sticky faults, fault pin and gate enables
// ===========================================================================

module fault_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [6:0]  parity_err,
  input  logic [2:0]  oc_trip,
  input  logic [8:0]  oc_channel,
  input  logic        solver_fault,
  input  logic        bist_fault,
  input  logic        frame_good,
  input  logic        period_start,
  input  logic [10:0] fault_clear,

  input  logic [1:0]  drive_en,
  input  logic        cfg_valid,
  input  logic        init_done,
  input  logic        bist_busy,
  input  logic        core_soft_rst,

  output logic [10:0] fault,
  output logic [4:0]  oc_coil,
  output logic [1:0]  gate_en,
  output logic [1:0]  gate_next,
  output logic        fault_n
);

  // -------------------------------------------------------------------------
  // Link watchdog
  // -------------------------------------------------------------------------

  // Counts period starts since the last good frame while a gate enable is
  // on. The fifth start closes the fourth whole period without a frame.
  logic [2:0] silent_periods_q;
  logic       link_timeout;

  assign link_timeout = (silent_periods_q == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      silent_periods_q <= '0;
    else if (frame_good || gate_en == 2'b00)
      silent_periods_q <= '0;
    else if (period_start && !link_timeout)
      silent_periods_q <= silent_periods_q + 3'd1;
  end

  // -------------------------------------------------------------------------
  // Sticky fault bits
  // -------------------------------------------------------------------------

  logic [10:0] cause;

  assign cause = {bist_fault, solver_fault, link_timeout, |oc_trip, parity_err};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fault <= '0;
    else
      fault <= (fault & ~fault_clear) | cause;
  end

  // Coil of the first trip while the overcurrent bit is clear, reader 0 first
  logic [4:0] trip_coil;

  always_comb begin
    trip_coil = '0;
    for (int r = 2; r >= 0; r--)
      if (oc_trip[r])
        trip_coil = {2'(r), oc_channel[3*r +: 3]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      oc_coil <= '0;
    else if (|oc_trip && !fault[7])
      oc_coil <= trip_coil;
  end

  // -------------------------------------------------------------------------
  // Output registers beside the pads
  // -------------------------------------------------------------------------

  logic [1:0] gate_want;
  logic       allow;

  assign allow     = cfg_valid & init_done & ~|fault & ~bist_busy
                   & ~core_soft_rst & ~test_mode;
  assign gate_want = drive_en & {2{allow}};

  // A change is deferred by one cycle when the pin changed in the cycle
  // before, so every level lasts at least two cycles
  logic [1:0] gate_changed_q;
  logic       fault_n_changed_q;

  logic [1:0] gate_move;

  assign gate_move = (gate_want ^ gate_en) & ~gate_changed_q;
  assign gate_next = (gate_want & gate_move) | (gate_en & ~gate_move);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_en           <= '0;
      gate_changed_q    <= '0;
      fault_n           <= 1'b0;
      fault_n_changed_q <= 1'b0;
    end else begin
      gate_en        <= gate_next;
      gate_changed_q <= gate_move;
      fault_n_changed_q <= 1'b0;
      if ((fault == '0) != fault_n && !fault_n_changed_q) begin
        fault_n           <= (fault == '0);
        fault_n_changed_q <= 1'b1;
      end
    end
  end

endmodule
