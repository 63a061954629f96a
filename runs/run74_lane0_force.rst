.. ---------------------------------------------------------------------------
.. run74_lane0_force.rst    Lane 0 forced out in the top's testbench
.. ---------------------------------------------------------------------------

===========================================
Run 74: lane 0 forced out in the testbench
===========================================

A one-line change of the lane map passed every test of ``make ci`` on commit
8ef10b3: in ``pfb_branch_map``, line 219, ``next_out_lane = 2'd1`` in place
of ``2'd0``, so that with no lane out a failed or forced lane 0 leaves lane 0
in service and takes lane 1 out. The interface (section 8, second lane failed
or forced) says that the lowest-numbered failed or forced lane leaves. The
change shows at the ports of ``pfb_top``: ``STATUS.LANE_OUT`` read over the
ring names lane 1, ``alarm_lane[0]`` rises (a forced lane that the map does
not take out raises its alarm), and a failed lane 0 would go on computing
primaries. No run of the testbench made lane 0 the first lane out: the
disable_force case of the pause run forced lanes 1 to 3 only, the rollover
run forces lane 2 and then lanes 1 and 2, and the vote run fails lane 0 only
after lane 3 is out. Top coverage showed it: the then-arm of
``if (candidates[0])`` at line 218 was never reached.

Change
======

Commit 857974d runs the disable_force case for lane 0 as well, first of the
four, with the same checks: after the ``LANE_FORCE`` write no count or alarm
moves, and in the next run ``STATUS.LANE_OUT[0]`` is set, ``STATUS`` reads
0x1 under mask 0x1DF (all bits but ``SCRUB_DONE`` and ``RUNNING``),
``ALARM`` reads 0 and the run is sent whole. No RTL changed.

Results
=======

Simulation without delays, testbench as built by ``tests/bench_sweep.sh``,
seed 1, on the working tree of commit 857974d:

- Release 2.2's RTL: ``make bench-sweep-top``, all twelve runs at the 32
  pairs of core and ring periods, 384 of 384 passed (220 s, 6 jobs).
- The RTL with the change above, pause run alone at the same 32 pairs: 32 of
  32 failed, each first with ``alarm alarm_lane[0] rose unexpectedly``,
  then ``STATUS.LANE_OUT[0] not set in the next run`` and ``ALARM`` reading
  0x10. At 8.695 ns:

.. code-block:: text

   ERROR 780157.292 ns: alarm alarm_lane[0] rose unexpectedly
   ERROR 811686.821 ns: LANE_FORCE of lane 0 after frame 20 was cut: STATUS.LANE_OUT[0] not set in the next run
   ERROR 819486.821 ns: LANE_FORCE of lane 0 after frame 20 was cut, next run: ALARM: register 04 reads 00000010, expected 00000000 under mask ffffffff

- The sign-off command, ``--only lock,design,bench,coverage,mutants`` on
  the top's 115 MHz configuration and ``--only design,bench`` on the 130 MHz
  one: every check passed. Top coverage 1,813 of 1,829 lines (99.125%) and
  751 of 768 branches (97.786%), against 1,811 (99.016%) and 750 (97.656%)
  on commit 8ef10b3 (the same command without mutants, run on a clone of
  that commit). Mutants 28 of 30 and control mutants 16 of 20 caught, as in
  run 69, survivors 16 and 19, and 100, 107, 109 and 110 (control); the
  mutants were not run on commit 8ef10b3 here. The bench took 47 s with 8
  jobs.

The lane map's other arms (lanes 1, 2 and 3 as the first lane out) were
already reached by the other three disable_force cases and the rollover
and vote runs. Two lanes failed or forced in the same frame with no lane
out, where the lowest-numbered must leave, is still not a case of the
testbench; it was not run.
