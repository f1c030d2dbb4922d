Test plan of recon
==================

The reference model (``model/``) is a bit-exact Python description of the
interface specification. It generates every stimulus and expected result of
the testbench into ``tests/cases/``, one folder a case, and the files say in
their first comment line that they are generated and by which command.
``make cases`` rebuilds them, and CI checks that the committed files equal a
fresh generation.

The testbench (``tb/recon_tb.sv``) reads a case with ``$readmemh``, drives
the ports, and checks every return and output beat against the expected
files. It also checks what it can from the specification alone: that every
picture sample leaves exactly once and nothing outside the picture leaves,
that ``last`` is set on the final beat only, and that no handshake completes
while a reset is in effect. The AXI response outputs (``s_axi_bresp``,
``s_axi_rresp`` and ``s_axi_rdata``) are judged in every ``axi_clk`` cycle
outside an AXI reset, not only while their valid is high: they may change only
on an edge that offers a new response.

Case files
----------

All files are ``$readmemh`` text, one word a line, with ``//`` comments.

============ ======= ==================================================================
File         Width   Content
============ ======= ==================================================================
meta.hex     32      header words, listed below
blk.hex      32      block-info beats, all pictures in order
coef.hex     65      coefficient beats, bit 64 is ``coef_last``
pred.hex     64      prediction beats
rec.hex      64      expected return beats, one per prediction beat
out.hex      95      expected output beats, ``{out_pos[30:0], out_data[63:0]}``
============ ======= ==================================================================

``meta.hex`` holds, in this order:

#. number of block-info beats
#. number of coefficient beats
#. number of prediction beats (and of return beats)
#. number of output beats
#. number of pictures P
#. number of CTUs in the case
#. then for each picture: ``CONTROL``, ``PIC_SIZE``, and the indices of its
   first block-info, coefficient, prediction and output beat (six words a
   picture)

A picture's beats end where the next picture's begin.

The cases of the long regressions (below) are described instead by a
``case.json`` in their folder: picture size, seed, content style, chroma QP
offsets and slices. ``model/regress.py`` writes their beat files from it, with
the same header line naming the generator.

Runs
----

The bench has at most twelve runs, selected by plusargs, and all of them
together take under 40 seconds on the RTL. Each run prints ``BENCH PASS`` as
its last line, or ``BENCH FAIL`` with the reason. Every run also measures the
longest return stall (see Return stall) and prints it as
``FIGURE return_stall_max``.

============== ================================ ==================================================
Run            Case                             Checks
============== ================================ ==================================================
``ctu32``      CTUs of 32x32 TUs, all coded     sustained rate, prints ``FIGURE ctu_cycles``
``ctu4``       CTUs of 4x4 TUs                  sustained rate, prints ``FIGURE ctu_cycles``
``workload``   mixed CTUs                       sustained rate, prints ``FIGURE ctu_cycles`` and
                                                ``FIGURE multipliers``; the power workload
``stalls``     64x64 CUs of twelve TUs, random  random valid gaps and ready drops on every port
               QP per block, PCM and bypass
``resets``     two pictures                     core reset alone and AXI reset alone between edges
                                                in mid-traffic, an AXI reset spanning a picture
                                                start, an access in the first cycle after each reset,
                                                a refused write just before an AXI reset
``pictures``   back-to-back pictures            size and deblocking disable changed between
                                                pictures, last CTU rows of 56 and 48 lines
``wide``       3,840 and 64 samples wide        strength-2 edges in the last columns
``edges``      directed deblocking cases        QP 30/36 across a CTU-row edge, one slice per CTU
                                                row with differing offsets, QP and no-filter
                                                changing every 8x8 block, transform skip, DST,
                                                nonzero picture chroma offsets, offsets at their
                                                limits, beta and tc thresholds (below)
