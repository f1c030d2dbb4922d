full-11: release 1.1, the clean-checkout sign-off of the fourth clock tree
==========================================================================

full-11 is the clean-checkout ``make signoff NUM_CORES=12 SIGNOFF_RECORD=1``
of the flow with the fourth clock tree and the slew pass after the timing
ECO. It is the release run of release 1.1. Before it, the slew pass was
tried on full-10's routed database; that trial is recorded first.

The slew pass on full-10's database
-----------------------------------

full-10 failed the sign-off command on one data pin at SS
(``u_deblock/u_engine/place15243/A``, 324.0 ps against 320 ps), on a net
whose driver, the RVT INVx1 ``u_deblock/u_engine/_27832_``, itself reached
318.0 ps. The timing ECO judges slew on the extraction made before its own
route, and its route changed this net after that.

``flow/slew_swap.tcl`` now runs at the end of ``flow/eco.tcl``, after the
ECO's detailed route. It extracts the routed result the way the sign-off run
extracts it (``flow/extract.tcl``), reads the slew report at the slow corner
and swaps the driver of every pin within 3% of its limit (``SLEW_SWAP_MARGIN``)
to the next faster threshold flavour of the same cell. The flavours share
footprint and pin shapes, so no wire changes. ``make stage-slew`` runs the
same pass alone on an ECO database written before the pass existed.

First attempt (4ba688e)
~~~~~~~~~~~~~~~~~~~~~~~

