Power of fpr_engine
===================

Standard-cell power is the power of every cell of the block except the six
SRAM macros. It is computed by OpenSTA at the typical corner (1.2 V, 25 C)
on the final routed layout, with the parasitics extracted at that corner
(``6_final_typ.spef``) and the activity of the testbench's own runs on the
final netlist, with ``core_clk`` at 100 MHz and ``hclk`` at about 50 MHz.
Each run marks its power window with the lines ``FIGURE power_start_ns`` and
``FIGURE power_end_ns``, and only that window is counted.
``make check-power`` repeats the measurement. The figures below were
printed by ``make check-power`` in the release run of commit 3258dde (Whole
sign-off runs, section Release 1.0 from a clean checkout of commit
3258dde).

.. list-table::
   :header-rows: 1
   :widths: 18 20 26 18 18

   * - Load
     - Run
     - Window (ns)
     - Standard cells (mW)
     - Macros (mW)
   * - Full load
     - ``+test=workload``
     - 1,240,371 to 1,886,175
     - 30.84
     - 1.002
   * - Idle
     - ``+test=idle``
     - 1,591 to 21,591
     - 3.71
     - 0.003
   * - Partial load
     - ``+test=partial``
     - 113,691 to 623,561
     - 8.27
     - 0.021

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ratio
     - Limit
     - Measured
     - Result
   * - Idle to full load
     - 15%
     - 12.0%
     - met
   * - Partial to full load
     - 35%
     - 26.8%
     - met

At idle every clock gate is closed, so what remains is the tree above the
gates, the 153 flops without a gate, the gates themselves and leakage. The
tree builder made every buffer an sg13g2_buf_16, and on the layout of commit
d946b3f, measured with placement parasitics, the tree above the gates took
4.1 of 5.4 mW at idle (Clock tree power above the gates, section Cause). The
flow now replaces each buffer above the gates by the smallest one that keeps
skew, the macros' lead and clock slew within their targets and leaves the
latest register no later than before. From that layout to the one of the
run above, the idle power fell from 5.36 to 3.71 mW and the full-load power
from 32.83 to 30.84 mW. A trim that let the latest register move out to
2.5 ns had reached 3.42 mW at idle, but at 0.571 ns of register skew
(Register skew on the routed layout).

The macros are left out of the standard-cell figures and the ratios. Their
clocks run only in cycles with an access, so at full load they take 3.1% of
the block's 31.84 mW and at idle almost nothing. The power check of
sign-off reports 13.8 mW (``power_mw``) for the workload run, 0.23 mW of it
in the macros, because it averages the whole run of 1.89 ms and not only
the window.

Release 1.1
-----------

On the layout of release 1.1 (the ECO of the hop hold-off) ``make
check-power`` counted the same windows of the same runs, with the ECO's
patched bench and the netlist of that layout, in the clean-checkout run of release 1.1 (Whole sign-off runs, section
Release 1.1 from a clean checkout).

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 21 21

   * - Load
     - Run
     - Standard cells (mW)
     - Ratio to full load
     - Limit
   * - Full load
     - ``+test=workload``
     - 30.85
     - 100%
     - n/a
   * - Idle
     - ``+test=idle``
     - 3.72
     - 12.1%
     - 15%
   * - Partial load
     - ``+test=partial``
     - 8.29
     - 26.9%
     - 35%

The 334 cells that the ECO added sit in the register file, the host port
and the hop controller, which switch only at host accesses and frame
boundaries, so every figure moved by 0.02 mW or less.

Release 1.2
-----------

On the layout of release 1.2 (the spare cells) ``make check-power`` counted
the same windows of the same runs, with release 1.1's bench and the netlist
of that layout, in the clean-checkout run of release 1.2 (Whole sign-off
runs, section Release 1.2 from a clean checkout).

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 21 21

   * - Load
     - Run
     - Standard cells (mW)
     - Ratio to full load
     - Limit
   * - Full load
     - ``+test=workload``
     - 30.87
     - 100%
     - n/a
   * - Idle
     - ``+test=idle``
     - 3.72
     - 12.1%
     - 15%
   * - Partial load
     - ``+test=partial``
     - 8.29
     - 26.9%
     - 35%

