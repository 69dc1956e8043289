=====================================================
G3 and G4: Global Route of the Scripted Trunk
=====================================================

``make route`` was run on the clock tree of C4 at eight threads, with the
route settings of G2 (reservations 0.40, 0.30, 0.10 and 0.10 on Metal2 to
Metal5, 50 congestion rounds) and the antenna repair moved ahead of timing
repair. The stage did not reach detailed routing in this session.

The first route had no overflow after 26 rounds (14 minutes). The figures
are given in the following table.

=============================== ============================================
Figure                          G3
=============================== ============================================
Overflow                        0 (Metal2 58.7%, Metal3 63.1%, Metal4 52.8%,
                                Metal5 50.8% of the resources)
Wire length                     9,815,839 um on 62,666 nets
Antenna repair                  487 nets over the ratio, none after nine
                                rounds: 789 diodes and 205 jumpers
Setup before timing repair      -0.878 ns slow (G2: -1.434 ns after its
                                repair)
Hold before timing repair       -0.044 ns slow, -0.073 ns fast
=============================== ============================================

Two versions of the repair step stalled and were stopped. With repair
outside an incremental route, ``repair_design`` reached 40,000 of 63,000
nets and then stayed there for 25 minutes. With repair inside an incremental
route it stayed at the same net for 15 minutes. A stack trace of the second
showed ``makeFanoutRepeater`` splitting a net while the maze router routed
the dirty nets again before each parasitic estimate. The stage now repairs
only timing after the global route, and slew, capacitance and fanout are
left to the placement's repair and to the ECO stage on the routed layout.
A first start of that version stopped on STA-0341 when its script was
edited while it ran.

The ECO stage was tried once on the routed database of S1 at four threads,
as a test of the script. Extraction, antenna, slew, setup and hold repair
(558 new or resized cells, 76 hold buffers) and the incremental global
route ran. Its detailed route logged DRT-1010 (non-orthogonal wire) on 31
pin-access wires at the SRAM pin edges and the die edge and had completed
10% of its first round after 22 minutes, so it was stopped. The ECO stage
has therefore not been run to its end.

G4: the route of C5 with timing repair only
===========================================

The stage as committed in 9da14cb was run by hand on the tree of C5, in a
folder of its own at eight threads, up to the saved global route. The
figures are given in the following table.

=============================== ============================================
Figure                          G4
=============================== ============================================
Overflow                        0, first route (10 minutes) and after repair
Wire length                     9,801,943 um
Antenna repair                  486 nets, none after nine rounds: 811 diodes
                                and 179 jumpers; ``check_antennas`` 0
Setup before and after repair   -0.816 ns, then -0.132 ns slow (TNS
                                -1.775 ns); 222 buffers, 96 cells resized
Hold after repair               +0.288 ns slow, +0.120 ns fast (215 hold
                                buffers, margin 0.12 ns)
Fanout, slew, capacitance       249, 73 and 18 pins over the limits
=============================== ============================================

The worst setup path left is inside the integrator's reciprocal, from
``from_remainder[25]`` to ``from_remainder[38]`` through 27 cells with a
chain of four rebuffer cells. The fanout misses include the root buffers
of five leaf trees (``clkbuf_0_*``, 16 loads against 8): the split of such
loads into groups of eight, which the earlier ``cts.tcl`` had, was lost in
the rewrite and is restored. Slew, capacitance and fanout on signal nets are
left to the ECO stage. Detailed routing was not started in this session.
