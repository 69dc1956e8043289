# Mayon IRC

`irc` is the sweep correlator and interference rejector of a marine radar
processor. It stores the latest radar sweeps in SRAM banks, gates cells that
fail a range-displacement test as interference from other radars, and
integrates the live sweep with the stored ones at two range cells per clock.
It is written in SystemVerilog and implemented flat in IHP SG13G2 at 118 MHz
(8.47 ns) with six RM_IHPSG13_1P_512x64_c2_bm_bist macros and a regionally
gated clock.

![Placed design](runs/irc_placed.png)

The picture shows the placed design of release 1.1's release run (its
tree stage, C19): the six macros in a ring along the core edges with their
pins toward the centre, the registers of each clock region in their own
colour, the video port registers beside their pins on the west and east
edges, and the clock trunk from the port buffers and root multiplexers on
the south edge up the spine to the hub and out to the taps.
`runs/irc_routed.png` shows the final layout of that run, drawn by
`flow/layout_image.tcl`.

## Status

**Release 1.1** is commit 63acc5a. Its layout was built by `make signoff` in a clean
checkout whose build folder was linked to an empty folder, with the RTL
and flow of commit 0896925 (runs P17, C19, G19, D9 with the route stage's
ECO, X9 with the ECO round stage, and the final stage; record
`runs/release-1.1-run.rst`). The checkout was cloned at commit 0896925 and
fast-forwarded while its build ran, to e525329 (records only) before the
route stage and to 9610ad4 (views on the sign-off's parasitics) before the
views stage, each stage judged by the content stamps of its inputs. That
first sign-off (run S11) passed 30 checks and failed only the record,
which still held release 1.0's figures, and of the project's checks only
`make formal` failed, its window proof undecided at its 300 s time-out
(114 s when run again; after release 1.1 the proof runs without pdr's
anytime schedule, in 66 to 80 s over ten runs in run T2, with a 300 s
time-out); `runs/signoff.csv` was then
written on the same layout by `signoff run --record --only
bench,size,placement,routing,power,slack,constrained,exceptions` (run
S12), since a release run compares with the record and may not write it.
At commit 63acc5a, on the same build, `make signoff` (run S13: `signoff
run signoff/irc.toml` and every project check) and `signoff run
signoff/irc.toml --release` in a second checkout with an output folder of
its own (run S14) both gave SIGNOFF PASS (31 checks passed, the record
among them; frozen, levels and faults had nothing to judge; S14 with
nothing open), and every project check of S13 passed: `bench`, `check`,
`clock`, `clock-final`, `top-metal`, `scan-shift`, `xcheck`,
`views-check`, `formal` and the fault run of each.

Every clock figure of the final layout below was read on the parasitics
that the sign-off times each corner with: the kit's nominal extraction
rules with the capacitance times 1.12 at the slow corner (maximum RC) and
0.88 at the fast corner (minimum RC), with the constraints' 5% late and
early derates.

| Target | Limit | Release 1.1 | Run |
|---|---|---|---|
| Cycles per sweep | 1,025 | 1,025 | S11 `bench` (`test=workload`) |
| Latency, input to output beat | at most 20 | 19 | S11 `bench` (`test=workload`) |
| Logic cells (planned size) | about 31,000 | 49,029 at 6 banks (synthesis buffers removed) | S11 `size` |
| Die area (goal) | at most 3,430,000 um2 | 3,428,568 um2 (2190.89 x 1564.92 um) | S11 `goals` |
| Utilisation at floorplan | 53% | 53.6% (outline fixed at RTL freeze) | S11 `check` |
| Die aspect | 1.4 | 1.400 | S11 `check` |
| Scan chains | 8, about equal | 7 x 1,181-1,183 (core) + 1 x 468 (cfg) | S11 `check` |
| Registers behind regional gates | at least 85% | 97.8% (8,547 of 8,739) | S11 `clock-final` |
| Insertion delay, slow corner, tree stage | at most 2.39 ns on the placement estimate (plan section 8.5) | 1.984-2.313 ns core_clk, 1.949-2.107 ns cfg_clk, 1.955-2.319 ns scan_clk | C19 (`make clock`) |
| Insertion delay, slow corner, global route | at most 2.70 ns on the global route's estimate (plan section 8.5) | 2.149-2.582 ns core_clk, 2.100-2.282 ns cfg_clk, 2.109-2.590 ns scan_clk | G19 (`make clock`) |
| Insertion delay, slow corner, final layout, maximum RC extraction | at most 2.7 ns, with 0.10 ns kept | func: 2.082-2.476 ns core_clk, 2.050-2.228 ns cfg_clk; shift: 2.053-2.481 ns scan_clk (0.219 ns kept) | S11 (`make clock-final`) |
| Skew per domain, slow corner, final layout, maximum RC extraction | within 0.6 ns | 0.394 ns core_clk, 0.178 ns cfg_clk, 0.428 ns scan_clk | S11 (`make clock-final`) |
| Insertion and skew, fast corner, final layout, minimum RC extraction | 2.7 ns, 0.6 ns | 0.909-1.143 ns and 0.234 ns core_clk, 0.903-1.006 ns and 0.103 ns cfg_clk, 0.905-1.146 ns and 0.241 ns scan_clk | S11 (`make clock-final`) |
| Setup and hold after the tree | no violation | setup +0.407 ns slow, hold +0.132 ns fast (placement estimate with the fitted wire values, repaired with margins) | C19 |
| Global route | no overflow | no overflow; setup -0.257 ns slow after its repair, closed by the route stage's ECO (+0.273 ns); hold +0.119 ns fast | G19, X9 |
| Detailed route violations | none | 0, and after the antenna and ECO routes | D9 |
| Setup with extracted parasitics | no violation | +0.285 ns at the slow corner in func (+7.605 ns in shift) | S11 `slack` |
| Hold with extracted parasitics | no violation | +0.095 ns at the fast corner, both modes | S11 `slack` |
| Port registers from their pins (mean) | beside the pins | 81 um video in, 83 um video out (741 and 1,745 um in release 1.0); `vo_ready` +0.398 ns setup | S11 (`scripts/port_table.tcl`) |
| Slew, capacitance, fanout, port buffers | none over the limits | none; clock slew 144 ps against 150 ps | S11 `electrical`, `clocks` |
| Antennas, final layout | none | none | S11 `antenna` |
| Routing rules | clean | clean; 7,261,512 um of wire | S11 `routing` |
| Static IR drop | 3% per rail | 0.048% (0.57 mV) VDD, 0.032% (0.39 mV) VSS | S11 `ir` |
| Power (workload, typical corner) | reported | 108.46 mW (clock network 38.73 mW, SRAMs 6.47 mW) | S11 `power` |
| DRC and LVS | clean | DRC clean (862 KLayout rules; density not checked); LVS clean (168,630 instances); SRAM inside not checked | S11 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS: 31 checks passed, frozen, levels and faults N/A; every project check passed | S13 |
| Release run | SIGNOFF PASS, nothing open | SIGNOFF PASS: 31 checks passed, frozen, levels and faults N/A; nothing open | S14 |

What changed for this release, each from a finding of the review of
release 1.0 (design review, section 6; record `runs/corner-run.rst`):
- V1, clock at the sign-off's corners: `make clock-final` and `make
  clock-report` read each corner's own extraction and name it and the
  derates in their headers. Release 1.0 reached 2.780 ns in shift there
  (run M1). The tree now gives every clock pin the same port buffer,
  starts each trunk span with its buffer and passes over the single-load
  buffers under the bank gates; plan section 8.5 keeps 0.10 ns under
  2.7 ns on these parasitics and sets the tree stage's and the global
  route's own limits from the growth measured to the final layout.
- V2, estimates: the stages before the route estimate wires with
  per-layer and per-via values fitted to extraction (`flow/layer_rc.tcl`,
  generated by `scripts/derive_layer_rc.py`); `make correlation` compares
  each stage's estimate of the worst 200 setup and hold endpoints and of
  the clock with the final extraction, and the global route's setup
  margin (0.07 ns) comes from that table.
- V3, port registers: `flow/port_registers.tcl` fixes the video port
  registers beside their pins before global placement.
- V4, test inputs: the project's own test inputs are in `tests/cases/`.
- The views' slow and fast SPEFs and Liberty models use the sign-off's
  parasitics.

What is open: power over an interval with its idle time is not measured
(design review, V5). The clock slew at the sign-off's typical corner is
144 ps against 150 ps. Placement fences for the units were tried and
dropped (P5 to P7), so the clock taps follow the placement (design
review, T4); the video port registers are fixed beside their pins.
`signoff/pending` lists nothing.

**Release 1.0** is commit d9ecbda (record `runs/copy-gate-run.rst`, runs
S6 and S7: setup +0.063 ns, hold +0.058 ns, 108.45 mW, 7,380,900 um of
wire). Its clock figures were read on the nominal rules; on the sign-off's
maximum RC its latest scan_clk sink reaches 2.780 ns in shift (run M1),
over the limit of 2.7 ns, which release 1.1 fixes. Release 1.0 stays
buildable from its commit.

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
