// ----------------------------------------------------------------------------
// clock_switch.sv
// Glitch-free switch between functional and test clock
// ----------------------------------------------------------------------------

module clock_switch (
  input  logic clk_func,
  input  logic clk_test,
  input  logic sel,
  input  logic rst_n,
  input  logic preset_n,
  output logic clk_out
);

  logic func_clock_n;
  logic test_clock_n;
  logic func_clear_n;
  logic func_set_n;
  logic test_clear_n;
  logic func_request;
  logic test_request;
  logic func_sync;
  logic func_enable;
  logic test_sync;
  logic test_enable;

  // Enables move on the falling edge of their own clock
  assign func_clock_n = ~clk_func;
  assign test_clock_n = ~clk_test;

  // rst_n clears only the side that sel deselects, so the selected clock keeps
  // running through a reset. preset_n forces the functional side on in
  // functional mode and clears the test side with it, so the two enables stay
  // exclusive even while the functional clock is stopped.
  assign func_clear_n = rst_n | ~sel;
  assign func_set_n   = preset_n | sel;
  assign test_clear_n = (rst_n & preset_n) | sel;

  assign func_request = ~sel & ~test_enable;
  assign test_request = sel & ~func_enable;

  // --------------------------------------------------------------------------
  // Enable flops
  // --------------------------------------------------------------------------

  // The functional side needs both an asynchronous clear and preset, which
  // only the kit's set-reset flop offers. Its scan input is unused because
  // these flops stay out of the chains.
  sg13g2_sdfbbp_1 u_func_sync (
    .CLK     (func_clock_n),
    .D       (func_request),
    .SCD     (1'b0),
    .SCE     (1'b0),
    .RESET_B (func_clear_n),
    .SET_B   (func_set_n),
    .Q       (func_sync),
    .Q_N     ()
  );

  sg13g2_sdfbbp_1 u_func_enable (
    .CLK     (func_clock_n),
    .D       (func_sync),
    .SCD     (1'b0),
    .SCE     (1'b0),
    .RESET_B (func_clear_n),
    .SET_B   (func_set_n),
    .Q       (func_enable),
    .Q_N     ()
  );

  sg13g2_dfrbpq_1 u_test_sync (
    .CLK     (test_clock_n),
    .D       (test_request),
    .RESET_B (test_clear_n),
    .Q       (test_sync)
  );

  sg13g2_dfrbpq_1 u_test_enable (
    .CLK     (test_clock_n),
    .D       (test_sync),
    .RESET_B (test_clear_n),
    .Q       (test_enable)
  );

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  assign clk_out = (clk_func & func_enable) | (clk_test & test_enable);

`ifndef SYNTHESIS

  // Flops start random, so the checks wait until the reset has reached them
  bit reset_seen = 1'b0;

  always @(posedge clk_test) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  enables_exclusive: assert property (@(posedge clk_test) disable iff (!rst_n || !reset_seen)
    !(func_enable && test_enable));

`endif

endmodule
