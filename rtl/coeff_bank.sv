// ----------------------------------------------------------------------------
// coeff_bank.sv
// Tap lags and coefficients, one clock gate per tap
// ----------------------------------------------------------------------------

module coeff_bank #(
  parameter int ACTIVE_TAPS = shrikebill_pkg::ACTIVE_TAPS
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             dp_reset,
  input  logic                             scan_en,
  input  logic                             slot_start,
  input  logic [8:0]                       slot_count,

  // Tap moves
  input  logic                             move_valid,
  input  logic [5:0]                       move_tap,
  input  logic [8:0]                       move_lag,

  // LMS writes
  input  logic                             coef_write,
  input  logic [5:0]                       coef_write_tap,
  input  logic [8:0]                       coef_write_slot,
  input  logic [35:0]                      coef_write_data,

  // Register read-back
  input  logic [5:0]                       lag_query_tap,
  output logic [8:0]                       lag_query_value,

  // Taps
  output logic [ACTIVE_TAPS-1:0][8:0]      tap_lag,
  output logic [ACTIVE_TAPS-1:0][35:0]     tap_coef
);

  localparam int FIRST_LAG = shrikebill_pkg::FIRST_LAG;

  // --------------------------------------------------------------------------
  // Discard of the update that follows a move
  // --------------------------------------------------------------------------

  // A move at the start of a slot cancels the previous slot's updates of that
  // tap. Writes still due after the move carry the previous slot's tag and are
  // dropped here, and one landing in the move cycle loses to the move.
  logic       discard_armed;
  logic [5:0] discard_tap;
  logic [8:0] discard_slot;
  logic       write_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_armed <= 1'b0;
    end
    else if (dp_reset) begin
      discard_armed <= 1'b0;
    end
    else if (slot_start) begin
      discard_armed <= move_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_tap  <= '0;
      discard_slot <= '0;
    end
    else if (move_valid) begin
      discard_tap  <= move_tap;
      discard_slot <= slot_count - 9'd1;
    end
  end

  assign write_accept = coef_write
                      & ~(discard_armed
                          & coef_write_tap == discard_tap
                          & coef_write_slot == discard_slot);

  // --------------------------------------------------------------------------
  // Tap registers
  // --------------------------------------------------------------------------

  for (genvar tap = 0; tap < ACTIVE_TAPS; tap++) begin : taps

    logic        move_hit;
    logic        write_hit;
    logic        gated_clk;
    logic [8:0]  lag;
    logic [35:0] coef;

    assign move_hit  = move_valid & (move_tap == 6'(tap));
    assign write_hit = write_accept & (coef_write_tap == 6'(tap));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (dp_reset | move_hit | write_hit),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        lag  <= 9'(FIRST_LAG + tap);
        coef <= '0;
      end
      else if (dp_reset) begin
        lag  <= 9'(FIRST_LAG + tap);
        coef <= '0;
      end
      else if (move_hit) begin
        lag  <= move_lag;
        coef <= '0;
      end
      else begin
        coef <= coef_write_data;
      end
    end

    assign tap_lag[tap]  = lag;
    assign tap_coef[tap] = coef;

  end

  // --------------------------------------------------------------------------
  // Lag read-back
  // --------------------------------------------------------------------------

  assign lag_query_value = lag_query_tap < 6'(ACTIVE_TAPS) ? tap_lag[lag_query_tap] : '0;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS

  // Flops start random, so the checks wait until the reset has reached them
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  move_with_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !move_valid || slot_start);

  // A write and a move may meet on one tap only for the cancelled update
  write_move_same_tap: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(coef_write && move_valid && coef_write_tap == move_tap) || coef_write_slot == slot_count - 9'd1);

`endif

endmodule
