# recon

`recon` is the inverse transform, reconstruction and deblocking end of an HEVC
Main-profile decoder (8-bit 4:2:0), hardened as one flat block on ASAP7 at
1.125 GHz. It takes coefficients, block info and prediction samples from the
west, returns the unfiltered reconstruction to the west for intra prediction,
and sends deblocked samples east in CTU order. It holds nine SRAM macros: six
line buffers, two transpose memories and one column buffer.

![routed database of full-8 by unit, with the nine SRAMs](runs/full-8.png)

**Status: SIGNOFF PASS at level `recon` on full-8, with the clock tree's
own targets open.** full-8 is the clean-checkout `make signoff` of 29ee7cf:
the frozen netlist, the SLVT clock tree and the timing ECO on the routed
database, which meets setup and hold in both modes at every corner (+9.2 ps
setup at SS, +4.2 ps hold at FF), the clock and data slew limits, DRC on the
sampled windows, LVS and IR drop. In that run the sign-off command's `rtl`
check was killed for memory beside the own power bench, so its verdict was
FAIL on that check alone; the sign-off command run again on the same
database and commit, with nothing else running, gave SIGNOFF PASS. The clock
tree misses both of its own limits: the clock tree script on the sign-off
extraction (SS with the SDC's late derate, all sinks with the SRAM clock
pins) gives core_clk 380.3 ps of insertion and 98.6 ps of skew, a pending
row after three trees. The step summary of that `make signoff` failed, so
no release is cut (below).

## Targets and results

Each figure names its run and commit. full-8 is the clean-checkout
`make signoff` of 29ee7cf (routed database `base_eco`, after the timing ECO);
`runs/full-8.rst` is its record.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench on the RTL | every run passes | 16 of 16 items | full-8 sign-off run, 29ee7cf |
| Coverage of lines and branches | 90% each | 100% and 100% | full-8 sign-off run, 29ee7cf |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 19 of 20; the survivor (104) proved equivalent under the beat-order assumption (`make formal`) | full-8 sign-off run, 29ee7cf |
| Worst CTU, `bench_max_ctu_cycles` | at most 9,191 | 7,652 (ctu32, 12 multipliers) | full-8 sign-off run, 29ee7cf |
| Worst CTU scaled to 16 multipliers | at most 6,400 | 5,739 | full-8 sign-off run, 29ee7cf |
| Synthesized cells (ceiling 1.5 x 104,000) | at most 156,000 | 111,079 (frozen netlist) | full-8 sign-off run, 29ee7cf |
| Placed cells against the plan's budget | 116,656 | 113,744 on the routed database | full-8, 29ee7cf (`make placed-cells`) |
| Die area goal | at most 52,000 um2 | 51,964 um2 (321.30 x 161.73 um) | full-8 sign-off run, 29ee7cf |
| Setup WNS after placement, SS, ideal clocks | at least -44 ps | -84.1 ps (miss) | place-6, 89f59be |
| Setup and hold WNS after global route, SS | 0 | +14.0 ps and +30.4 ps | full-8, 29ee7cf (`make stage-timing`) |
| Hold WNS after global route, FF | 0 | +7.9 ps | full-8, 29ee7cf (`make stage-timing`) |
| Setup WNS, sign-off, func, SS | 0 | +9.2 ps (+156.1 ps at TT, +210.1 ps at FF) | full-8 sign-off run, 29ee7cf |
| Hold WNS, sign-off, func and shift, FF | 0 | +4.2 ps (+19.3 ps at SS) | full-8 sign-off run, 29ee7cf |
| Clock-gated flops | at least 90% | 99.47% | full-8, 29ee7cf (`make gating-share`) |
| SLVT cells | at most 32% | 22.27% | full-8, 29ee7cf (`make gating-share`) |
| Scan chains | 8, balanced, shifting | 8 chains, seven of 2,347 flops and one of 2,346; the shift simulation passes on the routed netlist (4,710 cycles), run by hand after the step in `make signoff` stopped on a missing chain report | full-8, 29ee7cf (`make scan-sim`) |
| Insertion delay, core_clk and axi_clk, routed, SS | 350 ps | 380.3 ps (miss) and 325.2 ps over all sinks with the SRAM clock pins | full-8, 29ee7cf (`make clock-tree` on the sign-off extraction, 53ef2ac) |
| Skew, core_clk and axi_clk, routed, SS | 80 ps | 98.6 ps (miss) and 24.3 ps over all sinks | full-8, as above |
| Clock slew, TT | 60 ps | 49.5 ps | full-8 sign-off run, 29ee7cf |
| Data slew, SS | 320 ps | 308.4 ps | full-8 sign-off run, 29ee7cf |
| Idle power / full load | at most 15% | 7.92% (TT; 21.08% at SS) | full-8, 29ee7cf (`make power-ratio`) |
| 1080p60 power / full load | at most 40% | 24.61% (TT; 33.91% at SS) | full-8, 29ee7cf (`make power-ratio`) |
| Four-state reset simulation | no unknown control output | pass (415 cycles) | full-8, 29ee7cf |
| TU latency, 4/8/16/32 (4x4 DST) | none stated | 32/56/171/1,112 (39) cycles | full-8 sign-off run, 29ee7cf |
| Equivalence, final against synthesized netlist | proved | 6 of 6 | full-8 sign-off run, 29ee7cf |
| Netlist against RTL (`rtl`) | proved | pass, 7 of 7 (119 of 58,135 compare points on 20,000 random cycles, as the command notes) | full-8 second sign-off run, 29ee7cf |
| Global route overflow | none | 0 | full-8, 29ee7cf |
| Detailed route markers, antennas | none | 0 and 0 (route and ECO route) | full-8, 29ee7cf |
| DRC | clean | clean in 113 of 561 windows | full-8 sign-off run, 29ee7cf |
| LVS, supply grid | pass | pass | full-8 sign-off run, 29ee7cf |
| Static IR drop | 3% a rail | 1.60% (11.2 mV) on VDD, 1.39% (9.7 mV) on VSS | full-8 sign-off run, 29ee7cf |
| Hand-off views and read-back | every view reads back | 13 of 13 read back: GDS, abstract LEF, Liberty at SS, TT and FF for `func` and `shift`, netlist, SPEF at SS and FF, and the SDC of each mode at SS and FF | full-8, 29ee7cf (`make views` in `make signoff`) |

