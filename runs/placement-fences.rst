=====================================================
P5 to P7: Unit Fences in Placement
=====================================================

Placement was tried with each unit's registers held to the floorplan, so
that every clock tap could be fixed by the outline. Each bank slice's
registers were fenced in a band along its macro's pin edge (150 to 300 um
deep), the video input port, holding and credit registers in the west gap
beside the ``vi_`` pins, the output unit in the east gap and cfg with the
AXI and reset registers on the south spine. Only registers keep their unit's
name after flat synthesis, so a register's region was that of the clock gate
above it. The fence code was taken out again and is not kept in the flow.

The runs are given in the following table. Each started from the floorplan
of P4 and ran the committed scan stitching and repair, at six threads.

===== ================================================ ==============================================
Run   Fences in global placement                       Result
===== ================================================ ==============================================
P5    Fences as the placer's own regions               GPL-0307 (divergence) after 280 iterations;
                                                       with a 36,665 um2 port fence GPL-0304 (nan)
P6a   Registers mapped into their fences and fixed,    WNS -4.187 ns (age update of the input unit,
      rest placed again incrementally, input unit      from ``u_vin.hold_data`` to ``bank_age``)
      fenced at the foot of bank 2's slice
P6b   As P6a, input unit unfenced                      WNS -4.546 ns on the same path
P6c   As P6a, no fence for the input ports             WNS -2.726 ns (``slot_counted``)
P7    Registers fixed in their fences, rest placed     WNS -15.093 ns (integrator reciprocal)
      from the start
P4    No fences (run of record)                        WNS +0.011 ns
===== ================================================ ==============================================

Legalisation with the fences as regions of the detailed placer had not ended
after 10 minutes, so in P6 and P7 the registers were legalised without them.
In P6 the logic between fenced registers was left strung along a bank's band
(the cells of one 24-bit addition between y = 500 and 960 um, with 0.07 pF
wires on X1 gates and 1 ns slews), which repair could not recover.

The fences are therefore not used, and the clock taps follow the placement
(plan, section 8.4). Holding the units to the floorplan stays open: it needs
the logic of each unit fenced with its registers, which flat synthesis does
not name.
