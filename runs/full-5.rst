full-5: frozen netlist through global route, stopped there
===========================================================

full-5 is the first layout of the frozen netlist (RTL ef94da8, synthesis of
3802c29, 111,079 cells) on the frozen outline, with the cts-5 tree and the
chains stitched again after it. It stopped after global route, because its
placement left the column transform spread across the die (place-6 gives
the cause and the fix), and full-6 carries that fix.

::

   make place VARIANT=full5 NUM_CORES=8                    # 45 minutes with synthesis
   make stage-cts VARIANT=full5 NUM_CORES=8 CTS_SNAPSHOTS=1 # 22 minutes
   make stage-grt VARIANT=full5 NUM_CORES=8                 # 61 minutes

Technology LEF
--------------

The V1 corner rule (``flow/tech_lef.sh``) was added after this placement had
started. The tech is stored in the database from synthesis on, so the placed
database was written to DEF and read back with the new tech LEF, which saved
the 37 minutes of a new floorplan and placement. The round trip lost the
supply connection rules that the grid stage stores, and a database property
of the macro placement. The global route stage stopped on its own check::

   [ERROR FLW-0949] 9150 supply pins without a net

The rules and the property were added again on the tree database, and the
stage then reported ``756 kept cells joined to the supply, no supply pin
open``. A clean build passes the new tech LEF from synthesis on and needs no
round trip.

Results
-------

The tree stage is in cts-5. Global route had no overflow:

================================ ============== ==============
Figure                           full-4         full-5
================================ ============== ==============
Wire length                      1,162,788 um   1,211,385 um
M2 / M3 usage                    50.9% / 49.2%  51.9% / 48.2%
M6 / M7 usage                    --             19.1% / 8.8%
Setup at SS, WNS and TNS         +0.5 ps        -61.1 ps, -228.1 ps
Hold at SS                       +16.0 ps       +28.7 ps
Hold at FF                       +10.0 ps       -4.8 ps
Hold buffers in repair           545            23
Run time                         41 min         61 min
================================ ============== ==============

(``make stage-timing`` on ``5_1_grt.odb``, global route parasitics.) All
three worst setup endpoints are ``even_slots`` flops of the column
transform's combine units, whose logic the placement had spread::

   u_transform/u_column/g_combine[0].even_slots[96]$_DFFE_PP_/D  -61.09 (VIOLATED)
   u_transform/u_column/g_combine[0].even_slots[70]$_DFFE_PP_/D  -55.65 (VIOLATED)
   u_transform/u_column/g_combine[3].even_slots[20]$_DFFE_PP_/D  -47.09 (VIOLATED)

The round trip also lost the routing layer ranges that the floorplan
stores, so global route used M8 and M9 and did not hold the clock nets to M6
and M7 (found in full-6; the figures above are optimistic). Global route
repair took 36 minutes, most of it in hold repair (1,450
iterations on 1,365 endpoints). No detailed route, extraction or sign-off
ran on this database.
