// ===========================================================================
// sram_monitors.sv  Port monitors bound into the SRAM macro models
// ===========================================================================

`timescale 1ns/1ps

// ---------------------------------------------------------------------------
// BIST port select
// ---------------------------------------------------------------------------

// Failures go through $error rather than a bench's own fail function, so any
// bench of the die can carry the file.
module sram_port_monitor (
  input logic clk,
  input logic bist_en,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren
);

  always @(posedge clk)
    if (bist_en === 1'b0 && (bist_men !== 1'b0 || bist_wen !== 1'b0 || bist_ren !== 1'b0))
      $error("%m: BIST port selected (MEN %b WEN %b REN %b) without BIST_EN",
             bist_men, bist_wen, bist_ren);

endmodule

// The BIST port of a macro is selected only while BIST owns it
bind RM_IHPSG13_1P_64x64_c2_bm_bist  sram_port_monitor u_port_monitor (
  .clk (A_CLK), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN), .bist_wen (A_BIST_WEN), .bist_ren (A_BIST_REN));
bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_port_monitor u_port_monitor (
  .clk (A_CLK), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN), .bist_wen (A_BIST_WEN), .bist_ren (A_BIST_REN));
