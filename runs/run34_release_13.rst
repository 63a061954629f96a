.. ---------------------------------------------------------------------------
.. run34_release_13.rst    Release runs of release 1.3
.. ---------------------------------------------------------------------------

================================
Run 34: release runs of 1.3
================================

Run 34 is ``signoff run signoff/pfb_lane.toml --release`` and then
``signoff run signoff/pfb_top.toml --release`` in the clean clone of run 35,
checked out at commit 7a787e6 (release 1.3), on the layouts that run 35
rebuilt from an empty build folder. Both ended SIGNOFF PASS with nothing
open, the record check comparing every figure with those of runs 33 (lane)
and 37 (top).

.. code-block:: text

   PASS  record       15 of 15 items passed
   SIGNOFF PASS pfb_lane: 32 passed; not applicable: frozen, levels
   PASS  rebuilt      3 of 3 items passed
   PASS  drc          3 of 3 items passed, 937 s
         note: black boxes, not checked inside: pfb_lane (passed in .../signoff/pfb_lane/report.json)
         note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   PASS  goals        5 of 5 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS pfb_top: 33 passed; not applicable: frozen

The top's figures are those of runs 35 and 37: 126.22 mW over the peak
window, setup +0.743 ns, hold +0.103 ns. The release DRC ran the kit's main
rules; the extra rules are run 36.

In the same clone, ``make scan-exit-core-only``, the listed miss, failed on
3 of its 16 seeds (5, 11 and 14): after scan with the core reset alone the
ring controller stays in its shifted state. ``make scan-exit``, with both
resets as the interface requires, passed all 16 in run 35.
