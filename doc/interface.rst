Interface of fpr_engine
=======================

This manual gives what is seen at the ports and registers of the engine. It is
complete enough to verify the engine from: every rule the testbench checks is
stated here or in the specification, once.

Ports
-----

Every port is synchronous to one clock, apart from the two resets. Outputs are
driven from registers.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Datapath clock, 100 MHz
   * - ``hclk``
     - in
     -
     - AHB-Lite clock, 50 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low
   * - ``hresetn``
     - in
     - hclk
     - AHB-Lite reset, active low, asserted asynchronously and released on ``hclk``
   * - ``afe_in_valid``
     - in
     - core
     - One sample beat this cycle
   * - ``afe_in_data[47:0]``
     - in
     - core
     - Four signed 12-bit samples, column 4j+i in bits 12i+11 to 12i
   * - ``afe_in_band_start``
     - in
     - core
     - Band mark, on the first beat of a band or of the listen slot
   * - ``afe_in_frame_start``
     - in
     - core
     - Frame mark, on the first beat of band 0, together with the band mark
   * - ``afe_row_drive[62:0]``
     - out
     - core
     - Row drive word of the current chip, bit r for row r of the driven group, 1 is +1
   * - ``afe_row_strobe``
     - out
     - core
     - High for one cycle at the start of each chip
   * - ``afe_row_group``
     - out
     - core
     - Row group of the current band (band mod 2). Outside band chips (listen slot, gap, wait at a boundary, stopped) it keeps the value of the frame's last band, and it is 0 after a core reset
   * - ``afe_row_park``
     - out
     - core
     - High during the listen slot, every row parked
   * - ``afe_col_band[2:0]``
     - out
     - core
     - Column band of the current band (band / 2), kept outside band chips as ``afe_row_group`` is
   * - ``afe_row_band_start``
     - out
     - core
     - High with the strobe of chip 0 of each band and of the listen slot
   * - ``afe_row_frame_start``
     - out
     - core
     - High with the strobe of chip 0 of band 0
   * - ``pix_valid``
     - out
     - core
     - One corrected pixel this cycle
   * - ``pix_data[11:0]``
     - out
     - core
     - Pixel, unsigned 0 to 4095
   * - ``pix_band_start``
     - out
     - core
     - With the first pixel of a band (column 0, row 0)
   * - ``pix_frame_start``
     - out
     - core
     - With the first pixel of band 0
   * - ``pix_band[3:0]``
     - out
     - core
     - Band index of the pixel, 0 to 11
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_mode``
     - in
     - static
     - Test mode, bypasses the reset synchronizers; 0 in functional use
   * - ``scan_en``
     - in
     - static
     - Scan shift enable, opens every clock gate; 0 in functional use
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, out
     - see text
     - Chains 0 to 3 on ``core_clk``, chain 4 on ``hclk``

Pixels leave with no back-pressure. The order within a band is column 0 rows
0 to 62, then column 1, up to column 15, so a band has 1,008 pixels.

AFE timing
~~~~~~~~~~

The AFE must return the four beats of every chip in order (beat 0 to 3), each
beat on a cycle with ``afe_in_valid`` high, and the last beat of a chip at most
64 core cycles after that chip's strobe. The first beat of chip 0 of a band, or
of the listen slot, carries ``afe_in_band_start``, and that of band 0 also
carries ``afe_in_frame_start``. The marks are the AFE's copies of
``afe_row_band_start`` and ``afe_row_frame_start``, returned with the chip that
was strobed with them. Marks are read only on cycles with
``afe_in_valid`` high.

Host interface
--------------

