=====================================================
Mayon IRC Design Review Record
=====================================================

1 Findings
==========

The plan was reviewed by working concrete cases through it. Each finding that
held is listed in the following table with its severity, the fix now in the
specification, and the testbench run or flow run that covers it. Testbench
runs are named by their plusargs.

==== ======== ============================================ ============================================ ====================================
ID   Severity Failing case                                 Fix                                          Covered by
==== ======== ============================================ ============================================ ====================================
R1   High     A target that grows over sweeps is gated,    The stored hit flag follows the received     ``test=gating``, ``test=workload``
              stored without its hit flag and then gated   amplitude, gated or not. A minimum count of
              for its whole dwell                          zero turns gating off
R2   High     A reset that asserts on the clock leaves     Ports close at a defined clock edge before   ``test=resets``
              the ports handshaking for two more edges     the logic resets (see C3), and no port
                                                           accepts a transfer while the logic behind
                                                           it is in reset
R3   High     Gate enable registers on the tap clock are   Enable registers beside each gate on an      ``make clock`` (run C1)
              up to 1 ns early and break the skew limit    ungated branch balanced to the leaves
R4   High     A look-ahead that advances every cycle sends The look-ahead and bank windows advance      ``test=stream``
              empty slots when input gaps or output        only on entering beats and on the flush of
              stalls occur                                 an ended sweep
R5   Medium   One delay cell leaves SRAM data input hold   Hold repair budgets two delay cells on each  Hold at C1; routed: not run
              0.14 ns short at the slow corner             data pin; macro clock may lead by 0.3 ns
R6   Medium   The first words of a stored sweep arrive two Head registers keep words 0 to 3 of every    ``test=banks``, ``test=workload``
              cycles after beat 0 needs them               bank, so no read is needed at a sweep start
R7   Medium   A table written over four AXI writes is      Staging registers, a commit, and a           ``test=config``
              used half-written by a header between them   committed set loaded whole at each header
R8   Medium   A sweep cut short leaves a mixed bank        A bank is valid only once its sweep's        ``test=stream``
              marked valid                                 1,024th data beat is taken; short sweeps
                                                           are counted
R9   Low      Stored spans past raw cell 2,047 count as no A bank whose span leaves the sweep is left   ``test=gating``
              return, so targets at the last ranges are    out of the count; raw cells before range
              gated                                        zero are stored
R10  Low      A flat table makes every third sweep 25%     Division by the weight sum, one reciprocal   ``test=banks``
              brighter under stagger                       per sweep
C1   High     Back-to-back sweeps capture the newest bank  A bank counts as valid for the next header   ``test=banks``
              as invalid and integrate six sweeps, not     once its 1,024th data beat is taken
              seven
C2   High     Staging writes after a commit reach the next The commit copies staging into a committed   ``test=config``
              sweep half-written; a core reset alone loses set in one cycle; every header loads the
              the settings                                 committed set
C3   High     An asynchronous reset assertion lets the     Both edges of each reset are synchronised;   ``test=resets``, ``test=crossings``;
              other domain capture half-reset values and   ports close first, registers reset two       ``make reset-paths`` on the final
              drops ``vi_ready`` too late for the port     cycles later. The settings that the core     layout, both corners (run K7);
                                                           reads reset on a synchronous clear, at a     ``core_reset_masked`` in ``make bench``
                                                           ``cfg_clk`` edge, so no clear pin lies on a
                                                           path to the core; the core reset's paths
                                                           through the status registers' clear pins
                                                           to the read data are blocked with
                                                           ``core_in_reset`` held at its reset value,
                                                           which an assertion holds, and any left
                                                           would be timed with one ``core_clk``
                                                           period (plan, section 7.3)
C5   High     After a truncated sweep the next sweep's     Head registers (R6) load the window at every ``test=stream``
              first beats use stored cells of the wrong    header leaving the look-ahead, whatever
              position                                     position the old sweep reached
