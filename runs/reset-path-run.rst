=====================================================
K1 to K7: Reset Paths Between the Domains
=====================================================

1 Finding
=========

The configuration reset cleared the staged and committed settings and the
commit's forwarding select (``commit_pending``) of ``irc_cfg``
asynchronously, through the ``cfg_clk`` reset network from the
synchroniser's ``in_reset`` register. The forwarding multiplexers after
them drive the core, which loads them at a header's loading edge, one
``core_clk`` period after the configuration domain's reset edge (*Mayon IRC
Ports and Registers*, sections 5 and 6.3). That path runs through the
cleared registers' RESET_B pins, and OpenSTA times no path through a clear
or preset pin unless ``sta_preset_clear_arcs_enabled`` is set, which no
constraint, flow script or check set. The only bound on it was the recovery
check at the ``cfg_clk`` registers, against the next ``cfg_clk`` edge
(16.94 ns). The simulations are zero-delay and could not show a late
clear.

The other direction is the core reset's clear of the status registers
(``sweeps``, ``short_sweeps``, ``stray_beats``, ``bank_*``, ``write_bank``),
which the configuration domain reads into ``rdata_q``. Those reads return
the reset values from one edge before the core's reset edge
(``core_in_reset``), but the paths through the clear pins were not timed
either.

2 Change
========

RTL (commits 3d8da80 and 2b22de9):

- ``irc_reset_sync`` gives a synchronous clear, ``~|request_history``
  outside ``scan_mode``: high before the reset edge, before every edge in
  reset and before the release edge, at which the registers on it already
  hold their reset values.
- The staged and committed sets and ``commit_pending`` take it in place of
  the asynchronous reset, so they hold their reset values at the same edges
  as before and change only at a ``cfg_clk`` edge. Every path from them to
  the core is then an ordinary path between the clocks, timed with one
  ``core_clk`` period.
- The clear is a wake term of the configuration root gate and opens the
  register file's gate through its test enable, so that the registers take
  it at every edge of a configuration reset, from any power-up state too,
  and the gate's enable pin stays on its enable register, where the tree
  stage and the power table by part look for it.
- The first version (3d8da80) took the clear from ``in_reset``'s next
  state. Synthesis then mapped that state as (``in_reset`` and not
  ``sync_second``) or (not ``in_reset`` and no request in the history),
  which keeps an unknown ``in_reset`` unknown with the pin held low, and
  ``make xcheck`` failed on the synthesised netlist: ``axi_bresp`` and
  ``axi_rresp`` unknown from core cycle 17, 2,495 unknown samples. The
  netlist of commit 6bef4f8 had passed only because ABC had chosen the
  inverted form. With the clear taken from the history alone the check
  still failed (the same mapping of ``in_reset``), so ``in_reset``'s next
  state is now written as ``~|request_history & ~(in_reset &
  sync_second)``. It equals the former choice on ``in_reset`` except one
  edge after a request seen at exactly three edges, a pulse shorter than
  the minimum of 8 cycles, which then leaves reset even if the pin falls
  again and enters it anew three edges later; the ports stay closed in
  between, since ``port_open`` follows the pin's history.

Checks of the RTL of commit 2b22de9:

================================== ============================== ==============================
Check                              Commit 6bef4f8                 Commit 2b22de9
================================== ============================== ==============================
``make bench``, twelve runs        Pass                           Pass, testbench unchanged
Lines, branches                    99.90%, 99.40%                 99.90% (961 of 962), 99.40%
                                                                  (334 of 336)
Mutants, control mutants           93.3%, 85.0%                   93.3% (28 of 30), 85.0% (17 of
                                                                  20), the same five survivors
``make formal``                    Pass                           Pass (places 669 s, window
                                                                  97 s, cover 124 s, on a loaded
                                                                  machine)
``make xcheck`` on the synthesised Pass                           Pass (fails at 3d8da80, see
netlist                                                           above); ``make xcheck-fault``
                                                                  fails its copy as it must
================================== ============================== ==============================

The coverage and mutant figures are those of ``signoff run signoff/irc.toml
--only lock,design,bench,coverage,mutants`` on commit 2b22de9's RTL, set
beside the figures that the same run gave in the root gates' record. No
mutant fell on the new clear; ``u_cfg.committed_weights[104]`` inverted was
caught by ``test=resets``. The places proof took 669 s and the cover run
124 s while two flow runs shared the machine, against 315 s and 83 s on the
root gates' RTL (time-outs 1,000 s and 300 s); the proofs take the same
steps on every run, so the time is the machine's load.

3 The check
===========

