Release 1.3: parked rows and clipped pixels on the spares
=========================================================

Release 1.3 parks the rows whenever no band chip is driven and adds FLAGS
bit 8, CLIPPED, as a metal-only change of the release 1.2 layout. The RTL and
bench changes are ``eco/park_clip_rtl.patch`` and
``eco/park_clip_bench.patch`` on release 1.1's patched copies, the stages are
the scripts in ``flow/park_clip``, run by ``make park-clip-cones``,
``park-clip-route``, ``park-clip-check``, ``park-clip-gds`` and
``park-clip-views``, and the sign-off is ``signoff/fpr_engine_park_clip.toml``.
The figures below come from the working build folder at ``THREADS=8``, whose
release 1.2 stages ran unchanged (the start's DEF and netlist checksums equal
the release run's).

The bench, failing first
------------------------

The new checks were written from the specification rows and run first on
release 1.2's RTL with the new bench. Every run fails at its first park
check after power-on:

.. code-block:: text

   FAIL  bench        0 of 12 items passed, 20 s
         fail run/test=workload: BENCH FAIL, after: 231.0 ns, core cycle 23, test workload:
           afe_row_park low with no band chip driven (stopped)

A scratch copy of the bench that logs each distinct failure and goes on
shows the checks behind the first one on the same RTL:

.. code-block:: text

   422431.0 ns, core cycle 42243, test park_clip: afe_row_park low with no band chip driven (first frame boundary)
   543401.0 ns, core cycle 54340, test park_clip: FLAGS reads 00000000, expected 00000100 (bits 00000000 not judged)
   826321.0 ns, core cycle 82632, test park_clip: afe_row_park low with no band chip driven (frame gap)
   1320901.0 ns, core cycle 132090, test workload: FLAGS reads 00000000, expected 00000100 (bits 00000000 not judged)

The reset checks pass on release 1.2, because its park register is 0 in
reset too. Hand changes to scratch copies of the release 1.3 RTL show that
each can fail: a clip taken at 0 or 4095 without saturation, a clear by any
FLAGS write, CLIPPED kept through a core reset, and a park register that
resets to 1 each fail the ``park_clip`` run. On the release 1.3 RTL every
run passes, sign-off's ``bench`` 16 of 16 and ``coverage`` 99.8% of lines.

The bench cannot tell an event that wins over a clear in the same cycle from
a clear that wins: with the hand change that lets the clear win, the bench
still passes. The specification fixes neither the core cycle at which a host
write takes effect nor the edge relative to the pixel port, so no port-level
test separates the two, and sign-off's ``equiv`` against the RTL is what
holds it. The full-load and partial-load runs now read FLAGS after each band
while their own host thread is idle. Their AFE stimulus and pixel stream are
those of release 1.2, but the reads add 13 host reads to the full-load power
window and 1 to the partial-load one. The model counts 1,447 and 931 clipped
pixels in these two runs.

Mutants
~~~~~~~

Sign-off's mutants check passes, and its notes name the same two survivors
as in release 1.2. Both were applied by hand to the release 1.3 RTL, and all
12 runs pass from zero, all-ones and random starts (72 runs).

* Mutant 103 (104 in release 1.2), ``rx_phase == MONITOR`` held at 1 in the
  hop controller's state logic, sends the state back to IDLE after the last
  word of the sequence or kernel instead of after the 32 monitor reads,
  while the reads themselves go on. It shows only if a frame boundary
  arrives during those reads, which the specification rules out: a frame
  starts only once the kernel is loaded and lasts at least 3,104 cycles,
  and the loader's table reads never wait, since it has priority. A probe
  inside the design saw no boundary outside IDLE in any run.
* Mutant 18, ``u_hop.best_set`` without reset: the register is read only
  while ``found`` is 1, ``found`` is cleared by reset and at every decision,
  and it is set only in a scan cycle that also writes ``best_set``. Its reset
  value is never observed at the ports.

Neither can be killed from the ports, so both stay listed. Releases 1.0 and
1.1 keep their benches as released, with the same survivors.

The logic
---------

The cone finder of release 1.1 ran against the release 1.2 netlist, with its
scan flip-flops taken as registers and its gates' sinks traced through the
clock tree:

.. code-block:: text

   rtl registers   2 changed, 49 inputs compared by the solver
   changed inputs  2
   new registers   1
   copied cells    22
   proved nets     783 of 792 taken from the layout
   changed afe_row_park_reg/D
   changed c_rdata\[8\]_reg/D
   new register u_csr.clipped_reg

Synthesis rebuilt the whole read mux of bit 8 of the host read data, so 17 of
the 22 copied cells serve ``c_rdata[8]``. Its new function is its old net with
a term of the new register ORed in, so the mapping step looks for that form
first: a product of at most three nets that the copied cone reads, or their
proved copies, found on the patterns and proved by z3. The endpoint then
takes its layout net and 4 gates instead of 17 cells. The mapping run, with
every master but the spare kinds excluded, gave:

.. code-block:: text

   copied cells     6 of 22
   mapped gates     11: and 1, aoi 2, inverter 3, nand 2, oai 3
   endpoint c_rdata\[8\]_reg/D: its layout net eco_net_224 ORed with u_csr.clipped_reg
     and not net7647 and eco_fanout_net_4 and _16451_, proved

The binding
-----------

``flow/park_clip/bind.py`` places the register first, then each gate in order
from the inputs, at the point among its pins that is nearest to all of them,
and takes the nearest free spare of its kind. A new connection over 170 um
gets a chain of repeaters (a ``buf_2``, a ``buf_4`` or an inverter pair of one
cluster) found as the shortest path over the free spares, so that chains go
round the macros. A reused net with 8 loads, or whose new load lies over
170 um from its pins, gets a repeater beside it. A spare with a pin that has
no free access point with the other nets' wiring held is not used
(102 of the 5,800 spare pins, ``reports/10_0_access.txt``).

.. code-block:: text

   spares used     40
   changed nets    91
   new nets        40
   register u_csr.clipped_reg: spare_c072_flop1 (c072), 113.4 um from the inputs of the
     logic that reads it; clock clknet_5_10__leaf_core_clk_regs, arrival 2.173 ns,
     +0.129 ns from the register middle, 5 loads
   _10_ of the mapped logic: 5 repeaters over 746 um
   _00794_ drives 8 loads: spare_c062_buffer1 takes _41645_/C and the new ones
   _18_ of the mapped logic: 9 repeaters over 439 um
   chain 1: spare_c072_flop1 after lis_valid_reg, ahead of lis_start_reg

The register's clock is the candidate of cluster ``c072`` in
``views/spares/spare_clocks.txt`` nearest the register middle: an ungated leaf
with 5 loads, 0.129 ns after the middle (the table's register candidates lie
0.13 to 0.26 ns after it). The register is stitched into chain 1 behind a
register of the same leaf, so the shift path between them has no skew. Its
reset and ``SCE`` take the nearest copies of the core reset and ``scan_en``
with room. The connection from ``_18_`` to ``c_rdata[8]`` goes round the
clusters set aside below, which is why it takes 9 repeaters for 439 um as the
crow flies.

The route
---------

``flow/park_clip/route.tcl`` applies the binding's 101 connections and
writes the DEF. A scratch session of its own reads it, holds every other
net as special wiring of the same shapes, and routes the changed nets. The
new wiring is then copied into the database net by net, and the result is
compared with the start, wire by wire and cell by cell.

The first routes ended with violations that the router could not mend with
its neighbours held: shorts where a new net met a held net at a spare's pin,
spacing between a rerouted tie net and a held neighbour, and spacing where a
reused net was routed again beside a held one. The route converged through
these changes:

* Binding and route run in rounds. After a failed route ``avoid.py`` sets
  aside the spare, the tie net's spares or the reused net at each violation,
  and the logic is bound again. The set-aside list of these runs is
  committed as ``flow/park_clip/avoid.txt`` with each reason (19 spares and
  5 nets), so the route of a new build converges in its first round.
* The router's pin access does not see the held wiring, so the held route
  asks for 8 access points a pin and the router can choose one beside it.
  This took the violations of one binding from 13 to 7.
* A rectified term may use any proved copy of a net. The only copy named at
  first (``_16285_``) broke spacing whenever it was routed again, and its
  buffered copy ``eco_fanout_net_4`` serves instead.

That layout then failed sign-off. ``routing`` found 7 spacing misses, 5
minimum-area misses and a short (``eco13_net26`` to ``net12326`` on Metal3),
and ``lvs`` the same short. The held wiring had lost the router's
minimum-area patches, which the path iterator of a wire does not return, so
the scratch router saw free space where a patch lay. Four of the
minimum-area misses were on tie nets that had been trimmed rather than
routed again, and one on the old data net of ``afe_row_park_reg``, left with
its driver alone. The held wiring now carries its patches, every changed
net is routed again, and a net left with one pin loses its wiring:

.. code-block:: text

   changed_nets 91
   bare_nets 2
   router_violations 0
   antenna_violations 0
   unrouted_nets 0
   other_nets_changed 0
   cells_changed 0

The check round
---------------

On the extracted parasitics of the routed database, before the final stage:

.. code-block:: text

   PASS slew_capacitance: 0 macro pins and 0 nets over a limit
   PASS hold: 0 endpoints under 0.055 ns, worst 0.058 ns
   PASS setup: 0 endpoints under 0 ns, worst 0.468 ns
   PASS skew core_clk slow: 0.562 ns over 5720 registers, limit 0.6
   PASS clock_pin_slew: 140.8 ps at u_ahb_port.u_ready_sync.stage1_reg/CLK, typical corner, limit 150 ps
   PASS fanout: no net over 8 loads

The fanout check first counted antenna diodes as loads and failed three nets
of release 1.2 (14, 9 and 9 pins). Sign-off does not count diodes, so the
check now leaves them out, and it fails on a ninth load added to a full net
(``make check-park-clip-fanout-bad``: ``_00794_`` with 9).

The check round reads the skew with both corners in one session, 26 ps over
``make check-clock-tree`` on release 1.2 (0.552 against 0.526 ns), and the
same on release 1.3 (0.562 against 0.535 ns). By either measure the skew
rose by 9 or 10 ps. The latest register, ``u_row_seq.chip[4]_reg``, arrives
17 ps later (2.227 ns), although the only clock net that changed is the
leaf of the new register, which the latest and earliest registers are not
on. The rest is taken to come from the coupling of the new wiring to the
clock nets beside it in the row sequencer, which was not traced net by net.

Sign-off
--------

``make park-clip-signoff THREADS=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record``
on the working build, 2,093 s:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 177 s
   PASS  drc          3 of 3 items passed, 1556 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS fpr_engine_park_clip: 31 passed; not applicable: levels, faults, record
   signoff-own: all 7 checks passed on build/fpr_engine_park_clip/6_final.odb

``signoff run signoff/fpr_engine_park_clip.toml --release -j 7`` on the same
build gave SIGNOFF PASS with nothing open, 32 passed, in 910 s.

The first sign-off's ``[frozen]`` table named all 40 spares put into use as
exceptions, and ``frozen`` failed it: "39 frozen.except names that match no
change". An exception must match a change of a kind that is kept, and the
spares change only their wiring, except the register, which joins the clock
tree. The generated table now names the register alone, with its reason.

The mutants check passed with the two survivors above in its notes. The scan
check shifted chain 1 intact with 1,428 registers, the new one among them,
read from the new chain listing. The base, GDS and fanout checks each failed
their bad input.

The GDS comparison with release 1.2 (``make check-park-clip-gds``) found
differences on nine masks, all of them allowed:

.. code-block:: text

   DIFF Metal1.drawing 8/0 30 polygons 0.268275 um2
   DIFF Metal2.drawing 10/0 522 polygons 602.669025 um2
   DIFF Via1.drawing 19/0 148 polygons 4.639100 um2
   DIFF Via2.drawing 29/0 603 polygons 21.688500 um2
   DIFF Metal3.drawing 30/0 296 polygons 1010.343500 um2
   DIFF Via3.drawing 49/0 95 polygons 3.429500 um2
   DIFF Metal4.drawing 50/0 51 polygons 386.336400 um2
   DIFF Via4.drawing 66/0 16 polygons 0.577600 um2
   DIFF Metal5.drawing 67/0 8 polygons 37.040000 um2
   PASS gds_layers

The coverage that the 2,160 spares left unused still give, by the
specification's bound of 200 um (``make park-clip-coverage``, reported and
not judged): 13 of the 15 kinds stay within it, the driver and the buffer do
not, around the register file, where spares were used and others set
aside.

