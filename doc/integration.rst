==============================
Symira-PRD integration notes
==============================

Symira-PRD (top module ``prd``) is a flat sky130 hard block with 15 SRAM macros, 3,114.20 x
1,955.68 um, long edge north. It sits between the front end, which drives its sample bus, and the
uplink controller, which takes its reports. The ports and their rules are in the Symira-PRD
interface document, and the design in the Symira-PRD specification. These notes cover what the
chip needs to place, connect and time the block.

Every figure below comes from the hand-off build of release 1.4 (``make handoff`` on run p2,
the layout of commit b5485c2, which release 1.3's placement, clock tree and routing (run f53d)
carry with the functional ECO of the two RTL changes since; sign-off run signoff-10) unless a
section names another run; every read-back passed on it. Release 1.3 (commit 4d41377) had the same
outline, pins, straps and clock trees, and its scan chains held three more flip-flops. Release 1.2 (commit cd15fda)
had a 3,143.18 x 1,974.72 um outline, release 1.1 (commit e371412) one of 3,138.58 x 1,972.00 um
and release 1.0 (commit 101d25b) one of 3,199.30 x 2,010.08 um, so their pins, straps and
figures differ.


Pins
====

All 221 signal pins are met2 rectangles, 0.28 x 2.0 um, touching the north edge. They run west to
east in the order of the pin-order file, which is handed over with the block. The LEF gives the
exact box of each pin.

.. list-table::
   :header-rows: 1
   :widths: 40 10 25 25

   * - Pins, west to east
     - Count
     - From x (um)
     - To x (um)
   * - ``smp_data[0]`` to ``smp_data[127]``
     - 128
     - 39.65
     - 1,791.33
   * - ``smp_valid``, ``smp_carrier[1:0]``, ``smp_cfg``, ``smp_frame``
     - 5
     - 1,805.13
     - 1,860.33
   * - ``smp_clk``, ``smp_rst_n``, ``clk``, ``rst_n``
     - 4
     - 1,874.13
     - 1,915.53
   * - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``
     - 10
     - 1,929.33
     - 2,053.53
   * - ``rpt_data[0]`` to ``rpt_data[63]``, ``rpt_valid``, ``rpt_ready``
     - 66
     - 2,067.33
     - 2,963.87
   * - ``scan_out[0]`` to ``scan_out[7]``
     - 8
     - 2,977.67
     - 3,074.27

The front end's bus should therefore arrive from the west part of the north side and the uplink
controller's from the east part. Each pin can be reached only on met2 from outside the block,
because met1 to met4 are closed over the whole outline apart from each pin's own shape. (Release
1.0's LEF opened a 0.46 um window round each pin, which took in other nets' wires as close as
0.18 um to a pin.)
Input pins carry the gate area that they drive and output pins the diffusion area of their driver
(``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA``), so that the chip's antenna repair can count them.


Power
=====

met5 carries only the block's VPWR and VGND straps, running east to west across the whole die,
3.0 um wide (a few 1.6 um) between y = 16.03 um and y = 1,926.16 um, 52 in all as the LEF
read-back counts them. Each strap's last 1.6 um at the west edge and at the east edge is a supply
pin, so the LEF gives VPWR 48 and VGND 58 pin rectangles. The chip's met5 grid must join every
strap at both ends, because the block's grid was sized and checked as fed from both ends.

The LEF closes met5 only under the straps. The gaps between them are free, so the chip may route its own met5 power or
signals over the block there. Note that the straps lie
exactly where the LEF obstructs them, which the GDS read-back checks, so nothing else may be
drawn on met5 over the outline.

The sign-off holds the block's static IR drop to 3% of each rail, measured from the strap ends,
with every SRAM at its estimated power (5 mW per 512x32, 3 mW per 256x32). On release 1.4's layout
(signoff-10) it reads 1.18% (21.2 mV) on VPWR and 1.03% (18.6 mV) on VGND with 199 mW, at slice
1's lower accumulator banks, the farthest point from the north edge. The chip's own drop up to the strap ends adds to this and must be budgeted at the chip level.


Clocks
======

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

Each clock port drives a tree of its own inside the block. The table gives its insertion delay
from the port to the registers' clock pins, as the timing models carry it (``min_clock_tree_path``
and ``max_clock_tree_path`` at the smallest input slew, rising edge), and the mean arrival at the
registers, which is the reference of the port budgets.

