=====================================================
C20 to G22: Root Gates and Their Tree
=====================================================

1 Design
========

Release 1.1 idled at 3.617 mW between bursts, 43% of it in the ``core_clk``
trunk (run W2). Each domain now has a root gate right after its root
multiplexer (``u_root_gate_core``, ``u_root_gate_cfg``, both
``irc_clock_gate``), whose latch takes the OR of its enable register and
of the wake term itself, so it passes edge t+1 when the wake term is high
in cycle t or t-1. The wake terms are every regional enable and, for each
register behind a root gate and no regional gate, the condition under
which it changes at the next edge (plan section 8.2). Only the video
input's port registers, the reset synchronisers and the root gates' enable
registers stay on the roots. The ports therefore see exactly the edges
that release 1.1 gave them (plan section 8.7 gives the wake-up edge by
edge).

The RTL was checked as follows, on commits 3be19e5 to 582d609.

================================== ============================== ==============================
Check                              Release 1.1                    Root gates
================================== ============================== ==============================
``make bench``, twelve runs        Pass                           Pass, testbench unchanged
Core root gate open in the         n/a                            0 of 6,000 and 0 of 3,000 edges
interval run's idle windows
``cfg_clk`` root gate open there   n/a                            3 edges in each (one status
                                                                  read)
Lines, branches                    99.90%, 99.40%                 99.90%, 99.40%
Mutants, control mutants           96.7%, 90.0%                   93.3%, 85.0%
Gate-level runs, synthesis netlist 12 of 12                       12 of 12 (``gatesim``, the
                                                                  final netlist not yet built)
``make formal``                    Pass                           Pass (places 315 s, window 34 s,
                                                                  cover 83 s)
``make xcheck``                    Pass                           Pass
================================== ============================== ==============================

The coverage and mutant figures are those of ``signoff run signoff/irc.toml
--only design,bench,coverage,mutants`` on the new RTL; the same run on
release 1.1's RTL gave release 1.1's figures back. Release 1.1's survivors
23 and 109 reappear as 22 and 110 (registers never reset that only hold
values read later). Three survivors are new. Mutant 13 leaves
``u_root_gate_core.enable_q`` without a reset, which only adds a root edge
around reset, when nothing behind the root gate changes; every run passes
on it. Mutants 107 and 109 hold ``corr_active_next`` and the output
buffer's term of ``vout_active_next`` high. The sign-off proved the same
changes equivalent in release 1.1 (its mutants 106 and 108); they keep a
gate and the root gate open and change nothing at the ports, and the
sign-off's prover no longer settled them in its time. The bound check
``idle_gates_closed`` of ``make bench`` stops the interval run on both
(scratch copies, not committed). The locked testbench has no check of
idle gates, so these two are a gap of the bench, listed for review.

The bound checks gained ``idle_root_closed``, ``idle_root_cfg``,
``root_open_below`` and ``root_cfg_open_below`` (``tb/irc_tb_idle_checks.sv``),
and ``make bench`` two fault runs: the core root gate held open must stop
the interval run on ``idle_root_closed``, and held closed must fail the
workload run at its first ``vi_ready`` check; both do. The environment
proofs needed two ``formalff -declockgate`` passes, since the regional
gates now hang below the root gate.

A first wake term of the output, a comparison of ``vo_ready`` and its
taken beat with the credit return register, missed the root gate's setup
by 1.732 ns at the tree stage (C20):

.. code-block:: text

   6.001 ^ input external delay (vo_ready)
  10.137 v u_root_gate_core.u_icg/GATE (sg13g2_slgcp_1)
  -1.732   slack (VIOLATED)

A beat is taken only while ``output_valid`` holds the ``vout`` gate, and
so the root gate, open, so the term became the credit return register
alone (commit 94271b2).

2 Tree
======

The root gate added a stage to every path. In C20, with the multiplexer
also driving the stubs and the foot 30 um away, the gate took 0.296 ns and
the taps' means rose by 0.36 to 0.38 ns over release 1.1's tree. The
runs that followed, all on placement parasitics at the slow corner, are
given in the following table.

====== ================================================ ================= =============
Run    Change                                           Latest tap mean   Latest sink
====== ================================================ ================= =============
C19    Release 1.1                                      2.258 ns          2.326 ns
C20    Root gates                                       2.664 ns          n/a
C21    Stub head, abutting foot, sg13g2_buf_16 leaf     2.461 ns          2.583 ns
       roots, registers off branch nets
C22    sg13g2_buf_8 leaf roots again (stopped)          2.486 ns          n/a
C23    Tree buffers 400 um apart (stopped)              2.499 ns          n/a
C24    Dummy loads no longer taken for branches         2.454 ns          n/a
       (stopped)
C25    Own spines for taps beside the hub, SRAM         2.352 ns          2.406 ns
       branch behind a small buffer
C26    C25 with a sg13g2_buf_4 for the SRAM branch,     2.352 ns          2.368 ns
       release run, after repair
