=====================================================
B1: Testbench, Coverage and Mutants
=====================================================

1 Runs
======

The testbench was run on the RTL at ``NUM_BANKS`` = 6. Every run is compared
beat by beat with the reference model, and the registers are read back
against it. The sign-off allows twelve runs, so the new run ``test=meets``
took the place of the second random run, and ``test=random`` now makes two
passes, the first from seed 1 as before and the second from seed 2, with no
reset between them. The runs are listed in the following table, with the
results of ``signoff run signoff/irc.toml --only design,bench,coverage,mutants``
on the working tree, where every item passed.

=========================================================== ====== ============================================
Run                                                         Result Covers
=========================================================== ====== ============================================
``test=workload``                                           PASS   14 sweeps back to back, stagger, gating; the
                                                                   two figures below
``test=banks``                                              PASS   R6, R10, second review case 1
``test=gating``                                             PASS   R1, R9, thresholds at their edges
``test=flow``                                               PASS   R4, case 6, stalls and input gaps
``test=framing``                                            PASS   R8, case 5, stray beats, short sweeps
``test=config``                                             PASS   R7, case 2, SLVERR, strobes, commits around
                                                                   a header's loading edge
``test=resets +seed=1 +start=core +verilator+rand+reset+2`` PASS   R2, case 3, each reset alone and both in
                                                                   traffic, core reset alone at power-up
``test=resets +seed=2 +start=cfg +verilator+rand+reset+2``  PASS   As the run above, with the configuration
                                                                   reset alone at power-up
``test=crossings +verilator+rand+reset+2``                  PASS   Case 3, resets alone and together in each
                                                                   cycle of transfers
``test=meets``                                              PASS   Requests that meet on one register or
                                                                   resource (section 3)
``test=random +seed=1``                                     PASS   Mixed traffic, settings and resets, two
                                                                   passes
``test=scan``                                               PASS   Both clock roots on ``scan_clk``, resets
                                                                   held off under ``scan_mode``
=========================================================== ====== ============================================

The workload run printed ``FIGURE cycles_per_sweep 1025`` and ``FIGURE
latency_cycles 19``. The twelve runs took 6.1 s together in the sign-off run
(``rtl_simulation_s``) and 6.0 s in ``make bench``.

Every run holds both reset pins low from time 0 for exactly their minimum
length, 8 ``core_clk`` cycles and 8 ``cfg_clk`` cycles. A run given
``+start=core`` or ``+start=cfg`` instead resets the other domain first and
lets the named domain run from its power-up state, then resets it alone at
its minimum length. The three runs with ``+verilator+rand+reset+2`` start
every register from a random value, so each way of applying the
resets at power-up is tested from a random state.

Coverage passed the 90% bars, with 99.9% of lines and 99.4% of branches,
against 99.1% of branches before the new runs. The status reads during a core
reset in ``test=meets`` reach the masked read of ``SHORT_SWEEPS``, which no
run reached before. Two points are still not reached, the empty default of
the staging write's case in ``irc_cfg`` and one arm of the adder tree's row
count in ``irc_integ``.

2 Tests that the requirements name
==================================

The tests that the requirements ask for are given in the following table,
with the run and the part of it that holds each one.

================== ==================================== ==================================================
Run                Test                                 Part
================== ==================================== ==================================================
``test=resets``    Core reset alone in mid-traffic      Core reset with video and AXI transfers across it,
                                                        three rounds, the first at the minimum length
``test=resets``    Configuration reset alone in         Configuration reset with video at full rate and
                   mid-traffic                          AXI transfers held across it
``test=resets``    Video access in the first cycle      A header offered during the reset is accepted at
                   after a core reset ends              the first edge after the opening edge
``test=meets``     AXI access in the first cycle after  Status reads at every cfg edge around a core
                   a core reset ends                    reset, among them the first two after the opening
                                                        edge
``test=resets``    Video access in the first cycle      A header accepted at the first edge after the
                   after a configuration reset ends     configuration port opens loads the reset settings
``test=crossings`` AXI access in the first cycle after  A read and a write offered during the reset are
                   a configuration reset ends           accepted at the first edge after the opening edge,
                                                        in ``test=resets`` too
``test=resets``    Each reset alone at its minimum      ``+start=core`` and ``+start=cfg`` at power-up
                   length from a random start state     from random register values, and again in the
                                                        first round from a state left by random traffic
every run          Both resets together at their        At power-up in every run without ``+start``, from
                   minimum length from a random start   random values in ``test=crossings``, and after
                   state                                random traffic in ``test=resets``
``test=crossings`` Each reset alone in each cycle of a  Configuration reset in each cycle of an AXI write
                   transfer between clocks              and read and around a header's loading edge, core
                                                        reset in each cycle of a status read and of a
                                                        beat's pipeline
``test=crossings`` Both resets together in each cycle   Both asserted in the same cycle at 16 offsets
                   of a transfer between clocks         across a status read and a commit that reaches a
                                                        header
``test=workload``  Sustained workload for throughput    14 sweeps at full rate with status polling
                   and power
================== ==================================== ==================================================

3 Requests that meet
====================

Each rule of *Mayon IRC Ports and Registers*, section 5, and each reset rule
of its section 6 is checked by the run and part given in the following table.
The rules were read from the RTL and then checked on it.

========================================== ================== ==================================================
Rule                                       Run                Part
========================================== ================== ==================================================
Write and read of one register             ``test=meets``     Read sampled 2 edges before, at and 2 edges after
                                                              the write edge, 12 times
Commit and header                          ``test=config``    Commit at each edge from 4 before to 3 after the
                                                              loading edge
Header while the last beats are flushed    ``test=meets``     26 sweeps at full rate, each header after a gap of
                                                              0 to 25 cycles, every beat at 19 cycles and
                                                              compared with the model
