cts-7: where the routed tree of full-8 gains its 43 ps
=====================================================

The cts-6 tree ends at 337.4 ps on ``core_clk`` at the tree stage, with
placement parasitics and M7's wire figures for the clock nets. On full-8's
sign-off extraction the same tree ends at 380.3 ps with 98.6 ps of skew
(full-8 and full-9 are the same database). This record splits both figures
by stage and by net, to find where routing adds the delay and the skew.

``scripts/clock_paths.tcl`` (``make clock-paths``) reads a database at SS
with the sign-off SDC and its derates, walks every ``core_clk`` sink up to
the port, and cuts the path at each cell output. A stage takes the wire into
its cell and the cell. It prints the mean of each stage by tap, and for a
chosen sink each stage with its net's pin and wire capacitance and its routed
length by layer. It ran on four databases of full-8:

==================== ============================ ==================================
Database             Parasitics                   Meaning
==================== ============================ ==================================
``4_cts.odb``        placement estimate, M7       tree stage
``5_1_grt.odb``      global-route estimate        global route
``5_route.odb``      ``stage-extract`` SPEF       routed, before the timing ECO
``6_final.odb``      sign-off SS SPEF             sign-off
==================== ============================ ==================================

The routed database before the ECO and the final one agree within 0.4 ps at
every tap, so the ECO changed nothing on the clock. The tables give the
sign-off figures.

Latest sink
-----------

The latest sink at sign-off is
``u_deblock/u_engine/luma_word_inverted[338]`` on tap 3_0 (at the tree stage
its neighbour ``[274]`` in the same zone tree was latest, at 337.4 ps).

============================ ========= ========= =========
Stage (ps)                   Tree      Global    Sign-off
============================ ========= ========= =========
Root buffer                  23.7      23.7      22.0
Branch 0                     33.5      40.5      37.4
Branch 1                     39.1      33.3      35.4
Branch 2                     30.6      38.2      35.5
Rib 3_0                      30.0      45.1      57.1
Tap 3_0                      17.3      18.4      18.1
Port to tap                  174.3     199.1     205.5
Unit gate ``u_filter_gate``  27.9      29.5      27.4
Zone level 0                 25.2      25.8      24.6
Zone level 1                 30.8      29.6      25.7
Zone level 2 (leaf buffer)   48.5      57.1      64.6
Leaf copy                    27.7      26.2      24.9
Wire to the sink             0.9       8.7       7.6
Sink                         335.4     376.0     380.3
============================ ========= ========= =========

Of the 44.9 ps, the trunk takes 31.2 ps, the zone levels 10.4 ps and the leaf
wire 6.7 ps, and the cells below the tap lose 3.3 ps. The nets behind the
largest steps:

================================= ========= ========= ====================== ========
Net                               Estimate  Routed    Routed um by layer     Vias
                                  wire fF   wire fF
================================= ========= ========= ====================== ========
``core_clk_root_net``             10.09     8.53      M4 33.4, M5 34.0       14
``core_clk_branch_0_net``         13.59     10.81     M6 91.6                15
``core_clk_branch_1_net``         8.36      9.70      M4 56.0                10
``core_clk_branch_2_net``         13.89     22.16     M4 94.2, M5 10.4       10
``core_clk_tap_3_0_net``          4.37      5.42      M4 16.0, M5 13.5       16
zone level 1 net (15 loads)       22.41     24.39     M4 66.6, M5 69.3, M6 12 91
leaf copy net (24 registers)      7.79      6.59      M2 19.5, M3 16.0       82
================================= ========= ========= ====================== ========

The estimated lengths match the routed ones (``branch_2``: 94.5 um at
0.147 fF/um against 104.6 um routed). The layers do not. ``branch_2`` runs on
M4, which the double-spacing rule does not cover, at 0.21 fF/um and about
20 ohm/um (SPEF: 2,077 ohm in all), against M7's 0.147 fF/um and 12.5 ohm/um
in the estimate, so the wire and its load on the driver add 27 ps to the rib
stage. ``branch_0`` on double-spaced M6 has 0.118 fF/um, below the estimate.

Layers of all clock nets in the routed database:

============ ====== ========== ===== ===== ===== ===== ===== =====
Class        Nets   Length um  M2    M3    M4    M5    M6    M7
============ ====== ========== ===== ===== ===== ===== ===== =====
Trunk        27     1,554      0%    1%    40%   52%   7%    0%
Zone         587    9,818      1%    6%    42%   51%   1%    0%
Leaf         1,455  45,667     27%   51%   21%   1%    0%    0%
============ ====== ========== ===== ===== ===== ===== ===== =====

The plan had the trunk and zone nets on M6 and M7. With ``-clock M4-M7`` the
global router takes the layer with the fewest vias wherever there is room,
and the double-width rule on M5 to M7 made M4 the cheapest. Zone nets on M5
keep double spacing, and their levels came out within 4 ps of the estimate
on average at every tap.

