.. ---------------------------------------------------------------------------
.. run42_renewed_bench.rst    Release 1.3's top with the renewed testbench
.. ---------------------------------------------------------------------------

====================================================
Run 42: release 1.3's top with the renewed testbench
====================================================

The locked copy of the testbench was renewed with the checks that runs 39
to 41 had added as a second bench of the top: a vote over every frame tag
in the mismatch run, one 128-frame energy window in the energy run and row
writes over the scrub window in the scrub run. ``tests/pfb_tb.sv`` now
equals the locked copy and holds them, the second bench of the top's
configuration is gone, and ``make row-write-scrub-off`` takes its copy from
``tests/pfb_tb.sv``.

Run 42 is a whole sign-off run of release 1.3's top (layouts of run 37,
commit 1fb98f8) with its own output folder, so that the counts are those of
a run with the file as the main bench.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        15 of 15 items passed, 164 s
   PASS  coverage     3 of 3 items passed, 330 s
   PASS  gatesim      22 of 22 items passed, 439 s
   PASS  mutants      2 of 2 items passed, 1097 s
         all pass 93.333 % (at least 85), 28 of 30 caught
         control pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pfb_top: 33 passed; not applicable: frozen

The counts are those that run 41 gave with the second bench: 28 of 30
drawn and 17 of 20 control mutants. The survivors are drawn mutants 17 and
19 and control mutants 102, 109 and 111, each answered as run 39 records.
Setup slack +0.743 ns, hold slack +0.103 ns and 126.22 mW over the window
are release 1.3's figures.
