===========================
Shrikebill-EC Specification
===========================

1 Design
========

1.1 Function
------------

Shrikebill-EC is a feedback canceller for DVB-T gap-filler repeaters. It sits
between the repeater's receive ADC and its transmit DAC and handles one 8 MHz
channel of complex samples at 64/7 MHz (9.142857 Msps). The chip estimates the
antenna coupling path from its transmitted samples, subtracts the estimate
from each received sample, applies an output gain and sends the residual to the
DAC. A stability monitor mutes the output when the residual power runs away.

The chip is one IHP SG13G2 die with its pad ring. The RTL top is ``shrikebill``
(pads and core), the core logic is ``shrikebill_core``, and the design is
implemented flat as a single signed-off level. The core runs at 117.5 MHz and
spends one slot of 12 cycles on each sample.

1.2 Data flow
-------------

Each received sample r[m] enters an asynchronous FIFO in the converter clock
domain and is taken by the slot sequencer in the core clock domain. In slot m
the residual e[m] is formed from r[m] and the echo estimate computed in slot
m-1. After gain and mute it becomes the output y[m], which goes to the output
buffer and, on one write bus, to all copies of the delay line. Each reader of
the delay line has its own copy. The filter lanes build the echo estimate for
sample m+1, the selective-LMS lane updates one group of twelve coefficients
with e[m], and the path estimator correlates r[m] with the signs of past
outputs over twelve lags. The tap selector keeps the strongest lags in a sorted
list and moves taps onto them.

The units and their clocks are listed below.

=============================================  ==========================  ====================
Unit                                           Module                      Clock
=============================================  ==========================  ====================
Converter interface, FIFOs, gain, monitor      ``conv_if``                 ``adc_clk``, ``clk``
Slot sequencer, clear pass, echo register      ``slot_sequencer``          ``clk``
Delay line, ``NUM_COPIES`` 2P copies           ``delay_line``              ``clk``
Filter lanes, 12 taps a slot each              ``filter_lane``             ``clk``
Selective-LMS lane                             ``lms_lane``                ``clk``
Coefficient and lag flops                      ``coeff_bank``              ``clk``
Path estimator, two banks and ``mag_store``    ``path_estimator``          ``clk``
Tap selector                                   ``tap_selector``            ``clk``
Register ring                                  ``reg_ring``                ``ring_clk``, ``clk``
JTAG TAP                                       ``jtag_tap``                ``tck``
Memory BIST                                    ``mbist``                   ``clk``
Clock switches, reset synchronizers, scan mux  ``test_ctrl``               all
=============================================  ==========================  ====================

SRAMs, clock gates, clock switches, synchronizers and pads are used only
through their wrappers (``sram_2p_512x32``, ``sram_1p_256x48``,
``sram_1p_512x32``, ``clock_gate``, ``clock_switch``, ``sync_2ff``,
``reset_sync`` and ``pad_*``).

1.3 Size parameter
------------------

The size is set by ``ACTIVE_TAPS``, a parameter of ``shrikebill_core`` that may
be 12, 24 or 36. Each step of 12 taps adds one filter lane and one delay-line
copy. The derived sizes are given below.

=================  =========================  ====  ====  ====
Name               Rule                         12    24    36
=================  =========================  ====  ====  ====
``NUM_LANES``      ``ACTIVE_TAPS`` / 12          1     2     3
``NUM_COPIES``     ``NUM_LANES`` + 2             3     4     5
``NUM_MACROS``     ``NUM_COPIES`` + 3            6     7     8
=================  =========================  ====  ====  ====

Copy c < ``NUM_LANES`` feeds lane c, copy ``NUM_LANES`` feeds the LMS lane and
copy ``NUM_LANES`` + 1 feeds the estimator.

The chip is built with ``ACTIVE_TAPS`` = 12. The plan started from 24 taps,
with two lanes, four delay-line copies and seven SRAMs, and left the value to
the first synthesis, which was to come nearest the estimate of about 31,000
cells. The trial synthesis counted 37.0k, 51.7k and 65.8k cells at 12, 24 and
36 taps, so 12 was chosen, and the lane, copy and SRAM counts moved with it.
The chip therefore has one filter lane, three delay-line copies and six SRAMs.
The copies are used as follows.

================  =======================================
Instance          Reader
================  =======================================
``dl_copy[0]``    filter lane 0
``dl_copy[1]``    LMS lane
``dl_copy[2]``    path estimator
================  =======================================

The counts of each trial are kept in the run record of the trial synthesis.

2 Number formats and algorithm
==============================

This section is the bit-accurate definition that the reference model and the
testbench implement. The hardware schedule in section 3 produces exactly these
results.

2.1 Formats and operators
-------------------------

The number formats are listed below. Complex words hold Q in the upper half and
I in the lower half.

