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
beats are ignored until the first frame mark. The first beat taken after a
core reset is the one at the third rising ``core_clk`` edge at which
``core_rst_n`` is seen high, the edge at which ``afe_row_park`` rises. With
BANDS = B, band indices 0 to B - 1 are bands and index B is the listen slot
when LISTEN_EN is 1. Beats of a higher index belong to no band and are
discarded.

Beat j of chip k of a band is written to word 4k + j of one of two 256 x 48 band
buffers, so a band fills words 0 to 251. A band is complete with its 252nd
beat, and the buffer is then handed to the decoder. The buffers alternate: a
band takes a buffer that is neither being written, waiting for the decoder nor
being read by it. A buffer is free again from the cycle after the decoder's
last read of it, 1,008 x ceil(63 / P) - 74 cycles after the edge that puts its
band's first pixel on the port.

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

A band dropped for OVERRUN counts nowhere else, even when a mark cuts it
short. No other band is dropped.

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
28-bit accumulator. Each lane's coefficient, product and accumulator registers
sit behind their own clock gates, open only while the decoder runs, and the
multiplier inputs hold their values when idle. A lane whose row is dropped in
the last pass still runs, since the gates are shared by all lanes.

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
at the next frame boundary if it is still open then. Its scores are discarded
and LISTEN_SHORT is set. When RUN is 0 at the end of the gap, an open slot
closes at the boundary of the next start.

At a frame boundary that follows a complete slot, with HOP_FREEZE at 0, let q
be the set with the lowest score among the sets whose SET_VALID bit is 1 both
now and when the monitor fetched the sequences (the lowest index on a tie). The
active set becomes q when q differs from it and score(q) + HYSTERESIS <
score(active). The active set's own score is used even when its SET_VALID bit
is 0, and with no valid candidate the active set stays. A forced set (FORCE) replaces this decision when its SET_VALID
bit is 1; otherwise the force is rejected and the rule above applies.

A restart after a stop is a frame boundary like any other, so it decides on
the last frame's slot if that slot was complete.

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

At each frame boundary, after the decision:

1. the sequence is read (4 words) if its flag is clear,
2. the kernel is read into the shadow (63 words) if its flag is clear, once no
   stored band that still waits for the decoder needs the shadow's present
   contents,
3. the frame starts,
4. the monitor reads the sequences of all eight sets (32 words) and notes which
   sets are valid.

Steps 1, 2 and 4 are taken only if the active set's SET_VALID bit is 1. The
frame starts in any case, with the copies loaded before, and the monitor keeps
the sequences and valid bits of its last fetch. Until a set has been loaded
after a core reset, frames run with the copies that the reset cleared, so the
drive word is 0.

The table port is shared in the order of the steps, the host last. A kernel
loaded at a boundary is used from the first band of that frame that is stored:
the decoder moves the shadow into the rotating register when it starts that
band. Bands stored before keep the previous kernel. A frame therefore always
uses a sequence and a kernel from the same table contents, and a set whose
SET_VALID bit is 0 is never loaded and never hopped to.

The loads follow the gap, so a frame boundary that loads a set stretches the
gap by at most 84 cycles (67 reads with the read latency and the decision).
This holds when CHIP_PERIOD is at least the full-load chip (Latency and
throughput). With shorter chips the boundary also waits until the decoder has
started the stored band that takes the shadow's present contents.
Nothing is added to the latency from a band's last beat to its first pixel,
and the first pixels of the bands of one frame stay 1,008 x ceil(63 / P)
cycles apart.

Clocks, resets and modes
------------------------

``core_clk`` and ``hclk`` are asynchronous. The only crossing is the host
handshake: a request toggle from ``hclk`` and an acknowledge toggle from
``core_clk``, each through a two-flop synchronizer, with address, write data,
read data and the error bit held stable while they cross. ``hresetn`` does
not clear the held address and write data, so they change only with the next
request. The core copies the address and write data into its own registers as
soon as it sees a new request, and the host side holds the read data from the
acknowledge until its next request. Two levels also cross to ``hclk``: core
ready (the core domain is out of reset) and link ready (the core side of the
link is out of reset). Core ready is synchronized while ``hresetn`` is
asserted too.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Synchronized to ``core_clk`` in both edges, so no macro input or register changes between clock edges when it asserts. Every core register that can reach an output is cleared: configuration, counters, flags, scores, active set (0), loaded flags, the kernel's shadow and rotating register, buffers and pipelines. Data registers behind a valid bit keep their contents but are written again before they are used. Macros are deselected; their contents are kept. Row outputs and ``pix_valid`` go low. The host port answers ERROR until it has seen core ready again. A transfer in flight ends as the interface manual gives it (Requests that meet). Ingress ignores beats until the first frame mark.
   * - ``hresetn``
     - The AHB-Lite side is reset at once: ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY. The core side of the link is reset on ``core_clk`` through its own synchronizer within 40 ns. The held address and write data are not cleared, and the request toggle clears at the third or fourth ``hclk`` edge, after the link reset, so its fall is never taken as a request. The rest of the core runs on. After the reset, a transfer is accepted and waits until link ready is seen.
   * - both
     - Both of the above.

