Sign-off run 7: release 1.1's verdict
=====================================

signoff-7: the release build
----------------------------

A clean clone of commit e371412, with ``build/`` an empty folder, ran ``make signoff
SIGNOFF_ARGS=--record``. Commit e371412 holds release 1.1's layout (commit 1fbed77) with the IR
feed points of commit b80ce22. Synthesis through the GDS took 31 minutes on a machine that ran
other jobs beside it, and the sign-off 77 minutes.

The build is eco-8 byte for byte. The final DEF and netlist have the same SHA-256 digests in the
working folder's eco-8, in signoff-6's clone of 1fbed77 and in this clone. The GDS files differ
only in the dates that the BGNLIB and BGNSTR records carry; with those fields zeroed, all three
give one digest.

.. list-table::
   :header-rows: 1

   * - File
     - eco-8, signoff-6 and signoff-7
   * - final DEF
     - ``bea78b1be6b8ab3a...``
   * - final netlist
     - ``4e2746054eb719b2...``
   * - GDS without its dates
     - ``8f52bef0bd9f397b...``

The whole run rewrote ``runs/signoff.csv`` with the same 16 figures and ended **SIGNOFF OPEN**:
28 checks passed, and the only open item is the die-area goal, which is listed::

    PASS  antenna      1 of 1 items passed, 462 s
    PASS  slack        48 of 48 items passed, 868 s
    PASS  gatesim      24 of 24 items passed, 2334 s
    PASS  mutants      2 of 2 items passed, 2414 s
    PASS  power        4 of 4 items passed, 2734 s
    PASS  ir           2 of 2 items passed, 2934 s
    PASS  lvs          11 of 11 items passed, 3264 s
    PASS  drc          3 of 3 items passed, 4589 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN prd (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The IR drop is measured for the first time on release 1.1's outline, at the 56 VGND and 48 VPWR
feed points that ``signoff/prd_power.toml`` places at the met5 straps' ends::

    drop/VGND  1.0338 % (at most 3), 18.6 mV at g_slice[1].u_slice/u_acc_mem0.u_macro (1286.05, 356.15)
    drop/VPWR  1.1321 % (at most 3), 20.4 mV at g_slice[1].u_slice/u_acc_mem1.u_macro (1852.77, 356.15)

Both rails stay under 3% with room, so the grid was left as it is. The worst points lie at slice
1's lower accumulator banks, the farthest from the north edge. The SRAMs' power is what their
typical Liberty states, so power and IR drop are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7
   * - Setup, ss (func)
     - +0.548 ns
   * - Hold (shift, ff)
     - +0.033 ns
   * - Die
     - 3,138.58 x 1,972.00 um, 6.19 mm2 (goal 5.96, open)
   * - Cells
     - 90,168 synthesized, 109,421 placed
   * - DRC, LVS, router
     - 0 markers, clean, 0 violations
   * - Power, workload at tt
     - 199.3 mW, SRAMs 135.9 mW (estimate)
   * - IR drop
     - VGND 1.03%, VPWR 1.13% (estimate)
   * - Report latency, lost beats
     - 3,739 cycles, 0
   * - Coverage
     - lines 98.2%, branches 95.9% (95.7% by the design's own bench)
   * - Mutants
     - 93.3% by the design's own bench, 95.0% in control logic, survivor 96

The sign-off's notes say what it left out: DRC and LVS treat the SRAMs as black boxes and DRC did
not check density; the rtl check rests 1,346 of 62,117 compare points on 20,000 random cycles
rather than a proof; equivalence compares with ``scan_en`` and ``test_mode`` at 0.

The project's own checks in the same call
-----------------------------------------

The sign-off ended OPEN, not FAIL, so make carried on, and every one of the project's own checks
ran inside the same ``make signoff`` call, which returned 0:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - prd_ihp lock, design, bench, size
     - 4 passed (SIGNOFF PARTIAL, the rest not run by design)
   * - floorplan check
     - OPEN, listed: core 52.2% full against 56% (band 57.4%, columns 50.1 to 52.2%)
   * - clock budgets
     - OPEN, listed: insertion 5.915 ns at ss against 5.5; slice spreads 0.335 to 0.491 ns, SRAM
       pins within 0.199 ns, port spreads 0.051 and 0.081 ns, 2.135 ns at ff: all within budget
   * - scan shift, four-state check, same-cycle comparison, long run
     - PASS
   * - equivalence of the final netlist with the RTL
     - PASS, EQUIVALENT in 43 s

None was run by hand. A second, hand-started copy of the same checks was stopped once the call had
finished, because it repeated them.

Release bar
-----------

``signoff run signoff/prd.toml --release`` on the same clone (out folder
``build/signoff/prd_release``) took 74 minutes and ended **SIGNOFF FAIL**: 29 checks passed, and
the goals check failed on the die area alone. At the release bar a listed item no longer passes
as open, and no check other than the goals failed::

    PASS  drc          3 of 3 items passed, 4404 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 6.1893e+06 (at most 5.96e+06) [open: 6.19 mm2 (3,138.6 x 1,972.0 um) ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL prd (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

The record check found every figure within its tolerance of ``runs/signoff.csv``. The mutants
check passes at the release bar with the design's own bench alone (28 of 30, 93.3%; control 19
of 20, 95.0%) and names three survivors, which are listed in the README: 20 (the slice clock
gate's test enable inverted, seen only in test mode), 28 (the correlator's ``r_valid`` never
reset) and 96 (the FFT's ``out_valid`` never reset).

Release 1.1 is therefore held by one item, the die area (6.19 against 5.96 mm\ :sup:`2`). The
starting utilization (52.2%) and the clock insertion (5.915 ns at ss) are the project's own
checks and stay listed beside it.

Hand-off on the clean clone
---------------------------

``make handoff`` on the same clone took 11 minutes and passed every read-back in its summary
(``build/prd/handoff/readback.txt``): the abstract (LEF, the three timing models and both modes'
SDC under a small top), the GDS against the LEF and the netlist, the GDS's metal against the LEF's
obstructions, the SPEF of each corner with the netlist, and the supply netlist against the plain
one and in the simulator::

    abstract ss_100C_1v60 rpt_ready may change 4.281 to 12.177 ns after clk, smp_data[0] may change 4.222 to 34.769 ns after smp_clk, clk to rpt_data[0] 6.878 ns
    obstruction prd 3138.580 x 1972.000 um, 223 pins: li1 to met4 within the LEF's obstructions and pins, met5 within its straps (160 shapes)
    spef ss_100C_1v60 112804 nets read, every loaded net annotated, 676 drivers with nothing to annotate (270 unconnected outputs, 406 nets without load)
    supply simulated with the kit's power-pin cell and SRAM models: rpt_valid 0 in reset and after it, x with either supply port open (65 samples)

The timing windows and the slow model's setup slack (+0.546 ns) equal those of the hand-off of
eco-8 in the working folder, as the identical layout leads one to expect. The integration notes
now name this build.
