=====================================================
C1: Clock Tree at Six Banks
=====================================================

``flow/cts.tcl`` was run on the placed database of P3 with four threads. The
root multiplexers were fixed at the south end of the spine above the clock
pins, each regional gate at the centre of its registers with its enable
register beside it. Left free, the tree builder moved both multiplexers to
the hub and left 780 um of unbuffered port net in front of them (0.29 ns at
the port and 0.43 ns in the multiplexer), so both are held in place.

The first tree hung the enable registers on one ungated branch across the
die, where they arrived at 2.78 to 2.92 ns, over the 2.7 ns limit. Each enable
register now hangs on its own gate's input net, with a short delay chain to
the domain's mean register arrival (design review, R3). A buffer distance of
100 um gave leaf trees of nine levels and 2.9 ns, so it is 250 um.

``scripts/measure_clock.tcl`` gives, with placement parasitics, the figures
in the following table.

============ ============= ============ =========== =============
Domain       Insertion     Skew         Limit       Gated share
============ ============= ============ =========== =============
core_clk     2.196-2.681   0.484 ns     2.7, 0.6    97.8% of all
cfg_clk      1.772-1.963   0.191 ns     2.7, 0.6    registers
============ ============= ============ =========== =============

At the fast corner the insertion is 0.969 to 1.171 ns for ``core_clk``
(skew 0.203 ns) and 0.773 to 0.841 ns for ``cfg_clk``. The check fails, as it
must, with the skew limit tightened to 0.3 ns and on a copy with two gates
bypassed (gated share 73.5%).

Timing after the tree and repair, on placement parasitics, is given in the
following table. Hold repair added 1,167 buffers, mostly on SRAM inputs.

========================= ============ ============
Check                     Before       After
========================= ============ ============
Setup, slow, core_clk     -1.162       +0.007
Setup, slow, cfg_clk      -0.918       +0.343
Hold, slow, core_clk      -0.837       +0.095
Hold, fast, core_clk      -0.356       +0.045
Hold, fast, cfg_clk       +0.094       +0.103
========================= ============ ============

Two points differ from the plan. ``cfg_clk`` arrives at 1.9 ns against
2.45 ns for ``core_clk``, not at 2.2 ns for both; no limit applies between the
domains, and the paths between them are timed with both latencies. Global
placement put the cfg registers in the west band, so the cfg gate stands
there and not on the south spine, and the registers of banks 3 to 5 are split
between their channel and the band. Both need placement regions, not a
change of the tree. The worst insertion, 2.681 ns in the integrator, is 19 ps
under the limit on placement parasitics and must be measured again after
routing.
