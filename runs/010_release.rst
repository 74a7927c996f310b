=========================
Run 010: release 1.0 run
=========================

1 Causes and fixes since run 007
================================

Run 007 ended in SIGNOFF OPEN on three items. Two of them were fixed before
run 008, and run 008 found two more, which were fixed before this run.

=====================================  ==========================================  ===========
Cause                                  Fix                                         Row
=====================================  ==========================================  ===========
The ``test_entry`` check expected 0    the check follows the pin map, with a       CR-13
on the scan outputs                    flush of a pattern and its inverse
Seven mutation survivors               three killed by new checks in ``reset``     CR-14
                                       and ``back_to_back``, four explained
The flow read an older Liberty than    every stage reads the kit's cell and pad    CR-15
sign-off                               Liberty
Three ``corr_even`` inputs over slew   the ECO sizes up the driver of a macro      run 007
                                       input over its limit (b2e2adf)
The ECO's hold repair took 0.14 ns     timing repair only where a scene is short,  CR-16
from a shift path (run 008)            hold repair keeps the setup margin
A lockup enable at 176 ps of clock     the ECO buffers each lockup enable over     CR-17
slew (run 008)                         0.2 ns at the slow corner
=====================================  ==========================================  ===========

Run 008 is recorded in ``runs/008_release_attempt.rst``. Run 009, from an
empty build at commit 6105c88, was stopped at the clock-tree stage once run
008's sign-off showed the lockup-enable slew.

2 How the run was made
======================

``make signoff`` started from an empty build folder at commit d98658a on 8
threads and ran every stage, the sign-off command and the own checks at
that commit without a stop. No commit changed a design or flow input while
it ran. The stages took 71 s (synthesis), 255 s (placement), 34 s (scan),
790 s (clock trees), 713 s (global routing), 1,482 s (detailed routing),
1,069 s (ECO), 97 s (final), 441 s (GDS) and 67 s (views). The routed
database is the same file as run 008's, since no input of a stage up to
detailed routing changed.

3 Flow figures
==============

The flow's own figures of runs 007 and 010 are compared below. Slacks are
at the slow corner for setup and the worst of both corners for hold.

=========================================  ==================  ==================
Figure                                     Run 007             Run 010
=========================================  ==================  ==================
Cells after synthesis                      46,708              46,710
Utilization of the L (placed)              53.2%               52.8%
Clock-tree cells                           1,779               1,892
Hold-cell share (tree report)              1.77%               1.98%
Register setup, global route, ``func``     +0.117 ns           +0.198 ns
Worst setup, global route, all modes       +0.117 ns           +0.054 ns
Worst hold, global route, all modes        +0.056 ns           +0.052 ns
Global-route overflow                      0                   0
Detailed routing                           1,837 s, 0 viol.    1,482 s, 0 viol.
Extracted setup before the ECO, ``func``   +0.209 ns           +0.320 ns
Extracted setup before the ECO, ``shift``  +0.087 ns           +0.049 ns
Extracted hold before the ECO              +0.0004 ns          +0.020 ns
ECO edits                                  11 cells added,     11 cells added,
                                           3 resized, 25 nets  1 resized, 21 nets
Extracted setup after the ECO, ``func``    +0.239 ns           +0.320 ns
Extracted setup after the ECO, ``shift``   +0.085 ns           +0.010 ns
Extracted hold after the ECO               +0.034 ns           +0.012 ns
Standard-cell area, final                  636,987 um2         640,681 um2
=========================================  ==================  ==================

The ECO was triggered by five pins over their slew limit and three lockup
enables over 0.2 ns. It inserted three enable buffers and eight slew
buffers and sized one macro-input driver, and repaired no timing, since
every scene stayed above the 0.02 ns trigger after the design repair. The
shift margin fell from +0.049 to +0.010 ns and the fast hold margin from
+0.020 to +0.012 ns once the new wiring was extracted, so both are thin.

4 Sign-off
==========

The sign-off command ran on 8 threads beside the own checks and ended in
SIGNOFF OPEN, with 28 checks passed, ``routing`` open on its ``tool:`` row
alone, and frozen, rebuilt, levels, faults and record not applicable. Its
last lines were:

::

   PASS  drc          3 of 3 items passed, 3036 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN shrikebill (not signed off): 28 passed; open: routing; not
     applicable: frozen, rebuilt, levels, faults, record