================================  ==========================  ==============================
Quantity                          Format                      Notes
================================  ==========================  ==============================
r[m] = (rI, rQ)                   2 x 12-bit signed           ADC input
y[m] = (yI, yQ)                   2 x 12-bit signed           DAC output
Delay-line word                   32 bits                     {8'b0, yQ, yI}
Coefficient c_t = (cI, cQ)        2 x 18-bit signed           value c / 2^17
Lag k_t                           9-bit unsigned              7 to 511, all distinct
Echo estimate                     2 x 14-bit signed
Residual e[m] = (eI, eQ)          2 x 14-bit signed
Gain                              12-bit unsigned             256 = 1.0
Monitor power P                   24-bit unsigned
Correlator sum                    2 x 24-bit signed           wraps, {Q, I} in a 48-bit word
Smoothed magnitude S              32-bit unsigned             fixed point with 8 fraction bits
Selector magnitude M              20-bit unsigned
================================  ==========================  ==============================

In the formulas, ``>>>`` is an arithmetic shift right (rounding toward minus
infinity), ``>>`` a logical shift right, and satN(x) clamps x to the range
-2^(N-1) to 2^(N-1)-1. Products and sums are exact unless a width is stated.
Register fields are named as in the interface specification (section 4).

2.2 Sample index and delay line
-------------------------------

The sample index m counts slots from 0, starting with the first slot after the
datapath became ready. The index itself does not wrap, and delay-line
addresses use m mod 512. Each copy of the
delay line holds y[m] at address m mod 512, so lag k in slot m is y[m-k] at
address (m-k) mod 512. Once y[m] has been written, the delay line holds lags 0
to 511. Taps use lags 7 to 511 and the estimator sweeps all 512.

When the datapath becomes ready, the state is as follows.

=========================  ================================================
State                      Value
=========================  ================================================
Delay line                 all words zero
Tap lags and coefficients  k_t = 7 + t and c_t = 0 for each tap t
Monitor                    P = 0 and the mute flag clear
Correlator banks           all sums zero
``mag_store``              all S zero
Estimator counters         group G = 0 and sweep s = 0
Selector list              tap t at lag 7 + t with M = 0, in order of t
Pending move               none
=========================  ================================================

2.3 Per-sample steps
--------------------

For each sample m, the steps below are applied in this order.

1. If a tap move is due in slot m (section 2.7), it is applied first.

2. The residual is formed from the echo estimate of sample m, which was
   computed in slot m-1 (zero for m = 0)::

      eI = sat14(rI - echoI)
      eQ = sat14(rQ - echoQ)

3. The output is formed with the mute flag as it stands before this sample's
   monitor update::

      yI = mute ? 0 : sat12((eI * gain) >>> 8)
      yQ = mute ? 0 : sat12((eQ * gain) >>> 8)

4. The monitor is updated. The subtraction is done in 26-bit signed
   arithmetic and the result is kept as 24 bits unsigned::

      a = |eI| + |eQ|
      P = P + (((a << 8) - P) >>> mon_shift)
      if (P >> 8) > threshold: mute = 1

   The mute flag is cleared only by a write of ``CTRL.mute_clear``, which
   leaves P unchanged. If P is still above the threshold, the next sample is
   output unmuted and the flag sets again at that sample's update.

5. y[m] is written to the output buffer and to all delay-line copies.

6. The echo estimate for sample m+1 is computed with the coefficients as they
   stand before this slot's LMS update, over all taps t::

      y     = y[m+1-k_t]
      accI  = sum over t of (cI * yI - cQ * yQ)
      accQ  = sum over t of (cI * yQ + cQ * yI)
      echoI = sat14(accI >>> 17)
      echoQ = sat14(accQ >>> 17)

7. If ``adapt_en`` is set, the LMS updates the twelve taps t = 12g + j
   (j = 0 to 11) of group g = m mod ``NUM_LANES``, with e = e[m]::

      y  = y[m-k_t]
      gI = eI * yI + eQ * yQ
      gQ = eQ * yI - eI * yQ
      cI = sat18(cI + round(gI))
      cQ = sat18(cQ + round(gQ))

   where round(g) = (g + 2^(mu_shift-1)) >>> mu_shift, and round(g) = g for a
   ``mu_shift`` of 0. The update is rounded half up because a plain floor
   biases every coefficient towards minus one step and caps the cancellation.
   With 12 taps there is one group, so every slot updates every tap.

8. The path estimator visits the lags of its group (section 2.5) and
   passes its dumps to the tap selector in visit order (section 2.6).

Because the echo of step 6 uses coefficients updated with e[m-1], the residual
of sample n updates the coefficients used for sample n+2.

2.4 Settings in flight
----------------------

A register write from the ring takes effect within three slots. Which of those
slots see the old or the new value is not defined. Within a slot, some taps,
lag visits or dumps may see the old value and the rest the new one, and the
dumps still in flight from the slot before may see the new value. Exact
results need the settings to be changed while the datapath is held
(``CTRL.dp_hold``).

2.5 Path estimator
------------------

The estimator correlates the input before subtraction, r[m], with the signs of
past outputs. It ranks the coupling path itself, which a correlation with the
residual would lose once a tap has converged.

Bank index b (0 to 255) holds even lag 2b in ``corr_even`` and odd lag 2b+1 in
``corr_odd``. Slot m visits group G with bank indices 6G to min(6G+5, 255), so
groups 0 to 41 have six indices and group 42 has four (252 to 255). G counts 0
to 42 and wraps, and the 8-bit sweep counter s steps by one at each wrap. Within
a slot the even lags are visited in increasing order, then the odd lags in
increasing order. For each visited lag k::

   sI = (y[m-k].I >= 0) ? +1 : -1
   sQ = (y[m-k].Q >= 0) ? +1 : -1
   contribution I = rI * sI + rQ * sQ
   contribution Q = rQ * sI - rI * sQ
   sum_k = sum_k + contribution          (24-bit wrap, per component)

A component equal to zero counts as positive. Lag 0 is read after step 5 has
written y[m], so it gives the signs of y[m] itself.

The integration length is L = 2^``integ_log2`` sweeps. A value of 0 is taken as
1 and values above 8 are taken as 8. Even lags are dumped in sweeps with
s mod L = L-1 and odd lags in sweeps with s mod L = L/2-1, so a sweep dumps one
parity at most. Note that the first odd dump after the datapath becomes
ready has integrated only L/2 sweeps. A dump replaces the visit's update::

   new  = sum_k + contribution           (24-bit wrap)
   inst = min(|newI| + |newQ|, 2^24 - 1)
   sum_k = 0
   S_k  = S_k + (((inst << 8) - S_k) >>> smooth_shift)   (34-bit signed)
   M    = min(S_k >> 8, 2^20 - 1)

The tap selector then receives the pair (k, M).

2.6 Tap selector
----------------

The selector keeps a list of ``ACTIVE_TAPS`` entries (tap, lag, M), sorted by M
in descending order. An updated entry is removed and inserted again just after
the last entry whose M is greater than or equal to its new M, so ties keep
older entries first. For each dump (k, M), in dump order:

1. If k is the lag of an entry, that entry's M is replaced and the entry is
   sorted again, whatever ``select_en`` holds. The new lag of a pending move
   counts as the entry's lag.

2. Otherwise, if k >= 7, ``select_en`` is set, no move is pending, and
   M > W + (W >> ``hyst_shift``), where W is the M of the last entry, the last
   entry becomes (same tap, lag k, M) and is sorted again. A move of that tap
   to lag k is then pending.

3. Otherwise the dump changes nothing.

The comparison in rule 2 is strict, so a dump equal to the limit moves
nothing. Every entry holds a lag of 7 or more, so a dump of lags 0 to 6 never
matches an entry and never causes a move.

2.7 Tap moves
-------------

A move that became pending during the dumps of slot m is applied at the start
of slot m+3, before the residual of that slot is formed. The tap's lag becomes
k and both parts of its coefficient become zero. The LMS update of slot m+2 to
that tap is discarded, so the coefficient is still zero when slot m+3 reads
it. The move stays pending for the dumps of slots m, m+1 and m+2, so none of
these dumps can start another move, and the dumps of slot m+3 are the first
that can.

2.8 Monitor threshold at reset
------------------------------

``threshold`` resets to 0x07FF (2047), so the monitor is armed from ``rst_n``
and a loop that runs away before the host has written MON is muted (CR-27).
The value lies between the highest smoothed level of valid operation and the
level of an input clipped at full scale. Both come from the reference model at
the reset settings and are made by ``model/monitor_margin.py``, which also
fails if either margin is lost.

The highest P >> 8 of valid operation is listed below. Acquisition is
included, since every run starts from reset.

==========================================  ==========  ==============================
Runs                                        P >> 8      Where
==========================================  ==========  ==============================
Workload, seeds 1 to 32, 200,000 samples    1,447       seed 23, sample 12,166
Lag 511, seeds 1 to 32, 80,000 samples      1,414       seed 11, sample 9,217
Lag 7, seeds 1 to 32, 80,000 samples        1,360       seed 11, sample 9,217
Replay cases of the testbench               1,290       ``hold_path``, sample 520
==========================================  ==========  ==============================

The reset threshold is 1.41 times the highest of these. An input held at full
scale in I and Q (+2047 or -2048 in both) takes P >> 8 over the threshold on
its 11th sample after reset or after a datapath reset, at the reset
settings, so the mute flag sets at that sample's update and the output is
zero from the 12th sample on. The muted output gives the taps nothing to
adapt to, and P >> 8 settles at 4,093 to 4,095, twice the threshold. A
threshold above 4,095 would never mute such an input.

3 Slot schedule
===============

3.1 Slot start
--------------

A slot starts when the input FIFO holds a sample, ``ready`` is 1, and at least
12 cycles have passed since the previous slot started. Cycle 0 is the cycle in
which ``slot_start`` is 1. In cycle 0 the sample is popped and r[m] with its
FIFO index are presented to the consumers, and ``slot_count`` holds m until
the next slot starts. Samples arrive every 12.85 cycles on average, but after
the synchronizer two slots can start only 12 cycles apart. Each step therefore
sits at a fixed cycle of its slot, and a slot's last steps overlap the next
slot's first ones.

3.2 Cycle table
---------------

The table below gives each step of slot m by cycle. "End of cycle c" is the
rising edge that ends cycle c. Tap j = 0 to 11 of lane L is tap 12L+j, tap j
of the LMS group is tap 12g+j, and i = 0 to 5 counts the bank indices 6G+i of
the estimator's group (0 to 3 in group 42). The rows marked "dump" occur only
in a slot whose sweep dumps one parity.

==========================  =====================  ======================================================
Cycle                       Unit                   Step
==========================  =====================  ======================================================
0                           ``tap_selector``       ``move_valid`` for a move from the dumps of slot m-3
end of 0                    ``coeff_bank``         move applied to the lag and coefficient flops
end of j+1                  lane                   registered 12:1 select of (k_t, c_t)
j+2                         lane                   address (m+1-k_t) mod 512 on port B of copy L
end of j+3                  lane                   read data in a flop at the macro pin
end of j+4, j+5, j+6        lane                   partial products, complex sums, accumulate
6+j                         LMS                    address (m-k_t) mod 512 on port B of copy ``NUM_LANES``
end of 7+j                  LMS                    read data in a flop at the macro pin
end of 8+j                  LMS                    four products with e[m]
end of 9+j                  LMS                    step rounded and shifted, old coefficient read
end of 10+j                 LMS                    coefficient of tap j written
end of 7                    ``slot_sequencer``     e[m] = sat14(r - echo), S = 7
end of 8                    ``conv_if``            e x gain and \|eI\| + \|eQ\| registered
end of 9                    ``conv_if``            y[m] registered, monitor step registered
10                          ``conv_if``            y[m] on the write bus to port A of every copy
end of 10                   ``conv_if``            output buffer entry written, P updated
end of 11                   ``conv_if``            mute flag updated
11+i                        estimator              even lag 12G+2i on port B of copy ``NUM_LANES`` + 1
17+i                        estimator              odd lag 12G+2i+1 on the same port
17 to 28                    estimator              ``corr_even`` and ``corr_odd`` window (section 3.4)
end of 18                   ``slot_sequencer``     echo register for sample m+1
19+i, dump                  estimator              ``mag_store`` read of the dumped lag
25+i, dump                  estimator              ``mag_store`` write of the dumped lag
24+2i, dump                 estimator              dump i to the tap selector (``dump_valid``)
end of 24+2i, 25+2i, dump   ``tap_selector``       dump compared with every entry, list updated
==========================  =====================  ======================================================

The echo register is the saturated sum of the lane accumulators shifted right
by 17. When slots run back to back, the echo of slot m-1 is loaded at its cycle
18, which is cycle 6 of slot m. S = 7 is therefore the earliest cycle at which
the residual can be formed in every slot.

The stability monitor spreads its update over three cycles to stay within the
gate budget of a cycle. The magnitude is registered at the end of cycle 8, the
step ((a << 8) - P) >>> ``mon_shift`` at the end of cycle 9, P at the end of
cycle 10 and the mute flag at the end of cycle 11. ``STATUS.mute`` follows the
flag, three cycles after the magnitude. y[m] is registered at the end of cycle
9 with the flag left by sample m-1, whose update ended by cycle -1 of slot m,
so each sample still uses the flag from before its own update.

3.3 Coefficient order
---------------------

The LMS writes tap j at the end of cycle S+p+j, with an LMS pipeline depth of
p = 3, so S+p = 10. It reads the old coefficient one cycle earlier, at the end
of cycle 9+j, to keep the tap select out of the adder's cycle. A lane registers
the coefficient of tap j at the end of cycle j+1 of its slot. In slot m+1 that
is at least cycle j+13 of slot m, after the write at cycle 10+j, and S+p < 12
leaves two cycles of margin. In slot m the lane's read at cycle j+1 comes
before the write. The echo built in slot m therefore uses coefficients updated
with e[m-1], as step 6 of section 2.3 requires. The residual register is
loaded again at the end of cycle 7 of slot m+1, no earlier than the end of
cycle 19 of slot m, so the last LMS product, registered at that edge, still
takes e[m].

The LMS writes of slot m+2 run to cycle 21 of that slot. When slots run back
to back this is cycle 9 of slot m+3, after a move applied at the end of cycle
0. ``coeff_bank`` therefore tags each LMS write with its slot and drops the
writes of slot m+2 to the moved tap. A write in the move cycle itself loses to
the move, and a write that landed before it is cleared by it. This dropped
write is also the only one that can fall between the LMS's read and write of
a tap.

3.4 Memory port rules
---------------------

The 2P macro has no collision logic, so a copy is never read at the address
that is written in the same cycle. The write of y[m] is at address m in cycle
10, and the next write (slot m+1) is at address m+1 in cycle 22 or later. Each
reader satisfies the rule as follows.

==========  ===============  ===================  =========================================================
Reader      Address          Cycles of slot m     Why no collision
==========  ===============  ===================  =========================================================
Lane L      (m+1-k) mod 512  2 to 13              k >= 7, so the address is never m, and cycle 22 is not reached
LMS         (m-k) mod 512    6 to 17              k >= 7, so the address is never m, and cycle 22 is not reached
Estimator   (m-k) mod 512    11 to 22             reads start after cycle 10, and the read in cycle 22 is lag 12G+11 <= 503
==========  ===============  ===================  =========================================================

Group 42 reads its four even lags in cycles 11 to 14 and its four odd lags in
cycles 17 to 20, so lag 511, the only lag whose address equals m+1, is not
read in cycle 22. Each reader's cycles lie inside a 12-cycle span, so the
reads of consecutive slots do not share a cycle on one port.

Each correlator bank does its six read-modify-writes in cycles 17 to 28. A bank
whose parity is dumped in this slot reads all six sums first and then writes
zero to each. The patterns are given below, with Rn and Wn the read and write
of bank index 6G+n.

==========  ===================================================
Bank use    Cycles 17 to 28
==========  ===================================================
Integrate   R0 R1 R2 W0 W1 W2 R3 R4 R5 W3 W4 W5
Dump        R0 R1 R2 R3 R4 R5 W0 W1 W2 W3 W4 W5
==========  ===================================================

A sweep dumps one parity at most, so a slot has six dumps at most, and
``mag_store`` needs one read and one write for each. It reads in cycles 19 to
24 and writes the smoothed value in cycles 25 to 30. Each of the three windows
is 12 cycles long, and slots are at least 12 cycles apart, so the windows of
consecutive slots do not overlap and every single-port macro gets one access
per cycle at most. The clear pass uses port A of the copies and the single
port of each other macro, and no slot runs while it does.

Dump i leaves the estimator in cycle 24+2i, so the dumps of a slot end in cycle
34 and those of the next slot start at cycle 36 or later. The tap selector
compares a dump with every entry at the end of its cycle and updates the list
one cycle later, so it finishes with a dump before the next one arrives. A move
from the dumps of slot m is complete by the end of cycle 35, and
``move_valid`` is driven in cycle 0 of slot m+3, which is cycle 36 of slot m at
the earliest. The dumps of slot m+2 can arrive after that cycle, because slot
m+3 may start at cycle 12 of slot m+2. Each dump therefore carries its slot
number, and the selector blocks new moves for the dumps of slots m to m+2 even
after the move has been applied, which gives the rule of section 2.7.

4 Latency and throughput
========================

4.1 Converter side
------------------

The converter side works on both edges of ``adc_clk`` (period T = 109.375 ns).
The input FIFO has eight entries with Gray-coded 4-bit pointers, and the write
index i travels with its sample through the slot. The edges seen by one sample
are listed below, with n the rising edge that captures its I half.

================  ======================================================
``adc_clk`` edge  Event
================  ======================================================
rising n          ``adc_data`` captured as I
falling n+0.5     ``adc_data`` captured as Q
rising n+1        {Q, I} written into the input FIFO at index i
rising n+5        output buffer entry i read, I launched on ``dac_data``
falling n+5.5     Q launched on ``dac_data``
================  ======================================================

The output buffer has eight entries with one valid state each, kept as a write
toggle in the ``clk`` domain and a read toggle in the ``adc_clk`` domain. The
write toggle reaches the reader through a two-stage synchronizer. The reader at
rising edge n+5, the fourth rising edge after the FIFO write, reads entry i. An
entry is valid when its two toggles differ, and reading it flips the read
toggle. The output side thus reads at a fixed offset from the input write, and
the latency does not depend on the phase between the clocks. The DDR output is
built without the clock in the data path. A rising-edge flop P takes I xor N,
a falling-edge flop N takes Q xor P, and ``dac_data`` is P xor N.

4.2 Core side worst case
------------------------

Entry i must be written early enough for its toggle to be captured by the
synchronizer's first stage at rising edge n+3. The second stage then holds it
from edge n+4, and the reader sees it at edge n+5. The core side has
2T = 218.75 ns from the FIFO write at edge n+1. Its worst case is given below
in ``clk`` cycles of 8.51 ns.

===============================================  ======  =========
Step                                             Cycles  Time (ns)
===============================================  ======  =========
Gray write pointer through two ``clk`` stages    3       25.5
Wait for the slot and start of cycle 0           2       17.0
Cycle 0 to the buffer write at end of cycle 10   11      93.6
Total                                            16      136.2
Margin to the first stage at edge n+3                    82.6
===============================================  ======  =========

The margin must also cover the setup time of the first stage and the offset
between the two clock trees, which are a few nanoseconds together. The wait
for a slot does not accumulate. Samples are 12.85 cycles apart while slots need
only 12, so a slot that had to wait starts closer to its FIFO write than
the previous slot did.

4.3 Pin-to-pin latency
----------------------

Both halves of a sample leave the chip 5T = 546.875 ns after the edge that
captured them, plus the pad and clock-tree delays of the input and output
paths. The latency is fixed, because the read at edge n+5 cannot miss the
entry (section 4.2) and cannot find it early (the entry cannot be valid before
it is written). The requirement is at most six sample periods (656.25 ns).
Even counted to the DAC's capturing edge, half a period after the launch, the
latency is 5.5T = 601.6 ns plus the same delays. The testbench measures it at
the pins.

4.4 Throughput
--------------

One sample takes one 12-cycle slot, so the core processes
117.5 MHz / 12 = 9.79 Msps against the 9.142857 Msps of the channel, a margin of
7.1%. A sample arrives every 12.85 cycles on average and the FIFO does not fill
while ``clk`` runs at its rated frequency. The workload run of the testbench
reports the sustained output rate with every sample checked, and the
specification's limit is 9,142 ksps.

5 Memories
==========

The six SRAMs are the kit's macros with BIST ports, which are tied off,
since the BIST reaches the functional pins through switches (section 7.4).
Their use per slot is
listed below, with the busiest port counted against the average slot of 12.85
cycles. The macro sizes are given in section 8.4.

============================  ===================================  =====================================  ========
Instance                      Macro                                Accesses per slot                      Busiest
============================  ===================================  =====================================  ========
``dl_copy[0..2]``             ``RM_IHPSG13_2P_512x32_c2_bm_bist``  port A: 1 write, port B: 12 reads      B, 93%
``corr_even``, ``corr_odd``   ``RM_IHPSG13_1P_256x48_c2_bm_bist``  6 reads and 6 writes                   93%
``mag_store``                 ``RM_IHPSG13_1P_512x32_c2_bm_bist``  6 reads and 6 writes in a dump sweep   93%
============================  ===================================  =====================================  ========

A copy stores y in bits 23:0 with bits 31:24 zero, and a bank word holds the
24-bit I sum in bits 23:0 and the Q sum in bits 47:24. Each macro has its
``*_CLK`` and ``*_BIST_CLK`` on the same ``clk`` net and ``*_DLY`` tied high.
Read data from a 2P copy arrives 6.56 ns after the clock at the slow corner, so
it is captured in a flop at the macro's pin edge with no logic in front, which
leaves about 0.9 ns of setup slack.

After ``rst_n`` and after each datapath reset, a clear pass of 512 cycles
writes zero to all addresses of all copies through port A, to both banks
(addresses 0 to 255) and to ``mag_store`` (0 to 511). Input samples are
discarded meanwhile. The clear pass is needed because the macros power up with
random contents and keep old data through a datapath reset.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The four clock sources are mutually asynchronous, and the SDC clock names equal
the port names. The clocks and their periods by mode are listed below.
The setup uncertainty is 3% of the period (0.256 ns for ``clk`` at 8.51 ns),
and the hold uncertainty is 50 ps for all clocks.

=============  ====================================  ===============  ========================
Clock          Source                                func, bist, tap  shift, capture
=============  ====================================  ===============  ========================
``clk``        ``clk`` pad                           8.51 ns          40 ns
``adc_clk``    ``adc_clk`` pad, both edges used      109.375 ns       109.375 ns, tree on ``clk``
``dac_clk``    generated on the ``dac_clk`` port     109.375 ns       not a clock
``ring_clk``   ``ring_clk`` pad                      50 ns            50 ns, tree on ``clk``
``tck``        ``tck`` pad                           100 ns           100 ns, tree on ``clk``
=============  ====================================  ===============  ========================

``dac_clk`` is the ``adc_clk`` tree, after its clock switch, forwarded through
an output pad of the same type as the data with no logic in its path. No
90 degree phase of ``adc_clk`` exists on the chip, so the clock is forwarded
edge-aligned and the DAC captures each half on the following edge. The
interface specification (section 2) gives the conventions at the pins.

6.2 Clock switches
------------------

In test mode (``test_mode`` = 1) the ``adc_clk``, ``ring_clk`` and ``tck``
trees are fed from ``clk`` through a glitch-free switch at each root, built as
in Runtime Clock Switching Verification (section 1). Each source has its own
two-flop enable synchronizer clocked on its falling edge, the enables are
mutually exclusive, and the output is the AND-OR of clocks and enables. The
switch changes only when ``test_mode`` changes, but the clocks may run at that
moment.

An enable can clear only on an edge of its own clock, so a switch would stick
if the deselected clock were idle. ``rst_n`` therefore clears the enable flops
of the source that ``test_mode`` deselects, and only those. In functional mode
it clears the test side, and in test mode the functional side. A pulse of
``rst_n`` thus does not stop the selected clock. The TAP keeps its ``tck`` in
functional mode, and the scan chains keep their clocks in test mode. For the
``tck`` switch, ``trst_n`` low while ``test_mode`` is 0 presets the functional
enable flops to 1. The ``adc_clk`` and ``ring_clk`` switches have no such
preset, so their functional enables power up at random and are left cleared
by test mode. After power-up, or after a test-mode exit, those trees start by
the second falling edge of their own clock, and a domain whose clock is idle
until then leaves reset later (interface specification, section 8.1). The
test entry sequence and the settling time are given in the interface
specification (section 7).

6.3 Resets
----------

``rst_n`` resets all domains but the TAP. Assertion is asynchronous, and
release is synchronized by a two-flop ``reset_sync`` in each domain. ``trst_n``
resets the TAP in the same way on ``tck``, and five ``tck`` cycles with ``tms``
high also reset the TAP state machine. In test mode the synchronizers are
bypassed, so ``rst_n`` drives the flops of all domains directly and also
resets the TAP.

The datapath reset (``dp_reset``) is a registered, synchronous reset in the
``clk`` domain. It is asserted while the ``clk`` domain is in reset, while
``CTRL.dp_hold`` is 1, or while the memory BIST runs. It covers the slot
sequencer, the filter lanes, the LMS lane, the coefficient flops, the path
estimator, the tap selector and the ``clk``-side residual, gain and monitor
stage of ``conv_if``. The register ring, the converter-side FIFOs and the TAP
keep running. No reset acts on the ``adc_clk`` or ``ring_clk`` domain alone,
but at the release of ``rst_n`` each domain leaves reset at its own time, so
for a few cycles one side of a crossing runs while the other is still in
reset. The crossing table covers those moments.

The effect of each reset at the clock-domain crossings is listed below.

=======================================  ============================================================================
Crossing                                 Effect
=======================================  ============================================================================
Input FIFO (``adc_clk`` to ``clk``)      ``rst_n`` resets both pointers. During ``dp_reset`` and the clear pass the
                                         read pointer follows the synchronized write pointer in each cycle, so
                                         samples are discarded and the FIFO does not fill.
Output buffer (``clk`` to ``adc_clk``)   ``rst_n`` resets both toggle sets. ``dp_reset`` leaves the toggles alone, so
                                         no entry becomes valid without a write, and unwritten entries are read as
                                         missing.
Sticky status bits                       Both sides are reset by ``rst_n``. The clear toggles from ``clk`` into
                                         ``adc_clk`` are not touched by ``dp_reset``.
Ring command and acknowledge toggles     Both sides are reset by ``rst_n``. The ``clk`` domain leaves reset within
                                         three ``clk`` cycles, before the second edge of the ``ring_clk`` tree, which
                                         releases the ring domain at the earliest, so no command can be lost at
                                         release.
BIST start (``tck`` to ``clk``)          The start toggle in the TAP is reset by ``rst_n`` alone, through its own
                                         synchronizer on the ``tck`` tree, and so is the edge detector behind the
                                         toggle's synchronizer in ``mbist``. ``trst_n`` touches neither, and
                                         ``rst_n`` clears both, so no reset starts a BIST. A BIST_START is lost when
                                         the rising ``tck`` edge that leaves Update-DR falls while ``rst_n`` is low
                                         or is the first or second after ``rst_n`` rises, and it may be lost on the
                                         third. The toggle flips on that edge, and its reset is released after the
                                         second or third ``tck`` edge.
BIST result (``clk`` to ``tck``)         ``rst_n`` clears done and the fail bits, and the TAP then reads them as 0.
=======================================  ============================================================================

The clear pass of section 5 starts one cycle after ``dp_reset`` falls and
lasts 512 cycles. The input FIFO is flushed in every cycle until ``ready``
rises, the last time in the cycle after the pass, which sets the read pointer
to the synchronized write pointer. ``ready`` therefore rises 514 cycles after
``dp_reset`` falls (1 start, 512 clear, 1 flush), and the first sample
processed is the first whose FIFO write becomes visible after that. After
``rst_n`` rises, the ``clk`` domain leaves reset at the second or third edge
of ``clk`` and ``dp_reset`` falls one edge later, so ``ready`` rises at most
518 cycles after ``rst_n``, inside the limit given in the interface
specification (section 8). The index of each sample travels through its slot,
so the output buffer entry and the fixed read offset stay aligned across a
datapath reset.

6.4 Timing modes
----------------

Each timing mode has an SDC file, built from shared clock and I/O files. Each
mode creates the three pad clocks and holds the outputs of the clock switches'
enable flops by case analysis, because constants do not pass through
registers. The modes and their case analysis are listed below.

===========  =============  ===========  ================================  ===============  ======================
Mode         ``test_mode``  Scan enable  SRAM ports                        ``trst_n``       Port budgets that bind
===========  =============  ===========  ================================  ===============  ======================
``func``     0              0            functional (``bist_en`` = 0)      0 (TAP reset)    converter, ring
``bist``     0              0            BIST (``bist_en`` = 1)            free             converter, ring, JTAG
``tap``      0              0            free                              free             converter, ring, JTAG
``shift``    1              1            blocked by ``test_mode``          held             scan pins
``capture``  1              0            blocked by ``test_mode``          held             scan pins
===========  =============  ===========  ================================  ===============  ======================

In ``func``, ``bist`` and ``tap`` the functional enables of the switches are 1
and the test enables 0. In ``shift`` and ``capture`` it is the other way round,
and all four trees hang from ``clk`` with different insertion delays. The
``tap`` mode leaves ``*_BIST_EN`` free so that its own changes are timed, and
the ``bist`` mode has the datapath held in reset. In test mode every macro
enable (``*_MEN``, ``*_BIST_MEN``, ``*_BIST_EN``) is gated low by
``test_mode`` inside the SRAM wrappers, so no access happens while the scan
flops shift. The read-data flops at the macro pins then capture the macros'
held outputs, which a pattern generator must treat as unknown.

7 Test
======

7.1 Scan
--------

Full scan covers all flops of the four domains except the enable flops of the
clock switches. There are eight chains, ordered by placement, with lengths within
one flop of each other. A lockup latch (``sg13g2_dllrq_1``) is placed wherever a
chain passes from one clock tree to another, and the falling-edge flops sit at
the head of their chain. No chain ends on the first stage of a synchronizer.
Clock gates are ``sg13g2_slgcp_1`` with their test enable on scan enable. The
chains are inserted by a project script on the placed design, and scan
runs at 25 MHz on the ``clk`` pad. The pin map and the tester's view are given
in the interface specification (section 7) and in the integration notes.

7.2 TAP
-------

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction register
and the instructions IDCODE (selected after reset), BYPASS, BIST_START and
BIST_RESULT. There is no boundary-scan register, so EXTEST and SAMPLE are not
supported. ``tdo`` is launched from a falling-edge flop. Codes and registers are
in the interface specification (section 5).

7.3 Memory BIST
---------------

``mbist`` runs March C- on every macro at 117.5 MHz through the functional
pins, by way of the BIST switch in front of each pin (section 7.4)::

   {w0}; up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); {r0}

