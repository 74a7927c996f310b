// ----------------------------------------------------------------------------
// shrikebill_core.sv
// Feedback canceller core without pads
// ----------------------------------------------------------------------------

module shrikebill_core #(
  parameter  int ACTIVE_TAPS = shrikebill_pkg::ACTIVE_TAPS,
  localparam int NUM_LANES   = ACTIVE_TAPS / shrikebill_pkg::TAPS_PER_LANE,
  localparam int NUM_COPIES  = NUM_LANES + 2,
  localparam int NUM_MACROS  = NUM_COPIES + 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Converters
  input  logic        adc_clk,
  input  logic [11:0] adc_data,
  output logic        dac_clk,
  output logic [11:0] dac_data,

  // Register ring
  input  logic        ring_clk,
  input  logic        ring_in,
  input  logic        ring_load,
  output logic        ring_out,

  // JTAG
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,
  output logic        tdo_en
);

  localparam int LMS_COPY       = NUM_LANES;
  localparam int ESTIMATOR_COPY = NUM_LANES + 1;

  // --------------------------------------------------------------------------
  // Test control
  // --------------------------------------------------------------------------

  logic        adc_clk_tree;
  logic        ring_clk_tree;
  logic        tck_tree;
  logic        clk_rst_n;
  logic        adc_rst_n;
  logic        ring_rst_n;
  logic        tck_rst_n;
  logic        tck_chip_rst_n;
  logic        scan_en;
  logic [11:0] dac_func;

  test_ctrl u_test_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .trst_n         (trst_n),
    .test_mode      (test_mode),
    .adc_clk_pad    (adc_clk),
    .ring_clk_pad   (ring_clk),
    .tck_pad        (tck),
    .adc_clk_tree   (adc_clk_tree),
    .ring_clk_tree  (ring_clk_tree),
    .tck_tree       (tck_tree),
    .clk_rst_n      (clk_rst_n),
    .adc_rst_n      (adc_rst_n),
    .ring_rst_n     (ring_rst_n),
    .tck_rst_n      (tck_rst_n),
    .tck_chip_rst_n (tck_chip_rst_n),
    .adc_data8      (adc_data[8]),
    .scan_en        (scan_en),
    .dac_func       (dac_func),
    .dac_pin        (dac_data)
  );

  // The DAC clock is the converter tree itself, forwarded edge-aligned
  assign dac_clk = adc_clk_tree;

  // --------------------------------------------------------------------------
  // Datapath reset
  // --------------------------------------------------------------------------

  logic dp_reset;
  logic dp_hold;
  logic bist_active;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      dp_reset <= 1'b1;
    end else begin
      dp_reset <= dp_hold | bist_active;
    end
  end

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  logic        adapt_en;
  logic        select_en;
  logic [11:0] gain;
  logic [3:0]  mu_shift;
  logic [3:0]  integ_log2;
  logic [3:0]  smooth_shift;
  logic [3:0]  hyst_shift;
  logic [15:0] mon_threshold;
  logic [3:0]  mon_shift;
  logic        mute_clear;
  logic        clear_underflow;
  logic        clear_overflow;
  logic        ready;
  logic        mute;
  logic        underflow;
  logic        overflow;
  logic        bist_set_hold;
  logic [5:0]  lag_query_tap;
  logic [8:0]  lag_query_value;

  reg_ring #(
    .ACTIVE_TAPS (ACTIVE_TAPS)
  ) u_reg_ring (
    .ring_clk        (ring_clk_tree),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_load       (ring_load),
    .ring_out        (ring_out),
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .dp_hold         (dp_hold),
    .adapt_en        (adapt_en),
    .select_en       (select_en),
    .gain            (gain),
    .mu_shift        (mu_shift),
    .integ_log2      (integ_log2),
    .smooth_shift    (smooth_shift),
    .hyst_shift      (hyst_shift),
    .mon_threshold   (mon_threshold),
    .mon_shift       (mon_shift),
    .mute_clear      (mute_clear),
    .clear_underflow (clear_underflow),
    .clear_overflow  (clear_overflow),
    .ready           (ready),
    .mute            (mute),
    .underflow       (underflow),
    .overflow        (overflow),
    .bist_active     (bist_active),
    .bist_set_hold   (bist_set_hold),
    .lag_query_tap   (lag_query_tap),
    .lag_query_value (lag_query_value)
  );

  // --------------------------------------------------------------------------
  // Converter interface
  // --------------------------------------------------------------------------

  logic        in_valid;
  logic [23:0] in_data;
  logic [3:0]  in_index;
  logic        in_pop;
  logic        in_flush;
  logic        e_valid;
  logic [13:0] e_i;
  logic [13:0] e_q;
  logic [3:0]  e_index;
  logic        y_valid;
  logic [23:0] y_data;

  conv_if u_conv_if (
    .adc_clk         (adc_clk_tree),
    .adc_rst_n       (adc_rst_n),
    .adc_data        (adc_data),
    .dac_data        (dac_func),
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .dp_reset        (dp_reset),
    .ready           (ready),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_index        (in_index),
    .in_pop          (in_pop),
    .in_flush        (in_flush),
    .e_valid         (e_valid),
    .e_i             (e_i),
    .e_q             (e_q),
    .e_index         (e_index),
    .y_valid         (y_valid),
    .y_data          (y_data),
    .gain            (gain),
    .mon_threshold   (mon_threshold),
    .mon_shift       (mon_shift),
    .mute_clear      (mute_clear),
    .mute            (mute),
    .underflow       (underflow),
    .overflow        (overflow),
    .clear_underflow (clear_underflow),
    .clear_overflow  (clear_overflow)
  );

  // --------------------------------------------------------------------------
  // Slot sequencer
  // --------------------------------------------------------------------------

  logic                          slot_start;
  logic [8:0]                    slot_count;
  logic [23:0]                   r_data;
  logic                          clearing;
  logic [8:0]                    clear_addr;
  logic [NUM_LANES-1:0][35:0]    lane_echo_i;
  logic [NUM_LANES-1:0][35:0]    lane_echo_q;
  logic [8:0]                    wr_addr;

  slot_sequencer #(
    .ACTIVE_TAPS (ACTIVE_TAPS)
  ) u_slot_sequencer (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .dp_reset    (dp_reset),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_index    (in_index),
    .in_pop      (in_pop),
    .in_flush    (in_flush),
    .slot_start  (slot_start),
    .slot_count  (slot_count),
    .r_data      (r_data),
    .r_index     (),
    .clearing    (clearing),
    .clear_addr  (clear_addr),
    .ready       (ready),
    .lane_echo_i (lane_echo_i),
    .lane_echo_q (lane_echo_q),
    .e_valid     (e_valid),
    .e_i         (e_i),
    .e_q         (e_q),
    .e_index     (e_index),
    .wr_addr     (wr_addr)
  );

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------

  logic [NUM_COPIES-1:0]         rd_en;
  logic [NUM_COPIES-1:0][8:0]    rd_addr;
  logic [NUM_COPIES-1:0][23:0]   rd_data;

  logic                          bist_en;
  logic                          bist_a_men;
  logic                          bist_a_wen;
  logic                          bist_a_ren;
  logic [8:0]                    bist_a_addr;
  logic [31:0]                   bist_a_din;
  logic [31:0]                   bist_a_bm;
  logic                          bist_b_men;
  logic                          bist_b_wen;
  logic                          bist_b_ren;
  logic [8:0]                    bist_b_addr;
  logic [31:0]                   bist_b_din;
  logic [31:0]                   bist_b_bm;
  logic [NUM_COPIES-1:0][31:0]   bist_a_dout;
  logic [NUM_COPIES-1:0][31:0]   bist_b_dout;

  delay_line #(
    .ACTIVE_TAPS (ACTIVE_TAPS)
  ) u_delay_line (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .test_mode   (test_mode),
    .wr_en       (y_valid),
    .wr_addr     (wr_addr),
    .wr_data     (y_data),
    .clearing    (clearing),
    .clear_addr  (clear_addr),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .bist_en     (bist_en),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_a_addr),
    .bist_a_din  (bist_a_din),
    .bist_a_bm   (bist_a_bm),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (bist_b_wen),
    .bist_b_ren  (bist_b_ren),
    .bist_b_addr (bist_b_addr),
    .bist_b_din  (bist_b_din),
    .bist_b_bm   (bist_b_bm),
    .bist_a_dout (bist_a_dout),
    .bist_b_dout (bist_b_dout)
  );

  // --------------------------------------------------------------------------
  // Coefficients and filter lanes
  // --------------------------------------------------------------------------

  logic                          move_valid;
  logic [5:0]                    move_tap;
  logic [8:0]                    move_lag;
  logic                          coef_write;
  logic [5:0]                    coef_write_tap;
  logic [8:0]                    coef_write_slot;
  logic [35:0]                   coef_write_data;
  logic [ACTIVE_TAPS-1:0][8:0]   tap_lag;
  logic [ACTIVE_TAPS-1:0][35:0]  tap_coef;

  coeff_bank #(
    .ACTIVE_TAPS (ACTIVE_TAPS)
  ) u_coeff_bank (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .dp_reset        (dp_reset),
    .scan_en         (scan_en),
    .slot_start      (slot_start),
    .slot_count      (slot_count),
    .move_valid      (move_valid),
    .move_tap        (move_tap),
    .move_lag        (move_lag),
    .coef_write      (coef_write),
    .coef_write_tap  (coef_write_tap),
    .coef_write_slot (coef_write_slot),
    .coef_write_data (coef_write_data),
    .lag_query_tap   (lag_query_tap),
    .lag_query_value (lag_query_value),
    .tap_lag         (tap_lag),
    .tap_coef        (tap_coef)
  );

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : u_lane
    filter_lane #(
      .LANE        (lane),
      .ACTIVE_TAPS (ACTIVE_TAPS)
    ) u_filter_lane (
      .clk         (clk),
      .rst_n       (clk_rst_n),
      .dp_reset    (dp_reset),
      .slot_start  (slot_start),
      .slot_count  (slot_count),
      .tap_lag     (tap_lag),
      .tap_coef    (tap_coef),
      .rd_en       (rd_en[lane]),
      .rd_addr     (rd_addr[lane]),
      .rd_data     (rd_data[lane]),
      .lane_echo_i (lane_echo_i[lane]),
      .lane_echo_q (lane_echo_q[lane])
    );
  end

  lms_lane #(
    .ACTIVE_TAPS (ACTIVE_TAPS)
  ) u_lms_lane (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .dp_reset        (dp_reset),
    .slot_start      (slot_start),
    .slot_count      (slot_count),
    .adapt_en        (adapt_en),
    .mu_shift        (mu_shift),
    .e_i             (e_i),
    .e_q             (e_q),
    .tap_lag         (tap_lag),
    .tap_coef        (tap_coef),
    .coef_write      (coef_write),
    .coef_write_tap  (coef_write_tap),
    .coef_write_slot (coef_write_slot),
    .coef_write_data (coef_write_data),
    .rd_en           (rd_en[LMS_COPY]),
    .rd_addr         (rd_addr[LMS_COPY]),
    .rd_data         (rd_data[LMS_COPY])
  );

  // --------------------------------------------------------------------------
  // Path estimator and tap selector
  // --------------------------------------------------------------------------

  logic        dump_valid;
  logic [8:0]  dump_slot;
  logic [8:0]  dump_lag;
  logic [19:0] dump_mag;

  logic        bank_bist_men;
  logic        bank_bist_wen;
  logic        bank_bist_ren;
  logic [7:0]  bank_bist_addr;
  logic [47:0] bank_bist_din;
  logic [47:0] bank_bist_bm;
  logic        mag_bist_men;
  logic        mag_bist_wen;
  logic        mag_bist_ren;
  logic [8:0]  mag_bist_addr;
  logic [31:0] mag_bist_din;
  logic [31:0] mag_bist_bm;
  logic [47:0] corr_even_dout;
  logic [47:0] corr_odd_dout;
  logic [31:0] mag_dout;

  path_estimator u_path_estimator (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .dp_reset       (dp_reset),
    .test_mode      (test_mode),
    .clearing       (clearing),
    .clear_addr     (clear_addr),
    .slot_start     (slot_start),
    .slot_count     (slot_count),
    .r_data         (r_data),
    .integ_log2     (integ_log2),
    .smooth_shift   (smooth_shift),
    .rd_en          (rd_en[ESTIMATOR_COPY]),
    .rd_addr        (rd_addr[ESTIMATOR_COPY]),
    .rd_data        (rd_data[ESTIMATOR_COPY]),
    .dump_valid     (dump_valid),
    .dump_slot      (dump_slot),
    .dump_lag       (dump_lag),
    .dump_mag       (dump_mag),
    .bist_en        (bist_en),
    .bank_bist_men  (bank_bist_men),
    .bank_bist_wen  (bank_bist_wen),
    .bank_bist_ren  (bank_bist_ren),
    .bank_bist_addr (bank_bist_addr),
    .bank_bist_din  (bank_bist_din),
    .bank_bist_bm   (bank_bist_bm),
    .mag_bist_men   (mag_bist_men),
    .mag_bist_wen   (mag_bist_wen),
    .mag_bist_ren   (mag_bist_ren),
    .mag_bist_addr  (mag_bist_addr),
    .mag_bist_din   (mag_bist_din),
    .mag_bist_bm    (mag_bist_bm),
    .corr_even_dout (corr_even_dout),
    .corr_odd_dout  (corr_odd_dout),
    .mag_dout       (mag_dout)
  );

  tap_selector #(
    .ACTIVE_TAPS (ACTIVE_TAPS)
  ) u_tap_selector (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .dp_reset   (dp_reset),
    .slot_start (slot_start),
    .slot_count (slot_count),
    .select_en  (select_en),
    .hyst_shift (hyst_shift),
    .dump_valid (dump_valid),
    .dump_slot  (dump_slot),
    .dump_lag   (dump_lag),
    .dump_mag   (dump_mag),
    .move_valid (move_valid),
    .move_tap   (move_tap),
    .move_lag   (move_lag)
  );

  // --------------------------------------------------------------------------
  // Test access
  // --------------------------------------------------------------------------

  logic                  bist_start_toggle;
  logic                  bist_done;
  logic [NUM_MACROS-1:0] bist_fail;

  jtag_tap #(
    .ACTIVE_TAPS (ACTIVE_TAPS)
  ) u_jtag_tap (
    .tck               (tck_tree),
    .tck_rst_n         (tck_rst_n),
    .chip_rst_n        (tck_chip_rst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .tdo_en            (tdo_en),
    .bist_start_toggle (bist_start_toggle),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  mbist #(
    .ACTIVE_TAPS (ACTIVE_TAPS)
  ) u_mbist (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .start_toggle   (bist_start_toggle),
    .bist_active    (bist_active),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_set_hold  (bist_set_hold),
    .bist_en        (bist_en),
    .bist_a_men     (bist_a_men),
    .bist_a_wen     (bist_a_wen),
    .bist_a_ren     (bist_a_ren),
    .bist_a_addr    (bist_a_addr),
    .bist_a_din     (bist_a_din),
    .bist_a_bm      (bist_a_bm),
    .bist_b_men     (bist_b_men),
    .bist_b_wen     (bist_b_wen),
    .bist_b_ren     (bist_b_ren),
    .bist_b_addr    (bist_b_addr),
    .bist_b_din     (bist_b_din),
    .bist_b_bm      (bist_b_bm),
    .bist_a_dout    (bist_a_dout),
    .bist_b_dout    (bist_b_dout),
    .bank_bist_men  (bank_bist_men),
    .bank_bist_wen  (bank_bist_wen),
    .bank_bist_ren  (bank_bist_ren),
    .bank_bist_addr (bank_bist_addr),
    .bank_bist_din  (bank_bist_din),
    .bank_bist_bm   (bank_bist_bm),
    .corr_even_dout (corr_even_dout),
    .corr_odd_dout  (corr_odd_dout),
    .mag_bist_men   (mag_bist_men),
    .mag_bist_wen   (mag_bist_wen),
    .mag_bist_ren   (mag_bist_ren),
    .mag_bist_addr  (mag_bist_addr),
    .mag_bist_din   (mag_bist_din),
    .mag_bist_bm    (mag_bist_bm),
    .mag_dout       (mag_dout)
  );

  // --------------------------------------------------------------------------
  // Functional access around BIST_EN changes
  // --------------------------------------------------------------------------

  logic functional_access;

  assign functional_access = y_valid | clearing | (|rd_en);

`ifndef SYNTHESIS

  // Flops start random, so the checks wait until the reset has reached them
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!clk_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  bist_switch_quiet: assert property (@(posedge clk) disable iff (!clk_rst_n || !reset_seen)
    (bist_en == $past(bist_en)) || (!functional_access && !$past(functional_access)));

`endif

endmodule
