.. ---------------------------------------------------------------------------
.. run57_clean_signoff_20.rst    make signoff of release 2.0 from a clean checkout
.. ---------------------------------------------------------------------------

=========================================================
Run 57: make signoff of release 2.0 from a clean checkout
=========================================================

A fresh clone of commit f168953 under ``/work``, with ``build`` a link to an
empty folder, ran ``make signoff THREADS=8``. It synthesized and laid out
both levels at 7.692 ns, wrote the hand-off views, ran the sign-off command
whole on the four configurations, every own check at each grade where it
reads a grade's run, and the mutant proofs with their failing checks and
side-by-side simulations.

Result
======

Every step passed in 2 hours 18 minutes (wall clock; the largest process
held 4.1 GB):

::

    SIGNOFF PASS pfb_lane: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS pfb_top: 33 passed; not applicable: frozen
    SIGNOFF PASS pfb_lane_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pfb_top_130: 31 passed; not applicable: frozen, rebuilt, faults
    make signoff: every step passed

The record check compared every run's main figures with those of run 54 and
passed. Both final DEFs equal the working tree's byte for byte, so the
figures of runs 54 and 55 hold for the rebuilt layouts.

Commit f2bead0 adds the row-write proofs (run 56) to the proofs that ``make
signoff`` runs, and documents. Its RTL, constraints, flow and sign-off
configurations equal f168953's. The proofs ran in run 56 and in CI, not in
this run.

Not checked
===========

The kit's extra DRC rules on the top (``make drc-extra-top``, run 55) and
the listed miss ``make scan-exit-core-only`` are outside ``make signoff``.