The bit mask is all ones in the March. A first pass tests port A of every
copy together with ``mag_store`` and, from a second engine, both banks. A
second pass tests port B of every copy. Both passes run twice, first with a
solid background (w0 writes all zeros) and then with a checkerboard (w0
writes 0x5555..., w1 its complement), because a solid background never shows
a short between adjacent data bits. The pattern is broadcast to every copy
and compared per copy.

March C- never drives a mask bit low, never drives an enable alone and never
reads with ``WEN`` low and other data on the data pins, so a port check
follows it on every port: on port A of each copy, ``mag_store`` and both
banks together, and then on port B of each copy. It uses words 0 and 1 and
takes 11 cycles a port. Each step below is compared two cycles later, as a
March read is.

====  ================  ====  ====================  ====================  ==================
Step  Access            Word  Data pins             Mask                  Output expected
====  ================  ====  ====================  ====================  ==================
0     write             0     zeros                 ones                  not compared
1     write             1     zeros                 ones                  not compared
2     read              0     ones                  ones                  zeros
3     write, REN low    0     ones                  checkerboard          zeros, held
4     read              0     inverse checkerboard  ones                  checkerboard
5     write, REN low    0     inverse checkerboard  inverse checkerboard  checkerboard, held
6     read              0     zeros                 ones                  ones
7     WEN with MEN low  0     zeros                 ones                  ones, held
8     REN with MEN low  1     zeros                 ones                  ones, held
9     read              0     zeros                 ones                  ones
10    read              1     ones                  ones                  zeros
====  ================  ====  ====================  ====================  ==================