``scripts/check_reset_paths.tcl`` sets ``sta_preset_clear_arcs_enabled``
and, for each rule, finds the paths launched by the registers of one clock
that pass through any asynchronous pin of a register and end at an
endpoint of the other clock, the worst path to each endpoint. Before the
rules, each launching clock must reach at least one endpoint past an
asynchronous pin (recovery and removal checks, which end at the pin, do not
count), which shows that the arcs are traced. ``make reset-paths`` runs it
on the final layout in the functional mode with each corner's extracted
parasitics, setup at the slow corner and hold at the fast corner, with the
rules:

- ``cfg_clk>core_clk:none``: no such path may exist;
- ``core_clk>cfg_clk:masked``: such paths must exist, and with the mask
  register ``core_in_reset`` held at its reset value every path that is
  left must meet its required time; the figures without the mask are
  reported beside it.

The mask value ``reset`` (commit 7e7bfe7) holds the register's output pin
at the value that the register's own clear or preset gives it, read from
the cell's clear and preset arcs (role ``Reg Set/Clr`` in OpenSTA), and the
check stops with an error where that clear or preset pin is held inactive.
The kit's flip-flops only clear, so synthesis keeps ``core_in_reset``, which
resets to one, inverted (``core_in_reset$_DFF_PN1_`` on a
``sg13g2_dfrbpq`` cell): its Q pin carries the inverse, and its clear
gives 0. Runs K3 and K4 held that pin at 1, which is the core open, not the
state in which the core reset clears (see section 4).

The shift mode is not run: ``scan_mode`` holds both internal resets
inactive there, and every register is on ``scan_clk``.

With the clock given to ``find_timing_paths`` as ``-from``, this OpenSTA
found nothing after its first call in a session; the check therefore
starts the paths at the registers' clock pins (``all_registers -clock
NAME -clock_pins``).

``make reset-paths-fault`` runs the check on a netlist of the kit's cells
(``tests/cases/reset_paths/good.v``), whose mask register holds the inverse
and is cleared by the core reset as synthesis maps ``core_in_reset``, and on
bad inputs made from it. Results of commit 7e7bfe7:

=========== ======================================== ==================================================
Input       Made by                                  Result
=========== ======================================== ==================================================
good        as written, the timed rule               RESET PATHS PASS
clear_path  ``clear_path.sed``: the committed        FAIL on ``cfg_clk`` to ``core_clk``, 1 endpoint
            setting cleared through RESET_B
late        ``fast.sdc``: the clocks at a tenth of   FAIL on ``core_clk`` to ``cfg_clk``, 1 violated,
            their periods                            -0.454 ns
no_path     ``no_path.sed``: the status and mask     FAIL: ``core_clk`` reaches no endpoint past an
            registers without reset                  asynchronous pin, and the timed rule finds none
masked      ``fast.sdc``, the masked rule            RESET PATHS PASS, 0 endpoints left with
                                                     ``u_core_in_reset/Q=0 (its reset value)``
unmasked    ``unmasked.sed``: the read register      FAIL, 1 endpoint left, violated, -0.372 ns
            takes the status past the mask gate
inverted    ``fast.sdc``, the mask held at 1, the    FAIL, 1 endpoint left, violated, -0.454 ns
            opposite of its reset value
tied_mask   ``tied_mask.sed``: the mask register's   stops with an error: RESET_B is held at 1, so the
            clear tied high, mask value ``reset``    register never takes its reset value
=========== ======================================== ==================================================

4 Before and after
==================

Run K1 is the check on the synthesised netlist of commit 6bef4f8, the
design as it stood, and K2 on that of commit 2b22de9, both without a tree
or wires (every clock propagated through unbuffered nets), so their slacks
mean nothing and only their path counts are taken. X13 is the final layout
of commit 6bef4f8 rebuilt by ``make`` in a build folder of its own (eight
threads, fourteen for the route); its tree stage, setup (+0.085 ns) and
hold (+0.095 ns) equal run X12's, which it reproduces. K3 is the check on
X13 with its extracted parasitics, and K4 on X14, the final layout of the
change, both with the check of commit dface8a, which held the mask
register's Q pin at 1. Slow is setup at the slow corner, fast is hold at
the fast corner; the rule for ``core_clk`` to ``cfg_clk`` is the masked
one, and the figures without the mask are given beside it. Since that Q
pin carries the inverse of ``core_in_reset`` (section 3), the rows
"``core_in_reset`` high" of K3 and K4 in fact held ``core_in_reset`` low,
the core open, which is not a state in which the core reset clears: those
two rows describe no case of the design.

=============================== ====================== ====================== ========================
Figure                          K1 / K2 (synthesis)    K3 (X13, before)       K4 (X14, after)
=============================== ====================== ====================== ========================
``cfg_clk`` to ``core_clk``,    294 / 0 endpoints      294 endpoints, worst   0 endpoints (ok)
slow                                                   -1.739 ns (FAIL)
``cfg_clk`` to ``core_clk``,    n/a                    294 endpoints, worst   0 endpoints (ok)
fast                                                   +0.648 ns (FAIL)
``core_clk`` to ``cfg_clk``,    32 / 32 endpoints      32 endpoints, 18       32 endpoints, 32
slow, without the mask                                 violated, worst -0.944 violated, worst -4.075
                                                       ns                     ns
