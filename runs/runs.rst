=====================================================
Mayon IRC Runs
=====================================================

1 Table of runs
===============

Every run that decided something is listed below, failed ones too. Timing is
at the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns setup
uncertainty; hold is at the fast corner. Before the clock tree the clocks are
ideal, so hold figures there only show what hold repair must do. Area is the
standard-cell area of the netlist after synthesis buffers are removed, and
the die is sized from it at 53% utilisation.

===== ============ ========= ============ ========= ========= ========== ======== ====== ==================
Run   Stage        NUM_BANKS Logic cells  WNS (ns)  TNS (ns)  Hold (ns)  Overflow DRC    Cell area (um2)
===== ============ ========= ============ ========= ========= ========== ======== ====== ==================
P1    Placement    8         86,528       -0.028    -0.11     -0.67      n/a      n/a    1,234,995
P2    Placement    8         59,778       -0.023    -0.023    -0.675     n/a      n/a    1,064,118
P3    Placement    6         48,686       -0.020    -0.037    -0.675     n/a      n/a    873,423
C1    Clock tree   6         48,686       +0.007    0.000     +0.045     n/a      n/a    873,423
G1    Global route 6         48,686       -1.161    -66.8     +0.015     39,981   n/a    873,423
C2    Clock tree   6         48,686       -0.288    -0.454    +0.035     n/a      n/a    873,423
P4    Placement    6         48,521       +0.011    0.000     -0.672     n/a      n/a    877,925
C3    Clock tree   6         48,521       +0.008    0.000     +0.058     n/a      n/a    877,925
R1    Global route 6         48,521       n/a       n/a       n/a        26,119   n/a    877,925
G2    Global route 6         48,521       -1.434    -10.1     +0.002     0        n/a    877,925
D1    Detail route 6         48,521       n/a       n/a       n/a        0        0      877,925
S1    Sign-off     6         48,521       -6.582    -5,799    -0.113     0        0           877,925
P5    Placement    6         48,521       n/a       n/a       n/a        n/a      n/a    877,925
P6    Placement    6         48,521       -2.726    -233.3    -0.673     n/a      n/a    877,925
P7    Placement    6         48,521       -15.093   -13,883   n/a        n/a      n/a    877,925
C4    Clock tree   6         48,521       +0.004    0.000     +0.046     n/a      n/a    877,925
G3    Global route 6         48,521       -0.878    n/a       -0.073     0        n/a    877,925
C5    Clock tree   6         48,521       +0.004    0.000     +0.048     n/a      n/a    877,925
G4    Global route 6         48,521       -0.132    -1.775    +0.120     0        n/a    877,925
C6    Clock tree   6         48,521       +0.004    0.000     +0.048     n/a      n/a    877,925
G5    Global route 6         48,521       n/a       n/a       n/a        0        n/a    877,925
P8    Placement    6         48,521       n/a       n/a       n/a        n/a      n/a    877,925
C7    Clock tree   6         48,521       +0.018    0.000     +0.046     n/a      n/a    877,925
G6    Global route 6         48,521       n/a       n/a       n/a        n/a      n/a    877,925
P9    Placement    6         48,521       n/a       n/a       n/a        n/a      n/a    877,925
P10   Placement    6         48,521       +0.011    0.000     -0.672     n/a      n/a    877,925
C8    Clock tree   6         48,521       +0.007    0.000     +0.048     n/a      n/a    877,925
G7    Global route 6         48,521       -0.801    n/a       -0.169     0        n/a    877,925
G8    Global route 6         48,521       -0.801    n/a       -0.169     0        n/a    877,925
G9    Global route 6         48,521       -0.801    n/a       -0.169     0        n/a    877,925
E9    Global route 6         48,521       -0.338    n/a       -0.253     0        n/a    877,925
E10   Global route 6         48,521       -0.880    n/a       n/a        0        n/a    877,925
V4    Global route 6         48,521       -0.075    -1.154    +0.088     0        n/a    877,925
P11   Placement    6         48,521       +0.011    0.000     -0.672     n/a      n/a    877,925
C9    Clock tree   6         48,521       +0.379    0.000     +0.138     n/a      n/a    877,925
G10   Global route 6         48,521       -0.135    n/a       +0.121     0        n/a    877,925
E13   Global route 6         48,521       -0.364    n/a       n/a        0        n/a    877,925
D2    Detail route 6         48,521       -2.437    -254.2    +0.001     0        0      877,925
X1    ECO          6         48,521       -1.047    n/a       +0.043     0        n/a    877,925
E14   Global route 6         48,521       -0.012    n/a       +0.121     0        n/a    877,925
S2    Sign-off     6         48,521       -3.171    -666.8    -0.009     0        0      877,925
C10   Clock tree   6         48,521       +0.393    0.000     +0.140     n/a      n/a    877,925
G11   Global route 6         48,521       -0.216    -1.256    +0.007     0        n/a    877,925
D3    Detail route 6         48,521       -0.328    n/a       +0.049     0        0      877,925
S3    Sign-off     6         48,521       -0.949    -323.2    +0.051     0        82,537 877,925
X2    ECO          6         48,521       -0.247    n/a       +0.051     n/a      n/a    877,925
E16   Clock tree   6         48,521       +0.393    0.000     +0.140     n/a      n/a    877,925
G12   Global route 6         48,521       -0.545    n/a       n/a        0        n/a    877,925
G13   Global route 6         48,521       -0.216    -1.256    +0.007     0        n/a    877,925
X3    ECO          6         48,521       -0.247    n/a       +0.051     n/a      n/a    877,925
D4    Detail route 6         48,521       -1.125    n/a       -0.039     0        0      877,925
X4    ECO          6         48,521       -1.125    n/a       -0.039     n/a      n/a    877,925
P13   Placement    6         49,364       +0.158    0.000     -0.678     n/a      n/a    895,357
C11   Clock tree   6         49,364       +0.402    0.000     +0.136     n/a      n/a    895,357
G14   Global route 6         49,364       +0.146    0.000     +0.121     0        n/a    895,357
D5    Detail route 6         49,364       -1.244    n/a       +0.080     0        0      895,357
S4    Sign-off     6         49,364       +0.002    0.000     +0.080     0        0      895,357
S5    Sign-off     6         49,364       +0.002    0.000     +0.080     0        0      895,357
C12   Clock tree   6         49,364       n/a       n/a       n/a        n/a      n/a    895,357
C13   Clock tree   6         49,364       n/a       n/a       n/a        n/a      n/a    895,357
P14   Placement    6         49,031       +0.146    0.000     -0.676     n/a      n/a    892,336
C14   Clock tree   6         49,031       n/a       n/a       n/a        n/a      n/a    892,336
C15   Clock tree   6         49,031       +0.364    0.000     +0.135     n/a      n/a    892,336
G15   Global route 6         49,031       +0.146    0.000     +0.064     0        n/a    892,336
D6    Detail route 6         49,031       -0.353    n/a       +0.020     0        0      892,336
X5    ECO          6         49,031       -0.005    n/a       +0.058     n/a      n/a    892,336
X6    ECO          6         49,031       -0.005    n/a       +0.058     n/a      n/a    892,336
S6    Sign-off     6         49,031       +0.063    0.000     +0.058     0        0      892,336
S7    Release      6         49,031       +0.063    0.000     +0.058     0        0      892,336
P15   Placement    6         49,031       -0.019    -0.019    -0.666     n/a      n/a    892,336
C16   Clock tree   6         49,031       +0.317    0.000     +0.130     n/a      n/a    892,336
G16   Global route 6         49,031       -0.082    -0.102    +0.116     0        n/a    892,336
C17   Clock tree   6         49,031       +0.407    0.000     +0.132     n/a      n/a    892,336
G17   Global route 6         49,031       -0.204    -1.105    +0.119     0        n/a    892,336
D7    Detail route 6         49,031       -0.230    n/a       +0.102     0        0      892,336
X7    ECO          6         49,031       +0.047    0.000     +0.083     n/a      n/a    892,336
P16   Placement    6         49,031       -0.019    -0.019    -0.666     n/a      n/a    892,336
C18   Clock tree   6         49,031       +0.407    0.000     +0.132     n/a      n/a    892,336
G18   Global route 6         49,031       -0.257    -2.028    +0.119     0        n/a    892,336
D8    Detail route 6         49,031       -0.397    n/a       +0.102     0        0      892,336
X8    ECO          6         49,031       +0.285    0.000     +0.095     n/a      n/a    892,336
S8    Sign-off     6         49,031       +0.285    0.000     +0.095     n/a      n/a    892,336
S9    Sign-off     6         49,031       n/a       n/a       n/a        0        n/a    892,336
S10   Sign-off     6         49,031       n/a       n/a       n/a        n/a      0      892,336
P17   Placement    6         49,031       -0.019    -0.019    -0.666     n/a      n/a    892,336
C19   Clock tree   6         49,031       +0.407    0.000     +0.132     n/a      n/a    892,336
G19   Global route 6         49,031       -0.257    -2.028    +0.119     0        n/a    892,336
D9    Detail route 6         49,031       -0.397    n/a       +0.102     0        0      892,336
X9    ECO          6         49,031       +0.285    0.000     +0.095     n/a      n/a    892,336
S11   Sign-off     6         49,031       +0.285    0.000     +0.095     0        0      892,336
S12   Sign-off     6         49,031       +0.285    0.000     +0.095     0        n/a    892,336
S13   Sign-off     6         49,031       +0.285    0.000     +0.095     0        0      892,336
S14   Release      6         49,031       +0.285    0.000     +0.095     0        0      892,336
W1    Power        6         49,031       n/a       n/a       n/a        n/a      n/a    892,336
W2    Power        6         49,031       n/a       n/a       n/a        n/a      n/a    892,336
W3    Power        6         49,031       n/a       n/a       n/a        n/a      n/a    892,336
S15   Sign-off     6         49,031       +0.285    0.000     +0.095     0        0      892,336
S16   Sign-off     6         49,031       n/a       n/a       n/a        n/a      n/a    892,336
S17   Sign-off     6         49,031       +0.285    0.000     +0.095     0        0      892,336
C20   Clock tree   6         n/a          -1.732    n/a       +0.137     n/a      n/a    n/a
C21   Clock tree   6         50,937       n/a       n/a       n/a        n/a      n/a    912,698
C22   Clock tree   6         50,937       n/a       n/a       n/a        n/a      n/a    912,698
C23   Clock tree   6         50,937       n/a       n/a       n/a        n/a      n/a    912,698
C24   Clock tree   6         50,937       n/a       n/a       n/a        n/a      n/a    912,698
C25   Clock tree   6         50,937       n/a       n/a       n/a        n/a      n/a    912,698
P18   Placement    6         50,937       +0.012    0.000     -0.670     n/a      n/a    912,698
C26   Clock tree   6         50,937       +0.329    0.000     +0.142     n/a      n/a    912,698
G20   Global route 6         50,937       n/a       n/a       n/a        0        n/a    912,698
G21   Global route 6         50,937       n/a       n/a       n/a        0        n/a    912,698
G22   Global route 6         50,937       -7.360    -693.7    -2.298     0        n/a    912,698
P23   Placement    6         50,937       +0.073    0.000     -0.662     n/a      n/a    912,698
C27   Clock tree   6         50,937       -2.176    -2.305    +0.140     n/a      n/a    912,698
G23   Global route 6         50,937       -2.980    -18.523   +0.015     0        n/a    912,698
P24   Placement    6         50,937       +0.007    0.000     -0.669     n/a      n/a    912,698
C28   Clock tree   6         50,937       +0.402    0.000     +0.142     n/a      n/a    912,698
G24   Global route 6         50,937       -0.041    -0.041    +0.120     0        n/a    912,698
D10   Detail route 6         50,937       +0.121    n/a       +0.064     0        0      912,698
X10   ECO          6         50,937       +0.115    0.000     +0.064     n/a      n/a    912,698
W4    Power        6         50,937       n/a       n/a       n/a        n/a      n/a    912,698
W5    Power        6         50,937       n/a       n/a       n/a        n/a      n/a    912,698
W6    Power        6         50,937       n/a       n/a       n/a        n/a      n/a    912,698
S18   Sign-off     6         50,937       +0.115    0.000     +0.064     0        0      912,698
S19   Sign-off     6         50,937       +0.115    n/a       +0.064     0        n/a    912,698
X11   ECO          6         50,937       +0.085    n/a       n/a        n/a      n/a    912,698
X12   ECO          6         50,937       +0.085    0.000     +0.095     n/a      n/a    912,698
X13   ECO          6         50,937       +0.085    0.000     +0.095     n/a      n/a    912,698
P25   Placement    6         n/a          +0.027    0.000     -0.666     n/a      n/a    n/a
C29   Clock tree   6         n/a          -0.982    -0.982    +0.134     n/a      n/a    n/a
G25   Global route 6         n/a          -0.793    n/a       n/a        n/a      n/a    n/a
C30   Clock tree   6         n/a          +0.324    0.000     +0.148     n/a      n/a    n/a
G26   Global route 6         n/a          +0.068    n/a       n/a        0        n/a    n/a
X14   ECO          6         n/a          +0.313    0.000     +0.086     n/a      0      n/a
X15   ECO          6         n/a          +0.312    0.000     +0.008     n/a      0      n/a
S20   Sign-off     6         n/a          +0.312    0.000     +0.008     0        0      n/a
S21   Sign-off     6         n/a          +0.312    0.000     +0.008     0        0      n/a
X16   ECO          6         n/a          +0.313    0.000     +0.025     n/a      0      n/a
S22   Sign-off     6         n/a          +0.313    0.000     +0.025     0        0      n/a
G27   Global route 6         n/a          n/a       n/a       n/a        0        n/a    n/a
G28   Global route 6         n/a          n/a       n/a       n/a        0        n/a    n/a
G29   Global route 6         n/a          n/a       n/a       n/a        0        n/a    n/a
G30   Global route 6         n/a          n/a       n/a       n/a        62       n/a    n/a
G31   Global route 6         n/a          n/a       n/a       n/a        25       n/a    n/a
G32   Global route 6         n/a          n/a       n/a       n/a        0        n/a    n/a
G33   Global route 6         n/a          -0.132    -1.207    +0.051     0        n/a    n/a
D11   Detail route 6         n/a          n/a       n/a       n/a        n/a      0      n/a
===== ============ ========= ============ ========= ========= ========== ======== ====== ==================

