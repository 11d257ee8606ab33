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