Each reset must be held for at least 80 ns with both clocks running, which is
four ``hclk`` cycles and eight ``core_clk`` cycles. That covers the two-flop
synchronizers, one cycle to clear, the two ``hclk`` cycles that the host
port needs to see core ready fall and the clear of the request toggle.
``hresetn`` must be released on a rising edge of ``hclk``, as AHB-Lite
requires; its release is timed as recovery and removal.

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
   * - beat register, band complete
     - 2
   * - buffer read address register, macro read, capture at the macro
     - 3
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
     - 76

Full load is the shortest chip that the decoder sustains, 16 x ceil(63 / P)
cycles (64 at P = 16, 48 at P = 21): bands then arrive as fast as they are
decoded, and the first pixels of consecutive bands of a frame are exactly
1,008 x ceil(63 / P) cycles apart with no band dropped. Partial load is
200-cycle chips (500 kHz), one band and one listen slot.

Memories
--------

The engine uses six single-port SRAM macros of the kit. Each sits behind a
wrapper that holds its clock gate and the register that captures its output.

.. list-table::
   :header-rows: 1
   :widths: 18 40 8 20 14

   * - Use
     - Macro
     - Count
     - Size (um)
     - Clock to output, slow (ns)
   * - Band buffers
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 2
     - 596.48 x 118.78
     - 5.3
   * - Calibration memory
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 3
     - 784.48 x 336.46
     - 7.3
   * - Code table
     - RM_IHPSG13_1P_1024x16_c2_bm_bist
     - 1
     - 236.8 x 336.46
     - 7.1

The six macros cover 1,013,212 um2. Their signal pins lie on the bottom edge
on Metal2, Metal1 to Metal4 are blocked over them, and their supply pins are
vertical Metal4 stripes. The BIST inputs are tied off and A_DLY is tied high.
The band buffers and the code table write whole words, so their bit masks are
tied high. The calibration memory is written through its bit mask, one host
word at a time.

Read path
~~~~~~~~~

The 1024-word macros set the clock period. Every macro output is captured by a
register placed at the macro's pin edge, ahead of the bank mux and any logic,
and the macro's clock pin is taken about 0.5 ns ahead of the registers' clock.
The calibration read at the slow corner then has this budget.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - clock period
     - 10.0
   * - setup uncertainty
     - -0.3
   * - setup of the capture register
     - -0.2
   * - macro clock taken early
     - +0.5
   * - clock to output, 7.3 ns with the 5% late derate
     - -7.7
   * - wire from the macro pin to the capture register
     - -0.1
   * - 5% derate on the clock branches below their common point
     - -0.1
   * - margin
     - 2.1

The code table has about 0.2 ns more and the band buffers about 2.1 ns more. A
bank mux or the first correction step in front of the capture register would
take most of the margin, so the mux works in the following cycle.

The early macro clock costs the macro inputs 0.5 ns of setup. Their setup at
the slow corner is at most 0.85 ns, so about 8.3 ns of the period remains for
the launching register, a hold delay cell and the wire.

Input hold
~~~~~~~~~~

The macros need a long hold on their inputs. At the slow corner it is 0.85 ns
on the address and up to 1.02 ns on data and mask at the slews expected in
the channels, against about 0.35 ns from clock to output of the launching
register. There are 570 inputs driven from registers: 59 on each band buffer,
141 on each calibration macro and 29 on the code table. On a common clock each
would be short by 0.55 to 0.72 ns, including the 0.05 ns hold uncertainty.
The early macro clock removes 0.5 ns, which leaves 0.05 to 0.22 ns, less than
the 0.54 ns of one sg13g2_dlygate4sd3_1 at the slow corner. At the fast corner
the hold is 0.34 to 0.41 ns.

Hold is repaired with delay cells placed in the channels, budgeted at about
1,000 cells. That is one cell on each of the 570 inputs, with the rest for the
fast corner and for register paths elsewhere. The delay cells count in the
placed cell count and not in the synthesized count that sets ``LANES``.

Floorplan
---------

The core is a rectangle of about 1.6 to 1 with the long side east to west, and
data flows from west to east. It is sized so that the macros and the standard
cells fill 54% of it at the start. With 1,013,212 um2 of macros and about
0.5 mm2 of standard cells, the core needs 1.513 mm2 / 0.54 = 2.80 mm2. A
1.6 to 1 rectangle of that area is 2,117 by 1,323 um. Rounded to whole
sites (0.48 um) and rows (3.78 um), the core is 2,130.72 by 1,330.56 um
(352 rows), an aspect of 1.601 and 54.1% of the synthesized netlist at RTL
freeze. The outline was frozen at that size and stands in the flow settings
as two boxes, so a later netlist change does not move it:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Box
     - Lower left (um)
     - Upper right (um)
   * - Die
     - (0, 0)
     - (2,150.88, 1,353.24)
   * - Core
     - (10.08, 11.34)
     - (2,140.80, 1,341.90)

