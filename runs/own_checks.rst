==============================
Own checks against bad inputs
==============================

1 Scope
=======

The project's own checks cover what the ``signoff`` command does not measure.
Each was run once on a deliberately broken input, where it must fail with a
clear message, and once on the good input of the build at commit 765ae76,
where it must pass. The production-test simulations of sections 2.7 and 2.8
were checked the same way on the build of commit 790947a, and the macro
input observation of section 2.9 on run 006's scanned netlist. The broken inputs
were made in a scratch folder outside the repository from copies of the stage
outputs and of the testbenches, and are not kept. Every run used at most four
threads.

The checks and their inputs are listed below.

==========================  ====================================  ======================================
Check                       Checks                                Good input
==========================  ====================================  ======================================
``check_floorplan.tcl``     utilization of the L, notch, macros,  ``placed.odb``
                            keep-outs, pad sides, routing layers
``scan_chains.tcl``         chain structure, lockup latches,      ``scanned.odb``, ``final/final.odb``
                            lengths, tester description
``scan_shift_sim.tcl``      shift through every chain in Icarus,  ``scanned.v`` and its description,
                            one capture against the netlist       ``final/final.v`` against ``scanned.v``
                            before layout
``scan_shift_sim.tcl``      with ``-observe``, a trace of every   ``scanned.v`` of run 006 and its
                            observed macro input and one capture  description
                            for each of 18 stuck faults
``tap_bist_sim.tcl``        TAP session, BIST of every macro,     ``scanned.v``, ``final/final.v``
                            a stuck bit on one macro's read data
``reset_xcheck.sh``         no unknown output after reset         RTL and ``synth/1_synth.v``
``clock_skew.tcl``          arrival spread per domain, 0.6 ns     ``cts.odb``, placement parasitics
``hold_buffers.tcl``        hold cells under 8% of cell area      ``cts.odb``
``check_top_layer.tcl``     no signal wire or via above Metal5    ``final/final.odb`` of run 006
``bench_random.tcl``        testbench with assertions from        RTL of commit 0a87b7f
                            random initial states
``check_handoff.tcl``       hand-off views timed flat against     ``handoff/`` of run 010 with its timing
                            sign-off, timing views as cells,      models rebuilt, the sign-off report
                            LEF pins on the GDS                   of run 010
``test_sdf.tcl``            scan, BIST and TAP runs with the      ``final/final.v`` of run 010 and the
                            layout's delays at both corners       SDF written from its SPEF
``scan_enable_timing.tcl``  setup and hold of the scan enable in  ``final/final.v`` and SPEF of run 010
                            its tester window, both corners
``check_floorplan.tcl``     spare clusters, share and reach, the  ``placed.odb`` of the trial build of
                            revision tie pairs                    release 1.1
==========================  ====================================  ======================================

2 Results
=========

2.1 Floorplan
-------------

A copy of ``placed.odb`` had ``dl_copy[1]`` mirrored to MY and the flop
``u_core.dp_reset`` moved to (1899.68, 1899.62) um, inside the notch. The
check failed on both faults and on the halo and spacing that the mirrored
macro broke.

::

   FAIL  notch_instances        1 instances inside
   FAIL  orient:u_core.u_delay_line.dl_copy\[1\].u_sram.u_macro MY
   FAIL  macro_spacing          0.0 um between ...dl_copy\[0\]... and ...dl_copy\[1\]...
   32 passed, 5 failed

On ``placed.odb`` it printed ``37 passed, 0 failed`` in 7 s.

2.2 Scan chains
---------------

A copy of ``scanned.odb`` had the scan input of chain 2's cell 100
(``u_core.u_coeff_bank.taps[2].coef[17]``) disconnected.

::

   2          100 rise          1       2236        547  tck clk
   FAIL  chain 2 does not end on dac_data[2]
   FAIL  register u_core.dp_reset$_DFF_PN1_ is in no chain
   scan chains: FAIL (396 findings)

On ``scanned.odb`` it traced 3,950 scan cells and 12 lockup latches and printed
``scan chains: PASS`` in 1.3 s. A missing database stops the script with
``[ERROR ORD-0007]`` and exit status 1.

The script was changed in two ways. The description's path can be set by
``DESCRIPTION``, so that a check of another database does not overwrite the
build's own description. The description now gives the tester timing of the
scan pins and a column of cycles from driving a bit to strobing it, which is
one less than the length for a chain that starts with falling-edge flops.
Note that the scan stage writes only ``reports/scan.txt``. The file
``scan_chains.txt`` is written by this script (``make check-scan``).

On ``final/final.odb`` of commit 790947a the script first failed on a good
layout. It traced chains of 3 to 374 cells and named every tree ``clk``,
because hold repair had put 226 delay cells (``sg13g2_dlygate4sd3_1``) in
front of scan inputs, the clock tree stage had put two buffers ahead of each
clock switch, and 15 delay cells of the DAC hold now lie between each chain's
last flop and its pad. The trace now passes delay cells as buffers, the tree
name is looked up through buffers, and neither kind counts toward the eight
gates allowed to the scan output. A buffer whose output is unconnected ends
the trace instead of stopping the script with a Tcl error. On ``final.odb``
the script then traced the same 3,938 cells in the same order as on
``scanned.odb`` and printed ``scan chains: PASS``.

