Sign-off run 9: release 1.3's verdict
=====================================

signoff-9: the release build
----------------------------

A clean clone of commit 4d41377, with ``build/`` an empty folder, ran ``make signoff
SIGNOFF_ARGS=--record``. Synthesis through the GDS took 14 minutes and the whole call 56 minutes,
the project's own checks included.

The build is f53d byte for byte: the final DEF (``4977ad2e3b9e7919...``) and netlist
(``79ab5042c40f9be9...``) have the same SHA-256 digests as f53d, which was built in the working
folder from the flow of b7ccea0, and so has the GDS once its BGNLIB and BGNSTR dates are zeroed
(``6503504cbccfc201...``).

The whole run rewrote ``runs/signoff.csv`` and ended **SIGNOFF OPEN**: 27 checks passed, and the
only open item is the die-area goal, which is listed. The clone has no lock folder beside it, so
the lock check had nothing to judge there; on the working folder it was run on its own (below)::

    PASS  slack        48 of 48 items passed, 309 s
    PASS  routing      6 of 6 items passed, 928 s
    PASS  gatesim      24 of 24 items passed, 939 s
    PASS  mutants      2 of 2 items passed, 990 s
    PASS  ir           2 of 2 items passed, 1129 s
    PASS  lvs          11 of 11 items passed, 1436 s
    PASS  drc          3 of 3 items passed, 2159 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN prd (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

IR drop at the feed points of ``signoff/prd_power.toml``, rewritten for this outline::

    drop/VGND  1.0327 % (at most 3), 18.6 mV at g_slice[1].u_slice/u_acc_mem1.u_macro (1840.35, 356.15)
    drop/VPWR  1.1763 % (at most 3), 21.2 mV at g_slice[1].u_slice/u_acc_mem0.u_macro (1273.63, 356.15)

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-8 (release 1.2)
     - signoff-9 (release 1.3)
   * - Setup, ss (func)
     - +0.061 ns, inside the report arbiter
     - +0.093 ns, inside slice 0's correlator
   * - Hold (shift, ff)
     - +0.037 ns
     - +0.002 ns, from ``scan_in[5]`` to an ingress FIFO register
   * - Clock insertion, ss and ff (make clock-budgets)
     - 5.253, 1.918 ns
     - 5.246, 1.879 ns
   * - Synthesized cells
     - 89,758
     - 91,301
   * - Die
     - 6.21 mm2
     - 6.09 mm2
   * - Power on the workload, tt (estimate)
     - 200.6 mW
     - 199.0 mW
   * - Report latency, lost beats
     - 3,740 cycles, 0
     - 3,740 cycles, 0
   * - IR drop VPWR, VGND (estimate)
     - 1.14%, 1.03%
     - 1.18%, 1.03%

The worst setup path no longer runs through the report arbiter: it is a correlator product in slice
0 (``u_corr/current[9]`` to ``u_corr/high_rr[14]``). After the tree of this build, on estimated
wires, every register path into or out of the arbiter has at least 1.80 ns of slack (the worst
runs from a stage's ready to slice 0's report FIFO); the ``rpt_ready`` input, which the port budget
gives half the period, reaches the port registers' clock gate with 0.86 ns. The worst hold path is new and thin: in shift, ``scan_in[5]`` to
``u_ingress/u_fifo.storage[0][88]`` at ff reads +0.0018 ns, where the ECO stage, which times the
scan inputs with the same budgets, read +0.040 ns for the shift mode at ff. The difference was not
traced in this round; it passes.

The project's own checks ran inside the same call, none by hand: the IHP configuration's lock (not
applicable in the clone), design, bench and size passed (3,742 cycles, 106,210 cells); the floorplan
check passed (the placed core 55.5% full); the clock budgets passed, every one (slices 0.443, 0.390
and 0.381 ns, SRAM pins within 0.266 ns, ports 0.071 and 0.079 ns); scan shift, the four-state
check, the same-cycle comparison (12 runs), the long run (4,228,301 cycles), the report path's unit
bench, its 35 mutated arbiters (34 caught, one listed as equivalent), the estimator probe bench and
equivalence (25 s) passed.

Mutants: 29 of 30 caught. Survivor 25 (``estimator.v`` line 66) is caught only by ``make
estimator-probe``. Mutants 20 and 28 are now caught by the two new extra benches,
``prd_clock_gate_tb`` and ``prd_reset_tb``.

The lock check, run on its own in the working folder on the release's files (``signoff run
signoff/prd.toml --only lock,design,bench`` and the same for ``prd_ihp`` with ``--only lock``),
passed for both configurations.

signoff-9r: the release bar
---------------------------

``signoff run signoff/prd.toml --release --out build/signoff/prd_release`` on the same clone, right
after ``make signoff``, ended **SIGNOFF FAIL** on the die area alone, with 28 checks passed, the
record check among them::

    PASS  gatesim      24 of 24 items passed, 851 s
    PASS  mutants      2 of 2 items passed, 897 s
    PASS  lvs          11 of 11 items passed, 1303 s
    PASS  drc          3 of 3 items passed, 2058 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 6.0904e+06 (at most 5.96e+06) [open: 6.09 mm2 ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL prd (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults

At the release bar only the design's own bench counts towards the mutant score, which it passes
with 27 of 30 (90%, against 85%). Mutants 20, 25 and 28 survive that bench: 20 and 28 are caught
by the new extra benches, which the release bar leaves out, and 25 by ``make estimator-probe``.

Hand-off
--------

``make handoff`` on the same clone passed every read-back (abstract and models at three corners,
GDS, obstructions, three SPEFs, supply netlist). Its readback file is the same, line for line, as
that of the hand-off built in the working folder from f53d, which the integration notes were
written from, and so are the mean arrivals and worst setup slacks of its three model sessions.
