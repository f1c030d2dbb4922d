Micro-architecture of recon
===========================

The block is one flat level, ``recon``, in SystemVerilog. Each unit is a
module of its own file under ``rtl/``, with the shared types in
``recon_pkg``. This note gives the units, the streams between them and the
rules that every unit keeps. The external behaviour is in the interface
specification.

Units and files
---------------

====================== ============================== ==========================================
Unit                   Top module (file)              Contents
====================== ============================== ==========================================
Top                    ``recon``                      port registers, reset synchronizers, unit wiring
Port registers         ``recon_skid_in``,             two-entry skid buffers, reset-qualified ready and valid
                       ``recon_skid_out``
Register bank          ``recon_regbank``              AXI4-Lite slave on ``axi_clk``
Status                 ``recon_status``               sticky errors, picture counter, busy (``core_clk``)
Info decoder           ``recon_info_decoder``         block-info parsing, configuration sampling, command queues
Transform              ``recon_transform``            dequantizer, stage 1, transpose, stage 2
Reconstruction         ``recon_reconstruct``          residual plus prediction, return and deblocking copies
Deblocking             ``recon_deblock``              strip buffer, edge filters, line and column buffers, release and packing
Memory wrappers        ``recon_sram_line``,           one wrapper per macro type
                       ``recon_sram_transpose``,
                       ``recon_sram_column``
Clock gate             ``recon_clock_gate``           ICG cell of the kit
Reset synchronizer     ``recon_reset_sync``           two flops, both edges sampled
====================== ============================== ==========================================

Conventions
-----------

* Every unit has ``clk`` (the free-running ``core_clk``) and ``rst``, the
  synchronous active-high reset from ``recon_reset_sync``. Only control state
  is reset. Datapath registers are qualified by valid bits and have no reset.
* No flop has an asynchronous reset, because the kit's scan flops have no
  reset pin.
* Streams are valid/ready with the names ``<stream>_valid``,
  ``<stream>_ready`` and ``<stream>_data`` (or named fields). A beat moves on
  an edge where both are 1.
* Every SRAM input comes from a flop and every SRAM output goes straight into
  a flop. The macros register their read data, so read data is valid in the
  cycle after the access.
* Multiplier operands are held in registers behind a clock gate, never gated
  by AND logic in the data path.

Clock gating
------------

Each unit (info decoder, dequantizer, stage 1, transpose, stage 2,
reconstruction, deblocking, release) sits behind one ``recon_clock_gate``.
The gate's enable is a flop on the free-running clock:

``enable_q <= rst | cg_override | <upstream valid> | <unit busy>``

so the gate opens one cycle after work appears and no logic stands between
the flop and the gate. ``test_enable`` is ``scan_en``. Because the unit misses
the edge while its gate is closed, every handshake signal that leaves the
unit, ready towards its source and valid towards its sink, is ANDed with
``enable_q`` outside the unit, and ``<unit busy>`` is 1 whenever the unit
holds any state that must advance or any output beat. Registers with a load
enable inside the units get leaf gates from synthesis.

Internal streams
----------------

========================= =================== ================= ==========================================
Stream                    From                To                Beat
========================= =================== ================= ==========================================
``xf_tu``                 info decoder        transform         ``tu_cmd_t``, every TU in order
``rc_tu``                 info decoder        reconstruction    ``tu_cmd_t``, every TU in order
``dbk_cmd``               info decoder        deblocking        ``dbk_cmd_t``: PICTURE with the sampled
                                                                configuration, CTU, TU and EDGE (with
                                                                the slice offsets), in block-info order
``coef``                  coefficient port    transform         64-bit data and ``last``
``res``                   transform           reconstruction    ``res_data[127:0]``, eight signed 16-bit
                                                                residuals in the grouping of the
                                                                prediction beats, and ``res_last``; only
                                                                for coded TUs
``pred``                  prediction port     reconstruction    64-bit samples
``rec``                   reconstruction      return port       64-bit samples
``smp``                   reconstruction      deblocking        64-bit samples and ``smp_last`` (last beat
                                                                of the TU), same order as ``rec``
``out``                   deblocking          output port       ``out_data[63:0]``, ``out_pos`` (``out_pos_t``)
========================= =================== ================= ==========================================

The reconstruction hands a beat to ``rec`` and ``smp`` on the same edge, so
each waits for the other. The info decoder owns the command queues: ``xf_tu``
and ``rc_tu`` hold 4 entries and ``dbk_cmd`` 40, enough for two TU groups of
32x32 with their 16 edge commands each.

A group's edge commands come ahead of its TUs. The deblocking unit's command
reader writes them into a second neighbour table while the engine still runs
the group before. The group's first luma TU gives its position and size, and
the group loads once the engine is free, with the second table copied into
the engine's own. Its windows then start as soon as their strip rows hold
samples, so the strip and the sample queue drain without any beat that
follows the TU. The edge commands of the group after it wait until that load.

