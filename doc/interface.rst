=====================================
Sanderling-AEC interface specification
=====================================

1 Ports
=======

The block has two sample streams, an AXI4-Lite slave, clocks, resets and scan
pins. Every port is listed below with its edge and the clock it is timed
against.

.. list-table:: Ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 125 MHz
   * - ``axi_clk``
     - in
     - 1
     -
     - north
     - AXI4-Lite clock, ``clk`` divided by 2, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - clk
     - north
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - axi_clk
     - north
     - AXI reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk
     - west
     - input sample valid
   * - ``in_ready``
     - out
     - 1
     - clk
     - west
     - input sample accepted when both are 1
   * - ``in_tag``
     - in
     - 3
     - clk
     - west
     - channel: 0 to 3 microphones, 4 reference
   * - ``in_data``
     - in
     - 24
     - clk
     - west
     - sample, two's complement
   * - ``out_valid``
     - out
     - 1
     - clk
     - east
     - output sample valid
   * - ``out_ready``
     - in
     - 1
     - clk
     - east
     - output sample taken when both are 1
   * - ``out_tag``
     - out
     - 2
     - clk
     - east
     - microphone channel 0 to 3
   * - ``out_data``
     - out
     - 24
     - clk
     - east
     - cancelled sample, two's complement
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[11:0]``, ``s_axil_awprot[2:0]``
     - in, out, in, in
     -
     - axi_clk
     - north
     - write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     - in, out, in, in
     -
     - axi_clk
     - north
     - write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     - out, in, out
     -
     - axi_clk
     - north
     - write response
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[11:0]``, ``s_axil_arprot[2:0]``
     - in, out, in, in
     -
     - axi_clk
     - north
     - read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - out, in, out, out
     -
     - axi_clk
     - north
     - read data
   * - ``scan_en``
     - in
     - 1
     - clk
     - south
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - clk
     - south
     - test mode: clock gates on, resets from the pins; 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - clk, axi_clk
     - south
     - scan chain inputs; chain 15 is on ``axi_clk``
   * - ``scan_out``
     - out
     - 16
     - clk, axi_clk
     - south
     - scan chain outputs

``s_axil_awprot`` and ``s_axil_arprot`` are ignored. ``in_ready`` and
``out_valid`` are driven from registers beside their pins, and ``in_valid``,
``out_ready`` and the AXI valid and ready inputs are captured into registers.

2 Streams
=========

Both streams follow the valid/ready rule: a transfer happens in a cycle where
valid and ready are both 1, and a source that raises valid holds it and its
data until the transfer.

2.1 Input
---------

A sample instant is five transfers with tags 0, 1, 2, 3 and 4 in that order,
and a hop is four instants (section 2.1 of the specification). ``in_ready`` is
1 whenever the hop store has room, with these exceptions:

.. list-table:: Input stalls
   :header-rows: 1

   * - condition
     - ``in_ready``
   * - core reset asserted, or memories being cleared after it
     - 0
   * - the next transfer would be the last sample of a hop and the pass
       cannot start in the next cycle
     - 0
   * - in the previous cycle ``in_ready`` was 1 with the hop's 19th sample
       (tag 3 of its last instant) expected next, whatever was transferred,
       and the pass cannot start in the next cycle
     - 0
   * - otherwise
     - 1

``in_ready`` is a register, so it looks one transfer ahead: a cycle in which
it was 1 with the 19th sample expected next counts as that sample's transfer.
While the pass cannot start and the 19th sample has not been transferred (no
valid, or a wrong tag in its place), ``in_ready`` is 0 and 1 in alternate
cycles; the sample waits one cycle at most, and nothing is lost.

The pass cannot start while the previous pass runs, while the output queue
lacks room for four frames, or while memories are cleared. A pending indirect
window access is served first and delays the pass start by at most four
cycles (section 5 says which access is pending). ``in_ready`` rises for a
held-off last sample two cycles after the last cycle of the pass, so
back-to-back hops' last samples are accepted ``HOP_CYCLES`` + 2 cycles apart.
At the real-time rate the input never stalls.

2.2 Output
----------

An output frame is four transfers with tags 0, 1, 2 and 3. Output frame ``j``
carries position ``j - 72`` of each cancelled channel; frames 0 to 11 after a
core reset are zero. Frame ``j`` becomes valid only after input instant ``j``
(its tag 4 sample) has been accepted. With ``out_ready`` at 1, frame ``j``'s
first sample is transferred at most three ``clk`` cycles after the later of
two events: the acceptance of instant ``j``'s tag 4 sample, and the transfer
of frame ``j - 1``'s last sample.

