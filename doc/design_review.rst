Design review of fpr_engine
===========================

The plan was reviewed before any design work, against the requirements alone.
Concrete cases were worked through it by reading and arithmetic: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. Only faults that could
be shown with a failing case were kept. The plan was then fixed, and the
specification carries each fix. The last column gives the result of the
covering test or run in the last whole sign-off run of the runs table.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 28 16 10

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - 1
     - high
     - The lane count was to be set by cell count alone, with full load fixed
       at 64-cycle chips. At P = 21 a band decodes in 3,024 cycles, so the
       decoder idles a quarter of the time and no back-to-back load exists.
       At P = 13 to 15 a band takes 5,040 cycles and every third band is
       dropped. P = 17 to 20 adds lanes that shorten nothing.
     - P is one of 9, 11, 13, 16 and 21. The chip period floor is 48 cycles,
       and full load runs at 16 x ceil(63 / P) cycles a chip.
     - workload run, ``band_cycles`` equal to 1,008 x ceil(63 / P) with no
       band dropped
     - passes: band_cycles 4,032 at P = 16, no band dropped
   * - 2
     - high
     - Every pass streamed chips 0 to 62 with the kernel at the same phase, so
       passes 1 to 3 recomputed rows 0 to 15, and lane 15 of pass 3 gave a
       64th pixel that copies row 0.
     - Pass p streams chip (pP + t) mod 63, each lane reads one fixed tap of
       the rotating register, and a row above 62 is dropped before the scaler.
     - golden run, every pixel against the model with kernels that are not
       symmetric
     - passes: 2,016 of 2,016 golden pixels
   * - 3
     - medium
     - A set change with the listen slot off and a 32-cycle gap. Band 11 holds
       the kernel register until about 4,035 cycles after its last beat, the
       63-word reload ends near 4,100, and band 0 of the next frame, complete
       at 4,064, gives its first pixel after about 106 cycles. The delay then
       drops band 2.
     - The frame gap is at least 80 cycles, which covers the reload at any P.
       The kernel is loaded into a shadow register (see case f).
     - hop run, forced set change at full load with the listen slot off,
       checking latency and drops
     - passes: latency 76 cycles after a forced change, no drop
   * - 4
     - high
     - After a core reset the active set and the decoder's set are both 0, so
       nothing is loaded. Rows are driven with the reset sequence and the
       decoder uses an empty kernel with no flag. A host rewrite of the active
       set never takes effect either.
     - The sequence and the kernel have loaded flags, cleared by a core reset,
       a set change or a host write into the active set, and reloaded at the
       next frame boundary.
     - golden run (table loaded after reset, first frame checked), hop run
       (active set rewritten between frames)
     - passes
   * - 5
     - high
     - ``core_rst_n`` alone for 25 ns with both toggles at 1. The core clears
       its acknowledge at once, the host side clears its request only after
       its synchronizer, so the core replays the last transfer. The toggles
       then disagree, and the next transfer completes without reaching the
       core or hangs.
     - Both resets are synchronized to ``core_clk``. The core side of the link
       is reset by the host reset only, and a core reset ends a pending
       request with ERROR (see case d). The host port answers ERROR until core
       ready returns. Each reset lasts at least 80 ns.
     - reset_core, reset_host and reset_both runs, at the minimum length, in
       each handshake phase, with an access in the first cycle after each
       reset
     - passes
   * - 6
     - medium
     - A band of 251 beats either decodes with one stale word (252 wrong
       pixels, no flag) or shifts every later beat by one word until reset.
       An extra beat or a mark in mid-band fails the same way.
     - A band mark restarts at word 0. A short band is dropped whole, beats
       past the 252nd are discarded, beats before the first frame mark after
       reset are ignored, and each case is counted and flagged.
     - malformed run (short band, long band, mark in mid-band, beats before
       the first mark)
     - passes
   * - 7
     - low
     - Read data was held only while the toggles differ, but the host samples
       it after the acknowledge has crossed, when they are equal. A status
       read can mix two values (0111 and 1000 read as 1111).
     - The core captures read data when it toggles the acknowledge, and the
       host side holds it until its next request.
     - host run, status reads while the band counter changes
     - passes
   * - 8
     - low
     - ``band_cycles`` averaged over whole frames includes the frame gap and
       the listen slot (4,034.7 or 4,370.7 cycles), so the bound of 4,032
       fails.
     - The figure is measured between the first pixels of consecutive bands
       of one frame.
     - workload run, the figure's definition
     - passes
   * - 9
     - high
     - A 60 um channel with 20 um halos holds five rows, 3,920 um of row
       along a 784 um macro edge. The lower calibration channel needed about
       10,400 um (capture flops, ties, hold buffers and all of correction),
       and the ingress channel about 4,000 um against 2,980 um.
     - The ingress channel is about 100 um, the calibration channels about
       140 and 100 um. Correction sits west of the calibration column, and
       the channels hold only capture and address registers, ties and hold
       buffers.
     - placed utilization per channel in the floorplan check, and a clean
       global route
     - passes: channels 31%, 17% and 19% used at placement, no global-route overflow
   * - 10
     - high
     - Macro input hold at the slow corner is 0.85 to 1.02 ns against a
       0.35 ns register launch, so about 570 macro inputs are short by 0.55
       to 0.72 ns and need up to 1,140 delay cells that no budget held.
     - Each macro clock pin is taken about 0.5 ns early, which also helps the
       read path, and about 1,000 hold cells are budgeted in the channels.
     - routed hold at slow and fast, and the placed cell count
     - passes: routed hold +0.06 ns at fast and +0.21 ns at slow, 471 delay cells
   * - 11
     - medium
     - "Within 5% of the period" at placement accepts a -0.5 ns product or
       accumulate path, which routing can only worsen and sizing cannot
       recover, since the xor and gate cells come in one size.
     - 5% stays the gate to move on, but the product, accumulate and macro
       read paths must have positive slack at placement.
     - placed timing by path group
     - passes: product +1.33 ns, accumulate +0.60 ns, macro read +1.59 ns at placement, slow corner