A copy of ``final.odb`` had the output of ``hold15963``, the delay cell in
front of ``u_core.u_path_estimator.mag_step[14]`` in chain 3, and of
``dac_delay14912`` on the way to ``dac_data[5]`` disconnected.

::

   3          374 rise          1       7652        636  ring_clk clk
   FAIL  chain 3 does not end on dac_data[3]
   FAIL  chain 5 does not end on dac_data[5]
   scan chains: FAIL (121 findings)

2.3 Scan shift simulation
-------------------------

The testbench was brought to the tester timing of the scan pins. A cycle starts
at the rising edge of ``clk``, the inputs and ``rst_n`` change 16 ns after it
and the outputs are strobed 24 ns after it, 16 ns before the next rising edge.
Before, the inputs changed 10 ns before the rising edge, which the constraints
do not allow. With the new timing the five chains that start with falling-edge
flops deliver a bit one cycle earlier than their length, so the cycle count is
now read from the description and checked for every chain. Test entry follows
the integration notes (240 ns wait, ``rst_n`` low for 240 ns with ``clk``
running), ``trst_n`` is held low, and ``dac_data[11:8]`` is checked for 0 at
every strobe in shift. The ``rst_n`` pulse between load and unload is kept. It
lasts six cycles with ``clk`` held low up to the cycle in which ``rst_n``
rises, and the unload checks the reset value of every flop.

Three broken inputs were run. The first netlist bypasses chain 3's cell 200,
the second swaps chain 5's falling-edge cell 1 with its rising-edge cell 20,
and the third run gives the good netlist a description with the old rule of
as many cycles as flops.

::

   flush: chain 3 bit of cycle 0 expected 0, seen 1 in cycle 494
   scan shift: FAIL, 104 mismatches, 0 strobes with dac_data[11:8] not 0

   flush: chain 5 bit of cycle 1 expected 1, seen 0 in cycle 494
   scan shift: FAIL, 90 mismatches, 0 strobes with dac_data[11:8] not 0

   chain 0: 494 cells, bit strobed 494 cycles after it is driven, 99 mismatches
   scan shift: FAIL, 490 mismatches, 0 strobes with dac_data[11:8] not 0

On ``scanned.v`` with the description of ``scanned.odb`` every chain passed.

::

   chain 0: 494 cells, bit strobed 493 cycles after it is driven, 0 mismatches
   chain 1: 494 cells, bit strobed 494 cycles after it is driven, 0 mismatches
   scan shift: PASS
   simulation took 94 s

The whole script took 94 s of wall time on one core, of which cell models and
compilation take less than a second. Two other runs of the same netlist took
71 s and 114 s while other jobs shared the machine. A missing netlist or
description now prints ``scan shift: FAIL, no file`` instead of a Tcl error,
a description without eight chains fails, the simulator runs under a one-hour
timeout, and a simulation that ends without a result line fails.

2.4 Reset check
---------------

A copy of ``synth/1_synth.v`` had the reset of ``u_core.u_reg_ring.dp_hold``
tied high, and an RTL copy had its reset branch hold the old value.

::

   reset_xcheck: dac_data is xxxxxxxxxxxx at 495.5 ns after rst_n release
   reset_xcheck: FAIL, 5024 unknown samples

   reset_xcheck: dac_data is xxxxxxxxxxxx at 4980.5 ns after rst_n release
   reset_xcheck: FAIL, 539 unknown samples

The good netlist passed in 8 s and the RTL of commit 765ae76 in 1 s, with
``dac_clk``, ``dac_data``, ``ring_out`` and ``tdo`` known from 437.5 to
5518.9 ns after the release of ``rst_n``. The script was not changed.

2.5 Clock skew
--------------

The final database does not exist yet, so the check read ``cts.odb``. The
script gained two settings for this: ``ODB`` selects the database, and
``PARASITICS=placement`` estimates the wires from placement instead of
reading the extracted SPEF pair. The default stays the final database with
its SPEF, and a SPEF that does not read cleanly against the database now
fails the run. The output also gives the number of register clock pins that
no clock reaches in the mode (320 in ``func``, the BIST capture flops behind
their gated clock).

A copy of ``cts.odb`` had an ``sg13g2_dlygate4sd3_1`` inserted between the
leaf net ``clknet_leaf_291_core_clk_regs`` and the clock pin of
``u_core.u_delay_line.dl_copy[1].read_data[18]``.

::

   func     clk       slow       3221     2.285     3.345     1.061  FAIL
            latest   u_core.u_delay_line.dl_copy[1].read_data[18]$_DFF_PN0_/CLK
   FAIL  func: 1 domain and corner pairs spread over 0.6 ns