A stalled output (``out_ready`` low) fills the output queue, which holds 16
frames, then holds off the next pass, and finally stalls the input. No
sample is dropped. A frame leaves the queue when its last sample moves into
the two output registers ahead of the port, and a pass needs room for four
frames: with the queue full and samples transferred one at a time, the next
hop's last sample is accepted after the 14th transfer.

3 Registers
===========

The AXI4-Lite slave decodes 12-bit byte addresses; bits 1:0 are ignored.
Byte strobes are honoured on read-write fields. A ``STATUS`` W1C bit is
cleared only with the strobe of byte 0; a write to ``HOP_CYCLES_MAX`` clears
it when any strobe is set and not with none; a ``WIN_CMD`` write without the
strobe of byte 0 starts no access and is answered OKAY. Accesses to
addresses not listed below return SLVERR, with read data 0, and change
nothing. The slave accepts one read and one write at a time; the read and
write channels are independent.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x41454301
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000007
     - bit 0 ``ADAPT_EN``, bit 1 ``DTD_EN``, bit 2 ``SUPP_EN``
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0x00000000
     - bit 0 ``OVERRUN`` (W1C), bit 1 ``TAG_ERROR`` (W1C), bit 2
       ``CORE_RESET``, bit 3 ``PASS_BUSY``, bits 15:8 ``FREEZE``
   * - 0x00C
     - ``HOP_COUNT``
     - RO
     - 0
     - passes completed since the core reset
   * - 0x010
     - ``HOP_CYCLES``
     - RO
     - 0
     - hop cycle count of the last pass
   * - 0x014
     - ``HOP_CYCLES_MAX``
     - RO, write clears
     - 0
     - largest hop cycle count since the core reset or the last clear
   * - 0x020
     - ``MU``
     - RW
     - 0x00004000
     - bits 15:0, step size, ``MU / 65536``
   * - 0x024
     - ``DELTA``
     - RW
     - 0x00001000
     - bits 23:0, power regularization
   * - 0x028
     - ``DT_THRESH``
     - RW
     - 0x00000040
     - bits 15:0, double-talk threshold, ``DT_THRESH / 16`` times the power
   * - 0x02C
     - ``DT_HANG``
     - RW
     - 0x00000004
     - bits 7:0, hops a band stays frozen after the last detection
   * - 0x030
     - ``SUPP_FLOOR``
     - RW
     - 0x00002000
     - bits 15:0, suppressor floor gain, ``SUPP_FLOOR / 32768``
   * - 0x034
     - ``SUPP_SHIFT``
     - RW
     - 0x00000002
     - bits 3:0, suppressor echo-to-error ratio, ``2^SUPP_SHIFT``
   * - 0x040
     - ``WIN_ADDR``
     - RW
     - 0
     - bits 8:0 word, bits 20:16 bank (0 to 15 coefficient, 16 to 19 history)
   * - 0x044
     - ``WIN_DATA_LO``
     - RW
     - 0
     - bits 31:0 of the window word
   * - 0x048
     - ``WIN_DATA_HI``
     - RW
     - 0
     - bits 63:32 of the window word
   * - 0x04C
     - ``WIN_CMD``
     - WO, reads 0
     - 0
     - bit 0: 1 writes the word, 0 reads it

Read-only fields ignore writes. Unused bits read 0. ``STATUS``,
``HOP_COUNT``, ``HOP_CYCLES`` and ``HOP_CYCLES_MAX`` are kept in the core
domain and read 0 while the core is in reset, except ``CORE_RESET``.

3.1 Shadow registers
--------------------

The pass reads only shadow copies of ``CTRL``, ``MU``, ``DELTA``,
``DT_THRESH``, ``DT_HANG``, ``SUPP_FLOOR`` and ``SUPP_SHIFT``, taken in the
cycle the pass starts. A write therefore takes effect at the next pass start.
A write whose register changes on the same clock edge as the shadow load takes
effect one pass later. Shadows are taken register by register, so the order of
writes to different registers around a pass start is free.

3.2 Indirect window
-------------------

