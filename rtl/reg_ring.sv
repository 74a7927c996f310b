// ----------------------------------------------------------------------------
// reg_ring.sv
// Register ring and core clock register file
// ----------------------------------------------------------------------------

module reg_ring #(
  parameter int ACTIVE_TAPS = shrikebill_pkg::ACTIVE_TAPS
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_load,
  output logic        ring_out,

  input  logic        clk,
  input  logic        rst_n,

  output logic        dp_hold,
  output logic        adapt_en,
  output logic        select_en,
  output logic [11:0] gain,
  output logic [3:0]  mu_shift,
  output logic [3:0]  integ_log2,
  output logic [3:0]  smooth_shift,
  output logic [3:0]  hyst_shift,
  output logic [15:0] mon_threshold,
  output logic [3:0]  mon_shift,
  output logic        mute_clear,
  output logic        clear_underflow,
  output logic        clear_overflow,

  input  logic        ready,
  input  logic        mute,
  input  logic        underflow,
  input  logic        overflow,
  input  logic        bist_active,
  input  logic        bist_set_hold,

  output logic [5:0]  lag_query_tap,
  input  logic [8:0]  lag_query_value
);

  localparam logic [5:0] ADDRESS_CTRL    = 6'h00;
  localparam logic [5:0] ADDRESS_GAIN    = 6'h01;
  localparam logic [5:0] ADDRESS_MU      = 6'h02;
  localparam logic [5:0] ADDRESS_EST     = 6'h03;
  localparam logic [5:0] ADDRESS_MON     = 6'h04;
  localparam logic [5:0] ADDRESS_STATUS  = 6'h05;
  localparam logic [5:0] ADDRESS_ID      = 6'h06;
  localparam logic [5:0] ADDRESS_TAP_LAG = 6'h10;

  localparam logic [6:0]  TAP_END  = 7'(ADDRESS_TAP_LAG + ACTIVE_TAPS);
  localparam logic [23:0] ID_VALUE = {8'hEC, 8'(ACTIVE_TAPS), 8'h01};

  logic        frame_read;
  logic [5:0]  frame_address;
  logic [19:0] frame_data;
  logic        request_toggle;
  logic        request_sync;
  logic        request_seen;
  logic        acknowledge_toggle;
  logic        execute;
  logic        command_read;
  logic [5:0]  address;
  logic [19:0] write_value;
  logic [23:0] read_value;
  logic [23:0] read_data;
  logic        write_strobe;
  logic        tap_address;

  // --------------------------------------------------------------------------
  // Ring side (ring_clk)
  // --------------------------------------------------------------------------

  ring_shifter u_ring_shifter (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in            (ring_in),
    .ring_load          (ring_load),
    .ring_out           (ring_out),
    .frame_read         (frame_read),
    .frame_address      (frame_address),
    .frame_data         (frame_data),
    .request_toggle     (request_toggle),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data          (read_data)
  );

  // --------------------------------------------------------------------------
  // Command capture (clk)
  // --------------------------------------------------------------------------

  sync_2ff u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // The frame stays still until the acknowledge returns, so its fields
  // are taken straight from the ring flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      execute      <= 1'b0;
      command_read <= 1'b0;
      address      <= '0;
      write_value  <= '0;
    end else begin
      request_seen <= request_sync;
      execute      <= request_sync ^ request_seen;
      if (request_sync ^ request_seen) begin
        command_read <= frame_read;
        address      <= frame_address;
        write_value  <= frame_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read (clk)
  // --------------------------------------------------------------------------

  assign lag_query_tap = address - ADDRESS_TAP_LAG;
  assign tap_address   = address >= ADDRESS_TAP_LAG && {1'b0, address} < TAP_END;

  always_comb begin
    read_value = '0;
    case (address)
      ADDRESS_CTRL:   read_value = {20'd0, select_en, adapt_en, 1'b0, dp_hold};
      ADDRESS_GAIN:   read_value = {12'd0, gain};
      ADDRESS_MU:     read_value = {20'd0, mu_shift};
      ADDRESS_EST:    read_value = {12'd0, hyst_shift, smooth_shift, integ_log2};
      ADDRESS_MON:    read_value = {4'd0, mon_shift, mon_threshold};
      ADDRESS_STATUS: read_value = {19'd0, bist_active, overflow, underflow, mute, ready};
      ADDRESS_ID:     read_value = ID_VALUE;
      default:        read_value = tap_address ? {15'd0, lag_query_value} : '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_toggle <= 1'b0;
      read_data          <= '0;
    end else if (execute) begin
      acknowledge_toggle <= ~acknowledge_toggle;
      if (command_read) begin
        read_data <= read_value;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write (clk)
  // --------------------------------------------------------------------------

  assign write_strobe = execute & ~command_read;

  // BIST completion sets dp_hold and wins over a ring write in the same
  // cycle, so the hold it asks for is never lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_hold <= 1'b0;
    end else if (bist_set_hold) begin
      dp_hold <= 1'b1;
    end else if (write_strobe && address == ADDRESS_CTRL) begin
      dp_hold <= write_value[0];
    end
  end

  // Configuration. The reset threshold mutes an input clipped at full scale
  // within 11 samples and lies above every valid workload, so the monitor
  // is armed before the host writes MON (CR-27).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_en      <= 1'b1;
      select_en     <= 1'b1;
      gain          <= 12'h100;
      mu_shift      <= 4'hC;
      integ_log2    <= 4'h8;
      smooth_shift  <= 4'h3;
      hyst_shift    <= 4'h1;
      mon_threshold <= 16'h07FF;
      mon_shift     <= 4'h4;
    end else if (write_strobe) begin
      case (address)
        ADDRESS_CTRL: begin
          adapt_en  <= write_value[2];
          select_en <= write_value[3];
        end
        ADDRESS_GAIN: begin
          gain <= write_value[11:0];
        end
        ADDRESS_MU: begin
          mu_shift <= write_value[3:0];
        end
        ADDRESS_EST: begin
          integ_log2   <= write_value[3:0];
          smooth_shift <= write_value[7:4];
          hyst_shift   <= write_value[11:8];
        end
        ADDRESS_MON: begin
          mon_threshold <= write_value[15:0];
          mon_shift     <= write_value[19:16];
        end
        default: begin
        end
      endcase
    end
  end

  // Clear pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mute_clear      <= 1'b0;
      clear_underflow <= 1'b0;
      clear_overflow  <= 1'b0;
    end else begin
      mute_clear      <= write_strobe && address == ADDRESS_CTRL && write_value[1];
      clear_underflow <= write_strobe && address == ADDRESS_STATUS && write_value[2];
      clear_overflow  <= write_strobe && address == ADDRESS_STATUS && write_value[3];
    end
  end

endmodule
