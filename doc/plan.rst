=====================================================
Mayon IRC Sweep Correlator and Interference Rejector
=====================================================

1 Description
=============

The block ``irc`` receives radar sweeps from the video processor, keeps the
most recent sweeps in SRAM banks, removes interference from other radars by a
range-displacement test and integrates the live sweep with the stored ones.
It passes two integrated range cells per clock to the scan converter. It is
one flat level in IHP SG13G2, clocked at 118 MHz (8.47 ns), with
``NUM_BANKS`` single-port RM_IHPSG13_1P_512x64_c2_bm_bist macros. The
parameter ``NUM_BANKS`` lies between 6 and 10 and is set from the first
synthesis (section 12). Throughput does not depend on it.

The ports, beat formats, registers and reset behaviour seen at the boundary
are specified in the companion document *Mayon IRC Ports and Registers*. This
document specifies the function, the pipeline and the physical plan.

2 Sweep processing
==================

2.1 Sweeps and ranges
---------------------

A sweep is a header beat and 1,024 data beats, carrying raw cells 0 to 2,047
of 12 bits. The header gives the interval since the previous transmit and the
range offset ``off`` (0 to 7). Range cell i of a sweep is its raw cell
i + ``off``, and a raw cell past 2,047 reads as zero. Output beat k carries
range cells 2k and 2k+1.

2.2 Banks and stored sweeps
---------------------------

Each sweep is written, in raw order, into one bank, which holds 512 words of
four 16-bit cells. The cell format is given in the following table.

========= ===============================================================
Bits      Content
========= ===============================================================
[11:0]    Amplitude, zero where the live cell was gated
[12]      Hit flag, set when the received amplitude is at or above
          ``HIT_THRESHOLD``, whether or not the cell was gated
[13]      Set where the live cell was gated
[15:14]   Zero
========= ===============================================================

Raw cells before range zero (raw cells 0 to ``off`` - 1) are stored ungated,
so that the span test of a later sweep near range zero sees them.

Banks are written in rotation. The bank being written is chosen at the header
of a sweep, is marked invalid at that header, and takes the sweep's offset.
When the sweep's 1,024th data beat is accepted the bank becomes valid with an
age of zero, and the write pointer moves to the next bank. A sweep that is
ended early leaves its bank invalid, and the next sweep writes the same bank.
At every accepted header each bank's age increases by the header's interval,
saturating at 2^24 - 1.

A stored sweep b takes part in a live sweep when, at that sweep's header, the
bank is valid, is not the bank being written and has an age, including this
header's interval, of at most ``WINDOW``. Such a bank is called counted.

2.3 Return flags and the gating test
------------------------------------

For range cell i and a counted bank b with offset ``off_b``, the span is raw
cells i + ``off_b`` - 2 to i + ``off_b`` + 2 of that bank. The bank has a return
at i when any hit flag in the span is set. When the span reaches outside raw
cells 0 to 2,047, the bank is left out of the test at that cell. The count at
i is the number of counted banks whose span lies inside the sweep and holds no
hit flag.

The live cell i, of amplitude ``A``, is gated when ``MIN_COUNT`` is not zero,
``A`` is at or above ``STRONG_THRESHOLD`` and the count is at or above
``MIN_COUNT``. A gated cell sets its output flag and enters the integrator as
zero. Because the stored hit flag follows the received amplitude, a real
target that was gated once still shows as a return in later sweeps.

2.4 Weighted mean
-----------------

Each sweep has one weight for the live sweep, ``w_live`` = table[0], and one
for each bank. A counted bank of age ``age_b``, the age of 2.2 including this
header's interval, has the weight
table[min(``age_b`` >> ``AGE_SHIFT``, 15)], and every other bank has the
weight zero. The weight sum ``W`` = ``w_live`` + the sum of the bank weights
lies between 0 and 255 ``NUM_BANKS``, since the bank being written never
counts. The reciprocal ``R`` is computed once per sweep as
floor(2^24 / ``W``), and as zero when ``W`` is zero.

For range cell i, ``S`` = ``w_live`` * ``A_live`` + the sum over banks of
``w_b`` * ``a_b``, where ``A_live`` is the live amplitude after gating and
``a_b`` is the stored amplitude at raw cell i + ``off_b`` (zero past raw cell
2,047). The output value is (``S`` * ``R``) >> 20, an unsigned 12.4 number.
Because ``S`` is at most 4,095 ``W`` and ``R`` at most 2^24 / ``W``, the value
never exceeds 65,520 and needs no saturation. Since ``R`` is fixed for the
sweep, the output gain follows neither the stagger nor the number of valid
banks.

2.5 Sweep boundaries and framing errors
---------------------------------------

The settings of a sweep (thresholds, minimum count, counted banks, weights,
reciprocal, offsets) are captured when its header is taken by the sequencer
and travel with the sweep, so the tail of a sweep is processed with its own
settings while the next sweep has started. A header that arrives before the
1,024th data beat ends the current sweep early. The output of the ended sweep
stops after the beats received, live cells past them read as zero, and
``SHORT_SWEEPS`` counts it. Data beats outside a sweep are dropped and counted
in ``STRAY_BEATS``.

3 Configuration
===============

Settings are written over AXI into staging registers in the ``cfg_clk``
domain. A write of 1 to ``CONTROL.COMMIT`` copies every staging register into
the committed set in one ``cfg_clk`` cycle. The core loads the whole committed
set into a sweep's settings at each header. A half-written table is therefore
never seen by a sweep, writes after a commit wait for the next commit, and a
core reset alone needs no new commit, since the next header reloads the
committed set. The loading edge is given in *Mayon IRC Ports and Registers*,
section 5.

``cfg_clk`` is ``core_clk`` divided by two at the clock root and rises with
it, so paths between the domains are timed with one ``core_clk`` period and
need no synchroniser. The staged and committed sets and the commit's
forwarding select, which the core reads, reset on the configuration reset's
synchronous clear (7.3), so they change only at a ``cfg_clk`` edge and every
path from them to the core is such a timed path. ``make reset-paths`` holds
the final layout to this (7.3).

4 Pipeline and latency
======================