C6   Medium   Flushing a sweep's tail puts empty slots     During a flush only the ended sweep's beats  ``test=stream``
              into the next sweep's look-ahead             advance
==== ======== ============================================ ============================================ ====================================

2 Cases that did not hold
=========================

C4 stated that ``vi_ready`` cannot meet its 5.5 ns output delay because the
insertion delay of about 2.2 ns is spent before the register launches. The
port budgets are given against the mean clock arrival at the block's
registers, as the specification's limits state, so the insertion delay does
not count against the budget. What remains is the skew of the ``vi_ready``
register against the mean, the clock-to-output and the wire to the west edge.
At placement (runs record P3) the output has 1.533 ns of setup slack at the
slow corner, which is left for that skew once the tree is built.

3 Review of the ring floorplan and the trunk
============================================

The ring floorplan and the clock trunk changed after the plan was reviewed,
so they were reviewed again against the requirements, the plan's sections 7
to 10, the run records and the flow scripts. The cases are given in the
following table. Figures marked C3 and S1 are from the tree that the tree
builder balanced; C4 is the scripted trunk.

==== ======== ============================================ ============================================ ====================================
ID   Severity Failing case                                 Fix                                          Covered by
==== ======== ============================================ ============================================ ====================================
T1   High     Level balancing matched the correlator, 0.77 A scripted trunk with the same number of     ``make clock`` (run C4): corr
              mm from the root, to bank branches 1.2 to    buffer stages to every tap and no level      2.122-2.307 ns against banks
              1.4 ns deep, so it arrived latest (mean      balancing; the tree builder makes only the   2.087-2.464 ns
              2.94 ns in C3), and plan section 9.4 bounded leaf trees (plan, section 8.3)
              none of the built tree
T2   High     The domain mean (2.70 ns in C3) was the      No delay cells in the clock network; enable  ``make clock`` (runs C4, C5): core
              balance target, and the cfg root and enable  registers and SRAM clock pins reach their    2.011-2.464 ns, cfg 2.162-2.370 ns
              registers were padded to it with             region's mean by sg13g2_buf_2 chains; the
              sg13g2_dlygate4sd3_1, whose delay moves      cfg tree gets buffer stages only as far as
              0.54 to 0.85 ns with load                    scan_clk's skew in shift mode needs
T3   High     The tree was accepted on placement           Trunk stages of one buf_16 each; each gate   ``make clock-final`` (run S6): core
              parasitics with 19 ps to spare, and          beside its leaf tree's root buffer; copy     2.103-2.558 ns, skew 0.455 ns
              extraction added 0.4 to 0.6 ns (S1)          gates for the slices' correlator registers;  (func, slow); scan_clk
                                                           taps balanced to 0.12 ns (plan, section 8)   2.225-2.682 ns (shift, slow)
T4   Medium   Units are not held to the floorplan: taps    Fences were tried and left placement 2.7 to  Open: runs P5 to P7; the taps
              follow placement, and vin, cfg and slices    15 ns short of setup, so the taps follow     follow placement (plan, section
              of banks 2 and 4 pile up at x 600 to 725 um  the placement and the trunk reaches them     8.4)
T5   Medium   Hold from ungated port registers into gated  Hold repaired at global route with a 0.12 ns Sign-off ``slack`` (run S5): hold
              vin registers (35 paths, -0.113 ns) was lost margin, and an ECO on the routed layout      met in both modes at every corner
              at extraction after a repair to zero margin  repairs on extracted parasitics
==== ======== ============================================ ============================================ ====================================

