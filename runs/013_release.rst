==========================
Run 013: release 2.0 build
==========================

1 Changes since run 012
=======================

Release 2.0 is built from the RTL on new base layers. Release 1.2's
function stays as it is: ``MON.threshold`` resets to 0x07FF, now as any
other reset value in the RTL, with no inverted flops, so the five chain
flops that release 1.2 held inverted hold their bit again. The IDCODE
version goes to 4 (0x4EC00001), and the revision ties start again from
this base.

Every functional input pin of every SRAM port has a BIST switch in front of
it, a kit ``sg13g2_mux2_1`` selected by ``bist_en & ~test_mode``, and the
macros' own BIST ports are tied off (CR-33). March C- therefore drives
every cell from the switch to the pin, and a port check of 11 cycles on
each port after the March sets every mask bit and enable to both values.
One observer per port reads the switch outputs in scan capture, so the
functional side of each switch and the logic in front of it stay under
scan (specification, sections 7.3 and 7.4). This adds 746 switch cells,
127 observation flops and 619 XOR cells, in place of release 1.2's 44 flops
and 182 XOR cells.

The flow changes at three points (CR-34, CR-35):

- The tree builder balances on a clock wire of 0.8 ohm/um and 0.17 fF/um,
  fitted to release 1.1's extraction, in place of the platform's
  2.49 ohm/um, which had left the falling-edge sinks early. A lockup
  enable more than 200 um from its new driver gets a ``sg13g2_buf_8``
  halfway.
- Clock nets that drive a buffer or a clock gate take a rule of double
  spacing on Metal2 to Metal5 before global routing.
- After global routing, core nets whose guides leave the core area or run
  twice and 200 um beyond their pin span get a ``sg13g2_buf_8`` at their
  driver, and repair times them at their guide length with run 011's
  extracted capacitance per micron.

The scan stage also changed. Run 013's placement cut chain 1 so that its
``tck`` cells were the BIST result synchronizer's first stages and the
falling-edge ``tdo`` flop, which no cell could follow, and the first start
stopped there. A chain now takes the nearest rising cell of that tree from
another chain that can spare it, in trade for a plain ``clk`` cell, so the
lengths stay within one flop (chain 1 took ``u_result_sync.q[6]`` from
chain 0).

2 How the run was made
======================

Run 013 is ``make signoff`` on 8 threads with an empty home folder, from
an empty build folder. Its stages from synthesis to the timing ECO ran by
``make eco`` at 58b2745, started at 01:55 UTC on 26 December. ``make
signoff`` first started at b48d905, where every stage reported its inputs
unchanged, and was stopped at 05:30 UTC by the end of a working session,
with the sign-off command's ``drc``, ``faults`` and release run and the
later own checks unfinished. It started again at 7da7b3b at 05:47 UTC, in
the same build folder with a new empty home folder, and every stage from
synthesis to the views again reported its inputs unchanged, so no database
of the run was rebuilt. The figures of section 7 come from this second
start, whose hand-off manifest names 7da7b3b. The commits between 58b2745
and 7da7b3b change documents, run records, own scripts that no stage reads
and the IR feed points of the sign-off configuration (section 7). ``make
signoff`` ran with ``BIST_JOBS=5`` and ``SDF_JOBS=4``, so that the own
checks' simulations use more of the machine. An earlier start at 76eab14
stopped in the scan stage (section 1), and one at 858569c was stopped
after global routing, when the flow changes of CR-34 and CR-35 were ready.
Neither is part of run 013.

The stage times are listed below.

=============  ========
Stage          Time (s)
=============  ========
synth          64
floorplan      10
pads           6
macros         1
pdn            11
place          261
scan           48
cts            853
global_route   761
route          4,420
eco            2,883
=============  ========

3 Timing through the flow
=========================

The flow's own timing of every mode at the slow and fast corner is listed
below, from the stage reports, in ns. The figures after the clock tree use
estimated wires, those at global routing the router's guides, and the last
column the extracted layout after the ECO.

