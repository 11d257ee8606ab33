# Symira-PRD

Symira-PRD is the NPRACH preamble detector of an NB-IoT small-cell baseband, ported from IHP SG13G2
to sky130 as a second source. It takes the four-antenna samples of up to three carriers from the
front end, finds which of the 48 candidate start subcarriers carry a preamble in each NPRACH
occasion, estimates each one's timing and frequency offset, and streams one 64-bit report per
candidate to the uplink controller. The block is one flat level, `prd`, with three carrier slices
and fifteen SRAM macros, at 100 MHz on the slow corner.

![routed layout](runs/layout.png)

The routed layout of release 1.4 (run p2, rebuilt byte for byte by the clean clone of commit
b5485c2 that ran signoff-10): release 1.3's layout (run f53d) with the functional ECO of the two
RTL changes since, each unit's cells in one colour in every slice and the SRAMs tinted by slice: three slice columns west to east, with the tone store beside the symbol buffer and the
third accumulator bank in the upper row and two accumulator banks in the lower row; the report
arbiter's stages and select as the red block in the band between the rows below slice 2's upper
channel, and its port registers in one row under the report pins; all 221 pins on the north edge;
met5 power straps across the die. The top of its `clk` tree, levels 1 to 9 below the pin from
blue to red with the clock gates as large dots, is `runs/clock_tree.png`.

**The design is not signed off.** Release 1.4 is commit b5485c2. On a clean clone of it, with
`build/` empty, `make signoff SIGNOFF_ARGS=--record` ran signoff-10, which rebuilt run p2 byte for
byte and ended SIGNOFF OPEN: 27 checks passed, among them DRC, LVS, IR drop, gatesim, equivalence,
rtl, mutants, antenna, electrical and slack, and the die-area goal is open (listed). The project's
own checks in the same `make signoff` call all passed, the floorplan check, every clock budget,
the weak-preamble run and the equivalence proof among them. The release-bar run on the same build,
signoff-11, failed on the die area alone, which is listed in `signoff/pending` with its figure.

In release 1.4's RTL (commit 3729642) the correlator's product shift stops growing at 8
repetitions, so that more repetitions only add products of the same rounding, and the starts
skipped before an abandoned occasion reach the next reported occasion's skipped field. Its layout
is release 1.3's, edited to the current RTL by a scripted ECO stage (below).

## Targets and results

