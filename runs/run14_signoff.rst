.. ---------------------------------------------------------------------------
.. run14_signoff.rst    Whole sign-off runs of both levels
.. ---------------------------------------------------------------------------

=============================================
Runs 14 and 15: whole sign-off of both levels
=============================================

The lane (run 14, commit 0c85d49) and the top (run 15, commit b7d8fdd) were
judged by every check of the sign-off command, with ``--record``. Both
layouts are those of runs 11 and 13: the lane rebuilt at the default thread
count with its views from the wires at each corner's capacitance, the top
with its repair on the routed wires. Between the two commits only the
committed views and their ``[[rebuilt]]`` entries were added.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 68 s
   PASS  drc          3 of 3 items passed, 732 s
   PASS  faults       3 of 3 items passed, 19 s
   SIGNOFF PASS pfb_lane: 31 passed; not applicable: frozen, levels, record

   OPEN  mutants      1 of 2 items passed, 516 s
         fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  lvs          12 of 12 items passed, 652 s
   PASS  drc          3 of 3 items passed, 716 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN pfb_top (not signed off): 31 passed; open: mutants; not applicable: frozen, record

The lane is signed off. The top misses only the mutant bar, by one mutant.
Its five survivors reach no port of the top (``signoff/pending`` gives each
reason). Three attempts went into them: the testbench of the first layout,
the top's bench extended by checks of the scrub passes to the cycle, of
accesses and samples at each reset's edges and of the idle FFT outputs in
every cycle (which caught the scrubber's last-row index), and the lane's own
bench, which now catches the lane's reachable survivors at the lane. The
remaining five change no output of the top under any input sequence that
the specification allows.

The main figures of both runs, and of the project's own checks on the same
layouts, are given below.

=================================  ===================  ===================
Figure                             Lane (run 14)        Top (run 15)
=================================  ===================  ===================
Setup slack, func, slow            +0.871 ns            +0.177 ns
Hold slack, func, fast             +0.043 ns            +0.109 ns
Clock latency, skew                1.459, 0.125 ns      2.507, 0.208 ns
Power at the workload              16.21 mW             99.51 mW
IR drop at the workload            0.041%               0.495%
Lines, branches covered            100%, 98.6%          98.8%, 97.6%
Mutants, control mutants           28 / 30, 19 / 20     25 / 30, 18 / 20
Cells (own, all levels)            8,066                17,197, 49,461
DRC, router violations             0, 0                 0, 0
Flat timing, setup / hold          +0.871 / +0.043 ns   +0.177 / +0.040 ns
EM, worst item at 1.25 x           0.404 (Metal1)       0.482 (Metal1)
IR over both levels at 1.25 x      n/a                  0.67% VDD, 0.60% VSS
Antenna ratio, strict deck         198.5 (limit 200)    198.6 (limit 200)
=================================  ===================  ===================

The lane's power comes from its own workload run, which replays lane 0's
traffic of the top's peak workload (16.21 mW). Averaged over the top's whole
workload run, most of which is register set-up, a lane drew 7.02 mW (run 6).
The top counts each lane at its own run's power. The top's EM hot spot is a
Metal1 rail at (3161.34, 1413.72) um, beside the keep-out, as the plan
expected. Flat timing finds the worst hold inside a lane, 3 ps below the
lane's own run.
