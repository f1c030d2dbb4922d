full-4: first complete pass to GDS and the full sign-off run
=============================================================

This run takes the placed database of full-3 (freeze RTL ef94da8, same
placement as place-5) through the cts-4 tree, global and detailed routing,
fill and GDS, and then runs ``make signoff``: the sign-off command in both
modes with every check, the own scripts and the hand-off views. The flow is
that of commit 7a88271 (the supply fix of 1eb8870 included).

::

   make stage-cts NUM_CORES=8          # 16 minutes
   make stage-grt NUM_CORES=8          # 41 minutes
   make stage-drt NUM_CORES=13         # 88 minutes
   make stage-finish stage-gds NUM_CORES=8
   make signoff SIGNOFF_RECORD=1 NUM_CORES=4

.. image:: full-4.png

Clock tree and global route
---------------------------

The tree stage reproduced cts-4 (setup -0.2 ps, hold +2.9 ps after repair,
988 pads). A check of the tree database found 3,282 supply pins without a
net: ``global_connect`` skips cells marked do-not-touch (ODB-0383), and
the 1,641 trunk, pad and tree buffers are marked before the last connect.
``post_cts.tcl`` now connects them first, and ``grt.tcl`` joins any left
open and stops on an open supply pin (commit 1eb8870, seen failing with
``FLW-0949 3282 supply pins without a net`` when its connect is removed).

Global route had no overflow, with 3% less wire than full-3:

========================= ============== ==============
Figure                    full-3 (cts-3) full-4 (cts-4)
========================= ============== ==============
Wire length               1,199,887 um   1,162,788 um
M2 / M3 usage             53.0% / 50.9%  50.9% / 49.2%
Hold buffers in repair    1,142          545
Run time                  61 min         41 min
========================= ============== ==============

``make stage-timing`` (OpenSTA, sign-off SDC, global-route parasitics) on
``5_1_grt.odb``:

====== ============ ==========
Corner Setup WNS    Hold WNS
====== ============ ==========
SS     +0.5 ps      +16.0 ps
TT     +141.1 ps    +12.7 ps
FF     +210.2 ps    +10.0 ps
====== ============ ==========

Detailed route
--------------

The route converged in six passes with no marker left, and antenna checks
found no violation:

::

   [INFO DRT-0199]   Number of violations = 32737.   pass 1, 24 min
   [INFO DRT-0199]   Number of violations = 3768.    pass 2, 29 min
   [INFO DRT-0199]   Number of violations = 2056.    pass 3, 15 min
   [INFO DRT-0199]   Number of violations = 37.      pass 4, 5 min
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 942367 um.
   [INFO ANT-0002] Found 0 net violations.

Pin access took 13 minutes and the stage 88 minutes at 22.4 GB peak. full-3
needed 45 and 69 minutes for its first two passes on the cts-3 tree, which
had 4,200 more hold cells and 3,636 nets on the wide clock rule against
1,505 here.

Sign-off command
----------------

``signoff run signoff/recon.toml`` with every check, in 42 minutes:

::

   PASS  lock, size, placement, structure, bench, design, coverage, equiv, grid,
         crossings, lvs, electrical, parasitics, corners, gatesim, macros, power,
         mutants, clocks, sdc, routing, ir, goals
   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.013714 ns, u_deblock/u_engine/column_word_index[0]$_SDFFE_PP0P_/QN
                to u_deblock/u_engine/_37933_/ENA; 6 of 40247 endpoints miss, by 0.02368 ns in all
           fail hold/func/FF: -0.001986 ns, u_deblock/u_engine/g_parameters[0].strength[1]$_DFFE_PP_/QN
                to u_deblock/u_engine/column_word_index[1]$_SDFFE_PP0P_/SI; 4 of 40245 endpoints miss
           fail hold/shift/FF: the same path
   FAIL  drc          3 of 4 items passed
           fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances' at (13.99, 149.41)
           note: the deck ran on 113 of the die's 561 windows
   OPEN  rtl          4 of 6 items passed
           fail registers: 6336 of 18520 registers' next states differ from the RTL
   SIGNOFF FAIL recon (not signed off): 25 passed; failed: drc, slack; open: rtl

The setup miss ends on the enable of a deblocking leaf clock gate, whose
setup time at SS is 84 ps. Global-route repair had left the same endpoint
at +0.5 ps. The hold miss is a scan path between two adjacent deblocking
registers with one hold buffer. Both are left to the timing ECO below.

The V1 corner spacing marker is not in the router's rules (no marker at the
end of detailed routing). The deck judged a sample of windows, so other
windows may hold more of them.

