==========
Run table
==========

Every run that decided something is listed below with the stage it reached.
Slacks are at the slow corner in ``func`` with 5% OCV and 3% setup
uncertainty, from the flow's own timing (ideal clocks before the clock tree).
Area is standard-cell area without pads and macros. Runs 003 and 004 give
the figures at global routing after repair with propagated clocks, the
worst hold of both corners, and the detailed router's violation count.
Run 005 gives the sign-off command's figures on the extracted layout: the
worst register setup in ``func`` at the slow corner, the worst hold of
every mode and corner, and the count of DRC markers. Run 006 gives the
sign-off groups that were run on it (no DRC), with the flow's extracted
total negative slack. Runs 007, 008 and 010 give the sign-off command's
figures of the whole run: the worst register setup in ``func`` at the slow
corner, the worst hold of every mode and corner and the DRC count, with
the flow's final standard-cell area. Run 009 was stopped at the clock-tree
stage. Run 012 gives the same figures for the metal-only revision of run
011's layout (release 1.2), and run 013 the same for the first build of
release 2.0, from the RTL, whose stages ran at 58b2745 and whose ``make
signoff`` ran at 7da7b3b. Run 014 rebuilt release 2.0 with the scan enable
in its 16 ns window; its stages ran at 0c499e1, its ``make signoff`` at
28c600d, and its main sign-off again at b7473f1, whose figures are given.

=====  ========  =================  =========  ==========  =========  =========  ========  ===========  ===================================
Run    Commit    Stage reached      WNS (ns)   TNS (ns)    Hold (ns)  Overflow   DRC       Area (um2)   Record
=====  ========  =================  =========  ==========  =========  =========  ========  ===========  ===================================
001    cb2d1d1   synthesis x3       n/a        n/a         n/a        n/a        n/a       490,639      ``001_trial_synthesis.rst``
002    39d609f   placement          -0.264     -1.626      not run    not run    not run   585,022      ``002_placement.rst``
003    765ae76   global route       -1.422     -24.618     +0.050     0          not run   623,513      ``003_clock_tree_and_routing.rst``
004    184e93e   detailed route     -0.988     -7.135      +0.050     0          0         633,166      ``003_clock_tree_and_routing.rst``
005    2c47182   sign-off           -0.392     -5.013      -2.457     0          13        637,457      ``005_first_signoff.rst``
006    9eb59fa   sign-off groups    -0.490     -8.212      -0.051     0          not run   637,872      ``006_mode_repair.rst``
007    7a1fe86   sign-off           +0.239     0.000       +0.034     0          0         636,987      ``007_closure.rst``
008    d6061d1   sign-off           +0.388     0.000       +0.073     0          0         640,683      ``008_release_attempt.rst``
009    6105c88   clock trees        n/a        n/a         n/a        n/a        n/a       n/a          ``008_release_attempt.rst``
010    d98658a   sign-off           +0.388     0.000       +0.044     0          0         640,681      ``010_release.rst``
011    f66cbf4   sign-off           +0.120     0.000       +0.041     0          0         652,039      ``011_release.rst``
012    e2d8ea1   revision sign-off  +0.130     0.000       +0.044     0          0         652,039      ``012_revision.rst``
013    7da7b3b   sign-off           +0.348     0.000       +0.062     0          0         699,130      ``013_release.rst``
014    b7473f1   sign-off           +0.371     0.000       +0.051     0          0         699,214      ``014_scan_enable.rst``
=====  ========  =================  =========  ==========  =========  =========  ========  ===========  ===================================
