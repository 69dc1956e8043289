=====================================================
C12 to S6: Copy Gates and the Release Run
=====================================================

1 Scope
=======

This record covers two trials of the tree stage alone on S5's placement
(C12, C13), the flow made by ``make signoff`` in a clean checkout with an
empty build folder (runs P14, C15, G15, D6 with its ECO, the port buffer
stage and sign-off S6; eight threads, detailed route and ECO on fourteen),
and the release run (S7) on S6's final layout. The changes, each with the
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

5 Detailed route, antennas and ECO (D6)
=======================================

The detailed route took 59 min 36 s on fourteen threads, from 58,319
violations to none. 30 nets broke the antenna rule; 46 diodes went in and
the repair's route left two, which the ECO repaired. Extracted in a session
of its own at 1.12 and 0.88 times the capacitance, the routed layout read
-0.353 ns for setup at the slow corner (111 endpoints) and +0.020 ns for
hold at the fast corner, with four pins over the slew limit (data inputs
of the SRAMs of banks 2 and 3). The ECO sized up three drivers, put an
sg13g2_buf_8 beside nine weak ones and resized others (22 cells) and
routed 44 nets again. After it setup read -0.188 ns: 36 of the 38 failing
endpoints were reached from ``vo_ready`` through one sg13g2_dlygate4sd3_1
(``hold13740``, 0.65 ns at the slow corner) that the global route's hold
repair had put on the port's net, and two from ``u_vin.hold_data[0]``
through a chain of weak cells. The hold paths through ``hold13740`` had
0.389 ns to spare at the fast corner and 1.105 ns at the slow one. One
pin of bank 3's SRAM stayed over the slew limit (0.62 ns against 0.60 ns).

The port buffer stage and the final stage ran on that result in the first
pass of the release run (15:01 to 15:07); its final layout met
``clock-final`` (section 7) but not setup, so no sign-off was run on it.

6 ECO round stage (X5, X6 and the release run)
==============================================

``make eco`` (``flow/eco_round.tcl``) now runs after the route stage. It
reads the route stage's ECO result with that stage's own SPEFs, takes out
every hold delay cell on a failing setup path whose hold paths keep
0.13 ns at both corners without it (0.03 ns of the ECO's margin and 0.10 ns
for the rerouting of the merged net), routes the changed nets and then
runs the ECO of ``flow/eco.tcl`` again, each round on the extracted result
of the one before, until nothing is left to repair or three rounds have
run. The trials and the stage in the release run are given in the
following table (slow corner at 1.12 times the capacitance, fast corner
at 0.88 times).

======== ======================================== ============ ============
Run      Stage                                    Setup (ns)   Hold (ns)
======== ======================================== ============ ============
X5       ``hold13740`` out, one ECO round         -0.005       +0.058
X6       As X5, repair margin 0.05 ns             -0.005       +0.058
Release  ``hold13740`` out, four cells sized up,  +0.063       +0.058
         one ECO round, then nothing to repair
======== ======================================== ============ ============

In X5 and X6 the repair estimated +0.009 and +0.047 ns for the two
endpoints reached from ``u_vin.hold_data[0]``, with its changed nets
taken as ideal, and they measured -0.005 ns after the route both times;
X6 was stopped in its second round, whose loop reused the counter of
``eco.tcl``'s antenna rounds. The stage of the release run therefore also
sizes up, by one step, every cell on a failing setup path that no removed
hold cell serves whose output transition exceeds 0.25 ns, judged with the
extracted parasitics of its nets, which sizing keeps: four cells. Its
first ECO round put an sg13g2_buf_8 beside the two drivers over a slew or
capacitance limit (an SRAM data input and output of bank 3) and routed two
nets; its second found nothing to repair. The stage took 12 minutes.

7 Clock on the final layout
===========================

``make clock-final`` read the final layout (extracted with the nominal
rules) in both modes at both corners, one corner a session. The domains'
figures are given in the following table; the figures per region are in
the plan, section 8.6, generated by ``make clock-report``.

========== ====== ======== ============== ========= ======
Clock      Mode   Corner   Insertion (ns) Skew (ns) Result
========== ====== ======== ============== ========= ======
core_clk   func   slow     2.103-2.558    0.455     ok
cfg_clk    func   slow     2.101-2.297    0.195     ok
core_clk   func   fast     0.960-1.272    0.312     ok
cfg_clk    func   fast     0.994-1.107    0.113     ok
scan_clk   shift  slow     2.225-2.682    0.457     ok
scan_clk   shift  fast     1.015-1.327    0.312     ok
========== ====== ======== ============== ========= ======

