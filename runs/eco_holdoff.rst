Release 1.1: the hop hold-off as an ECO
========================================

Release 1.1 adds the hop hold-off (HOP_HOLDOFF at 0x060 and FLAGS bit 7) to
the release 1.0 layout as a functional ECO. The RTL and bench changes are
``eco/rtl.patch`` and ``eco/bench.patch``, the ECO's stages are the scripts in
``flow/eco``, and its sign-off is ``signoff/fpr_engine_holdoff.toml``.

Bench before the RTL
--------------------

The ``holdoff`` run was written from the change first and run on the release
1.0 RTL with the patched bench. The ten runs of release 1.0 passed, and the
new run failed at its first write to the new register:

.. code-block:: text

   266595.4 ns, core cycle 26659, test holdoff: write of 00000001 to 0060 size 2 answered ERROR, expected  OKAY
   BENCH FAIL

With that write accepted in a scratch copy of the bench, release 1.0 hopped
at the first boundary that the hold must keep, which is the behaviour that
the RTL change removes:

.. code-block:: text

   328341.0 ns, core cycle 32834, test holdoff: frame started 84 cycles after CHIP_PERIOD + FRAME_GAP, with nothing to load

With the RTL patch every run passed. A scratch fault that removes the stop of
the hold count at 16 (so that it wraps after 32 boundaries) passed the first
version of the run, and the run then gained a stretch of 39 boundaries
without a change, which catches it.

The base
--------

``flow/eco/check_base.sh`` holds the start of the ECO to the release run of
commit 3258dde: the checksums of its DEF and synthesized netlist in
``eco/release_1_0.sha256``, and its cell area and slacks in
``runs/signoff.csv``. The clean-checkout build of this record gave:

.. code-block:: text

   PASS base 6_final.def equals release 1.0's
   PASS base 1_synth.v equals release 1.0's
   PASS base cell_area_um2 739339, release run 739339
   PASS base setup_slack_ns 0.432, release run 0.431776
   PASS base hold_slack_ns 0.061, release run 0.061101

Its bad input, the same DEF with one cell moved by 10 nm, fails it
(``make check-base-bad``).

First layout: a copy judged by patterns
---------------------------------------

The first patch compared the two synthesized netlists by the values of every
net over 65,536 random patterns, and copied cones down to nets with equal
values. It found 17 changed register inputs and copied 257 cells, and the
layout routed with one hold buffer. Sign-off of that layout failed:

.. code-block:: text

   FAIL  equiv   registers: 18 of 5815 registers' next states differ from the synthesised netlist: ahb_hresp_reg, h_addr[10]_reg, ...
   FAIL  gatesim final/test=holdoff: ... write of 00000001 to 0060 size 2 answered ERROR, expected  OKAY
   FAIL  clocks  slew/func/typ_1p20V_25C: 182.06 ps (at most 150), u_hop.hold_count[4]_reg/CLK; 9 of 5809 pins over
   FAIL  electrical  fanout/func/slow_1p08V_125C: 24 pins over; worst _40564_/Y 18 (at most 8)

The decode of 0x060 in the host port is active only when sixteen address
bits, the transfer type and the select agree, about once in 2 million
patterns, so all 18 host port registers looked unchanged. Patterns cannot
tell such a change from none. A structural comparison cannot either, because
the synthesis script maps the whole netlist again (on a test change of four
registers it marked 2,439 register inputs as changed).

Fixes
-----

- Changed registers are found on the two RTL versions elaborated as
  synthesis elaborates them (``flow/eco/registers.tcl``), before technology
  mapping, where unchanged logic keeps its structure. Each input that
  differs only in structure is given to z3, with registers, ports and macro
  outputs free. Of 190 such inputs, z3 kept 36 registers and gates as
  changed, the 18 of the host port among them.
- Equal patterns only propose a net of release 1.0 for the copy. z3 proves
  each one before it is used, and a net without a proved equal is copied.
- A new load of a net that already drives 8 gets a buffer of its own, and a
  patch net over 8 loads is split among buffers.