.. code-block:: text

   FAIL spare_coverage driver: 289.3 um from (787.9, 841.0) to the nearest of 92, bound 200 um
   FAIL spare_coverage buffer: 283.9 um from (723.1, 1203.9) to the nearest of 88, bound 200 um

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup slack, sign-off
     - +0.474 ns
     - +0.468 ns
   * - Hold slack, sign-off (fast corner)
     - +0.061 ns
     - +0.058 ns
   * - Register skew, slow, ``make check-clock-tree``
     - 0.526 ns
     - 0.535 ns
   * - Insertion delay, slow
     - 2.210 ns
     - 2.227 ns
   * - Clock pin slew, typical
     - 140.8 ps
     - 140.8 ps
   * - Flip-flops behind clock gates
     - 95.7%
     - 95.7% (5,655 of 5,909)
   * - Power at full load, idle, partial load
     - 30.87, 3.72, 8.29 mW
     - 30.88, 3.73, 8.30 mW
   * - Idle and partial-load ratios
     - 12.06%, 26.87%
     - 12.09%, 26.87%
   * - Cells, cell area
     - 41,612, 768,997 um2
     - 41,612, 768,997 um2
   * - Scan chain 1
     - 1,427 registers
     - 1,428 registers

Open points
-----------

* The figures above are those of the working build. The whole ``make
  signoff`` from a clean checkout of commit 59ff22d gave the same release
  1.3 DEF to the byte (Whole sign-off runs, section Release 1.3 from a clean
  checkout).
