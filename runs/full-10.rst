full-10: the fourth clock tree, routed and signed off
=====================================================

full-10 builds the block from the RTL with the fourth clock tree (spine with
evenly spaced repeaters, ribs off the spine, 6 x 2 zones, double spacing on
M4 to M7) and carries it through global and detailed route, the sign-off
extraction, the timing ECO, finish and GDS, to the sign-off command and the
own scripts. The flow is that of commit 1a41424 with the later changes of
b10335d, which touch no stage of the layout when ``MIN_CLK_ROUTING_LAYER`` is
M4 (the committed setting). The build folder was empty.

The stages were run one by one, so that each could be judged before the next
started, in variant ``base`` and at fixed thread counts::

   make cts VARIANT=base NUM_CORES=12          # synthesis to the tree stage
   make stage-grt VARIANT=base NUM_CORES=7     # beside the trial below
   make stage-drt VARIANT=base NUM_CORES=12
   make stage-extract ECO_FROM=base NUM_CORES=12
   make stage-eco VARIANT=base_eco ECO_FROM=base NUM_CORES=12
   make stage-finish VARIANT=base_eco NUM_CORES=12
   make signoff LAYOUT=0 VARIANT=base_eco NUM_CORES=12 SIGNOFF_RECORD=1

These are the steps that ``make signoff`` runs, except that global route ran
at 7 threads where a clean ``make signoff NUM_CORES=12`` runs it at 12.

Rebuild to the tree stage
-------------------------

Synthesis took 10 minutes and placement 49 (18:40 to 19:39 UTC with the
floorplan); the synthesis report counts 111,088 cells. The netlist was not
compared with full-8's, whose build folder no longer exists (MD5 of
``1_2_yosys.v`` 9b448ab9..., of ``3_place.odb`` 3d85f77c...). The
tree stage took 14.6 minutes and repeats the tree-stage trial of the fourth
tree exactly: 13 taps,
32 trunk buffers, 90 delay buffers after six balance rounds, latest sink
310.2 ps pad-free (FLW-0951), 24 trunk nets under rule ``clock_trunk`` and
565 zone nets under ``clock_2w2s``.

``make clock-tree`` on ``4_cts.odb`` (placement parasitics, clock wires as
M7, SS, the SDC's derates):

========== ========= ====== ============ =============================
Clock      Insertion Skew   Mean latency Early arrival at earliest sink
========== ========= ====== ============ =============================
core_clk   314.9 ps  57.6   289.7 ps     214.0 ps (100.9 ps of spread)
axi_clk    285.6 ps  21.3   280.2 ps     231.0 ps (54.6 ps of spread)
========== ========= ====== ============ =============================

Global route
------------

With the committed clock range (``MIN_CLK_ROUTING_LAYER = M4``) global route
had no overflow on any layer, 1,202,472 um of wire, and repair left setup at
its 20 ps margin and hold at its 10 ps margin in the flow's two-corner view.
Layer use: M2 50.6%, M3 52.9%, M4 33.3%, M5 25.1%, M6 13.8%, M7 5.8%.

``make stage-timing`` on ``5_1_grt.odb`` with the sign-off SDC, one corner a
run, global-route parasitics: setup +15.6 ps and hold +22.5 ps at SS, setup
+213.9 ps and hold +6.2 ps at FF, no violator (full-8: +14.0 ps setup at SS,
+7.9 ps hold at FF). ``make hold-cells``: 2,450 hold cells (HB4xp67 2,261,
BUFx2 189), of which 610 on SRAM inputs, 1,109 on scan inputs and 731 on
functional paths.

Trial: trunk held to M6 and M7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy of the tree-stage database (variant ``base_m6``) ran global route at
the same time with ``MIN_CLK_ROUTING_LAYER=M6``, which routes the zone nets
as signals during each global route so that the clock range holds the trunk
alone (``flow/trunk_layers.tcl``). It did not converge: after the first 30
extra iterations overflow remained, the router began to drop the
double-spacing rule net by net to reduce congestion (GRT-0273 on
``clknet_0_u_transform/transpose_clk_regs``) and started another 30. It was
stopped after 38 minutes. The option stays in the flow, off, with this
result; full-6 had overflowed the same way with every non-leaf clock net held
to M6.

Layers of the clock nets
~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-paths`` on ``5_1_grt.odb`` sums the global-route guides of every
clock net by the class of its driver. A guide counts by its longer side, so
via stacks at the pins appear as about one routing cell on M1 to M3.

==================== ========= ======= ======= =======
Driver class         Guide um  M2-M3   M4-M5   M6-M7
==================== ========= ======= ======= =======
trunk                1,994     5%      87%     5%
unit gate            748       13%     81%     0%
zone tree level      23,132    34%     56%     0%
leaf copy            80,833    73%     14%     0%
delay pad            523       37%     45%     0%
==================== ========= ======= ======= =======

The trunk again runs mostly on M4 and M5, as on full-8, but now with double
width and spacing there at global route and double spacing in detailed
route, where full-8's M4 had neither.

The layer sums were seen to fail once: with the guides of
``core_clk_tap_3_0_net`` cleared in a copy of the database, the script
stopped with "1 clock nets have neither wire nor guides while others have,
such as core_clk_tap_3_0_net" and exit status 2.

Clock paths at the global-route estimate against the tree stage, by tap
(ps; the global-route estimate reads 7 to 24 ps high on double-spaced wires,
run cts-7):

===== ====== ============================ ============================
Tap   Sinks  Tree stage min / mean / max  Global route min / mean / max
===== ====== ============================ ============================
0_0   2,522  262.6 / 296.9 / 313.4        273.2 / 309.2 / 329.9
0_1   1,493  260.2 / 291.5 / 309.3        273.6 / 304.8 / 320.8
1_0   1,124  262.7 / 287.1 / 306.2        275.7 / 299.4 / 321.4
1_1   1,581  259.8 / 288.1 / 301.7        272.2 / 302.8 / 314.9
2_0   2,132  260.4 / 285.6 / 298.7        263.3 / 290.5 / 303.6
2_1   2,562  257.4 / 290.2 / 314.9        259.6 / 295.8 / 322.6
3_0   2,774  260.7 / 287.3 / 299.7        261.4 / 292.6 / 307.5
3_1   1,479  263.2 / 285.3 / 305.2        265.4 / 289.3 / 312.9
4_0   1,654  274.8 / 290.5 / 306.4        283.3 / 301.8 / 318.7
5_0   1,359  270.7 / 292.2 / 305.3        282.4 / 305.8 / 322.3
===== ====== ============================ ============================

Global route left no overflow and setup and hold met, so detailed route was
started.

Detailed route
--------------

Detailed route took 91.5 minutes at 12 threads (peak 21.2 GB) and ended with
no marker::

   Number of violations = 33323, 3989, 2396, 75, 12, 5, 5, 0

The routed tree before the ECO
------------------------------

``make stage-extract`` extracted ``5_route.odb`` as the sign-off command
does. On that SPEF at SS, with the SDC's derates, over all sinks with the
SRAM clock pins (``make clock-tree``):

========== ========= ====== ============ =============================
Clock      Insertion Skew   Mean latency Early arrival at earliest sink
========== ========= ====== ============ =============================
core_clk   322.3 ps  67.9   292.4 ps     214.4 ps (107.9 ps of spread)
axi_clk    296.0 ps  23.1   290.2 ps     238.4 ps (57.5 ps of spread)
========== ========= ====== ============ =============================

Port registers lie from -17.1 to +21.5 ps about the mean on ``core_clk``
and from -4.2 to +5.7 ps on ``axi_clk``, inside the plan's 44 ps.

Routing added 7.4 ps to the latest sink and 10.3 ps to the skew, against
the plan's budget of 17 ps for the routing addition (tree stage 314.9 ps,
routed budget 340 ps). The global-route estimate (329.9 ps at the latest
sink) read 7.6 ps high, as run cts-7 found for double-spaced clock wires.

