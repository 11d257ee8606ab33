Sign-off run 11: release 1.4 at the release bar
===============================================

``signoff run signoff/prd.toml --release --out build/signoff/release`` ran in the working folder on
2026-12-25, with the project's copy of the locked limits in place (the lock check compared it),
on the build of p2: final DEF digest ``bf874f0d3930c8d0...``, the same files that signoff-10's
clean clone of b5485c2 rebuilt byte for byte. The design, flow, constraint and bench files were
those of commit 5477614; only documents and ``model/scaling_table.py`` differed in the working
tree. The run took 38 minutes.

It ended **SIGNOFF FAIL** on the die-area goal alone, which is listed in ``signoff/pending``; at
the release bar nothing may be open, so a listed item fails::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1042 s
    PASS  drc          3 of 3 items passed, 2256 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 6.0904e+06 (at most 5.96e+06) [open: 6.09 mm2 ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL prd (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

The record check compared every main figure with ``runs/signoff.csv`` (written by signoff-10) and
found them equal: setup +0.067 ns, hold +0.001 ns, 91,340 cells, 6.09 mm2, 199.05 mW, 3,740
cycles, 0 lost beats.

Mutants at the release bar, where only the design's own bench counts: 27 of 30 caught (90%, at
least 85) and 19 of 20 in control logic (95%, at least 70). The survivors are named::

    survivor 20 (all): rtl/sky130/clock_gate.v:10: g_slice[0].u_slice_cg.test_enable inverted at pin SCE
    survivor 25 (all): rtl/estimator.v:66: 'fft_out_index == LAST_SLOT' stuck at 1 ... u_est.block_done
    survivor 28 (all): rtl/corr.v:217: g_slice[2].u_slice.u_corr.r_valid is never reset
    survivor 96 (control): rtl/fft64.v:335: g_slice[0].u_slice.u_fft.out_valid is never reset

Mutants 20 and 28 are caught by the sign-off's extra benches ``prd_clock_gate_tb`` and
``prd_reset_tb``, and 25 by ``make estimator-probe``; 96 survives every bench that the sign-off
runs. The rtl check
again rests 1,345 of 63,302 compare points on 20,000 random cycles, and the DRC does not check
density.

Not run in this call: the project's own checks and the hand-off, which signoff-10's ``make
signoff`` call and ``make handoff`` ran on the same files.
