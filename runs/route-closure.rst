===========================================================
G5 to S2: Repair Held to the Route, and the Second Sign-off
===========================================================

1 Cause of the electrical misses of G4
======================================

The 249 fanout misses of G4 were read net by net on its saved global
route. Every signal net over the limit had eight gate loads, the most that
placement repair allows under the Liberty fanout limit of 8, and two to ten
``sg13g2_antennanp`` diodes added by the antenna repair (``net4717``, driven
by ``gain4725``: 8 gates and 10 diodes). A diode's input pin counts as one
load (``default_fanout_load`` 1 in the cell Liberty). The worst slew misses
(4.9 ns against 2.51 ns) were on ``net7489``, a gain-buffered control net of
11 loads spanning 1,704 x 1,100 um, driven by one ``sg13g2_buf_4``.

Two fixes follow from this:

- Placement and clock-tree repair keep a 20% slew and capacitance margin
  and a wire length limit of 1,000 um (``flow/pd_settings.tcl``).
- After the global route's antenna repair, a net whose loads, diodes
  counted, exceed 8 is split by ``split_over_fanout`` (``flow/pd_load.tcl``):
  the loads farthest from the driver, each diode with the gate beside it,
  move behind an ``sg13g2_buf_4`` at their centre until the net has 6
  loads. Diodes from later antenna rounds are caught by up to three more
  rounds of the same split.

2 Runs that were stopped
========================

G5 ran the new global route stage on the tree of C6 in a folder of its own
at six threads. The route had no overflow after 14 rounds (6 min 27 s) and
the antenna repair added 907 diodes in four rounds. The split added 265
buffers; the timing repair that followed in the same incremental route
stopped on EST-0104 (inconsistent parasitics state), since the split edits
the database directly and the parasitics estimate does not follow such
edits within one incremental route. The split and the timing repair now
each have an incremental route of their own.

P8 held every net to six loads at placement as well, so that diodes would
find room. The placement repair inserted 13,794 buffers (9,452 before) and
the legalised wire length rose from 6,200,673 um to 7,411,641 um. The clock
tree of C7 on it met setup (+0.018 ns) and hold (+0.046 ns) on placement
parasitics, but its global route (G6) was still in its 41st congestion round
after 45 minutes, against 14 rounds in 6.5 minutes for G5, and was stopped.

P9 repeated the placement repair without timing repair, one setting at a
time, from the same stitched placement, to find the cause. The results are
given in the following table.

======= ================================== ========== =================
Variant Setting                            Buffers    Legalised HPWL (um)
======= ================================== ========== =================
P9a     fanout 6                           12,179     7,194,040
P9b     slew and capacitance margins 20%   9,486      6,116,600
P9c     wire length limit 1,000 um         10,833     6,457,043
P9d     none of them                       9,400      6,175,788
======= ================================== ========== =================

The fanout limit of 6 alone added 16% of wire length; the margins added
none and the wire length limit 4.6%. The flow keeps the margins and the
wire length limit, and splits only the nets that the diodes take over 8.

3 Placement and tree of record
==============================

P10 is the placement with the margins and the wire length limit, made by
``make`` at eight threads: 10,962 buffers from the repair, 6,461,011 um of
legalised wire length, setup +0.011 ns at the slow corner. C8 is its clock
tree (``flow/cts.tcl`` as for C6): setup +0.007 ns, hold +0.048 ns on
placement parasitics. The tree's figures on placement parasitics, from
``scripts/measure_clock.tcl``, are given in the following table.

============ ==================== ==================== ==================
Domain       Slow insertion (ns)  Fast insertion (ns)  Skew slow/fast (ns)
============ ==================== ==================== ==================
core_clk     2.011-2.464          0.890-1.075          0.453 / 0.186
cfg_clk      2.139-2.393          0.952-1.066          0.254 / 0.114
============ ==================== ==================== ==================

