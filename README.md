# recon

`recon` is the inverse transform, reconstruction and deblocking end of an HEVC
Main-profile decoder (8-bit 4:2:0), hardened as one flat block on ASAP7 at
1.125 GHz. It takes coefficients, block info and prediction samples from the
west, returns the unfiltered reconstruction to the west for intra prediction,
and sends deblocked samples east in CTU order. It holds nine SRAM macros: six
line buffers, two transpose memories and one column buffer.

![routed database of full-12 by unit, with the nine SRAMs](runs/full-12.png)

**Status: SIGNOFF PASS at level `recon` on full-12 (RTL and flow of 76cf46e), with the idle and 1080p60 targets met at SS. One interface miss is listed: the return can stall for good when the upstream holds its later block-info beats until a TU has returned (`make return-wait`, below).**

full-12 is the new layout of the present RTL, whose transform takes a
32-point column in 30 steps at 12 multipliers, so the worst CTU, with every
TU coded, takes 8,212 cycles (6,159 scaled to 16 multipliers, limit 6,400).
Its timing ECO ends with a leakage pass that moves every cell off the clock
network with the setup slack to a slower threshold flavour, and the slew pass
runs after it. The clean-checkout `make signoff` of 918c9e2 built it to the
ECO; its sign-off failed slew on 11 pins, which the second slew pass (76cf46e,
`make stage-slew`) cleared. `make signoff LAYOUT=0` on that database gave
`SIGNOFF PASS recon: 28 passed`, and every own script passed. A clean-checkout
run of 76cf46e itself was not made. Record: `runs/full-12.rst`.

Setup is +5.1 ps at SS and hold +5.5 ps at FF. Idle is 13.38% of full load at
SS and 1080p60 28.09%, against 15% and 40%. core_clk has 336.8 ps of
insertion and 69.1 ps of skew, axi_clk 293.5 ps and 16.5 ps, within 350 ps and
80 ps. Release 1.1 (5d0829b, full-11) and release 1.0 (3926b57, full-9) stay
buildable from their commits.

## Targets and results

