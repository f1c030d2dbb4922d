Integration of recon
====================

``recon`` is one flat hard block on ASAP7 with nine SRAM macros. It sits
between the entropy and prediction partition on its west side and the frame
writeback engine on its east side, and runs at 1.125 GHz. Its port behaviour
is specified in the Interface of recon, and its budgets in the Plan of recon.

The power figures come from full-7 (commit 6635903 for the tree, 002f5c2
for the route), the latest routed database. Every other figure here comes
from full-4 (commit 7a88271), the routed database from which ``make views``
wrote the hand-off views (GDS, abstract LEF, Liberty at SS, TT and FF,
netlist, SPEF, and the SDC of both modes at SS and FF), all of which read
back. The timing models and the SDC read-back take their wires from a SPEF
read onto the flat database, and on full-7 most drivers stayed unannotated
that way, so the Liberty arcs rest on too little wire until that reading is
fixed. Where we measured a figure on a database ourselves, the text says so.
Neither full-4 nor full-7 is signed off. full-7 misses setup by 37.2 ps at
SS, hold by 5.3 ps at FF, the clock slew limit on 11 pins and the data slew
limit on 74. full-4 is not signed off either. Its setup misses by 13.7 ps at SS on 6 internal
endpoints, its hold by 2.0 ps at FF on 4 scan paths, and its insertion delay
is 452 ps against the 350 ps of the specification. The outline, the pin sides
and the supply straps are fixed by the flow, while pin and macro positions
may move in the next layout.

Outline and pins
----------------

The die is 321.30 x 161.73 um, with the core 1.08 um in from every edge. The
block routes signals on M1 to M7 and its grid on M8 and M9. The abstract LEF
obstructs M1 to M9 over the whole die, so the SoC routes nothing across the
block. Pins are taken from that LEF, with positions along the edge from the
south-west corner.

===== ======================================== ==== ============ ===================
Edge  Ports                                    Pins Layers       Along the edge (um)
===== ======================================== ==== ============ ===================
West  core_clk, axi_clk, core_rst_n, axi_rst_n 4    M4           y 4.62 to 4.91
West  rec_*                                    66   M4 50, M6 16 y 39.06 to 79.79
West  pred_*                                   66   M4           y 69.23 to 79.50
West  coef_*, blk_*                            101  M4 85, M6 16 y 80.91 to 89.00
East  out_*                                    97   M4 62, M6 35 y 2.89 to 55.02
North s_axi_*                                  106  M5 100, M7 6 x 2.06 to 320.46
South scan_en, scan_in, scan_out               17   M5 10, M7 7  x 2.03 to 19.98
===== ======================================== ==== ============ ===================

The AXI handshakes and strobes lie at x 131.9 to 139.5 um, with read data
west of them and addresses and write data east of them. The entropy and
prediction partition goes against the west edge and the writeback engine
against the east edge.

The nine macros stand as follows. The transposes are 33.25 x 46.80 um, the
line macros 16.72 x 84.00 um and reach the north edge of the core, and the
column macro is 16.72 x 21.60 um.

======================================= =============== =============== ===========
Instance                                Macro           Lower-left (um) Orientation
======================================= =============== =============== ===========
u_transform/u_transpose/g_macro[0]      fakeram7_64x256 (67.53, 113.83) R180
u_transform/u_transpose/g_macro[1]      fakeram7_64x256 (67.53, 1.10)   MY
u_deblock/u_engine/g_luma_line[0]       fakeram_256x128 (195.90, 76.63) R180
u_deblock/u_engine/g_luma_line[1]       fakeram_256x128 (220.61, 76.63) MX
u_deblock/u_engine/g_luma_line[2]       fakeram_256x128 (237.37, 76.63) R180
u_deblock/u_engine/g_luma_line[3]       fakeram_256x128 (262.03, 76.63) MX
u_deblock/u_engine/g_chroma_line[0]     fakeram_256x128 (278.79, 76.63) R180
u_deblock/u_engine/g_chroma_line[1]     fakeram_256x128 (303.46, 76.63) MX
u_deblock/u_engine/u_column             fakeram7_128x64 (230.93, 1.10)  R0
======================================= =============== =============== ===========

Clocks
------