Gated share 97.8% (8,335 of 8,521 registers). Bank 2 is again the latest
region (2.306-2.464 ns), over the tree stage's own limit of 2.3 ns, as are
the correlator, vout, cfg and the ungated branches by less.

G7 was the global route of C8. The first route had no overflow after 18
minutes 49 seconds (Metal2 59.4%, Metal3 63.7%, Metal4 54.5%, Metal5 49.9%
of the resources, 9,903,168 um of wire), and its antenna repair inserted
472 diodes in three rounds. The split then added 60 buffers in an
incremental route of its own, whose end logged congestion (GRT-0115) but
wrote no congestion report, so no full route followed; the parasitics
estimate after it stopped the stage with EST-0005 (no routes). The split
now inserts its buffers through the resizer (``insert_buffer``), in the
same incremental route as the timing repair, and a route that leaves the
estimate without routes is routed again in full.

G8 repeated the route of G7 (17 minutes 11 seconds, the same 472 diodes)
with the split through the resizer in the incremental route of the timing
repair. With routed parasitics, every inserted buffer had the router route
its nets again and resolve the congestion around them (a stack sample showed
``updateDirtyRoutes`` in ``mazeRouteMSMD`` and ``getCongestionNets`` below
``insert_buffer``), and the split had not finished after six minutes, so
the run was stopped. The split now runs on placement estimates, and the
router takes the split nets in one batch when the routed estimate is read
back for the timing repair (G9).

