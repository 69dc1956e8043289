=====================================================
Mayon IRC Ports and Registers
=====================================================

1 Ports
=======

The block ``irc`` has the ports below. Every port is a scalar or a packed
vector, and every output is driven from a register except ``scan_out``, which
comes from the last flip-flop of each scan chain. ``NUM_BANKS`` is the
top-level parameter (6 to 10) and changes no port.

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in the following table.

=============== ===== ======= ====================================================
Port            Dir   Width   Function
=============== ===== ======= ====================================================
``core_clk``    in    1       Processing clock, 8.47 ns
``cfg_clk``     in    1       Configuration clock, ``core_clk`` divided by two,
                              rising with ``core_clk``
``scan_clk``    in    1       Scan shift clock, 40 ns, used only in mode ``shift``
``core_rst_n``  in    1       Reset of the ``core_clk`` domain, active low
``cfg_rst_n``   in    1       Reset of the ``cfg_clk`` domain, active low
``scan_mode``   in    1       Selects ``scan_clk`` at both clock roots and holds
                              the internal resets inactive
``scan_en``     in    1       Scan shift enable, also the test enable of every
                              clock gate
``scan_in``     in    8       Scan chain inputs
``scan_out``    out   8       Scan chain outputs
=============== ===== ======= ====================================================

1.2 Video input
---------------

The video input is a valid/ready stream on ``core_clk``. A beat is accepted in
a cycle in which ``vi_valid`` and ``vi_ready`` are both high at the rising edge
of ``core_clk``. The source may change or withdraw a beat while ``vi_ready`` is
low.

=============== ===== ======= ====================================================
Port            Dir   Width   Function
=============== ===== ======= ====================================================
``vi_valid``    in    1       Beat present
``vi_ready``    out   1       Beat can be accepted, registered
``vi_header``   in    1       Beat is a sweep header
``vi_data``     in    24      Header or data beat, see 2.1
=============== ===== ======= ====================================================

1.3 Video output
----------------

The video output is a valid/ready stream on ``core_clk``. Once ``vo_valid`` is
high it stays high, with the beat unchanged, until ``vo_ready`` is high at a
rising edge, except when a core reset closes the port (3.1).

=============== ===== ======= ====================================================
Port            Dir   Width   Function
=============== ===== ======= ====================================================
``vo_valid``    out   1       Beat present
``vo_ready``    in    1       Beat taken
``vo_header``   out   1       Beat is a sweep header
``vo_data``     out   32      Header or integrated cells, see 2.2
``vo_flag``     out   2       Interference flags of the two cells of a data beat
=============== ===== ======= ====================================================

1.4 Configuration
-----------------

The configuration port is an AXI4-Lite slave on ``cfg_clk`` with a 12-bit
byte address and 32-bit data. ``axi_awprot`` and ``axi_arprot`` are accepted
and ignored. The two low address bits are ignored, so every access is to a
whole word.

================ ===== ======= ===================================================
Port             Dir   Width   Function
================ ===== ======= ===================================================
``axi_awvalid``  in    1       Write address valid
``axi_awready``  out   1       Write address ready
``axi_awaddr``   in    12      Write address
``axi_awprot``   in    3       Write protection, ignored
``axi_wvalid``   in    1       Write data valid
``axi_wready``   out   1       Write data ready
``axi_wdata``    in    32      Write data
``axi_wstrb``    in    4       Write byte strobes
``axi_bvalid``   out   1       Write response valid
``axi_bready``   in    1       Write response ready
``axi_bresp``    out   2       Write response, OKAY (0) or SLVERR (2)
``axi_arvalid``  in    1       Read address valid
``axi_arready``  out   1       Read address ready
``axi_araddr``   in    12      Read address
``axi_arprot``   in    3       Read protection, ignored
``axi_rvalid``   out   1       Read data valid
``axi_rready``   in    1       Read data ready
``axi_rdata``    out   32      Read data
``axi_rresp``    out   2       Read response, OKAY (0) or SLVERR (2)
================ ===== ======= ===================================================

2 Beat formats
==============

2.1 Input beats
---------------

