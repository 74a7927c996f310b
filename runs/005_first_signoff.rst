==================================
Run 005: first whole sign-off run
==================================

1 Run
=====

Run 005 is ``make signoff`` from an empty build at commit 2c47182, on 8
threads. The RTL, constraints and flow settings are those of run 004, with
one flow fix: the first antenna round after detailed routing stopped with
DPL-0036, because its 11 diodes found no free site among the filler cells,
so the fill is now taken out around the repair. Every stage reached its
database, and the ``signoff`` command ran every check with ``--record``,
which wrote ``runs/signoff.csv``.

The stages took the times below (8 threads).

=====================  ========  ===========================================
Stage                  Time      Result
=====================  ========  ===========================================
synthesis              66 s      47,600 cells, 2.10 mm2 with macros and pads
placement and scan     about 5   52.9% of the L, 8 chains, 12 lockup latches
                       min
clock trees            about 5   1,883 clock cells, 180 DAC delay cells
                       min
global routing         about 8   overflow 0, register paths +0.022 ns
                       min
detailed routing       2,887 s   0 violations after 1 antenna round, 0
                                 antenna violations
final, GDS, views      547 s     cell area 637,457 um2
sign-off               2,741 s   SIGNOFF FAIL
=====================  ========  ===========================================

The verdict line:

::

   SIGNOFF FAIL shrikebill (not signed off): 16 passed; failed: gatesim, equiv, rtl,
   structure, crossings, routing, power, ir, drc, parasitics, clocks, electrical;
   open: slack; not applicable: frozen, rebuilt, levels, faults, record

The checks lock, design, bench, coverage, mutants, size, placement, macros,
grid, antenna, lvs, corners, sdc, constrained, exceptions and goals passed.
LVS passed with 27 of 27 items, and the outline goal passed at a die of
5,593,225 um2 against 5,660,000.

2 Failing items by class
========================

Every failing item is listed in ``signoff/pending`` with its figure. The
classes, with the tool's own lines, follow.

2.1 Netlist names
-----------------

The clock-tree stage inserts its delay buffers with ``insert_buffer`` and
gives the buffer and its net the same base name, so 930 ``clock_delay`` and
179 ``dac_delay`` instances share a name with a net. Verilog forbids that,
and every check that reads the final netlist stopped:

::

   ERROR gatesim      12 of 13 items passed
   error final/build: yosys exited with 1: final.v:154813: ERROR: Cannot add cell
   `\clock_delay13919' because a signal with the same name was already created

The same cause stopped equiv, rtl, structure, crossings, power and ir, and
left 673 of 45,805 loaded nets without parasitics at every corner
(parasitics). The bench on the synthesized netlist passed inside gatesim
(12 of 13 items). So BIST and the TAP session have not run in the sign-off
bench on the routed netlist in this run, and the static drop has not been
measured.

2.2 Timing
----------

Slack is open in 36 of 105 items. The tdi and tms setup miss that runs 003
and 004 reported is not among them: with the ports timed from the clock at
the pin, as the mode constraints state, the worst setup in ``tap`` at the
slow corner is the register path below. The flow's figure came from its own
port reference and is withdrawn (finding CR-1).

::

   fail setup/func/slow_1p08V_125C: -0.3917 ns, bank_sum[25] to inst_mag[22];
        20 of 7844 endpoints miss
   fail hold/func/slow_1p08V_125C: -2.0092 ns, adc_data[11] to capture_i[11]/D;
        63 of 7793 endpoints miss
   fail recovery/shift/slow_1p08V_125C: -18.961 ns, rst_n to
        u_adc_switch.u_func_sync/RESET_B
   fail output_setup/shift/slow_1p08V_125C: -4.6193 ns, tdo_en to tdo
   fail removal/shift/slow_1p08V_125C: -1.9042 ns, rst_n to u_ring_reset.first_stage
   fail hold/shift/slow_1p08V_125C: -2.4573 ns, adc_data[3] to ring_shifter.frame[6]/SCD

The input holds come from the flow's port reference too: the flow counted
port delays from the mean register arrival, so the capture-clock insertion
never showed in its hold checks. The shift and capture items come from
constraints that time rst_n and tdo as plain tester pins against clk (rst_n
reaching the functional halves of the clock switches, tdo launched on a
falling edge). The estimator setup miss is the step from global routing
(+0.022 ns) to extracted wires.

The clock check failed on clock slew only, at the typical corner:

::

   fail slew/func/typ_1p20V_25C: 345.53 ps (at most 150), scan_lockup_4_1/GATE_N;
        4 of 3642 pins over

2.3 Electrical
--------------

Thirty items fail on the SRAM pins' own Liberty limits, in every mode:

::

   fail slew/func/slow_1p08V_125C: 18 pins over; worst dl_copy[0] B_BIST_ADDR[5]
        1.133 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst corr_even A_DOUT[14]
        93.04 fF (at most 64)

2.4 Layout
----------

::

   fail top_layer: 38 nets above Metal5: adc_clk on TopMetal2 at 2260.000 941.000 um, ...
   fail rule/M2Fil.h: 4 of 'Min. Metal2 and Metal2:filler coverage ratio for any
        800.0 x 800.0 um2 chip area [%]: 25.00' at (800.00, 1200.00) ...

The 38 nets are the wires from the signal pad cells to their bond pads. The
13 density windows (Metal2 to Metal5) lie in the middle of the core, where
the SRAM macros stand and are read as black boxes. No other DRC rule fired;
the 759 markers where a bond pad meets its I/O cell are not counted by the
command.

3 Own checks
============

=========================  ======  ================================================
Check                      Result  Reason
=========================  ======  ================================================
floorplan                  PASS    37 of 37 rules
four-state reset, RTL      PASS    outputs known 437.5 ns after release
four-state reset, synth    PASS    as on the RTL
four-state reset, final    FAIL    Icarus cannot compile final.v (names, 2.1)
scan shift, final          FAIL    the chain trace stops at the DAC hold delay cells
skew, every mode           FAIL    the final SPEF does not read cleanly (names)
hold-cell share            PASS    2.31% of cell area, limit 8%
utilization of the L       PASS    52.9% (placement)
=========================  ======  ================================================

A copy of the final netlist with the delay cells renamed passed the scan
shift simulation through every chain and the TAP and BIST runs of
``runs/production_test.rst``; that copy is not the hand-off netlist, so the
rows above stand.

4 Not run
=========

Static IR drop and power, equivalence, the RTL and structure proofs, the
crossing check and the gate-level bench on the routed netlist did not run,
for the reason in 2.1. Skew in every domain and mode was not measured on the
final layout. ``runs/final_005.png`` shows the final routed chip.
