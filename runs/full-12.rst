full-12: the new layout with the 30-step transform schedule and the leakage pass
================================================================================

full-12 is the clean-checkout ``make signoff NUM_CORES=14 SIGNOFF_RECORD=1``
of the RTL with the level-3 split of the transform schedule (06c4e79) and the
flow with the leakage pass after the slew pass of the timing ECO. Its first
sign-off failed on slew. The database was then finished again from its ECO
result with a second slew pass, and signed off on its own
(``make signoff LAYOUT=0``).

The clean-checkout run
----------------------

The run started at 17:42 UTC from a clean clone of 5946dca with an empty
build folder (a link to a fresh folder under /var/cache). At 18:44 UTC,
during global route, the clone was moved forward by fast-forward to 918c9e2,
which changes only ``flow/leakage_swap.tcl``, ``flow/leakage_stage.tcl`` and
``flow/eco.tcl``. Only the timing ECO reads them, and it started at 18:58.

Stage times at 14 threads, with nothing else heavy beside it: synthesis
5.0 minutes, global placement 7.7, the tree stage 7.2, global route 11.2 and
detailed route 32.3 (peak 21.9 GB, no marker). The step summary gave route
4,353 s, extract 49 s, eco 2,489 s and finish 435 s.

* Synthesis: 112,611 cells (full-11: 111,079). The transform unit grew with
  the split, and the netlist differs from full-11's, so every database is
  new.
* Global route: no overflow; its repair ended at setup WNS +20.1 ps and hold
  WNS +10.0 ps on the route estimate.
* Timing ECO on the sign-off extraction: setup -4.2 ps and hold -6.6 ps
  before the repair, +8.3 ps and +4.3 ps after it. The ECO route left no
  marker.
* Slew pass: 13 pins within 3% of the limit, one driver swapped
  (``u_info_decoder/u_dbk_queue/place16135``, BUFx10 LVT to SLVT).

Leakage pass
~~~~~~~~~~~~

The pass started from setup WNS +0.9 ps and hold WNS -0.3 ps at FF on the slew
pass's extraction of the ECO route, and 3.0877 mW of standard-cell leakage at
SS::

   leakage: step 200 ps, 29699 swaps kept, 5 reverted, 2.1557 mW, setup WNS 1.1 ps, hold WNS 5.5 ps
   leakage: step 120 ps, 21428 swaps kept, 1254 reverted, 1.6797 mW, setup WNS 2.2 ps, hold WNS 5.5 ps
   leakage: step 80 ps, 6542 swaps kept, 5116 reverted, 1.5340 mW, setup WNS 4.0 ps, hold WNS 5.5 ps
   leakage: step 50 ps, 1254 swaps kept, 9282 reverted, 1.5096 mW, setup WNS 5.1 ps, hold WNS 5.5 ps
   leakage: 1.5096 mW (was 3.0877), 45936 cells moved, setup WNS 5.1 ps, hold WNS 5.5 ps, flavours R 98530 L 16361 SL 6203

A slower data cell delays the data at FF as well, so the pass raised hold
from -0.3 ps to +5.5 ps. The trials before it, on the global-route database
of the same RTL, are in the commit messages of 5946dca and 918c9e2 (the
timer lost the parasitics of swapped nets until the extraction was read
again).

First sign-off
~~~~~~~~~~~~~~

The sign-off command failed electrical alone::

   FAIL  electrical   11 of 13 items passed, 588 s
           fail slew/func/SS: 11 pins over; worst u_deblock/u_engine/u_filter/_20539_/A 0.3443 ns (at most 0.32), ...
           fail slew/shift/SS: 11 pins over; ...
   SIGNOFF FAIL recon (not signed off): 27 passed; failed: electrical; ...

Every own script passed. The pass swaps back the driver of a pin within 3%
of the slew limit, but it found drivers by the timer's names, in which a
register keeps plain brackets (``s1_step[5]$_DFF_P_``) while the database
keeps them escaped. The drivers of the 11 pins were three such flops, which
the pass had moved to RVT and could not move back.

Second slew pass
----------------

