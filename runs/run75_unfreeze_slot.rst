.. ---------------------------------------------------------------------------
.. run75_unfreeze_slot.rst    UNFREEZE inside an arbitrated slot
.. ---------------------------------------------------------------------------

==========================================
Run 75: UNFREEZE inside an arbitrated slot
==========================================

On release 2.2's RTL (commit 319022e) a ``COMMAND.UNFREEZE`` that acts
inside the slot of an arbitrated branch of pair 1, in three-lane mode, stops
the output. With lane 1 forced out and a one-shot fault on lane 2's
duplicate of branch 62, the map freezes with 62 arbitrated. An UNFREEZE
done 97 edges after ``alarm_mismatch`` acts in the first cycle of slot time
1, which holds group 15. Lane 0, the third lane, loads its descriptor in
that cycle with the map frozen and computes 62 as the third on pipe 1. Lane
3, the primary lane of 62, loads six cycles later with the map unfrozen and
computes the duplicate of 61 on pipe 1. No lane computes primary 63, the
frame's reorder buffer waits at 63 words, and the output stops until a
result of the frame eight later, with the same tag, completes it with wrong
words. Frames behind it are dropped. In the other order (the primary lane
loading first, as for branch 57) a primary is computed twice and a frame
leaves with a word of an older frame.

Cause and mend
==============

``pfb_branch_map`` decoded the slot descriptors from the live freeze state
(``frozen``, ``arbitration_valid`` and ``arbitration_branch``), while the
lanes' centre registers load at phases 0, 3, 5 and 6 of the slot. Any
change of that state inside a slot (an UNFREEZE, a freeze, a clean vote
that ends the arbitration, or a new arbitrated branch) could therefore split
one slot between two plans. Commit 30a290f loads the freeze and the
arbitrated branch into two registers at the end of the slot's first cycle
and decodes phases 1 to 7 from them, so every lane of a slot follows the
plan that stood in its first cycle. An UNFREEZE inside a slot reaches the
schedule at the next slot (interface, ``COMMAND`` row; plan, section 4.5).
The top gains 7 flops and one clock gate.

Test
====

Commit 6c057aa adds an UNFREEZE sweep to the mismatch run. With lane 1 out
and ``VOTE_LIMIT`` and ``CLEAN_FRAMES`` at 255, a one-shot fault on lane 2's
pair-1 duplicate of branch 62, then of branch 57, freezes the map. The
UNFREEZE is placed to act in each of phases -2 to 9 of the arbitrated
branch's slot, 24 points in all. For branch 62 the third lane loads before
the primary lane, for branch 57 after it, and phases 0 to 5 lie between the
two loads. Each point checks ``STATUS``, ``DROP_COUNT`` and ``MISMATCHES``,
that four frames leave on time, and every word against the reference. The
slot's first edge relative to a frame's first sample (``SLOT0_EDGE``) was
measured on the RTL, not taken from the specification, and only names the
phases in the notes.

Results
=======

Simulation without delays, testbench as built by ``tests/bench_sweep.sh``,
seed 1, testbench of commit 6c057aa:

=====================================  ==================  ==================
Run                                    RTL of 319022e      RTL of 30a290f
=====================================  ==================  ==================
Mismatch run, 8.695 ns                 FAIL, 4,990 errors  pass
Mismatch run, 7.692 ns                 FAIL, 5,054 errors  pass
Mismatch run, 32 period pairs of the   32 of 32 fail       32 of 32 pass
sweep
``make bench-sweep-top`` (384 runs)    not run             384 of 384 pass
=====================================  ==================  ==================

.. code-block:: text

   ERROR 618336.821 ns: UNFREEZE acting in phase 0 of the slot of branch 62: output stopped, frame 127 not started 136 cycles after frame 126
   ERROR 623490.156 ns: frame 127 branch 0: fft_data 0ab3fda5, expected 03ea0ab2

Every failing run of the sweep fails first on the stopped output. A scratch
copy of the testbench, not committed, ran one point per simulation on the
old RTL at both grades: both branches fail at phases 0 to 5 and pass at -2,
-1 and 6 to 9. Branch 62 stops the output and branch 57 shows one wrong word
(``frame 113 branch 62: fft_data ff0ff5e9, expected 039100be`` at
8.695 ns).

The sign-off command on the top's 115 MHz configuration, ``--only
lock,design,bench,coverage,mutants``, with the mend and release 2.2's
testbench: every check passed, with 1,818 of 1,834 lines (99.128%) and 755
of 772 branches (97.798%) covered. With the sweep, the whole runs of run 76
cover 1,828 lines (99.673%) and 757 branches (98.057%); the arms of the
pair-1 arbitration for a branch ending in 1 (``pfb_branch_map`` line 525)
are now reached. The mutants caught are 28 of 30 and 16 of 20 control in
both, with the survivors of run 74 (16, 19, 100, 107, 109 and 110). The
mismatch run takes about 2.4 s of wall time and 813 us of simulated time at
8.695 ns, against 1.7 s and 591 us before.

Not checked
===========

The sweep moves only the UNFREEZE, with lane 1 out, in slot times 0 and 1.
A freeze, a clean vote or a new arbitrated branch inside a slot, which the
mend covers by the same registers, is not a testbench case. The pacing
check allows 8 cycles over the frame period, so a shorter stall would show
only as wrong words.
