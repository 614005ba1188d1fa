Specification of fpr_engine
===========================

The engine drives the rows of a 126 by 96 capacitive array with spread-spectrum
codes, deconvolves the column samples into pixels, corrects every pixel with
its own offset and gain, and hops once per frame to the quietest of eight code
sets. It is one flat hard macro in IHP SG13G2 with six SRAM macros of the kit.
The datapath runs on ``core_clk`` at 100 MHz; only the AHB-Lite front end runs
on ``hclk`` at 50 MHz. Ports and registers are in the interface manual.

The number of MAC lanes, P, is the top parameter ``LANES``. It takes one of 9,
11, 13, 16 and 21, because the values in between shorten no column. The value
is chosen after the first synthesis (see the synthesis trial run record).

Frame schedule
--------------

A frame is BANDS bands (1 to 12), then a listen slot when LISTEN_EN is 1, then
a gap of FRAME_GAP core cycles. A band and the listen slot each have 63 chips
of CHIP_PERIOD core cycles. Band b drives row group b mod 2 and column band
b / 2, so 12 bands cover the array.

Setting RUN starts the row sequencer at a frame boundary. At every frame
boundary the hop controller first decides the active code set and loads what is
missing (see Code sets), and the frame's first chip waits for that. The
sequencer then samples BANDS, LISTEN_EN, CHIP_PERIOD and FRAME_GAP for the
frame. After the gap the next boundary follows, or the sequencer stops if RUN
is 0.

At chip k of a band, row r is driven with bit a[(k - r) mod 63] of the active
set's sequence a, where 1 stands for +1. The drive word is held for the whole
chip. ``afe_row_strobe`` is high in the chip's first cycle, together with
``afe_row_band_start`` on chip 0 of every band and of the listen slot, and
``afe_row_frame_start`` on chip 0 of band 0. In the listen slot
``afe_row_park`` is 1 and the drive word is 0.

The AFE returns the four beats of each chip within 64 core cycles of its strobe
(interface manual, AFE timing). Since FRAME_GAP is at least 80 cycles, the last
beat of a frame arrives before the next frame is strobed.

Ingress and band buffers
------------------------

Beats are registered at the port. A beat with the band mark starts a band or
the listen slot. A beat that also carries the frame mark starts band 0; any
other band mark starts the band after the previous one. After a core reset,
beats are ignored until the first frame mark. With BANDS = B, band indices 0 to
B - 1 are bands and index B is the listen slot when LISTEN_EN is 1. Beats of a
higher index belong to no band and are discarded.

Beat j of chip k of a band is written to word 4k + j of one of two 256 x 48 band
buffers, so a band fills words 0 to 251. A band is complete with its 252nd
beat, and the buffer is then handed to the decoder. The buffers alternate: a
band takes a buffer that is neither being written, waiting for the decoder nor
being read by it.

Listen-slot beats go to the monitor and are never stored.

Malformed and dropped bands
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each case below sets its bit in FLAGS and counts in its counter.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Action
   * - A band mark arrives before the current band's 252nd beat
     - The band is dropped whole (SHORT). The mark starts the next band as usual.
   * - Beats past the 252nd, before the next mark
     - Discarded; the band or slot counts once (LONG). The band itself is kept.
   * - Beats before the first frame mark after reset, or of a band index above the frame's bands and slot
     - Discarded, each beat counts (UNMARKED).
   * - A band starts while both buffers are held
     - The band is dropped whole (OVERRUN).
   * - The listen slot is closed before its 252nd beat, by a mark or by the slot timeout
     - Scores discarded, active set kept (LISTEN_SHORT).

No other band is dropped.

Decoder
-------

The decoder takes complete buffers in order and computes, for each of the 16
columns c and each row r of the band, the 28-bit two's complement sum

    y[r][c] = sum over k = 0..62 of x[k][c] * h[(k - r) mod 63]

where x[k][c] is the signed 12-bit sample of chip k and h is the signed 10-bit
inverse kernel of the set that the band was driven with.