A sweep is one header beat followed by 1,024 data beats. The fields of the
input beats are given in the following table.

============ ============== ======================================================
Beat         Bits           Content
============ ============== ======================================================
Header       ``[19:0]``     Interval since the previous transmit, in 0.1 us
Header       ``[22:20]``    Range offset of the detected transmit pulse, 0 to 7
Header       ``[23]``       Ignored
Data k       ``[11:0]``     Raw cell 2k
Data k       ``[23:12]``    Raw cell 2k+1
============ ============== ======================================================

2.2 Output beats
----------------

Each accepted header and each accepted data beat that belongs to a sweep gives
exactly one output beat, in the same order. The fields are given in the
following table.

============ ==================== ==========================================
Beat         Bits                 Content
============ ==================== ==========================================
Header       ``vo_data[19:0]``    Interval, passed through
Header       ``vo_data[22:20]``   Range offset, passed through
Header       ``vo_data[31:23]``   Zero
Header       ``vo_flag``          Zero
Data k       ``vo_data[15:0]``    Integrated range cell 2k, unsigned 12.4
Data k       ``vo_data[31:16]``   Integrated range cell 2k+1, unsigned 12.4
Data k       ``vo_flag[0]``       Range cell 2k was gated as interference
Data k       ``vo_flag[1]``       Range cell 2k+1 was gated as interference
============ ==================== ==========================================

3 Transfer rules
================

3.1 Video ports
---------------

``vi_ready`` is a register. It is high only while the output buffer has an
entry for every beat that may be accepted, so an accepted beat is never
refused later. ``vi_ready`` does not depend on ``vi_valid`` or ``vi_header`` in
the same cycle. The block also holds the settings of at most four sweeps at
once, and ``vi_ready`` is low while a further header could find no place for
its settings. With ``vo_ready`` and ``vi_valid`` held high the block accepts a
beat in every cycle as long as every sweep has at least 14 data beats, so a
full sweep takes 1,025 cycles. Between shorter sweeps ``vi_ready`` can fall
for a few cycles, and the order and the values of the output are kept.

Range alignment reads ahead, so a beat waits inside the block until the
fourth beat after it in the same sweep has been accepted, or until its sweep
has ended. A sweep ends when its 1,024th data beat or the next header is
accepted, and its remaining beats then leave without waiting for further
input. The output follows the input by a fixed latency. With ``vo_ready``
high, output beat k is presented (``vo_valid`` high) exactly 19 ``core_clk``
cycles after the cycle in which input beat k was accepted, for header and data
beats alike, whenever a beat was accepted in each cycle after it until four
beats of its sweep had followed it or its sweep had ended. A gap between a
complete sweep and the next header therefore changes no latency. Under other
input gaps or output stalls only the order and the values are defined.

A data beat outside a sweep (after the 1,024th data beat of a sweep and before
the next header, or before the first header after a core reset) is dropped. It
gives no output beat and increments ``STRAY_BEATS``. A header that arrives
before the 1,024th data beat of the current sweep ends that sweep early. The
ended sweep's output has exactly as many data beats as were accepted, and
``SHORT_SWEEPS`` increments.

3.2 Configuration port
----------------------

The slave takes one write and one read at a time, independently of each other.
``axi_awready`` and ``axi_wready`` are high while the slave does not already hold
an address or data of a write whose response is still pending. Address and data
can arrive in either order or together. The write takes effect at the
``cfg_clk`` edge that ends the first cycle in which the slave holds both
(the write edge), and ``axi_bvalid`` is high from that edge until the
response is taken. ``axi_arready`` is high while no read response is pending.
The read samples the registers at the edge that ends its address handshake,
and ``axi_rvalid`` is high from that edge until the data is taken.

A write to an unmapped or read-only address changes nothing and responds
SLVERR. A read of an unmapped address returns zero and responds SLVERR. Every
other access responds OKAY. Bytes whose ``axi_wstrb`` bit is low are left
unchanged, except that ``CONTROL`` acts on byte 0 alone. A write to
``CONTROL`` commits only when ``axi_wstrb[0]`` is high and bit 0 is 1.

4 Registers
===========

4.1 Register map
----------------