Earliest sink
-------------

The earliest sink is ``u_transform/u_transpose/write_enable[1]`` on tap 1_1.

============================ ========= ========= =========
Stage (ps)                   Tree      Global    Sign-off
============================ ========= ========= =========
Root and branch 0            57.2      64.2      59.3
Rib 1_1                      39.3      34.1      35.1
Pad                          34.2      35.0      33.2
Tap 1_1                      24.3      25.3      22.2
Unit gate ``u_transpose_gate``45.3     52.0      40.3
Pad                          36.2      38.0      34.8
Three zone levels            59.0      59.6      56.6
Sink                         295.6     308.4     281.7
============================ ========= ========= =========

This path gets faster when routed. ``core_clk_rib_1_1_net`` runs 85 um on
double-spaced M5 with 8.36 fF against 13.17 fF estimated, and the tap net
19.28 fF against 21.43 fF. The skew therefore opens at both ends: the late
end by the trunk on M4, the early end by double-spaced wires that the M7
estimate overrates.

By tap
------

Mean of the trunk and zone stages and the sink range, tree stage against
sign-off (ps):

===== ============= ============= ============= ===============
Tap   Trunk         Zone levels   Mean sink     Min to max
===== ============= ============= ============= ===============
0_0   73.2 / 75.4   91.6 / 92.3   317.1 / 319.5 287.5-330.8 / 290.6-338.4
0_1   78.6 / 77.9   86.4 / 86.0   321.1 / 322.8 288.5-331.1 / 286.8-337.3
1_0   111.2 / 110.4 89.7 / 89.7   316.8 / 314.9 292.3-330.5 / 290.0-343.8
1_1   120.8 / 116.6 89.8 / 89.9   315.3 / 307.5 295.5-326.9 / 281.7-323.0
2_0   141.8 / 147.2 106.0 / 109.8 319.6 / 330.8 287.2-335.3 / 298.3-348.7
2_1   162.2 / 168.3 79.0 / 78.9   317.8 / 322.7 295.6-337.7 / 297.8-345.2
3_0   174.3 / 205.5 94.5 / 97.1   323.1 / 357.3 292.4-337.4 / 325.3-380.3
===== ============= ============= ============= ===============

Tap 3_0 moves 34 ps and every other tap less than 12 ps. The trunk makes
almost all of it.

Global route as a judge
-----------------------

The global-route estimate (``estimate_parasitics -global_routing``, which
takes each route's layers) against sign-off, by tap:

===== ========== ========== ========== ==========
Tap   Max GRT    Max        Mean GRT   Mean
===== ========== ========== ========== ==========
0_0   357.9      338.4      337.0      319.5
0_1   355.2      337.3      340.9      322.8
1_0   350.6      343.8      330.8      314.9
1_1   346.6      323.0      330.5      307.5
2_0   357.9      348.7      338.3      330.8
2_1   356.1      345.2      335.5      322.7
3_0   376.0      380.3      356.7      357.3
===== ========== ========== ========== ==========

They do not agree within 10 ps. The global-route estimate is 7 to 24 ps high
wherever the clock runs double-spaced on M5 and M6, since it reads the layer
but not the spacing, and right on M4 without the rule. The tree stage's
estimate is closer at every tap but 3_0 (mean within 12 ps, five taps within
5 ps), because its only large error is the trunk's layer. So trees are judged
at the tree stage once the trunk's layers are fixed. The global-route
estimate is read as an upper bound, 7 to 24 ps high, and global route is
where the trunk's layers are checked.

Fixes for the next tree
-----------------------

- Trunk on M6 and M7: the clock layer range holds the trunk alone, and the
  tree's other nets get double spacing on M4 as well (run full-10).
- A spine with evenly spaced repeaters, from which each column takes its
  ribs, in place of a buffer at every column: the trunk to the far east tap
  drops from six stages to four.
- 6 x 2 zones in place of 4 x 2, so that the east zone trees are smaller.

Commands::

   make clock-paths PATHS_DB=build/flow/results/asap7/recon/base/4_cts.odb
   make clock-paths PATHS_DB=build/flow/results/asap7/recon/base/5_1_grt.odb PATHS_ESTIMATE=global_routing
   make clock-paths PATHS_DB=build/flow/results/asap7/recon/base/5_route.odb \
     PATHS_SPEF=build/eco-parasitics/base/SS.spef
   make clock-paths PATHS_DB=build/flow/results/asap7/recon/base_eco/6_final.odb \
     PATHS_SPEF=build/signoff-full/parasitics/SS.spef

Not done: the same split for ``axi_clk`` (which meets both limits), and at
the fast corner.
