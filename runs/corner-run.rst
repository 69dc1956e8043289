=====================================================
M1 to X7: Clock at the Sign-off's Corners
=====================================================

1 Release 1.0 on the sign-off's parasitics (M1)
===============================================

The sign-off times the slow corner with the nominal extraction rules'
capacitance times 1.12 (maximum RC) and the fast corner with 0.88 (minimum
RC). Until release 1.0 the project's clock check read the final layout
with the nominal rules at both corners. M1 extracted release 1.0's final
layout (``build/pd/final.odb`` of commit 4ac8215's flow) with
``flow/extract.tcl`` and ran ``scripts/measure_clock.tcl`` on each corner's
SPEF, with the 5% late derate of the SDC. The domain figures are given in
the following table.

========== ===== ====== ====================== ======================
Domain     Mode  Corner Nominal rules (ns)     Corner's own (ns)
========== ===== ====== ====================== ======================
core_clk   func  slow   2.103 to 2.558, 0.455  2.142 to 2.656, 0.514
cfg_clk    func  slow   2.101 to 2.297         2.157 to 2.359, 0.202
scan_clk   shift slow   2.225 to 2.682, 0.457  2.266 to 2.780, 0.514
core_clk   func  fast   0.960 to 1.272, 0.312  0.939 to 1.219, 0.279
scan_clk   shift fast   1.015 to 1.327, 0.312  0.994 to 1.274, 0.279
========== ===== ====== ====================== ======================

On its own parasitics the slow corner misses the 2.7 ns insertion limit in
shift mode. The correlator (2.780 ns, ``in_live[6]``), the output unit
(2.768 ns), bank 1 (2.772 ns), the integrator (2.762 ns) and bank 0
(2.752 ns) are over it. In func mode ``core_clk`` keeps 0.044 ns. Skew
meets 0.6 ns everywhere, and the fast corner meets both limits. The miss
was listed in ``signoff/pending``.

The latest register's clock path in shift mode shows where ``scan_clk``
loses the 0.124 ns that it trails ``core_clk`` by in every region.

::

    0.021   20.021 v scan_clk (in)
    0.113   20.134 v scan_clk_port_buffer13796/X (sg13g2_buf_16)
    0.259   20.394 v u_core_clock_mux.u_mux/X (sg13g2_mux2_2)
    0.179   20.577 v core_clk_trunk_foot/X (sg13g2_buf_16)
    0.336   21.066 v core_clk_trunk_spine_1/X (sg13g2_buf_16)   8 loads, 0.733 pF

``core_clk`` enters its multiplexer 0.006 ns after its pin. The port buffer
is required by the sign-off's electrical check: a trial with
``scan_clk`` held low by case analysis in func mode and no buffer still
failed ``port_buffers`` on ``scan_clk``. Of the kit's buffers,
sg13g2_buf_8 in the same place gave the earliest arrival (2.766 ns against
2.780 ns at the latest register), so the lag can be shortened but not
removed. The tree must therefore keep the margin for it, and the hub
buffer, whose 0.733 pF load gave 0.24 ns of slew at its pin and 0.42 ns at
the far branches, is where the north regions lose most.

2 Wire estimates fitted to extraction
=====================================

``scripts/derive_layer_rc.py`` reads release 1.0's routed DEF and its
nominal SPEF, fits each layer's capacitance and resistance per micron and
each via's resistance to the 17,253 signal nets of 50 um or more by least
squares, and writes ``flow/layer_rc.tcl``. That table gives every corner
its own capacitance (times 1.12 and 0.88) and is read by every stage after
the platform's values. The fit against the platform's values is given in
the following table.

======= ====== ============ =========== ============ ============ ============ ============
Layer   Share  Platform C   Fitted C    Platform R   Fitted R     Ext/platform Ext/fitted
======= ====== ============ =========== ============ ============ ============ ============
Metal2  0.146  0.169 fF/um  0.170 fF/um 2.535 ohm/um 0.440 ohm/um 1.005        0.980
Metal3  0.304  0.183 fF/um  0.210 fF/um 1.543 ohm/um 0.441 ohm/um 1.111        0.978
Metal4  0.245  0.166 fF/um  0.187 fF/um 0.631 ohm/um 0.439 ohm/um 1.211        1.055
Metal5  0.304  0.086 fF/um  0.216 fF/um 0.684 ohm/um 0.439 ohm/um 2.259        1.018
======= ====== ============ =========== ============ ============ ============ ============

The ratios are medians of extracted over estimated capacitance on nets of
300 um or more with 80% of their length on the layer. The platform's
Metal5 value was 2.26 times too small, and that layer carries 30% of the
signal wiring. On all 7,855 signal nets of 300 um or more the extracted
capacitance was 1.374 times the platform estimate (10% to 90%: 1.090 to
1.857) and is 1.029 times the fitted one (0.900 to 1.109); resistance,
vias counted, went from 1.242 to 1.000. The extraction rules give every
routing layer 0.44 ohm/um and every via 20 ohm, where the platform gave
2.5 to 0.63 ohm/um and 2 ohm. The 113 clock nets of 300 um or more fit
alike (1.036).

The figures are those of the routed layout. Before the route the placer's
Steiner estimate of length is a second source of error, which the
correlation of section 5 measures.

3 Port registers
================

``flow/port_registers.tcl`` runs before global placement. It finds the
registers that reach a ``vi_`` or ``vo_`` port through logic alone
(``flow/port_groups.tcl``), adds the video input's holding registers and
the credit registers behind ``vi_ready``, and fixes them in blocks beside
their pins for the placer, one register in every two sites. ``vo_ready``
reaches 892 registers (the output buffer's write enables and the output
register), so it is left to placement. The groups on release 1.0's final
layout are given in the following table (``scripts/port_table.tcl``,
distances from the pins' centre, func mode, each corner's own
parasitics).

========== ====== ========= ======== ======== ============ ============ ============ ============
Group      Dir    Registers Mean um  Max um   Setup slow   Hold slow    Setup fast   Hold fast
========== ====== ========= ======== ======== ============ ============ ============ ============
video_in   input  58        741      1,268    1.116        1.404        2.125        0.951
video_in   output 58        741      1,268    1.198        1.263        2.048        0.536
video_out  output 36        1,745    2,029    2.552        1.392        3.812        0.594
vo_ready   input  892       1,781    2,202    0.487        0.520        3.125        0.138
========== ====== ========= ======== ======== ============ ============ ============ ============

In shift mode every port path of release 1.0 keeps more than 19 ns of
setup slack and 0.177 ns of hold or more.

4 Estimates against extraction on release 1.0
=============================================

The fitted table was first judged on release 1.0's own stage databases,
whose final layout is known, so that the estimator alone is compared. The
worst 200 setup endpoints of the final layout at the slow corner and the
worst 200 hold endpoints at the fast corner (each corner's own SPEF) were
read again on the placed database (ideal clocks, placement estimate), the
tree database (placement estimate) and the global route (global-route
estimate), all with ``flow/layer_rc.tcl`` (``scripts/endpoint_slacks.tcl``,
``scripts/correlate.py``). The differences, estimated less extracted, are
given in the following table.

====== ===== ========= ======== ======== ======== ===========
Stage  Check Mean (ns) Median   10%      90%      Correlation
====== ===== ========= ======== ======== ======== ===========
Place  setup +0.354    +0.389   -0.073   +0.771   0.03
Tree   setup +0.211    +0.164   -0.080   +0.621   0.32
Route  setup -0.372    -0.396   -0.744   -0.049   0.58
Place  hold  +0.110    +0.131   +0.059   +0.177   -0.26
Tree   hold  +0.049    +0.045   +0.016   +0.092   0.41
Route  hold  +0.007    +0.005   -0.007   +0.022   0.75
====== ===== ========= ======== ======== ======== ===========

Placement is optimistic because its clocks are ideal, and the tree stage
still sees the Steiner length of each net. The global route is pessimistic
for setup by about 0.4 ns: its estimate takes each net's length from the
routing guides, which are counted from gcell to gcell, and a via at every
layer change at 20 ohm. Hold at the global route is within 0.01 ns. The
clock follows the data: release 1.0's tree read 2.066 to 2.447 ns on the
placement estimate, 2.231 to 2.760 ns on the global-route estimate and
2.142 to 2.656 ns extracted (func, slow corner), so the tree stage sees
about 0.21 ns less insertion than the final layout and the global route
about 0.10 ns more.

5 Tree attempts
===============

The first run of the new flow (P15, C16, G16) gave each side of the hub a
spine buffer of its own. Placement with the port registers fixed ended at
-0.019 ns (ideal clocks, reset recovery paths) and the tree at +0.317 ns
setup and +0.130 ns hold on the placement estimate. On the tree stage the
insertion read 2.077 to 2.472 ns (func, slow), but on the global route's
estimate 2.292 to 3.045 ns with 0.753 ns of skew. Each of the three spines
ran 730 um from the foot, which then drove 0.56 pF, and the root buffer of
bank 4's leaf tree drove 0.51 pF (0.17 pF on the placement estimate) over a
Metal3 detour, with 0.645 ns in the next stage. The run was stopped at the
start of detailed routing.

Two tree stages were then run from P15's placement. A (one spine again,
and the single-load buffer that the tree builder puts between a bank's
gate and its registers' root passed over) read 2.117 to 2.524 ns on the
placement estimate, against 2.066 to 2.447 ns for release 1.0's tree on
the same estimate. B (A with 500 um between the leaf trees' buffers) put
bank 0's mean 0.20 ns later at its first balance round and was stopped.

The tree of C17 puts each trunk buffer at the start of the span that it
drives, gives every clock pin the same sg13g2_buf_8, and passes over the
single-load buffers below the bank gates. The foot then drives only the
first buffers of the spine and the south branches beside it, and the
spine's buffer the first buffers of the north branches at the hub. The
insertion of ``core_clk`` in func mode and ``scan_clk`` in shift mode at
the slow corner on each estimate is given in the following table.

=============== ============== ===================== =====================
Tree            Estimate       core_clk, func (ns)   scan_clk, shift (ns)
=============== ============== ===================== =====================
Release 1.0     Placement      2.066 to 2.447        not measured
Release 1.0     Global route   2.231 to 2.760        not measured
Release 1.0     Extracted      2.142 to 2.656        2.266 to 2.780
C16             Placement      2.077 to 2.472        2.071 to 2.483
C16             Global route   2.292 to 3.045        not measured
A               Placement      2.117 to 2.524        2.228 to 2.635
C17             Placement      1.988 to 2.321        1.959 to 2.326
C17             Global route   2.149 to 2.582        2.109 to 2.590
=============== ============== ===================== =====================

C16's tree stage had no port buffer on ``scan_clk`` yet (it went in after
the route until then), so its two modes read alike there. In C17 the two
modes agree within 0.01 ns at both estimates, and the latest sink on the
global route's estimate is 0.18 ns earlier than release 1.0's on the same
estimate, with bank 3's capture registers latest. The global route
(G17) read -2.045 ns of setup before its repair and -0.204 ns after it
(``vo_ready`` through a hold delay cell into ``vo_data[1]``), on an
estimate that section 4 found about 0.4 ns pessimistic.

6 The final layout of the new tree (D7, X7, F2)
===============================================

C17's global route went to a clean detailed route in 60 minutes (D7).
Extracted with each corner's capacitance scale, the routed layout read
-0.230 ns of setup at the slow corner and +0.102 ns of hold at the fast
corner before the route stage's ECO (release 1.0's D6: -0.353 ns), and
+0.047 ns of setup after it. The ECO round stage then found no miss of
setup, hold, slew, capacitance, fanout or antenna on its own extraction
and passed the layout on unchanged (X7), so the final layout F2 is the
route stage's. Its cells and macros cover 2,272,424 um2, against
2,259,201 um2 in release 1.0. ``corner-run-placed.png`` shows C17's
placed design with its regions and trunk (``make image``), with the port
register blocks at the west and east pins, and ``corner-run-routed.png``
shows F2 (``flow/layout_image.tcl``).

The clock of F2 on the sign-off's parasitics (``make clock-final``) is
given in the following table, with release 1.0's from section 1.

========== ===== ====== ====================== ======================
Domain     Mode  Corner Release 1.0 (ns)       F2 (ns)
========== ===== ====== ====================== ======================
core_clk   func  slow   2.142 to 2.656, 0.514  2.083 to 2.479, 0.396
cfg_clk    func  slow   2.157 to 2.359, 0.202  2.060 to 2.238, 0.178
scan_clk   shift slow   2.266 to 2.780, 0.514  2.064 to 2.483, 0.419
core_clk   func  fast   0.939 to 1.219, 0.279  0.907 to 1.143, 0.237
scan_clk   shift fast   0.994 to 1.274, 0.279  0.909 to 1.146, 0.237
========== ===== ====== ====================== ======================

Every region meets 2.7 ns with at least 0.217 ns to spare in both modes,
and ``scan_clk`` now trails ``core_clk`` by 0.004 ns. Bank 3's capture
registers are latest (2.479 ns), then the integrator (2.468 ns) and bank 1
(2.442 ns). The gated share is 97.8% as before. The tree stage's
placement estimate fell short of the final layout's region maxima by 0.04
to 0.20 ns (median 0.13 ns over both corners and modes), inside the 0.21
ns that ``make clock`` allows for, and ``make clock`` passes on C17 and
G17.

The correlation of F2's own stages with its final layout, over the worst
200 setup endpoints at the slow corner and the worst 200 hold endpoints at
the fast corner (``make correlation``), is given in the following table.

====== ===== ========= ======== ======== ========
Stage  Check Mean (ns) Median   10%      90%
====== ===== ========= ======== ======== ========
Place  setup +0.431    +0.098   -0.188   +1.203
Tree   setup +0.242    +0.023   -0.156   +0.949
Route  setup -0.165    -0.052   -0.552   +0.066
Place  hold  +0.065    +0.068   +0.033   +0.129
Tree   hold  +0.031    +0.027   +0.008   +0.064
Route  hold  +0.011    +0.009   -0.007   +0.032
====== ===== ========= ======== ======== ========

The tree stage's setup figures are of two kinds. The 55 SRAM read paths
into bank 3's ``read_queue`` were 0.83 to 0.99 ns better on the placement
estimate than extracted, because the macro's output pins are reached over
routed detours that a Steiner estimate does not see. On the global route
they are within +0.003 to +0.089 ns. For the other 145 endpoints the tree
stage's 90th percentile is +0.173 ns and the global route's -0.029 ns.
Each stage's margin was checked against its 90th percentile: the tree's
0.5 ns for setup and 0.15 ns for hold and the global route's 0.12 ns for
hold cover it, and the global route's setup margin was raised from 0.0 to
0.07 ns for the 0.066 ns of its setup figure. The estimate of hold is
within 0.07 ns from the tree stage on. What is left is length, not the
wire's resistance or capacitance per micron: the placement estimate misses
the detours at the macro pins, and the global route counts its guides
from gcell to gcell, which reads setup about 0.1 ns pessimistic outside
the SRAM paths.

The port groups of F2 are given in the following table, with release
1.0's of section 3 (func mode, each corner's own parasitics).