Two further inputs failed as they should. A directory without the SPEF pair
gave ``FAIL  func: no extracted parasitics``. A SPEF pair written by
``estimate_parasitics -spef_file`` for ``cts.odb`` gave over 1,000 reader
warnings, because nets that share a name with an instance (``dac_delay*``)
make its internal nodes look like pins, and the run failed with ``does not read
cleanly``.

On ``cts.odb`` with placement parasitics the results of each mode are given
below. They are estimates before routing.

=========  ==============================  =========  ======
Mode       Largest spread                  Corner     Result
=========  ==============================  =========  ======
func       0.480 ns (``clk``)              slow       PASS
bist       0.480 ns (``clk``)              slow       PASS
tap        0.480 ns (``clk``)              slow       PASS
shift      0.940 ns (``clk``, all trees)   slow       FAIL
capture    0.940 ns (``clk``, all trees)   slow       FAIL
=========  ==============================  =========  ======

In shift and capture the latest pin is the lockup latch ``scan_lockup_3_0``
on the ``ring_clk`` tree. Without the lockup latches the spread is still
0.784 ns, with ``u_core.u_reg_ring.u_ring_shifter.frame[15]`` latest, so the
trees behind the clock switches arrive late against the register tree at the
slow corner. The fast corner stays at 0.421 ns. This is a finding against the
0.6 ns skew limit in shift, to be measured again on the final database.

2.6 Hold buffers
----------------

A copy of ``cts.odb`` had all 5,207 buffers renamed ``hold900000`` onward.

::

   hold cells                               6024
   hold cell share                         10.82 %
   FAIL  hold cells take 10.82 % of standard cell area, limit 8.0 %

On ``cts.odb`` the check printed ``PASS  hold cells take 2.14 % of standard
cell area`` for 818 cells in 1 s. The clock tree stage reports 1.70%, because
it does not count the 168 ``dac_delay`` cells ahead of the converter output
pads, which this check counts. The script was not changed.

2.7 TAP and memory BIST simulation
----------------------------------

``tap_bist_sim.tcl`` simulates the netlist in Icarus with the cells taken from
the kit's Liberty and the kit's behavioral SRAM models, and drives only the
chip pins at the tester's JTAG timing. The model files are now written by
``sim_models.tcl``, which the scan shift simulation shares. The checks and the
session are described in the production test record
(``runs/production_test.rst``).

The broken inputs and the checks that failed on them are listed below. Copies
N1 to N3 are of ``scanned.v`` and run with the testbench unchanged. Copies T1
to T4 are of the testbench and run on ``scanned.v``. T2, T3 and N3 stopped
after the TAP checks, so they count 19 checks instead of 32.

====  ====================================================  ===========================================
Copy  Change                                                Checks that failed
====  ====================================================  ===========================================
N1    ``dl_copy[2]`` port B read data bit 5 held at 1,      ``dl_copy[2] passes``, ``BIST_RESULT reads
      ``tdo`` pad enable tied high                          0000001``, both checks that ``tdo`` floats
N2    ``tdo`` pad data tied to x                            30 of 32, ``tdo never x`` with 608 strobes
N3    D of the TAP's ``dr_shift[0]`` tied low               17 of 19, BYPASS and all 12 unknown codes
T1    IDCODE 0x1EC00003, IR capture 0011, BIST_START        10 of 32, each of the changed expectations
      capture 1, result read at 150 us, the ``dl_copy1_b``
      fault forced on ``dl_copy[0]``
T2    four tms ones instead of five                         ``five tms ones reset the TAP to IDCODE``
T3    ``trst_n`` pulse left out                             ``trst_n resets the TAP to IDCODE``
T4    first BIST_RESULT read 185 us after the start         ``reads 0 while the BIST runs``, ``stays 0
                                                            for 170 us``
====  ====================================================  ===========================================

Some of the lines printed are quoted below.

::

   BIST_RESULT 0001001 read at 181.2 us after BIST_START
   FAIL  dl_copy[2] passes
   FAIL  tdo floats at all 310 strobes outside them: 310 driven
   tap bist: FAIL, 4 of 32 checks

   FAIL  five tms ones reset the TAP to IDCODE: read 0xzzzzzzzz
   tap bist: FAIL, 1 of 19 checks

   FAIL  trst_n resets the TAP to IDCODE: read 0x00000000
   tap bist: FAIL, 1 of 19 checks

   BIST_RESULT 0000011 read at 184.8 us after BIST_START
   FAIL  dl_copy[0] passes
   FAIL  dl_copy[1] fails with its forced fault
   FAIL  BIST_RESULT reads 0000101: read 0000011

The first version of the ``trst_n`` check passed on T3. It held ``tms`` high
for five cycles after the release, as the interface specification advises a
host, and that alone resets the TAP. The check now keeps ``tms`` low after the
release and failed on T3 as shown. With that change the clean run and the
``dl_copy1_b`` run on ``scanned.v`` passed 32 of 32 checks in 363 s and
261 s, on a machine shared with the flow run.

2.8 Scan capture
----------------

