=====================================================
D1: First Detailed Route
=====================================================

``flow/detail_route.tcl`` was run on the global route of G2 with eight
threads. Fill cells (no decap) were placed first, 105,321 of them. The
router's violation count after each round is given in the following table.

======= ========== ======= ========== ======= ==========
Round   Violations Round   Violations Round   Violations
======= ========== ======= ========== ======= ==========
0       68,513     6       82         12      41
1       29,412     7       56         13      8
2       29,370     8       53         14      7
3       3,050      9       52         15      7
4       524        10      42         16      0
5       123        11      41
======= ========== ======= ========== ======= ==========

The route ended clean after 1 h 09 min (13.8 GB at its peak) with
8,138,361 um of wire (Metal2 1,417,550, Metal3 2,540,703, Metal4 1,800,236,
Metal5 2,379,871) and 689,218 vias. After round 1 the violations were 12,050
shorts and 6,235 spacing errors on Metal2, which the later rounds removed.
Nothing was routed above Metal5.

``check_antennas`` then found 50 nets (52 pins) over the ratio. The script
took the fill out, inserted 115 diodes and 21 jumpers in three rounds of
``repair_antennas``, refilled and routed again. The refill replaced every
fill cell, and the second route started from 16,515 violations over the
whole die. It fell to 2,776, 2,272, 558, 192, 121, 93, 82, 43, 33, 4, 4 and
0 in 39 min 37 s, from the fourth round on mostly on one thread. Six nets
were still over the antenna ratio. The routed layout has 8,144,536 um of
wire and 694,795 vias, nothing above Metal5.

The clean route before the antenna repair was not saved. The script now
saves it (``11_route_first``), repairs the remaining antennas with jumpers
only, which need no cell and no refill, and routes only the changed nets
again. The global route's antenna repair
keeps a ratio margin of 30% in place of 10%, so that more nets get their
diode before the fill goes in.