=====================  ==========  ==============  ===============
Check                  After tree  Global routing  After ECO
=====================  ==========  ==============  ===============
func setup, slow       +0.444      +0.281          +0.348
bist and tap setup     +0.308      +0.281          +0.232
shift and capture      +0.073      -0.002          +0.161
hold, slow             +0.234      +0.167          +0.220
hold, fast             +0.050      +0.052          +0.062
=====================  ==========  ==============  ===============

The floorplan changed in one way: the core is sized by the same rule as
before (specification, section 8.4), and the cells of CR-33 made it seven
rows larger, so the notch grew with it and the die by 8 um to 2,373 um.
The change was judged on the placement and global-route pictures of the
run, ``runs/placed_013.png`` and ``runs/route_global_013.png``, which
``flow/place.tcl`` and ``flow/global_route.tcl`` write (scaled to 1,000
pixels by ImageMagick for the record): the macros keep their order and
their edges, the straps their pitch, and global routing reported no
congested cell. The layout picture is ``runs/final_013.png``, written by
``flow/final.tcl``.

Global routing found no congested cell. Detailed routing ended with no
router violation and no antenna violation. The ECO added 9 cells, resized
one and routed 19 nets again, and put back 35,722 decap cells with 11 left
out.

4 SRAM inputs in test (CR-33)
=============================

``make check-macro-observe`` walks back from each of the 746 functional
input pins to the nearest point that a test reads and counts the cells
between that point and the pin that neither test reads. On run 012's
netlists, which have no switches, it fails as listed below. The 449
untraced pins are the 446 inputs tied to a constant in functional use and
the three copies' ``A_MEN``, whose gate synthesis merged with the write
logic. The old check had counted 190 buffers on 155 paths on the scanned
netlist, from each observer's branch point. The walk from each pin counts
153 distinct cells there, 192 buffers and 6 gates when summed per path.

====================================  =====  =========  ==================  ==================
Path class                            Pins   Untraced   Cells, scanned.v    Cells, final.v
====================================  =====  =========  ==================  ==================
write enable                          9      6          2                   2
write address                         27     0          12                  12
write data                            192    120        64                  64
read address, copies 0 to 2           27     0          9, 5, 7             27, 17, 26
read enable, copies 0 to 2            9      3          1, 2, 0             1, 2, 2
read-port data and mask, copies       192    192        0                   0
``corr_even``, ``corr_odd``           214    96         11, 12              55, 75
``mag_store``                         76     32         22                  47
``MEN`` gates                         9      0          6                   6
Total distinct                        746    449        153                 336
====================================  =====  =========  ==================  ==================

On run 013's scanned and final netlists the count passes, run by hand with
``scripts/macro_paths.tcl``: every one of the 746 pins lies behind a BIST
switch, with 424 cells between switches and pins on the scanned netlist
and 477 on the final one, where hold repair and the ECO have added delay
cells, all driven by the BIST. No cell is unread and no pin is untraced,
so the pending row ``macro_functional_inputs`` is removed.

5 Nets that leave the core (CR-34)
==================================

``scripts/core_exits.tcl`` lists the signal and clock nets of the core
logic whose guides or wires leave the core area, with their routed length
against their pin span. On run 013's routed database 291 of 49,638 core
nets leave it, against 273 on run 011's. Of the 291, 271 are driven by the
``sg13g2_buf_8`` that global routing now puts at the driver of such a net,
and most of the rest are ``clk`` tree nets. The longest against their span
are listed below, from the routed database.

