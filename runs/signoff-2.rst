Sign-off run 2: after the ECO stage
===================================

The whole sign-off command ran on the layout of commit 59f456a: the fixes of signoff-1 (the
stitcher's synchronizer rule, the bound on ``scan_in``, ``and2_0`` barred, the lockup latches
listed) and the new ECO stage on the routed database. It took 43 minutes, ran with ``--record``
(runs/signoff.csv), and ended ``SIGNOFF FAIL`` with 26 checks passed and 3 failed, all three now
listed in signoff/pending. Static IR drop: VPWR 1.10% (19.9 mV, at slice 1's tone store), VGND
1.09% (19.6 mV, at slice 1's first accumulator bank), power 199 mW (136 mW the SRAMs' estimate),
hold +0.12 ns worst.

What changed from signoff-1:

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-1
     - signoff-2
   * - structure
     - 4 unlisted latches
     - pass
   * - crossings
     - reset synchronizer's first stage feeds a lockup latch
     - pass
   * - constrained
     - ``scan_in`` paths into the sample domain unbounded
     - pass
   * - slack, hold
     - -0.21 ns (ss), -0.065 ns (ff), SRAM data inputs
     - met in both modes at all three corners
   * - slack, setup
     - +0.43 ns
     - -0.145 ns on 4 endpoints
   * - electrical
     - 17 pins over the slew limit
     - 1 pin
   * - antenna
     - 12 nets
     - 21 nets
   * - drc
     - 31 npc.2 markers
     - pass

The ECO stage, as the flow reads it (``build/prd/eco/eco.log``):

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, ss
     - +0.253
     - -0.175
     - +0.289
     - +0.327
   * - func, ff
     - +3.152
     - +2.766
     - +0.082
     - +0.150
   * - shift, ss
     - +12.907
     - +12.831
     - -0.414
     - +0.327
   * - shift, ff
     - +18.152
     - +17.766
     - -0.127
     - +0.150

Remaining misses
----------------

* Setup at ss, functional mode: ``u_corr/shift_select[0] -> u_corr/rounded_im[33]`` in slice 2,
  -0.145 ns, four endpoints. The rounding constant is the repetition count's shift of a constant
  and is added in the same cycle. The flow's own setup at ss fell from +0.25 to -0.18 ns across the
  ECO stage, whose hold cells and reroutes lengthened this slice's nets. The constant is fixed for a
  whole correlation pass, so it can be registered. That is an RTL change after the freeze, and is
  left for the next round with this report as its reason.
* Slew: ``load_slew32888/A`` at 1.67 ns (ss), a buffer on a net that detours round slice 0's SRAM
  channel after the reroute.
* Antennas: 21 nets, worst 3,616.97 against 3,486.68. The sign-off reads antenna rules from the
  flow platform's technology LEF, the router from the kit's; checked with the platform's LEF, the
  router's own check reproduced the sign-off's list on signoff-1's layout. The ECO's repair with a
  20% margin on the router's rules did not reach these nets. Repairing against the platform's rules
  is the next step.

Not run by this record: the IHP configuration's layout checks (it is synthesized only), and
density rules (``decks.density`` is not set).
