.. ---------------------------------------------------------------------------
.. run58_bench_any_ratio.rst    Top testbench at any clock ratio
.. ---------------------------------------------------------------------------

==============================================
Run 58: the top's testbench at any clock ratio
==============================================

The top's testbench (``tests/pfb_tb.sv``) now places its ring accesses from
the exact edge times of both clocks, and it moves a frame, not the ring,
where a write must land on a chosen core edge. The ``ring_clk`` period is a
plusarg (``+ring_period_ns``, 50.0 by default). Release 2.0's bench (commit
f2bead0) is the reference. No check was removed or loosened, every expected
value stands, and one check was added to the mismatch run.

``make bench-sweep-top`` builds the bench with Verilator as the sign-off
command builds it and starts all 12 runs of the top's design file at 32
pairs of periods, 6 runs at once (``SWEEP_JOBS``). It writes one line a run
to ``build/bench_sweep/summary.txt`` and fails when a run fails. The pairs
are every core period from 7.0 to 9.0 ns in steps of 0.1 ns and the other
periods of run 53 with ``ring_clk`` at 50 ns, and 8.695 and 7.692 ns with
``ring_clk`` at 45 and 55 ns. The target is not part of ``make signoff`` or
CI. The sweep used the RTL of ``rtl/``, unchanged since commit 79d6d2c.

Result
======

Every run passed at every pair of periods.

.. code-block:: text

   bench_sweep: 384 runs, 384 passed, 0 failed, 254 s

The target took 5 minutes with the build. The longest run
simulated 1.90 ms of the 2.5 ms watchdog (``row_write`` at 8.695 ns with
``ring_clk`` at 55 ns).

Release 2.0's bench, built the same way, was run over the 28 pairs with
``ring_clk`` at 50 ns, since it has no ring period plusarg. It failed 29 of
336 runs, at 16 of the 28 periods. Its first errors are of the kinds below,
each with the change that removes it.

=============================  =======================================  ======
First error                    Periods (ns)                             Change
=============================  =======================================  ======
``row_write``: row write       7.5, 7.519, 7.8, 8.2, 8.3, 8.4, 8.6      1
sweep, no ring_clk edge in 16
frames reached a free edge
``scrub``: no ring_clk edge    7.4, 7.407, 7.8, 8.2, 8.4, 8.6, 9.0      1
placed the write in 8 frames
``resets``: no response to     7.0, 7.45, 8.1, 8.3, 9.0                 3
read of register 12 or 16
``scrub``: SCRUB_COUNT 1       7.143                                    2
before the first scrub window
``row_write``: ECC_COUNT       7.143                                    2
rose by 18 in a frame,
expected 20
``scrub``: scrub passes ended  7.0                                      5
in the windows of frames 50
and 113, expected 64 apart
``scrub``: row faults placed   7.1, 7.2                                 6
too close to the cut
``rollover``: alarm            7.0                                      4
alarm_lane[1] rose
unexpectedly
=============================  =======================================  ======

At 7.143 and 7.0 ns the scrub run also gives the cut error after its first
one. At 7.2 ns all seven errors of the scrub run are the cut error, where
run 53 gives late reads as the cause.

Changes
=======

The changes to the testbench are listed below with the limits of run 53
that they remove.

======  ============================================================  ==========================
Change  Testbench now                                                 Removes
======  ============================================================  ==========================
1       Holds back the first sample of the frame after the one        Ring-edge search windows
        coming in, for less than a ring_clk cycle, so that the
        frame starts where a ring_clk edge lands a ``ROW_CTRL``
        write on the chosen edge of that frame. Every row write
        over the scrub window takes one frame, and the sweep of
        the ``row_write`` run takes its edges in order.
2       Runs both clocks from half periods in whole picoseconds and   The 0.2 ns guard before
        predicts every edge exactly. The ring_clk phase is moved by   timed reads
        1 ps where needed, so that the rising edges of the two
        clocks lie an odd number of picoseconds apart and never
        meet. No request is refused for its edge, and each one is
        checked to fall off the clk edges.