``order``      CTU addresses out of order       ``ERROR.CTU_ORDER`` set, results as for raster order
``idle``       none                             clocks running, no traffic; no ``ctu_cycles``
``partial``    1080p60 rate                     one CTU every 36,765 cycles; no ``ctu_cycles``
``latency``    two equal pictures of mixed      TUs one at a time, prints ``FIGURE tu_latency_N``;
               TUs, the second with             uncoded TUs return at the same times in both
               ``CLOCK_GATE_OVERRIDE``          pictures
============== ================================ ==================================================

``ctu_cycles`` is the sustained rate: the cycles between the acceptance of
the CTU beats of the second and of the last CTU of the run, divided by the
number of CTUs between them, with every input valid and every output ready.

Long regressions
----------------

Two more runs take full-size pictures through the same bench and checks. They
are too long for CI, so ``make regress`` runs them. It generates both cases
with the model into its build folder (``REGRESS_BUILD``, by default
``build/regress``), builds the bench with Verilator, selects each run with
``+test`` and ``+cases``, and fails unless both end in ``BENCH PASS``.

============= ========== ===== ================================================ ========
Run           Picture    CTUs  Content                                          Run time
============= ========== ===== ================================================ ========
``wide_rows`` 3840x192   180   three CTU rows at the full line-buffer width,    12 s
                                a slice per CTU row with its own offsets,
                                chroma QP offsets 2 and -3
``full_hd``   1920x1080  510   a whole picture with a last CTU row of 56        35 s
                                lines, a second slice from CTU 240
============= ========== ===== ================================================ ========

Run times are wall-clock for the simulation alone, one thread each. The
target also spends about 37 s building the bench and 13 s and 31 s generating
the two cases.

* The ``wide_rows`` files (13 MB) are committed, and ``make regress``
  generates them again and compares them with the committed copy.
* The ``full_hd`` files would take 35 MB, so only its ``case.json`` is
  committed and the beat files exist in the build folder alone.

Both runs match the model in every beat: 138,240 and 388,800 return beats,
184,704 and 520,560 output beats. They take 867,819 and 2,462,833 cycles,
about 4,820 cycles a CTU. Both pass, and their longest return stalls are 43
and 55 edges (see Return stall). With one
sample bit of output beat 150,000 of ``wide_rows`` changed, the run stops with
``BENCH FAIL output beat 150000``.

Return stall
------------

The interface (Prediction and reconstruction beats) bounds how long the
return may withhold a beat that it owes. Inside a picture the bound runs from
the time the beat is owed. For the first TU of a picture it runs from the
later of that time and the previous picture's last output beat. Stalls on
``out_ready`` add to both. We judge this in every run.

* A return beat is owed from the first ``core_clk`` edge after both its
  prediction beat and the block-info beat of its TU have moved, once every
  earlier return beat has moved. A coded TU also waits on the transform, whose
  pace the interface leaves open, so the beats of coded TUs are never owed.
* An edge is counted when a beat is owed, ``rec_valid`` is 0 and
  ``rec_ready`` is 1, and the edge is not an output stall (``out_valid`` 1
  and ``out_ready`` 0). Every output stall edge thus adds one edge to the
  bound, whichever beat the output holds.
* For the beats of the first TU of every picture but the first, counting
  starts on the edge after the one that takes the previous picture's last
  output beat (``out_valid`` and ``out_ready`` with ``last`` set).
* An edge with ``rec_valid`` at 1 ends the stall. An owed edge that is not
  counted neither counts nor ends it.
* The run fails when a stall has more counted edges than the interface's
  bound, which the bench holds in the single parameter
  ``RETURN_STALL_LIMIT``. The message names the return beat, its TU and
  picture, and the last counted edge.

Every run stays within the bound. The figures below are the
``FIGURE return_stall_max`` lines of
``signoff run signoff/recon.toml --only design,bench`` for the twelve runs
and of ``make regress`` for the last two.