T1, T2 and T5 held as stated. T3 held for the old tree and for the scripted
trunk before the gate buffers: on D2 the slowest sink of each region was
0.23 to 0.63 ns later extracted than on placement parasitics, most of it in
the gate stage (plan, section 8.5). With a buffer beside each gate (C10),
the final layout of S3 met 2.7 ns and 0.6 ns in the functional mode at
both corners (core_clk 2.080-2.619 ns, skew 0.539 ns, slow), while
scan_clk in shift mode, about 0.11 ns later than core_clk through the
buffer on its port, reached 2.780 ns. The tree stage took that buffer out
(E16), but the sign-off's electrical check asks for a buffer on every
digital port, and S4 failed on scan_clk alone, so a port buffer goes in
again after the route (``make ports``). On the final layout of S5 the
insertion delay meets 2.7 ns in func at the slow corner on nominal
extraction (core_clk 1.997-2.653 ns), but the skew is 0.656 ns: the bank
slices' copies of the broadcast registers (section 5) are clocked by the
correlator's gate and placed beside the banks, so that region's leaf tree
reaches across the die, while the gate enable registers of banks 4 and 5
on the ungated branch arrive first. In shift mode scan_clk reaches
2.777 ns at the copies beside bank 4. T3 therefore stays open in both
modes at the slow corner; the fast corner meets both limits in both
modes. The extraction rules also give about 1.56 times the capacitance of
the platform's layer values that every stage before the route uses (run
record "P13 to S5", section 5), which the tree stage's 2.3 ns limit only
partly allows for.

The release run (record "C12 to S6") gives each bank slice a copy gate
with the correlator's enable for the correlator's registers that serve it
alone (section 5), moves each gate beside its leaf tree's root buffer
without the drive buffer, and balances taps to within 0.12 ns instead of
0.25 ns. On its final layout (S6, nominal extraction) core_clk spans
2.103 to 2.558 ns with 0.455 ns of skew at the slow corner and scan_clk
2.225 to 2.682 ns with 0.457 ns in shift mode; the fast corner gives 0.312
ns of skew in both modes. T3 is therefore fixed in both modes at both
corners on the nominal rules, with 0.018 ns to spare on scan_clk's
insertion in shift mode. T4 held and is not fixed.

4 Integrator stages after freeze
================================

The final layout of S3 put the integrator's weighted sum (stage 2, one
carry-save level and a 24-bit addition) at -0.267 ns on nominal
extraction, while stage 3 had +1.105 ns and stage 4 +6.867 ns to spare,
and the global route's repair of G12 stuck at -0.545 ns on that stage. The
stages were therefore rebalanced at the same 19-cycle latency (plan,
section 4). ``S`` stays in two carry-save rows, ``S`` * ``R`` takes one
row for each bit pair of those rows, the weights and ``R`` are read from
their place one stage earlier, and each reciprocal stage forms its upper
two quotient bits in one radix-4 step. The change relies on the two cases
in the following table, each held by an assertion that ``make bench``
binds into the integrator.

==== ======== ============================================ ============================================ ====================================
ID   Severity Case                                         Check                                        Covered by
==== ======== ============================================ ============================================ ====================================
I1   High     The weights are registered one cycle after   ``in_slot`` changes only on a header beat,   ``weights_settled`` in every run of
              ``in_slot``, so a slot change on a data beat and the weights of a place do not change     ``make bench``; fails on a copy whose
              would weight that beat with another place    from its sweep's header to the next header   slot changes on data beat 0
I2   High     ``R`` is read one stage earlier, so a        No reciprocal stage writes a place from the  ``reciprocal_settled`` in every run
              reciprocal completed late would scale the    cycle after its header reaches the read      of ``make bench``; fails on a copy
              first beats with a partial value             until the next header does                   whose last stage writes two cycles
                                                                                                        late
==== ======== ============================================ ============================================ ====================================

The rebalanced RTL gave the same outputs as the RTL before it in every
cycle of a side-by-side simulation of about 2.9 million cycles over ten
seeds with core resets, and the new reciprocal gives exactly 2^24/d for
all 4,096 divisors. On the synthesized netlist (slow corner, ideal clocks
and wires) the latest arrival at the weighted sum fell from 7.989 to 1.368
ns, at the products from 6.774 to 5.574 ns and at the reciprocal's
remainders from 8.895 to 7.069 ns, for 1,219 more logic cells. No layout
of it has been made yet.