Each figure names its run and commit. full-12 is the clean-checkout
`make signoff` of 918c9e2 through the timing ECO, the second slew pass of
76cf46e (`make stage-slew`) and `make signoff LAYOUT=0` on the result (routed
database `base_eco`); `runs/full-12.rst` is its record. Figures measured on
another run name it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench on the RTL | every run passes | 16 of 16 items | full-12, 76cf46e |
| Coverage of lines and branches | 90% each | 100% and 100% | full-12, 76cf46e |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 19 of 20; the survivor (104) proved equivalent under the beat-order assumption (`make formal`) | full-12, 76cf46e |
| Return bound with an upstream that waits on the return or slows the block info | 64 cycles an owed beat | 55, 47, 55 and 49 cycles (holds `free`, `tu`, `edge`, `slow`) | 4793d8f (`make return-wait`) |
| Worst CTU, `bench_max_ctu_cycles` | at most 9,191 | 8,212 (ctu32, every TU coded, 12 multipliers) | full-12, 76cf46e |
| Worst CTU scaled to 16 multipliers | at most 6,400 | 6,159 | full-12, 76cf46e |
| Synthesized cells (ceiling 1.5 x 104,000) | at most 156,000 | 112,611 | full-12, 76cf46e |
| Placed cells against the plan's budget | 116,656 | 114,729 on the routed database (ratio 0.983) | full-12, 76cf46e (`make placed-cells`) |
| Die area goal | at most 52,000 um2 | 51,964 um2 (321.30 x 161.73 um) | full-12, 76cf46e |
| Setup WNS after placement, SS, ideal clocks | at least -44 ps | -84.1 ps (miss) | place-6, 89f59be |
| Setup and hold WNS after global route, SS and FF | 0 | +20.1 ps and +10.0 ps (the repair's own figures on the route estimate) | full-12, 918c9e2 |
| Setup WNS, sign-off, func, SS | 0 | +5.1 ps (+153.0 ps at TT, +207.7 ps at FF) | full-12, 76cf46e |
| Hold WNS, sign-off, func and shift, FF | 0 | +5.5 ps (+22.1 ps at SS, +17.5 ps at TT) | full-12, 76cf46e |
| Clock-gated flops | at least 90% | 99.48% | full-12, 76cf46e (`make gating-share`) |
| SLVT cells | at most 32% | 5.41% | full-12, 76cf46e (`make gating-share`) |
| Scan chains | 8, balanced, shifting | 8 chains; the shift simulation passes on the routed netlist (4,800 cycles) | full-12, 76cf46e (`make scan-sim`) |
| Insertion delay, core_clk and axi_clk, routed, SS | 350 ps | 336.8 ps and 293.5 ps over all sinks with the SRAM clock pins | full-12, 76cf46e (`make clock-tree` on the sign-off extraction) |
| Skew, core_clk and axi_clk, routed, SS | 80 ps | 69.1 ps and 16.5 ps over all sinks | full-12, 76cf46e |
| Port skew, core_clk | 44.4 ps | 26.4 ps | full-12, 76cf46e |
| Clock slew, TT | 60 ps | 39.5 ps | full-12, 76cf46e |
| Data slew, SS | 320 ps | within the limit (the sign-off command's electrical check) | full-12, 76cf46e |
| Idle power / full load, SS | at most 15% | 13.38% (6.49% at TT) | full-12, 76cf46e (`make power-ratio`) |
| 1080p60 power / full load, SS | at most 40% | 28.09% (23.00% at TT) | full-12, 76cf46e (`make power-ratio`) |
| Four-state reset simulation | no unknown control output | pass (415 cycles) | full-12, 76cf46e |
| TU latency, 4/8/16/32 (4x4 DST) | none stated | 32/56/171/1,044 (39) cycles | full-12, 76cf46e |
| Equivalence, final against synthesized netlist | proved | pass | full-12, 76cf46e |
| Netlist against RTL (`rtl`) | proved | pass, 7 of 7 (119 of 59,218 compare points on 20,000 random cycles, as the command notes) | full-12, 76cf46e |
| Global route overflow | none | 0 | full-12, 918c9e2 |
| Detailed route markers | none | 0 (route and ECO route) | full-12, 918c9e2 |
| DRC | clean | clean in 113 of 561 windows | full-12, 76cf46e |
| LVS, supply grid | pass | pass | full-12, 76cf46e |
| Static IR drop | 3% a rail | 1.60% (11.2 mV) on VDD | full-12, 76cf46e |
| Hand-off views and read-back | every view reads back | read back (`VIEWS PASS`) | full-12, 76cf46e (`make views` in `make signoff`) |

The power ratios come from the bench's idle, 1080p60 and workload runs on
the routed netlist of full-12 with the flow's parasitics, at the slow corner with the
SRAMs left out. `make power-ratio` judges them at SS and fails when either is
over its limit. The routed clock figures come from the clock tree script on
the sign-off command's SS extraction, with the SDC's derates, over every
clock pin with the SRAMs'. The script names the nets as the sign-off run does
(plain slashes, the divider `|`), and it fails when any loaded clock driver
is left without parasitics. Release 1.0 (full-9) had 380.3 ps of insertion
and 98.6 ps of skew on core_clk, +9.2 ps of setup at SS and +4.2 ps of hold
at FF.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also uses OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus
Verilog and Python 3 with NumPy, all installed on the build machine.

## Test command

    make ci

This runs `signoff run signoff/recon.toml --only lock,design,bench,coverage,mutants`,
checks that the committed bench cases equal a fresh generation by the
reference model, runs the four-state reset simulation and `make return-wait`,
then synthesizes,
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
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface, micro-architecture, test plan, design review, integration notes |
| `runs/` | run table and run records |

## Make targets

| Target | What it does |
|---|---|
| `make ci` | the test command above |
| `make place`, `cts`, `route`, `finish` | the flow up to a stage, from a clean checkout |
| `make stage-cts`, `stage-grt`, `stage-drt`, `stage-finish`, `stage-gds` | one stage from the saved database of the stage before |
| `make stage-extract ECO_FROM=...` | parasitics of the routed database of `ECO_FROM`, extracted as the sign-off run extracts them |
| `make stage-eco VARIANT=... ECO_FROM=...` | timing ECO on the routed database of `ECO_FROM` with those parasitics, then on its own routes the slew pass (`flow/slew_swap.tcl`), the leakage pass (`flow/leakage_swap.tcl`) and the slew pass again, written as the routed database of `VARIANT`; then `stage-finish` and `stage-gds` on that variant |
| `make stage-slew VARIANT=...` | the slew pass alone on the routed database of an ECO variant; the database before it stays as `5_route_preslew.odb` |
| `make stage-leakage VARIANT=...` | the leakage pass alone on the routed database of an ECO variant; the database before it stays as `5_route_preleakage.odb` |
| `make stage-timing STAGE_DB=... TIMING_CORNER=SS` | setup and hold of a stage's database with the sign-off SDC, from global-route parasitics or `STAGE_SPEF` |
| `make signoff` | rebuilds to the routed database, runs the timing ECO on it (`ECO=0` leaves it out), finishes and streams GDS, runs `signoff run`, the own scripts and `make views`, and fails if any step fails |
| `make views` | GDS, abstract LEF, Liberty (SS, TT, FF, each corner in its own OpenROAD run), netlist, SPEF and SDC (each mode at SS and FF) in `build/views/` |
| `make liberty-ports` | the worst port of each interface in a Liberty view (`LIBERTY_CORNER=ss`, `tt` or `ff`) |
| `make views-readback` | reads the views back: LEF and each Liberty in a one-instance wrapper, GDS against the LEF, and each SDC with `/opt/signoff` hidden, timed on the routed database at its corner against the project SDC |
| `make placed-cells`, `gating-share`, `clock-tree`, `power-ratio`, `four-state`, `scan-sim`, `check-floorplan` | the own checks; `DB=` names the database |
| `make hold-cells DB=...` | hold cells by class: SRAM inputs, scan hops, functional paths |
| `make regress` | the long regressions outside CI: a 3840x192 picture and a full 1920x1080 picture against the model |
| `make return-wait` | the bench's `return_wait` run with an upstream that offers everything (`free`), holds every beat after a TU until it has returned (`tu`), holds a group's `EDGE` beats until the group before has returned (`edge`), or offers each block-info beat 100 cycles after the one before (`slow`) |

`make signoff` ran from a clean checkout of 918c9e2 with an empty build
folder at 14 threads (full-12) in 2 hours 36 minutes: synthesis to detailed
route in 73 minutes, the sign-off extraction, the timing ECO with its route,
the slew and leakage passes in 41 minutes, finish, GDS, the sign-off command,
the own scripts and the views. The sign-off command needs more than 25 GB,
so no detailed route should run beside it.

## Release 1.2

Release 1.2 is commit 76cf46e (the repository carries no tag), the RTL and
flow of full-12. doc/release.rst lists what was run for it and what was not.
In short:

- run: the clean-checkout `make signoff` of 918c9e2 through the timing ECO
  (its sign-off failed slew on 11 pins), the second slew pass of 76cf46e by
  `make stage-slew`, `stage-finish` and `stage-gds` on that database, and
  `make signoff LAYOUT=0` on the result (SIGNOFF PASS, every own check
  passing, FULL SIGN-OFF PASS); `signoff run --release` on that database
  (`SIGNOFF PASS recon: 29 passed`, the record check comparing the figures
  with `runs/signoff.csv`); `make regress` and `make formal` on the RTL
  (pass); `make return-wait` (fails, listed);
- not run: a clean-checkout `make signoff` of 76cf46e itself, whose timing
  ECO runs the second slew pass in its own session; `.ci/run` on a clean
  clone of the release commit before landing; DRC outside the sampled
  windows.

## Release 1.1

Release 1.1 is commit 5d0829b (the repository carries no tag); its
clean-checkout `make signoff` (full-11, runs/full-11.rst) made its figures.
doc/release.rst lists what was run for it and what was not. In short:

- run: `make signoff` from a clean clone (SIGNOFF PASS, every own check
  passing, step summary FULL SIGN-OFF PASS), and `.ci/run` from a clean clone
  of 16d405f (pass), which differs from 5d0829b only in the pending list;
- the clone was moved forward by fast-forward twice while detailed route
  ran, to commits that change only files that no stage had yet read (the
  slew pass and the pending list); runs/full-11.rst gives the times;
- `signoff run --release` on the release run's database, from the same
  clone after the run: `SIGNOFF PASS recon: 29 passed` (the record check
  compared the figures with `runs/signoff.csv`);
- not run: `make regress` and `make formal` on the release commit (last run
  on the same frozen RTL), DRC outside the sampled windows.

## Release 1.0

Release 1.0 is commit 3926b57 (no tag); its clean-checkout `make signoff`
(full-9) gave SIGNOFF PASS with the clock tree's own targets missed
(core_clk 380.3 ps of insertion and 98.6 ps of skew). runs/full-9.rst is its
record, and doc/release.rst keeps its section.

## What is open

No item is pending.

- Setup after placement (-84 ps with ideal clocks, place-6) is worse than
  the plan's -44 ps; global route and the ECO close it.
- An RTL change that would register the deblocking engine's write selects a
  cycle ahead was prepared but not made.
- DRC is judged on sampled windows only (113 of 561).
