=====================================================
T1 to T4: Environment Proof Run Time
=====================================================

1 Cause
=======

The window task of the environment proof proves 39 assertions on ``irc``
with ABC's PDR, under the place lemmas that the places task proves. sby
starts pdr with its anytime schedule (``pdr -v -l``). Each property then
gets a time limit within a pass, a property that reaches it is retried in
the next pass with the clauses learned so far, and the limit is counted in
wall-clock time. Which property stops in which frame therefore depends on
the load of the machine, and so do the clauses, the number of passes and
the run time. The model itself does not change: the AIG of run S13 and of
run T1 are the same file (MD5 ``111ca34efd06c70bad361305b79e4aca``).

The first time-outs of two runs on that AIG already differ:

.. code-block:: text

   S13: Timing out on output 32 in frame 10 (retrying in next anytime pass).
   T1:  Timing out on output 30 in frame 11 (retrying in next anytime pass).

S13 took 7 passes and 45 time-outs, T1 6 passes and 38. S11, which failed
at its 300 s time-out, was still in its eighth pass at frame 34.

The time goes to outputs 32 to 38, the seven assertions of the write
look-ahead window (the emitted sweep's counted banks against its place,
and the window for each of the six banks). Every other output is proved
by frame 22. These seven time out in every pass and are proved together
only when the frames converge, in the last pass.

2 Fix
=====

The window task's engine is now ``abc pdr -l``. ABC's switches toggle, so
the second ``-l`` turns the schedule off, and pdr proves the 39 outputs in
one search with no limit of its own. That search is the same on every run.
Each of the ten runs in section 3 ended with the same counts and the same
inductive invariant, which pdr checks before it reports the proof:

.. code-block:: text

   Invariant F[24] : 3954 clauses with 0 flops (out of 477) (cex = 0, ave = 58.27)
   Verification of invariant with 3954 clauses was successful.  Time =     0.42 sec
   Block = 5132  Oblig = 11247  Clause =  9182  Call =252499 (sat=55.2%)  Cex =   0  Start = 806

The proof is still unbounded and covers the same assertions. The RTL and
``environment_check.sv`` are unchanged, and the places task keeps the
schedule. With one window assertion inverted in a copy (the counted banks
compared with ``!=``), the task failed with a counterexample at step 12
(``DONE (FAIL, rc=2)``).

The figures of the two settings are compared in the following table. T1
ran at a load average of 1 to 2, and its direct runs of pdr on the AIG
(``yosys-abc``) ran beside its sby runs.

================================== ========================= ===================
Figure                             Anytime schedule          Without it
================================== ========================= ===================
sby window task (s)                147 (S13), over 300       64 (T1), 66 to 80
                                   (S11), 77 (T1)            (T2)
pdr alone on the same AIG (s)      43.8 and 70.9 (T1)        51.8 to 54.6, four
                                                             runs (T1)
Passes and time-outs               vary from run to run      none
Window time-out (s)                900                       300
================================== ========================= ===================

3 Run Times
===========

The ten runs of T2 ran the window task as ``make formal`` does, five at a
time on the same checkout. Another sign-off ran on the machine, so the
one-minute load average was 8.2 to 15.3 during the first five and 15.1 to
16.9 during the second five, on 15 cores. The times are given in the
following table.

=== ============ ============
Run sby (s)      pdr (s)
=== ============ ============
1   78           71.6
2   80           73.9
3   77           71.9
4   79           73.6
5   79           73.5
6   68           62.5
7   77           71.2
8   74           69.2
9   66           60.5
10  70           65.2
=== ============ ============

The sby times are 66 s at least, 77 s in the median and 80 s at most.
Since the steps are fixed, the time changes only with the share of a core
that pdr gets. The time-out of 300 s is close to four times the slowest
run, and a time-out still fails the check.

4 Not Checked
=============

The places task keeps the anytime schedule and its time-out of 900 s. It
took 348 s in S13 and 187 s in T1. Without the schedule it took 274 s once
in T1, so it was left as it is. A weaker change of the window assertion
(``since_header <= 2'd1`` in place of ``2'd2``) was neither proved nor
refuted in six minutes (frame 69) and was stopped, so it is not known
whether that form holds.

