full-8: clean-checkout ``make signoff`` with the timing ECO
===========================================================

full-8 is the first ``make signoff`` from a clean checkout that rebuilds the
block from the RTL and carries the timing ECO to a routed, finished and
signed-off database. The checkout was commit 29ee7cf (the flow of full-7 with
the ECO of ad91bd9), with an empty build folder, at 12 threads throughout::

   make signoff NUM_CORES=12 SIGNOFF_RECORD=1

The command ran synthesis to detailed route (``make route``), the sign-off
extraction of the routed database (``stage-extract``), the timing ECO
(``stage-eco``, written as variant ``base_eco``), finish and GDS, then
``signoff run`` beside the own scripts and ``make views``.

Rebuild to the routed database
------------------------------

=========================== ========== ===================================
Stage                       Time       Figures
=========================== ========== ===================================
Synthesis and floorplan     about 25 min
Global placement            24.8 min   detailed placement 5.0 min
Clock tree                  15.5 min   latest sink 337.3 ps pad-free (FLW-0951)
Global route and repair     29.5 min   no overflow, 1,201,931 um, 375 hold buffers
Detailed route              84.7 min   seven passes, peak 22.3 GB
=========================== ========== ===================================

Detailed route converged to no marker::

   Number of violations = 31624, 3611, 2340, 80, 6, 6, 0

The global-route database timed with the sign-off SDC (``make stage-timing``,
one corner a run, global-route parasitics) had setup +14.0 ps and hold
+30.4 ps at SS, and setup +209.7 ps and hold +7.9 ps at FF, with no violator
(full-7: setup +19.7 ps at SS, hold +9.7 ps at FF). Layer use of the global
route: M2 50.3%, M3 53.0%, M4 33.1%, M5 24.8%, M6 13.5%, M7 5.7%, against
full-7's 50.3%, 52.9%, 33.1%, 24.7%, 13.5% and 5.9%.

Timing ECO
----------

The ECO read the sign-off command's extraction of the routed database
(``stage-extract``, 115,089 nets; 104 of 115,091 nets without parasitics
after the names were given plain slashes) and repaired in this order:

- no clock net had a slew over 60 ps at SS at its far sinks, so none was
  split;
- ``repair_design`` (10% margin on slew and capacitance): 59 slew
  violations, 91 buffers in 59 nets, 6 cells resized; the report after the
  repairs listed no slew or capacitance violator;
- ``repair_timing``: setup from -33.4 ps (TNS -140.1 ps, 19 endpoints) to
  +10.1 ps (TNS 0); hold from -12.2 ps (82 endpoints) to +4.0 ps with 64 hold
  buffers;
- legalization moved the 177 new or resized cells only (no failure); 335 nets
  of those cells and 112 nets with a pin contact on a gcell line lost their
  wires.

Detailed route of the ECO needed no retry (no DRT-1231) and converged to no
marker in six passes, with no antenna violation::

   Number of violations = 2825, 108, 36, 1, 1, 0

Extraction and ECO together took about 72 minutes.

.. image:: full-8.png

(routed database ``base_eco`` by unit, ``scripts/place_image.tcl`` with
``IMAGE_TILE=1.0``: each 1 um tile in the colour of the unit with the most
cell area there; the dark boxes are the SRAMs with their orientation.)

Sign-off
--------

The sign-off command in ``make signoff`` (``signoff run`` on ``base_eco``,
about 41 minutes) ended::

   SIGNOFF FAIL recon (not signed off): 27 passed; failed: rtl; not applicable:
   frozen, antenna, rebuilt, levels, faults, record
   ERROR rtl  0 of 1 items passed, 412 s
           error run: read_slang: yosys exited with -9: no output

