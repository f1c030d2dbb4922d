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

Timing ECO
----------

``make stage-eco`` read ``5_route.odb`` with its sign-off extraction at both
corners and the SDC on the routed tree: setup -3.8 ps (TNS -10.1 ps) and hold
-6.1 ps before repair. It split no clock net (no clock pin over 60 ps of
slew at SS), inserted 85 buffers in 51 nets with slew or capacitance over 90%
of their limits and resized 4, repaired 4 setup endpoints (12 threshold
swaps) and 36 hold endpoints (23 hold buffers), and left setup +9.6 ps and
hold +4.0 ps on its own estimate. 137 new or resized cells and 246 nets
were routed again, with 118 more nets whose pin contacts lay on a routing
cell's edge. The ECO's detailed route ended with no marker and no antenna
violation::

   Number of violations = 2395, 91, 29, 5, 3, 0

The stage took 66 minutes (22:21 to 23:27 UTC), 36 of them in detailed
route.

Sign-off
--------

``make stage-finish`` (10.3 minutes) wrote ``6_final.odb``; ``make signoff
LAYOUT=0 VARIANT=base_eco`` streamed the GDS and ran the sign-off command
beside the own checks. The command ended::

   FAIL  electrical   11 of 13 items passed, 986 s
           fail slew/func/SS: 1 pins over; worst u_deblock/u_engine/place15243/A 0.324 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_deblock/u_engine/place15243/A 0.324 ns (at most 0.32)
   SIGNOFF FAIL recon (not signed off): 27 passed; failed: electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Every other check passed. The one miss is a data pin 4 ps over the 320 ps
slew limit at SS, in both modes. Its net ``u_deblock/u_engine/_10487_`` is
driven by an RVT INVx1 (``_27832_``, the inverted read data bit 266 of the
luma line buffer) with seven loads. The ECO judges slew on the extraction
made before its own route, and repaired 51 nets there, but not this one.
A threshold swap of the driver to LVT keeps its footprint and needs no new
routing; it has not been made, so the miss stands in ``signoff/pending``.

Figures of the sign-off command on full-10 against full-9 (release 1.0):

=============================== ============== ============== ============
Figure                          full-9         full-10        Limit
=============================== ============== ============== ============
Setup WNS, func, SS             +9.2 ps        +3.8 ps        0
Hold WNS, func and shift, FF    +4.2 ps        +0.7 ps        0
Hold WNS, func and shift, SS    +19.3 ps       +26.8 ps       0
Clock slew, TT                  49.5 ps        47.5 ps        60 ps
Data slew, SS                   308.4 ps       324 ps (miss)  320 ps
Static IR drop, VDD             1.60%          1.60%          3%
Timed endpoints                 80,870         80,918
Wire length                     986,313 um     986,970 um
=============================== ============== ============== ============

The worst hold path at FF ends on an SRAM input
(``g_luma_line[0].u_line/u_macro/wd_in[6]``), the class that design review
row T16 names.

Own checks in the same run:

====================== ============================================= =======
Step                   Result                                        Verdict
====================== ============================================= =======
placed-cells           ratio 0.973 against 116,656                   PASS
gating-share           99.47% of flops gated, SLVT 22.38%            PASS
four-state             415 cycles, no unknown control output         PASS
power-ratio            idle 7.85%, 1080p60 24.58% (TT)               PASS
scan-sim               8 chains, 4,710 shift cycles                  PASS
check-floorplan        floorplan check passed                        PASS
views                  every view written and read back              PASS
clock-tree             core_clk 322.4 ps, 67.9 ps skew               PASS
====================== ============================================= =======

``make clock-tree`` on the sign-off command's SS extraction (the SDC's
derates, all sinks with the SRAM clock pins): core_clk 322.4 ps of insertion
(latest ``u_deblock/u_engine/luma_word_inverted[329]``), 67.9 ps of skew,
107.9 ps from the earliest early arrival to the latest late one, mean
latency 292.4 ps, latest SRAM clock pin 312.6 ps, port registers -17.1 to
+21.5 ps about the mean; axi_clk 296.0 ps, 23.1 ps, port registers -4.2 to
+5.7 ps. Both clocks meet the specification's 350 ps and 80 ps, and the
pending row ``clock_tree`` is removed. The timing ECO changed these clock
figures by 0.1 ps at most.

Step summary of ``make signoff LAYOUT=0 VARIANT=base_eco NUM_CORES=12
SIGNOFF_RECORD=1``::

   step             exit      time
   gds                 0      31 s
   placed-cells        0       7 s
   gating-share        0      30 s
   four-state          0       4 s
   power-ratio         0    1867 s
   scan-sim            0     274 s
   check-floorplan     0      46 s
   views               0    1006 s
   signoff             1    3234 s
   clock-tree          0     164 s
   FULL SIGN-OFF FAIL: 1 of 10 steps failed

The verdict match read the FAIL line as a failure, as it should. The
command's ``--record`` wrote full-10's figures to ``runs/signoff.csv``; that
file was restored to release 1.0's figures, since full-10 is not signed off.

Clock latency by corner (``scripts/clock_latency.sh SS TT FF`` on the final
database and the sign-off SS extraction, late arrivals, ps):

======== ====== ============= ====== ============================
Clock    Corner All min-max   Mean   Port registers min-max
======== ====== ============= ====== ============================
core_clk SS     254.5-322.4   292.4  275.3-313.9
core_clk TT     197.6-261.6   231.6  210.6-244.5
core_clk FF     162.3-232.1   199.9  173.6-205.8
axi_clk  SS     272.9-296.0   290.2  286.1-295.9
axi_clk  TT     213.7-234.9   230.3  227.5-234.9
axi_clk  FF     179.5-201.0   196.9  195.0-201.0
======== ====== ============= ====== ============================

The late spread of core_clk is 67.9 ps at SS, 64.0 ps at TT and 69.8 ps at
FF, so the LVT delay pads against the SLVT latest path move the spread by
under 2 ps between SS and FF (design review row T17).

Power, threshold voltage and hold cells against full-9
------------------------------------------------------

========================================== ============ ============
Figure                                     full-9       full-10
========================================== ============ ============
SLVT share of cells                        22.27%       22.38%
Leakage at SS, idle                        4.20 mW      4.21 mW
Leakage at SS, full load                   3.26 mW      3.27 mW
Idle / full load, TT                       7.92%        7.85%
Idle / full load, SS                       21.08%       21.04%
1080p60 / full load, TT                    24.61%       24.58%
1080p60 / full load, SS                    33.91%       33.89%
Hold buffers inserted, tree / route / ECO  2,219 / 375  2,262 / 188
                                           / 64         / 23
========================================== ============ ============

The fourth tree leaves leakage and the idle ratio at SS where the cts-6
tree put them: idle at SS stays above 15% (21.04%), as the plan's Power
section states. Hold cells by class on full-10's final database (``make
hold-cells``): 622 on SRAM inputs (614 pins), 1,111 on scan hops and 753 on
functional paths, 2,486 in all. The same count was not made on full-9.

What was not run
----------------

- A clean-checkout ``make signoff``: the stages ran one by one, global
  route at 7 threads.
- The threshold swap that would mend the slew pin. The slew pass that makes
  it is part of the timing ECO since 4ba688e; its trial on this database and
  the clean-checkout run that carries it are run full-11.
- ``make stage-timing`` on the final database, and the clock path split of
  ``axi_clk``.
- DRC outside the sign-off command's 113 sampled windows.