A mask bit stuck at 1 writes a bit that step 3 or 5 must leave alone, and one
stuck at 0 keeps a bit that step 3 or 5 must change. ``MEN`` stuck at 1
lets step 7 write or step 8 read. ``REN`` stuck at 1 makes step 3 or 5 write
through to the output. ``WEN`` stuck at 1 makes a read write its data pins
through. Every such fault therefore sets the macro's fail bit, as do the
faults that March C- finds on address, data, ``WEN``, ``REN`` and ``MEN``
stuck at 0. The macros forbid any access in the cycle before and the cycle
after the switch changes over. The sequence is therefore:

1. ``bist_active`` rises, and ``dp_reset`` follows one cycle later and stops
   every functional access.

2. Eight cycles later, with every ``*_MEN`` low for at least two cycles,
   ``bist_en`` rises and the switches select the BIST side.

3. After two more cycles the four passes and the two port checks run (about
   20,500 cycles in all).

4. The enables are held low for at least two cycles, ``bist_en`` falls, and
   two cycles later done and the fail bits are set. ``CTRL.dp_hold`` is set
   one cycle after done.

5. ``bist_active`` falls three cycles after done, once ``dp_hold`` holds the
   datapath, so the datapath reset has no gap and lasts until the ring
   releases it.

7.4 Macro inputs in test
------------------------