Coefficient and history words are reached through ``WIN_ADDR``,
``WIN_DATA_LO``, ``WIN_DATA_HI`` and ``WIN_CMD``. The window registers are not
shadowed. A write to ``WIN_CMD`` starts an access with the address and data
held at that moment; later writes to the window registers do not change it.
The write response of ``WIN_CMD`` is returned when the access has completed.
For a read, ``WIN_DATA_LO`` and ``WIN_DATA_HI`` hold the word before the
response is sent. A ``WIN_CMD`` write, read or write, while ``WIN_ADDR``
names bank 20 to 31 is answered SLVERR at once; it starts no access and
leaves the memories, ``WIN_DATA_LO`` and ``WIN_DATA_HI`` unchanged.

The memories are busy during a pass, so an access waits until the running pass
ends and is served before the next pass starts. A window write is applied
between two passes and is seen by the next one.

4 Resets
========

Each reset pin feeds a two-stage synchronizer in its own domain. The internal
reset asserts two clock cycles of that domain after the pin falls and releases
two cycles after it rises. Both resets must be held low for at least 16
``clk`` cycles (8 ``axi_clk`` cycles), which covers both synchronizers and two
``axi_clk`` cycles of the flag that each domain sees of the other. Either reset
may be asserted at any time.

.. list-table:: Effect of each reset alone
   :header-rows: 1

   * - reset
     - core domain
     - AXI domain
   * - ``rst_n``
     - every core register to its reset value; ``in_ready`` and ``out_valid``
       0; then all 22 memories cleared (512 cycles), after which the input
       accepts samples, discarding them until the first tag 0; twelve zero
       output frames are queued
     - registers keep their values; ``STATUS.CORE_RESET`` reads 1 until the
       clear ends; a ``WIN_CMD`` write is answered SLVERR at once; an access
       pending when the core's reset is seen is answered SLVERR, and a window
       read so answered leaves ``WIN_DATA_LO`` and ``WIN_DATA_HI`` unchanged
   * - ``axi_rst_n``
     - keeps running; shadows load the reset values at the next pass start;
       an indirect access that the core has begun completes without a
       response; an access is dropped whole if it still waits for a running
       pass or for the memory clear when the AXI reset asserts internally,
       or, in an idle core, if its ``WIN_CMD`` handshake came at the last
       ``axi_clk`` edge before ``axi_rst_n`` fell
     - every register to its reset value; all AXI ready and valid outputs 0;
       a transfer in flight is abandoned

Together, the two resets act as each does alone. Counting the first rising
edge after a reset pin rises as the first, the first AW, W and AR handshakes
can take place at the fourth ``axi_clk`` rising edge after ``axi_rst_n``
rises, and the first input sample can be accepted at the 516th ``clk``
rising edge after ``rst_n`` rises, once the synchronizer has released the
core and the 512 cycles of the memory clear have passed.

5 Conflicts
===========

The table gives the outcome wherever two requests can meet on one register or
resource.

.. list-table:: Conflicts
   :header-rows: 1

   * - requests
     - outcome
   * - window access against a running pass
     - the access waits for the pass to end, then completes before the next
       pass starts
   * - window access against back-to-back passes
     - an access pending when a pass ends is served before the next pass
       starts, which delays that pass by at most four cycles
   * - window access against the acceptance of a hop's last sample
     - the access reaches the core two ``axi_clk`` cycles after its
       ``WIN_CMD`` handshake (the later of the AW and W handshakes); it is
       served first if that handshake comes at least four ``clk`` cycles
       before the acceptance, which delays the pass by at most four cycles;
       one that comes later waits for the whole pass
   * - window register write against a pending access
     - not possible: the ``WIN_CMD`` write response is held until completion
       and the slave takes one write at a time
   * - read of ``WIN_DATA_*`` against a pending window read
     - returns the previous contents
   * - register write against the shadow load
     - old value if the register changes on the load edge or later, else new
   * - ``STATUS`` W1C against a new event in the same cycle
     - the event wins and the bit stays 1
   * - ``HOP_CYCLES_MAX`` clear against a pass end in the same cycle
     - the pass end wins; the register holds that pass's count
   * - core reset against a pending or running window access
     - SLVERR once the reset is seen; memories are cleared afterwards
   * - AXI reset against a running window access
     - the access completes; its response is dropped
   * - either reset against a stream transfer
     - a transfer completes only while its side is out of reset