========== ====== ============= ============= ============= ============= =============
Group      Dir    Mean um       Setup slow    Hold slow     Setup fast    Hold fast
========== ====== ============= ============= ============= ============= =============
video_in   input  741 to 81     1.116, 1.202  1.404, 1.506  2.125, 2.191  0.951, 0.982
video_in   output 741 to 81     1.198, 2.085  1.263, 0.509  2.048, 2.382  0.536, 0.250
video_out  output 1,745 to 83   2.552, 3.169  1.392, 0.526  3.812, 4.174  0.594, 0.222
vo_ready   input  1,781 to 554  0.487, 0.488  0.520, 0.982  3.125, 3.100  0.138, 0.281
========== ====== ============= ============= ============= ============= =============

The port registers now lie 81 and 83 um from their pins on average (150
and 128 um at most), and the output unit's registers followed them to the
east gap (its tap moved from 1280, 1200 to 1708, 388 um). Every port path
keeps its setup and hold slack, the least being ``vo_ready`` at +0.488 ns
of setup at the slow corner and the video output at +0.222 ns of hold at
the fast corner. In shift mode every port path keeps at least 19.4 ns of
setup and 0.199 ns of hold. ``vo_ready`` still reaches 892 registers, but
its worst path keeps the same setup slack as in release 1.0 and twice the
hold slack, so no register stage was added at the east edge and the RTL
is unchanged.

