.. ---------------------------------------------------------------------------
.. run23_clean_signoff_eco.rst    make signoff with the ECO from a clean checkout
.. ---------------------------------------------------------------------------

============================================================
Run 23: make signoff with the supply tap ECO, clean checkout
============================================================

Commit 19be278 was cloned into a new folder whose build folder was empty,
and ``make signoff THREADS=8`` ran every step. It rebuilt the lane and
release 1.0's top from the RTL to GDS, ran the supply tap ECO on that top,
wrote the hand-off views of all three layouts, ran the sign-off command on
the lane, on release 1.0's top and on the ECO's configuration, and then the
project's own checks and power reports of both releases. The run took 128
minutes and ended ``make signoff: every step passed``.

=======================================  ==========  =======================
Part                                     Minutes     Verdict
=======================================  ==========  =======================
Lane and top to GDS, ECO, views          4           built
Sign-off, lane                           11          PASS, 31 checks
Sign-off, release 1.0 top                17          PASS, 32 checks
Own checks and power reports, 1.0        30          every check passed
Sign-off, ECO (extra DRC rules on)       45          PASS, 33 checks
Own checks and power reports, 1.1        21          every check passed
=======================================  ==========  =======================

The clone sat outside the folder beside the repository that holds the
locked limits, so the lock check found no locked files to compare and
printed N/A at all three levels. It was then run alone from the work tree
at the same commit with ``--only lock`` and its own output folder, and
passed at each level (2, 2 and 1 items). With it, the counts are those of
runs 18 and 21: 32 checks at the lane, 33 at the top and 34 for the ECO.

Sign-off
========

Excerpt of the printout:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pfb_lane: 31 passed; not applicable: lock, frozen, levels

   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pfb_top: 32 passed; not applicable: lock, frozen

   PASS  frozen       20 of 20 items passed, 290 s
   PASS  lvs          12 of 12 items passed, 866 s
   PASS  drc          3 of 3 items passed, 2604 s
         note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 81 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pfb_top_eco: 33 passed; not applicable: lock

The ECO's DRC ran the kit's 862 main and extra rules with the lanes and
SRAMs as black boxes. Its frozen check against the rebuilt release 1.0 DEF
gave the figures of run 21: 0 cells added, removed, resized or moved, and 2
nets rerouted (VDD and VSS). Every recorded figure lies within 2% of
``runs/signoff.csv`` at each level, and the figures themselves are equal to
those of runs 18 and 21:

=====================================  ==================  ==================
Figure                                 Lane                Top, 1.0 and 1.1
=====================================  ==================  ==================
Setup slack, slow corner               +0.871 ns           +0.177 ns
Hold slack, fast corner                +0.043 ns           +0.109 ns
Power at the workload                  16.21 mW            99.51 mW
Wire length                            854,908 um          2,555,726 um
Cells of synthesis                     8,187               18,096
=====================================  ==================  ==================

The rebuilt DEFs of the lane, release 1.0's top and the ECO's top equal the
work tree's ones line for line, apart from their date lines, and so do the
ECO's power sources. The committed LEF and Liberty views equal the ones just
built (``rebuilt`` passed at each level).

Own checks
==========

The own checks of each release are listed below. Every check that ran passed.

=====================================  ===========================  ===========================
Check                                  Release 1.0                  Release 1.1 (ECO)
=====================================  ===========================  ===========================
Floorplan and scan targets             lane and top, 0 failed       top with tap rule, 0 failed
Scan shift                             4 lane chains, 20 top        20 top chains
Strict antenna deck, worst ratio       198.5 lane, 198.6 top        198.6 top
IR over both levels at x1.25           0.670% VDD, 0.598% VSS       0.793% VDD, 0.621% VSS
EM worst, of the allowance             0.404 lane, 0.482 top        0.563 top
Clock trunk, four-state reset          pass, pass                   not run
Flat timing, setup and hold            +0.177 / +0.040 ns           not run
=====================================  ===========================  ===========================

The clock trunk check, the four-state reset check and flat timing were
not run on the ECO, whose netlist, clock tree and layers below TopMetal2
the frozen check found unchanged. The tap rule listed all twelve taps at
the die edge, at the places and sizes of run 21, and the ECO's power
reports are equal to run 21's file for file.

Not checked
===========

The density rules were not run at either release, since no flow step
inserts metal fill. The lanes and SRAMs were black boxes in the top's DRC
and LVS.
