.. ---------------------------------------------------------------------------
.. run39_mutant_tests.rst    Tests and proofs for the mutants that survived
.. ---------------------------------------------------------------------------

=====================================================
Runs 39 to 41: tests and proofs for surviving mutants
=====================================================

Release 1.3 (commit 7a787e6) was signed off with the testbench of the
locked copy, which let three of the top's 30 drawn mutants and four of its
20 control mutants survive, and two and two of the lane's (runs 35 and 37).
Release 1.2's draw had left four more that release 1.3's RTL no longer
draws. Each survivor now has a test from the ports or a proof that no port
test can tell it from the design. The RTL and the draw are unchanged, and
the benches changed only by added checks and phases and one added lane run.

The lane's new run has a trace and generator of its own, so no locked file
changed at the lane. The top's checks had to go into ``tests/pfb_tb.sv``.
Run 39 ran them there, as the top's bench. The sign-off command then refused
to run with the lock item listed in ``signoff/pending`` ("the lock can't be
left open"), also with a reason starting 'tool:', so every run would have
failed its lock check. The changed file therefore stands as
``tests/proposed/pfb_tb.sv``, a second bench of the top (``[[extra_bench]]``
with the three runs it changed), which counts for coverage and mutants but
not at a release, and ``tests/pfb_tb.sv`` equals the locked copy again.
When the locked copy is renewed from the proposed file, the extra bench is
dropped.

Run 39 is the sign-off command's lock, design, bench, coverage, gatesim,
power and mutant checks at both levels, on release 1.3's layouts, the lane
with its new run (commit 855c4db) and the top with the changed top bench as
its main bench (commit 500c0ae). Run 40 is the project's own proofs and
evidence (commit 191e4ed, from an empty ``build/formal``). Run 41 is the
function checks of the top with the proposed file as its second bench and
whole sign-off runs of both levels on release 1.3's layouts (commit
bc7c2f6).

Survivors and their answers
===========================

The table below gives each survivor, numbered as in release 1.3's draw
unless marked, and what answers it.

==========  ===============================================  =========================================  ==================
Mutant      Change                                           Answer                                     Result
==========  ===============================================  =========================================  ==================
Lane 22     Port write valid stuck at 1                      Lane run ``hold``                          Caught
Lane 31     Delay-line ``read_issued`` without reset         Lane proof, every output, every cycle      Proved
Lane 94     Checksum gate term ``sent != 0`` stuck at 1      Lane proof, ``chk_data`` beside            Proved on the
                                                             ``chk_valid``                              defined outputs
Lane 105    MAC ``product_valid`` without reset              Proof attempted                            Not proved
Lane 1.2/6  Pipe 0 clock gate test pin stuck at 1 (by hand)  Proof attempted                            Not proved
Top 17      Commit reset synchronizer first stage stuck 1    Proof of the ring access units             Proved
Top 19      Lane 2 delay-line ``read_done`` without reset    Proof of reset path and delay line         Proved
Top 28      Ballot valid bit written on inverted condition   Mismatch run, vote over every frame tag    Caught
Top 99      Scrubber ready count 1 for an empty entry 0      Scrub run, row writes over the window      Caught
Top 102     Energy window's map taint stuck at 0             Proof attempted                            Not proved
Top 109     Fanout's second lane 0 delay valid stuck at 1    Fanout proof, delay-line read checker      Fanout proved,
                                                                                                        lane part by
                                                                                                        simulation
Top 111     Primary gate enable stuck at 1                   Proofs of pairing unit and reorder buffer  Proved
Top 1.2/30  Lane 3 energy snapshot bit 32 stuck at 0         Energy run, one 128-frame window           Caught (by hand)
Top 1.2/102 Slot control gate term ``line_read`` stuck at 0  Proof of one lane pipe                     Proved
==========  ===============================================  =========================================  ==================