The checks that failed or stayed open in runs 007 and 008 are compared
below.

=========================  ===========================  ===========================
Check                      Runs 007 and 008             Run 010
=========================  ===========================  ===========================
slack, setup               -0.059 ns, 1 endpoint in     +0.040 ns (shift, slow);
                           shift (008)                  +0.388 ns in func
slack, hold                +0.073 ns (008)              +0.044 ns (func, fast)
clocks                     176 ps lockup enable slew    pass, 125 ps worst clock
                           at typ (008)                 slew
electrical                 3 slew pins (007)            pass, 46 of 46
gatesim                    ``test_entry`` fails on the  pass, 24 of 24
                           final netlist (007)
routing                    38 ports on TopMetal2        unchanged, ``tool:`` row
drc                        pass (007, 008)              pass, density included
lvs                        27 of 27                     27 of 27
power, ir                  61.89 mW; 0.58% and 0.53%    62.54 mW; 0.49% on VDD,
                           (007)                        0.54% on VSS
mutants                    86.7% and 85.0% (007)        90.0% and 95.0%
=========================  ===========================  ===========================

The shift setup path that failed in run 008 is the worst setup path of
this run, from ``adc_data[6]`` to the scan input of ``fall_launch[8]``, at
+0.040 ns against the flow's +0.010 ns. The worst hold is +0.044 ns at the
fast corner, on the LMS read address into ``dl_copy[1]``, against the
flow's +0.012 ns. The worst clock slew, 125 ps at the typical corner, is the
enable of ``scan_lockup_0_0``, which the ECO left on its tree net at
0.176 ns at the slow corner. Sign-off's clock_skew figure, which it does not
judge, reads 0.886 ns, and its judged port-skew figure 0.245 ns.

5 Own checks and production test
================================

The own checks ran from the same ``make signoff`` on the final layout and
netlist, and all passed.

=========================================  =====================================
Check                                      Result
=========================================  =====================================
Floorplan                                  37 of 37, 52.8% of the L
Macro input observation, scanned netlist   18 of 18 faults in their flops; 187
                                           buffers on 155 paths below the
                                           observers' branch points
Scan chains, final database                8 chains, 3,982 cells, 11 latches
Scan shift and capture, final netlist      pass
TAP and BIST, final netlist                clean session 32 of 32, and each of
                                           the nine forced read faults flagged
                                           on its own macro
Reset, RTL, synthesized and final          pass
Skew, slow corner, extracted               0.535 ns (clk in shift and capture),
                                           0.391 ns (clk in func, bist, tap),
                                           0.220 ns (tck), 0.320 ns
                                           (ring_clk), 0.222 ns (adc_clk)
Skew, fast corner, extracted               0.222 ns at most
Hold-cell share                            2.39%
Signal wiring above Metal5                 none (38 port pins)
=========================================  =====================================

The production-test record gives the summary of ``make test-final``
(section 2.8).

6 Hand-off
==========

``make handoff`` gathered the views of run 010's final database at commit
d98658a with a clean checkout, after the sign-off command had written its
figures to ``runs/signoff.csv``, which was set back first. The manifest
below is generated text, written by ``scripts/manifest.tcl`` and pasted
unchanged.

