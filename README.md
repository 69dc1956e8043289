# Mayon IRC

`irc` is the sweep correlator and interference rejector of a marine radar
processor. It stores the latest radar sweeps in SRAM banks, gates cells that
fail a range-displacement test as interference from other radars, and
integrates the live sweep with the stored ones at two range cells per clock.
It is written in SystemVerilog and implemented flat in IHP SG13G2 at 118 MHz
(8.47 ns) with six RM_IHPSG13_1P_512x64_c2_bm_bist macros and a regionally
gated clock.

![Placed design](runs/irc_placed.png)

The picture shows the placed design of run P3: the six macros in two columns,
the bank slices in their channels, and the correlator and integrator in the
band and spine.

## Status

Each figure names the run that made it, on the commit that last changed this
table; the records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cycles per sweep | 1,025 | 1,025 | bench `test=workload` |
| Latency, input to output beat | at most 20 | 18 | bench `test=workload` |
| Logic cells (planned size) | about 31,000 | 48,686 at 6 banks | P3, signoff `size` |
| Setup slack after placement, slow corner | at least -0.42 ns | -0.020 ns | P3 |
| Utilisation at floorplan | 53% | 53.0% | P3 |
| Die aspect | 1.4 | 1.400 (2190.89 x 1564.92 um) | P3 |
| Scan chains | 8, about equal | 7 x 1,137 (core) + 1 x 468 (cfg) | P3 |
| Insertion delay, slow corner | at most 2.7 ns | 2.681 ns core_clk, 1.963 ns cfg_clk (placement parasitics) | C1 |
| Skew per domain | within 0.6 ns | 0.484 ns core_clk, 0.191 ns cfg_clk | C1 |
| Registers behind regional gates | at least 85% | 97.8% | C1 |
| Setup and hold after the tree | no violation | setup +0.007 ns slow, hold +0.045 ns fast (placement parasitics) | C1 |
| Global route overflow | none | 39,981 | G1 |
| Setup and hold with extracted parasitics | no violation | not run: not routed | |
| Static IR drop | 3% per rail | not run | |
| DRC and LVS | clean | not run: no GDS yet | |

The block is not signed off. It has been taken through placement and the
clock tree. Global routing overflows, because no vertical layer crosses the
macro columns (record G1), so detailed routing, GDS and the whole sign-off
run wait for a floorplan change. The RTL is not frozen.

What is closed: the RTL passes its eleven testbench runs against the
reference model, with coverage above 90% of lines and branches and the
mutant bars met (`signoff run signoff/irc.toml --only
lock,design,bench,coverage,mutants`). What is open: routing and everything
after it (listed in `signoff/pending`), the scan shift simulation, and the
size, which is 57% above the planned 31,000 cells.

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
| `make floorplan`, `make place` | project stages in `flow/`, databases in `build/pd/` |
| `make bench` | every testbench run, as signoff builds it |
| `make xcheck` | four-state Icarus simulation of the reset, on the synthesised netlist |
| `make cts`, `make clock` | clock tree, and its insertion, skew and gated share per region |
| `make check`, `make early` | floorplan check, early sign-off |
| `make route` | global routing; stops there, since detailed routing is not written yet |
| `make signoff` | the whole build and sign-off with the project's own checks; fails until the flow reaches GDS |

A stage reruns when the content of its inputs changes. `build/` may be a link
to a cache folder; everything in it is rebuilt from the committed files.

## Documents

- `doc/plan.rst`: the specification, with pipeline, memory plan, clocking
  and floorplan
- `doc/interface.rst`: ports, registers, transfer rules and resets
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the review findings and the runs that cover them
- `runs/runs.rst`: the table of runs and their records