The margins of 10.08 um east and west and 11.34 um (three rows) north and
south hold the pins. The die area is 2,910,657 um2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - West edge, mid-height
     - Band buffers, one above the other. The lower one is mirrored, so both
       pin edges face the ingress channel between them. The ``afe_in_`` pins
       are at the channel's west end.
   * - West, below the band buffers
     - Row sequencer, with the ``afe_row_`` and ``afe_col_band`` pins on the
       west edge beside it.
   * - West, above the band buffers
     - Monitor.
   * - Centre
     - MAC lanes in a compact array around the broadcast registers, kernel
       register and scaler.
   * - North centre
     - Code table, with its pins facing down toward the kernel register, and
       the host port and registers. The ``ahb_`` pins are on the north edge west of the
       table, and the clock, reset and ``scan_`` pins east of it.
   * - East column
     - Calibration macros. The lowest is mirrored and the middle one upright,
       so they face a shared lower channel. The top one faces down into the
       upper channel.
   * - West of the calibration column
     - Correction, beside the lower channel.
   * - East end of the lower channel
     - Pixel output registers, next to the ``pix_`` pins on the east edge.

The calibration column stacks 3 x 336.46 um of macro and 240 um of channel,
1,249 um of the 1,330.56 um core height. Every macro keeps a halo of 20 um.

Channels
~~~~~~~~

A channel between two facing pin edges holds floor((W - 40) / 3.78) rows,
since each macro keeps a 20 um halo and a row is 3.78 um high. Its row length
is the number of rows times the macro edge, 784.48 um for the calibration
macros and 596.48 um for the band buffers. A channel holds only capture and
address registers, tie cells and hold delay cells, and the lower one also the
pixel output registers.

The contents below are counted with scan flops at 18.24 um, delay cells at
4.32 um and one tie cell of 1.92 um for every tied pin. Every calibration
macro is given its own input registers, so the figures are upper estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 9 7 12 36 11 9

   * - Channel
     - Width (um)
     - Rows
     - Row length (um)
     - Contents
     - Needed (um)
     - Fill
   * - Ingress
     - 100
     - 15
     - 8,950
     - 215 flops (96 capture, 58 write, 10 read, 51 beat register), 118 delay
       cells, 316 ties
     - 5,040
     - 56%
   * - Lower calibration
     - 140
     - 26
     - 20,400
     - 429 flops (128 capture, 282 input, 19 pixel output), 282 delay cells,
       288 ties
     - 9,600
     - 47%
   * - Upper calibration
     - 100
     - 15
     - 11,770
     - 205 flops (64 capture, 141 input), 141 delay cells, 144 ties
     - 4,630
     - 39%

A channel of 60 um would hold five rows, 3,920 um along a calibration macro,
which is short of even the upper channel's contents. The ingress channel is
the fullest. The west edge has height to spare, so it can be widened without
moving any other region.

Clock tree and gating
---------------------

The ``core_clk`` pin is on the north edge just east of the code table, above
the lane array, which holds most of the sinks. The ``hclk`` tree serves only the
host port in the north centre. At the slow corner the ``core_clk`` tree must
keep insertion delay within 2.7 ns and skew within 0.6 ns.

Gating has a single level. Synthesis puts each bank of four or more flops
with a common enable on the root clock behind one sg13g2_slgcp_1, and the gates
written in the RTL (lanes and macros) are never gated a second time. At least
90% of the flops are gated. The flops left on the root clock are the
synchronizers, the handshake toggles, the few registers that load in every
cycle and banks of fewer than four flops. Each lane's product register and
accumulator sit behind gates of the lane's own, open only while the decoder runs, and
the multiplier inputs hold their values while it is idle. Each macro clock passes through its own gate in the wrapper, open
only in cycles with an access.

Clock nets are limited to a fanout of 8, so a gate with more than eight flops
drives them through one level of leaf buffers. At the slow corner a buffer
level with its wire takes about 0.25 ns and a gate about 0.35 ns. The pin is
about 2,600 um from the farthest corner of the core. The first budget below is
replaced by the tree's own report.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - ns
   * - buffer levels from the pin to the gates, about six
     - 1.5
   * - clock gate
     - 0.35
   * - leaf buffer behind the gate
     - 0.25
   * - wire to the flops
     - 0.2
   * - insertion delay
     - 2.3

The 0.4 ns left under the limit has no room for a second gating level. A
macro clock gate drives only its macro's clock pin, with no leaf buffer, and
is tapped so that the pin is reached about 0.5 ns ahead of the flops (see
Memories). That offset is deliberate useful skew, set by the flow, so the
skew limit of 0.6 ns applies to the register clock pins, and to the macro
clock pins counted 0.5 ns later than they arrive. The gate is placed beside
its macro's clock pin, because it is the weakest driver in the tree.

At idle (clocks running, no band in flight) every enable is low, so every gate
is closed and every macro is deselected with its clock stopped. Only the tree
above the gates, the ungated flops and leakage remain. The tree builder uses
one buffer size, sg13g2_buf_16, for every buffer and for the delay buffers
that balance the gates' subtrees. Above the gates each buffer is then
replaced by the smallest one that keeps register skew within 0.5 ns, each
macro's lead and the clock slew, and that leaves the latest register no
later than before. The placement parasitics that the tree stage works with
overstate the long wires behind strong buffers by up to 0.3 ns, and the
delay of a branch of small buffers by less than 0.1 ns, so a trim that made
the latest register later grew the skew once routed.

