=====================================================
P11 to D2: The Route Stage Run to Its End
=====================================================

1 Scope
=======

This record covers the runs made with the flow scripts of commit f0c8149
(``make route``, eight threads, detailed route on fourteen), from the
floorplan to the detailed route, two experiments in folders of their own
(E13, E14), a first ECO on the routed layout (X1) and a sign-off of that
layout (S2). The changes of that commit, each with the run that called for it,
are given in the following table.

=============================== ==============================================
Change                          Reason (run)
=============================== ==============================================
Tie cells moved beside their    A tie cell of bank 2 sat 300 um from the
single load after placement     SRAM's A_BIST_DIN[42], whose slew reached
repair                          1.50 ns against 0.38 ns (V4); 414 of the 1,269
                                tie cells were more than 100 um from their load
Tree repair margins 0.5 ns      The global route read -0.338 ns before repair
setup, 0.15 ns hold             with these margins, against -0.801 ns (E9, G9)
Reservations 0.30 on Metal2,    A first route of 5 to 6 minutes against 17
0.20 on Metal3                  (E10, V4)
``repair_design`` with the      Hold buffers and tie cells drove SRAM inputs
placement's margins after the   over their limits (V4)
global route's timing repair
Fanout counted with antenna     The sign-off's electrical check leaves antenna
diodes aside                    diodes out of the fanout count
ECO sizes drivers up for slew   ``repair_design`` counts diodes as loads and
and capacitance                 put sg13g2_buf_1 cells on such nets (G10)
=============================== ==============================================

2 Placement and clock tree (P11, C9)
====================================

P11 moved 1,269 tie cells; the legalised wire length fell by 1.0% to
6,196,398 um before timing repair, and the placed design met setup by
0.011 ns (placement parasitics), as P10 did. C9 is the scripted trunk of C8
with the larger repair margins: setup +0.379 ns and hold +0.138 ns on
placement parasitics, 321 setup buffers and 1,189 hold buffers, and
2,230,419 um2 of cells and macros (67% of the core). Its clock figures are
those of C8 (the tree is built before the repair): core_clk 2.011 to
2.464 ns at the slow corner (skew 0.453 ns), 0.888 to 1.074 ns at the fast
corner, cfg_clk 2.139 to 2.393 ns, 97.8% of the registers behind regional
gates. ``runs/irc_placed.png`` shows C9.

3 Global route (G10) and experiment E13
=======================================

G10 is the route stage's two sessions on C9. The figures are given in the
following table.

=============================== ==============================================
Figure                          G10
=============================== ==============================================
SRAM antenna cells              2,016
First route                     no overflow after 14 congestion rounds,
                                9,191,642 um
Antenna repair, first route     235 jumpers, 775 diodes in three rounds
Fanout split                    0 nets (no net over 8 gate loads)
Second route                    no overflow after 16 rounds, 9,201,600 um;
                                172 jumpers and 257 diodes
Setup before repair             -0.330 ns slow (123 endpoints)
Setup repair                    112 buffers, 38 cells sized up, 134 pin swaps:
                                -0.005 ns (one endpoint)
Hold repair (margin 0.12 ns)    5 buffers, +0.121 ns
``repair_design``               563 buffers on 447 nets (339 long wires, 87
                                nets over the fanout limit with the diodes
                                counted, 20 over capacitance, 7 over slew)
After the stage                 setup -0.135 ns slow, hold +0.121 ns fast,
                                antennas 0, fanout 0 (diodes aside); 7 pins
                                over the slew limit and 4 over capacitance
=============================== ==============================================

The 87 fanout repairs of ``repair_design`` put sg13g2_buf_1 cells on nets
that antenna diodes had taken over 8 loads; one such buffer drove bank 3's
A_WEN net of eight loads and 300 um of wire at 2.57 ns against the SRAM's
0.60 ns, and the A_WEN pins of banks 1, 2, 4 and 5 were over the limit in
the same way. The setup lost between the timing repair and the end of the
stage (-0.005 to -0.135 ns) is that of the same buffers. The ECO stage now
sizes the drivers of such pins up instead of calling ``repair_design``; on
placement parasitics of G10 it cleared the five A_WEN pins in two rounds
and seven cells.

E13 ran the same stage from C9 with the former reservations (0.40 on
Metal2, 0.30 on Metal3), in a folder of its own while D2 ran, to see
whether the detailed route converges faster with more room on the lower
layers. Its first route needed 22 rounds, and its second 26; the timing
repair started from -0.364 ns, and the stage stopped on GRT-0232 (routing
congestion too high) in the incremental route of ``repair_design``. It was
not continued.

4 Detailed route (D2)
=====================

The detailed route of G10 ran on fourteen threads. Its violation count by
round is given in the following table.

======= ========== ======= ========== ======= ==========
Round   Violations Round   Violations Round   Violations
======= ========== ======= ========== ======= ==========
0       59,969     7       757        14      78
1       40,030     8       575        15      64
2       39,877     9       456        16      63
3       8,728      10      294        24      39
4       4,008      11      167        32      32
5       1,661      12      128
6       1,008      13      97
======= ========== ======= ========== ======= ==========