5 Bank copies of the broadcast registers
========================================

D4's routed layout, read with extracted parasitics at the slow corner,
failed setup at 1,461 endpoints, and 1,399 of them started at three
registers of the correlator that every bank slice reads: the writer's word
address (865), ``emit_valid`` (340) and ``emit_header`` (194). One copy of
each drove six slices up to 1.5 mm away through trees of up to eleven
buffers, and the worst of these paths, ``emit_header`` into bank 5, missed
by 1.125 ns. This is the path of S1's worst endpoint, a control register
fanning out across the die. The RTL now gives each bank slice its own copy
of the three registers, 55 flip-flops more, each kept through synthesis,
which otherwise merges registers with the same inputs into one. The change
relies on the case in the following table, held by an assertion that
``make bench`` binds into the correlator.

==== ======== ============================================ ============================================ ====================================
ID   Severity Case                                         Check                                        Covered by
==== ======== ============================================ ============================================ ====================================
B1   High     A bank's copy that differs from the register ``emit_valid``, ``emit_header`` and the word ``copies_equal`` in every run of
              that it copies would start, end or write a   address of every bank equal the look-ahead's ``make bench``; fails on a copy whose
              sweep in that bank alone                     and bank 0's in every cycle                  bank 3 header copy loads every cycle
B2   High     A copy gate that opened in other cycles than Each slice's copy gate pulses in exactly the ``copy_gates_equal`` in every run of
              the correlator's would load that slice's     cycles of the correlator's gate              ``make bench``; fails in all twelve
              copies, write select, bank offset or counted                                              runs on a copy gate of bank 3 held
              flag out of step                                                                          open
==== ======== ============================================ ============================================ ====================================

The faulted copy failed the assertion in seven of the twelve runs, while
none of those runs failed on the ports: its header copy differs only in
cycles without a beat, where the bank does not read it. The 55 flip-flops
join the scan chains, which ``make scan-shift`` checks on the final
netlist. In the correlator's clock region the copies made its leaf tree
reach the banks; on S5's final layout that set the skew of core_clk at the
slow corner to 0.656 ns (section 3, T3). Each bank slice therefore has a
copy gate of its own (``g_bank[b].u_gate_copy``, commit 73cd0d1) with the
correlator's enable, which clocks that slice's copies and the other
registers of the correlator that serve it alone: its write select, bank
offset and counted flag (16 registers a slice). The copy gate hangs on the
slice's tap. Its enable register is kept apart from the correlator's in
synthesis, and B2 holds the two gates in step. The word address copies are
held against bank 0's copy, which is itself behind a copy gate, so B1
alone would not see all copy gates open in the wrong cycles; B2 does. The
write select, bank offset and counted flag are held by B2 and by the
bench's checks at the ports, not by an assertion of their own.

6 Review of release 1.0
=======================

Release 1.0 was reviewed from its records, the plan's trunk sections, the
constraints, the pin map, the flow scripts and its two pictures. The
findings are listed in the following table with the fix and the run or
check that covers each.

==== ======== ============================================ ============================================ ====================================
ID   Severity Failing case                                 Fix                                          Covered by
==== ======== ============================================ ============================================ ====================================
V1   High     The clock check read the final layout on     ``make clock-final`` and ``make              Run M1 (release 1.0 fails in
              nominal parasitics; on the sign-off's        clock-report`` read each corner's own        shift); ``make clock-final`` on
              maximum RC scan_clk reaches 2.780 ns in      SPEF; every clock pin gets the same port     release 1.1's final layout (run
              shift and core_clk keeps 0.044 ns in func    buffer; trunk buffers start their spans      S11: 2.481 ns, 0.219 ns kept)
V2   Medium   The stages before the route saw about 0.73   Per-layer and per-via values fitted to       Sections 2 and 4 of
              of the extracted wire capacitance, so        extraction (``flow/layer_rc.tcl``, by        ``runs/corner-run.rst``; ``make
              repair judged on lighter loads               ``scripts/derive_layer_rc.py``); each        correlation``
                                                           stage's margins from the correlation