The scan shift simulation now ends with one capture. Every chain is loaded
from a seeded generator, scan enable is low for one tester cycle, and the
unload strobes every cell. Given a reference netlist, the script first
simulates it with the same description and pattern and then requires the
netlist under test to give the same response, except where the reference
reads an unknown value. Bits driven after the capture cycle must come out as
driven, and at least one cell must change in the capture.

Three broken inputs were run against the response of ``scanned.v``. S1 is a
copy of ``scanned.v`` in which the inverter in front of
``u_core.u_lms_lane.product_ii[0]`` became a buffer. S2 and S3 are testbench
copies that keep scan enable high in the capture cycle, and low for two
cycles instead of one.

::

   capture: chain 0 strobe 151 after the capture expected 0, seen 1
   scan capture: FAIL, 2071 strobed bits changed by the capture, 1 mismatches
                 against the reference, 0 shift errors after the capture, 0 strobes
                 with dac_data[11:8] not 0

   scan capture: FAIL, 0 strobed bits changed by the capture, 1894 mismatches
                 against the reference, 0 shift errors after the capture, ...

   capture: chain 0 bit of cycle 590 expected 0, seen 1 after the capture
   scan capture: FAIL, 2131 strobed bits changed by the capture, 1525 mismatches
                 against the reference, 6 shift errors after the capture, ...

The flop sits 342 cells from the scan input of the 493-cell chain 0, so its
bit leaves at strobe 151, as reported. A reference response of the wrong
length was tried only on a ten-flop test model with the chip's ports, where
it failed with ``the reference response holds 3 strobes, not 12``.
``scanned.v`` against itself gave ``2072 strobed bits changed by the capture,
3782 compared, 178 unknown in the reference`` in 134 s and 145 s.

2.9 Macro input observation
---------------------------

With ``-observe``, ``scan_shift_sim.tcl`` traces every observed macro input
to its pins and then simulates one capture for each of 18 stuck faults
against the same capture without a fault. The method and the results on the
good input are in the production test record (sections 1.4 and 2.4).

Three broken inputs were run with run 006's chain description. B1 is a copy
of ``scanned.v`` in which D of the write observer's ``parity[7]`` is tied low
instead of taking its XOR chain, so the flop that folds ``A_DIN[13]`` of the
copies no longer sees it. B2 is a copy in which the XOR cell that reads
``A_DIN[13]`` (``chain[7].link[2]``) takes the net of ``A_DIN[12]``
(``net11847``). T2 is a copy of the script that forces ``net11850`` for the
``A_DIN[13]`` fault instead of the fault net ``net11853``. ``net11850`` is
the output of the buffer between the observer's branch and the pins of
``dl_copy[0]`` and ``dl_copy[2]``, which no observer reads.

::

   macro observe: FAIL, write bit 23 reads net11847, which does not reach
                  A_DIN[13] of u_core.u_delay_line.dl_copy[0].u_sram.u_macro

   observe: dl_copy[*] A_DIN[13] stuck at 1 changes 0 unloaded bits
   observe: dl_copy[*] A_DIN[13] FAIL, the observation flop at chain 0 cell 143 does not change
   macro observe: FAIL, 17 of 18 faults change their observation flop

B2 stopped in the trace after 3 s, before any simulation. B1 and T2 printed
the second group of lines, with the other 17 faults passing as on the good
input, in 12 min 18 s and 11 min 20 s, and both exited with status 1. The
good input passed 18 of 18 faults (production test record, section 2.4).
T2 also shows that a fault below the branch is not seen. Without
``-observe`` the script still ran as before on the same netlist and printed
``scan shift: PASS`` and ``scan capture: PASS, 2072 strobed bits changed by
the capture, not compared`` in 223 s.

2.10 Signal wiring above Metal5
-------------------------------

The ports on the bond pads lie on TopMetal2, so the sign-off routing check
flags every signal pad, and this check stands in for it on the router's
wiring. A copy of run 006's final database with one TopMetal1 wire added to
``tdi`` failed, with openroad exiting 1.

::

   tdi  wire  TopMetal1  999.180 399.180 um
   FAIL  1 signal wire or via shapes above Metal5

On run 006's final database it read 45,431 signal nets and 576,102 wire and
via shapes, listed the 38 port pins above Metal5 without judging them, and
passed in 15 s.

2.11 Testbench from random initial states
-----------------------------------------

``make bench-random`` builds the testbench on the RTL in Verilator with
assertions on and runs nine short runs from random initial states
(``+verilator+rand+reset+2``), on seeds 1 to 5. The RTL before the change
failed at the first ``clk`` edge on seeds 3 and 5, before the reset had
reached the flops.

::

   test=workload seed=3         FAIL    0.01 s  [6000] %Error: path_estimator.sv:783: Assertion failed in
                                                shrikebill_tb.dut.u_core.u_path_estimator.corr_even_one_access: 'assert' failed.
   bench random: FAIL, 4 of 10 runs