The ``rtl`` failure is that of full-3 (pending row ``recon:rtl``). Its
cause has since been found in synthesis: ``memory_dff`` folded 23 read
address registers into memory read ports, which ``memory_map`` then
copied back as unnamed flops, memory widening regrouped the deblocking
window rows from 12x64 to 3x256 bits, and ``opt_merge``/``opt_dff``
merged equal and constant registers. The synthesis script is changed (commit 3802c29) so
that none of this happens; the layout of this run is from the script
before that change.

Other figures from the run: die 51,964 um2 (321.30 x 161.73 um), core
50,925 um2, standard-cell area 18,410 um2, 80,904 timed endpoints, total
power 73.8 mW at TT with the SRAMs as Liberty states them, static IR drop
within the limit on both rails.

Own scripts
-----------

=================== ======= ================================================ =====================
Step                Result  Figure                                           Limit
=================== ======= ================================================ =====================
placed-cells        miss    121,405 placed cells (2.33 x)                    about 52,000
gating-share        pass    99.47% gated flops, 19.22% SLVT cells             90% and 32%
clock-tree          miss    core_clk 452.3 ps insertion, 67.1 ps skew;       350 ps and 80 ps
                            axi_clk 429.5 ps and 34.5 ps
four-state          pass    no unknown control output after 415 cycles
power-ratio         pass    idle 7.17%, 1080p60 24.05% of full load          15% and 40%
scan-sim            pass    8 chains of 2,345 or 2,346 flops, 4,708 cycles
check-floorplan     crash   stopped at the wire check (see below)
views               pass    GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC
=================== ======= ================================================ =====================

The clock figures come from ``6_final.spef`` (OpenRCX) at SS over all sinks
with the SRAM clock pins. By tap, core_clk ends between 410.6 ps (tap 2_1)
and 452.3 ps (tap 3_0, the far east column), and the padded near taps end
at 429.6 to 437.3 ps, so the insertion is set by the trunk to the east
column, as R10 of the design review expected. The power ratios
use the bench's idle, 1080p60 and workload runs on ``6_final.v`` with the
same parasitics, at TT, SRAMs left out.

The floorplan check stopped on the routed database, because it read wires
through a method that ``dbWire`` does not have. It now uses the wire decoder
and passes on ``6_final.odb``; with M7 added to the barred layers it fails
with 773 nets.

Timing ECO
----------

``make stage-eco VARIANT=eco`` (``flow/eco.tcl``) reads ``5_route.odb``
with the sign-off run's own SS and FF extraction, and repairs with margins
of 8 ps for setup and 4 ps for hold. Before repair the OpenROAD run reproduced
the sign-off figures exactly (TNS -23.7 ps, setup -13.7 ps, hold -2.0
ps):

::

   [INFO RSZ-0094] Found 13 endpoints with setup violations.
       final |  0 |  20 |  1 |  0 |  2 | +0.0% |  8.231 | ...
   [INFO RSZ-0046] Found 20 endpoints with hold violations.
       final |  0 |  18 |  0 | +0.0% |  4.153 |  0.000 | u_out_port/spare_data[6]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 18 hold buffers.
   [INFO FLW-0950] 36 new or resized cells, 90 nets routed again

Four attempts stopped on the tool before a routed database was written:

- ``repair_timing`` on a routed design takes the parasitics of changed nets
  from global routes, which a database read from disk lacks (RSZ-0074).
- After a full ``global_route``, which routed no net because every net
  already had wires, the router's callback crashed on the first resized
  cell (signal 11 in ``GRouteDbCbk::instItermsDirty``).
- With the routed test turned off, so that placement estimates serve the
  changed nets, repair passed, and ``detailed_route`` refused the
  deprecated layer options (DRT-0509).
- The fourth reached detailed routing and stopped 7 minutes into the first
  pass with ``DRT-1231 Pin u_deblock/u_release/data[45]$_DFFE_PP_/SI does
  not have access point``, a pin that the ECO had not touched.

A fifth attempt also routed again the nets of every cell within 3 um of a
changed one (4,802 nets, commit 2a2a448) and stopped with the same
DRT-1231 on the same pin after 13 minutes of pin access and 4 of routing.
The pin's own access, not its wires, is the cause, most likely a new or
resized cell beside the flop; the change was reverted. Next: find the
cell next to ``u_deblock/u_release/data[45]`` and keep it off that pin
before routing.

What is still open
------------------

- Timing: 6 setup endpoints (-13.7 ps) and 4 hold endpoints (-2.0 ps).
  The ECO's repair meets both on the sign-off parasitics, but its routed
  database, GDS and sign-off run do not exist yet.
- DRC: one V1 corner-spacing marker in the sampled windows.
- ``rtl``: this layout predates the synthesis fix.
- Insertion delay 452 ps against 350 ps, and 121,405 placed cells against
  52,000.
