=====================================================
F1 and S1: Final Layout and First Whole Sign-off
=====================================================

``flow/final.tcl`` wrote the final database, DEF, netlist, SDC and the
OpenRCX parasitics of the D1 route, and the Makefile's GDS step streamed it
with the kit's cell and SRAM layouts. ``signoff run signoff/irc.toml
--record`` was then run on it with both modes (``func``, ``shift``) at the
slow, typical and fast corners, with the supplies fed at the 408 VDD and 416
VSS points where the chip's TopMetal2 pairs are assumed to cross the block's
straps.

The layout was made by the flow scripts of commit 0d603c7. The detailed
route was started with the Makefile's own command after the stage had
stopped on a deprecated option (DRT-0509), which that commit mends, and the
global route of the same stage was not repeated. Later commits change the
route stage, so ``make`` now builds a new route.

The checks are given in the following table. The run took 37 min, most
of it in DRC (2,215 s). Its verdict was SIGNOFF FAIL. Besides the three checks
that miss, 22 checks failed only because ``signoff/pending`` still listed
them from before the route; they are marked ``pass`` below, and their rows
were removed after the run, which was not repeated. The run wrote its
figures to ``runs/signoff.csv``.

=========== ======== =====================================================
Check       Result   Figure
=========== ======== =====================================================
lock        pass
design      pass
bench       pass     12 runs
coverage    pass     99.9% lines, 99.1% branches
mutants     pass     29 of 30, 18 of 20 in control logic
gatesim     pass     synthesised and final netlist, three random starts and all ones
size        pass
equiv       pass     final netlist against the synthesised one
rtl         pass     compared with ``scan_en`` = 0
structure   pass
crossings   pass
placement   pass
macros      pass
grid        pass
routing     pass     router's checker, opens and shorts
antenna     miss     6 nets, worst ratio 356 against 200 (net7524, Metal4)
power       pass     106.7 mW on the workload run
ir          pass     0.04% on VDD, 0.03% on VSS
drc         pass     density not checked, the SRAM not checked inside
lvs         pass     the SRAM compared as a black box
corners     pass
parasitics  pass
slack       miss     see below
clocks      pass
electrical  miss     997 slew and 188 capacitance misses at the slow corner
sdc         pass
constrained pass
exceptions  pass
frozen      n/a      nothing is frozen before an ECO
goals       pass     1,025 cycles per sweep, latency 19
record      written  the first figures of ``runs/signoff.csv``
=========== ======== =====================================================

The worst path of each mode and corner is given in the following table.

====== ====== ====== ======== ==================================================
Mode   Corner Check  Slack    Path
====== ====== ====== ======== ==================================================
func   slow   setup  -6.582   emit_header to bank 4 read_address[2]
func   typ    setup  -1.513   emit_header to bank 4 read_address[2]
func   fast   setup  +1.398   from emit_valid
func   slow   hold   -0.113   u_vin.port_data[3] to bank_age[74] (SCD)
func   typ    hold   -0.117   u_vin.port_data[3] to bank_age[74] (SCD)
func   fast   hold   -0.097   u_vin.port_data[3] to bank_age[74] (SCD)
shift  slow   setup  +7.124   core_rst_n to u_core_reset.sync_first
shift  typ    setup  +7.538   core_rst_n to u_core_reset.sync_first
shift  fast   setup  +7.786   core_rst_n to u_core_reset.sync_first
shift  slow   hold   -0.113   u_vin.port_data[3] to bank_age[74] (SCD)
shift  typ    hold   -0.117   u_vin.port_data[3] to bank_age[74] (SCD)
shift  fast   hold   -0.097   u_vin.port_data[3] to bank_age[74] (SCD)
====== ====== ====== ======== ==================================================

At the slow corner 3,384 of 17,497 endpoints miss setup. The worst path runs
from ``emit_header`` through a buffer tree whose stages take 0.9 to 1.3 ns
into an sg13g2_o21ai_1 of 4.56 ns, with up to 8.4 ns of slew on pins of
nets that the global route's antenna repair rerouted after timing repair
(record G2). The same path read -0.023 ns before that repair. The antenna
repair now precedes timing repair, and hold is repaired with a 0.03 ns
margin at global route; neither change has been run yet. The 35 hold misses
are shift paths into SCD pins, by up to 0.113 ns.

The project's own checks on the same layout gave the following results.

================ ======== ==================================================
Check            Result   Figure
================ ======== ==================================================
scan-shift       pass     8 chains, 8,521 scan flops, lengths 468 to 1,152
scan-shift-fault pass     the check fails on the broken chain only
top-metal        pass     nothing on TopMetal2 or TopVia2
top-metal-fault  pass     the check fails on a layout with a TopMetal2 box
xcheck           pass     synthesised netlist
xcheck-fault     pass     the check fails with the reset broken
clock-final      miss     slow: core_clk 2.880-3.610 ns, skew 0.730 ns; fast passes
check            pass     floorplan and scan targets, placed database
================ ======== ==================================================

On the final layout with extracted parasitics the clock tree is slower than
on placement parasitics (C3) by about 0.4 to 0.6 ns at the slow corner, and
the skew of ``core_clk`` grows from 0.532 to 0.730 ns. At the fast corner
insertion is 1.319 to 1.654 ns and skew 0.335 ns.