3       Ends the wait for a ring reset's release by comparing the     The strict comparison that
        time of the ring_clk edge, not the time after the drive       ends the wait one edge
        skew. Reset edges are moved off the real edges of both        early
        clocks, where they were moved off multiples of 25 ns and of
        the nominal half period.
4       Allows ``alarm_lane[1]`` from the start of the                The refused alarm before
        ``LANE_FORCE`` write and requires its rise after the          the write's response
        write's core edge.
5       Steps to just after each ring_clk edge while it waits for a   Reads once a frame that
        response, and sends a timed access from the edge at which     drift late (0.57 cycles a
        the last response ended. A read takes 17 ring_clk cycles to   frame at 7.0 ns, up to 80
        the next, not 18.                                             cycles)
6       Writes ``ROW_MASK_LO`` 240 edges before row 192 of the idle   Four accesses that do not
        pass and times the first ``ROW_CTRL`` write to land 4 edges   fit in one idle pass
        after the row, so that the four accesses fit in one pass of
        512 cycles, 72 ring_clk cycles at 7.0 ns.
7       Takes ``+ring_period_ns``. The reset lengths, the core        The fixed ring_clk period
        reset's random offset and the span of the ring reset sweep
        follow it.
======  ============================================================  ==========================

The failures that changes 5 and 6 remove were found by the sweep. With
change 5 a read every frame fits down to a core period of 17/128 of the
ring_clk period (6.64 ns at 50 ns), and the ring allows no faster. The
causes were traced with a copy of the testbench that printed each
placement, which is not committed. Changes 1 to 4 were first tried together
at 7.0 ns, where only the failures of changes 5 and 6 were left. The
changes were not tried one at a time at the other periods.

The margins at the extreme ratios were read from that copy. Reads between
the scrub windows land at most 7 edges after their target (80 before). The
row faults of an idle pass are placed at least 71 edges before their limit
at 7.0 ns with 50 ns and at 7.692 ns with 55 ns. A frame is held back by at
most 6 cycles.

Late pair of branch 48
======================

Release 2.0's bench reached the step back of the lane map
(``restore_rotation`` in ``pfb_branch_map.sv``, plan section 4.5) only by
chance, once, in the scrub run, where a core-reset cut left a faulty row
that mismatched in a late slot. With the new timing that mismatch came as
the input stopped, and lines 240 to 242 of the branch map were not reached
in a first sign-off run (1801 of 1822 lines, 750 of 769 branches).

The mismatch run now ends with a persistent fault on the duplicate of
branch 48 on lane 1, whose pair is compared after the next frame has begun.
Only lane 1 may lose votes, and it must lose at least 6 in eight frames of
arbitration. It lost 7 at every pair of periods of the sweep. A copy of the
RTL with ``restore_rotation`` held low and one with sign-off mutant 29
(``mismatch_frame[0]`` inverted in ``late_pair``) each fail the new check
with ``lane 1 lost 4 votes in eight frames of arbitration``. Release 2.0's
bench caught mutant 29 in the vote run, through the fault on branch 11,
whose freeze the mutant takes for a late pair in some frames and not in
others. A first try of the new case as a third upset in the vote run
changed those frames, and mutant 29 survived (27 of 30 in a second
sign-off run). With the case in the mismatch run, the vote run fails on
mutant 29 as before.

Release 1.3
===========

Release 1.3's RTL (commit 7a787e6, ``rtl/`` written to
``build/bench_sweep/release_1.3``) was run at 8.695 ns with
``RTL=build/bench_sweep/release_1.3 tests/bench_sweep.sh``. The
``row_write`` and ``scrub`` runs fail and the other 10 runs pass.