The DRC column of D1 is the router's own count, that of S1 the kit's deck.
P6 gives the best of its three variants; P5 stopped in the placer. G3 gives
the timing after antenna repair and before timing repair.
G5 stopped on EST-0104 in its timing repair, G6 was stopped in its 41st
congestion round, P9 gives only wire lengths (four repair variants without
timing repair), and G7 and G8 give the timing of their first route before
repair; G7 stopped on EST-0005, G8 was stopped in its fanout split and G9
in its timing repair. E9 and E10 give the timing before repair (E9 with the
tree's setup margin of 0.5 ns, E10 with lighter reservations; both were
stopped in their repair); V4 is the two-session route stage with the
reservations of E10, after repair. E13 gives the timing before repair (it
stopped on GRT-0232 in its repair). D2 gives the routed layout with
extracted parasitics before the ECO, and X1 the ECO's timing estimate
after its repair; X1 was stopped in its detailed route. E14 gives the
timing after its repair (it stopped on EST-0005 afterwards; E14b, its
second session again with the congestion fix, stopped with 3 congested
places after a full route of the repaired design). S2 is the
sign-off of D2 taken to a final layout by hand, without the ECO. G12
gives its repair's timing at 1.12 times the capacitance (it stopped on
GRT-0229 after the repair), X3 the ECO's estimate on D3's reloaded route
(stopped in its detailed route), and D4 the extracted timing of the
routed layout before its ECO, at 1.12 and 0.88 times the capacitance.
X4 is the ECO trial on D4's saved route (stopped in its detailed route), and
D5 the extracted timing of its routed layout before its ECO (after the ECO:
+0.002 ns setup). From P13 on, the synthesised area includes the bank
slices' copies of the broadcast registers; the logic cell count is the
floorplan's (49,364).
C12 and C13 are trials of the tree stage alone on P13's placement, read
on placement parasitics before repair (skew 0.238 and 0.280 ns, record
"C12 to S6", section 2); C14 is the tree stage on the new RTL, stopped
before its repair. D6 gives the routed layout's extracted timing before
the route stage's ECO (after it: -0.188 ns), X5 and X6 the first two
versions of the ECO round stage on D6's ECO result, and S6 and S7 the
final layout after the ECO round stage (``make signoff`` in a clean
checkout, and the release run), whose logic cell count is the
floorplan's.
The hold column of S1 is the worst of every mode and corner. The cell area
column gives the synthesised area; repair and the tree add to it
(2,182,303 um2 of cells and macros after C1, 2,208,802 um2 in the final
layout).

