# Shrikebill-EC

Shrikebill-EC is a feedback canceller for DVB-T gap-filler repeaters, built as
one IHP SG13G2 chip with its pad ring. It takes 12-bit complex samples from the
receive ADC at 64/7 MHz, subtracts an adaptive estimate of the antenna
coupling path (12 active taps over lags 7 to 511, chosen by a sign-data
correlator over all 512 lags), applies the output gain and drives the
transmit DAC. The core runs at 117.5 MHz, one 12-cycle slot per sample. The
chip has scan, an IEEE 1149.1 TAP and March C- BIST of its six SRAMs.

![final routed chip, run 011](runs/final_011.png)

## Release 1.1

Release 1.1 is the chip of run 011, and every figure below comes from that
run (`runs/011_release.rst`). Its layout was built by `make signoff` from an
empty build folder at commit f66cbf4 on 8 threads with an empty home folder.
That make stopped at the hand-off manifest, which knew no kind for the new
spare map. Commit efec5b3 adds the kind and nothing else. The make was then
started again at efec5b3 in the same folder: every stage reported its inputs
unchanged, and the hand-off, the sign-off command, the own checks and the
read-back of the views ran there. The sign-off command ends in SIGNOFF OPEN on the `routing:top_layer` `tool:` row alone, with 29 checks passing, its planted faults among them, and every own check, `make test-final`, `make test-sdf` and `make check-handoff` pass on the same build. The commits after
efec5b3 change only documents, run records and the recorded figures, and CI
passes on a clean clone with an empty home folder.

Changed from release 1.0:

- decap cells fill every gap of four sites or more ahead of plain fill,
  34,095 cells and about 1.07 nF between VDD and VSS (estimate);
- 35 clusters of spare gates (490 cells, 1.16% of the cell area) stand on a
  200 um grid over the L for metal-only changes;
- the IDCODE version comes from tie cells that a metal change can swap, and
  release 1.1 reads version 2, 0x2EC00001 (CR-23);
- the flow reads the cell Liberty that sign-off times with again (CR-24),
  and functional hold repair leaves the converter input trunks alone
  (CR-25);
- production test is simulated with the layout's delays (`make test-sdf`,
  CR-20), which found the scan enable untimed. The tester now drives it 4
  to 12 ns after the clock edge, and `make check-scan-enable` times that
  window (CR-26);
- the hand-off views are read back (`make check-handoff`, CR-21), which
  found two faults of the timing views, now fixed;
- every own check has a sign-off fault (CR-22), the RTL assertions wait for
  a reset and `make bench-random` runs them from random state in CI
  (CR-19), and the bench comment names the test that catches a netlist
  without chains (CR-18).

Closed for the release:

- every mode at every corner, with setup and hold met on the extracted
  layout, and DRC with density, LVS, antennas, electrical limits, clocks,
  crossings, power and IR drop passing in the sign-off command;
- the planted faults of every own check, caught in the sign-off command's
  `faults` check;
