# Symira-PRD

Symira-PRD is the NPRACH preamble detector of an NB-IoT small-cell baseband, ported from IHP SG13G2
to sky130 as a second source. It takes the four-antenna samples of up to three carriers from the
front end, finds which of the 48 candidate start subcarriers carry a preamble in each NPRACH
occasion, estimates each one's timing and frequency offset, and streams one 64-bit report per
candidate to the uplink controller. The block is one flat level, `prd`, with three carrier slices
and fifteen SRAM macros, at 100 MHz on the slow corner.

![routed layout](runs/layout.png)

The routed layout of release 1.2 (run r12d, rebuilt byte for byte by the clean clone of commit
cd15fda that ran signoff-8), each unit's cells in one colour in every slice and the SRAMs tinted
by slice: three slice columns west to east, with the tone store beside the symbol buffer and the
third accumulator bank in the upper row and two accumulator banks in the lower row; all 221 pins
on the north edge; met5 power straps across the die. The top of its `clk` tree, levels 1 to 9
below the pin from blue to red with the clock gates as large dots, is `runs/clock_tree.png`.

**The design is not signed off.** Release 1.2 is commit cd15fda. On a clean clone of it, with
`build/` empty, `make signoff SIGNOFF_ARGS=--record` ran signoff-8, which rebuilt run r12d byte
for byte and ended SIGNOFF OPEN: 27 checks passed, among them DRC, LVS, IR drop, gatesim,
equivalence, antenna, electrical and slack, and the die-area goal is open (listed). The
release-bar run (`signoff run signoff/prd.toml --release`) ended SIGNOFF FAIL on the die area
alone, with 28 checks passed. The project's own checks in the same `make signoff` call all passed
but the floorplan check, which ended OPEN on the listed starting utilization; every clock budget
now passes. Each open item is in `signoff/pending` with its figure.

## Targets and results

