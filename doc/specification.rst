=========================
Symira-PRD specification
=========================

Symira-PRD is the NPRACH preamble detector of our NB-IoT small-cell baseband. It takes
four-antenna samples of up to three carriers from the front end, finds which of the 48 candidate
start subcarriers carry a preamble in each NPRACH occasion, estimates the timing and frequency
offset of each candidate, and sends one 64-bit report per candidate to the uplink controller. The
block was built on IHP SG13G2 and is ported here to sky130 (sky130_fd_sc_hd with the sky130
1RW+1R SRAM macros). The IHP build is kept as the reference and is synthesized only.

The ports, the configuration packet, the report word and the rules seen at the ports are given in
the Symira-PRD interface document. This document describes what is behind them. The bit-exact
arithmetic is defined by the reference model (``model/prd_arith.py``), and the text below states
the same arithmetic in words.


Levels, names and modes
=======================

The block is implemented flat, as one level named ``prd``. At about 86,000 cells and 15 macros it
fits one sign-off level, and since the macros take two thirds of the outline, hardened partitions
would strand channel area between fixed outlines. The RTL keeps its hierarchy, and synthesis keeps
the module names so that placement can be guided per slice.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Item
     - Name
     - Notes
   * - Top module
     - ``prd``
     - parameter ``NUM_SLICES``, planned 3, legal 1 to 3
   * - Core clock
     - ``clk``
     - 100 MHz (10.0 ns) at ss_100C_1v60, setup uncertainty 0.30 ns, hold 0.05 ns
   * - Sample clock
     - ``smp_clk``
     - 30.72 MHz (32.552 ns), asynchronous to ``clk``, setup uncertainty 1.0 ns, hold 0.05 ns
   * - Core reset
     - ``rst_n``
     - active low, asserted asynchronously, released through a two-flop synchronizer
   * - Sample reset
     - ``smp_rst_n``
     - the same, in the ``smp_clk`` domain
   * - Modes
     - ``func``, ``shift``
     - in ``shift`` both clock ports carry the 25 MHz (40 ns) tester clock, ``test_mode`` = 1
       and ``scan_en`` = 1
   * - IHP reference
     - ``prd_ihp``
     - same RTL above the wrappers, IHP macros, 125 MHz (8.0 ns) at slow_1p08V_125C,
       synthesized only
   * - Sign-off configurations
     - ``signoff/prd.toml``, ``signoff/prd_ihp.toml``
     - each includes its locked limits file

The RTL holds one module per file.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Contents
   * - ``prd``
     - reset synchronizers, ingress, the slices, one clock gate per slice, report arbiter
   * - ``prd_ingress``
     - bus capture, asynchronous FIFO, configuration store, word sequencer, lost-beat counters
   * - ``prd_ingress_fifo``
     - 8 x 132-bit asynchronous FIFO with its flush handshake
   * - ``prd_report``
     - a two-entry stage per slice, round-robin over the stages and a two-entry skid buffer at
       the report port
   * - ``prd_slice``
     - one carrier: the units below, five SRAM wrappers and the slice control
   * - ``slice_timing``
     - frame and period counters, occasion start, cyclic prefix removal, gap, symbol buffer writes
   * - ``fft64``
     - radix-2\ :sup:`2` single-delay-feedback 64-point FFT
   * - ``tone_sum``
     - FFT bins into the tone store
   * - ``hop_sched``
     - pseudo-random sequence, hopping pattern, tones of each candidate
   * - ``corr``
     - correlation pass
   * - ``acc_update``
     - accumulator clear and read-add-write
   * - ``estimator``, ``cordic``
     - bin readout, power, peak, phase, threshold, report word
   * - ``slice_report_fifo``
     - four-entry report FIFO
   * - ``sram_512x32``, ``sram_256x32``, ``clock_gate``
     - kit wrappers, one file per kit, chosen by the file list of each configuration
   * - ``sync_2ff``, ``reset_sync``
     - two-flop data synchronizer and reset synchronizer

Both kits use the same wrapper ports. The address, enable and write data of a memory are driven
from registers and sampled at rising edge N. Read data must be captured at edge N+1 by a register
with no logic in front of it, because sky130 data arrives only after the falling edge of cycle N
(IHP data arrives after edge N). A memory is deselected when idle, and the two ports do not address
the same word in the same cycle.


Data flow
=========

Each carrier delivers one beat (four antennas, 16-bit I and Q) every 128 ``smp_clk`` periods,
which is 240 ksps per antenna and one beat per 416.7 core cycles. The three carriers together use
720 kbeat/s of a bus that could carry 30.72 Mbeat/s.

The ingress crosses the beats into ``clk`` and hands each one to its carrier's slice. A slice cuts
the cyclic prefixes, runs a 64-point FFT on each symbol of each antenna, and sums the five symbols
of a symbol group at the 48 NPRACH tones. At each group boundary the correlator multiplies each
candidate's current tone by the conjugate of its previous one, sums over the antennas, and adds the
result into the accumulator bin given by the signed hop distance. After the last group the estimator
runs a second 64-point FFT over each candidate's 24 bins. The peak gives the timing and, by its
phase, the frequency offset, and its power against the threshold gives detection.

An NPRACH occasion of repetition count Nrep has 4 Nrep symbol groups. A group is a cyclic prefix
(16 samples in format 0, 64 in format 1) followed by five symbols of 64 samples, so a group lasts
336 samples (1.4 ms) in format 0 and 384 samples (1.6 ms) in format 1. One FFT bin is 3.75 kHz,
the NPRACH subcarrier spacing.

The front end removes the half-subcarrier offset of NPRACH with a free-running mixer, so each
NPRACH subcarrier lies on an FFT bin. The estimator corrects the phase that this mixer leaves in
format 0, as described below and in the interface document.


Units
=====

Ingress
-------

Input registers capture the whole sample bus at each ``smp_clk`` edge. In the next stage a
captured beat with ``smp_valid`` = 1 and a carrier other than 3 is written into the FIFO as a
132-bit entry (frame, cfg, carrier and data), provided that the write side is running and the FIFO
is not full. A beat that finds the FIFO full is dropped and counted in its carrier's lost counter,
a 4-bit Gray counter in the sample domain that is synchronized bit by bit into ``clk``.

The FIFO has 8 entries with storage flops in the sample domain, 4-bit Gray pointers and two-flop
synchronizers. Neither domain ever clears a pointer of the other domain. Instead a flush
handshake stops both sides.

* The read side holds ``rd_stop``, a ``clk`` register whose reset value is 1. It is set when the
  sample reset, synchronized into ``clk`` with synchronous assertion, is seen, and it is cleared
  only when that synchronized reset has gone and the write side reports ``wr_halted``. While
  ``rd_stop`` is 1 nothing is read, and the read pointer and the write-pointer synchronizer are
  cleared synchronously.
