.. ---------------------------------------------------------------------------
.. run49_clean_signoff_14.rst    Release 1.4 rebuilt from a clean checkout
.. ---------------------------------------------------------------------------

=====================================================
Runs 49 and 50: clean rebuild and release runs of 1.4
=====================================================

Run 49 is ``make signoff THREADS=8`` in a fresh clone of commit 1b1d1f8
(release 1.4) with an empty build folder. It rebuilt the lane, release
1.3's top and the ECO of release 1.4 to GDS with their views, ran the
sign-off command's whole runs of the lane, of release 1.3's top and of the
ECO, the project's own checks on both tops, the tests of the fix and the
mutant proofs. Run 50 is ``signoff run --release`` of the lane and of the
ECO on run 49's build, each with its own output folder.

Run 49 took 201 minutes, of which about 25 went to the release runs of
run 50 side by side with its own checks and proofs, and ended with
``make signoff: every step passed``. Its sign-off runs gave:

.. code-block:: text

   SIGNOFF PASS pfb_lane: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS pfb_top: 33 passed; not applicable: frozen
   SIGNOFF PASS pfb_top_eco: 34 passed
   PASS  frozen       7 of 7 items passed, 255 s
   PASS  drc          3 of 3 items passed, 2851 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

The lane's, release 1.3's top's and the ECO's final DEFs are equal to the
working tree's (runs 37 and 48), so every figure of run 48 stands, and the
ECO's record check compared its figures with those that run 48 wrote.

Own checks on the ECO's layout in run 49:

.. code-block:: text

   build/pfb_top_eco/6_final.def: 0 failed, 0 missed
   check_clock_trunk: PASS, 0 faults
   scan shift: all 20 chains passed
   scan exit: outputs equal to a normal reset over 4225 clk and 735 ring_clk cycles (16 of 16 seeds)
   reset skew: row split over lanes 0, 1 (old) and 2, 3 (new), rewritten before SCRUB_DONE
   xcheck: no unknown output in 62531 clk and 10875 ring_clk cycles
   em_check: PASS, worst ratio 0.778 (VDD Metal1 at 3114.30, 1394.82 um)
   ir_total: PASS, every rail within 2.0% at 1.25 times the workload's power
   flat timing: func fast hold +0.040 ns, func slow setup +0.759 ns
   check_antenna: PASS, no antenna violation, worst metal ratio 196.2 (Metal3 193.0)

Run 50, the release runs:

.. code-block:: text

   SIGNOFF PASS pfb_lane: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS pfb_top_eco: 34 passed
         note: the kit's extra rules were not run: this is a release of over 10,000 cells

Both release runs accepted the two rows of ``signoff/pending`` that name the
project's own misses (``scan-exit-core-only``, ``row-write-scrub-off``),
which have no colon and so name no check of the command, and printed
nothing about them. At a release the second bench does not count: the ECO's
coverage (99.0% of lines, 97.7% of branches) and mutants (28 of 30, 17 of
20) come from the locked bench alone, and meet the bars. The kit's extra
rules ran in the ECO's whole runs (runs 48 and 49).