.. code-block:: text

   FAIL  8.695  50  [+test=row_write]  ERROR 548486.821 ns: row write 2 of 8 back to back, a fault in
         row 4 of lane 1, filter running, SCRUB_EN low: ROW_CTRL.GO still set 276 edges after the
         write, expected clear within 272
   FAIL  8.695  50  [+test=scrub +seed=4]  ERROR 1197562.811 ns: ROW_CTRL write for edge 113 of a frame,
         clearing row 0 of lane 0: ROW_CTRL.GO never cleared
   bench_sweep: 12 runs, 10 passed, 2 failed, 13 s

The errors of each run are counted below. Release 2.0's bench gives the
same errors on the same RTL at other times, and its scrub run also ends at
the watchdog.

==============  ======================  ======================
Run             Release 2.0's bench     Renewed bench
==============  ======================  ======================
``row_write``   6                       6
``scrub``       8                       8
==============  ======================  ======================

Sign-off figures
================

``signoff run signoff/pfb_top.toml --only bench,coverage,mutants --out
build/bench_signoff -v -j 4`` took 11 minutes and ended SIGNOFF PARTIAL
with its three checks passed. The figures equal release 2.0's (run 54).

=============================  ======================  ======================
Figure                         Release 2.0             Renewed bench
=============================  ======================  ======================
Bench items                    16 of 16                16 of 16
Lines covered                  1804 of 1822 (99.01%)   1804 of 1822 (99.01%)
Branches covered               751 of 769 (97.66%)     751 of 769 (97.66%)
Mutants, all                   28 of 30                28 of 30
Mutants, control               17 of 20                17 of 20
=============================  ======================  ======================

The survivors are the same (drawn 17 and 19, control 102, 109 and 111), each
mutant has the verdict of release 2.0's run, and the uncovered points are
the same. The 12 runs at 8.695 ns simulate 1,173,896 ``clk`` cycles in all,
2.4% fewer than release 2.0's bench (1,202,864). The ``row_write`` run is
5% longer and every other run shorter.

The simulator ran all 12 runs at 8.695 ns and the ``scrub``, ``row_write``,
``resets`` (seed 1) and ``rollover`` runs at 7.0 and 7.45 ns and at 7.692 ns
with ``ring_clk`` at 55 ns, in four states. All 24 passed, and the
``row_write`` run at 8.695 ns gave the same cycle count as Verilator.

Not checked
===========

The sign-off command's gate-level runs and the 130 MHz configuration's
bench check were not run (the sweep covers the runs at 7.692 ns in
Verilator). Nor were the lane's testbench, seeds other than the runs' own,
``ring_clk`` periods other than 45, 50 and 55 ns, and core periods below
7.0 ns, where a read every frame no longer fits the ring below 6.64 ns. The
README still lists run 53's weakness under Open.

Workload window
===============

The first whole run of the 130 MHz top with this testbench (run 63) failed
the specification's goal of 56 duplicates a frame with 55.96. The workload
run read ``DUP_COUNT`` by an untimed access after ``FRAME_COUNT``, and the
new access timing moved that read within its frame. The core's comparisons
end on almost every edge of a frame, so a read that lands a few edges later
at one end of the 28-frame window than at the other counts one or two
comparisons more or fewer. A trace of the comparisons at 7.692 ns shows no
comparison ending on edges 98 to 107 of any frame. The workload run now
reads ``DUP_COUNT`` by a timed read aimed at edge 98 of the frame three
frames on, at both ends, and notes the edge that each read took. Over the
whole sweep the reads took edges 98 to 104, and every workload run gave
56.00. The sweep passed 384 of 384 runs again (3 min 19 s, 12 jobs), and
the check of 55.5 to 56.5 is unchanged.

==========================  ==========================  =========================
Read of ``DUP_COUNT``       Figures over the sweep      Runs
==========================  ==========================  =========================
After ``FRAME_COUNT``       55.93 to 56.07              32 workload runs
Timed, edge 98 of a frame   56.00                       32 workload runs
==========================  ==========================  =========================