Further cases
-------------

A later reading of the plan found the cases below. The specification handles
each of them.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 28 16 10

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - a
     - medium
     - A listen slot that loses one beat never completes. The next frame waits
       for the hop decision, so the engine hangs.
     - The slot closes at the next frame boundary (the end of the gap) as a
       timeout. Its scores are discarded, the active set is kept and
       LISTEN_SHORT is set.
     - malformed run (listen slot with a missing beat), hop run
     - passes
   * - b
     - high
     - A reset asserted asynchronously during a host calibration write or a
       code table read can change macro inputs between clock edges.
     - Both resets are synchronized to ``core_clk`` in both edges for all
       core logic. The core copies the host address and data into its own
       registers, and the core side of the link is reset on ``core_clk``.
     - reset_core, reset_host and reset_both runs, asserted during a
       calibration write and a code table read
     - passes
   * - c
     - high
     - The AFE was never told where a band or frame starts. After a core reset
       in mid-frame its chip count drifts, and every image is rotated with no
       flag.
     - New outputs ``afe_row_band_start`` and ``afe_row_frame_start`` come
       with the strobe of the first chip, and the AFE returns them as the
       band and frame marks.
     - reset_core run (core reset in mid-frame, next frame checked), golden
       run (marks returned from the strobes)
     - passes
   * - d
     - medium
     - Clearing both toggles did not cancel an access in flight or report its
       loss. A core reset answered a lost write with OKAY. A host reset let an
       old read finish later and match a new request with stale data.
     - The core-side link registers are reset only by the synchronized host
       reset. A core reset completes a pending request with ERROR, a host
       reset cancels an access that the core has not performed, and a new
       transfer waits for link ready.
     - reset_core, reset_host and reset_both runs, each in every phase of a
       transfer
     - passes
   * - e
     - medium
     - The first transfer after ``hresetn`` was accepted while the port was
       still in reset, and was lost.
     - The host port is reset directly by ``hresetn``, which is released on
       ``hclk`` as AHB-Lite requires and timed as recovery and removal. The
       port then waits for link ready.
     - reset_host run, access in the first cycle after the reset
     - passes
   * - f
     - high
     - A code set rewritten across a frame start paired the old sequence with
       the new kernel.
     - SET_VALID bits, loads only from a valid set, and the kernel loaded in
       the frame gap into a shadow register that the decoder takes at the
       frame's first stored band. Sequence and kernel then come from one
       table state.
     - hop run, active set rewritten across a frame start
     - passes

Release 1.1
-----------