From P15 on, the stages before the route estimate wires with the values
fitted to extraction (``flow/layer_rc.tcl``), about 1.37 times the
capacitance of the platform's values that the earlier rows used, so their
slacks are lower for the same layout. G16 was stopped at the start of its
detailed route, since its clock reached 3.045 ns on the global route's
estimate. D7 gives the routed layout before the route stage's ECO, and X7
the layout after that ECO and the ECO round stage, which found nothing to
repair (its final layout is F2), on the project's own extraction with each
corner's capacitance scale; F2 was not run through the sign-off. P16 to
X8 are the flow of commit 0896925 (the global route's setup margin of
0.07 ns) from the floorplan on, whose final layout is F3; P16 and C18
repeat P15 and C17 exactly. S8 ran only the sign-off's parasitics, slack,
clocks, electrical and corners checks on F3, which all passed, and S9 its
routing, antenna, power, IR drop, placement, macro, grid, size and
structure checks, which passed too. S10 passed DRC and LVS on F3.
P17 to S12 are release 1.1's release run: the flow of commit 0896925 in a
clean checkout with an empty build folder, which repeated P16 to X8 and
F3 exactly. S11 is its whole sign-off (``make signoff``; every check
passed but the record, which still held release 1.0's figures, and of
the project's checks the formal window proof timed out) and S12
the record written on its layout (``--record --only
bench,size,placement,routing,power,slack,constrained,exceptions``). S13
and S14 are ``make signoff`` and the release run of the release commit
63acc5a on the same build, both SIGNOFF PASS.
W1 to W3 are the sign-off's power check alone on release 1.1's layout
with the testbench's interval run, in its burst window and its two idle
windows (``signoff/irc_interval.toml``; 131.25, 3.617 and 3.615 mW). S15
is ``signoff run signoff/irc.toml`` on the same layout with the testbench
of the interval run and the folded ``test=stream`` (commit c3775b1),
which failed only the record, since the interval run's window figures
were new. S16 recorded them (``--record --only bench``), and S17 is the
same sign-off again at commit c8035a3.

C20 to C26 and P18 to G22 are the root gates of ``rtl/irc.sv`` (commit
3be19e5 and later). C20 to C25 are the tree stage alone in the
development build, each read at the slow corner on placement parasitics:
C20 completed its repair (its setup figure is the wake path from
``vo_ready``, removed from the RTL after it), C21 was read before its
repair, and C22 to C24 were stopped after their first balance round; C25
was read before its repair. P18 to G22 are the release run of commit
e7c1469 (fast-forwarded to f583bb1) in a clean checkout with an empty
build folder. G20 and G21 stopped in the global route's slew repair on an
output port among the pins over the limit (STA-2200, then STA-0100), and
each fix to ``flow/pd_load.tcl`` ran the flow again from the floorplan
(P18 and C26 are the third run's). G22 gives the
repair's setup after its setup repair and the slow corner's hold before
repair; it was stopped in its hold repair (6,238 endpoints).
P23 to G23 are the release run of commit 669c471, with a partial
placement blockage in the corner between bank 2 and bank 4 (P23 and C27
were first run in a development build from the release run's
``5_ports`` database on four threads, with the same figures); C27's
setup figure is the video input's wake path to the core root gate before
any route-stage repair, and G23's is after its repair, with the trunk's
spines detoured round the centre. G23 was stopped in its detailed route.
P24 onwards are the release run of commit 65ebc21 in the same checkout
and build (placement at a target density of 0.56, no blockage); its
stages from the floorplan on ran again, since the density is a common
setting.
D10 is the routed layout before its ECO and X10 the final layout, both
on their own extraction; W4 to W6 are the interval run's burst, idle and
short idle windows on X10 (134.89, 0.8225 and 0.8230 mW); S18 is ``make
signoff`` on X10, which failed only the record (release 1.1's figures),
and S19 the record run of the same layout, not committed. X11 is the ECO
stage with its clock repeater, run on X10's route in a development build
(setup on the kept parasitics after the repeater); it was not signed
off. X12 is the same stage in the release build at commit ab2ae22, from
X10's route, with its final layout's own extraction; ``make
clock-final`` passed on it, and it was not signed off.
X13 is X12's layout (commit 6bef4f8) rebuilt in a build folder of its
own, with the same figures. P25 to X14 are the layout of the
configuration reset's synchronous clear (commits 2b22de9 and ad6d6b9): C29
and G25 before the wake buffers of the tree stage, which stopped on the
core root gate's enable, C30 to X14 with them; X14 is not signed off.
Their cell counts and areas were not read. X14's build was lost with its
machine; the flow of commit 7e7bfe7 built it again in a clean checkout
with the same figures and views. X15 is the ECO round stage of commit
d575524 and the stages after it on that build, which route the output
nets of the ECO stage's clock repeaters (left open in X11 to X14), and S20
its sign-off with the record (``signoff run --record``: SIGNOFF PASS, 30
checks); S21 is ``make signoff`` on it in a clean checkout of commit
7a6439c (SIGNOFF PASS, 31 checks; the project's ``clock`` and
``clock-final`` fail). K1 to K7 are runs of the reset path check and are given in
``reset-path-run.rst``. X16 is the ECO round stage of commit
1cc031c, which puts each clock repeater halfway along its net's global
route, and the stages after it, on a build of the flow of commit 3b5ce0d
made from an empty folder; S22 is its sign-off with the record
(``signoff run --record``: SIGNOFF PASS, 30 checks), and K8 the reset
path check on it. They are given in ``clock-repeater-run.rst``.
G27 to G29 are global routes of X16's route stage alone, on its
``10_grt_split``: the stage as it was (G27), with clock layers Metal2 to
Metal5 (G28) and Metal4 to TopMetal1 (G29); they give route lengths and
clock arrivals only. G30 to G33 route the clock trunk alone first and
hold its tracks while the other nets are routed: G30 and G31 ended
congested, G32 routed the trunk again in the repair's full route, and G33
is the route stage of commit a9d9f5f, with the timing after its repair.
D11 is its detailed route, with the router's own count; the ECO inside
the stage and the stages after it had not finished. They are given in
``trunk-route-run.rst``.

2 Records
=========

- ``first-synthesis.rst``: P1, the first synthesis and placement at eight banks
- ``size-and-banks.rst``: P2 and the choice of ``NUM_BANKS``
- ``placement-6-banks.rst``: P3, the placed design at six banks
- ``verification.rst``: B1, the testbench, coverage and mutants
- ``clock-tree.rst``: C1, the clock tree and its measurement
- ``global-route.rst``: G1, the first global route, which overflowed
- ``ring-floorplan.rst``: C2, P4 and C3, the ring floorplan and the final
  addition split over two stages
- ``global-route-2.rst``: R1 and G2, global routing on the ring
- ``detail-route.rst``: D1, the first detailed route
- ``signoff-1.rst``: F1 and S1, the final layout and the first whole sign-off
- ``placement-fences.rst``: P5 to P7, unit fences in placement, dropped
- ``clock-trunk.rst``: C4 to C6, the scripted clock trunk
- ``global-route-3.rst``: G3 and G4, the global route of the scripted trunk,
  and a first trial of the ECO stage
- ``route-closure.rst``: G5 to G9, P8 to P10, C7, C8, E9 to E12, V1, V3 and
  V4, the cause of G4's electrical misses and the route stage in two
  sessions
- ``closure-run.rst``: P11, C9, G10, E13, D2, X1, E14 and S2, the route
  stage of commit f0c8149 run to a clean detailed route, its extracted
  timing and clock, a first ECO on it, the global route without
  ``repair_design`` and a sign-off of the routed layout
- ``gate-buffer-run.rst``: C10, G11, D3, S3, X2 and E16, the clock gates' buffers,
  the heavier reservations, the antenna repair and ECO in the route's
  session, and the first whole sign-off of a layout that ``make`` built
  from the scripted trunk
- ``integrator-run.rst``: G12, G13, D4 and X3, the route stage made again
  with the ECO that extracts in a session of its own, the rebalance of
  the integrator's stages and D4's failing paths by startpoint
- ``broadcast-run.rst``: P13, C11, G14, D5, X4, S4 and S5, the bank
  slices' copies of the broadcast registers, the slew repair at the global
  route, the port buffer stage and the sign-offs of the final layout
- ``copy-gate-run.rst``: C12 to C15, P14, G15, D6, X5, X6, S6 and S7, the
  bank slices' copy gates, the gates beside their root buffers, the ECO
  round stage, and the sign-off and release of the final layout that
  ``make signoff`` built in a clean checkout
- ``corner-run.rst``: M1, P15 to X8, F2, F3 and S8 to S10, release 1.0's clock on the
  sign-off's parasitics, the wire estimates fitted to extraction and their
  correlation, the port registers beside their pins and the tree that
  starts each trunk span with its buffer
- ``release-1.1-run.rst``: P17 to S14, the release run of release 1.1,
  its sign-off, record and release
- ``interval-run.rst``: B2 and B3, the interval run with its burst and
  idle windows, the idle gate checks and the runs folded into
  ``test=stream``
- ``formal-timing.rst``: T1 to T4, the window proof's run time from
  pdr's anytime schedule, ten runs without it, and ten runs of the places
  and window proofs with both off and checked in the log
- ``interval-power.rst``: W1 to W3 and S15 to S17, burst and idle power
  of release 1.1's layout in the interval run's windows, the idle power by
  part, and the sign-off of that layout with the new testbench
- ``root-gate-run.rst``: C20 to C28, P18 to X12, W4 to W6, S18 and S19,
  the root gates, their tree, the placement density, and the release run
  of release 1.2 up to its power windows and sign-off, with the misses
  that kept it from a release
- ``root-gate-parts-burst.rst`` and ``root-gate-parts-idle.rst``: W4's and
  W5's power by part (generated)
- ``reset-path-run.rst``: K1 to K7, X13, P25 to X15, S20 and S21, the
  configuration reset's synchronous clear, the reset path check before and
  after it, the wake buffers of the tree stage, the route of the ECO
  stage's clock repeaters and the sign-off of the result
- ``clock-repeater-run.rst``: X16, S22 and K8, the ECO stage's clock
  repeaters halfway along the routed trunk nets, and the sign-off of the
  result
- ``trunk-route-run.rst``: G27 to G33 and D11, the trunk's detour round
  the centre of the core and the route stage that routes the trunk first
- ``signoff.csv``: the main figures of the last recorded sign-off run,
  written by ``signoff run --record``
