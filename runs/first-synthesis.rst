=====================================================
P1: First Synthesis and Placement at Eight Banks
=====================================================

The first complete RTL was synthesised with ORFS at ``NUM_BANKS`` = 8 and the
ABC area script (``ABC_AREA`` = 1), then placed with the project's stages.

The netlist held 184,948 cells, of which 98,420 were buffers that ABC leaves
on almost every net. The floorplan removes them, which left 86,528 logic
cells (11,997 flip-flops) and 1,234,995 um2 of standard-cell area beside
1,200,819 um2 of macros. At 53% the die came to 2561.33 x 1829.52 um.

With ``repair_design`` alone the placed design missed by 12.8 ns, on chains of
``sg13g2_buf_1`` driving high fanout. Buffering for gain and then
``repair_timing`` brought it to a WNS of -0.028 ns (TNS -0.11 ns). The worst
path ran from the settings place number ``in_slot[0]``, whose fanout reaches
every product row of the integrator.

============================ ============ ============
Figure                       Before       After
============================ ============ ============
WNS, slow corner (ns)        -12.8        -0.028
TNS, slow corner (ns)        n/a          -0.11
Worst hold, ideal clock (ns) n/a          -0.67
============================ ============ ============

The logic count was 2.8 times the planned 31,000, which led to the changes in
``size-and-banks.rst``. Hold was not repaired, since clocks were ideal.
