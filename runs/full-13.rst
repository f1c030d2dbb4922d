full-13: the layout of the new block-info order
===============================================

full-13 is the layout of the RTL in which a TU group's ``EDGE`` beats come
ahead of its TUs (4cd9627, 43a9f06). The deblocking unit keeps a second edge
table for the group after the one it runs, so the return of a TU no longer
waits for block info that follows the TU. It is a new run from the RTL,
since the netlist changes in the deblocking unit's command reader and engine.

The run
-------

The run started at 23:25 UTC as ``make signoff NUM_CORES=12
SIGNOFF_RECORD=1`` from a clean clone of 43a9f06 with an empty build folder
(a link to a fresh folder under /var/cache). During the tree stage the clone
was moved forward by fast-forward to 7f3640e, which changes only the bench,
the documents, the pending list and the ``formal`` and ``ci`` targets. No
stage of the layout reads them.

Stage times at 12 threads: synthesis 3.6 minutes, global placement 8.6,
the tree stage 7.1, global route 11.8 and detailed route 34.8 (peak 22.3 GB,
no marker).

* Synthesis: 113,487 cells (full-12: 112,611) and 19,638 flops (19,275).
  The deblocking engine has 363 flops more, the second edge table of
  16 x 23 bits less the edge counter that it replaces.
* Global route: no overflow; its repair ended at setup WNS +20.0 ps and hold
  WNS +10.0 ps on the route estimate.

Timing ECO, first round
~~~~~~~~~~~~~~~~~~~~~~~

On the sign-off extraction of the detailed route, setup was -14.0 ps at SS
and hold -8.6 ps at FF. The repair ended at +8.6 ps and +4.0 ps, with 153
new or resized cells and 313 nets routed again. Its own routes then cost
21.5 ps of setup::

   worst slack max -12.9     (after the ECO route, on its own extraction)
   worst slack min -5.8
   leakage: 1.5837 mW (was 3.1241), 44949 cells moved, setup WNS -12.7 ps, hold WNS 4.7 ps

The worst path runs from ``u_deblock/u_engine/pass[1]`` through a BUFx10
with 83 loads to ``u_deblock/u_engine/u_filter/s0_lines[16]``, whose clock
arrives 76 ps before the launch clock. Its last two cells (AO21x1 and
AO221x1) drive 8.4 fF and 11.5 fF at 131 to 133 ps of slew::

   u_deblock/u_engine/u_filter/s0_lines[16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1088.49 1101.15  -12.67 (VIOLATED)
   u_deblock/u_release/out_data[22]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L)   1126.31 1130.15   -3.84 (VIOLATED)

The leakage pass keeps its 10 ps setup margin on every path that it
touches, so it cannot mend a path that is already negative. ``make signoff``
therefore ran its scripted steps up to the end of the first ECO, and the
rest was run as a second ECO round, which e33f831 makes the default
(``ECO_ROUNDS=2``).

Timing ECO, second round
~~~~~~~~~~~~~~~~~~~~~~~~

``make stage-extract ECO_FROM=base_eco`` and ``make stage-eco
VARIANT=base_eco2 ECO_FROM=base_eco``. The first try stopped at
``repair_design`` with ``EST-0104`` (inconsistent parasitics state). The
script made its parasitics again only after splitting a clock net, and this
round split none. 824cd48 makes them again in every round. The second try
repaired and routed::

   worst slack max -12.7 / min 4.7   (start, sign-off extraction of base_eco)
   worst slack max 8.1 / min 4.7     (after the repair: 59 new or resized cells, 102 nets routed again)
   worst slack max 2.3 / min 4.7     (after the ECO route, on its own extraction)
   leakage: 1.5456 mW (was 1.5843), 2147 cells moved, setup WNS 2.2 ps, hold WNS 4.7 ps
   Error: eco.tcl, 237 leakage: WNS ended below its start or margin

The leakage pass refuses to end below the setup slack that it started from,
and here it lost 0.1 ps for 0.04 mW. f764eef leaves the leakage pass out of
every ECO round after the first (``ECO_LEAKAGE=0``). The third try, with the
same repair and route, ended at setup +2.3 ps and hold +4.7 ps at 02:54 UTC.
``make stage-finish`` and ``make stage-gds`` followed, then ``make signoff
LAYOUT=0 VARIANT=base_eco2 NUM_CORES=12 SIGNOFF_RECORD=1`` from 03:01 UTC.

Sign-off of the finished database
---------------------------------