The first version extracted in the session that then wrote the database.
On full-10's ``base_eco`` it swapped ``_27832_`` from INVx1_ASAP7_75t_R to
INVx1_ASAP7_75t_L, after which no pin lay within 3% of the limit (worst
289.2 ps) and setup and hold stayed at +3.8 ps and +0.7 ps. The sign-off run
of that database (``make signoff LAYOUT=0 VARIANT=base_eco``) failed::

   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 17 wires, vias or pins of the database are missing from the GDS
   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*/SS: nothing fails under the pending row recon:electrical:slew/*/SS: remove the row
   FAIL  drc          2 of 8 items passed
           fail rule/V1.M2.EN.2: 27871 of 'enclosure of V1 by M2 on one side : 5nm' ...
   FAIL  routing      4 of 20 items passed
           fail rules/Min_Area/M2: 30259 in .../routing/violations.txt ...
           fail rules/Corner_Spacing/M3: 6431 in .../routing/violations.txt ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   SIGNOFF FAIL recon (not signed off): 24 passed; failed: routing, drc, lvs, electrical

``extract_parasitics`` drops the patches that the detailed router adds to
wires, and the pass wrote the database after it. The slew items themselves
passed: the only electrical failure was the pending row, which now had
nothing under it.

Second attempt (16d405f)
~~~~~~~~~~~~~~~~~~~~~~~~

The pass now writes a copy of the database, extracts the copy in an OpenROAD
run of its own, reads the SPEF back and swaps in the session that writes the
database. One extraction serves every round, since a swap changes no wire.
On full-10's ``base_eco`` it made the same single swap, and the DEF of the
database it wrote differs from the DEF of the ECO's database in one line, the
master of ``_27832_``. The sign-off run of that database was stopped after
six minutes: with detailed route of the clean-checkout run beside it, free
memory fell to 3 GB, and the clean run was kept. ``signoff run --only
electrical,slack,corners,parasitics`` on the same database, after detailed
route, passed all four groups: no pin over the slew limit at any corner, the
worst at SS ``u_deblock/u_engine/place12024/A`` at 289.2 ps, setup +3.8 ps at
SS and hold +0.7 ps at FF. The pending row was removed (5d0829b), since the
command fails a row under which nothing fails.

The clean-checkout run
----------------------

The run started at 01:43 UTC from a clean clone of 4ba688e with an empty
build folder (a link to a fresh folder under /var/cache), as::

   make signoff NUM_CORES=12 SIGNOFF_RECORD=1

While detailed route ran, the clone was moved forward twice, by fast-forward
to 16d405f (03:09 UTC) and to 5d0829b (03:46 UTC). The two commits change
only ``flow/slew_swap.tcl`` and ``signoff/pending``: the first is read by the
timing ECO and the second by the sign-off command, and neither had been read
when the clone moved. Every stage therefore ran on the files of 5d0829b.

Stage times at 12 threads (from the flow's logs): synthesis 6.2 minutes,
global placement 27.3, the tree stage 14.2, global route 25.8 (at 12
threads, where full-10 ran it at 7 in 38.3) and detailed route 78.3 (peak
21.9 GB, against 91.5 minutes on full-10, which had a global route running
beside it). Synthesis to detailed route ran from 01:43 to 04:27 UTC.

Against full-10
~~~~~~~~~~~~~~~

The synthesized netlist, the placed, tree-stage and global-route databases
and the routed database are byte-identical to full-10's (SHA-1 of
``1_2_yosys.v`` c4b111c991c1..., ``3_place.odb`` dcef97541c62...,
``4_cts.odb`` 3d5207437440..., ``5_1_grt.odb`` 785888b1a174...,
``5_route.odb`` 00716058a265...). Global route at 12 threads thus gave the
same result as at 7. The detailed route's first iteration left 33,323
markers and the ECO route's 2,395, as on full-10.

Timing ECO and slew pass
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO (04:29 to 05:22 UTC with the sign-off extraction before it) repeated
full-10's: setup -3.8 ps (TNS -10.1 ps) and hold -6.1 ps before repair, 85
buffers in 51 nets for slew and capacitance, 4 resized, 12 threshold swaps
for setup, 23 hold buffers, 137 new or resized cells and 246 + 118 nets
routed again, and an ECO route from 2,395 markers to none::

   Number of violations = 2395, 91, 29, 5, 3, 0

The slew pass then extracted the routed result in its own OpenROAD run and
made the one swap of the trial::

   [INFO FLW-0970] slew round 1: 2 pins within 3% of the slew limit at the slow corner
   [INFO FLW-0971] slew: u_deblock/u_engine/_27832_ INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L for u_deblock/u_engine/_27832_/Y at 318.01 ps
   [INFO FLW-0970] slew round 2: 0 pins within 3% of the slew limit at the slow corner
   worst slack max 3.8
   worst slack min 0.7

Filler cells were placed after the swap, so the five filler cells beside the
inverter take its LVT flavour; the final netlist equals that of the trial on
full-10's database, and the final DEF differs from the trial's in those
filler masters only.

.. image:: full-11.png

(routed database ``base_eco`` by unit, ``scripts/place_image.tcl`` with
``IMAGE_TILE=1.0``: each 1 um tile in the colour of the unit with the most
cell area there; the dark boxes are the SRAMs with their orientation.)

Sign-off
--------

``make stage-finish`` wrote ``6_final.odb`` (05:22 to 05:30 UTC) and the
finish streamed the GDS. The sign-off command ran beside the own checks and
ended::

   PASS  electrical   13 of 13 items passed, 807 s
   PASS  slack        36 of 36 items passed, 832 s
   PASS  drc          3 of 3 items passed, 1671 s
   PASS  routing      5 of 5 items passed, 1904 s
   PASS  rtl          7 of 7 items passed, 2084 s
   SIGNOFF PASS recon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the sign-off command against full-9 (release 1.0) and full-10:

=============================== ============== ============== ============== ============
Figure                          full-9         full-10        full-11        Limit
=============================== ============== ============== ============== ============
Setup WNS, func, SS             +9.2 ps        +3.8 ps        +3.8 ps        0
Setup WNS, func, TT and FF      +156.1, +210.1 —              +159.5, +212.8 0
Hold WNS, func and shift, FF    +4.2 ps        +0.7 ps        +0.7 ps        0
Hold WNS, func and shift, SS    +19.3 ps       +26.8 ps       +26.8 ps       0
Clock slew, TT                  49.5 ps        47.5 ps        47.5 ps        60 ps
Data slew, SS                   308.4 ps       324 ps (miss)  289.2 ps       320 ps
Port skew, core_clk, SS         —              —              22.3 ps        44.4 ps
Static IR drop, VDD / VSS       1.60% / 1.39%  1.60%          1.60% / 1.51%  3%
Power at the IR check           73.3 mW        —              73.3 mW
Timed endpoints                 80,870         80,918         80,918
Wire length                     986,313 um     986,970 um     986,972 um
=============================== ============== ============== ============== ============

The worst setup and hold paths are full-10's: hold at FF ends on an SRAM
input. DRC ran on 113 of the die's 561 windows with no marker; 55,215
markers of 18 rules that the kit's stock blocks break too are not judged.
The ``rtl`` check proves the netlist against the RTL except 119 of 58,138
compare points, which rest on 20,000 random cycles, with ``scan_en`` at 0.
``--record`` wrote the run's figures to ``runs/signoff.csv``.

Own checks and step summary
---------------------------

====================== ============================================= =======
Step                   Result                                        Verdict
====================== ============================================= =======
placed-cells           113,544, ratio 0.973 against 116,656          PASS
gating-share           99.47% of 18,775 flops gated, SLVT 22.38%     PASS
four-state             415 cycles, no unknown control output         PASS
power-ratio            idle 7.85%, 1080p60 24.58% (TT); 21.04% and   PASS
                       33.89% at SS
scan-sim               8 chains, 4,710 shift cycles                  PASS
check-floorplan        floorplan check passed                        PASS
views                  13 views written and read back                PASS
clock-tree             core_clk 322.4 ps, 67.9 ps skew; axi_clk      PASS
                       296.0 ps, 23.1 ps
====================== ============================================= =======

Step summary of ``make signoff NUM_CORES=12 SIGNOFF_RECORD=1``::

   step             exit      time
   route               0    9917 s
   extract             0      71 s
   eco                 0    3150 s
   finish              0     501 s
   gds                 0      22 s
   placed-cells        0       4 s
   gating-share        0      17 s
   four-state          0       2 s
   power-ratio         0    1684 s
   scan-sim            0     204 s
   check-floorplan     0      29 s
   views               0     881 s
   signoff             0    2821 s
   clock-tree          0     115 s
   FULL SIGN-OFF PASS

   real	276m37.403s

The verdict match of ``make signoff`` read the line ``SIGNOFF PASS recon:
28 passed; ...`` as a pass, the first PASS line it has seen inside a full
run.

Clock tree
----------

``make clock-tree`` on the sign-off command's SS extraction (the SDC's
derates, all sinks with the SRAM clock pins): core_clk 322.4 ps of insertion,
67.9 ps of skew, 107.9 ps from the earliest early arrival to the latest late
one, mean latency 292.4 ps, port registers -17.2 to +21.5 ps about the mean
(332 registers); axi_clk 296.0 ps, 23.1 ps, mean 290.2 ps, port registers
-4.2 to +5.7 ps (45). Both clocks meet the specification's 350 ps and 80 ps.
``scripts/clock_latency.sh SS TT FF`` on the final database gave the same
lines at every corner as on full-10 (runs/full-10.rst has the table), and
the same port slacks.

Hold cells by class (``make hold-cells`` on the final database): 622 on SRAM
inputs, 1,111 on scan hops and 753 on functional paths, 2,486 in all, as on
full-10. Leakage at SS is 4.21 mW at idle and 3.27 mW at full load, and
the power ratios are full-10's to the second decimal (one inverter changed
flavour).

Release bars
------------

``signoff run signoff/recon.toml -D variant=base_eco --release --out
build/signoff-release`` ran in the same clone after the run (06:20 to 07:00
UTC), on the same database, with the figures that ``--record`` had written::

   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS recon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What was not run
----------------

- ``make regress`` and ``make formal`` on 5d0829b (last run on the same
  frozen RTL).
- DRC outside the sign-off command's 113 sampled windows.
- ``make stage-timing`` on the final database.
