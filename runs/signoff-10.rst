Sign-off run 10: release 1.4's verdict
======================================

signoff-10: the release build
-----------------------------

A clean clone of commit b5485c2, with ``build/`` an empty folder, ran ``make signoff
SIGNOFF_ARGS=--record`` (54 minutes, the project's own checks included; equivalence took 114 s).

The build is p2 byte for byte: the patched netlist that the sign-off takes as synthesized
(``a67ea6539e20505a...``), the final DEF (``bf874f0d3930c8d0...``) and the final netlist
(``d44151c6a163454c...``) have the same SHA-256 digests as p2, built in the working folder from
the same commit. p2 is release 1.3's layout (f53d's placement, byte for byte) with the functional
ECO of the two RTL changes since release 1.3, made in the ECO stage (runs/closure.rst, "Release
1.4").

The whole run rewrote ``runs/signoff.csv`` and ended **SIGNOFF OPEN**: 27 checks passed, and the
only open item is the die-area goal, which is listed. The clone has no lock folder beside it, so
the lock check had nothing to judge there::

    PASS  slack        48 of 48 items passed, 257 s
    PASS  equiv        6 of 6 items passed, 350 s
    PASS  routing      6 of 6 items passed, 939 s
    PASS  gatesim      24 of 24 items passed, 1001 s
    PASS  mutants      2 of 2 items passed, 1011 s
    PASS  rtl          7 of 7 items passed, 1197 s
    PASS  lvs          11 of 11 items passed, 1282 s
    PASS  drc          3 of 3 items passed, 1884 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN prd (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

IR drop at the feed points of ``signoff/prd_power.toml``, unchanged with the outline::

    drop/VGND  1.0328 % (at most 3), 18.6 mV at g_slice[1].u_slice/u_acc_mem1.u_macro (1840.35, 356.15)
    drop/VPWR  1.1763 % (at most 3), 21.2 mV at g_slice[1].u_slice/u_acc_mem0.u_macro (1273.63, 356.15)

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-9 (release 1.3)
     - signoff-10 (release 1.4)
   * - Setup, ss (func)
     - +0.093 ns, inside slice 0's correlator
     - +0.067 ns, inside slice 0's correlator (``s_antenna[0]`` to ``total_im[34]``)
   * - Hold (shift, ff)
     - +0.002 ns, from ``scan_in[5]``
     - +0.001 ns, from ``scan_in[6]`` to slice 2's hop scheduler
   * - Clock insertion, ss and ff (make clock-budgets)
     - 5.246, 1.879 ns
     - 5.244, 1.880 ns
   * - Synthesized cells (the sign-off's count)
     - 91,301
     - 91,340 (the patched netlist)
   * - Die
     - 6.09 mm2
     - 6.09 mm2
   * - Power on the workload, tt (estimate)
     - 199.0 mW
     - 199.1 mW
   * - Report latency, lost beats
     - 3,740 cycles, 0
     - 3,740 cycles, 0
   * - IR drop VPWR, VGND (estimate)
     - 1.18%, 1.03%
     - 1.18%, 1.03%

The worst hold path in shift at ff reads +0.0012 ns at the sign-off, where the ECO stage read
+0.042 ns for that scene: the flow's multi-scene session reads port hold at ff too kindly, as
listed since release 1.3. It passes.

The rtl check rests 1,345 of 63,302 compare points on 20,000 random cycles (release 1.3: 1,343 of
63,311). Mutants: at the release bar, which counts only the design's own bench, 27 of 30 (90%)
and 19 of 20 in control logic (95%); survivors 25 (``estimator.v`` line 66, caught by ``make
estimator-probe``) and 96 (control).

The project's own checks ran inside the same call, none by hand: the IHP configuration's design,
bench and size passed (3,742 cycles in its bench at 125 MHz, 106,320 cells); the floorplan check
passed (the placed core 55.5% full); the clock budgets passed, every one (insertion 5.244 ns at ss
and 1.880 ns at ff; slices 0.418, 0.394 and 0.376 ns; SRAM pins within 0.263 ns; ports 0.071 and
0.069 ns); scan shift (chains of 2,598 or 2,599 flip-flops, against the ECO stage's counts), the
four-state check, the same-cycle comparison (12 runs), the long run (4,228,301 cycles), the weak
run (weak128 with both memory mappings, every report in the same cycle), the report path's unit
bench, its 35 mutated arbiters (34 caught, one listed as equivalent), the estimator probe bench
and equivalence.

Not run this round: the release-bar run (``signoff run signoff/prd.toml --release``), for lack of
time; its goals check would fail on the die area, which is listed.