.. list-table::
   :header-rows: 1
   :widths: 22 13 21 22 22

   * - Corner
     - Clock
     - Least (ns)
     - Greatest (ns)
     - Mean (ns)
   * - ss_100C_1v60
     - ``clk``
     - 4.44
     - 5.11
     - 4.74
   * - ss_100C_1v60
     - ``smp_clk``
     - 4.76
     - 4.92
     - 4.89
   * - tt_025C_1v80
     - ``clk``
     - 2.44
     - 2.79
     - 2.62
   * - tt_025C_1v80
     - ``smp_clk``
     - 2.60
     - 2.69
     - 2.67
   * - ff_n40C_1v95
     - ``clk``
     - 1.62
     - 1.83
     - 1.73
   * - ff_n40C_1v95
     - ``smp_clk``
     - 1.71
     - 1.78
     - 1.76

The chip should balance each clock so that it reaches the block's pin earlier than its own
registers by the mean arrival. The block's port registers are then clocked with the chip's, and
the budgets below hold as written. Release 1.2's tree reached the registers about 0.1 ns later
at ss (mean 4.85 ns for ``clk``), so a chip balanced for it must be balanced again. Note that the
insertion delay grows by a factor of 2.7 from the
fast to the slow corner, which a chip tree of other cells will not follow exactly. The difference
comes out of the budgets, so the chip should judge it at every corner with the timing models.


Port budgets
============

The block was closed against these budgets in the func mode. Each counts from the rising edge of
its clock at the block's port registers (the mean arrival above), not at the clock pin.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Ports
     - Clock
     - Budget outside the block
   * - ``smp_data``, ``smp_valid``, ``smp_carrier``, ``smp_cfg``, ``smp_frame``
     - ``smp_clk``
     - input delay 0.0 to 13.0 ns
   * - ``smp_rst_n``
     - ``smp_clk``
     - input delay 0.0 to 13.03 ns
   * - ``rpt_data``, ``rpt_valid``
     - ``clk``
     - output delay 0.0 to 5.0 ns
   * - ``rpt_ready``
     - ``clk``
     - input delay 0.0 to 5.0 ns
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 0.0 to 4.0 ns (func), 0.0 to 16.0 ns (shift, both clocks)

For example, at ss_100C_1v60 a ``smp_data`` bit sent at 13.0 ns after the chip's ``smp_clk``
edge arrives 13.0 + 4.89 = 17.89 ns after the edge at the block's ``smp_clk`` pin, if the chip
balanced as above.

The timing models give the same checks counted from the clock pin. The read-back under a small
top, with no input delay at the block's pins, found these windows in which an input may change
and this clock-to-output delay:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - ``rpt_ready`` after ``clk`` (ns)
     - ``smp_data[0]`` after ``smp_clk`` (ns)
     - ``clk`` to ``rpt_data[0]`` (ns)
   * - ss_100C_1v60
     - 2.922 to 10.822
     - 4.041 to 34.622
     - 6.637
   * - tt_025C_1v80
     - 1.623 to 10.338
     - 2.182 to 33.208
     - 3.593
   * - ff_n40C_1v95
     - 1.100 to 10.166
     - 1.490 to 32.671
     - 2.328

The hold side of each window is large because of the insertion delay. A chip that feeds the
pins from registers clocked at the pin's own edge, without the balance above, fails hold there.


Constraints for the chip
========================

The hand-off SDC of each mode holds the clocks, the case analysis, the port budgets and the
exceptions. The port budgets are written against ``-clock`` alone, as the chip reads them, so
they count from the clock pin. To time the block alone with them, add the mean arrival to the
input delays and take it off the output delays. Drivers, loads, derates and transition limits
are left out, because they are the chip's to set.

The chip must carry these exceptions whenever it times the block's netlist and parasitics flat:

* In func, ``test_mode`` and ``scan_en`` are held at 0 by case analysis.
* In func, ``scan_in`` has a bound of 20 ns and no hold check, and ``scan_out`` is not timed,
  because the chains carry data only in shift.
* Paths between ``smp_clk`` and ``clk`` inside the block are bounded to 10 ns without clock
  latency and have no hold check, because every one passes the ingress FIFO or a two-flop
  synchronizer.
* In shift, ``test_mode`` and ``scan_en`` are held at 1, and both clock ports carry one 40 ns
  clock.

With the timing models the crossings are inside the model and only the first two apply. The
chip needs no timing relation between ``clk`` and ``smp_clk`` at the block's pins, since every
port belongs to one of them.


Resets
======

``rst_n`` resets the core domain and ``smp_rst_n`` the sample domain. Both are active low, are
asserted asynchronously and released through a two-flop synchronizer in their own domain, and
must be held low for at least 4 ``smp_clk`` periods (130 ns). Either can be used alone, and the
two in any order.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset alone
     - Effect
     - First transfer accepted after release
   * - ``rst_n``
     - every carrier unconfigured, occasions and reports in flight lost, ingress FIFO flushed
     - a sample beat at the 8th ``smp_clk`` rising edge or later; ``rpt_valid`` stays low up to
       the second ``clk`` rising edge after release, where the synchronizer lets go, and in the
       cycle after it
   * - ``smp_rst_n``
     - FIFO contents and each slice's SFN dropped, configuration kept, queued reports delivered
     - a sample beat at the 8th ``smp_clk`` rising edge or later; no occasion starts until a
       configuration packet supplies a new SFN

