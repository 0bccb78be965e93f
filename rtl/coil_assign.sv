// ===========================================================================
// coil_assign.sv  Coils under each plate, table interpolation, loss weights
// ===========================================================================

module coil_assign (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            start,
  input  logic [3:0]      mover_valid,
  input  logic [4*5-1:0]  mover_coil,
  input  logic [4*16-1:0] mover_fraction,
  output logic            busy,
  output logic            done,
  output logic [12*16-1:0] slot_kf,
  output logic [12*16-1:0] slot_ke,
  output logic [12*16-1:0] slot_g,
  output logic [2:0]      tab_req,
  input  logic [2:0]      tab_gnt,
  input  logic [2:0]      tab_rvalid,
  output logic [3*9-1:0]  tab_addr,
  input  logic [3*32-1:0] tab_rdata,
  output logic            cal_req,
  input  logic            cal_gnt,
  input  logic            cal_rvalid,
  output logic [5:0]      cal_addr,
  input  logic [63:0]     cal_rdata
);

  // -------------------------------------------------------------------------
  // Clock gate
  // -------------------------------------------------------------------------

  logic gclk;
  logic running;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (start | busy | running | done),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // -------------------------------------------------------------------------
  // Slots
  // -------------------------------------------------------------------------

  // Slot 3m+j is coil c+j of mover m. It is present when the mover is valid
  // and the coil lies inside the segment.
  logic [11:0] slot_present;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int j = 0; j < 3; j++) begin
        slot_present[3*m+j] = mover_valid[m]
                            & ({1'b0, mover_coil[m*5 +: 5]} + 6'(j) <= 6'd23);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Table reads, two entries for each slot of a bank
  // -------------------------------------------------------------------------

  logic [2:0] bank_busy;
  logic [2:0] interp_write;
  logic [2:0] interp_kind;
  logic [3:0] interp_slot [3];
  logic [15:0] interp_value [3];

  for (genvar j = 0; j < 3; j++) begin : g_bank

    // Read order per bank: mover 0 entry i, entry i+1, mover 1 ...
    logic       active;
    logic [3:0] position;
    logic [1:0] position_mover;
    logic       position_entry;
    logic       position_present;
    logic [8:0] entry_index;

    assign position_mover   = position[2:1];
    assign position_entry   = position[0];
    assign position_present = slot_present[3*position_mover+j];
    assign entry_index      = mover_fraction[position_mover*16+7 +: 9];

    assign tab_req[j] = active & ~position[3] & position_present;
    assign tab_addr[j*9 +: 9] = (position_entry && entry_index != 9'd511) ? entry_index + 9'd1
                                                                           : entry_index;

    logic       grant_d1;
    logic       grant_d2;
    logic [2:0] grant_tag_d1;
    logic [2:0] grant_tag_d2;
    logic       read_valid;
    logic [2:0] read_tag;
    logic [29:0] read_word;
    logic       pending_ke;
    logic       products_valid;

    assign bank_busy[j] = active;

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        position     <= 4'd0;
        active       <= 1'b0;
        grant_d1     <= 1'b0;
        grant_d2     <= 1'b0;
        grant_tag_d1 <= 3'd0;
        grant_tag_d2 <= 3'd0;
        read_valid   <= 1'b0;
        read_tag     <= 3'd0;
      end else begin
        if (start) begin
          position     <= 4'd0;
          active       <= 1'b1;
        end else if (active && !position[3]) begin
          if (!position_present || tab_gnt[j])
            position <= position + 4'd1;
        end else if (active && !grant_d1 && !grant_d2 && !read_valid
                     && !pending_ke && !products_valid) begin
          active <= 1'b0;
        end
        grant_d1     <= tab_req[j] & tab_gnt[j];
        grant_tag_d1 <= {position_mover, position_entry};
        grant_d2     <= grant_d1;
        grant_tag_d2 <= grant_tag_d1;
        read_valid   <= tab_rvalid[j] & grant_d2;
        read_tag     <= grant_tag_d2;
      end
    end

    // Transport register for the long path from the table macro
    always_ff @(posedge gclk) begin
      if (tab_rvalid[j])
        read_word <= {tab_rdata[j*32+16 +: 15], tab_rdata[j*32 +: 15]};
    end

    // -----------------------------------------------------------------------
    // Interpolation, kF on the second entry and kE one cycle later
    // -----------------------------------------------------------------------

    logic signed [15:0] read_kf;
    logic signed [15:0] read_ke;
    logic signed [15:0] first_kf;
    logic signed [15:0] first_ke;
    logic signed [15:0] pending_base;
    logic signed [16:0] pending_difference;
    logic [3:0]         pending_slot;
    logic [6:0]         pending_weight;

    assign read_kf = {read_word[14], read_word[14:0]};
    assign read_ke = {read_word[29], read_word[29:15]};

    logic [3:0]  read_slot;
    logic [6:0]  read_weight;

    assign read_slot   = 4'(3*read_tag[2:1] + j);
    assign read_weight = mover_fraction[read_tag[2:1]*16 +: 7];

    logic               multiply_kf;
    logic signed [16:0] difference;
    logic signed [15:0] base;
    logic [6:0]         weight;
    logic [3:0]         slot;

    assign multiply_kf = read_valid & read_tag[0];
    assign difference  = multiply_kf ? 17'(read_kf) - 17'(first_kf) : pending_difference;
    assign base        = multiply_kf ? first_kf : pending_base;
    assign weight      = multiply_kf ? read_weight : pending_weight;
    assign slot        = multiply_kf ? read_slot : pending_slot;

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        pending_ke     <= 1'b0;
        products_valid <= 1'b0;
      end else begin
        pending_ke     <= multiply_kf;
        products_valid <= multiply_kf | pending_ke;
      end
    end

    always_ff @(posedge gclk) begin
      if (read_valid && !read_tag[0]) begin
        first_kf <= read_kf;
        first_ke <= read_ke;
      end
      if (multiply_kf) begin
        pending_base       <= first_ke;
        pending_difference <= 17'(read_ke) - 17'(first_ke);
        pending_slot       <= read_slot;
        pending_weight     <= read_weight;
      end
    end

    logic signed [21:0] product_low;
    logic signed [18:0] product_high;
    logic signed [15:0] product_base;
    logic               product_kind;
    logic [3:0]         product_slot;

    always_ff @(posedge gclk) begin
      if (multiply_kf || pending_ke) begin
        product_low  <= difference * $signed({1'b0, weight[3:0]});
        product_high <= 19'(difference * $signed({1'b0, weight[6:4]}));
        product_base <= base;
        product_kind <= ~multiply_kf;
        product_slot <= slot;
      end
    end

    // k = T[i] + (((T[i+1] - T[i]) x w) >>> 7), formed as one floor shift
    // The result fits 16 bits, so the sum is formed modulo 2^23
    logic signed [22:0] interp_sum;

    assign interp_sum = {product_base, 7'd0}
                      + {product_low[21], product_low}
                      + {product_high, 4'd0};

    assign interp_write[j] = products_valid;
    assign interp_kind[j]  = product_kind;
    assign interp_slot[j]  = product_slot;
    assign interp_value[j] = 16'(interp_sum >>> 7);

  end

  // Parity bits are checked in the wrappers
  logic unused_parity;
  assign unused_parity = ^{tab_rdata[95], tab_rdata[79], tab_rdata[63], tab_rdata[47],
                           tab_rdata[31], tab_rdata[15], cal_rdata[63], cal_rdata[47:0]};

  // -------------------------------------------------------------------------
  // Loss weight reads, one for each slot
  // -------------------------------------------------------------------------

  logic       weight_busy;
  logic [3:0] weight_slot;
  logic [1:0] weight_mover;
  logic [1:0] weight_coil;
  logic       weight_grant_d1;
  logic       weight_grant_d2;
  logic [3:0] weight_tag_d1;
  logic [3:0] weight_tag_d2;
  logic       weight_read_valid;
  logic [3:0] weight_read_slot;
  logic [14:0] weight_read_value;

  assign weight_slot = 4'(3*weight_mover + weight_coil);
  assign cal_req     = weight_busy & slot_present[weight_slot];
  assign cal_addr    = {1'b0, mover_coil[weight_mover*5 +: 5]} + {4'd0, weight_coil};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      weight_busy       <= 1'b0;
      weight_mover      <= 2'd0;
      weight_coil       <= 2'd0;
      weight_grant_d1   <= 1'b0;
      weight_grant_d2   <= 1'b0;
      weight_tag_d1     <= 4'd0;
      weight_tag_d2     <= 4'd0;
      weight_read_valid <= 1'b0;
      weight_read_slot  <= 4'd0;
    end else begin
      if (start) begin
        weight_busy  <= 1'b1;
        weight_mover <= 2'd0;
        weight_coil  <= 2'd0;
      end else if (weight_busy && (!slot_present[weight_slot] || cal_gnt)) begin
        if (weight_coil == 2'd2) begin
          weight_coil  <= 2'd0;
          weight_mover <= weight_mover + 2'd1;
          if (weight_mover == 2'd3)
            weight_busy <= 1'b0;
        end else begin
          weight_coil <= weight_coil + 2'd1;
        end
      end
      weight_grant_d1   <= cal_req & cal_gnt;
      weight_tag_d1     <= weight_slot;
      weight_grant_d2   <= weight_grant_d1;
      weight_tag_d2     <= weight_tag_d1;
      weight_read_valid <= cal_rvalid & weight_grant_d2;
      weight_read_slot  <= weight_tag_d2;
    end
  end

  always_ff @(posedge gclk) begin
    if (cal_rvalid)
      weight_read_value <= cal_rdata[62:48];
  end

  // -------------------------------------------------------------------------
  // Slot constants
  // -------------------------------------------------------------------------

  // Slots without a coil keep zero, so the solver can use every slot alike.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot_kf <= '0;
      slot_ke <= '0;
      slot_g  <= '0;
    end else if (start) begin
      slot_kf <= '0;
      slot_ke <= '0;
      slot_g  <= '0;
    end else begin
      for (int j = 0; j < 3; j++) begin
        if (interp_write[j] && !interp_kind[j])
          slot_kf[interp_slot[j]*16 +: 16] <= interp_value[j];
        if (interp_write[j] && interp_kind[j])
          slot_ke[interp_slot[j]*16 +: 16] <= interp_value[j];
      end
      if (weight_read_valid)
        slot_g[weight_read_slot*16 +: 16] <= {1'b0, weight_read_value};
    end
  end

  // -------------------------------------------------------------------------
  // Completion
  // -------------------------------------------------------------------------

  logic weight_drained;

  assign weight_drained = ~weight_busy & ~weight_grant_d1 & ~weight_grant_d2 & ~weight_read_valid;
  assign busy           = |bank_busy | ~weight_drained;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done    <= 1'b0;
    end else begin
      running <= start | (running & busy);
      done    <= ~start & running & ~busy;
    end
  end

endmodule
