Clock tree and routing runs
===========================

route-1: global route overflows at 56%
--------------------------------------

The first clock tree and global route ran on the floorplan of place-3 (56% starting utilization,
upper channels of about 52 um, 60 um between each pair of accumulator banks). Global routing
stopped with GRT-0116: 8% of the die over capacity, up to 371% in places. The router counted
2,731 nets that had to cross between the two SRAM rows of a column against 2,314 free tracks.
Over-capacity stayed at 9% with the stock layer adjustments of 0.2.

The congestion sat in three places: the upper channels between the tone store, the symbol
buffer and their neighbours; the dead-end channel between each pair of accumulator banks; and
the sample-bus end of the north band. The lower channels were full of FFT delay-line flops,
because the second global placement ran without timing or routability driving, so nothing
pulled that logic out of the channels.

route-2: wider channels, blockages in their mouths
--------------------------------------------------

The fixes went in together, each for one of the causes above:

* the upper-row channels grew from 45 to 70 um (``MIN_CHANNEL``) and the channel between
  accumulator banks from 60 to 100 um (``ACC_CHANNEL``), so the outline grew by 4%;
* soft placement blockages cover every channel of 80 um or less, so that logic stays out of
  the channels that routing needs most;
* the second global placement is routability- and timing-driven;
* global-route layer adjustments of 0.2, 0.15, 0.05 and 0.05 on met1 to met4.

Global routing then finished without overflow, and detailed routing ended with no violation.
The price is the starting utilization: 46.4% of the free core after placement, against 56%.
It stands as a listed miss (``floorplan.utilization`` in signoff/pending). No arrangement that
routes at 56% was found in this round, and three attempts at it have not been made.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Core utilization
     - Global route
     - Detailed route
   * - route-1
     - 3,077 x 1,934
     - 58.5%
     - overflow, 8% of the die
     - not run
   * - route-2
     - 3,199 x 2,010
     - 46.4%
     - no overflow
     - 0 violations

Clock tree
----------

``clk`` has one gate per slice in the north band and 888 inferred gates below them; the tree
builder's skew bound is 330 ps. In shift mode both clock ports carry the tester clock, and the
``smp_clk`` tree, being much shallower, gave 2.8 ns of hold between the two trees, so 20
buffers ahead of its root bring it near the ``clk`` tree's delay. Clock arrivals after routing
at ss (``build/prd/route/clock_arrival.rpt``, written by ``flow/clock_report.tcl``, with
estimated wires):

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Mean (ns)
     - Spread (ns)
   * - slice 0, 1, 2 registers
     - 6,174 each
     - 5.29, 5.27, 5.24
     - 0.56, 0.36, 0.80
   * - SRAM clock pins of slice 0, 1, 2
     - 10 each
     - 5.23, 5.24, 5.24
     - 0.52, 0.28, 0.83
   * - report port registers
     - 36
     - 5.35
     - 0.03
   * - ingress port registers (``smp_clk``)
     - 74
     - 5.46
     - 0.05

Repair after detailed routing was tried twice and made things worse (setup fell to -0.38 ns
with 53 antenna faults, and a lighter round did not converge), so the flow repairs at global
route and leaves the routed database as it is. What that leaves is in the sign-off record.
