# Shrikebill-EC

Shrikebill-EC is a feedback canceller for DVB-T gap-filler repeaters, built as
one IHP SG13G2 chip with its pad ring. It takes 12-bit complex samples from the
receive ADC at 64/7 MHz, subtracts an adaptive estimate of the antenna
coupling path (12 active taps over lags 7 to 511, chosen by a sign-data
correlator over all 512 lags), applies the output gain and drives the
transmit DAC. The core runs at 117.5 MHz, one 12-cycle slot per sample. The
chip has scan, an IEEE 1149.1 TAP and March C- BIST of its six SRAMs.

![final routed chip, run 014 (release 2.0)](runs/final_014.png)

## Release 2.0

Release 2.0 is the current release. It is an all-layer revision of release
1.2, built from the RTL on new base layers. Its function is release 1.2's:
`MON.threshold` resets to 0x07FF, now in the RTL as any reset value, and
the IDCODE reads 0x4EC00001. It changes four things that no metal fix
could:

- every functional input pin of every SRAM port has a BIST switch in front
  of it, so March C- drives every cell up to the pin, and a port check
  after the March sets every mask bit and enable to both values; one
  observer per port reads the switch outputs in scan capture (CR-33,
  specification sections 7.3 and 7.4);
- the clock trees are balanced on a clock wire fitted to extraction, far
  lockup enables get a buffer of their own, and the trunks take double
  spacing (CR-35);
- nets that leave the core area or run far beyond their span get a strong
  driver after global routing and are timed at their guide length (CR-34);
- the scan enable meets the tester window of every scan input, 0 to 16 ns
  after the rising edge of `clk`: its tree to the rising-edge flops starts
  with six delay cells, and the 26 falling-edge flops take a branch of
  their own ahead of them (CR-26, integration notes, section 6.3).

Release 2.0 is built by run 014 (`runs/014_scan_enable.rst`). Run 013,
the first build of release 2.0, met the scan enable's setup and hold only
in a window of 4 to 12 ns, which the 16 ns budget of the scan pins does
not allow, so its layout is withdrawn. On it, `make check-scan-enable`
fails at both corners (hold -0.998 ns at the slow corner, setup -0.121 ns
at the bit-8 capture flop), and on run 014's layout it passes.

Every figure below comes from run 014 unless a row names another source.
Its stages ran on 8 threads from an empty build folder by `make final` at
0c499e1. `make signoff` ran at 28c600d with an empty home folder, where
every stage up to the final database reported its inputs unchanged, and
ended in SIGNOFF FAIL on `crossings`: with the scan enable held inside the
chip, the command searched the shift mode for the first time and found
six `rst_n` crossings into the clock switches' functional enables that the
configuration listed for capture alone. The entry names both test modes
from b7473f1, and the sign-off command run again at b7473f1 on the same
build ended in SIGNOFF OPEN on the `routing:top_layer` `tool:` row alone,
with 29 checks passing. Every own check of `make signoff` passed, `make
test-sdf` among them with the scan enable on the clock edge at the fast
corner, and `make check-handoff` read the hand-off views back against the
second run's report (20 of 20 figures equal to 0.0 ps). The hand-off
manifest names b7473f1. The release run of `make signoff`, started
beside the first main run at 28c600d with the old crossing entry, caught
all 17 planted faults, `scan_outputs_tied` included, and ended in SIGNOFF
FAIL on `routing` (the same `tool:` row, which a release run may not leave
open) and `crossings` (the same six shift crossings); `make signoff`
therefore ended with "failed: signoff". No release run was made at
b7473f1. CI passes on clean clones of 28c600d, d4e6a5f and 6aca31f with an empty
home folder and 4 threads (6 of 6 steps in 797 s, 640 s and 617 s); the
later commits change the README alone.

Changed from release 1.2:

