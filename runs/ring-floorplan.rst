=====================================================
C2 and C3: Ring Floorplan and the Final Addition
=====================================================

Run G1 overflowed because the middle row of macros stood inside the core and
cut the west and east thirds of it for every vertical net. The macros were
moved to a ring along the core edges, with their pins toward the centre:
banks 0 and 1 in the north corners (R0), banks 2 and 3 upright on the west
and east edges (R90 and R270), and banks 4 and 5 in the south corners (MX).
The outline is unchanged. The upright macros' supply pins run east to west
on Metal4, so the core's TopMetal1 straps cross them with stacked vias, and
no core Metal5 strap runs over a macro.

Run C2 took the eleven-stage integrator of the first RTL through placement
and the tree on the ring. Placement repair ended at -0.260 ns on three
endpoints, all in the integrator's last stage. After the tree and repair,
setup missed by 0.288 ns at the slow corner.

::

   u_integ.scale_rows[43]/CLK             2.763
   _096378_/Y (sg13g2_xnor2_1)           10.033   0.053 pF, 0.557 ns slew
   _096381_/Y (sg13g2_o21ai_1)           10.722
   out_data[14]/D                        10.728   required 10.440, slack -0.288

The path holds the last carry-save level and the whole 36-bit addition of
``S`` * ``R`` before the output register. The addition was split over two
stages: the last carry-save level and the carry out of the low 20 bits, then
the sum of the upper 16 bits. The latency grew from 18 to 19 cycles, within
the limit of 20, and the video output gate now opens on a beat in the
integrator's fourth stage. The first bench run of the change failed seven of
eleven runs with beats shifted by one, since the gate still opened on the
third stage; the enable was moved and every run passed.

Run C3 is the changed RTL on the ring. Its figures are given in the following
table, beside C2.

============================== ============ ============
Figure                          C2           C3
============================== ============ ============
Logic cells after synthesis     48,686       48,521
Placed setup, slow (ns)         -0.260       +0.011
Setup after the tree, slow      -0.288       +0.008
Hold after the tree, fast       +0.035       +0.058
Hold buffers                    798          see log
============================== ============ ============

``scripts/measure_clock.tcl`` on the C3 database, with placement parasitics
at the slow corner, gives the insertion by region in the following table.

================ ========= ============ ============ =======
Region           Sinks     Insertion    Mean         Result
================ ========= ============ ============ =======
banks 0 to 5     756 each  2.466-2.724  2.497-2.703  2 of 6 at or over 2.7
integ            1,209     2.619-2.804  2.767        over
corr             751       2.813-2.998  2.942        over
vin              542       2.761-2.930  2.893        over
vout             927       2.826-2.833  2.829        over
cfg              370       2.754-2.901  2.883        over
core_clk domain            2.466-2.998               skew 0.532
cfg_clk domain             2.691-2.901               skew 0.210
================ ========= ============ ============ =======

Skew and the gated share (97.8%) meet their limits, and insertion misses the
2.7 ns limit by up to 0.30 ns. The tree builder reached the gates at the
centre of the core late (1.8 to 2.0 ns at the corr, vin, vout and cfg gates
against 1.05 to 1.5 ns at the bank gates), and the leaf trees below them add
0.7 to 0.9 ns. The root of ``cfg_clk`` was delayed by 0.98 ns to the mean of
``core_clk``, so that the paths between the domains see no skew from the
tree. A trunk that reaches the centre gates first is left for a later run.
