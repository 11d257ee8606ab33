Placement runs
==============

place-1: the correlator's one-cycle complex multiply
----------------------------------------------------

The first full-size placement (81,082 cells, all three slices, 15 SRAMs) missed setup at ss by
4.57 ns. The ten worst paths all ran through one stage of the correlator::

    g_slice[2].u_slice/u_corr/previous[19] -> u_corr/product_ii[20,22..31]   -4.57 .. -4.29 ns

Each of the four 16 x 16 products of conj(previous) x current was computed in one cycle. At the
slow corner a 16-bit multiplier alone takes most of the period, and the placed wires took the
rest. The next group, near -3.7 to -4.2 ns, were the FFT's first twiddle multiplier and the
estimator's power.

Fix: each product is now two partial products, over the low and the high byte of the current
tone, added in a second stage. The correlator's pipeline is one cycle longer, which the
accumulator pipeline does not see, since updates carry their own valid bit.

place-2: butterfly adders built for area
----------------------------------------

With the correlator split the worst path moved to the FFT's fourth butterfly, 3.27 ns short::

    u_fft/u_stage4_control.position[2] -> (and2_4, fan-out 12) -> 21-bit add -> twiddle2_in_re[20]
    data arrival 12.46 ns, required 9.19 ns

Synthesis had timed this path within 0.1 ns of the period by its own wire estimate. After
placement the same cells (o21ai_1 and nand2_1 with 0.5 to 0.66 ns slews) took about a third
more. Synthesis trades every spare picosecond for area, so the netlist had no room for that
difference, and the placement step ran only slew and capacitance repair.

Fix, two parts: synthesis now times cells 10% later than the layout's own derate, and placement
runs setup repair (resizing and buffering) on the placed wires before the clock tree.

place-3: both fixes in
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Core utilization
   * - place-2
     - 84,334
     - -3.27
     - -292
     - 57.8%
   * - place-3
     - 89,020
     - +0.64
     - 0.00
     - 58.5%

Utilization by region in place-3 (cells over the core outside the SRAMs and their keep-outs):
north band 60.2%, slice columns 57.9%, 58.8% and 57.3%. The outline was sized for 56% from the
synthesized area with every flip-flop counted as its scan twin, and setup repair added the rest.

The early sign-off run on this placement (lock, taps, sdc, constrained, exceptions, in both
modes) first failed on one exception that matched no path, a bound on the sample reset pin. The
timer does not start a path at a reset pin through a clear arc, so the line was removed, and the
run then ended PARTIAL with every judged item passing.

Not run at this stage: the clock tree, routing, hold, and every sign-off check that needs a
routed layout.
