.. ---------------------------------------------------------------------------
.. run72_clean_signoff_22.rst    make signoff from a clean checkout of 2.2
.. ---------------------------------------------------------------------------

================================================
Run 72: make signoff from a clean checkout, 2.2
================================================

``make signoff THREADS=8`` ran in a fresh clone of commit b5a0a59 under
``/work``, with an empty build folder under ``/var/cache``, from 17:02 to
19:21 (139 minutes). Commit b5a0a59 holds release 2.2's design and layout scripts (commit
d35d16a) and the EM check's own solve of run 71; the later commits change
documents and one guard of that solve that the kit's cells never meet.

.. code-block:: text

   SIGNOFF PASS pfb_lane: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS pfb_top: 33 passed; not applicable: frozen
   SIGNOFF PASS pfb_lane_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pfb_top_130: 31 passed; not applicable: frozen, rebuilt, faults
   em_check: PASS, worst ratio 0.764 (VDD Metal1 at 32.40, 1357.02 um)
   em_check: PASS, worst ratio 0.864 (VDD Metal1 at 32.40, 1357.02 um)
   make signoff: every step passed

Both levels' final DEFs and the lane's abstract are byte-equal to those of
the working tree, from which runs 69 to 71 were made, and the sign-off runs
compared their figures with ``runs/signoff.csv``. All 38 steps passed,
and the EM checks gave the figures of run 71.

``make drc-extra-top`` ran on the working tree's filled GDS of release 2.2's
top beside it, at 4 threads: 862 rules of the kit's deck with its extra rules, no
marker, 989 s. As in every top run, the lanes and SRAMs are black boxes,
and density is judged by the main runs.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 989 s
   SIGNOFF PARTIAL pfb_top_drc (not signed off): 1 passed; not run: lock, design, ...

The four configurations were then run with ``--release`` on the working
tree of commit 785b6f4, each with its own ``--out`` under
``build/signoff_release``, one at a time at 8 threads, from 19:45 to 20:17.
Each compared its figures with ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS pfb_lane: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS pfb_lane_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pfb_top: 33 passed; not applicable: frozen
   SIGNOFF PASS pfb_top_130: 31 passed; not applicable: frozen, rebuilt, faults

Not checked
===========

The release runs were made on the working tree, not in the clean clone;
its layouts equal the clone's. The release bars of the sign-off command do
not read the project's own checks.
