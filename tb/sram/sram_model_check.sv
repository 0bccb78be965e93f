// ===========================================================================
// sram_model_check.sv  Read fault and BIST port rule of an SRAM model
// ===========================================================================

`timescale 1ns/1ps

module sram_model_check #(
  parameter int WIDTH = 64
) (
  input  wire             clk,
  input  wire             men,
  input  wire             ren,
  input  wire             bist_en,
  input  wire             bist_men,
  input  wire             bist_wen,
  input  wire             bist_ren,
  input  wire [WIDTH-1:0] core_dout,
  output wire [WIDTH-1:0] dout
);

  localparam int IDLE_EDGES = 1000;

  // -------------------------------------------------------------------------
  // Held read bit
  // -------------------------------------------------------------------------

  logic [WIDTH-1:0] hold_mask  = '0;
  logic [WIDTH-1:0] hold_value = '0;
  logic [WIDTH-1:0] next_mask  = '0;
  logic [WIDTH-1:0] next_value = '0;
  int               selection  = 0;
  string            path;

  initial begin
    path = $sformatf("%m");
    sram_model_pkg::models++;
  end

  // The instance path names the macro in the RTL and in a flattened
  // netlist alike
  always @(posedge clk)
    if (sram_model_pkg::selection != selection) begin
      selection  = sram_model_pkg::selection;
      next_mask  = '0;
      next_value = '0;
      if (sram_model_pkg::path_has(path, sram_model_pkg::part)) begin
        if (sram_model_pkg::bit_index < 0 || sram_model_pkg::bit_index >= WIDTH)
          $error("%m: no read bit %0d in a %0d-bit macro", sram_model_pkg::bit_index, WIDTH);
        else begin
          next_mask[sram_model_pkg::bit_index]  = 1'b1;
          next_value[sram_model_pkg::bit_index] = sram_model_pkg::level;
          $display("NOTE %m: read bit %0d held at %0b", sram_model_pkg::bit_index, sram_model_pkg::level);
        end
      end
    end

  // A hold or release shows from the next read on, as the output of the
  // core changes only with a read
  wire read = bist_en ? (bist_men & bist_ren) : (men & ren);

  always @(posedge clk)
    if (read === 1'b1) begin
      hold_mask  <= next_mask;
      hold_value <= next_value;
    end

  assign dout = (core_dout & ~hold_mask) | (hold_value & hold_mask);

  // -------------------------------------------------------------------------
  // BIST port rule
  // -------------------------------------------------------------------------

  // Judged from the first edge with the BIST port idle, since the registers
  // that drive it hold any value until reset has acted. A port that never
  // goes idle fails as well.
  bit idle_seen = 1'b0;
  int edges     = 0;

  always @(posedge clk)
    if (!idle_seen) begin
      idle_seen = bist_en === 1'b0 && bist_men === 1'b0 && bist_wen === 1'b0 && bist_ren === 1'b0;
      edges++;
      if (!idle_seen && edges == IDLE_EDGES && sram_model_pkg::port_rule)
        $error("%m: BIST port not idle in the first %0d clock edges", IDLE_EDGES);
    end else if (sram_model_pkg::port_rule && bist_en !== 1'b1 && {bist_men, bist_wen, bist_ren} !== 3'b000) begin
      $error("%m: BIST port selected (MEN %b WEN %b REN %b) without BIST_EN",
             bist_men, bist_wen, bist_ren);
    end

endmodule