The hop hold-off and its ECO were read the same way, against the
requirements, the change as asked for and the release 1.0 layout. The cases
below were found while the change was specified and the ECO's scripts were
written, and the specification and the scripts carry each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 28 16 10

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - g
     - high
     - A 4-bit count of boundaries since the last change cannot tell 15
       boundaries from nothing held. With FRAMES = 15 either the first hop
       after a core reset is held, or a hold ends one boundary early.
     - A 5-bit count that stops at 16, which is also its reset value and
       means nothing is held.
     - holdoff run: FRAMES = 15 held for exactly 15 boundaries, reset during a
       hold, and a hop wanted 40 boundaries after the last change
     - passes: holdoff run on the RTL, files.synth and the ECO netlist
   * - h
     - medium
     - If a FORCE of the active set counted as a change, a host that writes
       FORCE with the active set at every frame would block every hop.
     - Only an accepted FORCE that names another set starts a hold.
     - holdoff run, FORCE of the active set during a hold
     - passes: holdoff run
   * - i
     - medium
     - Counting only the boundaries that make a hop decision would stretch a
       hold across every frozen or listen-off frame, so a hold of one frame
       could last as long as the listen slot stays off.
     - Every boundary counts, whatever HOP_FREEZE and the listen slot do.
     - holdoff run, HOP_FREEZE, an incomplete slot and 37 boundaries with the
       slot off inside holds
     - passes: holdoff run
   * - j
     - medium
     - Release 1.0 has 72 ps between its register skew (0.528 ns) and the
       limit. A new clock gate hung on a leaf that drives registers puts its
       registers one gate delay after their neighbours.
     - A new gate joins a net that clocks an existing gate with only
       registers behind it, and a new register joins a leaf with fewer than
       8 loads.
     - ``make check-clock-tree`` on the ECO layout, sign-off ``clocks``
     - passes: skew 0.528 ns slow, clock pin slew 141 ps typical on the ECO layout
   * - k
     - high
     - The unchanged synthesis script maps the whole netlist again, so the
       patched netlist differs in structure far beyond the change. A
       structural comparison of a four-register change marked 2,439
       register inputs as changed. Equal values over random patterns do not
       settle it either: the decode of 0x060 in the host port is active in
       about one pattern in 2 million, and a copy judged by 65,536 patterns
       left 18 registers of the host port as they were.
     - The registers whose next state changed are found on both RTL versions
       elaborated as synthesis elaborates them, before technology mapping,
       where unchanged logic keeps its structure. An input that changed only
       in structure counts when the SMT solver (z3) finds a difference. Every
       net that the copy takes from release 1.0 is proved equal by the
       solver, and equal patterns only propose it.
     - sign-off ``equiv``, ``rtl`` and ``goals`` (cells_added) of the ECO
       configuration
     - passes: ``equiv`` and ``rtl``, 334 cells added

Release 1.2
-----------