On the routed layout the ECO gives a smaller buffer to each branch of the
tree that clocks a register more than 0.48 ns ahead of the latest register
and none in the later half of that window, judged on the extracted
parasitics, and repairs hold again where
the rerouting has left an endpoint under 0.055 ns.

Power grid
----------

The grid has three layers:

* Metal1 rails along the standard-cell rows,
* horizontal Metal5 straps across the core, which cross the macros' vertical
  Metal4 supply pins and are joined to them there,
* vertical TopMetal1 straps, joined to the Metal5 straps and by via stacks to
  the Metal1 rails where they cross.

The TopMetal1 straps are the block's VDD and VSS pins. The macros' VDDARRAY!
pins are joined to VDD. Nothing is drawn on TopMetal2, which belongs to the
chip.

Static drop must stay within 2% on each rail, 24 mV of the 1.2 V typical
supply. A first estimate of the power at full load is 30 mW at the typical
corner, most of it in the lanes, the kernel register and the clock tree. This
is an estimate only and is replaced by the figure that sign-off measures on
the workload run. It gives 25 mA per rail. With 60% of it in the lane array,
which covers about 0.4 mm2, the local density is about 38 mA/mm2.

Because the TopMetal1 straps are the pins, the drop inside the block is the
via stack under a strap and the Metal1 rail between two straps. A rail
0.44 um wide (0.31 ohm/um) feeds a strip of two rows, 7.56 um, and so carries
about 0.28 uA per um in the lane array. At a strap pitch of 75.6 um the drop
in the middle of the rail is r i L^2 / 8 = 0.06 mV. Each via stack carries
i L = 21 uA through about 22 ohm (four cuts of 20 ohm on each of Via1 to Via4
and two TopVia1 cuts of 4 ohm), which is 0.5 mV. The cells therefore see about
1 mV against the 24 mV limit, and the strap pitch is set by the macros' supply
pins and by the chip's grid above, not by the drop.

Timing budgets
--------------

Port budgets
~~~~~~~~~~~~

The outside delay of every port group is counted from the mean clock arrival
at the block's registers. Minimum outside delays are 0. Inputs are driven by
sg13g2_buf_2 and outputs load 15 fF. The inside figure is what remains for
the port's own path in the functional mode, after uncertainty and, for
inputs, about 0.2 ns of register setup.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Ports
     - Clock
     - Outside, func (ns)
     - Inside, func (ns)
     - Outside, shift (ns)
   * - ``afe_in_*``
     - ``core_clk``
     - 4.5
     - 5.0
     - 10
   * - ``afe_row_*``, ``afe_col_band``
     - ``core_clk``
     - 4.5
     - 5.2
     - 10
   * - ``pix_*``
     - ``core_clk``
     - 4.0
     - 5.7
     - 10
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 10
     - 9.2 to 9.4
     - 10

Every port register sits next to its pins: the beat register at the mouth of
the ingress channel, the row drive registers on the west edge, the pixel
registers at the east end of the lower channel and the AHB-Lite registers
below the north pins. With a minimum outside delay of 0, an input changes at
the mean clock arrival, so a port register clocked later than the mean needs
that much delay in its input path. The port registers are therefore kept
close to the mean arrival.

The release of ``hresetn`` is timed as recovery and removal at the host port
registers with the AHB-Lite budget of 10 ns. The scan ports carry no data in
``func`` mode, and in ``shift`` mode each is timed on its own chain's clock.

Crossing bound
~~~~~~~~~~~~~~

Every path between ``hclk`` and ``core_clk`` is bounded at 10 ns, the shorter
period, measured without clock latency, and has no hold check. This covers the
request and acknowledge toggles, the held address, write data, read data and
error bit, and the core ready and link ready levels. A held value is launched
no later than its toggle and is read at least two destination cycles after the
toggle was launched, at least 20 ns, so the 10 ns bound leaves it 10 ns ahead
of its use.

``core_rst_n`` reaches only the first stage of its synchronizer and is bounded
at 10 ns. The release of ``hresetn`` is timed on ``hclk`` (Port budgets). In
``func`` mode it reaches the ``core_clk`` domain as the link-up level, an
``hclk`` register that it clears, which crosses to the link reset synchronizer
under the 10 ns bound like the other levels.

Modes and uncertainty
~~~~~~~~~~~~~~~~~~~~~

In ``shift`` mode both clocks run at 25 MHz (40 ns), ``scan_mode`` and
``scan_en`` are held at 1, and every port has 10 ns outside. In ``func`` mode
both are held at 0. The bounds between the clocks are the same in both
modes, because the same wires carry them. The resets are the exception. In
``shift`` mode ``scan_mode`` bypasses the reset synchronizers, so both reset
ports reach registers of both clocks directly. The tester holds them inactive
while it shifts and changes them only with the clocks stopped, so each of
these paths is bounded at 20 ns, half the shift period, with no hold or
removal check.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func (ns)
     - Period, shift (ns)
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
   * - ``core_clk``
     - 10
     - 40
     - 0.3
     - 0.05
   * - ``hclk``
     - 20
     - 40
     - 0.6
     - 0.05

