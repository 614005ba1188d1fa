Clock tree power above the gates
================================

The idle power ratio missed its limit on the layout of commit d946b3f:
5.356 mW at idle against 32.831 mW at full load, 16.3% against 15%.

Cause
-----

OpenSTA's power per instance on the idle run (``report_power -instances``,
typical corner, the idle run's activity, placement parasitics) put three
quarters of the idle power in the tree above the clock gates, which runs
whatever the gates do. Every buffer of the tree was an sg13g2_buf_16, the
tree builder's delay buffers among them:

.. code-block:: text

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.

==============================================  =========  =============
Cells at idle                                   Count      Power (mW)
==============================================  =========  =============
Tree buffers that switch at idle                107        2.500
Delay buffers (latency balance), all switching  77         1.557
Clock gates                                     199        0.297
Flops                                           5,798      0.738
Other logic                                     31,728     0.261
==============================================  =========  =============

Ten delay buffers stand in front of the tree of the flops without a gate,
to match the gated flops behind their gate and subtree, and the rest balance
the gates' subtrees against each other. A buf_16 takes 0.08 pJ of internal
energy a transition and loads its driver with 17 fF, against 0.02 pJ and
3.7 fF for a buf_4.

Buffer lists for the tree builder
---------------------------------

Each trial ran ``make cts`` from the same placed database. Power is that of
the buffers reached from the clock ports before any gate, flop or macro, at
the typical corner with every clock net switching. Spread and insertion are
those of the ``core_clk`` registers at the slow corner.

=====================================================  ==========  ===========  ===========
Tree builder setting                                   Above (mW)  Spread (ns)  Latest (ns)
=====================================================  ==========  ===========  ===========
buf_2 to buf_16, root buf_16 (the flow until then)     4.136       0.466        2.371
buf_4 and buf_8, root buf_16                           3.740       0.510        2.476
buf_2 to buf_16, ``-sink_buffer_max_cap_derate 1.0``   3.837       0.584        2.608
buf_8 only, root buf_16                                3.716       0.509        2.475
buf_8 only, root buf_8                                 2.700       0.602        2.537
buf_4 only, root buf_4                                 1.906       0.938        3.457
buf_4 and buf_8, root buf_8, sinks buf_4               2.596       0.689        2.717
=====================================================  ==========  ===========  ===========

The delay buffers follow the root buffer, so with a buf_16 root the list
changed little, and every smaller root spread the registers further, since
the builder balances with one buffer size everywhere. A smaller tree below
the gates also lowers the full-load power, which the ratio divides by.

Fix
---

``flow/scripts/cts.tcl`` now trims the tree above the gates after building
it: from the deepest buffer up, each is replaced by the smallest buffer
that keeps the register spread within 0.5 ns, the latest register within
2.5 ns, each macro's lead within 0.05 ns of its value before the trim, and
the slew at the buffer's loads within the flow's clock slew target.
Parasitics are estimated again after every change, because ``replace_cell``
leaves the changed nets without them. A first trial had skipped that and
read a spread of 0.54 ns where a fresh session read 1.2 ns.

Sign-off's clock pin slew limit is 150 ps at typical, and the slow corner's
slew was 1.29 times the typical one on the last layout, so the flow's
target is 0.16 ns at the slow corner. A trial with 0.25 ns replaced 166 of
the 191 buffers. At the flow's target, in the build of the whole sign-off
run, the trim replaced 164 (76 by buf_2, 46 by buf_4, 42 by buf_8):

===========================  ==========  ===========  ===========
Tree above the gates         Above (mW)  Spread (ns)  Latest (ns)
===========================  ==========  ===========  ===========
as built                     4.136       0.466        2.371
trimmed, 0.25 ns slew        2.095       0.473        2.491
trimmed, 0.16 ns slew        2.159       0.477        2.495
===========================  ==========  ===========  ===========

Each macro's clock gate is also placed beside its macro's clock pin. The
gate of u_band_ram0 sat across the macro from the pin, its routed wire
broke the pin's 0.6 ns slew limit, and the ECO's buffer on that pin then
clocked the macro 0.18 ns after the latest register instead of 0.5 ns
ahead of the mean.

Result
------

On the layout of the first end-to-end run (commit 58b5971, see
``signoff_whole``), with the typical-corner SPEF that the extraction now
writes:

=====================  ===============  ===============
Figure                 Commit d946b3f   Commit 58b5971
=====================  ===============  ===============
Full load (mW)         32.831           30.641
Idle (mW)              5.356            3.418
Partial load (mW)      9.977            8.000
Idle ratio             16.31%           11.16%
Partial ratio          30.39%           26.11%
Register skew, slow    0.465 ns         0.571 ns
Latest register, slow  2.036 ns         2.326 ns
Setup slack, sign-off  0.187 ns         0.440 ns
=====================  ===============  ===============

The figures of commit d946b3f rest on placement parasitics, since no
typical SPEF was written then. The skew grew by 0.09 ns from the clock tree
stage to the routed layout, so the spread target of the trim is the margin
to watch.
