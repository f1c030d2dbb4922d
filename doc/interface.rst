Interface of recon
==================

The block takes coefficients, block info and prediction samples from the
entropy and prediction partition on the west side, returns the unfiltered
reconstruction to the west, and sends deblocked samples east to the frame
writeback engine. Every stream is valid/ready: a beat moves on a rising edge
of ``core_clk`` at which both ``*_valid`` and ``*_ready`` are 1. Once a
sender raises valid it holds the beat and valid until the beat moves. The
register bank is an AXI4-Lite slave on ``axi_clk``.

All sample arithmetic follows the HEVC decoding process (ITU-T H.265,
clauses 8.6 and 8.7) for 8-bit 4:2:0 Main profile, with flat scaling lists.
SAO is not part of this block.

Ports
-----

============== ===== ====== ========== ==========================================
Port           Dir   Width  Clock      Use
============== ===== ====== ========== ==========================================
core_clk       in    1                 main clock, 1.125 GHz
axi_clk        in    1                 register bank clock, ``core_clk`` / 2, edge-aligned
core_rst_n     in    1      core_clk   core reset, active low, sampled (see Resets)
axi_rst_n      in    1      axi_clk    register bank reset, active low, sampled
coef_valid     in    1      core_clk   coefficient beat valid
coef_ready     out   1      core_clk   coefficient beat accepted
coef_data      in    64     core_clk   four signed 16-bit levels
coef_last      in    1      core_clk   last beat of a transform unit
blk_valid      in    1      core_clk   block-info beat valid
blk_ready      out   1      core_clk   block-info beat accepted
blk_data       in    32     core_clk   block-info beat
pred_valid     in    1      core_clk   prediction beat valid
pred_ready     out   1      core_clk   prediction beat accepted
pred_data      in    64     core_clk   eight 8-bit prediction samples
rec_valid      out   1      core_clk   reconstruction beat valid
rec_ready      in    1      core_clk   reconstruction beat accepted
rec_data       out   64     core_clk   eight 8-bit reconstructed samples
out_valid      out   1      core_clk   output beat valid
out_ready      in    1      core_clk   output beat accepted
out_data       out   64     core_clk   up to eight 8-bit filtered samples
out_pos        out   31     core_clk   position of the output beat
s_axi_awvalid  in    1      axi_clk    write address valid
s_axi_awready  out   1      axi_clk    write address accepted
s_axi_awaddr   in    12     axi_clk    write byte address
s_axi_wvalid   in    1      axi_clk    write data valid
s_axi_wready   out   1      axi_clk    write data accepted
s_axi_wdata    in    32     axi_clk    write data
s_axi_wstrb    in    4      axi_clk    write byte strobes
s_axi_bvalid   out   1      axi_clk    write response valid
s_axi_bready   in    1      axi_clk    write response accepted
s_axi_bresp    out   2      axi_clk    write response
s_axi_arvalid  in    1      axi_clk    read address valid
s_axi_arready  out   1      axi_clk    read address accepted
s_axi_araddr   in    12     axi_clk    read byte address
s_axi_rvalid   out   1      axi_clk    read data valid
s_axi_rready   in    1      axi_clk    read data accepted
s_axi_rdata    out   32     axi_clk    read data
s_axi_rresp    out   2      axi_clk    read response
scan_en        in    1                 scan shift enable, 0 in functional mode
scan_in        in    8                 scan chain inputs
scan_out       out   8                 scan chain outputs
============== ===== ====== ========== ==========================================

Every input port drives a register, or the enable of its interface's
registers, and every output port is driven by a register. The only logic on a
port path is the reset qualification of ready and valid outputs.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are sampled by a two-stage synchronizer on
their own clock, both when they fall and when they rise. Both clocks must run
while a reset is held, for at least four edges of its clock.

* The internal reset of a domain is active from the second rising edge of its
  clock at which its reset port is sampled low, until the second rising edge
  at which it is sampled high.
* Ready and valid outputs of a domain are 0 in every cycle in which its
  internal reset is active. They fall in the cycle after that second edge,
  so no port accepts or offers a beat on any later edge while the reset is
  active. A beat that moved on one of the two edges before the reset took
  effect is dropped with the rest of the state.
