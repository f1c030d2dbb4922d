full-7: frozen netlist with the SLVT clock tree, routed
=======================================================

full-7 is the frozen netlist (RTL ef94da8, synthesis of 3802c29) on the
place-6 placement with the cts-6 tree: SLVT clock cells, BUFx12f trunk
repeaters every 140 um, and the chains stitched again after the tree. It is
the first layout whose routes keep the layer ranges (M2 to M7 for signals,
M4 to M7 for non-leaf clock nets) and whose router knows the V1 corner rule.
The tree stage is cts-6's tree6r, routed with the flow of 6635903 (global
route) and 002f5c2 (detailed route onward)::

   make stage-grt VARIANT=full7 NUM_CORES=6     # 43 minutes
   make stage-drt VARIANT=full7 NUM_CORES=14
   make stage-finish stage-gds VARIANT=full7 NUM_CORES=8
   make signoff LAYOUT=0 ECO=0 VARIANT=full7 NUM_CORES=4 SIGNOFF_RECORD=1

Global route
------------

The first global route of the full-6 tree with the ranges restored (clock
nets on M6 and M7) did not converge. After 100 extra iterations 68 gcell
edges still overflowed, and every one of them carried a non-leaf clock net,
each counted at 200 on an edge of 12 to 19 tracks::

   violation type: Horizontal congestion
        srcs: net:core_clk_rib_2_0_net
        comment: capacity:12 usage:200 overflow:188

Taking the non-default rule off three such nets (GRT-0273) did not help. The
same database routed without overflow with the lowest clock layer at M2 or at
M4, and we took M4, which keeps the clock nets off the two layers that pin
access crowds (2830507). The cause inside the router was not isolated.

The repair after global route now works to a setup margin of 20 ps
(13a1341), because full-6's repair had ended clean in the flow's view while
the sign-off SDC left -21.9 ps. A hold margin of 20 ps as well put 13,074
endpoints under repair and passed 1,600 buffers in ten minutes, so hold kept
the flow's 10 ps (3463c87).

The full-6 tree (LVT) and the cts-6 tree (SLVT) were routed side by side on
the same placement, and full-7 went on to detailed route:

======================== ================ ================
Figure                   full-6 tree, M4  full-7
======================== ================ ================
Overflow                 0                0
Wire length              1,201,451 um     1,201,844 um
Hold buffers at GR       325              401
Setup WNS, SS            -11.4 ps (9)     +19.7 ps (0)
Setup TNS, SS            -60.6 ps         0
Hold WNS, FF             +7.5 ps          +9.7 ps
======================== ================ ================

(``make stage-timing`` on each ``5_1_grt.odb``, sign-off SDC, one corner a
run.) The LVT tree's misses are the five ``out_data`` registers of the release
unit again, behind a mode flop (``u_release/wide``) whose two placement
buffers drive 102 loads. Layer use of full-7's global route: M2 50.3%, M3
52.9%, M4 33.1%, M5 24.7%, M6 13.5%, M7 5.9%.

.. image:: full-7.png

(routed database by unit, ``scripts/place_image.tcl`` with ``IMAGE_TILE=1.0``:
each 1 um tile in the colour of the unit with the most cell area there; the
dark boxes are the SRAMs with their orientation.)

Detailed route and finish
-------------------------

Detailed route converged in seven passes and 82 minutes at 14 threads (peak
about 18 GB), against full-4's six::

   Number of violations = 31267, 3964, 2274, 49, 9, 9, 0

Finish and GDS took 9 minutes for the report stage and 4 for the stream.

Sign-off
--------

``make signoff LAYOUT=0 ECO=0 VARIANT=full7 NUM_CORES=4 SIGNOFF_RECORD=1``
(52 minutes for the sign-off command) ended::

   SIGNOFF FAIL recon (not signed off): 22 passed; failed: rtl, structure,
   drc, clocks, electrical; open: slack

``rtl``, ``drc`` and ``structure`` failed only on their configuration: the
``rtl`` proof and the sampled DRC windows found nothing under their pending
rows (``nothing fails under the pending row recon:drc: remove the row``), and
three constant-output allowances no longer matched, since the synthesis keeps
those output registers. The rows and the allowances are gone (dae27a8). The
V1 corner rule in the router removed the V1.S.2 marker of full-4, and the
``rtl`` check proves the netlist against the RTL (119 of 58,135 points on
20,000 random cycles, as the command notes).