b397c5d runs the slew pass again after the leakage pass. Its first run
(``make stage-slew VARIANT=base_eco`` on the ECO's database) found none of
the three flops in the database for the same reason, and 76cf46e makes both
passes take the database objects from the timer's (``sta::sta_to_db_inst``).
The clone was moved forward to 76cf46e, and ``make stage-slew`` on the
database of the leakage pass swapped the three flops from RVT to LVT::

   slew round 1: 11 pins within 3% of the slew limit at the slow corner
   slew: u_deblock/u_engine/u_filter/s1_step\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L for ... at 341.62 ps
   slew: u_transform/u_transpose/write_data\[140\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L for ... at 320.21 ps
   slew: u_deblock/u_engine/window_inverted\[7\]\[43\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L for ... at 321.71 ps
   slew round 2: 0 pins within 3% of the slew limit at the slow corner

Setup and hold stayed at +5.1 ps and +5.5 ps on its extraction.
``make stage-finish`` and ``make stage-gds`` followed, then
``make signoff LAYOUT=0 VARIANT=base_eco NUM_CORES=14 SIGNOFF_RECORD=1``.

A clean-checkout run of 76cf46e, whose timing ECO runs the second slew pass
itself, was not made. Its database would come from the same ECO session with
the slew pass in it rather than in a session of its own.

.. image:: full-12.png

(routed database ``base_eco`` by unit, ``scripts/place_image.tcl`` with
``IMAGE_TILE=1.0``.)

Sign-off of the finished database
---------------------------------

``make signoff LAYOUT=0 VARIANT=base_eco NUM_CORES=14 SIGNOFF_RECORD=1`` ran
from 20:50 to 21:24 UTC on the finished database::

   SIGNOFF PASS recon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   step             exit      time
   placed-cells        0       3 s
   gating-share        0      13 s
   four-state          0       2 s
   power-ratio         0    1179 s
   scan-sim            0     147 s
   check-floorplan     0      19 s
   views               0     586 s
   signoff             0    1949 s
   clock-tree          0      81 s
   FULL SIGN-OFF PASS

The record check wrote 27 figures to ``runs/signoff.csv``.
``signoff run --release`` on the same database afterwards gave ``SIGNOFF
PASS recon: 29 passed``, its record check comparing 29 of 29 figures with
``runs/signoff.csv``.

Figures
-------

====================== ================= ================= =========
Figure                 full-11           full-12           Limit
====================== ================= ================= =========
Setup WNS, SS          +3.8 ps           +5.1 ps           0
Setup WNS, TT and FF   +159.5, +212.8 ps +153.0, +207.7 ps 0
Hold WNS, FF           +0.7 ps           +5.5 ps           0
Hold WNS, SS and TT    +26.8, +15.3 ps   +22.1, +17.5 ps   0
Clock slew, TT         47.5 ps           39.5 ps           60 ps
Port skew, core_clk    22.3 ps           26.4 ps           44.4 ps
Static IR drop         1.60%             1.60%             3%
core_clk insertion     322.4 ps          336.8 ps          350 ps
core_clk skew          67.9 ps           69.1 ps           80 ps
axi_clk insertion      296.0 ps          293.5 ps          350 ps
axi_clk skew           23.1 ps           16.5 ps           80 ps
Idle / full load, SS   21.04%            13.38%            15%
1080p60 / full, SS     33.89%            28.09%            40%
Idle / full load, TT   7.85%             6.49%             none
Leakage at idle, SS    4.21 mW           1.89 mW           none
SLVT cells             22.38%            5.41%             32%
Gated flops            99.47%            99.48%            90%
Synthesized cells      111,079           112,611           156,000
Placed cells           113,544           114,729           116,656
Worst CTU (ctu32)      7,652 (90% coded) 8,212 (all coded) 8,533
====================== ================= ================= =========

The clock figures come from ``make clock-tree`` on the sign-off command's
SS extraction, over all sinks with the SRAM clock pins. The netlist and the
placement are new, so the tree differs from full-11's in detail; why
core_clk's latest sink is 14 ps later than on full-11 was not traced. The scan shift simulation passed on
all eight chains (4,800 shift cycles). DRC ran on 113 of 561 windows and
found no marker; the ``rtl`` check left 119 of 59,218 compare points to
20,000 random cycles.

What was not run
----------------

* A clean-checkout ``make signoff`` of 76cf46e (see above).
* ``make regress`` and ``make formal`` ran on the RTL of this run (both
  pass: wide_rows 867,537 cycles, full_hd 2,462,027, mutant 104 equivalent
  under the beat order); ``make return-wait`` fails as listed.
* DRC outside the sampled windows.
