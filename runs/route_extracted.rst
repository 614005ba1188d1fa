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
Over a sample of 833 nets, the slow-corner extraction read 8% more capacitance than the estimate at the median, 19% on nets over 30 fF, and up to twice as much on the detours.
The same gap left 97 pins over their slew limit (up to 4.5 ns against 2.5 ns on the cells, and up to 0.96 ns against 0.6 ns on the macro inputs) and 66 over their capacitance limit, and the tree builder had left nine clock buffers driving sixteen loads each.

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
No macro input needed a buffer, but eight of the nets that detour around the middle macro still reached 2.5 to 2.8 ns of slew, and four read data outputs of ``u_band_ram0`` drove 0.09 pF against their limit of 0.064 pF.

Fourth run
----------

Each net that is still over a slew or capacitance limit after routing now also gets an sg13g2_buf_8 beside its driver, which then sees a short wire, and a macro output gets it outside the halo.
``insert_buffer -net`` crashed with a segmentation fault when it had to name the buffer itself, so the script names it.
The stage buffered 12 nets and added 22 delay cells for hold, and rerouted 224 nets in 6 min 40 s, with no router or antenna violation left.

=====================================  ==========  ==========  ==========  ==========
Final stage, extracted                 First       Second      Third       Fourth
=====================================  ==========  ==========  ==========  ==========
Setup WNS, slow, func (ns)             -1.001      0.536       0.509       0.509
Setup TNS, slow, func (ns)             -8.219      0           0           0
Hold WNS, slow, func (ns)              0.015       0.168       0.183       0.186
Hold WNS, fast, func (ns)              -0.021      0.059       0.061       0.061
Hold WNS, fast, shift (ns)             -0.021      0.019       0.014       0.014
Pins over a slew limit                 97          12          13          0
Pins over a capacitance limit          66          8           6           0
Clock buffers over 8 loads             9           9           0           0
Router violations                      0           0           0           0
Antenna violations                     0           0           0           0
Antenna diodes                         107         106         85          98
Cells without fill                     39,026      39,124      39,224      39,249
Delay cells                            301         320         353         353
Utilization                            61.8%       61.9%       62.0%       62.0%
=====================================  ==========  ==========  ==========  ==========

Eight nets still carry more than eight loads in OpenROAD's count, but on each of them the excess is antenna diodes (up to 8 on a net with 6 cell loads), and the fanout rule leaves diodes aside.
Detailed routing took 9 min 55 s on 8 threads, and the whole flow from the netlist to the views about 28 minutes.

At the slow corner the ``core_clk`` flops are clocked between 1.682 and 2.257 ns, a spread of 0.575 ns against the limit of 0.6 ns, and the macro clock pins run 0.40 to 0.56 ns ahead of the mean.
The spread was 0.445 ns on placement parasitics; the latest flops are the 16 pixel output registers behind ``u_correct.pixel_clk``, and the earliest are leaf buffers of ``u_kernel.active_clk`` that drive a single flop.

Not checked by the flow: DRC and LVS of the GDS, and timing with sign-off's own extraction, which scales the same nominal rules.
