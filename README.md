# recon

`recon` is the inverse transform, reconstruction and deblocking end of an HEVC
Main-profile decoder (8-bit 4:2:0), hardened as one flat block on ASAP7 at
1.125 GHz. It takes coefficients, block info and prediction samples from the
west, returns the unfiltered reconstruction to the west for intra prediction,
and sends deblocked samples east in CTU order. It holds nine SRAM macros: six
line buffers, two transpose memories and one column buffer.

![routed layout of full-4](runs/full-4.png)

**Status: not signed off.** The last full sign-off run is full-4 (commit
7a88271): the sign-off command passed 25 checks and failed slack (-13.7 ps
setup at SS, -2.0 ps hold at FF), one V1 corner-spacing marker in the
sampled DRC windows, and `rtl`. Since then the synthesis keeps a named flop
for every RTL register (the `rtl` check proves the synthesized netlist), the
router has the V1 corner rule, the clock tree is balanced end to end with the
scan chains stitched again after it (122 pads and 2,559 hold cells against
988 and 8,918, placed cells 113,766 against the budget of 116,656), and the
column transform is fenced in global placement (-84 ps against -557 ps with
ideal clocks). full-5 took the frozen netlist to global route and stopped for
its placement. full-6 carries every fix and met setup at the tree stage, but
its detailed route was stopped: a DEF round trip that brought its placement to
the new tech LEF had lost the routing layer ranges, and signal wires went onto
M8, M9 and the pad layer (now set again before every route). Insertion delay
is still about 425 ps against 350 ps at the tree stage. The figures below name the run that made
them and its commit; `runs/` holds the records.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench on the RTL | every run passes | 16 of 16 items | full-4 sign-off run, 7a88271 |
| Coverage of lines and branches | 90% each | 100% and 100% | full-4 sign-off run, 7a88271 |
| Mutants | 26 of 30 and 14 of 20 caught | pass (30 of 30, 19 of 20), 1 survivor, argued equivalent | full-4 sign-off run, 7a88271 |
| Worst CTU, `bench_max_ctu_cycles` | at most 9,191 | 7,652 (ctu32, 12 multipliers) | `make ci`, ef94da8 |
| Worst CTU scaled to 16 multipliers | at most 6,400 | 5,739 | full-4 sign-off run, 7a88271 |
| Synthesized cells (ceiling 1.5 x 104,000) | at most 156,000 | 111,079 (frozen netlist) | full-5 synthesis, e96e650 |
| Placed cells against the plan's budget | 116,656 | 121,405 on the routed database (miss); 113,244 at the tree stage | full-4, 7a88271; full-6 tree, 5f970e7 |
| Setup WNS after placement, SS, ideal clocks | at least -44 ps | -84.1 ps (miss) | place-6, 89f59be |
| Setup and hold WNS after global route, SS | 0 | +0.5 ps and +16.0 ps | full-4, 7a88271 (`make stage-timing`) |
| Hold WNS after global route, FF | 0 | +10.0 ps | full-4, 7a88271 (`make stage-timing`) |
| Setup WNS, sign-off, func, SS | 0 | -13.7 ps, 6 endpoints, TNS -23.7 ps (miss) | full-4 sign-off run, 7a88271 |
| Hold WNS, sign-off, func and shift, FF | 0 | -2.0 ps, 4 endpoints (miss) | full-4 sign-off run, 7a88271 |
| Clock-gated flops | at least 90% | 99.47% | full-4, 7a88271 |
| SLVT cells | at most 32% | 19.22% | full-4, 7a88271 |
| Scan chains | 8, balanced, shifting | 8 of 2,345 or 2,346 flops, one lockup latch; shift simulation passes on the routed netlist | full-4, 7a88271 (`make scan-sim`) |
| Insertion delay, core_clk, all sinks, routed | 350 ps | 452.3 ps (miss) | full-4, 7a88271 |
| Skew, core_clk and axi_clk, all sinks, routed | 80 ps | 67.1 ps and 34.5 ps | full-4, 7a88271 |
| Idle power / full load | at most 15% | 7.17% | full-4, 7a88271 (`make power-ratio`) |
| 1080p60 power / full load | at most 40% | 24.05% | full-4, 7a88271 (`make power-ratio`) |
| Four-state reset simulation | no unknown control output | pass | full-4, 7a88271 |
| TU latency, 4/8/16/32 (4x4 DST) | none stated | 32/56/171/1,112 (39) cycles | full-4 sign-off run, 7a88271 |
| Equivalence, final against synthesized netlist | proved | 6 of 6 | full-4 sign-off run, 7a88271 |
| Netlist against RTL (`rtl`) | proved | 6,336 of 18,520 next states fail (miss); all 18,789 proved on the netlist of the changed synthesis, not yet laid out | full-4 sign-off run, 7a88271; synthesis only, 3802c29 |
| Global route overflow | none | 0 | full-4, 7a88271 |
| Detailed route markers, antennas | none | 0 and 0 | full-4, 7a88271 |
| DRC | clean | 1 V1.S.2 marker in 113 of 561 windows (miss) | full-4 sign-off run, 7a88271 |
| LVS, supply grid, static IR drop | pass | pass | full-4 sign-off run, 7a88271 |