The bench drives ``rst_n`` low from time 0. Where the simulator starts
``rst_n`` at 0, there is no falling edge, so the reset synchronizers and all
other flops keep their random values until the first ``clk`` edge. The
assertions were disabled only while the synchronized reset was low, and at
that edge they judged random state. Each of the 16 assertions now also
waits for a flag that is set at the first clock edge with the reset low.
The flag and the assertions are placed under ``ifndef SYNTHESIS``, which
the sign-off ``design`` check accepts as a region for assertions. A flat
generic synthesis with ``read_slang`` gave byte-identical netlists of
32,199 cells before and after the change, both with ``SYNTHESIS`` defined,
as the flow reads the RTL, and without it.

A copy of the sources with ``tests/faults/corr_bank_collision.patch``
applied moves the first accumulate write of each correlator bank onto the
read of the third lag. ``make bench-random-fault`` builds that copy and
runs the workload on seed 3, which failed at the first accumulate slot.

::

   test=workload seed=3         FAIL    0.03 s  [5171000] %Error: path_estimator.sv:794: Assertion failed in
                                                shrikebill_tb.dut.u_core.u_path_estimator.corr_even_one_access: 'assert' failed.
   bench-random-fault: PASS, tests/faults/corr_bank_collision.patch is reported

The results before and after the change are listed below.

=========================  ========================  ========================
Input                      Before                    After
=========================  ========================  ========================
RTL, seeds 1 to 5          4 of 10 runs fail at      45 of 45 runs pass
                           6 ns (seeds 3 and 5)
RTL with the fault patch   not run                   fails, as it must
=========================  ========================  ========================

The build took 117 s on two threads and each run 0.12 s to 0.61 s, so the
whole target took 2 min 14 s. Without ``PDK_ROOT``, or with no test or
seed given, the script fails with a message before it builds anything.

2.12 Hand-off views
-------------------

``make check-handoff`` reads the hand-off folder back with OpenSTA and
KLayout, with the checks and tolerances of the Shrikebill-EC Integration
Notes (section 7.2). Three copies of run 010's folder were damaged by the
scripts in ``tests/faults``. The first took the fast view's output pins from
the slow view, the second made the slow SPEF's net ``pad_adc_data_6\.p2c``
ten times heavier, and the third moved the LEF pin ``tdo`` 10 um east. Each
failed on its own fault, in addition to the findings of the good folder.

::

   FAIL  fast view tdo latest 6.5888 ns is 1.00 of the slow view's 6.5888 ns, above 0.70
   ring_out        latest     2.5282      6.1721      +3643.9   50.6       FAIL

   shift     slow_1p08V_125C   -0.2511    0.0396     -290.7   0.1968     0.1968     +0.0     FAIL

   tdo              SIGNAL      1     1  TopMetal2                   0        1  FAIL
         TopMetal2 rect 1880 70 1950 140 not covered by metal

A report without ``setup_slack_shift_fast_1p32V_m40C_ns`` and a missing
report both failed, with ``FAIL  sign-off report holds no
setup_slack_shift_fast_1p32V_m40C_ns`` and ``FAIL  no sign-off report``.

On run 010's own folder the flat timing matched all 20 sign-off figures to
0.0 ps and the layout passed, but the check failed on the timing models
(``check-handoff: FAIL (96 findings, 165 s)`` with two jobs). The models had
been written with the kit's cell Liberty, while sign-off times with the ORFS
platform's copy. They gave ``dac_clk`` an arc against itself, which the
Liberty reader refused, so a generated ``dac_clk`` had no latency, and they
held the scan-input bounds of ``adc_data[0]`` to ``adc_data[7]`` with the
clock latency folded in.

::

   FAIL  view_func_slow: Warning 1212: shrikebill_slow.lib line 143, timing group from output port.
   FAIL  view_func_slow: Warning 1062: generated clock dac_clk source pin dac_clk missing paths from master clock adc_clk.
   dac_data[0]     setup      16.1735     11.3397     -4833.8   300.4      FAIL

``flow/views.tcl`` now writes the models from the platform's cell Liberty
with the changes of the Integration Notes (section 7.1). The three models
were rebuilt that way from run 010's final database in a separate folder,
with the netlists, LEF and SPEF of run 010, and the check passed with two
jobs.

::

   check-handoff: PASS (56 output hold and earliest figures not held, 171 s)

The largest differences between view and flat netlist before and after are
listed below, with the number of failed figures.

==============================  ======================  ======================  ==========
Figure                          Run 010 models          Rebuilt models          Tolerance
==============================  ======================  ======================  ==========
input setup and hold, slow      -84.8 ps, 33 failed     +0.1 ps                 10 ps
input setup and hold, fast      -50.0 ps, 33 failed     +0.1 ps                 10 ps
``dac_data`` setup, slow        -4971.1 ps, 12 failed   +44.4 ps                300 ps
``dac_data`` setup, fast        -2023.2 ps, 12 failed   +4.8 ps                 126 ps
``dac_data`` latest, slow       +55.5 ps                0.0 ps                  300 ps
``tdo`` setup, slow             +2.9 ps                 +22.2 ps                132 ps
reader warnings                 6                       0                       none
==============================  ======================  ======================  ==========

