Owyhee-PRACH specification
==========================

Owyhee-PRACH is the PRACH front end of a 32T32R radio unit. Eight copies of
one hardened partition, ``prach_part``, each take the sample stream of four
antennas, cut the PRACH sequence out of it, shift it to DC, decimate it to 839
or 139 samples and run a chirp-z DFT on it. The top level, ``prach_top``, feeds
the partitions, reads the chirp and filter tables once for all of them,
sequences the PRACH occasions, holds the AHB-Lite register file and merges the
results into one stream for the fronthaul framer. The kit is ASAP7 and the core
clock is 904.2 ps (1.10594 GHz, 18 times 61.44 Msps, rounded to never be
slower).

Ports, registers, the broadcast protocol, the result format and the resets are
in ``doc/interface.rst``. This note gives the function, the arithmetic that the
reference model (``model/``) reproduces bit for bit, the schedule, the
floorplan and the budgets.

Formats
-------

Sample counts are per antenna at 61.44 Msps. The prefix length comes from the
``CP_LEN`` setting, which software sets to the value below.

.. list-table::
   :header-rows: 1

   * - code
     - format
     - prefix
     - repetitions
     - repetition length
     - N
     - decimation
   * - 0
     - 0
     - 6,336
     - 1
     - 49,152
     - 839
     - 32 (8, then 4)
   * - 1
     - 1
     - 42,048
     - 2
     - 49,152
     - 839
     - 32
   * - 2
     - 2
     - 9,376
     - 4
     - 49,152
     - 839
     - 32
   * - 3
     - 3
     - 6,336
     - 4
     - 12,288
     - 839
     - 8
   * - 8
     - A1
     - 288
     - 2
     - 2,048
     - 139
     - 8
   * - 9
     - A2
     - 576
     - 4
     - 2,048
     - 139
     - 8
   * - 10
     - A3
     - 864
     - 6
     - 2,048
     - 139
     - 8
   * - 11
     - B1
     - 216
     - 2
     - 2,048
     - 139
     - 8
   * - 12
     - B4
     - 936
     - 12
     - 2,048
     - 139
     - 8
   * - 13
     - C0
     - 1,240
     - 1
     - 2,048
     - 139
     - 8
   * - 14
     - C2
     - 2,048
     - 4
     - 2,048
     - 139
     - 8

The repetition length divided by the decimation is B = 1,536 for every long
format and B = 256 for the short ones, and the fractional resampler takes B
samples to N. Format 3 has 5 kHz spacing, so its repetition is a quarter as
long as the other long formats and is decimated by 8 only. A short-format
occasion that starts at symbol 0 of a slot has a prefix 32 samples longer,
which the sequencer marks in ``OCC_START``. Other codes are reserved and start
no occasion.

Occasions in the slot: a short format's occasion spans 2 (A1, B1, C0), 4 (A2),
6 (A3, C2) or 12 (B4) symbols, and ``OCC`` gives the first symbol and the
number of occasions, which follow each other. An occasion that would start
beyond symbol 13 is not placed. A long-format occasion starts at symbol 0 of
its slot. An occasion is held in every slot whose count modulo
(slot period) equals the slot offset. Slots are counted from the first slot
that the sequencer sees after it is enabled and has found symbol 0.

Partition function
------------------

Per antenna, an occasion window starts at the symbol start that follows
``OCC_START``. It starts there even while the previous occasion's tail is
still being taken, because the two never use the chain at the same time. With the prefix length CP (plus 32 where marked), the window's
samples are numbered from the first priming sample: u[i] is the antenna's
sample at window position CP - P + i, where P = 64 for short formats and
format 3 and P = 256 for formats 0 to 2. Sequence sample n of repetition r is
u[P + r·L + n], with L the repetition length. The chain takes u[0] up to
u[P + R·L + T - 1], with R repetitions and a tail T = 64 (short, format 3) or
256 (formats 0 to 2). Chain state from an earlier occasion never reaches a
kept output.

NCO mixer
~~~~~~~~~