Headers of short sweeps close together     ``test=meets``     12 sweeps of 14 data beats at full rate, and
                                                              sweeps of 0 to 3 beats back to back in
                                                              ``test=framing``
Core reset during an AXI transfer          ``test=crossings`` Core reset in each cycle of a status read
Configuration reset during an AXI transfer ``test=crossings`` Reset in each of 12 cycles of a write and of a
                                                              read
Commit and configuration reset             ``test=meets``     Commit write edge from 4 before to 4 after the
                                                              closing edge, the header loading at the reset edge
                                                              and one edge later
Core reset during a sweep                  ``test=crossings`` Core reset in each cycle of a beat's pipeline
Closing and opening edges (6.1)            every run          Ports judged closed from the closing edge and open
                                                              one cycle after the release edge
Status reads around a core reset (6.4)     ``test=meets``     Reads of the five status registers at every cfg
                                                              edge around 8 core resets
========================================== ================== ==================================================

Two of these rules were new. A commit whose write edge is the closing edge
of a configuration reset takes effect, because the slave's write qualifier
still sees the port open at that edge, but its ``axi_bvalid`` is never
presented. The bench applied a write only once it saw the response, so it
now applies every write whose write edge is at or before the closing edge.
The core also shows itself in reset to status reads one edge later than the
old sequence table said. A read sampled at the closing edge plus one still
returns the running value, and the reset values are returned from the closing
edge plus two to the opening edge plus one.

Every new test passed on the frozen RTL, so there is no listed miss.

3.1 Checks seen to fail
-----------------------

Each new check was run once with a deliberately wrong expectation or a
broken stimulus, chosen by the plusarg ``+wrong=NAME``, and failed. Each run
had the plusargs that design.json gives it, and none of those gives
``+wrong``. The cases are given in the following table.

================ ======================================== ====================================================
Name             Run and wrong input                      First error
================ ======================================== ====================================================
``read_edge``    ``test=meets``. A read at the write edge ``read of 0x034 sampled 0 edges from the write edge
                 is expected to return the written value  returned 0x40404040, expected 0xbfbfbfbf``
``flush``        ``test=meets``. A sweep's last beat is   ``sweep 1 beat 1023 (range cells 2046, 2047) left at
                 expected to wait for the next header     edge 1319, expected 1321``
``close_write``  ``test=meets``. The model drops a commit ``sweep 34 beat 0 (range cells 0, 1) taken at edge
                 whose write edge is the closing edge     36178: expected header 0 data 0x2fea443f flag 00,
                                                          seen header 0 data 0x28252f75 flag 11``
``status_edges`` ``test=meets``. The reset values are     ``0x040 sampled at edge 45007, closing edge 45006,
                 expected one edge early                  opening edge 45014: 0x00000001, expected
                                                          0x00000000``
``places``       ``test=meets``. Sweeps of 13 data beats  ``vi_ready low while the source runs at full rate``
                 are expected at full rate
``cfg_release``  The second ``test=resets`` run. A header ``header in the first cycle after the configuration
                 after a configuration reset is expected  reset: 0 beats gated, expected the set committed
                 to load the set committed before it      before the reset``
``short_reset``  ``test=crossings``. Both resets held for ``axi_awready 0 while the slave holds an address:
                 2 and 4 cycles instead of 8 and 16       0``
``short_start``  ``test=crossings`` with                  ``vi_ready not high one cycle after the core
                 ``+verilator+seed+4``. Power-up resets   registers left reset``
                 held for one cycle
================ ======================================== ====================================================

The last case depends on the random start. With one-cycle pulses the run
failed for Verilator seeds 4, 6 and 8 and passed for 1, 2, 3, 5 and 7. The
likely cause is that the synchroniser's reset flop starts set in those, which
resets the domain anyway, but this was not checked inside the design.

4 Scan run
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

5 Mutants
=========

The draw was the same for the three sets of runs. Its results are given in
the following table, where the last column is the present set of twelve runs.

=================== =============== =============== ===============
Draw                11 runs         12 runs, scan   12 runs, meets
=================== =============== =============== ===============
all (30 mutants)    28 caught       29 caught       29 caught
control (20)        18 caught       18 caught       18 caught
=================== =============== =============== ===============

The bars were met each time. The report of the present set ends as
follows::

    PASS  mutants      2 of 2 items passed, 410 s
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
runs with the scan run, with a monitor bound into the design. The bench itself may not reach
inside the design, so the monitor is not part of it. At bank 2 the mutant
would add 16,129 clock edges, and no register would change at any of them.
At bank 0, the write bank that the settings places name after a reset,
10,885 of 41,550 added edges would change the capture register after a core
reset, and no other register. Those twelve runs also passed on a copy of the RTL
with this enable term forced at every bank. Neither check was repeated with
the present runs.

6 Gate-level runs
=================

The earlier twelve runs, with the scan run and without ``test=meets``,
passed on the synthesised netlist and then on the final netlist, each from
three random starts and from all ones, the latter in the first whole sign-off
run (S1). The present set of runs, with the resets at their minimum length
from power-up, has not been run on a netlist yet. The next ``make signoff``
runs it on both.

7 Four-state check
==================

The four-state check (``make xcheck``) runs on the synthesised netlist,
because Icarus Verilog 13 does not elaborate several constructs of the RTL
(variable indices into unpacked arrays in ``irc_bank``, ``irc_corr``,
``irc_integ``, ``irc_lookahead`` and ``irc_reciprocal``). On the netlist of
run P3 no control output was unknown in 400 cycles after the resets, and on a
copy with the core reset tied off (``make xcheck-fault``) the outputs were
unknown from core cycle 9, as they must be.
