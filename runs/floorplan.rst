Floorplan trials at the 56% outline
===================================

Route-1 overflowed at the 56% outline (3,077 x 1,934 um), and route-2 routed only after the
channels were widened to a 3,199 x 2,010 um die (routing.rst). This round made two more
arrangements at 56%, each from a cause that route-1's congestion map showed, and then stepped the
outline between the two. Every trial is ``make trial-route`` on the full-size placement and clock
tree of commit d3af7f5 with the settings given, judged at global route: the share of the die over
capacity, the worst gcell, the gcell edges that global routing can't fill at all, and the nets
that cross each slice's upper SRAM row against the vertical tracks of its channels.

Arrangements
------------

Attempt 2 swapped the rows (``SRAM_ARRANGEMENT = accumulators_north``), so that each pair of
accumulator banks faces an open band under the north band instead of a dead-end channel. The pair
channels then routed, but the congestion moved to the lower row's 53 um channels beside each tone
store's port edges and to the channel under the stacks (8% of the die over, up to 251%).

Attempt 3 came from the maps of the equal-channel steps below. The two channels at the core's west
and east edges stayed empty in every map, while the five inner channels of the upper row, which
carry the crossing nets and the macros' buses, were red. The edge channels went down to 20 um
(``EDGE_CHANNEL``) and their width to the inner ones, which became 65.6 um at the 56% outline. The
north band grew to 180 um, and a partial blockage (78% in the placer's terms) keeps it near the
columns' density, because without it the placer packed the band to 66% while the columns stayed
at 55%. The lower row in these trials also had 20 um edge channels.

.. list-table::
   :header-rows: 1

   * - Trial
     - Die (um)
     - Die over, worst gcell
     - Edges short
     - Crossing nets / tracks
     - Utilization: core, band, columns
   * - m65: seven equal 65 um channels, 90 um pair channel
     - 3,164 x 1,988
     - 7%, 141%
     - 0
     - 684 / 1,311
     - 49.5, 53.6, 46.6 to 50.2
   * - m60: 60 um, 85 um
     - 3,129 x 1,967
     - 7%, 139%
     - 9
     - 638 / 1,209
     - 53.2, 56.4, 51.6 to 52.7
   * - m55: 55 um, 80 um
     - 3,094 x 1,945
     - 9%, 245%
     - 2,251
     - 682 / 1,107
     - 56.9, 65.4, 53.8 to 55.0
   * - m50: 50 um, 75 um (outline from 56%)
     - 3,082 x 1,937
     - 9%, 301%
     - 3,777
     - 655 / 1,071
     - 58.6, 65.8, 56.3 to 56.6
   * - e1: five inner channels, 20 um edges, band 150 um
     - 3,077 x 1,934
     - 8%, 169%
     - 1
     - 754 / 1,059
     - 59.1, 65.3, 55.6 to 59.6
   * - e2: as e1, band 180 um
     - 3,077 x 1,934
     - 8%, 169%
     - 0
     - 730 / 1,059
     - 58.9, 66.0, 54.9 to 58.1
   * - e3: as e2, band held at 58%
     - 3,077 x 1,934
     - 8%, 177%
     - 45
     - 652 / 1,059
     - 59.5, 44.6, 65.0 to 65.8
   * - e4: as e2, band held at 78% (attempt 3)
     - 3,077 x 1,934
     - 8%, 142%
     - 0
     - 766 / 1,059
     - 58.8, 55.2, 58.7 to 61.8
   * - e5: as e4 with 70 um inner channels
     - 3,099 x 1,948
     - 7%, 140%
     - 0
     - 783 / 1,122
     - 56.5, 52.5, 57.0 to 59.2

m55 (``congestion_m55.png``) shows the cliff between 60 and 55 um channels, and e4
(``congestion_e4.png``) the arrangement that routes globally at 56%.

Full runs
---------

e4 was routed in full (``make final``). The first global route passed as in the trial, but the
timing on the global routes read -3.7 ns, against -0.34 ns on route-2's outline. The worst path
runs from slice 1's third accumulator bank to its register through a net of 0.75 pF, a detour of
some 4 mm round the full channels. Repair then added 1,442 buffers for slew, resized 9,542 cells
and added 2,228 hold buffers, and the second global route overflowed 952 gcell edges (up to 238%)
in slice 1's inner and stack channels (``congestion_e4_repaired.png``). With the global-route slew
margin at 20% and a hold margin of 0.05 ns the repair was smaller, and still 701 edges overflowed.

e5 routed in detail with no violation, but ended at -1.68 ns before the ECO stage, with 219 slew
violations and a spread of 1.16 ns over slice 1's clock pins. Its worst paths run through report
FIFO and slice timing nets of 0.36 to 0.43 pF, because the placer spreads a unit's cells over the
column at this density. Its ECO stage did not close it either.

The outline therefore stays at route-2's 3,199 x 2,010 um (6.43 mm2), which routes and closes
(closure.rst), with 46.7% of the core used after placement. The die-area goal (5.96 mm2) and the
56% starting utilization stay listed misses. The next step would be placement regions per slice
and unit, so that a unit's cells stay on the side of the row that its data comes from, which these
runs did not try.


Release 1.1: placement regions and traffic-sized channels
=========================================================

This round went back to the 56% outline with placement regions per slice and unit, and then with
channels sized from what the region runs showed. Each trial is ``make trial-route`` on the full
placement and clock tree, which now also times the global routes, repairs them as the routing
stage does and routes again. A trial passes when the routes after repair leave no gcell edge
short of free tracks and setup on them is within 0.5 ns at ss in ``func``. All trials start from
the same netlist (90,183 cells, 1.031 mm2 with scan flops).

Fourth arrangement: a region for every unit
-------------------------------------------

The SRAM rows cut each column into three zones: the band under the pins, the band between the
rows and the channels of the lower row. ``flow/regions.tcl`` gives every unit of a slice a region
in one zone (``REGION_PLAN``, west to east), cut across the zone's height so that the zone is
filled from edge to edge at its own density, with the ingress and report in a strip under their
pins. Channels under a soft blockage and keep-outs count as no area. At 56% the zones hold the
slice at 60 to 65%, because a fifth of the free area lies in the channels.

* r1 put the correlator, slice timing and report FIFO in a 180 um band, the FFT, tone sums and
  hop scheduler between the rows, and the accumulator update and estimator in a 150 um channel
  between the accumulator banks.
* r2 kept only the slice timing and report FIFO in a 90 um band and moved the correlator between
  the rows.
* r3 is r2 at 50%.

Every region trial routed far worse than the same outline placed freely (``place_r2.png`` shows
r2's units by colour, ``congestion_r2.png`` its first global route).
The regions doubled the nets that cross the upper SRAM row, because the correlator, tone sums and
hop scheduler read the tone store from both of its long edges and no zone lies on both. The thin
strips of the band (ingress 58 um deep, slice timing at 82 to 89%) and the FFT at 60 to 74%
between the rows were the hot spots. Placing the slice clock gates at the centroid of their
registers (r1) gave 5.86 ns of insertion at the tree against 5.61 ns with the gates in the band,
since the tree then runs down to the centroid and back up to the band's registers.

Fifth arrangement: compact regions where the placer spreads a unit
------------------------------------------------------------------

With the units of the fourth arrangement fixed in zones the crossings doubled, so r4 let the first
global placement find each unit's place and then held only the units that it spreads (slice
timing, report FIFO, hop scheduler, tone sums, accumulator update) to a square of 60% around their
centroid (``ANCHORED_UNITS``). r5 moved the three report FIFOs next to the report arbiter, because
the worst path of the free placement at 50% runs from one slice's FIFO through the arbiter's
round-robin grant into another slice's pop (-1.98 ns after repair, nets of 0.54 to 0.62 pF). Both
were worse than the free placement: the first placement has no timing or routes in view, so its
centroids put slice 1's hop scheduler in slice 0's column, and the FIFOs packed at the arbiter made
a 1,358% gcell at the die's centre.

Sixth arrangement: channels sized by traffic, free placement
------------------------------------------------------------

Without regions the outline was stepped from 50% (t3n, s49, s48, s46). Each routed globally, but
repair then overflowed the lower end of the channel between each tone store and its stack
(``congestion_s49_repaired.png``). That channel takes the tone store's port 0 (din0, dout0, wmask0
and part of addr0, 72 pins on met4), the stack's west address edges and both buses that leave the
stack channel, while the channel between columns takes only the next tone store's port 1 (dout1
and addr1, 35 pins). ``TONE_STACK_SHARE`` now gives the three tone-to-stack channels 72% of the
inner width instead of 60%, the two channels between columns the rest, and the soft blockages
cover channels up to 100 um. With the band at 120 um this routes at 50% with no short gcell edge
(v2).

