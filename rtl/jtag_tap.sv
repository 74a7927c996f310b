// ----------------------------------------------------------------------------
// jtag_tap.sv
// IEEE 1149.1 TAP with IDCODE and BIST instructions
// ----------------------------------------------------------------------------

module jtag_tap #(
  parameter  int ACTIVE_TAPS = shrikebill_pkg::ACTIVE_TAPS,
  localparam int NUM_COPIES  = ACTIVE_TAPS / shrikebill_pkg::TAPS_PER_LANE + 2,
  localparam int NUM_MACROS  = NUM_COPIES + 3
) (
  input  logic                  tck,
  input  logic                  tck_rst_n,
  input  logic                  chip_rst_n,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,
  output logic                  tdo_en,

  // BIST
  output logic                  bist_start_toggle,
  input  logic                  bist_done,
  input  logic [NUM_MACROS-1:0] bist_fail
);

  // --------------------------------------------------------------------------
  // Instructions
  // --------------------------------------------------------------------------

  localparam logic [3:0]  IR_CAPTURE     = 4'b0001;
  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_START  = 4'b0100;
  localparam logic [3:0]  IR_BIST_RESULT = 4'b0101;
  localparam logic [27:0] IDCODE_PART    = 28'hEC0_0001;

  localparam int RESULT_BITS = NUM_MACROS + 1;
  localparam int DR_BITS     = (RESULT_BITS > 32) ? RESULT_BITS : 32;

  // --------------------------------------------------------------------------
  // State machine
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR_SCAN   = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR_SCAN   = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_tms_high;
  tap_state_t state_tms_low;
  wire  [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: {state_tms_high, state_tms_low} = {TEST_LOGIC_RESET, RUN_TEST_IDLE};
      RUN_TEST_IDLE:    {state_tms_high, state_tms_low} = {SELECT_DR_SCAN,   RUN_TEST_IDLE};
      SELECT_DR_SCAN:   {state_tms_high, state_tms_low} = {SELECT_IR_SCAN,   CAPTURE_DR};
      CAPTURE_DR:       {state_tms_high, state_tms_low} = {EXIT1_DR,         SHIFT_DR};
      SHIFT_DR:         {state_tms_high, state_tms_low} = {EXIT1_DR,         SHIFT_DR};
      EXIT1_DR:         {state_tms_high, state_tms_low} = {UPDATE_DR,        PAUSE_DR};
      PAUSE_DR:         {state_tms_high, state_tms_low} = {EXIT2_DR,         PAUSE_DR};
      EXIT2_DR:         {state_tms_high, state_tms_low} = {UPDATE_DR,        SHIFT_DR};
      UPDATE_DR:        {state_tms_high, state_tms_low} = {SELECT_DR_SCAN,   RUN_TEST_IDLE};
      SELECT_IR_SCAN:   {state_tms_high, state_tms_low} = {TEST_LOGIC_RESET, CAPTURE_IR};
      CAPTURE_IR:       {state_tms_high, state_tms_low} = {EXIT1_IR,         SHIFT_IR};
      SHIFT_IR:         {state_tms_high, state_tms_low} = {EXIT1_IR,         SHIFT_IR};
      EXIT1_IR:         {state_tms_high, state_tms_low} = {UPDATE_IR,        PAUSE_IR};
      PAUSE_IR:         {state_tms_high, state_tms_low} = {EXIT2_IR,         PAUSE_IR};
      EXIT2_IR:         {state_tms_high, state_tms_low} = {UPDATE_IR,        SHIFT_IR};
      default:          {state_tms_high, state_tms_low} = {SELECT_DR_SCAN,   RUN_TEST_IDLE};
    endcase
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_state_select
    late_mux u_select (
      .select (tms),
      .in0    (state_tms_low[bit_index]),
      .in1    (state_tms_high[bit_index]),
      .out    (state_next[bit_index])
    );
  end

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= tap_state_t'(state_next);
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------

  logic [3:0] ir_shift;
  logic [3:0] ir_held;
  wire  [3:0] ir_shift_next;
  logic [3:0] ir;

  always_comb begin
    if (state == CAPTURE_IR) begin
      ir_held = IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_held = {1'b0, ir_shift[3:1]};
    end else begin
      ir_held = ir_shift;
    end
  end

  assign ir_shift_next[2:0] = ir_held[2:0];

  late_mux u_ir_tdi (
    .select (state == SHIFT_IR),
    .in0    (ir_held[3]),
    .in1    (tdi),
    .out    (ir_shift_next[3])
  );

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      ir_shift <= IR_CAPTURE;
      ir       <= IR_IDCODE;
    end else begin
      ir_shift <= ir_shift_next;

      if (state == TEST_LOGIC_RESET) begin
        ir <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end
    end
  end

  // --------------------------------------------------------------------------
  // BIST result crossing
  // --------------------------------------------------------------------------

  // The fail bits settle before done rises and hold until the next start, so
  // each can cross on its own synchronizer with done as the qualifier.
  logic                  done_sync;
  logic [NUM_MACROS-1:0] fail_sync;

  sync_2ff #(
    .WIDTH (RESULT_BITS)
  ) u_result_sync (
    .clk   (tck),
    .rst_n (tck_rst_n),
    .d     ({bist_fail, bist_done}),
    .q     ({fail_sync, done_sync})
  );

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  // IDCODE version field
  logic [3:0] version;

  revision_ties u_revision (
    .version (version)
  );

  // One shift register serves every instruction. TDI enters at the top bit of
  // the selected register, so BYPASS and BIST_START use bit 0 alone.
  logic [DR_BITS-1:0]         dr_shift;
  logic [DR_BITS-1:0]         dr_capture;
  logic [$clog2(DR_BITS)-1:0] dr_top;

  always_comb begin
    dr_capture = '0;
    dr_top     = '0;
    case (ir)
      IR_IDCODE: begin
        dr_capture[31:0] = {version, IDCODE_PART};
        dr_top           = 5'd31;
      end
      IR_BIST_RESULT: begin
        dr_capture[RESULT_BITS-1:0] = {fail_sync & {NUM_MACROS{done_sync}}, done_sync};
        dr_top                      = ($clog2(DR_BITS))'(RESULT_BITS - 1);
      end
      default: begin
        dr_capture = '0;
        dr_top     = '0;
      end
    endcase
  end

  logic [DR_BITS-1:0] dr_held;
  wire  [DR_BITS-1:0] dr_shift_next;
  genvar              dr_bit;

  always_comb begin
    if (state == CAPTURE_DR) begin
      dr_held = dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_held = dr_shift >> 1;
    end else begin
      dr_held = dr_shift;
    end
  end

  for (dr_bit = 0; dr_bit < DR_BITS; dr_bit++) begin : g_dr_next
    if (dr_bit == 0 || dr_bit == 31 || dr_bit == RESULT_BITS - 1) begin : g_top
      late_mux u_dr_tdi (
        .select (state == SHIFT_DR && dr_top == dr_bit),
        .in0    (dr_held[dr_bit]),
        .in1    (tdi),
        .out    (dr_shift_next[dr_bit])
      );
    end else begin : g_inner
      assign dr_shift_next[dr_bit] = dr_held[dr_bit];
    end
  end

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      dr_shift <= '0;
    end else begin
      dr_shift <= dr_shift_next;
    end
  end

  // --------------------------------------------------------------------------
  // BIST start
  // --------------------------------------------------------------------------

  // The toggle follows rst_n rather than the TAP reset. A TAP reset that
  // cleared it would look like a start to mbist, which only learns the
  // toggle level after a reset of its own.
  always_ff @(posedge tck or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      bist_start_toggle <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_BIST_START) begin
      bist_start_toggle <= ~bist_start_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // TDO
  // --------------------------------------------------------------------------

  always_ff @(negedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo    <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end
  end

endmodule
