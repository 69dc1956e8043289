=====================================================
X16 and S22: Clock Repeaters Along the Routed Trunk
=====================================================

1 Finding
=========

Both modes' constraints limit the slew on every clock path to 0.300 ns
(``set_max_transition -clock_path``). On layout X15 (commit d575524) two
pins were over that limit at the slow corner, in the functional and the
shift mode alike:

- ``integ_enable_clock_013229/A``, 0.3183 ns
- ``u_gate_integ.u_icg/CLK``, 0.318 ns

These are the loads of the repeater that the ECO round stage had put on
the integrator's trunk net, ``core_clk_trunk_integ_1_out``. The sign-off's
electrical check holds each pin to its Liberty limit, not to the SDC's
clock-path limit, so it passed (S20, S21); ``make clock-final`` failed on
them, beside the integrator's insertion delay and the domain skew.

2 Cause
=======

The build of this record ran the flow of commit 3b5ce0d from an empty build
folder (synthesis to the route stage; those stages are the same as X15's).
The route stage's global route ``10_grt`` takes the trunk nets that leave
the foot of the spine at (1,100, 43) um northward round the channel
between banks 4 and 5 above the roots: east along the south edge to x =
1,386 um, beside bank 5's west edge, north there and back west above it.
The route's length below is the guides walked from the driver to the box
farthest along them, as the ECO stage now reads it:

=============================== ========== ========== ==================
Net                             Pin span   Route      Slew at its loads,
                                (um)       (um)       before the ECO
                                                      stage (ns)
=============================== ========== ========== ==================
``core_clk_trunk_integ_1_out``  993        1,562      0.383
``cfg_clk_stub_cfg_1_out``      821        1,606      0.388
``core_clk_corr_balance_1_out`` 788        1,505      0.360
=============================== ========== ========== ==================

The slews are those of the ECO round stage's own log, on the route stage's
extracted parasitics at the slow corner. The ECO stage of commit d575524
put each repeater halfway between the net's driver and its loads' centre:
for the integrator's net that is (1,125, 503) um on X15, in the centre of
the die and some 300 um west of the route above. Each half then had to be
routed again through the congestion that the first route had gone round,
and the repeater's output net left 0.318 ns at its loads. X15's build was
not kept, so the route of its halves was not read again here.

Other trunk nets are routed round the same channel without reaching the
limit (``core_clk_trunk_vout_1_out``: 509 um of span, 958 um of route).

3 Change
========

``flow/eco_round.tcl`` now puts each clock repeater halfway along the
net's global route. The guides are taken as boxes, joined where they
touch whatever their layer, and walked between box centres from the box
nearest the driver to the box farthest along the route; the point halfway
along is moved along the route, 5 um at a time either way, until it lies
15 um clear of every macro. The nets over the limit and their points are
read before the incremental global route opens; the repeaters go in once
it is open, as before. Each half then starts with about half of the routed
wire, and with the resources that the old route frees.

4 Result (X16)
==============

X16 is the ECO round stage of this change and the stages after it (final,
GDS, views), run with ``make views`` on the build of section 2, on
fourteen threads for the stage's route. The stage inserted three
repeaters; the later ECO round found nothing to repair.

=============================== ====================== ==================== =========================
Net                             Point on the route     Repeater, legalised  Route of the two halves
                                (um)                   (um)                 on X16 (um)
=============================== ====================== ==================== =========================
``core_clk_trunk_integ_1_out``  (1,426.0, 506.8)       (1,419.8, 516.0)     907 and 828
``cfg_clk_stub_cfg_1_out``      (1,448.6, 419.9)       (1,465.4, 440.4)     907 and 961
``core_clk_corr_balance_1_out`` (1,424.7, 393.3)       (1,376.2, 395.1)     770 and 832
=============================== ====================== ==================== =========================

On the stage's extracted parasitics at the slow corner the integrator's
gate and its enable register's clock buffer read 0.196 ns (X15: 0.318 ns),
the correlator's 0.196 and 0.197 ns, the configuration stub's next buffer
``cfg_clk_stub_cfg_2/A`` 0.289 ns, and the repeaters' inputs 0.132 to
0.222 ns.

``make clock-final`` on X16, each corner on its own sign-off parasitics:

========== ====== ======== ================ ============ ===================================
Clock      Mode   Corner   Latest sink (ns) Skew (ns)    Worst clock-path slew
========== ====== ======== ================ ============ ===================================
core_clk   func   slow     2.795            0.643        0.299 ns, 0 pins over
cfg_clk    func   slow     2.474            0.439        (as above)
scan_clk   shift  slow     2.803            0.757        0.299 ns, 0 pins over
core_clk   func   fast     1.308            0.385        0.213 ns, 0 pins over
cfg_clk    func   fast     1.159            0.300        (as above)
scan_clk   shift  fast     1.311            0.448        0.213 ns, 0 pins over
========== ====== ======== ================ ============ ===================================

The worst pin at the slow corner is ``clkbuf_0_bank2_gate_drive_out/A``,
0.299 ns in both modes (13,347 pins in func, 13,345 in shift); at the fast
corner it is ``cfg_clk_stub_cfg_2/A``. The check still fails at the slow
corner on the integrator's insertion delay (limit 2.7 ns) and on the
``core_clk`` and ``scan_clk`` skew (limit 0.6 ns); the fast corner passes.
97.8% of the registers are behind regional gates.

The flow's final report on X16's own extraction: setup +0.313 ns at the
slow corner, hold +0.025 ns at the fast corner (X15: +0.312 and +0.008 ns).

5 Sign-off (S22) and the project's checks
=========================================

S22 is ``signoff run signoff/irc.toml --record`` on X16, in the checkout of
commit 1cc031c with the views written from X16: SIGNOFF PASS, 30 checks
passed (frozen, levels and faults not applicable, the record written
rather than compared), the kit's DRC deck in 4,767 s. Its figures, now in
``runs/signoff.csv``: setup +0.313 ns, hold +0.025 ns, 113.93 mW at the
typical corner, 7,724,500 um of wire, 111,884 cells after synthesis.

The project's own checks ran one after another in the same build beside
it (the targets that ``make signoff`` runs after the sign-off). Every one
passed, each fault run failing as it must, except ``make clock`` and
``make clock-final`` (sections 4 and 6). ``make reset-paths`` on X16 (run
K8) passed at both corners: no path from the configuration reset into the
core, and with ``core_in_reset`` at its reset value no path of the core
reset into the configuration domain (unmasked: 32 endpoints, worst -4.074
ns at the slow corner and +1.708 ns at the fast corner). The places proof
took 640 s, against its time-out of 1,000 s.

.. image:: clock-repeater-routed.png
   :alt: Routed layout X16

X16's final layout, drawn by ``flow/layout_image.tcl`` (the recipe of
``make image-final``, written to ``runs/clock-repeater-routed.png``).

6 Not done
==========

- The integrator's insertion delay and the domain skew on X16 (section 4)
  stand in ``signoff/pending`` (project key ``clock_final``).
- ``make clock`` reads the global route's estimate of ``10_grt``, before
  the ECO stage's repeaters: there the integrator's registers reach 2.733
  ns (2.743 ns in shift), the ``scan_clk`` skew is 0.624 ns, five pins are
  over 0.300 ns at the slow corner (worst 0.431 ns at
  ``cfg_clk_stub_cfg_2/A``) and one at the fast corner (0.314 ns, the
  same pin). Listed in ``signoff/pending`` (project key ``clock``); the
  tree stage's database passes.
- The worst clock pin at the slow corner, ``clkbuf_0_bank2_gate_drive_out/A``
  below bank 2's gate, keeps 0.001 ns to the limit; that net was not
  changed by this stage.
- The trunk's route round the channel between banks 4 and 5 was not
  changed; the repeaters work round it.
- ``make signoff`` from a clean checkout was not run on X16, nor the
  interval run's power windows. CI's test command was run in a clean
  clone of the records' commit (see the table of runs).