* The write side stops while its own reset is asserted or while ``rd_stop``, synchronized into
  ``smp_clk``, is 1. In the second case it clears its write pointer and its copy of the read
  pointer synchronously and raises ``wr_halted``.

A sample reset therefore stops writes at once and stops reads two ``clk`` cycles later, at a clock
edge, so an entry being read is never disturbed. A core reset holds ``rd_stop`` at 1, which halts
and clears the write side, and both sides resume from entry 0 when ``rd_stop`` falls. Entries left
in the FIFO are discarded in both cases.

The word sequencer pops one entry when one is available. A configuration entry is stored in the
configuration store of its carrier in one cycle, and the stored fields go to the slice as static
wires, together with a toggle that flips at each stored packet. A sample beat for a present and
enabled carrier goes to its slice as four 32-bit words on four consecutive cycles (antenna 0
first), on a bus shared by the slices with one valid per slice. Other beats are dropped without
being counted. The sequencer pops at most one beat every four cycles.

Slice timing
------------

The occasion timing follows 3GPP TS 36.211, *Physical channels and modulation*, section 10.1.6.1.
An occasion starts ``start`` ms after the beginning of a radio frame whose SFN satisfies
SFN mod ``period_frames`` = 0, where ``period_frames`` is the period in 10 ms frames (4 to 256).

The slice keeps a 10-bit SFN and a sample count within the period. A new packet (seen as a change
of the configuration toggle) clears ``frame_valid`` and makes the packet's SFN pending. At the next
beat with ``smp_frame`` the pending SFN is loaded and ``frame_valid`` is set. Later frame beats
increment the SFN mod 1024. Every frame beat sets the count to (SFN mod ``period_frames``) x 2400,
and any other beat adds 1 to it, with no wrap. An occasion starts at a beat with
``frame_valid`` = 1, an enabled configuration and a count equal to ``start`` x 240. For the 24-frame
period the SFN is taken mod 24, and a start at or beyond the period length never matches.

For example, with a 40 ms period and a 16 ms start, occasions begin at sample 3,840 of the frames
with SFN mod 4 = 0. A packet giving SFN 6 before a frame beat sets the count to 4,800 at that beat,
and the next occasion starts 8,640 beats later, 16 ms into SFN 8.

At an occasion start that finds the slice idle, the slice snapshots format, repetitions,
subcarriers, offset, cell ID and threshold, starts the accumulator clear, restarts the hop
scheduler, and records the skipped count and the lost count. A start that finds the slice busy is
skipped, and the skip counter (saturating at 7) is reported in the next occasion's reports and then
cleared. An occasion that is abandoned (disable or sample reset while collecting) is never reported,
so the count that it took goes back to the skip counter, added with saturation at 7. The period and start are read live from the configuration store.

Within the occasion the slice discards each cyclic prefix and writes the 64 samples of each symbol
into the symbol buffer at address antenna x 64 + sample. When the symbol's last word is written,
its FFT starts. With 64 or more repetitions, 3GPP TS 36.211 section 10.1.6.1 places a 40 ms gap
after every 256 groups, and the slice skips 9,600 beats after groups 255, 511 and so on (never after
the last group). The occasion ends with the last sample of group 4 Nrep - 1.

FFT engine
----------

``fft64`` is one radix-2\ :sup:`2` single-delay-feedback pipeline per slice that takes one complex
sample per cycle. It serves the symbol FFTs during an occasion and the estimator after it. A block
of 64 inputs produces 64 outputs in stream order t, and the bin of stream index t is
bitreverse6(t). It steps only when ``advance`` is high, and its latency is a fixed number of steps
given in the module.

The transform is decimation in frequency without scaling, in three stage pairs. In each stage pair
on a sub-block of length L:

1. BF2I adds and subtracts samples L/2 apart.
2. BF2II adds and subtracts samples L/4 apart, and in the second half of the sub-block its second
   operand is first multiplied by -j (swap the parts and negate the new imaginary part, which is
   exact).
3. After the first two stage pairs, the sample at position q0 L/2 + q1 L/4 + n is multiplied by
   W\ :sub:`L`\ :sup:`n q` with q = q0 + 2 q1, that is W64\ :sup:`n q` for L = 64 and
   W64\ :sup:`4 n q` for L = 16. The third stage pair (L = 4) has no twiddle.

The twiddles are Q1.14 values in 16 bits, W64\ :sup:`m` = (round(2\ :sup:`14` cos(2 pi m / 64)),
round(-2\ :sup:`14` sin(2 pi m / 64))), rounded half away from zero, so W64\ :sup:`0` is (16384, 0).
For a sample a + jb and a twiddle w + jv, the product is (a w - b v + 2\ :sup:`13`) >> 14 for the
real part and (a v + b w + 2\ :sup:`13`) >> 14 for the imaginary part, with arithmetic shifts (round
half up). Each butterfly adds one bit and each
twiddle product one more, because a component can grow by the square root of 2. From 16-bit inputs
the widths are therefore 17, 18, 19 (twiddle), 20, 21, 22 (twiddle), 23 and 24 bits, and the
24-bit outputs never overflow (64 x 2\ :sup:`15` x 1.42 < 2\ :sup:`23`).

Tone sums
---------

Subcarrier n of the carrier (0 to 47) is FFT bin (n - 24) mod 64, so bins 24 to 39 are unused. A
tone is the FFT output scaled to 16 bits, tone_scale(X) = sat16((X + 32) >> 6) per part. The tone
store address is {half, n, antenna} (9 bits, 192 words used per half), and group g uses half
g mod 2. Symbol 0 of a group writes its tone, and symbols 1 to 4 add theirs with 16-bit saturation
and write the sum back.

As an example, a tone on bin k with sample amplitude A gives X = 64 A and a tone of A, and a group
sums to 5 A. The tone store therefore holds a group without clipping up to A = 6,553 per antenna.

Hop scheduler
-------------

The hop pattern is the one of 3GPP TS 36.211 section 10.1.6.1 (Release 13), with the
pseudo-random sequence c(n) of section 7.2, initialized with x1 = 1 and x2 = cell ID (c_init is
N_ID^Ncell) and restarted at each occasion start, so all occasions of a carrier has the same
pattern. The block implements it as follows. Candidate c (n_init, 0 to 47) has residue r = c mod 12
and band b = c div 12.

* nt(0) = r.
* For i mod 4 = 1 or 3, nt(i) = nt(i-1) + 1 if nt(i-1) is even, else nt(i-1) - 1.
* For i mod 4 = 2, nt(i) = nt(i-1) + 6 if nt(i-1) < 6, else nt(i-1) - 6.
* For i mod 4 = 0 and i > 0, nt(i) = (nt(0) + f(i/4)) mod 12, where f(-1) = 0 and
  f(t) = (f(t-1) + (sum over n = 10t+1 .. 10t+9 of c(n) 2\ :sup:`n-(10t+1)`) mod 11 + 1) mod 12.
