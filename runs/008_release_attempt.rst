==================================================
Run 008: first release attempt, ECO and latch slew
==================================================

1 Changes since run 007
=======================

Run 008 is ``make signoff`` from an empty build folder at commit d6061d1 on
8 threads. It carries the fixes of review rows CR-13 to CR-15 and the ECO's
sizing of macro-input drivers (commit b2e2adf).

* The testbench's ``test_entry`` run checks the scan outputs against the pin
  map (CR-13).
* The ``reset`` and ``back_to_back`` runs kill three survivors of run 007's
  mutation draw (CR-14).
* Every flow stage reads the kit's cell and pad Liberty, the revision that
  sign-off reads (CR-15).
* The pending rows for ``test_entry`` and the ``corr_even`` slews were
  removed before the run.

2 Flow
======

The stages took 58 s (synthesis), 222 s (placement), 675 s (clock trees),
728 s (global routing), 1,453 s (detailed routing), 1,209 s (ECO), 99 s
(final), 531 s (GDS) and 69 s (views). Placement reached 52.8% of the L, and
global routing met every mode after repair with +0.198 ns setup in ``func``,
+0.054 ns in ``shift`` and +0.052 ns hold, with no overflow. Detailed
routing ended with 0 router and 0 antenna violations.

The ECO was triggered by five pins over their slew limit alone, since every
mode met the 0.02 ns trigger on the extracted routed database. It also
repaired setup and hold against its own margins. Setup repair resized a
delay cell on the ``adc_data[6]`` pad net, and hold repair then put a new
delay cell right after the pad, on the trunk that also feeds the scan input
of ``fall_launch[8]``:

::

   routed database, extracted
     shift slow setup WNS, TNS             0.049 ns        0.000 ns
   after the ECO, extracted
     shift slow setup WNS, TNS            -0.089 ns       -0.089 ns

     2    0.03    0.21    0.82   17.07 v pad_adc_data_6.u_cell/p2c (sg13g2_IOPadIn)
     1    0.01    0.10    0.74   17.81 v hold17349/X (sg13g2_dlygate4sd3_1)
     ...
                                 -0.09   slack (VIOLATED)

3 Sign-off
==========

The sign-off command ran beside the own checks. It reported the slack miss,
and a clock-slew miss that no earlier run had shown:

::

   FAIL  slack        103 of 105 items passed, 609 s
           fail setup/shift/slow_1p08V_125C: -0.058956 ns (at least 0), adc_data[6]
             to u_core.u_conv_if.u_ddr_launch.fall_launch[8]$_DFF_NN0_/SCD
   FAIL  clocks       38 of 43 items passed, 869 s
           fail slew/func/typ_1p20V_25C: 176.04 ps (at most 150), scan_lockup_2_1/GATE_N

The tree script had hung ``scan_lockup_2_1`` on a level-4 net of the ``clk``
tree, ``clknet_4_2_0_core_clk_regs``, whose driver lies 572 um from the
latch. The enable read 258 ps at the slow corner, and two more enables on
another upper net read 204 and 215 ps there. With the kit's Liberty the tree
differs from run 007's, where the worst enable read 111 ps at the typical
corner.

The other checks passed, among them ``gatesim`` (24 of 24, with the corrected
``test_entry``), ``electrical`` (46 of 46, so the ``corr_even`` driver
sizing holds), ``bench`` 18 of 18, ``mutants``, ``lvs`` 27 of 27, ``power``
and ``ir``. Routing stayed open on its ``tool:`` row.

4 Fixes
=======

Both fixes are in the ECO stage (commits 6105c88 and d98658a).

* Setup and hold repair run only for checks with a scene under the trigger
  margin after the design repair, and the hold repair keeps the 0.05 ns
  setup margin of the setup repair.
* Each lockup-latch enable over 0.2 ns of slew at the slow corner gets a
  ``sg13g2_buf_8`` of its own beside its driver, which also takes the long
  branch off the tree net.

A run from empty at commit 6105c88 (run 009) was stopped at the clock-tree
stage once the clock-slew miss was found. Run 010 was started from an empty
build at commit d98658a. Beside it, the ECO of that commit ran on a copy of
run 008's routed database on 4 threads. It buffered the three enables,
added the eight slew buffers and sized the one macro-input driver, and
repaired no timing, since no scene was under the trigger. Its check step
read the following.

::

   after the ECO, extracted
     func slow setup WNS, TNS              0.320 ns        0.000 ns
     func fast hold WNS, TNS               0.012 ns        0.000 ns
     shift slow setup WNS, TNS             0.010 ns        0.000 ns
     shift fast hold WNS, TNS              0.054 ns        0.000 ns
     pins over slew or load                    0
     lockup enables over 0.2 ns                0

5 Not run
=========

Run 008's hand-off views were written but not gathered by ``make handoff``,
and run 009 reached no stage after the clock trees. The fixed ECO was tried
on run 008's routed database only through its own check step, with no
sign-off run on that database.