5 Places Task Without the Schedule
==================================

The places task, left with the anytime schedule in section 4, now runs
``abc pdr -l`` as the window task does, and its time-out is 1000 s. T3 ran
the places task ten times, and T4 then ran the window task ten times on
T3's place lemmas. Both ran on the RTL of commit 1f3ab0e with the recipe of
``make formal``, in ten build folders, four proofs at a time:

.. code-block:: text

   for task in places window; do seq 1 10 | xargs -P 4 -I{} make --no-print-directory \
     FORMAL_WORK=build/formal-timing/{} build/formal-timing/{}/environment_$task.pass; done

The one-minute load average was 2.4 to 8.1 during T3 and 6.0 to 8.5 during
T4, on 15 cores, about four of it from these runs. Every run of a task
read the same AIG (MD5 ``dfb306c1a8a73ef7244b7f43bfe3d9b9`` for the places
task, and for the window task ``111ca34efd06c70bad361305b79e4aca``, the
file of T1) and ended with the same counts and invariant. The window
task's were those of section 2, and the places task's were:

.. code-block:: text

   Invariant F[43] : 8871 clauses with 0 flops (out of 477) (cex = 0, ave = 14.87)
   Verification of invariant with 8871 clauses was successful.  Time =     2.10 sec
   Block =29168  Oblig = 34243  Clause = 32252  Call =1099760 (sat=68.4%)  Cex =   0  Start =3539

The times are given in the following table, as sby's elapsed clock time
and the time with which pdr reports the proof.

=== ============ ============ ============ ============
Run T3 sby (s)   T3 pdr (s)   T4 sby (s)   T4 pdr (s)
=== ============ ============ ============ ============
1   265          262.2        68           64.9
2   270          266.1        68           64.4
3   266          262.5        66           62.1
4   264          260.7        65           61.4
5   253          249.4        62           58.5
6   249          245.4        60           57.0
7   248          244.9        60           57.7
8   253          249.8        62           59.3
9   259          256.2        59           55.8
10  258          255.0        57           54.0
=== ============ ============ ============ ============

The places task took 248 s at least and 270 s at most, close to the 274 s
of its one run without the schedule in T1. The window task took 57 to
68 s, against 66 to 80 s in T2 at a higher load. The time-out of 1000 s is
close to four times the slowest places run, as 300 s is for the window
task, and a time-out still fails the check.

Since sby adds its own ``-l``, ``formal.mk`` now writes the pass file of
either task only when sby passed and pdr's parameter line in the engine's
log (``engine_0/logfile.txt``) shows ``TimeMax = 0``. The line's
``SolveAll`` field reads ``no`` with and without the schedule, and
``TimeMax`` is the field that differs:

.. code-block:: text

   pdr -v -l      VarMax = 300. FrameMax = 10000. QueMax = 0. TimeMax = 879. MonoCNF = no. SkipGen = no. SolveAll = no.
   pdr -v -l -l   VarMax = 300. FrameMax = 10000. QueMax = 0. TimeMax = 0. MonoCNF = no. SkipGen = no. SolveAll = no.

The check was seen to fail twice. With the window engine set back to
``abc pdr`` (an edit that was not kept), sby passed the task in 109 s
with 7 passes and 42 time-outs (``DONE (PASS, rc=0)``), and the check
stopped it without a pass file:

.. code-block:: text

   environment_window: pdr ran with a time limit (anytime schedule) or printed no parameters
   make: *** [tests/formal/formal.mk:99: build/formal-fault/environment_window.pass] Error 1

A copy of a passing window log with the parameter line removed failed
with the same message. With the committed files,
``make build/formal/environment_window.pass`` then passed both tasks once
(places 271 s, window 62 s). ``make formal`` as a whole was not run, and
the other proofs are unchanged. A change of the RTL or of
``environment_check.sv`` changes both AIGs, so these times hold for commit
1f3ab0e only and are measured again with the command above.
