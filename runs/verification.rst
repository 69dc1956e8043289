=====================================================
B1: Testbench, Coverage and Mutants
=====================================================

The testbench was run on the RTL at ``NUM_BANKS`` = 6 by ``signoff run
signoff/irc.toml --only lock,design,bench,coverage,mutants``, from a fresh
clone as CI runs it. Every run is compared beat by beat with the reference
model, and the registers are read back against it.

========================== ======== ==========================================
Run                        Result   Covers
========================== ======== ==========================================
``test=workload``          PASS     14 sweeps back to back, stagger, gating;
                                    the two figures below
``test=banks``             PASS     R6, R10, second review case 1
``test=gating``            PASS     R1, R9, thresholds at their edges
``test=flow``              PASS     R4, case 6, stalls and input gaps
``test=framing``           PASS     R8, case 5, stray beats, short sweeps
``test=config``            PASS     R7, case 2, SLVERR, strobes, collisions
``test=resets +seed=1``    PASS     R2, case 3
``test=resets +seed=2``    PASS     R2, case 3
``test=crossings``         PASS     case 3, resets in each cycle of transfers
``test=random +seed=1``    PASS     mixed traffic, settings and resets
``test=random +seed=2``    PASS     mixed traffic, settings and resets
========================== ======== ==========================================

The workload run printed ``FIGURE cycles_per_sweep 1025`` and ``FIGURE
latency_cycles 18``. The eleven runs take about 5 s together.

Coverage passed the 90% bars on lines and branches. The mutant draw passed
both bars. Four mutants survived and are listed here as weaknesses of the
bench, since no better test was written for them yet:

- ``irc_clock_mux.sv`` line 13, the scan clock input of the cfg root stuck at
  1. The bench never runs ``scan_mode``.
- ``irc_sweep_weights.sv`` line 55, ``capture_slot`` never reset. The register
  is loaded before any use, so the bench cannot see its reset value.
- ``irc_bank.sv`` line 300, ``sram_read`` never reset. An SRAM read in the
  first cycle after reset goes unnoticed.
- ``irc_writer.sv`` line 107, the write of every other beat forced on every
  beat. The extra writes put half-assembled words into the bank, which the
  full word overwrites one beat later, before any read.

The four-state check (``make xcheck``) runs on the synthesised netlist,
because Icarus Verilog 13 does not elaborate several constructs of the RTL
(variable indices into unpacked arrays in ``irc_bank``, ``irc_corr``,
``irc_integ``, ``irc_lookahead`` and ``irc_reciprocal``). On the netlist of
run P3 no control output was unknown in 400 cycles after the resets, and on a
copy with the core reset tied off (``make xcheck-fault``) the outputs were
unknown from core cycle 9, as they must be.
