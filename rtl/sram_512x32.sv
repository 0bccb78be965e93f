// ===========================================================================
// sram_512x32.sv  512x32 SRAM with arbitration, parity and BIST
// ===========================================================================

module sram_512x32 #(
  parameter int NPORTS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [NPORTS-1:0]    req,
  input  logic [NPORTS-1:0]    we,
  input  logic [NPORTS-1:0]    pflip,
  input  logic [NPORTS*9-1:0]  addr,
  // Bit 15 of each field is replaced by the generated parity
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NPORTS*32-1:0] wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [NPORTS*2-1:0]  fmask,
  output logic [NPORTS-1:0]    gnt,
  output logic [NPORTS-1:0]    rvalid,
  output logic [31:0]          rdata,
  output logic [1:0]           rperr,
  output logic                 perr,

  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [8:0]           bist_addr,
  input  logic                 bist_bg,
  input  logic                 bist_cmp,
  input  logic                 bist_clr,
  output logic                 bist_fail
);

  localparam int AW     = 9;
  localparam int FIELDS = 2;
  localparam int DW     = 16 * FIELDS;

  // -------------------------------------------------------------------------
  // Fixed-priority arbitration
  // -------------------------------------------------------------------------

  // No functional grant while the BIST owns the macro, so requesters hold
  always_comb begin
    logic taken;
    taken = bist_en;
    for (int p = 0; p < NPORTS; p++) begin
      gnt[p] = req[p] & ~taken;
      taken  = taken | req[p];
    end
  end

  // -------------------------------------------------------------------------
  // Selected port with parity
  // -------------------------------------------------------------------------

  logic              sel_we;
  logic              sel_pflip;
  logic [AW-1:0]     sel_addr;
  logic [DW-1:0]     sel_wdata;
  logic [FIELDS-1:0] sel_fmask;

  always_comb begin
    sel_we    = 1'b0;
    sel_pflip = 1'b0;
    sel_addr  = '0;
    sel_wdata = '0;
    sel_fmask = '0;
    for (int p = 0; p < NPORTS; p++) begin
      if (gnt[p]) begin
        sel_we    = we[p];
        sel_pflip = pflip[p];
        sel_addr  = addr[p*AW +: AW];
        sel_wdata = wdata[p*DW +: DW];
        sel_fmask = fmask[p*FIELDS +: FIELDS];
      end
    end
  end

  logic [DW-1:0] mem_din;
  logic [DW-1:0] mem_bm;

  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      mem_din[16*f +: 15] = sel_wdata[16*f +: 15];
      mem_din[16*f + 15]  = ~(^sel_wdata[16*f +: 15]) ^ sel_pflip;
      mem_bm[16*f +: 16]  = {16{sel_fmask[f]}};
    end
  end

  logic mem_men;
  logic mem_wen;
  logic mem_ren;

  assign mem_men = |gnt;
  assign mem_wen = mem_men & sel_we;
  assign mem_ren = mem_men & ~sel_we;

  // -------------------------------------------------------------------------
  // Macro
  // -------------------------------------------------------------------------

  logic [DW-1:0] mem_dout;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (mem_men),
    .A_WEN       (mem_wen),
    .A_REN       (mem_ren),
    .A_ADDR      (sel_addr),
    .A_DIN       (mem_din),
    .A_DLY       (1'b1),
    .A_DOUT      (mem_dout),
    .A_BM        (mem_bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({DW{bist_bg}}),
    .A_BIST_BM   ({DW{1'b1}})
  );

  // -------------------------------------------------------------------------
  // Read register and valid pipeline
  // -------------------------------------------------------------------------

  // Captures the macro output every cycle: no enable or reset mux may sit
  // between the macro pins and this register, to keep the read path short
  logic [DW-1:0] rdata_q;

  always_ff @(posedge clk)
    rdata_q <= mem_dout;

  logic [NPORTS-1:0] read_d1_q;
  logic [NPORTS-1:0] read_d2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1_q <= '0;
      read_d2_q <= '0;
    end else begin
      read_d1_q <= gnt & ~we;
      read_d2_q <= read_d1_q;
    end
  end

  logic [FIELDS-1:0] field_err;

  always_comb
    for (int f = 0; f < FIELDS; f++)
      field_err[f] = ~(^rdata_q[16*f +: 16]);

  assign rdata  = rdata_q;
  assign rvalid = read_d2_q;
  assign rperr  = field_err & {FIELDS{|read_d2_q}};
  assign perr   = |rperr;

  // -------------------------------------------------------------------------
  // BIST compare
  // -------------------------------------------------------------------------

  logic [1:0] cmp_q;
  logic [1:0] bg_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_q     <= '0;
      bg_q      <= '0;
      bist_fail <= 1'b0;
    end else begin
      cmp_q <= {cmp_q[0], bist_en & bist_cmp};
      bg_q  <= {bg_q[0], bist_bg};
      if (bist_clr)
        bist_fail <= 1'b0;
      else if (cmp_q[1] && rdata_q != {DW{bg_q[1]}})
        bist_fail <= 1'b1;
    end
  end

endmodule
