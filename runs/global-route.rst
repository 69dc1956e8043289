=====================================================
G1: First Global Route, Failed
=====================================================

``flow/global_route.tcl`` was run on the clock-tree database of C1 with the
layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 and antenna
cells beside each SRAM input pin and each gate that an SRAM output drives
(2,016 cells). The router did not remove the overflow in 15 extra
iterations. The result is given in the following table.

========= ========== ========== ======= ==========
Layer     Resource   Demand     Usage   Overflow
========= ========== ========== ======= ==========
Metal2    173,197    117,465    67.8%   5,927
Metal3    390,617    301,815    77.3%   6,119
Metal4    434,423    294,191    67.7%   22,390
Metal5    612,608    399,571    65.2%   5,545
Total     1,610,845  1,113,042  69.1%   39,981
========= ========== ========== ======= ==========

The overflow lies over the macros: over row R2 about 8,500, over row R3 about
6,000, in the spine at the band 2,841 and in channel A's west half 2,336. The
south channel and the south spine are almost free. The SRAM abstract blocks
Metal1 to Metal4, so over a macro only Metal5, which runs horizontally, is
left. No vertical layer crosses a macro column, and every vertical net from
the channel A bank slices and from banks 4 and 5 to the hub must pass through
the spine or around the die, which pushes the excess over the macros.

The fix is in the floorplan: a vertical routing gap between the macros of
each column, or bank slices placed against the band with their return flags
travelling on Metal5. The route stage can't fix it, so detailed routing was
not started. On the global-route parasitics, including the detours of the
overflow, setup at the slow corner was -1.161 ns (TNS -66.8 ns), on the
reciprocal's remainder path, and hold was met at both corners (+0.015 ns
fast).

Two steps are held back in the script until the overflow is cleared. With a
double-width rule on the 16 trunk nets the router removed the rule one net at
a time and rerouted after each, and was still in its fourth round after 30
minutes. Antenna repair added 779 diodes in its first round and then rerouted
5,018 nets for over 15 minutes. ``check_antennas`` reports 561 nets and 727
pins in violation.
