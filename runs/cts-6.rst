cts-6: SLVT clock path and a shorter trunk, insertion within the limit at the tree stage
=========================================================================================

The full-6 tree (the cts-5 flow on the full-6 placement) ended at 426.9 ps on
``core_clk`` against the limit of 350 ps. With its pads taken out the latest
sink lay at 417.6 ps (``FLW-0951``), and the padded branches of taps 0_1 and
1_1 ended 9 ps above that, because a pad count was rounded up past the latest
sink. Along the far east path (tap 3_0) the trunk took 205.6 ps, the unit gate
33.1 ps, three builder levels 127.9 ps and the leaf copy 33.7 ps. Every stage
there is a cell of 20 to 50 ps with little wire, and the clock entry stays at
the south-west corner, so we looked at the repeater spacing and at the
threshold voltage of the clock cells.

Repeated line
-------------

``scripts/trunk_study/run.sh`` runs OpenROAD with the kit's SS Liberty and
the platform's wire figures for M6 and M7 (11.9 and 12.5 ohm/um, 0.176 and 0.147 fF/um): a chain of ten buffers, each
driving a 20-segment RC line to the next, judged by the steady stage in the
middle (no derate). Delay per um of M7:

====================== ======= ======= ======= =======
Buffer                 60 um   100 um  140 um  160 um
====================== ======= ======= ======= =======
BUFx12f_ASAP7_75t_L    0.468   0.385   0.360   0.360
BUFx16f_ASAP7_75t_L    0.504   0.407   0.378   0.376
BUFx24_ASAP7_75t_L     0.586   0.455   0.418   0.414
BUFx12f_ASAP7_75t_SL   0.398   0.330   0.314   0.316
BUFx16f_ASAP7_75t_SL   0.433   0.352   0.331   0.331
BUFx24_ASAP7_75t_SL    0.508   0.399   0.367   0.365
====================== ======= ======= ======= =======

M6 is 4 to 8% slower than M7 at every point, with the same order. The
smallest buffer wins in both threshold voltages, because the line's own
capacitance dominates and BUFx12f has the least intrinsic delay, and the
optimum is flat from 120 to 160 um. The slew at 140 um is 62 ps.

Threshold voltage of the clock cells
------------------------------------