``core_clk`` runs at 1.125 GHz (888.9 ps). ``axi_clk`` runs at 562.5 MHz and
is ``core_clk`` divided by 2, from the same source and edge-aligned. Every
path between the two clocks is timed in one ``core_clk`` period, so the SoC
must deliver ``axi_clk`` rising with every other ``core_clk`` edge at our
pins. Both enter at the south end of the west edge, where the SoC clock spine
drops in. There is no asynchronous crossing inside the block.

The port budgets count from the mean clock arrival at our registers, so the
SoC tree must treat each clock pin as a sink with the mean latency below and
bring its own boundary registers to the same arrival. The table gives the
late arrival (with the 1.05 derate of the SDC) at every register and latch
clock pin, the nine SRAM clock pins included, and at the registers that meet
a port. The last column is the early mean (0.95 derate). ``core_clk`` has
18,672 sinks (327 port registers) and ``axi_clk`` 106 (44).

======== ====== ======== =============== ============== ============== ==========
Clock    Corner Mean     Range, all      Mean, port     Range, port    Mean,
                (ps)     sinks (ps)      registers (ps) registers (ps) early (ps)
======== ====== ======== =============== ============== ============== ==========
core_clk SS     411.8    385.2 to 452.3  418.6          410.0 to 427.3 347.8
core_clk TT     309.4    290.1 to 350.5  312.1          306.1 to 320.2 262.4
core_clk FF     251.9    233.8 to 293.0  251.0          245.1 to 258.7 214.4
axi_clk  SS     402.5    395.1 to 429.5  403.2          395.1 to 408.3 346.4
axi_clk  TT     308.1    302.2 to 322.4  308.7          302.2 to 312.7 265.7
axi_clk  FF     254.0    248.9 to 262.1  254.5          248.9 to 257.8 219.5
======== ====== ======== =============== ============== ============== ==========

These were measured on the full-4 database with its SPEF (``6_final.odb``,
``6_final.spef``, functional SDC, one OpenROAD run a corner) by
``scripts/clock_latency.sh SS TT FF``. The SS maxima equal the routed figures
of full-4 (452.3 ps and 429.5 ps). The clock-tree figures in the Liberty
models (SS ``core_clk`` 333.0 to 422.2 ps) are taken without the BUFx4 driver
on the clock port, so the SoC should balance to this table instead.

Port timing
-----------

Every input port drives a register, or the enable of its interface's
registers, and every output comes from a register. The only logic on a port
path is the reset qualification of ready and valid. The table gives the
plan's budgets, counted from the mean clock arrival, and the worst slack that
we measured against them on the full-4 database with the same command as the
clock latency, setup at SS and hold at FF.

============================== ========= ======================== ======== =======
Ports                          Clock     External budget          Setup SS Hold FF
============================== ========= ======================== ======== =======
coef_*, blk_* in               core_clk  arrive 355 ps after      58.7 ps  11.4 ps
pred_*, rec_ready in           core_clk  arrive 445 ps after      25.2 ps  18.5 ps
out_ready in                   core_clk  arrive 355 ps after      66.2 ps  8.5 ps
s_axi_* in                     axi_clk   arrive 800 ps after      572.7 ps 13.0 ps
coef_ready, blk_ready out      core_clk  valid 400 ps before next 143.5 ps 59.7 ps
pred_ready, rec_* out          core_clk  valid 400 ps before next 154.4 ps 42.7 ps
out_* out                      core_clk  valid 400 ps before next 131.9 ps 63.5 ps
s_axi_* out                    axi_clk   valid 800 ps before next 650.9 ps 41.8 ps
============================== ========= ======================== ======== =======

Every port path meets its budget. The tightest setup is ``rec_ready`` into
the enable of a clock gate in the return port, and the outputs are limited by
the reset qualification. In ``func`` the scan ports take the ``coef_*``
budgets, and in ``shift`` every port has 3 ns against the 10 ns scan clock.
Inputs are characterized with a BUFx4 (LVT) driver and outputs with a 5 fF
load.

The Liberty views (``recon_ss.lib``, ``recon_tt.lib``, ``recon_ff.lib``) give
each port's timing at the port, counted from the clock at our clock pin, so
our insertion delay is inside every arc. A negative setup means that data may
arrive after the edge at the pin. The worst port of each interface at SS
(clock to output at 5 fF) is:

