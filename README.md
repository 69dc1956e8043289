# Mayon IRC

`irc` is the sweep correlator and interference rejector of a marine radar
processor. It stores the latest radar sweeps in SRAM banks, gates cells that
fail a range-displacement test as interference from other radars, and
integrates the live sweep with the stored ones at two range cells per clock.
It is written in SystemVerilog and implemented flat in IHP SG13G2 at 118 MHz
(8.47 ns) with six RM_IHPSG13_1P_512x64_c2_bm_bist macros and a regionally
gated clock.

![Placed design](runs/irc_placed.png)

The picture shows the placed design of run C5: the six macros (green) in a
ring along the core edges with their pins toward the centre, the registers
of each clock region in their own colour, and the clock trunk in red from
the root multiplexers on the south edge up the spine to the hub and out to
the taps. `runs/irc_routed.png` shows the routed design of run D1.

## Status

Each figure names the run that made it; the records are in `runs/`. C4 was
made by the scripts of commit 326ae55, G3 by those of the commits after it,
C5 and G4 by those of commit 9da14cb, C6 by those of commit 09ae387, and
C8 and G9 by those of commit e3b5a7b with the global route's split changed
as in commit c14655a, V4 by those of commit bc45da3 with the reservations of
run E10; the figures of S1 and D1 belong to the layout of the
earlier tree.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per sweep | 1,025 | 1,025 | bench `test=workload` |
| Latency, input to output beat | at most 20 | 19 | bench `test=workload` |
| Logic cells (planned size) | about 31,000 | 48,521 at 6 banks | P4, signoff `size` |
| Die area (goal) | at most 3,430,000 um2 | 3,428,568 um2 (2190.89 x 1564.92 um) | P4 |
| Utilisation at floorplan | 53% | 53.1% | P4 |
| Die aspect | 1.4 | 1.400 | P4 |
| Scan chains | 8, about equal | 7 x 1,150-1,152 (core) + 1 x 468 (cfg) | P4 |
| Insertion delay, slow corner | at most 2.7 ns (2.3 ns on placement parasitics) | 2.011-2.464 ns core_clk, 2.139-2.393 ns cfg_clk, 2.120-2.573 ns scan_clk (placement parasitics): within 2.7, over 2.3 in several regions | C6 |
| Skew per domain, slow corner | within 0.6 ns | 0.453 ns core_clk, 0.254 ns cfg_clk, 0.453 ns scan_clk | C6 |
| Insertion and skew, fast corner | 2.7 ns, 0.6 ns | 0.888-1.074 ns and 0.185 ns core_clk, 0.936-1.122 ns and 0.185 ns scan_clk | C6 |
| Registers behind regional gates | at least 85% | 97.8% | C6 |
| Setup and hold after the tree | no violation | setup +0.004 ns slow, hold +0.048 ns fast (placement parasitics) | C6 |
| Global route overflow | none | 0 | G4 |
| Antennas after global route | none | 0 after 811 diodes and 179 jumpers | G4 |
| Setup and hold, global-route estimate | no violation | setup -0.132 ns slow (TNS -1.775 ns), hold +0.120 ns fast, after repair | G4 |
| Fanout, slew, capacitance, global-route estimate | none over the limits | 249, 73 and 18 pins over (left to the ECO stage; clock root buffers fixed in the script since) | G4 |
| Setup and hold after the tree, present placement | no violation | setup +0.007 ns slow, hold +0.048 ns fast (placement parasitics) | C8 |
| Global route of the present placement | no overflow, repair to closure | no overflow in 32 rounds, 472 diodes, setup -0.801 ns slow before repair; the timing repair did not finish (stopped) | G9 |
| Global route in two sessions, lighter reservations | no violation | no overflow; setup -0.075 ns slow (TNS -1.154 ns), hold +0.088 ns fast after repair; 29 fanout pins over (new diodes), SRAM input slews of banks 2 and 3 over 0.38 ns | V4 |
| Detailed route violations | none | 0 (layout of the earlier tree) | D1 |
| Antenna violations, final layout | none | 6 nets (layout of the earlier tree) | S1 |
| Setup with extracted parasitics | no violation | -6.582 ns slow, -1.513 ns typical, +1.398 ns fast (layout of the earlier tree) | S1 |
| Hold with extracted parasitics | no violation | -0.113 ns slow, -0.097 ns fast, 35 shift paths (layout of the earlier tree) | S1 |
| Insertion and skew, final layout | 2.7 ns, 0.6 ns | 2.880-3.610 ns, 0.730 ns core_clk (slow, layout of the earlier tree) | S1 |
| Static IR drop | 3% per rail | 0.04% VDD, 0.03% VSS at 106.7 mW | S1 |
| DRC and LVS | clean | clean (density not checked, SRAM inside not checked) | S1 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: antenna, electrical and slack miss | S1 |

The block is not signed off. The last whole sign-off run (S1) judged the
layout of the earlier clock tree, which the tree builder balanced and padded
with delay cells, and failed on antennas, slew and capacitance, setup and
hold, and the clock insertion target; `signoff/pending` lists each with its
figure. The clock stage has since been rebuilt as a scripted trunk (C4 to
C6), which meets 2.7 ns and 0.6 ns at both corners in both modes on
placement parasitics. The global route of the C5 tree has no overflow and
no antenna left, and misses setup by 0.132 ns after repair (G4). G4's
fanout misses came from antenna diodes added to nets that already had 8
loads, and its worst slew from a control net spanning most of the die; the
placement's repair now keeps slew and capacitance margins and a wire length
limit, and the global route splits the nets that diodes take over the
limit (record `runs/route-closure.rst`). On that placement (P10, C8) the
global route's timing repair waited on the router after every move and was
stopped (G9); the route stage now runs in two sessions, and with lighter
reservations it repaired to -0.075 ns in about 20 minutes (V4), leaving
fanout and SRAM pin slews over the limits. No detailed route, ECO stage or
whole sign-off run has been made on the scripted trunk. Placement fences for the units were tried and
dropped (P5 to P7), so the clock taps follow the placement.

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
