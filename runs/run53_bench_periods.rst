.. ---------------------------------------------------------------------------
.. run53_bench_periods.rst    Top testbench at other core clock periods
.. ---------------------------------------------------------------------------

=============================================
Run 53: the top's testbench at other periods
=============================================

The locked top testbench was built with Verilator as the sign-off command
builds it (``tests/formal/bench_copy.sh``) against the RTL of commit 79d6d2c,
and each of its 12 runs was started with ``+period_ns`` at 8.695, 7.692,
7.6, 7.55, 7.519, 7.45, 7.407, 7.3, 7.2, 7.143 and 7.0 ns. ``ring_clk``
stays at 50 ns. Failing runs were traced with a copy of the testbench that
prints the design's scrub, row-write and ring events, which is not
committed.

Result
======

Every failure is a limit of the testbench. In each traced case the design
did what interface sections 6.2, 6.3 and 7 require, and the testbench placed
a ring access later than it assumed or not at all. No RTL change follows.

==========  ==========================  ==================================================
Period      Failing runs                Cause in the testbench
==========  ==========================  ==================================================
8.695       none
7.692       none
7.6, 7.55   none
7.519       ``row_write``               sweep of write edges 108 to 171 stalls
7.45        ``resets`` seeds 1 and 2    wait for the ring reset's release ends one edge
                                        early
7.407       ``scrub``                   placement of a row write in 8 frames fails
7.3         none
7.2         ``scrub``                   timed reads placed late
7.143       ``scrub``, ``row_write``    timed reads placed late
7.0         ``resets`` seeds 1 and 2,   as at 7.45 and 7.143; an alarm before the
            ``rollover``, ``scrub``     write's response is refused
==========  ==========================  ==================================================

Both grades' periods pass all 12 runs, as does the lane's testbench at
7.692 ns (11 runs). The sign-off command's bench check at 7.692 ns passed
16 of 16 items at the top and 14 of 14 at the lane (run 52's layouts, RTL
of commit 72df230).

7.519 ns: row-write sweep
-------------------------

``ERROR 903186.820 ns: row write sweep: no ring_clk edge in 16 frames
reached a free edge from 108 to 171 of a frame``, again at 1293236.820 ns
with ``SCRUB_EN`` low. A frame is 962.4 ns, 19.249 ring cycles, so four
frames are 76.994 ring cycles and the ring edges return to the same frame
offsets every four frames, drifting by 0.036 of a ``clk`` cycle. Over the 16
attempts they reached 39 of the 64 offsets, all of them already used after
63 writes. No ``GO`` or ``ECC_COUNT`` check had failed. The sweep assumes
that the ring phase moves by about 1.5 cycles a frame.

7.407 ns: row-write placement
-----------------------------

``ERROR 1091712.810 ns: ROW_CTRL write for edge 114 of a frame, a fault in
row 1 of lane 0: no ring_clk edge placed the write in 8 frames``, seven more
like it, and two counts that follow from the missing writes. One ring cycle
is 6.75 ``clk`` cycles and the phase moves by 0.257 cycles a frame, so the
candidate edges for target 146527 fell 4 or 5 cycles early or 2 or 3 late
in all 8 frames. With a search of 64 frames every write was placed, up to 28
frames late, and each gave the expected corrected count.

7.143 ns: timed reads
---------------------

The half period rounds to 3.572 ns, so 7 ``clk`` cycles are 50.008 ns and a
ring edge moves by 8 ps a cycle against ``clk``. The testbench refuses to
launch a request within 0.2 ns of a ``clk`` edge, so for about 50 ring
cycles (350 ``clk`` cycles) it cannot place a timed read.

- ``SCRUB_COUNT 1 before the first scrub window``: ``CTRL`` was written at
  cycle 81837, the pass ended at cycle 83059 in the second window after the
  write, as interface section 6.2 allows, and the read meant for cycle 82809
  was taken at 83179.
- ``scrub passes ended in the windows of frames 48 and 110, expected 64
  apart``: the design's passes ended at cycles 96966 and 105158, exactly
  8,192 cycles apart, and the reads were 292 and 496 cycles late.
- ``ECC_COUNT.corrected rose by 18 in a frame, expected 20``: the design
  gave 20 corrected words in every frame from 105 to 110. The two reads
  meant for cycles 160104 and 160232 were taken at 160436 and 160562, and
  the span between them cut through lane 3's row reads.

With the margin cut to 0.08 ns these messages are gone. At 7.143 ns other
reads are still placed late, so the testbench does not pass there with that
change alone.

7.45 and 7.0 ns: ring reset release
-----------------------------------

``no response to read of register 12`` (and 16). The ring reset's release
lands 0.1 ns after a ring edge (20 x 7.45 + 1 = 150 ns). The testbench's wait
``while ($realtime + RING_PERIOD_NS < release_at)`` then ends one edge early,
and the request's first byte arrives at the second edge after the pin, which
interface section 7 drops. The next byte is then taken as a header. With
0.01 ns added to that comparison both runs pass.

7.0 ns: rollover
----------------

``alarm alarm_lane[1] rose unexpectedly``: the ``LANE_FORCE`` write was done
at cycle 83359 and the alarm rose 15 ns after the response ended, before the
one ring edge that the testbench allows. The interface sets no earliest time
for the alarm.

Weaknesses of the locked testbench
==================================

The testbench places ring accesses at chosen core edges by searching ring
edges over a fixed number of frames, refuses a request within 0.2 ns of a
``clk`` edge, and ends its wait for a ring reset's release by a strict
comparison. At clock ratios where the ring phase drifts slowly against the
frame (7.519, 7.407, 7.143 ns) or a release lands just after a ring edge
(7.45, 7.0 ns), it fails on a design that meets the interface. Both grades'
periods are clear of these ratios. The README lists this as a weakness.

Not checked
===========

Other seeds than the runs' own, gate level and the sign-off command at the
failing periods, and a testbench change that passes at 7.143 and 7.407 ns.
The changed copies of the testbench served the diagnosis only.
