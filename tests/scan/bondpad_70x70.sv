// ===========================================================================
// bondpad_70x70.sv  Empty view of the bond pad for netlist simulation
// ===========================================================================

// The layout places one bond pad on each pad cell. It has no function, and
// the kit ships no simulation view for it.
module bondpad_70x70 (
  inout wire pad
);
endmodule
