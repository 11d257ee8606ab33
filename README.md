# Symira-PRD

Symira-PRD is the NPRACH preamble detector of an NB-IoT small-cell baseband, ported from IHP SG13G2
to sky130 as a second source. It takes the four-antenna samples of up to three carriers from the
front end, finds which of the 48 candidate start subcarriers carry a preamble in each NPRACH
occasion, estimates each one's timing and frequency offset, and streams one 64-bit report per
candidate to the uplink controller. The block is one flat level, `prd`, with three carrier slices
and fifteen SRAM macros, at 100 MHz on the slow corner.

![routed layout](runs/layout.png)

The routed layout (run eco-7, commit a8024a9, rebuilt identically from the release commit
101d25b): three slice columns west to east, each slice's cells in a colour of its own and the
top-level logic in red, with the tone store beside the symbol buffer and the third accumulator
bank in the upper row and two accumulator banks in the lower row; all 221 pins on the north edge;
met5 power straps across the die.

**The design is not signed off.** The whole sign-off run signoff-5, on a clean clone of commit
101d25b (`make signoff SIGNOFF_ARGS=--record`), ended SIGNOFF OPEN: 28 checks passed, DRC, LVS,
IR drop, gatesim, equivalence, electrical and slack among them, and only the die-area goal is
open. The project's own checks on the same build left two items open, the starting utilization
and the clock insertion budget. Each open item is listed with its figure in `signoff/pending`.

## Targets and results

Every figure comes from signoff-5 and the project's checks in the same `make signoff` call, on the
clean clone of commit 101d25b (runs/signoff-5.rst), unless the row names another run. Slack and
power figures rest on the SRAMs' typical-only view and are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock | 100 MHz at ss_100C_1v60, 0.3 ns uncertainty, 5% OCV | setup +0.243 ns at ss (func), every mode and corner met | met |
| Hold | no negative slack, ss to ff | +0.019 ns worst (shift, ff) | met |
| Size | about 86,000 cells, 15 SRAMs | 90,168 synthesized cells (110,534 placed), 15 SRAMs | met |
| Outline | 1.6:1, long edge north, at most 5.96 mm2 (the specification's goal) | 3,199 x 2,010 um, 6.43 mm2 | open (listed) |
| Starting utilization | 56%, whole core and each region | 46.8% after placement; 56% routed globally but did not close (runs/floorplan.rst) | open (listed) |
| Pins | every interface on the north edge, in order | 221 pins on the north edge in the pin-order file's order | met |
| Routing layers | signals on met1 to met4, met5 power only | so; 0 router violations; DRC (236 rules, 0 markers) and LVS clean | met |
| Static IR drop | 3% per rail | 1.10% on VPWR, 1.09% on VGND | met |
| Power | reported | 201.0 mW on the workload at tt (SRAMs 135.9 mW, an estimate) | reported |
| Report latency | at most 4,000 cycles | 3,739 cycles | met |
| Lost beats | 0 at full rate | 0 | met |
| Scan | full scan, eight chains | 8 chains of 2,549 flip-flops with four lockup latches; shift simulation passes; the netlist keeps the RTL's function with `scan_en` low | met |
| Antennas | no violation | none in the sign-off's reading | met |
| Slew | Liberty's and 1.0 ns | no pin over the limit in the sign-off's reading (worst at 0.94 of its limit in the flow's reading with the sign-off's timer) | met |
| Clock tree budgets | specification's clocking section | insertion 5.68 ns at ss (budget 5.5); report port spread 0.042 ns (0.10), slice spreads 0.34 to 0.44 ns (0.50), SRAM pins within 0.18 ns (0.30), 2.09 ns at ff (2.2) | insertion open (listed), rest met |
| IHP reference | synthesizes with its own macros at 8.0 ns, no unmapped instance | 105,602 cells, 3.79 mm2, no unmapped instance; worst slack -1.67 ns at the slow corner (ideal clocks, no repair) on a clk register-to-register path in the FFT twiddle multiplier. By group: clk to clk -1.67, clock gate enables -0.30 (17 gates of the estimator on one gate of fanout 17), inputs +1.39, outputs +2.31, reset recovery +3.09, crossings +6.77 and +6.95, smp_clk +26.0 | met (no unmapped instance); the slacks are reported, not targets, and say that the reference's logic does not meet 8.0 ns before layout repair |
| Both memory mappings | every report in the same cycle | all 12 runs pass on both mappings | met |

## Status

Closed:

- The full-size RTL of every unit and both memory mappings. RTL freeze holds from commit
  8747955; two later RTL changes each name their reason (3732c6d, a sign-off path; d3af7f5, a
  failing bench run).
- The reference model and twelve bench runs, plus a bench with probes on the clock gates and
  memories; coverage (98.2% of lines) and mutants (30 of 30; the design's own bench alone catches
  28 of 30, 19 of 20 in control logic). Every bench run passes on the final netlist too
  (gatesim, signoff-5).
- The flow from synthesis through placement, clock tree, routing, a scripted ECO stage and the
  GDS, rebuilt byte for byte from a clean clone at a fixed thread count, with its slew read with
  the sign-off's timer and its setup and hold within 20 ps of the sign-off's.
- The report port clock spread: the clock step joins the four clock gates of the report port
  registers on one net after the tree (commit a8024a9), which took the spread from 0.24 to
  0.042 ns.
- The hand-off views (`make handoff`), each read back: the LEF and the timing models under a small
  top that instantiates the block, the GDS in KLayout against the LEF and the netlist, and each
  SPEF with the netlist in the timer. Not read back: the supply netlist, and whether met1 to met4
  of the GDS lie inside the LEF's obstructions. See doc/integration.rst.

Open, each listed in `signoff/pending` with its cause:

- The die area (6.43 against 5.96 mm2) and the 56% starting utilization: the best of three
  arrangements at 56% routes globally, but overflows after repair and its timing does not close
  (runs/floorplan.rst). Placement regions per unit are untried.
- The clock insertion budget: 5.68 ns at ss against 5.5 (`clock_budgets.insertion_slow`, read by
  `make clock-budgets`). The tree balances every register to its deepest branch, which runs from
  a slice gate to registers that the placer spread to the far end of the column or into the next
  one; two leaf-cluster trials gave more latency (runs/closure.rst). The sign-off's own clock
  checks pass.

Open, and not a sign-off item:

- Mutant 96 (FFT `out_valid` not reset) survives the design's own bench; no port or memory
  access shows it.
- The delay cell ahead of `rpt_valid`'s clock pin is of one type, so it can leave that register
  up to about half a cell's delay from the other report port registers (0.10 ns on one trial
  tree; 0.042 ns of spread on the release layout).
