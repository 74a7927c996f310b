// ----------------------------------------------------------------------------
// lms_lane.sv
// Selective LMS update of one tap group a slot
// ----------------------------------------------------------------------------

module lms_lane #(
  parameter int ACTIVE_TAPS = shrikebill_pkg::ACTIVE_TAPS
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             dp_reset,
  input  logic                             slot_start,
  input  logic [8:0]                       slot_count,

  // Settings
  input  logic                             adapt_en,
  input  logic [3:0]                       mu_shift,

  // Residual, valid from slot cycle 8 to 19
  input  logic [13:0]                      e_i,
  input  logic [13:0]                      e_q,

  // Coefficient bank
  input  logic [ACTIVE_TAPS-1:0][8:0]      tap_lag,
  input  logic [ACTIVE_TAPS-1:0][35:0]     tap_coef,
  output logic                             coef_write,
  output logic [5:0]                       coef_write_tap,
  output logic [8:0]                       coef_write_slot,
  output logic [35:0]                      coef_write_data,

  // Delay-line copy
  output logic                             rd_en,
  output logic [8:0]                       rd_addr,
  input  logic [23:0]                      rd_data
);

  localparam int TAPS_PER_LANE = shrikebill_pkg::TAPS_PER_LANE;

  // --------------------------------------------------------------------------
  // Slot cycle and group
  // --------------------------------------------------------------------------

  // slot_cycle is c in slot cycle c for c from 1 to 15, and holds the old
  // count in the slot_start cycle itself.
  logic [3:0] slot_cycle;
  logic       group_start;
  logic [5:0] next_base;

  assign group_start = slot_cycle == 4'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= '1;
      next_base  <= '0;
    end
    else if (dp_reset) begin
      slot_cycle <= '1;
      next_base  <= '0;
    end
    else begin
      if (slot_start) begin
        slot_cycle <= 4'd1;
      end
      else if (slot_cycle != '1) begin
        slot_cycle <= slot_cycle + 4'd1;
      end
      if (group_start) begin
        if (next_base == 6'(ACTIVE_TAPS - TAPS_PER_LANE)) begin
          next_base <= '0;
        end
        else begin
          next_base <= next_base + 6'(TAPS_PER_LANE);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tap counter, cycles 5 to 16
  // --------------------------------------------------------------------------

  logic       select_active;
  logic [3:0] select_tap;
  logic [5:0] select_base;
  logic [8:0] select_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_active <= 1'b0;
      select_tap    <= '0;
    end
    else if (dp_reset) begin
      select_active <= 1'b0;
      select_tap    <= '0;
    end
    else if (group_start) begin
      select_active <= 1'b1;
      select_tap    <= '0;
    end
    else if (select_active) begin
      if (select_tap == 4'd11) begin
        select_active <= 1'b0;
      end
      else begin
        select_tap <= select_tap + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_base <= '0;
      select_slot <= '0;
    end
    else if (group_start) begin
      select_base <= next_base;
      select_slot <= slot_count;
    end
  end

  // --------------------------------------------------------------------------
  // Registered select and read address
  // --------------------------------------------------------------------------

  logic [8:0] read_addr;
  logic       read_valid;
  logic       read_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
    end
    else begin
      read_addr <= select_slot - tap_lag[select_base + 6'(select_tap)];
    end
  end

  assign rd_en   = read_valid;
  assign rd_addr = read_addr;

  // --------------------------------------------------------------------------
  // Valid and first-tap flags along the pipeline
  // --------------------------------------------------------------------------

  logic pin_valid;
  logic pin_first;
  logic data_valid;
  logic data_first;
  logic product_valid;
  logic step_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      read_first    <= 1'b0;
      pin_valid     <= 1'b0;
      pin_first     <= 1'b0;
      data_valid    <= 1'b0;
      data_first    <= 1'b0;
      product_valid <= 1'b0;
      step_valid    <= 1'b0;
    end
    else if (dp_reset) begin
      read_valid    <= 1'b0;
      read_first    <= 1'b0;
      pin_valid     <= 1'b0;
      pin_first     <= 1'b0;
      data_valid    <= 1'b0;
      data_first    <= 1'b0;
      product_valid <= 1'b0;
      step_valid    <= 1'b0;
    end
    else begin
      read_valid    <= select_active;
      read_first    <= select_active && select_tap == '0;
      pin_valid     <= read_valid;
      pin_first     <= read_first;
      data_valid    <= pin_valid;
      data_first    <= pin_first;
      product_valid <= data_valid;
      step_valid    <= product_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Products with the residual
  // --------------------------------------------------------------------------

  logic signed [13:0] residual_i;
  logic signed [13:0] residual_q;
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;
  logic signed [25:0] product_ii;
  logic signed [25:0] product_qq;
  logic signed [25:0] product_qi;
  logic signed [25:0] product_iq;

  assign residual_i = e_i;
  assign residual_q = e_q;
  assign y_i        = rd_data[11:0];
  assign y_q        = rd_data[23:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ii <= '0;
      product_qq <= '0;
      product_qi <= '0;
      product_iq <= '0;
    end
    else begin
      product_ii <= residual_i * y_i;
      product_qq <= residual_q * y_q;
      product_qi <= residual_q * y_i;
      product_iq <= residual_i * y_q;
    end
  end

  // --------------------------------------------------------------------------
  // Gradient and step size
  // --------------------------------------------------------------------------

  logic signed [26:0] gradient_i;
  logic signed [26:0] gradient_q;
  logic signed [26:0] step_i;
  logic signed [26:0] step_q;
  logic signed [26:0] round_half;

  // The step is rounded half up, since a plain floor biases every
  // coefficient by half a step and limits the cancellation
  assign round_half = (mu_shift == 4'd0) ? 27'd0 : (27'd1 << (mu_shift - 4'd1));

  assign gradient_i = 27'(product_ii) + 27'(product_qq) + round_half;
  assign gradient_q = 27'(product_qi) - 27'(product_iq) + round_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_i <= '0;
      step_q <= '0;
    end
    else begin
      step_i <= gradient_i >>> mu_shift;
      step_q <= gradient_q >>> mu_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient read, cycles 9 to 20
  // --------------------------------------------------------------------------

  // The old coefficient is read one cycle ahead of the write, which keeps the
  // tap select out of the adder cycle. Only a move can change the tap in
  // between, and the bank then discards this write.
  logic [5:0]  product_tap;
  logic [8:0]  product_slot;
  logic [35:0] coef_old;
  logic [5:0]  write_tap;
  logic [8:0]  write_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_tap  <= '0;
      product_slot <= '0;
    end
    else if (data_first) begin
      product_tap  <= select_base;
      product_slot <= select_slot;
    end
    else if (product_valid) begin
      product_tap <= product_tap + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_old   <= '0;
      write_tap  <= '0;
      write_slot <= '0;
    end
    else begin
      coef_old   <= tap_coef[product_tap];
      write_tap  <= product_tap;
      write_slot <= product_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient write, cycles 10 to 21
  // --------------------------------------------------------------------------

  // A step beyond 19 bits saturates the coefficient whatever its old value,
  // so only the low 19 bits enter the adder and the range check runs beside
  // it.
  logic signed [17:0] coef_old_i;
  logic signed [17:0] coef_old_q;
  logic signed [19:0] coef_sum_i;
  logic signed [19:0] coef_sum_q;

  assign coef_write_tap  = write_tap;
  assign coef_write_slot = write_slot;
  assign coef_write      = step_valid & adapt_en;
  assign coef_old_i      = coef_old[17:0];
  assign coef_old_q      = coef_old[35:18];
  assign coef_sum_i      = 20'(coef_old_i) + 20'(signed'(step_i[18:0]));
  assign coef_sum_q      = 20'(coef_old_q) + 20'(signed'(step_q[18:0]));

  function automatic logic [17:0] coef_update(input logic [8:0]         step_top,
                                              input logic signed [19:0] sum);
    if (step_top != {9{step_top[8]}}) begin
      return step_top[8] ? 18'h20000 : 18'h1ffff;
    end
    if (sum[19:17] != {3{sum[19]}}) begin
      return sum[19] ? 18'h20000 : 18'h1ffff;
    end
    return sum[17:0];
  endfunction

  assign coef_write_data[17:0]  = coef_update(step_i[26:18], coef_sum_i);
  assign coef_write_data[35:18] = coef_update(step_q[26:18], coef_sum_q);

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

  // A write left over from the previous slot must land by the end of cycle j
  // of the new slot, before a lane reads tap j in cycle j+1.
  write_before_lane_read: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(step_valid && write_slot != slot_count) || 6'(slot_start ? 4'd0 : slot_cycle) <= write_tap % 6'd12);

`endif

endmodule
