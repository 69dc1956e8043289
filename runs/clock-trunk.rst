=====================================================
C4 to C6: Scripted Clock Trunk
=====================================================

The clock stage was rebuilt to the trunk plan (plan, section 8). Each
domain's trunk is now a scripted chain of sg13g2_buf_16 buffers from the
root multiplexer through a foot buffer and a spine to the hub, with the
same number of stages (three for ``core_clk``, two for ``cfg_clk``) on every
path from a root to a tap. The tree builder makes only the leaf trees below
the eleven gates and the three ungated branches (``-clk_nets``), without
level balancing. Early taps get one more trunk buffer at a time, the enable
registers and the SRAM clock pins get chains of sg13g2_buf_2 to their
region's mean leaf arrival, and no delay cell is used. The run was made by
``make cts`` on the placement of P4 (rebuilt identically), at eight threads.

The measurement of ``make clock`` on placement parasitics is given in the
following table against C3, the tree that the tree builder balanced and
padded with delay cells.

============================ ================== ==================
Figure (slow corner)         C3                 C4
============================ ================== ==================
core_clk insertion           2.466-2.998 ns     2.011-2.464 ns
core_clk skew                0.532 ns           0.453 ns
cfg_clk insertion            2.691-2.901 ns     1.381-1.675 ns
cfg_clk skew                 0.210 ns           0.294 ns
Registers behind gates       97.8%              97.8%
Setup after repair           +0.008 ns          +0.004 ns
Hold after repair (fast)     +0.058 ns          +0.046 ns
============================ ================== ==================

At the fast corner ``core_clk`` arrives at 0.888 to 1.074 ns (skew 0.185 ns)
and ``cfg_clk`` at 0.619 to 0.735 ns. The latest sink is a register of bank
2's slice, whose registers lie partly along the macro and partly in the
south band, so its gate drives a wide leaf tree with 0.7 ns of slew.

A first trunk with a stage every 300 um had seven stages and reached the
taps at 1.2 to 1.4 ns, and the leaves at 2.28 to 2.65 ns means, so the
spacing went to 1,100 um. The first enable chains were measured before
legalisation spread their buffers, and bank 2's ended at 2.734 ns, so every
round of chain buffers is now legalised before it is measured. The SRAM
clock pins arrived 0.5 ns before their slice's registers on the tree
builder's separate macro branch, which broke the skew limit (1.142 ns)
until they got chains too.

``cfg_clk`` is no longer padded to ``core_clk``: its leaves arrive about
0.7 ns earlier, and the paths between the domains are timed with both
latencies (hold after repair +0.287 ns on ``cfg_clk`` at the slow corner).

``make clock`` now holds the tree to 2.3 ns on placement parasitics, keeping
back the 0.4 ns that extraction added to the earlier tree in S1. Against that
limit C4 fails in four regions (bank 2 up to 2.464 ns, corr 2.307 ns, vout
2.303 ns and the ungated branch 2.378 ns), which stays listed until the
final layout measures how much extraction adds to this trunk.

C5: shift mode
==============

In shift mode ``scan_clk`` drives both trees as one clock, and with
``cfg_clk`` 1 ns early its skew was 1.083 ns at the slow corner (C4, measured
by ``make clock-report``). C5 adds buffers at the foot of the ``cfg_clk``
tree until the tap means of both trees lie within 0.3 ns, which took eight
sg13g2_buf_16 stages. It was run by hand with the committed ``flow/cts.tcl``
on the same placement, in a folder of its own at four threads. Its figures
are given in the following table; the ``core_clk`` tree is unchanged.

============================ ================== ==================
Figure                       C4                 C5
============================ ================== ==================
cfg_clk insertion, slow      1.381-1.675 ns     2.162-2.370 ns
scan_clk insertion, slow     1.491-2.573 ns     2.120-2.573 ns
scan_clk skew, slow          1.083 ns           0.453 ns
scan_clk skew, fast          0.455 ns           0.185 ns
Setup after repair (slow)    +0.004 ns          +0.004 ns
Hold after repair (fast)     +0.046 ns          +0.048 ns
============================ ================== ==================

The tables of every region in both modes are generated into the plan
(section 8.6) by ``make clock-report``.

C6: fanout of the leaf-tree roots
=================================

G4 found the root buffers of the leaf trees driving 16 loads, over the fanout
limit of 8. C6 restores the split of such loads into groups of eight behind
a buffer each (three trees: ``cfg_gclk``, the ports branch and the AXI
branch), and was run like C5 at eight threads. It measured ``cfg_clk`` at
2.139 to 2.393 ns (skew 0.254 ns), ``core_clk`` unchanged, ``scan_clk`` at
2.120 to 2.573 ns (0.453 ns), setup +0.004 ns and hold +0.048 ns after
repair, and no pin over the fanout, slew or capacitance limits on placement
parasitics. The tables in the plan (section 8.6) are those of C6.
