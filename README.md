# recon

`recon` is the inverse transform, reconstruction and deblocking end of an HEVC
Main-profile decoder (8-bit 4:2:0), hardened as one flat block on ASAP7 at
1.125 GHz. It takes coefficients, block info and prediction samples from the
west, returns the unfiltered reconstruction to the west for intra prediction,
and sends deblocked samples east in CTU order. It holds nine SRAM macros: six
line buffers, two transpose memories and one column buffer.

![routed database of full-9 (release 1.0) by unit, with the nine SRAMs](runs/full-8.png)

**Status: SIGNOFF PASS at level `recon`, release 1.0 (commit 3926b57), with the clock tree's own targets open.** full-9 is the
clean-checkout `make signoff` of 3926b57 with an empty build folder. It
rebuilt full-8's database exactly (the frozen netlist, the SLVT clock tree
and the timing ECO), which meets setup and hold in both modes at every corner
(+9.2 ps setup at SS, +4.2 ps hold at FF), the clock and data slew limits,
DRC on the sampled windows, LVS and IR drop, and the sign-off command in that
run gave `SIGNOFF PASS recon: 28 passed`. The clock tree misses both of its
own limits: the clock tree script on the sign-off extraction (SS with the
SDC's late derate, all sinks with the SRAM clock pins) gives core_clk
380.3 ps of insertion and 98.6 ps of skew, after three trees; the fourth
tree below meets both on full-10, which is not yet signed off.
The run's step summary failed on that row and on a verdict match of the
script that took the command's PASS line for a failure (fixed after the
release, see below).

**Fourth clock tree (full-10, on main after 1a41424): clock targets met, not yet signed off.**
full-10 built the block from the RTL with an empty build folder, stage by
stage, with the fourth clock tree (a spine with evenly spaced repeaters and
6 x 2 zones). On the sign-off command's SS extraction the clock tree script
gives core_clk 322.4 ps of insertion and 67.9 ps of skew, and axi_clk
296.0 ps and 23.1 ps, within 350 ps and 80 ps, with the port registers
within -17.1 and +21.5 ps of the mean. Every own check passed. The sign-off
command gave `SIGNOFF FAIL recon: 27 passed; failed: electrical`: one data
pin is 4 ps over the 320 ps slew limit at SS (pending row
`recon:electrical:slew/*/SS`), so full-10 is not signed off and release 1.0
stands. Setup is +3.8 ps at SS and hold +0.7 ps at FF. Record:
`runs/full-10.rst`, with the layout picture `runs/full-10.png`.

## Targets and results

Each figure names its run and commit. full-9 is the clean-checkout
`make signoff` of 3926b57 (routed database `base_eco`, after the timing ECO),
the release run; `runs/full-9.rst` is its record. full-8 (29ee7cf) built the
same database, and figures measured only on it are named so.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench on the RTL | every run passes | 16 of 16 items | full-9, 3926b57 |
| Coverage of lines and branches | 90% each | 100% and 100% | full-9, 3926b57 |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 19 of 20; the survivor (104) proved equivalent under the beat-order assumption (`make formal`) | full-9, 3926b57 |
| Worst CTU, `bench_max_ctu_cycles` | at most 9,191 | 7,652 (ctu32, 12 multipliers) | full-9, 3926b57 |
| Worst CTU scaled to 16 multipliers | at most 6,400 | 5,739 | full-9, 3926b57 |
| Synthesized cells (ceiling 1.5 x 104,000) | at most 156,000 | 111,079 (frozen netlist) | full-9, 3926b57 |
| Placed cells against the plan's budget | 116,656 | 113,744 on the routed database | full-9, 3926b57 (`make placed-cells`) |
| Die area goal | at most 52,000 um2 | 51,964 um2 (321.30 x 161.73 um) | full-9, 3926b57 |
| Setup WNS after placement, SS, ideal clocks | at least -44 ps | -84.1 ps (miss) | place-6, 89f59be |
| Setup and hold WNS after global route, SS | 0 | +14.0 ps and +30.4 ps | full-8, 29ee7cf (`make stage-timing`) |
| Hold WNS after global route, FF | 0 | +7.9 ps | full-8, 29ee7cf (`make stage-timing`) |
| Setup WNS, sign-off, func, SS | 0 | +9.2 ps (+156.1 ps at TT, +210.1 ps at FF) | full-9, 3926b57 |
| Hold WNS, sign-off, func and shift, FF | 0 | +4.2 ps (+19.3 ps at SS) | full-9, 3926b57 |
| Clock-gated flops | at least 90% | 99.47% | full-9, 3926b57 (`make gating-share`) |
| SLVT cells | at most 32% | 22.27% | full-9, 3926b57 (`make gating-share`) |
| Scan chains | 8, balanced, shifting | 8 chains, seven of 2,347 flops and one of 2,346; the shift simulation passes on the routed netlist (4,710 cycles) | full-9, 3926b57 (`make scan-sim`) |
| Insertion delay, core_clk and axi_clk, routed, SS | 350 ps | 380.3 ps (miss) and 325.2 ps over all sinks with the SRAM clock pins | full-9, 3926b57 (`make clock-tree` on the sign-off extraction) |
| Skew, core_clk and axi_clk, routed, SS | 80 ps | 98.6 ps (miss) and 24.3 ps over all sinks | full-9, as above |
| Clock slew, TT | 60 ps | 49.5 ps | full-9, 3926b57 |
| Data slew, SS | 320 ps | 308.4 ps | full-9, 3926b57 |
| Idle power / full load | at most 15% | 7.92% (TT; 21.08% at SS) | full-9, 3926b57 (`make power-ratio`) |
| 1080p60 power / full load | at most 40% | 24.61% (TT; 33.91% at SS) | full-9, 3926b57 (`make power-ratio`) |
| Four-state reset simulation | no unknown control output | pass (415 cycles) | full-9, 3926b57 |
| TU latency, 4/8/16/32 (4x4 DST) | none stated | 32/56/171/1,112 (39) cycles | full-9, 3926b57 |
| Equivalence, final against synthesized netlist | proved | 6 of 6 | full-9, 3926b57 |
| Netlist against RTL (`rtl`) | proved | pass, 7 of 7 (119 of 58,135 compare points on 20,000 random cycles, as the command notes) | full-9, 3926b57 |
| Global route overflow | none | 0 | full-9, 3926b57 |
| Detailed route markers, antennas | none | 0 and 0 (route and ECO route) | full-9, 3926b57 |
| DRC | clean | clean in 113 of 561 windows | full-9, 3926b57 |
| LVS, supply grid | pass | pass | full-9, 3926b57 |
| Static IR drop | 3% a rail | 1.60% (11.2 mV) on VDD, 1.39% (9.7 mV) on VSS | full-9, 3926b57 |
| Hand-off views and read-back | every view reads back | 13 of 13 read back: GDS, abstract LEF, Liberty at SS, TT and FF for `func` and `shift`, netlist, SPEF at SS and FF, and the SDC of each mode at SS and FF | full-9, 3926b57 (`make views` in `make signoff`) |

