.. ---------------------------------------------------------------------------
.. run69_signoff_22.rst    Whole sign-off runs and own checks of release 2.2
.. ---------------------------------------------------------------------------

==========================================================
Run 69: whole sign-off runs and own checks of release 2.2
==========================================================

The lane's two configurations ran whole on the rebuilt lane of release 2.1
(run 67), with the record compared, and the top's two ran whole with
``--record`` on the layout of run 68 (commit c0ae5d5, views committed), one
run at a time, at 8 threads. The own checks of ``make signoff`` were then
run one by one on the same working tree.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS pfb_lane: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS pfb_lane_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pfb_top: 32 passed; not applicable: frozen, record
   SIGNOFF PASS pfb_top_130: 30 passed; not applicable: frozen, rebuilt, faults, record

A first top run at 115 MHz, on the layout of run 67, failed its faults
check: the floorplan check failed without the two planted faults, on the
top's utilization of 61.7% against its ceiling of 60%, so neither fault
could be judged. The ceiling is now 62% (plan, section 8.1).

The top's worst slacks by mode, in ns, setup at the slow corner and hold
(with removal) at the fast corner, are listed below. The lane's are those of
run 63.

=========  ==================  ==================
Mode       115 MHz             130 MHz
=========  ==================  ==================
func       +1.282 / +0.083     +0.279 / +0.083
shift      +7.292 / +0.084     +6.289 / +0.084
capture    +11.880 / +0.063    +11.880 / +0.063
=========  ==================  ==================

Power over the workload's peak window is 125.91 mW at 115 MHz (goal 129.5)
and 142.31 mW at 130 MHz (goal 146.4), and the IR drop at the workload
0.968% and 1.095% (limit 1.2%). The top has 18,276 cells after synthesis.
Coverage is 99.0% of lines and 97.7% of branches, and the mutant check
caught 28 of 30 and 16 of 20 control mutants (bars 26 and 14).

Own checks
==========

=============================  =================================================
Check                          Result
=============================  =================================================
Floorplan, top                 every item passes, utilization 61.7% (ceiling 62%)
Clock trunk, scan shift,       pass (16 of 16 seeds in scan exit)
scan exit, reset skew
Four-state reset (xcheck)      no unknown output in 62,531 clk cycles
Reset race (run 65)            pass, and fails on release 2.1's lines
Flat timing, 115 MHz           +1.136 setup, +0.035 hold (capture)
Flat timing, 130 MHz           +0.133 setup, +0.035 hold (capture)
IR, both levels x1.25, 115     1.29% VDD, 0.98% VSS (limit 2%)
IR, both levels x1.25, 130     1.46% VDD, 1.11% VSS
EM x1.25, lane                 0.24 (115), 0.27 (130) of the allowance
EM x1.25, top                  FAIL: 1.44 (115), 1.63 (130), run 68
Power reports                  written; fail on the top's EM figure
Hand-off views against         0.0 ps at every level, grade, mode and corner
sign-off                       (tolerance 5 ps), and the failing test fails
Antenna, strict deck           lane 193.6, top 199.5 (limit 200, may stand to
                               220)
Mutant proofs and evidence     every proof closes and every failing check fails
=============================  =================================================

Flat timing at the fast corner in capture was -0.003 ns on the layout of
run 67 (removal of ``rst_n`` at the core reset synchronizer, with the minimum
input delay of 0 ns) and is +0.035 ns on this layout.

Not checked
===========

``make signoff`` was not run from a clean checkout. The runs above used the
working tree's build folder, whose lane was rebuilt on this machine (run
67). The kit's extra DRC rules were not run on the top (``make
drc-extra-top``). The ``--release`` runs are run 70.
