full-6: frozen netlist with the column fence, stopped in detailed route
=======================================================================

full-6 is the layout of the frozen netlist (RTL ef94da8, synthesis of
3802c29) that carries every fix since full-4: the frozen outline, the V1
corner rule for the router, the column fence of place-6, the cts-5 tree with
the chains stitched again after it, and the clock nets on M6 and M7. Its
placement is place-6's, brought to the new tech LEF by a DEF round trip with
the supply rules added again (as in full-5). The flow is that of commit
5f970e7 up to global route and d4fbd49 after it.

::

   make stage-cts VARIANT=full6 NUM_CORES=8 CTS_SNAPSHOTS=1   # 20 minutes
   make stage-grt VARIANT=full6 NUM_CORES=8                   # 57 minutes
   make stage-drt VARIANT=full6 NUM_CORES=14                  # stopped after 97 minutes

The first tree run stopped in repair on ``[ERROR EST-0104] inconsistent
parasitics state``: the re-stitch and the supply connect changed nets after
the last wire estimate. The tree stage now estimates again before repair
(5f970e7).

Tree and global route
---------------------

======================== ================ ================ ================
Figure                   full-4           full-5           full-6
======================== ================ ================ ================
Setup WNS after tree     -0.2 ps          -242.5 ps        +0.0 ps
core_clk insertion, tree 465.4 ps         421.5 ps         426.9 ps
core_clk skew, tree      44.3 ps          62.1 ps          61.6 ps
axi_clk insertion, tree  452.6 ps         387.7 ps         385.5 ps
Pads                     988              122              118
Hold cells at the tree   8,918            2,559            2,456
  SRAM / scan / other    1,104/7,059/755  648/1,215/696    617/1,096/743
Placed cells at the tree --               113,766          113,244
GR wire length           1,162,788 um     1,211,385 um     1,187,310 um
GR setup at SS           +0.5 ps          -61.1 ps         -21.9 ps
GR hold at FF            +10.0 ps         -4.8 ps          -10.1 ps
======================== ================ ================ ================

(tree figures from ``make clock-tree``, ``make hold-cells`` and ``make
placed-cells`` on ``4_cts.odb``; global route figures from ``make
stage-timing`` on ``5_1_grt.odb`` with the sign-off SDC.) Global route had no
overflow; M6 and M7 carried 16.9% and 8.2% of their tracks. The flow's own
repair at global route ended with no setup endpoint failing against its SDC,
but the sign-off SDC, which counts the port budgets from the tree's mean
arrival, leaves five ``out_data`` registers of the release unit failing::

   u_deblock/u_release/out_data[9]$_SDFFCE_PP0P_/D   1313.85 1335.71  -21.86 (VIOLATED)
   u_deblock/u_release/out_data[13]$_SDFFCE_PP0P_/D  1316.76 1333.09  -16.33 (VIOLATED)

and at FF hold misses on a word register and one scan input::

   u_deblock/u_engine/luma_word_inverted[319]$_DFFE_PP_/D  -10.10 (VIOLATED)
   u_deblock/u_engine/g_parameters[0].qp[2]$_DFFE_PP_/SI   -9.90 (VIOLATED)

These global route figures are optimistic, for the reason below.

Routing layers lost in the DEF round trip
-----------------------------------------

Detailed route converged more slowly than full-4's (markers after each
pass)::

   full-4: 32,737  3,768  2,056    37     2     0
   full-6: 34,167  4,630  3,040   683   494 (pass 4 at 80%)

The marker table of pass 3 showed the cause: markers on M9, V9 and the pad
layer, which no signal may use::

   Viol/Layer          M1     M2     M3     V5     M9     V9    Pad
   Metal Spacing        2      2     17      0      2      0     74
   Min Step             0      0      0      0     77      0      0
   Minimum Cut          0      0      0      0      0      0    426
   Total wire length on LAYER M8 = 8597 um.
   Total wire length on LAYER M9 = 7630 um.
   Total wire length on LAYER Pad = 771 um.

The floorplan stage stores the routing layer ranges in the database
(``set_routing_layers``), and the DEF round trip that brought place-6 to the
new tech LEF lost them: the block allowed M1 to the pad layer and had no clock
range (``getMaxRoutingLayer`` 10 against 7 in full-4). Global route had
already used M8 and M9 (1.8% and 1.4% of their tracks), and the clock nets
were not held to M6 and M7, so neither full-5 nor full-6 tested the clock
layer change. The run was stopped in the fifth pass. ``grt.tcl`` and
``drt.tcl`` now set the ranges again before every route (fe9f63c); on the
full-6 tree database that gives M2 to M7 and clocks on M6 and M7.

What is next
------------

Global and detailed route again from full-6's ``4_cts.odb`` with the ranges
set (about 60 and 90 minutes), then ``make stage-finish stage-gds`` and
``make signoff LAYOUT=0 ECO=0 VARIANT=full6 SIGNOFF_RECORD=1``. A clean build
from synthesis needs no DEF round trip. The sign-off SDC's setup and hold
misses at global route are for the timing ECO, whose full-size route has not
finished yet.
