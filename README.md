# Symira-PRD

Symira-PRD is the NPRACH preamble detector of an NB-IoT small-cell baseband, ported from IHP SG13G2
to sky130 as a second source. It takes the four-antenna samples of up to three carriers from the
front end, finds which of the 48 candidate start subcarriers carry a preamble in each NPRACH
occasion, estimates each one's timing and frequency offset, and streams one 64-bit report per
candidate to the uplink controller. The block is one flat level, `prd`, with three carrier slices
and fifteen SRAM macros, at 100 MHz on the slow corner.

![routed layout](runs/layout.png)

The routed layout (run eco-3, commit 55af060): three slice columns west to east, each slice's
cells in a colour of its own and the top-level logic in red, with the tone store beside the symbol
buffer and the third accumulator bank in the upper row and two accumulator banks in the lower row;
all 221 pins on the north edge; met5 power straps across the die.

**The design is not signed off.** On eco-3 every timing, antenna, clock and routing check passes,
and three items stay open, each listed with its figure in `signoff/pending`: one pin 7.6% over the
slew limit, the die area and the starting utilization.

## Targets and results

Layout figures come from run eco-3 on commit 55af060 (runs/README.rst, runs/closure.rst), with
sign-off's `--only slack,electrical,antenna,clocks,routing`; IR drop, DRC and LVS from signoff-2
on 59f456a, the same floorplan. Bench figures come from the sign-off's bench on d3af7f5 and later.
Slack and power figures rest on the SRAMs' typical-only view and are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock | 100 MHz at ss_100C_1v60, 0.3 ns uncertainty, 5% OCV | setup +0.202 ns at ss (func), every mode and corner met | met |
| Hold | no negative slack, ss to ff | +0.044 ns worst (shift, ff) | met |
| Size | about 86,000 cells, 15 SRAMs | 89,388 synthesized cells, 15 SRAMs | met |
| Outline | 1.6:1, long edge north, at most 5.96 mm2 (the specification's goal) | 3,199 x 2,010 um, 6.43 mm2 | open (listed) |
| Starting utilization | 56%, whole core and each region | 46.7% after placement; 56% routed globally but did not close (runs/floorplan.rst) | open (listed) |
| Pins | every interface on the north edge, in order | 221 pins on the north edge in the pin-order file's order | met |
| Routing layers | signals on met1 to met4, met5 power only | so; 0 router violations | met |
| Static IR drop | 3% per rail | 1.10% (signoff-2) | met |
| Report latency | at most 4,000 cycles | 3,739 cycles | met |
| Lost beats | 0 at full rate | 0 | met |
| Scan | full scan, eight chains | 8 chains with lockup latches; shift simulation passes | met |
| Antennas | no violation | none in the sign-off's reading | met |
| Slew | Liberty's and 1.0 ns | 1 pin at 1.076 ns (`load_slew26925/A`) | open (listed) |
| Clock tree budgets | specification's clocking section | insertion 5.45 ns, slice spreads 0.35 to 0.48 ns, all within budget | met |
| IHP reference | synthesizes at 8.0 ns with no unmapped instance | 105,602 cells, 3.79 mm2, no unmapped instance | met |
| Both memory mappings | every report in the same cycle | all 12 runs pass on both mappings | met |

## Status

Closed:

- The full-size RTL of every unit and both memory mappings. RTL freeze holds from commit
  8747955; two later RTL changes each name their reason (3732c6d, a sign-off path; d3af7f5, a
  failing bench run).
- The reference model and twelve bench runs, plus a bench with probes on the clock gates and
  memories; coverage (98.2% of lines) and mutants (30 of 30, 19 of 20 in control logic; the
  design's own bench alone catches 28 of 30).
- The flow from synthesis through placement, clock tree, routing, a scripted ECO stage and the
  GDS, with the flow's setup and hold within 40 ps of the sign-off's.
- The hand-off views (`make handoff`), each read back: the LEF and the timing models under a small
  top that instantiates the block, the GDS in KLayout against the LEF and the netlist, and each
  SPEF with the netlist in the timer. Not read back: the supply netlist, and whether met1 to met4
  of the GDS lie inside the LEF's obstructions. See doc/integration.rst.

Open, each listed in `signoff/pending` with its cause:

- One pin at 1.076 ns slew against 1.0 ns. The flow's timer reads it under 0.84 ns on the same
  parasitics, so the ECO stage does not see it.
- The die area (6.43 against 5.96 mm2) and the 56% starting utilization: the best arrangement at
  56% routes globally, but overflows after repair and its timing does not close.
- Mutant 96 (FFT `out_valid` not reset) survives; no port or memory access shows it.
- The bench run test_reset fails on the final netlist, because it expects function with
  `test_mode` high (listed as `gatesim`).

## Release 1.0

Release 1.0 is commit 55af060 with the records that follow it, tagged `v1.0`. Its whole sign-off
run (`signoff run signoff/prd.toml --record` on the build of 55af060, not from a fresh clone) ended
in **SIGNOFF FAIL**: 26 checks passed, DRC and LVS among them, the die-area goal was open, and two
checks failed. electrical is the slew pin above. gatesim is the bench run test_reset, which holds
`test_mode` high through functional traffic that the final netlist, whose inferred clock gates
`test_mode` opens, does not serve (runs/closure.rst). Their rows in `signoff/pending` did not
match the sign-off's item names at that run and were renamed after it. The release bars
(`signoff run signoff/prd.toml --release`) were not run, because items are still open. The run's
figures are in `runs/signoff.csv`.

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