Release 1.2's slot control survivor is drawn in release 1.3 as control
mutant 103, which the command sets aside without a proof. The two marked
"by hand" are not in release 1.3's draw: each was written into a copy of
release 1.3's RTL by ``tests/formal/mutate.py`` and run with the bench
built as the command builds its mutant bench (``tests/formal/bench_copy.sh``
does the same with the kit's models).

Tests from the ports
====================

Lane 22. With the write valid stuck at 1, each delay line writes the word
in the lane's write address and data registers at every edge. After a
taken write this rewrites the same word. A write presented in the first
cycle after a reset is dropped by the design (plan, section 6.2), but those
registers load it, and the mutant stores it. The new run ``hold``
(``tests/cases/lane_hold.hex`` from ``tests/cases/make_lane_hold_case.py``)
reads four branches on each pipe, resets the lane for 24 cycles with the
clock running (208.7 ns, above the 200 ns of the interface, section 7),
presents a write of another word to one of those addresses in the first
cycle after the reset, and runs the same slots again. Each repeated slot
must give the result, checksum and clean ECC flags of its twin before the
reset, as a reset starts no SRAM access (plan, section 3.3) and a read
returns the last word stored (plan, section 6.2). The lane's model drops
the delay-line words at a reset, so the generator gives each repeated slot
its twin's outputs.

.. code-block:: text

   22,all,caught,test=hold,rtl/lane/pfb_lane.sv:111: write_valid stuck at 1
   MISMATCH cycle 125 res_data[1] expected f5fced62 got fbf0e6be
   MISMATCH cycle 126 res_data[0] expected f14f0352 got f484ffbf

Top 28. The primary's ballot is marked valid before the primary's checksum
arrives, still holding frame 0, checksum 0 and lane 0. When the primary's
lane reports last in the slot and the frame tag is 0 modulo 8, the ballot is
judged early and lane 0 loses the vote. The mismatch run now keeps a target
0 fault on the primary of branch 11 (lane 3, whose pipe 0 reports last) for
twelve frames with ``VOTE_LIMIT`` at 255, so that ballots of every frame tag
are judged, and ``FAULT_COUNT`` must charge lane 3 alone with at least 8
lost votes (plan, sections 4.5 and 5.3).

.. code-block:: text

   28,all,caught,test=mismatch
   ERROR 581436.720 ns: vote over every frame tag: FAULT_COUNT 0a000002 charges a lane other than 3 over twelve frames

Top 99. When a scrub window starts with an empty row buffer, the mutant
issues one row anyway. Lane 0 then gets a stale entry and the row that
arrives meanwhile is lost, although ``ROW_CTRL.GO`` clears. The scrub run
now writes ``ROW_CTRL`` with ``SCRUB_EN`` low, setting and clearing a
single-bit fault in rows 0 to 3 of lane 0 in turn, placed on each core edge
from 112 to 129 after branch 0 of a frame reaches the pins (the scrub
window starts near edge 125). ``ECC_COUNT.corrected`` over the next whole
frame must then be 1 after a fault and 0 after a clear (interface, section
6.3, plan, section 4.6).

.. code-block:: text

   99,control,caught,"test=scrub,seed=4"
   ERROR 1230462.710 ns: ROW_CTRL write for edge 117 of a frame, clearing row 2 of lane 0 (edge 118 of frame 64): ECC_COUNT rose by 1 in a frame, expected 0

The mutant loses a row in a span of about four core edges, so a change of
the fanout's or the scrubber's latency would need the sweep moved.

Top, release 1.2's 30. Lane 3's input energy of a window above 2^32 loses
2^32, so lane 3 is judged out of tolerance. The energy run now begins with
one judged window of 128 frames (``ENERGY_CTRL`` window code 7) of
full-scale noise, checks with the bench's own model of the rule, and checks
that every lane's input energy lies between 2^32 and 2^36 (5.60e9 to
5.72e9 here), plan, section 5.4, and interface, section 6.2.

.. code-block:: text

   ERROR 653636.720 ns: one window of 128 frames: ENERGY_STATUS 00000108, the last window puts lanes 0000 out
   ERROR 654536.720 ns: one window of 128 frames: FAULT_COUNT: register 08 reads 01000000, expected 00000000 under mask ffffffff

Proofs
======

Each proof is a miter of the design's unit against the changed copy from
``tests/formal/mutate.py``, proved with sby, by ABC's PDR (after signal
correspondence for most) or by k-induction, with no depth bound. Both
copies start from zeros, as the command's own proofs do. The kit's clock gate cell is
modelled as a latch open while the clock is low followed by an AND
(``tests/formal/clock_gate_cell.v``), and SRAMs are cut out
(``tests/formal/sram_cuts.v``, ``tests/formal/lane_boxes.v``): both copies
read one free word and their SRAM pins are compared instead. Assumptions
come from the documents: ``scan_mode`` and ``scan_en`` low (interface,
section 2), a reset low for at least 8 core edges where the interface
gives 23 (section 7), lane inputs as plan section 6.2 gives them. Every
proof has a failing check, the same miter on a change that shows or without
the assumption that the proof needs.

- Top 17: the ring controller, the crossing and the four reset
  synchronizers (``commit_reset``), with the register file's commit timing
  proved on its own (``register_commit``). It fails when the core clock
  stops during a ring reset (``clock_stopped``): the next write's response
  then carries status 0 in the mutant and the core's status in the design.
  The interface gives the ring reset's length in ``ring_clk`` cycles and does
  not say that ``clk`` runs meanwhile.
