# Symira-PRD

Symira-PRD is the NPRACH preamble detector of an NB-IoT small-cell baseband, ported from IHP SG13G2
to sky130 as a second source. It takes the four-antenna samples of up to three carriers from the
front end, finds which of the 48 candidate start subcarriers carry a preamble in each NPRACH
occasion, estimates each one's timing and frequency offset, and streams one 64-bit report per
candidate to the uplink controller. The block is one flat level, `prd`, with three carrier slices
and fifteen SRAM macros, at 100 MHz on the slow corner.

![placed layout](runs/place.png)

The placed layout: three slice columns west to east, each with its tone store (turned) beside the
symbol buffer and the third accumulator bank in the upper row, and two accumulator banks in the
lower row; all 221 pins on the north edge; met5 power straps across the die.

## Targets and results

Figures come from commit 8bb7711 and the runs named in the last column (runs/README.rst). Slack
figures rest on the SRAMs' typical-only timing view and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 100 MHz at ss_100C_1v60, 0.3 ns uncertainty, 5% OCV | +0.64 ns setup after placement, ideal clocks | place-3 |
| Hold at ff_n40C_1v95 | no negative slack | not run yet (no clock tree) | |
| Size | about 86,000 cells, 15 SRAMs | 89,005 synthesized cells, 15 SRAMs | place-3 synthesis |
| Outline | 1.6:1, long edge north, under 7 mm2 | 3,077 x 1,934 um (1.59:1), 5.95 mm2 | place-3 |
| Starting utilization | 56%, whole core and each region | 56% by construction; 58.5% after placement repair (band 60.2%, columns 57.3 to 58.8%) | place-3 |
| Pins | every interface on the north edge, in order | 221 pins on the north edge in the pin-order file's order | floorplan check |
| Report latency | at most 4,000 cycles | 3,739 cycles | bench, workload run |
| Lost beats | 0 at full rate | 0 | bench, every run |
| Scan | full scan, eight chains | 20,284 scan flops in 8 chains of 2,535 or 2,536, 4 lockup latches | place-3 |
| Routing layers | signals on met1 to met4, met5 power only | set in the flow; not routed yet | |
| Static IR drop | 3% per rail | not run yet | |
| IHP reference | synthesizes at 8.0 ns with no unmapped instance | 103,960 cells, no unmapped instance | `make synth-ihp` |
| Both memory mappings | every report in the same cycle | all 9 runs, every report in the same cycle | `scripts/same_cycle.sh` |

## Status

The design is not signed off. What is closed:

- The full-size RTL of every unit and both memory mappings.
- The reference model and the nine bench runs, which pass on the RTL with both mappings
  (`signoff run --only lock,design,bench` for both configurations).
- Synthesis, floorplan, power grid, scan insertion and placement at full size, with setup met
  after placement and the early sign-off checks (constraints and taps) passing in both modes.

What is open:

- Clock trees, routing, GDS and the whole sign-off run in both modes.
- Hold repair at the fast corner, antennas, the IR drop run, DRC and LVS.
- Coverage; mutant testing has started (see signoff/pending).
- The scan shift simulation and the four-state check after reset.
- A long run at 128 repetitions is not part of the short bench.

RTL freeze has not been declared.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL; `rtl/sky130/` and `rtl/ihp/` hold each kit's memory and clock-gate wrappers |
| `tb/` | the top-level testbench; `tb/unit/` unit benches |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by mode (`func`, `shift`) and the IHP reference constraint |
| `flow/` | floorplan, pins, macros, power grid, scan and placement scripts and settings |
| `tools/` | the tool-specific synthesis scripts, make include and tool versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the runs table and the record of each run that decided something |

## Building and testing

The flow needs the installed sign-off command `signoff`, the synthesis, place-and-route and
simulation tools named in `tools/README.rst`, OpenROAD, Verilator and the sky130 and IHP SG13G2
kits under `$PDK_ROOT`. `build/` holds every result and can be a link to a cache folder.

    make synth        # synthesis at 100 MHz, ss corner
    make place        # floorplan, power grid, scan and placement
    make synth-ihp    # the IHP reference synthesis
    make ci           # every check of a landing; .ci/run calls it

`make ci` is the test command: the model's self-test, the regeneration of the cases, the sign-off
function checks for both kits, the same-cycle comparison of the memory mappings, synthesis and
placement at full size, the floorplan check, and the early sign-off run on the placed design.
