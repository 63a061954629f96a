.. ---------------------------------------------------------------------------
.. run29_clean_signoff_12.rst    make signoff of release 1.2 from a clean checkout
.. ---------------------------------------------------------------------------

=====================================================
Run 29: make signoff of release 1.2, clean checkout
=====================================================

Commit 7a818c7 was cloned into a new folder beside the folder that holds
the locked limits, with an empty
build folder, and ``make signoff THREADS=8`` ran there. It ended with
"make signoff: every step passed" after 66 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 3 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 6 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pfb_lane: 32 passed; not applicable: frozen, levels
   PASS  lock         3 of 3 items passed, 1 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 76 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pfb_top: 33 passed; not applicable: frozen
   figures: ... power_mw=77.291 setup_slack_ns=0.29386 hold_slack_ns=0.11594
   make signoff: every step passed

The own checks of the same run printed the following.

.. code-block:: text

   PASS  supply taps   12 taps on TopMetal2: VDD 3 south 3 north, VSS 3 south
                       3 north, each at the die edge with no other net between
   scan shift: all 4 chains passed
   scan shift: all 20 chains passed
   scan exit: outputs equal to a normal reset over 4225 clk and 735 ring_clk
              cycles (16 of 16 seeds)
   reset skew: row split over lanes 0, 1 (old) and 2, 3 (new), rewritten
               before SCRUB_DONE, outputs equal over 5985 clk cycles
   xcheck: no unknown output in 62531 clk and 10875 ring_clk cycles
   em_check: PASS, worst ratio 0.404 (VSS Metal1 at 575.46, 918.29 um)
   em_check: PASS, worst ratio 0.411 (VDD Metal1 at 10.84, 1357.02 um)
   ir_total: PASS, every rail within 2.0% at 1.25 times the workload's power
   flat timing: pfb_top func slow_1p08V_125C setup worst slack 0.294 ns met
   flat timing: pfb_top func fast_1p32V_m40C hold  worst slack 0.043 ns met
   check_antenna: PASS, no antenna violation (lane and top, worst 198.5)

The rebuilt top DEF equals the work tree's of run 28, apart from comment and
date lines, and every figure equals run 28's. The record check compared 15
figures of the lane and 20 of the top with ``runs/signoff.csv`` and passed.
``make scan-exit-core-only`` is not part of ``make signoff`` and was not run
here.
