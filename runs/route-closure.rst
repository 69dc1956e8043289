=====================================================
G5 to S2: Repair Held to the Route, and the Second Sign-off
=====================================================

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
