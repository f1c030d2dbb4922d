full-6: frozen netlist with the column fence, to GDS and the sign-off run
=========================================================================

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
   make stage-drt VARIANT=full6 NUM_CORES=14
   make stage-finish stage-gds VARIANT=full6 NUM_CORES=8
   make signoff LAYOUT=0 ECO=0 VARIANT=full6 NUM_CORES=4 SIGNOFF_RECORD=1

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
