// ----------------------------------------------------------------------------
// echo_model.sv
// Bit-accurate per-sample model of the datapath
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

class echo_model;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  int taps;
  int lanes;
  int gain;
  int mu_shift;
  int integ_log2;
  int smooth_shift;
  int hyst_shift;
  int mon_threshold;
  int mon_shift;
  bit adapt_en;
  bit select_en;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  int     line_i [512];
  int     line_q [512];
  int     tap_lag [36];
  int     coef_i [36];
  int     coef_q [36];
  int     echo_i;
  int     echo_q;
  int     power;
  bit     mute;
  int     bank_i [512];
  int     bank_q [512];
  longint mag [512];
  int     list_tap [36];
  int     list_lag [36];
  int     list_mag [36];
  bit     move_pending;
  int     move_tap;
  int     move_lag;
  int     move_slot;
  int     m;
  int     group;
  int     sweep;

  // last residual, for the bench's own figures
  int     last_e_i;
  int     last_e_q;

  function new(int active_taps = 24);
    taps          = active_taps;
    lanes         = active_taps / 12;
    gain          = 'h100;
    mu_shift      = 12;
    integ_log2    = 8;
    smooth_shift  = 3;
    hyst_shift    = 1;
    mon_threshold = 'h7FF;
    mon_shift     = 4;
    adapt_en      = 1;
    select_en     = 1;
    reset();
  endfunction

  function void reset();
    for (int a = 0; a < 512; a++) begin
      line_i[a] = 0;
      line_q[a] = 0;
      bank_i[a] = 0;
      bank_q[a] = 0;
      mag[a]    = 0;
    end
    for (int t = 0; t < 36; t++) begin
      tap_lag[t]  = 7 + t;
      coef_i[t]   = 0;
      coef_q[t]   = 0;
      list_tap[t] = t;
      list_lag[t] = 7 + t;
      list_mag[t] = 0;
    end
    echo_i       = 0;
    echo_q       = 0;
    power        = 0;
    mute         = 0;
    move_pending = 0;
    move_tap     = 0;
    move_lag     = 0;
    move_slot    = 0;
    m            = 0;
    group        = 0;
    sweep        = 0;
    last_e_i     = 0;
    last_e_q     = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------

  static function longint clamp(longint value, int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  static function int wrap24(longint value);
    longint low;
    low = value & 64'hFF_FFFF;
    if (low >= 64'h80_0000) low = low - 64'h100_0000;
    return int'(low);
  endfunction

  static function int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  // LMS step, rounded half up
  function longint rounded(longint gradient);
    if (mu_shift == 0) return gradient;
    return (gradient + (longint'(1) <<< (mu_shift - 1))) >>> mu_shift;
  endfunction

  // --------------------------------------------------------------------------
  // Residual and output of the next sample, without changing state
  // --------------------------------------------------------------------------

  function void peek(int r_i, int r_q, bit cleared,
                     output int y_i, output int y_q);
    int e_i;
    int e_q;
    e_i = int'(clamp(longint'(r_i) - longint'(echo_i), 14));
    e_q = int'(clamp(longint'(r_q) - longint'(echo_q), 14));
    if (mute && !cleared) begin
      y_i = 0;
      y_q = 0;
    end else begin
      y_i = int'(clamp((longint'(e_i) * gain) >>> 8, 12));
      y_q = int'(clamp((longint'(e_q) * gain) >>> 8, 12));
    end
  endfunction

  // --------------------------------------------------------------------------
  // One slot
  // --------------------------------------------------------------------------

  function void step(int r_i, int r_q, bit clear_mute,
                     output int y_i, output int y_q);
    int     e_i;
    int     e_q;
    int     address;
    int     level;
    longint acc_i;
    longint acc_q;

    // tap move due in this slot
    if (move_pending && m == move_slot) begin
      tap_lag[move_tap] = move_lag;
      coef_i[move_tap]  = 0;
      coef_q[move_tap]  = 0;
      move_pending      = 0;
    end

    // residual, gain and mute
    if (clear_mute) mute = 0;
    peek(r_i, r_q, 0, y_i, y_q);
    e_i = int'(clamp(longint'(r_i) - longint'(echo_i), 14));
    e_q = int'(clamp(longint'(r_q) - longint'(echo_q), 14));
    last_e_i = e_i;
    last_e_q = e_q;

    // stability monitor
    level = magnitude(e_i) + magnitude(e_q);
    power = power + (((level <<< 8) - power) >>> mon_shift);
    power = power & 32'h00FF_FFFF;
    if ((power >> 8) > mon_threshold) mute = 1;

    // delay line write
    address = m % 512;
    line_i[address] = y_i;
    line_q[address] = y_q;

    // echo of the next sample, from the coefficients before this slot's update
    acc_i = 0;
    acc_q = 0;
    for (int t = 0; t < taps; t++) begin
      address = (m + 1 - tap_lag[t] + 1024) % 512;
      acc_i += longint'(coef_i[t]) * line_i[address] - longint'(coef_q[t]) * line_q[address];
      acc_q += longint'(coef_i[t]) * line_q[address] + longint'(coef_q[t]) * line_i[address];
    end
    echo_i = int'(clamp(acc_i >>> 17, 14));
    echo_q = int'(clamp(acc_q >>> 17, 14));

    // selective LMS on one group
    if (adapt_en) begin
      for (int j = 0; j < 12; j++) begin
        int     t;
        longint grad_i;
        longint grad_q;
        t = 12 * (m % lanes) + j;
        address = (m - tap_lag[t] + 1024) % 512;
        grad_i = longint'(e_i) * line_i[address] + longint'(e_q) * line_q[address];
        grad_q = longint'(e_q) * line_i[address] - longint'(e_i) * line_q[address];
        coef_i[t] = int'(clamp(longint'(coef_i[t]) + rounded(grad_i), 18));
        coef_q[t] = int'(clamp(longint'(coef_q[t]) + rounded(grad_q), 18));
      end
    end

    estimate(r_i, r_q);
    m++;
  endfunction

  // --------------------------------------------------------------------------
  // Path estimator, one group of lags
  // --------------------------------------------------------------------------

  function void estimate(int r_i, int r_q);
    int length;
    int first;
    int last;
    bit even_dump;
    bit odd_dump;

    length    = 1 << ((integ_log2 == 0) ? 1 : (integ_log2 > 8) ? 8 : integ_log2);
    even_dump = (sweep % length) == length - 1;
    odd_dump  = (sweep % length) == length / 2 - 1;
    first     = 6 * group;
    last      = (first + 5 > 255) ? 255 : first + 5;

    for (int b = first; b <= last; b++) visit(2 * b, r_i, r_q, even_dump);
    for (int b = first; b <= last; b++) visit(2 * b + 1, r_i, r_q, odd_dump);

    group++;
    if (group == 43) begin
      group = 0;
      sweep = (sweep + 1) % 256;
    end
  endfunction

  function void visit(int lag, int r_i, int r_q, bit dump);
    int     address;
    int     sign_i;
    int     sign_q;
    int     sum_i;
    int     sum_q;
    longint instant;
    longint smooth;

    address = (m - lag + 1024) % 512;
    sign_i  = (line_i[address] >= 0) ? 1 : -1;
    sign_q  = (line_q[address] >= 0) ? 1 : -1;
    sum_i   = wrap24(longint'(bank_i[lag]) + r_i * sign_i + r_q * sign_q);
    sum_q   = wrap24(longint'(bank_q[lag]) + r_q * sign_i - r_i * sign_q);

    if (!dump) begin
      bank_i[lag] = sum_i;
      bank_q[lag] = sum_q;
      return;
    end

    bank_i[lag] = 0;
    bank_q[lag] = 0;
    instant = longint'(magnitude(sum_i)) + longint'(magnitude(sum_q));
    if (instant > 64'hFF_FFFF) instant = 64'hFF_FFFF;
    smooth = mag[lag];
    smooth = smooth + (((instant <<< 8) - smooth) >>> smooth_shift);
    smooth = smooth & 64'hFFFF_FFFF;
    mag[lag] = smooth;
    select(lag, ((smooth >> 8) > 64'hF_FFFF) ? 'hF_FFFF : int'(smooth >> 8));
  endfunction

  // --------------------------------------------------------------------------
  // Tap selector
  // --------------------------------------------------------------------------

  function void select(int lag, int level);
    int  found;
    int  weakest;

    found = -1;
    for (int p = 0; p < taps; p++)
      if (list_lag[p] == lag) found = p;

    if (found >= 0) begin
      list_mag[found] = level;
      resort(found);
      return;
    end

    weakest = list_mag[taps - 1];
    if (lag >= 7 && select_en && !move_pending && level > weakest + (weakest >> hyst_shift)) begin
      list_lag[taps - 1] = lag;
      list_mag[taps - 1] = level;
      move_pending = 1;
      move_tap     = list_tap[taps - 1];
      move_lag     = lag;
      move_slot    = m + 3;
      resort(taps - 1);
    end
  endfunction

  // Remove the entry and insert it after the last entry at least as strong.
  function void resort(int position);
    int tap;
    int lag;
    int level;
    int target;

    tap   = list_tap[position];
    lag   = list_lag[position];
    level = list_mag[position];
    for (int p = position; p < taps - 1; p++) begin
      list_tap[p] = list_tap[p + 1];
      list_lag[p] = list_lag[p + 1];
      list_mag[p] = list_mag[p + 1];
    end

    target = 0;
    for (int p = 0; p < taps - 1; p++)
      if (list_mag[p] >= level) target = p + 1;

    for (int p = taps - 1; p > target; p--) begin
      list_tap[p] = list_tap[p - 1];
      list_lag[p] = list_lag[p - 1];
      list_mag[p] = list_mag[p - 1];
    end
    list_tap[target] = tap;
    list_lag[target] = lag;
    list_mag[target] = level;
  endfunction

endclass
