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
R4   High     A look-ahead that advances every cycle sends The look-ahead and bank windows advance      ``test=flow``
              empty slots when input gaps or output        only on entering beats and on the flush of
              stalls occur                                 an ended sweep
R5   Medium   One delay cell leaves SRAM data input hold   Hold repair budgets two delay cells on each  Hold at C1; routed: not run
              0.14 ns short at the slow corner             data pin; macro clock may lead by 0.3 ns
R6   Medium   The first words of a stored sweep arrive two Head registers keep words 0 to 3 of every    ``test=banks``, ``test=workload``
              cycles after beat 0 needs them               bank, so no read is needed at a sweep start
R7   Medium   A table written over four AXI writes is      Staging registers, a commit, and a           ``test=config``
              used half-written by a header between them   committed set loaded whole at each header
R8   Medium   A sweep cut short leaves a mixed bank        A bank is valid only once its sweep's        ``test=framing``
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
C3   High     An asynchronous reset assertion lets the     Both edges of each reset are synchronised;   ``test=resets``, ``test=crossings``
              other domain capture half-reset values and   ports close first, registers reset two
              drops ``vi_ready`` too late for the port     cycles later
C5   High     After a truncated sweep the next sweep's     Head registers (R6) load the window at every ``test=framing``
              first beats use stored cells of the wrong    header leaving the look-ahead, whatever
              position                                     position the old sweep reached
C6   Medium   Flushing a sweep's tail puts empty slots     During a flush only the ended sweep's beats  ``test=flow``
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
