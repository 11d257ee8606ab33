# Symira-PRD

Symira-PRD is the NPRACH preamble detector of an NB-IoT small-cell baseband, ported from IHP SG13G2
to sky130 as a second source. It takes the four-antenna samples of up to three carriers from the
front end, finds which of the 48 candidate start subcarriers carry a preamble in each NPRACH
occasion, estimates each one's timing and frequency offset, and streams one 64-bit report per
candidate to the uplink controller. The block is one flat level, `prd`, with three carrier slices
and fifteen SRAM macros, at 100 MHz on the slow corner.

![routed layout](runs/layout.png)

The routed layout of release 1.1 (run eco-8, commit 1fbed77, built from a clean clone), each
unit's cells in one colour in every slice and the SRAMs tinted by slice: three slice columns west
to east, with the tone store beside the symbol buffer and the third accumulator bank in the upper
row and two accumulator banks in the lower row; all 221 pins on the north edge; met5 power straps
across the die.

**The design is not signed off.** Release 1.1 (commit e371412, whose layout is run eco-8 of
commit 1fbed77) has both verdicts, from a clean clone with `build/` empty (runs/signoff-7.rst).
The whole run signoff-7 (`make signoff SIGNOFF_ARGS=--record`) ended SIGNOFF OPEN: 28 checks
passed, among them DRC, LVS, IR drop, gatesim, equivalence, antenna, electrical and slack, and the
die-area goal is open (listed). The release-bar run (`signoff run signoff/prd.toml --release`)
ended SIGNOFF FAIL on the die area alone, with 29 checks passed. The project's own checks in the
same `make signoff` call left two listed items open, the starting utilization and the clock
insertion. Each open item is in `signoff/pending` with its figure.

The work toward release 1.2 (a retimed report path in the RTL, denser outlines and a designed
clock tree top) is on the branch `release-1.2-wip` and not on main, because no setting of it yet
keeps every clock budget that release 1.1 keeps (see "Toward release 1.2" below).

## Targets and results