========================================  ====  =======  =======  =====  ======
Net                                       Pins  Span um  Wire um  Ratio  Out um
========================================  ====  =======  =======  =====  ======
``net18867``                              2     174.4    978.2    5.61   56.6
``net18874``                              2     174.2    915.5    5.26   50.9
``u_core.u_path_estimator.bank_din[4]``   2     176.2    921.6    5.23   57.1
``net18911``                              2     181.0    938.5    5.18   22.6
``net18898``                              2     173.2    856.9    4.95   52.3
``u_core.u_path_estimator.bank_din[9]``   2     178.4    844.7    4.73   51.8
``u_core.u_path_estimator.bank_din[14]``  2     175.1    779.5    4.45   71.0
``u_core.u_path_estimator.bank_din[10]``  3     186.6    807.1    4.33   14.4
``u_core.u_path_estimator.bank_din[21]``  2     181.7    732.9    4.03   4.8
``net11600``                              3     218.4    861.7    3.95   35.5
``u_core.u_path_estimator.bank_din[3]``   2     187.9    740.6    3.94   20.2
``u_core.u_path_estimator.bank_din[19]``  2     178.8    701.3    3.92   37.9
========================================  ====  =======  =======  =====  ======

The buffers take the long wires off weak gates, and repair at global
routing times them at their guide length with run 011's extracted
capacitance, but they do not shorten the wires. The write data of the
correlator banks (``bank_din``) now runs round the west end of
``corr_even`` to the BIST switches at the macro's pins, 4 to 5 times its
span, because placement keeps the adders of the bank sums on the far side
of the macro. Keeping a cone's gates on the side of its loads, for example
with a region for the bank adders, is left to a later build.

The worst path of each mode in the final stage's extracted timing at the
slow corner is listed below. The estimator cone of run record 012 (section
7) is no longer the worst ``func`` path. ``func`` reads +0.348 ns, against
+0.130 ns in run 012 and the aim of +0.388 ns, and is now bound by the read
data of ``dl_copy[2]``. On release 1.1's databases at global routing, the
fitted clock wire of the tree builder put that macro's clock 0.29 ns later
against its BIST capture flops than the platform's wire did, and the same
macro clock binds ``bist`` and ``tap`` here. The aim is missed by 0.040 ns,
and the macro clock branches are where a later build should look first.

=================  ===================================================  ========
Mode               Worst endpoint                                       Slack
=================  ===================================================  ========
func               ``u_delay_line.dl_copy[2].read_data[23]``            +0.348
bist, tap          ``u_mbist.capture_b[87]``, from ``dl_copy[2]``       +0.232
shift, capture     ``u_conv_if.capture_q[11]``, a falling-edge flop     +0.161
hold, every mode   fast corner                                          +0.062
=================  ===================================================  ========

The parts of the worst ``func`` path in sign-off's report of run 013
(``slack``, func, slow corner) are listed below, in ns. The macro's read
clock comes through nine ``clock_delay`` buffers, which the branch
balancing of ``flow/cts.tcl`` puts ahead of a branch to bring it to the
centre of the register tree, and the last of them, a ``sg13g2_buf_2``,
drives the branch's six pins with 102 fF, so the read clock
reaches ``B_CLK`` 0.353 ns after the capture flop's clock does, on a slew
of 0.446 ns, ahead of an access time of 7.056 ns. The data then takes two
buffers and 0.28 ns to the flop. What limits the aim is therefore the
macro's read-clock branch, not its data wire: an earlier and sharper
``B_CLK`` on ``dl_copy[2]`` would give the path the 0.040 ns that it
lacks, at the cost of hold margin on the macro's write inputs, which was
not measured. No build tried it.

=========================================================  ========
Part of the path                                           ns
=========================================================  ========
Launch clock at ``dl_copy[2]`` ``B_CLK`` (slew 0.446)      2.761
Access, ``B_CLK`` to ``B_DOUT[23]``                        7.056
Output buffer and detour buffer, wire to the flop          0.277
Capture clock at ``read_data[23]`` (period 8.51 added)     10.918
Uncertainty, pessimism removed, setup time                 -0.476
Slack                                                      +0.348
=========================================================  ========

6 Clock skew and trunk rule (CR-35)
===================================