- Top 19 and lane 31: after any assertion of ``rst_n``, with the clock free,
  the delay line stays in reset until the lane's retiming flop releases it
  at an edge, which also clears the tracker. Only scan mode, where the pin
  reset reaches the flops directly, shows them (failing checks
  ``read_done-scan_bypass``, ``read_issued_scan``).
- Lane 94: the gate held open loads ``chk_data`` in every cycle, and in the
  cycles with ``chk_valid`` high both copies load the same CRC. The proof
  compares ``chk_data`` only there, since plan section 6.2 leaves it
  undefined otherwise. The command counts every cycle, so it stays a
  survivor in its count.
- Top 111: the primary's words and CRC load in every cycle and differ only
  while ``primary_valid`` is low. The pairing unit's proof compares them
  only while it is high, and the reorder buffer's proof shows that other
  words while it is low change none of its outputs or SRAM pins.
- Top, release 1.2's 102: the pipe clock misses the first edge of a read
  burst on an idle pipe, and what that edge loads is loaded again before
  use. Proved by k-induction on one pipe with the SRAM and multipliers cut.
- Top 109: the fanout's proof shows that the extra writes of lane 0 repeat
  the last write since the reset, or before the first one go to address
  0, and a structural check that the register reaches only the write
  outputs. That no slot reads address 0 before it is written again after a
  reset is shown only by a checker bound into every delay line over all 11
  runs (2,504 reads of address 0), which is simulation evidence.

Not proved: lane 105 and release 1.2's lane 6 (the open lane proofs ran
30 to 50 minutes without a verdict; side-by-side simulation of all 11 runs
finds no difference, with ``chk_data`` masked outside ``chk_valid`` for
105), and top 102 (the property that no judgement starts while the output
taint is set stayed undecided after 40 minutes; a bounded check holds for
80 cycles and a checker over the 11 runs sees one tainted window end only).

Run 40 ran each target of the Makefile's mutant proof section from an
empty ``build/formal``, one after the other, with at most four sby runs
side by side, while the top's whole sign-off run of run 41 shared the
machine. The table below gives each proof's time from its sby log.

==================================  =========  ===========================  ======
sby task                            Mutant     Engine                       Time
==================================  =========  ===========================  ======
``register_commit-proof``           top 17     scorr, PDR                   0 s
``commit_reset-proof``              top 17     scorr, PDR                   14 s
``read_done-proof``                 top 19     scorr, PDR                   0 s
``pairing-proof``                   top 111    scorr, PDR                   8 s
``reorder-proof``                   top 111    scorr, PDR                   5 s
``slot_cut-proof``                  1.2/102    k-induction (Yices), 16      207 s
``fanout_valid-prove``              top 109    PDR                          112 s
``lane_equiv-read_issued``          lane 31    scorr, PDR                   411 s
``lane_equiv-read_issued_any_...``  lane 31    scorr, PDR, free release     534 s
``lane_equiv-check_active``         lane 94    scorr, PDR                   519 s
``lane_unit-read_issued``           lane 31    PDR                          4 s
``lane_unit-check_active``          lane 94    PDR                          545 s
==================================  =========  ===========================  ======

.. code-block:: text

   make proof-mutants         12 of 12 closed (DONE (PASS, rc=0)), fan-out cone check passed    746 s
   make test-proof-mutants    12 of 12 failing checks ended in DONE (FAIL, rc=2)                 438 s
   make mutant-evidence       7 side-by-side or checker sets of 11 runs pass, 0 differing
                              cycles; energy taint property holds to its bound                   285 s
   make test-mutant-evidence  every failing check failed                                         67 s
   make row-write-scrub-off   FAIL (listed miss): ROW_CTRL write for edge 113 of a frame,
                              clearing row 0 of lane 0: ROW_CTRL.GO never cleared                 57 s

