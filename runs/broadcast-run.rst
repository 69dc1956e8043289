=====================================================
P13 to S5: Broadcast Registers and the Closure Run
=====================================================

1 Scope
=======

This record covers the flow made again by ``make`` from synthesis on the
RTL of commit d8fad8e, with the flow scripts of commit 7b6b964 (eight
threads, detailed route and ECO on fourteen), its sign-off (S4), the port
buffer stage that S4 called for and the sign-off of its final layout (S5).
The changes, each with the run that called for it, are given in the
following table.

=============================== ==============================================
Change                          Reason (run)
=============================== ==============================================
Each bank slice reads its own   On D4's extracted layout 1,399 of the 1,461
copy of the word address,       failing setup endpoints started at these three
``emit_valid`` and              registers, worst -1.125 ns through eleven
``emit_header`` (RTL, 55        buffers (record "G12 to X3", section 9)
flip-flops)
Drivers over 0.7 times the      D4's worst cfg_clk path lost 2.3 ns between
Liberty slew limit on the first the global route and extraction in one
global route are sized up or    sg13g2_a221oi_1 on a long wire (3.15 ns of
buffered                        slew against 2.51 ns)
The ECO routes again every net  D4's ECO swapped the pins of 86 cells that it
whose pins changed              did not resize, whose nets kept their wires
One sg13g2_buf_16 on the scan   S4 failed the sign-off's ``port_buffers`` item
clock port after the route      on scan_clk alone (the tree stage takes every
(``make ports``)                scan clock repeater out since E16)
=============================== ==============================================

2 Synthesis, placement and clock tree (P13, C11)
================================================

Synthesis kept the 55 copies (8,731 flip-flops against 8,676). P13 placed
the design in about 7 minutes: legalised wire length 6,031,582 um, cell
area 2,141,633 um2 (64% of the core), worst setup +0.158 ns with ideal
clocks. The tree stage (C11) took 11 minutes. On placement parasitics it
left setup at +0.402 ns and hold at +0.136 ns (repaired with the tree
stage's margins), with 1,576 clock buffers and 2,244,784 um2 of cells. The
project's ``clock`` check passed (C10 had missed by 0.011 ns): core_clk
1.853-2.260 ns and cfg_clk 1.941-2.208 ns at the slow corner against the
tree stage's 2.3 ns, 0.820-1.031 ns and 0.866-0.999 ns at the fast corner,
with 97.9% of the registers behind regional gates.

3 Global route (G14)
====================

The first route flagged 19 pins over 1.755 ns (0.7 times the Liberty
limit of 2.5074 ns); one driver was sized up and ten got an sg13g2_buf_8
beside them. The full route of the repair stage had no overflow, and 184
antenna diodes went in. Before repair the slow corner read +0.146 ns for
core_clk and +1.164 ns for cfg_clk, so the setup repair had nothing to do,
and the hold repair put in 19 buffers (hold +0.121 ns at the fast corner).
The route and repair stages took 12 minutes together. After the repair 11
pins were over the Liberty slew limit on the estimate: three
sg13g2_nand3_1 cells each driving one load 690 um away (up to 4.27 ns) and
five data inputs of bank 3's SRAM (up to 0.71 ns against 0.60 ns), behind
hold delay cells.

4 Detailed route, antennas and ECO (D5)
=======================================

The detailed route took 65 minutes on fourteen threads, from 60,548
violations to none in 17 rounds. ``check_antennas`` then found 36 nets;
43 diodes went in and their nets were routed again in 9 minutes, with no
antenna net left. The ECO extracted that layout at 1.12 and 0.88 times the
capacitance, as the sign-off reads the corners. Its figures before and
after the repair are given in the following table.

=============================== ===================== =====================
Figure                          Before the ECO        After the ECO
=============================== ===================== =====================
Setup, slow corner, core_clk    -1.244 ns (75         +0.002 ns
                                endpoints)
Setup, slow corner, cfg_clk     +0.268 ns             +0.372 ns
Hold, fast corner               +0.080 ns             +0.080 ns
Hold, slow corner               +0.342 ns             +0.221 ns
Slew and capacitance pins       18 and 9              0 and 0
Antenna nets                    0                     0
=============================== ===================== =====================

The 75 failing endpoints started at bank 2's ``sweep_counted`` (72) and
bank 5's ``next_word`` (2), through gain buffers of sg13g2_buf_1 that the
placement's repair had put on wires that extraction made up to 0.312 pF
(1.956 ns of slew). The ECO sized one driver up, put an sg13g2_buf_8
beside 18 drivers that could not grow, and resized 19 cells for setup
(no buffer, no hold repair): 32 cells, 64 nets changed, 44 nets routed
again. That route fell from 3,748 violations to none in six rounds, about
6 minutes, against D4's 14,089 to 7 in 16 rounds for 95 cells and 159 nets.

5 Estimates against extraction
==============================

On D5 the wire capacitance of the 1,500 longest signal nets, extracted
at 1.12 times the nominal rules, was 1.745 times the global route's
estimate with the platform's layer values (median; 10th percentile 1.345,
90th 2.178), about the same for nets of 600 to 900 um, 900 to 1,200 um and
longer. On D4 the 400 longest nets carried 1.53 times the placement
estimate. The nominal rules thus give about 1.56 times the capacitance
that the platform's layer values give, so every stage before the route
judges slew, capacitance and setup on wires that are about 40% lighter
than the sign-off's. That is why repair at placement and global route left
long wires on weak drivers (G14, D5) and why the ECO has work to do. It
is not yet corrected in the flow: scaling the estimate would change every
stage from placement on, and was not run.

