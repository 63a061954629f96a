.. ---------------------------------------------------------------------------
.. run33_signoff_13.rst    Whole sign-off runs of release 1.3
.. ---------------------------------------------------------------------------

======================================
Run 33: whole sign-off of release 1.3
======================================

Run 33 is ``signoff run signoff/pfb_lane.toml --record`` on layout c of run
32 and then ``signoff run signoff/pfb_top.toml --record`` on layout g, in the
working tree at the commits that built them (26db4b8 for the lane, b68e730
for the top). Both ended SIGNOFF PASS, with 31 checks at the lane and 32 at
the top, the record check writing the new figures.

The top of this run is not release 1.3's. The top's stages hashed the
lane's views but did not make them, and ``make gds-lane`` does not write
them, so the top of layouts d to g was synthesized and laid out against the
timing views of layout a, the first lane layout. The clean rebuild of run
35 made the lane's views from layout c before the top, and its top differs
(synthesis 16,390 cells against 16,381, setup +0.743 ns against +0.055 ns);
its rebuilt and record checks failed against this run's views and figures.
Commit 670c4c6 makes every top stage bring the lane's views up to date
first, after which the working tree rebuilt a top whose DEF equals the clean
rebuild's, and run 37 signs that top off. The lane of this run is release
1.3's lane (its DEF equals the clean rebuild's). The top's figures below
are kept as they were measured, for the record, and the release's are those
of runs 35 and 37.

.. code-block:: text

   SIGNOFF PASS pfb_lane: 31 passed; not applicable: frozen, levels, record
   PASS  power        4 of 4 items passed
         note: activity is counted from 510442 to 541609 ns of the run's 559209
         note: each pfb_lane counts with the 26.95 mW of its own run
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS pfb_top: 32 passed; not applicable: frozen, record

Figures
=======

Power is over the peak window. The IR, EM and tap figures come from ``make
em-lane em-top ir-total power-reports`` on these runs, at 1.25 times that
power. Release 1.2's are those of run 31 on the same window. The top's
column is that of the top built against the stale lane views.

=============================================  =============  =============
Figure                                         Release 1.2    Release 1.3
=============================================  =============  =============
Power, top with its lanes (mW)                 138.28         126.88
Power, lane (mW)                               28.99          26.96
Power, top's own cells (mW)                    22.31          19.06
Setup, slow corner, lane / top (ns)            +0.871/+0.294  +1.015/+0.055
Hold, fast corner, lane / top (ns)             +0.043/+0.116  +0.040/+0.086
IR drop over both levels x1.25, VDD / VSS      1.39% / 1.07%  1.29% / 0.99%
IR drop at the workload, lane / top (VDD)      0.056/1.052%   0.054/0.977%
EM, worst item x1.25, lane / top               0.565 / 0.750  0.379 / 0.871
Most loaded tap x1.25 (east VDD, south edge)   38.9 mA        36.1 mA
Coverage of the top, lines / branches          99.0 / 97.7%   99.0 / 97.7%
Mutants, top, drawn / control                  26/30, 16/20   27/30, 16/20
Mutants, lane, drawn / control                 28/30          28/30, 18/20
Cells after synthesis, lane / top              8,187/16,714   8,023/16,381
Clock gates, lane / top                        3 / 78         17 / 108
Wire length, lane / top (um)                   854,908 /      877,288 /
                                               2,705,048      2,864,791
=============================================  =============  =============

The top's setup slack fell to +0.055 ns. Its worst path is the register
file's read multiplexer, from the ring crossing's access address to the
read data, followed by the pairing unit's mismatch compare (+0.222 ns), the
fanout's squarer (+0.225 ns) and the enable of the new gate of the pairing
unit's result word (+0.296 ns), from ``timing/func/slow_1p08V_125C``. The worst EM item moved to a Metal1 rail at
the west edge of the spine (46.69, 1,386.89 um), at 0.871 of its allowance
at 1.25 times the peak, the highest of any release and still under it. The
lane's own worst fell with its power.

Mutants
=======

The top's survivors of the drawn set are the commit reset's first stage
stuck at 1 (17), lane 2's delay-line read tracker without reset, drawn at
the top (19), and a ballot written with its valid bit inverted (28). Those
of the control set are the scrubber's ready count constant (99), the energy
window's map taint stuck at 0 (102), the fanout's second lane 0 delay valid
stuck at 1 (109), and a new one, the pairing unit's primary gate enable
stuck at 1 (111), which opens that gate in more cycles and changes no value.
The lane's survivors are its port write valid stuck at 1 (22, new with the
gated write word, which then rewrites the word that the line already holds),
a delay-line read tracker without reset (31), the checksum gate's term for
sent results stuck at 1 (94, new, which opens that gate in more cycles) and
a MAC pipe's product valid without reset (105).

Not run here
============

The own checks of ``make signoff`` ran in the clean rebuild of run 35, not
on these layouts. The kit's extra DRC rules are run 36.