Rounds 8 to 13 took 8 to 21 minutes each, most of it on one or two
threads (one region); the last 32 violations (Metal2 shorts and spacing
for the most part) went in the stubborn-tile rounds from round 39 on. The
route ended clean after 2 h 57 min (18 h of processor time, 11.4 GB at
its peak), with 101,544 fill cells, 7,806,661 um of wire and 687,017 vias.
D1, on the heavier reservations of G2, had taken 1 h 09 min on eight
threads, so the lighter reservations that made the global route three
times faster (E10) made the detailed route more than twice as slow.
``check_antennas`` then found 81 nets over the ratio.

5 The routed layout with extracted parasitics
=============================================

The ECO stage extracted D2 with OpenRCX (the platform's nominal rules,
read for both corners) before its repair. The figures are given in the
following table.

=============================== ==============================================
Figure                          D2, extracted
=============================== ==============================================
Setup, slow corner              core_clk -2.437 ns (347 endpoints, TNS
                                -254 ns), cfg_clk -0.340 ns
Setup, fast corner              +2.034 ns
Hold                            +0.191 ns slow, +0.001 ns fast
Slew, capacitance, fanout       34 pins over slew, 8 over capacitance, 0 over
                                fanout with antenna diodes aside
Antennas                        81 nets (86 pins) over the ratio
=============================== ==============================================

The worst setup path runs from ``emit_header`` to bank 4's
``read_address[8]``, the path of S1, through three sg13g2_buf_1 cells
(``fanout14573``, ``fanout14560``, ``fanout14497``) that took 0.76, 1.33
and 1.05 ns at slews up to 1.58 ns. The worst cfg_clk path, from
``scan_en`` to the cfg clock gate's SCE pin, passes ``fanout14909``, another
sg13g2_buf_1 (0.79 ns). These are the fanout buffers that ``repair_design``
inserted in the global route stage on nets that antenna diodes had taken
over 8 loads (section 3); the reset tree's ``fanout14558`` (3.08 ns of slew
on 0.49 pF) is of the same kind. The step that was added to hold the SRAM
input slews therefore made the largest setup and slew misses of the
layout. It is to be taken out of the global route stage, or made to count
fanout as the sign-off does (antenna diodes aside), before the next route.

The clock was measured on D2 with the same SPEF by ``scripts/measure_clock.tcl``
(one corner a session). The figures are given in the following table,
beside those of C9 on placement parasitics.

=================== ================== ================== ================
Region (core_clk)   C9 slow (ns)       D2 slow (ns)       D2 fast (ns)
=================== ================== ================== ================
bank 0              2.099-2.261        2.407-2.587        1.156-1.239
bank 1              2.087-2.267        2.340-2.531        1.131-1.215
bank 2              2.306-2.464        2.699-2.919        1.183-1.332
bank 3              2.096-2.271        2.333-2.550        1.050-1.151
bank 4              2.200-2.225        2.634-2.856        1.146-1.317
bank 5              2.202-2.227        2.468-2.557        1.095-1.155
corr                2.124-2.307        2.418-2.659        1.094-1.247
integ               2.011-2.233        2.271-2.554        1.042-1.186
vin                 2.026-2.237        2.333-2.584        1.117-1.232
vout                2.289-2.303        2.587-2.612        1.229-1.248
ungated             2.091-2.378        2.277-2.549        1.018-1.186
domain skew         0.453              0.647              0.313
=================== ================== ================== ================

cfg_clk measured 2.300-2.685 ns (skew 0.385 ns) at the slow corner and
1.054-1.254 ns at the fast corner; 97.8% of the registers are behind
regional gates. Extraction added 0.23 to 0.63 ns to the slowest sink of
each region at the slow corner (bank 4 most, vout and integ about
0.31 ns), so the scripted trunk grows on extraction about as the earlier
tree did (0.4 to 0.6 ns in S1). Banks 2 and 4 are over 2.7 ns (2.919 and
2.856 ns) and the core_clk skew over 0.6 ns at the slow corner; the fast
corner passes. These are figures of D2, before the ECO, on the nominal
extraction rules for both corners.

6 The ECO stage on D2 (X1)
==========================

``make eco``, with the ECO script of commit d4bca52, ran on D2. It measured
the misses of section 5, inserted 118 diodes in one antenna round, sized up
16 drivers for slew and capacitance in four rounds (12, 4, 2 and 2 drivers
over a limit), repaired setup by sizing alone from -2.437 to -1.047 ns (78
cells sized up, 58 pin swaps; the rest needs buffers), inserted 4 hold
buffers (+0.043 ns), and legalised and routed again the 152 nets of its 200
new or resized cells. Its detailed route logged DRT-1010 (non-orthogonal
wire) on 43 nets at the SRAM pin rows (y 202.55 and 1362.37 um) and at the
die edge, and then stopped. The wires of those nets decode as orthogonal in
11_route and again at the point where the stage starts its detailed route (a
second trial of the stage up to that point, with a decoder of every wire,
found none), so the router makes them as it reads the routed layout; the
cause was not found further. The script then took out every signal wire, as
it was written to do on such a stop, and began routing the whole layout
again; as that would take about as long as D2, the run was stopped by hand.
The stage now routes again any net whose wire holds a non-orthogonal segment
(none on X1), and a detailed route that stops stops the stage, so an ECO on
D2 would stop again there: the ECO's detailed route is open.

