# Mayon IRC

`irc` is the sweep correlator and interference rejector of a marine radar
processor. It stores the latest radar sweeps in SRAM banks, gates cells that
fail a range-displacement test as interference from other radars, and
integrates the live sweep with the stored ones at two range cells per clock.
It is written in SystemVerilog and implemented flat in IHP SG13G2 at 118 MHz
(8.47 ns) with six RM_IHPSG13_1P_512x64_c2_bm_bist macros and a regionally
gated clock.

![Placed design](runs/irc_placed.png)

Placed design of release 1.1 (tree stage C19): the six macros in a ring
along the core edges, each clock region's registers in its own colour, and
the clock trunk from the root on the south edge up the spine to the taps.

## Status

Release 1.1 is commit 63acc5a: SIGNOFF PASS, by `make signoff` from a
clean checkout (run S13) and by `signoff run --release` (S14), nothing
open (record `runs/release-1.1-run.rst`). Its layout idles at 3.617 mW
between bursts (runs W1 to W3, record `runs/interval-power.rst`).

The configuration reset now clears the settings that the core reads at a
`cfg_clk` edge (commits 3d8da80 and 2b22de9; plan, section 7.3), so no
clear pin of that domain lies on a path into the core. `make reset-paths`
times every path from one domain's registers through an asynchronous pin
to the other domain's registers on the final layout, with the clear and
preset arcs enabled, setup at the slow corner and hold at the fast corner
on the sign-off's parasitics. It fails on the layout before the change
(run K5: 294 paths from the configuration reset into the core, worst
-1.739 ns) and passes on the current layout X16 (run K8: no such path;
with `core_in_reset` at its reset value no path of the core reset reaches
the read data). Records `runs/reset-path-run.rst` (K1 to K7) and
`runs/clock-repeater-run.rst` (K8).

The route stage routes the clock trunk before the other nets and holds
its tracks while they are routed (commit a9d9f5f, plan section 8.5,
record "G27 to D11: The Clock Trunk Routed Before the Other Nets"). On
the global route's estimate of that stage (run G33, X16's placement and
tree) the integrator's registers reach 2.611 ns in func and 2.620 ns in
shift at the slow corner, the skew is 0.355 ns (`core_clk`) and 0.493 ns
(`scan_clk`), and no clock pin is over the slew limit. Its first detailed
route ended without violations (D11); its final layout and sign-off have
not run yet, so the figures below are still those of X16, built by the
flow before that commit, and `make clock-final` is not yet known to pass
on the new flow.

X16 is the last finished layout: the ECO round stage puts each clock repeater
halfway along the net's global route (record "X16 and S22: Clock Repeaters
Along the Routed Trunk"). Setup +0.313 ns at the slow corner and hold
+0.025 ns at the fast corner on its own extraction. `signoff run
signoff/irc.toml --record` gave SIGNOFF PASS on it (run S22, 30 checks;
figures in `runs/signoff.csv`), and every project check passed beside it
except `make clock` and `make clock-final` (below). `make signoff` from a
clean checkout was not run on X16; it was last run on X15 (S21).

Clock-path slew on X16 (`make clock-final`, each corner on the sign-off's
parasitics, the limit of 0.300 ns that both modes' constraints set with
`set_max_transition -clock_path`): no pin over it in either mode at either
corner, worst 0.299 ns at `clkbuf_0_bank2_gate_drive_out/A` at the slow
corner. The two items of X15 under the names
`irc:electrical:slew/func/slow_1p08V_125C` and
`irc:electrical:slew/shift/slow_1p08V_125C` (0.3183 ns at
`integ_enable_clock_013229/A`, 0.318 ns at `u_gate_integ.u_icg/CLK`) read
0.196 ns on the ECO stage's own extraction of X16, and are within the
limit on the final extraction above.

`make clock-final` still fails on X16 at the slow corner: the integrator's
registers reach 2.795 ns of insertion delay (2.803 ns in shift) against
2.7 ns, and the domain skew is 0.643 ns (`core_clk`) and 0.757 ns
(`scan_clk`) against 0.6 ns. `make clock` fails on the global route's
estimate before the ECO stage's repeaters (2.733 ns; five clock pins over
0.300 ns of slew at the slow corner, worst 0.431 ns, and one at the fast
corner, 0.314 ns). Both are listed in `signoff/pending` and make `make
signoff` end with an error.

Release 1.2, root clock gates after both root multiplexers, is in work
(record `runs/root-gate-run.rst`) and not released. The RTL, its bound
checks and fault runs, the proofs and the tree are in, and the locked
testbench passes unchanged. The release run of commit 65ebc21 (runs P24 to
X10) gave, on that layout:

- idle power 0.8225 mW (target at most 1.0 mW; release 1.1: 3.617 mW),
  short idle window 0.8230 mW (runs W5, W6);
- mean power over a 1.0 ms interval 2.008 mW (target at most 2.2 mW;
  2.139 mW at 0.9 ms, 1.900 mW at 1.1 ms; release 1.1: 4.745 mW);
- burst energy 1,192.25 nJ, over the target of 1,183 nJ by 0.8%, mostly
  in the integrator's larger leaf tree (run W4).