* The tone of candidate c in group i is sc(c, i) = (offset + 12 b + nt(i)) mod 48.
* The hop distance of group g is d(g) = nt(g) - nt(g-1), between -11 and +11.

The hop distance depends only on the residue, so the scheduler steps 12 patterns per group. With
128 repetitions it uses c(1) to c(1279).

Correlator
----------

After group g >= 1 has its five symbols summed, the correlator runs one pass. The pass is skipped
for g mod 256 = 0, the pair across a 40 ms gap. For each candidate c = 0 to 47 in order, and for
antenna a = 0 to 3, it reads the previous tone {(g-1) mod 2, sc(c, g-1), a} on tone store port 0
and the current tone {g mod 2, sc(c, g), a} on port 1 in the same cycle. It forms

  v = sat16(round_shift(sum over a of conj(prev) x cur, 18 + min(log2 Nrep, 3)))

per part, where round_shift(x, s) = (x + 2\ :sup:`s-1`) >> s. The shift is 18, 19 and 20 at 1, 2
and 4 repetitions, and 21 at 8 repetitions and more. The antenna sum is at most
2\ :sup:`33` in each part and is carried in 35 bits. One complex multiply a cycle gives four cycles
per candidate. All 48 candidates are processed in each pass whatever the configured number of
subcarriers.

Per repetition the fixed hops put exactly one product into bin +1 and one into bin -1 (the hops at
i mod 4 = 1 and 3 have opposite signs) and at most one into bin +6 or -6, and the pseudo-random hop
adds at most one more to any bin, so a bin receives at most 2 Nrep - 1 products. Tones of
full-scale magnitude (2\ :sup:`15`) give an antenna sum of at most 2\ :sup:`32` in magnitude.

Up to 8 repetitions the shift grows with the repetition count, so that a bin cannot clip even for
full-scale tones: a product is then at most 2\ :sup:`14` / Nrep plus half an LSB of rounding in
each part, and a bin's parts stay within (2 Nrep - 1)(2\ :sup:`14` / Nrep + 1/2), at most 32,767.5.
A fixed shift of 21 would lose a weak single-repetition preamble in rounding.

From 8 repetitions on the shift stays at 21, so each product keeps the rounding that it has at 8
repetitions and more repetitions only add products to the bins. A shift that kept growing would
round a weak preamble's products to zero: at 128 repetitions one LSB would be 2\ :sup:`25` of the
antenna sum. The price is that strong tones saturate the bins at high counts: with tones of
magnitude T a bin's parts stay within (2 Nrep - 1)(2\ :sup:`11` (T / 2\ :sup:`15`)\ :sup:`2` +
1/2), so no bin clips for T up to about 2\ :sup:`15` (8 / Nrep)\ :sup:`1/2`: 23,500 at 16
repetitions, 16,500 at 32, 11,600 at 64 and 8,192 at 128. A tone is about 5 A for a preamble of
amplitude A per sample and antenna, since a group sums five symbols.

The model's ``scaling_table.py`` reads 40 noiseless UEs at delay 10 in format 0: candidate 4 of
cell 356, and 39 UEs that each draw a cell ID, a candidate and four antenna phases, the antennas
at equal amplitude, with offsets of -250, -200, 0, 85, 150 and 260 Hz and amplitudes 100 to 6,000.
Its output, the worst over the 40 UEs, with the phase error in 1/4,096 turn:

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 16 16 16 16

   * - Nrep
     - shift
     - timing right from amplitude
     - phase within 41 from amplitude
     - first bin saturated at amplitude
     - worst phase error unsaturated, from 300 / from 570
     - worst phase error saturated
   * - 1
     - 18
     - 300
     - 300
     - none
     - 21 / 5
     - \-
   * - 2
     - 19
     - 300
     - 300
     - none
     - 22 / 5
     - \-
   * - 4
     - 20
     - 300
     - 300
     - none
     - 39 / 12
     - \-
   * - 8
     - 21
     - 300
     - 570
     - none
     - 50 / 20
     - \-
   * - 16
     - 21
     - 300
     - 570
     - 6,000
     - 47 / 20
     - 1
   * - 32
     - 21
     - 200
     - 570
     - 5,000
     - 47 / 18
     - 39
   * - 64
     - 21
     - 200
     - 570
     - 3,500
     - 44 / 17
     - 71
   * - 128
     - 21
     - 200
     - 570
     - 2,500
     - 44 / 17
     - 66

So for these UEs the timing holds from amplitude 300 up at every repetition count, saturated or
not, and the phase holds within 50/4,096 turn from 300 up to the first saturation, and within
20/4,096 from 570. Above the first saturation the phase reads up to 71/4,096 turn off. Below 300
the timing or the phase is wrong for some UEs at every count. Up to 16 repetitions every such
wrong reading (amplitudes 150 to 250) has a power field of 0, so only a threshold of 0 reports it;
from 32 on they reach power fields up to 30 (amplitude 250, 128 repetitions). The bounds are the
worst of these 40 draws, not a bound over every cell, candidate and channel. With noise the
rounding of each product is dithered and these limits move.

Accumulator
-----------

The accumulator holds 48 candidates x 24 bins of 16-bit I and Q, with bin index d + 12 for hop
distances -12 to +11. Candidates 0 to 20 are in bank 0, 21 to 41 in bank 1 and 42 to 47 in bank 2,
at address (c - 21 x bank) x 24 + d + 12. Each update is bin = add_saturate16(bin, v).

At an occasion start all three banks are cleared in parallel (504 cycles). The first update comes
after two groups, more than 670 beats or 170,000 cycles later.

The update pipeline is five edges long.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Action
   * - 0
     - address register updates
   * - 1
     - the macro latches the address on port 1 (read)
   * - 2
     - read data is registered
   * - 3
     - add and saturate are registered
   * - 4
     - the macro latches the write on port 0

Read to write-back is three cycles, within the five allowed, and one update a cycle is accepted. A
pass makes one update every four cycles, and each update goes to a different candidate and so to a
different word. The same word is next touched in the following pass, at least one group later
(336 beats, over 86,000 cycles at the rate limit). No update can therefore read a word that an
earlier update has not yet written, and the pipeline needs no bypass. The clear, the updates and
the estimator reads never overlap, because the slice control starts the clear only when idle, and
the estimator only after the last pass has drained.

Estimator
---------

After the last group's correlation pass the estimator works through candidates c = 0 to Nsc - 1.
For each it feeds the shared ``fft64`` with x[n] = bin(c, d = n) for n = 0 to 11, zero for
n = 12 to 51, and bin(c, d = n - 64) for n = 52 to 63. Bin d thus enters at input d mod 64, so the
peak's phase carries no rotation from the bin order. It reads the bins through ``acc_update`` and
starts a candidate only if the report FIFO will have room for its report. Otherwise it waits
between candidates.