7 The global route without ``repair_design`` (E14)
==================================================

E14 ran the route stage's two global-route sessions from C9 in a folder of
its own, with the former reservations (0.40 on Metal2, 0.30 on Metal3)
and without the ``repair_design`` of G10, while the sign-off run of
section 8 ran. Its figures are given in the following table.

=============================== ==============================================
Figure                          E14
=============================== ==============================================
First route                     no overflow after 22 rounds, 9,533,498 um
Antenna repair, first route     165 jumpers, 572 diodes in three rounds
Fanout split                    0 nets
Second route                    no overflow after 26 rounds, 9,529,300 um;
                                118 jumpers and 278 diodes
Setup before repair             -0.364 ns slow (128 endpoints)
Setup repair                    97 buffers, 32 cells sized up, 125 pin swaps:
                                -0.012 ns (one endpoint, the integrator's
                                reciprocal)
Hold repair (margin 0.12 ns)    23 buffers, +0.121 ns
=============================== ==============================================

The end of the repair's incremental route logged GRT-0115 (routing
finished with congestion), but the stage's check found no congestion and
did not route again: the router had written the congestion into the report
file of the session's full route (10_grt_congestion.rpt) and not into the
file named for the incremental route, which was never written. The antenna
repair that followed left the router without routes, and the parasitics
estimate then stopped on EST-0005, as in G7. The stage now reads both
report files. With that fix, the same second session was run again from
E14's split design as E14b (with the video inputs' shift budget of section
8 in the constraints, so hold started from -0.088 ns at the fast corner).
Its check found the congestion and routed the repaired design again in
full, which left 3 congested places after 50 rounds, and the stage
stopped there.

The committed flow now runs the global route stage without
``repair_design``, with the congestion fix, on the lighter reservations of
G10 (0.30 and 0.20), since the heavier ones did not route the repaired
design (E14b); it gives the video inputs the shift mode's early input
budget of 0.0 ns in the flow's constraints (section 8). None of these
changes has been run through a detailed route, and on the lighter
reservations the detailed route is expected to take as long as D2.

8 Sign-off on D2 (S2)
=====================

To see every check on the scripted trunk's first routed layout, D2 was
taken to a final layout by hand, with the ECO left out: ``flow/final.tcl``
on a copy of 11_route saved as 12_eco, and the Makefile's GDS commands, in
a folder of their own; ``signoff run signoff/irc.toml -D pd=FOLDER`` then
judged it (twelve cores, 54 minutes, 50 of them in DRC). This layout was not made by ``make``,
and no view was built for it. The checks are given in the following table.

=========== ======== =====================================================
Check       Result   Figure
=========== ======== =====================================================
lock        pass
rebuilt     error    no views built for this layout
design      pass
bench       pass     17 items
coverage    pass
mutants     pass
gatesim     pass     24 items
size        pass
equiv       pass     compared with ``scan_en`` = 0
rtl         pass
structure   pass
crossings   pass
placement   pass
macros      pass
grid        pass
routing     pass
antenna     open     81 nets, worst ratio 300.87 against 200 (Metal4)
power       pass     105.92 mW on the workload run
ir          pass
drc         pass     density not checked, the SRAM not checked inside
lvs         pass     the SRAM compared as a black box
corners     pass
parasitics  pass
slack       open     setup -3.171 ns slow (1,240 of 17,498 endpoints);
                     hold -0.009 ns fast in shift (3 endpoints)
clocks      pass
electrical  open     41 slew and 12 capacitance pins over at the slow
                     corner, worst 5.938 ns and 542 fF
sdc         pass
constrained pass
exceptions  pass
goals       pass     1,025 cycles per sweep, latency 19
record      fail     cell area, excepted endpoints, setup slack and wire
                     length differ from the record of S1
=========== ======== =====================================================

The verdict was SIGNOFF FAIL (rebuilt and record failed; antenna, slack
and electrical open on the rows of ``signoff/pending``). The worst setup
path at the slow corner runs from ``emit_header`` to bank 0's
``read_address[6]``, through the fanout buffers of section 5; the
sign-off's extraction reads it 0.73 ns worse than the flow's nominal one.
Typical and fast setup pass. The three hold misses are shift-mode paths
from ``vi_data`` into ``u_vin.port_data`` at the fast corner, whose early
input budget is 0.0 ns in shift against 0.8 ns in func; the flow's
constraints now carry the shift budget for those inputs. The worst slews
are those of section 5 (the integrator's ``divisor[3]`` input behind an
sg13g2_nand3b_1, the A_WEN pins of banks 2 and 3, the reset tree's
buf_1 fanout buffers). DRC, LVS, routing, IR drop and the sign-off's clock
checks pass on this layout.