With ``SIGNOFF_REPORT=none`` the check on run 010's own folder printed
``SKIPPED  flat timing against the sign-off report (SIGNOFF_REPORT=none)``,
listed the flat slacks without judging them, and failed on the models as
above.

::

   check-handoff: FAIL (96 findings, 56 output hold and earliest figures not held, views only, sign-off comparison skipped, 141 s)

The sign-off configuration plants the fast-view and LEF faults itself, as
``handoff_fast_view`` and ``handoff_lef_pin``, and runs the check on each
copy with ``SIGNOFF_REPORT=none``. On a build folder with run 010's files
and the rebuilt models, ``signoff run --only faults`` with one core gave
``PASS  faults       2 of 2 items passed, 408 s``. The clean copy passed,
the fast-view copy failed with 42 findings and the LEF copy with one, each
printing the text that its entry names. The SPEF fault was not repeated on
the rebuilt models.

2.13 Production test with layout delays
---------------------------------------

``make test-sdf`` writes an SDF for the slow and fast corners with OpenSTA
and runs the scan, BIST and TAP sequences on the kit's timed models in
Icarus (integration notes, section 6.7). The broken input was a copy of run
010's build in which ``tests/faults/sdf_scan_clock_to_q.tcl`` had made the
clock-to-output delay of chain 3's cell 200
(``u_core.u_path_estimator.mag_step[31]``) 40 ns longer in both SDF files.
At the slow corner the cell passed each bit on one cycle late.

::

   flush: chain 3 bit of cycle 1 expected 1, seen 0 in cycle 498
   chain 3: 498 cells, bit strobed 497 cycles after it is driven, 46 mismatches
   scan shift: FAIL, 46 mismatches, 0 strobes with dac_data[11:8] not 0
   test-sdf: FAIL in slow/scan, fast/scan

At the fast corner the extra 40 ns is one shift period, and the clock skew
to the next cell let the bit arrive in time, so the fast flush passed. The
fast scan run failed on the broken and on the good build alike, in the
capture (1,070 bits), because a scan enable changed on the clock edge breaks
hold at the scan flops (design review, CR-26). With every tester input
changed 2 ns after the edge, the fast scan run of the good build passed. The
BIST and TAP runs passed at both corners on both builds.

With the scan enable driven 12 ns after the edge at the slow corner and
4 ns after it at the fast corner, as the tester description gave up to run
013, the good build of run 010 passed every run in 891 s on four jobs, with
that run's IDCODE expected. From run 014 on, the scan enable changes with
the other scan inputs, and ``make test-sdf`` of run 014 is in its run
record.

::

   test-sdf slow scan: PASS, 8 chains flushed, capture 2227 strobed bits changed by the capture, 3502 compared, 498 unknown in the reference, 2780 strobe windows held (606 s)
   test-sdf fast scan: PASS, 8 chains flushed, capture 2227 strobed bits changed by the capture, 3502 compared, 498 unknown in the reference, 2780 strobe windows held (575 s)
   test-sdf: PASS

2.14 Scan enable timing
-----------------------

``make check-scan-enable`` times every path from ``adc_data[8]`` in the
capture mode, in one session a corner, with the case lifted where the scan
modes hold the scan enable. The scan enable changes anywhere from 0 to
16 ns after the rising edge of ``clk``, the window of every scan input, and
the script has no setting that narrows it.

The script of 28c600d failed on the final layout of release 2.0, rebuilt
at 39117cb with the final database of run 013 (run record 014, section 3),
at both corners, and passed on run 014's final layout.

::

   FAIL  slow setup: 4084 endpoints, 4082 of them SCE, worst -0.121 ns at u_core.u_conv_if.capture_q[8]$_DFF_NN0_/D
   FAIL  slow hold: 4084 endpoints, 4082 of them SCE, worst -0.998 ns at u_core.u_coeff_bank.taps[5].lag[7]$_DFFE_PN0P_/SCE
   FAIL  fast hold: 4084 endpoints, 4082 of them SCE, worst -0.511 ns at u_core.u_reg_ring.u_ring_shifter.frame[18]$_DFFE_PN0P_/SCE

An earlier form of the check, with the window as a setting, failed on run
010's layout at 0 to 16 ns (fast hold -0.641 ns, slow setup -1.130 ns).
The check has no sign-off fault of its own.

2.15 Spare cells and revision ties
----------------------------------

``tests/faults/floorplan_spares.tcl`` took the input ``A`` of
``spare_05_nand2_0`` off its tie, removed ``spare_20_flop`` and moved the
twin of version bit 2 20 um east into the next row, on a copy of the trial
build's ``placed.odb``. The floorplan check failed on both parts and passed
the rest.

::

   FAIL  spare_clusters         35 clusters, spare_20 holds 13 roles; spare_05_nand2_0/A not tied low in its cluster
   FAIL  revision_bit2          sg13g2_tielo drives, twin 20.0 um away in another row, 2.9 um from its load
   42 passed, 2 failed