From the 64 outputs (24-bit parts) it takes:

* the power p = I\ :sup:`2` + Q\ :sup:`2`, 48 bits unsigned, and the peak as the largest p, with
  ties going to the lowest bin k,
* the timing (64 - k) mod 64 in samples of 1/240 kHz (4.17 us), because a preamble D samples late
  rotates the product across a hop d by -2 pi d D / 64 and the FFT peaks at k = -D mod 64,
* the phase of the peak, from a vectoring CORDIC, plus 2,560 (5/8 turn) mod 4,096 in format 0,
* detection when p >= threshold x 2\ :sup:`16`, and the power field min(p >> 16, 2\ :sup:`23` - 1).

The CORDIC takes the peak's 24-bit I and Q. If I < 0 it negates both and starts the angle at half a
turn. It then runs 14 iterations with arithmetic shifts: for y >= 0, x += y >> i, y -= x >> i and
z += atan(i), otherwise the opposite signs. The angle table in 1/65536 turn is 8192, 4836, 2555,
1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1. The phase is ((z + 8) >> 4) mod 4096, in 1/4096 turn.
Because only z mod 65536 matters, a 16-bit wrapping angle register is enough, while x and y need
26 bits to hold the CORDIC gain of 1.65 on a 24-bit input.

The phase is the rotation between consecutive groups, so the frequency offset is the phase (taken
between -1/2 and +1/2 turn) over the group spacing. One LSB is 0.17 Hz in format 0 and 0.15 Hz in
format 1.

The format 0 correction comes from the front end's mixer. It turns by 1/128 turn per sample and
runs freely, while the waveform of 3GPP TS 36.211 section 10.1.6.2 restarts its phase in each
group. A format 0 group is 336 samples, so the mixer moves 2.625 turns between groups and each
product carries -0.625 turn, which would read as +268 Hz. Adding 5/8 turn removes it. A format 1
group is 384 samples, exactly 3 turns, and needs no correction.

The threshold is in units of the power field. Because the product shift follows Nrep up to 8
repetitions, a preamble gives about the same peak at 1 to 8 repetitions. From 8 on the shift stays,
so the peak grows with Nrep / 8 and the power field with its square. For example, tones of magnitude
T on all four antennas give a peak near (4 - 1/Nrep) T\ :sup:`2` / 2\ :sup:`16` up to 8
repetitions, so T = 8,192 gives a peak near 4,096 and a power field near 256 (144 at Nrep = 1). At
more repetitions the peak is near (4 Nrep - 1 - gaps) T\ :sup:`2` / 2\ :sup:`19`, where gaps is
the number of group pairs across a 40 ms gap (one at 128 repetitions): T = 8,192 gives a peak near
8,064 and a power field near 992 at 16 repetitions, and 65,280 and 65,025 at 128. A threshold that
detects a preamble at 8 repetitions therefore detects it at every higher count.

Report path
-----------

Each slice has a report FIFO of four 62-bit entries in its own column, and a two-entry stage in
``prd_report``. The stage takes the FIFO's head in every cycle in which both
are valid and the stage's ready register is set. That register is set at a clock edge only when
the stage holds at most one word after the edge, so the stage has room for a word in the next
cycle whatever the arbiter does. The FIFO therefore sees its pop one cycle after the stage's
state through a register, and a stage that is full for one cycle costs its slice one cycle of
pops.

``prd_report`` grants the stages that hold a word in round-robin order (after slice s, the search
starts at s + 1), pops the granted stage, adds the carrier bits and loads a two-entry skid buffer.
The search for a cycle runs one cycle ahead, on the counts that the stages will hold and the
pointer that the arbiter will hold after the coming edge. Its result is registered as the grant
and, in each stage, as one select line per entry, so the word that goes to the skid buffer and the
port is a one-hot AND-OR of the six entries and the carrier bits come from a register. Because the
search sees exactly the state that a search in the same cycle would see, the order of grants is
that of a search on the present counts. An assertion in ``prd_report`` compares the registered
grant with such a search in every cycle, and two more check each stage's select lines against the
grant and its read pointer.

The search reads a stage's next count, which depends on the word its FIFO offers in the same
cycle, so a path runs from each FIFO's head to the select registers of every stage. No path runs
from one slice's FIFO to another's in one cycle, and every path into or out of a slice's column
starts or ends at a register. No multicycle or false path is needed. ``rpt_valid`` and
``rpt_data`` come straight from registers, and ``rpt_ready`` only drives register enables.

Each slice's reports pass through its FIFO and its stage in order, and the arbiter takes each
stage's words in order, so the reports of each carrier keep their order. A slice counts as
holding reports while its FIFO holds one, and the words in its stage leave on the ungated clock.
Three assertions in ``prd_report`` check that no stage takes a word while full, gives one while
empty or counts past two.

Slice control
-------------

A slice is idle when it is not collecting an occasion, has no FFT, tone, correlation or estimator
work pending and its report FIFO is empty. ``busy`` is the opposite and is driven from registers.
The slice's clock gate is enabled by the stored enable, by ``busy`` or by ``test_mode``, so a
disabled carrier keeps its clock until its reports have left.

A packet with enable = 0 acts at once. An occasion still collecting samples is abandoned without
reports, a running estimator pass finishes and its reports go out, and the slice then goes idle
and its clock stops. The other occasion parameters of a packet reach only occasions that start
after it.


Memories
========

Each slice has five macros, fifteen in all.

.. list-table::
   :header-rows: 1
   :widths: 13 21 21 19 13 13

   * - Instance
     - sky130 macro
     - IHP macro
     - Contents
     - Port 0 (RW)
     - Port 1 (R)
   * - ``u_sym_buf``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - one symbol, four antennas, address antenna x 64 + sample
     - sample writes
     - FFT input
   * - ``u_tone_mem``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - two halves of 192 words (48 tones x 4 antennas), current and previous group
     - sum write-back, previous-group reads of the pass
     - sum read, current-group reads of the pass
   * - ``u_acc_mem0``, ``u_acc_mem1``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - bins of candidates 0 to 20 and 21 to 41 (504 words each)
     - clear, write-back
     - update read, estimator read
   * - ``u_acc_mem2``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - bins of candidates 42 to 47 (144 words)
     - clear, write-back
     - update read, estimator read

Each word holds I in bits [15:0] and Q in bits [31:16], two's complement. Every SRAM output is
registered directly, so each path keeps its cycle latency in both kits, and at ss the half-cycle
path after the sky130 falling edge carries only wire.


Throughput and latency
======================

Rate limit
----------