Settings are written to staging registers and take effect only through a
commit (section 5). Reads of a staging register return the staged value. The
registers are listed in the following table, with their values after
``cfg_rst_n``.

======== ===================== ====== ============= ==============================================
Offset   Name                  Access Reset         Fields
======== ===================== ====== ============= ==============================================
0x000    ``ID``                RO     see below     [31:16] 0x4952, [15:8] version 0x01,
                                                    [7:0] ``NUM_BANKS``
0x004    ``CONTROL``           WO     0             [0] COMMIT, write 1 to commit the staged
                                                    settings. Reads as zero
0x008    ``STATUS``            RO     see below     [0] core domain in reset,
                                                    [11:8] bank being written
0x010    ``HIT_THRESHOLD``     RW     0x400         [11:0] amplitude at or above which a
                                                    stored cell gets its hit flag
0x014    ``STRONG_THRESHOLD``  RW     0xC00         [11:0] amplitude at or above which a live
                                                    cell is tested for interference
0x018    ``MIN_COUNT``         RW     0             [3:0] past sweeps without a return that
                                                    gate a strong cell; 0 turns gating off
0x01C    ``WINDOW``            RW     0x00C350      [23:0] largest age, in 0.1 us, of a stored
                                                    sweep that is integrated and counted
0x020    ``AGE_SHIFT``         RW     10            [4:0] right shift of the age that gives
                                                    the weight table index
0x030    ``WEIGHT0``           RW     0x40404040    Weights 0 to 3, weight j in bits
                                                    [8(j mod 4)+7 : 8(j mod 4)]
0x034    ``WEIGHT1``           RW     0x40404040    Weights 4 to 7
0x038    ``WEIGHT2``           RW     0x40404040    Weights 8 to 11
0x03C    ``WEIGHT3``           RW     0x40404040    Weights 12 to 15
0x040    ``SHORT_SWEEPS``      RO     0             [15:0] sweeps ended early, wrapping
0x044    ``STRAY_BEATS``       RO     0             [15:0] data beats dropped outside a
                                                    sweep, wrapping
0x048    ``SWEEPS``            RO     0             [31:0] sweeps with all 1,024 data beats,
                                                    wrapping
0x080+4b ``BANK_STATUS``\ b    RO     0             [31] valid, [26:24] offset,
                                                    [23:0] age; b from 0 to ``NUM_BANKS`` - 1
======== ===================== ====== ============= ==============================================

Unused bits read as zero. Write bits of ``MIN_COUNT`` above its field are
ignored. ``STATUS``, ``SHORT_SWEEPS``, ``STRAY_BEATS``, ``SWEEPS`` and
``BANK_STATUS`` come from the ``core_clk`` domain and return their reset
values (all zero, with ``STATUS[0]`` set) while the core domain is in reset,
at the edges given in 6.4. ``BANK_STATUS`` offsets from ``NUM_BANKS`` up to
0x0A4 are unmapped.

5 Where requests meet
=====================

The outcome of requests that meet on one register or resource is given in the
following table. ``cfg_clk`` edges are also ``core_clk`` edges, so every such
case is decided at one edge. A header loads its sweep's settings at the third
``core_clk`` edge after the edge that accepts it (the loading edge). The closing, reset and opening edges of a
reset are defined in 6.1.

============================================ =====================================================
Case                                         Outcome
============================================ =====================================================
Write and read of one register, the read     The read returns the value before the write. This
sampled at or before the write edge          includes a read whose address handshake falls in the
                                             same cycle as those of the write
Write and read of one register, the read     The read returns the written value
sampled after the write edge
Two settings written between commits         Both take effect at the next commit, together with
                                             every other staged setting
Commit and header                            A commit whose write edge is earlier than the
                                             header's loading edge applies to its sweep. A commit
                                             at the loading edge or later applies from the next
                                             header
Write to a staging register after a commit   Changes only the staged value. Sweeps keep the
                                             committed set until the next commit
Status read while its counter moves          Returns the count at the read's sampling edge, with
                                             every bit from that edge. A field changes at the
                                             second ``core_clk`` edge after the edge that accepts
                                             the beat or header that moves it, so a read sampled
                                             at the third edge or later returns the new value
