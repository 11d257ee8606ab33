Closure on route-2's outline
============================

These runs took the layout of signoff-2 (setup -0.145 ns, 21 antenna nets, one slew pin) to a
routed design that meets setup and hold in both modes at every corner, with no antenna violation
and, from eco-4 on, no pin over the slew limit at the sign-off's reading (eco-5 aside, whose
misses the section on slew explains).

Setup: the correlator's rounding
--------------------------------

The four failing endpoints of signoff-2 ended at slice 2's correlator rounding, which added a
rounding constant shifted by the repetition count in the same cycle as the product. The constant
is fixed for a correlation pass, so it is now a register (commit 3732c6d, with signoff-2 as the
reason). The bench, the same-cycle comparison, coverage and mutants passed on it again.

Flow against sign-off
---------------------

The flow's timing on signoff-2's layout read 0.1 ns kinder than sign-off at ss, because the router's
own extraction gave 8% less signal capacitance. The routing and ECO stages now extract with the
sign-off's rules (calibre maximum at ss, minimum at ff) and its cut resistances, each corner in an
OpenROAD session of its own, and read the LEFs that the sign-off reads (commit 140aea5). The ECO
margins then fell to 0.03 ns for setup and hold. Run ``eco-3``, commit 55af060, flow's ECO report
against ``signoff run --only slack,electrical,antenna,clocks,routing``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, flow (ns)
     - Setup, sign-off (ns)
     - Hold, flow (ns)
     - Hold, sign-off (ns)
   * - func, ss
     - +0.202
     - +0.202
     - +0.472
     - +0.472
   * - func, ff
     - +3.336
     - +3.336
     - +0.114
     - +0.114
   * - shift, ss
     - +11.686
     - +11.650 (recovery)
     - +0.232
     - +0.266
   * - shift, ff
     - +18.336
     - +18.336
     - +0.044
     - +0.044

Setup and hold agree within 40 ps. Slew did not. The flow's timer put its worst pin at 0.84 of
the 1.0 ns limit, while sign-off read 1.076 ns at ``load_slew26925/A`` on the same parasitics. On
the run before (``eco-3a``) the same held for ``load_slew26903/A``: 1.034 ns at sign-off, under
0.91 ns in the flow, on a net of 0.41 pF whose capacitance is identical in both SPEF files. The ECO
stage's slew margin went from 5% to 15% on that evidence, which took this pin out but not the
next one. The section "Slew at the sign-off's reading" below found the cause and closed it.

Slew and detours
----------------

Every slew miss after the ECO sat at the input of a buffer that the ECO itself had added, on a net
that detailed routing sent round an SRAM channel. On d3af7f5's layout, ``net24126`` ran from
(624, 1432) down to y = 1120 and back up to (543, 1315), and carried 1.17 ns of delay on the worst
setup path. The cause was the number of slew misses left for the ECO: at a slew margin of 20% on
the global routes, 27 pins were over the limit after detailed routing. At 35% (``ROUTE_SLEW_MARGIN``)
seven were, setup before the ECO rose from +0.119 to +0.397 ns, and the ECO needed fewer reroutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Before the ECO: setup ss, slew pins
     - After the ECO (flow)
     - Sign-off
   * - eco-2
     - d3af7f5
     - +0.119, 27
     - -0.001, 1 pin at 1.16
     - setup -0.0001 (1 endpoint), 2 slew pins (1.157, 1.032), antennas pass
   * - eco-3a
     - d3af7f5 with route slew margin 35
     - +0.397, 7
     - +0.396, worst slew 0.94 of the limit
     - slack passes, 1 slew pin (1.034), antennas pass
   * - eco-3
     - 55af060 (ECO slew margin 15)
     - +0.397, 7
     - +0.202, worst slew 0.84 of the limit
     - slack passes, 1 slew pin (1.076), antennas pass

Slew at the sign-off's reading
------------------------------

On eco-3's layout, the net into ``load_slew26925/A`` (``net24055``) joins two cells 200 um apart,
but detailed routing had sent it from x = 409 to 1,084 um and y = 920 to 1,415 um round slice 0's
SRAM channel: 0.42 pF and 2.3 kohm in 42 segments. Its far end was timed three ways on the same
SPEF: the layout tool's timer read 0.695 ns, and OpenROAD, whose timer the sign-off runs, read
1.076 ns with the sign-off's SPEF and with the flow's own, so the two extractions agree and the
timers differ. An RC product of about 1 ns makes the higher reading the physical one.

The ECO stage now also reads slew in OpenROAD (``flow/slew_check.tcl``, ss, func, on the stage's
own DEF and SPEF), lists the pins over the limit less 5% (``ECO_SIGNOFF_SLEW_MARGIN``), and routes
each listed net again under a length limit from its pins' box (1.5 times the box plus 50 um), with
a buffer where the pins lie more than 600 um apart. Rounds end when setup and hold are met and this
check lists nothing. The layout tool's own slew share no longer keeps rounds going: it put pins at
up to 2.8 times the limit where OpenROAD read under 0.8, and rounds spent on those moved setup by
up to 1.1 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - ECO rounds, nets held to a length
     - After the ECO (flow)
     - Sign-off
   * - eco-4a
     - 55af060's routed layout with the check (7d50c53 less its loop condition)
     - 5 rounds, 5 nets in round 2 (boxes of 228 to 472 um)
     - setup +0.396 ns, hold +0.044 ns, slew 0.792 of the limit at OpenROAD's reading
     - electrical, slack, antenna and routing pass; no pin over the slew limit
   * - eco-4
     - f51ecdf and 7d50c53, full rebuild
     - 2 rounds, none listed
     - setup +0.244 ns, hold +0.034 ns (shift, ff), slew 0.855 of the limit
     - electrical, equiv and clocks pass (signoff --only), then the whole run signoff-3
   * - eco-5
     - 596e9c2, slice gates fixed
     - 3 rounds; the check missed nets with '/' in their names (below)
     - setup +0.102 ns, hold +0.044 ns; the layout tool read 5 slew pins, the check none
     - whole run signoff-4: electrical fails, 5 pins up to 1.814 ns
   * - eco-6
     - 5978313, eco-5's routed layout
     - 3 rounds; in round 2 the check listed 49 pins up to 3.48 ns, on 21 nets held to a length
     - setup +0.102 ns, hold +0.044 ns (shift, ff), slew 0.828 of the limit
     - electrical, slack, antenna, routing, clocks, parasitics, corners pass (signoff --only)

