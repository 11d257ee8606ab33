=====================
Symira-PRD interface
=====================

Symira-PRD receives four-antenna samples of up to three carriers on a 128-bit sample bus clocked by
``smp_clk``, and sends one 64-bit report per candidate of each NPRACH occasion on a valid/ready
stream clocked by ``clk``. Configuration travels in-band on the sample bus. This document gives
everything that is seen at the ports. The operation behind them is in the Symira-PRD
specification.


Ports
=====

All pins are on the north edge. West to east they follow this table, which is the order of the
pin-order file, starting with ``smp_data[0]``. Buses run LSB first.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 23 48

   * - Port
     - Dir
     - Width
     - Timing
     - Function
   * - ``smp_data``
     - in
     - 128
     - ``smp_clk``, 13.0 ns input delay
     - antenna a in bits [32a+31:32a], with I in the low 16 bits and Q in the high 16 bits, two's
       complement. A configuration packet when ``smp_cfg`` = 1
   * - ``smp_valid``
     - in
     - 1
     - as above
     - a beat is present in this cycle
   * - ``smp_carrier``
     - in
     - 2
     - as above
     - carrier of the beat, 0 to 2. Carrier 3 is reserved and dropped
   * - ``smp_cfg``
     - in
     - 1
     - as above
     - the beat is a configuration packet for that carrier
   * - ``smp_frame``
     - in
     - 1
     - as above
     - the beat holds the first sample of a 10 ms radio frame of that carrier
   * - ``smp_clk``
     - in
     - 1
     -
     - sample clock, 30.72 MHz
   * - ``smp_rst_n``
     - in
     - 1
     - asynchronous
     - sample domain reset, active low
   * - ``clk``
     - in
     - 1
     -
     - core clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core domain reset, active low
   * - ``test_mode``
     - in
     - 1
     - static in functional mode
     - opens the slice clock gates and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static in functional mode
     - scan shift enable; also opens the register banks' clock gates
   * - ``scan_in``
     - in
     - 8
     - tester clock in shift mode
     - scan chain inputs
   * - ``rpt_data``
     - out
     - 64
     - ``clk``, 5.0 ns output delay
     - report word
   * - ``rpt_valid``
     - out
     - 1
     - as above
     - ``rpt_data`` holds a report
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``, 5.0 ns input delay
     - the uplink controller takes the report
   * - ``scan_out``
     - out
     - 8
     - tester clock in shift mode
     - scan chain outputs

That is 221 pins. Outside scan, ``test_mode`` and ``scan_en`` must be held at 0.


Sample bus
==========

A beat is one ``smp_clk`` cycle with ``smp_valid`` = 1. A sample beat carries one sample of each of
the four antennas of carrier ``smp_carrier``. Idle cycles have ``smp_valid`` = 0, and the other bus
inputs are then ignored.

The front end delivers each carrier at 240 ksps, one beat every 128 ``smp_clk`` periods (416.7
``clk`` cycles). The block needs two things of one carrier's beats. The beat that follows the last
sample of a symbol (sample 63 of any of the five symbols of a group) must come at least 256 ``clk``
cycles (79 ``smp_clk`` periods) after it, and any two beats must be at least 16 ``clk`` cycles (5
``smp_clk`` periods) apart. A front end that keeps every beat 256 cycles apart meets both, and the
testbench uses the finer rule to run occasions faster than real time. The ingress drains one beat every 4 ``clk`` cycles across all
carriers. A beat that finds the 8-entry ingress FIFO full is dropped and counted in its carrier's
lost count, which is reported in the lost field.

Beats are processed in bus order, so a packet applies to all later beats of its carrier. A sample
beat for a carrier whose configuration is disabled, for an absent slice (carrier >= ``NUM_SLICES``)
or for carrier 3 is dropped and not counted.

Half-subcarrier convention
--------------------------

The NPRACH waveform of 3GPP TS 36.211, *Physical channels and modulation*, section 10.1.6.2, sits
half a subcarrier (1.875 kHz) above the subcarrier grid. The front end removes this offset with a
free-running mixer that turns by -1/128 turn per sample. The mixer's phase must run continuously
for each carrier and must never restart at a symbol group, an occasion or a frame. After the mixer,
NPRACH subcarrier n (0 to 47) must lie at (n - 24) x 3.75 kHz, which is FFT bin (n - 24) mod 64.

The waveform restarts its phase in each symbol group while the mixer does not. A format 0 group
is 16 + 5 x 64 = 336 samples, so the mixer moves 336 / 128 = 2.625 turns from one group to the next,
and each product of consecutive groups carries -0.625 turn. The block adds 5/8 turn (2,560 in the
phase field) to the format 0 phase to remove it. A format 1 group is 64 + 320 = 384 samples, exactly
3 turns, and is not corrected.


