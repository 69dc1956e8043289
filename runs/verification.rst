=====================================================
B1: Testbench, Coverage and Mutants
=====================================================

1 Runs
======

The testbench was run on the RTL at ``NUM_BANKS`` = 6. Every run is compared
beat by beat with the reference model, and the registers are read back
against it. The first eleven runs were recorded by ``signoff run
signoff/irc.toml --only lock,design,bench,coverage,mutants`` from a fresh
clone, as CI runs it. The scan run was added later, and the figures below for
all twelve runs come from the same command on the working tree, where every
item passed. The runs are listed in the following table.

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
``test=scan``              PASS     both clock roots on ``scan_clk``, resets
                                    held off under ``scan_mode``
========================== ======== ==========================================

The workload run printed ``FIGURE cycles_per_sweep 1025`` and ``FIGURE
latency_cycles 19``. The twelve runs took 4.4 s together in the sign-off
run (``rtl_simulation_s``), of which the scan run took under 0.1 s.

Coverage passed the 90% bars, with 99.9% of lines and 99.1% of branches.

2 Scan run
==========

The functional clocks are stopped low after a falling edge of ``cfg_clk``,
``scan_mode`` is raised with every clock low, and ``scan_clk`` then runs at
40 ns. In scan mode the run reads ``ID`` and a staging register written
before the switch, writes and reads back ``WEIGHT0``, and sends a header with
four data beats. The header must leave 19 ``scan_clk`` cycles after it was
accepted, with its interval and offset. Each reset pin is then held low for
16 cycles, twice its minimum, and the staged values must be unchanged. A
second header must end the open sweep, whose four data beats then leave, and
``SHORT_SWEEPS`` must read 1. After ``scan_mode`` falls, both resets are
applied and a sweep at full rate is compared with the model.

``scan_en`` stays low throughout, so the flip-flops capture as in function
and the run means the same on a netlist whose scan chains are inserted. The
run needs the ``period_ns`` of ``scan_clk`` in ``design.json`` to be 40,
since the bench check compares each toggled clock with its stated period. It
was also run on copies of the RTL with a fault put in by hand, and failed on
each of them: the cfg root's scan clock input tied to 1, the core root's tied
to 1, and reset synchronisers that ignore ``scan_mode``.

3 Mutants
=========

The draw was the same before and after the scan run was added. Its results
are given in the following table.

=================== =============== ===============
Draw                Before, 11 runs After, 12 runs
=================== =============== ===============
all (30 mutants)    28 caught       29 caught
control (20)        18 caught       18 caught
=================== =============== ===============

Both bars were met before and after. The report of the later run ends as
follows::

    PASS  mutants      2 of 2 items passed, 236 s
        note: survivor 22 (all): rtl/irc_sweep_weights.sv:55: u_integ.u_weights.capture_slot is never reset
        note: survivor 108 (control): rtl/irc_bank.sv:300: g_bank[4].u_bank.sram_read is never reset
        note: survivor 109 (control): rtl/irc_writer.sv:107: 'beat_data & beat_index[0]' stuck at 1, in the logic of g_bank[2].u_bank.write_next

Survivor 12 (``irc_clock_mux.sv`` line 13, the scan clock input of the cfg
root stuck at 1) is now caught by ``test=scan``, whose first read in scan
mode gets no response.

The other three survivors change nothing that a port can show, by the
reasoning below. The sign-off's own proof left them undecided, and no other
formal proof was run, so they stay listed as survivors. Two of them rest on
the capture register of the bank slice, which is loaded at every clock edge
of the slice. It is read only when a read's data has just arrived, either
pushed into the read queue while ``capture_valid`` is set or taken by the
window bypass, which happens after the header's read of word 4 has been
captured. A stale value in it is therefore overwritten before any use.

- ``irc_sweep_weights.sv`` line 55, ``capture_slot`` never reset. The
  register is loaded at every integrator clock edge, in the same statement
  as ``capture_valid``, which is reset. It addresses ``place_weights`` only
  while ``capture_valid`` is set, and it passes on to ``total_slot`` and the
  reciprocal stages, where every use is qualified by the valid bit that
  travels with it. The first edge after a reset overwrites the old value
  while ``capture_valid`` is still low, so the old value is never used.
- ``irc_bank.sv`` line 300, ``sram_read`` never reset. The register keeps,
  through a core reset, the value that it had at the reset edge. A stale 1
  causes one read of word 0 after the release, because the address register
  is reset, and the word is captured and pushed into the read queue. After a
  core reset every bank is invalid, so the slice is not counted, no read is
  issued and the window does not move. The first header to reach the slice
  clears the queue count and drops reads in flight, and it arrives at least
  ten cycles after the port opens, when the stale read has long finished. A
  read leaves the memory unchanged.
- ``irc_writer.sv`` line 107, the enable term of bank 2 forced. The mutant
  reaches only the enable of bank 2's clock gate, so it adds clock edges to
  that slice and changes no data. The edges are added while the sweep at the
  writer has bank 2 as its write bank, which lasts until the next header
  reaches the writer, three cycles after it reaches the slice. Up to that
  header the slice is not counted, so at an added edge no read, write or
  window move is pending and every register holds its value. The exception
  is the capture register, which samples the macro output again. That output
  changes only on a read, and each read is followed by a capture, so the
  sample is unchanged except after a core reset, when it replaces the reset
  zero with data from before the reset. In the three cycles after the next
  header, the gate is open anyway for the header and its read of word 4.

The argument for line 107 was checked in a separate simulation of the twelve
runs, with a monitor bound into the design. The bench itself may not reach
inside the design, so the monitor is not part of it. At bank 2 the mutant
would add 16,129 clock edges, and no register would change at any of them.
At bank 0, the write bank that the settings places name after a reset,
10,885 of 41,550 added edges would change the capture register after a core
reset, and no other register. The twelve runs also pass on a copy of the RTL
with this enable term forced at every bank.

4 Gate-level runs
=================

All twelve runs passed on the current synthesised netlist from three random
starts and from all ones, in ``signoff run signoff/irc.toml --only gatesim``.
That netlist has no scan chains yet, so the scan run has not been tried on a
netlist with chains. The part for the final netlist did not run, because
there is no routed database.

5 Four-state check
==================

The four-state check (``make xcheck``) runs on the synthesised netlist,
because Icarus Verilog 13 does not elaborate several constructs of the RTL
(variable indices into unpacked arrays in ``irc_bank``, ``irc_corr``,
``irc_integ``, ``irc_lookahead`` and ``irc_reciprocal``). On the netlist of
run P3 no control output was unknown in 400 cycles after the resets, and on a
copy with the core reset tied off (``make xcheck-fault``) the outputs were
unknown from core cycle 9, as they must be.
