Sign-off runs 3 and 4
=====================

signoff-3: the rebuild of the scan and slew fixes
-------------------------------------------------

A clean clone of commit 7d50c53 (the inferred clock gates on ``scan_en``, the ECO stage's slew
reading) built the layout with ``make signoff SIGNOFF_ARGS=--record``, and the whole sign-off ran
on it with the pending list of 67722f3. Its flow figures equal those of the same build in the
working folder (eco-4) to the last digit, so the flow rebuilds exactly at a fixed thread count.

The whole run ended **SIGNOFF OPEN**: 28 checks passed, among them gatesim (24 of 24 items, with
test_reset now passing at gate level), electrical (no pin over the slew limit), antenna, DRC (236
KLayout rules, 0 markers), LVS, IR drop and equivalence; only the die-area goal was open. Figures:
setup +0.245 ns at ss (func), hold +0.034 ns (shift, ff), static IR drop 1.12% on VPWR and 1.11% on
VGND (20.2 and 19.9 mV, at slice 1's first accumulator bank), 201.5 mW on the workload at tt (the
SRAMs' 135.9 mW an estimate from their typical view), 90,168 synthesized and 112,715 placed cells.
It took 62 minutes (DRC 62 of them, side by side with the rest).

``make signoff`` then stopped at the project's clock budget check: 7.41 ns of insertion at ss
against 5.5, 2.70 ns at ff against 2.2, and slice spreads of 0.56 and 0.60 ns against 0.50, so
the scan shift, four-state, same-cycle, long-run and equivalence steps after it did not run in that
call. The cause and the fix (the slice gates fixed in the north band, commit 596e9c2) are in
closure.rst.

signoff-4: the slice gates in the north band
--------------------------------------------

The whole run with ``--record`` on the build of 596e9c2 (eco-5, in the working folder) wrote
runs/signoff.csv. It ended **SIGNOFF FAIL**: 27 checks passed, DRC (0
markers), LVS, gatesim, equivalence, IR drop (1.10% on VPWR and 1.09% on VGND, 19.9 and 19.6 mV),
power (201.1 mW at tt, the SRAMs' share an estimate), slack (setup +0.103 ns at ss, hold +0.033 ns
in shift at ff, the SRAM paths estimates) and clocks among them; the die-area goal was open; and
electrical failed: five pins over the slew limit at ss, the worst
``g_slice[0].u_slice/u_fft/load_slew31952/A`` at 1.814 ns, and one at tt (1.142 ns). It took 69
minutes, 68 of them in DRC alongside the rest.

The ECO stage's own slew check had listed no pin on that layout: the flat design's names hold '/',
which the SPEF's divider split, so over a thousand nets inside the slices went unannotated in the
check. Commit 5978313 reads the SPEF as the sign-off does and stops the stage on any net it can't
find; on eco-5's layout the check then lists the same five pins at the same 1.814 ns.

The project's own checks on eco-5, each run on its own: the floorplan check OPEN (the listed
utilization), the clock budget check OPEN after commit e68bf89 listed its two misses (insertion
5.69 ns at ss, report port spread 0.24 ns), and scan shift, the four-state check after reset,
the same-cycle comparison, the long run and the equivalence proof passed.

eco-6: the ECO stage again, with the fixed check
------------------------------------------------

The ECO stage of commit 5978313 ran again on eco-5's routed layout. In its second round the check
listed 49 pins up to 3.48 ns on 21 nets, which were routed again under length limits (two with a
buffer); after that it listed none, and after antenna repair and fill its worst pin was 0.828 of
the limit. ``signoff run --only electrical,slack,antenna,routing,clocks,parasitics,corners`` on
eco-6 passed all seven checks (SIGNOFF PARTIAL): no pin over the slew limit, setup +0.103 ns at
ss (func), hold +0.033 ns in shift at ff and +0.117 ns in func at ff. The hand-off build of eco-6
passed every read-back (doc/integration.rst). The project's checks that read the routed design
give the same results as on eco-5: clock budgets OPEN with the same two listed misses (5.69 ns,
0.24 ns). No whole run has been made on eco-6.

Excerpts
--------

signoff-4 (eco-5), last lines::

    FAIL  electrical   15 of 19 items passed, 773 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF FAIL prd (not signed off): 27 passed; failed: electrical; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    fail slew/func/ss_100C_1v60: 5 pins over; worst g_slice[0].u_slice/u_fft/load_slew31952/A 1.814 ns (at most 1), ANTENNA_27/DIODE 1.474 ns (at most 1)
    fail slew/func/tt_025C_1v80: 1 pins over; worst g_slice[0].u_slice/u_fft/load_slew31952/A 1.142 ns (at most 1)

eco-6, partial run::

    PASS  antenna      1 of 1 items passed, 229 s
    PASS  electrical   19 of 19 items passed, 418 s
    PASS  parasitics   3 of 3 items passed, 418 s
    PASS  slack        48 of 48 items passed, 421 s
    PASS  corners      12 of 12 items passed, 422 s
    PASS  clocks       16 of 16 items passed, 679 s
    PASS  routing      6 of 6 items passed, 920 s
    SIGNOFF PARTIAL prd (not signed off): 7 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equi
