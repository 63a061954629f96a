.. ---------------------------------------------------------------------------
.. run64_release_21.rst    Release runs and own checks of release 2.1
.. ---------------------------------------------------------------------------

==========================================
Run 64: release runs and the own checks
==========================================

Release runs
============

``signoff run --release`` ran on each configuration with its own ``--out``
(``build/signoff_release/CONFIG``), on the working tree of commit 1a0772f,
after the whole runs of run 63, the lanes two at once with four threads each
and then the tops two at once with six. The release bars leave the kit's
extra DRC rules out of the top, which has over 10,000 cells.

.. code-block:: text

   SIGNOFF PASS pfb_lane: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS pfb_lane_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pfb_top: 33 passed; not applicable: frozen
   SIGNOFF PASS pfb_top_130: 31 passed; not applicable: frozen, rebuilt, faults

Own checks
==========

Every step of ``make signoff`` but the build and the four whole runs ran on
the working tree with ``THREADS=4``, against the whole runs of run 63.
Each passed.

==========================  ========  ==================================================
Step                        Time      Result
==========================  ========  ==================================================
check-lane-window           1 s       both configurations' windows match the trace
check-floorplan-lane, -top  2 s       pass; the top's GDS has no shape in the keep-out
test-check-floorplan-top    2 s       fails on a shape placed in the keep-out
check-clock-trunk-lane,     2 s       pass
-top
scan-shift-lane,            7 s       pass (netlists unchanged since run 54)
scan-shift
scan-exit                   147 s     16 of 16 seeds
reset-skew, xcheck          13 s      pass
em-lane, em-lane-130        12 s      worst 0.241 and 0.272 of the allowance
em-top, em-top-130          27 s      worst 0.795 and 0.899, Metal1 at (3097.5, 1417.5)
ir-total, ir-total-130      2 s       VDD 1.29% and 1.46%, VSS 0.98% and 1.11% at x1.25
flat-timing, -130           672 s     setup +1.136 and +0.133 ns, hold +0.001 ns
power-reports, -130         81 s      pass
check-views                 379 s     every figure within 0.05 ps, at both grades
test-check-views            1 s       fails on an SDC that sources a missing file
check-antenna-lane          348 s     worst ratio 193.6 (Metal3 189.7)
check-antenna-top           1242 s    worst ratio 200.0 (Metal3 153.3), as at 2.0
mutant-evidence             344 s     pass
test-mutant-evidence        95 s      pass
proof-mutants               821 s     every proof closes
test-proof-mutants          399 s     every failing check fails
==========================  ========  ==================================================

The flat timing of the top in capture holds with +0.001 ns at the fast
corner at both grades, on the removal of ``rst_n`` at the core reset
synchronizer, where sign-off reads +0.031 ns from another reference
register. Both take a minimum input delay of 0 ns where the tester holds its
inputs 5 ns (plan, section 7.4).

Not run
=======

``make signoff`` from a clean checkout with an empty build folder was not
run for release 2.1. Its build steps would lay out release 2.0's layouts
again (run 57 found them byte-equal), and the four whole runs with the top's
density rules take about 2.5 hours alone, which did not fit. The kit's extra
DRC rules were not run on the filled top.