- the production test on the final netlist with zero delay (`make
  test-final`) and with the layout's delays at both corners (`make
  test-sdf`), and the hand-off views read back (`make check-handoff`).

Open, each with its row:

- `routing:top_layer` in `signoff/pending`, a `tool:` row. The 38 signal
  ports are pins on TopMetal2 over their bond pads, where the bond wires
  land, and the sign-off command counts them against the Metal5 routing
  limit. `make check-top-layer` stands in for it and passes on run 011.
- `macro_functional_inputs` in `signoff/pending`, the project's own row.
  Scan observes every functional SRAM input at the observers (CR-4), but
  not the buffers between their branch points and the pins.

Release 1.0 (commit d98658a, run 010) is recorded in `runs/010_release.rst`.

## Targets and results

The figures are the sign-off command's in run 011 unless the row names
another source.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 8.51 ns | met, +0.080 ns worst setup over all modes (shift), +0.120 ns in func | 011 |
| Hold, every mode and corner | met | met, +0.041 ns worst (func, fast) | 011 |
| Global-route overflow, router violations | none | 0 and 0 | 011 |
| DRC, LVS | clean | DRC clean, density included (759 markers where a bond pad meets its I/O cell lie inside the kit's cells and are not counted); LVS 27 of 27 | 011 |
| Electrical (slew, capacitance) | Liberty limits | 46 of 46, no pin over | 011 |
| Clock slew | 150 ps at the typical corner | 119 ps worst | 011 |
| Clock-domain crossings | every crossing listed | 491 crossings under 14 entries, 22 of 22 items | 011 |
| Static IR drop | 1.6% per rail at the workload | 0.56% worst (6.73 mV), pad bus left out (below) | 011 |
| Power at the workload, typical corner | none set | 63.04 mW, decap leakage included | 011 |
| Utilization of the L | 53% | 53.7% (placed, own floorplan check, spares included) | 011 |
| Die area (goal) | at most 5,660,000 um2 | 5,593,225 um2 | 011 |
| Cells (ceiling) | 62,000 | 47,275 after synthesis | 011 |
| Throughput | 9,142 ksps | 9,142.8 ksps (bench, RTL) | 011 |
| Pin-to-pin latency | 656.25 ns, fixed | 546.88 ns, constant (bench, RTL) | 011 |
| Coverage | 90% of lines and branches | 99.5% and 97.3% | 011 |
| Mutants | 85% of all, 70% of control | 90.0% and 95.0% | 011 |
| Gate-level bench, synthesized and final netlists | every run from four starts | 24 of 24 | 011 |
| Planted faults | each caught | 12 of 12 (3 more only at a release) | 011 |
| Skew within a domain | 0.6 ns | 0.581 ns worst (clk in shift and capture, slow corner), tck 0.235 ns (own script, extracted); sign-off's clock_skew figure, which it does not judge, reads 1.022 ns | 011 |
| Hold cells | under 8% of cell area | 2.46% (own script) | 011 |
| Spare cells | about 1% of cell area | 35 clusters, 490 cells, 1.16%, no row point over 290 um from one (own floorplan check) | 011 |
| Decoupling | whitespace ahead of plain fill | 34,095 decap cells, about 1.07 nF (estimate, typical corner) | 011 |
| Memory BIST and TAP session, final netlist | pass in simulation | pass with zero delay, and a stuck read-data bit on each of the nine SRAM ports is reported on its own macro; pass with the layout's delays at the slow and fast corner | test-final, test-sdf, 011 |
| Scan shift and capture, final netlist | every chain | 8 chains shift and the capture matches the scanned netlist, with zero delay and with the layout's delays at both corners | test-final, test-sdf, 011 |
| Scan enable, tester window 4 to 12 ns | setup and hold met | met at the slow and fast corner (own script) | 011 |
| Hand-off views read back | sign-off's slack within 5 ps | equal to 0.0 ps in all 20 figures; views within tolerance; LEF pins on the GDS | check-handoff, 011 |
| Reset, final netlist | no unknown output | dac_clk, dac_data, ring_out and tdo known after rst_n release (four-state) | 011 |

The IR figures feed each rail at the straps on and next to the pads. The
pad ring's supply bus, which carries the current of six pads 70 to 150 um
to their nearest straps, is left out of the analysis. An estimate that adds
it as a TopMetal1 loop fed at the pads raised the worst VDD drop from 0.57%
to 0.60% on run 006 (specification, section 9.2), so its share is about
0.03% of the supply.

## Status

RTL freeze is declared at commit 2928f1d. Three RTL changes followed with
review rows as their reasons: the estimator's reset setting (CR-2),
observation flops on the macro inputs (CR-4) and the metal-programmable
IDCODE version (CR-23). The assertion change of CR-19 leaves the
synthesized netlist byte-identical.

Closed: the specification, interface and review tables; the reference model
and its acceptance test over seeds 1 to 32 (`make acceptance`); the RTL at
12 active taps; the five mode constraints; the flow from synthesis to GDS
with seal ring, fill, decoupling and spare cells, and the ECO stage on the
routed database; the findings of `doc/design_review.rst` up to CR-26, but
the two rows above; the production-test simulations of the final netlist
with zero delay and with the layout's delays; the hand-off views and their
read-back; the integration notes and tester description; release 1.1.

Open: the two rows above. The three planted faults marked for a release
were seen to fail on release 1.0's build but not planted in run 011, which
was no `--release` run. The testbench's selection runs use stimulus seeds
1, 1 and 2 and are held to the model sample by sample, while the guaranteed
acquisition and depth come from the model over seeds 1 to 32, as review row
CR-2 gives, so no open item remains there.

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