The slave takes word transfers only (``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` =
0). A transfer is started by ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
high in the address phase. IDLE and BUSY transfers get a zero-wait OKAY. Any
other size, a misaligned address or an unmapped address gets the two-cycle
ERROR response and has no effect. A transfer takes wait states while it crosses
to ``core_clk`` and back, typically 4 to 6 ``hclk`` cycles.

.. list-table:: Address map
   :header-rows: 1

   * - Range
     - Contents
   * - 0x0000 to 0x005C
     - Registers
   * - 0x1000 to 0x1FFC
     - Code table, word n at 0x1000 + 4n, bits 15 to 0 (reads give 0 in bits 31 to 16)
   * - 0x8000 to 0xDFFC
     - Calibration memory, word w as two host words: bits 31 to 0 at 0x8000 + 8w, bits 63 to 32 at 0x8004 + 8w
   * - anything else
     - ERROR

Registers
~~~~~~~~~

Every register is 32 bits; unused bits read 0 and are ignored on writes. A
write outside a field's range, and a write to a read-only register, gets ERROR
and changes nothing. Reset values apply after ``core_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x000000C0
     - [0] RUN, [1] LISTEN_EN, [2] HOP_FREEZE, [7:4] BANDS (1 to 12)
   * - 0x004
     - CHIP_PERIOD
     - RW
     - 64
     - [11:0] core cycles per chip, 48 to 4095
   * - 0x008
     - FRAME_GAP
     - RW
     - 80
     - [11:0] core cycles between frames, 80 to 4095
   * - 0x00C
     - SHIFT
     - RW
     - 0
     - [3:0] decoder right shift
   * - 0x010
     - HYSTERESIS
     - RW
     - 0
     - [9:0] hop hysteresis
   * - 0x014
     - SET_VALID
     - RW
     - 0
     - [7:0] one bit per code set, 1 = the set is complete and may be used
   * - 0x018
     - FORCE
     - RW
     - 0
     - [2:0] SET, [8] PENDING. Writing PENDING = 1 requests SET at the next frame boundary, and PENDING reads 1 until that boundary. Writing PENDING = 0 cancels a pending request
   * - 0x01C
     - STATUS
     - RO
     - 0
     - [2:0] ACTIVE_SET, [4] SEQ_LOADED, [5] KERNEL_LOADED, [6] FRAME_BUSY, [7] DECODE_BUSY. FRAME_BUSY is 1 from the boundary that RUN starts until the sequencer stops after a gap. DECODE_BUSY is 1 from a band's completion until its last accumulate, which comes before its last pixels leave
   * - 0x020
     - FLAGS
     - RW1C
     - 0
     - [0] SHORT, [1] LONG, [2] UNMARKED, [3] OVERRUN, [4] LISTEN_SHORT, [5] FORCE_REJECT, [6] HOPPED. HOPPED is set when the active set changes, by the hop rule or by FORCE
   * - 0x024
     - SHORT_COUNT
     - RO, write clears
     - 0
     - [15:0] bands dropped for fewer than 252 beats
   * - 0x028
     - LONG_COUNT
     - RO, write clears
     - 0
     - [15:0] bands and listen slots with beats past the 252nd
   * - 0x02C
     - UNMARKED_COUNT
     - RO, write clears
     - 0
     - [15:0] beats that belong to no band
   * - 0x030
     - OVERRUN_COUNT
     - RO, write clears
     - 0
     - [15:0] bands dropped because both buffers were held
   * - 0x034
     - LISTEN_SHORT_COUNT
     - RO, write clears
     - 0
     - [15:0] listen slots closed with fewer than 252 beats
   * - 0x038
     - BAND_COUNT
     - RO, write clears
     - 0
     - [15:0] bands whose first pixel has left
   * - 0x03C
     - FRAME_COUNT
     - RO, write clears
     - 0
     - [15:0] frames started by the row sequencer
   * - 0x040 + 4s
     - SCORE0 to SCORE7
     - RO
     - 0
     - [9:0] score of code set s from the last complete listen slot

The counters saturate at 0xFFFF. A write of any value to a counter clears it
and gets OKAY; only the counters, CTRL to FORCE and FLAGS accept writes.

Timing of register writes
~~~~~~~~~~~~~~~~~~~~~~~~~

BANDS, LISTEN_EN, CHIP_PERIOD and FRAME_GAP are sampled at each frame start.
SHIFT is sampled when the decoder starts a band. HYSTERESIS, HOP_HOLDOFF,
HOP_FREEZE, SET_VALID and FORCE are read within 30 core cycles after the end
of the gap, or after the core performs the write that sets RUN. While a
boundary waits for the decoder, the active set's SET_VALID bit is read again
until its load starts.

RUN is read while the sequencer is stopped and at the end of each gap. A frame
whose boundary has begun runs in full, even if RUN is cleared before its first
chip. Clearing RUN during a frame lets it finish, gap included, and then stops
the row sequencer.

Requests that meet
------------------

Every pair of requests that can meet on one address or resource has the outcome
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Host and code set loader on the code table
     - The loader (sequence, then kernel, then monitor sequences) has priority. The host access waits, at most 100 core cycles per frame boundary.
   * - Host write into a word of the active set
     - Performed at once. Both loaded flags clear, and the set is reloaded at the next frame boundary if its SET_VALID bit is 1. The running frame keeps the copies it loaded.
   * - Host clears SET_VALID of the active set, then rewrites it
     - The active set stays active and the sequence and kernel loaded before stay in use until a frame boundary finds the bit set again. A load already under way finishes first, because the host's table accesses wait for it.
   * - Host and correction on the calibration memory
     - Correction has priority. A host write becomes visible to correction from the first prefetch that starts after the write has completed; pixels of a pass already prefetched use the old word.
   * - FORCE and a hop decision at the same boundary
     - FORCE wins. A forced set whose SET_VALID bit is 0 at the boundary is rejected (FORCE_REJECT) and the hop rule applies instead.
   * - Status, score or counter reads during traffic
     - The value is taken in one core cycle, so it is always one consistent value; it is the value at the time the core performs the read.
   * - Write to FLAGS while an event sets the same bit
     - The event wins: the bit stays 1.
   * - Write to a counter while its event occurs
     - The write wins: the counter reads 0 afterwards.
   * - Any transfer while the core is in reset
     - ERROR, with no effect, until the core has left reset and the port has seen it.
   * - Transfer in flight when ``core_rst_n`` asserts
     - A transfer that the core performed before it entered reset (the second ``core_clk`` edge at which ``core_rst_n`` is seen low) completes normally. A code table or calibration write counts as performed at the edge that writes the memory. Any other transfer ends with ERROR and is never performed, a transfer that waits for link ready after ``hresetn`` among them, which ends with ERROR once the port sees core ready fall.
   * - Transfer in flight when ``hresetn`` asserts
     - The AHB-Lite side returns to idle at once, and the core side of the link is reset within 40 ns. An access that the core copied before then is performed whole, unless it still waits for the code table or calibration memory, and is then cancelled. Any other access is cancelled and never performed. No access that the host did not issue is performed. The master must drive IDLE while ``hresetn`` is asserted, as AHB-Lite requires, since the held address and write data load with any transfer that the port accepts.
   * - First transfer after ``hresetn`` ends
     - Accepted in its address phase. It takes wait states until the core side of the link has left its reset, then completes normally, unless ``core_rst_n`` asserts during the wait.
   * - First transfer after both resets end together
     - Accepted and held in wait states until the core side of the link has left its reset. It is then performed if the core has left reset too, and answered ERROR otherwise.

Release 1.1
-----------

Release 1.1 adds one register and one flag bit to release 1.0 and maps
0x060, so the register range becomes 0x0000 to 0x0060. Everything else at
the ports and registers is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x060
     - HOP_HOLDOFF
     - RW
     - 0
     - [3:0] FRAMES, frame boundaries after a change of the active set at which the hop rule may not change it again
   * - 0x020
     - FLAGS
     - RW1C
     - 0
     - [7] HOP_HELD added: set at a boundary where the hold kept a change that the hop rule would have made

Every FRAMES value is legal, as for SHIFT. Bits 31 to 4 are ignored on writes
and read 0. FRAMES is read at each frame boundary, like HYSTERESIS, so a write
during a hold takes effect at the next boundary: a lower value can end the
hold there, and a higher one extends it. The hold rule itself is given in the
specification (Release 1.1: hop hold-off).

.. list-table:: Requests that meet, added in release 1.1
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - FORCE of another set during a hold
     - Accepted at the boundary if its SET_VALID bit is 1, and a new hold starts there.
   * - FORCE of the active set during a hold
     - Changes nothing. The hold that is running ends as before.
   * - Rejected FORCE during a hold
     - FORCE_REJECT is set and the hop rule applies, held as usual (HOP_HELD is set if the rule would have changed the set).
   * - HOP_FREEZE or an incomplete listen slot during a hold
     - The boundary counts towards the hold and sets no HOP_HELD.
   * - Core reset during a hold
     - Nothing is held after the reset, and HOP_HOLDOFF reads 0.
   * - Write to FLAGS while HOP_HELD is set by an event
     - The event wins, as for the other flags.

Release 1.3
-----------

Release 1.3 changes one output and adds one flag bit. The register range
stays 0x0000 to 0x0060, and nothing else at the ports and registers changes.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Signal
     - Dir
     - Domain
     - Meaning
   * - ``afe_row_park``
     - out
     - core
     - High whenever no band chip is driven: in the listen slot, the frame gap, the wait at a frame boundary and while stopped. Low in every band chip and while the core is in reset

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x020
     - FLAGS
     - RW1C
     - 0
     - [8] CLIPPED added: set when correction writes a pixel that it saturated to 0 or 4095

The AFE sees ``afe_row_park`` rise at the third rising ``core_clk`` edge at
which ``core_rst_n`` is seen high, and fall at the second edge at which it is
seen low, because the core's reset passes a two-stage synchronizer and the
park register resets to 0. The drive word is 0 in both cases. The rules for
both changes are given in the specification (Release 1.3: parked rows and
clipped pixels).

.. list-table:: Requests that meet, added in release 1.3
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Write of 1 to CLIPPED while correction writes a clipped pixel
     - The event wins: the bit stays 1.
   * - Write of 0 to CLIPPED, or a write to another FLAGS bit
     - CLIPPED keeps its value.
   * - RUN cleared during a frame
     - The frame ends as before. The rows are parked from the end of its last chip, through the gap, and while stopped.
   * - Core reset during a band or in the frame gap
     - ``afe_row_park`` and the drive word are 0 while the core is in reset, and the rows are parked from the first edge after it leaves reset. FLAGS, CLIPPED included, reads 0.
