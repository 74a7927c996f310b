# Shrikebill-EC

Shrikebill-EC is a feedback canceller for DVB-T gap-filler repeaters, built as
one IHP SG13G2 chip with its pad ring. It takes 12-bit complex samples from the
receive ADC at 64/7 MHz, subtracts an adaptive estimate of the antenna
coupling path (12 active taps over lags 7 to 511, chosen by a sign-data
correlator over all 512 lags), applies the output gain and drives the
transmit DAC. The core runs at 117.5 MHz, one 12-cycle slot per sample. The
chip has scan, an IEEE 1149.1 TAP and March C- BIST of its six SRAMs.

![layout at global routing, run 004](runs/route_global.png)

## Targets and results

The figures below come from run 004 (commit 184e93e, RTL of commit 2928f1d)
unless the row names another run. They are the flow's own timing with
estimated or global-route parasitics, not extracted ones. The chip is not
signed off, and the whole `signoff run` has not been made yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 8.51 ns | register paths +0.022 ns at global routing | 004 |
| JTAG inputs `tdi`, `tms` | 45 ns from the falling `tck` edge | -0.988 ns at global routing (listed miss) | 004 |
| Hold, slow and fast corners | met | +0.202 ns and +0.050 ns at global routing | 004 |
| Global-route overflow, router violations | none | 0 and 0 | 004 |
| Utilization of the L | 53% | 52.9% (placed) | 004 |
| Cells (ceiling) | 62,000 | 47,600 after synthesis; 36,978 without buffers and ties | 004, 001 |
| Throughput | 9,142 ksps | 9,142.8 ksps (bench, RTL) | bench at 2928f1d |
| Pin-to-pin latency | 656.25 ns, fixed | 546.88 ns, constant (bench, RTL) | bench at 2928f1d |
| Coverage | 90% of lines and branches | 99.5% and 97.2% | coverage at 2928f1d |
| Mutants | 85% of all, 70% of control | 86.7% and 85.0% | mutants at 2928f1d |
| Skew within a domain | 0.6 ns | 0.48 ns in func, bist, tap; 0.94 ns in shift and capture (estimate, run 003 tree) | 003 |
| Hold buffers | under 8% of cell area | 1.65% (tree report; the own script counts the DAC delay cells too) | 004 |
| Static IR drop | 1.6% per rail at the workload | not run | - |
| Every mode closed at slow and fast corners | all | not run | - |
| DRC, LVS, density | clean | not run on the chip; fill passes the kit's density rules on a placed test layout | - |

## Status

RTL freeze is declared at commit 2928f1d. Later RTL changes need a reason
from a report, a review or a failing test, and CI runs coverage from here on.
At freeze the cell area after the clock tree is 633,166 um2 (run 004). At
53% of the L that area needs about 1.19 mm2 of free core, against 1.11 mm2
now, while the die stays set by the converter pads at 2,365 um square, so
the outline goal is an estimate of 5,593,225 um2 (die_area_um2), pending the
final cell area.

Closed: the specification, interface and review tables; the reference model;
the RTL at 12 active taps; the passing bench with coverage and mutants in
CI; the five mode constraints (`--early` passes sdc, constrained and
exceptions on the scanned database); the flow through scan insertion, clock
trees, global and detailed routing; the project's own checks, each seen to
fail on a bad input (`runs/own_checks.rst`).

Open: antenna rounds, final database, GDS with seal ring and fill, and the
whole sign-off run; the JTAG input setup miss; shift and capture skew; the
untested functional macro inputs. Every open item stands in
`signoff/pending` with its figure.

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
    make check-floorplan check-scan reset-xcheck

`build/` is a link to a folder outside the checkout; every result is rebuilt
from committed files.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers, resets and request outcomes
- `doc/integration.rst`: integration notes, pad list, tester description and hand-off views
- `doc/design_review.rst`: review findings and what covers each
- `runs/runs.rst`: the run table and a record of each deciding run