Scan ends at the SRAM macros, so each functional input pin of each macro port
has a BIST switch in front of it (``sram_port_switch``). The switch is one
kit cell ``sg13g2_mux2_1`` per pin, with the functional signal on ``A0``, the
BIST signal on ``A1`` and the select ``bist_en & ~test_mode``. ``MEN`` is then
taken through the ``test_mode`` gate (``u_men_gate``, ``sg13g2_and2_1``),
which holds it low throughout test mode. The macros' own BIST ports are tied
off, with ``*_BIST_EN`` low and ``*_BIST_CLK`` on ``clk``.

The two tests meet at the switch output:

- BIST drives every cell from the switch output to the pin, the ``test_mode``
  gate and any buffer or hold delay cell that the flow places there included,
  to both values in the March and the port check (section 7.3).
- Scan capture reads the switch outputs through XOR observation flops
  (``macro_observer``, one for each port of each macro, ``u_observer`` in
  ``sram_port_switch``). In test mode the select is low, so capture sees the
  functional side of the switch and every cell upstream of it, the tie cells
  of inputs that are constant in functional use included.

Bit i of an observer's word goes to flop i mod N, where N is the number of
flops, so flop k holds the XOR of bits k, k + N, k + 2N and so on, six bits at
most. The word is ``MEN``, ``WEN``, ``REN``, ``ADDR``, ``DIN`` and ``BM``,
from bit 0 up, and each field is entered from its own bit 0. The observers
are listed below.