V3   Medium   Video port registers 0.7 to 1.7 mm from      Port registers found by query and fixed      Section 3 of ``runs/corner-run.rst``
              their pins; ``vo_ready`` crosses the die     beside their pins before global placement;   (before, after on F2); section 5 of
              to 892 registers                             ``vo_ready`` left to placement               ``runs/release-1.1-run.rst`` (S11)
V4   Low      Test inputs outside ``tests/cases``          Fault and survivor edits and the top-metal   ``top-metal-fault``,
                                                           case generator moved to ``tests/cases``      ``scan-shift-fault``,
                                                                                                        ``xcheck-fault``, ``formal-fault``
V5   Medium   No power figure for the interval that the    None in this release                         Open, for a later release
              gating serves; the workload has no idle time
==== ======== ============================================ ============================================ ====================================

The port buffer cannot be dropped from scan_clk: a trial with the pin held
low by case analysis in func mode and no buffer still failed the
sign-off's ``port_buffers`` item on it. The functional clocks therefore
take the same buffer, which adds about 0.11 ns to every functional
register, and the trunk gains it back at the hub and foot, whose single
buffers drove 0.73 and 0.35 pF in release 1.0.

7 Review of release 1.1
=======================

Release 1.1 was reviewed from its README, its run records, the clock
report, plan section 8, both constraint files, the views' SDC and its
pictures. V1 to V4 were closed by it. The findings of this review are
listed in the following table.

==== ======== ============================================ ============================================ ====================================
ID   Severity Failing case                                 Fix                                          Covered by
==== ======== ============================================ ============================================ ====================================
V5   Medium   The only power figure, 108.46 mW, is a       Interval run with burst and idle windows;    Runs W1 to W3 (3.617 mW idle,
              burst's, while the block idles about 99% of  burst energy, idle power and the mean per    1,160 nJ a burst, 4.745 mW at
              each 0.9 to 1.1 ms interval                  interval measured; idle power tabled by      1.0 ms), ``runs/interval-power.rst``;
                                                           part (``make power-parts``); recovery        open until the next release gates
                                                           planned in plan section 8.7                  the trunk at the roots
V6   Low      The README ran to 211 lines and retold the   Status in a few lines; the narrative moved   README; section 8 of
              release run's stages and checkouts           to the run record                            ``runs/release-1.1-run.rst``
V7   Low      Clock pin slew at the typical corner 144 ps  Cause named (below); the next tree keeps     Open for the next tree; ``clocks``
              against 150 ps (123 ps in release 1.0), pin  registers off the leaf trees' branch nets    of the sign-off (S15)
              and cause not named
V8   Low      ``make correlation`` ran ``measure_clock``   A measurement that cannot run stops the      ``make correlation`` on release
              with ``|| true``, so a failed measurement    target; a missed limit is still tabled       1.1's layout, and on a missing
              still wrote a table                                                                       database, where it failed
V9   Low      The window proof's run time ranged from 73   pdr runs without sby's anytime schedule,     Ten runs of 66 to 80 s with the
              to over 300 s on the same input              whose wall-clock limit per property changed  same search (T2,
                                                           the search on every run; time-out 300 s      ``runs/formal-timing.rst``)
==== ======== ============================================ ============================================ ====================================

The pin of V7 is ``u_integ.weighted_sum[20]$_DFF_PN0_/CLK``. It hangs on a
branch net of the integrator's leaf tree, not on a leaf net: the
sg13g2_buf_8 ``clkbuf_5_18__f_integ_gate_drive_out`` drives six
sg13g2_buf_16 leaf buffers, a balancing load inverter and this one
register, 0.27 pF in all, of which 0.14 pF is wire, and the register sits
124 um from the driver. A timing query of release 1.1's final layout on the
sign-off's typical extraction (func mode) reads 0.149 ns rising at
the pin and 0.144 ns at the driver's output. The bank gates' clock pins are
slower still (0.197 ns at bank 0's gate, 0.186 ns at bank 1's), but the
sign-off's slew item reads only register clock pins. The next tree moves
any register found on a branch net to the nearest leaf buffer after the
tree builder runs, and sizes the trunk's last buffer before each bank gate
for the gate's own slew.