6 ECO trial on D4's route (X4)
==============================

X4 ran the ECO with the pin-by-pin comparison on D4's saved route (old
RTL) on four threads, to see whether the swapped pins were what made D4's
ECO route slow. It found the same repair as D4 (19 drivers sized, 27
buffers, 61 cells resized, 86 pin swaps), and 143 nets whose pins had
changed beside the 189 nets of new, resized or moved cells, 302 routed
again. Its route's first round stood at 18,516 violations at 30% when it
was stopped to give its threads to D5. So the slow ECO route of D4 came
with the size of the change, not only with the swapped pins; D5's ECO,
with 32 cells, routed in 6 minutes.

7 Sign-off of D5's layout (S4)
==============================

``signoff run signoff/irc.toml --record`` on the final layout of D5
passed every check but one: ``electrical`` failed its ``port_buffers``
item, since scan_clk met the two clock multiplexers with no buffer between
(the tree stage has taken that buffer out since E16). Setup and hold
(``slack``, 36 items), slew, capacitance and fanout, antennas, routing,
LVS, clocks, gatesim, equiv and the rest passed.

The project's ``clock-final`` check found the insertion delay within
2.7 ns in both modes at both corners on the final layout's nominal
extraction, but the skew of core_clk in func and of scan_clk in shift was
0.656 ns at the slow corner, against 0.6 ns. Read at 1.12 times the
capacitance, as the sign-off reads the slow corner, the figures are given
in the following table.

=============================== ===================== =====================
Figure, slow corner             Nominal extraction    1.12 times the
                                                      capacitance
=============================== ===================== =====================
core_clk, func                  1.997-2.653 ns        2.025-2.745 ns
core_clk skew                   0.656 ns              0.720 ns
cfg_clk, func                   2.152-2.493 ns        2.205-2.558 ns
scan_clk, shift                 2.008-2.665 ns        n/a
Correlator region               2.315-2.653 ns        2.386-2.745 ns
=============================== ===================== =====================

The latest sinks are the bank slices' new copies of the broadcast
registers and the writer's ``write_select`` bits. They are clocked by the
correlator's gate but placed beside the banks, so the correlator's leaf
tree now reaches across the die; the earliest are the gate enable
registers of banks 4 and 5 on the ungated branch (1.997 and 2.050 ns).

8 Port buffer and the sign-off of the final layout (S5)
=======================================================

``make ports`` put one sg13g2_buf_16 on the scan clock beside its pin on
D5's routed layout and routed the port's net and the buffer's output again
(no violation after the first round), and ``make views`` made the final
layout, the GDS and the views from it. The sign-off run ``signoff run
signoff/irc.toml --record`` ran in a worktree of commit 72dbd3a with the
build folder copied from D5's, so that S4's run could finish beside it;
there the lock check had no lock to compare (N/A), and it passes in the
main checkout (``signoff run --only lock``). S5 ended with SIGNOFF PASS:
29 checks passed, and lock, frozen, levels, faults and record (written to
``runs/signoff.csv``, not compared) had nothing to judge. The run took
50 minutes on twelve cores, the kit's DRC deck 2,978 s of it.

