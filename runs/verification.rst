=====================================================
B1: Testbench, Coverage and Mutants
=====================================================

1 Runs
======

The testbench was run on the RTL at ``NUM_BANKS`` = 6. Every run is compared
beat by beat with the reference model, and the registers are read back
against it. In ``make bench`` two assertions bound into ``irc_integ`` also
check at each data beat that the slot and weights of its settings place are
unchanged at stage 1 (``weights_settled``), as is its reciprocal at the
stage 2 read (``reciprocal_settled``), and one bound into ``irc_corr``
checks in every cycle that each bank slice's copies of ``emit_valid``,
``emit_header`` and the word address equal the registers that they copy
(``copies_equal``).
The sign-off allows twelve runs, so the new run ``test=meets``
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

With the bank slices' own copies of the broadcast registers (design
review, section 5) the same three mutants survive the draw, now numbered
23, 109 and 110 (``irc_writer.sv`` line 122), in a run of ``signoff run
--only lock,design,bench,coverage,mutants`` on the working tree (186 s); the
proofs below keep the earlier numbers in their names.

Survivor 12 (``irc_clock_mux.sv`` line 13, the scan clock input of the cfg
root stuck at 1) is now caught by ``test=scan``, whose first read in scan
mode gets no response.

The other three survivors are proved equivalent to the original RTL at the
ports by formal proofs of the project's own, which ``make -f
tests/formal/formal.mk formal`` runs with SymbiYosys. The sign-off does not
read them, so it still lists the three, and its bars are met without them.
Each mutant is made by a sed script in ``tests/cases/formal`` from a copy
of one RTL file in ``build/formal``. It runs beside the original RTL in a miter
that starts in reset and asserts in every cycle that the outputs agree.
Every proof is unbounded, by PDR (``abc pdr``) or by k-induction on
``smtbmc z3``, and a cover run of each miter reaches the cases in question,
so that no proof holds only because its constraints shut them out. The
proofs and their times in one run of the target on the working tree are
given in the following table.

=================== ================================ ============== ====== =====
Task                Scope                            Method         Result Time
=================== ================================ ============== ====== =====
weights survivor_22 sweep weights and reciprocal     PDR            PASS   173 s
bank survivor_108   bank clock gate and ``irc_bank`` k-induction, 4 PASS   66 s
writer survivor_109 ``irc_writer``                   k-induction, 1 PASS   1 s
bank survivor_109   bank clock gate and ``irc_bank`` k-induction, 4 PASS   28 s
environment places  ``irc`` without register block   PDR            PASS   154 s
environment window  ``irc`` without register block   PDR            PASS   207 s
five cover runs     each miter                       BMC            PASS   39 s
=================== ================================ ============== ====== =====

The number after k-induction is its depth in cycles. The whole target took
674 s, one task at a time. PDR times vary from run to run: in two earlier
runs of the target, the three PDR tasks took 260 s and 78 s, 165 s and
321 s, and 65 s and 80 s.

Clock gates are kept. Yosys turns each gated clock into a clock enable
(``formalff -declockgate``), so that one step is one cycle of the root
clock, and a run fails if a latch is left over. The gate cell is modelled by
its function in the kit, a latch that is open while the clock is low
followed by an AND. The bank macro holds its output between reads, as the
kit model does, and its output starts equal in both slices. Its array is
left out: a read returns any word, the same in both slices for the same
address in the same cycle. That covers every content of an array that both
slices write alike, and the miter asserts that they do. A register that a
mutant leaves without reset starts at any value.

Survivor 22 (``capture_slot`` never reset) is proved on ``irc_sweep_weights``
and ``irc_reciprocal`` as ``irc_integ`` wires them. The stale slot reaches
``total_slot``, an output of ``irc_sweep_weights`` that differs from the
original while ``total_valid`` is low, and then the slots of the reciprocal
stages. The rest of ``irc_integ`` reads the two modules only through
``place_weights``, ``place_reciprocal`` and the two busy bits, and these are
compared. All inputs and the gate enable are free, so this proof needs no
constraint.

Survivor 108 (``sram_read`` never reset) is proved on one slice, the bank
clock gate and ``irc_bank`` as in ``g_bank``, under the constraints below.
The cover run shows the stale read of word 0 after a reset reaching the
read queue of the mutant. The next header clears the queue, and its read of
word 4 is captured before the window can take that word.

Survivor 109 needs two proofs. The writer proof shows that the mutant
differs only in ``write_next`` of bank 2, only by added ones, and only while
the slot at the writer names bank 2 as its write bank. The slice proof then
gives the second slice extra gate enables wherever the last constraint below
allows them. Without that constraint the induction does not close, because
an extra edge in a counted sweep can let the mutant issue a read one cycle
before the original does.

The slice proofs rest on the constraints in the following table. The first
follows from the structure of the core, and the environment check proves
the others on ``irc`` itself.

+------------------------------------------------+------------------------------------------------+-------------+
| Constraint on the slice inputs                 | Reason in the RTL                              | Proved by   |
+================================================+================================================+=============+
| They change only after a rising edge of the    | Every core register is clocked on the rising   | one-clock   |
| root clock, and the slice reset is the core    | edge of ``core_root`` or of a gated branch,    | model       |
| reset                                          | and ``core_rst`` is the ``in_reset`` register  |             |
|                                                | of ``irc_reset_sync``                          |             |
+------------------------------------------------+------------------------------------------------+-------------+
| In reset, ``emit_next``, ``emit_header_next``, | They come from registers of ``irc_lookahead``  | environment |
| ``emit_valid``, ``write_next`` and the slice's | and ``irc_writer`` that ``core_rst`` clears    | places      |
| ``write_valid`` are low                        |                                                |             |
+------------------------------------------------+------------------------------------------------+-------------+
| An emitted beat follows ``emit_next``, a       | ``emit_next`` is what ``emit_valid`` loads     | environment |
| header ``emit_header_next`` and a write of the | next, as ``write_next`` is for                 | places      |
| slice its ``write_next``, one cycle earlier    | ``write_valid``, and the corr gate stays open  |             |
|                                                | while either is pending                        |             |
+------------------------------------------------+------------------------------------------------+-------------+
| An extra enable of bank b comes only where the | A sweep never counts its own write bank, the   | environment |
| slot at the writer names b as write bank, and  | writer's slot follows the slices by three      | window      |
| then b was not counted at the last header, or  | cycles, and a settings place is not reloaded   |             |
| that header is at most two cycles old          | while a sweep still uses it                    |             |
+------------------------------------------------+------------------------------------------------+-------------+

The environment check runs ``irc`` in function, with ``scan_mode`` low and
every other port free. The register block is removed, so its settings are
free in every cycle, and the macros return any data. The places task proves
the second and third constraints together with lemmas on the settings
places: places are handed out in rotation, each is held until the header
after its own has left the integrator, and every header and beat on its way
to the slices carries the place of its sweep. The window task assumes these
lemmas, which the places task has proved on the same model, and proves the
last constraint.

``make -f tests/formal/formal.mk formal-fault`` runs the slice proof on a
mutant whose header loads the return flags with 10 in place of 11, so that
lane 0 of a bank that is not counted reads as quiet and the gating changes.
The proof fails in its base case at step 3, where the return flags differ,
and the target, which took 2 s, passes only on such a failure.

The constraints are proved in function only, since the environment check
holds ``scan_mode`` low. ``scan_en`` is free in every run. The proofs are of
the RTL at ``NUM_BANKS`` = 6. They supersede the earlier simulation check
of line 107 with a monitor bound into the design.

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