7 Not run or open
=================

F2 was not judged by the sign-off: its figures here are the project's own
extraction and checks. Power, IR drop, DRC and LVS were not run on it. The
release run of the flow with the global route's new setup margin (commit
0896925) was started in a clean checkout with an empty build folder and
had not finished when this record was written; it is recorded in
``release-1.1-run.rst``. Review finding V5 (power over an interval with its idle
time) is open for a later release.

8 The global route's setup margin (P16 to X8, F3)
=================================================

The flow of commit 0896925, with the global route's setup margin of
0.07 ns from section 6, was run from the floorplan at the same thread
counts (P16 to X8). Placement and the tree repeated P15 and C17 exactly.
The global route read -2.045 ns before its repair, as G17 did, and
-0.257 ns after it (G17: -0.204 ns). The routed layout read -0.397 ns
before the route stage's ECO and +0.273 ns after it (D7 and X7: -0.230 and
+0.047 ns), and the ECO round stage again found nothing to repair. The
final layout F3 is given against F2 in the following table (the project's
own extraction, each corner's capacitance scale).

============================================ ====================== ======================
Figure                                       F2                     F3
============================================ ====================== ======================
Setup, slow corner (func)                    +0.047 ns              +0.285 ns
Hold, fast corner (func)                     +0.083 ns              +0.095 ns
core_clk, func, slow (maximum RC)            2.083 to 2.479, 0.396  2.082 to 2.476, 0.394
scan_clk, shift, slow (maximum RC)           2.064 to 2.483, 0.419  2.053 to 2.481, 0.428
core_clk, func, fast (minimum RC)            0.907 to 1.143, 0.237  0.909 to 1.143, 0.234
scan_clk, shift, fast (minimum RC)           0.909 to 1.146, 0.237  0.905 to 1.146, 0.241
cfg_clk, func, slow (maximum RC)             2.060 to 2.238, 0.178  2.050 to 2.228, 0.178
``vo_ready`` setup, slow corner              +0.488 ns              +0.398 ns
Cells and macros                             2,272,424 um2          2,272,633 um2
============================================ ====================== ======================

``make clock-final`` passes on F3 with 0.219 ns under 2.7 ns. The release
run of the same commit, in a clean checkout with an empty build folder,
had reached its global route when this record was written; F3 is what it
is expected to repeat, since every stage repeats exactly at its thread
count. The sign-off's own timing checks were then run on F3 (run S8,
``signoff run signoff/irc.toml --only
parasitics,slack,clocks,electrical,corners``), and each passed:

::

    PASS  parasitics   3 of 3 items passed, 174 s
    PASS  electrical   19 of 19 items passed, 174 s
    PASS  corners      12 of 12 items passed, 174 s
    PASS  slack        36 of 36 items passed, 174 s
    PASS  clocks       13 of 13 items passed, 349 s
    figures: period_ns=8.47 setup_slack_ns=0.28522 hold_slack_ns=0.09472

The sign-off's setup and hold slack equal the project's own to the
picosecond, and ``electrical`` accepts the port buffers of all three clock
pins. A second run on F3 (S9, ``--only
routing,antenna,power,ir,placement,macros,grid,size,structure``) passed
all nine checks. Its figures are given in the following table with
release 1.0's (S6).

========================== ============== ==============
Figure                     Release 1.0    F3
========================== ============== ==============
Cell area (um2)            1,358,586      1,372,018
Wire length (um)           7,380,900      7,261,512
Power, workload (mW)       108.45         108.46
Clock network power (mW)   38.68          38.73
Static IR drop             0.042%         0.048% (0.57 mV)
========================== ============== ==============

A third run (S10, ``--only drc,lvs``, on the GDS of ``make gds``) passed
LVS (10 of 10 items) and DRC (3 of 3 items, 41 minutes), with the SRAM
macros as black boxes and density not checked. The record, the testbench groups
and the other checks of the sign-off were not run on F3.
