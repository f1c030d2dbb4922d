Release 1.0 of recon
====================

Release 1.0 is commit 3926b57. The repository carries no tag for it. Its clean-checkout
``make signoff`` (run full-9, record in runs/full-9.rst) built the block
from the RTL with an empty build folder at 12 threads and gave the
README's figures. The hand-off views are the ones that run wrote to
``build/views/``, and they are rebuilt by the same command from that commit.

The block is signed off by the sign-off command at level ``recon`` in both
modes (``SIGNOFF PASS recon: 28 passed``). The clock tree misses the specification's insertion delay
and skew on ``core_clk`` (380.3 ps against 350 ps, 98.6 ps against 80 ps),
and that miss is the one row of the pending list. Because a row is pending,
``signoff run --release`` was not part of the run.

What was run for the release
----------------------------

* ``make signoff NUM_CORES=12 SIGNOFF_RECORD=1`` from a clean clone of
  3926b57: synthesis to detailed route, the sign-off extraction, the timing
  ECO and its route, finish, GDS, ``signoff run`` on the ECO database, the
  own checks (placed cells, gated flops and SLVT share, four-state reset,
  power ratios, scan shift, floorplan), ``make views`` with its read-back
  and the clock tree script on the sign-off extraction.
  The sign-off command gave SIGNOFF PASS. The step summary failed on two
  rows: the clock tree script, on the pending miss, and the sign-off step,
  because the script compared the whole verdict line with ``SIGNOFF PASS``.
  That match is fixed after the release commit (runs/full-9.rst).
* ``.ci/run`` on a clean clone of 3926b57 with an empty home folder:
  design, bench, coverage, mutants, case check, four-state, synthesis,
  floorplan, placement, floorplan check and ``signoff run --early``. It
  passed.

What was not run for the release
--------------------------------

* ``make regress`` (the 3840-wide and 1920 x 1080 pictures) and
  ``make formal`` were last run on the frozen RTL, which the release has
  not changed. They were not run again on 3926b57.
* ``signoff run --release``, because the pending list is not empty.
* DRC ran on the sign-off command's sampled windows only (113 of 561).
* The clock latency by corner and the port slack in the Integration of
  recon were measured on full-8. full-9 rebuilt the same database
  (same synthesized, placed and final netlists, same routed and filled databases, same GDS records except the dates), so they were not measured again.
* The SRAM macros were checked through their abstract views and
  typical-only timing models alone.

Changes after the release commit
--------------------------------

Later commits on main change documents and records, add
``make liberty-ports``, which prints the worst port of each interface from
a Liberty view, and fix the verdict match of ``make signoff``. None of them
changes the RTL, the constraints, the layout stages or the sign-off
configuration.

Release 1.1: not yet cut
------------------------

Release 1.1 is to carry the fourth clock tree. Its candidate database is
run full-10 (runs/full-10.rst), built from the RTL with an empty build folder
by the stages of ``make signoff`` run one by one. On the sign-off command's
SS extraction the clock tree script gives core_clk 322.4 ps of insertion and
67.9 ps of skew, and axi_clk 296.0 ps and 23.1 ps, within the
specification's 350 ps and 80 ps, and every own check passes. The sign-off
command gave ``SIGNOFF FAIL recon: 27 passed; failed: electrical``, on one
data pin 4 ps over the 320 ps slew limit at SS. Until that is fixed and a
clean-checkout ``make signoff`` gives SIGNOFF PASS, release 1.0 stands.

Not run for release 1.1: the fix of the slew pin, a clean-checkout ``make
signoff`` at 12 threads, ``make regress`` and ``make formal``.