The ``rtl`` check did not run: the kernel's out-of-memory killer stopped its
Yosys (8.6 GB) while the own power bench compiled the routed netlist beside
it and three own OpenROAD timing runs, started by hand, held about 8 GB more.
Every other check passed, among them slack, clocks, electrical, DRC (sampled
windows), LVS, IR drop and routing. Figures of that run
(``runs/signoff.csv`` and the command's report):

========================== ============== ============== ================
Figure                     full-7         full-8         Limit
========================== ============== ============== ================
Setup WNS, func, SS        -37.2 ps (14)  +9.2 ps        0
Hold WNS, func, FF         -5.3 ps (9)    +4.2 ps        0
Hold WNS, shift, FF        -5.3 ps        +4.2 ps        0
Setup WNS, shift, SS       (met)          +4,772.7 ps    0
Clock slew, worst          73.0 ps at TT  49.5 ps        60 ps at TT
Data slew                  459 ps at SS   within limits  320 ps at SS
Static IR drop             (pass)         11.17 mV, 1.60% 3% a rail
DRC markers (sampled)      0              0              0
Router violations          0              0              0
Wire length                985,989 um     986,313 um
Placed cells               113,604        113,744        116,656
Clock skew, register pins  83.3 ps        89.0 ps        (own script)
========================== ============== ============== ================

The command's own clock figures cover the register clock pins without
derates; the limits of 350 ps and 80 ps are judged by the clock tree script
below.

The step summary of ``make signoff``::

   step             exit      time
   route               0   10652 s
   extract             0     105 s
   eco                 0    3984 s
   finish              0     605 s
   gds                 0      25 s
   placed-cells        0       8 s
   gating-share        0      20 s
   clock-tree          0     125 s
   four-state          0       4 s
   power-ratio         0    2170 s
   scan-sim            2       0 s
   check-floorplan     2       0 s
   views               0    1368 s
   signoff             1    3695 s
   FULL SIGN-OFF FAIL: 3 of 14 steps failed

Sign-off run again on the same database
---------------------------------------

The sign-off command was run again from the same checkout on ``base_eco``,
with nothing else on the machine. A second try, beside the views' read-back
and a hand-started ``rtl`` check, lost its Yosys to the memory killer again
and was stopped. The third::

   signoff run signoff/recon.toml -D variant=base_eco --out build/signoff-full --record

It took 51 minutes and ended::

   PASS  rtl          7 of 7 items passed, 3053 s
           note: not a full proof: 119 of 58135 compare points rest on 20000 random cycles
   SIGNOFF PASS recon: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

Its figures equal those of the first run (``runs/signoff.csv``: setup slack
0.00918 ns, hold slack 0.004172 ns, 80,870 timed endpoints, wire length
986,313 um). The DRC deck ran on 113 of the die's 561 windows.

Own checks
----------

========================== ======================================== ==========
Step                       Result                                   Verdict
========================== ======================================== ==========
placed-cells               113,744 against 116,656 (0.975)          PASS
gating-share               99.47% of 18,775 flops gated; SLVT 22.27% PASS
four-state                 415 cycles, no unknown control output    PASS
power-ratio                idle 7.92%, 1080p60 24.61% (TT)          PASS
clock-tree (in the run)    void: read the flow's SPEF, see below    PASS (void)
clock-tree (sign-off SPEF) core_clk 380.3 ps, skew 98.6 ps           FAIL
scan-sim (in the run)      chain report missing for ``base_eco``     FAIL
scan-sim (by hand)         8 chains (7 x 2,347, 1 x 2,346), 4,710   PASS
                           shift cycles
check-floorplan (in run)   no ``2_floorplan.odb`` for ``base_eco``  FAIL
check-floorplan (by hand)  38 of 38, with ``base``'s floorplan       PASS
views                      13 of 13 read back (LEF, GDS, six      PASS
                           Liberty models, four SDCs, corner order)
========================== ======================================== ==========

- The clock tree step read the flow's ``6_final.spef``, which names the nets
  under the divider ``/``. The tree builder's clock nets were not found in
  it (600 of 115,246 nets bare, under the script's 1% share), and the script
  passed at 343.9 ps on clock nets without wire. The script now fails when
  any loaded clock driver lacks parasitics (53ef2ac): on the same input it
  stops with "496 clock drivers without parasitics", and on the sign-off
  extraction it passes the check (104 bare nets, none a loaded clock
  driver). ``make signoff`` now runs the script after the sign-off command,
  on its SS extraction (4ec2407).
- Run by hand on the sign-off extraction (``make clock-tree
  CLOCK_SPEF=build/signoff-full/parasitics/SS.spef``): ``core_clk`` 380.3 ps
  at the latest sink (tap 3_0, 325.3 to 380.3 ps; the latest SRAM clock pin
  364.6 ps) and 98.6 ps of skew, ``axi_clk`` 325.2 ps and 24.3 ps. The tree
  stage gave 337.3 ps pad-free. By tap (SS, late):

  ========= ====== ======= ======= =======
  Tap       Sinks  Min     Mean    Max
  ========= ====== ======= ======= =======
  3_0       2,236  325.3   357.3   380.3
  2_0       3,551  298.3   330.8   348.7
  2_1       1,479  297.8   322.7   345.2
  1_0       2,544  290.0   314.9   343.8
  0_0       3,234  290.6   319.5   338.4
  0_1       2,321  286.8   322.8   337.3
  1_1       3,315  281.7   307.5   323.0
  ========= ====== ======= ======= =======

- ``scan-sim`` and ``check-floorplan`` looked for files that only the
  variant before the ECO has (the placement's chain report and the
  floorplan database). ``stage-eco`` now copies the chain reports, and
  ``make signoff`` gives the floorplan check the database of the variant the
  ECO started from.