Header while the ended sweep's last beats    The ended sweep's beats leave first, in order, at the
are flushed, after any gap, including none   latency of 3.1. The header and its sweep keep that
                                             latency too, and the sweep integrates the ended
                                             sweep as a whole stored sweep, although that sweep's
                                             last words are still being written into its bank
Headers of short sweeps close together       ``vi_ready`` falls while the settings of four sweeps
                                             are held (3.1). Beats are accepted later, in order,
                                             with their values kept
Core reset during an AXI transfer            The transfer completes normally. Status registers
                                             read their reset values at the edges given in 6.4
Configuration reset during an AXI transfer   Every AXI ready and valid output is low from the
                                             closing edge to the opening edge. A write whose
                                             write edge is at or before the closing edge has taken
                                             effect, even when its response is never presented.
                                             Any other unfinished transfer is lost
Commit and configuration reset               A commit whose write edge is at or before the closing
                                             edge applies to every header that loads up to and
                                             including the reset edge. A header that loads after
                                             the reset edge gets the reset values
Core reset during a sweep                    ``vi_ready`` and ``vo_valid`` fall at the closing
                                             edge. Every beat in flight is discarded, and output
                                             resumes with the first header after the reset
============================================ =====================================================

6 Resets
========

6.1 Reset of each domain
------------------------

Each reset pin is sampled by a two-stage synchroniser on its own clock, so
both assertion and release take effect at clock edges. The sequence on
assertion is given in the following table, counted in cycles of the domain's
clock from the first edge at which the second synchroniser stage is low,
which is the second edge after the first edge that samples the pin low.

======= ======================================================================
Edge    Action
======= ======================================================================
0       Reset request seen
1       Ports close (closing edge). ``vi_ready`` and ``vo_valid``, or every
        AXI ready and valid output, go low
2       The core domain shows itself in reset to the configuration domain
        (6.4)
3       Every other register of the domain is reset (reset edge)
======= ======================================================================

On release, the registers leave reset at the first edge at which the second
synchroniser stage is high, which is the second edge after the first edge
that samples the pin high. The ports open one cycle later (opening edge), so
a transfer can be accepted at the first edge after the opening edge.

6.2 Minimum length
------------------

A reset pin must be held low for at least 8 cycles of its domain's clock: 8
``core_clk`` cycles (68 ns) for ``core_rst_n`` and 8 ``cfg_clk`` cycles
(136 ns) for ``cfg_rst_n``. This covers two synchroniser stages, one edge of
uncertainty at the first stage, the closing edge, two cycles for the other
domain to see the request, and one cycle in which every register is held
reset. Both clocks must run during a reset. A shorter pulse may be missed.
The minimum holds from any state, at power-up as well, for each reset alone
and for both together.

6.3 One domain alone
--------------------

A core reset alone leaves the configuration domain running. Staged and
committed settings are kept, and the first header after the core reset loads
the committed set. All banks are invalid after a core reset, bank 0 is written
first, and the counters restart from zero.

A configuration reset alone leaves the core running. The staged and committed
settings return to their reset values at the reset edge, and every header
whose loading edge is after the reset edge loads those values, up to the next
commit. Sweeps whose headers loaded earlier keep the settings that they
loaded.

When both resets overlap, each domain follows its own sequence and the rules
above hold for each of them.

6.4 What the other domain sees
------------------------------

A read of ``STATUS``, ``SHORT_SWEEPS``, ``STRAY_BEATS``, ``SWEEPS`` or
``BANK_STATUS`` samples the core registers at the read's sampling edge. Around
a core reset, counted in ``core_clk`` edges from the closing edge C and the
opening edge O of the core domain, the value returned is given in the
following table.

======================== =====================================================
Sampling edge            Value returned
======================== =====================================================
Up to C + 1              The running value, as before the reset
C + 2 to O + 1           The reset values, all zero with ``STATUS[0]`` set
From O + 2               The value after the reset, starting from zero counts,
                         bank 0 being written and every bank invalid
======================== =====================================================

The core sees the committed settings of the configuration domain only through
the headers that load them (5 and 6.3).
