// ----------------------------------------------------------------------------
// tap_selector.sv
// Ranked list of the strongest lags, tap moves
// ----------------------------------------------------------------------------

module tap_selector #(
  parameter int ACTIVE_TAPS = shrikebill_pkg::ACTIVE_TAPS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_reset,
  input  logic        slot_start,
  input  logic [8:0]  slot_count,

  // Settings
  input  logic        select_en,
  input  logic [3:0]  hyst_shift,

  // Dumps
  input  logic        dump_valid,
  input  logic [8:0]  dump_slot,
  input  logic [8:0]  dump_lag,
  input  logic [19:0] dump_mag,

  // Tap moves
  output logic        move_valid,
  output logic [5:0]  move_tap,
  output logic [8:0]  move_lag
);

  localparam int                   RANK_BITS = $clog2(ACTIVE_TAPS + 1);
  localparam logic [RANK_BITS-1:0] LAST_RANK = RANK_BITS'(ACTIVE_TAPS - 1);
  localparam logic [8:0]           FIRST_LAG = 9'(shrikebill_pkg::FIRST_LAG);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // Entry t always belongs to tap t. Its rank is its place in the list sorted
  // by magnitude, strongest first, so an update moves ranks and not entries.
  logic [ACTIVE_TAPS-1:0][8:0]           entry_lag;
  logic [ACTIVE_TAPS-1:0][19:0]          entry_mag;
  logic [ACTIVE_TAPS-1:0][RANK_BITS-1:0] entry_rank;

  logic [ACTIVE_TAPS-1:0] weakest;
  logic [19:0]            weakest_mag;
  logic [5:0]             weakest_tap;

  always_comb begin
    weakest_mag = '0;
    weakest_tap = '0;
    for (int tap = 0; tap < ACTIVE_TAPS; tap++) begin
      weakest[tap] = entry_rank[tap] == LAST_RANK;
      weakest_mag  = weakest_mag | (entry_mag[tap] & {20{weakest[tap]}});
      weakest_tap  = weakest_tap | (6'(tap) & {6{weakest[tap]}});
    end
  end

  // --------------------------------------------------------------------------
  // Pending move
  // --------------------------------------------------------------------------

  // A move from the dumps of slot s still blocks new moves for the dumps of
  // slots s+1 and s+2 after it was applied, because those dumps arrive after
  // the start of slot s+3. move_recent ends at the start of slot s+5.
  logic       move_pending;
  logic       move_recent;
  logic [8:0] move_slot;
  logic [8:0] move_age;
  logic       move_create;

  assign move_age   = slot_count - move_slot;
  assign move_valid = slot_start & move_pending & (move_age == 9'd3);

  // --------------------------------------------------------------------------
  // Stage 1: compare the dump with every entry
  // --------------------------------------------------------------------------

  logic [20:0]            weakest_limit;
  logic                   move_blocked;
  logic                   may_move;
  logic [ACTIVE_TAPS-1:0] lag_match;
  logic [ACTIVE_TAPS-1:0] mag_at_least;
  logic [RANK_BITS-1:0]   at_least_count;

  assign weakest_limit = {1'b0, weakest_mag} + 21'(weakest_mag >> hyst_shift);
  assign move_blocked  = move_recent & ((dump_slot - move_slot) < 9'd3);
  assign may_move      = dump_lag >= FIRST_LAG
                       & select_en
                       & ~move_blocked
                       & ({1'b0, dump_mag} > weakest_limit);

  always_comb begin
    at_least_count = '0;
    for (int tap = 0; tap < ACTIVE_TAPS; tap++) begin
      lag_match[tap]    = entry_lag[tap] == dump_lag;
      mag_at_least[tap] = entry_mag[tap] >= dump_mag;
      at_least_count    = at_least_count + RANK_BITS'(mag_at_least[tap]);
    end
  end

  logic                   update_valid;
  logic                   update_move;
  logic [ACTIVE_TAPS-1:0] update_match;
  logic [ACTIVE_TAPS-1:0] update_at_least;
  logic [RANK_BITS-1:0]   update_count;
  logic [8:0]             update_slot;
  logic [8:0]             update_lag;
  logic [19:0]            update_mag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_move  <= 1'b0;
    end
    else if (dp_reset) begin
      update_valid <= 1'b0;
      update_move  <= 1'b0;
    end
    else begin
      update_valid <= dump_valid;
      update_move  <= dump_valid & ~|lag_match & may_move;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_match    <= '0;
      update_at_least <= '0;
      update_count    <= '0;
      update_slot     <= '0;
      update_lag      <= '0;
      update_mag      <= '0;
    end
    else if (dump_valid) begin
      update_match    <= lag_match;
      update_at_least <= mag_at_least;
      update_count    <= at_least_count;
      update_slot     <= dump_slot;
      update_lag      <= dump_lag;
      update_mag      <= dump_mag;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: re-rank after the last other entry >= the new magnitude
  // --------------------------------------------------------------------------

  // The other entries at least as strong as the update keep the places above
  // it. An entry ranked below the target moves up one if it is one of them,
  // and an entry ranked above the target moves down one if it is not.

  logic [ACTIVE_TAPS-1:0] target;
  logic                   target_at_least;
  logic [RANK_BITS-1:0]   target_rank;
  logic [RANK_BITS-1:0]   new_rank;

  always_comb begin
    target = '0;
    if (update_valid) begin
      target = update_move ? weakest : update_match;
    end
  end

  always_comb begin
    target_at_least = 1'b0;
    target_rank     = '0;
    for (int tap = 0; tap < ACTIVE_TAPS; tap++) begin
      target_at_least = target_at_least | (target[tap] & update_at_least[tap]);
      target_rank     = target_rank | (entry_rank[tap] & {RANK_BITS{target[tap]}});
    end
  end

  assign new_rank = update_count - RANK_BITS'(target_at_least);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < ACTIVE_TAPS; tap++) begin
        entry_lag[tap]  <= FIRST_LAG + 9'(tap);
        entry_mag[tap]  <= '0;
        entry_rank[tap] <= RANK_BITS'(tap);
      end
    end
    else if (dp_reset) begin
      for (int tap = 0; tap < ACTIVE_TAPS; tap++) begin
        entry_lag[tap]  <= FIRST_LAG + 9'(tap);
        entry_mag[tap]  <= '0;
        entry_rank[tap] <= RANK_BITS'(tap);
      end
    end
    else if (|target) begin
      for (int tap = 0; tap < ACTIVE_TAPS; tap++) begin
        if (target[tap]) begin
          entry_lag[tap]  <= update_lag;
          entry_mag[tap]  <= update_mag;
          entry_rank[tap] <= new_rank;
        end
        else if (entry_rank[tap] > target_rank) begin
          if (update_at_least[tap]) begin
            entry_rank[tap] <= entry_rank[tap] - 1'b1;
          end
        end
        else if (!update_at_least[tap]) begin
          entry_rank[tap] <= entry_rank[tap] + 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Move registers
  // --------------------------------------------------------------------------

  assign move_create = update_valid & update_move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move_pending <= 1'b0;
      move_recent  <= 1'b0;
      move_slot    <= '0;
      move_tap     <= '0;
      move_lag     <= '0;
    end
    else if (dp_reset) begin
      move_pending <= 1'b0;
      move_recent  <= 1'b0;
      move_slot    <= '0;
      move_tap     <= '0;
      move_lag     <= '0;
    end
    else if (move_create) begin
      move_pending <= 1'b1;
      move_recent  <= 1'b1;
      move_slot    <= update_slot;
      move_tap     <= weakest_tap;
      move_lag     <= update_lag;
    end
    else begin
      if (move_valid) begin
        move_pending <= 1'b0;
      end
      if (slot_start && move_age == 9'd5) begin
        move_recent <= 1'b0;
      end
    end
  end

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

  one_pending_move: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(move_create && move_pending));

  one_weakest: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    weakest != '0 && (weakest & (weakest - 1'b1)) == '0);

`endif

endmodule
