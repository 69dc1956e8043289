# Mayon IRC

`irc` is the sweep correlator and interference rejector of a marine radar
processor. It stores the latest radar sweeps in SRAM banks, gates cells that
fail a range-displacement test as interference from other radars, and
integrates the live sweep with the stored ones at two range cells per clock.
It is written in SystemVerilog and implemented flat in IHP SG13G2 at 118 MHz
(8.47 ns) with six RM_IHPSG13_1P_512x64_c2_bm_bist macros and a regionally
gated clock.

![Placed design](runs/irc_placed.png)

The picture shows the placed design of the release run (its tree stage,
C15): the six macros in a ring along the core edges with their pins toward
the centre, the registers of each clock region in their own colour, and the
clock trunk from the root multiplexers on the south edge up the spine to
the hub and out to the taps. `runs/irc_routed.png` shows the final layout
of the release run, drawn by `flow/layout_image.tcl`.

## Status

**Release 1.0** is commit d9ecbda. Its layout was built by `make signoff`
in a clean checkout with an empty build folder, with the RTL and flow of
commit 4ac8215 (runs P14, C15, G15, D6 with the route stage's ECO, the ECO
round stage, the port buffer stage and the final stage; record
`runs/copy-gate-run.rst`), and judged twice at commit d9ecbda: by that
checkout's `make signoff` (run S6: `signoff run signoff/irc.toml` and every
project check) and by `signoff run signoff/irc.toml --release` (run S7).
Both gave SIGNOFF PASS (31 checks passed; frozen, levels and faults had
nothing to judge; S7 with nothing open), and every project check of `make
signoff` passed on the same layout and build: `bench`, `check`, `clock`,
`clock-final`, `top-metal`, `scan-shift`, `xcheck`, `views-check`, `formal`
and the fault run of each. `runs/signoff.csv` was written by `signoff run
--record --only bench,size,placement,routing,power,slack,constrained,exceptions`
on that layout just before, since a release run compares with the record
and may not write it. The checkout was cloned at commit 73cd0d1 and
fast-forwarded while its build ran: to 53efc8b after placement (a tree
stage change), to the ECO round stage's commits after the route stage
(7de0add to 4ac8215, each run from the route stage's saved result), and
to d9ecbda before the sign-off; the build folder started empty, and each
stage that ran was judged by the content stamps of its inputs.

The sign-off reads the slow corner with 1.12 times and the fast corner
with 0.88 times the capacitance of the kit's nominal extraction rules.
Release 1.0's clock rows below were read on the nominal rules; on the
sign-off's own parasitics its layout reaches 2.780 ns in shift mode (run
M1), over the limit, which `signoff/pending` lists. The flow since then
(record `runs/corner-run.rst`) measures the clock on each corner's own
parasitics, fits the wire estimates to extraction, places the video port
registers beside their pins and builds a trunk whose buffers start their
spans behind the same port buffer on every clock pin. Its final layout F3
(commit 0896925's flow) meets the clock limits there with 0.219 ns to
spare, as given in the following table. The sign-off's parasitics, slack,
clocks, electrical and corners checks pass on it (run S8: setup +0.285 ns,
hold +0.095 ns), and so do its routing, antenna, power, IR drop,
placement, macro, grid, size and structure checks (run S9: 108.46 mW,
0.048% drop, 7,261,512 um of wire), and DRC and LVS (run S10); the rest of the sign-off has not been run on
it, and release 1.1 is not made yet. A release run of that commit
in a clean checkout had reached its global route when this was written.

| Target | Limit | F3, each corner on the sign-off's parasitics | Run |
|---|---|---|---|
| Insertion delay, slow corner (maximum RC) | at most 2.7 ns, with 0.10 ns kept | func: 2.082-2.476 ns core_clk, 2.050-2.228 ns cfg_clk; shift: 2.053-2.481 ns scan_clk | F3 (`make clock-final`) |
| Skew per domain, slow corner | within 0.6 ns | 0.394 ns core_clk, 0.178 ns cfg_clk, 0.428 ns scan_clk | F3 (`make clock-final`) |
| Insertion and skew, fast corner (minimum RC) | 2.7 ns, 0.6 ns | 0.909-1.143 ns and 0.234 ns core_clk, 0.905-1.146 ns and 0.241 ns scan_clk | F3 (`make clock-final`) |
| Setup and hold, project's extraction | no violation | +0.285 ns slow, +0.095 ns fast (func) | X8 |
| Port registers from their pins (mean) | beside the pins | 81 um video in, 83 um video out (741 and 1,745 um in release 1.0) | F2 (`make correlation`) |

Release 1.0's figures follow, with its clock rows on the nominal rules.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per sweep | 1,025 | 1,025 | S6 `bench` (`test=workload`) |
| Latency, input to output beat | at most 20 | 19 | S6 `bench` (`test=workload`) |
| Logic cells (planned size) | about 31,000 | 49,029 at 6 banks (synthesis buffers removed) | S6 `size` |
| Die area (goal) | at most 3,430,000 um2 | 3,428,568 um2 (2190.89 x 1564.92 um) | P14, S6 `goals` |
| Utilisation at floorplan | 53% | 53.6% (outline fixed at RTL freeze) | P14 |
| Die aspect | 1.4 | 1.400 | P14 |
| Scan chains | 8, about equal | 7 x 1,181-1,183 (core) + 1 x 468 (cfg) | P14 |
| Registers behind regional gates | at least 85% | 97.8% (8,547 of 8,739) | C15, S6 `clock-final` |
| Insertion delay, slow corner, tree stage | at most 2.7 ns (2.3 ns on placement parasitics) | 1.887-2.194 ns core_clk, 1.859-2.003 ns cfg_clk (placement parasitics); fast corner 0.852-1.047 ns and 0.831-0.899 ns | C15 (`make clock`) |
| Insertion delay, slow corner, final layout | at most 2.7 ns | func: 2.103-2.558 ns core_clk, 2.101-2.297 ns cfg_clk; shift: 2.225-2.682 ns scan_clk | S6 (`make clock-final`) |
| Skew per domain, slow corner, final layout | within 0.6 ns | 0.455 ns core_clk, 0.195 ns cfg_clk, 0.457 ns scan_clk | S6 (`make clock-final`) |
| Insertion and skew, fast corner, final layout | 2.7 ns, 0.6 ns | 0.960-1.272 ns and 0.312 ns core_clk, 0.994-1.107 ns and 0.113 ns cfg_clk, 1.015-1.327 ns and 0.312 ns scan_clk | S6 (`make clock-final`) |
| Setup and hold after the tree | no violation | setup +0.364 ns slow, hold +0.135 ns fast (placement parasitics, repaired with margins) | C15 |
| Global route | no overflow, repair to closure | no overflow; setup +0.146 ns slow before repair, +0.252 ns after; hold +0.064 ns fast | G15 |
| Detailed route violations | none | 0 after 60 min, and after the antenna and ECO routes | D6 |
| Setup with extracted parasitics | no violation | +0.063 ns at the slow corner in func (+7.560 ns in shift) | S6 `slack` |
| Hold with extracted parasitics | no violation | +0.058 ns at the fast corner, both modes | S6 `slack` |
| Slew, capacitance, fanout, port buffers | none over the limits | none | S6 `electrical` |
| Antennas, final layout | none | none | S6 `antenna` |
| Routing rules | clean | clean | S6 `routing` |
| Static IR drop | 3% per rail | 0.042% (0.50 mV) VDD, 0.039% (0.47 mV) VSS | S6 `ir` |
| Power (workload, typical corner) | reported | 108.45 mW (clock network 38.68 mW, SRAMs 6.47 mW) | S6 `power` |
| DRC and LVS | clean | DRC clean (590 KLayout rules; the kit's extra rules not run, density not checked); LVS clean (169,871 instances; SRAM inside not checked) | S6 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS: 31 checks passed (lock, record and mutants among them), frozen, levels and faults N/A; every project check passed | S6 |
| Release run | SIGNOFF PASS, nothing open | SIGNOFF PASS: 31 checks passed, frozen, levels and faults N/A; nothing open | S7 |

What changed for this release, each with the run that called for it
(record `runs/copy-gate-run.rst`): each bank slice's registers of the
correlator (its copies of the word address and emit registers, its write
select, bank offset and counted flag) are clocked by a copy gate of the
slice with the correlator's enable, since on S5 the correlator's leaf tree
reached them across the die and set the skew to 0.656 ns; each gate stands
beside its leaf tree's root buffer, without the drive buffer that made a
second stage; taps within 0.12 ns of the latest are balanced; and an ECO
round stage after the route takes hold delay cells out of failing setup
paths where hold allows it and repairs again on its own extracted
parasitics (D6's route-stage ECO left -0.188 ns, 36 of its 38 failing
endpoints behind one hold delay cell on `vo_ready`).

What is open: `signoff/pending` lists release 1.0's clock on the
sign-off's parasitics (run M1), fixed in F2 and F3 but not yet in a release.
Placement fences for the units were tried and dropped (P5 to P7), so the
clock taps follow the placement (design review, T4); the video port
registers are now fixed beside their pins before placement. Power over an
interval with its idle time is not measured (design review, V5).

The hand-off views in `views/`, the clock report and the pin map are
those of the release run's final layout (`make views`, `make
clock-report`, `make pin-map`). The three mutants that the sign-off's
mutation check leaves alive are proved equivalent at the ports by `make
formal`, which the sign-off itself does not read.

The RTL was frozen at commit 74bc59f. After freeze an RTL change needs a
reason from a report, a review or a failing test. Three such changes have
been made. The integrator's stages were rebalanced at the same 19-cycle
latency (merge commit dadb409), because S3's final layout left the
weighted sum at -0.267 ns on nominal extraction while the two stages after
it had 1.1 and 6.9 ns to spare (design review, section 4). Each bank slice
reads its own copy of the word address, `emit_valid` and `emit_header`
(commit d8fad8e), because on D4's extracted layout 1,399 of 1,461 failing
setup endpoints started at those three registers (design review, section
5). Each bank slice's copies are clocked by a copy gate of its own (commit
73cd0d1), because on S5's final layout they set core_clk's skew to
0.656 ns (design review, section 5, B2). At freeze the synthesised netlist
had 877,925 um2 of standard cells (48,521 logic cells, synthesis buffers
removed) and 900,614 um2 of macros; with the three changes it has
892,336 um2 (49,031 logic cells at the floorplan), in the frozen outline
of 2190.89 x 1564.92 um.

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
| `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | project stages in `flow/`, databases in `build/pd/`; `route` ends with an ECO on the routed layout with extracted parasitics, and `eco` (`flow/eco_round.tcl`) takes hold delay cells out of failing setup paths and repairs again on its own extracted parasitics |
| `make gds` | `build/pd/final.gds`, streamed with the kit's cell and SRAM layouts |
| `make views` | hand-off views in `build/views/`: GDS, LEF abstract, Liberty (slow, typical, fast), netlist with and without physical cells, SPEF per corner and SDC per mode; the text views are copied into `views/`, where sign-off compares them |
| `make views-check`, `make views-fault` | each view read back by the tool that uses it, and its fault run |
| `make image`, `make image-final` | `runs/irc_placed.png`, regions in colour with the trunk drawn, and `runs/irc_routed.png` |
| `make pin-map` | `doc/pin_map.rst` from the final layout |
| `make bench` | every testbench run, as signoff builds it, with the three bound assertions (integrator and correlator) |
| `make xcheck`, `make xcheck-fault` | four-state Icarus simulation of the reset on the synthesised netlist, and its fault run |
| `make clock`, `make clock-final` | insertion, skew and gated share per region, on the tree and on the final layout (each corner on the sign-off's parasitics) |
| `make correlation` | the placement, tree and global-route estimates of the worst 200 setup and hold endpoints and of the clock against the final layout's extraction, and the port groups' distance and slack, in `build/correlation/` |
| `make scan-shift`, `make scan-shift-fault` | shift through every scan chain of the final netlist, and its fault run |
| `make top-metal`, `make top-metal-fault` | nothing drawn on TopMetal2 or TopVia2, and its fault run |
| `make check`, `make early` | floorplan check, early sign-off |
| `make signoff` | the whole build, `signoff run signoff/irc.toml` and every project check above |

The test inputs that the project writes itself are kept in `tests/cases/`, one
folder for each check: the sed edits behind each fault run and each surviving
mutant, and the script that draws the small top-metal layouts. Testbenches,
miters, cell models and proof files stay with their checks in `tests/formal/`,
`tests/scan/` and `tests/xcheck/`. No test file is taken from elsewhere, so
`tests/fixtures/`, where such files belong, does not exist yet.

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