=============================================  ========================  ====  =====
Observer, inside ``u_core``                    Macro port                Bits  Flops
=============================================  ========================  ====  =====
``u_delay_line.dl_copy[c].u_sram.u_port_a``    port A of ``dl_copy[c]``  76    13
``u_delay_line.dl_copy[c].u_sram.u_port_b``    port B of ``dl_copy[c]``  76    13
``u_path_estimator.corr_even.u_port``          ``corr_even``             107   18
``u_path_estimator.corr_odd.u_port``           ``corr_odd``              107   18
``u_path_estimator.mag_store.u_port``          ``mag_store``             76    13
=============================================  ========================  ====  =====

At 12 taps this makes 746 switch cells, 9 ``test_mode`` gates, 127 flops and
619 XOR cells. Flop k of an observer is ``parity[k]``, and its chain
``chain[k]`` starts from bit k and adds one bit per ``sg13g2_xor2_1`` cell.
The switch and the chains are kit cells, because synthesis would otherwise
merge the switch into the logic in front of the pin, or rebuild that logic
for the observer, and a cell that reaches the pin would then go unread.

The flops capture in every ``clk`` cycle, in functional mode too. Nothing
reads them, so their content never reaches the function, and a capture
enable would only add a multiplexer to each flop. They are reset by the
``clk`` domain reset alone, like the read-data flops at the macro pins, and
synthesis keeps them through a keep attribute.

Two checks hold each netlist to this structure. ``make check-macro-observe``
walks back from every functional input pin of every port through buffers,
delay cells and the ``test_mode`` gate on ``MEN`` to the nearest point that a
test reads. That point is a BIST switch whose output reaches an observer of
the port, or in a netlist without switches the nearest net that an observer
reads. Every cell between such a net and the pin is counted, since neither
test reads it, and the check fails on any counted cell and on any pin that
reaches neither point. It then forces the functional leg of 18 switches in a
capture, and each fault must change the flop of the observer chain that
reads its switch. ``make test-final`` repeats the count on the final netlist.
Its memory BIST sessions force a stuck value on the cell that drives the
pin, behind the switch, in each class of input path, and on the output of
every ``test_mode`` gate at 0 and at 1, and each must set its own macro's
fail bit.

The ``*_DLY`` pins are tied high and the unused BIST pins tied off, so
neither test reads them. A stuck ``*_BIST_EN`` tie would switch a macro to
its unused BIST port, which the March then finds.

8 Floorplan
===========

The sizes in section 8.4 are those of the floorplans of runs 010 and 014.
The SRAM timing figures rest on the kit's Liberty models of the macros.

8.1 Core and notch
------------------

The core region is an L. A notch of 30% of the core's width by 30% of its
height is cut at the northeast corner for the on-die converters of the next
revision, which must reuse this core unchanged. The notch has no rows, a hard
placement blockage, routing blockages on Metal1 to Metal5 and no power straps.
Signals are routed on Metal1 to Metal5. The macros block Metal1 to Metal4.

8.2 Macro arrangement
---------------------

The arrangement follows the data flow. The regions and their contents are
listed below.

===========================  =======================================================================
Region                       Contents
===========================  =======================================================================
South edge                   ``dl_copy[0]`` (lane) and ``dl_copy[1]`` (LMS), MX with pins up
Band above them (~350 um)    delay-line write bus and read flops, filter lane, LMS lane, coefficients
Second macro row, west       ``dl_copy[2]`` (estimator), R0 with pins down, facing the band
Second macro row, east       ``mag_store``, R0 with pins down, facing the band
West arm, upper part         ``corr_even`` (MX) and ``corr_odd`` (R0) as a facing pair with the
                             correlator in the 150 um channel between them, tap selector
Inner corner of the notch    converter interface core side, output gain, stability monitor
East edge below the notch    ADC capture and input FIFO
North edge beside the notch  output buffer read side, DAC launch, ``dac_clk``
Southeast corner             register ring, JTAG TAP, memory BIST controller
===========================  =======================================================================

Macros are placed R0 or MX only, so that their Metal4 supply pins stay upright
under the Metal5 straps. Each macro sits against a core edge with its pin edge,
one long edge carrying every pin, facing the logic. The write bus runs along
the band, which all three copies face. The coefficient flops and the lane share
the band, and the lane reads the coefficients through a registered 12:1
select. The macro clock pins are balanced with their facing flops within the
skew limit.

Halos are at least 20 um, and macros that face each other across a channel
are at least 40 um apart. The macros' input hold times at the slow corner are
0.85 ns on address and 1.03 to 1.08 ns on data and mask. A clock advance
beyond the skew limit is not used. Instead, each SRAM input driven from a
pin-edge flop gets one or two delay cells, which the hold-buffer budget
carries next to shift hold.

8.3 Pads
--------

The ring has 58 pads, 38 for signals and 20 for supplies, all 80 x 180 um,
with 180 x 180 um corner cells. The sides are fixed by the requirements. The
groups are listed below.

=====  ====  ==================================================================
Side   Pads  Order (north and south from west to east, east and west from south)
=====  ====  ==================================================================
North  17    IOVSS, 13 DAC pads from ``dac_data[11]`` to ``dac_data[0]`` with
             ``dac_clk`` in the middle, IOVDD, then VDD and VSS beside the notch
East   17    IOVSS, 13 ADC pads from ``adc_data[0]`` to ``adc_data[11]`` with
             ``adc_clk`` in the middle, IOVDD, then VDD and VSS beside the notch
South  15    VDD, VSS, IOVDD, 4 ring pads, VDD, VSS, 5 JTAG pads, IOVSS
West   9     IOVDD, IOVSS, IOVSS, VSS, ``rst_n``, ``clk``, ``test_mode``, VDD,
             IOVDD
=====  ====  ==================================================================

Each converter group has an IOVSS pad at one end and an IOVDD pad at the
other. The DAC pads lie within the width of the north arm and the ADC pads
within the height of the east arm, next to the logic that drives and captures
them. The complete pad list with instance names is in the integration notes.

8.4 Size estimate
-----------------

The macro areas follow from the kit's LEF sizes and are listed below.

======================  ======  ===================  ==========  =============
Macro                   Count   Size (um)            Area (um2)  With halo
======================  ======  ===================  ==========  =============
2P 512x32               3       685.49 x 219.77      451,950     565,382
1P 256x48               2       596.48 x 118.78      141,700     202,121
1P 512x32               1       416.64 x 191.34      79,720      105,639
Total                   6                            673,370     873,142
======================  ======  ===================  ==========  =============

One 2P copy is 150,650 um2, one bank 70,850 um2 and ``mag_store``
79,720 um2. The halo column adds 20 um on each side, which is an upper bound
because a macro against the core edge needs none on that side.

The floorplan script sizes the core from the netlist and the die from the
pads. It takes the standard-cell area once the flops are scan flops and
synthesis buffers are removed, and allows 7% for the buffers and resizing of
placement. The core is the smallest square, in steps of one row (3.78 um),
in which the macro plan of section 8.2 fits and the L, less the notch and
the macro outlines grown by their halos, holds that area at 53%. The die
then grows in 1 um steps until every pad group of section 8.3 fits on its
side. The core sits in the northeast of the ring, 45 um inside the pads, so
that the converter groups can run along the north and east edges up to the
notch. The figures of run 010 (release 1.0) and run 014 (release 2.0) are
listed below.