The tree builder now balances on the fitted clock wire, and three of the
eleven lockup enables went behind a ``sg13g2_buf_8`` of their own. ``make
check-skew`` on run 013's final database, with the extracted wires, gave
the spreads below, in ns at the slow corner. The worst pair of the own
figure is ``u_core.u_mbist.capture_b[14]`` to ``scan_lockup_0_0/GATE_N``
(``clk`` in shift and capture), 0.394 ns against run 012's 0.581 ns, with
no timed path between the two, so every clock and mode has at least
0.2 ns of margin on the 0.6 ns limit.

=============  =========  =========  =========  =========
Mode           clk        tck        ring_clk   adc_clk
=============  =========  =========  =========  =========
func           0.223      0.298      0.257      0.256
bist, tap      0.279      0.298      0.257      0.256
shift          0.394      n/a        n/a        n/a
capture        0.394      n/a        n/a        n/a
=============  =========  =========  =========  =========

The 1,153 clock nets that drive a buffer or a clock gate took the rule of
double spacing before global routing. Global routing found no congested
cell, and detailed routing and the ECO ended with no violation. Whether
the rule keeps a later metal revision's coupling off the tree can only be
seen in such a revision, which run 013 does not make.

7 Sign-off and own checks
=========================

7.1 Sign-off command
--------------------

The sign-off command's main run at 7da7b3b (section 2) ran on 8 processes
from 05:48 to 07:25 UTC and ended as below.

::

   SIGNOFF OPEN shrikebill (not signed off): 29 passed; open: routing;
     not applicable: frozen, rebuilt, levels, record

=============  =========================================================
Result         Checks
=============  =========================================================
PASS           lock, design, size, structure, equiv, placement, antenna,
               bench (18 of 18), crossings (22 of 22), coverage,
               parasitics, electrical (46 of 46), grid, slack (105 of
               105), corners, constrained, clocks (43 of 43), exceptions,
               sdc, macros, power, rtl, ir, gatesim (24 of 24), lvs (27
               of 27), mutants, drc (3 of 3, density included), goals,
               faults (14 of 14; 3 more are planted only at a release)
OPEN           routing, on the ``routing:top_layer`` ``tool:`` row alone
N/A            frozen (an all-layer revision freezes nothing), rebuilt,
               levels, record (15 figures written to ``runs/signoff.csv``)
=============  =========================================================

The figures of the command that the run record and the README use are
listed below, with run 012's beside them.

=====================================  ==================  ==================
Figure                                 Run 012             Run 013
=====================================  ==================  ==================
Setup, func, slow                      +0.130 ns           +0.348 ns
Setup, bist and tap, slow              +0.130 ns           +0.232 ns
Setup, shift and capture, slow         +0.081 ns           +0.161 ns
Setup, every mode, typical and fast    not listed          +1.213 ns, +1.778 ns
Hold, every mode, slow                 not listed          +0.221 ns
Hold, every mode, typical              not listed          +0.125 ns
Hold, every mode, fast                 +0.044 ns           +0.062 ns
Clock slew, typical, every mode        119 ps              82 ps (150 allowed)
Power at the workload, typical         63.04 mW            64.04 mW
Static drop, VDD and VSS               0.56% worst         0.663% and 0.565%
                                                           (7.96 and 6.78 mV)
Cells of the size check (93,000)       not listed          39,537, 4,081
                                                           registers
Synthesized cells (figure)             49,466              50,102
Die area (goal 5,660,000 um2)          5,593,225 um2       5,631,129 um2
Coverage, lines and branches           99.5%, 97.3%        99.5%, 97.6%
Mutants, all and control               90.0%, 95.0%        90.0%, 90.0%
Bench simulation time (40 s)           36.5 s              33.6 s
Throughput, latency                    9,142.8 ksps,       9,142.8 ksps,
                                       546.88 ns           546.88 ns
=====================================  ==================  ==================

