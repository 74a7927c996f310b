// ----------------------------------------------------------------------------
// slot_sequencer.sv
// Slot timing, clear pass, echo sum and residual
// ----------------------------------------------------------------------------

module slot_sequencer #(
  parameter  int ACTIVE_TAPS = shrikebill_pkg::ACTIVE_TAPS,
  localparam int NUM_LANES   = ACTIVE_TAPS / shrikebill_pkg::TAPS_PER_LANE
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            dp_reset,

  // Input FIFO
  input  logic                            in_valid,
  input  logic [23:0]                     in_data,
  input  logic [3:0]                      in_index,
  output logic                            in_pop,
  output logic                            in_flush,

  // Slot
  output logic                            slot_start,
  output logic [8:0]                      slot_count,
  output logic [23:0]                     r_data,
  output logic [3:0]                      r_index,

  // Clear pass
  output logic                            clearing,
  output logic [8:0]                      clear_addr,
  output logic                            ready,

  // Echo and residual
  input  logic [NUM_LANES-1:0][35:0]      lane_echo_i,
  input  logic [NUM_LANES-1:0][35:0]      lane_echo_q,
  output logic                            e_valid,
  output logic [13:0]                     e_i,
  output logic [13:0]                     e_q,
  output logic [3:0]                      e_index,

  // Delay-line write address
  output logic [8:0]                      wr_addr
);

  // --------------------------------------------------------------------------
  // Clear pass, flush and ready
  // --------------------------------------------------------------------------

  logic clear_start;
  logic clear_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_start <= 1'b1;
      clearing    <= 1'b0;
      clear_addr  <= '0;
      clear_last  <= 1'b0;
      ready       <= 1'b0;
    end
    else if (dp_reset) begin
      clear_start <= 1'b1;
      clearing    <= 1'b0;
      clear_addr  <= '0;
      clear_last  <= 1'b0;
      ready       <= 1'b0;
    end
    else begin
      clear_start <= 1'b0;
      clear_last  <= clearing && clear_addr == '1;
      if (clear_start) begin
        clearing <= 1'b1;
      end
      else if (clear_addr == '1) begin
        clearing <= 1'b0;
      end
      if (clearing) begin
        clear_addr <= clear_addr + 9'd1;
      end
      if (clear_last) begin
        ready <= 1'b1;
      end
    end
  end

  // The FIFO is flushed in every cycle before ready, which includes the cycle
  // after the clear pass, so the first sample processed is a fresh one.
  assign in_flush = dp_reset | ~ready;

  // --------------------------------------------------------------------------
  // Slot start
  // --------------------------------------------------------------------------

  // slot_cycle is 0 in the cycle of slot_start and saturates at 15. The
  // count starts at all ones, so the first slot after ready is slot 0.
  logic [3:0] slot_cycle;
  logic       start_next;

  assign start_next = ready & in_valid & (slot_cycle >= 4'd11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
      slot_cycle <= '1;
      slot_count <= '1;
    end
    else if (dp_reset) begin
      slot_start <= 1'b0;
      slot_cycle <= '1;
      slot_count <= '1;
    end
    else begin
      slot_start <= start_next;
      if (start_next) begin
        slot_cycle <= '0;
        slot_count <= slot_count + 9'd1;
      end
      else if (slot_cycle != '1) begin
        slot_cycle <= slot_cycle + 4'd1;
      end
    end
  end

  // The FIFO head is valid whenever in_valid is set, so the sample is taken
  // one cycle ahead of the pop and held for the whole slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_data  <= '0;
      r_index <= '0;
    end
    else if (start_next) begin
      r_data  <= in_data;
      r_index <= in_index;
    end
  end

  assign in_pop  = slot_start;
  assign wr_addr = slot_count;
  assign e_index = r_index;

  // --------------------------------------------------------------------------
  // Echo register, end of slot cycle 18
  // --------------------------------------------------------------------------

  logic [6:0]         echo_due;
  logic signed [37:0] lane_sum_i;
  logic signed [37:0] lane_sum_q;
  logic signed [13:0] echo_i;
  logic signed [13:0] echo_q;

  always_comb begin
    lane_sum_i = '0;
    lane_sum_q = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_sum_i = lane_sum_i + 38'(signed'(lane_echo_i[lane]));
      lane_sum_q = lane_sum_q + 38'(signed'(lane_echo_q[lane]));
    end
  end

  function automatic logic signed [13:0] echo_saturate(input logic signed [20:0] shifted);
    if (shifted[20:13] == {8{shifted[20]}}) begin
      return shifted[13:0];
    end
    return shifted[20] ? 14'sh2000 : 14'sh1fff;
  endfunction

  // Cycle 18 falls after the next slot may have started, so it is counted
  // from cycle 11 by a shift register rather than by slot_cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_due <= '0;
      echo_i   <= '0;
      echo_q   <= '0;
    end
    else if (dp_reset) begin
      echo_due <= '0;
      echo_i   <= '0;
      echo_q   <= '0;
    end
    else begin
      echo_due <= {echo_due[5:0], slot_cycle == 4'd11};
      if (echo_due[6]) begin
        echo_i <= echo_saturate(lane_sum_i[37:17]);
        echo_q <= echo_saturate(lane_sum_q[37:17]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Residual, end of slot cycle 7
  // --------------------------------------------------------------------------

  logic signed [14:0] diff_i;
  logic signed [14:0] diff_q;

  assign diff_i = 15'(signed'(r_data[11:0])) - 15'(echo_i);
  assign diff_q = 15'(signed'(r_data[23:12])) - 15'(echo_q);

  function automatic logic signed [13:0] residual_saturate(input logic signed [14:0] diff);
    if (diff[14] == diff[13]) begin
      return diff[13:0];
    end
    return diff[14] ? 14'sh2000 : 14'sh1fff;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_i <= '0;
      e_q <= '0;
    end
    else if (slot_cycle == 4'd7) begin
      e_i <= residual_saturate(diff_i);
      e_q <= residual_saturate(diff_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end
    else if (dp_reset) begin
      e_valid <= 1'b0;
    end
    else begin
      e_valid <= slot_cycle == 4'd7;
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

  slot_spacing: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(slot_start && ($past(slot_start, 1) || $past(slot_start, 2) || $past(slot_start, 3)
                     || $past(slot_start, 4) || $past(slot_start, 5) || $past(slot_start, 6)
                     || $past(slot_start, 7) || $past(slot_start, 8) || $past(slot_start, 9)
                     || $past(slot_start, 10) || $past(slot_start, 11))));

`endif

endmodule