================================  ========================  ========================  ===================================
Quantity                          Run 010                   Run 014                   Rule
================================  ========================  ========================  ===================================
Standard-cell area                550,327 um2               586,066 um2               after scan flops, without buffers
Area for placement                1,111,000 um2             1,183,190 um2             x 1.07 / 0.53
Core                              1,457.76 x 1,459.08 um    1,484.16 x 1,485.54 um    smallest square that holds it
Notch                             437.76 x 438.48 um        445.44 x 446.04 um        30% of each side, on the grid
Placeable area of the L           1,124,216 um2             1,195,272 um2             core less notch and keep-outs
Utilization before placement      49.0%                     49.0%                     cell area over placeable area
Utilization after placement       52.8%                     53.8%                     with repair buffers, and spares in 014
Die                               2,365 x 2,365 um          2,373 x 2,373 um          smallest that holds the pads
================================  ========================  ========================  ===================================

The BIST switches and observers of release 2.0 add about 36,000 um2 of
cells, so the core grows by seven rows. The notch grows with it, and the
die by 8 um to 2,373 um (5,631,129 um2, within the goal of
5,660,000 um2). The figures in the rest of this section are run 010's.

The converter groups set the die. Each holds IOVSS, 13 signal pads and
IOVDD, 80 um apart, with an I/O filler of 10 um on each side of both supply
pads, so it is 1,240 um long. It starts 320 um from the die's corner and
must end at the notch. At 2,365 um the ADC group leaves 1.1 um below the
notch and the DAC group 1.9 um beside it. At 2,364 um the core moves down by
one row and the ADC group no longer fits.

The ring is therefore larger than the core needs. Between the pads and the
core the north and east sides keep the 45 um margin, which holds the core
ring, while the west and south sides have about 222 um and 221 um. These
bands hold no cells, and the supply straps cross them to the pads. The
logic sets the core at 53% utilization, and the pad groups beside the notch
set the die.

The other dimensions fit at that size. The south row needs 1,411 um of the
1,457.76 um width (two copies and 40 um between them). The two copy rows and
the band reach 790 um, and the correlator pair with its channel takes 388 um
below the north edge, which leaves 282 um in the west arm between the second
row and ``corr_even``. ``mag_store`` takes the east end of the second row.

8.5 Spare cells and revision ties
---------------------------------

Clusters of spare gates allow a logic change to be made with the metal and
via masks alone. Each cluster is one run of cells in a row, 52.8 um long,
and holds the cells listed below.

=======================  =====  ======================================
Cell                     Count  Use
=======================  =====  ======================================
``sg13g2_inv_2``         2      inverter
``sg13g2_nand2_2``       2      two-input NAND
``sg13g2_nor2_2``        2      two-input NOR
``sg13g2_a21oi_2``       1      AND-OR-invert
``sg13g2_mux2_2``        1      two-input multiplexer
``sg13g2_buf_4``         1      buffer for a long new net
``sg13g2_sdfrbpq_1``     1      scan flop with reset
``sg13g2_tielo``         3      holds every input above at 0
``sg13g2_tiehi``         1      spare logic 1, unloaded
=======================  =====  ======================================

Every input is tied low through the cluster's own tie cells, at most eight
inputs to a tie, so the flop is held in reset with its clock low, and no
output is loaded. The clusters are placed and fixed before global
placement. They are left out of the scan chains and the clock trees, and
timing repair and buffering leave them alone. Their names give the cluster
and the cell's role, for example ``spare_07_nand2_1``.

The clusters stand on a 200 um grid over the core. A grid point that falls
on a macro or its halo moves to the nearest free place within a third of
the pitch, or is left empty, and a second pass adds a cluster wherever a
row stays more than 300 um from every cluster, which happens beside the
macros and the core edge. An ECO net then runs at most 300 um to a spare
gate, about 60 fF of Metal2 to Metal5 wire, which a spare buffer drives in
about 0.15 ns at the slow corner (estimate). The grid gives about 1% of the
cell area, a common share for a block that may need metal fixes. The
figures of run 011 are listed below.

=================================  ==========================  =================================
Quantity                           Run 011                     Rule
=================================  ==========================  =================================
Clusters on the grid               33                          200 um pitch, a third of it to move
Clusters added beside macros       2                           rows over 300 um from a cluster
Spare cells                        490 (14 a cluster)
Spare cell area                    6,985 um2                   1.16% of the placed cell area
Farthest row point from a cluster  290 um (trial build)        300 um
=================================  ==========================  =================================

The IDCODE version field (interface specification, JTAG section) comes from
four pairs of tie cells in ``u_core.u_jtag_tap.u_revision``. For each bit
the tie cell of the selected value drives the TAP, and the cell of the
other value stands unloaded beside it in the same row. Both are fixed next
to the bit's load before legal placement. A later revision changes a bit
by moving its net from one cell to its twin on Metal1, so the front-end
masks stay as they are.

9 Power grid
============

The grid uses TopMetal1 (vertical) and TopMetal2 (horizontal) straps over the
L, Metal1 rails in the rows, and Metal5 straps over each macro joined to its
Metal4 supply pins. No strap crosses the notch. A core ring on the two top
metals joins the supply pads, with five VDD and five VSS pads spread over the
four sides as in section 8.3. The sizes are listed below.

===============  =======================  ==========  ===============
Element          Layer                    Width (um)  Pitch (um)
===============  =======================  ==========  ===============
Row rails        Metal1                   0.44        3.78, alternate
Core straps      TopMetal1                5.0         100
Core straps      TopMetal2                5.0         100
Core ring        TopMetal1 and TopMetal2  10.0        spacing 5.0
Macro straps     Metal5                   2.5         20
===============  =======================  ==========  ===============

9.1 Feed
--------

The core ring reaches the pads over TopMetal2 straps that land on the pad
ring's core supply bus, which runs on TopMetal1 (18 um wide) through every
pad, filler and corner cell. The power-grid generator places such straps on
most pad and filler cells, but never a VDD strap on a VDD pad, and
``pad_vdd_s0`` and ``pad_vss_s0`` lie west of the ring's south side, out of
reach of a straight strap. These six pads feed the bus, which carries their
current 70 to 150 um to the nearest straps. The other four VSS pads each carry
a strap of their own.

Sign-off feeds each rail at the straps on the pads, or next to the pads that
have none (nine points on VDD and five on VSS), because the bus lies inside
the pad cells and is not seen as wiring.

9.2 Current and drop
--------------------

The static drop limit is 2% per rail at 1.25 times the full-tracking workload,
in which all taps adapt, the estimator sweeps and the input is full-scale
OFDM. Static drop scales with current, so the limit is 1.6% at the workload
itself, which is 19.2 mV at 1.2 V.

The activity comes from the workload run of the testbench on the final
netlist, from 26 to 462 us, after the register loads and the clear pass. Power
is taken at the typical corner with extracted parasitics. The split is listed
below.

=============  ==========
Group          Power (mW)
=============  ==========
Macros         18.81
Sequential     17.19
Combinational  10.72
Clock network  10.08
Pads           4.60
Total          61.39
=============  ==========

The core rails carry the 56.8 mW of everything but the pads, which is
47.3 mA per rail, or 25 mA/mm2 on average over the 1.93 mm2 of the L. The
drop then divides as follows.

=====================================  =====================================  ==========
Part                                   Estimate                               Drop (mV)
=====================================  =====================================  ==========
Metal1 rail between straps             9.3e-8 A/um x 0.307 ohm/um x p^2 / 8   0.04
Via stack from Metal1 to TopMetal1     9.3 uA through 7.5 ohm                 0.07
Top-metal mesh to the middle of the L  0.074 x 0.35 ohm/sq x J x a^2          1.3
Pad straps and ring                    median at the core edge, measured      3.7 to 4.1
=====================================  =====================================  ==========

The pitch p is 100 um, J the average load and a the core side of 1.45 mm.
The sheet resistance of the mesh combines the two top metals at a 5 um width
and a 100 um pitch. The measured mesh part, from the core edge to the worst
point, is 2 to 3 mV, more than the estimate, because the load is uneven and
the L is fed only on its outer edges. Most of the drop therefore lies in the
feed, and the rails and vias inside the rows are negligible at this pitch. The
measured drop is listed below.

