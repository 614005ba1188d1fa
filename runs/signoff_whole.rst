Whole sign-off runs
===================

``make signoff`` ends in ``signoff run signoff/fpr_engine.toml`` in full and
``make signoff-own``. Three whole runs decided the last changes before the
hand-off.

Run on the third routed layout
------------------------------

The first whole run read the layout of the third routed run of
``route_extracted`` (the netlist before commit aa3ff5c). It passed timing,
DRC, LVS, gate simulation, equivalence with the synthesized netlist,
mutants, IR drop and power, and failed four checks:

.. code-block:: text

   FAIL  structure    fail unread_input: ahb_htrans[0]
   FAIL  crossings    1 crossings with no [[crossing]] entry: h_up_reg (hclk) to u_link_reset.stage1_reg (core_clk)
   FAIL  electrical   slew: 12 pins over; u_cal_ram0.u_macro/A_DIN[9] 0.8224 ns (at most 0.5952)
   FAIL  rtl          70 of 5862 registers' next states differ from the RTL: c_rdata[0], kernel_loaded, active_set ...
                      12 registers of the final netlist have no partner: u_hop.req_phase[0] ...

The unread input and the new crossing got their entries with reasons. The RTL
comparison failed because synthesis had recoded the hop controller's state
machine and merged the two halves of the calibration write word, so no
register of the final netlist matched those of the RTL. Synthesis now keeps
state encodings (``-nofsm``), and the RTL registers the write word once. The
electrical misses were those that the fourth routed run repaired.

The project's own checks on the same layout found scan chain 2 held in
reset while zeros shifted through the link-up register, which drove the
core side of the link in test mode. The test-mode reset of each
synchronizer now comes from its port (commit aa3ff5c). The shift constraints
then needed a bound on both resets through that bypass (commit aae3afc).

Run on the layout of commit aae3afc
-----------------------------------

Every check that finished passed apart from electrical, with two pins over
their limits:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_band_ram0.u_macro/A_CLK 0.8135 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst pix_band[1]_reg/Q 351.4 fF (at most 300)

The repair stage after routing skips clock nets, and it did not find
instance names with escaped bus brackets. A scripted ECO stage on the
repaired layout (``flow/scripts/eco.tcl``) now buffers each remaining miss
beside its macro pin or driver, reroutes the nine touched nets and refills.
The band buffer's clock buffer makes that macro's clock later, so slow-corner
hold fell from +0.209 to +0.041 ns. DRC was stopped in this run, to be run on
the new GDS.

The own checks passed apart from the idle power ratio, 16.32% against 15%
(5.356 of 32.826 mW). The clock tree above the gates takes 84% of the idle
power.

Run on the layout with the ECO
------------------------------

28 checks passed, DRC (main and extra rules, 1,560 s) and LVS among them,
and electrical failed on one pin, moved by the ECO's own rerouting:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_band_ram0.u_macro/A_DOUT[24] 64.26 fF (at most 64)
   figures: setup_slack_ns=0.187 hold_slack_ns=0.04101 synth_cells=29417 cell_area_um2=7.4489e+05
   SIGNOFF FAIL fpr_engine (not signed off): 28 passed; failed: electrical

The ECO runs one round on the extraction from before it, so a wire that it
moves is not checked again; a second round is the fix. The miss stands in
``signoff/pending``. The buffer on u_band_ram0's clock pin also made that
pin the latest sink at the slow corner (2.218 ns against 2.036 ns for the
latest register), so that macro is no longer clocked early. Timing and
hold still pass in every mode and corner, but the intended offset is lost
for that macro.

The own checks on this layout:

.. code-block:: text

   PASS skew core_clk slow: 0.465 ns over 5708 registers ... limit 0.6
   INFO spread core_clk slow, with 6 macro clock pins: 0.871 ns
   PASS clock_gating: 97.4% of flip-flops behind a clock gate (5645 of 5798), limit 90%
   FAIL power_idle: 16.31% of full load (5.356 of 32.831 mW), limit 15%
   PASS power_partial: 30.39% of full load (9.977 of 32.831 mW), limit 35%

This run wrote ``runs/signoff.csv`` (``--record``).

Not run in any of these: density rules (not configured), and a transistor
level check inside the kit's SRAM macros, which sign-off treats as black boxes.
