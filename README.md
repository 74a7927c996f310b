# Shrikebill-EC

Shrikebill-EC is a feedback canceller for DVB-T gap-filler repeaters, built as
one IHP SG13G2 chip with its pad ring. It takes 12-bit complex samples from the
receive ADC at 64/7 MHz, subtracts an adaptive estimate of the antenna
coupling path (12 active taps over lags 7 to 511, chosen by a sign-data
correlator over all 512 lags), applies the output gain and drives the
transmit DAC. The core runs at 117.5 MHz, one 12-cycle slot per sample. The
chip has scan, an IEEE 1149.1 TAP and March C- BIST of its six SRAMs.

![final routed chip, run 006](runs/final_006.png)

## Targets and results

The chip is not signed off. The whole `signoff run` of run 005 (commit
2c47182, RTL of commit 2928f1d) ends in SIGNOFF FAIL, with 12 checks failed
and slack open; `runs/005_first_signoff.rst` lists every miss and
`signoff/pending` holds a row for each. The figures below are the sign-off
command's from that run unless the row names another source.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 8.51 ns | -0.392 ns on 20 estimator endpoints (extracted) | 005 |
| JTAG inputs `tdi`, `tms` | 45 ns from the falling `tck` edge | met; the earlier -0.988 ns was the flow's own port reference | 005 |
| Hold, every mode, slow and fast corners | met | -2.457 ns (scan inputs in shift and capture), -2.009 ns (`adc_data` in func) | 005 |
| Global-route overflow, router violations | none | 0 and 0 | 005 |
| DRC, LVS | clean | 13 density windows (Metal2 to Metal5); LVS 27 of 27 | 005 |
| Electrical (slew, capacitance) | Liberty limits | 18 SRAM pins over slew, 3 over capacitance | 005 |
| Utilization of the L | 53% | 52.9% (placed) | 005 |
| Die area (goal) | at most 5,660,000 um2 | 5,593,225 um2 | 005 |
| Cells (ceiling) | 62,000 | 47,574 after synthesis | 005 |
| Throughput | 9,142 ksps | 9,142.8 ksps (bench, RTL) | 005 |
| Pin-to-pin latency | 656.25 ns, fixed | 546.88 ns, constant (bench, RTL) | 005 |
| Coverage | 90% of lines and branches | 99.5% and 97.2% | 005 |
| Mutants | 85% of all, 70% of control | 86.7% and 85.0% | 005 |
| Skew within a domain | 0.6 ns | 1.026 ns in shift and capture, 0.645 ns on clk in bist and tap, 0.611 ns on tck (own script, extracted, slow corner) | 006 |
| Hold buffers | under 8% of cell area | 2.31% (own script) | 005 |
| Static IR drop | 1.6% per rail at the workload | not run (final netlist unreadable) | 005 |
| Memory BIST and TAP session, final netlist | pass in simulation | 32 of 32 checks, and a stuck read-data bit is reported on its own macro (zero delay) | test-final, 006 |
| Scan shift and capture, final netlist | every chain | 8 chains shift, and the capture matches the scanned netlist (zero delay) | test-final, 006 |

## Status

RTL freeze is declared at commit 2928f1d. Two RTL changes followed with
review rows as their reasons: the estimator's reset setting (CR-2) and
observation flops on the macro inputs (CR-4).

Closed: the specification, interface and review tables; the reference model
and its acceptance test over seeds 1 to 32 (`make acceptance`); the RTL at
12 active taps; the five mode constraints; the flow from synthesis to GDS
with seal ring and fill; the first whole sign-off run (run 005); LVS; the
floorplan and hold-share checks; the production-test simulations of the
final netlist (`make test-final`); the hand-off views (`make handoff`); the
integration notes and tester description.

In closure (findings CR-1 to CR-6 in `doc/design_review.rst`): the flow now
repairs in the sign-off modes themselves. Run 006 (commit 9eb59fa) met
setup and hold in every mode at both corners at global routing, routed
with 0 violations, and in the sign-off groups that were run on it
(`runs/006_mode_repair.rst`) leaves -0.490 ns of setup on 24 estimator
endpoints and -0.051 ns of hold on 2 ADC scan-data pins; equivalence,
structure, parasitics and every test-mode timing item pass there. DRC,
LVS, the gate-level bench, power and IR drop were not run on run 006, so
the table above still gives the whole run 005.

Open, each with its figure in `signoff/pending`: everything that failed in
run 005 until a whole run of the current flow shows it closed; skew in
shift and capture (1.026 ns on run 006, lockup latches at both ends);
SRAM pin slew and load; lockup-latch clock slew; pad wires on TopMetal2;
metal density over the macros; IR drop and power; the bench's selection
runs on seeds taken by rule (`tap_selection`); the capture simulation of
the macro observers.

## Use

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with ORFS in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog and
KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    signoff run signoff/shrikebill.toml --only lock,design,bench,coverage,mutants

The flow:

    make synth          # ORFS synthesis
    make place          # floorplan, pads, macros, grid, placement
    make scan           # scan chains stitched by placement
    make route          # clock trees, global and detailed routing
    make gds            # final database, parasitics, GDS with seal ring and fill
    make handoff        # GDS, LEF, Liberty, netlists, SPEF and SDC with a manifest
    make signoff        # everything above, the signoff command and the own checks
    make test-final     # scan, TAP and memory BIST simulations of the final netlist
    make acceptance     # reference model against the specification, seeds 1 to 32
    make check-floorplan check-scan reset-xcheck

`build/` is a link to a folder outside the checkout; every result is rebuilt
from committed files.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers, resets and request outcomes
- `doc/integration.rst`: integration notes, pad list, tester description and hand-off views
- `doc/design_review.rst`: review findings and what covers each
- `runs/runs.rst`: the run table and a record of each deciding run
