=====================================================
B2 and B3: Interval Run and Idle Gate Checks
=====================================================

1 Interval run
==============

The radar fires every 0.9 to 1.1 ms, and a sweep with its drain takes about
1,045 cycles (8.9 us), so the block idles for about 99% of each interval.
The testbench run ``test=interval`` gives the activity of both states for
power. It commits a working set, fills every bank with ``NUM_BANKS`` sweeps
back to back at full rate, and then sends single sweeps whose headers carry
the staggered, jittered intervals of the other runs (9,000, 10,000 and
11,000 +-40, in 0.1 us). Between these bursts the video source is silent
with its data lines held, the sink is always ready and the AXI port carries
one status read per idle stretch, as firmware polls. The stretches after
the banks are full last 1,500, 6,000 and 3,000 cycles. The simulated
stretch is shorter than a real interval, which is sound only if idle power
does not depend on its length, and the two lengths are there to show that.
During the first stretch firmware also writes ``HIT_THRESHOLD`` and commits
the same settings, so that the configuration gate opens once for each.

Every output beat is compared with the model as in the other runs, and each
beat's latency must be 19 cycles. Each burst must be accepted in 1,025
successive cycles from the edge after its header is presented, leave in
1,025 successive cycles, and integrate ``NUM_BANKS`` - 1 stored sweeps. The
back-to-back sweeps that fill the banks must be 1,025 cycles apart.

The run prints the windows for the power check in ns of simulation time.
A window that begins or ends at a header does so at the falling edge at
which the header is presented, half a cycle before the edge that accepts
it, because the port inputs already change a quarter cycle before that
edge. An idle stretch starts 8 cycles after the last output beat was taken.
By then the ``vout`` gate has passed its last edge and the beat's credit is
back in the input's count (three edges after it left), which the idle
checks of section 2 confirm. The figures of run B2 (``signoff run
signoff/irc.toml --only design,bench,coverage,mutants``, the same as
``make bench``) are given in the following table.

========================== ============ =================================================
Figure                     Value (ns)   Event
========================== ============ =================================================
``burst_start_ns``         66,311.6     Header of the first sweep after the banks are
                                        full presented (accepted 4.2 ns later)
``burst_end_ns``           75,150.1     Its last output beat taken by the sink
``idle_start_ns``          75,222.1     8 cycles later, nothing left in flight
``idle_end_ns``            126,042.1    Next header presented, 6,000 cycles after
``idle_short_start_ns``    134,952.5    8 cycles after the second burst's last beat
``idle_short_end_ns``      160,362.5    Next header presented, 3,000 cycles after
========================== ============ =================================================

The burst window is 1,043.5 cycles. The three cycles after ``burst_end_ns``
in which the ``vout`` gate passes its last edge and the credit returns lie
in neither window.

2 Idle gate checks
==================

``make bench`` binds ``irc_tb_idle_checks`` into ``irc``. While the
interval run's idle flag is set, from the start of an idle stretch to the
step that presents the next header, it checks 1 ns after every rising edge
of the core root that no core gate passed the edge (``vin``, ``corr``,
``integ``, ``vout``, every bank gate and every copy gate) and that every core
enable (``vin_active_next``, ``corr_active_next``, ``integ_active_next``,
``vout_active_next`` and ``bank_active_next``) is low
(``idle_gates_closed``). At every rising edge of the cfg root it checks the
configuration gate (``idle_cfg_gate``).

Each core enable is formed from beats, settings loads or bank accesses in
flight, and none of them is allowed while the block idles. The ``vout``
gate, which the plan keeps open while ``vo_valid`` is high, is no exception,
since ``vo_valid`` is low once the last beat has left. The configuration
gate's enable is ``write_now & (held_is_staging | held_is_commit)`` in
``irc_cfg``, so the gate opens for exactly one ``cfg_clk`` cycle, the one
after the write edge of a write to a staging register or of a commit
(``CONTROL`` bit 0 with ``axi_wstrb[0]``), when the register file takes the
held value. Reads, and writes to any other address, never open it, because
the AXI channel and read data registers are ungated. The check finds that
write edge from the AXI ports alone: the gate's enable may be high only
after the edge at which the slave holds the address and data of such a
write with no response yet, and its gated clock only two edges later.