The main figures of S5 are given in the following table.

=============================== ==============================================
Figure                          S5
=============================== ==============================================
Setup, slow corner, func        +0.002 ns (bank 2's ``sweep_counted`` into
                                ``read_queue[12]``)
Setup, slow corner, shift       +7.496 ns
Hold, fast corner               +0.080 ns func, +0.080 ns shift
Hold, slow corner               +0.221 ns func
Timed endpoints                 44,721
Logic cells, registers          49,362 (buffers removed), 8,731
Cell area                       1,359,994 um2 (67.5% of the core with the macros)
Wire length, vias               7,556,926 um, 678,289
Power (workload, typical)       109.38 mW: clock 39.04 mW, SRAMs 6.48 mW,
                                leakage 0.02 mW
Static IR drop                  0.028% (0.34 mV) VDD, 0.030% (0.36 mV) VSS
DRC, LVS, routing, antennas     clean
Sign-off clock figures          latency 2.444 ns, skew 0.685 ns, port skew
                                0.252 ns, clock slew 114.8 ps (its own measures)
=============================== ==============================================

The project's own checks of ``make signoff``: ``check``, ``top-metal`` and
its fault run, ``scan-shift`` and its fault run (every chain of the final
netlist, 8,731 flip-flops) and ``views-check`` and its fault run pass on
S5's layout and build; ``bench``, ``clock``, ``xcheck`` and its fault run
and ``formal`` and its fault run pass on the same RTL, netlist and tree in
the main checkout; ``clock-final`` fails. Its figures on
the nominal extraction are given in the following table.

=============================== ===================== =====================
Clock, mode                     Slow corner           Fast corner
=============================== ===================== =====================
core_clk, func                  1.997-2.653 ns,       0.887-1.284 ns,
                                skew 0.656 ns (over)  skew 0.398 ns
cfg_clk, func                   2.152-2.493 ns,       1.000-1.193 ns,
                                skew 0.340 ns         skew 0.193 ns
scan_clk, shift                 2.121-2.777 ns (over  0.942-1.340 ns,
                                2.7 ns), skew 0.656   skew 0.398 ns
                                ns (over)
=============================== ===================== =====================

The port buffer put scan_clk about 0.12 ns after core_clk in every region,
as S3's did; with it the copies beside bank 4 reach 2.777 ns in shift
mode.

9 Cell area by stage
====================

The standard-cell area at each stage of this flow, macros aside, is given
in the following table.

=============================== ============= ===============================
Stage                           Area (um2)    Added by
=============================== ============= ===============================
Synthesis (buffers removed)     895,357       Logic
Placement (P13)                 1,241,019     Scan flip-flops, ties, the
                                              placement's repair buffers
Clock tree (C11)                1,344,170     1,576 clock buffers, the tree
                                              stage's setup and hold repair
Final layout (S5)               1,359,995     Weak-driver buffers, 19 hold
                                              buffers and 227 antenna diodes
                                              (global and detailed route),
                                              the ECO's 18 buffers and 20
                                              resized cells, the port buffer
=============================== ============= ===============================

The split of each step into its parts (scan against repair at placement,
tree against repair at the tree stage) was not measured.

10 What failed or was not checked
=================================

Read again on S5's final layout (nominal extraction, slow corner, func),
the core_clk sinks span 1.997 to 2.653 ns, and 1.997 to 2.574 ns (0.577 ns)
without the bank copies and the writer's ``write_select`` bits, which all
sit beside the banks on the correlator's tree. A gate of their own beside
each bank would thus bring the skew within 0.6 ns by a margin of only
0.023 ns unless the gate enable registers of banks 4 and 5 (1.997 and
2.050 ns) also arrive later.

The project's ``clock-final`` check fails (section 8). The extraction
against estimate gap of section 5 is not corrected in the flow. X4 was
stopped unfinished. No ``make signoff`` from a clean checkout and no
release run (``--release``) were made on this layout. The sign-off does
not check inside the SRAM macros (black boxes) or metal density.