Derates of 5%, early and late, apply to cells and nets at every corner.

Release 1.1: hop hold-off
-------------------------

Release 1.1 adds a minimum number of frames between automatic hops, because
HYSTERESIS bounds the score difference that triggers a hop but not how often
one can happen. A noise source near the threshold could otherwise change the
code set, and with it the kernel, at nearly every frame boundary. Everything
else is as in release 1.0.

Rule
~~~~

HOP_HOLDOFF.FRAMES (0 to 15) is read at each frame boundary, like HYSTERESIS.
When the active set changes at boundary N, the hop rule may not change it at
boundaries N + 1 to N + FRAMES, and may again from N + FRAMES + 1. Every
boundary counts, whether or not its listen slot was complete and whatever
HOP_FREEZE is.

A change is one made by the hop rule or by an accepted FORCE that names
another set. A FORCE that names the active set changes nothing and starts no
hold. FORCE itself is never held off. A rejected FORCE falls back to the hop
rule, which is held as above. After a core reset nothing is held. With
FRAMES = 0 nothing is ever held, and the engine behaves as release 1.0 apart
from the new register and flag bit.

FLAGS bit 7 (HOP_HELD) is set at a boundary where the hold kept a change that
the hop rule would have made. A boundary with HOP_FREEZE at 1 or an incomplete
slot makes no hop decision, so it never sets HOP_HELD.

Implementation
~~~~~~~~~~~~~~

The hop controller counts boundaries since the last change in a 5-bit
register that saturates at 16, which is also its reset value, so that 16 means
nothing is held. The count is cleared by a change and steps at each decision.
A change by the hop rule is suppressed when the count is at most FRAMES. The
register file holds FRAMES behind a clock gate of its own, as SHIFT and
HYSTERESIS are held, and FLAGS takes the eighth event. The host port maps
0x060.

Release 1.1 reaches the chip as an ECO on the release 1.0 layout. The outline,
pins, macros, power grid, clock tree and every cell outside the changed logic
stay where they are. The patched RTL is synthesized with the release 1.0
script. The registers whose next state changed are found on the two RTL
versions as synthesis elaborates them, before technology mapping, with an
SMT solver (z3) settling every input that changed only in structure. Those
registers, and the new ones, get their fan-in cones copied from the new
netlist into the final database of release 1.0. The copy stops at every net
that the solver proves equal to a net of release 1.0, and logic that then
drives nothing is removed. The new flip-flops are scan flip-flops, stitched
into the nearest chain, and they join leaves of the clock tree that drive
fewer than 8 loads. Each new clock gate drives its registers through a
buffer, and takes its clock from the net of the tree that brings them
nearest the middle of the spread of the other registers. A new load of a
net that already drives 8 gets a buffer of its own. Repair rounds on the extracted parasitics add buffers for slew,
capacitance and hold, and never move or resize a cell of release 1.0.

Release 1.2: spare cells
------------------------

Release 1.2 adds spare cells to the release 1.1 layout, so that a later logic
fix can be made in Metal1 to Metal5 and their vias alone, with the base layers
and the TopMetal1 grid unchanged. The function, outline, pins, macros, power
grid, clock tree and every release 1.1 cell stay as they are.

Clusters
~~~~~~~~

The spares come in clusters of one mix, chosen for the changes that this
block is likely to need: a register bit behind its own gate, a decode term, a
mux leg, or a flag set or clear.

=================  ====================  =====  ==========================================
Kind               Cell                  Count  Serves
=================  ====================  =====  ==========================================
``flop``           ``sg13g2_sdfrbp_1``   1      a register bit, with scan and reset
``gate``           ``sg13g2_slgcp_1``    1      a clock gate for a new register group
``driver``         ``sg13g2_buf_4``      1      the clock of a new gate, or a long net
``buffer``         ``sg13g2_buf_2``      1      a new load on a full net
``mux``            ``sg13g2_mux2_1``     1      a mux leg or a hold path
``xor``            ``sg13g2_xor2_1``     1      a compare or a parity term
``aoi``            ``sg13g2_a21oi_1``    1      a set or clear term
``oai``            ``sg13g2_o21ai_1``    1      a set or clear term
``and``, ``or``    ``sg13g2_and2_1``,    1, 1   a decode term
                   ``sg13g2_or2_1``
``nand``, ``nor``  ``sg13g2_nand2_1``,   2, 2   a decode term or an inversion
                   ``sg13g2_nor2_1``
``inverter``       ``sg13g2_inv_2``      2      a polarity change
``tielo``          ``sg13g2_tielo``      5      the 34 inputs held low, 8 to a tie
``tiehi``          ``sg13g2_tiehi``      1      the register's active-low reset
=================  ====================  =====  ==========================================