On the trial build's own ``placed.odb`` the check passed 44 of 44, with 35
clusters, 1.16% of the cell area, and no row point over 290 um from a
cluster.

3 Faults planted at sign-off
============================

3.1 Method
----------

Every own check now has a ``[[fault]]`` entry in the sign-off
configuration, so the ``faults`` check of the ``signoff`` command repeats the
broken-input runs of section 2 on each sign-off run. For each entry the
command copies the project and its build into a scratch folder, runs the
damage script of ``tests/faults`` there and then the own check, which must
exit with an error and print the given text. The same check is first run on
a clean copy, where it must pass without printing that text. A clean run is
shared by the faults whose commands are equal.

Once the project and its build pass 3 GB, a copy holds only the files under
1 MB, the tracked files, the files that the configuration names and the
built files that a fault lists under ``needs``. Each fault lists the built
files that its check reads. A folder of an earlier sign-off run counts only
with its report. The commands pass ``CHECK_ONLY=1``, which drops the stage prerequisites of the
own-check targets, so make reads the copied databases and netlists as they
stand and never remakes a stage. They also pass ``THREADS=1``, because the
command gives each step one core. A damage script writes a new file and
renames it over the old one, so that a build folder made of links to
another build is never written through.

3.2 Checks and faults
---------------------

``check_floorplan.tcl``. The first flop by name in ``placed.odb``
(``u_core.dp_reset``) is moved to the middle of the notch.

::

   FAIL  notch_instances        1 instances inside
   36 passed, 1 failed

``scan_chains.tcl`` on ``final/final.odb``. The first lockup latch by name
(``scan_lockup_0_0``) is removed and its output loads are moved to its input
net, through ``make check-scan-final``.

::

   FAIL  chain 0 changes tree from u_core.u_jtag_tap.dr_shift\[2\]$_DFFE_PN0P_ to
         u_core.u_mbist.capture_b\[63\]$_DFF_PN0_ without a lockup latch
   scan chains: FAIL (1 findings)

``scan_shift_sim.tcl`` on ``final/final.v``. The scan enable pin of
``u_core.u_coeff_bank.taps[2].coef[17]`` is tied to 0, so the flop loads its
functional input in shift. The layout database is left clean, so the chain
trace passes and the simulation must find the fault.

::

   chain 1: 498 cells, bit strobed 498 cycles after it is driven, 122 mismatches
   scan shift: FAIL, 122 mismatches, 0 strobes with dac_data[11:8] not 0

``scan_shift_sim.tcl -observe`` on ``scanned.v``. The D pin of the write
observer's ``parity[7]`` is tied to 0, as with input B1 of section 2.9.

::

   observe: dl_copy[*] A_DIN[13] stuck at 1 changes 0 unloaded bits
   observe: dl_copy[*] A_DIN[13] FAIL, the observation flop at chain 0 cell 309 does not change
   macro observe: FAIL, 17 of 18 faults change their observation flop

``clock_skew.tcl``. A leaf buffer of the ``clk`` register tree
(``clkbuf_leaf_0_core_clk_regs``) and the two buffers above it become
``sg13g2_dlygate4sd3_1``. The delay cell has the pins of the buffer, so the
extracted SPEF still reads cleanly against the changed database. The fault
runs the functional mode alone, since the slowed buffers lie in the ``clk``
tree of every mode. A single slowed leaf buffer raised the spread only from
0.391 to 0.644 ns, too close to the limit for a lasting test.

::

   func     clk       func_slow     3265     2.324     5.477     3.153  FAIL
   func     clk       func_fast     3265     0.969     2.208     1.239  FAIL
   FAIL  func: 2 domain and corner pairs spread over 0.6 ns

``hold_buffers.tcl``. All 6,686 buffers of ``final/final.odb`` that are not
hold or DAC delay cells are renamed ``hold900000`` onward.

::

   hold cell share                         12.91 %
   FAIL  hold cells take 12.91 % of standard cell area, limit 8.0 %

``check_top_layer.tcl``. A 20 um TopMetal1 wire is added to the ``tdi`` net
of ``final/final.odb`` at its port.

::

   tdi                                      wire          TopMetal1  1744.180 104.180 um
   FAIL  1 signal wire or via shapes above Metal5

``reset_xcheck.sh`` on ``synth/1_synth.v`` and on ``final/final.v``. The
reset pin of ``u_core.u_reg_ring.dp_hold`` is tied high in each netlist, as
in section 2.4. The RTL run of ``make reset-xcheck`` still passes first.

::

   reset_xcheck: dac_data is xxxxxxxxxxxx at 495.5 ns after rst_n release
   reset_xcheck: FAIL, 5024 unknown samples

``make test-final`` on ``final/final.v``. The scan stitching hands the loads
of each scan output placeholder (``u_core.u_test_ctrl.scan_out_tie[N]``) to
the last cell of its chain. The damage script finds these eight pins on the
placeholder nets of ``synth/1_synth.v`` and ties them to 0 in the final
netlist, which gives a netlist that looks like one without chains. The chain
trace on the clean database passes, and the shift fails on every chain.