By tap, tree stage against routed (``make clock-paths``, ps):

===== ============= ============= ============= ===========================
Tap   Trunk         Zone levels   Mean sink     Min to max
===== ============= ============= ============= ===========================
0_0   43.8 / 40.6   82.6 / 81.2   296.9 / 294.0 262.6-313.4 / 261.4-310.2
0_1   79.2 / 78.4   71.7 / 70.3   291.5 / 293.0 260.2-309.3 / 262.0-313.9
1_0   84.1 / 84.5   69.1 / 68.0   287.1 / 285.2 262.7-306.2 / 258.6-306.1
1_1   113.2 / 112.5 83.9 / 83.7   288.1 / 284.2 259.8-301.7 / 255.2-302.0
2_0   82.2 / 83.6   81.4 / 78.9   285.6 / 282.4 260.4-298.7 / 254.5-305.7
2_1   147.1 / 148.0 79.7 / 78.0   290.2 / 291.4 257.4-314.9 / 259.1-316.9
3_0   82.4 / 84.0   97.1 / 100.7  287.3 / 295.6 260.7-299.7 / 265.1-313.5
3_1   150.4 / 153.7 79.2 / 78.4   285.3 / 287.8 263.2-305.2 / 263.2-312.7
4_0   148.7 / 161.7 87.3 / 87.1   290.5 / 304.1 274.8-306.4 / 285.9-322.3
5_0   153.2 / 169.1 86.5 / 84.9   292.2 / 306.1 270.7-305.3 / 285.1-320.7
===== ============= ============= ============= ===========================

Every tap's mean lies within 4 ps of the tree stage except the three east
taps: 3_0 (+8.3 ps), 4_0 (+13.6 ps) and 5_0 (+13.9 ps). On 4_0 and 5_0 the
trunk adds 13.0 and 15.9 ps over its longest runs on M4 and M5; on 3_0 the
zone levels add 3.6 ps and the trunk 1.6 ps. The latest sink is on tap 4_0,
and the earliest on tap 2_0.

Layers of the routed clock nets by driver class:

==================== ========= ======= ======= =======
Driver class         Routed um M2-M3   M4-M5   M6-M7
==================== ========= ======= ======= =======
trunk                1,675     1%      93%     6%
unit gate            490       4%      96%     0%
zone tree level      11,971    29%     70%     1%
leaf copy            42,541    77%     23%     0%
==================== ========= ======= ======= =======

The trunk stayed on M4 and M5, as global route left it, now with double
spacing: the root net has 62.9 um on M4 and 34.1 um on M5 and 11.81 fF
(0.12 fF/um). On the latest sink of tap 3_0 (313.5 ps against 299.7 ps at
the tree stage) every stage came out within 5 ps of the tree stage except
the leaf buffer of the zone tree (+11.4 ps, 50.6 ps against 39.2 ps).
