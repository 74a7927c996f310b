=========================
Run 011: release 1.1 run
=========================

1 Changes since run 010
=======================

Release 1.1 adds decoupling and spare cells to the layout, a metal-programmable
IDCODE version, production test with the layout's delays and a read-back of
the hand-off views, and answers the review of release 1.0 (CR-18 to CR-22).
Three trial builds of the same flow, before this run, found three more causes,
fixed before the run started.

=====================================  ==========================================  ===========
Cause                                  Fix                                         Row
=====================================  ==========================================  ===========
The flow read the kit's cell Liberty,  the flow, mode constraints and views read   CR-24
sign-off the platform's                the platform's cell Liberty again
Functional hold repair put four delay  the trunks are held in the functional      CR-25
cells on an ``adc_data`` trunk (shift  modes, and a pin on a trunk gets a branch
setup -1.37 ns after the tree stage)   buffer first
An xnor2_1 on a detoured net at        the ECO buffers a standard-cell driver     ECO
2.63 ns slew against 2.51 ns           that stays over its limit on extracted
(sign-off ``electrical``)              wire
``scan_lockup_2_1`` enable at 152 ps   the ECO's enable buffer stands halfway     ECO
against 150 ps (sign-off ``clocks``)   between tree driver and latch
The scan enable was untimed, and a     the tester drives it 4 to 12 ns after the  CR-26
change on the clock edge broke the     rising edge, ``make check-scan-enable``
fast capture (``make test-sdf``)       times that window
=====================================  ==========================================  ===========

One trial build folder was taken through the flow and restarted from the
changed stage after each fix. The placement stage stopped on four faults of
the new spare and revision code (a placement status name, the spares'
supply pins, BIST enable drivers split by timing-driven placement, and a
cluster start outside its row segment), and the grid pitch was set there.
The tree stage then showed CR-25 twice: first as the shift loss above, and,
once the trunks were held, as a func hold of -1.59 ns at the scan input of
a chain head on a trunk, which the branch buffer then cured. The trial ran
on to the views, and sign-off on its layout gave DRC with density, LVS 27
of 27, power, IR drop, gatesim 24 of 24, equivalence, structure, crossings
and placement passing, routing open on the ``tool:`` row, and electrical
and clocks failing on the two ECO causes above. The ECO of the fixed
commit, run on that trial's routed database, then passed sign-off's
``electrical`` (46 of 46) and ``clocks`` (43 of 43).

2 How the run was made
======================

``make signoff`` started from an empty build folder at commit f66cbf4 on 8
threads with an empty home folder. Two earlier starts, at 8310e0e and
2da54c3, were stopped at global routing and at placement when the ECO
causes above were found on the trial. No commit changed a design or flow
input while the run was building. The stages took 70 s (synthesis), 306 s
(placement), 53 s (scan), 708 s (clock trees), 885 s (global routing),
2,743 s (detailed routing), 1,960 s (ECO), 101 s (final), 418 s (GDS) and
69 s (views), longer than run 010's because the trial's sign-off ran beside
them.

The make signoff started at f66cbf4 stopped once every stage was built, at
the hand-off manifest, which knew no kind for the new spare map. Commit
efec5b3 adds that kind and changes nothing else. ``make signoff`` was then
started again in the same build folder at efec5b3, every stage reported
its inputs unchanged, and the hand-off, the sign-off command, the own checks
and the read-back ran at efec5b3. The layout is therefore the one built from
an empty folder at f66cbf4, and the stage hashes show that efec5b3 would
have built the same files. The hand-off manifest names efec5b3, clean.

3 Flow figures
==============

The flow's own figures of runs 010 and 011 are compared below. Slacks are
at the slow corner for setup and the worst of both corners for hold.

=========================================  ==================  ==================
Figure                                     Run 010             Run 011
=========================================  ==================  ==================
Cells after synthesis                      46,710              47,301
Utilization of the L (placed)              52.8%               53.7% (spares 0.6)
Spare clusters and cells                   none                35, 490 cells
Clock-tree cells                           1,892               1,913
Hold-cell share (tree report)              1.98%               2.07%
Worst setup, tree stage, all modes         -0.146 ns           +0.055 ns
Worst setup, global route, all modes       +0.054 ns           +0.030 ns
Register setup, global route, ``func``     +0.198 ns           +0.386 ns
Worst hold, global route, all modes        +0.052 ns           +0.059 ns
Global-route overflow                      0                   0
Detailed routing                           1,482 s, 0 viol.    2,743 s, 0 viol.
Extracted setup before the ECO, ``func``   +0.320 ns           +0.143 ns
Extracted setup before the ECO, ``shift``  +0.049 ns           +0.096 ns
Extracted hold before the ECO              +0.020 ns           -0.016 ns
ECO edits                                  11 cells added,     14 cells added,
                                           1 resized, 21 nets  2 resized, 32 nets
Extracted setup after the ECO, ``func``    +0.320 ns           +0.120 ns
Extracted setup after the ECO, ``shift``   +0.010 ns           +0.080 ns
Extracted hold after the ECO               +0.012 ns           +0.041 ns
Standard-cell area, final                  640,681 um2         652,039 um2
Decap cells, final                         none                34,095, 388,508 um2
=========================================  ==================  ==================

