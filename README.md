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

**The design is not signed off.** The whole sign-off run signoff-6, on a clean clone of commit
1fbed77 (`make signoff SIGNOFF_ARGS=--record`), ended SIGNOFF FAIL: 27 checks passed, among them DRC, LVS, gatesim, equivalence, antenna, electrical and slack; the die-area goal is open (listed), and the IR drop check could not run, because the committed feed points (signoff/prd_power.toml) were still release 1.0's and lay on no strap of the new outline. Commit b80ce22 writes them from the release layout and makes `make signoff` and CI check them against it; the layout is unchanged. A `--release` run of b80ce22 on the same clone was still running when this landed, so **the IR drop of release 1.1 is not yet measured**. The project's own checks on the same
build left two items open, the starting utilization and the clock insertion budget. Each open item
is listed with its figure in `signoff/pending`.

## Targets and results

Every figure comes from signoff-6 and the project's checks in the same `make signoff` call, on the
clean clone of commit 1fbed77 (runs/signoff-6.rst), unless the row names another run. Slack and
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
| Static IR drop | 3% per rail | not measured on release 1.1: signoff-6 could not run the check (stale feed points, fixed in b80ce22); release 1.0 read 1.10% and 1.09% on its outline | open (not run) |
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
  memories; coverage and mutants as in the sign-off (lines 98.2%, branches 95.9%; mutants 30 of 30 with the bench with probes, 93.3% by the design's own bench, 95.0% in control logic). Every bench run passes on the final
  netlist too (gatesim, signoff-6).
- The flow from synthesis through placement, clock tree, routing, a scripted ECO stage and the
  GDS, rebuilt byte for byte from a clean clone at a fixed thread count (eco-8 and signoff-6), with
  its slew and antennas read as the sign-off reads them.
- A smaller outline: 6.19 mm2 against release 1.0's 6.43, with the channels between each tone
  store and its stack widened for the buses that they carry (specification, floorplan section).
  Setup +0.546 ns and hold +0.033 ns after the ECO stage, against +0.243 and +0.019 ns.
- The hand-off views (`make handoff`), each read back: the LEF and the timing models under a small
  top that instantiates the block, the GDS in KLayout against the LEF and the netlist, the GDS's
  metal against the LEF's obstructions, the supply netlist against the plain one and in the
  simulator with the kit's power-pin models, and each SPEF with the netlist in the timer. See
  doc/integration.rst. The obstruction read-back found release 1.0's LEF leaving a window round
  each pin that held other nets' wires; the LEF now opens only the pins.
- The IHP reference's slack by path group (table above).

Open, each listed in `signoff/pending` with its cause:

- The die area (6.19 against 5.96 mm2) and the 56% starting utilization (52.2%). Placement regions
  per unit, in zones or round the placer's own places, routed worse than free placement at 56%
  and at 50%; with traffic-sized channels, outlines from 51% to 56% left gcell edges short of
  tracks after repair or missed setup on the global routes by more than 0.5 ns
  (runs/floorplan.rst). The path that binds at 53% runs from one slice's report FIFO through the
  report arbiter's grant into another slice's FIFO.
- The clock insertion budget: 5.92 ns at ss against 5.5 (`clock_budgets.insertion_slow`, read by
  `make clock-budgets`). The tree branches from the centre of each slice's registers, and six
  changes to the tree gave no less (runs/closure.rst). A tree whose top is drawn by hand was not
  built. The sign-off's own clock checks
  pass.

Open, and not a sign-off item:

- Mutant 96 (FFT `out_valid` not reset) survives the design's own bench; no port or memory
  access shows it.
- The delay cell ahead of `rpt_valid`'s clock pin is of one type, so it can leave that register
  up to about half a cell's delay from the other report port registers.
- The layout tool's antenna check and OpenROAD's, which the sign-off runs, read nets into the
  SRAM inputs differently (a diode counted, a third of the met4 area); the ECO stage runs both, and
  the cause was not found.
- CI took 51 minutes on commit 5b6c8ef with the flow beside the function checks, against an aim
  of 30. The layout checks now run side by side after the flow. The flow itself took 23 minutes on
  the release clone, 17 of them in the ECO stage's rounds of extraction, timing and rerouting.

## Release 1.1

Release 1.1 is commit 1fbed77, with the IR feed points of commit b80ce22 (the layout is the same). On a clean clone of it, with `build/` empty:

- `make signoff SIGNOFF_ARGS=--record` (commit 1fbed77) rebuilt eco-8 byte for byte and ran
  signoff-6, which wrote `runs/signoff.csv` and ended SIGNOFF FAIL on the IR drop check alone (it
  could not run, see above), with the die-area goal open. make then stopped, so the project's own
  checks were run one by one on the same clone after commit b80ce22 (layout unchanged): the
  IHP configuration's lock, design, bench and size passed; the floorplan check and the clock
  budgets ended OPEN on their listed items (52.2%, 5.915 ns); scan shift, the four-state check,
  the same-cycle comparison, the long run and equivalence passed.
- `signoff run signoff/prd.toml --release` on commit b80ce22 had passed its first 16 checks
  (lock to corners, slack and antenna among them) when this landed; its verdict, and so the IR
  drop, are not known yet. It will fail at the release bar on the listed die area in any case.
- `make handoff` was not run on the clean clone. It ran in the working folder on eco-8, the same
  layout byte for byte, and every read-back passed, the supply netlist and the obstructions
  among them (doc/integration.rst).

Release 1.0 is commit 101d25b (runs/signoff-5.rst): 3,199 x 2,010 um, SIGNOFF OPEN on the die
area alone. A checkout of it rebuilds that release with `make signoff`, as its clean clone did
then; its files are unchanged, and this round did not rebuild it.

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