Once a symbol's last word is written, the FFT reads the symbol buffer on port 1 antenna by antenna,
one word a cycle, so the pass takes 256 cycles and word 64 a + s (antenna a, sample s) is read
64 a + s cycles after it starts. The same word is rewritten by beat s of the next symbol. If that
symbol's first beat comes at least 256 cycles after the last one and later beats at least 16
cycles apart, beat s comes at least 256 + 16 s cycles after the symbol's last beat. Because
64 a + s <= 192 + s < 256 + 16 s, every word is read at least 48 cycles before it is overwritten,
and those cycles cover the start of the pass and the four-word transfer.

The 16-cycle spacing comes from the ingress, which sends a beat to its slice as four words, and
from the slice timing, which decides an occasion start four cycles after a beat's first word. It
also leaves the other units enough time: a symbol then lasts at least 64 x 16 = 1,024 cycles, while
its FFT and tone sums finish 340 cycles after its last beat, and the correlation pass of a group
(about 200 cycles) ends long before the next group's first tone sums, which come at least 80 beats
later.

The front end's 416.7 cycles meet both rules. The testbench uses the 16-cycle spacing inside
symbols to run occasions faster than real time, except in the workload run, which keeps the real
rate.

Latency
-------

The limit is 4,000 cycles from the occasion's last beat on the bus to its last report, with
``rpt_ready`` high and all 48 candidates reported.

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Step
     - Cycles
     - Basis
   * - Capture, FIFO write, pointer synchronization, four words
     - 13
     - two ``smp_clk`` periods, two or three synchronizer cycles, four words
   * - Last symbol FFT and tone sums
     - 340
     - 256 reads, about 75 cycles of FFT pipeline, tone write-back
   * - Final correlation pass
     - 200
     - 48 candidates x 4 antennas, with two tone store reads a cycle, plus pipeline
   * - Estimator blocks
     - 3,072
     - 48 candidates x 64 FFT inputs
   * - FFT, power, peak and CORDIC of the last candidate
     - 100
     -
   * - Report FIFO, stage, arbiter and skid buffer
     - 6
     - one cycle for the stage beside the arbiter
   * - Total
     - 3,731
     - 269 cycles (7%) below the limit

Each slice writes one report every 64 cycles, so three slices at once offer three reports per 64
cycles to a port that takes one a cycle, and the port never holds the estimators back. The
testbench measures the worst case in the workload run (``report_latency_cycles``) together with
the lost beats (``lost_beats``), and the figures are recorded in the runs table (runs/).


Size estimate
=============

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Cells
   * - ``fft64`` (63 complex delay words, 6 butterfly stages, 2 complex multipliers)
     - 11,000
   * - ``estimator`` (bin readout, power, peak, CORDIC, threshold)
     - 4,500
   * - ``corr`` (one complex multiplier, antenna sum)
     - 4,000
   * - ``hop_sched``, ``tone_sum``, ``acc_update``, ``slice_timing``
     - 5,400
   * - report FIFO, control, clock gates
     - 2,100
   * - one slice
     - 27,000
   * - three slices
     - 81,000
   * - ``prd_ingress``, ``prd_report``, top control
     - 5,000
   * - total
     - 86,000

About 15,000 of these cells are flip-flops, about 1,900 per scan chain. The cell count of the first
synthesis is recorded against this estimate in the runs table. ``NUM_SLICES`` takes the value in
1 to 3 that comes nearest the planned size in cells and macros together. Each slice carries five
macros, so it stays 3 unless synthesis exceeds the 150,000 cells that one sign-off level takes. If
the count is off the estimate, the planned size is corrected, and the design is neither padded nor
cut.


Floorplan
=========

Outline
-------

The starting utilization is the synthesized cell area (scan flops included) over the core area
outside the macros and their 10 um keep-outs. The estimate gives these areas.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Item
     - Basis
     - mm\ :sup:`2`
   * - Nine 512x32 macros
     - 683.1 x 416.5 um each (LEF)
     - 2.561
   * - Six 256x32 macros
     - 479.8 x 397.5 um each (LEF)
     - 1.144
   * - Keep-outs, 10 um
     - 20 (w + h) + 400 um\ :sup:`2` per macro
     - 0.309
   * - Free area for cells
     - 0.95 mm\ :sup:`2` of cells at 56%
     - 1.696
   * - Core
     -
     - 5.71
   * - Die, 1.6:1, long edge north
     - 3,050 x 1,906 um, with a 10 um margin around a 3,030 x 1,886 um core
     - 5.81

The die stays under the 7 mm\ :sup:`2` limit. The outline is recomputed from the first synthesized
area.

Arrangement
-----------

All 221 pins are on the north edge, which is about 3 mm long. Each macro has pins on all four edges
(port 0 data on one long edge, port 1 data on the other, address and control on the short edges),
so each long edge faces a channel through which its 32-bit buses leave.

* A north band under the pins holds the ingress FIFO under the sample pins, the configuration
  store, the three slice clock gates, and the report port registers under the report pins. Above
  each column it also holds that slice's timing, hop scheduler and report FIFO (about 4,500
  cells), which talk to the ingress and the arbiter.
* The report arbiter's stages, grant and select sit together in the band between the SRAM rows,
  below the middle of the report pins, so that one 64-bit word climbs through the last column's
  channel to the port registers. A channel between a tone store and its stack holds about 256
  tracks, of which the last slice's own nets take about 150, so three slices' report buses would
  not fit there (floorplan trials, section "Release 1.3: the report arbiter below its pins").
* Three slice columns of about 1,010 um, slice 0 to the west. The upper row holds the tone store
  (512x32, turned 90 degrees) beside the symbol buffer and accumulator bank 2 (256x32, stacked). The
  lower row holds accumulator banks 0 and 1 (512x32, turned 90 degrees), with their port 0 edges
  facing a shared 60 um channel (2 x 416.5 + 60 = 893 um).
* The FFT engine and tone logic sit near the upper row, the accumulator and estimator logic near the
  lower row. The symbol buffer sits nearest the ingress, and reports travel north through the
  column's channels. About 110 signals per slice cross the column's north edge.

Channels
--------

The upper row of a column is 416.5 + 479.8 = 896.3 um of macros, so across the 3,030 um core
341 um remain for seven channels, about 49 um each and 29 um after the keep-outs. A 60 um channel
between sky130 SRAMs is known to route, so this is the main risk of the plan. The first placement
trials decide it from the congestion map and the access to the macro pins. If no arrangement
routes at 56%, the outline grows in small steps and the starting utilization is listed as a miss
with its figure.

