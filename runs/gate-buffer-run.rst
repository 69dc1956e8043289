====================================================================
C10 to S3: Gate Buffers, Heavier Reservations and the In-Session ECO
====================================================================

1 Scope
=======

This record covers the runs made by ``make`` with the flow scripts of
commit e33fa90 (eight threads, detailed route and ECO on fourteen), from
the floorplan to the final layout, and the sign-off of that layout (S3).
The changes of that commit, each with the run that called for it, are
given in the following table.

=============================== ==============================================
Change                          Reason (run)
=============================== ==============================================
Each clock gate drives its      The gate (sg13g2_slgcp_1, the kit's only size)
leaf tree through an abutting   took 0.63 ns with a 0.70 ns slew into bank 2's
sg13g2_buf_16                   leaf tree on placement parasitics (C9) and
                                0.81 ns with a 0.96 ns slew extracted (D2)
Global route overflow read from After E14b's full route the router's table
the router's log (its final     showed no overflow, but its congestion report
congestion table and GRT-0115)  file held the three places of the session's
                                earlier incremental route, and the stage
                                stopped on that file
Reservations 0.40 on Metal2,    With 0.30 and 0.20 the detailed route took
0.30 on Metal3                  2 h 57 min (D2), against 1 h 09 min for D1 on
                                0.40 and 0.30; E14b had routed the repaired
                                design on 0.40 and 0.30 without overflow
Antenna repair after the        81 nets over the antenna ratio after D2's
detailed route, in its session  route; the ECO's route on the reloaded
                                database stopped on DRT-1010 (X1)
ECO in the detailed route's     As above (X1)
session (``eco.tcl`` sourced
by ``detail_route.tcl``)
ECO setup repair may buffer     Sizing alone took D2 from -2.437 to -1.047 ns
                                (X1)
=============================== ==============================================

2 Placement and clock tree (P12, C10)
=====================================

P12 is the placement of P11 made again (pd_load.tcl changed): the same
legalised wire length and +0.011 ns setup on placement parasitics. C10 was
run by hand with the committed ``flow/cts.tcl`` in a folder of its own
(E15) and copied into the build, with its stamp refreshed; the scripts and
the placed database it read were those of the build, byte for byte.

Its clock figures from ``scripts/measure_clock.tcl`` (placement
parasitics) are given in the following table, with C9's.

=============================== ===================== =====================
Figure                          C9                    C10
=============================== ===================== =====================
core_clk, slow                  2.011-2.464 ns        1.862-2.311 ns
core_clk skew, slow             0.453 ns              0.450 ns
core_clk, fast                  0.888-1.074 ns        0.836-1.036 ns
cfg_clk, slow                   2.139-2.393 ns        1.944-2.176 ns
Latest region, slow             bank 2 (2.464 ns)     integrator (2.301 ns),
                                                      ungated 2.311 ns
Gated share                     97.8%                 97.8%
Setup, hold after repair        +0.379, +0.138 ns     +0.393, +0.140 ns
=============================== ===================== =====================