The power ratios come from the bench's idle, 1080p60 and workload runs on
the routed netlist of full-9 with the flow's parasitics, at the typical corner with the
SRAMs left out. The routed clock figures come from the clock tree script on
the sign-off command's SS extraction, with the SDC's derates, over every
clock pin with the SRAMs'. The script names the nets as the sign-off run does
(plain slashes, the divider `|`), which leaves 104 of 115,246 nets of full-9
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
| `make liberty-ports` | the worst port of each interface in a Liberty view (`LIBERTY_CORNER=ss`, `tt` or `ff`) |
| `make views-readback` | reads the views back: LEF and each Liberty in a one-instance wrapper, GDS against the LEF, and each SDC with `/opt/signoff` hidden, timed on the routed database at its corner against the project SDC |
| `make placed-cells`, `gating-share`, `clock-tree`, `power-ratio`, `four-state`, `scan-sim`, `check-floorplan` | the own checks; `DB=` names the database |
| `make hold-cells DB=...` | hold cells by class: SRAM inputs, scan hops, functional paths |
| `make regress` | the long regressions outside CI: a 3840x192 picture and a full 1920x1080 picture against the model |
| `make formal` | the proof that control mutant 104 changes no output under the interface's beat order |

`make signoff` ran from a clean checkout of 3926b57 with an empty build
folder at 12 threads (full-9): synthesis to detailed route, the sign-off
extraction, the timing ECO and its route, finish, GDS, the sign-off command,
the own scripts and the views, in 5 hours 20 minutes. It needs about 44 GB at
its peak, so nothing else heavy should run beside it.

## Release 1.0

Release 1.0 is commit 3926b57 (the repository carries no tag); its clean-checkout
`make signoff` (full-9) made the figures above. doc/release.rst lists what
was run for it and what was not. In short:

- run: `make signoff` from a clean clone (SIGNOFF PASS, every own check
  passing except the clock tree) and `.ci/run` from a clean clone (pass);
- the step summary failed on the clock tree row and on the sign-off row,
  whose verdict match rejected the line `SIGNOFF PASS recon: 28 passed`; the
  match is fixed after the release commit;
- not run: `signoff run --release` (a row is pending), `make regress` and
  `make formal` on the release commit (last run on the same frozen RTL),
  DRC outside the sampled windows.

## What is open

See `signoff/pending` and `runs/full-10.rst`. In short:

- full-10 misses one data slew pin at SS (324 ps against 320 ps); a
  threshold swap of its RVT INVx1 driver on the routed database is the
  planned fix, not yet made, and the full-10 database is not signed off;
- release 1.1 needs a clean-checkout `make signoff` of the flow with the
  fourth tree and that fix; full-10 ran the same stages one by one, with
  global route at 7 threads where `make signoff NUM_CORES=12` runs it at 12;
- the clock targets are met on full-10 only; release 1.0's database keeps
  core_clk 380.3 ps of insertion and 98.6 ps of skew;
- setup after placement (-84 ps with ideal clocks, place-6) is worse than the
  plan's -44 ps; global route and the ECO close it;
- an RTL change that would register the deblocking engine's write selects
  a cycle ahead was prepared but not made, because the RTL is frozen and the
  change would need an ECO of its own with its own sign-off;
- DRC is judged on sampled windows only;
- the fixed verdict match of `make signoff` ran inside `make signoff
  LAYOUT=0` on full-10 and read its FAIL line as a failure; it has not yet
  seen a PASS line inside a full `make signoff`.
