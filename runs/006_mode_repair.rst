=====================================
Run 006: repair in the sign-off modes
=====================================

1 Cause
=======

Run 005 showed that the flow and sign-off timed the ports differently. The
flow SDC counted the converter, ring and JTAG delays from the mean register
arrival of each tree, while the mode constraints, which sign-off reads,
count them from the clock at the pin. The flow therefore reported a tdi and
tms setup miss that sign-off does not see, and never saw the input holds
that sign-off found (finding CR-1):

=========================================  ======================  ======================
Port path, slow corner                     Flow, run 005           Sign-off, run 005
=========================================  ======================  ======================
``tdi``/``tms`` setup in ``tap``           -0.988 ns (global       met (worst ``tap`` setup
                                           routing)                is an estimator path)
``adc_data`` hold in ``func``              +0.202 ns (all ports)   -2.009 ns
scan inputs hold in ``shift``              not timed               -2.457 ns
``rst_n`` recovery in ``shift``            not timed               -18.961 ns
``tdo`` output setup in ``shift``          not timed               -4.619 ns
=========================================  ======================  ======================

2 Fix
=====

The flow SDC now sources the converter, ring and JTAG files of the mode
constraints. From the clock tree on, every stage loads the five mode
constraints as modes of their own, with a slow and a fast scene each. A
first attempt repaired hold in all ten scenes in one session and had not
finished one iteration after 30 minutes, so repair after the tree now runs
one mode a session, test modes first; global routing repairs all five
modes at once. With that, two conflicts showed, and each was fixed at its
cause:

* Each ADC pin fed its rising-edge and falling-edge capture flops through
  one net, so hold delay for the rising flop (about 2.5 ns in ``shift``)
  also lay in the falling flop's path, which has only the 4 ns from the
  tester's latest edge to the falling clk edge (-0.612 ns). Each capture
  flop now has its own input buffer.
* In shift and capture, ``rst_n`` reached the functional halves of the clock
  switches on ``adc_clk``, timed against the test clock's period ratio
  (-19 ns); it is now bounded by one test-clock period. ``tdi``, ``tms``
  and ``tdo`` take the falling clk edge, as a TAP session takes the falling
  ``tck`` edge, and ``dac_clk`` is forwarded as a clock, since a clock
  output cannot meet a data strobe 16 ns before each edge.

The run also carries the delay cells' own net names (the name clash of run
005), the tree built without a non-default rule (repair in a new session
stopped with ODB-0445 otherwise), a setup margin of 0.4 ns at global
routing, ``trst_n`` at 0 in the test modes, and the RTL changes of CR-2
(estimator reset value) and CR-4 (44 observation flops on the macro
inputs). It ran at commit 9eb59fa on 8 threads.

3 Results
=========

The figures are the flow's own, now in the sign-off modes.

=====================================  ===================  ===================
Figure                                 Run 005              Run 006
=====================================  ===================  ===================
Cells after synthesis                  47,600               46,708
Utilization of the L (placed)          52.9%                53.1%
Scan cells, lockup latches             3,938, 12            3,982, 11
Clock-tree stage                       about 5 min          745 s
Cell area after the tree               633,166 um2          635,994 um2
Hold-cell share (tree report)          1.65%                2.11%
Worst setup at global routing, all     -0.988 ns (flow      +0.077 ns (``shift``
modes and corners                      SDC, one mode)       slow)
Worst register setup, ``func`` slow    +0.022 ns            +0.420 ns
Worst hold at global routing, all      +0.050 ns (flow      +0.052 ns
modes and corners                      SDC, one mode)
Global-route overflow                  0                    0
=====================================  ===================  ===================

Skew on the tree of run 006, from the project's skew script with placement
parasitics, is 0.848 ns in ``shift`` at the slow corner (0.334 ns fast)
and 0.658 ns on the ``tck`` tree in ``func``, against 0.6 ns. In both the
latest sink is a lockup latch (``scan_lockup_2_2``, ``scan_lockup_1_0``)
and the earliest a TAP data-register flop; sign-off's clock slew failure
of run 005 is on a lockup latch's enable as well. The latches hang on
single slow nets off the falling-edge drivers, which is the cause to work
on for CR-3.

Detailed routing took 1,655 s with one antenna round and ended with 0
router and 0 antenna violations; the final stage took 108 s and left
637,872 um2 of cells. The flow's extracted figures read -0.490 ns on the
estimator's register paths in ``func`` at the slow corner and -0.051 ns of
hold at the fast corner, with ``shift`` and ``capture`` met.

4 Sign-off checks on run 006
============================

The whole sign-off run was not made on run 006 in this session. The
groups that read the database and netlist were run with
``signoff run --only parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,routing,antenna,placement,structure,crossings,equiv``;
DRC, LVS, the gate-level bench, the RTL proof, power and IR drop were not
run. The rows below compare them with run 005.

=========================  ===========================  ===========================
Check                      Run 005                      Run 006
=========================  ===========================  ===========================
equiv, structure           did not run (names)          pass
parasitics                 673 nets without             pass
crossings                  did not run (names)          477 to 485 unlisted
                                                        crossings per functional
                                                        mode, 6 in capture
slack, setup               -0.392 ns, 20 endpoints      -0.490 ns, 24 endpoints
                                                        (estimator, slow)
slack, hold                -2.457 ns, shift and         -0.051 ns, 2 endpoints
                           capture; -2.009 ns func      (fast, func, bist, tap)
slack, recovery, removal,  -18.961, -1.904, -4.619 ns   pass
output setup (test modes)
clocks                     345.5 ps lockup enable slew  235.9 ps, 5 pins
electrical                 18 slew, 3 load pins (SRAM)  6 slew (1.051 against
                                                        1.0 ns), 11 load pins
                                                        (106.4 fF against 64)
routing                    38 pad nets on TopMetal2     unchanged
sdc, constrained,          pass                         pass
exceptions, corners
=========================  ===========================  ===========================

The tool's own lines for the two slack items:

::

   fail setup/func/slow_1p08V_125C: -0.49019 ns (at least 0), u_core.u_path_estimator.bank_dump[1]$_DFFE_PN0P_/Q
        to u_core.u_path_estimator.inst_mag[16]$_DFFE_PN0P_/D; 24 of 7932 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.051138 ns (at least 0), adc_data[3] to
        u_core.u_conv_if.capture_q[2]$_DFF_NN0_/SCD; 2 of 7883 endpoints miss

The flow's extracted report and sign-off agree on both figures, which is
what CR-1 asked for. The estimator paths lose about 0.9 ns from global
routing to extracted wires and need their cause found (the picture
``runs/final_006.png`` shows the estimator logic spread along the west
arm). The crossing entries, the SRAM pin loads, the lockup-latch clock nets
and the pad wires on TopMetal2 are the next closure items.

5 Own checks on run 006
=======================

On the final layout with extracted parasitics, the skew script reads
1.026 ns in ``shift`` and ``capture`` at the slow corner, with lockup
latches as both the earliest and the latest sink (``scan_lockup_5_0``,
``scan_lockup_2_2``), 0.645 ns on ``clk`` in ``bist`` and ``tap``, and
0.611 ns on the ``tck`` tree, all against 0.6 ns; every fast-corner figure
is within 0.37 ns. The four-state reset simulation passes on the final
netlist, and the chain trace and the scan shift and capture simulation of
``final.v`` pass. The ``check-skew`` target used to stop at the first
failing mode; it now measures every mode.