The plan for the spare cells was read against the requirements, the release
1.1 documents, flow scripts and sign-off configurations. The cases below were
found in it before the spares stage was written, and the specification and
the scripts carry each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 28 16 10

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - l
     - high
     - A coverage of 150 um from a grid of 150 um holds only with every
       cluster on its grid point. With the channels left out, the pixel
       output registers at the east end of the lower channel lie about
       780 um and the ``afe_in_`` capture registers about 190 um from a
       spare, so the layout fails its own check.
     - Each channel gets a line of clusters at most 200 um apart, and the
       specification states one bound, 200 um Manhattan, which the check
       reads from it. Where dense logic pushes a kind beyond the bound less
       5 um, a further cluster goes there.
     - ``make check-spares`` on the release 1.2 layout, and on the same DEF
       without cluster ``c034``, which must fail
     - passes: farthest 194.6 um (a register); the bad input fails for
       every kind
   * - m
     - high
     - A spare clock gate hung on a nearby leaf is either behind another
       gate, and clocked only under an unrelated enable, or on an ungated
       leaf at 2.16 to 2.19 ns, which puts its registers near 2.5 ns and the
       skew near 0.85 ns. The third layout of release 1.1 failed this way.
     - The specification gives release 1.1's rule for a new gate, a 150 um
       bound for a plain spare register's leaf, and a ``buf_4`` in every
       cluster. A generated table lists each cluster's candidate nets, none
       behind a clock gate, with their slow-corner arrivals and loads.
     - ``views/spares/spare_clocks.txt``, compared by sign-off's
       ``rebuilt``
     - passes: table of 100 clusters from the release 1.2 parasitics
   * - n
     - high
     - 15 spares with 35 inputs need five ``tielo`` and one ``tiehi`` at a
       fanout of 8, since ``RESET_B`` is active low, so about 21 cells a
       cluster. A goal of the planned count plus 10% fails.
     - Ties are counted in the plan, and ``cells_added`` is bounded by the
       exact length of the generated spare listing. ``cells_resized`` joins
       the goals at 0.
     - sign-off ``goals`` and ``rebuilt`` of ``views/spares/spare_cells.txt``
     - passes: 2,200 cells added, 0 moved, removed or resized
   * - o
     - high
     - Cells under existing wiring make the router move neighbours and clock
       trunks, rerouted nets can break the antenna rule, and a diode on a
       release 1.1 net breaks ``[frozen]`` netlist. The margins are 9 ps of
       clock pin slew and 72 ps of skew.
     - Clusters stay off sites under clock wiring on Metal1 and Metal2 and
       off the nets of a kept-off list, antennas are mended by jumpers only,
       and a check round on the extracted parasitics (slew, capacitance,
       hold at 0.055 ns, setup, clock pin slew and skew) runs before the
       final stage.
     - sign-off ``frozen``, ``antenna``, ``clocks``; ``make
       check-clock-tree``; the check round
     - passes on the second layout: clock pin slew 140.8 ps, skew 0.526 ns;
       the first layout failed ``antenna`` (``runs/spares.rst``)
   * - p
     - high
     - Extracting in the routing session drops the router's minimum-area
       patches, which once gave 8,759 Min_Area and 30,939 M2.d violations.
     - The stage writes its routed database and stops. Extraction, the check
       round, the final layout and the views each run in a process of their
       own, as for release 1.1.
     - sign-off ``routing`` and ``drc``
     - passes: 0 DRC violations

Release 1.3
-----------

The plan for the parked rows and the clipped-pixel flag as a metal-only
change was read against the requirements, the release 1.2 documents, RTL,
bench, spare listings, flow scripts and sign-off configurations before the
stage was written. The four serious cases below were found in it, and the
specification and the scripts carry each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 28 16 10

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - q
     - high
     - The register's reset and ``SCE`` join the nearest copy of the core
       reset and of ``scan_en``, and its logic reuses functional nets.
       Repair filled those copies to 8 loads, so a ninth pin fails
       sign-off's fanout check, as release 1.1's first layout did. The
       check round did not look at fanout.
     - A reused net that already drives 8 loads gets a spare buffer that
       takes one of its loads and the new one, written into the binding
       listing, and fanout joins the check round.
     - sign-off ``electrical``; the check round's fanout, which fails on a
       ninth load (``make check-park-clip-fanout-bad``)
     - passes: one net (``_00794_``, 8 loads) got a buffer
   * - r
     - high
     - The clip condition near correction and the FLAGS logic at the north
       centre lie about 1 mm apart, so one new net of that length would end
       on a spare input with about 0.24 um2 of gate, which allows about
       240 um of wire at the antenna ratio of 200. No diode can be added,
       and jumper rounds mended nothing in release 1.2.
     - The binding cuts every new net longer than 170 um into legs of spare
       buffers, drivers or inverter pairs, the last within 100 um of its
       input where a repeater lies that near.
     - sign-off ``antenna``; the route stage's antenna check
     - passes: 0 antenna violations; the connection from the clip logic
       to the register, 746 um, has 5 repeaters
   * - s
     - high
     - With every other net held, a spare pin under a neighbour's wiring has
       no access point, and the route ends open or with a short. Freeing the
       neighbour pushes ``nets_rerouted`` over its exact bound.
     - A table of every spare pin's free access points with the other nets'
       wiring held is read by the binding. The route runs in rounds: a spare
       or reused net at a violation that the router cannot mend is set
       aside, with its reason, and the logic is bound again. The held
       wiring keeps its minimum-area patches.
     - sign-off ``frozen`` and ``goals`` (``nets_rerouted`` at the exact
       count of the binding), ``routing`` and ``drc``
     - passes: 91 changed nets, 0 other nets changed, 0 router violations
       after the set-aside list of ``flow/park_clip/avoid.txt``; the layout
       before it failed ``routing`` and ``lvs`` on a held patch
       (``runs/park_clip.rst``)
   * - t
     - high
     - The full-load and partial-load runs clip pixels with their random
       calibration words and end by asserting that every flag is 0, so with
       CLIPPED in the model they fail on correct RTL. They also give the
       power figures.
     - In the release 1.3 bench they expect CLIPPED as the model gives it
       and every other flag at 0, with the AFE stimulus unchanged.
     - sign-off ``bench`` and ``gatesim``, ``make check-power`` on the
       release 1.3 layout
     - passes; the bench's FLAGS reads after each band add 13 host reads
       to the full-load power window and 1 to the partial-load one

