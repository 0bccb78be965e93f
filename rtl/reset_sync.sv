// ===========================================================================
// reset_sync.sv  Asynchronous assert, synchronous release reset
// ===========================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Scan bypass: the reset pin controls every reset flop directly. The
  // select is a library mux, so that synthesis builds no gates in the reset
  // path and test_mode held at 0 leaves only the synchronized reset.
  sg13g2_mux2_2 u_bypass (
    .X  (rst_out_n),
    .A0 (stage2_q),
    .A1 (rst_n),
    .S  (test_mode)
  );

endmodule
