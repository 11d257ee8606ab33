Runs of prd
===========

One row per run that decided something. Timing is setup at ss_100C_1v60 in the ``func`` mode with
5% derates and 0.3 ns uncertainty; before the clock tree, clocks are ideal and wires are estimated
from placement. Area is the standard-cell area, the SRAMs aside. The SRAM arcs rest on their
typical-only view, so every slack here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells, area
   * - place-1
     - RTL before the correlator split, not committed
     - placement, no setup repair
     - -4.57
     - -696
     - not run
     - not routed
     - not routed
     - 81,082 cells, 0.854 mm2
   * - place-2
     - 8747955
     - placement, no setup repair
     - -3.27
     - -292
     - not run
     - not routed
     - not routed
     - 84,334 cells
   * - place-3
     - 8bb7711
     - placement with setup repair
     - +0.64
     - 0.00
     - not run
     - not routed
     - not routed
     - 89,020 cells, 58.5% of the free core

   * - route-1
     - 2da227e
     - global route
     - not timed
     - not timed
     - not timed
     - 8% of the die over capacity
     - not routed
     - 58.5% of the free core
   * - route-2, signoff-1
     - ced6558, b1a5b80
     - detailed route, GDS, whole sign-off run
     - +0.43 (sign-off, extracted)
     - 0.00
     - -0.21 (ss), -0.065 (ff)
     - none
     - 0 router, 31 npc.2 in the GDS
     - 109,729 placed cells, 1.17 mm2, 46.4% of the free core

   * - eco, signoff-2
     - 59f456a
     - ECO on the routed design, GDS, whole sign-off run
     - -0.145 (4 endpoints)
     - -0.27
     - +0.12
     - none
     - 0 router, DRC and LVS clean
     - 90,484 synthesized and 113,197 placed cells, 1.18 mm2, 46.4% of the free core

   * - floorplan trials m50 to m65, e1 to e5
     - d3af7f5 with the settings of each
     - global route on the placed clock tree (e4, e5 further)
     - e4: -3.7 at global route; e5: -1.68 after detailed routing
     - not timed
     - not timed
     - 0 to 3,777 gcell edges short of tracks; e4 overflows after repair
     - e5: 0 router
     - 56.5 to 59.5% of the free core at 3,077 to 3,099 um wide
   * - eco-2
     - d3af7f5
     - ECO on the routed design, GDS, sign-off slack and electrical
     - -0.0001 (1 endpoint)
     - -0.0001
     - +0.035 (shift, ff)
     - none
     - 0 router
     - 46.7% of the free core
   * - eco-3a
     - d3af7f5, route slew margin 35
     - ECO, GDS, sign-off slack, electrical, antenna, clocks, routing
     - +0.397
     - 0.00
     - +0.044 (shift, ff)
     - none
     - 0 router
     - 46.7% of the free core
   * - eco-3
     - 55af060
     - ECO, GDS, sign-off slack, electrical, antenna, clocks, routing, then the whole run
     - +0.202
     - 0.00
     - +0.044 (shift, ff)
     - none
     - 0 router
     - 6.43 mm2 die, 46.7% of the free core

   * - eco-4a
     - 55af060's routed layout, ECO of 7d50c53
     - ECO with the sign-off's slew reading, GDS, sign-off electrical, slack, antenna, routing
     - +0.396
     - 0.00
     - +0.044 (shift, ff)
     - none
     - 0 router
     - 46.7% of the free core
   * - eco-4, signoff-3
     - 7d50c53 (build from a clean clone), 67722f3 (sign-off)
     - full flow, GDS, whole sign-off run
     - +0.245 (sign-off)
     - 0.00
     - +0.034 (shift, ff)
     - none
     - 0 router, DRC and LVS clean
     - 90,168 synthesized cells, 1.19 mm2, 47.5% of the free core
   * - eco-5, signoff-4
     - 596e9c2
     - full flow with the slice gates fixed, GDS, whole sign-off run
     - +0.103 (sign-off)
     - 0.00
     - +0.033 (shift, ff)
     - none
     - 0 router, DRC and LVS clean; 5 slew pins at sign-off
     - 111,280 placed cells, 1.19 mm2, 46.8% of the free core
   * - eco-6
     - 5978313
     - ECO of eco-5's routed layout with the fixed slew check, GDS, sign-off electrical, slack,
       antenna, routing, clocks, parasitics, corners
     - +0.103
     - 0.00
     - +0.033
     - none
     - 0 router
     - 46.8% of the free core
   * - cts-32, cts-10
     - a8024a9's flow with leaf clusters of up to 32 and of up to 10 sinks, on eco-6's placement
     - clock tree only; latency 5.32 to 5.70 ns (32) and 6.51 to 6.76 ns (10), against 4.95 to
       5.23 ns; not taken
     - cts-10: +0.23 after the tree's repair; cts-32: not kept
     - not kept
     - cts-10: +0.15
     - not routed
     - not routed
     - same placement as eco-6
   * - eco-7, signoff-5
     - a8024a9 (report port clock gates joined after the tree), on eco-6's placement; rebuilt
       the same from a clean clone of 101d25b for the whole run
     - tree, routing, ECO, GDS, hand-off views; whole sign-off run (SIGNOFF OPEN, die area only)
     - +0.243 (sign-off)
     - 0.00
     - +0.019 (shift, ff, sign-off)
     - none
     - 0 router, DRC and LVS clean
     - 90,168 synthesized cells, 110,534 placed, 1.18 mm2, 46.8% of the free core
   * - r1 to r5
     - 5b6c8ef's flow with placement regions per unit (r1 to r3) and round the placer's own
       places (r4, r5), 56% and 50% outlines
     - clock tree and trial global route with repair; not taken
     - -1.73 to -3.88 at global route, -1.52 to -2.53 after repair
     - down to -726
     - not kept
     - 12% to 31% of the die over, 10,265 to 35,966 gcell edges short
     - not routed
     - 59 to 52% of the free core
   * - t3n, s46 to s49, w51 to w56
     - free placement, outlines from 46% to 56%, equal upper channels (t3n, s) and traffic-sized
       channels (w)
     - clock tree and trial global route with repair; not taken
     - -0.62 (w53) to -1.98 (t3n) after repair; s46 and s49 positive
     - -0.2 to -139.8 after repair
     - not kept
     - w53: none; the others 28 to 5,556 gcell edges short after repair
     - not routed
     - 6.07 to 6.38 mm2 dies
   * - v1, v2
     - traffic-sized upper channels, 50% outline, band of 90 um (v1) and 120 um (v2)
     - trial global route with repair passed (no edge short, +0.34 and +0.54 after repair)
     - +0.54 (v2, after repair)
     - 0.00
     - not kept
     - none after repair
     - not routed
     - 6.19 mm2 die, 52.2% of the free core
   * - c1, e1, e3, d2, d4
     - clock trials: ``clk`` pin at the middle of the edge (c1), clkbuf_8 and clkbuf_16 only (e1),
       non-default rules on every level (e3), at most 200 and 400 um between tree cells (d2, d4)
     - clock tree only; latest arrival 6.35, 5.62, 5.61, 8.81 and 6.60 ns against 5.25 (c1), 5.61
       (e1, e3) and 5.30 (d2, d4); not taken
     - not kept
     - not kept
     - not kept
     - not routed
     - not routed
     - eco-7's (c1), r1's (e1, e3) and eco-8's (d2, d4) placements
   * - v2 full, v3 full
     - the flow of this round without (v2) and with (v3) clock gates at their registers' centroid
     - full flow to GDS; sign-off layout checks on v2: all passed but antenna (1 net)
     - +0.566 (v2), +0.546 (v3)
     - 0.00
     - +0.056 (v2), +0.033 (v3), shift, ff
     - none
     - 0 router; v2 and v3 each one antenna net at sign-off's reading
     - 6.19 mm2 die, 52.2% of the free core
   * - eco-8, signoff-6
     - 1fbed77 (clean clone, byte for byte as eco-8); feed points fixed in b80ce22
     - full flow, GDS, hand-off views (eco-8); whole sign-off run (SIGNOFF FAIL: IR drop could not
       run, die area open)
     - +0.548 (sign-off)
     - 0.00
     - +0.033 (shift, ff, sign-off)
     - none
     - 0 router, DRC and LVS clean, 0 antenna nets
     - 90,168 synthesized cells, 109,421 placed, 1.17 mm2, 52.2% of the free core, 6.19 mm2 die
   * - eco-8, signoff-7, release bar
     - e371412 (clean clone; eco-8 byte for byte)
     - full flow, GDS; whole sign-off run (SIGNOFF OPEN, die area listed); ``--release`` (SIGNOFF
       FAIL on the die area alone); hand-off views, every read-back passed
     - +0.548 (sign-off)
     - 0.00
     - +0.033 (shift, ff, sign-off)
     - none
     - 0 router, DRC and LVS clean, 0 antenna nets; IR drop 1.13% VPWR, 1.03% VGND
     - 90,168 synthesized cells, 109,421 placed, 1.17 mm2, 52.2% of the free core, 6.19 mm2 die
   * - x50 to x58s, eco-9, eco-9b
     - the retimed RTL on a branch whose head was ec9901a, not kept
     - trial global routes at 50% to 58% with and without the report strip and the stack blockage;
       eco-9 and eco-9b full flow at 57.5%
     - x53s +0.12, x56s +0.19, x575s -0.19 after repair (trials); +0.348 (eco-9b)
     - not kept
     - +0.032 (eco-9b)
     - x56 1,596 short edges; x53s, x56s, x575s none
     - 0 router (eco-9b); clock budgets failed (insertion 6.875 ns)
     - 5.95 mm2 die (57.5%)
   * - n50
     - ab886e9 with release 1.1's flow
     - full flow to GDS
     - +0.178
     - 0.00
     - +0.044 (shift, ff)
     - none
     - 0 router; insertion 5.89 ns, slice 1 spread 0.517 ns, an SRAM 0.313 ns off, report ports
       0.397 ns
     - 6.21 mm2 die
   * - n50m
     - ab886e9, report port gates merged (flow not committed as run)
     - full flow to GDS
     - +0.296
     - 0.00
     - +0.046 (shift, ff)
     - none
     - 0 router; insertion 5.31 ns, an SRAM 0.319 ns off, report ports 0.112 ns with the new walk
     - 6.21 mm2 die
   * - gall, aall
     - every clock gate merged (gall), and the arbiter in a compact region (aall)
     - clock tree only; insertion 5.17 and 5.76 ns at ss against 4.83 (gports); not taken
     - 0.45, 0.79 (tree)
     - not kept
     - 0.15 (tree)
     - not routed
     - not routed
     - n50's placement (gall)
   * - o53, o575
     - flow of 4b0b7f5 in progress, strip and stack blockage on
     - global route failed (1,446 nets across 916 tracks under the strip at 53%; 18% of the die
       over capacity at 57.5%)
     - not reached
     - not reached
     - not reached
     - GRT-0116
     - not routed
     - 6.07 and 5.95 mm2 die
   * - r12a, r12b
     - report port gates merged; slice trims in the ECO's first round (r12a) and in every round
       (r12b)
     - full flow to GDS
     - +0.236
     - 0.00
     - +0.048 (r12a), shift, ff
     - none
     - 0 router; slice 1 spread 0.566 ns and an SRAM 0.370 ns off (r12a), 0.546 ns (r12b)
     - 6.21 mm2 die
   * - r12d
     - 4b0b7f5 (r12a's tree; slice trims at global route)
     - full flow to GDS; sign-off placement, antenna, macros, electrical and slack passed
     - +0.060
     - 0.00
     - +0.037 (shift, ff)
     - none
     - 0 router; every clock budget met (insertion 5.25 ns ss, 1.92 ns ff)
     - 89,773 synthesized cells, 4.92 mm2 with the SRAMs, 52.1% of the free core, 6.21 mm2 die
   * - r12d, signoff-8, release bar
     - cd15fda (clean clone; r12d byte for byte)
     - full flow, GDS; whole sign-off run (SIGNOFF OPEN, die area listed); ``--release``
       SIGNOFF FAIL on the die area alone, 28 passed; hand-off views
     - +0.061 (sign-off)
     - 0.00
     - +0.037 (shift, ff, sign-off)
     - none
     - 0 router, DRC and LVS clean, 0 antenna nets; IR drop 1.14% VPWR, 1.03% VGND; every clock
       budget met
     - 89,758 synthesized cells, 1.18 mm2, 52.1% of the free core, 6.21 mm2 die
   * - p50
     - RTL of 8eda42a, release 1.2's settings
     - full flow, GDS
     - +0.285 (ECO)
     - 0.00
     - +0.032 (shift, ff)
     - none
     - 0 router; insertion 5.82 ns and report port spread 0.237 ns over their budgets
     - 91,316 synthesized cells, 52.3% of the free core, 6.21 mm2 die
   * - o53 (rebuilt), t53a to t53i, t56, t56c
     - working tree after 8eda42a, settings as in floorplan.rst
     - clock tree and trial global route
     - -3.43 to -0.64 on the trial's global routes
     - see floorplan.rst
     - not judged
     - 0 to 27,980 short gcell edges
     - not routed
     - 6.09 mm2 die at 53%, 5.99 mm2 at 56%
   * - f53, f53b
     - working tree after 4066c63
     - full flow, GDS
     - +0.221, +0.053 (ECO)
     - 0.00
     - +0.031, +0.035 (shift, ff)
     - none
     - 0 router; clock budgets missed (slice 0's SRAM offset, both port spreads)
     - 55.5% of the free core, 6.09 mm2 die
   * - f56
     - working tree after 4066c63
     - full flow, GDS
     - +0.051 (ECO)
     - 0.00
     - +0.038 (shift, ff)
     - none
     - 0 router; insertion 7.01 ns at ss, slice spreads 0.532 and 0.867 ns
     - 58.4% of the free core, 5.99 mm2 die
   * - f53d
     - b7ccea0 (its defaults)
     - full flow, GDS
     - +0.091 (ECO)
     - 0.00
     - +0.040 (shift, ff)
     - none
     - 0 router; every clock budget met (insertion 5.25 ns ss, 1.88 ns ff)
     - 91,316 synthesized cells, 55.5% of the free core, 6.09 mm2 die
   * - f53d, signoff-9, release bar
     - 4d41377 (clean clone; f53d byte for byte)
     - full flow, GDS; whole sign-off run (SIGNOFF OPEN, die area listed); ``--release``
       SIGNOFF FAIL on the die area alone, 28 passed; hand-off views
     - +0.093 (sign-off)
     - 0.00
     - +0.002 (shift, ff, sign-off)
     - none
     - 0 router, DRC and LVS clean, 0 antenna nets; IR drop 1.18% VPWR, 1.03% VGND; every clock
       budget met
     - 91,301 synthesized cells, 1.18 mm2, 55.5% of the free core, 6.09 mm2 die
   * - c56a, c56b
     - 495e9dc, f56's placement; ``CTS_MAX_SKEW`` 0.15 and 0.50
     - clock tree and its repair
     - +0.71 and +0.09 (after the tree)
     - 0.00
     - +0.15 (after the tree)
     - not routed
     - not routed
     - latency 5.48 to 5.83 and 4.64 to 4.95 ns at ss
   * - c53
     - 495e9dc, f53d's placement; ``CTS_MAX_SKEW`` 0.60
     - clock tree and its repair
     - +0.68 (after the tree)
     - 0.00
     - +0.15 (after the tree)
     - not routed
     - not routed
     - latency 4.35 to 4.78 ns at ss (f53d 4.41 to 4.77)
   * - f57
     - 495e9dc, ``OUTLINE_UTILIZATION=0.57``
     - clock tree; stopped in the route stage
     - +0.54 (after the tree)
     - 0.00
     - +0.15 (after the tree)
     - not judged
     - not judged
     - 59.5% of the free core, 5.953 mm2 die; latency 6.02 to 6.25 ns at ss
   * - f57b
     - 495e9dc, ``OUTLINE_UTILIZATION=0.57 CTS_MAX_SKEW=0.60``
     - full flow, GDS; whole sign-off run on a configuration naming its files (28 checks passed,
       the die-area goal among them; the record check has no row for that configuration)
     - +0.145 (sign-off)
     - 0.00
     - +0.043 (ff, sign-off)
     - none
     - 0 router, DRC and LVS clean; IR drop 1.14%; slice 2's clock spread 0.706 ns (0.50) and the
       north band at 64.6% (62%) fail the project's checks
     - 91,301 synthesized cells, 1.19 mm2, 59.5% of the free core, 5.953 mm2 die
   * - f57c
     - f57b with ``-clone_clock_gates``
     - route stage; stopped
     - +0.01 (route stage)
     - 0.00
     - +0.08
     - none
     - slice spreads 0.494, 0.515, 0.848 ns
     - 1,639 copies of clock gates
   * - c57s, f57n, f57u
     - f57b's tree with far registers built early; without non-default rules; every clock net of
       50 um held
     - clock tree (c57s), route stage (f57n, f57u)
     - +0.07 (f57u)
     - 0.00
     - +0.03 (f57u)
     - none
     - c57s latency 4.64 to 5.17 ns; slice 2 spread 0.776 (f57n) and 0.653 ns (f57u)
     - as f57b
   * - f57t, f57d
     - 20e7794 option ``CLOCK_TRUNK_LENGTH=1.2`` on f57b's tree
     - route stage (f57t); full flow, GDS (f57d)
     - +0.039 (ECO, f57d)
     - 0.00
     - +0.045 (ECO, f57d)
     - none
     - 0 router; slice spreads 0.297, 0.414, 0.574 ns (0.50), every other clock budget met
     - as f57b
   * - x57
     - 1aa906b, f57d's settings (``OUTLINE_UTILIZATION=0.57 CTS_MAX_SKEW=0.60 CLOCK_TRUNK_LENGTH=1.2``)
     - route stage; stopped in the ECO stage
     - +0.15 (route stage)
     - not judged
     - +0.11 (route stage)
     - none
     - 0 router; slice spreads 0.297, 0.389, 0.563 ns, as f57t
     - north band 64.6%, column 0 60.7%; 5.953 mm2 die
   * - x57a
     - ae9b571, x57 with ``CLOCK_TRUNK_MIN_SPAN=300``
     - route stage
     - +0.16
     - not judged
     - +0.12
     - none
     - 0 router; slice spreads 0.298, 0.385, 0.541 ns
     - as x57
   * - x57c
     - ae9b571, x57 with ``CLOCK_GATE_SPLIT_SPAN=200`` (53 copies)
     - route stage
     - -0.89 (route stage, ``u_report/skid_valid``)
     - not judged
     - +0.10
     - none
     - 0 router; slice spreads 0.442, 0.543, 0.639 ns
     - north band 64.7%
   * - x57e
     - x57c without the route stage's trims (``SLICE_CLOCK_SPREAD_TRIM=9 SRAM_CLOCK_OFFSET_TRIM=9``)
     - route stage
     - +0.06
     - not judged
     - +0.10
     - none
     - 0 router; slice spreads 0.448, 0.542, 0.505 ns, report ports 0.150 ns
     - as x57c
   * - x57d
     - x57c with ``NORTH_BAND_DENSITY=0.60``
     - route stage
     - +0.30
     - not judged
     - +0.05
     - none
     - 0 router; slice spreads 0.438, 0.369, 0.569 ns; ingress ports at 6.13 ns of mean arrival
     - north band 44.5%, column 0 65.5%
   * - x57f
     - x57c with ``NORTH_BAND_DENSITY=0.82``
     - route stage
     - +0.58
     - not judged
     - +0.10
     - none
     - 0 router; slice spreads 0.416, 0.354, 0.609 ns
     - north band 57.8%, column 0 62.1%
   * - x57g
     - c9a946c, x57 with ``COLUMN_UNITS="2:glue 2:u_rpt_fifo 2:u_timing 2:u_hop"``
     - clock tree; global route failed
     - not judged
     - not judged
     - not judged
     - 796 nets over 666 tracks (GRT-1285)
     - not routed; slice 2 spread 0.289 ns after the tree
     - north band 64.3%, column 0 61.3%
   * - x57h
     - x57g with ``NORTH_BAND_DENSITY=0.90``
     - clock tree; global route failed
     - not judged
     - not judged
     - not judged
     - 1,278 nets over 946 tracks (GRT-1285)
     - not routed; slice 2 spread 0.625 ns after the tree
     - north band 59.5%, column 0 68.1%
   * - n53
     - 3729642 (the current RTL synthesized)
     - clock tree; global route failed
     - not judged
     - not judged
     - not judged
     - 1,357 nets over 1,150 tracks (GRT-1285)
     - not routed; tree 5.59 to 5.91 ns
     - 88,985 synthesized cells
   * - m1
     - n53 with ``REPORT_SELECT_AT=mouth``
     - clock tree; global route failed
     - not judged
     - not judged
     - not judged
     - 1,311 nets over 1,156 tracks
     - not routed; tree 6.09 to 6.30 ns
     - as n53
   * - m2
     - m1 with ``REPORT_FIFO_AT=between``
     - clock tree; global route failed
     - not judged
     - not judged
     - not judged
     - 12% of the die; 1,482 nets over 1,214 tracks
     - not routed; tree 6.08 to 6.64 ns
     - as n53
   * - v2
     - n53 with ``COLUMN_UNITS`` for hop schedulers and slice timing
     - clock tree; global route failed
     - not judged
     - not judged
     - not judged
     - 12%; 1,821 nets over 1,505 tracks
     - not routed; tree 6.16 to 6.35 ns
     - as n53
   * - v1
     - v2 with m2's settings
     - clock tree; global route failed
     - not judged
     - not judged
     - not judged
     - 15%; 1,592 nets over 1,214 tracks
     - not routed; tree 5.83 to 6.40 ns
     - as n53
   * - a1
     - n53 with ``UNIT_CENTRES`` (15 units at release 1.3's centroids)
     - clock tree; global route failed
     - not judged
     - not judged
     - not judged
     - 25%; 2,393 nets over 1,709 tracks
     - not routed; tree 4.63 to 4.90 ns
     - as n53
   * - a2
     - a1 for 9 units
     - clock tree; global route failed
     - not judged
     - not judged
     - not judged
     - 23%; 2,342 nets over 1,684 tracks
     - not routed; tree 5.81 to 6.16 ns
     - as n53
   * - g1
     - a1 as a guide only (``UNIT_CENTRES_GUIDE=1``)
     - clock tree; global route failed
     - not judged
     - not judged
     - not judged
     - 12%; 625 nets over 512 tracks
     - not routed; tree 4.56 to 4.98 ns
     - as n53
   * - g2
     - g1 for 9 units, ``REPORT_SELECT_AT=mouth``
     - clock tree; global route failed
     - not judged
     - not judged
     - not judged
     - 14%; 1,489 nets over 1,215 tracks
     - not routed; tree 5.79 to 6.00 ns
     - as n53
   * - e1
     - release 1.3's netlist patched by ``flow/eco/netlist_patch.py``
     - full flow, GDS
     - +0.292 (ECO)
     - 0.00
     - +0.060 (shift, ff)
     - none
     - 0 router; three pins at 3.01 times their slew limit
     - 91,355 cells, 55.3% of the free core
   * - e2
     - e1 with ``CLOCK_TRIM_MAX_SLEW=0.35``
     - full flow, GDS
     - +0.303 (ECO)
     - 0.00
     - +0.041 (shift, ff)
     - none
     - 0 router; insertion 5.690 ns, slice 1 spread 0.537 ns, north band 62.04%: three project checks missed
     - as e1
   * - p1
     - 8247ea3 (its defaults: release 1.3's layout, the ECO stage's patch)
     - full flow, GDS
     - +0.086 (ECO)
     - 0.00
     - +0.039 (shift, ff)
     - none
     - 0 router; every clock budget and the floorplan check met; make equivalence INCONCLUSIVE
       after 924 s, from a wrong smp_down net in the patch
     - 91,355 synthesized cells (patched), 55.5% of the free core, 6.09 mm2 die
   * - p2
     - b5485c2 (its defaults)
     - full flow, GDS; hand-off views
     - +0.068 (ECO)
     - 0.00
     - +0.042 (shift, ff)
     - none
     - 0 router; every clock budget and the floorplan check met; make equivalence and the
       sign-off's equiv and rtl checks pass; every hand-off read-back passed
     - as p1
   * - p2, signoff-10
     - b5485c2 (clean clone; p2 byte for byte)
     - full flow, GDS; whole sign-off run (SIGNOFF OPEN, die area listed)
     - +0.067
     - 0.00
     - +0.001 (shift, ff)
     - none
     - 0 router; DRC and LVS clean; every clock budget met (insertion 5.244 ns ss, 1.880 ns ff)
     - 91,340 synthesized cells (sign-off's count), 6.09 mm2 die
   * - p2, signoff-11 (release bar)
     - design files of 5477614, working folder (p2's build)
     - whole sign-off run with ``--release`` (SIGNOFF FAIL on the listed die area alone; record
       check passed)
     - +0.067
     - 0.00
     - +0.001 (shift, ff)
     - none
     - as signoff-10; mutants 27 of 30 and 19 of 20 in control logic
     - as signoff-10

``place-1`` to ``place-3`` are described in `placement.rst <placement.rst>`_. The layout picture
of ``place-3`` is ``place.png``, a reduced copy of the one that ``make picture`` writes.
``route-1`` and ``route-2`` are in `routing.rst <routing.rst>`_, and the whole sign-off run on
``route-2`` in `signoff-1.rst <signoff-1.rst>`_; the ECO stage and the second whole run in
`signoff-2.rst <signoff-2.rst>`_. The floorplan trials are in `floorplan.rst <floorplan.rst>`_, with the congestion maps
``congestion_*.png``, and eco-2 to eco-5 in `closure.rst <closure.rst>`_; the whole runs signoff-3
and signoff-4 in `signoff-3.rst <signoff-3.rst>`_, and release 1.0's run signoff-5 in
`signoff-5.rst <signoff-5.rst>`_.
Release 1.1's trials (regions, outline steps, traffic-sized channels, the full runs v2, v3 and
eco-8) are in `floorplan.rst <floorplan.rst>`_ with ``place_r2.png`` and the congestion maps
``congestion_r2.png``, ``congestion_s49_repaired.png`` and ``congestion_v2_repaired.png``, its
clock trials and the antenna step in `closure.rst <closure.rst>`_, and the release build's whole
run signoff-6 in `signoff-6.rst <signoff-6.rst>`_, with ``signoff.csv`` now written by signoff-6.
``layout.png`` showed the routed layout of eco-8 then (``make layout-picture``, ``LAYOUT_BY=unit``): each
unit's cells in one colour in every slice, the top-level logic, the SRAMs tinted by slice, the
pins and the met5 straps. Release 1.1's verdicts, signoff-7 and its release-bar run, with the
hand-off on the same clean clone, are in `signoff-7.rst <signoff-7.rst>`_.
Release 1.2's outline steps on the retimed RTL are in `floorplan.rst <floorplan.rst>`_, its tree
runs (the report port gate merge, the trims, three designed tree tops) in `closure.rst
<closure.rst>`_, and its verdicts, signoff-8 and the release-bar run, with the hand-off on the same
clean clone, in `signoff-8.rst <signoff-8.rst>`_. ``layout.png`` is now release 1.2's layout, and
``clock_tree.png`` the top of its ``clk`` tree (``make clock-picture``).
Release 1.3's trials (the report arbiter's arrangements, the outline steps to 53% and 56%) are in
`floorplan.rst <floorplan.rst>`_, and the arbiter's clock taps and the trims for the port groups
in `closure.rst <closure.rst>`_. Its verdicts, signoff-9 and the release-bar run, with the hand-off on the same clean clone, are
in `signoff-9.rst <signoff-9.rst>`_; ``layout.png`` and ``clock_tree.png`` are now release 1.3's.
The runs after release 1.3 (the tree builder's skew limit, the 57% outline and the tries on slice
2's clock spread) are in `closure.rst <closure.rst>`_ and `floorplan.rst <floorplan.rst>`_; none of
them changes release 1.3.
Release 1.4's runs (n53 to g2 on a fresh synthesis of the mended RTL, e1 and e2 on release 1.3's
netlist patched, p1 and p2 with the ECO stage's patch on release 1.3's layout) are in
`closure.rst <closure.rst>`_, section "Release 1.4", and its verdict, signoff-10 on a clean clone
of b5485c2, in `signoff-10.rst <signoff-10.rst>`_, and its release-bar run, signoff-11, in
`signoff-11.rst <signoff-11.rst>`_. ``layout.png`` is now release 1.4's layout,
drawn from p2; ``clock_tree.png`` stays release 1.3's, whose clock tree release 1.4 keeps.
