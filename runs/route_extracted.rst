Routing: timing on extracted parasitics
=======================================

``make route`` routes the global-route database in detail with 8 threads, and ``make final`` extracts parasitics with the kit's rules (capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner) and times both modes.
Three runs were needed before the extracted timing and the electrical limits held.

First run
---------

The router reached zero violations after 8 min 42 s, and then found ten nets over the antenna rule, put in 46 diodes itself and rerouted them in about 3 minutes more.
Timing was met on the global-route estimates (setup WNS +0.002 ns at the slow corner), but the extracted layout missed it:

.. code-block:: text

   corner   check     wns_ns     tns_ns  failing
   slow     setup     -1.001     -8.219       19
   fast     hold      -0.021     -0.037        3

        1    0.40    3.67    2.84    8.87 v _41694_/Y (sg13g2_nand2_1)
   cal_host_rdata[31]_reg/D (sg13g2_sdfrbpq_1)   10.95   11.95   -1.00 (VIOLATED)

The failing paths are the host read of the calibration memory and the prefetch words.
Their mux gates sit in the lower channel, their loads in the upper one, and the nets between them detour around the middle macro, whose Metal2 to Metal4 are blocked.
Global route estimated 0.17 pF on ``_17265_``, and extraction found 0.35 pF nominal and 0.39 pF at the slow corner.
Over a sample of 833 nets, the slow-corner extraction read 20% more capacitance than the estimate at the median, 34% on nets over 30 fF, and up to twice as much on the detours.
The same gap left 30 pins over their slew limit (3.9 ns against 2.5 ns on the cells, up to 0.96 ns against 0.6 ns on the macro inputs), and the tree builder had left nine clock buffers driving sixteen loads each.

Second run
----------

Slew and capacitance were repaired at global route with a margin of 20%, and a stage was added after detailed routing that extracts the layout, repairs on those parasitics, reroutes the changed nets and then places the fill.
Setup and hold were then met, but ``repair_design`` after routing has only the estimates for the nets that it creates, and it split every net that the diodes had taken over eight loads with an sg13g2_buf_1.
Twelve macro inputs stayed over their limit, for example:

.. code-block:: text

   fanout14134/X (sg13g2_buf_1), 8 loads of which 5 are diodes, 0.098 pF
   u_cal_ram0.u_macro/A_DIN[9]             0.60    0.82   -0.23 (VIOLATED)
   u_band_ram1.u_macro/A_ADDR[0]           0.60    0.79   -0.20 (VIOLATED)

Third run
---------

The margin at global route is now 40%.
After routing, each macro input that is still over its limit gets an sg13g2_buf_4 beside its pin, outside the halo, and only setup and hold are repaired there, so no net is split for its diodes.
The clock buffers that drove sixteen loads are cloned in place after the tree, with the clone taking the eastern eight, which leaves every branch at its depth.

RESULTS_TABLE

Not checked by the flow: DRC and LVS of the GDS, and timing with sign-off's own extraction, which scales the same nominal rules.
