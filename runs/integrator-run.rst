=========================================================
G12 to X3: Route Stage Again and the Integrator's Stages
=========================================================

1 Scope
=======

This record covers the route stage made again by ``make`` on the tree of
E16 with the ECO of commit 940f36f (eight threads, detailed route and ECO
on fourteen) up to its ECO, which was stopped unfinished (D4, no sign-off
was reached), a global route that repaired at the sign-off's capacitance
(G12, failed), the rebalance of the integrator's stages that S3 and G12
called for, and D4's failing paths by startpoint (section 9). The changes,
each with the run that called for it, are given in the following table.

=============================== ==============================================
Change                          Reason (run)
=============================== ==============================================
ECO extracts saved databases in OpenRCX in the route's session dropped the
a session of its own, at 1.12   router's patches (19,047 Min_Area shapes in
and 0.88 times the capacitance  S3); the sign-off reads 1.12 times the
                                capacitance at the slow corner
A buffer beside every driver    41 slew and 10 capacitance pins in S3 behind
over a limit that cannot be     sg13g2_mux4_1 cells, registers and SRAM
sized up                        outputs on long wires
Up to three rounds of antenna   2 antenna nets were left in S3 after the
repair after the ECO's route    ECO's route
Scan clock port buffer removed  scan_clk 0.11 ns behind core_clk in every
(tree of E16)                   region in shift mode (S3)
Integrator stages rebalanced    Stage 2 at -0.267 ns while stages 3 and 4 had
(RTL, not yet laid out)         1.105 and 6.867 ns (S3), repair stuck at
                                -0.545 ns there (G12)
Outline fixed in the floorplan  The rebalanced netlist grew the recomputed
script                          die to 2201.47 x 1572.48 um
=============================== ==============================================

2 Global route at the sign-off's capacitance (G12)
==================================================

G12 scaled each layer's capacitance by 1.12 at the slow corner and 0.88 at
the fast corner for the repair of the global route's second session, so
that the repair would see what the sign-off reads. Before repair setup was
-1.592 ns at the slow corner (G11: -0.343 ns on the platform's values).
The repair found 202 endpoints and stayed at -0.545 ns on the integrator's
weighted sum for about 780 moves, removing and restoring the same buffers,
with the reciprocal's remainder (-0.626 ns) in between.

    782* |      22 |      41 |      113 |      0 |    84 |    +0.0% |   -0.545 | ... | u_integ.weighted_sum\[42\]$_DFF_PN0_/D
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (148, 147) usage=65535 limit=2800

The incremental route then stopped on GRT-0229 with a usage of 65535, an
underflowed count, after 50 minutes. The scaling was taken out again. The
cause of the stuck repair is the integrator's logic, not the wires
(section 4).

3 Global route (G13)
====================

G13 is the route stage's two global route sessions on the tree of E16, on
the platform's layer values. In the functional mode E16 differs from C10
only by the scan clock's port buffer, and G13 gave G11's figures to the
last digit: no overflow in either route, setup -0.343 ns before repair,
91 buffers and 34 sized cells to -0.051 ns, 55 hold buffers to +0.121 ns,
a congested incremental route (GRT-0115) and so a full route again with
no overflow. After the stage setup was -0.216 ns (TNS -1.256 ns, the
integrator's weighted sum) and hold +0.007 ns, with 11 slew and 3
capacitance pins over. The two sessions took 51 minutes.

4 Integrator stages (RTL after freeze)
======================================

The worst setup slack at the data pins of each integrator stage on S3's
final layout (OpenRCX, nominal rules, slow corner) is given in the
following table.

=================================== ============
Stage registers                     Worst slack
=================================== ============
``product_rows`` (stage 1)          +0.036 ns
``weighted_sum`` (stage 2)          -0.267 ns
``scale_rows`` (stage 3)            +1.105 ns
``final_high``, ``final_carry``     +6.867 ns, +4.172 ns
``u_reciprocal.from_remainder``     +0.142 ns
=================================== ============

Stage 2 held one carry-save level and a 24-bit addition, and with the
sign-off's capacitance no repair could close it (G12), while stages 3 and
4 had time to give. The stages were rebalanced at the same 19-cycle
latency (merge commit dadb409). ``S`` stays in two carry-save rows, and
``S`` * ``R`` takes one row for each bit pair of those rows (0, ``R`` or
``2R``), so stage 3 keeps 24 rows. One carry-save level moved from stage 1
to stage 2. The weights and ``R`` are read from their place one stage
earlier, which takes the slot and place multiplexers out of stages 1 and
3, and each reciprocal stage forms its upper two quotient bits in one
radix-4 step. The latest arrivals on the synthesized netlists (slow
corner, ideal clocks and wires) are given in the following table.

=================================== =========== ===========
Registers                           Before (ns) After (ns)
=================================== =========== ===========
``product_rows`` (stage 1)          6.774       5.574
``weighted_sum`` (stage 2)          7.989       1.368
``scale_rows`` (stage 3)            6.191       5.591
``u_reciprocal.from_remainder``     8.895       7.069
``place_reciprocal``                8.874       7.304
=================================== =========== ===========

The logic grew by 1,219 cells (48,528 to 49,747, ties and buffers aside)
and 21,549 um2. All twelve testbench runs, coverage and the mutant check
pass (the same three survivors), and a side-by-side simulation of the old
and new RTL over about 2.9 million cycles and ten seeds, with core resets,
found no difference at any port in any cycle. The two assertions that hold
the new reads (design review, section 4) run in ``make bench``, which CI
now runs, and each failed once on a faulted copy. With more cells the
floorplan's own sizing gave a die of 2201.47 x 1572.48 um (CI at commit
d87812c), so the floorplan script now keeps the outline fixed at freeze,
2190.89 x 1564.92 um, at a utilisation of 0.5361. No layout of the
rebalanced RTL has been made.

5 Detailed route and antennas (D4)
==================================

The detailed route of G13 ran on fourteen threads while other runs shared
the machine, and took 1 h 36 min (D3: 1 h 04 min). Its violation count by
round is given in the following table.

======= ========== ======= ========== ======= ==========
Round   Violations Round   Violations Round   Violations
======= ========== ======= ========== ======= ==========
0       65,848     5       293        13      4
1       28,431     6       151        16      2
2       28,070     9       80         20      1
3       3,323      11      63         22      0
4       762        12      63
======= ========== ======= ========== ======= ==========

``check_antennas`` then found 48 nets over the ratio. In the same session
67 diodes went in and the changed nets were routed again (3,967
violations at the start, 0 after 9 rounds, 20 minutes), which left no
antenna net, and 11_route was saved.

6 ECO in the route's session (D4)
=================================

The ECO extracted the saved 11_route in a session of its own and read the
slow corner at 1.12 and the fast at 0.88 times the capacitance. Its
figures are given in the following table.

=============================== ===================== =====================
Figure                          D4 before the ECO     S3's ECO for comparison
                                (1.12 and 0.88)       (nominal, before)
=============================== ===================== =====================
Setup, slow corner              core_clk -1.125 ns,   core_clk -0.543 ns
                                cfg_clk -0.595 ns
Setup, fast corner              +1.974 ns             +1.915 ns
Hold, slow corner               +0.121 ns             +0.110 ns
Hold, fast corner               -0.039 ns             -0.052 ns
Slew, capacitance               85 and 14 pins        51 and 9 pins
Antennas                        0                     1
=============================== ===================== =====================

The ECO sized 19 drivers up, put an sg13g2_buf_8 beside 27 drivers that
could not grow (SRAM data outputs, sg13g2_mux4_1 cells, AXI read data
registers), resized 61 cells for setup and added one hold buffer. Its
repair read -0.098 ns on u_integ.weighted_sum[41] and +0.058 ns hold, with
its changed nets taken as ideal. 95 cells were new or resized and 159 nets
were routed again, and the detailed route of those nets started from
14,089 violations. It fell to 92 after 8 rounds and to 7 after 16, at
about five to seven minutes a round, and was stopped in its 17th round
when the session had to end, 1 h 40 min after it began. So the ECO's
antenna rounds, its saved 12_eco and the timing after it were not
reached, and no final layout, views or sign-off run were made from D4.

7 ECO on a reloaded route (X3)
==============================

X3 ran the ECO of commit 940f36f in a session of its own on D3's saved
route, to try the named databases and the antenna rounds ahead of D4. It
gave X2's repair (20 drivers sized up, 30 buffers beside weak drivers, 57
cells resized, -0.247 ns read with changed nets ideal), and its detailed
route read the reloaded layout without DRT-1010. That route was stopped
in its third round (10,441 violations) to give its threads to D4, so the
antenna rounds were not reached there.

