=====================================================
P3: Placed Design at Six Banks
=====================================================

The netlist at ``NUM_BANKS`` = 6 (48,686 logic cells, 8,427 flip-flops) was
taken through the floorplan, scan replacement, power grid, global placement,
scan stitching and detailed placement with timing repair, with four threads.

The floorplan at 53% gives the outline in the following table.

======================== ====================
Item                     Value
======================== ====================
Die                      2190.89 x 1564.92 um
Core                     2170.56 x 1542.24 um
Core area                3.3475 mm2
Standard-cell area       873,423 um2
Macro area               900,614 um2
Utilisation, floorplan   53.0%
Utilisation, placed      62%
======================== ====================

The six macros stand in two columns of three rows, R1 and R3 with pins to
the south and R2 with pins to the north. Scan put 8,427 flip-flops into eight
chains: seven on ``core_clk`` of 1,136 to 1,138 flip-flops and one on
``cfg_clk`` of 468. ``scripts/check_floorplan.tcl`` passes all its items on
the placed database.

After detailed placement the worst setup slack is -0.020 ns (TNS -0.037 ns),
within the target of -0.42 ns. The worst paths lie in the integrator's
product rows. The worst hold slack is -0.675 ns, on the SRAM data inputs,
which hold repair after the clock tree must close (design review, R5).

``vi_ready`` leaves the block with 1.533 ns of setup slack against its 5.5 ns
output delay, counted from the mean clock arrival, with the register's
clock-to-output of 0.699 ns and its port buffer of 0.487 ns. The remaining
margin covers the skew of that register against the mean once the tree is
built.

The trunk's delay was estimated at the floorplan of P2 as a single path on
Metal5 at double width and spacing, buffered every 600 um: 0.83 ns to the gate
of the farthest bank, 1.05 ns after the gate and 1.96 ns at the far end of
the macro through three levels of fanout 8, against the limit of 2.7 ns. The
six-bank die is 11% narrower, so the estimate is conservative here.

Not run: clock tree, routing, and anything after them.

.. image:: irc_placed.png