- Loads on an input port stay behind its input buffer.
- A new clock gate takes its clock where its registers will arrive near the
  middle of the register spread, and its registers are placed on it.

The next layouts failed on what the new connections did to the tree:

============  =============================================================  =========================================
Layout        Sign-off and own checks                                        Cause and fix
============  =============================================================  =========================================
second        parasitics of 30 nets, fanout 13 at a patch net, 4 input       fanout buffers and their nets shared
              ports meeting logic without a buffer                           names, so the nets were renamed; patch
                                                                             nets over 8 loads are split; port loads
                                                                             stay behind the input buffers
third         clock pin slew 160.2 ps at ``cfg_holdoff[3]_reg/CLK``, skew    the new gates took the nearest net that
              0.653 ns from ``u_hop.hold_count[1]_reg`` at 1.559 ns          clocks a gate, high in the tree; they now
                                                                             take the net that puts their registers
                                                                             near the middle of the spread
fourth        clock pin slew 155.68 ps at ``cfg_holdoff[2]_reg/CLK``, skew   that net's driver lay 364 um from the
              0.539 ns                                                       gate; only nets within 150 um serve
                                                                             directly, others through a buffer
fifth         clock pin slew 151.26 ps at ``u_hop.hold_count[3]_reg/CLK``,   the clock gate cell alone is too weak
              skew 0.529 ns                                                  for five registers; every new gate
                                                                             drives its registers through a
                                                                             ``sg13g2_buf_4``
============  =============================================================  =========================================

Final layout
------------

The final layout copies 285 cells, adds the 11 registers and 2 clock gates
of the change and 36 buffers (30 for full nets, 4 to split patch nets and 2
behind the new gates), and removes 216 cells of release 1.0 that drove
nothing afterwards. Both new gates take their clock from nets within 150 um
(``delaynet_44_core_clk`` at 1.552 ns and ``delaynet_16_core_clk`` at
1.510 ns, for registers near the middle of 2.042 ns). No repair round was
needed: the first found no slew, capacitance or hold miss.

.. code-block:: text

   rtl registers   36 changed, 190 inputs compared by the solver
   changed inputs  21
   copied cells    285
   proved nets     315 of 324 taken from release 1.0
   eco: done after 0 rounds, 0 pins, nets or hold endpoints left, 0 setup misses

``signoff run signoff/fpr_engine_holdoff.toml`` on that layout gave SIGNOFF
PASS with 31 checks passed, ``frozen`` and the goals among them, and every
own check passed (``make eco-signoff``). The clean-checkout run of the
whole sign-off built the same layout, to the byte, and passed the same way
(Whole sign-off runs, section Release 1.1 from a clean checkout).

==================================  ===========  ===========
Figure                              Release 1.0  Release 1.1
==================================  ===========  ===========
Setup slack, worst (ns)             +0.432       +0.476
Hold slack, worst, fast (ns)        +0.061       +0.061
Register skew, slow (ns)            0.528        0.528
Insertion delay, slow (ns)          2.21         2.21
Clock pin slew, typical (ps)        136          141
Power, full load (mW)               30.84        30.85
Power, idle (mW)                    3.71         3.72
Power, partial load (mW)            8.27         8.29
Cells placed                        39,291       39,412
Cell area (um2)                     739,339      741,055
Cells added, removed, moved         n/a          334, 216, 0
Nets rerouted                       n/a          1,164
==================================  ===========  ===========

The worst setup path is the same as in release 1.0, from
``u_monitor.score_set[0]_reg`` to ``scores[47]_reg``. Its required time rose
by 52 ps, which is its capture clock arriving later on the changed tree, and
its slack by 44 ps.

Weak points and what was not checked:

- z3 runs without a time limit. A changed cone as hard as a multiplier
  could stall the cone stage, where a limit would have to count as a
  change.
- Registers are matched by name between the two elaborated RTL versions
  and the two netlists. A register that the change renames counts as
  removed and new, and its old cell would stand in the except list.
- The hold count's stop at 16 is caught only by the long stretch of the
  ``holdoff`` run, at 3.64 ms of simulated time against a watchdog of 4 ms
  for that run.
