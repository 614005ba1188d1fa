Power of fpr_engine
===================

Draft. The figures below come from the final routed layout (the layout of the
last whole sign-off run in the runs table), with parasitics estimated from
placement, because the flow writes no SPEF at the typical corner yet. The note
stays a draft until they are measured with extracted typical parasitics.

Standard-cell power is the power of every cell of the block except the six
SRAM macros. It is computed by OpenSTA at the typical corner (1.2 V, 25 C) from
the activity of the testbench's own runs on the final netlist, with
``core_clk`` at 100 MHz and ``hclk`` at about 50 MHz. Each run marks its power
window with the lines ``FIGURE power_start_ns`` and ``FIGURE power_end_ns``,
and only that window is counted. ``make check-power`` repeats the measurement.

.. list-table::
   :header-rows: 1
   :widths: 20 22 28 30

   * - Load
     - Run
     - Window (ns)
     - Standard cells (mW)
   * - Full load
     - ``+test=workload``
     - 1,240,371 to 1,886,175
     - 32.83
   * - Idle
     - ``+test=idle``
     - 1,591 to 21,591
     - 5.36
   * - Partial load
     - ``+test=partial``
     - 113,691 to 623,561
     - 9.98

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ratio
     - Limit
     - Measured
     - Result
   * - Idle to full load
     - 15%
     - 16.3%
     - missed
   * - Partial to full load
     - 35%
     - 30.4%
     - met

At idle every clock gate is closed. On the layout before the last ECO, 4.73 of
the 5.66 mW of idle power was in the clock network (the tree above the gates,
and the gates themselves) and 0.77 mW in the flops, so the idle ratio is set by
the clock tree. The macros, which are left
out of every figure, take 1.0 mW at full load and almost nothing at idle, since
their clocks run only in cycles with an access.
