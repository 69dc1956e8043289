=====================================================
Mayon IRC Integration Notes
=====================================================

1 Description
=============

The block ``irc`` is the sweep correlator and interference rejector of the
radar processor. It is one flat hard block in IHP SG13G2 with six SRAM banks
(``NUM_BANKS`` = 6), on a die of 2190.89 x 1564.92 um. It sits between the
video processor, which faces its west edge, and the scan converter, which
faces its east edge. The configuration port, the clocks, the resets and the
test pins are on the south edge. The block uses Metal1 to TopMetal1 and draws
nothing on TopMetal2, which carries the chip grid over it.

The function is specified in *Mayon IRC Sweep Correlator and Interference
Rejector*, and the ports, beat formats, registers and resets in *Mayon IRC
Ports and Registers*. These notes give what the chip must provide at the
boundary and what it receives.

The layout described here is that of release 1.1: the final layout that
``make signoff`` built in a clean checkout with an empty build folder,
with the RTL and flow of commit 0896925 (run S11), judged at the release
commit 63acc5a by ``make signoff`` (run S13) and by the release run S14. The project's own checks pass on it, the clock
checks on the sign-off's parasitics of each corner included (section 3.2).

2 Pins
======

Signal pins on the west and east edges are on Metal3 at a pitch of 1.26 um,
and those on the south edge on Metal4 at a pitch of 1.44 um. A signal pin is
0.2 um wide and reaches 0.72 um into the die, and each clock pin is 0.4 um
wide and 2.0 um deep. The block's timing takes every input as driven by an
sg13g2_buf_4 and every output as loading 10 fF.

The map below is generated from the final database of run S11 by ``make
pin-map``. The abstract view (section 9) holds the exact shape of each pin.

.. include:: pin_map.rst

3 Clocks
========

3.1 Clock pins
--------------

No clock of the block is asynchronous to another. The requirements at the
clock pins are given in the following table.

=========== ======================= ======= ===================================================
Clock       Period                  Mode    Requirement at the pin
=========== ======================= ======= ===================================================
core_clk    8.47 ns (118 MHz)       func    From the chip clock root, 50% duty cycle
cfg_clk     16.94 ns (59 MHz)       func    ``core_clk`` divided by two at the same root, each
                                            rising edge together with a rising edge of
                                            ``core_clk``, 50% duty cycle
scan_clk    40 ns (25 MHz)          shift   Runs only in scan shift, otherwise held low
=========== ======================= ======= ===================================================

In scan shift the functional clocks are not used and must be stopped low.
Section 7.1 gives the order in which clocks and mode pins change.

3.2 Alignment between the domains
---------------------------------

Paths between the two functional domains are timed with one ``core_clk``
period and have no synchroniser. The functional constraints define both
clocks at their pins with no source latency, with ``cfg_clk`` rising at 0 and
falling at 8.47 ns. The block's timing therefore assumes that a rising edge
of ``cfg_clk`` reaches its pin at the same time as the rising edge of
``core_clk`` that it was divided from. Any difference between the two pins
adds one for one to the paths between the domains, and the block's margins
(0.25 ns for setup, 50 ps for hold) do not include it, so the chip must deliver
both clocks from one root with matched delay. The slack that these paths keep
on the final layout was not reported on its own.

Inside the block both domains are balanced to the later of their mean
register arrivals. The measured insertion delay on the final layout of run
S11 (``make clock-final``) is given in the following table, each corner on
the parasitics that the sign-off times it with: the kit's nominal
extraction rules with the capacitance times 1.12 at the slow corner and
0.88 at the fast one, with the constraints' 5% late and early derates. The
figures per region are in the plan, section 8.6.

========== ======== ================== ========= ================================
Clock      Corner   Insertion (ns)     Skew (ns) Note
========== ======== ================== ========= ================================
core_clk   slow     2.082 to 2.476     0.394     Within the limits of 2.7, 0.6 ns
core_clk   fast     0.909 to 1.143     0.234     Within the limits
cfg_clk    slow     2.050 to 2.228     0.178     Within the limits
cfg_clk    fast     0.903 to 1.006     0.103     Within the limits
scan_clk   slow     2.053 to 2.481     0.428     Shift mode; 0.219 ns under 2.7 ns
scan_clk   fast     0.905 to 1.146     0.241     Shift mode; within the limits
========== ======== ================== ========= ================================

