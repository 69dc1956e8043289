=====================================================
C12 to S6: Copy Gates and the Release Run
=====================================================

1 Scope
=======

This record covers two trials of the tree stage alone on S5's placement
(C12, C13), the flow made by ``make signoff`` in a clean checkout with an
empty build folder (runs P14, C15, G15, D6 with its ECO, the port buffer
stage and sign-off S6; eight threads, detailed route and ECO on fourteen),
and the release run (R1) on S6's final layout. The changes, each with the
run that called for it, are given in the following table.

=============================== ==============================================
Change                          Reason (run)
=============================== ==============================================
Each bank slice's registers of  On S5's final layout the correlator's leaf tree
the correlator (copies of the   reached these registers beside the banks,
word address and emit           which arrived last (up to 2.653 ns in func and
registers, write select, bank   2.777 ns in shift at the slow corner); skew
offset, counted flag) are       0.656 ns (S5, ``clock-final``)
clocked by a copy gate of the
slice with the correlator's
enable (RTL)
Taps within 0.12 ns of the      With 0.25 ns the taps of banks 2, 4 and 5
latest are balanced (was        stayed 0.22 to 0.23 ns early (C11)
0.25 ns)
Each gate stands beside its     The drive buffer beside the gate and the
leaf tree's root buffer, and    root buffer 100 to 300 um away were two
its drive buffer leaves the     stages in every gated path (0.15 to 0.18 ns
path                            and 0.17 to 0.19 ns on S5's final layout)
Each copy gate's clock pin gets A copy gate drives 16 registers through one
a chain of sg13g2_buf_2 to the  or two levels, 0.6 ns ahead of its slice on
mean of its slice's leaves      the same tap (C14)
The port buffer stage uses the  Two copies of the same call (detail_route.tcl
shared detailed-route procedure and port_buffer.tcl)
=============================== ==============================================

2 Tree stage trials on S5's placement (C12, C13)
================================================

Both trials ran the tree stage up to its repair on P13's placement (the
RTL of S5), four threads, and were read by ``scripts/measure_clock.tcl``
on placement parasitics at the slow corner. C11 is S5's own tree at the
same point. Their core_clk figures are given in the following table.

====== ============================= =========== =========== ==========
Run    Tree                          Min (ns)    Max (ns)    Skew (ns)
====== ============================= =========== =========== ==========
C11    Tolerance 0.25 ns             1.855       2.267       0.412
C12    Tolerance 0.12 ns, trunk      2.032       2.270       0.238
       buffers up to 1,200 um apart
C13    Tolerance 0.12 ns, gates      1.864       2.144       0.280
       beside their root buffers
====== ============================= =========== =========== ==========

C12's wider trunk spacing took one stage out of every path (two instead
of three), but the longer unbuffered wires gave the taps the same means
within 0.07 ns, so the spacing stayed at 1,100 um. A further trial with
a tolerance of 0.08 ns moved every tap about 0.1 ns later for no gain in
skew (0.237 ns), and one with two levels of sink clustering gave the same
tap means as C12 before balancing and was stopped there; neither was
kept. C13's gates beside
their root buffers took the correlator's and the integrator's tap means
from 2.204 and 2.201 ns to 2.040 and 2.012 ns before balancing.

3 Synthesis, placement and clock tree (P14, C14, C15)
=====================================================

Synthesis kept each copy gate's enable register apart from the
correlator's (8,739 flip-flops, 17 gates); the netlist has 49,031 logic
cells and 892,336 um2 of standard cells with the synthesis buffers
removed, and the floorplan's utilisation is 0.5356 in the frozen
outline. P14 placed it with a legalised wire length of 5,866,937 um and a
worst setup of +0.146 ns with ideal clocks.

C14, the tree stage on the new RTL in the development build, showed each
copy gate's 16 leaves at 1.47 to 1.57 ns against 2.08 to 2.18 ns for its
slice, since the tap's balance reads the mean of both; it was stopped
before its repair, and the copy gates got their chains. C15 is the tree of
the clean run: 17 gates beside their root buffers, the copy gates' leaves
brought to within 0.08 ns of their slices' means. Read before its repair
(placement parasitics, slow corner), core_clk spans 1.890 to 2.198 ns
(skew 0.307 ns) and cfg_clk 1.863 to 2.009 ns, with 8,547 of 8,739
registers (97.8%) behind regional gates. After its repair the tree stage
left setup at +0.364 ns and hold at +0.135 ns, with 2,242,024 um2 of cells
and macros.

4 Global route (G15)
====================

The first route flagged six pins over the slew limit of 1.755 ns; none of
the five drivers could be sized up, and each got an sg13g2_buf_8 beside
it. The full route had no overflow, and 232 antenna diodes went in. Before
repair the slow corner read +0.146 ns for core_clk and +1.159 ns for
cfg_clk, so the setup repair had nothing to do; the hold repair put in 54
buffers, and 144 more diodes (three rounds) left no antenna violation.
After the repair setup was +0.252 ns and hold +0.064 ns at the fast
corner, with two pins over the slew limit on the route's estimate. The
route and repair stages took 17 minutes.