Configuration packet
====================

A configuration packet is a beat with ``smp_cfg`` = 1 for carrier ``smp_carrier``. Its data bits
are:

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Field
     - Meaning
   * - 0
     - enable
     - 1: carrier configured and active
   * - 1
     - format
     - 0: format 0 (cyclic prefix 16 samples), 1: format 1 (cyclic prefix 64 samples)
   * - 4:2
     - period
     - 0 to 7 for 40, 80, 160, 240, 320, 640, 1280, 2560 ms (4, 8, 16, 24, 32, 64, 128, 256 frames)
   * - 7:5
     - start
     - 0 to 7 for 8, 16, 32, 64, 128, 256, 512, 1024 ms after the period's first frame (ms x 240
       samples)
   * - 10:8
     - repetitions
     - 0 to 7 for 1, 2, 4, ..., 128 repetitions (the field is log2 Nrep)
   * - 12:11
     - subcarriers
     - 0 to 3 for 12, 24, 36, 48 candidates (Nsc)
   * - 18:13
     - offset
     - N_scoffset, 0 to 47
   * - 27:19
     - cell_id
     - N_ID^Ncell, 0 to 503, seed of the hopping sequence
   * - 37:28
     - sfn
     - SFN (0 to 1023) of the next beat with ``smp_frame`` = 1 for this carrier
   * - 61:38
     - threshold
     - detection when the peak power is at least threshold x 2\ :sup:`16`, that is, for a
       threshold below 2\ :sup:`23`, when the power field of the report is at least threshold
   * - 127:62
     - reserved
     - ignored

The SFN is the full 10-bit number, because the 240 ms period (24 frames) does not divide 256.

When a packet takes effect
--------------------------

A packet is stored in its carrier's configuration store as soon as it leaves the ingress FIFO, a
few ``clk`` cycles after it is on the bus. From then on:

* The schedule (period and start) is read live, and decides all later occasion starts.
* The SFN is loaded at the first frame beat of that carrier after the packet, and later frame beats
  count on from it mod 1024. Each packet, even one that repeats the stored values, makes the SFN
  pending again, so no occasion starts between a packet and the next frame beat of its carrier.
* The occasion parameters (format, repetitions, subcarriers, offset, cell_id and threshold) are
  taken at an occasion start. A packet that arrives during an occasion affects only later occasions.
* A packet with enable = 1 for an unconfigured carrier turns its slice on at once, and the slice
  counts frames from the first frame beat after the packet.
* A packet with enable = 0 acts at once. An occasion that is still collecting samples is abandoned
  and gives no reports. An occasion stops collecting when its last beat reaches the slice, and from
  then on it finishes and its reports are delivered. An estimator pass that is already running
  finishes and its reports are delivered. The slice then goes idle, and its clock stops once its
  reports have left.
* A packet for carrier 3 or for an absent slice is dropped.

An occasion starts at the beat that lies ``start`` ms after the first beat of a frame with
SFN mod ``period_frames`` = 0, as in 3GPP TS 36.211 section 10.1.6.1. For the 24-frame period the
SFN is taken mod 24. A start at or beyond the period length does not occur.


Report word
===========

Each occasion gives Nsc reports, one per candidate, in candidate order 0 to Nsc - 1.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - carrier
     - carrier (slice index) of the occasion
   * - 61:56
     - candidate
     - candidate start subcarrier n_init, 0 to 47
   * - 55
     - detected
     - 1 when the peak power is at least threshold x 2\ :sup:`16`
   * - 54:49
     - timing
     - arrival delay in samples of 1/240 kHz, 0 to 63
   * - 48:37
     - phase
     - rotation of the preamble between consecutive symbol groups in 1/4096 turn, with the
       format 0 correction added. Read as signed, over the group spacing (1.4 ms in format 0,
       1.6 ms in format 1), it gives the frequency offset
   * - 36:34
     - skipped
     - occasions skipped since the previous reported occasion of this carrier, saturating at 7
   * - 33:31
     - lost
     - beats of this carrier lost at the ingress during the occasion, min(7, (count at the last
       sample - count at the start) mod 16) of the carrier's 4-bit lost counter
   * - 30:8
     - power
     - peak power >> 16, saturating at 2\ :sup:`23` - 1
   * - 7:0
     - sfn
     - SFN mod 256 of the frame holding the occasion's first sample