Every figure is release 1.1's and comes from signoff-7 and the project's checks in the same
`make signoff` call, on the clean clone of commit e371412 (runs/signoff-7.rst), unless the row
names another run. Slack and
power figures rest on the SRAMs' typical-only view and are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock | 100 MHz at ss_100C_1v60, 0.3 ns uncertainty, 5% OCV | setup +0.548 ns at ss (func), every mode and corner met | met |
| Hold | no negative slack, ss to ff | +0.033 ns worst (shift, ff) | met |
| Size | about 86,000 cells, 15 SRAMs | 90,168 synthesized cells (109,421 placed), 15 SRAMs | met |
| Outline | 1.6:1, long edge north, at most 5.96 mm2 (the specification's goal) | 3,138.6 x 1,972.0 um, 6.19 mm2 (release 1.0: 6.43 mm2) | open (listed) |
| Starting utilization | 56%, whole core and each region | 52.2% after placement, band 57.4%, columns 50.1 to 52.2%; at 51% to 56% no arrangement routed with timing (runs/floorplan.rst) | open (listed) |
| Pins | every interface on the north edge, in order | 221 pins on the north edge in the pin-order file's order | met |
| Routing layers | signals on met1 to met4, met5 power only | so; 0 router violations; DRC and LVS clean (0 markers) | met |
| Static IR drop | 3% per rail | 1.13% (20.4 mV) on VPWR and 1.03% (18.6 mV) on VGND, at slice 1's lower accumulator banks (an estimate: the SRAMs' power is their typical view's) | met |
| Power | reported | 199.3 mW on the workload at tt (SRAMs 135.9 mW, an estimate) | reported |
| Report latency | at most 4,000 cycles | 3,739 cycles | met |
| Lost beats | 0 at full rate | 0 | met |
| Scan | full scan, eight chains | 8 chains of 2,549 flip-flops with four lockup latches; shift simulation passes; the netlist keeps the RTL's function with `scan_en` low | met |
| Antennas | no violation | none in the sign-off's reading; the ECO stage now checks with the sign-off's reading too | met |
| Slew | Liberty's and 1.0 ns | no pin over the limit in the sign-off's reading (worst at 0.80 of its limit in the flow's reading with the sign-off's timer) | met |
| Clock tree budgets | specification's clocking section | insertion 5.92 ns at ss (budget 5.5); slice spreads 0.34 to 0.49 ns (0.50), SRAM pins within 0.20 ns (0.30), report port spread 0.081 ns (0.10), 2.14 ns at ff (2.2) | insertion open (listed), rest met |
| IHP reference | synthesizes with its own macros at 8.0 ns, no unmapped instance | 105,602 cells, 3.79 mm2, no unmapped instance; worst slack -1.67 ns at the slow corner (ideal clocks, no repair) on a clk register-to-register path in the FFT twiddle multiplier. By group: clk to clk -1.67, clock gate enables -0.30 (17 gates of the estimator on one gate of fanout 17), inputs +1.39, outputs +2.31, reset recovery +3.09, crossings +6.77 and +6.95, smp_clk +26.0 | met (no unmapped instance); the slacks are reported, not targets, and say that the reference's logic does not meet 8.0 ns before layout repair |
| Both memory mappings | every report in the same cycle | all 12 runs pass on both mappings | met |

## Status

Closed:

- The full-size RTL of every unit and both memory mappings. RTL freeze holds from commit
  8747955; two later RTL changes each name their reason (3732c6d, a sign-off path; d3af7f5, a
  failing bench run). Release 1.1 changes no RTL.
- The reference model and twelve bench runs, plus a bench with probes on the clock gates and
  memories; coverage and mutants as in the sign-off (lines 98.2%, branches 95.9%; mutants 30 of
  30 with the bench with probes, 28 of 30 (93.3%) by the design's own bench, 95.0% in control
  logic). Every bench run passes on the final netlist too (gatesim, signoff-7).
- The flow from synthesis through placement, clock tree, routing, a scripted ECO stage and the
  GDS, rebuilt byte for byte from a clean clone at a fixed thread count (eco-8, signoff-6 and
  signoff-7), with its slew and antennas read as the sign-off reads them.
- Release 1.1's outline: 6.19 mm2 against release 1.0's 6.43, with the channels between each
  tone store and its stack widened for the buses that they carry (specification, floorplan
  section). Setup +0.548 ns and hold +0.033 ns at sign-off.
- Release 1.1's IR drop, 1.13% and 1.03% against 3% (signoff-7).
- The hand-off views (`make handoff`), each read back, built on release 1.1's clean clone: the
  LEF and the timing models under a small top that instantiates the block, the GDS in KLayout
  against the LEF and the netlist, the GDS's metal against the LEF's obstructions, the supply
  netlist against the plain one and in the simulator with the kit's power-pin models, and each
  SPEF with the netlist in the timer (doc/integration.rst, runs/signoff-7.rst).
- The IHP reference's slack by path group (table above).

Open, each listed in `signoff/pending` with its cause:

- The die area (6.19 against 5.96 mm2) and the 56% starting utilization (52.2%) of release 1.1.
  On the branch `release-1.2-wip`, with the retimed report path, outlines up to 57.5% (5.95 mm2)
  route globally with no short gcell edge and within 0.5 ns of setup, and one was routed in full,
  but each new outline broke clock budgets that release 1.1 keeps.
- The clock insertion budget: 5.92 ns at ss against 5.5 on release 1.1
  (`clock_budgets.insertion_slow`, read by `make clock-budgets`). On the branch, a tree whose top
  is designed reached 5.14 ns at the tree against 5.71 for the tree builder alone on the same
  placement, but with slice 0 spread over 0.77 ns, and it has not been routed. The sign-off's own
  clock checks pass.

Open, and not a sign-off item:

- Mutants 20 (the slice clock gate's test enable inverted), 28 (the correlator's `r_valid` not
  reset) and 96 (the FFT's `out_valid` not reset) survive the design's own bench; the bench with
  probes catches all three. No better test for them was written in this round.
- The delay cell ahead of `rpt_valid`'s clock pin is of one type, so it can leave that register
  up to about half a cell's delay from the other report port registers.
- The layout tool's antenna check and OpenROAD's, which the sign-off runs, read nets into the
  SRAM inputs differently (a diode counted, a third of the met4 area); the ECO stage runs both, and
  the cause was not found.
- The rtl check of the sign-off rests 1,346 of 62,117 compare points on 20,000 random cycles, not
  on a proof, and its DRC does not check density (signoff-7's notes).
- The ECO stage calls the router's own length limit (`set_net_routing`) directly from
  `flow/eco.tcl`, outside `tools/`; the branch wraps it in `tools/pnr_hooks.tcl`.
- CI took 36 minutes on e371412, against an aim of 30. The flow took 31 minutes on signoff-7's
  clone, most of it in the ECO stage.

## Release 1.1

Release 1.1 is commit e371412: the layout of commit 1fbed77 (run eco-8) with the IR feed points
of commit b80ce22. On a clean clone of it, with `build/` empty, in one session:

- `make signoff SIGNOFF_ARGS=--record` rebuilt eco-8 byte for byte (the DEF and netlist digests
  equal the working folder's and signoff-6's; the GDS differs only in its date fields) and ran
  signoff-7, which rewrote `runs/signoff.csv` with the same figures and ended SIGNOFF OPEN, with
  the die area open. Every project check ran in the same call: the IHP configuration's lock,
  design, bench and size passed; the floorplan check (52.2%) and the clock budgets (insertion
  5.915 ns) ended OPEN on their listed rows; scan shift, the four-state check, the same-cycle
  comparison, the long run and equivalence passed. None was run by hand.
- `signoff run signoff/prd.toml --release` ended SIGNOFF FAIL on the die area alone.
- `make handoff` passed every read-back.

Release 1.0 is commit 101d25b (runs/signoff-5.rst): 3,199 x 2,010 um, SIGNOFF OPEN on the die
area alone. A checkout of it rebuilds that release with `make signoff`, as its clean clone did
then; its files are unchanged, and this round did not rebuild it.

## Toward release 1.2

The branch `release-1.2-wip` holds the work toward release 1.2 that is not yet a release; its
README and its records (runs/floorplan.rst, runs/closure.rst) give the figures. Every setting it
adds is off by default, and nothing there is signed off.

- The report path is retimed in the RTL (commits b6e2ae8 and 6431b34, with the reason in each):
  a two-entry ring per slice beside the arbiter, so no path runs from one slice's report FIFO to
  another's in one cycle. The locked bench passes unchanged on both mappings (3,740 cycles against
  3,739, 0 lost beats), and a unit bench of the report path (`make report-unit`) failed on 14 of
  14 mutated copies of the arbiter.
- Outlines stepped from 50% on the new RTL: the report arbiter in a strip
  under its pins (`REPORT_REGION_DENSITY`) and soft blockages over the stacks' channels
  (`STACK_CHANNEL_BLOCKAGE`) took outlines up to 57.5% (5.95 mm2) through the trial global route
  with no short gcell edge and within 0.5 ns of setup. The full run at 57.5% (eco-9, with the ECO
  stage's second split of detoured nets in eco-9b) met setup (+0.348 ns), hold (+0.032 ns), slew
  and routing, but broke clock budgets: insertion 6.875 ns at ss and 2.452 ns at ff, slices 1 and
  2 spread 0.650 and 0.529 ns, slice 1's SRAM pins 0.430 ns off, port spreads 0.110 and 0.145 ns.
  At 50% with the strip (x50r) the report port registers spread 0.490 ns. At 50% without either,
  the ECO stage stopped on a placement legality failure (DPL-0033).
- A designed clock tree top (`CLOCK_TOP = designed`): 5.14 ns at the tree
  against 5.71 ns for the tree builder alone, with slice 0 spread over 0.77 ns; not routed.
- The ECO stage's call of the router's own length limit goes through `tools/pnr_hooks.tcl`, and
  the stage splits a net once more when it stays over the slew limit after its length limit.

What stays to do: a clock tree that keeps every budget on a denser outline, the ECO failure at
50%, and then the whole runs of release 1.2 on a clean clone.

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
four-state check, the long run, the flow at full size through the GDS, the early sign-off run on
the placed design, the floorplan check, the scan shift and four-state checks on the final netlist,
the equivalence proof, and the sign-off layout and timing checks.