Less serious points were carried into the plan as well. ``core_rst_n``
passes a two-stage synchronizer, so the park rule and its tests count edges
from its release (bench run ``park_clip``). A spare gate put into use takes
``scan_en`` on its ``SCE`` (no spare gate was needed). The RTL patch keeps
the enable of the flags gate, so CLIPPED has a register of its own on an
ungated leaf (sign-off ``equiv``). The GDS comparison covers TopVia1 and
TopVia2 too, and the integration notes' rule for a later fix keeps only the
kinds that a functional fix can keep (``make check-park-clip-gds``). The run
record gives the skew after the register's clock was chosen, since every
ungated candidate leaf arrives 0.13 to 0.26 ns after the register middle
(``runs/park_clip.rst``).

Release 2.0
-----------

The plan for release 1.3's function in an outline 15% smaller was read
against the requirements, the specification's floorplan, channel, read-path,
hold, clock and grid sections, the flow settings, the floorplan, grid and
placement scripts, the integration notes and the run records, before any
release 2.0 stage was run. The four serious cases below were found in it, and
the specification, the settings and the scripts carry each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 28 16 10

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - u
     - high
     - Moving one calibration macro to the south edge, west of the column,
       leaves a centre of 522 by 488 um (0.255 mm2) between the halos of
       the band buffers, the column, that macro and the code table, against
       about 0.53 mm2 that the lanes and the kernel register need with scan
       at the 2.0 density. Half the lanes would sit across a 58 um gap.
     - That arrangement is rejected, and release 1.0's is kept. The
       specification's Release 2.0 section gives a region budget of each
       block's area against its region.
     - region budget in the specification, placement trial
       (``runs/compact_placement.rst``) and first global route
       (``runs/compact_global_route.rst``)
     - passes: no overflow after the router's extra iterations
   * - v
     - high
     - The channel split was judged with 40 um of halo to the core edges,
       but the column is flush with the south and east edges. With the
       macros flush, 215.34 um remain, for channels of 136.04 and 75.56 um.
     - Release 1.0's arrangement is kept with those channel widths. The
       upper channel's rows are 66% full and its mouth is 24% narrower than
       the spot that overflowed in release 1.0's first global route, so the
       first 2.0 floorplan is judged there first.
     - global route overflow and congestion map at the upper channel mouth
       (``runs/compact_global_route.rst``), ``make check-floorplan`` with
       the 2.0 settings
     - passes at global route; on the final layout of the base the clock
       tree meets its limits but setup misses by 0.038 ns
       (``runs/compact_clock.rst``), so the routed layout is not closed
   * - w
     - high
     - Starting utilization becomes 63.9% against the 54% of the original
       outline, and the floorplan check fails it at 0.54 within 0.02. The
       cells fill the rows more densely than the place density of 0.60
       allows.
     - 64% is release 2.0's outline target, with 54% kept for releases 1.0
       to 1.3. The checks read the release's settings, and the place
       density comes from a placement trial (0.68).
     - ``make check-outline`` and ``make check-floorplan`` on the 2.0
       layout, placement trial record
     - passes at placement
   * - x
     - high
     - Shared inputs break the byte-for-byte rebuild of releases 1.0 to 1.3.
       The grid pitches were literals in ``pdn.tcl``, and the spare plan
       reads its coverage bound from the one specification line that
       states it.
     - Figures that change for 2.0 moved into the settings with release
       1.0's values first, and release 2.0's settings file is read over
       them. The coverage bound is stated once. The base checks of releases
       1.0 to 1.3 run after a change to a shared script, setting or
       document.
     - base checks of releases 1.0 to 1.3 against their committed
       checksums, in a clean-checkout build (``runs/signoff_whole.rst``)
     - passes: a clean checkout of 33ac8d5 gave SIGNOFF PASS for releases
       1.0 to 1.3 with every base check equal, and the stages that later
       commits changed gave the same outputs at e9d5af2