3.3 Port budgets
----------------

Every port budget is measured from the clock edge at the block's registers,
taken at the register whose arrival is nearest the mean of its domain, and
not from the clock pin. The chip must therefore clock the flip-flops at the
other end of each port so that their edge coincides with the block's mean
register arrival. The Liberty views give the same timing from the clock pins,
with the insertion delay included. The functional budgets are given in the
following table, in nanoseconds.

================== ========= ============= ============ =============================
Ports              Clock     Input delay   Output delay Far end
================== ========= ============= ============ =============================
``vi_*``           core_clk  0.8 to 5.5    0 to 5.5     Video processor, across the
                                                        die from late leaves
``vo_*``           core_clk  0 to 3.4      0 to 3.4     Scan converter, adjacent
``axi_*``          cfg_clk   0 to 8.5      0 to 8.5     AXI4-Lite master
``scan_in``,       core_clk  0 to 3.4      0 to 3.4     Idle in this mode
``scan_out``
================== ========= ============= ============ =============================

In scan shift every signal port is timed on ``scan_clk`` with 0 to 16 ns each
way, which leaves the tester 40% of the period on each side. The reset pins are
asynchronous (section 4), and ``scan_mode`` and ``scan_en`` are constant in
each mode (section 7.1). In run S11 setup and hold were met in both modes at
every corner; the worst setup path in the functional mode (+0.285 ns at the
slow corner) was internal to bank 3's slice (``emit_valid`` into its read
queue), and the worst hold path (+0.095 ns at the fast corner) internal
to the configuration unit (``committed_window[0]`` into the scan input of
an ``axi_rdata`` register). The video ports' own paths on that layout,
from ``scripts/port_table.tcl`` in the functional mode on the sign-off's
parasitics, are given in the following table, in nanoseconds. The
registers of each group are placed beside their pins (mean distance 81 um
for the video input and 83 um for the video output), except those behind
``vo_ready``, which reaches 892 registers.

============== ====== ========== ========== ========== ==========
Ports          Dir    Setup slow Hold slow  Setup fast Hold fast
============== ====== ========== ========== ========== ==========
``vi_*``       input  1.197      1.512      2.201      0.974
``vi_ready``   output 2.086      0.508      2.372      0.259
``vo_*``       output 3.142      0.538      4.152      0.236
``vo_ready``   input  0.398      1.022      3.041      0.288
============== ====== ========== ========== ========== ==========

4 Resets
========

Both reset pins are active low and need no timing relation to any clock. Each
is sampled by a two-stage synchroniser in its own domain, so assertion and
release both take effect at clock edges. Both clocks must run while either
reset is low. The minimum lengths are given in the following table, after
*Mayon IRC Ports and Registers*, section 6.2.

============== ========= ========================
Pin            Domain    Minimum low time
============== ========= ========================
``core_rst_n`` core_clk  8 cycles (68 ns)
``cfg_rst_n``  cfg_clk   8 cycles (136 ns)
============== ========= ========================

A shorter pulse may be missed. Counted in cycles of the domain's clock from
the first edge at which the synchroniser's second stage is low, the domain's
ports close at edge 1 and its other registers are reset at edge 3. On release
the registers leave reset at the first edge at which the second stage is high,
and the ports open one cycle later. The sequence is specified in *Mayon IRC
Ports and Registers*, section 6.1.

Either reset may be applied alone while the other domain keeps running
(*Mayon IRC Ports and Registers*, section 6.3). A core reset drops
``vi_ready`` and ``vo_valid`` at its closing edge and discards every beat in
flight, so the video processor must start again with a header. A
configuration reset abandons any AXI transfer in progress and holds every AXI
ready and valid output low until its opening edge (*Mayon IRC Ports and
Registers*, section 6.1), so the master must treat an unfinished transfer as
lost (*Mayon IRC Ports and Registers*, section 5). After power-up both resets
are applied, and sweeps use the reset settings until others are written and
committed over AXI. Under ``scan_mode`` the internal resets are held inactive,
so the reset pins have no effect in scan shift.