====  ==============================  ==========  ====  ==================
Rail  Feed                            Worst (mV)  (%)   Place (um)
====  ==============================  ==========  ====  ==================
VDD   straps at and next to the pads  6.79        0.57  (1178.45, 1644.79)
VSS   straps at and next to the pads  6.13        0.51  (1544.61, 1647.87)
VDD   the five pads, bus included     7.23        0.60  estimate
VSS   the five pads, bus included     5.65        0.47  estimate
====  ==============================  ==========  ====  ==================

The first two rows are the sign-off figures on the routed layout of run 006.
The last two add the bus as a TopMetal1 loop alone and feed it at the pads,
which the sign-off check cannot do, so they are estimates. At 1.25 times the
workload the worst drop is 0.71% by sign-off and 0.75% with the bus, against
2%, so the 5 um straps at a 100 um pitch stand.

9.3 Decoupling
--------------

Decap cells fill every gap in the rows that takes one, so the rails carry
on-die capacitance wherever there is no logic. With the 64.05 mW of the
workload in run 014, 59.5 mW of it outside the pads, the core draws about
50 mA on average at 1.2 V, and the clock edges draw its charge in bursts.
The 35,710 decap cells of run 014 (release 2.0) hold about 1.12 nF between
VDD and VSS at the typical corner, an estimate from the cells' netlists
and the kit's transistor models (``make decap-figures``), and add 25.0 uW
of leakage there. The capacitance of the logic's own wells
and gates comes on top and was not extracted.

10 Budgets
==========

The specification's limits other than the port budgets are listed below. The
port budgets, the 5 pF board load and the input drive are given in the
integration notes (section 4), and the converter timing at the pins in the
interface specification (section 2).

=============================  ===========================================================
Item                           Limit
=============================  ===========================================================
Corners                        slow 1.08 V 125 C, typical 1.2 V 25 C, fast 1.32 V -40 C
On-chip variation              5%
Clock uncertainty              3% of the period for setup, 50 ps for hold
Skew within a domain           0.6 ns, in shift as well
Hold buffers                   under 8% of the cell area
Utilization                    53% of the L after macros, halos and the notch
Static drop                    1.6% per rail at the workload
Routing layers                 Metal1 to Metal5 for signals, TopMetal2 at most for supplies
Cells                          62,000 at most (twice the estimate)
Throughput                     9,142 ksps at least, sustained
Pin-to-pin latency             656.25 ns at most, fixed
=============================  ===========================================================

The kit's fast views of the SRAM macros are characterized at 1.32 V and
-55 C, so at the fast corner the macros are timed from those views while the
cells and pads use their -40 C views.

The DAC data hold of 3.0 ns is the design's tightening of the output
budget, constrained as a minimum output delay of -3.0 ns. The JTAG inputs are
launched by the tester on the falling edge of ``tck`` and captured on the
rising edge, so their path from the pins has 50 - 45 - 3.0 = 2 ns plus the
insertion delay of the ``tck`` tree. ``tdo`` has about 52 ns because it is
strobed on the next falling edge. The 5 pF load
exceeds the pads' Liberty limit of about 2.2 pF, so the pads' outside pins are
listed as macro pins in the sign-off configuration. The project's scripts
measure what the sign-off command does not: utilization, skew within each
domain, the hold-buffer share, the scan chains, the notch and the pin sides.

11 Echo cancellation performance
================================

11.1 Estimator setting
----------------------

A tap holds a lag only while the lag's smoothed magnitude M stands clear of
the lags that carry no echo. Each lag is visited once in a sweep of 43 slots,
so a dump of integration length L sums L products for it. An echo adds the
same mean to each product, so its part of the sum grows with L, while the sum
of an empty lag grows with the square root of L. The reset setting of EST
(0x138) therefore integrates over the longest length the estimator allows,
L = 256 sweeps (11,008 samples), smooths over about eight dumps
(``smooth_shift`` = 3) and moves a tap when a new lag exceeds the weakest entry
by half (``hyst_shift`` = 1).

The table below compares this setting with a short integration for one 0.3
echo at lag 7. Each figure is the model's mean over stimulus seeds 1 to 32,
in units of the median M of the empty lags, taken once the smoothing has
settled (samples 20,000 to 60,000 at L = 32 and 60,000 to 160,000 at
L = 256).

=========================================  =====================  =====================
Quantity                                   EST = 0x035 (L = 32)   EST = 0x138 (L = 256)
=========================================  =====================  =====================
M of the echo's lag                        1.62                   3.74
Largest M of an empty lag                  1.49                   1.67
M of the weakest list entry, W             0.85                   1.12
Move limit, W + (W >> ``hyst_shift``)      1.70                   1.68
=========================================  =====================  =====================

At L = 32 the echo lies below the move limit. A lag that has lost its tap
cannot take one again by its own magnitude, and the start-up transient of
section 11.2 decides which lags hold taps. At L = 256 the echo lies 2.2 times
above the limit. The largest empty lags reach the limit, so empty lags still
exchange the taps that carry no echo, while the echo kept its tap throughout
in every seed.

The model's source uses every carrier, so its samples are uncorrelated and
the lags next to an echo carry no part of it (lags 6 and 8 read 0.99 to 1.01
times the median). A source whose occupied band is narrower than the sample
rate, such as a DVB-T channel, spreads part of an echo's magnitude onto its
neighbours, which the figures of section 11.3 do not cover.

11.2 Start-up
-------------

After ready every S starts at zero, so the first dumps of a lag give 1/8,
15/64 and so on of its level, and the first odd dump has integrated only L/2
sweeps (section 2.5). A lag dumped later in this ramp is compared with entries
left earlier in it, so the list turns over in the first dump sweeps. At the
reset setting the first odd dump falls in sweep 127 (slots 5,461 to 5,503),
the first even dump in sweep 255 (slots 10,965 to 11,007) and the first
odd dump of full length in sweep 383 (slots 16,469 to 16,511).

Tap 0 starts at lag 7. In the three seeds where the turnover releases it, lag
7 takes a tap again through its dump in slot 16,469, whose move lands at
sample 16,472. Lag 511 is the last lag of a sweep, so it takes a tap at sample
16,514 at the earliest.
Each later chance of a lag comes one dump period of 11,008 samples after the
last.

11.3 Figures
------------

The figures are for ``ACTIVE_TAPS`` = 12. None is given for 24 or 36. They are
the model's, made by ``model/acceptance.py`` with the reset settings and the
model's OFDM source (QPSK on all 64 carriers, about 580 rms per component),
over stimulus seeds 1 to 32 for every case. The workload channel holds four
echoes, given as (lag, h) with h the complex gain from output to input:
(7, 0.25), (23, 0.1 - 0.1j), (150, 0.15j) and (511, -0.2). Acquisition is
the first sample, counted from the first sample after ready, from which every
echo lag of the case holds a tap to the end of the run. Depth is the echo
power at the input over the echo power left in the residual, measured over a
window at the end of the run.

The figures for each case are listed below. The guaranteed value is the worst
seed's figure, with the depth rounded down to 0.1 dB, and the script fails
when any seed misses one.

======================  =======  =======  ===============  ===============  =======  ==========
Case                    Run      Window   Acquisition      Acquisition      Depth    Depth
                        samples  samples  median           guaranteed       median   guaranteed
======================  =======  =======  ===============  ===============  =======  ==========
One 0.3 echo, lag 7     80,000   20,000   0                16,472 (1.8 ms)  11.2 dB  10.7 dB
One 0.3 echo, lag 511   80,000   20,000   16,514 (1.8 ms)  49,538 (5.4 ms)  11.0 dB  10.5 dB
Workload channel        200,000  50,000   32,996 (3.6 ms)  88,036 (9.6 ms)  13.3 dB  12.8 dB
======================  =======  =======  ===============  ===============  =======  ==========

The depth is set by the gradient noise of the twelve adapting taps at
``mu_shift`` = 12, not by the selection. The script runs in about six minutes
on three cores, and ``--est`` runs it at another EST word.

The replay vectors in ``tests/cases`` use stimulus seed 1. The workload vector
runs at the reset setting, and the other vectors use an integration of 2 or 8
sweeps, so that dumps and tap moves fall inside their 2,000 samples. They
check the testbench's model bit for bit and carry no performance figure.