The power ratios come from the bench's idle, 1080p60 and workload runs on
the routed netlist with its OpenRCX parasitics, at the typical corner with
the SRAMs left out. The clock figures are taken at SS over all sinks with
the SRAM clock pins, from the same parasitics.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also uses OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus
Verilog and Python 3 with NumPy, all installed on the build machine.

## Test command

    make ci

This runs `signoff run signoff/recon.toml --only lock,design,bench,coverage,mutants`,
checks that the committed bench cases equal a fresh generation by the
reference model, runs the four-state reset simulation, then synthesizes,
floorplans and places the block with scan, fails on an unconstrained
endpoint, an unmatched constraint, an illegal macro or an unconnected supply,
holds the placed design to the floorplan targets, and runs
`signoff run --early` on the placed database. `.ci/run` installs what it
needs and calls it.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the models of the two macros that the kit ships as stubs |
| `model/` | bit-exact Python reference; `make cases` writes `tests/cases/` |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | flow settings and Tcl hooks: synthesis, floorplan, macros, pins, grid, scan |
| `scripts/` | own checks for what the sign-off command does not measure |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | plan, interface, micro-architecture, test plan, design review, integration notes |
| `runs/` | run table and run records |

## Make targets

| Target | What it does |
|---|---|
| `make ci` | the test command above |
| `make place`, `cts`, `route`, `finish` | the flow up to a stage, from a clean checkout |
| `make stage-cts`, `stage-grt`, `stage-drt`, `stage-finish`, `stage-gds` | one stage from the saved database of the stage before |
| `make stage-extract ECO_FROM=...` | parasitics of the routed database of `ECO_FROM`, extracted as the sign-off run extracts them |
| `make stage-eco VARIANT=... ECO_FROM=...` | timing ECO on the routed database of `ECO_FROM` with those parasitics, written as the routed database of `VARIANT`; then `stage-finish` and `stage-gds` on that variant |
| `make stage-timing STAGE_DB=... TIMING_CORNER=SS` | setup and hold of a stage's database with the sign-off SDC, from global-route parasitics or `STAGE_SPEF` |
| `make signoff` | rebuilds to the routed database, runs the timing ECO on it (`ECO=0` leaves it out), finishes and streams GDS, runs `signoff run`, the own scripts and `make views`, and fails if any step fails |
| `make views` | GDS, abstract LEF, Liberty (SS, TT, FF, each corner in its own OpenROAD run), netlist, SPEF and SDC (each mode at SS and FF) in `build/views/` |
| `make views-readback` | reads the views back: LEF and each Liberty in a one-instance wrapper, GDS against the LEF, and each SDC with `/opt/signoff` hidden, timed on the routed database at its corner against the project SDC |
| `make placed-cells`, `gating-share`, `clock-tree`, `power-ratio`, `four-state`, `scan-sim`, `check-floorplan` | the own checks; `DB=` names the database |
| `make hold-cells DB=...` | hold cells by class: SRAM inputs, scan hops, functional paths |
| `make regress` | the long regressions outside CI: a 3840x192 picture and a full 1920x1080 picture against the model |
| `make formal` | the proof that control mutant 104 changes no output under the interface's beat order |

`make signoff` ran once to the end on full-4 (commit 7a88271): the views
were written, and the step summary failed on the sign-off verdict, the
placed-cell and clock-tree misses, and a crash of the floorplan check on
routed wires, since fixed.

## What is open

See `signoff/pending` and the last run records. In short:

- no sign-off run of a layout of the frozen netlist yet, so `rtl`, the DRC
  rule and the setup and hold misses of full-4 are not yet shown closed;
  full-6 needs global and detailed route again from its tree database;
- insertion delay, about 420 ps against 350 ps at the tree stage, set by the
  trunk from the south-west clock entry (190 to 220 ps) and two gate levels;
- the timing ECO works on a crop around the pin that stopped it, but its
  full-size route needs about 25 GB and two hours, and has not finished;
- a prepared RTL change that registers the deblocking engine's write
  selects a cycle ahead (branch `enable-select`), not yet laid out;
- DRC is judged on sampled windows only.