After a core reset, a configuration packet for each carrier must be sent again. Beats between
the 2nd (core reset) or 5th (sample reset) and the 7th ``smp_clk`` edge are either accepted or
dropped whole, so the front end should not send any there. With ``test_mode`` = 1 the
synchronizers are bypassed and the reset pins act directly.


Scan
====

Every flip-flop is on one of eight chains, from ``scan_in[i]`` to ``scan_out[i]``. In the
hand-off build chains 0, 1, 3, 4 and 6 hold 2,598 flip-flops and chains 2, 5 and 7 hold 2,599
(20,787 in all). Where a chain passes from the sample clock's tree to the core clock's it holds a
lockup latch (``sky130_fd_sc_hd__dlxtn_1``), so one tester clock shifts all chains. There are
four, ``scan_lockup_2_331``, ``scan_lockup_3_247``, ``scan_lockup_4_477`` and
``scan_lockup_5_167``, on chains 2 to 5.

During shift, ``test_mode`` = 1, ``scan_en`` = 1, and both clock ports carry the same 25 MHz
tester clock. ``test_mode`` opens the slice clock gates and hands the resets to the pins;
``scan_en`` opens the register banks' clock gates. With ``scan_en`` = 0 the block keeps its
function, also with ``test_mode`` = 1, as in capture. Outside scan, ``test_mode`` and ``scan_en``
must be tied or driven to 0.


Hand-off views
==============

``make handoff`` builds the views into ``handoff/`` of the build folder from the final routed
design, and reads each back with the tool that the chip would use.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - ``prd.gds``
     - layout with the cells' and SRAMs' layouts merged, pins on drawn metal with their labels
   * - ``prd.lef``
     - abstract: size, signal pins, supply pins at the strap ends, obstructions on li1 to met4
       and on the met5 straps
   * - ``prd_<corner>.lib``
     - timing model in the func mode at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each written
       in a session of its own from constraints without driving cells
   * - ``prd.v``, ``prd.pg.v``
     - routed netlist with scan chains, without and with supply connections, fill cells left out
   * - ``prd_<corner>.spef``
     - parasitics at each corner, extracted with the sign-off's rules (maximum, nominal and
       minimum RC) and via resistances
   * - ``prd_func.sdc``, ``prd_shift.sdc``
     - constraints of each mode, as described above
   * - ``pin_order.txt``
     - the pin-order file
   * - ``ihp/prd.v``, ``ihp/synth.rpt``
     - IHP SG13G2 reference netlist and its synthesis report

The read-back checks the following, and ``readback.txt`` records each result:

* LEF and models: OpenROAD reads the LEF under a top that instantiates ``prd``, finds every pin
  on the north edge in pin order, VPWR and VGND with both ends of each strap, and obstructions on
  met1 to met5. The timer links the three models, times the windows above, and finds the
  clock-to-output delays in falling order from slow to fast. Both SDC files are read at the top.
* GDS: KLayout finds one top cell of the LEF's size, the netlist's SRAMs with their own layout,
  each pin at its LEF box on drawn metal with its label, and met5 only under the LEF's straps.
* SPEF: the timer reads each corner's file with the netlist and finds every net with a load
  annotated.
* Supply netlist: it holds the same instances and signal nets as the plain netlist, and every
  supply pin of the cells' and SRAMs' LEFs is on VPWR or VGND, none floating or on a signal. The
  simulator then runs it with the kit's power-pin models of the cells and SRAMs: ``rpt_valid`` is
  0 in reset and after it, and goes unknown with either supply port open. The tap cells' VPB and
  VNB stay open, since their LEF has no such pins.
* Obstructions: KLayout finds all of li1 and met1 to met4 of the GDS inside the LEF's
  obstructions and pins, and met5 only on the LEF's straps.


Estimates
=========

The SRAM macros have a typical Liberty view only, which stands for them at every corner. Every
timing figure of a path through an SRAM is therefore an estimate, at the slow and fast corners
most of all, and so are the models' arcs that depend on one. The sign-off took each SRAM arc
10% either way, and the models carry the same derates as the sign-off: 5% on cells and nets
and 10% on the SRAMs' arcs, early and late (without them, the slow model of eco-6 read a
``clk`` period of 9.34 ns). The SRAM power behind the IR drop figure is an estimate too (5 mW and
3 mW a macro, all active).

The slow model gives ``clk`` a minimum period of 9.932 ns, from the session's worst setup slack of
+0.068 ns with the input drivers left out.
