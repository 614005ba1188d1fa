Integration of fpr_engine
=========================

``fpr_engine`` is one flat hard macro in IHP SG13G2. It drives the rows of the
126 by 96 sensor array through the AFE, decodes and corrects the returned
samples, and streams 12-bit pixels to the host interface. Its registers and
memories are reached over an AHB-Lite slave. The function, ports and registers
are given in the Specification of fpr_engine and the Interface of fpr_engine.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - Layout of the block with the six SRAM macros
   * - LEF
     - Outline, pins, supply pins on TopMetal1 and obstructions
   * - Liberty, slow
     - 1.08 V, 125 C
   * - Liberty, fast
     - 1.32 V, cells at -40 C and SRAM macros at -55 C, the kit's nearest
       fast views
   * - Netlist
     - Verilog netlist of the routed block, scan inserted
   * - SPEF
     - Parasitics of the routed block
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes

The views are built by the Makefile from a clean checkout and the installed
tools, into ``build/fpr_engine/``. None of them is committed.

Outline and pins
----------------

The core is about 2,120 by 1,325 um, long side east to west, with a 10.08 um
margin to the die edge on every side. The signal pins lie on the edges below.
Pins on the west and east edges use Metal3 and Metal5, pins on the north edge
Metal2 and Metal4. The LEF gives each pin's exact place.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Edge
     - Ports
     - Place
   * - West
     - ``afe_in_*``
     - Mid-height, at the mouth of the channel between the band buffers
   * - West
     - ``afe_row_*``, ``afe_col_band``
     - Below the lower band buffer
   * - East
     - ``pix_*``
     - Along the lower channel of the calibration column
   * - North
     - ``ahb_*``
     - West of the code table
   * - North
     - ``core_clk``, ``hclk``, ``core_rst_n``, ``hresetn``, ``scan_*``
     - East of the code table

Supplies
--------

The block has one supply, VDD and VSS. Both are vertical TopMetal1 straps
across the whole block, which are its supply pins. The chip connects to them
from its own TopMetal2 grid. The block draws nothing on TopMetal2, so that
layer belongs to the chip, including its spacing rules. The static drop inside
the block is held within 2% of the supply on each rail, so the chip's own
drop to the TopMetal1 straps adds to it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Requirement
   * - ``core_clk``
     - 100 MHz in functional use, 25 MHz in scan shift.
   * - ``hclk``
     - 50 MHz in functional use, 25 MHz in scan shift. Asynchronous to
       ``core_clk``.
   * - ``core_rst_n``
     - Active low, asynchronous. It is synchronized to ``core_clk`` in both
       edges, so it takes effect two ``core_clk`` edges after it asserts.
   * - ``hresetn``
     - Active low. It resets the host port directly and may assert at any
       time, but must be released on a rising edge of ``hclk``, within the
       AHB-Lite input budget of 10 ns.

Each reset must be held for at least 80 ns, four ``hclk`` cycles and eight
``core_clk`` cycles, with both clocks running. Both clocks must therefore run
during power-on reset. The resets may be applied alone or together. While the
core is in reset the host port answers every transfer with ERROR, and after
``hresetn`` a transfer waits until the core side of the link has left its
reset. The Specification of fpr_engine, section Resets, gives what each reset
clears.

Port timing
-----------

The block was closed against the outside budgets below, counted from the mean
clock arrival at the block's registers. The Liberty models carry the block's
clock insertion delay, so the chip times each port against it. Minimum outside
delays are 0. Inputs are assumed to be driven by sg13g2_buf_2 and outputs to
load 15 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Func (ns)
     - Shift (ns)
   * - ``afe_in_*``, ``afe_row_*``, ``afe_col_band``
     - ``core_clk``
     - 4.5
     - 10
   * - ``pix_*``
     - ``core_clk``
     - 4.0
     - 10
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 10
     - 10
   * - ``scan_in``, ``scan_out``
     - chain's clock
     - not used
     - 10

The only crossing between the clocks is inside the block, bounded by the
block's own SDC. A chip analysis that reads the block's netlist instead of its
Liberty model must keep those bounds.

AFE
---

The row sequencer strobes one chip at a time. ``afe_row_strobe`` is high in the
chip's first cycle, and the drive word, group and column band are held for the
whole chip. ``afe_row_band_start`` comes with the strobe of chip 0 of every band
and of the listen slot, and ``afe_row_frame_start`` with that of band 0. In the
listen slot ``afe_row_park`` is high and the drive word is 0.

The AFE must return the four beats of every chip in order, each with
``afe_in_valid`` high, the last one at most 64 ``core_clk`` cycles after that
chip's strobe. The first beat of a chip strobed with ``afe_row_band_start``
carries ``afe_in_band_start``, and that of a chip strobed with
``afe_row_frame_start`` also carries ``afe_in_frame_start``. The marks are
returned, never generated by the AFE, so the block and the AFE stay aligned
after either side is reset. The ingress takes no back-pressure. The Interface
of fpr_engine, section AFE timing, has the full contract.

Pixel stream and host line FIFO
-------------------------------

Pixels leave one per cycle at most, with no back-pressure, in the order band,
column, row. A band has 1,008 pixels. The decoder finishes P rows of a column
every 63 cycles, so pixels come in bursts of at most P consecutive cycles (16
at the planned P = 16), one burst per 63 cycles.

The first pixel of a band leaves at most 80 ``core_clk`` cycles after the
band's last beat at the AFE port, when the decoder is idle. The line FIFO of
the host interface is sized to this bound. At full load the first pixels of
consecutive bands of a frame are exactly 1,008 x ceil(63 / P) cycles apart.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port
     - Use
   * - ``scan_mode``
     - 1 in test. Bypasses the reset synchronizers, so the reset ports drive
       the flops directly.
   * - ``scan_en``
     - 1 during shift. Opens every clock gate and selects the scan inputs.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - Chains 0 to 3, on ``core_clk``
   * - ``scan_in[4]``, ``scan_out[4]``
     - Chain 4, on ``hclk``

No chain mixes clocks. Shift runs at 25 MHz on both clocks. In functional use
``scan_mode`` and ``scan_en`` must be tied to 0. The macros are not in the
chains and their BIST ports are tied off inside the block. The code table and
the calibration memory can be written and read over AHB-Lite, while the band
buffers are reached only through the sample path.

Status of the views
-------------------

``make views`` builds every view above from the routed layout into
``build/fpr_engine/views``. The layout is signed off: the whole sign-off run
of commit e8d0196 gave SIGNOFF PASS and every own check passed (the README
gives the figures). The four chains hold 1,427 flops each and the ``hclk``
chain 90. The block's insertion delay at the slow corner is 2.33 ns at the
latest ``core_clk`` register and 1.31 ns at the latest ``hclk`` register,
and ``doc/power.rst`` gives the measured power.