::

   {
     "design": "shrikebill",
     "commit": "d98658aa5082b84fe850de703baad577e5991041",
     "dirty": false,
     "files": [
       {"file": "pad_list.rst", "kind": "pad_list", "corner": null, "mode": null, "bytes": 6683, "sha256": "9f3cf732780c4b9bc7a827aee6b8c429def971e182c002176c65cf29310ad21a"},
       {"file": "scan_chains.txt", "kind": "scan_chains", "corner": null, "mode": null, "bytes": 330898, "sha256": "6cdbe51a414d38a49a209ba8a22aa5cc2bcd96193cfc58da622230153f8a0375"},
       {"file": "shrikebill.gds", "kind": "gds", "corner": null, "mode": null, "bytes": 158295978, "sha256": "7665ad4b1856d4d9b514e9e492383b468ef94609e0f413cc24ae6b91287c57c3"},
       {"file": "shrikebill.lef", "kind": "lef", "corner": null, "mode": null, "bytes": 19228, "sha256": "d33914e2dc69ab1ec2d2897e4e3aaee9d46cbf217a0705160b081abb71a5e8f1"},
       {"file": "shrikebill.v", "kind": "netlist", "corner": null, "mode": null, "bytes": 5551103, "sha256": "700bc50a8458606c58bb8cc6b04645df2828aa94b22a98f8116c16455ddba76c"},
       {"file": "shrikebill_bist.sdc", "kind": "sdc", "corner": null, "mode": "bist", "bytes": 19198, "sha256": "8869af352465d7312a3625a5dad9a83317073f8b21eb49f98c6174e443e7cc5c"},
       {"file": "shrikebill_capture.sdc", "kind": "sdc", "corner": null, "mode": "capture", "bytes": 13230, "sha256": "e2ce496fce4d497c23740b057853efc254a1c2b243cc3c187aa13a0f6ecac129"},
       {"file": "shrikebill_fast.lib", "kind": "liberty", "corner": "fast_1p32V_m40C", "mode": null, "bytes": 48813, "sha256": "b384223ababe92ca8d494d3aa81e072434db419ada5d6068adde26247172415c"},
       {"file": "shrikebill_fast.spef", "kind": "spef", "corner": "fast_1p32V_m40C", "mode": null, "bytes": 42363565, "sha256": "d80bae497b5176952a39d13614763d8cbdab9868dc2a21056b100dd4f66e3e61"},
       {"file": "shrikebill_func.sdc", "kind": "sdc", "corner": null, "mode": "func", "bytes": 19145, "sha256": "4375946148480352d1898e815b0232f5d51e44d3686c7e525e1625aae5f41c27"},
       {"file": "shrikebill_pg.v", "kind": "netlist_with_supplies", "corner": null, "mode": null, "bytes": 6984189, "sha256": "cfe14c35b108fe01983e2fb7a35ef051ee9f640a0d2de445220888bc8279b0da"},
       {"file": "shrikebill_shift.sdc", "kind": "sdc", "corner": null, "mode": "shift", "bytes": 13230, "sha256": "d3d0c8413a76c306f37bc3c18a873609b334ebdb5e83bbca971ed6920a251259"},
       {"file": "shrikebill_slow.lib", "kind": "liberty", "corner": "slow_1p08V_125C", "mode": null, "bytes": 49101, "sha256": "0fc7fec31c283cf50713f2c938397920f87d70fe3df163db36ac3dd41d41349d"},
       {"file": "shrikebill_slow.spef", "kind": "spef", "corner": "slow_1p08V_125C", "mode": null, "bytes": 42363565, "sha256": "a4a2039a26777c68768a14cd30e8f9264e12afde505046793b9002a7105ad1fd"},
       {"file": "shrikebill_tap.sdc", "kind": "sdc", "corner": null, "mode": "tap", "bytes": 19128, "sha256": "ecb3fed44a9c1e023a2731fb5ac8da02af2cf593598ef2e5cbeda36555620caa"},
       {"file": "shrikebill_typ.lib", "kind": "liberty", "corner": "typ_1p20V_25C", "mode": null, "bytes": 48894, "sha256": "15f0bd95f8d88d79a3217476cb45d3dc83544ee31d49eb25ffa1ac042e12e16d"},
       {"file": "shrikebill_typ.spef", "kind": "spef", "corner": "typ_1p20V_25C", "mode": null, "bytes": 42363562, "sha256": "a0a175ac33023cf38b65a62663466d3d66d50ac63f2c145e8e6648e81fc7c20e"}
     ]
   }

7 Not run or left open
======================

* The hand-off views were not read back by any tool, and the GDS was read
  only by the sign-off command's DRC and LVS.
* The simulations of ``make test-final`` have no delays.
* The thin flow margins of the ECO (shift +0.010 ns, hold +0.012 ns) and
  sign-off's (+0.040 ns and +0.044 ns) were not widened, since both meet
  their limits.
* The bench comment in ``test_entry`` names 493 flops as the longest chain,
  the figure of the earlier chain table. Run 010's chains hold up to 498
  flops, which the flush of 1,200 cycles and the check from cycle 600
  cover.
* CI's steps ran on clean clones of commits d6061d1 and 0c4e995 with an
  empty home folder and passed 5 of 5 (762 and 882 s on 4 threads).