``rpt_valid`` and ``rpt_data`` come from registers, and ``rpt_ready`` only enables registers. A
report is transferred in each ``clk`` cycle with ``rpt_valid`` = 1 and ``rpt_ready`` = 1. Once
``rpt_valid`` is 1, ``rpt_valid`` and ``rpt_data`` hold until the transfer, except in a core reset. While
``rpt_ready`` is low the reports wait in the slices' four-entry FIFOs and two-entry stages, and a
slice's estimator waits between candidates when its FIFO is full. Every report is delivered, however long ``rpt_ready`` is
held low.

With ``rpt_ready`` high, all reports of an occasion is delivered within 4,000 ``clk`` cycles of the
occasion's last beat.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests
     - Outcome
   * - Report port
     - reports of two or three slices waiting at once
     - granted round-robin among the slices that hold a report, starting after the slice granted
       last. Within a carrier, reports come in occasion order and in candidate order
   * - Configuration of a carrier
     - a packet during an occasion
     - stored at once. The running occasion keeps its parameters, except that enable = 0
       abandons it while it is still collecting samples
   * - Slice
     - an occasion start while the slice is busy (collecting, estimating or holding a report in its
       four-entry FIFO)
     - the occasion is skipped and counted in the skipped field of the next reported occasion. A
       start within a few ``clk`` cycles of that FIFO emptying may be taken or skipped, depending on
       the phase between the clocks
   * - Ingress FIFO
     - a beat while the FIFO is full
     - dropped and counted in the lost field of its carrier
   * - Sample bus
     - a packet and beats of the same carrier
     - handled in bus order
   * - Accumulator banks
     - clear at occasion start, updates of the correlation passes, estimator reads
     - never overlap. The clear runs only in an idle slice, the updates only after two groups, and
       the estimator only after the last pass has drained
   * - Accumulator word
     - two updates of one bin
     - never in flight together. The updates of one pass go to 48 different candidates, and the
       next pass comes at least one group later, so no bypass exists
   * - Tone store
     - tone sums of a symbol and the correlation pass of a group
     - never overlap. The pass of group g starts after the sums of its last symbol and takes about
       200 cycles, while the next group's first sums come at least 80 beats (20,480 cycles) later.
       Within the tone sums the read and the write-back of one cycle address different words
   * - Symbol buffer
     - write of the next symbol and the FFT read of the current one
     - every word is read before the next symbol's beat rewrites it, which the 256 cycles after a
       symbol's last beat guarantee
   * - FFT engine
     - symbol FFTs and estimator FFTs
     - never overlap, because an occasion starts only when the estimator has finished


Resets
======

Each reset is asserted asynchronously and may be released at any time. Each must be held low for
at least 4 ``smp_clk`` periods. The two domains can be reset alone, in any order.

Core reset (``rst_n``) alone:

* The configuration of all carriers is cleared. All slices are unconfigured and gated off, so
  after the reset only a configuration packet has an effect.
* Occasions, estimator passes and reports in flight are lost. ``rpt_valid`` is low.
* The ingress FIFO is flushed, and the bus drops beats until the FIFO runs again.
* The lost counters in the sample domain keep their values.

Sample reset (``smp_rst_n``) alone:

* The bus drops beats. Beats and packets still in the ingress FIFO are discarded, so a packet sent
  shortly before the reset may be lost and must be sent again.
* Each slice abandons an occasion that is still collecting samples (no reports) and forgets its
  SFN. An occasion stops collecting when its last beat reaches the slice, and from then on it
  finishes and its reports are delivered. No occasion starts until a new packet supplies the SFN, because a frame beat missed during
  the reset would otherwise shift every later occasion by a frame.
* The configuration is kept, a running estimator pass finishes, and queued reports are delivered.
  The report port carries on as before.

First transfer after a reset
----------------------------

At the sample bus, edges are counted from the release of the reset pin (``rst_n`` or
``smp_rst_n`` rising).

* After a core reset, a beat captured at the first ``smp_clk`` rising edge is dropped.
* After a sample reset, beats captured at the first four ``smp_clk`` rising edges are dropped. The
  sample synchronizer releases at the second edge, and the flush handshake through the core clock
  takes at least two more, for any phase between the clocks at the specified periods.
* After either reset, beats captured at the 8th ``smp_clk`` rising edge and later are accepted.
* A beat captured between these edges is either accepted or dropped whole, depending on the phase
  between the clocks, and a dropped one is not counted as lost. The front end should not send beats
  there.

At the report port, ``rpt_valid`` is low while ``rst_n`` is low. The core reset synchronizer
releases at the second ``clk`` rising edge after ``rst_n`` rises, and ``rpt_valid`` stays low in the
``clk`` cycle that follows that edge as well. No report is transferred in that time, whatever
``rpt_ready`` does. A sample reset has no effect on the report port.
