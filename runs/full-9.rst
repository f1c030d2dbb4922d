full-9: release 1.0, clean-checkout ``make signoff`` of 3926b57
================================================================

full-9 is the run that release 1.0 rests on. A fresh clone of 3926b57 with
an empty build folder ran, at 12 threads throughout::

   make signoff NUM_CORES=12 SIGNOFF_RECORD=1

3926b57 is the flow of full-8 (29ee7cf) with the later fixes to
``make signoff`` itself: the ECO variant's scan chain reports and floorplan
database, the clock tree step on the sign-off extraction after the
sign-off command, the annotation check of the clock scripts, and a guard
against the memory killer. None of them changes a stage of the layout.

Same database as full-8
-----------------------

At a fixed thread count the flow repeats exactly, and full-9 rebuilt
full-8's database:

========================================== ================================
Item                                       full-9 against full-8
========================================== ================================
Synthesized netlist ``1_2_yosys.v``        same MD5
Placed database ``3_place.odb``            same MD5
Tree stage                                 337.3 ps pad-free, 2,219 hold
                                           buffers, as full-8
Global route                               1,201,931 um, 375 hold buffers
Detailed route, markers by pass            31624, 3611, 2340, 80, 6, 6, 0
Sign-off extraction before the ECO         same SPEF after the date line
Timing ECO                                 59 slew repairs, 91 buffers;
                                           19 setup and 82 hold endpoints
                                           repaired, 64 hold buffers
ECO detailed route, markers by pass        2825, 108, 36, 1, 1, 0
Routed and filled databases                same SHA-1 (``5_3_fillcell``
                                           d24a05b0..., ``6_1_fill``
                                           bf68c695...)
Final netlist ``6_final.v``                same MD5
GDS ``6_final.gds``                        same records except the dates
========================================== ================================

The layout picture of full-8 (runs/full-8.png) is therefore also full-9's.
The SVG drawn from full-9's ``6_final.odb`` by ``scripts/place_image.tcl``
with ``IMAGE_TILE=1.0`` is byte for byte the one of full-8.

.. image:: full-8.png

Sign-off
--------

The sign-off command in ``make signoff`` (``signoff run`` on ``base_eco``,
55 minutes) ended::

   PASS  rtl          7 of 7 items passed, 2451 s
           note: compared only with scan_en = 0
           note: not a full proof: 119 of 58135 compare points rest on 20000 random cycles
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS recon: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

Its figures equal full-8's (setup slack 0.00918 ns at SS, hold slack
0.004172 ns at FF, 80,870 timed endpoints, wire length 986,313 um, 73.278 mW
for the IR check), so ``runs/signoff.csv`` did not change.

``make signoff`` still marked the step as failed::

   verdict 'SIGNOFF PASS recon: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record' is not SIGNOFF PASS

The script compared the whole verdict line with ``SIGNOFF PASS``, but the
command follows the verdict with the level and the counts. Until this run it
had only seen FAIL lines. The match now takes ``SIGNOFF PASS`` followed by a
space or the end of the line, and was tried on this line (pass), on full-8's
``SIGNOFF FAIL recon (not signed off): 27 passed; failed: rtl`` (fail), and
on ``SIGNOFF PASSED``, ``SIGNOFF PARTIAL recon`` and an empty line (fail).
The fix came after the release commit, so the release's own step summary
keeps this false failure.

Memory
------

The own checks ran at an out-of-memory score of +500. Lowering the sign-off
command's score to -900 was not permitted in this container, so it stayed at
0, which still leaves the own checks to be stopped first. Memory in use,
sampled every 20 s, peaked at 44.1 GB of 47 GB at 01:40, while the power
bench compiled the routed netlist beside the sign-off command's early
checks, and stayed under 32 GB from 01:47 on. Nothing was killed, and no
step ran twice.

Step summary
------------

::

   step             exit      time
   route               0   11240 s
   extract             0      75 s
   eco                 0    3663 s
   finish              0     649 s
   gds                 0      27 s
   placed-cells        0       7 s
   gating-share        0      30 s
   four-state          0       5 s
   power-ratio         0    1912 s
   scan-sim            0     242 s
   check-floorplan     0      46 s
   views               0    1048 s
   signoff             1    3290 s
   clock-tree          2     135 s
   FULL SIGN-OFF FAIL: 2 of 14 steps failed

The whole run took 5 hours 20 minutes. The two failed rows are the verdict
match above and the clock tree, which misses both of its limits on
``core_clk`` exactly as on full-8 (pending row ``clock_tree``)::

   core_clk insertion delay 380.3 ps above 350 ps
   core_clk skew 98.6 ps above 80 ps
   FIGURE insertion_delay_axi_clk_ps 325.2
   FIGURE skew_axi_clk_ps 24.3

====================== ======================================= =======
Step                   Result                                  Verdict
====================== ======================================= =======
placed-cells           113,744 against 116,656 (0.975)         PASS
gating-share           99.47% of flops gated, SLVT 22.27%      PASS
four-state             415 cycles, no unknown control output   PASS
power-ratio            idle 7.92%, 1080p60 24.61% (TT)         PASS
scan-sim               8 chains, 4,710 shift cycles            PASS
check-floorplan        38 of 38                                PASS
views                  written, every view read back           PASS
signoff                SIGNOFF PASS recon: 28 passed           PASS (step marked 1)
clock-tree             core_clk 380.3 ps, 98.6 ps skew         FAIL
====================== ======================================= =======

Latest sink by tap of ``core_clk`` at SS (ps): 3_0 380.3, 2_0 348.7, 2_1
345.2, 1_0 343.8, 0_0 338.4, 0_1 337.3, 1_1 323.0.

What was not checked
--------------------

- DRC ran on 113 of the die's 561 windows, as the sign-off command samples.
- ``make stage-timing`` was not run on full-9's global route; its database
  is full-8's.
- ``signoff run --release`` was not run, because the pending list is not
  empty.