P lanes each own one row per pass. A column takes ceil(63 / P) passes. Pass p
streams, at step t = 0 to 62, the sample of chip (pP + t) mod 63, broadcast to
every lane together with the kernel rotated by one tap per step. Lane i always
takes tap i of the rotating register, which holds h[(t - i) mod 63] at step t,
and so computes row pP + i. A row above 62 in the last pass is dropped before
the scaler. Passes, columns and bands follow each other with no idle cycle, so
a column takes 63 x ceil(63 / P) cycles and a band 16 times that (4,032 cycles
at P = 16, 3,024 at P = 21).

A lane has three register stages: the broadcast sample with the lane's own
coefficient register, the product register (12 x 10 bits signed), and the
28-bit accumulator. Each lane's product and accumulator registers sit behind
their own clock gate, open only while the lane has work, and the multiplier
inputs hold their values when idle.

Scaling
~~~~~~~

Every finished lane sum is shifted right by SHIFT (0 to 15, sampled at the
band's start), rounded half up and saturated to signed 16 bits by one shared
scaler:

    d = sat16((y + 2^(SHIFT-1)) >> SHIFT) for SHIFT > 0, d = sat16(y) for SHIFT = 0

where >> is an arithmetic shift (floor). The order of results is band, then
column, then row.

Correction
----------

Each pixel d is corrected with its offset o (signed 8 bits) and gain g
(unsigned Q1.7) to

    pixel = sat[0, 4095]((( d - 64 o ) g + 64) >> 7)

with >> an arithmetic shift, which rounds the quotient by 128 half up.

The calibration memory is three 1024 x 64 macros, 3,072 words. Word
256b + 16c + r/4 (integer division) holds rows r to r + 3 of column c of band b:
pixel r mod 4 lies in bits 16i + 15 to 16i, offset in the low byte and gain in
the high byte. Bands 0 to 3 are in the first macro, 4 to 7 in the second and 8
to 11 in the third. The slot of row 63 is unused.

The words of a pass's rows are read during the pass, starting at its step 32,
into a prefetch buffer, so the 7.3 ns read of the macros is never on the pixel
path. The host's accesses to the calibration memory take the cycles that the
prefetch leaves free.

Monitor and hop rule
--------------------

During the listen slot the monitor takes the sign of every sample (zero counts
as positive). Correlator s (0 to 7) keeps, for each column c, the 7-bit sum of
sign(x[k][c]) x a_s[k] over the slot's chips k = 0 to 62, with a_s[k] = +1 for
bit 1 and -1 for bit 0 of set s's sequence. When the slot's 252nd beat has been
taken, the score of set s is the sum of the 16 absolute column sums (0 to
1,008), written to SCORE s.

The slot closes incomplete when a band mark arrives before its 252nd beat, or
at the next frame boundary (the end of the gap) if it is still open then. Its
scores are discarded and LISTEN_SHORT is set.

At a frame boundary that follows a complete slot, with HOP_FREEZE at 0, let q
be the set with the lowest score among the sets whose SET_VALID bit is 1 both
now and when the monitor fetched the sequences (the lowest index on a tie). The
active set becomes q when q differs from it and score(q) + HYSTERESIS <
score(active). The active set's own score is used even when its SET_VALID bit
is 0, and with no valid candidate the active set stays. A forced set (FORCE) replaces this decision when its SET_VALID
bit is 1; otherwise the force is rejected and the rule above applies.

Code sets
---------

The 1024 x 16 code table holds eight sets of 128 words. In set s, word
128s + j holds kernel tap h[j] in bits 9 to 0 (two's complement; bits 15 to 10
are ignored) for j = 0 to 62, words 128s + 64
to 128s + 67 hold the sequence (chip k in word 128s + 64 + k/16, bit k mod 16),
and the rest are spare.

The row sequencer drives from its own copy of the active sequence, and the
decoder uses its own kernel register, loaded through a shadow register. Each
copy has a loaded flag. Both flags are cleared by a core reset, by a change of
the active set and by any host write into the active set's 128 words.

At each frame boundary, after the decision, and only if the active set's
SET_VALID bit is 1:

1. the sequence is read (4 words) if its flag is clear,
2. the kernel is read into the shadow (63 words) if its flag is clear, once no
   stored band that still waits for the decoder needs the shadow's present
   contents,
3. the frame starts,
4. the monitor reads the sequences of all eight sets (32 words) and notes which
   sets are valid.

The table port is shared in this order of priority, the host last. A kernel
loaded at a boundary is used from the first band of that frame that is stored:
the decoder moves the shadow into the rotating register when it starts that
band. Bands stored before keep the previous kernel. A frame therefore always
uses a sequence and a kernel from the same table contents, and a set whose
SET_VALID bit is 0 is never loaded and never hopped to.

With the loads of 67 words (about 75 cycles with the read latency) inside the
frame gap of at least 80 cycles, a set change does not delay the next frame.

Clocks, resets and modes
------------------------

``core_clk`` and ``hclk`` are asynchronous. The only crossing is the host
handshake: a request toggle from ``hclk`` and an acknowledge toggle from
``core_clk``, each through a two-flop synchronizer, with address, write data,
read data and the error bit held stable while they cross. The core copies the
address and write data into its own registers as soon as it sees a new
request, and the host side holds the read data from the acknowledge until its
next request. Two levels also cross to ``hclk``: core ready (the core domain
is out of reset) and link ready (the core side of the link is out of reset).

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Synchronized to ``core_clk`` in both edges, so no macro input or register changes between clock edges when it asserts. Every core register is cleared: configuration, counters, flags, scores, active set (0), loaded flags, buffers and pipelines. Macros are deselected; their contents are kept. Row outputs and ``pix_valid`` go low. The host port answers ERROR until it has seen core ready again. A transfer in flight ends with ERROR. Ingress ignores beats until the first frame mark.
   * - ``hresetn``
     - The AHB-Lite side is reset at once: ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY. The core side of the link is reset on ``core_clk`` through its own synchronizer and cancels an access it has not performed yet. The rest of the core runs on. After the reset, a transfer is accepted and waits until link ready is seen.
   * - both
     - Both of the above.

Each reset must be held for at least 80 ns with both clocks running, which is
four ``hclk`` cycles and eight ``core_clk`` cycles. That covers the two-flop
synchronizers, one cycle to clear, and the two ``hclk`` cycles that the host
port needs to see core ready fall. ``hresetn`` must be released on a rising
edge of ``hclk``, as AHB-Lite requires; its release is timed as recovery and
removal.

Modes
~~~~~

In ``func`` mode ``scan_mode`` and ``scan_en`` are 0. In ``shift`` mode both are
1 and both clocks run at 25 MHz: ``scan_mode`` bypasses the reset synchronizers
and ``scan_en`` opens every clock gate. There are four ``core_clk`` chains and
one ``hclk`` chain, so no chain mixes clocks.

Latency and throughput
----------------------

The latency from the last beat of a band at the port to its first pixel at the
port is at most 80 core cycles when the decoder is idle.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - beat register, band complete, first buffer read
     - 2
   * - buffer read and capture
     - 1
   * - sample select and broadcast, coefficient
     - 1
   * - product
     - 1
   * - 63 accumulates
     - 63
   * - hold and scale
     - 2
   * - correction (offset, multiply, round and saturate)
     - 3
   * - output register
     - 1
   * - total
     - 74

Full load is the shortest chip that the decoder sustains, 16 x ceil(63 / P)
cycles (64 at P = 16, 48 at P = 21): bands then arrive as fast as they are
decoded, and the first pixels of consecutive bands of a frame are exactly
1,008 x ceil(63 / P) cycles apart with no band dropped. Partial load is
200-cycle chips (500 kHz), one band and one listen slot.
