# Shrikebill-EC

Shrikebill-EC is a feedback canceller for DVB-T gap-filler repeaters, built as
one IHP SG13G2 chip with its pad ring. It takes 12-bit complex samples from the
receive ADC at 64/7 MHz, subtracts an adaptive estimate of the antenna
coupling path (12 active taps over lags 7 to 511, chosen by a sign-data
correlator over all 512 lags), applies the output gain and drives the
transmit DAC. The core runs at 117.5 MHz, one 12-cycle slot per sample. The
chip has scan, an IEEE 1149.1 TAP and March C- BIST of its six SRAMs.

![final routed chip, run 010](runs/final_010.png)

## Release 1.0

Release 1.0 is the chip as built by commit d98658a, and every figure below
comes from run 010, the whole `make signoff` of that commit from an empty
build folder on 8 threads (`runs/010_release.rst`). The sign-off
command ends in SIGNOFF OPEN on the `routing:top_layer` `tool:` row alone,
with 28 checks passing, and every own check and `make test-final` pass on
the same build. The commits after d98658a change only documents, run
records, the recorded figures and the wording of the pending rows, and CI
passes on a clean clone with an empty home folder.

Closed for the release:

- every mode at every corner, with setup and hold met on the extracted
  layout, and DRC with density, LVS, antennas, electrical limits, clocks,
  crossings, power and IR drop passing in the sign-off command;
- the gate-level testbench on the synthesized and final netlists, with the
  test-mode check corrected to the pin map (review row CR-13);
- the testbench, coverage and mutation checks, with three more mutants
  killed and the four survivors explained (CR-14);
- one Liberty revision for the flow and sign-off (CR-15);
- the ECO's shift-setup loss and the lockup-enable slew found by run 008
  (CR-16, CR-17);
- the production-test simulations on the final netlist (`make test-final`),
  the own checks and the hand-off views with their manifest.

Open, each with its row:

- `routing:top_layer` in `signoff/pending`, a `tool:` row. The 38 signal
  ports are pins on TopMetal2 over their bond pads, where the bond wires
  land, and the sign-off command counts them against the Metal5 routing
  limit. `make check-top-layer` stands in for it and passes on run 010
  (no signal wire or via above Metal5).
- `macro_functional_inputs` in `signoff/pending`, the project's own row.
  Scan observes every functional SRAM input at the observers (CR-4), but
  not the 187 buffers on 155 paths between their branch points and the
  pins in run 010's scanned netlist.

## Targets and results

The figures are the sign-off command's in run 010 unless the row names
another source.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 8.51 ns | met, +0.040 ns worst setup over all modes (shift), +0.388 ns in func | 010 |
| Hold, every mode and corner | met | met, +0.044 ns worst (func, fast) | 010 |
| Global-route overflow, router violations | none | 0 and 0 | 010 |
| DRC, LVS | clean | DRC clean, density included (759 markers where a bond pad meets its I/O cell lie inside the kit's cells and are not counted); LVS 27 of 27 | 010 |
| Electrical (slew, capacitance) | Liberty limits | 46 of 46, no pin over | 010 |
| Clock slew | 150 ps at the typical corner | 125 ps worst (a lockup-latch enable) | 010 |
| Clock-domain crossings | every crossing listed | 491 crossings under 14 entries, 22 of 22 items | 010 |
| Static IR drop | 1.6% per rail at the workload | VDD 0.49% (5.90 mV), VSS 0.54% (6.46 mV), pad bus left out (below) | 010 |
| Power at the workload, typical corner | none set | 62.54 mW | 010 |
| Utilization of the L | 53% | 52.8% (placed, own floorplan check) | 010 |
| Die area (goal) | at most 5,660,000 um2 | 5,593,225 um2 | 010 |
| Cells (ceiling) | 62,000 | 46,684 after synthesis | 010 |
| Throughput | 9,142 ksps | 9,142.8 ksps (bench, RTL) | 010 |
| Pin-to-pin latency | 656.25 ns, fixed | 546.88 ns, constant (bench, RTL) | 010 |
| Coverage | 90% of lines and branches | 99.5% and 97.2% | 010 |
| Mutants | 85% of all, 70% of control | 90.0% and 95.0% | 010 |
| Gate-level bench, synthesized and final netlists | every run from four starts | 24 of 24 | 010 |
| Skew within a domain | 0.6 ns | 0.535 ns worst (clk in shift and capture, slow corner), tck 0.220 ns (own script, extracted); sign-off's clock_skew figure, which it does not judge, reads 0.886 ns | 010 |
| Hold cells | under 8% of cell area | 2.39% (own script) | 010 |
| Memory BIST and TAP session, final netlist | pass in simulation | 32 of 32 checks, and a stuck read-data bit on each of the nine SRAM ports is reported on its own macro (zero delay) | test-final, 010 |
| Scan shift and capture, final netlist | every chain | 8 chains shift, and the capture matches the scanned netlist (zero delay) | test-final, 010 |
| Reset, final netlist | no unknown output | dac_clk, dac_data, ring_out and tdo known after rst_n release (four-state) | 010 |

The IR figures feed each rail at the straps on and next to the pads. The
pad ring's supply bus, which carries the current of six pads 70 to 150 um
to their nearest straps, is left out of the analysis. An estimate that adds
it as a TopMetal1 loop fed at the pads raised the worst VDD drop from 0.57%
to 0.60% on run 006 (specification, section 9.2), so its share is about
0.03% of the supply.

## Status

RTL freeze is declared at commit 2928f1d. Two RTL changes followed with
review rows as their reasons: the estimator's reset setting (CR-2) and
observation flops on the macro inputs (CR-4).

Closed: the specification, interface and review tables; the reference model
and its acceptance test over seeds 1 to 32 (`make acceptance`); the RTL at
12 active taps; the five mode constraints; the flow from synthesis to GDS
with seal ring and fill, and the ECO stage on the routed database; the
findings of `doc/design_review.rst` up to CR-17, but the two rows above;
the production-test simulations of the final netlist; the hand-off views;
the integration notes and tester description; release 1.0.

Open: the two rows above. The testbench's selection runs use stimulus
seeds 1, 1 and 2 and are held to the model sample by sample, while the
guaranteed acquisition and depth come from the model over seeds 1 to 32, as
review row CR-2 gives, so no open item remains there.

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
    make eco            # timing repair on the routed database, where slack is negative
    make gds            # final database, parasitics, GDS with seal ring and fill
    make handoff        # GDS, LEF, Liberty, netlists, SPEF and SDC with a manifest
    make signoff        # everything above, the signoff command and the own checks
    make test-final     # scan, TAP and memory BIST simulations of the final netlist
    make test-sdf       # the same with the layout's delays at the slow and fast corner
    make check-handoff  # hand-off views read back against sign-off and the layout
    make acceptance     # reference model against the specification, seeds 1 to 32
    make bench-random   # testbench with assertions from random initial states
    make decap-figures  # capacitance and leakage of the kit's decap cells
    make check-floorplan check-scan reset-xcheck check-top-layer check-skew check-scan-enable

An own check runs on the built files as they stand, without remaking a
stage, with `CHECK_ONLY=1`; the sign-off command's planted faults use this.

`build/` is a link to a folder outside the checkout; every result is rebuilt
from committed files.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers, resets and request outcomes
- `doc/integration.rst`: integration notes, pad list, tester description and hand-off views
- `doc/design_review.rst`: review findings and what covers each
- `runs/runs.rst`: the run table and a record of each deciding run
