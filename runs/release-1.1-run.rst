=====================================================
P17 to S14: Release 1.1
=====================================================

1 Scope
=======

This record covers the release run of release 1.1: the flow of commit
0896925 (the tree, wire estimates, port registers and margins of record
``corner-run.rst``) built by ``make signoff`` in a clean checkout whose
build folder was linked to an empty folder under ``/var/cache`` (runs P17,
C19, G19, D9 with the route stage's ECO, X9 and the sign-off S11), the
record of its figures (S12), and the sign-off and release runs of the
release commit on the same build (S13, S14). Placement and the tree ran
on eight threads, the route stage's sessions on eight, as in P16 to X8.

The checkout was cloned at commit 0896925 and fast-forwarded while its
build ran, each stage judged by the content stamps of its inputs: to
commit e525329 (records only) before the route stage, and to commit
9610ad4 before the views stage. The first start of the route stage ended
when the machine stopped during its ECO, before its stamp was written, so the
route stage ran again from its start; the stages before it were not run
again.

2 Stages (P17 to X9)
====================

Every stage repeated its run of the same flow in the development build
(P16 to X8, record ``corner-run.rst``, section 8):

========================================== ============ ===========
Figure                                     P16 to X8    P17 to X9
========================================== ============ ===========
Setup after placement, slow                -0.019 ns    -0.019 ns
Setup and hold after the tree              +0.407,      +0.407,
                                           +0.132 ns    +0.132 ns
Setup after the global route's repair      -0.257 ns    -0.257 ns
Hold after the global route's repair       +0.119 ns    +0.119 ns
Setup on the routed layout, before its ECO -0.397 ns    -0.397 ns
Setup after the route stage's ECO          +0.273 ns    +0.273 ns
Hold after the route stage's ECO           +0.095 ns    +0.095 ns
========================================== ============ ===========

The global route's repair logs of G18 and G19 differ only in their run
times, and the ECO round stage again found nothing to repair. The final
stage's slow-corner SPEF equals F3's line for line after its header, so
the final layout is F3's. The views stage ran with commit 9610ad4, whose
slow and fast SPEFs and Liberty views use the sign-off's parasitics
(capacitance times 1.12 and 0.88) in place of the views' own three-factor
scale of earlier releases; the abstract LEF is unchanged from release
1.0's, since the pins did not move.

3 Sign-off of the release run (S11, S12)
========================================

``make signoff`` (run S11) ran ``signoff run signoff/irc.toml`` on the
final layout: 30 checks passed, frozen, levels and faults had nothing to
judge, and the record failed, as it compared the layout with release 1.0's
``runs/signoff.csv``:

::

    FAIL  record       15 of 17 items passed, 0 s
            fail excepted_endpoints: 12, recorded as 8 (within 0.02)
            fail setup_slack_ns: 0.28522, recorded as 0.06282 (within 0.169)
    SIGNOFF FAIL irc (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

The four more excepted endpoints are the input pin of an antenna diode
(``ANTENNA_576``) that the route stage placed on the ``cfg_rst_n`` net,
which the reset's ``set_max_delay`` and hold ``set_false_path`` reach
beside the synchroniser's first stage; a timing query of both final
layouts (func mode, slow corner) found the synchronisers' first stages
alone on release 1.0's and the diode besides on this one. The
``exceptions`` check passed (every exception has a reason and matches a
path). ``runs/signoff.csv`` was then written on the same layout by
``signoff run signoff/irc.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` (run S12,
in a second checkout on the same build folder; all eight passed), and
committed with the views and the clock report (commit 058f407).

The sign-off's figures of S11 are given in the following table with
release 1.0's (S6).

========================== ============================ ============================
Figure                     Release 1.0 (S6)             Release 1.1 (S11)
========================== ============================ ============================
Setup, func, slow corner   +0.063 ns                    +0.285 ns (bank 3's
                                                        ``emit_valid`` into its
                                                        read queue)
Setup, shift, slow corner  +7.560 ns                    +7.605 ns
Hold, fast corner          +0.058 ns                    +0.095 ns in both modes
                                                        (``committed_window[0]``
                                                        into the scan input of
                                                        ``axi_rdata[4]``)
Cell area                  1,358,586 um2                1,372,018 um2 (67.9% of
                                                        the core with the macros)
Wire length                7,380,859 um                 7,261,512 um, 673,069 vias
Power (workload, typical)  108.45 mW, clock network     108.46 mW, clock network
                           38.68 mW, SRAMs 6.47 mW      38.73 mW, SRAMs 6.47 mW
Static IR drop             0.042% VDD, 0.039% VSS       0.048% (0.57 mV) VDD,
                                                        0.032% (0.39 mV) VSS
Sign-off's clock figures   latency 2.500 ns, skew       latency 2.208 ns, skew
                           0.490 ns, slew 123 ps        0.408 ns, slew 144 ps
                                                        (limit 150 ps)
Port skew, shift           not recorded here            0.184 ns (limit 1.2 ns)
DRC                        clean                        clean, 862 KLayout rules
                                                        in 2,566 s; density and
                                                        the SRAMs' inside not
                                                        checked
LVS                        clean, 169,871 instances     clean, 168,630 instances,
                                                        66,038 nets, 201 ports
========================== ============================ ============================

The clock slew at the sign-off's typical corner rose from 123 to 144 ps,
6 ps under its limit, at the integrator's registers; it was not looked
into further in this release.

Of the project's own checks in the same ``make signoff``, these passed,
each fault run failing as it must: ``bench``, ``check`` (floorplan, scan
chains 1,181 to 1,183 and 468), ``clock`` (the tree on the placement
estimate, core_clk 1.984 to 2.313 ns and scan_clk 1.955 to 2.319 ns
against 2.39 ns; the global route's estimate, core_clk 2.149 to 2.582 ns
and scan_clk 2.109 to 2.590 ns against 2.70 ns; slow corner),
``clock-final`` (section 4), ``top-metal``, ``scan-shift`` (all eight
chains), ``xcheck``, ``views-check`` and ``formal-fault``. ``formal``
failed: its window proof (``tests/formal/environment.sby``, the bank
slice constraints under the place lemmas) reached its 300 s time-out
undecided, on a machine with little other load, while every other proof
and cover passed. Run again alone on the same checkout it passed in
114 s; earlier passing runs took 73 and 189 s. ABC's pdr gives each
property a time limit of its own within a pass, so the proof's path and
run time vary on the same input. The window task's time-out was raised to
900 s, the places task's, and a time-out still fails the check; S13 runs
it again.

4 Clock on the sign-off's parasitics
====================================

``make clock-final`` on the final layout, each corner with its sign-off
parasitics and the constraints' 5% derates, gave the figures in the
following table (``doc/clock_report.rst`` has every region).

========== ====== ======== ================== =========
Clock      Mode   Corner   Insertion (ns)     Skew (ns)
========== ====== ======== ================== =========
core_clk   func   slow     2.082 to 2.476     0.394
cfg_clk    func   slow     2.050 to 2.228     0.178
scan_clk   shift  slow     2.053 to 2.481     0.428
core_clk   func   fast     0.909 to 1.143     0.234
cfg_clk    func   fast     0.903 to 1.006     0.103
scan_clk   shift  fast     0.905 to 1.146     0.241
========== ====== ======== ================== =========

The latest sink keeps 0.219 ns under 2.7 ns in both modes, against the
plan's margin of 0.10 ns; release 1.0 reached 2.780 ns in shift on the
same parasitics (run M1).

5 Port paths
============

``scripts/port_table.tcl`` on the final layout (each corner's sign-off
parasitics) gave the table below; slacks in nanoseconds, distances from
the pins' centre.

========== ====== ===== ========= ======== ====== ========== ========== ========== ==========
Group      Dir    Mode  Registers Mean um  Max um Setup slow Hold slow  Setup fast Hold fast
========== ====== ===== ========= ======== ====== ========== ========== ========== ==========
video_in   input  func  58        81       150    1.197      1.512      2.201      0.974
video_in   output func  58        81       150    2.086      0.508      2.372      0.259
video_out  output func  36        83       128    3.142      0.538      4.152      0.236
vo_ready   input  func  892       554      2,101  0.398      1.022      3.041      0.288
video_in   input  shift 58        81       150    22.242     0.697      23.206     0.195
video_in   output shift 58        81       150    23.100     0.522      23.426     0.237
video_out  output shift 36        83       128    22.056     0.552      23.105     0.215
vo_ready   input  shift 892       554      2,101  19.343     1.008      21.947     0.309
========== ====== ===== ========= ======== ====== ========== ========== ========== ==========

6 Release (S13, S14)
====================

The release commit 63acc5a adds to the layout's commit the records, the
views, the clock report, the pictures, ``runs/signoff.csv``, an empty
``signoff/pending`` and the window proof's longer time-out. On the same
build, with no stage run again, ``make signoff`` (S13) gave:

::

    PASS  drc          3 of 3 items passed, 2842 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS irc: 31 passed; not applicable: frozen, levels, faults

and ``signoff run signoff/irc.toml --release`` in a second checkout of
the same commit on the same build folder, with an output folder of its
own (S14, run beside S13), gave SIGNOFF PASS with the same 31 checks and
nothing open (DRC 1,267 s; the kit's extra rules are not run on a release
of over 10,000 cells). Every figure equals S11's and S12's. The project's
checks of S13 all passed, each fault run failing as it must, ``formal``
among them (window proof 147 s).

7 Not run or open
=================

Review finding V5 (power over an interval with its idle time) is open for
a later release. The DRC ran without the density rules, and the SRAM
macros were black boxes in DRC and LVS. No view of this release has been
read into a chip-level flow.

8 Changes from release 1.0
==========================

Each change of release 1.1 answers a finding of the review of release 1.0
(design review, section 6; record ``corner-run.rst``).

- V1, clock at the sign-off's corners. ``make clock-final`` and ``make
  clock-report`` read each corner's own extraction and name it and the
  derates in their headers. Release 1.0 reached 2.780 ns in shift there
  (run M1). The tree gives every clock pin the same port buffer, starts
  each trunk span with its buffer and passes over the single-load buffers
  under the bank gates. Plan section 8.5 keeps 0.10 ns under 2.7 ns on
  these parasitics and sets the tree stage's and the global route's own
  limits from the growth measured to the final layout.
- V2, estimates. The stages before the route estimate wires with per-layer
  and per-via values fitted to extraction (``flow/layer_rc.tcl``, generated
  by ``scripts/derive_layer_rc.py``). ``make correlation`` compares each
  stage's estimate of the worst 200 setup and hold endpoints and of the
  clock with the final extraction, and the global route's setup margin
  (0.07 ns) comes from that table.
- V3, port registers. ``flow/port_registers.tcl`` fixes the video port
  registers beside their pins before global placement.
- V4, test inputs. The project's own test inputs are in ``tests/cases/``.
- The views' slow and fast SPEFs and Liberty models use the sign-off's
  parasitics.

The RTL was frozen at commit 74bc59f, and three changes were made after
freeze, each for a report. The integrator's stages were rebalanced at the
same 19-cycle latency (merge commit dadb409), because S3's final layout
left the weighted sum at -0.267 ns while the two stages after it had 1.1
and 6.9 ns to spare. Each bank slice reads its own copy of the word
address, ``emit_valid`` and ``emit_header`` (commit d8fad8e), because on
D4's extracted layout 1,399 of 1,461 failing setup endpoints started at
those three registers. Each bank slice's copies are clocked by a copy gate
of its own (commit 73cd0d1), because on S5's final layout they set
core_clk's skew to 0.656 ns. At freeze the synthesised netlist had
877,925 um2 of standard cells (48,521 logic cells) and 900,614 um2 of
macros; with the three changes it has 892,336 um2 (49,031 logic cells at
the floorplan), in the frozen outline of 2190.89 x 1564.92 um.

Placement fences for the units were tried and dropped (P5 to P7), so the
clock taps follow the placement (design review, T4). The design is flat,
one level with no hardened partitions, so flat timing across a hierarchy
has nothing to judge.