- CI ran 64 minutes on the last landing, against an aim of 30; the layout flow now runs beside
  the function checks (commit 101d25b).

## Release 1.0

Release 1.0 is commit 101d25b. On a clean clone of it, with `build/` empty:

- `make signoff SIGNOFF_ARGS=--record` ended with exit 0. Its whole run, signoff-5, ended
  **SIGNOFF OPEN**: 28 checks passed, and only the die-area goal was open. The IHP configuration's
  lock, design, bench and size passed. The project's checks gave the floorplan check OPEN
  (utilization, listed) and the clock budgets OPEN (insertion, listed); scan shift, the four-state
  check, the same-cycle comparison, the long run and equivalence passed.
- `signoff run signoff/prd.toml --release` ended **SIGNOFF FAIL**: 29 checks passed, the recorded
  figures among them (18 of 18), and the goals check failed on the die area alone, because
  nothing may be open at a release. Mutants passed at the release bar on the design's own bench
  (28 of 30, 19 of 20 in control logic).

Items still open at the release, each with its figure and cause above and in `signoff/pending`:
the die area (6.43 against 5.96 mm2), the starting utilization (46.8% against 56%) and the clock
insertion (5.68 against 5.5 ns at ss). The release commit is tagged `v1.0` in the repository
where it was built. A landing may not carry tags: the tag that an earlier README placed on
55af060 was not in this repository at the release. The release is therefore named here by its
commit. Run records: runs/signoff-5.rst.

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
