.. ---------------------------------------------------------------------------
.. run19_release.rst    Release 1.0: release runs of both levels
.. ---------------------------------------------------------------------------

======================================
Run 19: release runs of both levels
======================================

Release 1.0 is commit 4cf5945. ``signoff run --release`` judged the lane and
then the top on the build of that commit, whose layouts are those of runs 11
and 13, and both ended SIGNOFF PASS with nothing open. Run 18 had rebuilt
the same commit from a clean checkout with an empty build folder, where
``make signoff`` passed every step in 54 minutes with the same figures.
Excerpt of the release printout:

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 76 s
   PASS  mutants      2 of 2 items passed, 76 s
   PASS  lvs          11 of 11 items passed, 269 s
   PASS  drc          3 of 3 items passed, 280 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pfb_lane: 32 passed; not applicable: frozen, levels

   PASS  gatesim      22 of 22 items passed, 285 s
   PASS  mutants      2 of 2 items passed, 519 s
   PASS  lvs          12 of 12 items passed, 639 s
   PASS  drc          3 of 3 items passed, 688 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pfb_top: 33 passed; not applicable: frozen

Both release runs left out the kit's extra DRC rules, as the command does
for a release of over 10,000 placed cells (the lane places 11,346 with its
fill and taps). The lane's whole runs 14 and 18 ran them and passed, and
run 20 ran them on the top.

The project's own checks passed on the same layouts in run 18: scan shift
through all 4 and 20 chains, the four-state reset check, floorplan and
capture registers, clock trunk at both levels, EM (0.404 and 0.482 of the
allowance), IR over both levels (0.67% VDD, 0.60% VSS at 1.25 times the
power), flat timing (+0.177 ns setup, +0.040 ns hold) and antennas (198.5
and 198.6 against 200). Later commits change only documents and run records.

Run 20 ran the kit's extra DRC rules on the top's GDS of the same layout,
from a copy of the top's configuration, outside the repository, that differs
only in ``[decks] extra_rules = true`` (``--only drc``). They passed in
33 minutes, with the lanes judged as black boxes, each of which passed the
extra rules in its own run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1987 s
         note: black boxes, not checked inside: pfb_lane (passed in build/signoff/pfb_lane/report.json)
