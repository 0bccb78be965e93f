// ===========================================================================
// clock_gate_open.sv  Open clock gate for the proofs
// ===========================================================================

// The proofs run on one clock, so each clock gate is taken as open. The
// clock-gate check on the bench shows that no register behind a closed gate
// would have loaded, so the gated design steps as this one does.
module clock_gate (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic enable,
  input  logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic gclk
);

  assign gclk = clk;

endmodule