Less serious points were carried into the plan as well. The die area is
frozen from the start in the window of 2,473,000 to 2,474,000 um2, since the
outline is the chip's (sign-off ``goals``). The calibration instances keep
their order in the column, so that the floorplan script, the channel table
and the pin tables agree (``make check-floorplan``). A lower aspect, down to
1.57, stays open for more column height, and was not needed.

Release 1.4
-----------

Release 1.4 is release 1.3's function, with the four faults below mended, in
a new run of the flow at release 1.0's outline. The faults were shown by
simulation of release 1.3 against the interface manual and the
specification, each with the failing case below, and the RTL, the
specification and the interface manual carry each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 28 16 10

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - y
     - high
     - A host write into a sequence word of the loaded active set, reaching
       the table 2 to 4 cycles after the end of a gap with nothing to load,
       meets the monitor-only burst. Both loaded flags stay at 1, and every
       later frame drives the old sequence.
     - A burst sets the flag of a copy only when it reads that copy. A host
       write in the same cycle clears the flags of the others.
     - hop run, ``boundary_writes``: 17 write spacings around boundaries
       with nothing to load
     - passes (bench, 12 runs)
   * - z
     - high
     - Set 2 forced and run, then a core reset and a frame with SET_VALID 0.
       The band is decoded with set 2's kernel from before the reset,
       against finding 4's rule that the reset leaves an empty kernel.
     - The kernel's shadow and rotating register are cleared by the core
       reset. The other registers without a reset are used only under a
       valid or select that the reset clears.
     - reset_core run, ``reset_core_kernel``: every pixel of the band is the
       correction of d = 0
     - passes (bench, 12 runs)
   * - aa
     - high
     - A write held in wait states after ``hresetn``, because the link is
       not up yet, meets a core reset 0 to 20 ns after its address phase.
       It is performed after the core has left reset and answered OKAY.
     - Core ready is synchronized through ``hresetn``, and a waiting
       transfer ends with ERROR when core ready falls, also in the cycle
       that would issue it.
     - reset_both run, ``held_write_core_reset``: 16 core reset times 1.25
       ns apart
     - passes (bench, 12 runs)
   * - ab
     - high
     - ``hresetn`` asserts about 1 ns before the core copies a calibration
       write of 0x55 to 0x9ABC. Its clears of the held address reach the
       copy registers at different times, and the core writes 0x0055 to
       code table word 0x1ABC, which the host never addressed. Finding 5's
       fix cancelled the access only after the link reset.
     - ``hresetn`` leaves the held address, write bit and data alone, and
       the request toggle clears after the link reset has reached the core,
       so the core copies only whole issued requests and never replays one.
     - ``make check-link-skew``: 837 trials of a generic netlist with each
       held bit cleared at its own time around the copy edge
     - passes: 0 of 837 trials perform an access that was not issued, 93
       before the fix

One less serious point was carried into the RTL as well. A code table write
was acknowledged at the edge that registers the memory's write enable, so a
core reset entered at that edge cleared the enable after the OKAY was on its
way. The write is now acknowledged at the edge that writes the memory
(interface manual, Requests that meet).

Release 1.5
-----------

Release 1.5 is release 1.4's function with the fault below mended, in a new
run of the flow at release 1.0's outline. The fault was shown by simulation
of release 1.4 against the interface manual, and the RTL and the interface
manual carry the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 28 16 10

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - ac
     - high
     - With the sequencer stopped, the host writes 0x56513C41 to
       calibration address 0x9E68, and ``core_rst_n`` asserts 60 to 90 ns
       after the address phase. The write is answered ERROR, yet the word
       reads 0x56513C41 after the reset: the macro was written at the edge
       after the request was issued, and the answer came three cycles later
       through the read pipeline.
     - A calibration write is answered in the cycle whose closing edge
       writes the macro, like a code table write, and only reads run the
       read pipeline. Every access is now answered at the edge at which it
       takes effect.
     - reset_core run, ``cal_write_core_reset``: 40 core reset times 5 ns
       apart across a calibration write, in each bank and half; OKAY must
       leave the new word and ERROR the old one. The run's random transfers
       cut by a core reset fail on a write answered ERROR and performed.
     - passes (bench, 12 runs); failed before the fix, at 60 ns
