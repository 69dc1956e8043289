# Mayon IRC

`irc` is the sweep correlator and interference rejector of a marine radar
processor. It stores the latest radar sweeps in SRAM banks, gates cells that
fail a range-displacement test as interference from other radars, and
integrates the live sweep with the stored ones at two range cells per clock.
It is written in SystemVerilog and implemented flat in IHP SG13G2 at 118 MHz
(8.47 ns) with six RM_IHPSG13_1P_512x64_c2_bm_bist macros and a regionally
gated clock.

![Placed design](runs/irc_placed.png)

The picture shows the placed design of run C11: the six macros in a ring
along the core edges with their pins toward the centre, the registers of
each clock region in their own colour, and the clock trunk from the root
multiplexers on the south edge up the spine to the hub and out to the taps.
`runs/irc_routed.png` shows the final layout of run S5, drawn by
`flow/layout_image.tcl`.

## Status

The final layout of run S5 was made by `make` from synthesis with the RTL
of commit d8fad8e and the flow of commit 72dbd3a (runs P13, C11, G14, D5
with its ECO, and the port buffer stage), and judged by `signoff run
signoff/irc.toml --record` and the project's own checks. The records are in
`runs/`; `runs/broadcast-run.rst` gives these runs. The sign-off reads the
slow corner with 1.12 times and the fast corner with 0.88 times the
capacitance of the kit's nominal extraction rules; the project's clock
checks read the nominal rules, and their figures at 1.12 times are given
beside them where they differ.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per sweep | 1,025 | 1,025 | bench `test=workload` |
| Latency, input to output beat | at most 20 | 19 | bench `test=workload` |
| Logic cells (planned size) | about 31,000 | 49,362 at 6 banks (buffers removed; 49,364 at the floorplan) | S5 `size`, P13 |
| Die area (goal) | at most 3,430,000 um2 | 3,428,568 um2 (2190.89 x 1564.92 um) | P13, S5 `goals` |
| Utilisation at floorplan | 53% | 53.7% (outline fixed at RTL freeze) | P13 |
| Die aspect | 1.4 | 1.400 | P13 |
| Scan chains | 8, about equal | 7 x 1,180-1,182 (core) + 1 x 468 (cfg) | P13 |
| Registers behind regional gates | at least 85% | 97.9% | C11, S5 |
| Insertion delay, slow corner, tree stage | at most 2.7 ns (2.3 ns on placement parasitics) | 1.853-2.260 ns core_clk, 1.941-2.208 ns cfg_clk (placement parasitics) | C11 (`make clock`) |
| Insertion delay, slow corner, final layout | at most 2.7 ns | func: 1.997-2.653 ns core_clk, 2.152-2.493 ns cfg_clk (2.025-2.745 ns and 2.205-2.558 ns at 1.12 times); shift: scan_clk 2.121-2.777 ns, over in the correlator region | S5 (`make clock-final`) |
| Skew per domain, slow corner, final layout | within 0.6 ns | 0.656 ns core_clk (0.720 ns at 1.12 times), 0.340 ns cfg_clk, 0.656 ns scan_clk: over | S5 |
| Insertion and skew, fast corner, final layout | 2.7 ns, 0.6 ns | 0.887-1.284 ns and 0.398 ns core_clk, 1.000-1.193 ns and 0.193 ns cfg_clk, 0.942-1.340 ns and 0.398 ns scan_clk | S5 |
| Setup and hold after the tree | no violation | setup +0.402 ns slow, hold +0.136 ns fast (placement parasitics, repaired with margins) | C11 |
| Global route | no overflow, repair to closure | no overflow; setup +0.146 ns slow before repair, hold +0.121 ns fast after it | G14 |
| Detailed route violations | none | 0 after 65 min, and after the antenna and ECO routes | D5 |
| Setup with extracted parasitics | no violation | +0.002 ns at the slow corner in func (+7.496 ns in shift) | S5 `slack` |
| Hold with extracted parasitics | no violation | +0.080 ns at the fast corner, both modes | S5 `slack` |
| Slew, capacitance, fanout, port buffers | none over the limits | none | S5 `electrical` |
| Antennas, final layout | none | none | S5 `antenna` |
| Routing rules | clean | clean | S5 `routing` |
| Static IR drop | 3% per rail | 0.028% (0.34 mV) VDD, 0.030% (0.36 mV) VSS | S5 `ir` |
| Power (workload, typical corner) | reported | 109.38 mW | S5 `power` |
| DRC and LVS | clean | DRC clean; LVS clean (SRAM inside not checked, density not checked) | S5 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS | S5 |

S5 is the first whole sign-off of a layout that `make` built to end with
SIGNOFF PASS: 29 checks passed, and lock, frozen, levels, faults and record
(written, not compared) had nothing to judge. S5 ran in a worktree of
commit 72dbd3a with the build folder copied from D5's, where no lock lies
beside the project; `signoff run --only lock` passes in the main checkout.
Setup has 0.002 ns to spare at the slow corner (bank 2's `sweep_counted`
into its read queue). The run before it, S4 on the same layout without the
scan clock's port buffer, failed only the electrical check's
`port_buffers` item. Of the project's own checks, `check`, `clock`,
`scan-shift`, `top-metal`, `views-check` and their fault runs passed on
S5's layout and build, and `bench`, `xcheck`, `formal` and their fault
runs on the same RTL and synthesised netlist in the main checkout;
`clock-final` fails, so the block is not yet closed against its
requirements.

What is open: the project's `clock-final` check. The bank slices' copies of
the correlator's broadcast registers (section 5 of the design review) are
clocked by the correlator's gate but placed beside the banks, so the
correlator's leaf tree now reaches across the die, and the skew of
core_clk and scan_clk at the slow corner is 0.656 ns against 0.6 ns; in
shift mode the scan clock's port buffer, which the sign-off's electrical
check asks for, puts the copies beside bank 4 at 2.777 ns. `signoff/pending`
lists it. The extraction rules give about 1.56 times the capacitance that
the platform's layer values give to the stages before the route (section 5
of `runs/broadcast-run.rst`), which the flow does not yet correct. No
`make signoff` from a clean checkout has been run on this layout, and no
release run.

Placement fences for the units were tried and dropped (P5 to P7), so the
clock taps follow the placement.

The hand-off views in `views/` and the pin map are those of S5's final
layout (`make views`, `make pin-map`). The three mutants that the
sign-off's mutation check leaves alive are proved equivalent at the ports
by `make formal`, which the sign-off itself does not read.

The RTL was frozen at commit 74bc59f. After freeze an RTL change needs a
reason from a report, a review or a failing test. Two such changes have
been made. The integrator's stages were rebalanced at the same 19-cycle
latency (merge commit dadb409), because S3's final layout left the
weighted sum at -0.267 ns on nominal extraction while the two stages after
it had 1.1 and 6.9 ns to spare (design review, section 4). Each bank slice
reads its own copy of the word address, `emit_valid` and `emit_header`
(commit d8fad8e), because on D4's extracted layout 1,399 of 1,461 failing
setup endpoints started at those three registers (design review, section
5). At freeze the synthesised netlist had 877,925 um2 of standard cells
(48,521 logic cells, synthesis buffers removed) and 900,614 um2 of macros;
with both changes it has 895,357 um2 (49,364 logic cells), in the frozen
outline of 2190.89 x 1564.92 um.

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
| `make ports` | the scan clock's port buffer on the routed layout (`flow/port_buffer.tcl`), which the sign-off's electrical check asks for |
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
