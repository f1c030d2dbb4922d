# recon

`recon` is the inverse transform, reconstruction and deblocking end of an HEVC
Main-profile decoder (8-bit 4:2:0), hardened as one flat block on ASAP7 at
1.125 GHz. It takes coefficients, block info and prediction samples from the
west, returns the unfiltered reconstruction to the west for intra prediction,
and sends deblocked samples east in CTU order. It holds nine SRAM macros: six
line buffers, two transpose memories and one column buffer.

![routed database of full-13 by unit, with the nine SRAMs](runs/full-13.png)

**Status: SIGNOFF PASS at level `recon` on full-13 (RTL of 43a9f06, flow of f764eef), with the idle and 1080p60 targets met at SS. The clock tree misses its own targets on core_clk: 354.1 ps of insertion and 93.6 ps of skew, against 350 ps and 80 ps (What is open).**

full-13 is the layout of the present RTL, in which a TU group's `EDGE`
beats come ahead of its TUs. The deblocking unit keeps the edge table of the
next group beside the one that it runs, so the return of a TU needs no
block-info beat that follows the TU, and an upstream may hold every later
beat until a TU has returned (`make return-wait`). The clean-checkout
`make signoff` of 43a9f06 built it through the first timing ECO, whose own
routes left setup at -12.7 ps. A second ECO round, which f764eef makes part
of `make signoff`, repaired it, and `make signoff LAYOUT=0` on the result gave
`SIGNOFF PASS recon: 27 passed`. Every own script passed except the clock
tree script. A clean-checkout run of f764eef in one piece was not made.
Record: `runs/full-13.rst`.

Setup is +2.3 ps at SS and hold +4.7 ps at FF. Idle is 13.40% of full load at
SS and 1080p60 28.16%, against 15% and 40%. axi_clk has 291.4 ps of insertion
and 13.4 ps of skew. Release 1.2 (76cf46e, full-12), release 1.1 (5d0829b,
full-11) and release 1.0 (3926b57, full-9) stay buildable from their commits.

## Targets and results

