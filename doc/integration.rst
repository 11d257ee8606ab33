==============================
Symira-PRD integration notes
==============================

Symira-PRD (top module ``prd``) is a flat sky130 block of about 86,000 cells and 15 SRAM macros on
a 1.6:1 outline, long edge north. It sits between the front end, which drives its sample bus, and
the uplink controller, which takes its reports. The ports and their rules are given in the
Symira-PRD interface document, and the design in the Symira-PRD specification. These notes cover
what the chip needs to place, connect and time the block.


Pins
====

All 221 signal pins are on the north edge, west to east in the order of the pin-order file
(``flow/pin_order.txt``). The file is written by a script from the port list and is handed over
with the block. The groups run as follows:

1. ``smp_data[0]`` to ``smp_data[127]`` (antenna 0 first, LSB first), then ``smp_valid``,
   ``smp_carrier[1:0]``, ``smp_cfg`` and ``smp_frame``,
2. ``smp_clk``, ``smp_rst_n``, ``clk`` and ``rst_n``,
3. ``test_mode``, ``scan_en`` and ``scan_in[7:0]``,
4. ``rpt_data[0]`` to ``rpt_data[63]``, ``rpt_valid`` and ``rpt_ready``,
5. ``scan_out[7:0]``.

The front end's bus should therefore arrive from the west part of the north side and the uplink
controller's from the east part. The LEF gives the exact pin positions and layers.


Power
=====

The block routes its signals on met1 to met4 across the whole outline. met5 carries only the block's
VPWR and VGND straps, 24 per rail, running east to west across the die. The strap ends at the west
and east edges are the supply pins, and the chip's met5 grid must join them at both edges, because
the straps are designed to be fed from both ends. Chip signals are routed around the
block.

The block holds its static IR drop to 3% per rail measured from these pins, with the macros at
their estimated power (5 mW per 512x32, 3 mW per 256x32, all active). The chip's own grid drop up
to the pins adds to this and must be budgeted at the chip level. The sign-off figure is recorded in
the runs table (runs/).


Clocks and constraints
======================

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Clock
     - Mode
     - Requirement
   * - ``clk``
     - func
     - 100 MHz (10.0 ns), setup uncertainty 0.30 ns, hold 0.05 ns
   * - ``smp_clk``
     - func
     - 30.72 MHz (32.552 ns), setup uncertainty 1.0 ns, hold 0.05 ns, no phase relation to ``clk``
   * - both
     - shift
     - one 25 MHz (40 ns) tester clock on both clock ports

The block's timing is closed against these port budgets in functional mode:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Clock
     - Budget outside the block
   * - ``smp_data``, ``smp_valid``, ``smp_carrier``, ``smp_cfg``, ``smp_frame``
     - ``smp_clk``
     - input delay 13.0 ns
   * - ``rpt_data``, ``rpt_valid``
     - ``clk``
     - output delay 5.0 ns
   * - ``rpt_ready``
     - ``clk``
     - input delay 5.0 ns

The sample bus must be launched by the same ``smp_clk`` that reaches the block's pin, and the
report interface must be timed to ``clk`` at the pin. The block adds no divided or shifted clock
at its boundary. The crossings between the two clocks are inside the block (an asynchronous FIFO
and two-flop synchronizers), so the chip needs no timing relation between them. The delivered SDC
holds both modes.

Outside scan, ``test_mode`` and ``scan_en`` must be tied or driven to 0.


Resets
======

``rst_n`` resets the core domain and ``smp_rst_n`` the sample domain. Both are active low, may be
asserted and released at any time, and are synchronized inside the block. Each must be held low
for at least 4 ``smp_clk`` periods (130 ns). The two can be used alone or together in any order.

After a core reset every carrier is unconfigured, so a configuration packet for each carrier must be
sent again on the sample bus. After a sample reset the configuration is kept, but no occasion starts
until a packet for the carrier supplies a new SFN. The front end should hold its beats until the 8th
``smp_clk`` rising edge after either reset ends. The interface document gives the exact rule.

With ``test_mode`` = 1 the synchronizers are bypassed and the reset pins act directly.


Scan
====

Every flip-flop is on one of eight chains, ``scan_in[i]`` to ``scan_out[i]``, of about 1,900 flops
each by the estimate. The chain lengths of the delivered netlist are recorded in the runs table.
During shift, ``test_mode`` = 1, ``scan_en`` = 1, and both clock ports carry the tester clock.
``test_mode`` opens every clock gate and hands the resets to the pins. Where a chain passes between
the two clock trees it holds a lockup latch, so one tester clock can shift all chains. ``scan_out``
is tied low in the RTL and connected by the scan step, so equivalence with the RTL holds with
``scan_en`` = 0.


Hand-off views
==============

The Makefile builds the hand-off set from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - sky130 layout of ``prd`` with the SRAM macros merged
   * - LEF
     - abstract with the signal pins, routing obstructions and the met5 supply pins
   * - Liberty
     - timing model of the block at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - Netlist
     - routed Verilog netlist with scan chains
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints of the ``func`` and ``shift`` modes
   * - Pin order
     - the pin-order file
   * - IHP reference
     - synthesized netlist of ``prd_ihp`` and its synthesis report

The SRAM macros have typical views only, so every timing figure that involves them is an estimate.
Whether the block has signed off, and its measured figures, are given in the README and the runs
table.