Global routing decided it against the plan. The outline was tried at 56% in three arrangements,
each judged by a trial global route on the full-size placement with its congestion map and a count
of the nets that cross the upper macro row (see the floorplan run record):

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Arrangement at 3,077 x 1,934 um
     - Die over capacity
     - Worst gcell
     - Crossing nets against tracks
   * - Seven equal upper channels of about 52 um, 60 um between accumulator banks
     - 8%
     - 371%
     - 2,731 against 2,314 (both rows)
   * - Rows swapped, accumulator pairs under the north band with their channel open at both ends
     - 8%
     - 251%
     - 1,048 against 1,611
   * - Five inner upper channels of 65.6 um, 20 um at the core edges, a 180 um band held near the
       columns' density
     - 8%
     - 142%
     - 766 against 1,059, no gcell edge short of tracks

The third arrangement routes globally on the placed design, because the two edge channels stayed
empty in every congestion map and their width went to the inner ones. Its timing does not hold,
though. Repair on the global routes adds about 4,000 buffers and resized cells, and the second
global route then overflows 952 gcell edges in slice 1's channels. Worst setup on the global routes
is -3.7 ns there against -0.34 ns on the wide outline, because nets that the channels can't carry
take detours of up to 4 mm. A step to 3,099 x 1,948 um (6.04 mm\ :sup:`2`, 70 um inner channels)
routes in detail, but ends at -1.68 ns with 219 slew violations before the ECO stage, and with a
slice clock spread of 1.16 ns.

Release 1.0 kept a 3,199 x 2,010 um outline (6.43 mm\ :sup:`2`) with seven 70 um upper channels,
which routed and closed with the core 46.7% full after placement.

Release 1.1 sizes the upper channels by what they carry. The channel between a tone store and its
stack takes the tone store's port 0 (din0, dout0, wmask0 and part of addr0, 72 pins), the west
address edges of the symbol buffer and accumulator bank 2, and both buses that leave the stack
channel. The channel between two columns takes only the next tone store's port 1 (dout1 and addr1,
35 pins). With equal channels, repair on the global routes overflowed the lower end of every
tone-to-stack channel at outlines from 6.23 to 6.38 mm\ :sup:`2`. The three tone-to-stack channels
now get 72% of the width left between the macros and the two channels between columns 28%, the
channels at the core's west and east edges are 20 um, the accumulator banks of a pair stand 150 um
apart, soft blockages cover every channel up to 100 um wide, and the band under the pins is 120 um
deep. Built from 50% starting utilization, this gives the outline below, which routes with no
short gcell edge and meets setup on the global routes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Channel (release 1.1)
     - Width (um)
     - Free after keep-outs (um)
     - Pins on its edges
   * - Tone store to its stack, three
     - 93.4
     - 73.4
     - 72 plus both stack buses
   * - Between columns, two
     - 54.5
     - 34.5
     - 35
   * - Core edges, two
     - 20.0
     - 10.0 (one side)
     - 35
   * - Between the accumulator banks of a pair, three
     - 150.0
     - 130.0
     - two port-0 edges
   * - Beside the accumulator pairs, four
     - 42.3
     - 22.3 (32.3 at the core edges)
     - port 1 of one or two banks

The die is 3,138.6 x 1,972.0 um (6.19 mm\ :sup:`2`, under the 7 mm\ :sup:`2` limit and 3.8% over
the 5.96 mm\ :sup:`2` goal), and the placed core is 52.2% full. At 51 to 56% the same arrangement
left gcell edges short of tracks after repair, or missed setup on the global routes by more than
0.5 ns, so the starting utilization and the die area stay listed misses.

Vertically the band (120 um), the stacked 256x32 pair and its channel (855 um) and the turned
accumulator banks (683 um) leave about 285 um of the 1,950 um core height for the band between the
rows.

Regions
-------

The 56% must hold in every region that a slice's logic uses, not only on average, because a
column at 72% beside a band at 12% would pass as 56% and still not route. With an average cell of
11.0 um\ :sup:`2` (0.95 mm\ :sup:`2` over 86,000 cells):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - Region
     - Free area (mm\ :sup:`2`)
     - Cells
     - Cell area (mm\ :sup:`2`)
     - Utilization
   * - North band, 150 um deep
     - 0.455
     - 18,500
     - 0.204
     - 45%
   * - One column
     - 0.414
     - 22,500
     - 0.249
     - 60%
   * - North band, 120 um deep
     - 0.364
     - 18,500
     - 0.204
     - 56%
   * - One column, with a 120 um band
     - 0.444
     - 22,500
     - 0.249
     - 56%

The first arrangement starts with a 150 um band. Holding 56% in every region calls for a band of
about 120 um, or for moving about 1,500 more cells of each slice from its column into the band, and
the first placement trial settles which. The floorplan check in CI measures each region's starting
utilization, and the first global route's overflow and congestion map are recorded in the runs
table.

In the release 1.1 layout the placed core is 52.2% full, the band 57.5% and the columns 50.1 to
52.1%, all under the check's 62% limit for one region. The release 1.3 layout is built from 53%:
its placed core is 55.5% full, the band 60.6% and the columns 53.3 to 55.9%. Release 1.4 keeps
that placement, clock tree and routing: its layout starts from release 1.3's netlist, and the ECO
stage edits the routed database to the current RTL (42 cells added, the three correlators'
shift_select[2] registers removed from their scan chains), which the equivalence proof checks
against the RTL.

Placement regions
-----------------

Release 1.1 tried a placement region for every unit of a slice. The units and their cell areas
with scan flops, per slice, are the FFT engine (160,000 um\ :sup:`2`), correlator (53,000),
estimator (49,000), slice timing (13,000), report FIFO (11,000), hop scheduler (10,500), tone sums
(10,500), accumulator update (10,000) and the slice's own glue (3,000), about 320,000 um\ :sup:`2`.
The SRAM rows cut a column into three zones. Each unit's region took the share of its zone that
holds the unit's cells at the zone's own density, in pipeline order from west to east: slice
timing and report FIFO in the band, next to the ingress and the report arbiter, the tone sums, hop
scheduler and correlator under the tone store, whose two ports they read, the FFT engine under the
stack, whose symbol buffer it reads, and the accumulator update and estimator between the
accumulator banks. The ingress and report took a strip along their pins.

At 56% the zones outside the channels hold a slice at 60 to 65%, because a fifth of the free area
lies in channels that carry only the SRAM buses. Every plan of regions, including compact regions
round the places that the placer itself chose, routed worse than free placement at the same outline
(up to 31% of the die over capacity against 6%), since the tone store's users sit on both of its
long edges and fixed regions doubled the nets that cross the upper row. The regions stay in the
flow as settings (``REGION_PLAN``, ``ANCHORED_UNITS``), both empty in this release, and the trials
are in the floorplan run record.

Macros are placed by a script that finds them by name and places them from the pin order and the
data flow. Rows next to a macro keep their tap cells (rows shorter than 14 um get none).


Power grid and IR drop
======================

