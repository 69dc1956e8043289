=====================================================
P2: Size and the Number of Banks
=====================================================

The count of P1 came mostly from the bank slices (975 flip-flops each, of
which a four-word write queue took 292) and from the integrator (about 30,000
cells at eight banks, its products and the product ``S`` * ``R``). Three
changes followed.

- The bank's write queue was cut to two words, with the macro's data pins
  driven from the queue head, and reads were spaced so that two words always
  suffice (plan, section 5.2). The beat index that travelled through seven
  stages is now counted in the sweep writer.
- Synthesis uses the ABC speed script with Kogge-Stone adders in place of the
  area script. On one RTL at eight banks the area script gave 75,519 logic
  cells and a placed WNS of -0.585 ns (TNS -10.00 ns), Yosys's own script
  55,130 cells and -0.615 ns (TNS -36.75 ns), and the speed script 59,789
  cells and -0.520 ns (TNS -0.91 ns), all before the final repair settings.
- ``NUM_BANKS`` was set to 6.

With the first two changes the netlist at eight banks had 59,778 logic cells,
and placement reached a WNS of -0.023 ns (TNS -0.023 ns) on a die of
2471.36 x 1765.26 um. At six banks signoff's size check counts 48,686 logic
cells. Of the accepted counts of 6 to 10 banks, six comes nearest the planned
31,000, so ``NUM_BANKS`` is 6.

========== ============ ============ ============
NUM_BANKS  Logic cells  Flip-flops   Source
========== ============ ============ ============
8          86,528       11,997       P1, first synthesis
8          59,778       10,219       P2
6          48,686       8,427        P3, signoff ``size``
========== ============ ============ ============

The design stays 57% above the planned size at six banks. The integrator's
products and the reciprocal product are the largest part, and no further cut
was made without a change of the arithmetic that the specification defines.