The spares switch nothing: their inputs are tied and their clock pins held
low, so they add only their leakage. The full-load figure rose by 0.02 mW,
where the router moved nets beside the spares.

Release 1.3
-----------

On the layout of release 1.3 (the parked rows and CLIPPED on the spares)
``make check-power`` counted the same windows of the same runs with release
1.3's bench and the netlist of that layout, in the working build's sign-off
of release 1.3 (run record Release 1.3: parked rows and clipped pixels on
the spares).

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 21 21

   * - Load
     - Run
     - Standard cells (mW)
     - Ratio to full load
     - Limit
   * - Full load
     - ``+test=workload``
     - 30.88
     - 100%
     - n/a
   * - Idle
     - ``+test=idle``
     - 3.73
     - 12.1%
     - 15%
   * - Partial load
     - ``+test=partial``
     - 8.30
     - 26.9%
     - 35%

The AFE stimulus and the pixel stream of the three runs are those of
release 1.2, but the bench now reads FLAGS after each band, which adds 13
host reads to the full-load window and 1 to the partial-load one. The 40
spares put into use switch with the parked row flag, the clip condition and
the host reads, and every figure moved by 0.01 mW.

Release 1.4
-----------

``make check-power`` on the final layout of release 1.4 (``make
signoff-own`` on ``build/fpr_engine``, the layout that ``signoff run
signoff/fpr_engine.toml`` signed off; see Releases of fpr_engine, section
Release 1.4) printed the figures below. The power windows moved by about
1.3 us against release 1.3's, because a code table write now completes one
cycle later.

.. list-table::
   :header-rows: 1
   :widths: 18 20 26 18 18

   * - Load
     - Run
     - Window (ns)
     - Standard cells (mW)
     - Macros (mW)
   * - Full load
     - ``+test=workload``
     - 1,241,661 to 1,887,463
     - 32.00
     - 1.002
   * - Idle
     - ``+test=idle``
     - 1,591 to 21,591
     - 3.90
     - 0.003
   * - Partial load
     - ``+test=partial``
     - 114,981 to 624,849
     - 8.62
     - 0.021

The idle ratio is 12.2% against 15% and the partial-load ratio 26.9%
against 35%. At idle the standard cells take 0.17 mW more than release
1.3's 3.73 mW, on a new layout with a new tree and 596 buffers at register
clock pins. The difference was not broken down. These figures are of the
layout without spares; the spares are tied and do not switch.

Release 1.5
-----------

``make check-power`` on the final layout of release 1.5 (``make
signoff-own`` on ``build/fpr_engine``, the layout that ``signoff run
signoff/fpr_engine.toml`` signed off; see Releases of fpr_engine, section
Release 1.5) printed the figures below. The full-load window starts
239.67 us earlier than release 1.4's and the partial-load window 19.97 us
earlier: a calibration write now completes three ``core_clk`` cycles
sooner, and the runs write 6,144 and 512 calibration halves before their
windows, 39.0 ns less for each.

.. list-table::
   :header-rows: 1
   :widths: 18 20 26 18 18

   * - Load
     - Run
     - Window (ns)
     - Standard cells (mW)
     - Macros (mW)
   * - Full load
     - ``+test=workload``
     - 1,001,991 to 1,647,795
     - 31.12
     - 1.002
   * - Idle
     - ``+test=idle``
     - 1,591 to 21,591
     - 3.88
     - 0.003
   * - Partial load
     - ``+test=partial``
     - 95,011 to 604,880
     - 8.49
     - 0.021

The idle ratio is 12.5% against 15% and the partial-load ratio 27.3%
against 35%. Full load takes 0.88 mW less in the standard cells than
release 1.4's 32.00 mW, on a new layout whose tree has no buffers at
register clock pins (release 1.4: 596); the difference was not broken
down. These figures are of the layout without spares; the spares are tied
and do not switch.

Release 2.0
-----------

Release 2.0 runs release 1.3's bench, so its power ratios are to be
measured with the same runs and windows on the netlist and the typical
parasitics of its own layout. Its routed tree now meets its limits, but the
layout with its spares, on which the figures are to be read, has not been
built, so ``make check-power`` has not run on it and release 2.0 has no
power figures. The tree above the gates, which draws most of the
idle power, is the part that the new layout changes most.