The misses that remain::

   fail setup/func/SS: -0.037193 ns, u_deblock/u_engine/column8[0]$_DFFE_PP_/QN
        to u_deblock/u_engine/u_filter/s0_lines[16]$_DFFE_PP_/D; 14 of 40227 endpoints miss
   fail hold/func/FF: -0.005327 ns, u_deblock/u_engine/luma_word_inverted[258]$_DFFE_PP_/QN
        to u_deblock/u_engine/g_luma_line[2].u_line/u_macro/wd_in[2]; 9 of 40225 endpoints miss
   fail slew/func/TT: 73.021 ps (at most 60), u_deblock/u_engine/u_filter/s1_dp[0]$_DFF_P_/CLK; 11 of 18780 pins over
   fail slew/func/SS: 74 pins over; worst u_transform/u_row/g_mac[3].u_mac/_1791__leaf_1/SE 0.4592 ns (at most 0.32)

- The setup path leaves a select flop of the engine at tap 3_0 (346.5 ps),
  passes four placement buffers with 59, 11, 39 and 45 loads (333 ps) and
  ends in the filter at tap 2_1 (273.6 ps). 73 ps of skew between the two
  zones and the select's buffer tree make the miss. At global route the same
  database had +19.7 ps.
- The hold misses are SRAM write-data pins of a luma line buffer, 5.3 ps at
  FF in both modes.
- The clock slew is one leaf copy's net in the edge filter. Leaf copies are
  cut by register count and span only.
- The data slew is mostly the scan enable of the row transform's registers
  and gates, a net that repair sized on global-route wires with no margin.

These are the ECO stage's work (sign-off parasitics, ``repair_design`` for
the slews, ``repair_timing`` for setup and hold), which was not run here.

======================== ============ ================= ================
Figure                   full-4       full-7            Limit
======================== ============ ================= ================
Setup WNS, func, SS      -13.7 ps (6) -37.2 ps (14)     0
Hold WNS, FF             -2.0 ps (4)  -5.3 ps (9)       0
DRC markers (sampled)    1            0                 0
``rtl``                  fails        proved            proved
Placed cells             121,405      113,604           116,656
core_clk latency, SS     452.3 ps     261.5 to 344.8 ps 350 ps
core_clk skew, SS        67.1 ps      83.3 ps           80 ps
axi_clk latency, SS      429.5 ps     281.6 to 320.3 ps 350 ps
SLVT cells               19.22%       22.29%            32%
Clock-gated flops        99.47%       99.47%            90%
Full load, TT            27.58 mW     27.12 mW          --
Idle / full load, TT     7.17%        7.91%             15%
1080p60 / full load, TT  24.05%       24.61%            40%
Wire length (sign-off)   942,367 um   985,989 um        --
======================== ============ ================= ================

(full-7 clock figures are the register clock pins of the sign-off command's
own SS timing run, ``timing/func/SS/sta.tsv``; full-4's came from the
project's clock tree script. Power from ``make power-ratio`` on the routed
netlist; SS shares are 21.07% and 33.91%.)

Power by class, standard cells, from the same run:

========= ====== ======== ======== ======== ======= ======
Case      Corner Clock    Register Logic    Leakage Total
========= ====== ======== ======== ======== ======= ======
workload  TT     16.424   5.062    5.157    0.487   27.124
workload  SS     14.589   4.138    4.327    3.257   26.307
idle      TT     1.403    0.119    0.000    0.624   2.145
idle      SS     1.245    0.098    0.000    4.200   5.543
partial   TT     4.211    1.000    0.935    0.530   6.674
partial   SS     3.751    0.820    0.783    3.566   8.920
========= ====== ======== ======== ======== ======= ======

(mW. The SRAMs add 18 mW at full load and 2.57 mW at 1080p60, estimates from
a typical-only model.) The SLVT tree raised idle leakage at TT from 0.48 mW
(full-4) to 0.62 mW.

The own checks passed except the clock tree script: placed cells 113,604
(budget 116,656), clock-gated flops 99.47%, SLVT 22.29%, four-state reset,
scan shift through 8 chains (4,710 cycles), the floorplan check, and the
views with their read-back (13 of 13).

What failed or went unchecked
-----------------------------

