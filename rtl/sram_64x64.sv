// ===========================================================================
// sram_64x64.sv  64x64 SRAM with arbitration, parity and BIST
// ===========================================================================

module sram_64x64 #(
  parameter int NPORTS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 scan_en,

  input  logic [NPORTS-1:0]    req,
  input  logic [NPORTS-1:0]    we,
  input  logic [NPORTS-1:0]    pflip,
  input  logic [NPORTS*6-1:0]  addr,
  // Bit 15 of each field is replaced by the generated parity
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NPORTS*64-1:0] wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [NPORTS*4-1:0]  fmask,
  output logic [NPORTS-1:0]    gnt,
  output logic [NPORTS-1:0]    rvalid,
  output logic [63:0]          rdata,
  output logic [3:0]           rperr,
  output logic                 perr,

  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  // Upper address bits serve the 512-word group only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]           bist_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 bist_bg,
  input  logic                 bist_cmp,
  input  logic                 bist_clr,
  output logic                 bist_fail
);

  localparam int AW     = 6;
  localparam int FIELDS = 4;
  localparam int DW     = 16 * FIELDS;

  // -------------------------------------------------------------------------
  // BIST port register
  // -------------------------------------------------------------------------

  // The BIST controller is shared by all seven SRAMs and its data background
  // fans out to every data pin, so each wrapper retimes the port next to its
  // macro. The compare pipeline below follows the retimed copy.
  logic       bist_en_q;
  logic       bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [AW-1:0] bist_addr_q;
  logic       bist_bg_q;
  logic       bist_cmp_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q   <= 1'b0;
      bist_men_q  <= 1'b0;
      bist_wen_q  <= 1'b0;
      bist_ren_q  <= 1'b0;
      bist_addr_q <= '0;
      bist_bg_q   <= 1'b0;
      bist_cmp_q  <= 1'b0;
    end else if (clear) begin
      bist_en_q   <= 1'b0;
      bist_men_q  <= 1'b0;
      bist_wen_q  <= 1'b0;
      bist_ren_q  <= 1'b0;
      bist_addr_q <= '0;
      bist_bg_q   <= 1'b0;
      bist_cmp_q  <= 1'b0;
    end else begin
      bist_en_q   <= bist_en;
      bist_men_q  <= bist_men;
      bist_wen_q  <= bist_wen;
      bist_ren_q  <= bist_ren;
      bist_addr_q <= bist_addr[AW-1:0];
      bist_bg_q   <= bist_bg;
      bist_cmp_q  <= bist_cmp;
    end
  end

  // -------------------------------------------------------------------------
  // Fixed-priority arbitration
  // -------------------------------------------------------------------------

  // No functional grant while the BIST owns the macro, so requesters hold
  always_comb begin
    logic taken;
    taken = bist_en | bist_en_q;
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

  RM_IHPSG13_1P_64x64_c2_bm_bist u_mem (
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
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_men_q),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({DW{bist_bg_q}}),
    .A_BIST_BM   ({DW{1'b1}})
  );

  // -------------------------------------------------------------------------
  // Read register and valid pipeline
  // -------------------------------------------------------------------------

  // Captures the macro output after each access: no enable or reset mux may
  // sit between the macro pins and this register, to keep the read path
  // short, so the register is clock-gated instead. The output changes only
  // after an access of either port.
  logic          access_q;
  logic          read_gclk;
  logic [DW-1:0] rdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      access_q <= 1'b0;
    else
      access_q <= mem_men | bist_men_q;
  end

  clock_gate u_gate (
    .clk     (clk),
    .enable  (access_q),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk)
    rdata_q <= mem_dout;

  logic [NPORTS-1:0] read_d1_q;
  logic [NPORTS-1:0] read_d2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1_q <= '0;
      read_d2_q <= '0;
    end else if (clear) begin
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
    end else if (clear) begin
      cmp_q     <= '0;
      bg_q      <= '0;
      bist_fail <= 1'b0;
    end else begin
      cmp_q <= {cmp_q[0], bist_en_q & bist_cmp_q};
      bg_q  <= {bg_q[0], bist_bg_q};
      if (bist_clr)
        bist_fail <= 1'b0;
      else if (cmp_q[1] && rdata_q != {DW{bg_q[1]}})
        bist_fail <= 1'b1;
    end
  end

endmodule
