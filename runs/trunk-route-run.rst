==========================================================
G27 to D11: The Clock Trunk Routed Before the Other Nets
==========================================================

1 Finding
=========

On layout X16 (record "X16 and S22: Clock Repeaters Along the Routed
Trunk") ``make clock-final`` failed at the slow corner: the integrator's
registers reached 2.795 ns of insertion delay in func and 2.803 ns in
shift against 2.7 ns, and the domain skew was 0.643 ns for ``core_clk``
and 0.757 ns for ``scan_clk`` against 0.6 ns. The correlator's registers
were next latest (2.594 ns).

Traced stage by stage (slow corner, func, the sign-off's parasitics of
X16, against the tree stage's placement estimate of the same tree), the
path to the latest integrator register ``u_integ.weighted_sum[56]`` was:

=============================== ================= =============
Pin                             Tree stage (ns)   X16 (ns)
=============================== ================= =============
``core_clk_trunk_integ_1/A``    0.757             0.747
``u_gate_integ.u_icg/CLK``      0.984             1.304
Register clock pin              2.294             2.795
=============================== ================= =============

Bank 4's gate took its clock at 1.281 ns on the estimate and 1.318 ns on
X16. The integrator's gate alone lost 0.32 ns between the tree stage,
which balanced the taps, and the final layout: its branch net from the
foot of the spine and the ECO stage's repeater on it. Its leaf tree grew
by 0.15 ns more.

2 Cause
=======

The global route takes the trunk's northward branches round the centre of
the core, whose Metal4 is the most used in the block; Metal4 is the only
vertical layer of the clock layers (Metal4 and Metal5). G27 is the global
route of X16's route stage run again (``10_grt_split`` of X16's build,
the stage's settings), alone in a session, with the long clock nets'
guides read afterwards (span: the spread of the cells' origins; guide
length: each guide's longer side, guides over 8 um). Arrivals are the global route's estimate at the slow corner.

=============================== ========= ========== ========== ==========
Net                             Span (um) G27 guides G28 guides G29 guides
                                          (um)       (um)       (um)
=============================== ========= ========== ========== ==========
``core_clk_trunk_integ_1_out``  991       1,634      1,699      1,303
``core_clk_corr_balance_1_out`` 785       1,634      1,670      842
``cfg_clk_stub_cfg_1_out``      827       1,721      871        929
``core_clk_trunk_spine_1_out``  745       778        799        770
=============================== ========= ========== ========== ==========

=================================== ========= ========= =========
Arrival, slow corner (ns)            G27       G28       G29
=================================== ========= ========= =========
``u_gate_integ.u_icg/CLK``           1.129     1.131     1.025
Its slew                             0.346     0.355     0.155
``u_gate_corr.u_icg/CLK``            1.346     1.339     1.168
``u_integ.weighted_sum[56]`` clock   2.725     2.693     2.448
=================================== ========= ========= =========

G27 routes as X16's stage did (clock layers Metal4 to Metal5): the
integrator's branch goes east along the south edge to x = 1,386 um, north
beside bank 5 and back west at y = 875 um. G28 gives the clock nets
Metal2 to Metal5, which have the same resistance in this kit; the branch
is no shorter. G29 gives them Metal4 to TopMetal1: the branches are
shorter, but TopMetal1 carries the supply straps, the floorplan check
holds signal wires to Metal5, and the branch still detoured by 310 um, so
it was not pursued. In all three the global route took 2 to 4 minutes.

3 Change
========

The route stage routes the trunk before the other nets (commit a9d9f5f):

- ``flow/trunk_route.tcl``, a session of its own after the first global
  route, routes the trunk's 109 nets alone (clock nets driven by the tree
  stage's own cells, ``flow/trunk_guides.tcl``) on the clock layers, with
  every layer held back to 0.85 of its tracks, and writes their segments
  and their pins' gcells.
- ``flow/global_route_repair.tcl`` holds, in each run of gcells along the
  trunk's routes, the tracks of its trunk wires and one more (region
  adjustments), routes every other net, and then gives the router the
  trunk's routes with the rest, for the antenna and timing repairs and
  their incremental routes. A trunk net whose pins change or move to
  another gcell is routed by the router from then on. Before the stage's
  database is saved, each trunk net still on its planned route gets that
  route as its guides, which the detailed route follows.

The runs on the way (each on X16's ``10_grt_split``):

===== ================================================================ ====================================
Run   Setting                                                          Result
===== ================================================================ ====================================
G30   26 trunk nets routed alone without a track limit; a region of    Overflow 62 after 50 rounds
      one gcell each, 0.1 um inside its edges, holding its trunk       (12 min 21 s)
      wires and one more
G31   The 109 trunk nets routed alone with the track limit; regions    Congested after 50 rounds, 25 over
      of one gcell each, 0.1 um inside                                 in the final table; stage stopped
G32   Runs of gcells, 2.0 um inside (230 regions)                      First route clean in 23 rounds; the
                                                                       repair's route congested, and the
                                                                       full route after it routed every
                                                                       net, the trunk's too (the router's
                                                                       list of nets serves one route)
G33   As G32, the list given before each full route                    The stage of commit a9d9f5f
===== ================================================================ ====================================

A region test on the same database showed why G31 held too much: one
gcell's region 0.1 um inside its edges took 8 tracks off Metal4 at an
adjustment of 0.5, and 2.0 um inside them 4.

4 Result at the global route (G33)
==================================

The trunk alone routed in 2 seconds; the integrator's branch took 994 um
of route for its 990 um of span between its cells' centres
(``10_trunk.rpt``), and the correlator's balance net 886 um for 790 um.
The other nets routed without overflow in 23 rounds (6 min 20 s, 9,489,139
um); the repair's incremental route ended congested, and the full route
around the trunk that follows it was clean (6 min 43 s, 9,517,428 um).
100 of the 109 trunk nets kept their planned routes as guides. Two took
antenna diodes in the repair (the integrator's branch four beside its
gate, bank 3's branch one) and seven had a cell moved by legalisation;
the router routed those nine, the integrator's branch in 1,051 um of
guides.

Clock tree on the global route's estimate of ``10_grt``
(``scripts/measure_clock.tcl``, as ``make clock`` runs it):

========== ====== ======== ================ ============ ===============================
Clock      Mode   Corner   Latest sink (ns) Skew (ns)    Worst clock-path slew
========== ====== ======== ================ ============ ===============================
core_clk   func   slow     2.611            0.355        0.286 ns, 0 pins over
cfg_clk    func   slow     2.235            0.124        (as above)
scan_clk   shift  slow     2.620            0.493        0.286 ns, 0 pins over
core_clk   func   fast     1.190            0.228        0.142 ns, 0 pins over
scan_clk   shift  fast     1.193            0.291        0.142 ns, 0 pins over
========== ====== ======== ================ ============ ===============================

X16's route read 2.733 ns (func) and 2.743 ns (shift), a ``scan_clk``
skew of 0.624 ns and five pins over the limit at the slow corner. The
integrator's registers read 2.398 to 2.611 ns and the correlator's 2.326
to 2.435 ns; every check of ``measure_clock.tcl`` passed at both corners
in both modes.

The stage's timing after its repair: setup -0.132 ns at the slow corner
(TNS -1.207 ns), on the core root gate's wake path from
``u_corr.u_writer.write_valid``, which runs to the root at the foot
through the gcells that the trunk holds; hold +0.051 ns at the fast
corner. X16's route stage ended at +0.068 ns (G26). 17 pins were over
their Liberty slew limit after the repair and 7 over their capacitance
limit, which the ECO stages repair on extracted parasitics.

5 Detailed route (D11)
======================

D11 is the route stage's detailed route of G33 (``flow/detail_route.tcl``
on fourteen threads, run by hand in the development build). Its first
route ended with no violation in the router's count after 22 rounds (2 h
21 min, 7,789,772 um of wire, nothing above Metal5), and 52 nets over the
antenna ratio, for which the stage put in 91 diodes and routed again. The
second route also ended with no violation, and one net was still over the
antenna ratio (the stage's ``11_route``). The ECO inside the stage, the
ECO rounds and the final layout had not finished when this record was
written.

6 Not done
==========

- The final layout of this flow, and with it ``make clock-final``, the
  sign-off with the record, the project's own checks and ``make signoff``
  in a clean checkout, have not run.
- The ECO round stage's clock repeaters (commit 1cc031c) stay in the flow
  until the final layout shows whether any clock net still needs one.
- CI's test command (``.ci/run``) passed in a clean clone of commit
  a9d9f5f with an empty HOME (35 min, run at low priority beside D11).
- G33's stages were run by hand in the development build (the trunk
  route and the repair stage, each in a session of its own with eight
  threads, as ``make`` runs them); the first global route of the stage
  is X16's, whose inputs are unchanged.
