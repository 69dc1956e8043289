=====================================================
W1 to W3: Power over the Radar Interval
=====================================================

1 Scope
=======

Release 1.1's power figure, 108.46 mW (run S11), is the mean of the
full-rate workload, 14 sweeps back to back from empty banks. These runs
measure a steady-state burst and the idle block on release 1.1's final
layout (the build of runs P17 to X9, whose final SPEF equals F3's), with
the interval run of the testbench (``test=interval``, record
``interval-run.rst``). Each is the sign-off's power check alone, with the
configuration ``signoff/irc_interval.toml``, which includes
``signoff/irc.toml`` with its limits and sets the power run and window:

::

    signoff run signoff/irc_interval.toml --only power -D window=burst --out ...
    signoff run signoff/irc_interval.toml --only power -D window=idle --out ...
    signoff run signoff/irc_interval.toml --only power -D window=idle_short --out ...

The testbench was that of commit 30f1e1a, and ``tb/`` and
``design.json`` have not changed since. The three runs ran side by side,
about 270 s each. The power is read at the typical corner on the
sign-off's extraction of the layout, with activity from the final netlist
simulated without cell delays, so glitch power is left out (the check's
own note). The SRAMs use the kit's typical Liberty model, so their figures
are estimates.

2 Figures
=========

The sign-off's figures of the three windows are given in the following
table.

================================ ============ ============ ============
Figure                           W1 burst     W2 idle      W3 idle
================================ ============ ============ ============
Window (ns of the run)           66,311.6 to  75,222.1 to  134,952.5 to
                                 75,150.1     126,042.1    160,362.5
Window length                    8,838.5 ns   50,820 ns    25,410 ns
Energy (``workload_energy_nj``)  1,160.06 nJ  183.79 nJ    91.85 nJ
Mean power                       131.25 mW    3.6165 mW    3.6147 mW
Clock network                    43.64 mW     2.867 mW     2.867 mW
Sequential                       47.87 mW     0.734 mW     0.732 mW
Combinational                    27.59 mW     0.013 mW     0.013 mW
Macros (SRAMs)                   12.15 mW     0.002 mW     0.002 mW
Leakage                          0.024 mW     0.024 mW     0.024 mW
================================ ============ ============ ============

The two idle windows, 6,000 and 3,000 cycles long, differ by 0.05%, so
the idle power does not depend on the stretch's length, and the one status
read in each stretch adds nothing visible. The burst draws more than the
workload's mean (131.25 against 108.46 mW) because every bank is full and
read in it, while the workload starts from empty banks (SRAMs 12.15
against 6.47 mW).

The mean power over an interval T follows from the burst energy E, the
burst length t and the idle power P_idle (plan, section 10.1):

::

    P = (E + P_idle x (T - t)) / T,   E = 1,160.06 nJ, t = 8.8385 us, P_idle = 3.6165 mW

===================== ============
Interval T            Mean power
===================== ============
0.9 ms                4.870 mW
1.0 ms                4.745 mW
1.1 ms                4.642 mW
===================== ============

The three cycles between the end of the burst window and the start of the
idle window (record ``interval-run.rst``, section 1) are in neither figure.
At the idle power they would add well under 1 nJ.

3 Power by part
===============

``make power-parts`` sorts every instance of the layout into a part by
query (``scripts/power_parts.tcl``) and splits the sign-off's
``power/instances.tsv`` of each window by part (``scripts/power_parts.py``).
Both tables are in the plan, section 8.7, generated as
``power-parts-idle.rst`` and ``power-parts-burst.rst``. The largest parts of
the idle power are given in the following table.

============================================= ========== =========
Part (W2)                                     Power (mW) Share (%)
============================================= ========== =========
``core_clk`` trunk (78 buffers)               1.567      43.3
Video-in port and credit registers and tree   0.646      17.9
Gate enable registers and their delay chains  0.593      16.4
AXI channel registers and tree                0.474      13.1
``cfg_clk`` trunk                             0.132      3.7
Reset synchronisers                           0.123      3.4
Every gate with its closed leaf tree (17)     0.033      0.9
Leakage, SRAMs, ports, roots, rest            0.049      1.4
Total                                         3.617      100.0
============================================= ========== =========

The generated tables were later made again from the same inputs with the
part map of the root gates (``runs/root-gate-run.rst``), which splits the
video input's row into its port registers (0.240 mW) and its holding and
credit registers with the credit return (0.405 mW), and the reset
synchronisers by domain (0.093 and 0.029 mW); the totals are unchanged.

The ungated ``cfg_clk`` leaf tree has no row of its own. Its buffers are
counted with the registers that they clock, in the AXI channel row but
for one buffer and its load inverter in the reset synchronisers' row, and
the gated part is the cfg gate's row. Of the enable registers' 0.593 mW, 0.509 mW is in the 166 sg13g2_buf_2
buffers of the chains that delay their clocks to the leaves' mean
arrival, and 0.084 mW in the 17 registers. The plan's recovery (section
8.7) gates the trunk at each root while every region is idle, for an
estimated idle power of about 0.2 mW.

The script was seen to fail on two damaged copies of release 1.1's
workload table (``make power-parts-fault``: one gate's row removed, and the
``total_w`` column dropped), each naming what was wrong, and the burst
table of the workload adds up to the sign-off's 108.459 mW.

4 Sign-off with the interval run
================================

``signoff run signoff/irc.toml`` on release 1.1's layout with the new
testbench (run S15, commit c3775b1, the build of the release run) passed
30 checks, bench, coverage, mutants and gatesim among them, and failed the
record alone:

::

    PASS  gatesim      24 of 24 items passed, 540 s
    PASS  drc          3 of 3 items passed, 2450 s
    FAIL  record       16 of 17 items passed, 0 s
            fail listed: 6 figures are not in runs/signoff.csv (--record writes them): bench_burst_end_ns, ...
    SIGNOFF FAIL irc (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

The interval run's FIGURE lines become figures of the bench check, which
the record had not held. ``signoff run signoff/irc.toml --record --only
bench`` (run S16) added the six window figures to ``runs/signoff.csv`` and
kept the others (commit c8035a3, whose message calls it S16a). Every other
figure equals release 1.1's: setup +0.285 ns, hold +0.095 ns, 108.46 mW,
clock pin slew 144 ps, lines 99.90%, branches 99.40%, mutants 96.7% and
90.0% of control mutants, the same three survivors, 7.98 s of RTL
simulation for all twelve runs.

The same sign-off at commit c8035a3 (run S17, the record now holding the
window figures) gave:

::

    PASS  drc          3 of 3 items passed, 2246 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS irc: 31 passed; not applicable: frozen, levels, faults

5 Not run
=========

The windows were not measured at the slow or fast corner, and no glitch
power is included. The power of a deselected SRAM rests on the kit's
typical Liberty model alone.