The phase is 24 bits and wraps modulo 2^24, which two's-complement addition
gives for free (lecture "Basic Adders and Counters", section "Two's Complement
Wraparound Property"). For sample i the phase is phi_i = i·inc mod 2^24, with
inc the antenna's increment from the occasion's settings copy.

- a = phi_i[23:14]; COS[a] = round(32767·cos(2πa/1024)),
  SIN[a] = round(32767·sin(2πa/1024)), rounding half away from zero.
- mI = uI·COS[a] + uQ·SIN[a], mQ = uQ·COS[a] - uI·SIN[a].
- w = (m + 2^14) >> 15, arithmetic, per component: 18 bits (round half up).

Decimation
~~~~~~~~~~

All shifts are arithmetic (floor). sat18 clamps to [-2^17, 2^17 - 1].

- Stage 1, by 8, 31 taps h1[0..30] (18-bit, sum 2^17, symmetric), output
  y1[j] = sat18((Σ_t h1[t]·w[8j - 15 + t] + 2^16) >> 17) for j ≥ 2.
- Stage 2, formats 0 to 2 only, by 4, 15 taps h2[0..14] (18-bit, sum 2^17,
  symmetric): y2[m] = sat18((Σ_t h2[t]·y1[4m - 7 + t] + 2^16) >> 17) for
  m ≥ 3.
- v[q] is y2[q] for formats 0 to 2 and y1[q] otherwise. Sample v[q] is centred
  on u[D·q], D = 32 or 8, and sequence sample 0 on v[q0], q0 = P/D = 8.

The taps are the sinc 2fc·sinc(2fc(t - c)), with sinc(x) = sin(πx)/(πx)
and c the centre tap, times a Kaiser window of the filter's length: h1 with
fc = 1/16 and beta 5, h2 with fc = 1/8 and beta 4. Each filter is scaled to a
sum of 1 and rounded half away from zero at 2^17, and the centre tap takes the
remainder. They come from ``model/tables.py``, and ``scripts/gen_coef_pkg.py``
writes them into the RTL's coefficient package.

Fractional resampler
~~~~~~~~~~~~~~~~~~~~

Output k (0 ≤ k < N) of repetition r sits at position q0 + r·B + k·B/N of v.

- i = q0 + r·B + floor(k·B / N), rem = k·B mod N,
  mu = (rem·K_N) >> 8 with K_N = floor(2^24 / N) (19,996 for 839, 120,699 for
  139), so 0 ≤ mu < 2^16.
- x_m = v[i-1], x_0 = v[i], x_1 = v[i+1], x_2 = v[i+2].
- a3 = (x_2 - x_m) + 3·(x_0 - x_1); a2 = 3·(x_1 + x_m) - 6·x_0;
  a1 = 6·(x_1 - x_0) - a2 - a3.
- t = a3; t = a2 + ((t·mu) >> 16); t = a1 + ((t·mu) >> 16);
  y6 = 6·x_0 + ((t·mu) >> 16).
- y = (y6·10923 + 2^15) >> 16, then s = sat16((y + 2) >> 2).

This is cubic Lagrange interpolation through four samples, evaluated by
Horner's rule with the factor 6 kept until the end.

Capture
~~~~~~~

The four antennas share one pool of ring space, the 1,024 ring words of both
bank groups, in 64 pages of 16 words. A repetition is written four samples a
word (sample 4w + s in slot s, I in bits 32s + 15 to 32s and Q in bits
32s + 31 to 32s + 16), in ceil(N/4) words (210 or 35), with the unused slots
of the last word zero. It starts on a page of its own, and its word x is word
x mod 16 of its page x div 16, so it takes 14 pages for N = 839 and 3 for
N = 139.

A page is taken when the first word that goes into it is written, and it is
always the lowest-numbered free page. Capture links each new page to the page
before it, so a repetition is a chain of pages, and its descriptor holds the
first page. The engine and the result reads walk the chain in word order and
only ever need the page linked after the current one.

- A page of a block that is sent goes back to the pool as soon as
  ``result_out`` has read its last word for the block, so a block's pages are
  all free a few words before its last word leaves.
- The pages of a dropped or discarded repetition go back by a walk along its
  chain. The walk has two of every four lookup cycles, so it returns two pages
  every four cycles, and 14 pages take at most 28 cycles. Walks go one at a
  time: a discard by a ``DFT_START`` first, then dropped repetitions in
  antenna order, then the repetitions of a flush and stale repetitions at
  the heads of the queues (``doc/interface.rst``, Refused transforms).
- A discard by a ``DFT_START`` starts 2 cycles after the command and waits
  for at most the walk under way, so its pages are back at most
  2 + 28 + 28 = 58 cycles after the command. The partition refuses commands
  until then (``doc/interface.rst``).
- The pages of a dropped repetition wait at most for the walk under way, a
  discard and the walks of three other antennas, so they are back within
  2 + 5 · 28 = 142 cycles. Its antenna is held for that time, which the
  resampler's history of about 576 cycles covers.

A repetition is dropped, and the drop flag set, in three cases:

- Its first sample finds its antenna's queue of four captured repetitions
  full. It writes nothing and leaves no descriptor.
- A word that starts a page finds no free page. It writes no further word,
  its pages go back, and its descriptor is queued as dropped, so that its
  transform slot is kept. The transform runs in step with the other
  partitions and sends no block. Discarding a dropped descriptor returns no
  pages, since they went back at the drop.
- The first sample of a newer window's repetition reaches capture while it
  is still open (below). Its pages go back and its descriptor is queued as
  dropped, as for a missing page.

Each repetition carries the occasion count of the window that holds its first
sample. Every ``OCC_START`` with a known format code takes the next count (8
bits, wrapping) as it reaches the partition, also one that a second
``OCC_START`` replaces or a ``FLUSH`` cancels before its symbol start. The
window that it arms carries that count, so a replaced or cancelled arm
leaves a gap in the counts. All partitions see the same ``OCC_START``
commands, so their counts agree with each other and with the sequencer's
numbering of the occasions that it places. The count travels in the
occasion's copy of the settings and is latched by capture with the
repetition's first sample, so a repetition that ends after the next window
has opened still carries its own count.

The sequencer places no occasion whose window would overlap the repetitions
of the one before, but a symbol start that is marked late on the streams can
make a window open a symbol early, while the previous window of its antenna
still takes samples. The antenna has one chain, so the newer window takes it
from its u[0], and the previous window ends there. The decimator drops the
antenna's work still in its filters, so that the newer window's samples are
those of a chain that starts at its u[0].

- A repetition of the previous window that is complete by then keeps its
  block.
- The repetition of the previous window that is still open is cut when the
  first sample of the newer window's repetition 0 reaches capture. It
  arrives as dropped, so the stale test of ``doc/interface.rst`` applies to
  it: its pages go back and, unless it is stale, its descriptor is queued
  as dropped, so that the command issued for it takes it and sends no
  block. The drop flag is set. The queue-full test for the newer repetition
  counts that descriptor.
- Repetitions of the previous window that had not started are never
  captured. Their commands find the newer window's repetitions at the head
  of the queue and are refused, which sets the overrun flag.
- The newer window's repetitions carry its own occasion count and their own
  numbers.

The framer therefore reads from each header the occasion and repetition
whose samples the block holds, a repetition that was cut leaves a gap in its
occasion's numbers, and the commands of later occasions stay in step.

The pool is sized by format 3 with one lane, whose repetitions write a word
every 1,053 cycles, four times as often as formats 0 to 2:

- When repetition r is queued, its 56 pages are held on the four antennas.
  The 8 free pages cover the first two pages of repetition r + 1 on every
  antenna, and the four antennas take their third pages 33,439 to 33,505
  cycles after the queue point at the pins.
- Antenna 0's transform ends 25,617 cycles after its ``DFT_START``, which
  reaches the partition 12 cycles after the queue point. A 421-word block
  then takes 526 cycles, since a partition sends four words per five cycles
  against its credits, and the top takes blocks whole in round robin with 2
  cycles between them.
- The hand-off starts antenna 1's transform at once. The engine has the
  first claim on every bank, and result reads meet it in every stage, so the
  blocks of a format 3 round take 524 to 974 cycles. The eighth partition in
  that order starts its block 4,684 to 5,052 cycles after the first (4,764 at
  most in the rounds of antenna 0) and has read its fourth page about 230
  cycles later.
- The pages are therefore back about 30,630 cycles after the queue point, some
  2,900 cycles (2.6 µs) before they are needed. With one format 3 occasion
  and the framer held once for 2,000 to 3,500 cycles, starting between 1,200
  cycles before and 5,000 cycles after the first hand-off, no hold of up to
  2,903 cycles dropped a repetition and every hold from 3,014 cycles did. The
  reference model reads only the first block of every round at the
  premultiply's rate, so its blocks leave earlier than the design's, and its
  test keeps every capture decision clear with 3,400 cycles added to every
  block's send.
- The next page that needs a block sent is the sixth, taken 84,127 to 84,193
  cycles after the queue point, which antenna 1's block meets with about
  27,800 cycles to spare.

A framer that holds ``res_ready`` low for longer than that margin during a
format 3 occasion can make repetitions drop, which the drop flag shows. Two
lanes are not slowed this way, because the engine then moves ahead of the
reads.
Formats 0 to 2 write a word every 4,213 cycles, and short repetitions take
three pages, so they keep far larger margins: the pool holds 21 short
repetitions, and back-to-back short occasions hold two per antenna at most.

With 16-word pages and the flush, the page pool took 1,395 cells more than
the four rings, of them 508 registers. We compared pages of 8 words.
Their margin is about 12,300 cycles, but their links take 128 × 7 flops
against 64 × 6, and the free map, the search for the first free page and the
page lookup double with them: about 1,400 cells more, over the 1,500 that we
allow the locked outline. So we use 16-word pages.

Chirp-z transform
~~~~~~~~~~~~~~~~~

With W_N = e^(-j2π/N), the transform gives X[k] = Σ_n x[n]·W_N^(nk) for
k < N, from the N captured samples x[n]. It uses
nk = (n² + k² - (k - n)²)/2:

- c[n] = e^(-jπn²/N), the chirp, and h[m] = e^(+jπm²/N) for m = 0 to N-1,
  h[M - m] = h[m] for m = 1 to N-1, zero elsewhere, and H = FFT_M(h).
- X[k] = c[k] · IFFT_M(FFT_M(x·c) · H)[k], with the inverse FFT scaled by 1/M.

Table entries are 19-bit I and Q:

- chirp: C[n] = round(2^17·c[n]) per component, for n < N;
- filter: with E_H = ceil(log2(max_k \|H[k]\|)), F[p] = round(2^(17 - E_H) ·
  H[bitrev(p)]) per component, for p < M, stored in bit-reversed order.

Twiddles: TW[e] = (round(32767·cos(2πe/2048)), round(-32767·sin(2πe/2048)))
for e < 1024; W_M^t is TW[t·2048/M].

Bank words hold four samples of 16-bit I and Q. With L = log2 M, the engine
runs these phases, one after another. Every value written is 16 bits and the
scaler truncates (shifts right arithmetically). sh is 0, 1 or 2, from the
largest magnitude m of any I or Q value written by the previous phase:
sh = 0 if m < 2^13, 1 if m < 2^14, else 2.

1. Premultiply: for n < ceil(N/2)·2, x'[n] = (x[n]·C[n]) >> 18 per complex
   product, with x[n] and C[n] taken as 0 for n ≥ N. The shift is always 1
   beyond the table's 17 fraction bits.
2. Forward stages s = 0 to L-2, decimation in frequency: pair bit p = L-1-s,
   for every index i whose bit p is 0, j = i + 2^p, t = (i mod 2^p)·2^(L-1-p):
   a' = (a + b) >> sh, b' = ((a - b)·W_M^t) >> (15 + sh). In stage 0 every b
   is 0 (indices at or above N read as 0).
3. Last forward stage (p = 0), filter multiply instead of the trivial
   twiddle: a' = ((a + b)·F[i]) >> (17 + sh), b' = ((a - b)·F[i+1]) >>
   (17 + sh).
4. Inverse stages s = 0 to L-1, decimation in time: pair bit s, for every i
   whose bit s is 0, j = i + 2^s, t = (i mod 2^s)·2^(L-1-s), V = conj(W_M^t):
   u = b·V; a' = (a·2^15 + u) >> (15 + sh), b' = (a·2^15 - u) >> (15 + sh).
5. Postmultiply: for k < N, X_hw[k] = (y[k]·C[k]) >> 18.

Complex products are formed exactly before the shift: (aI + j·aQ)(bI + j·bQ)
gives I = aI·bI - aQ·bQ and Q = aI·bQ + aQ·bI. The block exponent is
E = 2 + the sum of every stage's sh, and X_hw[k]·2^E approximates
X[k]·M·2^(-E_H). The bound on \|a ± b·W\| keeps every value inside 16 bits, so
there is no saturation.

Bank layout
~~~~~~~~~~~

Banks 0 to 3 are group A and 4 to 7 group B. Rows 0 to 127 of every bank hold
the ring pool and rows 128 to 255 the working buffers. Page p lies in group
p[5], and its word w is at bank w[1:0] of that group, row 4·p[4:0] + w[3:2].
Each group's working buffer holds M/4 words: word x is at bank x[1:0], row
128 + x[8:2].

In the working buffer the engine uses these layouts. Natural: word x holds
indices 4x to 4x + 3 in slots 0 to 3. Layout (p, 0), for p ≥ 2: the slot is
{index[p], index[0]}, and the word number is the index with bits p and 0
removed. Each phase reads the layout that the previous one wrote:

.. list-table::
   :header-rows: 1

   * - phase
     - reads
     - writes
   * - premultiply
     - ring words, natural
     - natural, words below ceil(N/4)
   * - forward stage 0
     - natural, words below ceil(N/4) (others are 0)
     - (L-2, 0)
   * - forward stage s, 1 ≤ s ≤ L-3
     - (L-1-s, 0)
     - (L-2-s, 0)
   * - forward stage L-2 and the filter stage
     - natural
     - natural
   * - inverse stage 0
     - natural
     - natural
   * - inverse stage 1
     - natural
     - (2, 0)
   * - inverse stage s, 2 ≤ s ≤ L-2
     - (s, 0)
     - (s+1, 0)
   * - inverse stage L-1
     - (L-1, 0)
     - natural
   * - postmultiply
     - natural, words below ceil(N/4)
     - ring words, natural

Between the two chirp phases every phase reads the working buffer of one
group and writes that of the other, and each cycle the engine reads at most
one word and writes at most one. The premultiply writes the working buffer of
group B for antennas 0 and 1 and of group A for antennas 2 and 3, and with an
odd number of stages in each direction the postmultiply reads that buffer
again. Changing from layout (p, 0) to (p', 0) takes two read words that differ
only in index bit p', and the write assembly turns them into two write words.

A repetition's pages may lie in either group, so the premultiply can read a
ring word from the group it writes, and the postmultiply can write one into
the group it reads. Their bank accesses still never meet. Each step reads its
word, in each of its cycles, so a word is read in 2C cycles in a row, and its
write comes 9 cycles after its last read. In the cycle of the write of word w
the engine reads word w + 3 with one lane and w + 5 with two, which is never
on bank w[1:0]. The reference model checks, for both sizes and lane counts and
with pages in either group, that every phase writes each word of its target
exactly once and that no cycle uses a bank twice.

Schedule
~~~~~~~~

C = 2/LANES, D = 16 (drain), L = log2 M, Q = (M/4)·C, P_N = (N+1)/2.

.. list-table::
   :header-rows: 1

   * - phase
     - length in cycles
     - table pairs
   * - premultiply, from S_pre = 1
     - P_N·C + D
     - (C[2k], C[2k+1]), k < P_N
   * - forward stages 0 to L-2
     - Q + D each
     - 
   * - filter stage, from S_filt
     - (M/2)·C + D
     - (F[2k], F[2k+1]), k < M/2
   * - inverse stages 0 to L-1
     - Q + D each
     - 
   * - postmultiply, from S_post
     - P_N·C + D
     - (C[2k], C[2k+1]), k < P_N

S_filt = 1 + P_N·C + D + (L-1)(Q + D), S_post = S_filt + (M/2)·C + D +
L·(Q + D), and the transform's length is T = S_post + P_N·C + D. Table pair k
of a phase that starts at S is in the partition's input register at cycle
S + 4 + k·C. The odd word of the last chirp pair (entry N) is 0.

.. list-table::
   :header-rows: 1

   * - N
     - LANES
     - S_filt
     - S_post
     - T
     - limit
   * - 839
     - 2
     - 5,717
     - 12,565
     - 13,001
     - 15,000
   * - 139
     - 2
     - 1,239
     - 2,807
     - 2,893
     - 3,200
   * - 839
     - 1
     - 11,257
     - 24,761
     - 25,617
     - 30,000
   * - 139
     - 1
     - 2,333
     - 5,309
     - 5,465
     - 6,400

Four short transforms take 4 × 2,893 = 11,572 cycles with two lanes and 21,860
with one, against a symbol of 36,864. The bench measures the figure from
``DFT_START`` to the last word of the block at the top's output.

Lane count
~~~~~~~~~~

``LANES`` was set from the first synthesis of the partition, to come nearest
the 26,000 cells that the plan estimated. Both values meet every throughput
limit.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells of one partition
     - 839-point lane cycles
     - 139-point lane cycles
     - four short transforms
   * - 2
     - 42,930
     - 26,002 (limit 30,000)
     - 5,786 (limit 6,400)
     - 11,572
   * - 1
     - 36,711
     - 25,617
     - 5,465
     - 21,860

The counts come from the synthesis script at the slow corner with registers
kept, on the same RTL. We use one lane. The lane cycles are the schedule's
transform length times the lane count; the bench's figures add the time for
the block to leave the top.

Size
~~~~

The plan estimated 26,000 cells for the partition and 15,000 for the top.
With one lane the partition synthesizes to 38,950 cells and the top to
29,814, without the partitions, scan or repair, and these are the planned
sizes from here on. ``make cell-counts`` runs the same synthesis with every
module kept (logic is still optimized across their borders) and
``scripts/cell_counts.py`` sums each unit's cells. The sums differ from the
flat counts by up to about 150 cells.

.. list-table::
   :header-rows: 1

   * - partition unit
     - cells
     - registers
   * - ``decim_chain``
     - 10,248
     - 1,705
   * - ``capture_wr``
     - 5,965
     - 1,576
   * - ``bfly_lane``
     - 5,342
     - 692
   * - ``bank_xbar``
     - 5,212
     - 1,559
   * - ``nco_mixer``
     - 2,856
     - 469
   * - ``cp_strip``
     - 1,955
     - 528
   * - ``dft_ctrl``
     - 1,802
     - 465
   * - ``result_out``
     - 1,675
     - 707
   * - ``twiddle_rom``
     - 986
     - 76
   * - ``part_cfg``
     - 714
     - 238
   * - ``smp_in``
     - 493
     - 152
   * - ``cmd_cursor``
     - 203
     - 48
   * - ``prach_part`` itself
     - 1,457
     - 245
   * - total
     - 38,908
     - 8,460

.. list-table::
   :header-rows: 1

   * - top unit
     - cells
     - registers
   * - ``res_collect``
     - 16,149
     - 4,399
   * - ``occ_seq``
     - 4,349
     - 843
   * - ``ahb_regs``
     - 2,820
     - 879
   * - ``smp_pipe``
     - 1,777
     - 888
   * - ``tbl_bcast``
     - 1,645
     - 639
   * - ``top_cfg_spine``
     - 687
     - 334
   * - ``cfg_cdc``
     - 602
     - 215
   * - ``rst_sync``
     - 20
     - 12
   * - ``prach_top`` itself
     - 1,661
     - 10
   * - total
     - 29,710
     - 8,219

The partition's excess over the estimate is mostly in three places. The
decimation chain is a quarter of the partition: its filter sums, the
multiplier shared by the polyphase stages and the cubic resampler are
datapath of 30 to 40 bits. The bank crossbar holds a 128-bit read register
for each bank and the write assembly, about 1,550 registers that the
estimate did not count. Capture holds four 128-bit word assemblies, the page
links, the free map and the queues, about 1,580 registers.

At the top, half the cells are the result path. Each partition has a
four-word buffer of 65-bit words, and the spine carries the words through
register slices with registered ready, which adds up to about 4,400
registers. The sequencer, the register file and the sample pipeline's 36-bit
stages take most of the rest.

Sequencer and transform order
-----------------------------

``occ_seq`` follows stream 0 as seen after the centre stage of ``smp_pipe``,
through a parse register of its own. It counts antenna-0 words (samples) and takes a symbol start from
a good antenna-0 word with the symbol-start bit set. A word with bad parity
counts for the antenna that the order predicts, as in a partition, so a bad
antenna-0 word is still a sample.

- Lock. After ``CTRL[0]`` is set, the sequencer measures the distance between
  symbol starts. When it measures 2,224 samples, the symbol that began at the
  later start is symbol 1 of slot 0. From then on it predicts each symbol start
  (2,224 samples after the start of symbol 0, 2,192 after any other), counts
  symbols 0 to 13 and slots from 0, and treats stream symbol starts as in
  ``doc/interface.rst`` (ignored and counted as a slip where they disagree,
  followed after two agreeing slips). An occasion already placed opens its
  window at the next symbol start that the sequencer takes, so it follows
  such a move. Clearing ``CTRL[0]`` stops it and drops
  the lock, and no new command is issued; transforms already queued still run.
- Occasions. With settings period Pd, offset O, first symbol F and count K, an
  occasion starts in slot s at symbol F + j·Dsym (j < K, short formats, Dsym
  from the format table) or at symbol 0 (long formats, F and K ignored)
  whenever s mod Pd = O. An occasion is skipped if it would start before the
  previous occasion's prefix and repetitions have ended. The previous
  occasion's tail may run on into the next occasion's prefix, because the
  chain of the next occasion starts only CP - P samples (at least 152) into
  its window, after the tail (T = 64 for short formats) has ended. An
  occasion is also skipped if its chain would start before the previous
  occasion's tail has ended, which only a long format followed by a short one
  can cause.
- ``OCC_START`` for an occasion is issued 32 samples after the start of the
  symbol before it (for symbol 0 that is symbol 13 of the slot before), so
  that it reaches every partition after that symbol's own start and before
  the occasion's first symbol starts. So the first possible
  occasion is at symbol 2 of slot 0. The long-prefix bit is set for a short
  format that starts at symbol 0. Where a commit is pending at that point, the
  occasion is placed with the pending settings, ``OCC_START`` carries the apply
  bit, and the pending settings become current in the sequencer too. Without
  any commit since the core reset, no occasion is started.
- Settings hold. The sequencer takes the settings it places an occasion with
  in the cycle before its decision, and each partition applies its pending
  copy when the ``OCC_START`` reaches it, 9 cycles after the decision. A
  configuration write leaves ``cfg_cdc`` 2 cycles before it reaches the
  sequencer's pending copy and 4 cycles before it reaches a partition's, so
  one that left in the 8 cycles from 2 before the decision to 5 after it
  would reach only the partitions in time. The sequencer therefore raises a
  hold at the antenna-0 sample before the decision sample, at least 4 cycles
  ahead, and keeps it until 6 cycles after the decision sample, and
  ``cfg_cdc`` passes no configuration write while it is high. Every write
  then lands on the same side of the occasion start in the sequencer and in
  all eight partitions. The hold is released if no sample comes within 63
  cycles, so that a stopped stream cannot stall the bus, and the decision
  then waits for the next sample, which raises the hold again; its
  ``OCC_START`` comes a sample late.
- Transforms. The window of an occasion opens at the start of its first
  symbol. For repetition r the sequencer queues the four antennas'
  transforms, in order 0 to 3, once CP' + (r + 1)·L + T + 32 samples of the
  window have passed (CP' includes the extra 32 samples where marked). It issues
  each ``DFT_START`` when the previous transform's length T_dft has passed, the
  first one at once. The queue holds 16 jobs; a job that does not fit is lost
  and sets ``STATUS.SYNC_SLIP``.
- Disable. Clearing ``CTRL[0]`` drops the placed occasion and every job
  still queued, and the sequencer sends one ``FLUSH``. The count that spaces
  the ``DFT_START`` commands runs on, because the last transform issued may
  still be running. A core reset clears the sequencer and the partitions
  together and sends nothing.

The partitions keep, per antenna, a queue of captured repetitions and a
cursor that names the repetition for which the antenna's next ``DFT_START``
was issued. A ``DFT_START`` takes the oldest repetition only if it is that
one, also to discard it. The sequencer issues exactly R ``DFT_START``
commands per antenna for every ``OCC_START`` that it sends, in order, unless
``CTRL[0]`` is cleared or a job is lost, and it never places an occasion
with a reserved format code. With legal settings at most 8 jobs wait in its
queue of 16, after a long-format occasion followed at once by a short one,
so no job is lost. The rules that keep commands and queues in step are in
``doc/interface.rst`` (Refused transforms). The bench measures
``dft839_cycles`` and ``dft139_cycles`` from the cycle in which a repetition's queue condition is met
at the pins to the last word of that repetition's first block at the top's
output, and ``symbol_cycles`` to the last word of its last block, worst over
the repetitions checked. With eight partitions in lockstep the blocks of one
repetition queue at the single output, so the first block measures one
antenna's transform and the last one the whole repetition.

Top units
---------

- ``ahb_regs``: AHB-Lite slave and register file on ``hclk``.
- ``cfg_cdc``: three four-phase handshakes from ``hclk`` to ``clk``
  (configuration writes, table writes, status reads). Held data is loaded from
  the ungated clock through a multiplexer that is blocked during either reset.
  A configuration write waits while the sequencer's settings hold is high.
- ``occ_seq``: symbol tracking, slot and occasion counting, commit, the
  settings hold, issue of ``OCC_START`` and ``DFT_START``.
- ``tbl_bcast``: the table address register, ``u_tbl0`` (even entries) and
  ``u_tbl1`` (odd entries), read register, centre spine register and one pair
  register per partition pair; with the partition's input register that is 5
  cycles at every partition.
- ``smp_pipe``: input registers at the south edge and spine stages, the same
  depth for all eight streams.
- ``res_collect``: a four-word buffer per partition that returns credits,
  register slices with registered ready along the spine, round-robin
  arbitration by whole block and a skid buffer at the north edge.
- ``rst_sync``: reset synchronizers for both domains.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a 5:3 rectangle with its long side on the spine and every
port on its east edge. Its size follows the first synthesis: the cells, taps
and the ten memories (11,798 um2) fill 52% of the core. With one lane that
gives 146.6 x 244.4 um (part-place-6, 52.2%).

- Bank group A (``u_bank0`` to ``u_bank3``) stands along the north edge and
  group B (``u_bank4`` to ``u_bank7``) along the south edge, each bank 16.7 um
  wide and 84 um tall. In each group the banks form two facing pairs (MY
  beside R0 in A, R180 beside MX in B), so that their pins meet in a channel,
  which is 19.8 um wide (at least 12 um is needed). Read data pins are at the
  end nearest the lane strip.
- The strip between the groups, 74 um tall, holds the lane, the twiddle ROM,
  the engine control and the read select. It is placed at a lower density
  to leave room for the later rounding change.
- The east band, 38 um wide, holds the ports, the front end from
  ``smp_in`` to ``capture_wr`` with both history memories, ``result_out`` and
  ``part_cfg``.
- Each bank's read registers are placed beside its read data pins, all within
  5 um (the floorplan check holds them to 10 um).
- Signals route on M2 to M6. Every third M6 track (0.192 um apart) is kept
  free for the top. The grid has M1 rails, M5 straps over cells and memories
  that reach the memories' M4 pins, and M6 supply wires of minimum width
  (0.032 um), four to a strap, which are the partition's supply pins.

Top
~~~

The die follows from the partition: four pairs stacked with 10 um channels,
a 40 um spine between the west and east columns, and a 5 um margin. With the
partition above that gives 343.2 x 1,017.6 um (top-place-3, channels
9.86 um). Pair k holds ``u_part(2k)`` on the west, R0, and ``u_part(2k+1)``
on the east, MY, so both face the spine. The two table macros are stacked in
the spine between pairs 1 and 2. The AHB register file and the result skid
buffer are fenced at the north end and the sample input registers at the
south end. The top routes to M7; M8 and M9 carry power, fed from micro-bumps
on a 40 um checkerboard with 16 um pads, and reach the partitions' M6 supply
wires through M7.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - value
     - derivation
   * - period and margins
     - 904.2 ps, 27 ps setup and 8 ps hold uncertainty, 5% derates, 10% on
       memories with only a typical view
     - the specification
   * - partition ports
     - 300 ps inside the partition, 604.2 ps to the top
     - both sides registered; the top's spine stage drives about 420 um in
       the longest case, which placement timed at +160 ps or better
   * - broadcast
     - 5 cycles from the table address register to every partition's input
       register
     - address register, macro, read register, centre spine register, pair
       register, partition input register; the longest hop is about 420 um
   * - bank read
     - 218 ps access plus 10% into a register within 10 um
     - leaves about 600 ps of the cycle
   * - scaler to bank write
     - 200 ps of setup slack kept at the slow corner
     - the later round-half-to-even change adds about 150 ps (DR-8); placed
       slack is +616 ps (part-place-6)
   * - static drop
     - 1.0% inside the partition, 2.0% at the top
     - the two add up to the 3% per rail
   * - memory power
     - 3.0 mW per 256x128, 1.5 mW per 128x64, 4.0 mW per 2048x39
     - the specification; sign-off adds its setting to the Liberty's own
       power

Clocks, resets and test
-----------------------

Every register resets synchronously to the synchronized reset of its domain,
with these exceptions. The first two stages of each reset synchronizer clear
asynchronously, and its last stage has no reset. The held data of ``cfg_cdc``
has no reset and loads only through a multiplexer that is closed in reset.
The AHB slave's bus registers (``hreadyout``, ``hresp`` and the flags of the
data phase) have no reset either: each is loaded from ``htrans``, ``hsel`` and
``hready`` in every cycle, which a master holds idle during reset, so
``hreadyout`` is high and ``hresp`` low from the fifth ``hclk`` edge of every
reset on, also at power-up (interface, Clocks and resets). With the address of
the data phase, which takes a transfer ahead of its reset, they record a
transfer before the register file leaves reset.
Clock gates (``clk_gate``, an ICG with test enable) are held open while their
domain's synchronized reset is asserted, so every flop sees the reset edges.
Full scan: flops are replaced by scan flops after the floorplan and stitched by
location after global placement, eight chains per partition and sixteen at the
top, each chain in one clock. ``test_mode`` turns every clock gate on and takes
the reset synchronizers out of the chains' way.

At the top, chains 0 to 14 run on ``clk``. Each holds about 480 of the top's
flops and four or five partition chains, so that all 64 partition chains are
used, with two top flops at each end beside the chain's ports. Chain 15
holds the 979 flops on ``hclk`` and no partition chain, and its ports take
the AHB interface's budgets. The ports of chains 0 to 7 are on the south
edge and those of chains 8 to 15 on the north edge, each half near its
partitions, because the wire from a partition's last flop to the port has
only the test budget less the partition's clock latency.

Partition units
---------------

Every input and output port of ``prach_part`` is registered in
``prach_part.sv``; the units below see the registered signals. ``rst_n`` here
is the partition's port, already synchronized.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``smp_in``
     - parity check, antenna order and tag check, group symbol start (a
       four-word delay so that a symbol start seen on any good word of a group
       applies to the whole group), zeroing of bad words, error pulses
   * - ``cp_strip``
     - per-antenna window position from the symbol start after an arm, the
       occasion's settings copy and the count that each arm takes, selection
       of u[0] to u[P + R·L + T - 1], repetition boundaries, end of windows
       at a flush or at a newer window's u[0]
   * - ``nco_mixer``
     - phase accumulators and the complex mixer, one antenna at a time
   * - ``decim_chain``
     - stage 1, stage 2 and the resampler, history in ``u_hist0`` (stage 1)
       and ``u_hist1`` (stage 2 and the resampler's four samples); a first
       sample drops its antenna's work still in the filters
   * - ``capture_wr``
     - word assembly, the page pool (links, free map, first free page), drop
       rule, return of the pages of dropped and discarded repetitions, the
       queue of captured repetitions per antenna (4 deep), the match and
       stale tests against the cursors, pops of stale heads, flush,
       next-page lookups
   * - ``cmd_cursor``
     - the list of arms whose commands are due (4 deep) and each antenna's
       cursor
   * - ``dft_ctrl``
     - decodes ``DFT_START``, refusal and discard, runs the schedule, address
       generation along the repetition's pages, block exponent, table word
       timing, hands finished jobs to ``result_out``
   * - ``bfly_lane``
     - complex multiplier, add and subtract, scaler; LANES copies
   * - ``twiddle_rom``
     - two twiddles a cycle
   * - ``bank_xbar``
     - the eight ``bank_ram``, read registers, read select, write assembly,
       arbitration of engine, capture and result accesses
   * - ``result_out``
     - job queue, header, reads of result words along the pages, return of
       each page after its last read, credits
   * - ``part_cfg``
     - pending and current settings, decode of ``OCC_START``, status flags

Signals between the units (widths in brackets):

- ``part_cfg`` to ``cp_strip``: ``occ_arm`` (one-cycle pulse), ``occ_long_cp``,
  ``cur_format[3:0]``, ``cur_cp_len[15:0]``, ``cur_nco_inc[4][23:0]``; the
  current settings are valid in the cycle of ``occ_arm`` and ``cp_strip`` and
  ``nco_mixer`` copy them then.
- error pulses to ``part_cfg``: ``err_parity``, ``err_sequence`` (``smp_in``),
  ``err_drop`` (``capture_wr``), ``err_overrun`` (``dft_ctrl``).
- ``capture_wr`` to ``bank_xbar``: ``cap_req``, ``cap_addr[10:0]`` (group,
  bank[1:0], row[7:0]), ``cap_data[127:0]``; ``cap_gnt`` back in the same
  cycle. A request is held until granted.
- ``capture_wr`` to ``dft_ctrl``: per antenna the head of the repetition queue,
  ``desc_match[4]`` (registered: the head is the repetition for which the
  antenna's next command was issued), ``desc_page[4][5:0]`` (first page),
  ``desc_long[4]``, ``desc_occ[4][7:0]``, ``desc_rep[4][3:0]``,
  ``desc_dropped[4]``; ``desc_pop`` with ``desc_pop_ant[1:0]`` removes it,
  and ``desc_discard`` with it returns its pages. ``discard_busy`` is high
  from that pop until the discarded repetition's pages are back.
- ``cp_strip`` to ``cmd_cursor``: ``arm_taken`` (pulse, an arm with a known
  format code) and ``arm_reps[3:0]`` (its R). ``occ_count[7:0]``, the count
  that the next arm takes, goes to ``cmd_cursor`` and ``capture_wr``.
  ``cmd_cursor`` decodes ``DFT_START`` from the partition's input register
  and gives ``capture_wr`` per antenna ``cur_behind[4][2:0]`` (the cursor's count is
  ``occ_count`` less this, and 0 means no arm is due), ``cur_rep[4][3:0]``
  and ``cmd_seen[4]`` (a command with an identity since the flush).
- ``flush`` is decoded from the partition's input register and goes to
  ``cp_strip``, ``cmd_cursor`` and ``capture_wr``. ``cp_strip`` gives
  ``next_occ[7:0]``, ``occ_count`` after this cycle, which ``capture_wr``
  keeps at a flush to mute samples of earlier arms still in the chain.
- page lookups: ``dft_ctrl`` gives ``eng_page[5:0]`` and ``result_out``
  ``rd_page[5:0]``, and ``capture_wr`` answers with ``eng_next_page[5:0]`` and
  ``rd_next_page[5:0]``, registers that hold the page linked after the one
  asked for. The lookup serves one client a cycle in turn (engine, result
  reads, then two cycles for the return of pages), so an answer is valid at
  most 4 cycles after the page asked for changes, and a client moves to the
  next page no more often than every 16 words.
- No page is named by a client once it is free. ``result_out`` loads
  ``rd_next_page`` into ``rd_page`` in the cycle in which the read of a page's
  last word is granted, so ``rd_page`` has moved on when ``rel_valid`` rises,
  a cycle before the page is free. After a block's last page ``rd_page`` is
  not used until the next block loads it.
- The engine walks only the pages of the repetition that its command took,
  and they go back only through ``result_out`` after the transform, or by a
  discard, in which no transform runs. A dropped repetition's transform may
  read pages that another repetition has taken since, but it writes nothing
  to the ring.
- Capture stops taking words of a dropped repetition before its walk
  starts. A word already in its output register is written before any later
  capture word, so it never lands on a page that capture has taken again.
- ``dft_ctrl`` to ``result_out``: ``job_valid`` (pulse), ``job_ant[1:0]``,
  ``job_page[5:0]``, ``job_long``, ``job_occ[7:0]``, ``job_rep[3:0]``,
  ``job_exp[5:0]``.
- ``result_out`` to ``bank_xbar``: ``rd_req``, ``rd_addr[10:0]``, ``rd_gnt``
  in the same cycle; ``rd_valid`` and ``rd_data[127:0]`` exactly 3 cycles
  after the granted cycle.
- ``result_out`` to ``dft_ctrl``: ``job_full``, high while four finished
  blocks wait, or three wait and ``job_valid`` is high; a ``DFT_START`` is
  then refused and its repetition discarded.
- ``result_out`` to ``capture_wr``: ``rel_valid`` (pulse) and ``rel_page[5:0]``
  in the cycle after the read of a page's last word for its block is granted.
  The page is free from the next cycle.