``make proof-mutants-open`` (lane 105, release 1.2's lane 6, top 102) was
not run whole here. With limits of 240 s and 120 s a task it ended with 0
of 12 closed and no counterexample. Its default limit is 20 minutes a task.
``make signoff`` now runs the four targets above after its other steps, and
CI runs ``make ci-proofs`` (the top's proofs and the lane's unit proofs with
their failing checks, about 7 minutes).

Run 39: the command's checks on the new benches
===============================================

``signoff run --only lock,design,bench,coverage,mutants,gatesim,power``
at each level, on release 1.3's layouts.

.. code-block:: text

   pfb_lane: PASS lock, design, bench (11 runs), coverage, gatesim 22/22, power, mutants
             all 96.667 % (at least 85), 29 of 30 caught (2 set aside)
             control 90 % (at least 70), 18 of 20 caught (2 set aside)
             figures: bench_cycles=3379 power_mw=26.955
   pfb_top:  FAIL lock: 1 of 18 locked files are missing or changed: tests/pfb_tb.sv
             PASS design, bench (11 runs), coverage, gatesim 22/22, power, mutants
             all 93.333 % (at least 85), 28 of 30 caught
             control 85 % (at least 70), 17 of 20 caught (1 proved equivalent, 1 set aside)
             figures: bench_cycles=64306 ... power_mw=126.22

The table below compares the counts and figures with release 1.3's sign-off
(runs 35 and 37).

===================================  ==============  ==============
Figure                               Before          After
===================================  ==============  ==============
Lane mutants, all draw               28 of 30        29 of 30
Lane mutants, control draw           18 of 20        18 of 20
Top mutants, all draw                27 of 30        28 of 30
Top mutants, control draw            16 of 20        17 of 20
Lane coverage, lines / branches      100 / 98.55 %   100 / 98.55 %
Top coverage, lines / branches       99.01 / 97.66%  99.01 / 97.66%
Lane power, window (mW)              26.954598       26.954598
Top power, window (mW)               126.223039      126.223039
Top RTL simulation, all runs (s)     19.8            20.5
===================================  ==============  ==============

The workload runs are unchanged. Their logs at both levels equal release
1.3's sign-off logs line for line but for the bench's line number of
``$finish`` and the wall time, so the FIGURE lines are the same:

.. code-block:: text

   FIGURE frame_cycles 128.00
   FIGURE duplicates_per_frame 56.00
   FIGURE workload_start_ns 510442.2
   FIGURE workload_end_ns 541608.6
   FIGURE cycles 64306
   lane: FIGURE cycles 3379

The lane's lock item passed at commit 855c4db, since no locked file had
changed yet (the new run has a trace of its own). The top's fails on
``tests/pfb_tb.sv`` and stands in ``signoff/pending``.

Run 41: the proposed top bench as a second bench, and whole runs
=================================================================

With ``tests/pfb_tb.sv`` equal to the locked copy again and
``tests/proposed/pfb_tb.sv`` as ``[[extra_bench]]`` (three runs), the
top's function checks and then whole runs of both levels, on release 1.3's
layouts, gave the same counts as run 39. The command notes that only the
design's own bench binds at a release, where the top stays at 27 and 16.

.. code-block:: text

   pfb_top, --only lock,design,bench,coverage,mutants:
   PASS  lock         3 of 3 items passed
   PASS  mutants      all 93.333 %, 28 of 30 caught; control 85 %, 17 of 20 caught
         note: all: 90.0% by the design's own bench alone, which is what binds at a release
         note: control: 80.0% by the design's own bench alone, which is what binds at a release
   28,all,caught,pfb_tb.test=mismatch
   99,control,caught,"pfb_tb.test=scrub,seed=4"

   pfb_lane, whole run:  SIGNOFF PASS pfb_lane: 32 passed; not applicable: frozen, levels
   pfb_top, whole run:   SIGNOFF PASS pfb_top: 33 passed; not applicable: frozen
         power_mw 126.223, setup +0.743 ns, hold +0.103 ns, record 20 of 20, faults 4 of 4

Before the move, the lane's whole run failed its lock check on the changed
top bench (the lock covers every locked file at both levels), and the top's
run stopped at once with "SIGNOFF ERROR: signoff/pending:
pfb_top:lock:files: the lock can't be left open".


Finding
=======

While writing the scrub run's check, a second ``ROW_CTRL.GO`` with
``CTRL.SCRUB_EN`` low was never served, and ``GO`` stayed set until
``SCRUB_EN`` was raised. The scrubber's flag for a fetched row write clears
only while its gated clock runs without a request, and the clock stops when
the first row write is done. The interface, section 6.3, and the plan,
section 4.6, put no condition on ``SCRUB_EN`` for a row write. The scrub
run raises ``SCRUB_EN`` for one register write before each row write, with
a comment saying why. ``make row-write-scrub-off`` runs the same phase
without that write and fails on the design with "ROW_CTRL.GO never
cleared". It is a listed miss. The RTL was not changed.

Not done
========

- Lane 105, lane 6 of release 1.2 and top 102 are not proved, and top
  109's lane part rests on simulation.
- The lane's ``hold`` run rests on the delay lines keeping their words
  through a reset, which plan sections 3.3 and 6.2 imply but state only for
  the banks and the golden store. The read and rewrite that lane 22 lets
  meet on one address cannot be shown with the kit's SRAM model, which
  returns the old word.
- Top 17 shows at the ports when ``clk`` stops during a ring reset with a
  write in flight. No document says whether that is allowed, and no test
  was written for it.
- The proofs' units were copied from ``pfb_top`` and ``pfb_lane`` by
  hand and checked by reading only.
- The command counts its survivors without these proofs: the all-draw
  survivors left are lane 31 and top 17 and 19, the control ones lane 94 and
  105 and top 102, 109 and 111.