The hold figures at the slow and typical corner are those of every mode,
on the path from ``taps[11].coef[10]`` to the scan input of
``taps[5].coef[11]``. The worst setup at the typical and fast corners is
the ``tms`` input in ``func``, ``bist`` and ``tap`` (+1.938 ns and
+1.977 ns) and ``adc_data[11]`` in shift and capture. The synthesized cell
count of the command (50,102) is its own count of the synthesized netlist;
the synthesis stage's report gives 50,128.

The routing check's five other items passed: no signal net open, no short,
no router violation, no wire outside the die and no supply net above
TopMetal2. Its ``top_layer`` item flags the 38 signal ports, the pins of
the bond pads on TopMetal2, as in runs 005 to 012 (``signoff/pending``).
``make check-top-layer`` on the final database found the 38 port pins and
no signal wire or via shape above Metal5.

The ``ir`` check passed in this run with the feed points of 385fad0. The
first start at b48d905 had stopped it on two feed points that the larger
die moved off their straps, since they were read off run 006's layout and
run 013's die is 8 um larger.

7.2 Release run
---------------

``make signoff`` started the release run of the sign-off command beside
the main run, at the same commit and on the same build, into
``build/signoff/release`` with 3 processes. It plants every fault, those
marked for a release included, and ran from 05:48 to 10:36 UTC, 13,312 s
of it in its ``faults`` check, whose serial production-test runs on the
final netlist took most of the time. Its ``faults`` check passed 17 of 17:
``scan_outputs_tied``, ``observer_input_tied`` and
``sdf_scan_clock_to_q``, the three faults planted only at a release, were
each caught, ``scan_outputs_tied`` by ``make test-final``'s scan shift.
This closes CR-30 for release 2.0. ``make signoff`` judges the release
run by its ``faults`` line alone, since a release run fails on any open
row; it ended as below, with ``routing`` failing on the same 38 ports.

::

   PASS  faults       17 of 17 items passed, 13312 s
   SIGNOFF FAIL shrikebill (not signed off): 30 passed; failed: routing;
     not applicable: frozen, rebuilt, levels

7.3 Own checks and production test
----------------------------------

The own checks ran one after another beside the command, in the same
``make signoff``, and all passed. They are listed below with run 012's
results.

==================================  ==========================  ====================================
Check                               Run 012                     Run 013
==================================  ==========================  ====================================
Monitor margin (model)              pass, peak 1,447 against    pass, the same figures, and its
                                    2,047                       planted fault caught (CR-36)
``make bist-ports`` (RTL)           not run                     pass, 12 stuck pins each on its own
                                                                macro
Floorplan                           44 of 44, 53.7% of the L    pass, 53.8% of 1,195,526 um2, 38
                                                                spare clusters, 1.18% of cell area,
                                                                287 um to the farthest row point
Macro input observation             18 of 18; 190 buffers on    0 cells unread, 18 of 18 capture
                                    155 paths                   faults seen
Scan chains, final database         8 chains, 3,982 cells, 12   8 chains of 508 and 509 cells,
                                    latches                     4,069 cells, 11 lockup latches
``make test-final`` (zero delay)    pass, IDCODE 0x3EC00001     pass, IDCODE 0x4EC00001, 9 read-data
                                                                faults and 42 input faults each on
                                                                its own macro
``make test-sdf`` (slow and fast)   pass                        pass: BIST (15 checks, result
                                                                0000001), 8 chains flushed and 3,590
                                                                capture bits compared, TAP session
                                                                (24 checks), at both corners
``make bench-random``               60 of 60 runs               65 of 65 runs
Reset, RTL, synthesized, final      pass                        pass, outputs known 437.5 to 5,518.9
                                                                ns after rst_n release
Skew, worst (clk, shift, slow)      0.581 ns, tck 0.235 ns      0.394 ns, tck 0.298 ns
Hold cells                          2.46%                       2.22% (950 cells, 15,504 um2)
Top layer                           38 port pins, 0 signal      38 port pins, 0 signal shapes
                                    shapes
Scan enable window, 4 to 12 ns      pass at slow and fast       pass at slow and fast
``make check-handoff``              pass, 20 of 20 equal        pass, 20 of 20 equal, views within
                                                                tolerance, LEF pins on the GDS
