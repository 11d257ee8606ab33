# Symira-PRD

Symira-PRD is the NPRACH preamble detector of an NB-IoT small-cell baseband, ported from IHP SG13G2
to sky130 as a second source. It takes the four-antenna samples of up to three carriers from the
front end, finds which of the 48 candidate start subcarriers carry a preamble in each NPRACH
occasion, estimates each one's timing and frequency offset, and streams one 64-bit report per
candidate to the uplink controller. The block is one flat level, `prd`, with three carrier slices
and fifteen SRAM macros, at 100 MHz on the slow corner.

![routed layout](runs/layout.png)

The routed layout: three slice columns west to east, each with its tone store (turned) beside the
symbol buffer and the third accumulator bank in the upper row, and two accumulator banks in the
lower row; all 221 pins on the north edge; met5 power straps across the die.

**The design is not signed off.** The last whole sign-off run passes 26 checks and fails three
(slack, electrical, antenna), each listed with its figure in `signoff/pending` and below.

## Targets and results

Layout figures come from the whole sign-off run `signoff-2` on commit 59f456a (runs/README.rst);
bench figures from the same run. Slack and power figures rest on the SRAMs' typical-only view and
are estimates.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock | 100 MHz at ss_100C_1v60, 0.3 ns uncertainty, 5% OCV | setup -0.145 ns on 4 endpoints of slice 2's correlator rounding, func at ss; every other mode and corner met | open |
| Hold | no negative slack, ss to ff | met in both modes at all three corners | met |
| Size | about 86,000 cells, 15 SRAMs | 90,484 synthesized cells (113,197 placed with taps, tree, repair and ECO cells), 15 SRAMs | met |
| Outline | 1.6:1, long edge north, under 7 mm2 | 3,199 x 2,010 um (1.59:1), 6.43 mm2 | met |
| Starting utilization | 56%, whole core and each region | 46.4% after placement (regions 45.8 to 47.0%): channels widened to route | open (listed) |
| Pins | every interface on the north edge, in order | 221 pins on the north edge in the pin-order file's order | met |
| Routing layers | signals on met1 to met4, met5 power only | so; 0 router violations, LVS clean | met |
| Static IR drop | 3% per rail, 5 and 3 mW per SRAM | 1.10% (19.9 mV), fed at both ends of every met5 strap; 199 mW in all, 136 mW of it the SRAMs' estimate | met |
| Report latency | at most 4,000 cycles | 3,739 cycles | met |
| Lost beats | 0 at full rate | 0 | met |
| Scan | full scan, eight chains | 20,284 scan flops in 8 chains of 2,535 or 2,536, 4 lockup latches; shift simulation passes | met |
| Antennas | no violation | 21 nets up to 4% over in the sign-off's reading, which the router's check passes | open |
| Slew | Liberty's and 1.0 ns | 1 pin at 1.67 ns | open |
| IHP reference | synthesizes at 8.0 ns with no unmapped instance | 103,960 cells, no unmapped instance | met |
| Both memory mappings | every report in the same cycle | all 9 runs, every report in the same cycle | met |

## Status

Closed:

- The full-size RTL of every unit and both memory mappings. RTL freeze holds from commit
  8747955; a later RTL change needs a reason from a report, a review or a failing test.
- The reference model and the nine bench runs, which pass on the RTL with both mappings and on
  the synthesized and final netlists from random starts; coverage (90% of lines and branches) and
  mutants (26 of 30, 18 of 20 in control logic) pass.
- The flow from synthesis through placement, clock tree, routing, a scripted ECO stage and the
  GDS; equivalence of every netlist with the RTL; DRC and LVS clean; crossings, structure,
  constraints, clocks, IR drop and power.
- The project's own checks: the floorplan check, the scan shift through every chain, the
  four-state check after reset, the same-cycle comparison of the mappings, and the long run at 64
  and 128 repetitions.

Open, each listed in `signoff/pending` with its cause:

- Setup of -0.145 ns on four endpoints of slice 2's correlator rounding after the ECO stage.
- 21 antenna nets slightly over the sign-off's limit, and one pin over the slew limit.
- The starting utilization of 56%, which did not route; the die grew instead.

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

`make ci` is the test command: the model's self-test, the regeneration of the cases, the sign-off
function checks (bench, coverage, mutants) for both kits, the same-cycle comparison, the
four-state check, the long run, the flow at full size through the GDS, the early sign-off run on
the placed design, the floorplan check, the scan shift and four-state checks on the final netlist,
the equivalence proof, and the sign-off layout and timing checks.