A cluster is 22 cells and 279.4 um2. The 35 inputs are tied at the fanout
limit of 8. ``RESET_B`` is tied high, and every other input low, the clock
pins of the register and the gate included, so the spares take no clock and
the tree, its skew and its power stay those of release 1.1. The register's
``SCE`` is low and it is on no chain. Outputs are left open.

Every spare and tie cell is named ``spare_<cluster>_<kind><n>`` (for example
``spare_c034_nand2``) and every tie net ``spare_<cluster>_low<n>`` or
``spare_<cluster>_high1``, so the pattern ``spare_*`` names them and nothing
else.

Placement
~~~~~~~~~

The clusters lie on a grid over the core with the largest pitch of at most
150 um that divides it evenly (15 by 9 points, 142.0 by 147.8 um). A point
inside a macro or its halo moves to the nearest point of a standard-cell row
when that lies within half a pitch, and is dropped otherwise. The three channels are
standard-cell rows too, and they hold the port registers that a fix is most
likely to touch (the pixel outputs at the east end of the lower calibration
channel, the ``afe_in_`` capture at the west end of the ingress channel). A
grid point inside a channel is dropped, and each channel gets its own line of
clusters along its middle, at most 200 um apart. Where dense logic still
leaves a row point beyond the coverage bound less 5 um from a spare of some
kind, a further cluster goes to that point.

Each cell of a cluster goes to the free sites nearest its target, the largest
cell first, with one free site on either side. Sites under a clock net's
Metal1 or Metal2 wiring, widened by 0.5 um, are not used, so that the router
need not move the tree to reach a spare's pins. The same holds for the
release 1.1 nets in ``flow/spares/keep_off.txt``, each of which the router
once moved into an antenna violation when spares sat under its wiring. Such
a violation cannot be mended by a diode, which would join a net of release
1.1, and jumpers inserted after detailed routing left it in place.

==========================  ==============
Figure                      Value
==========================  ==============
Grid pitch                  about 150 um
Channel pitch               at most 200 um
Coverage bound              200 um
==========================  ==============

The coverage bound is a Manhattan distance: every point of the standard-cell
rows, the channels included, lies within it of a spare of each kind. On an
open grid the farthest point lies half a pitch in x and in y from a cluster,
about 145 um, and a cluster pushed by dense logic up to about 50 um further
still meets 200 um.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A fix cuts the wires that it replaces and connects the spares that it needs
on Metal1 to Metal5 and their vias. A spare input that it uses is cut from its
tie, and any input that it leaves unused stays tied. The rules for clocks,
resets and scan are those of release 1.1:

* A spare gate takes its clock from the net of the tree that puts its
  registers nearest the middle of the register spread of their clock. A net
  whose driver lies within 150 um serves directly. Otherwise the cluster's
  ``buf_4`` takes the clock from the best net within 600 um. The gate drives
  its registers through a ``buf_4`` of its own cluster or the next.
* A plain spare register goes only to a leaf of the tree that is not behind a
  clock gate, or to a leaf of the gate whose enable it needs, with fewer than
  8 loads and a driver within 150 um. In release 1.1 a gate clocked from a net
  whose driver lay 364 um away gave 155.7 ps of clock pin slew against the
  limit of 150 ps, and with every driver within 150 um the worst was 141 ps.
* A register's reset goes to the nearest copy of its domain's reset, and its
  ``SCE`` and a gate's ``SCE`` to the nearest copy of ``scan_en``. A register
  put into use is stitched into the nearest chain of its clock.

The hand-off views list every spare with its place (``spare_cells.txt``) and,
for each cluster, the candidate clock nets within 150 and 600 um of its gate
and the ungated leaves within 150 um of its register, with their slow-corner
arrivals, loads and distance from the target arrival (``spare_clocks.txt``).
Both are generated from the release 1.2 layout and its own parasitics. On
that layout 26 of the 100 clusters have an ungated leaf with room within
150 um of their register. Elsewhere a spare register takes a leaf of the gate
whose enable it needs, or the spare gate of its cluster with the gate's rule.
Cluster ``c100``, in the north-east corner above the calibration column, has
no candidate within 600 um, so a gate there is fed through the ``buf_4`` of
cluster ``c099`` as well.

Release 1.3: parked rows and clipped pixels
-------------------------------------------

Release 1.3 parks the rows whenever no band chip is driven and adds a flag
for pixels that correction saturated. In release 1.2 ``afe_row_park`` is 1
only in the listen slot, so after the last chip of a frame the last group's
rows are driven at -1 for as long as the engine waits. The host also has no
way to tell that correction clipped a pixel, which it needs to know before it
lowers a gain or raises SHIFT. Everything else is as in release 1.2.

Parked rows
~~~~~~~~~~~

``afe_row_park`` is 1 in every cycle in which no band chip is driven: in the
listen slot as before, in the frame gap, in the wait at a frame boundary
(START) and while the sequencer is stopped (IDLE). It falls with the strobe
of chip 0 of band 0 and rises when the last chip of the last band, or of the
listen slot, ends. The drive word is 0 whenever ``afe_row_park`` is 1.