8 Review of the interval power job
==================================

The interval power job was reviewed from the README, the interval power
record, both part tables, plan section 8.7, the interval run and the bound
idle checks, the interval configuration and the interface document's ready
outputs. The testbench was locked at that point. V6, V8 and V9 were closed
by the job, and V7's pin and cause named. The findings of this review, and
V5 and V7, are listed in the following table with the fix and what covers
each in release 1.2.

==== ======== ============================================ ============================================ ====================================
ID   Severity Failing case                                 Fix                                          Covered by
==== ======== ============================================ ============================================ ====================================
V5   Medium   The block idles at 3.617 mW between bursts,  Root gates after both root multiplexers,     Open: on the routed layout X10 the
              three quarters of its mean power over a      whose wake terms open them only for the      idle power is 0.8225 mW and the
              1.0 ms interval (4.745 mW)                   edges at which a register behind them        mean at 1.0 ms 2.008 mW (runs W4
                                                           changes; only the port registers and reset   to W6), but the burst is 1,192 nJ
                                                           synchronisers run while idle                 against 1,183 nJ and the release
                                                                                                        is not made
V7   Low      A register on a branch net of the            Registers on branch nets get a leaf buffer   Run S18: clock slew 119.5 ps at
              integrator's leaf tree saw the branch's      of their own after the tree builder runs     typical (limit 150 ps) on the
              slow edge (144 ps of 150 ps at typical)                                                   extracted layout X10; closed with
                                                                                                        release 1.2
V10  Medium   The plan's root gates lowered ``vi_ready``   Port behaviour exactly as before: the port   The locked testbench unchanged
              before closing and held the AXI ready        registers stay on the root, every register   (twelve runs, and gate-level runs
              outputs low until the gate opened, which the behind a root gate changes only in a cycle   of the synthesis netlist);
              locked testbench fails                       whose wake term is high, and the AXI         ``idle_root_closed``,
                                                           handshakes wake the ``cfg_clk`` root gate    ``idle_root_cfg``,
                                                           within the ports' budgets                    ``root_open_below`` and the two
                                                                                                        root gate fault runs of ``make
                                                                                                        bench``; on layout X10 (run S18)
                                                                                                        the bench and the gate-level runs
                                                                                                        of both netlists pass
V11  Low      Clock slew was held only at register clock   ``set_max_transition -clock_path 0.30`` in   ``scripts/measure_clock.tcl`` in
              pins; bank gate clock pins reached 197 ps at both modes' constraints; every pin of the    ``make clock`` and ``make
              typical                                      tree is measured and fails over the limit    clock-final``; C26 reads 0.199 ns
                                                                                                        at the tree stage, and C25's 0.375
                                                                                                        ns failed it; layout X10 fails it
                                                                                                        at 0.478 ns on the integrator's
                                                                                                        trunk net, and X15 at 0.318 ns on
                                                                                                        the ECO repeater's output net;
                                                                                                        X16, with the repeaters halfway
                                                                                                        along the routed nets, passes it
                                                                                                        (worst 0.299 ns)
V12  Low      ``make clock-report`` discarded the          Each run's log is kept and the target stops  ``make clock-report`` on a missing
              measurement's output, and the correlation    without the closing line; every clock run    database, where it failed
              recipe took its variables from the caller    sets or clears its variables
V13  Low      The proofs' repeatable run time rested on    Both pdr tasks run with the schedule off     Runs T3 and T4
              sby's engine line; the places task still     and fail unless their log shows it off       (``runs/formal-timing.rst``); a
              ran under the anytime schedule                                                            log with the schedule on failed
==== ======== ============================================ ============================================ ====================================
