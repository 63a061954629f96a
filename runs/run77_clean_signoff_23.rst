.. ---------------------------------------------------------------------------
.. run77_clean_signoff_23.rst    make signoff from a clean checkout, release 2.3
.. ---------------------------------------------------------------------------

=======================================================
Run 77: make signoff from a clean checkout, release 2.3
=======================================================

``make signoff THREADS=8`` ran on a fresh clone of commit 0f6ed75 with an
empty build folder, alone on the machine. It builds both levels from the RTL,
their hand-off views, the four sign-off runs and every own check.

.. code-block:: text

   SIGNOFF PASS pfb_lane: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS pfb_top: 33 passed; not applicable: frozen
   SIGNOFF PASS pfb_lane_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pfb_top_130: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff: every step passed
   make signoff rc=0 8151 s

The top's record check now applies and passed at both grades, against the
figures that run 76 wrote. The final DEFs of both levels, the lane's LEF and
the top's hand-off LEF are byte-equal to those of the working tree that run
76 judged, so the committed files rebuild release 2.3's layouts exactly at 8
threads. The top's worst slacks at 130 MHz are those of run 76 (+0.053 ns
setup, +0.114 ns hold, 142.22 mW).

Not checked
===========

``make drc-extra-top``, the ``--release`` runs and ``make
scan-exit-core-only`` are outside ``make signoff`` and were not run here.
