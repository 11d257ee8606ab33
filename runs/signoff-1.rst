Sign-off run 1: the first routed design
=======================================

The whole sign-off command ran on the routed design of route-2 (commit ced6558 with the
functional-mode cut of the scan ports from b1a5b80), in both modes and at all three corners, in
36 minutes. It ended ``SIGNOFF FAIL``: 22 checks passed and 8 failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Lines from the report
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl
     - pass
     - gate-level runs pass on the synthesized and the final netlist from random starts
   * - placement, macros, grid, routing, power, ir, lvs, clocks, corners, parasitics, sdc,
       exceptions, goals
     - pass
     - ``ir_drop_pct=1.10`` (19.8 mV, fed at the ends of the met5 straps), ``power_mw=199.4``
       (136 mW of it the SRAMs' estimate), ``router_violations=0``
   * - structure
     - fail
     - ``4 latches not listed under [[allow]]: scan_lockup_3_10, scan_lockup_4_4, ...``
   * - crossings
     - fail
     - ``u_sample_reset.stages[0] must feed one flip-flop of its own clock and nothing else, and
       feeds scan_lockup_3_10, u_sample_reset.stages[1]``
   * - constrained
     - fail
     - ``clk to smp_clk: no bound on the paths to u_ingress/g_lost[1].lost_gray[1]/SCD ...``
   * - slack
     - fail
     - setup met (+0.43 ns); hold ``-0.21 ns`` at ss, ``-0.065 ns`` at ff,
       ``u_timing/sym_wr_data[29] -> u_sym_buf.u_macro/din0[29]``, 12 to 26 endpoints
   * - electrical
     - fail
     - ``slew/func/ss_100C_1v60: 17 pins over; worst u_tone/sample[28]/D 1.547 ns (at most 1)``
   * - antenna
     - fail
     - ``12 nets break an antenna rule: net11927 on met4 at _454_/A (ratio 3290.67, at most
       3091.96) ...``
   * - drc
     - fail
     - ``rule/npc.2: 31``
   * - record
     - error
     - ``runs/signoff.csv has no row for prd``

Causes and fixes
----------------

* structure: the lockup latches of the scan chains are intended, and are now listed with their
  reason.
* crossings: the stitcher put a lockup latch right after the sample reset synchronizer's first
  stage. It now takes the second stage of every synchronizer right after its first, so the scan
  path runs on the functional wire.
* constrained: cutting ``scan_in`` in the functional mode also removed the bound of the chains
  that start in the sample clock's domain. ``scan_in`` keeps a loose 20 ns bound there instead.
* drc: every npc.2 marker sits where an ``and2_0`` abuts an ``o21ai``, ``buf``, ``clkbuf`` or
  ``a21boi`` (counted from the marker database against the final DEF). ``and2_0`` is now barred.
* slack, electrical, antenna: the routed database is repaired by a scripted ECO stage for hold
  into the SRAM inputs, slew and the antenna nets.
* record: the next whole run is recorded.