G9 ran the stage with the split on placement estimates. The first route was
that of G7 and G8 again (32 congestion rounds, 16 minutes 51 seconds, no
overflow, 9,903,168 um of wire) and the antenna repair the same. The split
of 60 buffers and the batch route of its nets took about five minutes.
The timing repair then started from -0.801 ns (198
endpoints, the integrator's reciprocal worst) and had not completed its
first ten moves after 20 minutes; stack samples showed every move waiting
on ``updateDirtyRoutes`` in the maze router. G4 made 170 moves in about
ten minutes on a route that needed 27 congestion rounds. The run was
stopped, and no detailed route was made in this session.

4 Experiments on the global route's repair
==========================================

The timing repair after the global route is only as fast as the router's
incremental updates. Experiments in folders of their own, from the
databases of P10 and C8, were run to separate the causes; their figures
are given below as far as they ran in this session.

- E9: the clock-tree stage repairs setup with a 0.5 ns margin and hold with
  0.15 ns on placement parasitics, so that the global route starts nearer
  to closure. The tree's repair reached +0.379 ns setup and +0.138 ns hold
  (against +0.007 and +0.048 ns in C8). Its first route needed 34 rounds and
  20 minutes 15 seconds, and before repair it read -0.338 ns setup at the
  slow corner (109 endpoints, against -0.801 ns and 198 in G9), hold
  +0.038 ns slow and -0.253 ns fast (cfg_clk). Its repair, in one
  incremental route with the split, made no ten moves in 15 minutes and
  was stopped.
- E10: the tree of C8 with lighter reservations on the lower layers (0.30
  on Metal2 and 0.20 on Metal3 in place of 0.40 and 0.30). The first route
  needed 18 congestion rounds and 5 minutes 54 seconds (G9: 32 rounds,
  16 minutes 51 seconds), the antenna repair 639 diodes, and the split 65
  buffers. Its timing repair, in the same incremental route as the split,
  started from -0.880 ns (193 endpoints) and again had not completed ten
  moves after nine minutes, so it was stopped. The reservations set how
  long each route takes, but not the repair's slowness.
- E11: the placement repair with the margins and without the wire length
  limit (9,486 buffers, 6,116,600 um of legalised wire length, setup
  +0.011 ns), its tree (setup +0.004 ns, hold +0.048 ns) and global route:
  27 rounds and 11 minutes 16 seconds, 835 diodes in the first two antenna
  rounds (472 in all for G9). Stopped during the antenna repair.
- E12: as E10, with the split in a step of its own followed by a full
  route, so that the timing repair starts from a route without overflow.
  In G7, the end of the split's incremental route had logged congestion
  (GRT-0115), and a router that has to resolve congestion after every
  move is what the stack samples of G8 and G9 showed. The first route took
  5 minutes 26 seconds; the split added 65 buffers and the full route after
  it 5 minutes 9 seconds, and 254 diodes went in. The timing repair then
  stopped at once on EST-0104 (inconsistent parasitics state), as in G5.
- V1 and V3, two short runs with the reservations of E10 to find what
  EST-0104 follows. V1 switched the estimate to placement parasitics and
  back after the first route and its antenna repair, with no split, and
  ran one pass of timing repair in an incremental route: 193 moves in one
  to two minutes, from -0.880 to -0.750 ns, with no error. V3 split on the
  database directly, outside any incremental route and with no placement
  estimate, routed in full again (5 minutes 24 seconds, 261 diodes) and
  stopped on EST-0104 at the start of the timing repair, as E12 did. A
  timing repair after a second full route in the same session is what
  fails, whichever way the split is made.

The route stage therefore has two sessions. ``flow/global_route.tcl`` makes
the first route, repairs antennas, splits the nets that the diodes take
over the fanout limit on placement estimates and saves ``10_grt_split``.
``flow/global_route_repair.tcl`` loads it, routes it in full (its only full
route before the repair), repairs antennas, repairs setup and hold in one
incremental route and repairs antennas again. Nets that the last diodes take
over the limit are left to the ECO stage. V4 ran the two scripts with the
reservations of E10 on the tree of C8, at eight threads. Its figures are
given in the following table.

=============================== ============================================
Figure                          V4
=============================== ============================================
First route                     no overflow, 5 minutes 4 seconds; 639
                                diodes; 65 split buffers
Route of the split design       no overflow, 5 minutes 5 seconds; 266
                                diodes
Setup, slow corner              -0.880 ns before repair, -0.075 ns after
                                (TNS -1.154 ns, 10 endpoints; 203 buffers,
                                89 cells resized, 32 buffers removed)
Hold after repair               +0.149 ns slow, +0.088 ns fast
Antennas                        0 after the last repair
Fanout                          29 pins over 8, on nets that the diodes of
                                the second route took over the limit
Slew and capacitance            SRAM input pins of banks 2 and 3 over their
                                0.38 ns limit (up to 1.50 ns on
                                ``A_BIST_DIN[42]``), a few gate pins just
                                over 2.51 ns, one SRAM output over its
                                capacitance limit
Stage time                      about 20 minutes for both sessions
=============================== ============================================

The repair after the session's only full route ran, so the structure is
kept. The split does not hold the fanout: the second route's antenna repair
put new diodes on other nets. The SRAM pin slews of the upright banks come
from the routed nets being longer than placement estimated, past the 20%
margin.

5 The scan clock's detour in C8
===============================

The trunk report of C8 in shift mode gave scan_clk 2.630-3.082 ns at the
slow corner, 0.51 ns later in every region than C6. The placement repair's
wire length limit treats the scan clock, which the functional SDC does not
define, as a signal, and had put an ``sg13g2_buf_8`` repeater on its net at
(732, 318) um, toward where global placement had left the root
multiplexers. The clock stage then moved the multiplexers beside the pins
at (1,090, 19) um, so the scan clock ran from its pin to the repeater and
back. ``flow/cts.tcl`` now takes every buffer between the scan clock's port
buffer and the multiplexers out once the multiplexers are placed. Applied to
the database of C8 by a copy of that code, it gave scan_clk 2.121-2.573 ns
(skew 0.453 ns) at the slow corner in shift mode, the figures of C6. C8's
functional clocks do not pass through the scan clock's net and are
unaffected. The committed trunk report (plan section 8.6) remains that of C6.