============= ======= =============================================================
Run           Longest Where
============= ======= =============================================================
``ctu32``     0       every TU is coded, so no beat is owed
``ctu4``      28      luma 4x4 TU at (48, 24)
``workload``  50      Cb 16x16 TU at (16, 16)
``stalls``    26      Cb 16x16 TU at (16, 0)
``resets``    37      Cr 8x8 TU at (16, 24)
``pictures``  42      Cr 8x8 TU at (24, 8) in the third picture
``wide``      39      luma 4x4 TU at (36, 4)
``edges``     46      Cr 8x8 TU at (24, 0)
``order``     50      Cb 16x16 TU at (16, 0)
``idle``      0
``partial``   49      Cr 8x8 TU at (24, 8)
``latency``   18      Cb 16x16 TU at (16, 0), the right half of a CTU at the right
                      picture edge
``wide_rows`` 43      luma 4x4 TU at (36, 4)
``full_hd``   55      luma 4x4 TU at (4, 4)
============= ======= =============================================================

Two rules change these figures. In ``pictures`` the third return beat of
the third picture's first TU is owed for 153 edges, because the deblocking
unit first finishes the second picture, and only 3 of them come after that
picture's last output beat. In ``stalls`` the longest stall was 26 edges, against
19 by the rule, when output stall edges were counted as well, on the
transform schedule before the level-3 split. With ``RETURN_STALL_LIMIT`` set to
10, ``pictures`` ends in ``BENCH FAIL return beat owed for 42 counted edges
at return beat 5082``.

Return wait
-----------

The interface allows an upstream to hold every beat after a TU until the TU
has returned, as intra prediction needs. ``make return-wait`` builds the bench
and runs ``+test=return_wait`` four times on its own case, two pictures of
2 CTUs each with 32x32, 16x16 and 4x4 groups, coded and uncoded, some at the
right picture edge. ``make ci`` runs it too.

============ ================================================ ==============
Hold         Upstream                                         Longest wait
============ ================================================ ==============
``free``     offers every beat as soon as it can              55 edges
``tu``       holds every block-info, coefficient and          47 edges
             prediction beat after a TU until every return
             beat of that TU has left
``edge``     holds a group's ``EDGE`` beats until every TU    55 edges
             ahead of them has returned, so a group starts
             once the group before it has returned
``slow``     waits on no return, but offers each block-info   49 edges
             beat 100 cycles after the one before it moved
============ ================================================ ==============

The gap of ``slow`` is longer than the bound, so a return beat that needed a
later block-info beat would fail it. Every owed return beat is counted as in
Return stall and must leave within ``RETURN_STALL_LIMIT`` counted edges. The
interface gives no bound on a coded TU's residual, so the bench counts a coded
TU's beats only from twice the plan's latency for its size, scaled by
16 / ``MULTS_PER_STAGE``, after the later of its last coefficient beat and the
last return beat of the TU before. That allowance is the bench's own rule. A
hang also ends at the run's cycle limit, which grows by 65 cycles a return
beat.

Threshold tables
----------------

Random pictures reach most entries of the beta and tc tables (ITU-T H.265,
Table 8-11), but they rarely land on a decision boundary, so a wrong entry
could still pass. The second picture of ``edges`` therefore carries three
directed CTUs of flat 8x8 intra CUs without coefficients.

* With zero slice offsets, the QP rises by one from each CU to the next, so
  the vertical edges take every averaged QP from 16 to 51. The third column
  of each CU sets d of the edge on its left to beta - 1 in the upper segment
  and to beta in the lower one, and the step to the left neighbour makes the
  normal filter's delta tc + 1, so that tc clips it.
* With offsets of opposite signs (beta -6 and tc +6, then beta +6 and tc -6),
  one table sits at its zero entries while the other is not zero. A step of 8
  between neighbours is then filtered only if the zero entry is wrong.

We checked this on the model. A change of one in any nonzero entry, or a
zero entry raised to one, now changes the expected output of ``edges``.
Before these CTUs, 43 changes of one in nonzero beta entries and 14 in
nonzero tc entries left every case unchanged.

TU latency
----------