Status signals
--------------

``recon_info_decoder`` raises one-cycle pulses ``err_ctu_order``,
``err_blk_kind`` and ``picture_start``, and holds ``config_wait`` while a
PICTURE beat waits. ``recon_transform`` raises ``err_coef_last``.
``recon_deblock`` raises ``picture_done`` with the last output beat of a
picture and holds ``busy`` while it has work. ``recon_status`` keeps the
sticky error bits, ``pictures_done`` and ``STATUS.BUSY`` in the core domain,
and clears error bits on ``error_clear`` pulses from the register bank.
The register bank reads them directly, because the two clocks are
synchronous and every path between them is timed in one ``core_clk`` period.

Unit boundaries
---------------

``recon_transform`` and ``recon_deblock`` gate their own inner units, so
their boundary handshakes are valid on every edge of ``clk``:

.. code-block:: systemverilog

   module recon_transform (
     input  logic clk, rst, scan_en, cg_override,
     input  logic xf_tu_valid, output logic xf_tu_ready, input recon_pkg::tu_cmd_t xf_tu,
     input  logic coef_valid, output logic coef_ready, input logic [63:0] coef_data, input logic coef_last,
     output logic res_valid, input logic res_ready, output logic [127:0] res_data, output logic res_last,
     output logic err_coef_last, output logic busy);

   module recon_deblock (
     input  logic clk, rst, scan_en, cg_override,
     input  logic dbk_cmd_valid, output logic dbk_cmd_ready, input recon_pkg::dbk_cmd_t dbk_cmd,
     input  logic smp_valid, output logic smp_ready, input logic [63:0] smp_data, input logic smp_last,
     output logic out_valid, input logic out_ready, output logic [63:0] out_data,
     output recon_pkg::out_pos_t out_pos,
     output logic picture_done, output logic busy);

``recon_transform`` receives every TU command and emits residual beats only
for coded TUs. ``recon_deblock`` receives the commands of every picture, CTU,
TU and edge, and one ``smp`` beat stream per TU in command order.

Transform passes
----------------

Stage 1 (column pass) and stage 2 (row pass) are two instances of
``recon_butterfly_stage``. A pass issues one step a cycle from one of its two
input banks, and every register of the pipeline moves on the same enable, so
a stall at the output holds the whole pass.

====== ===========================================================
Step   Work
====== ===========================================================
P1     bank row select, operand registers
P2     products and 4-point core in carry-save form
P3     accumulate, core result into the even store, even part read
P4     butterfly add, sum and difference registered
P5     rounding shift and clip into the output register
====== ===========================================================

The add and the clip sit in separate cycles because the output register is
placed next to the transpose, away from the adders. The even part is read
from the store in P3, one cycle ahead of its add. A core step writes slot 0
in that same cycle, so its read takes the core result directly. Every other
store write comes at least two steps ahead of its reader, which holds while a
level-2 round takes two or more chunks (``LANES`` up to 7).

At 12 multipliers each group has three lanes, so a level-3 round of 16 inputs
has one input over five whole chunks. The last chunk of each even round also
starts the odd round after it. Lane 0 forms the odd round's input-0 product,
and lane 1 forms the even round's input 0 with the difference of the two
coefficients, so the chunk still sums to the even round's output. The
multiply-accumulate reduces lane 0's rows apart and keeps that pair. The
first step of the odd round adds its carry row in the product tree and its
sum row at the accumulate, so a 32-point column takes 2 + 6 + 22 = 30 steps
against 2 + 6 + 24 without the split. At 16 multipliers the split is off.

A difference band leaves one cycle after its sum band. The issue rule keeps
the next output step at least two cycles behind a difference step, so the
registered difference is still held when it is needed.

Two structures keep control fanout low:

* Each of the four multiplier groups has its own ``recon_xform_combine`` with
  its own copy of the P3 and P4 control (slot, DST, core step, 4-point
  output, mode). Synthesis keeps every module apart, so the copies survive.
* Each of the 32 bank rows has its own copy of the issue pointer, which
  selects its 16 bits. Each copy toggles its own value, so synthesis does not
  merge them.

The column pass also sends a registered tile flag (``out_vector[1:0]`` = 3)
with each band, so the transpose's write address select starts from a flop.
P5 adds one cycle to each pass and two cycles to the latency of every TU.

Deblocking line words
---------------------

The line word registers (512 bits of luma and 256 bits of chroma) load either
the read data of their macro or rows of the window. The window's line write
is decoded one cycle ahead into two luma half flags and four chroma quarter
flags. A read capture never meets a write of the same word, and it takes
priority, so the read flag selects the load data and the write flags only
enter the load enable of each half or quarter.