On eco-5 the check's reading missed five pins that the sign-off read at up to 1.814 ns. The flat
design's names hold '/', which the divider of the flow's SPEF split, so over a thousand nets
inside the slices were left without wires in the check (STA-1650 in its log). Commit 5978313
reads the SPEF through a copy whose divider is '|', as the sign-off reads its own, and stops the
stage if any net of the SPEF is not found; on eco-5's layout the check then listed the same five
pins as the sign-off, at the same 1.814 ns.

Antennas
--------

The router now reads the platform's technology and cell LEFs, from which the sign-off takes its
antenna rules, and repairs with a ratio margin of 10% after the ECO's reroutes. The sign-off's
antenna check passes on eco-2, eco-3a and eco-3 (21 nets failed on signoff-2).

Clock trees
-----------

``make clock-budgets`` on eco-3 (ss): latest arrival 5.45 ns against 5.5, slice spreads 0.35, 0.48
and 0.42 ns against 0.5, SRAM clock pins within 0.19 ns of their slice's mean, port registers
0.05 ns. After the tree and before routing the slices spread by 0.17 to 0.19 ns. The latest
registers in each slice sit behind inferred clock gates whose registers lie up to 800 um apart, for
example slice 1's timing registers behind ``clockgate$_4``, whose subtree takes 1.1 ns after the
gate. A trial with ``-clone_clock_gates`` on the same placement reduced the slice spreads after the
tree to 0.34, 0.29 and 0.23 ns, but the insertion grew from 4.6 to 5.7 ns, so it was not taken.
The budgets and their derivation are in the specification's clocking section.

The rebuild eco-4 (commits f51ecdf and 7d50c53) broke them: 7.41 ns of insertion at ss and
2.70 ns at ff, and slice spreads of 0.56 and 0.60 ns. The tree builder's own report showed 6.39 to
6.71 ns of latency before routing, against 4.53 to 4.83 ns on eco-3, and the clock path to slice 0
showed why: the placer had put slice 0's gate at (422, 1137) um, below the upper SRAM row, and
clk's tree reached it through seven buffers in 3.08 ns (four buffers and 1.81 ns on eco-3, with
the gate at (1057, 1692) um). Connecting the inferred gates' test enable back to ``test_mode`` on
the same placement gave the same tree to the picosecond, so the scan change acted only through
the placement. Commit 596e9c2 fixes each slice gate in the north band above the centre of its
column, where the specification's clocking section puts it. On that rebuild (eco-5) the tree's
latency before routing is 4.95 to 5.23 ns, and the routed design reads 5.69 ns of insertion at ss
(budget 5.5) and 2.06 ns at ff (2.2), slice spreads of 0.34 to 0.42 ns, SRAM clock pins within
0.21 ns of their slice, and 0.24 ns of spread at the report port registers (budget 0.10).

Where eco-6's insertion goes. A script walked the clock path back from the latest register at ss,
on the database after the tree (estimated wires) and on the ECO stage's (its SPEF), printing each
cell of the path with its place and arrival. Two things show:

- The tree balances every register to its deepest branch, and the deepest run from a slice gate
  in the north band to the far end of its column through an inferred gate: slice 0's FFT registers
  at the west edge, about (30, 750) um, 1,700 um from slice 0's gate and 3.3 ns after it; and
  slice 2's estimator registers, which the placer put at x = 1,590 to 1,810 um, 900 um into slice
  1's column. Shallower branches are padded to the same latency: the branches to the ingress and
  report gates, which lie near the clock port, run west through six buffers at one spot near
  (520, 1920) um and back east before they reach their gates.
- Routing adds about 0.3 ns to the mean (5.12 ns after the tree, 5.40 routed) and up to 0.5 ns to
  single branches, the padded ones most. The latest register of eco-6, in ``u_ingress``, sits
  1.5 ns below its gate, whose registers the placer spread over 700 um.

Two trials judged at the tree on eco-6's placement, by the tree builder's own latency report: leaf
clusters of up to 32 sinks gave 5.32 to 5.70 ns over 22 levels, and of up to 10 sinks 6.51 to 6.76
ns over 25 levels, against 4.95 to 5.23 ns over 21 levels with the builder's choice (about 16).
Neither was taken. The insertion follows from how far each slice's registers lie from its gate,
which is the placement's spread of the units over the columns that the die-area goal also meets;
placement regions per unit remain the untried remedy, and the budget stays listed.

The report port spread had a cause of its own. The report port registers lie within 150 um of each
other behind four inferred gates, and the tree reached the four gates by four branches, two of
them by the padded way west and back; routed, they came 0.24 ns apart. The clock step now moves
the four gates onto the earliest gate's input net as soon as the tree is built, and gives the one
port register without a gate (``rpt_valid``) delay cells ahead of its clock pin while each brings
it nearer the gated registers' mean. On eco-6's tree the spread after the tree fell from 0.073 to
0.040 ns with no other group moved. Two other ways were tried on the same tree and dropped: the
gates moved onto the latest gate's net delayed that leaf's other registers by 0.07 ns, and one
new buffer ahead of the four gates delayed the port registers by 0.27 ns. A weakness: the delay
cell is of one type (``clkbuf_2``), so it can leave the ungated register up to about half its delay
away; on the 10-sink trial's tree it left ``rpt_valid`` 0.10 ns early, one cell more being further
off.

On eco-7, the full rebuild from the tree with this step on eco-6's placement, ``make
clock-budgets`` reads 0.042 ns of spread at the report port registers at ss (0.030 at ff), and
5.68 ns of insertion at ss (2.09 at ff); slice spreads 0.34 to 0.44 ns, SRAM clock pins within
0.18 ns of their slice. The ECO stage ended at setup +0.243 ns (ss, func) and hold +0.034 ns
(ff, shift), against +0.102 and +0.044 on eco-6, with the worst slew at 0.94 of its limit at the
sign-off's reading.

