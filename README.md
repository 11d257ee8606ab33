# Symira-PRD

Symira-PRD is the NPRACH preamble detector of an NB-IoT small-cell baseband, ported from IHP SG13G2
to sky130 as a second source. It takes the four-antenna samples of up to three carriers from the
front end, finds which of the 48 candidate start subcarriers carry a preamble in each NPRACH
occasion, estimates each one's timing and frequency offset, and streams one 64-bit report per
candidate to the uplink controller. The block is one flat level, `prd`, with three carrier slices
and fifteen SRAM macros, at 100 MHz on the slow corner.

![routed layout](runs/layout.png)

The routed layout (run eco-6, commit 5978313): three slice columns west to east, each slice's
cells in a colour of its own and the top-level logic in red, with the tone store beside the symbol
buffer and the third accumulator bank in the upper row and two accumulator banks in the lower row;
all 221 pins on the north edge; met5 power straps across the die.

**The design is not signed off.** The last whole sign-off run (signoff-4, on run eco-5 of commit
596e9c2) ended SIGNOFF FAIL: 27 checks passed, DRC, LVS, IR drop, gatesim and slack among them,
and electrical failed on five slew pins that the ECO stage's own slew check had missed. Commit
5978313 fixed that check; its layout eco-6 passes electrical, slack, antenna, routing, clocks, parasitics and corners (7 of 7) in a partial run, and has had no
whole run yet. The die-area goal, the starting utilization and two clock tree budgets stay open,
each listed with its figure in `signoff/pending`.

## Targets and results

Layout figures come from run eco-6 on commit 5978313 with the sign-off's `--only
electrical,slack,antenna,routing,clocks,parasitics,corners`, and from the whole run signoff-4 on
eco-5 (commit 596e9c2, the same routed layout before eco-6's ECO stage) where a row names it
(runs/README.rst, runs/signoff-3.rst).
Bench figures come from the sign-off's bench on those runs. Slack and power figures rest on the
SRAMs' typical-only view and are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock | 100 MHz at ss_100C_1v60, 0.3 ns uncertainty, 5% OCV | setup +0.103 ns at ss (func), every mode and corner met | met |
| Hold | no negative slack, ss to ff | +0.033 ns worst (shift, ff) | met |
| Size | about 86,000 cells, 15 SRAMs | 90,168 synthesized cells, 15 SRAMs | met |
| Outline | 1.6:1, long edge north, at most 5.96 mm2 (the specification's goal) | 3,199 x 2,010 um, 6.43 mm2 | open (listed) |
| Starting utilization | 56%, whole core and each region | 46.8% after placement; 56% routed globally but did not close (runs/floorplan.rst) | open (listed) |
| Pins | every interface on the north edge, in order | 221 pins on the north edge in the pin-order file's order | met |
| Routing layers | signals on met1 to met4, met5 power only | so; 0 router violations; DRC and LVS clean (signoff-4) | met |
| Static IR drop | 3% per rail | 1.10% on VPWR, 1.09% on VGND (signoff-4) | met |
| Report latency | at most 4,000 cycles | 3,739 cycles | met |
| Lost beats | 0 at full rate | 0 | met |
| Scan | full scan, eight chains | 8 chains with lockup latches; shift simulation passes; the netlist keeps the RTL's function with `scan_en` low | met |
| Antennas | no violation | none in the sign-off's reading (eco-6) | met |
| Slew | Liberty's and 1.0 ns | no pin over the limit at the sign-off's reading (eco-6; 5 pins up to 1.814 ns in signoff-4 on eco-5) | met |
| Clock tree budgets | specification's clocking section | insertion 5.69 ns at ss (budget 5.5), report port spread 0.24 ns (0.10); slice spreads 0.34 to 0.42 ns, SRAM pins within 0.21 ns, 2.06 ns at ff, within budget | open (listed) |
| IHP reference | synthesizes at 8.0 ns with no unmapped instance | 105,602 cells, 3.79 mm2, no unmapped instance | met |
| Both memory mappings | every report in the same cycle | all 12 runs pass on both mappings | met |

## Status

Closed:

- The full-size RTL of every unit and both memory mappings. RTL freeze holds from commit
  8747955; two later RTL changes each name their reason (3732c6d, a sign-off path; d3af7f5, a
  failing bench run).
- The reference model and twelve bench runs, plus a bench with probes on the clock gates and
  memories; coverage (98.2% of lines) and mutants (30 of 30, 19 of 20 in control logic; the
  design's own bench alone catches 28 of 30). Every bench run passes on the final netlist too
  (gatesim, signoff-3 and signoff-4).
- The flow from synthesis through placement, clock tree, routing, a scripted ECO stage and the
  GDS, with the flow's setup and hold within 40 ps of the sign-off's, and its slew read with the
  sign-off's timer.
- The hand-off views (`make handoff`), each read back: the LEF and the timing models under a small
  top that instantiates the block, the GDS in KLayout against the LEF and the netlist, and each
  SPEF with the netlist in the timer. Not read back: the supply netlist, and whether met1 to met4
  of the GDS lie inside the LEF's obstructions. See doc/integration.rst.
- The whole sign-off run signoff-3 (commit 7d50c53, built from a clean clone) ended SIGNOFF OPEN
  with only the die-area goal open.

Open, each listed in `signoff/pending` with its cause:

- The die area (6.43 against 5.96 mm2) and the 56% starting utilization: the best of three
  arrangements at 56% routes globally, but overflows after repair and its timing does not close.
- Two clock tree budgets on eco-5 and eco-6: 5.69 ns of insertion at ss against 5.5, and 0.24 ns
  of spread at the report port registers against 0.10 (`clock_budgets.*` rows, read by
  `make clock-budgets`). The sign-off's own clock checks pass.

Open, and not a sign-off item:

- No whole sign-off run has been made on eco-6. Its partial run covers electrical, slack,
  antenna, routing, clocks, parasitics and corners; DRC, LVS, IR drop, power, gatesim,
  equivalence and the other checks last ran on eco-5 (signoff-4), whose routed layout eco-6's
  ECO stage changed on 21 nets.
- Mutant 96 (FFT `out_valid` not reset) survives the design's own bench; no port or memory
  access shows it.

## Release 1.0

Release 1.0 is tagged `v1.0` at commit 55af060, whose whole run ended SIGNOFF FAIL (runs/closure.rst);
the tag has not moved, because no later layout has signed off either. The closest is signoff-3:
`make signoff SIGNOFF_ARGS=--record` from a clean clone of commit 7d50c53 ended SIGNOFF OPEN with
28 checks passed and only the die-area goal open, but the project's clock budget check then
failed (7.41 ns of insertion), which commit 596e9c2 addressed. The release bars (`signoff run
signoff/prd.toml --release`) were not run, because items are still open. `runs/signoff.csv` holds
the figures of signoff-4.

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