The plan (Throughput) gives the latency from the last coefficient beat of a
TU to its last return beat, with the transform idle when the TU starts and
the prediction already offered. The ``latency`` run keeps to these
conditions. The coefficient and prediction beats of a TU are offered only
once every earlier TU has returned, and the return and output ports are
always ready. The latency is counted in ``core_clk`` edges, from the edge that
takes the last coefficient beat to the edge that takes the last return beat,
as the unit testbench of the transform counts it at the unit's own ports. The
figures come from the first picture, where the clock gates work normally. The
interface states no bound for them, so the bench only prints them.

At ``MULTS_PER_STAGE`` = 12 every TU of one size in the picture gives the same
figure.

============ ===== ================ =====================
TU           TUs   Latency (cycles) Figure
============ ===== ================ =====================
4x4          88    32               ``tu_latency_4``
4x4 DST      46    39               ``tu_latency_4_dst``
8x8          23    56               ``tu_latency_8``
16x16        10    171              ``tu_latency_16``
32x32        4     1,044            ``tu_latency_32``
============ ===== ================ =====================

Clock-gate timing
-----------------

A unit gate opens one cycle after work appears and stays open while the unit
holds any state that must advance (Micro-architecture, Clock gating). The
override ``CONTROL.CLOCK_GATE_OVERRIDE`` can therefore only remove the wake-up
cycle of a unit that was idle. The second picture of ``latency`` repeats the
first with the override set, and the bench compares the return times of
every uncoded TU in the two pictures.

* An uncoded TU gets its prediction 256 cycles (``UNCODED_GAP``) after the TU
  before it has returned, which leaves the deblocking unit time to finish the
  windows of the previous group.
* A luma TU beat holds back the rest of the block-info stream until its first
  return beat.
* The luma TU that opens an uncoded group is held until shortly before its
  prediction. The lead is 4 cycles (``HEAD_LEAD_MIN``) at the first such
  group of a picture and grows by one cycle from group to group, over 8
  values (``HEAD_LEAD_STEPS``), so both pictures get the same leads.

A group's ``EDGE`` beats move as soon as the luma TU before them has
returned its first beat. When the held TU arrives, the deblocking unit has
finished the previous group and holds only the new group's edge table, with
the engine, the strip and the sample queue idle, so only the command reader
keeps the gate open. The first sample follows the TU by a fixed number of
cycles, and the lead decides which cycle of the group load it meets. At a
lead of 5 it arrives in the cycle in which the group loads into the engine.

The reconstruction and the deblocking unit both hold the TU when its
prediction arrives. Its first and last return beats must therefore come the
same number of cycles after the prediction in both pictures. A lead of 4 is
the least for which the reconstruction holds the TU in time in the first
picture, and with ``HEAD_LEAD_MIN`` set to 3 the run fails with ``uncoded TU
30: first return beat 4 cycles after its prediction, 3 with the clock gates
held open``. Coded TUs are not compared, because the transform stages wake
one after another and the override removes those cycles. Coded group heads
are not held, and the ``tu_latency_*`` figures and the run's cycle count are
the same as without the leads.

Mutants
-------

One control mutant of the sign-off draw needs the ``latency`` run, because
the other runs judge only data and order: ``command_busy`` stuck at 0 in the
gate enable of the deblocking unit (``filter_busy`` in ``recon_deblock``).
The gate then closes in two states in which only the command reader is busy.

* The new group's edges are written (``filling``) and the engine has
  finished the group before, but the head luma TU has not arrived. The TU
  command is then taken one cycle late.
* In the cycle after the head TU command is taken with the engine idle,
  ``pending`` and ``group_free`` are set, but the group loads only at the
  next edge. A sample offered in that cycle is refused, and the return beat
  that leaves with it is one cycle late.

The held group heads of ``latency`` reach both states. The first moves the
TU one cycle later, and at a lead of 5 the closed cycle of the second meets
the first sample. The run then fails with ``uncoded TU 51: first return beat
4 cycles after its prediction, 3 with the clock gates held open``. Both group
heads of the first picture with that lead (TU 51 and TU 213) return one cycle
late, and the other leads show no difference. The other eleven runs pass
with this mutant.