8 What failed or was not checked
================================

G12 stopped on GRT-0229. D4's ECO route was stopped unfinished, so the
classes that S3 failed (setup, slew, capacitance, antennas, the router's
rules and the kit's DRC) were not judged again, and S3 stays the last
whole sign-off. The rebalanced integrator has been synthesized,
simulated and placed only in CI (without timing repair); its timing after
placement, tree and route is not known.

9 Failing paths of D4 by startpoint
===================================

D4's routed layout (11_route, before its ECO) was read again with its
extracted parasitics (1.12 and 0.88 times the nominal capacitance) and
the flow's constraints, and every setup endpoint with negative slack at
the slow corner was reported with its startpoint (1,461 endpoints). They
fall into the groups of the following table.

=============================================== ========= ===============
Startpoint                                      Endpoints Worst (ns)
=============================================== ========= ===============
Write address register, one for all six banks   865       -1.08
(``g_bank[0].u_bank.write_address``, the
writer's register named after bank 0's port)
``emit_valid``, one for all six banks           340       -1.05
``emit_header``, one for all six banks          194       -1.12
``in_slot`` into the integrator's products      44        -0.93
``u_vin.hold_data`` into ``bank_age``           6         -0.13
Integrator stages (old RTL, before rebalance)   8         -0.74
``axi_araddr`` into ``axi_rdata``               1         -0.59
``scan_en``                                     1         -0.17
=============================================== ========= ===============

The first three are registers of the correlator that every bank slice
reads. One copy each drove slices up to 1.5 mm away through trees of up
to eleven buffers: on the worst path ``emit_header`` took 8.7 ns from
clock to the bank 5 endpoint, in buf_4 and buf_2 stages of 0.4 to 0.6 pF
and about 1 ns each. They are the path of S1's worst endpoint
(``emit_header`` to bank 4's ``read_address``) that the closure plan asks
to fix at its cause. The RTL now gives each bank slice its own copy of
the word address, ``emit_valid`` and ``emit_header`` (55 more flip-flops),
each marked to be kept, since flat synthesis merged registers with the
same inputs into one.

The cfg_clk path from ``axi_araddr[8]`` read +1.680 ns at the global
route and -0.595 ns extracted: one sg13g2_a221oi_1 on a long wire went
from 1.817 ns to 2.570 ns, with a slew of 3.151 ns against the Liberty
limit of 2.51 ns, and slowed the next stage by 0.7 ns. On the 400 longest
nets the extracted capacitance at the slow corner was 1.53 times the
placement estimate (median; 1.63 in sum). The global route's repair now
sizes up, or buffers, every driver over 0.7 times the Liberty slew limit
before the timing repair.
