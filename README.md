# recon

`recon` is the inverse transform, reconstruction and deblocking end of an HEVC
Main-profile decoder (8-bit 4:2:0), hardened as one flat block on ASAP7 at
1.125 GHz. It takes coefficients, block info and prediction samples from the
west, returns the unfiltered reconstruction to the west for intra prediction,
and sends deblocked samples east in CTU order. It holds nine SRAM macros: six
line buffers, two transpose memories and one column buffer.

![routed database of full-7 by unit, with the nine SRAMs](runs/full-7.png)

**Status: not signed off.** The last full sign-off run is full-7 (tree 6635903,
route and sign-off 002f5c2): the frozen netlist with an SLVT clock tree,
routed clean. The sign-off command passed 22 checks, among them the `rtl`
proof and the sampled DRC, and failed slack (-37.2 ps setup at SS on 14
endpoints, -5.3 ps hold at FF on 9 SRAM write-data pins), clock slew at TT
(73 ps against 60 on 11 pins of one leaf) and data slew (74 pins, mostly the
row transform's scan enable). The timing ECO that is built for these did not
run. Its `rtl`, `drc` and `structure` failures came only from pending rows and
allowances that the layout no longer needed, which are now removed. The clock
tree misses both of its limits: the clock tree script on the sign-off
extraction (SS with the SDC's late derate, all sinks with the SRAM clock
pins) gives core_clk 374.9 ps of insertion and 93.4 ps of skew. The figures below name the run that made them
and its commit; `runs/` holds the records.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench on the RTL | every run passes | 16 of 16 items | full-7 sign-off run, 002f5c2 |
| Coverage of lines and branches | 90% each | 100% and 100% | full-7 sign-off run, 002f5c2 |
| Mutants | 26 of 30 and 14 of 20 caught | pass, 1 survivor (104), proved equivalent under the beat-order assumption (`make formal`) | full-7 sign-off run, 002f5c2 |
| Worst CTU, `bench_max_ctu_cycles` | at most 9,191 | 7,652 (ctu32, 12 multipliers) | `make ci`, ef94da8 |
| Worst CTU scaled to 16 multipliers | at most 6,400 | 5,739 | full-4 sign-off run, 7a88271 |
| Synthesized cells (ceiling 1.5 x 104,000) | at most 156,000 | 111,079 (frozen netlist) | full-5 synthesis, e96e650 |
| Placed cells against the plan's budget | 116,656 | 113,604 on the routed database | full-7, 002f5c2 |
| Setup WNS after placement, SS, ideal clocks | at least -44 ps | -84.1 ps (miss) | place-6, 89f59be |
| Setup and hold WNS after global route, SS | 0 | +19.7 ps and +29.8 ps | full-7, 6635903 (`make stage-timing`) |
| Hold WNS after global route, FF | 0 | +9.7 ps | full-7, 6635903 (`make stage-timing`) |
| Setup WNS, sign-off, func, SS | 0 | -37.2 ps, 14 endpoints, TNS -214 ps (miss) | full-7 sign-off run, 002f5c2 |
| Hold WNS, sign-off, func and shift, FF | 0 | -5.3 ps, 9 endpoints (miss) | full-7 sign-off run, 002f5c2 |
| Clock-gated flops | at least 90% | 99.47% | full-7, 002f5c2 |
| SLVT cells | at most 32% | 22.29% | full-7, 002f5c2 |
| Scan chains | 8, balanced, shifting | 8 chains of 2,346 or 2,347 flops; shift simulation passes on the routed netlist (4,710 cycles) | full-7, 002f5c2 (`make scan-sim`) |
| Insertion delay, core_clk and axi_clk, routed, SS | 350 ps | 374.9 ps (miss) and 325.5 ps over all sinks with the SRAM clock pins (`make clock-tree` on the sign-off extraction, SDC derates); 344.8 ps at the register pins in the sign-off command's own timing run, without derates | full-7, d7077ff (script), 002f5c2 (layout) |
| Skew, core_clk and axi_clk, routed, SS | 80 ps | 93.4 ps (miss) and 24.4 ps over all sinks (`make clock-tree`, as above) | full-7, d7077ff (script), 002f5c2 (layout) |
| Clock slew, TT | 60 ps | 73.0 ps on 11 of 18,780 pins (miss) | full-7 sign-off run, 002f5c2 |
| Data slew, SS | 320 ps | 459 ps on 74 pins, mostly scan enable (miss) | full-7 sign-off run, 002f5c2 |
| Idle power / full load | at most 15% | 7.91% (TT; 21.07% at SS) | full-7, 002f5c2 (`make power-ratio`) |
| 1080p60 power / full load | at most 40% | 24.61% (TT; 33.91% at SS) | full-7, 002f5c2 (`make power-ratio`) |
| Four-state reset simulation | no unknown control output | pass | full-7, 002f5c2 |
| TU latency, 4/8/16/32 (4x4 DST) | none stated | 32/56/171/1,112 (39) cycles | full-4 sign-off run, 7a88271 |
| Equivalence, final against synthesized netlist | proved | 6 of 6 | full-7 sign-off run, 002f5c2 |
| Netlist against RTL (`rtl`) | proved | proved (119 of 58,135 points on 20,000 random cycles) | full-7 sign-off run, 002f5c2 |
| Global route overflow | none | 0 | full-7, 6635903 |
| Detailed route markers, antennas | none | 0 and 0 | full-7, 002f5c2 |
| DRC | clean | clean in 113 of 561 windows | full-7 sign-off run, 002f5c2 |
| LVS, supply grid, static IR drop | pass | pass | full-7 sign-off run, 002f5c2 |

The power ratios come from the bench's idle, 1080p60 and workload runs on
the routed netlist with the flow's parasitics, at the typical corner with the
SRAMs left out. The routed clock figures come from the clock tree script on the sign-off
command's extraction. The script and the views' timing models name the nets
as the sign-off run does (plain slashes, the divider `|`), which leaves 104 of
115,106 nets of full-7 without parasitics; before d7077ff they read 95.43% of
them bare, and the script's routed figures before it rested on
that reading and were void.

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

`make signoff LAYOUT=0 ECO=0` ran to the end on full-7 (002f5c2): the views
were written and read back, and the step summary failed on the sign-off
verdict and the clock tree script (see below). A clean-checkout `make signoff`
with the timing ECO has not run yet; no release is cut.

## What is open

See `signoff/pending` and the run record of full-7. In short:

- setup -37.2 ps at SS and hold -5.3 ps at FF, clock slew at TT on one leaf
  and data slew on the row transform's scan enable on full-7; the timing ECO
  (`stage-extract`, `stage-eco`, now with `repair_design` for slew and a split
  of slow clock nets) is built for these and runs inside `make signoff`, but
  has not yet finished a full-size route;
- core_clk insertion 374.9 ps against 350 ps and skew 93.4 ps against 80 ps on
  the routed full-7 (three trees tried, `signoff/pending`);
- setup after placement (-84 ps with ideal clocks, place-6) is worse than the
  plan's -44 ps; a straggler in the row transform remains;
- a prepared RTL change that registers the deblocking engine's write
  selects a cycle ahead (branch `enable-select`), not laid out;
- DRC is judged on sampled windows only;
- release 1.0 waits for a clean-checkout `make signoff` that passes.
