cts-5: clock tree balanced end to end, chains stitched again after the tree
===========================================================================

full-4 routed with 452.3 ps of insertion on ``core_clk`` and 8,918 hold cells,
7,059 of them on scan hops (``make hold-cells`` on the cts-4 tree). The
latest sink of cts-4 carried 73 ps of tap pads and 31 ps of pads lower down,
because each level was padded to its latest sibling by the middle of its
arrival range. Five tree trials ran on the full-4 placement (``make
stage-cts RECON_CTS_REPAIR=0 CTS_SNAPSHOTS=1 NUM_CORES=4``, judged with
``make clock-tree`` on the tree snapshot, SS, placement parasitics), and the
chosen tree then ran on the full-5 placement with repair.

Trials
------

All trials pad end to end (``post_cts.tcl``): every branch is judged by its
sinks with all pads taken out, and is lifted only until its earliest sink
lies 40 ps below the latest pad-free sink, and never past it. Non-leaf clock
nets are modelled and routed on M6 and M7.

====== ============================================ ========== ===== =========
Trial  Zone trees                                   Insertion  Skew  Pads
====== ============================================ ========== ===== =========
tree5  builder, clusters of 30 sinks in 60 um       419.0 ps   60.3  112
tree5b own, 24 sinks in 50 um, BUFx16f              419.7 ps   81.7  297
tree5c own, 45 fF of pins in 50 um, BUFx16f         404.1 ps*  --    198
tree5d own, 20 fF of pins in 40 um, BUFx16f         416.6 ps*  --    171
tree5e own, 40 fF in 40 um, BUFx24 trunk and trees  428.0 ps*  --    172
====== ============================================ ========== ===== =========

\* latest pad-free sink from the balance log. tree5c failed the tree check
(a leaf buffer drove 97 register pins); tree5d was stopped after two rounds.

The own trees tried the review's finding C3, unit gate copies reaching the
leaf gate copies through one or two buffer levels. They did not win. On
tree5c the latest path took tap 194 ps, unit gate copy (ICGx8DC) 46 ps, one
mid buffer 65 ps, one leaf buffer 59 ps and the leaf gate copy 38 ps. An
ICGx8DC clock pin has 5.7 fF, twelve times a register's, so a buffer that
drives eight of them over 50 um is as slow as two builder levels. With a
lighter load per buffer (tree5d) the extra level ate the gain. BUFx24 has the
input of a BUFx16f but a larger intrinsic delay, and it made both the trunk
and the trees slower (tree5e: root 33 ps against 28 ps, the branch stages 8
ps slower each). The builder's trees stay, with larger clusters.

Trunk on M6 and M7 (C1): the kit's width table on M6 and M7 allows 0.032 um
or at least 0.160 um and both layers take rectangles only, so double width is
not legal there. The trunk keeps one width and double spacing. In full-4 the
vertical runs of the trunk went on M5 (for example 72.8 um of the spine's
third segment), which the clock layer range M6-M7 now forbids.

full-5 tree stage
-----------------

Same flow on the full-5 placement (frozen netlist), with repair
(``make stage-cts NUM_CORES=8 CTS_SNAPSHOTS=1``, 22 minutes)::

   [INFO FLW-0951] latest sink 411.9 ps pad-free, window from 371.9 ps
   [INFO FLW-0945] balance round 6: 122 delay buffers
   [INFO FLW-0964] scan restitch: 12976 to 2659 cross-cluster hops, 7054 to 1228 SI pins below 10 ps of hold slack, scan hops 34069 to 67815 um
   [INFO RSZ-0032] Inserted 2559 hold buffers.

======================== ============ ============
Figure                   cts-4        full-5 tree
======================== ============ ============
core_clk insertion       465.4 ps     421.5 ps
core_clk skew            44.3 ps      62.1 ps
axi_clk insertion        452.6 ps     387.7 ps
axi_clk skew             24.2 ps      24.0 ps
Port registers, core_clk -12.0/+10.7  -25.1/+17.8
Pads                     988          122
Hold cells               8,918        2,559
  at SRAM inputs         1,104        648
  on scan hops           7,059        1,215
  functional             755          696
Placed cells (own)       --           113,766
Setup WNS after repair   -0.2 ps      -242.5 ps
======================== ============ ============

The re-stitch doubles the scan wire (34 to 68 mm, about 5% of the placed
wire) and takes three minutes. Scan shift through the re-stitched chains
passed on the cts-4 tree; the full-5 run checks it on the routed database.

Latency of the tree by tap, SS, placement parasitics:

=============== ===== ======= ======= =======
Tap             Sinks Min     Mean    Max
=============== ===== ======= ======= =======
core_clk 2_1    1,530 364.6   395.0   421.5
core_clk 3_0    2,313 363.5   401.7   416.2
core_clk 0_0    2,511 363.2   402.2   414.8
core_clk 1_1    3,989 363.9   393.7   413.2
core_clk 2_0    3,350 359.4   394.7   411.8
core_clk 1_0    2,284 361.2   393.3   410.1
core_clk 0_1    2,703 367.5   392.3   404.8
axi_clk 1_1     107   374.5   381.3   387.7
=============== ===== ======= ======= =======

What failed or is open
----------------------

- Insertion is still 71 ps over the limit at this stage. The pad-free latest
  sink (411.9 ps) sets it: trunk to tap 190 to 220 ps, unit gate 25 to 47 ps,
  two or three builder levels 100 to 120 ps, leaf copy 35 ps. Reaching 350 ps
  needs a shorter trunk (a clock entry nearer the middle of the south edge)
  or one gate level fewer, and both change the plan.
- Setup after repair is -242.5 ps on 35 endpoints, all in the column
  transform's combine logic. The cause is the placement, not the tree: with
  ideal clocks full-5's placement has -556.7 ps (TNS -21.2 ns) against
  full-4's -202.2 ps (TNS -3.4 ns), and the cells of one combine unit lie
  between x = 100 and 312 um, joined by long-wire buffers of 60 to 85 ps.
- The tree was not judged at the fast corner or in shift mode at this stage.