The flow now reads the cell Liberty that sign-off reads (CR-24), so its
extracted figures are to be compared with sign-off's below directly; run
010's flow read the kit's copy and showed func at +0.320 ns where sign-off
read +0.388 ns. The ECO was triggered by a fast hold of -0.016 ns in the
functional modes, five pins over their slew or load limit and one lockup
enable. It buffered the enable of ``scan_lockup_2_1`` halfway from its tree
driver, buffered the xnor2_1 on the detoured net, added eleven slew buffers
and one hold buffer, and left no pin over its limit.

4 Sign-off
==========

The sign-off command ran on 8 threads beside the own checks and ended in
SIGNOFF OPEN, with 29 checks passed, ``routing`` open on its ``tool:`` row
alone, and frozen, rebuilt, levels and record not applicable. ``faults``
passed 12 of 12 planted faults; the three marked for a release were not
planted. Its last lines were:

::

   PASS  drc          3 of 3 items passed, 2810 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       12 of 12 items passed, 424 s
           note: 3 faults are planted only at a release
   SIGNOFF OPEN shrikebill (not signed off): 29 passed; open: routing; not
     applicable: frozen, rebuilt, levels, record

The figures of runs 010 and 011 are compared below.

=========================  ===========================  ===========================
Check                      Run 010                      Run 011
=========================  ===========================  ===========================
slack, setup               +0.040 ns (shift, slow);     +0.080 ns (shift, slow);
                           +0.388 ns in func            +0.120 ns in func
slack, hold                +0.044 ns (func, fast)       +0.041 ns (func, fast)
clocks                     pass, 125 ps worst slew      pass, 119 ps worst slew
electrical                 pass, 46 of 46               pass, 46 of 46
gatesim                    24 of 24                     24 of 24
drc                        pass, density included       pass, density included
lvs                        27 of 27                     27 of 27
power                      62.54 mW                     63.04 mW (leakage 0.034 mW)
ir                         0.49% VDD, 0.54% VSS         0.56% worst (6.73 mV)
cells after synthesis      46,684                       47,275
signal wire                2,118,700 um                 2,151,120 um
mutants, coverage          90.0/95.0%, 99.5/97.2%       90.0/95.0%, 99.5/97.3%
faults                     not applicable               12 of 12
=========================  ===========================  ===========================

The worst setup path runs from ``adc_data[6]`` to the scan input of
``fall_launch[11]`` in shift, at +0.0805 ns, and the worst func setup path
from ``bank_dump[1]`` to ``inst_mag[23]`` in the path estimator, at
+0.1204 ns. The worst hold is +0.0407 ns at the fast corner, on the LMS
read address ``rd_addr[8]`` into ``dl_copy[1]``. The flow's extracted
figures equal sign-off's to the picosecond, since both read the same cell
Liberty (CR-24). The power figure holds the leakage of the decap cells, about
24 uW at the typical corner. Sign-off's clock_skew figure, which it does
not judge, reads 1.022 ns, and its judged port skew 0.279 ns.

5 Own checks and production test
================================

The own checks ran from the same ``make signoff`` on the final layout and
netlist, and all passed.

=========================================  =====================================
Check                                      Result
=========================================  =====================================
Floorplan                                  44 of 44, 53.7% of the L, 35 spare
                                           clusters, 1.16%, farthest row point
                                           290 um, four revision pairs
Macro input observation, scanned netlist   18 of 18 faults in their flops
Scan chains, final database                8 chains, 3,982 cells, 12 latches,
                                           35 spare flops outside
``make test-final`` (zero delay)           passed, clean session and nine
                                           forced faults each on its own macro
``make test-sdf`` (slow and fast)          scan, BIST and TAP pass at both
                                           corners
``make bench-random``                      45 of 45 runs from random state
Reset, RTL, synthesized, final netlist     pass
Skew                                       0.581 ns worst (clk, shift and
                                           capture, slow), tck 0.235 ns
Hold cells                                 2.46% of cell area
Top layer                                  38 port pins, 0 signal shapes above
                                           Metal5
Scan enable window, 4 to 12 ns             pass at slow and fast
``make check-handoff``                     pass, flat slack equal to sign-off's
                                           in all 20 figures
=========================================  =====================================

``make handoff`` wrote its manifest at commit efec5b3, clean, with 18 files.
The final layout is pictured in ``runs/final_011.png``, where the decap
cells fill the rows between the logic.

6 Not run
=========

The three faults marked ``release = true`` (``scan_outputs_tied``,
``observer_input_tied`` and ``sdf_scan_clock_to_q``) were not planted in
this run, which was not a ``--release`` run. Each was seen to fail once on
release 1.0's build, outside this run (own-checks record, sections 2.13 and
3.3). The scan enable check has no planted fault. ``make check-handoff``
compares no typical-corner view, and the SPEF damage of the hand-off check
was not repeated on run 011's folder. Icarus does not evaluate timing
checks, so ``make test-sdf`` sees a timing violation only where it changes a
strobed value. The macro input observation does not count run 011's
unobserved buffers.
