.. ---------------------------------------------------------------------------
.. run66_fault_tests.rst    Testbench cases for five top faults of release 2.1
.. ---------------------------------------------------------------------------

=====================================================
Run 66: testbench cases for the faults of release 2.1
=====================================================

Six cases were added to the top's testbench, one for each fault that a
simulation without delays can show: a ``GOLD_DATA`` write beside a pending
scrubber write-back, energy windows short against the group delay, a shorter
energy window written while the filter runs, a disable that cuts a frame (two
cases) and a ``ROW_CTRL`` write that changes ``LANE`` in the scrub window.
The sign-off command allows twelve testbench runs, so each case runs at the
end of the run of its subject, after a core reset and a scrub pass, and can
also be run alone with ``+test=NAME``. The twelve plusargs entries of
``design.json`` are those of release 2.1. The two reset faults are covered by
the timed check of run 65.

===============  ============  ==================================================
Case             Host run      Input and check
===============  ============  ==================================================
golden_race      scrub         ``GOLD_DATA`` writes from 1 edge before to 7 after
                               the idle scrubber's read of a word with a
                               corrected error, odd and even words. The word
                               and, after two passes, every bank hold the
                               ring's value.
energy_delay     energy        Windows of 1 frame with delays 2, 3 and 6, of 2
                               frames with delays 4 and 7, and of 4 frames with
                               delay 7 and tolerance 8, over noise with a 6 dB
                               step. Every window's ``ENERGY_STATUS`` equals
                               the rule of plan 5.4 on its sums, and votes and
                               ``alarm_energy`` follow.
energy_shorten   energy        ``ENERGY_CTRL`` cut from 8 to 4 frames at four
                               frames and from 128 to 64 frames at input frames
                               68 to 71, with a gain that puts every lane out.
                               ``alarm_energy`` rises from the first whole
                               window of the new length.
disable_cut      pause         ``CTRL`` writes clearing ``ENABLE`` from 4 edges
                               before to 6 after the sample completing group 0
                               of a frame, samples stopped or running on. Every
                               complete frame of the run and of the next run is
                               sent in order and unmixed, ``DROP_COUNT`` 0.
disable_force    pause         Disable where the sequencer waits at slot time
                               15 for group 15 of the cut frame, drain, then
                               ``LANE_FORCE`` of lane 1, 2 or 3. No count or
                               alarm moves, and the next three-lane run is
                               sent whole.
row_lane         row_write     A waiting ``GO`` row write to one lane, then a
                               ``ROW_CTRL`` write naming another lane and mask
                               from 4 edges before to 8 after slot time 15.
                               ``ECC_COUNT`` over six frames shows exactly one
                               lane's reads.
===============  ============  ==================================================

Results
=======

On release 2.1 (RTL of commit 730c016) the four host runs failed at 8.695
and 7.692 ns, each with its case's error, and the other eight runs passed.
Each case alone failed as well. The first errors were:

.. code-block:: text

   ERROR 545286.821 ns: GOLD_DATA write 2 edges after the scrub read of word 367 with a corrected error: word 367 reads ffb0 after the write of d5e5, old word ffb0
   ERROR 503736.821 ns: windows of 1 frames, group delay 2, tolerance 16: window 0, ENERGY_STATUS 000, the sums give 108
   ERROR 502241.828 ns: ENERGY_CTRL from 8 to 4 frames at input frame 9, group delay 4: alarm_energy not raised within 15 frames of the write, no window judged
   ERROR 546956.660 ns: run after the disable -2 edges from the sample completing group 0 of frame 10, samples running on: 0 of 2 frames left the block
   %Error: pfb_coef_bank.sv:126: Assertion failed in pfb_tb.dut.u_lane0.u_bank.write_apart: 'assert' failed.
   ERROR 544486.821 ns: ROW_CTRL lane 0 with GO, then lane 3 at edge -2 of slot time 15, row 32: 6 corrected and 2 uncorrectable reads in 6 frames, expected 6 and 0 from lane 0 or 0 and 2 from lane 3

At 7.692 ns disable_force first reads ``DUP_COUNT`` 0x312 where 0x310 is
expected (two comparisons of the discarded frame), and then meets the same
assertion. The 128-to-64 case of energy_shorten failed at input frames 68 to
71 at 7.692 ns and at 68 to 70 at 8.695 ns. The cuts of disable_cut that
fail on release 2.1 are those from 2 edges before to 4 after at 8.695 ns, and
at -2, -1, 0 and +2 at 7.692 ns. The row_lane writes fail from 2 edges before
to 5 after slot time 15, with the row written to both lanes or neither.

With the mends (commit e6e6856) every run of the testbench passed at four
pairs of periods:

.. code-block:: text

   bench_sweep: 48 runs, 48 passed, 0 failed, 17 s

The pairs were 8.695 and 7.692 ns against a 50 ns ``ring_clk``, 7.0 ns
against 55 ns and 9.0 ns against 45 ns. The twelve runs take 11.9 s
together in the sign-off command's simulator (figure ``rtl_simulation_s``,
limit 40 s).

Not checked
===========

Each folded case runs with its host run's seed, so it sees another random
stream and ring phase than when run alone; both pass on the mends and fail on
release 2.1. The 128-to-64 case checks only the first whole window of the new
length, since the testbench's stream ends soon after it. row_lane uses the
rows of branches 0, 4, 8 and 12 with ``CHECK_EN`` and ``SCRUB_EN`` low. The
times at which energy_delay reads ``ENERGY_STATUS`` and golden_race places
its writes were measured on release 2.1 and hold for the mends, whose judge
and scrub read timing are unchanged. The row_write and energy runs end near
the testbench's 2500 us watchdog at a 9.0 ns core clock.
