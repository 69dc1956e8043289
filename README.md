# Mayon IRC

`irc` is the sweep correlator and interference rejector of a marine radar
processor. It stores the latest radar sweeps in SRAM banks, gates cells that
fail a range-displacement test as interference from other radars, and
integrates the live sweep with the stored ones at two range cells per clock.
It is written in SystemVerilog and implemented flat in IHP SG13G2 at 118 MHz
(8.47 ns) with six RM_IHPSG13_1P_512x64_c2_bm_bist macros and a regionally
gated clock.

![Placed design](runs/irc_placed.png)

The picture shows the placed design of run C9: the six macros (green) in a
ring along the core edges with their pins toward the centre, the registers
of each clock region in their own colour, and the clock trunk in red from
the root multiplexers on the south edge up the spine to the hub and out to
the taps. `runs/irc_routed.png` shows the routed design of run D2 (the
scripted trunk), drawn by `flow/layout_image.tcl` from the final layout of
S2.

## Status

Each figure names the run that made it; the records are in `runs/`. P11,
C9, G10 and D2 were made by `make route` with the flow scripts of commit
f0c8149 (the route stage's second and third scripts started by hand with
the Makefile's command after a fix to the second, which that commit
holds); X1 by the ECO script of commit d4bca52. The routed figures of D2
come from OpenRCX with the platform's nominal rules, read for both corners.
The figures of S1 belong to the layout of an earlier clock tree.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per sweep | 1,025 | 1,025 | bench `test=workload` |
| Latency, input to output beat | at most 20 | 19 | bench `test=workload` |
| Logic cells (planned size) | about 31,000 | 48,521 at 6 banks | P4, signoff `size` |
| Die area (goal) | at most 3,430,000 um2 | 3,428,568 um2 (2190.89 x 1564.92 um) | P4 |
| Utilisation at floorplan | 53% | 53.1% | P4 |
| Die aspect | 1.4 | 1.400 | P4 |
| Scan chains | 8, about equal | 7 x 1,150-1,152 (core) + 1 x 468 (cfg) | P4 |
| Registers behind regional gates | at least 85% | 97.8% | C9 |
| Insertion delay, slow corner, tree stage | at most 2.7 ns (2.3 ns on placement parasitics) | 2.011-2.464 ns core_clk, 2.139-2.393 ns cfg_clk (placement parasitics): over 2.3 ns in banks 2, corr, vout, cfg and the ungated branch | C9 |
| Insertion delay, slow corner, routed | at most 2.7 ns | 2.271-2.919 ns core_clk (banks 2 and 4 over), 2.300-2.685 ns cfg_clk, extracted | D2 |
| Skew per domain, slow corner, routed | within 0.6 ns | 0.647 ns core_clk (over), 0.385 ns cfg_clk | D2 |
| Insertion and skew, fast corner, routed | 2.7 ns, 0.6 ns | 1.018-1.332 ns and 0.313 ns core_clk, 1.054-1.254 ns and 0.200 ns cfg_clk | D2 |
| Setup and hold after the tree | no violation | setup +0.379 ns slow, hold +0.138 ns fast (placement parasitics, repaired with 0.5 and 0.15 ns margins) | C9 |
| Global route | no overflow, repair to closure | no overflow; setup -0.135 ns slow, hold +0.121 ns fast; 7 slew and 4 capacitance pins over | G10 |
| Detailed route violations | none | 0 after 2 h 57 min | D2 |
| Setup with extracted parasitics | no violation | -2.437 ns slow (347 endpoints), cfg_clk -0.340 ns, +2.034 ns fast; -1.047 ns estimated after the ECO's sizing | D2, X1 |
| Hold with extracted parasitics | no violation | +0.191 ns slow, +0.001 ns fast (func) | D2 |
| Slew, capacitance, fanout, routed | none over the limits | 34, 8 and 0 pins over (fanout with antenna diodes aside) | D2 |
| Antennas, routed | none | 81 nets over the ratio | D2 |
| Static IR drop | 3% per rail | 0.04% VDD, 0.03% VSS at 106.7 mW | S1 |
| DRC and LVS | clean | clean (density not checked, SRAM inside not checked) | S1 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: antenna, electrical and slack miss | S1 |
| Sign-off of the routed trunk layout, ECO left out (by hand) | SIGNOFF PASS | SIGNOFF FAIL: antenna 81 nets, setup -3.171 ns slow, hold -0.009 ns fast in shift, 41 slew and 12 capacitance pins over; DRC, LVS, routing, IR drop and clocks pass | S2 |

The block is not signed off. S2 judged the routed layout D2 of the scripted
trunk, taken to a final layout by hand without the ECO stage, and failed as
the table says. The last whole sign-off run from `make` (S1)
judged the layout of an earlier clock tree and failed on antennas, slew and
capacitance, setup and hold, and the clock insertion target;
`signoff/pending` lists each with its figure. The scripted trunk (C4 to C9)
now has a clean detailed route (D2), on which the clock grows 0.23 to
0.63 ns on extraction and misses 2.7 ns in banks 2 and 4 and the 0.6 ns
skew at the slow corner. Setup misses by 2.437 ns there, through
sg13g2_buf_1 fanout buffers that the global route's `repair_design` put on
nets that antenna diodes had taken over 8 loads (record
`runs/closure-run.rst`); the ECO stage (X1) cut the estimate to -1.047 ns
by sizing and stopped in its detailed route (DRT-1010). The lighter
reservations of that flow made the detailed route take 2 h 57 min, against
1 h 09 min for D1 on heavier ones. The committed flow has since taken
`repair_design` out of the global route stage and reads the incremental
route's congestion from the right report (E14, on the heavier reservations:
-0.012 ns setup and +0.121 ns hold after repair), and gives the video
inputs the shift mode's early budget. The heavier reservations did not
route the repaired design again without overflow (E14b), so the lighter
ones stay, and no detailed route has been made with these changes.
Placement fences for the units were tried and dropped (P5 to P7), so the
clock taps follow the placement.

The hand-off views in `views/`, the pin map and the integration notes were
made from the final layout of S1 and are rebuilt by `make views` and `make
pin-map` from the next final layout. The three mutants that the sign-off's
mutation check leaves alive are proved equivalent at the ports by `make
formal`, which the sign-off itself does not read.

What is closed: the RTL passes its twelve testbench runs against the
reference model, with coverage above 90% of lines and branches and the
mutant bars met (`signoff run signoff/irc.toml --only
lock,design,bench,coverage,mutants`).

The RTL was frozen at commit 74bc59f, the last commit that changes `rtl/`.
After freeze an RTL change needs a reason from a report, a review or a
failing test. At freeze the synthesised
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
synthesis, the flow through placement (without timing repair), `signoff run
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
| `make bench` | every testbench run, as signoff builds it |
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
