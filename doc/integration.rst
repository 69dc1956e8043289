=====================================================
Mayon IRC Integration Notes
=====================================================

1 Placement in the chip
=======================

``irc`` is a hard block placed flat in the chip between the video processor
and the scan converter. Its video input faces the video processor on the west
edge, its video output faces the scan converter on the east edge, and its
configuration port, clocks, resets and test ports sit at the south edge around
the centre of the spine.

2 Clocks
========

The block takes three clocks, all from the chip clock root. The requirements
on them are given in the following table.

=========== ========= ================================================================
Clock       Period    Requirement
=========== ========= ================================================================
core_clk    8.47 ns   Chip clock root, 50% duty cycle
cfg_clk     16.94 ns  ``core_clk`` divided by two at the root, rising with
                      ``core_clk``. Paths between the two clocks are timed with one
                      ``core_clk`` period, so the two must arrive at the block's pins
                      from one root with matched latency
scan_clk    40 ns     Used only with ``scan_mode`` high; may be stopped otherwise
=========== ========= ================================================================

The block balances both domains to a common mean insertion delay from its
clock pins (2.66 ns at the slow corner in run C3), so ``core_clk`` and
``cfg_clk`` must reach those pins with the same latency from the divider,
within 0.1 ns.

3 Resets
========

``core_rst_n`` and ``cfg_rst_n`` are active low and may come from any source.
Each is sampled by a two-stage synchroniser on its own clock, so both clocks
must run while a reset is asserted. The minimum low time is 8 cycles of the
domain's clock (68 ns for ``core_rst_n``, 136 ns for ``cfg_rst_n``). A reset
takes effect at a clock edge. The video processor must treat every beat sent
since it asserted ``core_rst_n`` as lost, and the AXI master every transfer not
completed before ``cfg_rst_n`` was asserted. The sequence is specified in
*Mayon IRC Ports and Registers*, section 6.

4 Port timing
=============

Port budgets are given against the mean arrival of the port's clock at the
block's registers. They are listed in the following table.

=========== ============ ============ ==================================================
Ports       Input delay  Output delay Notes
=========== ============ ============ ==================================================
``vi_*``    0.8 to 5.5   5.5          ``core_clk``. The video processor launches from
                                      late leaves across the die
``vo_*``    0 to 3.4     3.4          ``core_clk``. The scan converter is adjacent
``axi_*``   0 to 8.5     8.5          ``cfg_clk``
=========== ============ ============ ==================================================

Every port is driven by the equivalent of sg13g2_buf_4 and loaded with 10 fF.

5 Power
=======

The block's supplies VDD and VSS are its vertical TopMetal1 straps. The block
draws nothing on TopMetal2, which the chip uses for its grid. The chip is
assumed to run horizontal TopMetal2 straps over the block, VDD and VSS in
pairs, with a pair every 200 um starting 100 um above the die's south edge,
and to drop vias to each TopMetal1 strap of the same net where they cross.
These crossings are the only feed points used in the block's IR drop
analysis. The static drop budget of the block is 3% of the supply on each
rail, which the chip's own grid drop adds to.

6 Test
======

Scan shift mode is entered with the clocks stopped: set ``scan_mode`` and
``scan_en`` high, then run ``scan_clk``. ``scan_mode`` selects ``scan_clk`` at
both clock roots and holds the internal resets inactive. ``scan_en`` also
opens every clock gate. The eight chains run from ``scan_in[n]`` to
``scan_out[n]``, with lengths recorded in the runs table. The SRAMs are not
scanned and keep their contents during shift. Return to functional mode with
the clocks stopped, then apply both resets.