* From the first edge after the internal reset ends, the ports behave as
  after power-up. ``coef_ready``, ``blk_ready`` and ``pred_ready`` are 1 in
  the first cycle after the core reset ends, so a beat offered then moves on
  that edge. ``s_axi_awready`` and ``s_axi_wready`` rise in the first
  ``axi_clk`` cycle after the AXI reset ends only for an address and data
  held through the reset, and ``s_axi_arready`` only for a read address held
  through it. Otherwise they follow the rule in Where requests meet.

A core reset alone abandons the picture in flight: every queued beat,
command, line-buffer content and partial output is lost, ``STATUS.BUSY``
falls and the error flags and picture counter clear. The register bank keeps
its values. After the reset the block expects a ``PICTURE`` beat; the upstream
must restart the picture from its first beat.

An AXI reset alone returns ``CONTROL`` and ``PIC_SIZE`` to their reset values
and abandons an AXI transfer in progress. ``STATUS`` and ``ERROR`` are kept in
the core domain and keep their values. The core keeps running: a picture that has already
started keeps the configuration it sampled at its ``PICTURE`` beat and
completes normally. A ``PICTURE`` beat that arrives while the AXI domain is in
reset, or while ``PIC_SIZE`` is invalid (its reset value is), is held and does
not start its picture until the reset has ended and software has written a
valid size. Because ``blk_ready`` comes from a register, the port may take the
``PICTURE`` beat and at most two further block-info beats before
``blk_ready`` falls, and it stays low until the picture starts.

Block-info beats
----------------

``blk_data[31:28]`` gives the kind of the beat. Signed fields are two's
complement. Bits not listed are 0 and ignored.

PICTURE (kind 1) starts a picture. The block samples ``CONTROL`` and
``PIC_SIZE`` when it takes this beat from its port buffer. A ``PICTURE`` beat
that waits samples them when its picture starts. The picture keeps those
values to its last output beat, whatever software writes later.

======== ======================= ============================================
Bits     Field                   Meaning
======== ======================= ============================================
9:5      cr_qp_offset            ``pps_cr_qp_offset``, -12 to 12
4:0      cb_qp_offset            ``pps_cb_qp_offset``, -12 to 12
======== ======================= ============================================

The chroma offsets serve only the chroma deblocking QP. They are the picture
parameter set's offsets alone: slice-level chroma QP offsets never enter
them (ITU-T H.265, clause 8.7.2.5.5, variable cQpPicOffset).

SLICE (kind 2) gives the deblocking offsets of the slice that starts at the
next CTU. Every picture has a SLICE beat ahead of its first CTU beat.

======== ======================= ============================================
Bits     Field                   Meaning
======== ======================= ============================================
7:4      tc_offset_div2          ``slice_tc_offset_div2``, -6 to 6
3:0      beta_offset_div2        ``slice_beta_offset_div2``, -6 to 6
======== ======================= ============================================

CTU (kind 3) starts a 64x64 coding tree unit.

======== ======================= ============================================
Bits     Field                   Meaning
======== ======================= ============================================
13:8     ctu_y                   CTU row, 0 to 63
5:0      ctu_x                   CTU column, 0 to 59
======== ======================= ============================================

TU (kind 4) describes a transform unit of one component.