==================================  ==========================  ====================================

``make test-sdf`` took 1,136 s on 4 processes. ``make handoff`` wrote its
manifest at 7da7b3b with 18 files.

8 Checks of release 2.0 outside run 013
=======================================

The checks below ran on release 2.0's sources or on netlists built from
them outside run 013, and are listed with the commit or build that each
read.

- Sign-off ``bench``, ``coverage`` and ``mutants`` at 8a39045: 34.2 s of
  bench simulation against the 40 s allowed (64.3 s before the testbench
  change of CR-36, 36.5 s at 1be2e6a), lines 99.5% and branches 97.6%, and
  90% of all mutants and 90% of control mutants killed. Survivor 3 inverts
  bit 3 of the correlator banks' address in the port check, which moves
  the check to word 8. The clear pass after the BIST erases either word,
  so no test can tell the two apart.
- ``make bench-random`` at 86f3594: 65 of 65 runs from random initial
  states.
- ``make bist-ports`` on the RTL: each of 12 stuck input pins sets its own
  macro's fail bit alone, and the planted fault with the port check's
  reads uncompared fails it.
- On a scanned netlist of the CR-33 RTL, built outside the run, ``make
  check-macro-observe`` counted 0 cells, and its 18 capture faults on the
  switches' functional legs were all seen (17 of 18 with an observer
  flop's D tied low). The 42 BIST input faults of ``make test-final``, one
  per path class and every ``test_mode`` gate at 0 and at 1, were each
  caught on their own macro there.
- Sign-off ``power`` and ``ir`` alone at 385fad0 on run 013's build, into
  a folder of their own, before the second start: both passed, with the
  figures that the main run then gave (section 7.1).
- ``make base BASE_RELEASE=2.0`` at 74eea35, in a checkout and build
  folder of its own, on 8 threads with an empty home folder, beside the
  release run: release 2.0 rebuilt from 7da7b3b from the RTL to the GDS
  in 10,278 s of stages (route 4,428 s, ECO 2,906 s), and all 15 stage input
  hashes and databases of ``flow/base_2.0.hashes`` equal run 013's, so a
  metal-only revision of release 2.0 can start from a rebuilt base.
- CI on a clean clone of 7da7b3b with an empty home folder and 4 threads,
  beside the sign-off command's runs: 6 of 6 steps in 1,193 s; and on a
  clean clone of dc2b82a, where release 2.0 is declared: 6 of 6 steps in
  1,142 s.

9 Not run
=========

- A metal-only revision of release 2.0, so whether the trunk rule keeps a
  revision's coupling off the tree is not measured. The rule was judged at
  global routing and by the router's violation count alone.
- A build that clocks ``dl_copy[2]``'s read port earlier (section 5).
- The capture and BIST faults of ``make check-macro-observe`` and ``make
  test-final`` were forced on run 013's final netlist and, before the run,
  on a scanned netlist of the CR-33 RTL built outside it; no fault was
  forced at the layout's delays (``make test-sdf`` runs the clean
  sessions).
- An analysis of two of run 013's five surviving mutants, and a test that
  kills them. The ``mutants`` check passed (27 of 30 and 18 of 20 caught,
  mutant 95 proved equivalent). Three survivors are explained: 0
  (``move_lag`` never reset) and 93 (``bank_last`` stuck at 0 in
  ``bank[1].read_request``, which adds odd-bank reads of the entries that
  the last group lacks) are of the kinds that review row CR-14 gives as
  unobservable, and 3 is given in section 8. Survivors 4
  (``bank[0].sum_step`` set by ``dp_reset``) and 96 (``bank[1].pin_read``
  stuck at 1), both in ``rtl/path_estimator.sv``, were not analysed. Each
  adds sum steps on data that may never be written back, but that is not
  shown, so each is a listed miss of the bench until a test kills it or a
  proof shows it equivalent.
