// ===========================================================================
// bondpad_70x70.sv  Simulation view of the bond pad
// ===========================================================================

// The layout places one bond pad on each pad cell. It has no function, and
// the platform ships no simulation view for it. Its only pin is an input in
// the layout view, so it loads the pad net and drives nothing.
module bondpad_70x70 (
  input wire pad
);
endmodule