``core_rst_n`` passes a two-stage synchronizer on ``core_clk``, in both
directions. The core leaves reset at the second rising edge at which
``core_rst_n`` is seen high, and ``afe_row_park`` is 1 from the next edge,
the third. It enters reset at the second edge at which ``core_rst_n`` is seen
low, and ``afe_row_park`` is 0 from then until it leaves reset. The park
register keeps its release 1.0 cell, which resets to 0, since a metal-only
change cannot give it a set input.

Clipped pixels
~~~~~~~~~~~~~~

FLAGS bit 8 (CLIPPED) is set at the edge at which correction writes a pixel
whose quotient, before saturation, was below 0 or above 4095. A pixel that is
exactly 0 or 4095 without saturation does not set it. As for the other flags,
a write of 1 clears it, a write of 0 keeps it, an event in the same cycle as a
clear wins, and a core reset clears it. Bits 31 to 9 of FLAGS are ignored on
writes and read 0.

CLIPPED has a register of its own outside the flags' clock gate, so the
enable of that gate is the one of release 1.1.

Implementation
~~~~~~~~~~~~~~

Release 1.3 reaches the chip as a metal-only change of the release 1.2
layout. The base layers, every cell and its place (fill included), the
TopMetal1 grid and TopMetal2 stay as they are, and only Metal1 to Metal5 and
Via1 to Via4 change. The patched RTL is synthesized with the release 1.0
script. The registers whose next state changed are found as in release 1.1.
Their new logic, with every net that it takes from release 1.2 proved equal
by the solver, is mapped onto the spare kinds alone, and each mapped gate is
bound to a free spare of its kind near its fan-in and fan-out. The binding is
checked before routing for what metal alone cannot mend afterwards:

* A net that already drives 8 loads and gains one gets a spare ``buf_2``
  that takes one of its loads and the new one. A new load more than 170 um
  from the pins of the net that it joins is driven through a spare buffer
  beside that net.
* A new connection longer than 170 um is cut by spare repeaters (a
  ``buf_2``, a ``buf_4`` or an inverter pair of one cluster) into legs of at
  most 170 um, the last within 100 um of its input where a repeater lies
  that near, because a spare input has about 0.24 um2 of gate, which allows
  about 240 um of wire at the antenna ratio of 200, and no diode can be
  added. Where the spares set aside leave no such chain, legs of up to
  320 um serve, and the antenna check judges them.
* Every pin of a chosen spare needs a free access point with the wiring of
  every other net held. A spare without one is skipped for the next of its
  kind.
* A spare, or a reused net, at which the route with every other net held
  breaks a rule is set aside with its reason in ``flow/park_clip/avoid.txt``,
  and the logic is bound again.

CLIPPED is a spare ``sg13g2_sdfrbp_1`` on an ungated leaf of the tree chosen
from the candidate clock table. Its reset is the nearest copy of the core
reset, its ``SCE`` the nearest copy of ``scan_en``, and it is stitched into the
nearest ``core_clk`` chain. The changed nets are routed with every other net's
wiring held, so no other net changes.

Release 2.0: smaller outline
----------------------------

Release 2.0 is a new layout of release 1.3's function in a die of 85% of
release 1.0's area. The RTL is release 1.3's patched copies, synthesized
afresh with the release 1.0 synthesis script at ``LANES`` = 16. Ports, pin
sides and order, macros, clocks, modes, port budgets, scan chains, the spare
clusters and every target other than the outline are those of release 1.0 to
1.3. Releases 1.0 to 1.3 keep the outline above.

Outline
~~~~~~~

The die is frozen at 2,473,000 to 2,474,000 um2. With release 1.0's margins
of 10.08 um east and west and 11.34 um north and south, the core of 1.6 to 1
that fills this window on whole sites and rows is 4,089 sites by 324 rows:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Box
     - Lower left (um)
     - Upper right (um)
   * - Die
     - (0, 0)
     - (1,982.88, 1,247.40)
   * - Core
     - (10.08, 11.34)
     - (1,972.80, 1,236.06)

The die is 2,473,444 um2, the core 1,962.72 by 1,224.72 um (2,403,782 um2)
with an aspect of 1.603. The synthesized netlist of 522,295 um2 and the macros
of 1,013,212 um2 fill 63.9% of the core, so release 2.0's starting
utilization is 64%, within 2 points, where releases 1.0 to 1.3 start at 54%.
An aspect down to 1.57 would give the calibration column up to 10 um more
height, which the channels below do not need.

Floorplan
~~~~~~~~~

Release 1.0's arrangement is kept, with the regions placed by the same
queries from the new boxes. The calibration column stays flush with the south
and east core edges, so its three macros (1,009.38 um) leave 215.34 um of
height to its two channels and the top macro ends 3.74 um below the core's
north edge. Moving one calibration macro to the south edge, west of the
column, was rejected, because it leaves a centre of 522 by 488 um
(0.255 mm2) between the halos, against about 0.53 mm2 that the lanes and the
kernel register need at this density.