====== ================================================ ================= =============

C21's leaf buffers for registers on branch nets counted the tree
builder's dummy loads (buffers without an output) as branches, so 365
registers moved and one more level stood in front of them; with the dummy
loads left out, 45 registers moved behind 36 leaf buffers. The
integrator's tree (1,364 sinks) is seven levels deep, one more than in
release 1.1, and a spine of its own without a branch buffer brought its
mean from 2.454 to 2.352 ns. The gates of banks 2 and 3 drove the SRAM's
branch as well as their leaf tree's root; as a sg13g2_buf_2 (C25) that
branch read 0.375 ns of slew, over the 0.30 ns limit, and as a
sg13g2_buf_4 (C26) 0.199 ns was the worst pin of the tree.

C26, the tree of the release run, read in both modes:

================ ============= ============= ===================================
Figure           func          shift         Note
================ ============= ============= ===================================
Latest sink      2.368 ns      2.381 ns      Release 1.1's C17 read 2.326 ns
Skew             0.187 ns      0.270 ns      core_clk; scan_clk in shift
Root gates       0.265 ns      0.239 ns      core_clk, cfg_clk
Worst clock pin  0.199 ns      0.199 ns      Limit 0.30 ns
Gated share      97.8%         97.8%         8,547 of 8,741 registers
================ ============= ============= ===================================

Release 1.1 grew by 0.15 ns from the tree stage to its extracted layout,
so C26 would keep about 0.17 ns under 2.7 ns (an estimate; no layout with
the root gates has been extracted).

3 Release run, global route
===========================

The release run started from commit e7c1469 in a clean checkout with an
empty build folder (``make views``). Its global route stage stopped twice
in the slew repair that follows the first route, on the output port
``axi_rresp[0]`` among the pins over the limit:

.. code-block:: text

   Pins over the slew limit of 1.75518 ns on the first route: 185
   [WARNING STA-0363] pin 'axi_rresp[0]' not found.
   [ERROR STA-2200] get_property object is null.

A port is now left to its stage's repair (commit f583bb1), and the flow
ran again from the floorplan. The third run passed the first route with 0
overflow and sized up 43 drivers and buffered 56 (release 1.1: 6 and 16).
Its repair (G22) then read:

.. code-block:: text

   Timing after global route, before repair
   core_clk                              -12.440   (setup, slow)
   core_clk                               -2.298   (hold, slow)
       final |  17 | 209 | 122 | 0 | 110 | +0.1% | -7.360 | -693.7 | ...

The run was stopped in its hold repair. The worst setup path ends on a
sg13g2_nor4_2 whose two loads are 250 um apart but whose global route is
7,200 um long (1.121 pF, 14.6 ns of slew). The worst hold path is a leaf
net of bank 4's copy gate with four registers within 300 um and a route
of 7,106 um (1.070 pF). On the same database with placement parasitics
the worst setup slack is +0.292 ns. 103 nets have a global route more
than three times their pin span and 300 um longer. The worst 41, 4.8 to
7.3 mm over their span, all have their lowest pins between x = 180 and
730 um and y = 200 and 490 um: the south-west quadrant between bank 4,
the video input's ports and the stubs. Their guides run on Metal1 to
Metal5 in short zig-zag steps. The route's wire is 7.6% longer than release 1.1's (9,619,560 um against
8,942,673 um), with the standard-cell density of that quadrant within a
few points of release 1.1's in 250 um bins. The cause of the detours has
not been found yet. Two clock routes of Metal4 and Metal5 cross that
quadrant which release 1.1 did not have in this form: the stub to the
port registers, which runs west along y = 297 um from the root to x = 47
um, and the trunk branch to the holding and credit registers, whose tap
moved from x = 74 to 299 um (y = 351 um) with five balance buffers, since
the port registers now hang on the stub. The next step is the global
route's usage map of that quadrant, with the clock nets' layer
restriction and the obstructions of bank 4 and of the fixed port
registers, before any change to the route.

The global route's usage over x = 100 to 1000 um and y = 150 to 600 um,
drawn by OpenROAD's routing congestion heat map after a global route of
each database in a session of its own (release 1.1's ``10_grt.odb`` and
G22's split database), is in ``g19-congestion-sw.png`` and
``g22-congestion-sw.png``. They were made and committed but not yet
compared.

4 Not done
==========

No layout with the root gates was routed, so release 1.2's power windows,
clock on the sign-off's parasitics, setup and hold, sign-off and release
runs are not measured. The floorplan check's utilisation band was widened
from 1 to 1.5 points, since the synthesised netlist grew from 1,793,294 to
1,813,518 um2 of cells and macros (+1.1%) over the core that is fixed since
RTL freeze, which is 54.17% against 53%; 8,455 um2 of it is the wake logic
(a synthesis with both wake terms tied high gave 1,805,063 um2), and the
rest the mapping's response to the changed RTL.