5 Power
=======

The supply pins VDD and VSS are the block's vertical TopMetal1 straps, 6 um
wide and 42 um apart on each net, listed at the end of section 2. The block
has no ring and no pin on TopMetal2.

The chip is assumed to run horizontal TopMetal2 straps over the block in VDD
and VSS pairs, one pair every 200 um from 100 um above the south edge of the
die, with VSS 20 um above VDD, and to drop vias to each TopMetal1 strap of the
same net where they cross. These are the 408 VDD and 416 VSS crossings that
``scripts/power_sources.tcl`` writes into the sign-off configuration, and the
IR drop analysis feeds the block only there, with ideal supplies. The
block's static drop limit is 3% of the supply on each rail. The chip grid's
own drop adds to it, so the chip must hold its share within what remains of
its budget.

The figures of run S11 are given in the following table. They were computed on
the final layout with extracted parasitics, in the functional mode at the
typical corner (1.20 V, 25 C), with the activity of the testbench's workload
run (``test=workload``, 14 sweeps back to back at full rate with targets,
noise and gated interference, 127 us at 8.47 ns).

========================== ================= ===========
Figure                     Value             Run
========================== ================= ===========
Power                      108.46 mW         S11
Power of the clock network 38.73 mW          S11
Power of the six SRAMs     6.47 mW           S11
Leakage                    0.02 mW           S11
Static IR drop, VDD        0.05% (0.57 mV)   S11
Static IR drop, VSS        0.03% (0.39 mV)   S11
========================== ================= ===========

The workload has no idle interval, so its power is that of a burst. The
testbench's interval run gives a steady-state burst and the idle block
between bursts on the same layout, at the same corner (runs W1 and W2,
plan section 10.1). The mean over a radar interval T is the burst's energy
plus the idle power over the rest of T, divided by T. These figures are
given in the following table.

============================================ ================= ===========
Figure                                       Value             Run
============================================ ================= ===========
Steady-state burst, mean power               131.25 mW         W1
Steady-state burst, energy and length        1,160 nJ, 8.84 us W1
Idle between bursts, every region gated      3.617 mW          W2
Mean over a 0.9 ms interval                  4.870 mW          W1, W2
Mean over a 1.0 ms interval                  4.745 mW          W1, W2
Mean over a 1.1 ms interval                  4.642 mW          W1, W2
============================================ ================= ===========

The power at the slow or the fast corner was not measured. The activity
comes from a simulation without cell delays, so glitch power is left out.
The SRAMs' figures rest on the kit's typical model alone and are
estimates. Dynamic drop and current density were not checked.

6 Latency
=========

With ``vo_ready`` held high and no gap in the input, output beat k is
presented (``vo_valid`` high) exactly 19 ``core_clk`` cycles, or 160.93 ns,
after the cycle in which input beat k was accepted, for header and data beats
alike (*Mayon IRC Ports and Registers*, section 3.1). The range correction of
the scan converter must use this figure, which lies within the architecture's
limit of 20 cycles. Under input gaps or output stalls only the order and the
values of the beats are defined, so the correction holds only while sweeps
arrive at full rate and the scan converter is always ready.

The measured figures are given in the following table. The testbench checks
every beat sent at full rate against 19 cycles.

============================ =========== =========================================
Figure                       Value       Run
============================ =========== =========================================
Latency, RTL                 19 cycles   S11 (``test=workload``)
Cycles per sweep, RTL        1,025       S11 (``test=workload``)
Every testbench run, final   pass        S11 (netlist simulation without delays)
netlist
============================ =========== =========================================

7 Test
======

7.1 Modes
---------

The block has two modes, set by the pins ``scan_mode`` and ``scan_en``. They
are given in the following table.

====== ============= =========== ======================= ========================
Mode   ``scan_mode`` ``scan_en`` Clock of every register Clock gates
====== ============= =========== ======================= ========================
func   0             0           core_clk or cfg_clk     Follow their enables
shift  1             1           scan_clk                Open
====== ============= =========== ======================= ========================