Every figure is release 1.4's and comes from signoff-10 and the project's checks in the same
`make signoff` call, on the clean clone of commit b5485c2 (runs/signoff-10.rst), unless the row
names another run. Slack and power figures rest on the SRAMs' typical-only view and are
estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock | 100 MHz at ss_100C_1v60, 0.3 ns uncertainty, 5% OCV | setup +0.067 ns at ss (func), every mode and corner met; the worst path is inside slice 0's correlator | met |
| Hold | no negative slack, ss to ff | +0.001 ns worst (shift, ff, from `scan_in[6]`) | met |
| Size | about 86,000 cells, 15 SRAMs | 91,340 synthesized cells (release 1.3's netlist with the ECO's 42 cells, three registers fewer), 15 SRAMs | met |
| Outline | 1.6:1, long edge north, at most 5.96 mm2 (the specification's goal) | 3,114.2 x 1,955.7 um, 6.09 mm2, as release 1.3 (release 1.2: 6.21, release 1.0: 6.43) | open (listed) |
| Starting utilization | 56%, whole core and each region | outline built from 53%; 55.5% of the free core after placement, which the floorplan check takes (within 2 points) | met |
| Pins | every interface on the north edge, in order | 221 pins on the north edge in the pin-order file's order | met |
| Routing layers | signals on met1 to met4, met5 power only | so; 0 router violations; DRC and LVS clean | met |
| Static IR drop | 3% per rail | 1.18% (21.2 mV) on VPWR and 1.03% (18.6 mV) on VGND, at slice 1's lower accumulator banks (an estimate: the SRAMs' power is their typical view's) | met |
| Power | reported | 199.1 mW on the workload at tt (an estimate) | reported |
| Report latency | at most 4,000 cycles | 3,740 cycles with either mapping at 100 MHz (3,742 in the IHP configuration's bench at 125 MHz) | met |
| Lost beats | 0 at full rate | 0 | met |
| Scan | full scan, eight chains | 8 chains of 2,598 or 2,599 flip-flops (20,787) with four lockup latches; shift simulation passes | met |
| Antennas | no violation | none in the sign-off's reading | met |
| Slew | Liberty's and 1.0 ns | no pin over the limit in the sign-off's reading | met |
| Clock tree budgets | specification's clocking section | insertion 5.244 ns at ss (5.5) and 1.880 ns at ff (2.2); slice spreads 0.418, 0.394, 0.376 ns (0.50); SRAM pins within 0.263 ns (0.30); port spreads 0.071 and 0.069 ns (0.10) | met |
| IHP reference | synthesizes with its own macros at 8.0 ns, no unmapped instance | 106,320 cells, no unmapped instance; worst slack -1.79 ns at the slow corner (ideal clocks, no repair) in the FFT twiddle multiplier | met (no unmapped instance); the slack is reported, not a target |
| Both memory mappings | every report in the same cycle | all 12 runs and the weak-preamble run pass on both mappings | met |
| Weak preamble | specification's Test plan: amplitude 570 reads timing 10 and its phase within 41/4,096 turn at 8 and at 128 repetitions | `make weak-run`: timing 10, phase 482 (5/4,096 turn off) at both counts, power fields 3 and 885, both mappings | met |
| Skipped starts | interface's Report word: counted up to the next reported occasion | reenable and smp_reset: skipped = 2 after an occasion abandoned by a disable packet or a sample reset | met |

## Status

Closed:

- The full-size RTL of every unit and both memory mappings. RTL freeze holds from commit
  8747955; five later RTL changes each name their reason (3732c6d, a sign-off path; d3af7f5, a
  failing bench run; ab886e9, the report path's retiming, from the w53 timing report; 8eda42a,
  the report arbiter's grant, from signoff-8's worst path; 3729642, the correlator's shift and
  the skipped count of an abandoned occasion, from failing bench cases).
- The correlator's product shift (3729642): 18 + min(log2 Nrep, 3), so that from 8 repetitions on
  more repetitions only add products of the same rounding. A weak noiseless UE (amplitude 570)
  reads timing 10 and phase 5/4,096 turn off at 8 and at 128 repetitions (`make weak-run`, both
  mappings). The specification's Correlator section gives the amplitude range at each repetition
  count over 40 noiseless UEs of drawn cells, candidates and antenna phases
  (`model/scaling_table.py --ues 40` on release 1.4's model, output in runs/scaling_table.txt):
  for these UEs, timing right from amplitude 300, phase within 50/4,096 turn from 300 up to the
  first saturated bin (at 2,500 for 128 repetitions, 6,000 for 16) and within 20/4,096 from 570,
  and up to 71/4,096 off above it.
- The skipped count of an abandoned occasion (3729642): on a disable packet or a sample reset while
  collecting, the occasion's count goes back to the skip counter, so the next reported occasion
  carries it. The reenable and smp_reset cases end with that scenario (two skipped starts, an
  occasion abandoned 500 beats in, then skipped = 2) and pass on both memory mappings.
- Release 1.4's layout (8247ea3, b5485c2): release 1.3's netlist edited to the current RTL
  (`flow/eco/netlist_patch.py`, proved equal to the RTL) is what the sign-off takes as
  synthesized, and the ECO stage makes the same edits on release 1.3's routed database
  (`flow/eco/patch.tcl`). signoff-10's equiv check proves the final netlist equal to the patched
  one, and `make equivalence` the final netlist equal to the RTL (114 s). A fresh synthesis of the
  current RTL placed far from release 1.3 and did not route in nine runs (runs/closure.rst,
  "Release 1.4").
- The report arbiter's grant (8eda42a): searched a cycle ahead and registered as one select line
  per stage entry, so that the word at the port is a one-hot AND-OR of the entries. The report
  trace of all twelve bench runs on both mappings is the same, cycle for cycle, as before the
  change; the locked bench passes unchanged (3,740 cycles, and 3,742 in the IHP configuration's bench
  at 125 MHz; 0 lost beats); equivalence,
  gatesim, coverage (lines 98.3%, branches 95.8%), mutants, the long run and the IHP reference
  synthesis pass on it. `make report-mutants` (in CI and `make signoff`) runs the report path's
  unit bench on 35 mutated arbiters: 34 fail it, and the one left is listed as equivalent.
- Two benches for mutants that the design's own bench does not catch, as extra benches of the
  sign-off: `prd_clock_gate_tb` (slice clocks held off in `func` with the slices unconfigured, and
  pulsing in shift) catches mutant 20, and `prd_reset_tb` (core resets in mid-occasion) catches
  mutant 28. signoff-10's mutant check passes, and so does signoff-11's at the release bar, which
  counts the design's own bench alone: 27 of 30 caught and 19 of 20 in control logic.
- The outline at 53% (6.09 mm2), with the report arbiter's stages, grant and select
  below the middle of the report pins and only its port registers under them, derived from the
  tracks of the channel that its word climbs (runs/floorplan.rst), and the arbiter's clock on
  taps of its own (runs/closure.rst).
- The flow from synthesis through placement, clock tree, routing, a scripted ECO stage and the
  GDS, rebuilt byte for byte from a clean clone at a fixed thread count (p2 and signoff-10; f53d
  and signoff-9 for release 1.3).
- Every clock tree budget of the specification at the routed design (`make clock-budgets`), with
  trims for early SRAM clock pins, the ingress port registers and the report port chains.
- The hand-off views (`make handoff` on p2 in the working folder, whose files the clean clone
  rebuilt byte for byte), each read back (doc/integration.rst).
- The interface document's four gaps (95ab0d2): an occasion past its last beat finishes, strict
  round-robin at the report port, when a slice counts as busy, a presented report word held.

Open, each listed in `signoff/pending` with its cause:

- The die area: 6.09 mm2 against 5.96, which needs an outline from about 57% of the cell area.
  After release 1.3, the 56% tree's 1.2 ns over the 53% tree was traced to the tree builder's skew
  limit: `CTS_MAX_SKEW` (0.15 ns) lies under the 0.5 ns that the builder keeps back for routing, so
  it balanced by padding. With 0.60, the 57% outline (run f57b, 3,078.3 x 1,933.9 um, 5.953 mm2)
  routed clean, and a whole sign-off run on its files passed every check but the record (which
  has no row for that configuration), the die-area goal included: setup +0.145 ns, hold +0.043
  ns, IR drop 1.14%. It fails two of the project's own checks, which release 1.3 passes: slice 2's
  clock spread, 0.706 ns against the specification's 0.50 (0.574 ns at best, run f57d, with the
  clock trunks routed first), from slice 2 registers that the placer puts in slice 1's column, and
  the floorplan check's north band, 64.6% full against 62%. Since no budget is loosened, the
  release stays at 53% (runs/closure.rst, runs/floorplan.rst). A further round at 57% (x57 to
  x57h, route stage only) traced slice 2's latest registers to two estimator clock gates whose
  trees ran round slice 2's tone store; copying such gates for the far side (53 copies) removed
  those detours but routed wider spreads elsewhere (slice 2 0.505 to 0.639 ns), and holding the
  long clock nets gained 0.02 ns. The north band's partial blockage had been given in the wrong
  unit (0.57% in place of 57%, now fixed); at 60% it pushed the ingress out of the band, and at 82%
  filled column 0 to 62.1%. A bound that keeps slice 2's far units in its own column (x57g,
  x57h) failed global routing in slice 2's tone store channels. The new settings stay off.

Open, and not a sign-off item:

- Hold closes with +0.001 ns in shift at ff in release 1.4 (from `scan_in[6]` into slice 2's hop
  scheduler), where the ECO stage read +0.042 ns for that mode; release 1.3 closed with +0.002 ns
  from `scan_in[5]`. Traced after release 1.3: the ECO stage times
  all four scenes in one session, so the shift mode's input delays count from one register pin,
  picked at one corner (`g_slice[1].u_slice/u_timing/sym_wr_data[10]`, 1.757 ns at ff), where the
  sign-off picks a pin at each corner's mean (1.692 ns at ff). On f53d's ECO database the one
  session reads that path at +0.066 ns and a session with the shift mode alone at +0.002 ns, as
  the sign-off does. The flow's hold on port paths at ff is therefore about 0.065 ns too kind; it
  is not changed in release 1.4 either, since the change would move release 1.3's layout, which
  release 1.4 keeps.
- Setup closes with +0.067 ns at ss, in slice 0's correlator. The correlator's and the
  estimator's paths are the ones that a denser outline breaks first (runs/floorplan.rst).
- At the release bar only the design's own bench counts: 27 of 30 mutants are caught there
  (90%, against 85%). signoff-11 names survivors 20 and 28, which the extra benches
  `prd_clock_gate_tb` and `prd_reset_tb` catch, 25, which only `make estimator-probe` catches,
  and 96 in control logic (19 of 20), which no bench of the sign-off catches. Mutant 96 leaves the
  FFT's `out_valid` out of the reset. Read from the RTL, not proved: its next value does not depend
  on itself, and its only readers (the estimator and the tone sum) take it ANDed with `running` or
  `active`, which the same reset clears and which are still 0 at the first edge after it. So no
  stimulus at the ports seems able to tell the mutant apart; the sign-off proved none of the
  survivors equivalent.
- The trial global route's setup figure reads far worse than the route stage's on the same
  arrangement (t53f: -2.38 against -0.45 ns); the cause was not traced, and the full runs decided.
- The records of the first outline trials on the retimed RTL of release 1.2 (x50 to x58s, eco-9)
  keep only their figures, since the branch that held them was not kept.
- The layout tool's antenna check and OpenROAD's, which the sign-off runs, read nets into the
  SRAM inputs differently; the ECO stage runs both, and the cause was not found.
- The rtl check of the sign-off rests 1,345 of 63,302 compare points on 20,000 random cycles,
  not on a proof, and its DRC does not check density.
- The layout depends on release 1.3's netlist: the current RTL synthesized afresh did not route
  in this flow (nine runs, runs/closure.rst). A later RTL change needs another functional ECO or a
  flow that places a fresh synthesis as well as release 1.3's.
- Weak preambles, over the 40 noiseless UEs of `model/scaling_table.py` (runs/scaling_table.txt):
  from 8 repetitions on, the Test plan's phase bound of 41/4,096 turn holds only from amplitude
  570; at 400, 27 to 38 of the 40 UEs read some phase 42 to 50/4,096 off, with power fields up to
  104 at 128 repetitions. Below 300 the timing or the phase is wrong for some UEs at every
  repetition count: up to 16 repetitions those readings have a power field of 0, and from 32 on up
  to 30 (amplitude 250, 128 repetitions), so a low threshold reports some of them. The product
  shift still grows from 1 to 8 repetitions, so the counts differ at these amplitudes. Above the
  first saturated bin the phase reads up to 71/4,096 off. These are the worst of 40 draws, not a
  bound over every cell, candidate and channel; the specification's Correlator section states them.
- The release-bar run of release 1.4, signoff-11 (`signoff run signoff/prd.toml --release` in the
  working folder on p2's build, the design files of 5477614), ended SIGNOFF FAIL on the listed die
  area alone: 29 checks passed, the lock and record checks among them (runs/signoff-11.rst).
- CI (`.ci/run` with an empty HOME) on a clean clone of feb9607, which builds release 1.4's files,
  passed all 21 steps in 28 minutes, the weak-preamble run among them; its layout was p2 byte for
  byte (final DEF digest ``bf874f0d3930c8d0...``).
- CI failed on the landing of fea320e, in its cases check alone: `tests/cases/report_mutants/`
  (the report path's mutations, written by hand) is no output of the case generator, and the check
  compared the folder lists. Commit 495e9dc names it as hand-written; CI on a clean clone of
  495e9dc then passed all 20 steps in 26 minutes, and on a clean clone of c94b9e9, on a replaced
  machine, in 22 minutes, with the release layout's ECO figures unchanged (setup +0.091 ns at ss,
  hold +0.040 ns in shift at ff, as f53d).

## Release 1.4

Release 1.4 is commit b5485c2: the RTL mends (3729642, daab0b3), the interface document's gaps
(95ab0d2) and the layout by functional ECO (8247ea3, b5485c2). On a clean clone of it, with
`build/` empty, in one session:

- `make signoff SIGNOFF_ARGS=--record` rebuilt run p2 byte for byte (the patched netlist, final
  DEF and final netlist digests equal p2's) and ran signoff-10, which rewrote `runs/signoff.csv`
  and ended SIGNOFF OPEN, with the die area open. Every project check ran in the same call and
  passed: the IHP configuration's design, bench and size, the floorplan check, the clock budgets,
  scan shift, the four-state check, the same-cycle comparison, the long run, the weak-preamble
  run, the report path's unit bench and its mutants, the estimator probe bench and equivalence.
  None was run by hand (runs/signoff-10.rst).
- `make handoff` ran on p2 in the working folder, whose files the clone rebuilt byte for byte, and
  passed every read-back; the integration notes were written from it. It was not run on the
  clone.
- The release-bar run, signoff-11, ran later in the working folder on the same build: SIGNOFF FAIL
  on the listed die area alone, 29 checks passed (runs/signoff-11.rst).

## Release 1.3

Release 1.3 is commit 4d41377: the arbiter's grant (8eda42a), its placement and clock options
(4066c63), the clock trims (a6045d9) and the 53% outline as the default (b7ccea0). On a clean
clone of it, with `build/` empty, in one session:

- `make signoff SIGNOFF_ARGS=--record` rebuilt run f53d byte for byte (the final DEF, netlist and
  undated GDS digests equal f53d's) and ran signoff-9, which rewrote `runs/signoff.csv` and ended
  SIGNOFF OPEN, with the die area open. Every project check ran in the same call and passed: the
  IHP configuration's design, bench and size, the floorplan check, the clock budgets, scan shift,
  the four-state check, the same-cycle comparison, the long run, the report path's unit bench and
  its mutants, the estimator probe bench and equivalence. None was run by hand.
- `signoff run signoff/prd.toml --release` ended SIGNOFF FAIL on the die area alone, with 28
  checks passed, the record check (18 of 18 figures) and the mutants at the release bar among
  them.
- `make handoff` passed every read-back, line for line as on the working folder's hand-off of
  f53d, from which the integration notes were written.

Release 1.2 is commit cd15fda (runs/signoff-8.rst): 3,143.2 x 1,974.7 um, SIGNOFF OPEN on the die
area alone, with the floorplan utilization listed. Release 1.1 is commit e371412
(runs/signoff-7.rst) and release 1.0 commit 101d25b (runs/signoff-5.rst). A checkout of any of
them rebuilds that release with `make signoff`; their files are unchanged, and this round did not
rebuild them.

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
| `tests/` | bench cases (`cases/`, generated, except `cases/report_mutants/`, the report path's mutations, written by hand), and the scan and reset check benches |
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
four-state check, the long run, the weak-preamble run (`make weak-run`: one weak UE at 8 and at 128
repetitions, both memory mappings), the report path's unit bench and its mutants, the estimator
probe bench, the flow at full size through the GDS, the early sign-off run on the placed design,
the floorplan check, the scan shift and four-state checks on the final netlist, the equivalence
proof, and the sign-off layout and timing checks.

The layout's netlist is release 1.3's RTL synthesized (`flow/eco/base/` keeps its correlator and
slice timing unit), made equal to the current RTL by `flow/eco/netlist_patch.py`; that patched
netlist is the one that the sign-off takes as synthesized. The layout itself starts from the
unpatched netlist, so that its placement, clock tree and routing are release 1.3's, and the ECO
stage makes the same edits on the routed database (`flow/eco/patch.tcl`). `make equivalence`
proves the final netlist equal to the current RTL. `NETLIST_ECO=0` lays out the current RTL
synthesized afresh instead, which did not route (runs/closure.rst, "Release 1.4").