Each figure names its run and commit. full-13 is the clean-checkout
`make signoff` of 43a9f06 through the first timing ECO, the second ECO round
of f764eef (`make stage-extract`, `make stage-eco VARIANT=base_eco2
ECO_LEAKAGE=0`, `stage-finish`, `stage-gds`) and `make signoff LAYOUT=0` on
the result (routed database `base_eco2`); `runs/full-13.rst` is its record.
Figures measured on another run name it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench on the RTL | every run passes | 16 of 16 items | full-13, f764eef |
| Coverage of lines and branches | 90% each | 100% and 100% | full-13, f764eef |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | full-13, f764eef |
| Return bound with an upstream that waits on the return or slows the block info | 64 cycles an owed beat | 55, 47, 55 and 49 cycles (holds `free`, `tu`, `edge`, `slow`) | f764eef (`make return-wait`, also in `make ci`) |
| Worst CTU, `bench_max_ctu_cycles` | at most 9,191 | 8,212 (ctu32, every TU coded, 12 multipliers) | full-13, f764eef |
| Worst CTU scaled to 16 multipliers | at most 6,400 | 6,159 | full-13, f764eef |
| Synthesized cells (ceiling 1.5 x 104,000) | at most 156,000 | 113,487 | full-13, 43a9f06 |
| Placed cells against the plan's budget | 116,656 | 116,195 on the routed database (ratio 0.996) | full-13, 43a9f06 / f764eef (`make placed-cells`) |
| Die area goal | at most 52,000 um2 | 51,964 um2 (321.30 x 161.73 um) | full-13, 43a9f06 / f764eef |
| Setup WNS after placement, SS, ideal clocks | at least -44 ps | -84.1 ps (miss) | place-6, 89f59be |
| Setup and hold WNS after global route, SS and FF | 0 | +20.0 ps and +10.0 ps (the repair's own figures on the route estimate) | full-13, 43a9f06 |
| Setup WNS, sign-off, func, SS | 0 | +2.3 ps (+148.3 ps at TT, +205.9 ps at FF) | full-13, 43a9f06 / f764eef |
| Hold WNS, sign-off, func and shift, FF | 0 | +4.7 ps (+31.2 ps at SS, +16.6 ps at TT) | full-13, 43a9f06 / f764eef |
| Clock-gated flops | at least 90% | 99.49% | full-13, 43a9f06 / f764eef (`make gating-share`) |
| SLVT cells | at most 32% | 5.53% | full-13, 43a9f06 / f764eef (`make gating-share`) |
| Scan chains | 8, balanced, shifting | 8 chains of 2,437 or 2,438; the shift simulation passes on the routed netlist (4,892 cycles) | full-13, 43a9f06 / f764eef (`make scan-sim`) |
| Insertion delay, core_clk and axi_clk, routed, SS | 350 ps | 354.1 ps (miss) and 291.4 ps over all sinks with the SRAM clock pins | full-13, 43a9f06 / f764eef (`make clock-tree` on the sign-off extraction) |
| Skew, core_clk and axi_clk, routed, SS | 80 ps | 93.6 ps (miss) and 13.4 ps over all sinks | full-13, 43a9f06 / f764eef |
| Port skew, core_clk | 44.4 ps | 35.7 ps (at FF; 33.3 ps at SS) | full-13, 43a9f06 / f764eef |
| Clock slew, TT | 60 ps | 46.9 ps | full-13, 43a9f06 / f764eef |
| Data slew, SS | 320 ps | 287.6 ps at worst (the sign-off command's electrical check) | full-13, 43a9f06 / f764eef |
| Idle power / full load, SS | at most 15% | 13.40% (6.44% at TT) | full-13, 43a9f06 / f764eef (`make power-ratio`) |
| 1080p60 power / full load, SS | at most 40% | 28.16% (23.00% at TT) | full-13, 43a9f06 / f764eef (`make power-ratio`) |
| Four-state reset simulation | no unknown control output | pass (415 cycles) | full-13, 43a9f06 / f764eef |
| TU latency, 4/8/16/32 (4x4 DST) | none stated | 32/56/171/1,044 (39) cycles | full-13, f764eef |
| Equivalence, final against synthesized netlist | proved | pass | full-13, 43a9f06 / f764eef |
| Netlist against RTL (`rtl`) | proved | pass, 7 of 7 (119 of 60,307 compare points on 20,000 random cycles, as the command notes) | full-13, 43a9f06 / f764eef |
| Global route overflow | none | 0 | full-13, 43a9f06 |
| Detailed route markers | none | 0 (route and both ECO routes) | full-13, 43a9f06 / f764eef |
| DRC | clean | clean in 113 of 561 windows | full-13, 43a9f06 / f764eef |
| LVS, supply grid | pass | pass | full-13, 43a9f06 / f764eef |
| Static IR drop | 3% a rail | 2.41% (16.9 mV) on VDD | full-13, 43a9f06 / f764eef |
| Hand-off views and read-back | every view reads back | read back (`VIEWS PASS`) | full-13, 43a9f06 / f764eef (`make views` in `make signoff`) |

The power ratios come from the bench's idle, 1080p60 and workload runs on
the routed netlist of full-13 with the flow's parasitics, at the slow corner with the
SRAMs left out. `make power-ratio` judges them at SS and fails when either is
over its limit. The routed clock figures come from the clock tree script on
the sign-off command's SS extraction, with the SDC's derates, over every
clock pin with the SRAMs'. The script names the nets as the sign-off run does
(plain slashes, the divider `|`), and it fails when any loaded clock driver
is left without parasitics. On full-13 the latest core_clk sinks sit in the
deblocking engine's east zone (tap 4_0, up to 354.1 ps), where one level of
the zone tree drives 14 leaf buffers; full-12 had 336.8 ps and 69.1 ps.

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
| `make stage-eco VARIANT=... ECO_FROM=...` | timing ECO on the routed database of `ECO_FROM` with those parasitics, then on its own routes the slew pass (`flow/slew_swap.tcl`), the leakage pass (`flow/leakage_swap.tcl`) and the slew pass again, written as the routed database of `VARIANT`; then `stage-finish` and `stage-gds` on that variant |
| `make stage-slew VARIANT=...` | the slew pass alone on the routed database of an ECO variant; the database before it stays as `5_route_preslew.odb`. It finished full-12 at 76cf46e; `make signoff` runs the pass inside the ECO, and full-13 did not need it |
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

`make signoff` runs the timing ECO twice (`ECO_ROUNDS=2`), the second round
without the leakage pass (`ECO_LEAKAGE=0`). For full-13 at 12 threads, from a
clean checkout with an empty build folder, synthesis to detailed route took
75 minutes, the first ECO round with its extraction 47 minutes, the second
28 minutes, finish and GDS 8 minutes, and the sign-off command 29 minutes
beside the own scripts and the views. The sign-off command needs more than
25 GB, so no detailed route should run beside it.

## Release 1.3

Release 1.3 is commit f764eef (the repository carries no tag), the RTL and
flow of full-13. doc/release.rst lists what was run for it and what was not.
In short:

- run: the clean-checkout `make signoff` of 43a9f06 through the first
  timing ECO; the second ECO round of f764eef by `make stage-extract` and
  `make stage-eco`, then `stage-finish` and `stage-gds`; `make signoff
  LAYOUT=0` on the result (SIGNOFF PASS; every own check passing except the
  clock tree script, so the step summary reads FULL SIGN-OFF FAIL);
  `signoff run --release` on that database (`SIGNOFF PASS recon: 28
  passed`, the record check comparing 29 of 29 figures with
  `runs/signoff.csv`); `.ci/run` on a clean clone of f764eef (pass);
  `make return-wait` and `make regress` on the RTL (pass);
- not run: a clean-checkout `make signoff` of f764eef in one piece; DRC
  outside the sampled windows.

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

`signoff/pending` holds one row of the project's own, `clock_tree`:

- The clock tree of full-13 misses the specification on core_clk: 354.1 ps
  of insertion and 93.6 ps of skew at SS, against 350 ps and 80 ps
  (`make clock-tree`). The late sinks are in the deblocking engine's east
  zone (tap 4_0), whose filter-gate tree has a level-1 buffer with 14 leaf
  buffers under it and a leaf buffer of 57 ps; the earliest sinks are in
  stage 1 of the transform (260.4 ps). full-12, with 363 fewer flops in the
  deblocking engine, had 336.8 ps and 69.1 ps. A tree run that splits that
  zone's level-1 fan-out has not been made.
- Setup after placement (-84 ps with ideal clocks, place-6) is worse than
  the plan's -44 ps; global route and the ECO close it.
- An RTL change that would register the deblocking engine's write selects a
  cycle ahead was prepared but not made.
- DRC is judged on sampled windows only (113 of 561).