Tests
-----

The bench gained three runs (clock_stop, test_reset, reenable). reenable failed on the frozen RTL:
a disabled idle slice stopped its clock before it saw the disabling packet's toggle, so the next
packet looked like none. Commit d3af7f5 fixes it with the failing run as the reason.

Three mutants survived on that RTL: 20 (test enable inverted at slice 0's clock gate), 28
(correlator ``r_valid`` not reset) and 96 (FFT ``out_valid`` not reset). The bench with probes
(``prd_state_tb``, an extra bench) kills 20 and 28, which no port shows: 30 of 30 caught, 19 of 20
in control logic. Mutant 96 survives. At the first slice clock edge after a core reset, the units
that read the FFT output are idle from reset and ``out_valid`` reloads to 0, and a log of every
memory access and report over two runs from two starts showed no difference. Extra benches do not
count at a release, where the design's own bench reaches 28 of 30.

Not run here
------------

The trial runs e4 and e5 are in floorplan.rst; e5's ECO stage stopped with a placement check
failure (DPL-0033) and was not followed up.

Gate-level bench on the final netlist
-------------------------------------

In the whole run on eco-3, the bench run test_reset failed on the final netlist from all four
starts with no report (it passes on RTL and on the synthesized netlist). The run holds
``test_mode`` high through functional traffic. Synthesis ties the test enable of the inferred clock
gates low, and the scan step connects it to ``test_mode``, so in the final netlist every register
with an enable loads on every cycle in test mode. The run therefore expects function that the
specification did not give with ``test_mode`` high, and it was listed (``gatesim`` in
signoff/pending).

The cause lay in the scan step, not in the run: the inferred gates are no part of the RTL, and
holding them open with ``test_mode`` made the netlist differ from the RTL whenever ``test_mode``
is high, in capture too. Commit f51ecdf connects their test enable to ``scan_en`` (the RTL's three
slice gates keep ``test_mode``), so that the netlist keeps the RTL's function whenever ``scan_en``
is 0; the specification's clocking section says so. The floorplan check traces every gate's test
enable to its port and failed on eco-3's placement with 837 of 840 gates on ``test_mode``. On the
rebuild eco-4, ``signoff run --only gatesim`` passed test_reset from every start (24 of 25 items,
the 25th being the pending row, now removed), and equiv, clocks and electrical passed.

Clock tree of release 1.1
-------------------------

On eco-7 the tree has 4 or 5 buffer levels from the ``clk`` pin to a slice gate and 8 to 11 from
the gate to the registers, with an inferred unit gate in most branches. The registers of the top
level sit 15 to 21 levels below the pin, because the tree pads their short branches to the slices'
insertion. The slice gate of slice 0, the farthest from the pin, saw its clock 1.78 ns after the
pin at ss (slices 1 and 2 at 1.67 and 1.39 ns), its own gate took 0.31 ns and the column below it
the remaining 3.2 to 3.4 ns.

Six changes to the tree were tried on full placements and judged at the tree, none taken:

.. list-table::
   :header-rows: 1

   * - Trial
     - Latest arrival at the tree, ss (ns)
     - Against
   * - slice gates at the centroid of their registers (r1's placement)
     - 5.86
     - 5.61 with the gates in the band, same placement
   * - ``clk`` pin at the middle of the north edge (c1, eco-7's floorplan)
     - 6.35
     - 5.25; the tree padded slice 1's gate, right under the pin, to 2.52 ns
   * - non-default rules on every level of the tree (e3)
     - 5.61
     - 5.61, no change
   * - clkbuf_8 and clkbuf_16 only (e1)
     - 5.62
     - 5.61
   * - at most 200 um between tree cells (d2, eco-8's placement)
     - 8.81
     - 5.30
   * - at most 400 um between tree cells (d4, eco-8's placement)
     - 6.60
     - 5.30

The new outline changed the tree more than any of these. At the tree, v2 (the outline of release
1.1, gates placed by the placer) reached 5.06 ns at ss, but 5.71 ns once routed and extracted,
with slice 1 spread over 0.625 ns against the budget of 0.50. The latest registers of slice 1 (the
occasion registers ``occ_threshold``) hang behind an inferred clock gate that the placer left
400 um from them. The path to them runs from the slice gate at (1,569, 1,898) um down to a
branch buffer at (1,545, 924), back up to the band at (1,339, 1,852), into that gate at (1,504,
1,482) and down again to the registers near (1,408, 1,098): the tree builder branches from the
centre of a slice's registers, and every register near the band pays for the way down and back.

v3 moves each of the 837 inferred clock gates to the centroid of its registers after placement
(``GATES_AT_SINKS``). Slice 1's spread fell to 0.491 ns, within its budget, while the latest
arrival rose to 5.915 ns, since the tree balances every branch to the slowest one and the gates'
inputs now lie further from the trunk. Both runs met setup and hold with room (v2 +0.566 and
+0.056 ns, v3 +0.546 and +0.033 ns after the ECO stage). v3's placement is the one taken: it
keeps every clock budget but insertion, which stays listed. A tree whose top is drawn by hand from
the slice gates to the centres of their columns was not built in this round.

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion, ss (ns)
     - Slice spreads, ss (ns)
     - SRAM pins to slice mean (ns)
     - Port registers (ns)
     - Insertion, ff (ns)
   * - eco-7 (release 1.0)
     - 5.68
     - 0.34 to 0.44
     - within 0.18
     - 0.042
     - 2.09
   * - v2
     - 5.707
     - 0.333 to 0.625
     - within 0.18
     - 0.012
     - 2.07
   * - v3
     - 5.915
     - 0.335 to 0.491
     - within 0.20
     - 0.081
     - see the release build

Antennas at the SRAM inputs
---------------------------

The sign-off's antenna check failed on v2 and v3 with one net each, both into slice 0's tone
store (``din0[19]`` on v2 at a side-area ratio of 511.2 against 400, ``din0[5]`` on v3 at 963.6),
while the layout tool's own check passed both. Read on the same DEF, the layout tool counts 26.1
of gate-area ratio on met4 and a diode's allowance of 2,771.6, and OpenROAD's check, which the
sign-off uses, 88.7 and no diode. The ECO stage now runs OpenROAD's check on its DEF
(``flow/antenna_check.tcl``, seen failing on v3's DEF with that one pin) and gives each pin that it
flags a buffer of its own just outside the SRAM's keep-out, so that only a short wire reaches the
pin. The cause of the difference between the two readings was not found, and it stays a listed
weakness.

Clock tree of release 1.2
-------------------------

The retimed RTL on release 1.1's outline and settings (n50) routed with setup +0.178 ns and hold
+0.044 ns, but its tree was no better: 5.40 ns of insertion at ss after the tree and 5.89 ns
routed. Walking the latest paths showed the report port registers as the latest sinks of the
whole tree (4.99 to 5.40 ns after the tree). Synthesis gives every 17 registers of one enable a
clock gate of their own, so the 64 report data registers and the 64 skid registers came behind
eight gates, each at its registers' centroid along some 600 um of the band, and the builder padded
the rest of the tree to the deepest of those small subtrees.

The project's own check also read the report port group short. Its walk from a port counted each
buffer as a level, and placement repair had strung four or five inverters between some ports and
their registers, so only 28 of the 65 port registers were in the group. The walk now passes
buffers and inverters freely and stops at clock gates, and a port that reaches no register stops
the report. The group is now the 64 data registers, ``rpt_valid`` and the skid buffer's valid.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion after the tree, ss (ns)
     - Routed, ss (ns)
     - Finding
   * - n50
     - none (release 1.1's flow)
     - 5.40
     - 5.89
     - report ports 0.40 ns apart, slice 1 0.517 ns, an SRAM of slice 1 0.313 ns off
   * - n50m, gports
     - gates on the report port's paths merged, eight into two
     - 4.83
     - 5.31
     - report ports 0.108 ns apart after the tree, 0.112 routed (ungated registers early)
   * - gall
     - every gate on one enable merged, 639 into the others
     - 5.17
     - not routed
     - slices spread 0.25 to 0.27 ns after the tree
   * - aall
     - every gate merged, report arbiter in a compact region
     - 5.76
     - not routed
     - fast insertion 2.23 ns
   * - o53
     - 53% outline, arbiter in a strip, gates merged
     - 6.12
     - not routed
     - the whole tree padded to the strip's registers

The merge of the report port's gates is taken (``CLOCK_GATE_MERGE = ports``). The ungated port
registers now take their clock from the gate's input net behind a chain of delay cells, and the
ECO stage resizes the last cells of those chains on the extracted wires: on n50m's routed design
that took the report ports from 0.112 to 0.070 ns apart.

Routed, slice 1 stays the worst. On r12a its latest registers sit behind an inferred gate at
(1,503, 1,243) um whose leaf lies 435 um north in the band, and its tone store's clock leaf lies
350 um from its parent; the slice's branch runs from the gate in the band down to y = 987 um and
back up, which release 1.1's record names as well. The ECO stage now also resizes the buffers
above a slice's latest pins while the slice's spread or an SRAM's offset is within 0.08 ns of its
budget, judging each swap over the whole slice.

On r12d, whose route stage resizes clock buffers on the global routes (slice 1's score from 1.53
to 1.03 of its trim target there), every budget held at the routed design:

.. list-table::
   :header-rows: 1

   * - Budget
     - r12a (trims in the ECO)
     - r12d (trims at global route)
   * - insertion, ss and ff (5.5, 2.2 ns)
     - 5.356, 1.955
     - 5.253, 1.918
   * - slice spreads, ss (0.50 ns)
     - 0.332, 0.566, 0.316
     - 0.302, 0.407, 0.331
   * - SRAM pins off their slice's mean, ss (0.30 ns)
     - 0.057, 0.370, 0.107
     - 0.046, 0.202, 0.129
   * - ingress and report port spreads, ss (0.10 ns)
     - 0.062, 0.071
     - 0.065, 0.068

Designed tree tops
------------------

A tree top drawn by script (``flow/clock_top.tcl``, ``CLOCK_TOP = designed``) was built three
times on this release's placement, each judged after the tree, on the trial global route and, for
C, routed. Its last version, C, is kept in the flow and is off.

* A trunk of clkbuf_16 from the pin to the centre of the band (347 um), four clkbuf_16 heads there
  to the three slice gates (1,040 um each to slices 0 and 2, 60 um to slice 1) and to a gate of
  the top-level registers, on met3 and met4 at double width and spacing.
* Below each gate, taps by zone (band, upper-row channels, between the rows, lower-row channels)
  of up to 900 registers within 700 um, each three buffers below its gate (clkbuf_8, clkbuf_16,
  clkbuf_16); the tree builder makes the leaves under the taps, and early taps get delay cells.

.. list-table::
   :header-rows: 1

   * - Segment (C and D, ss, after the tree)
     - Levels
     - Delay (ns)
   * - pin to the band's centre
     - 1
     - 0.33
   * - centre to slice gate 0, 1, 2
     - 1
     - 0.52, 0.26, 0.51
   * - slice gate
     - 1
     - 0.45 to 0.65
   * - gate to tap
     - 3
     - 1.3 to 2.0 before the delay cells
   * - tap to registers
     - 3 to 9
     - 0.7 to 2.2

.. list-table::
   :header-rows: 1

   * - Top
     - After the tree, ss / ff (ns)
     - Trial global route
     - Routed
   * - A (NDR on every tap chain)
     - not kept
     - 607 / 839 overflowing edges before / after repair
     - not routed
   * - C (NDR on the trunk only)
     - 5.173 / 2.041, every budget met
     - 189 / 156 overflowing edges, setup -1.00 ns after repair
     - 6.024 ns after the ECO; slice 1 spread 0.926 ns, report ports 0.312 ns
   * - D (taps of their own for wide gates)
     - 5.088 / 1.995, every budget met
     - 918 / 1,024 overflowing edges
     - 6.512 ns at the route stage; slice 1 spread 1.458 ns
   * - stock builder, same files
     - 4.834 / 1.864
     - 183 / 211 overflowing edges
     - 5.356 ns (r12a)

C's routed misses come from an inferred gate of the ingress whose registers spread over about
550 x 800 um and that had no tree of its own; D gave such gates taps and chains of their own, and
their 37 extra chains crowded slice 1's channels. Against the tree builder with the merged report
port gates, each designed top was 0.26 to 0.34 ns slower after the tree and lost 0.14 to 0.30 ns
of setup. The designed top of the previous round (5.14 ns at the tree at 53%, 0.57 ns better than
the builder there, with slice 0 spread 0.77 ns) was built before the gate merge. The release keeps
the tree builder with the merge and the trims.

Release 1.3: taps for the report arbiter, trims for the port groups
===================================================================

On the retimed arbiter the release flow of 1.2 no longer met the tree's budgets, even at 50%
(p50): 5.00 ns of mean arrival at the tree, 5.82 ns of insertion and 0.237 ns of report port
spread once routed. With the arbiter in a strip at 53% (o53) the builder took the strip's
registers as direct sinks of the top of the tree and padded every branch to them. The fix has
two parts, both on at release 1.3: the arbiter's cells sit together (runs/floorplan.rst), and its
clock pins hang on taps of their own (``REPORT_CLOCK_TAP``), one for each cluster and one for all
the port registers and their gates.

Levels from the clk pin to each group's registers, counted on the tree's DEF (buffers, gates and
delay cells), and the groups' mean arrival at ss:

.. list-table::
   :header-rows: 1

   * - Branch
     - o53, levels
     - f53d (release 1.3), levels
     - f53d mean at ss, tree / routed (ns)
   * - slices 0, 1, 2 (behind their slice gates)
     - 16 to 19
     - 12 to 15
     - 4.61 / 4.84 to 4.90
   * - report stages and select (tap at 2,487, 1,073 um)
     - 19 to 23
     - 14 to 15
     - with the top registers, 4.64 / 4.88
   * - report port registers and gates (one tap)
     - 22
     - 14 to 18
     - 4.60 / 4.79
   * - ingress port registers (smp_clk, 15 balance buffers ahead of its root)
     - 19 to 32
     - 13 to 22
     - 4.68 / 4.97

The routed wires then spread three groups beyond their budgets on f53, each of which got a trim
of its own:

.. list-table::
   :header-rows: 1

   * - Group (budget)
     - f53 routed
     - Cause
     - Trim
     - f53d routed
   * - slice 0's SRAM offset (0.30 ns)
     - 0.330 ns, its tone store early
     - the global-route trim looked only at late SRAM pins
     - early SRAM pins are candidates too
     - 0.266 ns
   * - ingress port spread (0.10 ns)
     - 0.164 ns
     - leaves of registers in slice 1's channel detoured in detailed routing
     - buffers above the latest and earliest pins, at global route and on the ECO's extracted wires
     - 0.071 ns
   * - report port spread (0.10 ns)
     - 0.150 ns
     - the two ungated port registers' chains stayed early after every swap
     - up to two more of the smallest cells, then the swaps again
     - 0.079 ns

f53d met every clock budget: insertion 5.246 ns at ss and 1.879 ns at ff, slice spreads 0.443,
0.390 and 0.381 ns, SRAM pins within 0.266 ns of their slice's mean, and port spreads of 0.071 and
0.079 ns. The ingress trim in the ECO resized three buffers of the smp_clk tree
(``clkbuf_2_0_0_smp_clk``, ``clkbuf_4_3_0_smp_clk``, ``clkbuf_2_1_0_smp_clk``), and the rerouted nets
kept setup at +0.091 ns.

At 56% the same arrangement reached 5.94 ns at the tree (t56c). The full run f56, with the trims
of the time (before the early-SRAM, ingress and port-chain changes above), routed clean and met
setup (+0.051 ns) and hold (+0.038 ns) after the ECO, but came to 7.013 ns of insertion at ss and
2.499 ns at ff, with slice spreads of 0.532 and 0.867 ns. Its tree was already 1.2 ns later than
f53d's (5.74 to 5.93 ns of mean arrival by group), a gap that no trim of buffer sizes closes, and
its cause was not traced further in this round.

After release 1.3: the tree builder's skew limit, and 57%
==========================================================

The 56% tree (f56) came 1.2 ns later than the 53% tree, which release 1.3 left untraced. Traced here
on f56's own placement: every slice branch below its slice gate carried runs of buffers a few
microns apart (118 to 218 of 354 to 519 buffers a slice within 40 um of their driver, against 57 to
193 of 320 to 421 at f53d), so the latency was padding, not distance. The tree builder's own report
said why: it keeps back about 0.5 ns for what cells, legalizing and routing may add (CTS-0911: "497
ps are kept back ... which takes up the limit of 150 ps. A limit of about 582 ps leaves room"), and
with ``CTS_MAX_SKEW`` at 0.15, the setting since the first tree, it balances by padding. The tree
step alone was run again on f56's placement:

.. list-table::
   :header-rows: 1

   * - Run
     - Placement, ``CTS_MAX_SKEW``
     - Latency at the tree, ss (ns)
     - Slice spreads after the tree (ns)
     - Setup after the tree's repair (ns)
   * - c56a
     - f56 (56%), 0.15
     - 5.48 to 5.83 (f56 exactly)
     - 0.17, 0.17, 0.16
     - +0.71
   * - c56b
     - f56, 0.50
     - 4.64 to 4.95
     - 0.25, 0.23, 0.29
     - +0.09
   * - c56c
     - f56, 0.60
     - the same tree as c56b (no skew on purpose found within 78 ps)
     -
     -
   * - c53
     - f53d (53%, release 1.3), 0.60
     - 4.35 to 4.78, against f53d's 4.41 to 4.77 with 0.15
     - 0.28, 0.39, 0.34, against f53d's 0.24, 0.23, 0.16
     - +0.68
   * - f57
     - 57% (5.953 mm2), 0.15
     - 6.02 to 6.25
     - 0.18, 0.21, 0.21
     - stopped in the route stage
   * - f57b
     - 57%, 0.60
     - 4.36 to 4.67 (group means 4.51 to 4.59, below f53d's)
     - 0.22, 0.21, 0.31
     - +0.52

At 53% the limit changes the latency by nothing and widens the spreads, so release 1.3 loses
nothing by its 0.15; from 56% on, the padding costs 0.8 to 1.6 ns.

f57b, the 57% outline (3,078.3 x 1,933.9 um, 5.953 mm2, under the 5.96 mm2 goal) with the skew
limit at 0.60, ran through routing, the ECO stage and the GDS: 0 router violations, setup +0.145
ns at ss and hold +0.043 ns at ff after the ECO, and the sign-off's parasitics, electrical, slack
and corners checks passed on it (``signoff run --only timing,electrical`` on a configuration
that names f57b's files, not committed). Against the clock budgets it met the insertion (5.313 ns
at ss, 1.925 at ff), the SRAM offsets (within 0.187 ns) and both port spreads (0.055 and 0.034
ns), and slice spreads 0 and 1 (0.297 and 0.410 ns), but slice 2 spread by 0.706 ns against 0.50.
Its ECO stage took 35 minutes, 20 of them in one round's detailed route.

Slice 2's latest registers sit behind its top-level clock gates (its configuration registers) and
some of its estimator's gates, most of them at (1,390 to 1,550, 990 to 1,400) um, in slice 1's
column, while slice 2's gate is at (2,563, 1,860). Their clock runs 1,750 to 2,500 um below the
slice gate. Over
slice 2's 6,209 registers, the routed arrival's growth past the slice's mean follows that way
(the distance from the slice gate to the register, through its inferred gate if it has one, on
f57b's tree DEF):

.. list-table::
   :header-rows: 1

   * - Way below the slice gate (um)
     - Registers
     - Growth past the slice mean, tree to ECO, mean / most (ns)
   * - under 1,500
     - 5,258
     - -0.08 to +0.06 / 0.21
   * - 1,500 to 1,750
     - 434
     - +0.06 / 0.32
   * - 1,750 to 2,250
     - 511
     - +0.19 to +0.22 / 0.47
   * - 2,500 and more
     - 6
     - +0.42 / 0.47

Global routing gave up the non-default rule of 34 clock nets to ease congestion (GRT-0273), among
them the trunks above those registers (``clknet_2_1_0__427_``, ``clknet_4_5__f__427_``); at f53d
it gave up none. Tried on f57b's tree, each judged at the route stage (extracted wires, before
the ECO) or after the tree:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Slice spreads (ns)
     - Verdict
   * - f57b
     - none (reference)
     - 0.297, 0.388, 0.709 at the route stage
     -
   * - f57c
     - copies of clock gates (``-clone_clock_gates``): 1,639 copies
     - 0.399, 0.312, 0.316 after the tree (report ports 0.181); 0.494, 0.515, 0.848 routed
     - worse, stopped
   * - c57s
     - far registers built early (a latency of -0.4 ns per 1,000 um of way beyond 1,400 um, at
       most 0.45 ns, built by the tree as skew)
     - latency 4.64 to 5.17 ns after the tree, 0.3 to 0.5 ns over f57b, since those registers set
       the tree's latency
     - breaks the insertion budget, not continued
   * - f57n
     - no non-default rules (``-apply_ndr none``): no rule given up, detailed route 57 s
     - 0.296, 0.456, 0.776
     - worse
   * - f57t
     - the 122 clock nets with a rule held to 1.2 times their half perimeter
       (``CLOCK_TRUNK_LENGTH``), so that they route first; the same 34 rules were still given up
     - 0.297, 0.389, 0.563; setup +0.15, hold +0.11
     - better, still over
   * - f57u
     - f57t, with every clock net of 50 um or more held as well
     - 0.297, 0.413, 0.653
     - worse than f57t

On f57t's extracted wires the slice trim (``trim_slice_clocks``) found no swap that lowers slice
2's spread: every buffer above its latest registers is already a clkbuf_16, and their clock gates
are the weakest integrated gates (sdlclkp_1). The tree builder also moved one such gate
(``u_est/clockgate$_23``) from the centroid of its six registers to the one register that lies
450 um from the other five. ``CTS_MAX_SKEW`` stays at 0.15 and ``CLOCK_TRUNK_LENGTH`` at 0 in the
release flow, since release 1.3 is built with them; the 57% outline waits for a fix of slice 2's
far registers: their placement, which puts slice 2's configuration and part of its estimator in
slice 1's column, or a branch of their own.

f57d, f57t's settings through the ECO stage and the GDS, ended with setup +0.039 ns and hold
+0.045 ns in the ECO's reading, insertion 5.182 ns at ss and 1.901 ns at ff, and slice spreads of
0.297, 0.414 and 0.574 ns: every clock budget met but slice 2's.

The whole sign-off ran on f57b's GDS and files, from a configuration that differs from
``signoff/prd.toml`` only in those paths and in feed points written by ``make power-sources``'s
script from f57b's DEF (both kept out of the repository). Its summary, as printed::

    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for x_f57b: run once with --record, and commit it
    SIGNOFF FAIL x_f57b (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The other 28 checks passed, DRC, LVS, IR drop, antenna, gatesim, equivalence and mutants among
them, and the goals with a die of 5,953,225 um2; the record check fails only because that
configuration's name has no row in ``runs/signoff.csv``. Its figures: setup +0.145 ns (func, ss),
hold +0.043 ns (ff), IR drop 1.14% (20.5 mV), 197.8 mW, 0 DRC and router violations, mutants
96.7%. The project's own checks on f57b fail twice: the clock budgets (slice 2's spread, above)
and the floorplan check, whose north band is 64.6% full against the 62% that the check allows
each region (the core is 59.5%). So 57% closes the sign-off but gives away two of release 1.3's
own checks, and release 1.3 stays at 53%.

After release 1.3: slice 2's far branches, split clock gates and the north band's blockage
==========================================================================================

Eight more runs of the 57% outline (3,078.3 x 1,933.9 um), each on f57d's settings
(``OUTLINE_UTILIZATION=0.57 CTS_MAX_SKEW=0.60 CLOCK_TRUNK_LENGTH=1.2``) and each judged at the
route stage, on its extracted wires before the ECO. They ran on a replaced machine whose layout
tool routes in detail in 1 to 3 minutes, so each took 15 to 20 minutes from synthesis.

x57, f57d's settings again, reproduced f57t at the route stage (slice spreads 0.297, 0.389 and
0.563 ns). Slice 2's five latest registers (``u_est/issue_slot[1..5]``, 5.170 ns) and the next one
(``u_est/next_candidate[3]``, 5.099 ns) hang on two of the estimator's clock gates
(``clockgate$_23`` and ``clockgate$_2``) whose registers lie on both sides of slice 2's tone store:
one register at x = 2,036 to 2,048 um and the rest at 2,499 to 2,533 um, at y = 1,340 to 1,441 um,
beside the macro. The nets below those gates carry 1,299 and 1,165 um of wire for 509 and 476 um
of pin half perimeter, the way round the SRAM, and they made the slice's latest arrivals, 0.07 ns
after the next group. Without them slice 2 would have spread 0.453 ns. Its earliest registers
are its hop scheduler's and slice timing's, in the north band at x = 1,970 to 2,010 um (4.608 ns).

.. list-table::
   :header-rows: 1

   * - Run
     - Change from x57
     - North band, column 0 (placed)
     - Slice spreads at the route stage (ns)
     - Verdict
   * - x57
     - none (f57d's settings)
     - 64.6%, 60.7%
     - 0.297, 0.389, 0.563
     - reference
   * - x57a
     - the route stage also holds the 188 clock nets without a rule whose pins span 300 um or
       more (``CLOCK_TRUNK_MIN_SPAN=300``)
     - as x57
     - 0.298, 0.385, 0.541
     - the two nets round the tone store kept their length (the SRAM, not congestion, sets it)
   * - x57c
     - a copy of each clock gate whose registers lie in two groups on both sides of an SRAM,
       for the far group (``CLOCK_GATE_SPLIT_SPAN=200``): 53 copies
     - 64.7%, 60.7%
     - tree 4.10 to 4.41 ns, spreads 0.257, 0.295, 0.247 after the tree; routed 0.442, 0.543,
       0.639
     - worse once routed
   * - x57e
     - x57c's tree without the route stage's trims
     - as x57c
     - 0.448, 0.542, 0.505; an SRAM of slice 2 0.36 ns after the slice's mean, report ports 0.150
     - worse
   * - x57d
     - x57c with the north band's partial blockage at 60% (``NORTH_BAND_DENSITY=0.60``)
     - 44.5%, 65.5%
     - 0.438, 0.369, 0.569; the ingress port registers at 6.13 ns of mean arrival at ss
     - worse: the ingress left the band
   * - x57f
     - x57c with the blockage at 82%
     - 57.8%, 62.1%
     - 0.416, 0.354, 0.609 (0.526 in slice 2 already after the tree)
     - worse; column 0 over 62%
   * - x57g
     - slice 2's glue, report FIFO, slice timing and hop scheduler bound to its column
       (``COLUMN_UNITS``)
     - 64.3%, 61.3%
     - 0.289 in slice 2 after the tree; global routing failed (GRT-1285)
     - fails routing
   * - x57h
     - x57g with the blockage at 90%
     - 59.5%, 68.1%
     - 0.625 in slice 2 after the tree; global routing failed
     - fails routing

In x57c the estimator's detours were gone, but the tree was another: 0.3 ns less latency after
the tree and tighter spreads there, and wider ones once routed. Slice 2's latest registers were
then its accumulator's read address registers (4.98 to 5.00 ns, against 4.77 for the next ones),
on a gate whose tree net the route stage's trim had taken from a clkbuf_16 to a clkbuf_8 on the
global routes, and which routed at 919 um for 690 um of half perimeter. Without the trims (x57e)
slice 2 came to 0.505 ns, but slice 1 (0.542 ns), an SRAM clock pin of slice 2 (0.36 ns after its
slice's mean) and the report ports (0.150 ns) broke their budgets.

The north band's partial blockage had never been tried at the intended density. The layout tool
takes a blockage's ``-max_density`` in percent, and the floorplan passed the setting as a fraction,
so t53g and t53h (runs/floorplan.rst) ran with 0.57% and emptied the band. ``flow/macros.tcl`` now
passes percent. At 60% the band came to 44.5%, and the ingress registers that left it took smp_clk's
mean arrival to 6.13 ns at ss; at 82% it came to 57.8% and column 0 to 62.1%, over the 62% that the
floorplan check allows each region. Between these two runs and the free placement, a blockage near
90% would leave the band near 61% and column 0 near 61.4%; it was not run, since slice 2's spread failed in every run of this round.

Last, the bound that runs/floorplan.rst left untried: slice 2's own cells (glue), its report FIFO,
slice timing and hop scheduler each in a compact region at 0.60 density, centred where the first
placement put them but kept inside slice 2's column (``COLUMN_UNITS``). In x57g the FIFO's region
came to (2,151, 1,114) um, from x = 1,457 um at x57, and slice 2 spread 0.289 ns after the tree, but
global routing failed: 796 nets had to cross into the area east of x = 2,380 um and north of
y = 1,125 um, where the router counts 666 tracks (GRT-1285), since slice 2's FIFO now sends its
buses through its own tone store's channels. x57h, the same bound with the band's blockage at 90%,
filled the band to 59.5% but column 0 to 68.1%, spread slice 2 by 0.625 ns after the tree, and
failed global routing the same way (1,278 nets over 946 tracks, east of x = 2,477 um).

So none of the eight closes slice 2's spread at the route stage, where f57d's 0.563 ns came to
0.574 after the ECO, and the runs do not converge: each change moves the latest branch to another
gate. The four new settings (``CLOCK_TRUNK_MIN_SPAN``, ``CLOCK_GATE_SPLIT_SPAN``, ``COLUMN_UNITS``
and ``NORTH_BAND_DENSITY`` read as a fraction) stay off in the release flow, which they leave
unchanged. Release 1.3 stays at 53%.


Release 1.4: the RTL mend laid out as a functional ECO of release 1.3
=====================================================================

Two RTL changes after release 1.3 (commit 3729642): the correlator's product shift stops at 21
from 8 repetitions, and an abandoned occasion's skipped count goes back to the skip counter. Each
run below starts from commit 3729642's RTL and the 53% outline of release 1.3, with the release
flow's settings unless the row says otherwise. Slack is the route stage's or, for the full runs,
the ECO stage's at ss; the latency is the tree builder's report (CTS-0901) at ss.

.. list-table::
   :header-rows: 1
   :widths: 8 40 16 18 18

   * - Run
     - Netlist and settings
     - Tree latency (ns)
     - Global route
     - Outcome
   * - n53
     - the current RTL synthesized: 88,985 cells (release 1.3: 91,316)
     - 5.59 to 5.91
     - failed: 8% of the die over, 1,357 nets over 1,150 tracks into the north-east
     - not routed
   * - m1
     - n53, ``REPORT_SELECT_AT=mouth``
     - 6.09 to 6.30
     - failed: 1,311 nets over 1,156 tracks
     - not routed
   * - m2
     - m1, ``REPORT_FIFO_AT=between``
     - 6.08 to 6.64
     - failed: 12% over, 1,482 nets over 1,214 tracks into the south half
     - not routed
   * - v2
     - n53, ``COLUMN_UNITS`` for the three hop schedulers and slice timing units
     - 6.16 to 6.35
     - failed: 12% over, 1,821 nets over 1,505 tracks
     - not routed
   * - v1
     - v2 with m2's settings
     - 5.83 to 6.40
     - failed: 15% over, 1,592 nets over 1,214 tracks
     - not routed
   * - a1
     - n53, ``UNIT_CENTRES``: slice timing, hop scheduler, correlator, estimator and report FIFO
       of each slice in compact regions at their centroids in release 1.3's placement
     - 4.63 to 4.90
     - failed: 25% over, 2,393 nets over 1,709 tracks
     - not routed
   * - a2
     - a1 for slice timing, hop scheduler and correlator only
     - 5.81 to 6.16
     - failed: 23% over
     - not routed
   * - g1
     - a1's points as a guide only (``UNIT_CENTRES_GUIDE=1``): the cells moved there ahead of scan
       stitching, no regions
     - 4.56 to 4.98
     - failed: 12% over, 625 nets over 512 tracks round slice 2's upper channel
     - not routed
   * - g2
     - g1 for a2's units, ``REPORT_SELECT_AT=mouth``
     - 5.79 to 6.00
     - failed: 14% over
     - not routed
   * - e1
     - release 1.3's netlist with ``flow/eco/netlist_patch.py`` (91,355 cells), full flow
     - 4.89 to 5.18
     - routed
     - setup +0.292 ns, hold +0.060 ns; three pins at 3.01 times their slew limit
   * - e2
     - e1 with ``CLOCK_TRIM_MAX_SLEW=0.35``
     - as e1
     - routed
     - setup +0.303 ns, hold +0.041 ns, slew clean; insertion 5.690 ns at ss (5.5), slice 1
       spread 0.537 ns (0.50), north band 62.04% full (62%)
   * - p1
     - release 1.3's layout (its netlist, ``NETLIST_ECO=1``) with ``flow/eco/patch.tcl`` in the
       ECO stage (commit 8247ea3)
     - 4.41 to 4.77 (release 1.3's tree)
     - release 1.3's routes, 316 nets routed again
     - setup +0.086 ns, hold +0.039 ns (shift, ff), slew clean, 0 router violations; every clock
       budget and the floorplan check met; make equivalence INCONCLUSIVE
   * - p2
     - p1 with the patch's smp_down taken at the synchronizer (commit b5485c2)
     - as p1
     - as p1
     - setup +0.068 ns, hold +0.042 ns (shift, ff), slew clean, 0 router violations; every clock
       budget and the floorplan check met; make equivalence passes in 120 s

A fresh synthesis of the current RTL came out 2,331 cells smaller than release 1.3's netlist,
most of it in the three FFTs, whose RTL did not change (430 to 670 cells each). From it the first
global placement put the units elsewhere: the three hop schedulers at the die's two ends (slice
1's at x = 330 um, in slice 0's column), slice 1's timing unit in slice 2's column, and the report
FIFOs of slices 0 and 2 in the north band, where scan stitching by location kept them. The select
of the report arbiter, centred at slice 2's FIFO height clamped into the middle band, then sat at
y = 918 um rather than release 1.3's 1,103 um, so the FIFOs' words ran up into the band and down
again to the select before climbing to the pins. Neither placing the select and the FIFOs where
release 1.3 had them (m1, m2) nor binding the strays to their columns (v1, v2) routed. Compact
regions at release 1.3's unit centroids brought the tree's latency back (a1: 4.63 to 4.90 ns) but
packed the channels (25% of the die over). Moving the cells there only ahead of scan stitching
(g1) came closest, with the overflow left round slice 2's upper channel.

Release 1.3's netlist with the two changes made by hand (42 cells, three registers fewer, proved
equal to the current RTL) placed close to release 1.3 in slices 0 and 2 but not in slice 1, and
routed (e1, e2). Its route stage had trimmed smp_clk's root buffer, on a 568 um net, to a
clkbuf_1, which left three pins at 3.01 times their slew limit; the trims now keep the slew at
their buffer's loads within 0.35 ns (``CLOCK_TRIM_MAX_SLEW``). e2 still missed three of the
project's checks that release 1.3 meets. So release 1.4 keeps release 1.3's layout whole: the
layout starts from release 1.3's netlist, whose placement came out byte-identical to f53d's, and
the ECO stage makes the two changes on the routed database before its repair rounds (p1, p2).

On p1 make equivalence ended INCONCLUSIVE after 924 s with 1,014 registers without a partner. The
patch had taken smp_down at a gate that read it in release 1.3's netlist (slice 0's ``_0747_``),
but the layout's repair had since fed that gate from slice 1's inverted copy, so slice 0's abandon
term read the inverse. From commit b5485c2 the patch takes cfg_enable at the data pin of the slice
timing's register of it and the sample side's running state at the synchronizer's output register,
which no repair changes. On p2 make equivalence passes in 120 s, and the sign-off's equiv check
(final netlist against the patched one) and rtl check pass. p2's ECO figures (setup +0.068 ns,
hold +0.042 ns) are within 25 ps of f53d's (+0.091, +0.040).
