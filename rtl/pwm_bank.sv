// ===========================================================================
// pwm_bank.sv  Twelve center-aligned PWM channels of one bank
// ===========================================================================

module pwm_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        soft_rst,
  input  logic        scan_en,
  input  logic        duty_valid,
  input  logic [4:0]  duty_coil,
  input  logic [10:0] duty_value,
  input  logic [11:0] p_count,
  input  logic        burst_done,
  input  logic        gate_next,
  output logic [11:0] pwm
);

  localparam int          CHANNELS   = 12;
  localparam logic [4:0]  FIRST_COIL = 5'(CHANNELS * BANK);
  localparam logic [11:0] PEAK_CYCLE = 12'd1175;
  localparam logic [11:0] PERIOD     = 12'd2350;

  // -------------------------------------------------------------------------
  // Counter transport
  // -------------------------------------------------------------------------

  // Each bank keeps its own two counter registers, so both banks see the
  // carrier at the same delay although they sit on different die edges.
  // With the output register the pins lag p_count by three cycles.
  logic [11:0] count_far;
  logic [10:0] carrier;
  logic        gate_near;

  // gate_near is loaded with the gate enable's next value, so it equals the
  // gate_en pin in every cycle and a pin never rises after its gate fell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_far <= 12'd0;
      carrier   <= 11'd0;
      gate_near <= 1'b0;
    end else if (clear) begin
      count_far <= 12'd0;
      carrier   <= 11'd0;
      gate_near <= 1'b0;
    end else begin
      count_far <= p_count;
      if (count_far < PEAK_CYCLE) begin
        carrier <= count_far[10:0];
      end else begin
        carrier <= 11'(PERIOD - count_far);
      end
      gate_near <= gate_next;
    end
  end

  // -------------------------------------------------------------------------
  // Shadow and active duty
  // -------------------------------------------------------------------------

  logic [10:0] shadow [CHANNELS];
  logic [10:0] active [CHANNELS];
  logic        pending;
  logic        transfer;
  logic        duty_here;
  logic        duty_gclk;

  // The duty registers load a few cycles a period: a duty for a channel of
  // this bank, the burst end and the transfer at the valley or peak
  assign duty_here = duty_valid & (duty_coil >= FIRST_COIL) & (duty_coil < FIRST_COIL + 5'(CHANNELS));

  clock_gate u_gate (
    .clk     (clk),
    .enable  (clear | duty_here | burst_done | transfer),
    .scan_en (scan_en),
    .gclk    (duty_gclk)
  );

  // The active registers load in the cycle the carrier register takes its
  // valley or peak value, so the new duty applies from that sample on.
  assign transfer = pending & ((count_far == 12'd0) | (count_far == PEAK_CYCLE));

  always_ff @(posedge duty_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        shadow[ch] <= 11'd0;
        active[ch] <= 11'd0;
      end
    end else if (clear) begin
      pending <= 1'b0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        shadow[ch] <= 11'd0;
        active[ch] <= 11'd0;
      end
    end else begin
      if (burst_done) begin
        pending <= 1'b1;
      end else if (transfer) begin
        pending <= 1'b0;
      end
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (duty_valid && duty_coil == FIRST_COIL + 5'(ch)) begin
          shadow[ch] <= duty_value;
        end
        if (transfer) begin
          active[ch] <= shadow[ch];
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Output registers
  // -------------------------------------------------------------------------

  // A pin that changed in the cycle before keeps its level for one more
  // cycle. Every level then lasts two cycles, which the output multicycle
  // constraint relies on. The output registers take no clear, so that a
  // core soft reset takes the pins low through the same rule.
  logic [11:0] changed;
  logic [11:0] level_next;

  // The clear reaches the registers above only from the second edge of the
  // pulse. The pulse itself masks the gate copy from the first cycle on, so
  // the pins go low at edge 1, or at edge 2 after a change at edge 0.
  logic gate_open;

  assign gate_open = soft_rst ? 1'b0 : gate_near;

  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      level_next[ch] = changed[ch] ? pwm[ch] : (gate_open & (carrier < active[ch]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pwm     <= 12'd0;
      changed <= 12'd0;
    end else begin
      pwm     <= level_next;
      changed <= level_next ^ pwm;
    end
  end

endmodule