.. list-table::
   :header-rows: 1

   * - Trial
     - Die (um), mm2
     - First global route: die over, worst gcell, short edges
     - Setup on the global routes (ns)
     - After repair: die over, worst gcell, short edges
     - Setup after repair (ns)
     - Crossing nets / tracks
   * - r1: regions in three zones, band 180 um, 56%
     - 3,081.5 x 1,936.6, 5.97
     - 31%, 385%, 24,151
     - -2.83
     - not run
     - not run
     - 1,233 / 1,071
   * - r2: regions, band 90 um, 56%
     - 3,081.5 x 1,936.6, 5.97
     - 18%, 424%, 19,281
     - -3.88
     - 19%, 1,053%, 32,909
     - -1.79
     - 896 / 1,071
   * - r3: r2 at 50%
     - 3,138.6 x 1,972.0, 6.19
     - 15%, 328%, 20,390
     - -1.73
     - 17%, 501%, 32,150
     - -2.27
     - 797 / 1,236
   * - t3n: r3's outline, no regions
     - 3,138.6 x 1,972.0, 6.19
     - 6%, 154%, 0
     - -2.23
     - 6%, 171%, 0
     - -1.98
     - 448 / 1,236
   * - r4: compact regions at the placer's centroids, 50%
     - 3,138.6 x 1,972.0, 6.19
     - 12%, 324%, 10,265
     - -1.32
     - 13%, 311%, 11,640
     - -1.52
     - 851 / 1,236
   * - r5: r4 with the report FIFOs at the arbiter
     - 3,138.6 x 1,972.0, 6.19
     - 16%, 1,238%, 33,257
     - -2.58
     - 16%, 1,358%, 35,966
     - -2.53
     - 999 / 1,236
   * - s49: no regions, 49%
     - 3,149.6 x 1,977.4, 6.23
     - 6%, 168%, 1
     - -1.67
     - 6%, 227%, 1,716
     - +0.16
     - 820 / 1,266
   * - s48: 48%
     - 3,160.7 x 1,985.6, 6.28
     - 5%, 173%, 0
     - -1.41
     - 5%, 292%, 2,405
     - -0.23
     - 775 / 1,299
   * - s46: 46%
     - 3,184.6 x 2,001.9, 6.38
     - 6%, 179%, 0
     - -1.26
     - 6%, 209%, 615
     - +0.21
     - 780 / 1,368
   * - v1: tone-to-stack channels 72%, band 90 um, 50%
     - 3,138.6 x 1,972.0, 6.19
     - 5%, 137%, 0
     - -0.72
     - 5%, 138%, 0
     - +0.34
     - 464 / 1,236
   * - v2: v1 with a 120 um band, 50%
     - 3,138.6 x 1,972.0, 6.19
     - under 5%, 103 edges over the adjusted capacity, 0
     - -0.36
     - under 5%, 247 edges over the adjusted capacity, 0
     - +0.54
     - 660 / 1,236
   * - w53: v2 at 53%
     - 3,108.7 x 1,953.0, 6.07
     - 7%, 137%, 0
     - -2.41
     - 7%, 138%, 0
     - -0.62
     - 757 / 1,149
   * - w56: v2 at 56%
     - 3,081.5 x 1,936.6, 5.97
     - 8%, 293%, 2,613
     - -2.03
     - 8%, 320%, 3,298
     - -1.72
     - 860 / 1,071
   * - w56b: w56 with 80% to the tone-to-stack channels
     - 3,081.5 x 1,936.6, 5.97
     - 9%, 244%, 4,553
     - -2.16
     - 9%, 317%, 5,556
     - -2.17
     - 771 / 1,071

