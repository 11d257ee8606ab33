Sign-off run 5 and release 1.0
==============================

signoff-5: the release build
----------------------------

A clean clone of commit 101d25b, with ``build/`` an empty folder, ran ``make signoff
SIGNOFF_ARGS=--record``: synthesis through the GDS, the whole sign-off of ``prd`` with
``--record`` (which wrote ``runs/signoff.csv``), the sign-off's ``lock``, ``design``, ``bench``
and ``size`` for ``prd_ihp``, and the project's own checks. Its synthesis, floorplan, placement,
tree, routed, ECO and final DEF files and its final netlist equal, byte for byte, those of eco-7,
the same flow built from eco-6's placement in the working folder, so every eco-7 figure holds for
this build. ``make signoff`` ended with exit 0.

The whole run ended **SIGNOFF OPEN**: 28 checks passed, and only the die-area goal was open (6.43
mm2 against 5.96, listed in ``signoff/pending``). Figures from its report:

- setup +0.243 ns (func, ss), hold +0.019 ns (shift, ff); every mode and corner met;
- electrical 19 of 19 items, antenna 1 of 1, clocks 16 of 16, gatesim 24 of 24, equiv 6 of 6;
- DRC: 236 KLayout rules, 0 markers, 0 shapes missing from the GDS (the SRAMs are the kit's
  black boxes; density was not checked); LVS 11 of 11 items;
- static IR drop 1.10% on VPWR (19.9 mV) and 1.09% on VGND (19.6 mV);
- 201.0 mW on the workload at tt, of which the SRAMs' 135.9 mW is an estimate from their typical
  view, as is every slack on an SRAM path;
- 90,168 synthesized cells (20,392 registers) and 110,534 placed cells;
- mutants 30 of 30 with the bench with probes, 28 of 30 (93.3%) and 19 of 20 in control logic
  by the design's own bench; survivor 96 (``out_valid`` of the FFT not reset) as listed in
  closure.rst;
- report latency at most 3,739 cycles, 0 lost beats.

It took 72 minutes, DRC 72 of them beside the rest. The project's own checks after it:

- floorplan check OPEN: the core is 46.8% full against the starting 56% (listed);
- clock budgets OPEN: 5.680 ns of insertion at ss against 5.5 (listed); report port spread
  0.042 ns (0.10), slice spreads 0.34 to 0.44 ns (0.50), SRAM clock pins within 0.18 ns (0.30),
  2.085 ns at ff (2.2);
- scan shift PASS (8 chains of 2,549 flip-flops, four lockup latches), four-state check after
  reset PASS, same-cycle comparison PASS (12 runs), long run PASS (128 repetitions, 4,228,300
  clk cycles), equivalence of the final netlist with the RTL PASS (61 s).

Excerpt of the sign-off's output (``make signoff``, clean clone of 101d25b)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  bench        16 of 16 items passed, 59 s
    PASS  coverage     36 of 36 items passed, 65 s
    PASS  structure    7 of 7 items passed, 159 s
    PASS  antenna      1 of 1 items passed, 383 s
    PASS  grid         7 of 7 items passed, 419 s
    PASS  crossings    10 of 10 items passed, 434 s
    PASS  placement    4 of 4 items passed, 480 s
    PASS  macros       11 of 11 items passed, 611 s
    PASS  equiv        6 of 6 items passed, 614 s
    PASS  parasitics   3 of 3 items passed, 726 s
    PASS  electrical   19 of 19 items passed, 728 s
    PASS  slack        48 of 48 items passed, 766 s
    PASS  corners      12 of 12 items passed, 776 s
    PASS  mutants      2 of 2 items passed, 1275 s
    PASS  exceptions   3 of 3 items passed, 1483 s
    PASS  constrained  19 of 19 items passed, 1485 s
    PASS  clocks       16 of 16 items passed, 1486 s
    PASS  sdc          21 of 21 items passed, 1486 s
    PASS  gatesim      24 of 24 items passed, 1615 s
    PASS  routing      6 of 6 items passed, 1806 s
    PASS  power        4 of 4 items passed, 1905 s
    PASS  rtl          7 of 7 items passed, 2046 s
    PASS  ir           2 of 2 items passed, 2110 s
    PASS  lvs          11 of 11 items passed, 2587 s
    PASS  drc          3 of 3 items passed, 4298 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        2 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN prd (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Hand-off views
--------------

``make handoff`` on the same clean clone, after ``make signoff``, built every view and passed all
five read-backs (abstract, GDS, and the SPEF of each corner); its ``readback.txt`` equals that of
eco-7's hand-off build line for line, so the integration notes' figures hold for the release.

Release bars
------------

On the same clean clone, after signoff-5, ``signoff run signoff/prd.toml --release`` ran every
check again with the release bars. It ended **SIGNOFF FAIL**: 29 checks passed, among them the
figures recorded by signoff-5 (18 of 18), the mutants at the release bar by the design's own bench
(28 of 30, 19 of 20 in control logic), DRC and LVS. The goals check failed on the die area alone,
since a listed item counts as failed at a release. It took 70 minutes. Excerpt::

    PASS  mutants      2 of 2 items passed, 932 s
    FAIL  goals        2 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL prd (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