The latest register of core_clk is in the correlator (2.558 ns), and the
earliest sink is an ungated register (2.103 ns). The copy gates' registers
arrive at 2.259 to 2.492 ns, within their slices' spread. 8,547 of the
8,739 registers (97.8%) are behind regional gates. The final layout of the
route stage's first pass (section 5) gave the same figures to the
picosecond, since the ECO round changes no clock net.

8 Sign-off and release (S6, S7)
===============================

``make signoff`` in the clean checkout (run S6) ran ``signoff run
signoff/irc.toml`` on the final layout at commit d9ecbda, which adds to
commit 4ac8215 only the views, ``runs/signoff.csv`` and documents: SIGNOFF
PASS, 31 checks passed (lock, record and mutants among them), and frozen,
levels and faults had nothing to judge; the kit's DRC deck took 2,044 s
beside the release run. ``runs/signoff.csv`` had been written just before
by ``signoff run --record --only bench,size,placement,routing,power,slack,
constrained,exceptions`` on the same layout (all eight passed), since the
release run compares its figures with the record and a release run may not
write it. The release run (S7, ``signoff run signoff/irc.toml --release``
in a second checkout of commit d9ecbda on the same build folder, six
cores) gave SIGNOFF PASS with the same 31 checks and nothing open. The
main figures are given in the following table.

========================== ===================================================
Figure                     S6 and S7
========================== ===================================================
Setup, func, slow corner   +0.063 ns (``slot_weights`` into ``product_rows``
                           in the integrator)
Setup, shift, slow corner  +7.560 ns
Hold, fast corner          +0.058 ns in both modes (``bank_amp`` into
                           ``in_bank`` in the correlator)
Cell area                  1,358,586 um2 (67.5% of the core with the macros)
Wire length                7,380,859 um, 666,487 vias
Power (workload, typical)  108.45 mW, clock network 38.68 mW, SRAMs 6.47 mW
Static IR drop             0.042% (0.50 mV) VDD, 0.039% (0.47 mV) VSS
Sign-off's clock figures   latency 2.500 ns, skew 0.490 ns, slew 123 ps
DRC                        590 rules of the kit's deck clean; the kit's extra
                           rules not run (over 10,000 cells); density and
                           the SRAMs' inside not checked
LVS                        clean, 169,871 instances and 65,471 nets compared
========================== ===================================================

The project's checks in the same ``make signoff`` all passed, each fault
run failing as it must: ``bench`` (twelve runs, with the three bound
assertions and ``copy_gates_equal``), ``check`` (floorplan, scan chains
1,181 to 1,183 and 468), ``clock`` on the tree (core_clk 1.887 to
2.194 ns, cfg_clk 1.859 to 2.003 ns against 2.3 ns at the slow corner),
``clock-final`` (section 7), ``top-metal``, ``scan-shift`` (all eight
chains), ``xcheck``, ``views-check`` and ``formal`` (the three survivors'
equivalence and the environment checks).

9 Cell area by stage
====================

The standard-cell area at each stage of this flow, macros aside, is given
in the following table.

=============================== ============= ===============================
Stage                           Area (um2)    Added by
=============================== ============= ===============================
Synthesis (buffers removed)     892,336       Logic
Placement (P14)                 1,238,608     Scan flip-flops, ties, the
                                              placement's repair buffers
Clock tree (C15)                1,341,410     Clock buffers, the copy gates'
                                              chains, the tree stage's setup
                                              and hold repair
Final layout (S6)               1,358,586     Weak-driver buffers, 54 hold
                                              buffers and the antenna diodes
                                              of the global and detailed
                                              route,
                                              the ECOs' buffers and resized
                                              cells, the port buffer
=============================== ============= ===============================

The split of each step into its parts (scan against repair at placement,
tree against repair at the tree stage) was not measured.

10 What failed or was not checked
=================================

The route stage's ECO left setup at -0.188 ns (section 5), and the first
two versions of the ECO round stage left -0.005 ns (section 6); the third
closed it. The shift mode's latest sink keeps 0.018 ns under 2.7 ns on
the nominal rules; the project's clock check does not read the 1.12 times
capacitance of the sign-off's slow corner. The gap between the flow's wire
estimates and extraction (record "P13 to S5", section 5) is still not
corrected in the flow. ``global_route -end_incremental`` wrote its
congestion report of the ECO round and the port buffer stage to a file
named by a stray value in the working folder instead of the name given
(two such files appeared in the release checkout and were deleted); the
reports of the full routes are written where named. The sign-off does not
check inside the SRAM macros (black boxes) or metal density.