The first start of ``make signoff LAYOUT=0`` ended at once with ``SIGNOFF
ERROR: ... holds files that signoff did not write``, because the stopped
first run had left its sign-off folder behind. With the folder removed, the
run went from 03:14 to 03:47 UTC::

   SIGNOFF PASS recon: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   step             exit      time
   placed-cells        0       4 s
   gating-share        0      14 s
   four-state          0       3 s
   power-ratio         0     838 s
   scan-sim            0     240 s
   check-floorplan     0      29 s
   views               0     601 s
   signoff             0    1729 s
   clock-tree          2      92 s
   FULL SIGN-OFF FAIL: 1 of 9 steps failed

The lock check is not applicable in the clone, which has no locked copy
beside it. In the project's checkout it passes (``signoff run --only lock``).

``signoff run signoff/recon.toml -D variant=base_eco2 --release`` in the same
clone, moved forward to 2959cf6, gave ``SIGNOFF PASS recon: 28 passed``, its
record check comparing 29 of 29 figures with ``runs/signoff.csv``.

The clock tree misses
~~~~~~~~~~~~~~~~~~~~~

``make clock-tree`` on the sign-off command's SS extraction::

   FIGURE insertion_delay_core_clk_ps 354.1
   FIGURE skew_core_clk_ps 93.6
   core_clk insertion delay 354.1 ps above 350 ps
   core_clk skew 93.6 ps above 80 ps
   FIGURE insertion_delay_axi_clk_ps 291.4
   FIGURE skew_axi_clk_ps 13.4

The latest sink is ``u_deblock/u_engine/luma_word_inverted[452]`` under tap
4_0 (``make clock-paths``). After the trunk (185.0 ps) and the filter gate's
zone ICG (213.1 ps), the zone tree's level-1 buffer
``clkbuf_1_1__f_u_deblock/filter_clk_zone_4_0_net`` drives 14 leaf buffers
(32.7 fF of pins, 20.8 fF of wire), and the leaf buffer after it takes
57.2 ps. Tap 4_0 spreads from 295.9 ps to 354.1 ps. The earliest sink is in
stage 1 of the transform at 260.4 ps. The deblocking engine has 363 flops
more than on full-12, whose tree had 336.8 ps and 69.1 ps. A tree that
splits that level-1 fan-out needs a run from the tree stage, which was not
made.

Figures
-------

====================== ================= ================= =========
Figure                 full-12           full-13           Limit
====================== ================= ================= =========
Setup WNS, SS          +5.1 ps           +2.3 ps           0
Setup WNS, TT and FF   +153.0, +207.7 ps +148.3, +205.9 ps 0
Hold WNS, FF           +5.5 ps           +4.7 ps           0
Hold WNS, SS and TT    +22.1, +17.5 ps   +31.2, +16.6 ps   0
Clock slew, TT         39.5 ps           46.9 ps           60 ps
Port skew, core_clk    26.4 ps           35.7 ps           44.4 ps
Static IR drop         1.60%             2.41%             3%
core_clk insertion     336.8 ps          354.1 ps (miss)   350 ps
core_clk skew          69.1 ps           93.6 ps (miss)    80 ps
axi_clk insertion      293.5 ps          291.4 ps          350 ps
axi_clk skew           16.5 ps           13.4 ps           80 ps
Idle / full load, SS   13.38%            13.40%            15%
1080p60 / full, SS     28.09%            28.16%            40%
Idle / full load, TT   6.49%             6.44%             none
SLVT cells             5.41%             5.53%             32%
Gated flops            99.48%            99.49%            90%
Synthesized cells      112,611           113,487           156,000
Placed cells           114,729           116,195           116,656
Worst CTU (ctu32)      8,212             8,212             9,191
====================== ================= ================= =========

The scan shift simulation passed on all eight chains (4,892 shift cycles).
DRC ran on 113 of 561 windows and found no marker. The ``rtl`` check left
119 of 60,307 compare points to 20,000 random cycles. The worst IR drop on
VDD is at the second trunk buffer of ``core_clk`` (16.9 mV).

What was not run
----------------

* A clean-checkout ``make signoff`` of f764eef in one piece. The steps above
  are the ones it runs, on the same inputs, but the first round ran from the
  ECO script of 7f3640e. For a round that splits a clock net, as the first
  did, the script of f764eef runs the same commands.
* A clock tree run that meets 350 ps and 80 ps on this netlist.
* DRC outside the sampled windows.

.. image:: full-13.png

(routed database ``base_eco2`` by unit, ``scripts/place_image.tcl`` with
``IMAGE_TILE=1.0``.)
