place-6: column transform fenced during global placement
=========================================================

full-5 placed the frozen netlist (synthesis of 3802c29, outline 319.14 x
159.57 um) and reached the tree stage with -242.5 ps of setup after repair,
all of it in the column transform. With ideal clocks and placement
parasitics at SS the placement itself was far worse than full-4's:

====================================== ============ ============ ============
Figure (SS, ideal clocks)              full-4       full-5       place-6
====================================== ============ ============ ============
WNS                                    -202.2 ps    -556.7 ps    -84.1 ps
TNS                                    -3.4 ns      -21.2 ns     -1.3 ns
Failing column endpoints (worst)       --           118 (-556.2) 0
Column cells east of x = 68 um         6,277        6,825        45
x range of ``g_combine[3]``            49.5-70.0    1.8-318.8    19.0-66.1
Buffers added by the resize step       --           321          95
====================================== ============ ============ ============

The worst full-5 path crossed the die twice: from x 113 um to an AO21 at
x 311.6 um, back to x 110 um, out again to an XOR at x 305.6 um and back to
the flop at x 182.5 um, with long-wire buffers of 60 to 85 ps between the
hops::

   u_transform/u_column/g_combine[3].u_combine/_1476_/Y   AO21x1   311.6  56.7
   u_transform/u_column/g_combine[3].u_combine/_1599_/Y   XOR2x2   305.6   1.6
   u_transform/u_column/g_combine[3].even_slots[20]/D      SDFHx1   182.5  69.7

.. image:: place-6.png

Cause
-----

No net pulls the column transform east. The nets of the smeared combine unit
reach only the column transform itself, its sibling units, one
multiply-accumulate group, ``scan_en`` and the clock. After the first global
placement without IO pins every column unit was compact and west of 68 um.
The spread appeared in the timing- and routability-driven global placement,
which ran 19 inflate-and-revert rounds (13 for full-4) and ended without
reaching its target, on a die filled almost to the target density (the
minimum feasible density was 0.48 against 0.50). Units tied only weakly to
their neighbours then had no compact place to go. full-4 had the same defect
on two other combine units, off its critical paths.

Fix
---

``flow/column_fence.tcl`` (before global placement) puts every
``u_transform/u_column`` instance in a fence over stage 1, from 20 um east of
the core's west edge to the transposes, the full height. The 20 um strip
keeps room for the port registers and the dequantizer. A region alone did
nothing in global placement; it needs a group. ``flow/column_release.tcl``
removes the fence before detailed placement, because 31 cells added after
global placement (buffers, four tie cells and the lockup latch) lie inside it
without belonging to it, and legalization failed on them (DPL-0036). With the
fence released legalization moved no cell more than 18.3 um.

The trial ran global and detailed placement only, from full-5's floorplan and
first placement (27 and 6 minutes at 8 threads).

What is open
------------

- The new worst path is a row transform straggler of the same kind: an XOR
  of ``u_row/u_core/g_out[3].u_csa`` at x = 6.8 um on a path that otherwise
  runs at x 100 to 120 um. A stage 2 fence was not tried.
- Nothing holds the column transform in stage 1 after placement, so the
  repairs of later stages can still move its cells.
- The 20 um strip was not judged against the port budgets at this stage;
  full-6 and CI's floorplan check and early sign-off run do that.