::

   chain 0: 498 cells, bit strobed 497 cycles after it is driven, 90 mismatches
   chain 1: 498 cells, bit strobed 498 cycles after it is driven, 92 mismatches
   chain 2: 498 cells, bit strobed 498 cycles after it is driven, 96 mismatches
   chain 3: 498 cells, bit strobed 497 cycles after it is driven, 90 mismatches
   chain 4: 498 cells, bit strobed 497 cycles after it is driven, 89 mismatches
   chain 5: 498 cells, bit strobed 497 cycles after it is driven, 96 mismatches
   chain 6: 497 cells, bit strobed 496 cycles after it is driven, 97 mismatches
   chain 7: 497 cells, bit strobed 497 cycles after it is driven, 104 mismatches
   scan shift: FAIL, 754 mismatches, 0 strobes with dac_data[11:8] not 0
   scan capture: FAIL, 1969 strobed bits changed by the capture, 1718 mismatches
                 against the reference, 8 shift errors after the capture, ...
   tap bist: PASS in none, dl_copy0_a, dl_copy0_b, dl_copy1_a, dl_copy1_b, dl_copy2_a, ...
   test-final failed: scan

3.3 Results
-----------

The faults were planted in copies of release 1.0's build (run 010, commit
d98658a). Other files were added to that build to bring it over 3 GB, so
that each copy held only the listed files. The eight faults of ordinary runs
were run with ``signoff run --only faults -j 2``, which printed ``PASS  faults  8 of 8 items passed,
526 s``. The two faults that are planted only at a release (``release =
true``) take longer than 10 minutes. A release run cannot be limited with
``--only``, so they were run once with ``--only faults`` from a copy of the
configuration that holds only these two entries without ``release = true``,
and with ``BIST_JOBS=2`` instead of 1 in the ``test-final`` command.

The table below gives each fault, the text that its check must print, and
the wall time of the clean run, the damage script and the damaged run. The
copies themselves took a few seconds each.

========================  =======================  ===================================================  ==========  ======  ==========
Fault                     Own check                Text that the check prints                                Clean  Damage     Damaged
========================  =======================  ===================================================  ==========  ======  ==========
``notch_intruder``        ``check-floorplan``      ``FAIL  notch_instances        1 instances inside``        11 s     1 s         9 s
``lockup_removed``        ``check-scan-final``     ``without a lockup latch``                                255 s     1 s         4 s
``scan_enable_tied``      ``check-scan-final``     ``mismatches, 0 strobes with dac_data[11:8] not 0``       255 s     0 s       268 s
``clock_buffers_slowed``  ``check-skew``, func     ``domain and corner pairs spread over 0.6 ns``             45 s     3 s        52 s
``hold_cells_renamed``    ``check-hold-buffers``   ``FAIL  hold cells take``                                   3 s     2 s         3 s
``top_layer_wire``        ``check-top-layer``      ``FAIL  1 signal wire or via shapes above Metal5``         12 s     2 s        11 s
``reset_tied_synth``      ``reset-xcheck``         ``unknown samples``                                        17 s     0 s        17 s
``reset_tied_final``      ``reset-xcheck-final``   ``unknown samples``                                        15 s     0 s        19 s
``observer_input_tied``   ``check-macro-observe``  ``17 of 18 faults change their observation flop``         963 s     0 s   782 s (1)
``scan_outputs_tied``     ``test-final``           ``mismatches, 0 strobes with dac_data[11:8] not 0``  2363 s (2)     4 s  2032 s (2)
========================  =======================  ===================================================  ==========  ======  ==========

(1) The planted run was stopped after 2 minutes, so the time is that of the
same damage and command in a scratch copy of the same build, which printed
the text and exited with status 2.

(2) With two BIST simulations at a time. The committed command runs one,
which takes about an hour for each run.

Both release faults were caught. On the clean copies the checks printed
``macro observe: PASS, 18 of 18 faults change their observation flop`` and
``test-final passed``. With the scan outputs tied, ``test-final`` printed the
lines of section 4.2, its TAP and BIST runs all passed, and it exited with
status 2. That run gave ``1 of 2 items passed``, the other item being the
stopped observation run of note (1).

The configuration also plants ``spare_cluster_broken`` (section 2.15),
``handoff_fast_view`` and ``handoff_lef_pin`` (section 2.12), the release
fault ``sdf_scan_clock_to_q`` (section 2.13), and the patch
``tests/faults/corr_bank_collision.patch``, which sign-off's ``bench``
check must fail on. The patch fault alone passed ``--only faults`` in 123 s
on the commit before run 011.

4 Not run
=========

All own checks ran on run 007's final layout and netlist from ``make
signoff`` and passed (run record of run 007, section 5). The broken inputs
above were not repeated on run 007's databases, except the forced read
faults of the TAP and BIST simulation, which run in every ``make
test-final``.
