=====================================================
R1 and G2: Global Route on the Ring
=====================================================

The first global route of C3 ran with the layer reservations of run G1
(0.65 on Metal2, 0.5 on Metal3, 0.15 above). After its extra rounds the
router began to drop the trunk's double-width rule one net at a time, as in
G1, and the run was stopped. A diagnostic route of the same database with
three rounds and no trunk rule (run R1) gave the following overflow.

========= ========== ========== ======= ==========
Layer     Resource   Demand     Usage   Overflow
========= ========== ========== ======= ==========
Metal2    171,559    122,885    71.6%   6,361
Metal3    392,346    282,000    71.9%   2,866
Metal4    428,360    296,325    69.2%   12,420
Metal5    624,770    383,919    61.5%   4,472
Total     1,617,035  1,085,129  67.1%   26,119
========= ========== ========== ======= ==========

Unlike G1, no macro stands in the way. The overflow lies in a band across
the centre of the core (y from 600 to 800 um, from the west edge to
x = 1,400 um, up to 800 in a 100 um square) and above bank 4, where the
centre's traffic reaches the video input and the spine. Nearly three
quarters of it is vertical. The demand is 67% of the resource, so the
reservations, not the room, set the limit.

Two diagnostic routes of ten rounds compared the reservations. With 0.5,
0.4, 0.15 and 0.15, 3,187 were left; with 0.40, 0.30, 0.10 and 0.10, 49 were
left (Metal3 10, Metal5 39). The second set was taken into
``flow/route_settings.tcl``.

Run G2 routed C3 with these values and the trunk rule. After 30 rounds one
overflow was left, where a long net of the integrator crossed the upright
bank 3 on Metal5 between two supply via stacks. With 50 rounds the route
ended without overflow.

========= ========== ========== =======
Layer     Resource   Demand     Usage
========= ========== ========== =======
Metal2    309,296    180,159    58.3%
Metal3    537,726    339,583    63.2%
Metal4    460,166    245,425    53.3%
Metal5    665,530    339,342    51.0%
Total     1,972,718  1,104,509  56.0%
========= ========== ========== =======

The stage first stopped on that clean route, because the congestion report
of the run before was still on disk and was read as its own. The script now
deletes the report before routing.

On the routed estimate, before repair, setup at the slow corner was
-0.836 ns for ``core_clk`` and +1.299 ns for ``cfg_clk``, and hold was met at
both corners (+0.005 ns fast). Sizing without new buffers brought setup to
-0.539 ns over 195 endpoints, in the integrator's sum ``S`` and the
reciprocal's places. Hold repair then stopped the incremental route:

::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (121, 160) usage=65535 limit=2800

The usage of 65535 is a negative count that wrapped, on the trunk's
double-width rule. The rule was taken off the trunk, setup repair may now
insert buffers, and hold is repaired to zero margin, since it was already
met on the routed estimate. After the first whole run (S1) the hold margin
is 0.03 ns again, since 35 shift paths missed hold by up to 0.097 ns on the
extracted layout.

With the rule off, the route ended without overflow after 8 min 38 s, and
repair with buffers brought setup to -0.023 ns on two endpoints, with hold
met at both corners. The antenna repair that followed rerouted the nets of
132 diodes, and the saved database read -1.434 ns (TNS -10.1 ns) from
``emit_header`` to the read address of bank 4, through buffers of 0.65 to
0.84 ns and an sg13g2_o21ai_1 of 2.74 ns, with up to 4.4 ns of slew against
the Liberty limit of 2.51 ns. The antenna repair now comes before the timing
repair, so that repair sees the rerouted nets. That change had not been run
when this record was written.