4.1 Look-ahead and flush
------------------------

Range alignment needs raw cells up to four beats ahead of the output beat, so
the look-ahead holds five beats: the output position and four beats behind
it. It advances when a beat enters it. In a cycle in which no beat enters, the
stages that hold beats of an ended sweep advance toward the output position
and the next sweep's beats keep their places, so the last four beats of a
sweep leave without waiting for the next one and no empty slot enters a sweep.
A sweep has ended once its 1,024th data beat or the next header has been
accepted. The bank windows (section 5) advance with the output position.
Every stage after the look-ahead advances each cycle with a valid bit and never
stalls.

4.2 Stages
----------

The stages that a beat passes at full rate are given in the following table.
Cycle 0 is the cycle in which the beat is accepted.

====== =========== ================================================================
Cycle  Unit        Stage
====== =========== ================================================================
1      vin         Port register (ungated)
2      vin         Holding register (ungated), read by the gated sequencer
3      vin         Sequencer: header decode, beat count, framing, sweep settings
4      vin         Transport toward the centre of the core
5-9    corr        Look-ahead, five positions; beat k reaches the output position
                   when beat k+4 enters
10     corr, bank  Live realignment; bank window cells and return flags
11     corr        Transport from the bank slices to the centre
12     corr        Count of banks without a return, gating decision
13     integ       Products of weights and amplitudes, reduced to four
                   carry-save rows
14     integ       Sum ``S`` in two carry-save rows, ``R`` taken from its place
15     integ       Product ``S`` * ``R``, one row for each bit pair of ``S``,
                   reduced to three carry-save rows
16     integ       Last carry-save level, carry out of the low 20 bits
17     integ       Addition of the upper 16 bits, normalised value
18     vout        Transport east, output buffer write
19     vout        Output register, ``vo_valid`` high
====== =========== ================================================================

The latency L is therefore 19 cycles, within the limit of 20. The sweep writer
takes the gating decision from cycle 12 and writes the bank in cycle 14 or
later.

4.3 Sweep settings
------------------

The sequencer takes a header in cycle 3. It takes the header and updates the
ages at the second edge after the accepting edge, and the sweep's settings take
the committed set at the next edge, the loading edge. The weights, the weight sum and the reciprocal follow
in a pipeline that completes ``R`` 10 cycles later. The reciprocal is a
restoring division with three quotient bits in each of eight stages, the
upper two from one radix-4 step. At full rate data beat 0 of the same sweep
reads ``R`` at least one cycle after it is complete. The weights are read
from their place while the sweep's header is in cycle 13 and held in a
register for the data beats that follow.

Settings of up to four sweeps are held at once in settings places. A place
stays in use until the header of the following sweep has passed cycle 15, one
stage after the last read of settings. ``vi_ready`` is held low whenever a
further header could find no free place, counting the headers in the port and
holding registers and one possible acceptance in each of the current and the
next cycle. At full
rate two places are in use, so this happens only with sweeps shorter than the
pipeline.

5 Memory organisation and bank access
=====================================

5.1 Bank slice
--------------

Each bank slice holds its SRAM behind the wrapper ``irc_sram``, a capture
register under the read data pins, a write queue of two words whose head
drives the macro's data pins, a read queue of three words, a window of three
words, head registers with words 0 to 3 of the stored sweep, and the return
flag logic.
Only the 13 bits of each cell that processing uses (amplitude and hit flag)
are captured. ``A_BM`` is tied high, ``A_BIST_EN`` low and ``A_DLY`` high.

5.2 Access schedule
-------------------

The single port serves one access per cycle, with reads first. The read of
word 4 at a header goes first, and any other read waits one cycle after a
read, so a write always finds a free cycle within two. A sweep is written one
word every two beats, in raw order, by the sweep writer. The head
registers take words 0 to 3 as they are written, so a bank needs no read at
the start of a sweep. At each header leaving the look-ahead, the window is
loaded from the head registers and reads resume at word 4, ahead of need,
keeping the read queue full. The window advances one word every two beats.
Reads never reach a word of the current sweep that is still in the write
queue, because the only bank written during a sweep is not read in it, and
its tail words are read about a thousand cycles after they are written. The
only bank that is read while it has writes waiting is the one that the last
complete sweep wrote, from the next header on. Its last word enters the queue
at most three cycles after that header, so two entries suffice; a third would
need reads in three successive cycles, which only three headers in successive
cycles could cause, and three such headers fill the settings places first.

5.3 Realignment
---------------

For output beat k the window of bank b presents raw cells
2k + ``off_b`` - 2 to 2k + ``off_b`` + 3. From them it forms the two stored
amplitudes and the two return flags, with a bank whose span leaves the sweep
marked as having a return, so the correlator counts it out. Each bank sends 26
bits a beat to the hub.

6 Flow control
==============

The output buffer has 24 entries, at least L plus the five cycles of credit
return. The video input holds one credit for each entry. A credit is taken in
every cycle in which ``vi_ready`` is high, given back one cycle later when no
beat came or the beat was dropped, and otherwise given back when the beat's
output leaves the block. ``vi_ready`` is high only while a credit is free, so
the buffer never overflows and no stage after the look-ahead stalls.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The clocks are given in the following table. Each domain has a clock
multiplexer ``irc_clock_mux`` at its root, which selects ``scan_clk`` when
``scan_mode`` is high.

=========== ========= ======= ================================================
Clock       Period    Mode    Sinks
=========== ========= ======= ================================================
core_clk    8.47 ns   func    Every core register and SRAM
cfg_clk     16.94 ns  func    AXI slave and register file
scan_clk    40 ns     shift   Every register, through both root multiplexers
=========== ========= ======= ================================================

7.2 Modes
---------

In mode ``func``, ``scan_mode`` and ``scan_en`` are low. In mode ``shift`` both
are high. ``scan_mode`` changes only while the clocks are stopped.

7.3 Resets
----------

Each reset has its own synchroniser ``irc_reset_sync`` in its domain, which
samples the pin with two stages, so assertion and release both happen at
clock edges. A reset first closes the domain's ports and then resets its
registers two cycles later, so no port accepts a transfer while the logic
behind it is in reset. Under ``scan_mode`` the internal resets are held
inactive.