- 746 SRAM input pins behind a kit `sg13g2_mux2_1` switch each, 9 `MEN`
  gates under test and 127 observer flops; `make check-macro-observe`
  counts 0 cells that neither test reads (release 1.2: 190 buffers and
  the `MEN` gates), and 42 input faults forced behind the switches on the
  final netlist are each caught by their own macro's BIST (`make
  test-final`);
- func setup +0.371 ns (+0.130 ns), own skew 0.423 ns (0.581 ns), hold
  +0.051 ns (+0.044 ns);
- the scan enable in the 16 ns window of the other scan inputs, in place of
  4 to 12 ns;
- the die grows from 2,365 to 2,373 um a side (5,631,129 um2), and every mask
  changes;
- the IDCODE version is 4, and the five threshold flops hold their bit
  again (integration notes, section 6.4).

Closed for the release:

- every mode at every corner with setup and hold met on the extracted
  layout; DRC with density, LVS, antennas, electrical limits, clocks,
  crossings, power and IR drop passing in the sign-off command; `equiv`
  and `rtl` against the RTL;
- the planted faults of the main run (14 of 14) and of the release run
  (17 of 17, `scan_outputs_tied` included);
- production test on the final netlist with zero delay and with the
  layout's delays at both corners, the scan enable in its 16 ns window,
  and the hand-off views read back;
- review rows CR-26 and CR-32 to CR-36, and with them
  `macro_functional_inputs`, which has left `signoff/pending`.

Open in release 2.0:

- `routing:top_layer` in `signoff/pending`, a `tool:` row, tried again in
  run 014 with signoff 1.6d. The 38 signal ports are pins on TopMetal2
  over their bond pads, where the bond wires land, and the sign-off
  command counts them against the Metal5 routing limit. `make
  check-top-layer` stands in for it and passes on run 014 (38 port pins,
  no signal wire or via shape above Metal5).
- The func setup aim of CR-34, +0.388 ns, is missed at +0.371 ns. The
  worst path is still the read data of `dl_copy[2]` behind its late read
  clock (run record 013, section 5). Every mode meets the 8.51 ns clock,
  so no requirement is at stake.
- Surviving mutants 4 and 96 in `rtl/path_estimator.sv` (extra sum steps)
  stay survivors of the bench, although `mutants` passes. They were
  analysed in run record 014, section 7: each changes only sums that are
  computed again before any read, under the slot spacing of
  `slot_sequencer`, so no port shows them. That rests on a property proved
  outside the repository on an edited copy of the estimator, so it is an
  argument, not a committed proof.

## Targets and results

The figures are the sign-off command's in run 014 unless the row names
another source; run 013's, on the withdrawn first layout of release 2.0,
stand beside them.

| Target | Specification | Run 014, release 2.0 | Run 013, withdrawn | Source of run 014's figure |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV | 8.51 ns | met, +0.144 ns worst setup over all modes (shift and capture), +0.371 ns in func, +0.235 ns in bist and tap | +0.161 ns (shift), +0.348 ns in func | `slack`, 105 of 105 |
| Setup, typical and fast corners | met | +1.200 ns and +1.769 ns worst | +1.213 ns and +1.778 ns | `slack` |
| Hold, every mode and corner | met | +0.051 ns worst (fast), +0.114 ns typical, +0.224 ns slow | +0.062 ns, +0.125 ns, +0.221 ns | `slack` |
| Router violations, antennas | none | 0 and 0 | 0 and 0 | route and ECO stages, `antenna` |
| DRC, LVS | clean | DRC clean, density included; LVS 27 of 27 | the same | `drc`, `lvs` |
| Electrical (slew, capacitance) | Liberty limits | 46 of 46, no pin over | 46 of 46 | `electrical` |
| Clock slew | 150 ps at the typical corner | 82 ps worst | 82 ps | `clocks`, 43 of 43 |
| Clock-domain crossings | every crossing listed | 24 of 24 items, the shift mode searched | 22 of 22, shift not searched | `crossings`, run at b7473f1 |
| Static IR drop | 1.6% per rail at the workload | 0.663% VDD (7.95 mV), 0.565% VSS, pad bus left out (below) | 0.663% and 0.565% | `ir` |
| Power at the workload, typical corner | none set | 64.05 mW, decap leakage included | 64.04 mW | `power` |
| Utilization of the L | 53% | 53.8% of 1,195,526 um2 (placed, spares included) | 53.8% | `make check-floorplan` |
| Die area (goal) | at most 5,660,000 um2 | 5,631,129 um2 | the same | `goals` |
| Cells (ceiling) | 62,000 | 50,102 after synthesis (the synthesis report gives 50,128) | the same | `size` |
| Standard-cell area, final | none set | 699,214 um2 | 699,130 um2 | final stage |
| Throughput | 9,142 ksps | 9,142.8 ksps (bench, RTL) | the same | `bench` |
| Pin-to-pin latency | 656.25 ns, fixed | 546.88 ns, constant (bench, RTL) | the same | `bench` |
| Stability monitor at reset | mutes a runaway, never valid operation | 0x07FF: valid peak 1,447, clipped input muted on its 11th sample | the same | `make monitor-margin`, `bench` |
| Coverage | 90% of lines and branches | 99.5% and 97.6% | the same | `coverage` |
| Mutants | 85% of all, 70% of control | 90.0% and 90.0% | the same | `mutants` |
| Bench simulation time | 40 s | 18.7 s | 33.6 s | `bench` (`rtl_simulation_s`) |
| Gate-level bench, synthesized and final netlists | every run from four starts | 24 of 24 | 24 of 24 | `gatesim` |
| Planted faults | each caught | 14 of 14 in the main run; 17 of 17 in the release run, `scan_outputs_tied` included | the same | `faults` |
| SRAM input cells that neither test reads | none (CR-33) | 0 of 424 cells behind 746 switched pins; 18 of 18 capture faults seen | 0 of 477 | `make check-macro-observe` |
| Skew within a domain | 0.6 ns | 0.423 ns worst (clk in shift and capture, slow corner: `u_mbist.capture_b[14]` to `scan_lockup_0_0/GATE_N`), tck 0.295 ns; sign-off's clock_skew figure, which it does not judge, reads 0.861 ns | 0.394 ns, tck 0.298 ns | `make check-skew`, extracted |
| Hold cells | under 8% of cell area | 2.20% (942 cells; the six scan enable delay cells are not counted) | 2.22% (950) | `make check-hold-buffers` |
| Scan chains | eight, within one flop, with lockup latches | 8 chains of 508 and 509 cells, 11 lockup latches | the same | scan stage |
| Spare cells | about 1% of cell area | 38 clusters, 1.18%, no row point over 287 um from one | the same | `make check-floorplan` |
| Decoupling | whitespace ahead of plain fill | 35,710 decap cells, about 1.12 nF (estimate, typical corner) | 35,721, about 1.12 nF | final stage, `make decap-figures` per cell |
| Memory BIST and TAP session, final netlist | pass in simulation | pass with zero delay, IDCODE 0x4EC00001, 9 read-data faults and 42 input faults each reported on its own macro; pass with the layout's delays at the slow and fast corner | the same | `make test-final`, `make test-sdf` |
| Scan shift and capture, final netlist | every chain | 8 chains shift and the capture matches the scanned netlist, with zero delay and with the layout's delays at both corners, the scan enable on the clock edge at the fast corner and 16 ns after it at the slow corner | the same, the scan enable at 4 and 12 ns | `make test-final`, `make test-sdf` |
| Scan enable, tester window 0 to 16 ns | 16 ns, as every scan pin | met: setup +0.652 ns (slow), hold +0.405 ns (fast), the enable pins alone +1.083 ns hold (fast) | missed: setup -0.121 ns, hold -0.998 ns (slow) and -0.511 ns (fast) | `make check-scan-enable` |
| Hand-off views read back | sign-off's slack within 5 ps | equal to 0.0 ps in all 20 figures; views within tolerance; LEF pins on the GDS | the same | `make check-handoff`, against the report of b7473f1 |
| Reset, final netlist | no unknown output | dac_clk, dac_data, ring_out and tdo known after rst_n release (four-state) | the same | `make reset-xcheck-final` |

The IR figures feed each rail at the straps on and next to the pads. The
pad ring's supply bus, which carries the current of six pads 70 to 150 um
to their nearest straps, is left out of the analysis. An estimate that adds
it as a TopMetal1 loop fed at the pads raised the worst VDD drop from 0.57%
to 0.60% on run 006 (specification, section 9.2), so its share is about
0.03% of the supply.

## Release 1.2

Release 1.2 is the metal-only revision of release 1.1 that armed the
stability monitor at reset (CR-27): `MON.threshold` reset to 0x07FF in
place of 0xFFFF, with the IDCODE at 0x3EC00001, made with ten spare cells
and no cell added, moved, resized or removed. Run 012 (`runs/012_revision.rst`),
`make signoff` at e2d8ea1, ended in SIGNOFF OPEN on the `routing:top_layer`
row alone with `frozen` passing, and its release run, repeated at 1be2e6a,
caught 16 of 16 planted faults (CR-32). Its `macro_functional_inputs` row
(190 buffers and the `MEN` gates read by neither test) is closed by release
2.0.

## How each release is rebuilt

Each release is rebuilt from its own commit, in a checkout of that commit,
with the command below on 8 threads. Release 1.2's `make signoff` rebuilds
release 1.1 from efec5b3 in `build/base_1.1` first and makes the revision
on it. A metal-only revision of release 2.0 starts from `make base
BASE_RELEASE=2.0` (integration notes, section 8), which rebuilds release
2.0 from 28c600d and compares it with run 014's stage hashes and
databases in `flow/base_2.0.hashes`. `make base BASE_RELEASE=2.0` from 31bd537 rebuilt it with all 15 stage hashes and databases equal to run 014's (run record 014, section 6).

| Release | Commit | Run | Command | Record |
|---|---|---|---|---|
| 1.0 | d98658a | 010 | `make signoff` | `runs/010_release.rst` |
| 1.1 | efec5b3 | 011 | `make signoff` | `runs/011_release.rst` |
| 1.2 | 1be2e6a (figures of e2d8ea1) | 012 | `make signoff` | `runs/012_revision.rst` |
| 2.0 | 28c600d (stages at 0c499e1; sign-off again at b7473f1) | 014 | `make signoff`; from a later commit, `make base BASE_RELEASE=2.0` against `flow/base_2.0.hashes` | `runs/014_scan_enable.rst` |
| 2.0, withdrawn layout | 7da7b3b (stages at 58b2745) | 013 | `make signoff` | `runs/013_release.rst` |

## Status

RTL freeze is declared at commit 2928f1d. Five RTL changes followed with
review rows as their reasons: the estimator's reset setting (CR-2),
observation flops on the macro inputs (CR-4), the metal-programmable IDCODE
version (CR-23), the monitor's reset threshold with version 3 (CR-27) and
the BIST switches at the SRAM inputs with version 4 (CR-33). The assertion
change of CR-19 leaves the synthesized netlist byte-identical.

Closed: the specification, interface and review tables; the reference model
and its acceptance test over seeds 1 to 32 (`make acceptance`); the RTL at
12 active taps; the five mode constraints; the flow from synthesis to GDS
with seal ring, fill, decoupling and spare cells, the ECO stage on the
routed database and the metal-only revision stage; the findings of
`doc/design_review.rst` up to CR-36, but the open items above; the
production-test simulations of the final netlist with zero delay and with
the layout's delays; the scan enable in the 16 ns window of every scan
input; the hand-off views and their read-back; the integration notes and
tester description; releases 1.2 and 2.0.

Open: the func setup aim of CR-34, the `routing:top_layer` row and the
surviving mutants 4 and 96, as listed under release 2.0 above. The testbench's selection runs use stimulus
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
    make base           # a release rebuilt from its commit and checked against its run (BASE_RELEASE)
    make revision       # a metal-only revision of that release (LAYOUT_FROM=revision)
    make gds            # final database, parasitics, GDS with seal ring and fill
    make handoff        # GDS, LEF, Liberty, netlists, SPEF and SDC with a manifest
    make signoff        # everything above, the signoff command and the own checks
    make test-final     # scan, TAP and memory BIST simulations of the final netlist
    make test-sdf       # the same with the layout's delays at the slow and fast corner
    make check-handoff  # hand-off views read back against sign-off and the layout
    make acceptance     # reference model against the specification, seeds 1 to 32
    make bench-random   # testbench with assertions from random initial states
    make decap-figures  # capacitance and leakage of the kit's decap cells
    make monitor-margin # reset threshold of the monitor against the model's runs
    make bist-ports     # RTL memory BIST with each class of SRAM input pin stuck
    make mask-list      # GDS layers of a revision that differ from its base release's
    make check-floorplan check-scan reset-xcheck check-top-layer check-skew check-scan-enable

The final stage reads the ECO stage of a full build from the RTL. A
metal-only revision takes the revision stage instead (`LAYOUT_FROM=revision`),
on the release that `make base` rebuilds (`BASE_RELEASE`, whose commit,
thread count and recorded hashes are in `flow/base_RELEASE.hashes`, written
by `scripts/base_hashes.sh` from that release's build folder).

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
