// ===========================================================================
// recip_seed.sv  Reciprocal seed table for the Newton-Raphson steps
// ===========================================================================

// The divisor d lies in [0.5, 1) and index holds its five bits below the
// leading one. The seed is 1/d at the middle of the interval, as 1 + seed/256.
module recip_seed (
  input  logic [4:0] index,
  output logic [7:0] seed
);

  always_comb begin
    case (index)
      5'd0:    seed = 8'd248;
      5'd1:    seed = 8'd233;
      5'd2:    seed = 8'd219;
      5'd3:    seed = 8'd206;
      5'd4:    seed = 8'd193;
      5'd5:    seed = 8'd181;
      5'd6:    seed = 8'd170;
      5'd7:    seed = 8'd159;
      5'd8:    seed = 8'd149;
      5'd9:    seed = 8'd139;
      5'd10:   seed = 8'd130;
      5'd11:   seed = 8'd121;
      5'd12:   seed = 8'd112;
      5'd13:   seed = 8'd104;
      5'd14:   seed = 8'd96;
      5'd15:   seed = 8'd89;
      5'd16:   seed = 8'd82;
      5'd17:   seed = 8'd75;
      5'd18:   seed = 8'd68;
      5'd19:   seed = 8'd62;
      5'd20:   seed = 8'd56;
      5'd21:   seed = 8'd50;
      5'd22:   seed = 8'd45;
      5'd23:   seed = 8'd39;
      5'd24:   seed = 8'd34;
      5'd25:   seed = 8'd29;
      5'd26:   seed = 8'd24;
      5'd27:   seed = 8'd19;
      5'd28:   seed = 8'd15;
      5'd29:   seed = 8'd10;
      5'd30:   seed = 8'd6;
      default: seed = 8'd2;
    endcase
  end

endmodule