The power ratios come from the bench's idle, 1080p60 and workload runs on
the routed netlist with the flow's parasitics, at the typical corner with the
SRAMs left out. The routed clock figures come from the clock tree script on
the sign-off command's SS extraction, with the SDC's derates, over every
clock pin with the SRAMs'. The script names the nets as the sign-off run does
(plain slashes, the divider `|`), which leaves 104 of 115,246 nets of full-8
without parasitics, and it fails when any loaded clock driver is among them.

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

`make signoff` ran from a clean checkout of 29ee7cf with an empty build
folder at 12 threads (full-8): synthesis to detailed route, the sign-off
extraction, the timing ECO and its route, finish, GDS, the sign-off command,
the own scripts and the views, in 5 hours 18 minutes. Its step summary failed: the
sign-off command's `rtl` check was killed for memory (see the status above),
the clock tree step passed on the flow's SPEF with the clock nets bare (the
script now fails on that, and `make signoff` gives it the sign-off
extraction), and the scan and floorplan steps looked for files that only the
variant before the ECO has (now copied or named). Run by hand on the same
database, the scan shift and floorplan checks pass and the clock tree
script fails on the limits. No release is cut: release 1.0 waits for a
clean-checkout `make signoff` of the current commit.

## What is open

See `signoff/pending` and `runs/full-8.rst`. In short:

- core_clk insertion 380.3 ps against 350 ps and skew 98.6 ps against 80 ps
  on the routed full-8 (three trees tried, row `clock_tree`); the clock
  enters at the south-west corner and the east taps lie 230 to 330 um away;
- setup after placement (-84 ps with ideal clocks, place-6) is worse than the
  plan's -44 ps; global route and the ECO close it;
- a prepared RTL change that registers the deblocking engine's write
  selects a cycle ahead (branch `enable-select`), not laid out;
- DRC is judged on sampled windows only;
- the Liberty worst-port table of the integration notes is still full-4's;
- release 1.0 waits for a clean-checkout `make signoff` of the current commit.