Both pins change only while every clock is stopped low. The root clock
multiplexers are plain multiplexers with no protection against glitches, and
neither set of constraints times a change of ``scan_en``. Shift is entered by
stopping ``core_clk`` and ``cfg_clk`` low, raising ``scan_mode`` and
``scan_en``, and then running ``scan_clk``. It is left by stopping
``scan_clk`` low, lowering both pins, starting the functional clocks and
applying both resets for at least their minimum lengths, since the shifted
contents are not a valid state.

With ``scan_mode`` high and ``scan_en`` low the registers capture on
``scan_clk``. The testbench's scan run uses this state on the RTL (run B1),
but no set of constraints times it, so capture timing is not covered. No test
patterns have been generated, and the fault coverage is not known.

7.2 Scan chains
---------------

Scan uses sg13g2_sdfrbp flip-flops in eight chains, each within one clock
domain. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and every chain
shifts on ``scan_clk`` at 25 MHz. In the functional mode ``scan_out`` follows
the last flip-flop of its chain and must be ignored. The chains of the
layout of run S11 (``build/pd/scan_chains.rpt``, written by the scan stitch
of its placement stage, P17) are given in the following table.

===== ============= ======== =======================
Chain Ports         Domain   Flip-flops
===== ============= ======== =======================
0     ``[0]``       core_clk 1,181
1     ``[1]``       core_clk 1,183
2     ``[2]``       cfg_clk  468
3     ``[3]``       core_clk 1,181
4     ``[4]``       core_clk 1,182
5     ``[5]``       core_clk 1,181
6     ``[6]``       core_clk 1,182
7     ``[7]``       core_clk 1,181
===== ============= ======== =======================

A full load takes 1,183 cycles of ``scan_clk`` (47.32 us). The SRAMs are not
scanned. They are clocked during shift and their enables are scan flip-flops,
so their contents are lost after a shift.

On the final layout of run S11 a shift simulation on the final netlist
(``make scan-shift``) passed through all eight chains (8,739 flip-flops). In the sign-off of that
layout the shift mode met setup with 7.605 ns of slack at the slow corner
and hold with 0.095 ns at the fast corner.

8 SRAM test pins
================

Each bank's RM_IHPSG13_1P_512x64_c2_bm_bist macro sits behind the wrapper
``irc_sram``, which ties the macro's test and setting pins. None of them
reaches a block pin, so the macros' BIST port cannot be used from the chip.
The ties are given in the following table. In the final netlist every tied pin
has a tie cell of its own (sg13g2_tielo or sg13g2_tiehi).

============================================ ====== ===============================
Macro pins                                   Tie    Effect
============================================ ====== ===============================
``A_BIST_EN``                                low    The functional port drives the
                                                    macro
``A_BIST_CLK``, ``A_BIST_MEN``,              low    BIST port idle
``A_BIST_WEN``, ``A_BIST_REN``
``A_BIST_ADDR``, ``A_BIST_DIN``,             low    BIST port idle
``A_BIST_BM``
``A_BM``                                     high   Every bit of a word is written
``A_DLY``                                    high   Internal timing at the kit's
                                                    recommended setting
============================================ ====== ===============================

9 Hand-off views
================

The views are built from the final layout by ``make views``. They are given in
the following table.

=================== ==================== ==========================================
View                Corners or modes     Content
=================== ==================== ==========================================
GDS                                      Layout with the kit's cell and SRAM
                                         layouts merged
LEF abstract                             Outline, pins and blockages, for
                                         placement and routing in the chip
Liberty             slow, typical, fast  Timing model of the final layout with
                                         its extracted parasitics
Netlist             without physical     Verilog of the final layout
                    cells, with physical
                    cells
SPEF                slow, typical, fast  Extracted parasitics: the nominal
                                         rules, with the capacitance times
                                         1.12 (slow) and 0.88 (fast) as the
                                         sign-off times them
SDC                 func, shift          Constraints of each mode
=================== ==================== ==========================================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). Each corner's Liberty view is written in a session of its
own. The views in ``views/`` are those of run S11; none of them has been
read into a chip-level flow.
