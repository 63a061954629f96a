.. ---------------------------------------------------------------------------
.. run70_release_22.rst    Release runs of release 2.2
.. ---------------------------------------------------------------------------

===================================
Run 70: release runs of release 2.2
===================================

The four configurations were run with ``--release``, each with its own
``--out`` under ``build/signoff_release``, one at a time at 8 threads, on
the working tree of commit 19d33a3 (the layouts and records of run 69).

.. code-block:: text

   SIGNOFF PASS pfb_lane: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS pfb_lane_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pfb_top: 33 passed; not applicable: frozen
   SIGNOFF PASS pfb_top_130: 31 passed; not applicable: frozen, rebuilt, faults

With ``--release`` the record check compares each run's figures with
``runs/signoff.csv``, which run 69 wrote for the top, and it passed.

Not checked
===========

The release bars of the sign-off command do not read the project's own
checks, so the top's failing EM check (run 68) is not among them.