* The event-meets-clear rule of CLIPPED is held by ``equiv`` alone, and
  mutants 103 and 18 stay, for the reasons above.
* The access table is a geometric estimate of the project's own, since the
  router's pin access does not see held wiring. It missed the pins at which
  the first routes shorted, and the set-aside list covers those.
* The scratch route's global router counts held signal wiring as free
  space. It served for 91 short nets, but a larger change may need guides
  that see it.
* The new wiring detours round the clusters set aside: the connection to
  ``c_rdata[8]`` takes 9 repeaters. Every path meets setup (sign-off's worst
  slack is +0.468 ns), so this was left.

Repeated code
-------------

``duplicates --change`` against the release 1.2 records found these runs of
six or more like lines, left in place:

* ``flow/park_clip/check_base.sh`` repeats the base checks of releases 1.1
  and 1.2, which stay as released. The new one takes the release as a
  setting.
* ``route.tcl`` walks a wire's path shapes in three places and ``hold.tcl``
  in one, and ``map.py`` sends its proofs to the solver as the cone finder
  of release 1.1 does.
* ``bind.py``, ``avoid.py`` and ``image.py`` each read the DEF sections they
  need, and ``image.py`` loads the layout as the other picture scripts do.
* The Makefile's stamp and stage rules of release 1.3 follow those of the
  earlier releases.

The scan ran after the clean-checkout run of the build content had started,
so the scripts were left as they are.