Signals use met1 to met4. met5 carries only VPWR and VGND, as horizontal straps across the die,
whose ends at the west and east edges are the block's supply pins. met4 straps run vertically over
the logic down to the met1 rails of the rows, and the macros' supply rings join the met5 straps
(over a turned macro, the straps lie across its ring's met4 bars).

The limit is 3% per rail. This is the block's own share measured from its supply pins, and the
chip's grid up to those pins has its own share, since the drops add. We derive the grid at the
slow corner, where 3% of 1.60 V is 48 mV.

* Load: about 60 mW of logic (an estimate until the workload run gives activity) and
  9 x 5 + 6 x 3 = 63 mW of macros, all active, 123 mW or 77 mA.
* met5 (0.0285 ohm/sq): 24 straps a rail, 3.0 um wide, 3,050 um long and fed at both ends, each
  carry about 3.2 mA. A uniformly loaded strap fed at both ends drops I R / 8 at its middle, here
  3.2 mA x (0.0285 x 3,050 / 3.0) / 8 = 12 mV. Straps of one rail are about 79 um apart.
* met4 (0.047 ohm/sq): 1.6 um straps every 40 um, each segment 79 um long between two met5 straps
  of its rail. At three times the average logic current density (about 66 mA/mm\ :sup:`2`) a
  segment carries 0.2 mA and drops under 0.1 mV.
* met1 rails (0.125 ohm/sq, 0.48 um) between met4 straps carry under 10 uA and drop about 0.01 mV,
  and the via stacks add about as little.
* A turned 512x32 is crossed by about eight straps of each rail, so its 3.1 mA enters at many
  points.

The met5 straps take nearly all of the drop, about 12 mV of the 48 mV, so the grid has a wide
margin for local hot spots and for the estimate of the logic power. Sign-off measures the
static drop with these macro powers, and the result is recorded in the runs table.


Clocks, gating and scan
=======================

``clk`` enters at the north edge. One clock gate per slice (the kit's integrated gate behind
``clock_gate``) sits in the north band and drives that slice's tree. Inside a slice, the FFT engine,
the correlator, the estimator and the register banks with enables are gated too. The SRAM clock
pins are balanced with the slice's registers, because the half-cycle read path depends on the skew
between a macro and its capture register. ``smp_clk`` has a small tree in the north band.

Scan replaces every flip-flop. Eight balanced chains are stitched by location after a first global
placement, with a lockup latch wherever a chain passes from one clock tree to the other. In
``shift`` one tester clock drives both clock ports. ``test_mode`` opens the slice clock gates
through their test enable and bypasses the reset synchronizers, so reset is controlled from the
pins. The gates of the register banks, which synthesis infers from the enables, take ``scan_en``
on their test enable: they are open during shift and act on their enables otherwise, so that the
netlist keeps the RTL's function whenever ``scan_en`` is 0, with ``test_mode`` high too (capture).
``scan_out`` is tied low in the RTL and connected by the scan step.

Clock tree budgets
------------------

The budgets below hold at the routed design, at ss_100C_1v60 and ff_n40C_1v95, with the sign-off's
extraction. ``make clock-budgets`` checks the ECO stage's clock report against them.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Item
     - Budget
     - Basis
   * - Latest arrival at a register or SRAM clock pin
     - 5.5 ns (ss), 2.2 ns (ff)
     - 5% OCV on the uncommon part of both clock paths
   * - Arrival spread over one slice's registers
     - 0.50 ns
     - the slowest register-to-register class, full cycle
   * - SRAM clock pins against their slice's mean
     - within 0.30 ns
     - the half-cycle read and the macro's input hold
   * - Arrival spread at the port registers
     - 0.10 ns
     - port budgets count from the mean arrival

The budgets come from the timing that the paths must keep. The slice gate is the last point that
all registers of a slice share, at about 1.9 ns at ss. Below it a register sees up to 3.6 ns of
tree, and the derates of 0.95 and 1.05 on that part of the launch and capture paths cost
2 x 0.05 x 3.6 = 0.36 ns of each cycle. Every nanosecond of insertion beyond 5.5 ns would cost
another 0.1 ns. The tone sum and accumulator adders take about 8 ns of logic and wire at ss, so
10.0 - 0.3 (uncertainty) - 0.5 (setup) - 8.0 - 0.36 leaves about 0.8 ns, of which the skew may take
0.5 ns. An SRAM clocked 0.3 ns early or late moves its read data by as much against the 4.0 ns of
the read budget, and a late one needs 0.3 ns more hold delay on about 70 input pins. The port
constraints count the budgets from the mean arrival at the port registers, so their spread is lost
from every port budget and is held to 0.1 ns.

The tree builder aims at 0.15 ns of skew, but routing widens the spread. That limit lies under the
0.5 ns that the builder keeps back for routing, so the builder balances the tree by padding: at 53%
this costs no latency (run c53 in the closure record), while at 57% it took the tree from 4.4 to 6.0
ns at ss (runs f57b and f57). On the final layout of run ``eco-3`` (runs table) the slices spread by
0.35, 0.48 and 0.42 ns at ss, against 0.17 to 0.19 ns after the tree with estimated wires. The
latest registers sit behind the slices' inferred clock gates, whose registers the placer spreads
over up to 800 um of the column, so each such gate drives a subtree of about 1.1 ns that the builder
can't fully balance. Copies of those gates
(``-clone_clock_gates``) halved the spread of slice 0 after the tree, but added 1.1 ns of insertion,
so they are not used.

Synthesis splits the gate of a wide enable into gates of 17 registers each. The report port's
64 data registers and its 64 skid registers came behind eight such gates, placed at their
registers' centroids along some 600 um of the band, and the tree builder padded the whole tree to
the deepest of their eight small subtrees. Ahead of the tree, the gates on the report port's paths
that share their inputs are therefore merged into one per enable (``CLOCK_GATE_MERGE``), which
took the insertion at ss from 5.40 to 4.83 ns after the tree and from 5.89 to 5.31 ns routed
(runs ``n50`` and ``n50m``). Merging every such gate in the design gave 5.17 ns after the tree,
and so it is not used.

After the tree the port registers hang on one gate. The two port registers without a gate
(``rpt_valid`` and the skid buffer's valid) take their clock from the gate's input net through a
chain of delay cells that matches the gate and its subtree. On the routed wires the ECO stage
trims what routing moved: it resizes the last cells of those chains towards the gated registers'
mean, and resizes the clock buffers above a slice's latest pins where the slice's spread or an
SRAM's offset comes within 0.08 ns of its budget, judging each swap over the whole slice because a
larger buffer delays its siblings.


Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Path
     - Budget at ss
   * - SRAM read data to its register
     - 10.0 - 5.0 (falling edge) - 0.6 (access, typical view with 10% derate) - 0.3
       (uncertainty) - 0.1 (setup) = 4.0 ns for wire and skew. An estimate, since the macro has a
       typical view only
   * - Accumulator add and saturate, tone sum add
     - one full cycle, register to register
   * - Sample bus port to its first register
     - 32.55 - 13.0 - 1.0 = 18.5 ns
   * - ``rpt_data``, ``rpt_valid`` from their registers
     - 10.0 - 5.0 - 0.3 = 4.7 ns
   * - ``rpt_ready`` to the skid buffer's enables
     - 4.7 ns
   * - Gray pointers and synchronized bits between the clocks
     - a maximum delay of one core period, so that a Gray code is not sampled with bits from two
       different counts

The SRAM input pins carry a 0.04 ns slew limit in their view that no cell of the kit meets. The
constraints set their own transition limit on those pins, and the sign-off configuration lists them
with that reason. The slack at each corner is recorded in the runs table.


Resets
======

Each reset is asserted asynchronously and released through a two-flop ``reset_sync`` in its own
domain, and each acts alone. A reset must be held low for at least 4 ``smp_clk`` periods.

* A core reset clears the configuration (all slices unconfigured and gated off), the slices, the
  report path and the FIFO read side. Reports in flight are lost.
* A sample reset clears the capture and the FIFO write side, and the FIFO is flushed by the
  handshake above. The synchronized sample reset (``smp_down``) makes each slice abandon a
  collecting occasion and clear ``frame_valid``. The configuration and a running estimator pass
  are kept, and queued reports still go out. No occasion starts until a packet supplies a new SFN,
  because a frame beat lost during the reset would otherwise shift every later occasion by a frame.

An abandoned occasion leaves no trace, because the bins are cleared at each occasion start and
each group's first symbol writes its tones. The outcome at the ports, including the first cycle in
which each port accepts a transfer, is given in the interface document.


Test plan
=========

The specification and the reference model come first. The model generator writes each case into
``tests/cases/NAME/`` as bus events (beats, idle cycles, resets, ``rpt_ready`` changes) and the
expected reports of each carrier in order, with the index of each reported occasion's last beat. The
self-checking testbench is written from this specification, not from the RTL. It drives the events,
matches each carrier's reports in order (the order between carriers is free), and measures the
latency of each occasion from the ``smp_clk`` edge that drove its last beat to the transfer of its
last report. Beats that the specification drops are driven as well, so a beat accepted in error
shows up in the reports. The model has its own self-test (``model/check_model.py``).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it covers
   * - workload
     - three carriers at the front end's rate, occasions back to back, stimulus from the 3GPP
       waveform through the free-running mixer, memories at random contents before the first
       occasion. Measures ``report_latency_cycles`` and ``lost_beats`` and gives the activity for
       power
   * - formats
     - formats 0 and 1 and several repetition counts, timing offsets at several peak bins and known
       frequency offsets checked on the reported phase, from the waveform through the mixer
   * - schedule
     - every period and several starts, the 24-frame period, a first frame beat at an SFN that is
       not a multiple of the period, a start beyond the period, SFN applied at the first frame beat
       after a packet
   * - reconfig
     - a packet during an occasion (only later occasions change), disable during collection and
       during the estimator pass, enable of an unconfigured slice, packets and beats for carrier 3
       and for an absent slice
   * - backpressure
     - ``rpt_ready`` held low across the next occasion start (skipped and counted), estimator
       stalls, a disable while reports are queued
   * - core_reset
     - a core reset alone in mid-traffic, no repeated beat or packet, configuration cleared,
       ``rpt_valid`` low during the reset and in the first cycle after it, a beat in the first
       cycle after the reset (dropped) and at the 8th edge (accepted)
   * - smp_reset
     - a sample reset alone in mid-traffic, configuration kept, no occasion until a new packet,
       queued reports delivered, beats on the first and the fourth edge after the reset dropped;
       then, on another carrier, two starts skipped while reports wait and an occasion that takes
       their count and is abandoned by a sample reset, whose count the next reported occasion
       carries
   * - reenable
     - a carrier disabled while idle and enabled again with a new SFN; then, on another carrier,
       the skipped starts of smp_reset with a disable packet abandoning the occasion
   * - random1, random2
     - random configurations and traffic from two seeds

The bench passes on RTL with both memory mappings, and a project script checks that every report
comes in the same cycle in both. Short project scripts add a scan shift simulation through each
chain and a four-state simulation in which no control output is unknown after reset.

Two wrappers of the bench add probes that the ports can't see. One binds to the slice clock gates
and the memories, and fails a slice clock that runs while its gate is disabled or a memory word
read after a core reset before it is written again. The other binds to each slice's estimator and
fails a block end while no block is in flight in the FFT. Two more benches of their own bind to
the kit's cells as well. ``prd_clock_gate_tb`` counts the pulses behind each slice clock gate: none
may come in ``func`` while the slices are unconfigured, and every slice clock must pulse at each
tester edge in scan shift. ``prd_reset_tb`` asserts the core reset at four points of a correlation
pass and once while reports are queued, and fails if a memory is selected before the next occasion
start, or if ``rpt_valid`` rises after a reset before any new occasion. The report path has a unit
bench of its own (``make report-unit``), written from the report path section above, which runs
six seeds of random offers and back-pressure against a reference of every carrier's words in
order, and ``make report-mutants`` runs it on mutated copies of the arbiter, each of which must
fail it.

A long run (``make long-run``) is kept out of the twelve bench runs because it simulates 4.2
million cycles: one carrier at 128 repetitions, which crosses the 40 ms gap and skips the pair
across it, and one at 64 repetitions, which has no gap. It runs in the four-state simulator in
about ten seconds, in CI.

Branch coverage of the short runs leaves out, among a few others: saturation of the accumulator
bins and of the correlation products, periods of 1,280 and 2,560 ms and starts of 128 ms and
more, the subcarrier wrap of an offset beyond the standard's range, and a lost beat, since the
ingress FIFO never fills at the specified rates. The long run's UEs are 1,200 to 1,800 in
amplitude at 128 repetitions and 2,000 and 2,500 at 64, below the first saturation of the
Correlator's table. ``make weak-run`` runs the bench on the case ``weak128``: one weak noiseless UE
(amplitude 570, delay 10, +85 Hz, candidate 4) at 8 and then at 128 repetitions, with both memory
mappings, every report in the same cycle. Both occasions report timing 10 and phase 482 (5/4,096
turn from the offset's), with power fields 3 and 885. The model's self-test checks the same UE.


References
==========

* 3GPP TS 36.211, *Evolved Universal Terrestrial Radio Access (E-UTRA); Physical channels and
  modulation*, section 7.2 (Pseudo-random sequence generation), section 10.1.6.1 (Time and
  frequency structure) and section 10.1.6.2 (Baseband signal generation).
