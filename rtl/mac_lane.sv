// ===========================================================================
// mac_lane.sv  Solver multiply-accumulate lane, 32 x 24 bits
// ===========================================================================

module mac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [23:0] in_b,
  input  logic [1:0]  in_base,
  input  logic        in_negate,
  input  logic        in_last,
  input  logic [7:0]  in_tag,
  output logic        idle,
  output logic        out_valid,
  output logic [7:0]  out_tag,
  output logic [55:0] out_acc
);

  localparam logic [1:0]  BASE_ACC = 2'd1;
  localparam logic [1:0]  BASE_TWO = 2'd2;
  localparam logic [55:0] TWO      = 56'h40_0000_0000_0000;

  // -------------------------------------------------------------------------
  // Clock gate
  // -------------------------------------------------------------------------

  logic gclk;
  logic op_valid;
  logic pp_valid;
  logic pr_valid;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (in_valid | op_valid | pp_valid | pr_valid | out_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  assign idle = ~(op_valid | pp_valid | pr_valid | out_valid);

  // -------------------------------------------------------------------------
  // Operand registers
  // -------------------------------------------------------------------------

  logic [31:0] op_a;
  logic [23:0] op_b;
  logic [1:0]  op_base;
  logic        op_negate;
  logic        op_last;
  logic [7:0]  op_tag;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid  <= 1'b0;
      op_base   <= 2'd0;
      op_negate <= 1'b0;
      op_last   <= 1'b0;
      op_tag    <= 8'd0;
    end else begin
      op_valid <= in_valid;
      if (in_valid) begin
        op_base   <= in_base;
        op_negate <= in_negate;
        op_last   <= in_last;
        op_tag    <= in_tag;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (in_valid) begin
      op_a <= in_a;
      op_b <= in_b;
    end
  end

  // -------------------------------------------------------------------------
  // Stage 1: four partial products
  // -------------------------------------------------------------------------

  // Each operand is split into a signed upper and an unsigned lower part, so
  // that no single multiplier is wider than 17 x 13 bits.
  logic signed [15:0] a_high;
  logic signed [16:0] a_low;
  logic signed [11:0] b_high;
  logic signed [12:0] b_low;

  assign a_high = op_a[31:16];
  assign a_low  = {1'b0, op_a[15:0]};
  assign b_high = op_b[23:12];
  assign b_low  = {1'b0, op_b[11:0]};

  logic signed [27:0] pp_hh;
  logic signed [28:0] pp_hl;
  logic signed [28:0] pp_lh;
  logic        [27:0] pp_ll;
  logic [1:0]         pp_base;
  logic               pp_negate;
  logic               pp_last;
  logic [7:0]         pp_tag;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pp_valid  <= 1'b0;
      pp_base   <= 2'd0;
      pp_negate <= 1'b0;
      pp_last   <= 1'b0;
      pp_tag    <= 8'd0;
    end else begin
      pp_valid <= op_valid;
      if (op_valid) begin
        pp_base   <= op_base;
        pp_negate <= op_negate;
        pp_last   <= op_last;
        pp_tag    <= op_tag;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (op_valid) begin
      pp_hh <= a_high * b_high;
      pp_hl <= a_high * b_low;
      pp_lh <= 29'(a_low * b_high);
      pp_ll <= op_a[15:0] * op_b[11:0];
    end
  end

  // -------------------------------------------------------------------------
  // Stage 2: product
  // -------------------------------------------------------------------------

  logic [55:0] product;
  logic [1:0]  pr_base;
  logic        pr_negate;
  logic        pr_last;
  logic [7:0]  pr_tag;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pr_valid  <= 1'b0;
      pr_base   <= 2'd0;
      pr_negate <= 1'b0;
      pr_last   <= 1'b0;
      pr_tag    <= 8'd0;
    end else begin
      pr_valid <= pp_valid;
      if (pp_valid) begin
        pr_base   <= pp_base;
        pr_negate <= pp_negate;
        pr_last   <= pp_last;
        pr_tag    <= pp_tag;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (pp_valid) begin
      product <= {pp_hh, pp_ll}
               + {{11{pp_hl[28]}}, pp_hl, 16'd0}
               + {{15{pp_lh[28]}}, pp_lh, 12'd0};
    end
  end

  // -------------------------------------------------------------------------
  // Stage 3: accumulate
  // -------------------------------------------------------------------------

  logic [55:0] base_value;

  always_comb begin
    case (pr_base)
      BASE_ACC: base_value = out_acc;
      BASE_TWO: base_value = TWO;
      default:  base_value = 56'd0;
    endcase
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag   <= 8'd0;
    end else begin
      out_valid <= pr_valid & pr_last;
      if (pr_valid)
        out_tag <= pr_tag;
    end
  end

  always_ff @(posedge gclk) begin
    if (pr_valid)
      out_acc <= base_value + (product ^ {56{pr_negate}}) + {55'd0, pr_negate};
  end

endmodule