The checks count the cycles that they judged, and the interval run fails
when the checks are bound and the counts differ from its own (10,511 idle
cycles and 2 configuration gate cycles in B2), so that an idle flag that
never rises cannot pass unseen.

3 Checks seen to fail
=====================

Each new check was seen to fail on a bad input, as given in the following
table.

======================== ================================ ==================================================
Check                    Bad input                        Result
======================== ================================ ==================================================
``idle_gates_closed``    ``make bench-idle-fault``: the   ``Assertion failed in
                         enable of bank 0's gate held     irc_tb.dut.idle_checks.idle_gates_closed: idle
                         high on a copy of ``irc.sv``     gates: open while the block idles: bank 0 gate``
                         (``tests/cases/bench``)          at 53,519 ns, in the first idle stretch. The
                                                          target passes. ``test=workload`` and
                                                          ``test=stream`` pass on the same copy
``idle_gates_closed``    The idle stretch started at the  ``idle gates: open while the block idles: vout
                         edge of the last output beat     gate``, its last edge
                         (settle of 0 cycles), by hand
``idle_cfg_gate``        The configuration gate's enable  ``idle gates: configuration gate 1, enable 0 while
                         also raised by a read handshake, the block idles, register write 0`` at the status
                         on a copy of ``irc.sv`` by hand  read of the first idle stretch
Idle cycle count         ``+wrong=idle_flag``, the flag   ``interval: the idle gate checks saw 0 cycles and
                         never raised                     0 configuration gate cycles, expected 10511 and
                                                          2``
``bench-idle-fault``     Built without the idle checks    The interval run passes and the target fails
======================== ================================ ==================================================

A settle of 1 cycle already passes, so the 8 cycles of section 1 leave 7
cycles of margin.

4 Runs folded
=============

The sign-off allows twelve runs, so ``test=flow`` and ``test=framing``,
both about the stream's framing and flow control, are one run,
``test=stream``. It runs the flow sequence, resets both domains together at
the configuration reset's minimum length, waits for the same ``cfg_clk``
phase at which the run began and restores both random sources to their
state after power-up, so the framing sequence sees the stimulus that its own
run gave it. ``test=stream`` accepted 22,399 beats, compared 22,079 output
beats and refused 7,674 cycles, the sums of the two runs in release 1.1's
sign-off.

5 Coverage, mutants and gate level
==================================

The function checks of B2 against release 1.1's release run (S14) are
given in the following table.

======================== ============= ============= =======================================
Figure                   S14           B2            Note
======================== ============= ============= =======================================
Lines                    99.90%        99.90%        961 of 962, ``irc_cfg.sv`` line 320
Branches                 99.40%        99.40%        334 of 336
Mutants                  96.7%         96.7%         29 of 30, survivor 23
Control mutants          90.0%         90.0%         18 of 20, survivors 109 and 110
Simulation of all runs   8.6 s         7.7 s         ``rtl_simulation_s``
======================== ============= ============= =======================================

Every mutant has the same verdict as in S14. The runs that caught them
first changed, since ``test=framing`` no longer exists.

Run B3 (``signoff run signoff/irc.toml --only gatesim``) judged the twelve
runs on release 1.1's synthesised and final netlists, whose RTL is the
RTL of this record: 24 of 24 items passed, each run from three random
starts and from all ones. The interval run printed the figures of section 1
in all eight of its runs.

6 Times and what was not checked
================================

``make bench`` took 5.3 to 9.8 s for all twelve runs on a machine running
other jobs, the interval run 0.27 to 0.38 s of it, and the sign-off's bench check 46 s
with its build. The power of the windows was not measured in these runs,
since the configuration's power check reads ``test=workload``. Runs W1 to
W3 measured it with a configuration of their own (record
``interval-power.rst``), and the two idle stretches agree within 0.05%. The
configuration gate's allowance is
exercised only by the two writes of the first idle stretch, which lies
outside the figures' windows.