======== ======================= ============================================
Bits     Field                   Meaning
======== ======================= ============================================
27:26    component               0 luma, 1 Cb, 2 Cr
25:24    size                    log2 of the TU width minus 2 (0 for 4x4, 3 for 32x32)
23:20    x                       left edge in units of 4 samples of its component, within the CTU
19:16    y                       top edge in the same units
15:10    qp                      scaling QP of the component (Qp'Y, Qp'Cb or Qp'Cr), 0 to 51
9        dst                     4x4 luma intra block: DST in place of the DCT, ignored with transform_skip or bypass
8        transform_skip          4x4 block: transform skipped
7        bypass                  ``cu_transquant_bypass_flag``: levels are the residual
6        coded                   the TU has coefficient beats
======== ======================= ============================================

EDGE (kind 5) gives the deblocking data of one 8x8 luma block.

======== ======================= ============================================
Bits     Field                   Meaning
======== ======================= ============================================
27:25    x8                      block column within the CTU, 0 to 7
24:22    y8                      block row within the CTU, 0 to 7
21:20    bs_left_upper           strength of the left edge, rows 0 to 3
19:18    bs_left_lower           strength of the left edge, rows 4 to 7
17:16    bs_top_left             strength of the top edge, columns 0 to 3
15:14    bs_top_right            strength of the top edge, columns 4 to 7
13:8     qp_y                    QpY of the block, 0 to 51
7        no_filter               samples of this block are never modified (PCM with the loop filter off, or bypass)
======== ======================= ============================================

Boundary strength (0, 1 or 2) is computed upstream and already holds the
picture, slice and tile edge rules, so an edge that must not be filtered
comes with strength 0. The left edge of a block in picture column 0 and the
top edge of a block in picture row 0 always carry strength 0.

Beat order
^^^^^^^^^^

The upstream keeps this order, so that no unit waits on a beat queued behind
one that it must consume first.

#. A picture is ``PICTURE``, ``SLICE``, then its CTUs. A ``SLICE`` beat may
   also stand before any later ``CTU`` beat.
#. CTUs arrive in picture raster order, also in a picture with tiles: the
   upstream switches tiles at each CTU row through the entry points. A CTU
   beat whose address is not the next in raster order sets
   ``ERROR.CTU_ORDER``, and the CTU is processed as the next one in raster
   order.
#. Inside a CTU the TUs come in decoding order, in TU groups. A group is a
   luma TU of 8x8 or larger followed by its Cb and Cr TUs of half the size,
   or four 4x4 luma TUs in z-order followed by a 4x4 Cb and a 4x4 Cr TU that
   cover the same 8x8 luma area.
#. The ``EDGE`` beats of the 8x8 blocks that a group covers come ahead of the
   group's first TU beat, in raster order within the group.
#. Every 8x8 luma block inside the picture is covered by exactly one group,
   and nothing outside the picture is sent.

A 64x64 CU with 32x32 TUs is four groups, twelve TUs. A CTU of 4x4 TUs is 64
groups, 384 TUs.

An unknown kind sets ``ERROR.BLK_KIND`` and the beat is dropped.

Coefficient beats
-----------------

A TU with ``coded`` set sends N*N/4 beats, column by column. Beat k of an NxN
TU holds column ``k / (N/4)``, rows ``4*(k mod (N/4))`` to that row plus 3.
Lane i (``coef_data[16i+15:16i]``) is the level at row ``4*(k mod (N/4)) + i``.
``coef_last`` is 1 on the last beat of each TU and 0 on the others. A
mismatch sets ``ERROR.COEF_LAST``; the beat count of the TU descriptor wins.
A TU with ``coded`` clear sends no beats and has a residual of 0.

With ``bypass`` set, the levels are the residual. Otherwise they are scaled
with the flat scaling factor 16 (clause 8.6.4.2), transformed in two stages
with the intermediate clip to 16 bits (clause 8.6.4.2), with the 4x4 DST for
``dst`` and the shift-only path for ``transform_skip``, and rounded by 12 bits
to the residual.

Prediction and reconstruction beats
-----------------------------------

Every TU, coded or not, sends N*N/8 prediction beats in raster order. For N of
8 or more, beat k holds row ``k / (N/8)``, columns ``8*(k mod (N/8))`` to that
column plus 7, with lane i (``pred_data[8i+7:8i]``) at column offset i. A 4x4
TU sends two beats: beat k holds row 2k in lanes 0 to 3 and row 2k+1 in lanes
4 to 7.

``rec_*`` returns the reconstruction, ``Clip1(pred + residual)``, in exactly
the order and grouping of the prediction beats. The return runs ahead of the
filter, but each return beat leaves on the same edge as its copy into the
deblocking unit's sample queue, so ``rec_valid`` stays low while that queue is
full. The queue drains as the filter's windows release strip rows. Because a
group's ``EDGE`` beats come ahead of its TUs, its windows run as its samples
arrive. A 16x16 or larger TU at the right picture edge waits longest, for the
edge window.

With ``out_ready`` high, a return beat that is owed (its prediction beat and
its TU's block-info beat have moved, and every earlier return beat has left)
waits at most 64 cycles inside a picture. That is, ``rec_valid`` rises at most
64 cycles after a beat is owed, plus one cycle for every cycle in which
``out_ready`` is low. The TUs of a picture's first group can also wait until
the previous picture's last output beat has left, and at most 64 cycles after
it. The bound holds for TUs without coefficients. A coded TU's return also
waits for its residual, whose latency the plan gives by TU size. The rates in
the plan are measured with these waits included.

No beat after a TU is needed for its return. The upstream may therefore hold
every later beat until a TU has returned, as intra prediction does, and the
bound still holds.

Output beats
------------

Each output beat carries samples of one line of one component. Lanes 0 to
count-1 of ``out_data`` hold the samples from ``x`` onwards, lane i at
``out_data[8i+7:8i]``. The other lanes are 0.

======== ======================= ============================================
Bits     Field                   Meaning
======== ======================= ============================================
30       last                    last beat of the picture
29:28    component               0 luma, 1 Cb, 2 Cr
27:16    y                       line, in samples of the component
15:4     x                       first valid sample, in samples of the component
3:0      count                   valid samples, 1 to 8
======== ======================= ============================================

Every sample of the picture leaves exactly once, and nothing outside the
picture leaves.

Output order
^^^^^^^^^^^^

The deblocking filter works on windows. The window of the 8x8 luma block at
picture position (x, y) covers luma columns x-4 to x+3 and rows y-4 to y+3,
and the window of its chroma blocks covers chroma columns x/2-2 to x/2+1 and
rows y/2-2 to y/2+1. When a window has run, the samples that it covers are
final and leave. The last four luma lines and two chroma lines of each block
row wait for the block row below, and the last four luma columns and two
chroma columns of each block wait for the block to their right.

#. For each TU group in order: the luma windows of its 8x8 blocks in raster
   order, then the Cb windows, then the Cr windows, in the same order.
#. A window whose block touches the right picture edge (x + 8 = W, the
   picture width) is followed at once by an edge window at x = W of the same
   component, which covers only columns W-4 to W-1 (chroma W/2-2 to W/2-1)
   and has no vertical edge.
#. A window sends one beat per line, top to bottom, of its columns inside the
   picture: 8 luma samples, 4 at the picture's left and right edges; 4 chroma
   samples, 2 at the edges. Lines above the picture are skipped.
#. After the last CTU, the pending lines leave: luma lines H-4 to H-1, then Cb
   lines H/2-2 and H/2-1, then Cr lines H/2-2 and H/2-1. Each line is sent
   left to right in window columns (luma x-4 to x+3 for x = 0, 8, ... W,
   chroma x/2-2 to x/2+1), clipped to the picture. The very last beat has
   ``last`` set.

With deblocking disabled the order and packing are the same, and the samples
are the reconstruction.

Deblocking
----------

Edges on the 8x8 luma grid are filtered as in clause 8.7.2: every vertical
edge of the picture first, then every horizontal edge on the vertically
filtered samples. The window order gives the same result, because a vertical
edge changes at most three samples on each side and reads four, and windows
are shifted by four samples.

* Luma: ``QpL = (QpQ + QpP + 1) >> 1``; beta from Table 8-11 at
  ``Clip3(0, 51, QpL + 2*beta_offset_div2)``; tc at
  ``Clip3(0, 53, QpL + 2*(bS-1) + 2*tc_offset_div2)``; strong, normal and
  no filtering per 4-line segment, as in clauses 8.7.2.5.3 and 8.7.2.5.6.
* Chroma, on the 8x8 chroma grid where bS is 2: ``QpC`` from Table 8-10 at
  ``((QpQ + QpP + 1) >> 1) + cQpPicOffset``; tc at
  ``Clip3(0, 53, QpC + 2 + 2*tc_offset_div2)``. A chroma line uses the
  strength of the luma segment that it lies in (two chroma lines a segment).
* The offsets are those of the slice that holds the Q block. A block with
  ``no_filter`` keeps its samples; the other side of its edges is still
  filtered.
* ``CONTROL.DEBLOCK_DISABLE`` turns off every edge of the picture.

Registers
---------

Addresses are byte addresses of 32-bit registers. Byte strobes are honoured
on RW registers. Bits that no field names read 0, and writes to them are
ignored. A read of an unmapped address returns 0 with SLVERR; a write
to an unmapped or read-only address changes nothing and answers SLVERR.

======= ============ ====== ======== ===========================================
Address Name         Access Reset    Fields
======= ============ ====== ======== ===========================================
0x000   CONTROL      RW     0        [0] DEBLOCK_DISABLE, [1] CLOCK_GATE_OVERRIDE
0x004   PIC_SIZE     RW     0        [6:0] WIDTH_CTU, [10:8] LAST_COL_W8,
                                     [22:16] HEIGHT_CTU, [26:24] LAST_ROW_H8
0x008   STATUS       RO     0        [0] BUSY, [1] CONFIG_WAIT, [31:16] PICTURES_DONE
0x00C   ERROR        W1C    0        [0] CTU_ORDER, [1] COEF_LAST, [2] BLK_KIND
0x010   VERSION      RO     0x10000  [31:16] major, [15:0] minor
======= ============ ====== ======== ===========================================

* ``PIC_SIZE``: the picture is WIDTH_CTU CTUs wide; the last CTU column is
  8*(LAST_COL_W8+1) luma samples wide, so W = 64*(WIDTH_CTU-1) +
  8*(LAST_COL_W8+1). Height alike. A size is valid when WIDTH_CTU is 1 to 60
  and HEIGHT_CTU is 1 to 64. 1920x1080 is WIDTH_CTU 30, LAST_COL_W8 7,
  HEIGHT_CTU 17, LAST_ROW_H8 6.
* ``CONTROL.CLOCK_GATE_OVERRIDE`` holds every unit clock gate open. It changes
  no result.
* ``STATUS.BUSY`` is 1 from the start of a picture (its ``PICTURE`` beat
  taken with a valid configuration) until the last output beat of that
  picture has moved. ``CONFIG_WAIT`` is 1 while a
  ``PICTURE`` beat waits for a valid size or for the AXI reset to end.
  ``PICTURES_DONE`` counts completed pictures and wraps.
* ``ERROR`` bits are sticky. An error bit is set when the block takes the
  offending beat from its port buffer, in order behind the beats before it
  on that port. Writing 1 to a bit clears it, and an error in the same cycle
  wins.

Where requests meet
^^^^^^^^^^^^^^^^^^^

* A register write during a picture takes effect at the next ``PICTURE``
  beat. The register bank updates a register on the edge that raises
  ``s_axi_bvalid``, and a picture sees the write if the block takes its
  ``PICTURE`` beat from the port buffer on a later edge. The block takes the
  beat one ``core_clk`` edge after it moves, or two when the info decoder's
  clock gate was closed. A picture therefore sees the write if its
  ``PICTURE`` beat moves on or after the edge that raises ``s_axi_bvalid``,
  and not if the beat moves on or before the edge on which the write's
  address and data move. In the ``core_clk`` cycle between, it can see
  either. A ``PICTURE`` beat that waits in the port buffer behind earlier
  beats is taken later, so it can also see a write whose address and data
  moved after it. Every picture sees one whole write, and a write answered
  before its ``PICTURE`` beat moves is always seen.
* Back-to-back pictures may differ in size and deblocking setting: the tail
  of one picture and the head of the next each keep their own.
* Reads and writes are independent channels; their order against each other
  is free. One write and one read are outstanding at most.
* ``s_axi_awready`` and ``s_axi_wready`` are one registered signal. It rises
  in the cycle after both ``s_axi_awvalid`` and ``s_axi_wvalid`` are seen with
  no write in progress, so address and data always move on the same edge. An
  address and data held through an AXI reset move on the first edge after the
  reset ends. ``s_axi_arready`` behaves alike for reads.
* ``s_axi_bresp`` and ``s_axi_rresp`` are OKAY after an AXI reset.
  ``s_axi_bresp`` changes only on the edge that raises ``s_axi_bvalid``, and
  ``s_axi_rresp`` and ``s_axi_rdata`` only on the edge that raises
  ``s_axi_rvalid``.
* Address bits [1:0] are ignored. Byte strobes apply to ``CONTROL``,
  ``PIC_SIZE`` and, for the clearing bits, ``ERROR`` (lane 0).
* ``STATUS`` and ``ERROR`` are registered in the core domain, so a read shows
  an event from two ``core_clk`` cycles after it. A read returns them as they
  stand after the ``core_clk`` edge before the one that raises
  ``s_axi_rvalid``.
* Block-info beats other than ``PICTURE`` must not be sent between a core
  reset and the next ``PICTURE`` beat.
* The line, column and transpose memories are single-port. Each has one
  owner unit, and the order of its accesses is fixed by that unit, so no
  request meets another on a memory port.

Latency and rate
----------------

The block sustains one CTU every 6,400 cycles or better for any TU mix at
``MULTS_PER_STAGE`` = 16, with every input valid and every output ready.
The latency from the last coefficient beat of a TU to its last return beat is
given by TU size in the plan, as measured by the testbench.
