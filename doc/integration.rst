=====================================
Sanderling-AEC integration notes
=====================================

1 Placement in the chip
=======================

The block is a hard macro of 3,208.6 um by 2,011.2 um. The input stream pins lie
on the west edge within the spine and abut the microphone decimators; the
output stream pins lie on the east edge within the spine. The AXI4-Lite pins,
the clocks and the resets enter on the north edge at the mouth of the center
channel, and the scan pins leave on the south edge at the same place. Signals
use Metal1 to Metal5. TopMetal2 is free for the chip above the whole block.

2 Clocks
========

The chip supplies ``clk`` at 125 MHz and ``axi_clk`` divided from it by 2.
The rising edges of the two clocks must arrive at the block's pins within
100 ps of each other at every corner. The block's constraints add this
tolerance to the uncertainty of every path between the two clocks, in both
directions and for setup and hold, so the block's own sign-off covers it. The
chip must check the tolerance at the pins, because the block's Liberty view
does not show register-to-register paths between the domains.

.. list-table:: Clock budget at the pins
   :header-rows: 1

   * - item
     - value
   * - ``clk`` period
     - 8.0 ns
   * - ``axi_clk`` period
     - 16.0 ns, rising edges aligned with ``clk``
   * - skew between the two pins
     - 100 ps at most
   * - setup uncertainty inside the block
     - 240 ps, 340 ps between the clocks
   * - hold uncertainty inside the block
     - 50 ps, 150 ps between the clocks

In scan shift both pins are driven at 25 MHz in phase.

3 Resets
========

``rst_n`` and ``axi_rst_n`` are asynchronous to both clocks and may be
asserted at any time. Each must be held low for at least 16 ``clk`` cycles.
The block synchronizes both internally.

4 Port timing
=============

The port budgets count from the mean clock arrival at the block's port
registers.

.. list-table:: Port budgets
   :header-rows: 1

   * - group
     - clock
     - external delay, in and out
   * - input stream
     - ``clk``
     - 2.8 ns
   * - output stream
     - ``clk``
     - 3.6 ns
   * - AXI4-Lite
     - ``axi_clk``
     - 8.8 ns
   * - scan, in shift
     - ``clk``, ``axi_clk``
     - 16 ns
   * - every other port
     - its clock
     - 40 % of the period

The ports are specified to be driven by a ``sg13g2_buf_4`` and loaded with
10 fF.

5 Power
=======

The grid ends in TopMetal1 straps that run north to south across the core.
The chip connects them from TopMetal2 straps that cross them. The static
drop limit of 3 % of the supply is judged with feed points where TopMetal2
straps at a pitch of 200 um cross the TopMetal1 straps; a chip grid with
coarser straps must budget its own drop against that figure.