========== ================= ========== ================ ========== ================
Interface  Worst setup port  Setup (ps) Worst hold port  Hold (ps)  Clock to out (ps)
========== ================= ========== ================ ========== ================
coef_*     coef_data[45]     0.0        coef_data[28]    263.2      695.3 (coef_ready)
blk_*      blk_valid         -55.5      blk_data[22]     273.1      700.8 (blk_ready)
pred_*     pred_valid        -78.4      pred_valid       270.7      686.8 (pred_ready)
rec_*      rec_ready         -46.6      rec_ready        269.6      595.4 (rec_valid)
out_*      out_ready         -1.9       out_ready        243.3      713.1 (out_valid)
s_axi_*    s_axi_bready      -54.8      s_axi_araddr[9]  266.4      672.6 (s_axi_awready)
========== ================= ========== ================ ========== ================

The hold figures are large because our tree is inside them. They are met when
the SoC registers that drive our inputs are balanced to the mean arrival
above.

Constraints
-----------

The hand-off SDCs are the project SDCs as the timer reads them on the routed
database, one file for each mode and corner:

================== ====== ======
File               Mode   Corner
================== ====== ======
recon_func_ss.sdc  func   SS
recon_func_ff.sdc  func   FF
recon_shift_ss.sdc shift  SS
recon_shift_ff.sdc shift  FF
================== ====== ======

Every port delay counts from the clock arrival at one register clock pin of
its clock, the one nearest the mean arrival of that clock, and names that pin
with ``-reference_pin``. The header comment of each file lists its reference
pins. Because the pin is a register of the block, the delays follow our
clock tree instead of a fixed arrival, and the SDCs hold at every corner, SS
and FF each with its own file. The nearest register is picked at each corner
on its own, and on this database it is a different one at SS and at FF. With
the SS file the port slacks at FF are up to 3.3 ps off, so each corner must
be timed with its own file. The files need nothing outside the views.

``make views-readback`` times each file on the routed database at its corner
(with ``/opt/signoff`` hidden) and the project SDC in a separate run. The
worst setup and hold slack of each mode, and the setup and hold slack of
every port, agree within 0.1 ps.

The Liberty models have no internal registers, so the reference pins apply
only to the netlist with its SPEF.

Resets
------

``core_rst_n`` resets the ``core_clk`` domain and ``axi_rst_n`` the register
bank. Both are active low and may be asserted asynchronously. Each is
sampled by its own two-flop synchronizer (``u_core_reset``, ``u_axi_reset``)
when it falls and when it rises. The internal reset is active from the
second rising edge at which the port is sampled low until the second rising
edge at which it is sampled high. The SDC bounds each reset port by one
period of its clock and gives it no hold relation. Both clocks must run while
a reset is held, for at least four edges of its clock.

* At power-up, assert both resets with both clocks running, then release them
  in either order.
* While a domain's internal reset is active, its ready and valid outputs are
  0, so no port takes or offers a beat. A beat that moved on one of the two
  edges before the reset took effect is lost with the rest of the state.
* From the first edge after the core reset ends, ``coef_ready``,
  ``blk_ready`` and ``pred_ready`` may rise. A beat offered in that first
  cycle is accepted as soon as the block can take it. The upstream must
  restart its picture from the ``PICTURE`` beat, and no other block-info beat
  may be sent before it.
* ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` rise in the first
  ``axi_clk`` cycle after the AXI reset ends. An address and data held
  through the reset move on that first edge.
* A core reset alone abandons the picture in flight and clears the status,
  error flags and picture counter. The registers keep their values.
* An AXI reset alone returns the registers to their reset values. A picture
  already started completes with the configuration it sampled. A ``PICTURE``
  beat waits (``STATUS.CONFIG_WAIT``) until software has written a valid
  ``PIC_SIZE`` after the reset, and ``blk_ready`` may take at most two more
  beats before it falls.

Power and supply
----------------

The table gives the power of each case on the routed netlist with its
parasitics, from the bench's ``workload``, ``idle`` and ``partial`` (1080p60)
runs (full-7, ``make power-ratio``, the SLVT clock tree). The SRAMs are left
out of the measured figures, and their column is an estimate of 2 mW a macro
at full load scaled by chip-enable time, from a typical-only model. Share is
the cells' power against full load at the same corner. All other figures are
in mW.

========= ====== ===== ========= ===== ======= ===== ========= =====
Case      Corner Clock Registers Logic Leakage Cells Share     SRAM
========= ====== ===== ========= ===== ======= ===== ========= =====
Full load TT     16.42 5.06      5.16  0.49    27.12 100%      18.00
Full load SS     14.59 4.14      4.33  3.26    26.31 100%      18.00
Idle      TT     1.40  0.12      0.00  0.62    2.15  7.91%     0
Idle      SS     1.25  0.10      0.00  4.20    5.54  21.07%    0
1080p60   TT     4.21  1.00      0.94  0.53    6.67  24.61%    2.57
1080p60   SS     3.75  0.82      0.78  3.57    8.92  33.91%    2.57
========= ====== ===== ========= ===== ======= ===== ========= =====

The idle and 1080p60 limits (15% and 40%) are judged at TT. At SS leakage
makes up most of the idle figure.

The supply enters on 30 vertical M9 straps, 1.6 um wide, running y 1.07 to
160.66 um. VSS straps start at x = 2.28 um and VDD straps at x = 5.48 um,
each every 21.6 um, 15 of each. Inside, M8 straps of the same width and pitch
run east-west, and M7, M6 and M5 straps carry the supply down to the M1 and
M2 rails. The M9 obstruction of the LEF covers the straps, so the SoC must
join them end-on at the north and south edges, with its own M9 straps of the
same width on the same x positions.

The sign-off IR check of full-4 (static, 73.8 mW at 0.70 V with the SRAMs as
their Liberty states them, ideal supplies at every M9 pin shape) found the
worst drop at the column SRAM, 11.0 mV (1.57%) on VDD and 9.7 mV (1.39%) on
VSS. Of the 18.9 mV that 3% a rail gives at 0.63 V, that leaves the SoC grid
up to our pins 7.9 mV on VDD and 9.2 mV on VSS.

Scan and modes
--------------

In ``func`` the clocks run at 1.125 GHz and 562.5 MHz and ``scan_en`` must be
held at 0. In ``shift`` ``scan_en`` is 1 and both clock ports carry the
100 MHz scan clock. Every clock gate takes ``scan_en`` on its test enable, so
all gates are open in shift.

===== ====== ============ =====================================
Chain Flops  At scan_out  Clock
===== ====== ============ =====================================
0-3   2,346  as shifted   ``core_clk``
4-6   2,345  inverted     ``core_clk``
7     2,345  inverted     ``axi_clk`` then ``core_clk``, lockup
                          latch ``scan_lockup_7_0`` between
===== ====== ============ =====================================

The chains hold 18,764 scan flops (18,661 on ``core_clk`` and 103 on
``axi_clk``) from ``scan_in[i]`` to ``scan_out[i]``. A chain of odd length
arrives inverted, because the scan flop shifts its inverted input to QN. A
load takes 2,346 cycles (23.5 us at 100 MHz). The four reset synchronizer
flops and the SRAMs are not on the chains. The shift simulation passes all
eight chains on the routed netlist (full-4, ``make scan-sim``).

full-4 was stitched in placement order, in bands from south to north with
both chain ends at the west end near the scan ports. The flow now stitches
each chain again after the clock tree, so that the flops of one clock net
follow each other. Chain ends, lengths and the lockup latch stay, but the
order inside a chain changes, so test patterns must be generated from the
netlist that is handed over with the layout.

What was not checked or rests on an estimate
--------------------------------------------

* The SRAM views are typical only. Every SRAM arc at SS and FF is the typical
  figure derated by 10% either way, and the SRAM power is the 2 mW a macro
  estimate.
* The SRAMs are the kit's abstract macros, so nothing inside them is checked
  by DRC or LVS.
* DRC ran on 113 of the die's 561 windows and found one V1 corner-spacing
  marker. The other windows are unchecked.
* The platform's extraction rules hold one corner, so ``recon_ss.spef`` and
  ``recon_ff.spef`` are the same extraction. Every corner's figures here rest
  on it.
* There is no SDC for TT, because the reference registers were picked at SS
  and FF only.
* The power ratios are judged at TT on short windows of the bench (the
  1080p60 window is three CTU periods, not a frame).
* Timing is not signed off (setup -13.7 ps at SS, hold -2.0 ps at FF), and
  the insertion delay is 102 ps over the specification's 350 ps.
* The netlist of full-4 is proved equivalent to the synthesized netlist, but
  not yet to the RTL. Its synthesis predates the change that keeps a named
  flop for every RTL register, and 6,336 of 18,520 next states fail.
* The port slack above was measured in ``func`` only. The ``shift`` budgets
  rest on the sign-off run.
