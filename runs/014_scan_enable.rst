========================================
Run 014: scan enable in its 16 ns window
========================================

1 Cause and change
==================

The requirements give every scan pin a 16 ns budget, and the tester drives
all scan inputs from one timing set. The scan modes held ``adc_data[8]``,
the scan enable, constant at the port, so neither the flow nor sign-off
timed a change of it, and the tester description gave it a window of its
own, 4 to 12 ns after the rising edge of ``clk``. With the window of the
other scan inputs, 0 to 16 ns, release 2.0's layout fails at both ends:

- a change on the rising edge reaches the scan enable pins of the
  rising-edge flops before the clock edge has passed them, at both
  corners;
- a change at 16 ns reaches the falling-edge capture flop of bit 8 too
  late at the slow corner, because the flow never timed that path in the
  scan modes, so nothing kept its delay inside the 4 ns from the latest
  tester edge to the falling edge.

The fix is in the flow and the mode constraints (0c499e1):

- ``flow/scan_enable.tcl`` runs in the tree stage after ``flow/cts.tcl``.
  It times every path from ``adc_data[8]`` in the capture mode with the
  case lifted and sorts the 4,082 scan enable pins by their setup slack at
  the slow corner. The 26 falling-edge flops (the converter capture and
  launch flops and the TAP's ``tdo`` flops) leave the tree for a branch of
  their own, a ``sg13g2_buf_8`` beside the root and five ``sg13g2_buf_4``
  near them. The remaining tree gets ``sg13g2_dlygate4sd3_1`` cells at its
  root until the fast corner holds by 0.45 ns on placement estimates.
- The shift and capture modes hold the scan enable where the delayed tree
  starts, not at the port. The flow's repair and sign-off therefore time
  the bit-8 capture flops and the falling-edge branch in the tester window,
  like the other scan inputs.
- ``make check-scan-enable`` lifts that case and times the whole window,
  0 to 16 ns, at the slow and fast corner. ``make test-sdf`` drives the
  scan enable with the other scan inputs, at 16 ns at the slow corner and
  on the edge at the fast corner. The chain description, the integration
  notes and the interface specification give it the window of the other
  scan inputs.

On the tree of release 2.0 the step reported the figures below, from
``reports/scan_enable.txt`` of run 014.

::

   rising-edge enable pins                      4056
   falling-edge enable pins                       26
   delay cells at the root                         6
   falling-edge branch buffers                     6
   hold, rising, fast (before, after)         -0.986    0.629
   setup, falling, slow (before, after)        1.174    3.229
   setup, rising, slow                        15.843

2 How the run was made
======================

Run 014 is one build from an empty build folder on 8 threads. Its stages
from synthesis to the final database ran by ``make final`` at 0c499e1,
from 16:21 to 17:43 UTC on 26 December, beside a rebuild of release 2.0 at
39117cb in a folder of its own, also on 8 threads. That rebuild reported
the stage input hashes of run 013 from synthesis to the final stage, as
``flow/base_2.0.hashes`` at 39117cb records them, and its final database
has the recorded SHA-256, so it is run 013's layout. ``make signoff``
then ran at 28c600d with an empty home folder, ``BIST_JOBS=5`` and
``SDF_JOBS=4``, and every stage from synthesis to the final database
reported its inputs unchanged. The commits between 0c499e1
and 28c600d change documents and own scripts that no stage reads.

The stage times are listed below, beside those of the release 2.0 rebuild
on the same machine at the same time.

=============  =========  ===============
Stage          Run 014    Release 2.0
=============  =========  ===============
synth          37         39
floorplan      5          5
pads           2          2
macros         1          1
pdn            7          6
place          148        156
scan           22         21
cts            536        491
global_route   470        376
route          2,378      2,158
eco            930        1,401
final          69         76
=============  =========  ===============

3 Scan enable before and after
==============================

``make check-scan-enable`` as of 28c600d was run on the final layout of
the release 2.0 rebuild and of run 014. It prints the worst slack of all
endpoints. The worst slack of each kind of endpoint is listed below, in ns,
from a copy of its sessions, kept outside the repository, that sorts the
same paths by endpoint.

=====================================  ===============  ===============
Endpoints and check                    Release 2.0      Run 014
=====================================  ===============  ===============
Rising-edge enable pins, hold, slow    -0.998           +2.847
Rising-edge enable pins, hold, fast    -0.511           +1.083
Falling-edge enable pins, setup, slow  +0.547           +2.586
Bit-8 capture flop (Q), setup, slow    -0.121           +0.652
Bit-8 capture flop (I), hold, fast     +0.239           +0.405
Rising-edge enable pins, setup, slow   +19.886          +15.516
=====================================  ===============  ===============

::

   release 2.0:
   FAIL  slow setup: 4084 endpoints, 4082 of them SCE, worst -0.121 ns at u_core.u_conv_if.capture_q[8]$_DFF_NN0_/D
   FAIL  slow hold: 4084 endpoints, 4082 of them SCE, worst -0.998 ns at u_core.u_coeff_bank.taps[5].lag[7]$_DFFE_PN0P_/SCE
   scan enable slow: FAIL, changes 0.0 to 16.0 ns after the rising edge of clk
   PASS  fast setup: 4084 endpoints, 4082 of them SCE, worst 1.680 ns at u_core.u_conv_if.capture_q[8]$_DFF_NN0_/D
   FAIL  fast hold: 4084 endpoints, 4082 of them SCE, worst -0.511 ns at u_core.u_reg_ring.u_ring_shifter.frame[18]$_DFFE_PN0P_/SCE
   scan enable fast: FAIL, changes 0.0 to 16.0 ns after the rising edge of clk

   run 014:
   PASS  slow setup: 4084 endpoints, 4082 of them SCE, worst 0.652 ns at u_core.u_conv_if.capture_q[8]$_DFF_NN0_/D
   PASS  slow hold: 4084 endpoints, 4082 of them SCE, worst 1.303 ns at u_core.u_conv_if.capture_i[8]$_DFF_PN0_/D
   scan enable slow: PASS, changes 0.0 to 16.0 ns after the rising edge of clk
   PASS  fast setup: 4084 endpoints, 4082 of them SCE, worst 2.036 ns at u_core.u_conv_if.capture_q[8]$_DFF_NN0_/D
   PASS  fast hold: 4084 endpoints, 4082 of them SCE, worst 0.405 ns at u_core.u_conv_if.capture_i[8]$_DFF_PN0_/D
   scan enable fast: PASS, changes 0.0 to 16.0 ns after the rising edge of clk

The hold miss at the slow corner was not timed before, since the old
window opened 4 ns after the edge. The delay cells, set for the fast
corner, cover it with 2.847 ns to spare.

4 Timing through the flow
=========================

The flow's own timing of every mode is listed below, from the stage
reports of run 014, in ns, with release 2.0's after the ECO beside it.

=====================  ==========  ==============  =========  ============
Check                  After tree  Global routing  After ECO  Release 2.0
=====================  ==========  ==============  =========  ============
func setup, slow       +0.444      +0.277          +0.371     +0.348
bist and tap setup     +0.308      +0.277          +0.235     +0.232
shift and capture      +0.073      +0.402          +0.144     +0.161
hold, slow             +0.234      +0.166          +0.224     +0.221
hold, fast             +0.050      +0.061          +0.051     +0.062
=====================  ==========  ==============  =========  ============

Global routing found no congested cell, and detailed routing ended with no
router violation and no antenna violation. The ECO added 6 cells and routed
12 nets again, and put back 35,710 decap cells with 7 left out. The
standard-cell area after the ECO is 699,214 um2 (release 2.0: 699,130 um2).
The layout picture is ``runs/final_014.png``, written by
``flow/final.tcl``.

5 Sign-off and own checks
=========================

5.1 Sign-off command
--------------------

The sign-off command's main run in ``make signoff`` at 28c600d ran on 8
processes from 17:50 to 18:47 UTC and ended as below.

::

   FAIL  crossings    23 of 24 items passed, 483 s
           fail unlisted/shift: 6 crossings with no [[crossing]] entry: rst_n (asynchronous) to
           u_core.u_test_ctrl.u_adc_switch.u_func_sync (adc_clk), ...
   SIGNOFF FAIL shrikebill (not signed off): 28 passed; failed: crossings; open: routing;
     not applicable: frozen, rebuilt, levels, record

On run 013's layout, rebuilt at 39117cb, the crossings check notes "mode
shift only shifts scan chains, and was not searched". With the scan enable held inside the chip, the
falling-edge branch is no longer constant in shift, so the command searched
the shift mode and found the six ``rst_n`` crossings into the deselected
functional enables of the three clock switches, which the configuration
listed for capture alone. They exist in both test modes, so the entry now
names both (b7473f1). Run alone, the check passed 22 of 22 on that
layout at 39117cb and 24 of 24 on run 014's build with the new entry.

The whole main run was then repeated at b7473f1 on the same build, in a
checkout of its own with an empty home folder, from 18:55 UTC.

::

   PASS  crossings    24 of 24 items passed, 285 s
   OPEN  routing      5 of 6 items passed, 522 s
   PASS  faults       14 of 14 items passed, 1229 s
   SIGNOFF OPEN shrikebill (not signed off): 29 passed; open: routing; not applicable: frozen,
     rebuilt, levels, record

Every other check passed as in the first run, with the same counts: lock,
design, size, structure, equiv, placement, antenna, bench (18 of 18),
coverage, parasitics, electrical (46 of 46), grid, slack (105 of 105),
corners, constrained, clocks (43 of 43), exceptions, sdc, macros, power,
rtl, ir, gatesim (24 of 24), lvs (27 of 27), mutants, drc (3 of 3,
density included), goals and faults. Its ``--record`` wrote the 15
figures of ``runs/signoff.csv``, the same file as the first run's. The
routing check's ``top_layer`` item flags the 38 bond-pad pins, as in runs
005 to 013 (``signoff/pending``), and ``make check-top-layer`` found the
38 port pins and no signal wire or via shape above Metal5.

The figures of the command that the README uses are listed below, with
run 013's beside them. The timing figures are the same in both of run
014's main runs.

=====================================  ==================  ==================
Figure                                 Run 013             Run 014
=====================================  ==================  ==================
Setup, func, slow                      +0.348 ns           +0.371 ns
Setup, bist and tap, slow              +0.232 ns           +0.235 ns
Setup, shift and capture, slow         +0.161 ns           +0.144 ns
Setup, every mode, typical and fast    +1.213 ns, +1.778   +1.200 ns, +1.769
Hold, every mode, slow                 +0.221 ns           +0.224 ns
Hold, every mode, typical              +0.125 ns           +0.114 ns
Hold, every mode, fast                 +0.062 ns           +0.051 ns
Clock slew, typical, every mode        82 ps               82 ps (150 allowed)
Power at the workload, typical         64.04 mW            64.05 mW
Static drop, VDD and VSS               0.663%, 0.565%      0.663%, 0.565%
Synthesized cells                      50,102              50,102
Die area                               5,631,129 um2       5,631,129 um2
Crossings                              22 of 22 items      24 of 24 items
Timed endpoints                        61,932              61,988
=====================================  ==================  ==================

The worst func path is still the read data of ``dl_copy[2]``
(``B_DOUT[23]`` to ``read_data[23]``), as in run 013. The worst of the scan
modes is 0.017 ns lower than run 013's.

5.2 Release run
---------------

``make signoff`` started the release run beside the first main run, at
28c600d, with 3 processes, so it read the configuration before the crossing
entry of b7473f1. It ran from 17:50 to 20:40 UTC and ended as below.

::

   PASS  faults       17 of 17 items passed, 7794 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL shrikebill (not signed off): 29 passed; failed: crossings, routing;
     not applicable: frozen, rebuilt, levels

Every planted fault was caught, ``scan_outputs_tied``,
``observer_input_tied`` and ``sdf_scan_clock_to_q`` included. ``routing``
fails on the same 38 pins, which a release run may not leave open, and
``crossings`` on the same six shift crossings (23 of 24). ``make signoff``
then read the hand-off views back against the report of b7473f1
(``check-handoff: PASS``) and ended with ``failed: signoff``, from the
first main run. No release run was made at b7473f1.

5.3 Own checks and production test
----------------------------------

Every own check of ``make signoff`` passed on run 014's build. The lines
that changed are below.

::

   PASS  shift: every domain within 0.6 ns      (clk, shift_slow, 0.423 ns)
   PASS  hold cells take 2.20 % of standard cell area, limit 8.0 %
   macro observe: PASS, 18 of 18 faults change their observation flop
   746 pins behind a BIST switch, with 424 cells between switch and pin that BIST reads
   test-sdf slow scan: PASS, 8 chains flushed, capture 2279 strobed bits changed by the capture, 3590 compared, 498 unknown in the reference, 2835 strobe windows held (615 s)
   test-sdf fast scan: PASS, 8 chains flushed, capture 2279 strobed bits changed by the capture, 3590 compared, 498 unknown in the reference, 2835 strobe windows held (596 s)
   scan enable slow: PASS, changes 0.0 to 16.0 ns after the rising edge of clk
   scan enable fast: PASS, changes 0.0 to 16.0 ns after the rising edge of clk

The fast scan run of ``make test-sdf`` drives the scan enable on the
rising edge of ``clk``, with the other scan inputs, and the slow one 16 ns
after it. On run 010's layout the same fast run had read 1,070 wrong
capture bits. The hold-cell count names cells by the flow's hold repair,
so the six delay cells of the scan enable are not in it; with them the
share is 2.21%. The own skew grew from 0.394 to 0.423 ns on the same pair
of cells, inside the 0.6 ns limit.

``make check-handoff`` ran by hand at b7473f1 after the second main run,
because ``make signoff`` reads the report back only after its release run.
It gathered the hand-off folder again (its manifest names b7473f1, with no
uncommitted change) and read the views back against the second run's
report:

::

   func      slow_1p08V_125C   0.3707     0.3707     +0.0     0.2242     0.2242     +0.0     PASS
   shift     slow_1p08V_125C   0.1444     0.1444     -0.0     0.2391     0.2391     -0.0     PASS
   func      fast_1p32V_m40C   1.9955     1.9955     -0.0     0.0513     0.0513     -0.0     PASS
   check-handoff: PASS (56 output hold and earliest figures not held, 23 s)

All 20 figures of its first table are equal to 0.0 ps.

6 Checks of release 2.0 outside run 014
========================================

CI passed on clean clones of 28c600d and d4e6a5f with an empty home folder
and 4 threads, 6 of 6 steps in 797 s and 640 s.

``flow/base_2.0.hashes`` is written by ``scripts/base_hashes.sh`` from run
014's build folder (31bd537). ``make base BASE_RELEASE=2.0`` at 31bd537
rebuilt release 2.0 from 28c600d on 8 threads in a folder of its own, beside
the second main run and the release run, in 4,716 s of stages (route
2,087 s, ECO 776 s), and ended with the line below.

::

   base: 15 stage hashes and databases equal release 2.0's

The rebuild of run 013's layout at 39117cb of section 2 matched the earlier
file's 11 stage hashes from synthesis to the final stage and its three
database SHA-256s. It stopped at the final database, so its GDS hash was
not compared.

7 Surviving mutants 4 and 96
============================

Mutants 4 and 96 survive in run 014 as in run 013, with ``mutants``
passing at 90% of all and 90% of control. Both add sum steps in
``rtl/path_estimator.sv``: mutant 4 sets ``bank[0].sum_step`` in the cycle
after a datapath reset, and mutant 96 holds ``bank[1].pin_read`` at 1, so
that ``bank_sum[1]`` takes a new value in every cycle. The value of a sum
step depends only on the bank's read data, the sign registers and the
residual sums, never on ``bank_sum`` itself.

``bank_sum`` is read in three places: as bank write data, in a cycle with
``bank_wen`` high, as the dump magnitude, in a cycle with ``inst_step``
high, and by the port observer, whose parity flops only scan capture
reads. In the design, every write and every dump step follows a cycle with
a sum step of the same bank, so each read sees a sum that both designs have
just computed from the same operands. This holds because the slot
sequencer starts a slot only 12 cycles after the last one, and a
datapath reset clears the slot phase and starts a 512-cycle clear pass. The
extra steps of both mutants therefore change only the SRAM data pins while
the macros are idle, and no port.

This rests on a property checked outside the repository: on an edited copy
of the estimator with the SRAMs cut out and slot starts held at least 12
cycles apart, SymbiYosys (``abc pdr``) proved from reset that every write
of ``bank_sum`` and every dump step follows a sum step. Without the spacing
the same property failed at step 77. A proof of mutant against design did
not end within about five minutes and was stopped. A random simulation of
1.6 million cycles with the spacing kept showed no output difference for
either mutant, and a control mutant differed in 21,000 to 298,000 cycles.
None of these is part of the project, so both mutants stay survivors of the
bench, of the kind that review row CR-14 gives as unobservable.

8 Not run
=========

- A release run at b7473f1. The release run of run 014 ran at 28c600d,
  with the configuration before the crossing entry (section 5.2), so no
  release run of run 014 fails on the routing row alone.
- A metal-only revision of release 2.0.
- ``make check-scan-enable`` on a damaged build of run 014; the check was
  seen to fail on release 2.0's layout (section 3).
- A committed proof of section 7.