Every figure is release 1.2's and comes from signoff-8 and the project's checks in the same
`make signoff` call, on the clean clone of commit cd15fda (runs/signoff-8.rst), unless the row
names another run. Slack and power figures rest on the SRAMs' typical-only view and are
estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock | 100 MHz at ss_100C_1v60, 0.3 ns uncertainty, 5% OCV | setup +0.061 ns at ss (func), every mode and corner met; the worst path is inside the report arbiter | met |
| Hold | no negative slack, ss to ff | +0.037 ns worst (shift, ff) | met |
| Size | about 86,000 cells, 15 SRAMs | 89,758 synthesized cells, 15 SRAMs | met |
| Outline | 1.6:1, long edge north, at most 5.96 mm2 (the specification's goal) | 3,143.2 x 1,974.7 um, 6.21 mm2 (release 1.1: 6.19, release 1.0: 6.43) | open (listed) |
| Starting utilization | 56%, whole core and each region | 52.1% after placement; at 51% to 58% no arrangement kept routing, timing and the clock budgets together (runs/floorplan.rst) | open (listed) |
| Pins | every interface on the north edge, in order | 221 pins on the north edge in the pin-order file's order | met |
| Routing layers | signals on met1 to met4, met5 power only | so; 0 router violations; DRC and LVS clean | met |
| Static IR drop | 3% per rail | 1.14% (20.4 mV) on VPWR and 1.03% (18.5 mV) on VGND, at slice 1's lower accumulator banks (an estimate: the SRAMs' power is their typical view's) | met |
| Power | reported | 200.6 mW on the workload at tt (an estimate) | reported |
| Report latency | at most 4,000 cycles | 3,740 cycles (3,742 with the IHP mapping) | met |
| Lost beats | 0 at full rate | 0 | met |
| Scan | full scan, eight chains | 8 chains of 2,597 or 2,598 flip-flops with four lockup latches; shift simulation passes | met |
| Antennas | no violation | none in the sign-off's reading | met |
| Slew | Liberty's and 1.0 ns | no pin over the limit in the sign-off's reading (worst at 0.83 of its limit in the flow's reading with the sign-off's timer) | met |
| Clock tree budgets | specification's clocking section | insertion 5.253 ns at ss (5.5) and 1.918 ns at ff (2.2); slice spreads 0.302, 0.407, 0.331 ns (0.50); SRAM pins within 0.202 ns (0.30); port spreads 0.065 and 0.068 ns (0.10) | met |
| IHP reference | synthesizes with its own macros at 8.0 ns, no unmapped instance | 106,526 cells, no unmapped instance; worst slack -1.78 ns at the slow corner (ideal clocks, no repair) in the FFT twiddle multiplier | met (no unmapped instance); the slack is reported, not a target |
| Both memory mappings | every report in the same cycle | all 12 runs pass on both mappings | met |

## Status

Closed:

- The full-size RTL of every unit and both memory mappings. RTL freeze holds from commit
  8747955; three later RTL changes each name their reason (3732c6d, a sign-off path; d3af7f5, a
  failing bench run; ab886e9, the report path's retiming, from the w53 timing report).
- The retimed report path (ab886e9): a two-entry stage per slice beside the arbiter, so that no
  path runs from one slice's report FIFO to another's in one cycle. The locked bench passes
  unchanged on both mappings (3,740 and 3,742 cycles of report latency, 0 lost beats), the
  same-cycle comparison, the long run, equivalence and the IHP reference synthesis pass on it, and
  the report path's unit bench (`make report-unit`, in CI) failed on 31 of 32 mutated arbiters;
  the one left is equivalent.
- The reference model and twelve bench runs, a bench with probes on the clock gates and
  memories, and, new in this release, a bench with a probe on the estimator's count of blocks in
  flight (`tb/prd_estimator_tb.sv`, `make estimator-probe`, in CI and in `make signoff`), which
  fails on the one mutant of the retimed RTL that the sign-off's benches miss (mutant 25).
  Coverage: lines 98.2%, branches 95.8%; mutants pass in the sign-off, with survivor 25 left to
  `make estimator-probe` (the mutant run reads the RTL flattened, where the probe's bind matches
  nothing). At the release bar mutants 20, 25 and 28 survive every bench of
  the sign-off (runs/signoff-8.rst); no better test for 20 and 28 was written in this round.
- The flow from synthesis through placement, clock tree, routing, a scripted ECO stage and the
  GDS, rebuilt byte for byte from a clean clone at a fixed thread count (r12d and signoff-8).
- Every clock tree budget of the specification, at the routed design (`make clock-budgets`):
  insertion 5.25 ns at ss (release 1.1: 5.92) and 1.92 ns at ff. Merging the report port's
  inferred clock gates ahead of the tree took 0.57 ns off the whole tree, and clock buffers are
  resized on the global routes where a slice's spread or an SRAM's offset nears its budget
  (runs/closure.rst).
- The hand-off views (`make handoff`), each read back, built on release 1.2's clean clone
  (doc/integration.rst, runs/signoff-8.rst).
- The ECO stage's length limit on detoured nets goes through `tools/pnr_hooks.tcl`, so `flow/`
  keeps to OpenROAD's commands.

Open, each listed in `signoff/pending` with its cause:

- The die area: 6.21 mm2 against 5.96 (release 1.1: 6.19; the retimed RTL's cells grew the
  outline built from 50%), and the 56% starting utilization (52.1%). The outlines from 51% to 58%
  were tried again on the retimed RTL (runs/floorplan.rst): at 57.5% (5.95 mm2) a layout met
  setup, hold and routing on a branch that was not kept, but broke the clock budgets; on this
  release's flow the report arbiter's strip overflowed global routing at 53% and 57.5%.

Open, and not a sign-off item:

- Setup closes with +0.061 ns at ss, against +0.548 on release 1.1. The worst path runs inside
  the report arbiter, from a stage's count through the round-robin grant and the word select into
  a port register; it was not worked on in this round.
- Mutant 25 (the estimator's `block_done` with its index compare stuck at 1) survives the
  sign-off's benches; only `make estimator-probe` catches it, outside the sign-off's mutant run.
- Two clean-clone runs before the release one were stopped or failed on the project's own
  mistakes: 47464f8 changed a locked bench file, and 77c1607 put the estimator probe into the
  sign-off's benches, where the mutant run could not bind it (runs/signoff-8.rst).
- The records of the first outline trials on the retimed RTL (x50 to x58s, eco-9) keep only their
  figures: the branch that held them was not kept, so they can't be rebuilt.
- A designed clock tree top (`CLOCK_TOP = designed`, three versions) met every budget after the
  tree but was 0.26 to 0.34 ns slower than the tree builder with the merged gates, and its best
  version missed slice 1's spread once routed (0.926 ns); it stays in the flow, off.
- The layout tool's antenna check and OpenROAD's, which the sign-off runs, read nets into the
  SRAM inputs differently (a diode counted, a third of the met4 area); the ECO stage runs both, and
  the cause was not found.
- The rtl check of the sign-off rests 1,344 of 63,278 compare points on 20,000 random cycles,
  not on a proof, and its DRC does not check density (signoff-8's notes).
- CI took 47 minutes on c828dbe, against an aim of 30; the flow took 16 minutes on this
  release's clone.

## Release 1.2

Release 1.2 is commit cd15fda: the retimed RTL (ab886e9), the merged report port gates and the
clock trims (4b0b7f5), and the estimator probe's bench (cd15fda), on the 50% outline. On a
clean clone of it, with `build/` empty, in one session:

- `make signoff SIGNOFF_ARGS=--record` rebuilt run r12d byte for byte (the final DEF and
  netlist digests equal r12d's) and ran signoff-8, which rewrote `runs/signoff.csv` and ended
  SIGNOFF OPEN, with the die area open. Every project check ran in the same call: the IHP
  configuration's design, bench and size passed; the floorplan check (52.1%) ended OPEN on its
  listed row; the clock budgets, scan shift, the four-state check, the same-cycle comparison, the
  long run, the report path's unit bench, the estimator probe bench and equivalence passed. None
  was run by hand.
- `signoff run signoff/prd.toml --release` ended SIGNOFF FAIL on the die area alone, with 28
  checks passed.
- `make handoff` passed every read-back.

Two clean-clone runs before it, of 47464f8 and 77c1607, were stopped or failed on the project's
own mistakes, and are recorded in runs/signoff-8.rst.

Release 1.1 is commit e371412 (runs/signoff-7.rst): 3,138.6 x 1,972.0 um, SIGNOFF OPEN on the
die area alone, with the clock insertion (5.92 ns) listed. Release 1.0 is commit 101d25b
(runs/signoff-5.rst). A checkout of either rebuilds that release with `make signoff`; their files
are unchanged, and this round did not rebuild them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL; `rtl/sky130/` and `rtl/ihp/` hold each kit's memory and clock-gate wrappers |
| `tb/` | the top-level testbench; `tb/unit/` unit benches |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by mode (`func`, `shift`) and the IHP reference constraint |
| `flow/` | floorplan, pins, macros, power grid, scan, placement, clock tree, routing, ECO and GDS scripts and settings |
| `tools/` | the tool-specific scripts, make include and tool versions |
| `scripts/` | the project's own checks |
| `tests/` | bench cases (`cases/`, generated), and the scan and reset check benches |
| `signoff/` | sign-off configurations and the pending list; the `*.limits.toml` files are the specification's limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the runs table and the record of each run that decided something |

## Building and testing

The project needs the installed sign-off command `signoff`, the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator and
the sky130 and IHP SG13G2 kits under `$PDK_ROOT`. `build/` holds every result and can be a link to
a cache folder.

    make final        # synthesis through the GDS (build/prd/final)
    make synth-ihp    # the IHP reference synthesis
    make ci           # every check of a landing; .ci/run calls it
    make signoff      # the whole sign-off run and the project's own checks
    make handoff      # the hand-off views in build/prd/handoff, each read back

`make ci` is the test command: the model's self-test, the regeneration of the cases, the sign-off
function checks (bench, coverage, mutants) for both kits, the same-cycle comparison, the
four-state check, the long run, the report path's unit bench, the estimator probe bench, the flow at full size through the GDS, the early sign-off run on
the placed design, the floorplan check, the scan shift and four-state checks on the final netlist,
the equivalence proof, and the sign-off layout and timing checks.