The block areas below come from a synthesis that keeps the hierarchy
(``flow/compact/unit_area.tcl``, output in ``flow/compact/unit_area.txt``),
with each flop counted at the area of its scan twin. Mapped block by block,
the logic is 7.4% larger than in the flat netlist, so the figures are upper
estimates. The row areas are those of the placed database of release 2.0
(``flow/compact/region_fill.tcl``), with rows cut at the 20 um halos.

.. list-table::
   :header-rows: 1
   :widths: 20 38 14 14 14

   * - Region
     - Blocks
     - Rows (um2)
     - Blocks (um2)
     - Fill
   * - Centre and west, below the band buffers
     - lanes, kernel register, scaler, correction, row sequencer, decoder
       control
     - 728,113
     - 433,346
     - 60%
   * - West, above the band buffers
     - monitor
     - 258,663
     - 126,510
     - 49%
   * - North centre, beside the code table
     - registers, hop control, host port, table wrapper
     - 95,208
     - 53,800
     - 57%
   * - Ingress channel
     - beat register, buffer wrappers
     - 34,954
     - 17,498
     - 50%
   * - Calibration channels
     - calibration wrappers, pixel output
     - 97,348
     - 13,888
     - 14%

The lanes and the kernel register alone need 322,531 um2, which is 69% of the
centre's 467,120 um2 of rows, so the lane array spreads into the rows below
the band buffers, next to the row sequencer.

The channels keep release 1.0's contents and counting:

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 16 14 12 14

   * - Channel
     - Width (um)
     - Rows
     - Row length (um)
     - Needed (um)
     - Fill
     - Of its box
   * - Ingress
     - 100
     - 15
     - 8,950
     - 5,040
     - 56%
     - 32%
   * - Lower calibration
     - 136.04
     - 25
     - 19,612
     - 9,600
     - 49%
     - 34%
   * - Upper calibration
     - 75.56
     - 9
     - 7,060
     - 4,630
     - 66%
     - 30%

The last column is the contents' area (row length needed times 3.78 um) over
the channel's box, which the channels' partial blockages cap at 35%. The
upper channel is the fullest, and its mouth at the west end of the column is
24% narrower than the spot that overflowed in release 1.0's first global
route. The prefetch words therefore stay west of the column, and the first
release 2.0 layout is judged at global route there first.

Placement, grid and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cells fill about 55% of the rows outside the macros and halos at the
start, and the placer's density target is its minimum feasible density of
0.68 (cell area over free area, with the placement padding), since a lower
target is raised to it.

The grid keeps release 1.0's figures. The drop inside the block is the via
stack under a TopMetal1 strap and the Metal1 rail between two straps, and
both scale with the local current density. At placement the cells fill
54.6% of the rows outside the halos, against 40.4% in release 1.0
(``flow/compact/region_fill.tcl`` on both placed databases), about a third
more, so the 1 mV estimated in Power grid becomes about 1.4 mV against the
24 mV limit. Sign-off's ``ir`` check measures it on the final layout.

The ``core_clk`` pin stays on the north edge just east of the code table,
about 2,380 um from the farthest core corner against 2,600 um in release
1.0, so the insertion budget of Clock tree and gating holds. The registers
sit closer together, but the tree has more sinks per area, and the tree
stage's report replaces the budget. The macro clocks keep their planned
lead of 0.5 ns.

The pins keep release 1.0's order along every edge. The floorplan takes each
group's order from the committed release 1.0 abstract, and their places
follow the new edges.

On the routed layout the ECO stage of release 2.0 also mends late branches
of the tree. A delay buffer at the root of a branch whose latest register
arrives more than the skew target after the earliest register leaves the
chain, as long as the branch's earliest register stays behind the earliest
one. Where no delay buffer can go, the branch's buffer is given a larger
size. The tree's trim works on placement parasitics, which can understate
a long leaf wire behind a small buffer, and only the routed layout shows
it.

The repair after routing and the ECO rounds of release 2.0 keep the tree's
unchanged cells in place through legalization, so that no clock net loses
its wire because one of its cells moved.

The tree of release 2.0 is built, trimmed and judged on a clock wire
estimate of 1.0 ohm and 0.17 fF per um, in place of the platform's 2.49 ohm
and 0.145 fF. The platform's figures make the long wires of the strong
buffers slow, so the tree builder balanced the branches of short wires with
delay buffers that the routed layout then made late. Compared with the
extracted parasitics of a routed release 2.0 layout, the calibrated figures
put the registers 0.042 ns late on average against 0.165 ns (the run record
Release 2.0 clock tree).

An ECO round of release 2.0 that changes the tree changes nothing else, so
that its reroute takes up only the tree's nets, and the buffers and hold
repair come in the rounds after it, on the new tree's arrivals. Early
branches are judged only once the late ones have their delay buffers and
sizes, and are brought up to no later than 2.7 ns with the derate, 0.13 ns
inside the insertion target, so that one late leaf does not delay the whole
tree. The rounds after a tree-only round repair setup before hold, since the
tree's moves reach setup paths that the repair after routing had met.

The settings of release 2.0 are in ``flow/compact/settings.tcl``, which the
stages read over the shared settings. The spare clusters are planned on the
release 2.0 layout with the rules of Release 1.2, at the same coverage bound.