w53 is the smallest outline after v2 whose routes leave no edge short of tracks, but it misses
setup on them by 0.62 ns, on the same path as t3n: a report FIFO's ``head_valid`` runs through the
report arbiter's round-robin grant into another slice's ``slice_ready`` and that FIFO's entries,
which spans the die from slice 0 to the arbiter at the report pins and back. w52 and w51 lie
between and overflow after repair (2,963 and 28 edges short). The outline of release 1.1 is
therefore v2's, built from 50% (``congestion_v2_repaired.png``).

An arrangement with the SRAMs along the south, west and east edges and their port edges inward,
so that each slice's logic is one area reaching the band, was weighed by length and not built. With a long edge along the die edge the 15 macros need
9 x 683.1 + 6 x 479.8 = 9,026 um of edge, against about 6,600 um on those three sides below the
band, so half of them would stand in a second ring with channels on both sides, which is the
present plan turned round. Turned the other way they fit (6,134 um), but then each port edge faces
a neighbouring macro.

Full runs
---------

v2 was routed in full (make final, the flow's settings of this commit but for ``GATES_AT_SINKS``).
Detailed routing left no violation, and the ECO stage ended at +0.566 ns setup at ss and +0.056 ns
hold at ff (shift), against +0.243 ns and +0.019 ns on release 1.0's outline. Its routed clock tree
reached 5.707 ns at ss in slice 1, with a spread of 0.625 ns there (budget 0.50): the latest
registers hang behind an inferred clock gate that the placer left 400 um from them, and the
branch to it runs from the slice gate down to the middle of the column and back up to the band.

v3 is v2 with every inferred clock gate moved to its registers' centroid (closure.rst). It met
+0.546 ns setup and +0.033 ns hold after the ECO stage, and the sign-off's antenna check found one
net into slice 0's tone store (v2 had one too). eco-8 is v3 with the ECO stage's new antenna step,
which buffered that pin and then found none. A clean clone of commit 1fbed77 rebuilt eco-8 byte
for byte (DEF and netlist), and that build is release 1.1 (signoff-6.rst).

.. list-table::
   :header-rows: 1

   * - Run
     - Die (mm2)
     - Placed core
     - Setup, ss (ns)
     - Hold, ff shift (ns)
     - Router violations
     - Antenna nets at sign-off's reading
   * - eco-7 (release 1.0)
     - 6.43
     - 46.8%
     - +0.243
     - +0.019
     - 0
     - 0
   * - v2
     - 6.19
     - 52.2%
     - +0.566
     - +0.056
     - 0
     - 1
   * - v3
     - 6.19
     - 52.2%
     - +0.546
     - +0.033
     - 0
     - 1
   * - eco-8 (release 1.1)
     - 6.19
     - 52.2%
     - +0.546
     - +0.033
     - 0
     - 0

Release 1.2: outline steps on the retimed RTL
=============================================

The retimed report path (a two-entry stage per slice beside the arbiter) removed the path that
crossed the die twice in one cycle, which had cost w53 0.62 ns on the global routes. The outline
was then stepped up from 50% again. The first trials ran on a branch whose head was ``ec9901a``;
that branch and its builds were not kept, so the figures below are those recorded when the runs
were made, and the congestion maps of those runs are gone. Judged as for release 1.1, at global
route after repair (short gcell edges, setup at ss in ``func``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Outline
     - Setup on the global routes (ns)
     - Finding
   * - x50
     - 50%, free
     - -0.71, -0.62 after repair
     - the arbiter and its stages sat in slice 1's channel between tone store and stack
   * - x53
     - 53%, free
     - -1.47
     - 309 of the 714 nets through that channel were the arbiter's
   * - x53r
     - 53%, arbiter in a strip under its pins
     - +0.003, -1.57 after repair
     - no short edge; repair put cells into the channel inside each stack and lost 1.6 ns on them
   * - x53s
     - 53%, strip and a soft blockage inside each stack
     - +0.16, +0.12
     - passes
   * - x56, x56r, x56s
     - 56%, free, strip, strip and stack blockage
     - 1,596 short edges; -3.49; +0.19
     - passes with both
   * - x575s
     - 57.5% (5.95 mm2)
     - -0.99, -0.19 after repair
     - passes
   * - x58s
     - 58%
     - -1.38
     - fails

The full run of x575s (eco-9, then eco-9b with a second split of re-flagged slew nets) met setup
(+0.348 ns) and hold (+0.032 ns) at ss and ff and routed clean, but broke clock budgets that
release 1.1 keeps: insertion 6.875 ns at ss and 2.452 ns at ff, slice spreads of 0.650 and 0.529
ns, an SRAM 0.430 ns off its slice's mean and both port groups over 0.10 ns.

The strip and the stack blockage were written again on this release's flow, as settings that are
off by default (``REPORT_REGION_DENSITY``, ``STACK_CHANNEL_BLOCKAGE``), and two outlines were run
with both, each with the clock gate merge of the next section:

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Result
   * - o53
     - 53%, strip of 39 um at 50% density from x = 2,066 to 2,963 um
     - tree insertion 6.12 ns at ss, 1.3 ns above the 50% outline, as the whole tree was padded to
       the strip's registers; global route failed: 1,446 nets across an edge of 916 tracks between
       slice 1's stack and slice 2's tone store, under the strip
   * - o575
     - 57.5%, the same strip
     - global route failed: 18% of the die over capacity, up to 409% near (1,546, 1,615) um in
       slice 1's upper row; 1,838 nets across an edge of 1,316 tracks

A strip as shallow as the report's cells allow packs them against the band above the upper SRAM
row, where the slices' report buses and the band's own traffic already meet. The earlier trials'
strip was built to another depth, which the lost branch no longer shows. The 50% outline,
6.19 mm2, stays the release outline, and the die area goal stays open.

Release 1.3: the report arbiter below its pins
==============================================

Release 1.3 starts from the arbiter of commit ``8eda42a``, whose grant is searched a cycle ahead
and registered as per-entry select lines, so that a stage, the grant and the port registers can
sit apart without a long path in one cycle. On this RTL the release flow at 50% (p50) routed, but
broke two clock budgets (5.82 ns of insertion and 0.237 ns of report port spread), so the steps
below also carry the tree's figures. Each trial is judged as in release 1.2, at global route after
repair, and each was run with the soft blockage inside each stack. The trial's own timing on the
global routes reads far worse than the route stage's on the same arrangement (t53f: -2.38 ns in the
trial, -0.45 ns at the route stage of f53), so the full runs give the figures that decide.

Where the report nets go
------------------------

Every report word is made in a slice's estimator in the band between the SRAM rows, and every
report pin is on the north edge, so about 64 nets a slice must climb through the upper SRAM row.
The strip of release 1.2 (o53, rebuilt here on the new RTL) took the three slices' FIFO buses up
to the band under the pins: global routing then failed with 19,185 short gcell edges, hottest at
(2,098, 1,766) um where the strip meets the channel between slice 1's stack and slice 2's tone
store. A walk of that channel's crossing nets to their drivers, through buffers, found 136 of the
596 nets crossing x = 2,085 um to be the slices' report buses and about 100 to be scan nets that ran
back from the strip to slice 1: the chains had been stitched where the first placement left the
arbiter. Cells that join a region are now moved into it before stitching.

A channel between a slice's tone store and its stack is 89 um wide. At the trial's layer shares it
holds (1 - 0.15) / 0.46 um on met2 plus (1 - 0.05) / 0.92 um on met4, 2.88 tracks a micron, or
256 tracks. Slice 2's own nets take about 154 of them (t53d, 346 crossing nets of which 192 were
the arbiter's), which leaves room for one 64-bit word but not for three 62-bit buses. So the
arrangement that was kept lets one word climb:

- The stages, the grant and the select stay together below the middle of the report pins, at the
  height of the last slice's FIFO or, where that lies beside a tone store, in the middle of the
  band between the rows (``REPORT_STAGES = below``). They are 881 cells of 15,875 um2 placed, and at
  0.65, the density that the north band's cells reach at 53% (60.6 to 64.7% in these trials), they
  need a square of 156 um, which the free area around that point gives as 216 um at 53%.
- Only the port registers and the gates that feed their enables and clocks stay in the strip: 73
  cells of 1,856 um2, one row deep at 0.65.

The strip's depth, in the same terms, is 1,856 / 0.65 / 897 = 3.2 um, against 40 um at o53 for all
of the arbiter at 0.5.

The clock of the arbiter
------------------------

At o53 the tree builder took the strip's 500 or so registers as direct sinks of the top of the
tree, clustered them with the slice gates, and padded every branch to them: 22 levels to the strip
and 17 to the slices, against 17 and 15 at 50%, and 6.08 ns of mean arrival at ss. With
``REPORT_CLOCK_TAP`` each cluster of the arbiter's clock pins hangs on a buffer of its own at its
centroid, which the builder balances like a clock gate, and the port registers and their gates
share one tap wherever they lie along the pins. Clustered by location alone, the ports of t53f
came on two taps and missed the port budget at the tree (0.153 ns); with one port tap f53 met it.
A tap for an arbiter that the placer spreads is no help: at 50% with free placement (p50c) the
arbiter's pins fell into eight clusters and the tree reached 6.12 ns, so that run was stopped.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Outline and arrangement
     - Global route (before / after repair)
     - Setup on the global routes, trial (ns)
     - Tree insertion at ss (ns)
   * - p50
     - 50%, release 1.2's flow on the new RTL
     - no overflow
     - -0.50 / +0.20
     - 5.00 at the tree, 5.82 routed
   * - o53
     - 53%, release 1.2's strip, 40 um at 0.5
     - 19,185 / 27,938 short edges, 12% of the die over
     - -1.05 / -0.09
     - 6.38
   * - t53a
     - o53 with scan stitched in the strip and a tap
     - 4,668 / 9,635 short edges
     - -0.64 / -0.80
     - 5.92
   * - t53b
     - stages at their FIFOs, grant in a 13 um strip, taps
     - 11,018 / 15,395 short edges; 224 report nets in slice 1's channel
     - -1.11 / -0.01
     - 5.00, every budget met
   * - t53c
     - stages at their FIFOs, grant with slice 2's stage, one tap
     - 1,541 / 5,804 short edges at slice 2's FIFO
     - -1.53 / -0.97
     - 6.52
   * - t53d
     - t53c with the grant below the pins' middle
     - 1,662 / 3,750 short edges; 192 arbiter nets climbing slice 2's channel
     - -1.86 / -0.59
     - 6.28 (the taps found no regions)
   * - t53e
     - t53d with the data muxes below and taps by cluster
     - 0 / 0 short edges
     - -1.14 / -1.94
     - 5.04, every budget met
   * - t53f
     - stages, grant and select together below the pins' middle
     - 0 / 0 short edges
     - -2.38 / -11.86 (one detoured net of 0.42 pF)
     - 5.29, port spread 0.153
   * - t53g, t53h
     - t53f and t53e with ``NORTH_BAND_DENSITY`` 0.57
     - 3,342 and 4,478 short edges after repair
     - -2.05 and -1.69
     - 6.31 and 5.68
   * - t53i
     - t53f with a 140 um north band
     - 3,305 / 7,812 short edges
     - -2.02 / -0.62
     - 4.77
   * - p50b
     - 50%, stages at their FIFOs, grant with slice 2's stage
     - global route failed, 1,137 nets over 776 tracks at slice 2's stack
     - not reached
     - 
   * - t56
     - 56%, t53f's arrangement
     - 22,238 / 27,980 short edges; the grant region fell beside slice 2's tone store
     - -2.75 / -2.95
     - 5.15
   * - t56c
     - 56%, the grant kept in the band between the rows
     - 0 / 0 short edges
     - -3.43 / -2.23
     - 5.94

The congestion maps of four of these trials, as ``make trial-route`` drew them, are
``congestion_o53.png`` (the strip's edge between slice 1's stack and slice 2's tone store),
``congestion_t53b.png`` (the two channels of slice 1 that the stages' buses climbed),
``congestion_t53f_repaired.png`` (the arrangement that was kept, after repair) and
``congestion_t56.png`` (the grant region beside slice 2's tone store).

The band's partial blockage (t53g, t53h) emptied the north band instead of capping it: 1.3% of it
was filled after placement, and global routing overflowed around it. Found after release 1.3: the
layout tool reads a blockage's density in percent, and the floorplan passed 0.57, so these two
trials capped the band at 0.57%, not 57%. The floorplan now passes percent; the runs at 60% and
82% (x57d, x57f) are in runs/closure.rst. A deeper band (t53i) was
filled to 61.4% all the same, and slice 2's channel overflowed at its top.

Full runs
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Setup at the route stage's global route (ns)
     - After the ECO, setup ss / hold ff shift (ns)
     - Router violations
     - Clock budgets
   * - f53
     - 53%, 6.09 mm2, placed core 55.5%
     - -0.45
     - +0.221 / +0.031
     - 0
     - slice 0's SRAM offset 0.330, ingress ports 0.164, report ports 0.150 ns over
   * - f53b
     - f53 with the early-SRAM trim
     - -0.45
     - +0.053 / +0.035
     - 0
     - ingress ports 0.130, report ports 0.135 ns over
   * - f53d (release 1.3)
     - f53b with the ingress and port-chain trims in the ECO
     - -0.45
     - +0.091 / +0.040
     - 0
     - every budget met, insertion 5.246 ns at ss
   * - f56
     - 56%, 5.99 mm2, placed core 58.4%
     - -3.43
     - +0.051 / +0.038
     - 0
     - insertion 7.013 ns at ss, slice spreads 0.532 and 0.867 ns

The route stage repairs on its own global routes with a setup margin, and f56 came out of it and
the ECO with positive slack although its global routes read -3.43 ns, so the trials' setup
figures say little of the end result at these outlines. What stopped 56% is the tree: 5.9 ns of
mean arrival already at the tree, 1.2 ns more than at 53%. Since 56% failed, 57.5% was not run.
The 56% outline is 5.99 mm2, itself over the 5.96 mm2 goal, which the arithmetic of the outline
puts at about 57% of the cell area (1.04 mm2 of cells, 3.71 mm2 of SRAMs and 0.31 mm2 of
keep-outs, plus the 10 um margin). Release 1.3 is the 53% outline of f53d.

After release 1.3: 57%
----------------------

With the tree builder's skew limit at 0.60 (runs/closure.rst), the 57% outline was run through the
GDS on release 1.3's flow otherwise unchanged (f57b): 3,078.3 x 1,933.9 um, 5.953 mm2, under the
5.96 mm2 goal. The placed core is 59.5% full (north band 64.6%, columns 60.7%, 58.5% and 55.8%). On
the route stage's global routes setup read -1.60 ns before repair and -0.83 ns after it (f53: -0.45
ns), +0.15 ns once routed, and +0.145 ns after the ECO, with 0 router violations. A whole sign-off
run on its files passed every check but the record (no row for that configuration), the die-area
goal included (runs/closure.rst). The project's floorplan check fails on it: the north band is 64.6%
full against the 62% allowed to each region. The other thing that stops this outline is slice 2's
clock spread, whose latest registers are slice 2's configuration registers, part of its estimator
and its report FIFO, which the placer puts at x = 1,350 to 1,550 um in slice 1's column (slice 2's
report FIFO centroid at x = 1,466 um, against 2,134 at f53d), some 2,000 um of clock way from slice
2's gate. Keeping them in slice 2's column is the next step on this outline; the regions per unit of
release 1.1 routed worse than free placement, so a bound for those units alone is what remains to
try. The next round (x57 to x57f, runs/closure.rst) worked on the trees instead: the route
stage held the long clock nets, and each clock gate whose registers lie on both sides of an SRAM
got a copy for the far side. Neither held slice 2's spread at the route stage, and the band's
blockage, now at its intended density, either pushed the ingress out of the band (60%) or filled
column 0 past 62% (82%). The bound for slice 2's far units (x57g, x57h) moved slice 2's report
FIFO into its own column, whose tone store channels then could not carry its buses: global routing
failed with 796 nets over 666 tracks.