Bank 2's gate stage fell from 0.63 to 0.22 ns and its buffer takes
0.18 ns; its latest sink went from 2.455 to 2.118 ns. The integrator's
tree got one level more (six below the gate's buffer for 1,209 sinks) and
is now the latest region. The balance stage then padded the ungated
branches up to within 0.25 ns of the integrator. The project's tree-stage
check (``make clock``, 2.3 ns on placement parasitics) misses by 0.011 ns
on the integrator's enable register and the ungated branch.

3 Global route (G11)
====================

G11 is the route stage's two global route sessions on C10, on 0.40 and
0.30 reservations. The figures are given in the following table.

=============================== ==============================================
Figure                          G11
=============================== ==============================================
First route                     no overflow, 11 min 57 s
Antenna repair, first route     187 jumpers, 618 diodes in four rounds
Fanout split                    0 nets
Second route                    no overflow, 9 min 33 s; 141 jumpers and 264
                                diodes
Setup before repair             -0.343 ns slow
Setup repair                    91 buffers, 34 cells sized up, 111 pin swaps,
                                11 buffers removed: -0.051 ns
Hold repair (margin 0.12 ns)    55 buffers, +0.121 ns
Incremental route               congested (GRT-0115), so routed again in full:
                                no overflow, 14 min 47 s; 104 jumpers and 166
                                diodes
After the stage                 setup -0.216 ns slow (TNS -1.256 ns, the
                                integrator's weighted sum), hold +0.007 ns
                                fast (cfg_clk); antennas 0; 11 pins over the
                                slew limit, 3 over capacitance, 0 over fanout
                                with the diodes aside
=============================== ==============================================

The two sessions took 44 minutes together.

4 Detailed route, antennas and ECO (D3)
=======================================

The detailed route of G11 ran on fourteen threads. Its violation count by
round is given in the following table.

======= ========== ======= ========== ======= ==========
Round   Violations Round   Violations Round   Violations
======= ========== ======= ========== ======= ==========
0       65,443     5       244        10      41
1       28,350     6       99         13      29
2       28,101     7       57         14      2
3       3,436      8       53         21      0
4       767        9       53
======= ========== ======= ========== ======= ==========

The route ended clean after 1 h 04 min, against 2 h 57 min for D2 on the
lighter reservations. ``check_antennas`` found 43 nets over the ratio. In
the same session the fill came out, ``repair_antennas`` put in 65 diodes,
and the changed nets were routed again (4,359 violations at the start, 0
after 16 rounds, 20 minutes); 1 net was left over the ratio, and the fill
went back in.

The ECO (``flow/eco.tcl``, same session) then extracted the layout with
OpenRCX (the platform's nominal rules, read for both corners). Its
figures before and after are given in the following table.

=============================== ===================== =====================
Figure                          Before the ECO        After the ECO
=============================== ===================== =====================
Setup, slow corner              core_clk -0.543 ns    core_clk -0.328 ns,
                                                      cfg_clk +0.027 ns
Setup, fast corner              +1.915 ns             +1.916 ns
Hold, slow corner               +0.110 ns             +0.288 ns
Hold, fast corner               -0.052 ns             +0.049 ns
Slew                            51 pins               21 pins
Capacitance                     9 pins                4 pins
Fanout (diodes aside)           0                     0
Antennas                        1 net                 2 nets
=============================== ===================== =====================

The ECO put in 1 diode, sized 14 drivers up for slew and capacitance
(16 drivers over a limit could not grow), sized 21 cells for setup
(237 endpoints) and put in 1 hold buffer: 32 cells new or resized and 60
nets routed again, whose detailed route went from 6,481 violations to 0
in 34 minutes. The setup repair read +0.001 ns at its end, but with
EST-0027 (no estimated parasitics, wire load models) on the changed
nets, so the re-extraction found -0.328 ns. The route stage took 3 h 01 min
in all, the last layout 7,908,832 um of wire, 690,641 vias and 102,230
fill cells.

The pins left over the slew limit are drivers that cannot grow within
their family (sg13g2_mux4_1, the AXI read data registers driving long
wires to their repeaters, an sg13g2_dlygate4sd3_1 hold buffer at bank 3's
A_DIN[46] and A_DIN[50], sg13g2_a21oi_2 and sg13g2_xnor2_1 cells on long
wires); they need a buffer beside the driver, which the ECO does not yet
insert.

5 Final layout and sign-off (S3)
================================

``make final``, ``make gds`` and ``make views`` built the final layout of
D3 and its views. S3 is ``signoff run signoff/irc.toml --record -j 12`` on
that layout, with the project's own checks of ``make signoff`` run one
after the other beside it (by hand, with the Makefile's targets, so that
``--record`` could be given). The checks are given in the following table.

=========== ======== =====================================================
Check       Result   Figure
=========== ======== =====================================================
lock        pass
rebuilt     pass     views of this layout
design      pass
placement   pass
bench       pass     17 items
size        pass
structure   pass
coverage    pass     99.9% of lines, 99.4% of branches
antenna     open     2 nets, worst ratio 266.93 against 200 (Metal3)
crossings   pass
grid        pass
equiv       pass
parasitics  pass
electrical  open     41 slew and 10 capacitance pins over at the slow
                     corner (worst 3.878 ns, 866.5 fF), fewer at typical
                     and fast
macros      pass
slack       open     setup -0.949 ns slow in func (1,074 endpoints); hold
                     +0.051 ns fast, both modes
corners     pass
exceptions  pass
clocks      pass     13 items
constrained pass
sdc         pass
mutants     pass
power       pass     105.72 mW (clock network 37.50 mW, SRAMs 6.49 mW)
gatesim     pass     24 items
rtl         pass
routing     fail     19,047 Min_Area shapes (Metal2 14,105, Metal3
                     3,104, Metal4 1,838), 16 Metal2 spacing, 1 NS_Metal
ir          pass     0.043% (0.52 mV)
lvs         pass
drc         fail     M2.d 61,521, M3.d 13,599, M4.d 7,408 (minimum
                     area), M2.b 7, M2.a 2; density not checked
goals       pass
record      n/a      15 figures written to runs/signoff.csv
=========== ======== =====================================================

Setup misses at the slow corner in the functional mode only: -0.949 ns on
1,074 of 17,498 endpoints (TNS -323.2 ns), the worst from bank 0's write
address to bank 2's head word through an sg13g2_nand3b_1 that drives a
long wire (2.16 ns in that one stage). The ECO's own extraction read
-0.328 ns on the same layout: the sign-off reads the slow corner with 1.12
times the capacitance of the nominal rules, and the ECO did not. Hold is met
in both modes at every corner.

The verdict is SIGNOFF FAIL: 25 checks pass, ``routing`` and ``drc``
fail, and ``antenna``, ``slack`` and ``electrical`` are open on the pending
list. The run took 50 minutes, 31 of them in DRC.

The router's rule check (``routing``) found 19,047 Min_Area shapes on
Metal2 to Metal4, 16 Metal2 spacing errors and one NS_Metal error, where the
router itself had ended each of its three routes clean; the sign-off notes
that no wire has a patch. The ECO extracted the layout with OpenRCX in the
route's own session before and after its repair, and the extraction drops
the router's patches from the wires it reads (``flow/final.tcl`` already
wrote its database ahead of extraction for that reason). The kit's DRC deck
found the same shapes under its minimum-area rules (M2.d, M3.d, M4.d), and
the M2.a and M2.b errors lie where the router's check put its spacing and
NS_Metal errors. The same check
(``signoff run --only routing``) on 11_route_first, which the route saved
before its antenna repair and before any extraction, passed all 6 items.

The project's own checks, each by its Makefile target, are given in the
following table.

=================== ======== ================================================
Target              Result   Figure
=================== ======== ================================================
check               pass     floorplan and scan targets on the placed design
clock               fail     2.311 ns against the tree stage's 2.3 ns (C10)
clock-final         pass     functional mode, both corners (the target as it
                             stood); with both modes (commit fd23501) it fails
                             in shift: scan_clk up to 2.780 ns at the slow
                             corner in four regions
top-metal           pass
top-metal-fault     pass     fails on the layout with a TopMetal2 box
scan-shift          pass     all eight chains of the final netlist
scan-shift-fault    pass
xcheck              pass
xcheck-fault        pass
views-check         pass     LEF, Liberty, SDC and SPEF read back
views-fault         pass     fails on the broken LEF and SDC only
formal              pass     the three surviving mutants proved equivalent
formal-fault        pass
=================== ======== ================================================

6 After S3
==========

The ECO was changed after S3 (commits fd23501 and c449a33): it extracts
saved databases in a session of its own (``flow/extract.tcl``) at the
sign-off's capacitance scales (1.12 slow, 0.88 fast), and puts an
sg13g2_buf_8 beside each driver over a slew or capacitance limit that
cannot be sized up (an SRAM's data output included). In a scratch session
on S3's layout with its nominal SPEF, 14 such buffers cleared all 24 pins
over a limit and took setup from -0.328 to -0.115 ns, before any timing
repair.

X2 ran that ECO on D3's saved 11_route in a session of its own (the route
stage sources it in the detailed route's session). With placement
estimates under the SPEF, the first inserted buffer stopped it with
EST-0104 inside the incremental route, so the estimates were taken out
again (commit c449a33); the second attempt, X2b, got past the buffers
(20 drivers sized up, 30 buffers) into the setup repair of 1,224 endpoints.
The setup repair resized 57 cells and inserted no buffer (RSZ-0075,
makeBufferedNet failed), ending at -0.247 ns with its changed nets taken
as ideal; hold +0.051 ns after 1 hold buffer; 96 cells new or resized and
157 nets to route again. Its detailed route read the reloaded layout
without DRT-1010, which X1's had stopped on after an extraction in the
same session, so X1's stop is taken to come from that extraction and not
from the reload. It started from 34,475 violations (6,481 for D3's ECO in
the route's session) and was still in its second round, after 35
minutes, when the session ended; no result of X2 is recorded beyond this.

In shift mode the scan clock reached the root multiplexers through the port
buffer that placement put on its pin (an sg13g2_buf_8 by then), 0.11 ns
after ``core_clk`` in every region; the multiplexers stand beside the pin.
The tree stage now takes that buffer out with the repeaters after it
(commit 92116ed). E16 ran the committed tree stage on P12 by hand in a
folder of its own and was copied into the build as the tree stage's result
(its stamp refreshed): scan_clk 1.872-2.322 ns at the slow corner on
placement parasitics (C10: 1.971-2.421 ns), skew 0.450 ns, and the
functional mode, setup (+0.393 ns) and hold (+0.140 ns) as in C10. On S3's
extraction growth this would put scan_clk near 2.68 ns, an estimate until a
final layout is measured.
