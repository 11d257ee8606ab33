==============================
Symira-PRD design review
==============================

The plan was worked through with concrete cases twice before design work, and every fault found
is listed below with its fix and the run that covers it (R1 to R9 from the first pass, S1 to S6 from
the second).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bins were cleared only by the estimator, so the first occasion after power-up, a reset or an
       abandoned occasion added onto old or unknown contents. The first symbol of a group also
       added onto old tone sums.
     - Serious
     - Every bin is cleared at each occasion start (504 cycles). A group's first symbol writes its
       tones.
     - workload (memories at random contents), core_reset, smp_reset
   * - R2
     - No frame number reached the slices. With a 40 ms period a slice was aligned one time in
       four.
     - Serious
     - The packet gives the SFN of the next frame beat, and each slice counts frames.
     - schedule
   * - R3
     - The 40 ms gap after every 256 groups was missing, so at 128 repetitions groups 256 to 511
       were misaligned.
     - Serious
     - The slice skips the gap, the correlator skips the pair across it, and the hop scheduler
       keeps stepping.
     - the long run (``make long-run``, in CI): 128 repetitions across the gap and 64 without one
   * - R4
     - Bins fed in order put bin d at FFT input d + 12, which rotated the peak phase (135 degrees at
       k = 2).
     - Serious
     - Bin d goes to FFT input d mod 64.
     - formats, ``model/check_model.py``
   * - R5
     - The correlator read both tones through one port, so the final pass took 396 cycles and the
       latency margin fell to about 75 cycles.
     - Serious
     - Previous tones on port 0, current tones on port 1 (200 cycles).
     - workload (``report_latency_cycles``)
   * - R6
     - A core reset alone cleared the FIFO read pointer but not the write pointer, so entries,
       among them an applied packet, were delivered again.
     - Serious
     - No pointer is cleared from the other domain. A flush handshake stops and clears both sides.
     - core_reset, smp_reset
   * - R7
     - A long hold of ``rpt_ready`` left the estimator holding the FFT engine when the next occasion
       needed it. A disable could stop the clock with reports queued.
     - Serious
     - An occasion starts only in an idle slice, and a busy start is skipped and counted. Queued
       reports keep the clock on.
     - backpressure, reconfig
   * - R8
     - The 56% utilization was an average of a 12% band and 72% columns, and the upper-row
       channels are about 49 um.
     - Serious
     - 56% per region, with each slice's timing, hop scheduler and report FIFO in the band. Band
       depth and channels are set at the first placement trials.
     - floorplan check in CI, first global route in the runs table
   * - R9
     - The sizing rule dropped a carrier once three slices exceeded about 102,000 cells.
     - Serious
     - ``NUM_SLICES`` comes nearest the planned size in cells and macros together, so it stays 3
       below 150,000 cells.
     - first synthesis report
   * - S1
     - A sample reset cleared the core-side FIFO pointer asynchronously while a packet was being
       read, and the kept configuration could hold a mix of two entries.
     - Serious
     - The sample reset is synchronized into ``clk`` and stops reads at a clock edge. Pointers are
       cleared only after reads stop.
     - ``tb/unit/ingress_tb.sv`` (40 resets of either domain at random points of traffic with
       packets, no beat delivered twice or changed), smp_reset
   * - S2
     - The front end's free-running mixer moves 2.625 turns per format 0 group, so a device with no
       offset was reported at +268 Hz. Tones generated on bins hid it.
     - Serious
     - The mixer is specified as free-running, and 5/8 turn is added to the format 0 phase.
     - waveform-based stimulus in formats and workload, ``model/check_model.py``
   * - S3
     - A sample reset across a frame boundary lost a frame beat, and every later occasion was
       searched a frame late.
     - Serious
     - A sample reset clears the slice's SFN, and no occasion starts until a packet supplies one.
     - smp_reset
   * - S4
     - A disable in mid-occasion waited for an idle start that never came. The slice kept its clock,
       and a later enable mixed old groups with new samples.
     - Serious
     - A disable acts at once. A collecting occasion is abandoned, a running estimator pass
       finishes, then the clock stops.
     - reconfig
   * - S5
     - The packet's SFN applied at the next occasion start was stale by then, and a first packet
       never took effect.
     - Serious
     - The SFN is loaded at the first frame beat after the packet, an unconfigured slice starts at
       once, the live schedule decides starts, and occasion parameters are taken at the start.
     - schedule, reconfig
   * - S6
     - Products were not scaled by the repetition count, so at 128 repetitions bins clipped and the
       phase of 1000 + j300 read 45 instead of 17 degrees.
     - Serious
     - Products are shifted by 18 + log2 Nrep with rounding, so no bin can clip. The threshold is
       in units of power >> 16.
     - formats (1, 2 and 4 repetitions), the correlator's unit bench (every shift, saturation),
       the long run (64 and 128 repetitions), ``model/check_model.py``
