# Mayon IRC

`irc` is the sweep correlator and interference rejector of a marine radar
processor. It stores the latest radar sweeps in SRAM banks, gates cells that
fail a range-displacement test as interference from other radars, and
integrates the live sweep with the stored ones at two range cells per clock.
It is written in SystemVerilog and implemented flat in IHP SG13G2 at 118 MHz
(8.47 ns) with six RM_IHPSG13_1P_512x64_c2_bm_bist macros and a regionally
gated clock.

![Placed design](runs/irc_placed.png)

The picture shows the placed design of run C10: the six macros (green) in a
ring along the core edges with their pins toward the centre, the registers
of each clock region in their own colour, and the clock trunk in red from
the root multiplexers on the south edge up the spine to the hub and out to
the taps. `runs/irc_routed.png` shows the final layout of run S3, drawn by
`flow/layout_image.tcl`.

## Status

Each figure names the run that made it; the records are in `runs/`. P12,
C10, G11, D3 and the final layout judged in S3 were made by `make` with the
flow scripts of commit e33fa90 (C10 run by hand with the committed script
and copied into the build). S3 is `signoff run signoff/irc.toml --record`
and the project's own checks of `make signoff`, run side by side by hand on
that layout. The routed figures of D3 come from the ECO's OpenRCX
extraction with the platform's nominal rules; S3's from the sign-off, which
reads the slow corner with 1.12 times the capacitance.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per sweep | 1,025 | 1,025 | bench `test=workload` |
| Latency, input to output beat | at most 20 | 19 | bench `test=workload` |
| Logic cells (planned size) | about 31,000 | 48,521 at 6 banks | P4, signoff `size` |
| Die area (goal) | at most 3,430,000 um2 | 3,428,568 um2 (2190.89 x 1564.92 um) | P4 |
| Utilisation at floorplan | 53% | 53.1% | P4 |
| Die aspect | 1.4 | 1.400 | P4 |
| Scan chains | 8, about equal | 7 x 1,150-1,152 (core) + 1 x 468 (cfg) | P4 |
| Registers behind regional gates | at least 85% | 97.8% | C10, S3 |
| Insertion delay, slow corner, tree stage | at most 2.7 ns (2.3 ns on placement parasitics) | 1.862-2.311 ns core_clk, 1.944-2.176 ns cfg_clk (placement parasitics): 0.011 ns over 2.3 ns at the integrator's enable register and the ungated branch | C10 |
| Insertion delay, slow corner, final layout | at most 2.7 ns | func: 2.080-2.619 ns core_clk, 2.334-2.671 ns cfg_clk; shift: scan_clk 2.190-2.780 ns, over in cfg, banks 0 and 1 and the integrator (extracted, nominal rules) | S3 (`make clock-final`) |
| Skew per domain, slow corner, final layout | within 0.6 ns | 0.539 ns core_clk, 0.337 ns cfg_clk, 0.590 ns scan_clk | S3 |
| Insertion and skew, fast corner, final layout | 2.7 ns, 0.6 ns | 0.957-1.321 ns and 0.364 ns core_clk, 1.146-1.332 ns and 0.186 ns cfg_clk, 1.005-1.380 ns and 0.375 ns scan_clk | S3 |
| Setup and hold after the tree | no violation | setup +0.393 ns slow, hold +0.140 ns fast (placement parasitics, repaired with 0.5 and 0.15 ns margins) | C10 |
| Global route | no overflow, repair to closure | no overflow; setup -0.216 ns slow, hold +0.007 ns fast; 11 slew and 3 capacitance pins over | G11 |
| Detailed route violations | none | 0 after 1 h 04 min, and after the antenna and ECO routes | D3 |
| Setup with extracted parasitics | no violation | -0.949 ns slow in func (1,074 endpoints, TNS -323.2 ns); -0.328 ns on the ECO's nominal extraction | S3, D3 |
| Hold with extracted parasitics | no violation | met in both modes at every corner | S3 |
| Slew, capacitance, fanout, final layout | none over the limits | 41 and 10 pins over at the slow corner, 0 over fanout (antenna diodes aside) | S3 |
| Antennas, final layout | none | 2 nets over the ratio (worst 266.93 against 200) | S3 |
| Routing rules (router's checker) | clean | 19,047 Min_Area shapes on Metal2 to Metal4, 16 spacing, 1 NS_Metal: the in-session extraction dropped the router's patches | S3 |
| Static IR drop | 3% per rail | 0.043% (0.52 mV) at 105.72 mW (workload, typical corner) | S3 |
| DRC and LVS | clean | LVS clean; DRC 82,528 minimum-area shapes on Metal2 to Metal4 (the dropped patches), 7 Metal2 spacing and 2 width errors; density not checked, SRAM inside not checked | S3 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: routing and drc fail; antenna, slack and electrical open; 25 checks pass | S3 |

The block is not signed off. S3 is the first whole sign-off of a layout
that `make` built from the scripted trunk: its clock tree meets the
insertion and skew limits in the functional mode at both corners for the
first time, hold is met in both modes, and the detailed route took 1 h 04
min; it fails on setup (-0.949 ns at the slow corner), slew and
capacitance behind weak drivers on long wires, two antenna nets, the
router's rule check, and scan_clk's insertion in shift mode (up to
0.080 ns over). `signoff/pending` lists each with its figure, and the
record `runs/gate-buffer-run.rst` gives the runs.

Three of these misses come from the ECO of commit e33fa90, which
extracted the layout in the route's own session: OpenRCX dropped the
router's patches (the Min_Area shapes), the repair saw its changed nets
without parasitics, and the extraction used nominal capacitance where the
sign-off uses 1.12 times it. The present ECO extracts saved databases
in a session of their own at the sign-off's scales, puts a buffer beside
each driver over a limit that cannot be sized up, and repairs antennas
after its own route. The route stage was made again with it on the tree of
E16 (G13, D4; record `runs/integrator-run.rst`): the detailed route and
its antenna repair left no violation and no antenna net, and before the
ECO the routed layout read -1.125 ns setup, 85 slew and 14 capacitance
pins at the sign-off's capacitance. The ECO's route of its changed nets
fell from 14,089 violations to 7 in 16 rounds and was stopped unfinished
when the session ended, so no final layout of D4 has been judged.

The worst setup paths that repair cannot reach are in the integrator's
weighted sum and reciprocal. Their stages were rebalanced in the RTL at
the same latency (see below); no layout of that RTL has been made, so the
next `make` rebuilds every stage from synthesis.

Placement fences for the units were tried and dropped (P5 to P7), so the
clock taps follow the placement.

The hand-off views in `views/` and the pin map are those of S3's final
layout (`make views`, `make pin-map`). The three mutants that the
sign-off's mutation check leaves alive are proved equivalent at the ports
by `make formal`, which the sign-off itself does not read.

What is closed: the RTL passes its twelve testbench runs against the
reference model, with coverage above 90% of lines and branches and the
mutant bars met (`signoff run signoff/irc.toml --only
lock,design,bench,coverage,mutants`).

The RTL was frozen at commit 74bc59f. After freeze an RTL change needs a
reason from a report, a review or a failing test. One such change has been
made: the integrator's stages were rebalanced at the same 19-cycle latency
(merge commit dadb409), because the final layout of S3 left the weighted
sum at -0.267 ns on nominal extraction while the two stages after it had
1.1 and 6.9 ns to spare, and the global route's repair of G12 could not
mend it (design review, section 4). No layout of the rebalanced RTL has
been made yet. At freeze the synthesised
netlist has 877,925 um2 of standard cells (48,521 logic cells, synthesis
buffers removed) and 900,614 um2 of macros. At 53% utilisation with a die
1.4 times as wide as it is tall this gives a core of 2170.56 x 1542.24 um
(3.3475 mm2) and a die of 2190.89 x 1564.92 um (3.4286 mm2).

The design is flat, one level with no hardened partitions, so flat timing
across a hierarchy has nothing to judge.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its verdict SIGNOFF PASS counts as signed off. It also needs Yosys with
`read_slang`, OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/irc.toml --only lock,design,bench,coverage,mutants`,
`make bench` (the same testbench runs with three assertions bound into the
design, `weights_settled` and `reciprocal_settled` in the integrator and
`copies_equal` in the correlator, which the sign-off's bench cannot hold
because it reads no internal signal), synthesis, the flow through placement (without timing repair), `signoff run
--early` on the placed database, which fails on an unconstrained endpoint or a
constraint that matches nothing, and `scripts/check_floorplan.tcl`, which
holds the placed design to the floorplan and scan targets. The flow itself
stops on an illegal macro placement (`check_placement`) or an unconnected
supply (`check_power_grid` and the supply check of every cell).

Other targets:

| Target | Result |
|---|---|
| `make synth` | ORFS synthesis, `build/synth/` |
| `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | project stages in `flow/`, databases in `build/pd/`; `eco` repairs antennas, slew and timing on the routed layout with extracted parasitics |
| `make gds` | `build/pd/final.gds`, streamed with the kit's cell and SRAM layouts |
| `make views` | hand-off views in `build/views/`: GDS, LEF abstract, Liberty (slow, typical, fast), netlist with and without physical cells, SPEF per corner and SDC per mode; the text views are copied into `views/`, where sign-off compares them |
| `make views-check`, `make views-fault` | each view read back by the tool that uses it, and its fault run |
| `make image` | `runs/irc_placed.png`, regions in colour with the trunk drawn |
| `make pin-map` | `doc/pin_map.rst` from the final layout |
| `make bench` | every testbench run, as signoff builds it, with the three bound assertions (integrator and correlator) |
| `make xcheck`, `make xcheck-fault` | four-state Icarus simulation of the reset on the synthesised netlist, and its fault run |
| `make clock`, `make clock-final` | insertion, skew and gated share per region, on the tree and on the final layout |
| `make scan-shift`, `make scan-shift-fault` | shift through every scan chain of the final netlist, and its fault run |
| `make top-metal`, `make top-metal-fault` | nothing drawn on TopMetal2 or TopVia2, and its fault run |
| `make check`, `make early` | floorplan check, early sign-off |
| `make signoff` | the whole build, `signoff run signoff/irc.toml` and every project check above |

`signoff/irc.power.toml` is generated by `scripts/power_sources.tcl` from the
power grid. It feeds the IR drop analysis only where the chip's TopMetal2
pairs cross the block's TopMetal1 straps, as the integration notes assume.

A stage reruns when the content of its inputs changes. `build/` may be a link
to a cache folder; everything in it is rebuilt from the committed files.

## Documents

- `doc/plan.rst`: the specification, with pipeline, memory plan, clocking
  and floorplan
- `doc/interface.rst`: ports, registers, transfer rules and resets
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the review findings and the runs that cover them
- `runs/runs.rst`: the table of runs and their records