The power windows were not run again on the layout of the reset change.
Open for release 1.2: the burst energy, the integrator's insertion delay
above, then the release run and `--release`. The floorplan check's
utilisation band is 1.5 points since the root gates' wake logic.

The figures below are those of release 1.1's final layout. Clock figures
are read on the sign-off's parasitics: maximum RC (1.12 times the nominal
capacitance) at the slow corner and minimum RC (0.88) at the fast corner,
with 5% derates.

| Target | Limit | Release 1.1 | Run |
|---|---|---|---|
| Cycles per sweep | 1,025 | 1,025 | S11 `bench` (`test=workload`) |
| Latency, input to output beat | at most 20 | 19 | S11 `bench` (`test=workload`) |
| Logic cells (planned size) | about 31,000 | 49,029 at 6 banks (synthesis buffers removed) | S11 `size` |
| Die area (goal) | at most 3,430,000 um2 | 3,428,568 um2 (2190.89 x 1564.92 um) | S11 `goals` |
| Utilisation at floorplan, aspect | 53%, 1.4 | 53.6%, 1.400 | S11 `check` |
| Scan chains | 8, about equal | 7 x 1,181-1,183 (core) + 1 x 468 (cfg) | S11 `check` |
| Registers behind regional gates | at least 85% | 97.8% (8,547 of 8,739) | S11 `clock-final` |
| Insertion delay, slow corner | at most 2.7 ns, with 0.10 ns kept | 2.082-2.476 ns core_clk, 2.050-2.228 ns cfg_clk, 2.053-2.481 ns scan_clk (0.219 ns kept) | S11 `clock-final` |
| Skew per domain, slow corner | within 0.6 ns | 0.394 ns core_clk, 0.178 ns cfg_clk, 0.428 ns scan_clk | S11 `clock-final` |
| Insertion and skew, fast corner | 2.7 ns, 0.6 ns | 0.903-1.146 ns, skew at most 0.241 ns | S11 `clock-final` |
| Setup with extracted parasitics | no violation | +0.285 ns slow corner, func (+7.605 ns in shift) | S11 `slack` |
| Hold with extracted parasitics | no violation | +0.095 ns fast corner, both modes | S11 `slack` |
| Slew, capacitance, fanout, port buffers | none over the limits | none; clock pin slew 144 ps against 150 ps | S11 `electrical`, `clocks` |
| Routing, antennas, DRC, LVS | clean | clean; 7,261,512 um of wire; DRC without density, SRAM inside not checked | S11 |
| Static IR drop | 3% per rail | 0.048% VDD, 0.032% VSS | S11 `ir` |
| Power, full-rate workload (typical) | reported | 108.46 mW | S11 `power` |
| Power, steady-state burst (typical) | reported | 131.25 mW, 1,160 nJ in 8.84 us | W1 `power` |
| Power, idle between bursts (typical) | reported | 3.617 mW, 43% of it in the core_clk trunk | W2 `power` |
| Mean power over a 1.0 ms interval | reported | 4.745 mW (4.870 at 0.9 ms, 4.642 at 1.1 ms) | W1, W2 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks; again with the interval run | S13, S14; S17 |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its verdict SIGNOFF PASS counts as signed off. It also needs Yosys with
`read_slang`, OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/irc.toml --only lock,design,bench,coverage,mutants`,
`make bench` (the testbench runs with the assertions bound inside the
design, which the sign-off's bench may not read), synthesis, the flow
through placement without timing repair, `signoff run --early` on the placed
database and `scripts/check_floorplan.tcl`, which holds the placed design to
the floorplan and scan targets.

| Target | Result |
|---|---|
| `make synth`, `make floorplan` ... `make final`, `make gds` | synthesis and the stages in `flow/`, databases in `build/pd/`; a stage reruns when the content of its inputs changes |
| `make views` | hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) in `build/views/`, text views copied into `views/` |
| `make bench`, `make xcheck`, `make scan-shift`, `make formal`, `make top-metal`, `make views-check`, `make clock`, `make clock-final`, `make check`, `make reset-paths` | the project's own checks, each with a `-fault` run where it has one (`make bench-idle-fault` for the idle gate checks, `make bench-root-open-fault` and `make bench-root-closed-fault` for the root gates) |
| `make correlation`, `make power-parts` | stage estimates against the final extraction, and a sign-off power table split by part |
| `make signoff` | the whole build, `signoff run signoff/irc.toml` and every project check |

`signoff/irc_interval.toml` runs the power check on the interval run's
windows (`-D window=burst`, `idle` or `idle_short`).
`signoff/irc.power.toml` is generated by `scripts/power_sources.tcl`. The
project's own test inputs are in `tests/cases/`. `build/` may be a link to a
cache folder, since everything in it is rebuilt from the committed files.

## Documents

- `doc/plan.rst`: the specification, with pipeline, memory plan, clocking
  and floorplan
- `doc/interface.rst`: ports, registers, transfer rules and resets
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the review findings and the runs that cover them
- `runs/runs.rst`: the table of runs and their records