The synchroniser also gives a synchronous clear, high while its history holds
the reset request: before the reset edge, before every edge in reset and
before the release edge, at which the registers on it already hold their
reset values. The configuration domain's registers that the core reads
(section 3) take it in place of the asynchronous reset, and it opens the
configuration root gate and the register file's gate at each of those edges,
so those registers hold their reset values at the same edges as the
asynchronous reset would hold them, from any power-up state too.

The core's status registers, which the configuration domain reads, keep the
asynchronous reset. Those reads select the reset values while
``core_in_reset`` is high, from one edge before the core's reset edge
(*Mayon IRC Ports and Registers*, sections 6.1 and 6.4), so that
``core_in_reset`` is already at its reset value whenever the core reset
clears: the paths from the core reset through the status registers' clear
pins, and through the clear of ``core_in_reset``'s own register, to the read
data register are blocked by ``core_in_reset`` held at its reset value (no
such path is left on the final layout, run K7), and any path that it did not
block would be timed with one ``core_clk`` period like every path between
the domains. The bound assertion ``core_reset_masked`` of ``make bench``
holds ``core_in_reset`` high at every edge at which the core reset clears,
once the core domain has been open.

OpenSTA times a path through a clear or preset pin only with its clear and
preset arcs enabled. ``make reset-paths`` enables them and reads the final
layout in the functional mode with each corner's extracted parasitics, setup
at the slow corner and hold at the fast corner. It fails if any path runs from
a ``cfg_clk`` register through an asynchronous pin to a ``core_clk``
endpoint, and if the paths from ``core_clk`` registers through an asynchronous
pin to ``cfg_clk`` endpoints are missing or, with ``core_in_reset``'s
register held at the value that its own clear gives it, leave a path that
misses its required time; their figures without the mask are reported too.
The kit's flip-flops only clear, so synthesis keeps ``core_in_reset``, which
resets to one, inverted, and the check reads the held value (0 at the
register's output) from the cell's clear arc. Each of these fails on the
check's test netlists (``make reset-paths-fault``), and the assertion on a
copy whose ``core_in_reset`` rises late (``make bench-reset-mask-fault``).

The sequence, the minimum lengths and what each domain does while the other
is in reset are given in *Mayon IRC Ports and Registers*, section 6.

8 Clock gating and trunk
========================

8.1 Regions
-----------

Between bursts the block idles for most of each interval, so every unit has a
clock gate of its own. The regions are given in the following table.

========== ================ ============================================================
Region     Tap              Gated registers
========== ================ ============================================================
vin        West band end    Sequencer, sweep settings, transport
corr       Hub              Look-ahead, realignment, correlator, sweep writer
integ      Hub              Weights, reciprocal, products, adder tree, normalisation
bank b     Half-channel     SRAM, capture, queues, window, head registers
bank b     Half-channel     The correlator's registers that serve slice b alone: its
copy                        copies of the word address and emit registers, its write
                            select, bank offset and counted flag (16 registers)
vout       East band end    Output buffer and output port registers
cfg        South spine      Staging and committed registers, status read-back
========== ================ ============================================================

A bank slice's copy gate has the correlator's enable, so its registers
load in the same cycles as the correlator's own; it exists so that those
registers, which the placer puts beside their slice, are clocked from the
slice's tap and not through the correlator's leaf tree across the die (on
S5's final layout they arrived last, at up to 2.653 ns).

Each trunk starts at a root gate right after its root multiplexer, which
stops the whole trunk between bursts (section 8.7). A root gate is not a
regional gate. The registers that have no regional gate are given in the
following table with the clock that they take.

================================== ===================================================
Registers                          Clock
================================== ===================================================
Video input port registers         ``core_clk`` root, on a stub before the root gate
(``port_offered``, ``port_ready``,
``port_header``, ``port_data``)
Reset synchronisers of both        Their root, on a stub before the root gate
domains
Root gates' enable registers       Their root, beside the root gate
Video input holding, credit and    ``core_clk`` trunk, behind the root gate only
place registers, output credit
return
Regional gates' enable registers   Their tap, behind the root gate only
AXI channel and read data          ``cfg_clk`` trunk, behind the root gate only
registers
================================== ===================================================

The port registers must capture a beat at the first edge after ``vi_valid``
rises, before any enable could reach a gate, so they and the reset
synchronisers, which must count edges while the domain is in reset, are the
only registers that run while a trunk is stopped.

8.2 Gate enables
----------------

Each gate is an ``irc_clock_gate`` (sg13g2_slgcp_1, test enable on ``scan_en``)
fed from its tap and placed beside the root buffer of its leaf tree
(section 8.4). Its enable comes from a register placed beside the gate,
clocked from the tap through a chain of sg13g2_buf_2 buffers that brings it to
the mean arrival of the region's leaves, and computed one cycle ahead from
registered state. The enable register changes about 0.4 ns after
the leaves' edge, while the gate's latch is closed, and has most of a period
to reach the gate. The ``vout`` gate stays open while ``vo_valid`` is high.

While the block idles between bursts every core gate stays closed, because
each core enable (``vin_active_next``, ``corr_active_next``, which also
drives the copy gates, ``integ_active_next``, ``vout_active_next`` and
``bank_active_next[b]``) is formed only from beats, settings loads and bank
accesses in flight. The ``cfg`` gate is the one exception. It opens for
exactly one ``cfg_clk`` cycle after the write edge of a write to a staging
register or of a commit, since ``cfg_active_next`` is high only for such a
write. Reads and writes of other registers never open it, because the AXI
channel and read data registers have no regional gate. The bound checks
``idle_gates_closed`` and ``idle_cfg_gate`` of ``make bench`` hold these
rules in the idle stretches of the interval run (section 10.1).

A root gate (``u_root_gate_core``, ``u_root_gate_cfg``) is the same
``irc_clock_gate``, whose latch takes the OR of its enable register and of
the enable itself (``enable_now``), so it passes edge t+1 when its wake
term is high in cycle t or t-1. Regional gates tie ``enable_now`` low. The
wake terms are given in the following table. Each term is high in every
cycle before an edge at which a register behind the root gate and no
regional gate would change, so every register behind the root gate sees
exactly the edges at which it changes in a free-running trunk, and the
ports behave as they did without the root gates.

============== ====================================================== ================================
Root gate      Wake terms                                             Launched by
============== ====================================================== ================================
``core_clk``   Every regional enable (``vin``, ``corr``, ``integ``,   Registers behind the regional
               ``vout``, each bank), which covers beats, settings     gates, the port registers and
               loads, bank accesses, write-backs and outputs in       the holding, credit and place
               flight; a beat in the port or holding register; a      registers
               header leaving the integrator; a credit, ``vi_ready``,
               credit return or core reset status register about
               to change
``cfg_clk``    The ``cfg`` gate's enable (a write to a staging        ``axi_awvalid``, ``axi_wvalid``
               register or a commit); a handshake on the AW, W or     and ``axi_arvalid`` at their
               AR channel; any AXI channel register about to          pins, the AXI channel registers
               change (ready, held address and data, write done,      and the reset synchroniser
               stage and commit, ``axi_bvalid``, ``axi_rvalid``);
               the configuration reset's synchronous clear (7.3)
============== ====================================================== ================================

Since a regional gate's enable is itself a wake term, the root gate is open
in every cycle in which a gate below it is open. The synchronous clear also
opens the ``cfg`` gate, through its test enable, so that its enable pin stays
on its enable register. Scan shift opens both root gates through their test
enable, as it does every regional gate.

8.3 Trunk
---------

Each domain has a trunk of sg13g2_buf_16 buffers from its root gate to the
regional gates. The trunk is built by script before the tree builder runs,
and the tree builder makes only the leaf trees below each gate, below each
branch of registers without a regional gate and below each stub. The trunk
route is given in the following table.

================= ==================================================================
Part              Route
================= ==================================================================
Pins              core_clk, cfg_clk and scan_clk, each with one sg13g2_buf_8 beside it
Root              Both multiplexers on the south edge above the clock pins (1095, 18)
Root gate         One row above its multiplexer, found by the script as the gate whose
                  clock pin the multiplexer drives, with its enable register beside it
Foot              One sg13g2_buf_16 abutting each root gate, one row above it
Stub head         One sg13g2_buf_4 beside each root gate, the multiplexer's only other load
Stubs             From each stub head to the registers on the root (the video input's
                  port registers and each reset synchroniser), buffered for their length
Spine             North along x = 1095 to the hub at the core's centre (1095, 782)
South branches    From the foot, north then west or east, to the taps south of y = 582
North branches    From the hub, north or south then west or east, to the other taps
Tap               The tap net, driven over the branch's last span, reaches the gate,
                  the enable branch and the ungated branch of the tap
================= ==================================================================

Every path from a root to a tap has the same number of buffers, spread
evenly along its route and at most 1,100 um apart, so that the taps are
balanced by stages of one cell. Each buffer stands at the start of the
span that it drives: the foot then drives the first buffers of the spine
and of the south branches beside it, and the spine's buffer drives the
first buffers of the north branches at the hub. Until release 1.0 the
buffers stood at the ends of their spans, so the foot drove the spine and
every south branch (0.35 pF) and the hub buffer every north branch
(0.73 pF, with 0.42 ns of slew at the far branches, run M1). The sign-off's
electrical check asks for a buffer at the scan clock's pin, which put
``scan_clk`` 0.124 ns behind ``core_clk`` in every region (M1), so each
clock pin has the same buffer and the two clocks of a mode reach the
multiplexers alike. A stage costs 0.10 to 0.27 ns at the slow
corner, the 730 um of the spine the most (run C4). A tap whose leaves still
arrive more than 0.12 ns before the domain's latest region gets one more
buffer at the tap, one round at a time, which brings the ungated branches
up to the gated regions and the taps of the near banks up to the far ones.
With 0.25 ns the taps of banks 2, 4 and 5 stayed 0.22 to 0.23 ns early
(run C11) and the final layout's skew reached 0.656 ns (S5); on the same
placement 0.12 ns gave 0.238 ns (run C12, placement parasitics). No delay
cells are used anywhere in the clock network.

The stubs carry no root gate and no foot, so their leaves would arrive
about 1 ns before the trunk's. Each stub's leaf tree, and each root gate's
enable register, gets a chain of sg13g2_buf_2 buffers, as an enable
register does (section 8.4), that brings it to the mean of its domain's
gated leaves once the taps are balanced and the shift-mode padding is in.
The chains run while the trunk is stopped, so they are made of the smallest
buffer.

In shift mode ``scan_clk`` drives both trees as one clock. The ``cfg_clk``
tree reaches fewer and nearer registers and arrived 1 ns before the
``core_clk`` tree, which gave ``scan_clk`` 1.083 ns of skew at the slow
corner (run C4). The ``cfg_clk`` tree therefore gets buffers at its foot
until the tap means of both trees lie within 0.3 ns (eight stages in run
C5). This is the least padding that the shift mode needs, and the paths
between the two domains in mode ``func`` gain from it.

8.4 Taps
--------

Each tap is the centre of the registers that it clocks, as placed: a gate's
leaves, or the registers of an ungated branch. A tap fixed by the outline
needs each unit's registers held to the floorplan, and fences held that way
left placement 2.7 to 15 ns short of setup (runs P5 to P7), so the taps
follow the placement and the fences are not used. The tree builder puts
each leaf tree's root buffer at the middle of the tree, 100 to 300 um from
the tap, and the gate and its enable register then move beside that root
buffer: the gate drives it over a few microns, and the tap net, driven by
a trunk buffer, carries the distance (section 8.5). A bank slice's copy
gate hangs on its slice's tap net; its 16 registers need a leaf tree of
one or two levels, about 0.6 ns shallower than the slice's, so its clock
pin gets a chain of sg13g2_buf_2 buffers that brings its leaves to the
mean of the slice's (run C14). The registers without a regional gate form
two branches of the trunks, the video input's holding and credit registers
with the output's credit return on ``core_clk`` (tap ``ports``) and the AXI
channel registers on ``cfg_clk`` (tap ``axi``), and three stubs from the
multiplexers, to the video input's port registers (``stub_ports``), to the
core's reset synchroniser (``stub_core``) and to the ``cfg_clk`` reset
synchroniser (``stub_cfg``). The taps of run C15 (the tree of release 1.0) are
given in the following table.

========== ======== ============= ======
Domain     Tap      Position (um) Branch
========== ======== ============= ======
core_clk   bank 0   468, 1242     Hub
core_clk   bank 1   1742, 1232    Hub
core_clk   bank 2   577, 425      Foot
core_clk   bank 3   1852, 512     Foot
core_clk   bank 4   775, 273      Foot
core_clk   bank 5   1574, 309     Foot
core_clk   corr     1126, 589     Hub
core_clk   integ    1095, 895     Hub
core_clk   vin      607, 649      Hub
core_clk   vout     1280, 1200    Hub
core_clk   ports    537, 675      Hub
core_clk   resets   629, 960      Hub
cfg_clk    cfg      560, 806      Hub
cfg_clk    axi      532, 831      Hub
========== ======== ============= ======

8.5 Delay budget
----------------

From run C10 to run S5 each gate (sg13g2_slgcp_1, the kit's only size)
drove one sg13g2_buf_16 that abutted it, and that buffer drove the leaf
tree; since the release run the gate stands beside the leaf tree's root
buffer instead (section 8.4). Driving the leaf
tree's root buffers 100 to 200 um away, the gate itself took 0.63 ns with a
0.70 ns slew on placement parasitics and 0.81 ns with a 0.96 ns slew once
extracted (bank 2, runs C9 and D2), the largest single share of the growth
that extraction gave the tree. The stage delays of bank 2's latest sink on
the two are given in the following table.

========================== ============= ============= ==========================
Stage                      C9 (ns)       D2 (ns)       Note
========================== ============= ============= ==========================
Clock pin to multiplexer   0.23          0.22          sg13g2_mux2_2 at the pins
Foot and trunk             0.60          0.69          Foot and three sg13g2_buf_16
Gate                       0.63          0.81          sg13g2_slgcp_1 into the leaf tree
Leaf tree                  1.00          1.21          Five levels for 757 sinks
Total                      2.46          2.92          Limit 2.7 ns
========================== ============= ============= ==========================

C9's figures are on placement parasitics, D2's on the routed layout
extracted by OpenRCX with the platform's nominal rules, both at the slow
corner; they were read by tracing the path stage by stage, not by the
sign-off. The trunk grew by 0.08 ns and the gate and leaf tree by 0.39 ns.

With the gate's buffer, the budget of the domain's latest sink, a register
of the integrator (run C10, slow corner, placement parasitics, so an
estimate until the extracted layout is measured), is given in the
following table.

========================== ========== ==========================================
Stage                      Delay (ns) Note
========================== ========== ==========================================
Clock pin to multiplexer   0.23       sg13g2_mux2_2 at the pins
Foot and trunk             0.71       Foot, spine and two branch stages
Gate                       0.23       sg13g2_slgcp_1 into its abutting buffer
Gate buffer                0.17       sg13g2_buf_16
Leaf tree                  0.96       Six levels for 1,209 sinks
Total                      2.30       Limit 2.7 ns
========================== ========== ==========================================

Bank 2's gate stage fell from 0.63 to 0.22 ns, and its latest sink from
2.46 to 2.12 ns (C10). The budget keeps 0.40 ns under the limit for
extraction, against the 0.46 ns that D2's bank 2 path grew, most of which
was in the gate stage that the buffer now carries. The tree is routed on
Metal4 and Metal5 with the default rule. A double-width rule on the trunk
nets made the router drop the rule net by net under congestion (run G1)
and stop the incremental route of the repair step with GRT-0229 (run G2),
so it is not used; D2 shows the trunk itself growing by under 0.1 ns.

The trunk is routed before the other nets. Every branch that leaves the
foot northward runs up the centre of the core, where Metal4, the only
vertical clock layer, is the most used in the block. Routed with the
other nets, the integrator's branch went east round that centre along
bank 5's west edge and back, 1,634 um of guides for 990 um of span, and
the correlator's balance net likewise (run G27, the route stage of layout
X16 run again). On X16 the integrator's gate took its clock 0.32 ns later
than the tree stage had balanced it for, and its registers reached 2.795
ns. The route stage therefore routes the trunk's 109 nets alone first
(``flow/trunk_route.tcl``), on the clock layers with every layer held to
two or three tracks a gcell, so that each net takes its straight course
(the integrator's branch 994 um) and the trunk's wires spread over
neighbouring gcells (four at most share one, in the row of the roots).
While the other nets are routed (``flow/global_route_repair.tcl``), each
gcell along these routes gives up, on the trunk's layer, the tracks of its
trunk wires and one more; the router then takes the trunk's routes with
the rest, and the detailed route follows them as guides. A trunk net whose
pins change or move to another gcell in a repair is routed by the router
instead. On the global route's estimate the integrator's registers then
reach 2.611 ns, against 2.733 ns on X16's route, and no clock pin is over
the slew limit (run G33). Clock layers of Metal2 to Metal5 routed the
integrator's branch no shorter (1,699 um of guides, run G28), and the
trunk is kept below TopMetal1, which carries the supply straps.

On the final layout of run S3 (extracted, nominal rules) the latest sink of
``core_clk`` arrived at 2.619 ns at the slow corner, in bank 0, whose
registers grew by up to 0.44 ns over C10. On the final layout of run S5 the
latest sink arrived at 2.653 ns, in the correlator's region, whose leaf
tree then reached the bank slices' copies of the broadcast registers beside
the banks, and the skew was 0.656 ns, over the limit.

The tree of release 1.0 (C15) had the bank slices' copy gates, each gate
beside its leaf tree's root buffer with no drive buffer between, and taps
balanced to within 0.12 ns. Read with the sign-off's slow-corner
parasitics (maximum RC), its latest sink in shift mode arrived at
2.780 ns, over the limit, with ``scan_clk`` 0.124 ns behind ``core_clk``
through its port buffer and the hub buffer driving 0.73 pF (run M1).

The tree of C17 starts each trunk span with its buffer, gives every clock
pin the same port buffer and passes over the single-load buffers below the
bank gates (section 8.3). The stage delays of the latest register of
``core_clk`` on its final layout (bank 3's capture registers, slow corner,
maximum RC, with the 5% late derate of the SDC) are given in the following
table.

========================== ========== ==========================================
Stage                      Delay (ns) Note
========================== ========== ==========================================
Clock pin and port buffer  0.12       sg13g2_buf_8 beside the pin
Multiplexer                0.25       sg13g2_mux2_2 at the pins
Foot                       0.18       sg13g2_buf_16 30 um north, seven loads beside it
Spine                      0.16       sg13g2_buf_16 at the foot, 730 um to the hub
Branch                     0.38       sg13g2_buf_16 at the foot, the branch to bank 3
Gate                       0.38       sg13g2_slgcp_1 at the end of the tap net
Leaf tree                  1.00       Five levels for 757 sinks
Total                      2.47       Limit 2.7 ns
========================== ========== ==========================================

The figures were read by tracing the path stage by stage on the final
layout (``report_checks`` with the clock path expanded), not by the
sign-off; a stage's delay includes the wire that it drives. The latest
sink of the domain, at 2.479 ns, keeps 0.221 ns under the limit in func
mode, and ``scan_clk``'s at 2.483 ns keeps 0.217 ns in shift mode. The
plan keeps at least 0.10 ns on these parasitics in both modes. The tree
stage's own check (``make clock``) holds the tree to 2.39 ns on the
placement estimate and to 2.70 ns on the global route's, the 2.6 ns that
the margin leaves less the growth measured from each estimate to the
extracted layout of release 1.0 (+0.21 and -0.10 ns); C17 read 2.326 and
2.590 ns there (section 5 of ``runs/corner-run.rst``). The final layout of
release 1.1 (run S11, the flow of C17 with the global route's setup margin
of 0.07 ns) reaches 2.476 ns in func and 2.481 ns in shift on these
parasitics, 0.219 ns under the limit.

The root gates add a stage to every path of a trunk. Into a foot 30 um
away, with the multiplexer also driving the three stubs, the root gate took
0.296 ns and the multiplexer's slew rose to 0.175 ns; the taps' means rose
by 0.36 to 0.38 ns over release 1.1's tree (runs C20 and C19, placement
parasitics), against the 0.15 ns that section 8.7 first estimated. The tree
wins most of it back in five places:

- The multiplexer drives only the root gate and a sg13g2_buf_4 stub head,
  and the foot abuts the root gate: multiplexer 0.197 ns, root gate 0.265 ns.
- Each leaf tree's root buffer is a sg13g2_buf_16, which took 0.25 ns below
  a bank gate where a sg13g2_buf_8 took 0.33 ns.
- An SRAM branch that the tree builder leaves on a gate's drive buffer is
  driven by a sg13g2_buf_4, so the gate drives one root buffer only (the
  drive buffer had doubled the bank gates' load, 0.35 ns).
- A tap within 250 um of the hub (``integ``, ``corr``) gets a spine of its
  own from the foot and no branch buffer, one stage less for the deepest
  leaf tree, the integrator's (seven levels for 1,364 sinks).
- A register that the tree builder hangs on a branch net gets a leaf buffer
  of its own, eight at most to one (the fix of design review V7). Moved
  onto the nearest leaf net, such registers overfilled it, and the split
  that followed added a level to the integrator's tree (run C21).

The stage delays of the latest sink of ``core_clk`` on the tree of run C25
(placement parasitics, slow corner, before timing repair) are given in the
following table.

========================== ========== ==========================================
Stage                      Delay (ns) Note
========================== ========== ==========================================
Clock pin and port buffer  0.12       sg13g2_buf_8 beside the pin
Multiplexer                0.20       Root gate and stub head only
Root gate                  0.27       sg13g2_slgcp_1 into the abutting foot
Foot                       0.21       sg13g2_buf_16, seven loads
Branch and balance         0.52       Two branch stages to bank 5, two balance
                                      buffers that bring it to the latest region
Gate                       0.29       sg13g2_slgcp_1 into its leaf tree's root
Leaf tree                  0.80       Four levels for 757 sinks
Total                      2.41       Limit 2.7 ns
========================== ========== ==========================================

The tree stage read 2.406 ns in func and 2.417 ns in shift against 2.326
ns for release 1.1 (C17); with release 1.1's growth of 0.15 ns to the
extracted layout, the final layout should keep about 0.13 ns under 2.7 ns
(an estimate until the release layout is measured). ``make clock`` holds
the tree stage to 2.45 ns, the 2.6 ns that the margin leaves less that
growth.

Every pin of the clock tree (buffer, gate and multiplexer inputs and
outputs, register and SRAM clock pins) is held to a slew of 0.30 ns at the
slow corner by ``set_max_transition -clock_path`` in both modes'
constraints. The kit's cells are characterised for input slews from 0.019
to 2.507 ns, with table points at 0.174, 0.329 and 0.641 ns, and the limit
keeps every clock pin 10% under 0.329 ns, in the dense part of the tables.
The sign-off holds register clock pins to 150 ps at the typical corner,
which the clock cells' output transitions stretch by 1.54 at the slow
corner (their Liberty tables, for loads over 0.1 pF) and maximum RC by
up to 12%, about 0.26 ns; register pins keep that tighter bar through the
sign-off's own item. On release 1.1's final layout the worst pin of the
tree read 0.289 ns at the slow corner (the first buffers of the north
branches, driven over the 730 um spine) and bank 0's gate 0.246 ns.
``make clock-final`` reads the slew at every pin of the tree at both
corners in both modes and fails where one is over the limit.

8.6 Measured trunk
------------------

The insertion delay, skew and gated share of every region at both corners
in both modes are given in the tables below, generated by ``make
clock-report``. Each corner is read on the sign-off's parasitics for it,
as each table's heading names them.

.. include:: clock_report.rst

8.7 Idle power
--------------

Between bursts both root gates are closed and only the stubs run. On
release 1.1, which had no root gates, the interval run (section 10.1) gave
3.617 mW in its idle window and 131.25 mW in a steady-state burst (runs W2
and W1), with the trunk of ``core_clk`` the largest part of the idle power
(1.567 mW, 43%), followed by the video input registers with their leaf tree
(0.646 mW), the enable registers with their clock chains (0.593 mW) and the
AXI channel registers (0.474 mW). Every one of these stops behind a root
gate except the video input's port registers. The parts that still run
while the block idles, with the estimate for each, are given in the
following table. The estimates are scaled from run W2's instance powers
(about 5 uW for a register, 20 uW for a trunk buffer with its wire and
3 uW for a chain buffer at 118 MHz, half of each on ``cfg_clk``) and are
typical-corner estimates until the release layout is measured.

=========================================== ============ ========== ====================================
Part                                        Idle (mW)    W5 (mW)    Contents
=========================================== ============ ========== ====================================
Clock pin buffers and root multiplexers     0.024        0.022      Three sg13g2_buf_8 and two
                                                                    sg13g2_mux2_2, as measured in W2
Root gates and their enable registers       0.10         0.082      Two sg13g2_slgcp_1 and two
                                                                    registers, each register with a
                                                                    chain of about 20 buffers
``core_clk`` stub to the port registers     0.25         0.398      About two trunk buffers over 1,300
                                                                    um, a chain, a leaf tree and 27
                                                                    registers
``core_clk`` stub to the reset synchroniser 0.10         0.193      Trunk buffers, a chain and seven
                                                                    registers
``cfg_clk`` stub to the reset synchroniser  0.05         0.102      Trunk buffers, a chain and seven
                                                                    registers
Closed trunks, gates and SRAMs              0.01         0.003      As the closed gates and SRAMs of W2
Standard cell leakage                       0.021        0.022      As measured in W2
Total                                       0.55         0.823      Against the target of 1.0 mW
=========================================== ============ ========== ====================================

With 0.55 mW idle and the burst's 1,160 nJ, the mean over a 1.0 ms
interval, (E + P_idle x (T - t)) / T with the burst's 8.84 us, falls from
4.745 mW to about 1.71 mW (estimate). In a burst the root gates stay open,
so the burst energy changes only by the AXI registers and the ``cfg_clk``
trunk, which now stop while no transfer is open (about 0.6 mW of W1's
131.25 mW), and by the wake logic.

The column W5 is the idle window measured on the layout X10 of the
release run (record ``runs/root-gate-run.rst``, section 5; table
``runs/root-gate-parts-idle.rst``), at the typical corner; the stubs drew
about twice their estimates, and the total stays under the target. On
the same layout the mean at 1.0 ms is 2.008 mW (estimate 1.71 mW), and
the burst is 1,192.25 nJ (W4) against the estimated 1,160 nJ less about
5 nJ: the AXI registers and the ``cfg_clk`` trunk fell by 0.61 mW as
estimated, but the integrator's leaf tree grew by 2.59 mW and the
combinational logic by 1.14 mW at that layout's lower placement density,
which this section did not foresee.

The wake-up after an idle stretch for a header at the video input is given
in the following table, edge by edge. The source presents the header in
cycle n, with ``vi_ready`` high, as it is throughout an idle stretch.

======== ================================================== ==================================================
Edge     Root and stubs                                     Behind the root gate
======== ================================================== ==================================================
n+1      Port registers take the header (stub). The root    Nothing changes, since every wake term was low
         gate is closed                                     in cycle n. ``vi_ready`` stays high
n+2      The port register's beat raises ``core_wake`` in   The holding register takes the header, the
         cycle n+1, so the root gate passes this edge       ``vin`` gate's enable register loads 1, and the
                                                            credits count the accepted beat
n+3      Root gate open (its enable register and the        The sequencer takes the header through the
         beat in the holding register)                      ``vin`` gate, as in release 1.1
======== ================================================== ==================================================

Every edge from n+2 on is the edge that release 1.1 gave, so the beat is
accepted at edge n+1, ``vi_ready`` never falls for the wake-up, the latency
stays 19 cycles and a sweep takes 1,025 cycles. The core root gate cannot
close while a beat, a settings load, a bank access, a write-back or an
output is in flight, since each keeps a regional enable high, and each
regional enable is a wake term.

An AXI write after an idle stretch is given in the following table. The
master presents the address and the data in cycle m, with ``axi_awready``
and ``axi_wready`` high, which their registers hold while the ``cfg_clk``
trunk is stopped.

======== ========================================================================================
Edge     ``cfg_clk`` trunk
======== ========================================================================================
m+1      The handshakes in cycle m open the root gate: address and data are held, the ready
         outputs fall, as in release 1.1
m+2      The write is carried out (write done, ``axi_bvalid`` high, staging or commit pending,
         ``cfg`` gate enable for a staging register or a commit)
m+3      The staging register or the committed set loads through the ``cfg`` gate
m+4      After the handshake on B, ``axi_bvalid`` falls
m+5      The ready outputs rise. The root gate closes after the next edge
======== ========================================================================================

A read presented in cycle r opens the gate for edge r+1, which loads the
read data and raises ``axi_rvalid``; the handshake on R opens it for edge
r+2, when ``axi_rvalid`` falls and ``axi_arready`` rises, and the enable
register holds it open for one edge more. The interval run's status reads
therefore open the ``cfg_clk`` root gate for three edges each.

The timing of the wake paths is estimated in the following table from the
slow- and fast-corner arrivals of release 1.1's final layout (section 8.6)
and the pin map. Setup is checked against the root gate's clock at the
multiplexer, about 0.45 ns after the clock pin at the slow corner and 0.2 ns
at the fast, so the enable has the cycle less the trunk's insertion delay.

=================================== ======================================== ======================================
Path                                Setup, slow corner                       Hold, fast corner
=================================== ======================================== ======================================
Regional enables and ``core_wake``  Launched at up to 2.5 ns, about 1 ns of  Launched at 0.9 ns or later, against
to the ``core_clk`` root gate       logic and 1.5 ns of wire from the        the gate's 0.2 ns edge: about 0.8 ns
                                    farthest bank (1,850 um): about 5.0 ns   of margin
                                    against 8.5 ns required
Port registers to the root gate     Launched at about 2.4 ns (stub leaves    Launched at about 1.0 ns: about
                                    at the domain mean) over 1,300 um:       0.8 ns of margin
                                    about 4.5 ns against 8.5 ns
``axi_*valid`` pins to the          8.5 ns after ``cfg_clk``'s mean arrival  0.0 ns after the mean arrival (about
``cfg_clk`` root gate               (about 2.2 ns), 100 to 120 um from the   1.0 ns at fast): about 0.8 ns of
                                    gate: about 10.9 ns against 17.0 ns      margin
AXI channel registers to the        Launched at about 2.2 ns, about 1 ns of  About 0.8 ns of margin
``cfg_clk`` root gate               logic: about 4 ns against 17.0 ns
=================================== ======================================== ======================================

Every one of these paths is timed by the existing constraints, through the
gate's clock gating check, and the pin paths by the ports' own budgets, so
no exception is added. A register whose enable is a wake term through a
pin is not needed, since the ports' budgets leave the AXI valid inputs
about 6 ns at the gate.

Release 1.1's idle and burst power by part (runs W2 and W1) are given in
the following two tables, made by ``make power-parts`` with the part map
that names the port registers and the reset synchronisers apart from the
registers that now move behind the root gates.

.. include:: ../runs/power-parts-idle.rst

.. include:: ../runs/power-parts-burst.rst

9 Floorplan
===========

9.1 Outline
-----------

Utilisation counts the standard cells and macros of the synthesised netlist,
before scan, tree and repair, over the core area. The outline is sized for 53%
with a die 1.4 times as wide as it is tall, and is fixed at RTL freeze from the
measured area. At freeze the synthesised netlist holds 877,925 um2 of
standard cells and 900,614 um2 of macros, which give a core of 2170.56 x
1542.24 um and a die of 2190.89 x 1564.92 um (runs record P4).

9.2 Macros
----------

The SRAM abstract blocks Metal1 to Metal4 over the whole macro, so only
Metal5, which runs east to west, can cross one. Every macro therefore stands
against a core edge with its pins toward the centre, and no net has to cross
a macro. The placement is given in the following table, for the six-bank
outline.

====== ============ =========== ======================================
Bank   Place        Orientation Pins face
====== ============ =========== ======================================
0      North-west   R0          South
1      North-east   R0          South
2      West edge    R90         East, upright and centred on the core
3      East edge    R270        West, upright and centred on the core
4      South-west   MX          North
5      South-east   MX          North
====== ============ =========== ======================================

An earlier outline stood the macros in two columns of three rows, with the
middle row inside the core. Its global route overflowed, because the middle
row cut the west and east thirds of the core in two for every vertical net
(runs record G1). The gaps between the upright banks and the corner banks
are about 187 um, and the free stretch of the north and south edges between
the corner banks is about 600 um wide.

9.3 Regions and pins
--------------------

Each bank slice lies along its macro's pin edge. Correlator and integrator
sit at the centre of the core. The video input pins are on the west edge in
the gap between banks 4 and 2, with ``vin`` beside them, and the video output
pins on the east edge between banks 5 and 3, with ``vout``. The configuration
unit and the clock, reset, test and AXI pins are on the south edge between
banks 4 and 5 (the spine).

9.4 Trunk estimate
------------------

At the floorplan the trunk was estimated as a single path on Metal5 at double
width and spacing, buffered every 600 um at the slow corner, over the 2.39 mm
from the clock pins to the farthest bank gate of the eight-bank outline. The
estimate is 0.83 ns at the gate input, 1.05 ns at its output and 1.96 ns at the
far end of the macro through three leaf levels of fanout 8, against the limit
of 2.7 ns (runs record P3). The built trunk has more stages below each gate
than this estimate assumed, and section 8.5 gives its measured budget.

10 Power
========

Signal routing uses Metal2 to Metal5 and the supply grid Metal1 to TopMetal1.
Nothing is drawn on TopMetal2, which carries the chip grid. The grid has Metal1
rails, horizontal Metal5 straps that also cross the SRAMs' Metal4 supply pins,
and vertical TopMetal1 straps. The block's supply pins are its TopMetal1
straps, fed where the chip's TopMetal2 grid crosses them, as stated in the
integration notes. The static IR drop limit is 3% on each rail.

10.1 Interval
-------------

The radar fires on a staggered interval of 0.9, 1.0 and 1.1 ms with up to
4 us of jitter, and the block is designed for intervals from 0.9 to 1.1 ms.
A sweep takes 1,025 cycles at full rate and leaves the pipeline 19 cycles
after its last beat, so a burst lasts about 8.9 us and the block idles for
about 99% of each interval. The mean power over an interval T is

    P = (E + P_idle x (T - t)) / T

with E the energy of a burst of length t and P_idle the idle power. The
configuration's power run is the full-rate workload, at whose power the
static IR drop is judged. The testbench run ``test=interval`` models the
interval. It fills every bank with sweeps back to back, then sends single
sweeps whose headers carry the staggered intervals, with the block idle
between them (video input silent, output ready, one status read by firmware
each interval). The simulated idle stretches are 6,000 and 3,000 cycles
long, shorter than the interval, since the idle power does not depend on
their length (3.617 and 3.615 mW in runs W2 and W3). The run prints the
start and end of a steady-state burst and of both idle stretches as
FIGURE lines, which the sign-off's power window names (configuration
``signoff/irc_interval.toml``).

11 Test
=======

Scan uses sg13g2_sdfrbp flip-flops in eight chains of about equal length, each
within one clock domain, ordered by placement, none ending on a synchroniser's
first stage. SRAMs are not scanned. Scan shift is timed at 40 ns in mode
``shift``.

12 Size
=======

The size target is 31,000 logic cells (buffers and ties aside) in the
synthesised netlist. ``NUM_BANKS`` is set from the first synthesis to come
nearest that figure. The counts are recorded in the runs table.