``core_clk`` to ``cfg_clk``,    n/a                    32 endpoints, worst    32 endpoints, 16
slow, ``core_in_reset`` high                           +0.378 ns (ok)         violated, worst -0.939
                                                                              ns (FAIL)
``core_clk`` to ``cfg_clk``,    n/a                    32 endpoints, worst    32 endpoints, worst
fast, ``core_in_reset`` high                           +1.276 ns (ok; the     +1.708 ns (ok; the same
                                                       same without the mask) without the mask)
Verdict                         n/a                    RESET PATHS FAIL at    RESET PATHS FAIL at
                                                       both corners           slow, PASS at fast
=============================== ====================== ====================== ========================

On X13 the worst path from the configuration reset runs from
``u_cfg_reset.in_reset`` through the ``cfg_clk`` reset tree, a cleared
register's RESET_B pin and the forwarding select into the weight table
index ``u_integ.u_weights.capture_index[15]``, 1.739 ns late at the slow
corner, one ``core_clk`` period after the reset edge: the case of a header
loading at the first edge after the reset edge, whose sweep would have
taken a mix of old and reset settings. The worst path from the core reset
without the mask runs through ``core_in_reset``'s own preset pin, which
sets a register that is already high, into ``axi_rdata[8]``, 0.944 ns
late.

K5 and K6 are the check of commit 7e7bfe7, which holds the mask register
at the value that its own clear gives it (``core_in_reset$_DFF_PN1_/Q=0``,
``core_in_reset`` high), on X13 and on X14, each corner in a session of its
own with the layout's extracted parasitics:

=============================== ========================== ==========================
Figure                          K5 (X13, before)           K6 (X14, after)
=============================== ========================== ==========================
``cfg_clk`` to ``core_clk``,    294 endpoints, worst       0 endpoints (ok)
slow                            -1.739 ns (FAIL)
``cfg_clk`` to ``core_clk``,    294 endpoints, worst       0 endpoints (ok)
fast                            +0.648 ns (FAIL)
``core_clk`` to ``cfg_clk``,    32 endpoints, 18 violated, 32 endpoints, 32 violated,
slow, without the mask          worst -0.944 ns            worst -4.075 ns
``core_clk`` to ``cfg_clk``,    0 endpoints left (ok)      0 endpoints left (ok)
slow, mask at its reset value
``core_clk`` to ``cfg_clk``,    0 endpoints left (ok)      0 endpoints left (ok)
fast, mask at its reset value
Verdict                         RESET PATHS FAIL at both   RESET PATHS PASS at both
                                corners                    corners
=============================== ========================== ==========================

With ``core_in_reset`` at its reset value, constant propagation through the
mapped read multiplexers blocks every path from the core reset to the 32
read data registers, on both layouts: no such path is left to time. The
worst path without the mask on X14 (-4.075 ns, into ``axi_rdata[19]``)
runs through the clear of ``core_in_reset``'s own register, which at that
moment already holds its reset value. The figure of K4 with the mask held
at 1 (16 of 32 endpoints violated, worst -0.939 ns into ``axi_rdata[24]``)
is, read again, the check's inverted input on the real layout, and it
fails as ``make reset-paths-fault``'s input ``inverted`` does.

K7 is the same check on X15, the final layout of commit d575524
(section 5), run by ``make reset-paths`` beside the sign-off S20: the
figures of K6 again at both corners (no path from ``cfg_clk``; without the
mask 32 of 32 paths violated, worst -4.075 ns at the slow corner, and
+1.708 ns at the fast corner; none left with the mask at its reset
value), RESET PATHS PASS.


5 Layouts of commits ad6d6b9 and d575524 (P25 to X15)
======================================================