On the full-6 tree database, with every pad taken out and the masters swapped
in memory (SS, placement parasitics, the SDC's derates), the latest sink
moved as follows:

=========================================== ==============
Clock cells in SLVT                         Latest sink
=========================================== ==============
none (as built)                             418.0 ps
trunk and SRAM clock buffers                384.4 ps
and the builder's buffers                   366.9 ps
and the leaf copies (ICGx8DC)               359.4 ps
and the unit gates (ICGx2)                  354.3 ps
unit gates as ICGx4DC to ICGx8DC instead    352.4 to 353.6 ps
=========================================== ==============

A larger unit gate gains at most 2 ps, so the unit gates keep ICGx2.

Changes
-------

- The trunk uses ``BUFx12f_ASAP7_75t_SL`` at most 140 um apart. At each zone
  column the spine wire drives the rib buffers and the spine buffer that goes
  on east side by side, so every tap of an inner column is one stage nearer
  its port, and the last column has no spine buffer. The rib to tap 2_1 lost
  its repeater.
- Unit gates and their copies are ``ICGx2_ASAP7_75t_SL`` (new
  ``RECON_UNIT_DRIVER``), leaf copies ``ICGx8DC_ASAP7_75t_SL``, and the
  builder's root and buffers BUFx16f and BUFx12f in SLVT. The SRAM clock
  buffers follow the trunk buffer. The pads stay ``BUFx4f_ASAP7_75t_L``.
- The balance rounds a pad count up to reach the window but never past the
  latest pad-free sink.

Trials
------

All on the full-6 placement (``3_place.odb`` of full6, copied)::

   make stage-cts VARIANT=tree6 NUM_CORES=4 RECON_CTS_REPAIR=0 CTS_SNAPSHOTS=1
   make stage-cts VARIANT=tree6b NUM_CORES=2 RECON_CTS_REPAIR=0 CTS_SNAPSHOTS=1 \
     RECON_LEAF_DRIVER=ICGx8DC_ASAP7_75t_L
   make stage-cts VARIANT=tree6r NUM_CORES=4 CTS_SNAPSHOTS=1
   make clock-tree VARIANT=tree6 CLOCK_DB=build/flow/results/asap7/recon/tree6/4_1_tree.odb

The tree stage took 9 to 14 minutes without repair and 15 minutes with it,
at a peak of 2.7 GB.
From the tree6 log::

   [INFO FLW-0943] 10 clock taps, 35 trunk buffers, 899 clock gate copies, 1343 gates that drive their registers without a tree
   [INFO FLW-0951] latest sink 337.4 ps pad-free, window from 297.4 ps
   [INFO FLW-0945] balance round 6: 100 delay buffers

and from ``make clock-tree`` on its tree snapshot::

   FIGURE insertion_delay_core_clk_ps 337.7
   FIGURE skew_core_clk_ps 50.5
   core_clk port registers: 332, from -20.5 to +10.8 ps about the mean
   FIGURE insertion_delay_axi_clk_ps 306.3
   FIGURE skew_axi_clk_ps 14.2
   PASS

======================== ================ ================ ================
Figure                   full-6 tree      tree6            tree6b
======================== ================ ================ ================
Leaf copies              ICGx8DC LVT      ICGx8DC SLVT     ICGx8DC LVT
core_clk insertion       426.9 ps         337.7 ps         345.3 ps
core_clk skew            61.6 ps          50.5 ps          53.9 ps
axi_clk insertion        385.5 ps         306.3 ps         308.5 ps
axi_clk skew             12.8 ps          14.2 ps          16.3 ps
Latest sink, pad-free    417.6 ps         337.4 ps         343.1 ps
Port registers, core_clk -25.0/+19.2      -20.5/+10.8      -19.1/+11.6
Pads                     118              100              102
Clock cells, SLVT        0                1,967            624
Clock cells, LVT         2,088            100              1,445
SLVT share of cells      20.97%           22.75%           21.53%
Setup WNS at SS          -212.0 ps        -169.3 ps        not run
Setup TNS at SS          -21.2 ns         -12.4 ns         not run
Hold WNS at FF           -52.1 ps         -41.4 ps         not run
======================== ================ ================ ================

(clock figures from ``make clock-tree`` on ``4_1_tree.odb``, SS, placement
parasitics; SLVT share from ``make gating-share``; setup and hold before
repair and before the scan re-stitch, with the sign-off SDC and placement
parasitics, on the same snapshots.) The clock cells of tree6 are 1,343
ICGx8DC, 25 ICGx2, 555 BUFx16f and 44 BUFx12f in SLVT (35 trunk and 9 SRAM
buffers), and 100 BUFx4f pads in LVT.

With repair (tree6r), against full-6's tree stage:

======================== ================ ================
Figure                   full-6           tree6r
======================== ================ ================
core_clk insertion       426.9 ps         337.7 ps
axi_clk insertion        385.5 ps         306.3 ps
Setup WNS after repair   -0.9 ps          -0.1 ps
Hold WNS after repair    +9.5 ps          +9.6 ps
Hold cells               2,456            2,220
  SRAM / scan / other    617/1,096/743    577/975/668
Placed cells             113,244          112,986
SLVT share of cells      20.58%           22.34%
======================== ================ ================

(``4_cts.odb``: ``make clock-tree``, ``make hold-cells``, ``make
placed-cells``, ``make gating-share``; WNS from ``4_recon_cts_paths.rpt``.)

Latency by tap
--------------

Port to tap output with the pads taken out, and the latest sink of each tap
(SS, placement parasitics):

=============== ============ ============ ============ ============
Tap             Trunk full-6 Trunk tree6  Max full-6   Max tree6
=============== ============ ============ ============ ============
core_clk 3_0    205.6        175.3        420.2        337.4
core_clk 2_1    234.4        163.6        417.5        337.7
core_clk 2_0    195.2        143.9        419.7        335.4
core_clk 1_1    177.2        133.4        426.4        326.9
core_clk 1_0    156.9        112.1        420.2        330.5
core_clk 0_1    129.0        88.2         426.9        331.2
core_clk 0_0    118.1        75.6         422.5        330.8
axi_clk 1_1     191.3        144.1        385.5        302.4
=============== ============ ============ ============ ============

The sink that sets the insertion is the far east one of tap 3_0
(``u_deblock/u_engine/luma_word_inverted[274]``), which carries no pad:

=================================== ============ ============
Segment                             full-6 tree  tree6
=================================== ============ ============
Port to tap, pads taken out         205.6        175.3
Pads in front of the tap            19.9         0
Unit gate u_deblock/u_filter_gate   33.1         27.8
Builder, three levels               127.9        107.0
Leaf copy                           33.7         27.3
Sink                                420.2        337.4
=================================== ============ ============

The builder made the same trees below the unit gates in both runs. Each
group's share on tree6, with that group swapped back to LVT and the pads
taken out: builder buffers +19.6 ps, trunk +29.9 ps, unit gates +6.8 ps,
leaf copies +5.8 ps, SRAM clock buffers 0, all of them +62.6 ps (401.4 ps).
The new trunk alone, all in LVT, saves 16.6 ps against full-6 (418.0 ps).

Leakage
-------

Not measured with ``make power-ratio``, which needs a routed netlist and its
parasitics. From the Liberty leakage of the clock cells at the counts above:

=============== =========== ===========
Tree            TT          SS
=============== =========== ===========
full-6 tree     20.3 uW     199.2 uW
tree6           201.8 uW    1,247.2 uW
tree6b          75.3 uW     508.8 uW
=============== =========== ===========

Added to full-4's measured figures (TT: idle 1.978 mW, full load 27.582 mW),
tree6 would move the idle share from 7.17% to about 7.8% at TT, and at SS
from 18.46% to about 21.8%. The leaf copies are about 70% of the added
leakage, for 5.8 ps of insertion.

What failed or is open
----------------------

- The tree meets the limit only at the tree stage, with placement
  parasitics, by 12.3 ps on ``core_clk``. A global route of tree6r with the
  clocks on M6 and M7 (``make stage-grt VARIANT=tree6r NUM_CORES=4
  RECON_GRT_REPAIR=0``) was still removing overflow at extra iteration 27 of
  30 when it was stopped, as full-6r's route with M6 did. The routed figures
  of this tree are those of full-7.
- SLVT clock cells depart from the threshold voltage plan as first written
  (LVT for clock buffers). The plan now takes them, within the 32% SLVT
  limit of the requirements.
- The idle figures above are estimates from Liberty leakage, not a
  ``make power-ratio`` run.
- The balance still changes one or two pads in every round (98 to 101) and
  stops after six rounds.
- Not judged: the fast corner alone, shift mode, scan shift through the
  re-stitched chains.
