Sign-off run 6 and release 1.1
==============================

signoff-6: the release build
----------------------------

A clean clone of commit 1fbed77, with ``build/`` an empty folder, ran ``make signoff
SIGNOFF_ARGS=--record``. Synthesis through the GDS took 23 minutes, and the final DEF and netlist
equal those of eco-8 in the working folder byte for byte. The whole run wrote
``runs/signoff.csv`` (16 figures) and ended **SIGNOFF FAIL**: 27 checks passed, the die-area goal
was open (listed), and the IR drop check could not run::

    PASS  antenna      1 of 1 items passed, 295 s
    PASS  slack        48 of 48 items passed, 548 s
    PASS  gatesim      24 of 24 items passed, 1340 s
    ERROR ir           0 of 2 items passed, 1667 s
            error drop/VGND: power.sources: ['met5', 3198.5, 16.83] lies on no wire of VGND
    PASS  lvs          11 of 11 items passed, 1988 s
    PASS  drc          3 of 3 items passed, 3089 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF FAIL prd (not signed off): 27 passed; failed: ir; open: goals

Figures: setup +0.548 ns and hold +0.033 ns (shift, ff), 90,168 synthesized and 109,421 placed
cells, die 3,138.58 x 1,972.00 um (6.19 mm2), 0 DRC markers, power 199.3 mW at tt (SRAMs 135.9 mW,
an estimate), report latency at most 3,739 cycles, 0 lost beats, lines 98.2% and branches 95.9%,
mutants 93.3% by the design's own bench (95.0% in control logic, survivor 96).

Cause of the IR error: ``signoff/prd_power.toml`` is written by ``make power-sources`` from the
final layout and committed, and it still held release 1.0's strap ends (x = 3,198.5 um). Commit
b80ce22 writes it from eco-8 and adds ``make power-sources-check``, which fails when the committed
file differs from the final layout's (seen failing on the old file) and runs in ``make signoff``
and CI. The layout did not change.

Because make stopped at the sign-off, the project's own checks were run one by one on the same
clone at b80ce22: prd_ihp lock, design, bench and size passed; the floorplan check (52.2%) and
the clock budgets (insertion 5.915 ns) ended OPEN on their listed rows; scan shift, the four-state
check, the same-cycle comparison, the long run and equivalence passed.

Not finished at this record
---------------------------

``signoff run signoff/prd.toml --release`` on b80ce22 had passed lock to corners (16 checks)
when this record was written; its IR drop, DRC, LVS and verdict are not known. ``make handoff``
was not run on the clean clone; it ran on eco-8 in the working folder, and all eight read-backs
passed.