- The project's clock tree script reads the extracted SPEF onto the flat
  database, and on this database 109,841 of about 115,000 drivers stay
  unannotated (names with hierarchy separators are not found), so its routed
  figures (358.3 ps insertion, 108.1 ps skew) are void, and the script did
  not fail on it. Both that script and the views' timing models now stop when
  more than 1% of the nets lack parasitics (``scripts/annotation.tcl``), and
  both stop on full-7 (95.43%). The same SPEF read by OpenSTA onto the Verilog
  netlist leaves 104 drivers bare, so the scripts must time the netlist, not
  the database. The same reading serves the views' timing models and their
  SDC read-back (``scripts/views_timing.tcl``, ``views_readback_sdc.tcl``), so
  the Liberty models of full-7 are built on mostly unannotated wires and the
  read-back's absolute slacks (hold -42.1 ps at SS) mean nothing; it compares
  like with like only. The power script reads the Verilog netlist and was not
  checked for annotation.
- No timing ECO ran, so slack, clock slew and data slew stay open.
- Skew at the SRAM clock pins on the routed database was not judged (the
  sign-off figures above are register pins only).
- The sign-off DRC ran on 113 of 561 windows.

Clock tree and views on the sign-off extraction (d7077ff)
---------------------------------------------------------

The cause of the bare nets: the sign-off run gives the tree builder's escaped
names (``\/``) plain slashes in its copy of the database and writes its SPEF
with the divider ``|``, which it reads after ``set_path_divider |``. The
scripts read the same file onto the flow's database, whose names keep the
escapes, under the default divider. ``scripts/annotation.tcl`` now renames the
escapes as the sign-off run does (``plain_names``) and reads a SPEF under the
divider its header names (``read_spef_flat``); the own extractions write the
divider ``|`` (``write_spef_flat``). On full-7 with the sign-off run's SS
SPEF, 104 of 115,106 nets stay without parasitics (0.09%)::

   make clock-tree CLOCK_DB=build/flow/results/asap7/recon/full7/6_final.odb \
     CLOCK_SPEF=build/signoff-full/parasitics/SS.spef

================ ================================ ========= ======
Clock            Insertion (latest sink)          Skew      Limit
================ ================================ ========= ======
core_clk         374.9 ps, tap 3_0 (319.3-374.9)  93.4 ps   350/80
axi_clk          325.5 ps                         24.4 ps   350/80
================ ================================ ========= ======

(SS, the SDC's late derate of 1.05, all sinks with the SRAM clock pins; the
latest SRAM clock pin is at 357.8 ps.) The script printed FAIL. These are the
routed figures of the cts-6 tree, the third tree to miss the limits
(``signoff/pending``, row ``clock_tree``); the sign-off command's own 344.8 ps
has no derate and covers the register pins only.

``make views RESULTS=$PWD/build/flow/results/asap7/recon/full7`` with the same
reading passed (views and read-back), in about 20 minutes at 3 threads. Its
notes: the abstract LEF also has obstructions on the LVTN, LVTP, M8, M9 and VT
layers, and the M9 obstruction overlaps all 30 supply pin shapes.

Timing ECO trial on full-7 (ad91bd9)
------------------------------------

``make stage-extract ECO_FROM=full7 NUM_CORES=8`` (12 minutes) and
``make stage-eco VARIANT=full7_eco ECO_FROM=full7 NUM_CORES=8``. The ECO read
the sign-off parasitics and started from the sign-off figures exactly (setup
-37.2 ps, TNS -214 ps, hold -5.3 ps). Before detailed route:

- the clock split took the leaf net of ``u_deblock/filter_clk_regs`` tap 3
  (75.8 ps at SS at its far sinks): 12 of its 30 sinks went to a copy of the
  leaf driver at (246.35, 36.59) um, and the slowest clock net was then
  55.0 ps at SS;
- ``repair_design`` found 55 slew violations and inserted 89 buffers in 55
  nets and resized 3 cells; its report listed no slew or capacitance
  violator;
- setup repair swapped 3 cells to a lower threshold voltage (WNS +10.0 ps,
  TNS 0), and hold repair inserted 23 buffers (worst +4.1 ps);
- legalization moved 119 cells, at most 12.4 um; 119 new or resized cells,
  331 nets routed again.

The trial was cut during the pin access of detailed route, when the machine
was replaced, and its databases are lost. The ECO now runs inside
``make signoff`` from a clean checkout.