The release checkout of commit 2b22de9, later ad6d6b9, ran the flow from
synthesis on eight threads (fourteen for the route). P25 is its placement
(setup +0.027 ns with ideal clocks, as P24's +0.007). C29 is its tree
stage before the change of commit ad6d6b9: repair stopped at -1.002 ns on
the core root gate's enable (-0.982 ns at the stage's end), a path that
zigzags across the die through weak gates on long nets (an o21ai_1 at
1.04 ns of slew on 0.068 pF); G25, its global route, stopped at -0.793 ns
there, and the run was stopped in its detailed route. The wake buffers of
commit ad6d6b9 (93 sg13g2_buf_8, one beside each driver over 0.35 ns of
slew in the root gates' enable cone) gave C30 +0.324 ns setup and
+0.148 ns hold at the fast corner, and G26 +0.068 ns after the global
route's repair (from -0.274 ns). X14 is the final layout: setup +0.313 ns
at the slow corner and hold +0.086 ns at the fast corner on its own
extraction (the flow's final report), with a clean detailed route.

X14's build was lost with its machine. The flow of commit 7e7bfe7, whose
stages are those of commit ad6d6b9, ran again from synthesis in a clean
checkout with an empty build folder, on the same thread counts: placement
(+0.027 ns, -0.666 ns hold), tree stage (+0.324 ns, +0.018 ns) and final
layout (+0.313 ns, +0.086 ns) repeated X14's figures, and the views that
it wrote equalled those written from X14 byte for byte.

On that layout the sign-off's routing check found three signal nets open,
the output nets of the ECO stage's three clock repeaters
(``eco_clock_repeater_015218``, ``_115219`` and ``_215220``, driving the
correlator's gate, the configuration stub and the integrator's gate), and
the views check found their drivers without parasitics. In the
``12_eco_hold`` database those nets had neither global route guides nor
wire: ``flow/eco_round.tcl`` opened the incremental global route after it
had inserted the repeaters, so the route never learnt of the new nets, and
the detailed route left them out without a message. Every earlier figure
of a layout with these repeaters (X11 to X14) was therefore read with
those nets unrouted. Commit d575524 opens the incremental route before the
repeaters go in and stops the stage if a net of a sized cell or a
repeater has no guides; on X14's ``12_eco_hold`` database that condition
holds for the three nets above (0 guides each, against 30 to 46 for the
repeaters' input nets).

X15 is the ECO round stage of commit d575524 and the stages after it, run
on a copy of that build: the same three repeaters, now routed, setup
+0.312 ns at the slow corner and hold +0.008 ns at the fast corner on its
own extraction (the flow's final report), a clean detailed route. With the
nets routed, ``make clock-final`` fails on X15 at the slow corner: the
integrator's registers reach 2.830 ns of insertion delay in the functional
mode (limit 2.7 ns) and 2.838 ns in shift, the domain skew is 0.671 ns
for ``core_clk`` and 0.792 ns for ``scan_clk`` (limit 0.6 ns), and the
repeater's output net leaves 0.318 ns of slew at the integrator's gate
(limit 0.300 ns). The fast corner passes. This is the integrator's trunk
net of X10 (2.774 ns and 0.478 ns without a repeater, record
``root-gate-run.rst``, section 6), which the repeater does not mend.

.. image:: reset-path-routed.png
   :alt: Routed layout X15

X15's final layout, drawn by ``flow/layout_image.tcl`` (the recipe of
``make image-final``, written to ``runs/reset-path-routed.png``): the six
macros along the core edges, the standard cells and their wires between
them, and the ports on the south and the side edges.

6 Sign-off
==========

S20 is ``signoff run signoff/irc.toml --record`` on X15, in the checkout
of commit d575524 with the views written from X15: SIGNOFF PASS, 30
checks passed (frozen, levels and faults not applicable, the record
written rather than compared), the kit's DRC deck in 2,316 s. Its
figures, now in ``runs/signoff.csv``: setup +0.312 ns, hold +0.008 ns,
113.92 mW at the typical corner, 7,723,560 um of wire, 111,884 cells
after synthesis. The project's own checks ran in the same build beside
it: every one passed, each fault run failing as it must, except ``make
clock`` and ``make clock-final`` (section 7); ``make reset-paths`` is K7.

S21 is ``make signoff`` in a clean checkout of commit 7a6439c, which
records S20, on the same build (its stages up to the GDS were current, the
views were written again and equalled the committed ones), in 4,261 s:
``signoff run signoff/irc.toml`` gave SIGNOFF PASS with 31 checks, the
record among them, compared with S20's figures. Of the project's own
checks every one passed, each fault run failing as it must (the places
and window proofs passed with pdr's schedule off, ``make reset-paths``
as K7), except ``make clock`` and ``make clock-final``, so ``make
signoff`` ended with an error.

CI's test command (``.ci/run``, which runs ``make ci``) passed in a clean
clone of commit 7a6439c with an empty HOME, in 841 s.

7 Not done
==========

- ``make clock-final`` fails on X15 at the slow corner on the
  integrator's trunk net (section 5), and ``make clock`` on the global
  route's estimate of the same nets (2.733 ns against 2.7 ns; five clock
  pins over 0.300 ns of slew, worst 0.431 ns). Both stand in
  ``signoff/pending``. The route of the integrator's trunk net round the
  centre of the die was not changed here.
- Hold at the fast corner is met by 0.008 ns on X15 (X14: 0.086 ns); the
  path was not read, nor why the routed repeater nets took the margin.
- The interval run's power windows were not run on X15.
- The formal proofs' times (places 669 s against a time-out of 1,000 s)
  were taken on a loaded machine; their spread on an idle one was not
  measured.
