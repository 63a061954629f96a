.. ---------------------------------------------------------------------------
.. run30_release_12.rst    Release 1.2: release runs of both levels
.. ---------------------------------------------------------------------------

=============================================
Run 30: release runs of release 1.2
=============================================

Release 1.2 is commit 7a818c7. ``signoff run --release`` judged the lane and
then the top in the clean checkout of run 29, on its build, each with its
own output folder. Both ended SIGNOFF PASS with nothing open and nothing
left out.

.. code-block:: text

   SIGNOFF PASS pfb_lane: 32 passed; not applicable: frozen, levels
   PASS  lock         3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 830 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pfb_top: 33 passed; not applicable: frozen

The power goal of the top (84.5 mW) passed at 77.291 mW, and the lane's
power was 16.206 mW, both equal to runs 28 and 29. The top's DRC judged the
lanes as black boxes, which passed in the lane's own release run, and ran
the kit's main rules, since the top's configuration keeps the extra rules
off. Later commits change only documents and run records.
