Sign-off run 8: release 1.2's verdict
=====================================

signoff-8: the release build
----------------------------

A clean clone of commit cd15fda, with ``build/`` an empty folder, ran ``make signoff
SIGNOFF_ARGS=--record``. Synthesis through the GDS took 16 minutes and the whole call 50 minutes,
the project's own checks included.

The build is r12d byte for byte: the final DEF (``251fc7aaa1463e56...``) and netlist
(``cc6e837ee4529bf4...``) have the same SHA-256 digests as r12d, which was built alone in the
working folder from the flow of 4b0b7f5. The GDS without its BGNLIB and BGNSTR dates gives
``ceb386728ed9e695...``.

The whole run rewrote ``runs/signoff.csv`` and ended **SIGNOFF OPEN**: 27 checks passed, and the
only open item is the die-area goal, which is listed. The clone has no lock folder beside it, so
the lock check had nothing to judge there; on the working folder it passed (lock, design, bench)::

    PASS  slack        48 of 48 items passed, 315 s
    PASS  gatesim      24 of 24 items passed, 903 s
    PASS  mutants      2 of 2 items passed, 951 s
    PASS  ir           2 of 2 items passed, 1209 s
    PASS  lvs          11 of 11 items passed, 1298 s
    PASS  drc          3 of 3 items passed, 1887 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN prd (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

IR drop at the feed points of ``signoff/prd_power.toml``, rewritten for this outline::

    drop/VGND  1.027 % (at most 3), 18.5 mV at g_slice[1].u_slice/u_acc_mem0.u_macro (1288.35, 356.15)
    drop/VPWR  1.1354 % (at most 3), 20.4 mV at g_slice[1].u_slice/u_acc_mem1.u_macro (1855.07, 356.15)

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7 (release 1.1)
     - signoff-8 (release 1.2)
   * - Setup, ss (func)
     - +0.548 ns
     - +0.061 ns
   * - Hold (shift, ff)
     - +0.033 ns
     - +0.037 ns
   * - Clock insertion, ss and ff (make clock-budgets)
     - 5.915, 2.14 ns
     - 5.253, 1.918 ns
   * - Synthesized cells
     - 90,168
     - 89,758
   * - Die
     - 6.19 mm2
     - 6.21 mm2
   * - Power on the workload, tt (estimate)
     - 199.3 mW
     - 200.6 mW
   * - Report latency, lost beats
     - 3,739 cycles, 0
     - 3,740 cycles, 0
   * - IR drop VPWR, VGND (estimate)
     - 1.13%, 1.03%
     - 1.14%, 1.03%

Setup margin fell from +0.548 to +0.061 ns. The worst path is new with the retimed report path:
from a stage's count (``u_report/g_stage[1].stage_count[0]``) through the round-robin grant and
the 62-bit word select into a port register (``u_report/rpt_data[38]``), inside the arbiter. It
was not worked on further in this round; every corner and mode met.

The project's own checks ran inside the same call, none by hand: the IHP configuration's lock (not
applicable in the clone), design, bench and size passed (3,742 cycles, 106,526 cells); the floorplan
check ended OPEN on its listed row (52.1%); the clock budgets passed, every one (slices 0.302,
0.407 and 0.331 ns, SRAM pins within 0.202 ns, ports 0.065 and 0.068 ns); scan shift, the
four-state check, the same-cycle comparison (12 runs), the long run (4,228,301 cycles), the
report path's unit bench, the estimator probe bench and equivalence (28 s) passed.

Mutants: survivor 25 (``estimator.v`` line 66, ``block_done`` with the index compare stuck at 1)
survives the sign-off's benches. The bench with the estimator probe fails on it, but the mutant
run reads the RTL flattened, where the probe's bind matches nothing, so it runs as ``make
estimator-probe`` instead.

Runs stopped before this one
----------------------------

* A clean clone of 47464f8 was stopped during its sign-off run when the lock check was found to
  fail on ``tb/prd_state_tb.sv``, a locked file, which ed0a1f6 had changed to hold the estimator
  probe. Its flow had rebuilt r12d's DEF and netlist byte for byte.
* A clean clone of 77c1607, with the probe in a bench of its own, ended SIGNOFF FAIL: 26 checks
  passed, and the mutant check could not run its control, since the flattened RTL bound 0
  estimator probes (``error run: ... BENCH FAIL: 0 estimator probes bound, 3 expected``). Its
  release-bar run was stopped. cd15fda takes the probe bench out of the sign-off configuration.

signoff-8r: the release bar
---------------------------

``signoff run signoff/prd.toml --release --out build/signoff/prd_release`` on the same clone, right
after ``make signoff``, ended **SIGNOFF FAIL** on the die area alone, with 28 checks passed, the
record check among them::

    PASS  gatesim      24 of 24 items passed, 933 s
    PASS  mutants      2 of 2 items passed, 941 s
    PASS  drc          3 of 3 items passed, 2160 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 6.2069e+06 (at most 5.96e+06) [open: 6.21 mm2 ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL prd (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults

At the release bar three mutants survive every bench of the sign-off: 20 (the slice clock gate's
test enable inverted), 25 (the estimator's ``block_done`` index compare stuck at 1, caught by
``make estimator-probe``) and 28 (the correlator's ``r_valid`` not reset). Release 1.1's list was
20, 28 and 96; no better test for 20 and 28 was written in this round.

Hand-off
--------

``make handoff`` on the same clone passed every read-back (abstract and models at three corners,
GDS, obstructions, three SPEFs, supply netlist). Its readback file and the models' figures are the
same, line for line, as those of a hand-off built earlier from a copy of this build, which the
integration notes were first written from; only the SPEFs' sizes differ, by one byte each, since
their headers name the build folder.

