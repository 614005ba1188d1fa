Register skew on the routed layout
==================================

The whole sign-off run of commit e8d0196 passed with a register skew of
0.571 ns at the slow corner against the specification's 0.6 ns. The clock
tree stage had estimated 0.477 ns on placement parasitics, so routing and
extraction added 0.09 ns, and a metal ECO near the clock tree could have
used up the rest.

Cause
-----

The arrivals of all 5,708 ``core_clk`` registers were compared on the
final layout of that run, once with placement parasitics (the estimate that
the tree stage works with) and once with the extracted SPEF. Figures are at
the slow corner without the 5% derate. The estimate is late everywhere, by
0.187 ns on average, but not by the same amount on every branch:

==============================================  =========  ===================
Registers, by the branch that clocks them       Registers  Estimate late by (ns)
==============================================  =========  ===================
Ungated, behind trimmed buf_2 to buf_8          142        0.026 to 0.107
``u_monitor.sequence_clk``, buf_16 throughout   512        0.242 to 0.292
``u_scaler.hold_clk``, buf_16 throughout        460        0.147 to 0.192
``u_csr.link_clk``, buf_16 throughout           47         0.165 to 0.227
All others                                      4,547      0.048 to 0.275
==============================================  =========  ===================

The placement estimate overstates the long wires behind the strong buffers,
and the branches of small buffers are limited by the cells, not the wires.
The trim of the tree above the gates had let the latest register move from
2.371 ns (estimate, before the trim) up to its insertion target of 2.5 ns,
and the registers that reached it sat on the ungated branch of small
buffers. Once routed, they stayed the latest while the rest came 0.2 ns
earlier. The latest register of the layout was ``afe_row_park_reg`` on that
branch, and the earliest were the ``u_scaler`` hold registers.

No single clock wire resistance and capacitance for the estimate fits both
kinds of branch. With the Metal3 or Metal4 values, or four pairs of
resistance (0.6 and 1.2 ohm/um) and capacitance (0.10 and 0.12 fF/um), the
spread of the estimate's error stayed between 0.043 and 0.053 ns (standard
deviation), against 0.053 ns with the platform's values.

Fix
---

The trim (``flow/scripts/cts.tcl``) no longer lets the latest register of a
clock get later than it was before the trim, so the small-buffer branches
stay below the untrimmed branches' estimate. The insertion target of the
trim was removed with it. The trim now replaces 137 of the buffers above the
gates (62 by buf_2, 41 by buf_4, 34 by buf_8) where it replaced 164.

.. code-block:: text

   cts: core_clk registers from 1.905 to 2.371 ns before the trim
   cts: core_clk registers from 1.989 to 2.370 ns after the trim

On the first routed layout with the new trim the register skew was
0.538 ns, and the earliest registers were those of the gated
``u_csr.link_clk`` and ``_22939_`` subtrees and of ``u_scaler.hold_clk``,
all of buf_16 throughout, between 1.673 and 1.75 ns. The latest were the six
``u_row_seq.chip`` registers behind their gate (2.211 ns) and the ungated
branch (2.16 to 2.19 ns). That layout also had 0.043 ns of hold slack at the
fast corner, on ``u_band_ram1`` ``A_DIN[47]``, under the 0.05 ns to keep. The
repair stage repairs hold to 0.06 ns, and its rerouting took 0.017 ns of
that back.

The ECO stage (``flow/scripts/eco.tcl``) now does two more things in its
rounds, each on the extracted parasitics of the layout before it. It gives a
smaller buffer to each branch of the tree that clocks a register more than
0.5 ns (with the 5% derate) ahead of the latest register and none in the
later half of that window,
judging each size by timing with the extracted parasitics, which stay valid
until the round reroutes the buffer's nets. It also repairs hold again where
an endpoint is under 0.055 ns. A trial with leaf buffers alone reached
0.534 ns, since a smaller leaf unloads its driver and its siblings then come
earlier, so the branches are taken from the largest down, each judged after
the changes before it. In the run below the ECO changed 20 buffers in two
rounds:

.. code-block:: text

   clkbuf_0_u_scaler.hold_clk                         460 sg13g2_buf_16  sg13g2_buf_8
   clkbuf_0__22939_                                    48 sg13g2_buf_16  sg13g2_buf_4
   clkbuf_3_7__f__22939_                                6 sg13g2_buf_16  sg13g2_buf_2

A branch whose loads would see more than the tree's slew target with a
smaller buffer keeps its buffer. ``clkbuf_3_6__f_u_csr.link_clk`` is one,
and its registers are now the earliest.

Result
------

Skew, insertion delay and clock pin slew come from ``make check-clock-tree``
and sign-off's ``clocks`` (without the derate), slack from the flow's final
timing, which gave the same figures as sign-off's ``slack`` wherever both
were run, and the macro lead from the flow's final clock report (with the
5% derate). The middle column is the first routed layout with the new trim
and the ECO of before, on which sign-off and the power check were not run.

=====================================  ===============  ===============  ===============
Figure                                 Commit e8d0196   New trim         Commit 3258dde
=====================================  ===============  ===============  ===============
Register skew, slow (ns)               0.571            0.538            0.528
Register skew, fast (ns)               0.199            0.197            0.198
Insertion, ``core_clk`` slow (ns)      2.326            2.211            2.209
Insertion, ``core_clk`` fast (ns)      0.945            0.927            0.926
Insertion, ``hclk`` slow (ns)          1.312            1.025            1.031
Setup slack (ns)                       0.440            0.432            0.432
Hold slack, fast (ns)                  0.056            0.043            0.061
Clock pin slew, typical (ps)           139              not run          136
Smallest macro lead, slow (ns)         0.432            not kept         0.310
Idle power ratio                       11.16%           not run          12.02%
Partial-load power ratio               26.11%           not run          26.83%
=====================================  ===============  ===============  ===============

The trim now keeps more of the tree above the gates at buf_16, so the idle
power rose from 3.42 to 3.71 mW, inside the 15% ratio. The macro clock pins
run 0.31 to 0.56 ns (with the derate) ahead of the mean register, against
0.43 to 0.50 ns before. With less delay trimmed in, the registers' mean
came 0.10 ns earlier, and the clock pin of ``u_band_ram0`` 0.03 ns later.
The planned lead is about 0.5 ns, and ``u_band_ram0`` now has 0.31 ns of it. Its read and write paths still meet
setup and hold at sign-off, and the clock tree check counts every macro
clock pin 0.5 ns later within the skew limit. No step of the flow moves
the lead after the tree stage.

The latest registers are those of ``u_row_seq.chip`` behind their gate and
the ungated branch. The skew is 0.022 ns inside the 0.55 ns that this work
aimed at. The rest would need a delay inserted ahead of the branches that
cannot take a smaller buffer, or the tree judged on routed parasitics at
the tree stage, and neither was tried.
