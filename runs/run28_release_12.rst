.. ---------------------------------------------------------------------------
.. run28_release_12.rst    Whole sign-off runs of release 1.2
.. ---------------------------------------------------------------------------

====================================================
Run 28: whole sign-off runs of release 1.2's layouts
====================================================

The top of commit c27e341 (try d of run 27) was judged by a whole run of the
sign-off command with ``--record``, which wrote its figures to
``runs/signoff.csv``, and the lane then by one of its own. Both ran in the
work tree with 8 threads.

The top's run took 21 minutes. Every check of the layout passed, among
them crossings (7 of 7), gatesim (22 of 22), equivalence, LVS (12 of 12),
DRC with the main rules, IR and the faults (4 of 4, with the new tap rule
fault). Two checks failed for reasons outside the layout. ``levels``
refused the lane's report, which was older than ``pfb_reset_sync.sv``, a
common file that the lane's design lists although it does not instantiate
it. ``goals`` found the power goal met under the pending row that had
listed it, and asked for the row to go. The row was removed, and the lane
was rebuilt and judged again: its make run redid no stage whose output
changed (the rebuilt DEF differs from release 1.0's only in the order of
region group members), and its whole run ended SIGNOFF PASS with 31 checks
in 13 minutes, with the same figures as run 19.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  placement    3 of 3 items passed, 92 s
   PASS  grid         7 of 7 items passed, 134 s
   PASS  crossings    7 of 7 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  bench        15 of 15 items passed, 164 s
   PASS  antenna      1 of 1 items passed, 180 s
   PASS  parasitics   3 of 3 items passed, 237 s
   PASS  electrical   19 of 19 items passed, 237 s
   PASS  slack        45 of 45 items passed, 245 s
   PASS  corners      12 of 12 items passed, 245 s
   PASS  gatesim      22 of 22 items passed, 413 s
   PASS  exceptions   3 of 3 items passed, 417 s
   PASS  rtl          6 of 6 items passed, 417 s
   PASS  clocks       16 of 16 items passed, 418 s
   PASS  constrained  19 of 19 items passed, 418 s
   PASS  sdc          21 of 21 items passed, 419 s
   PASS  coverage     3 of 3 items passed, 419 s
   PASS  macros       15 of 15 items passed, 428 s
   PASS  power        4 of 4 items passed, 431 s
   PASS  routing      6 of 6 items passed, 579 s
   PASS  ir           2 of 2 items passed, 698 s
   PASS  lvs          12 of 12 items passed, 971 s
   PASS  drc          3 of 3 items passed, 1018 s
   PASS  mutants      2 of 2 items passed, 1086 s
   FAIL  levels       0 of 1 items passed, 0 s
   FAIL  goals        5 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 154 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pfb_top (not signed off): 30 passed; failed: levels, goals; not applicable: frozen, 

The own checks were run on the same layouts with ``make`` in the work tree:
floorplan with the tap rule (12 taps at the die edge) and its fault test,
clock trunk at both levels, scan shift through all 20 chains and its fault
test, scan exit with both resets (16 of 16 seeds) and its fault test, reset
skew and its fault test, the four-state reset check, EM at both levels, IR
over both levels, flat timing, the power reports and the strict antenna
check of the top. All passed. ``make scan-exit-core-only``, the listed
miss, failed on seeds 9, 11, 12 and 14 of 16, where release 1.1 failed on 3
and 5; the scan chains of the new top hold other flops at other places.

===========================================  ===============  ===============
Figure                                       Release 1.1      Release 1.2
===========================================  ===============  ===============
Power, top with its lanes (mW)               99.51            77.29
Setup, slow corner, sign-off (ns)            +0.177           +0.294
Hold, fast corner, sign-off (ns)             +0.109           +0.116
Flat timing, setup / hold (ns)               +0.177 / +0.040  +0.294 / +0.043
IR drop at the workload, top                 0.594%           0.588%
IR drop over both levels x1.25, VDD / VSS    0.79% / 0.62%    0.79% / 0.61%
EM, worst item of the top x1.25              0.56             0.41
Most loaded tap x1.25, of its allowance      0.14             0.13
Strict antenna ratio, top                    198.6            198.5
Core reset recovery, slow corner (ns)        +2.095           +5.386
===========================================  ===============  ===============

At release 1.1 the worst recovery path was the serial string of repair
buffers on the spine's core reset. At release 1.2 it is the path from
``rst_n`` into the ring's synchronizer of the core reset (+5.342 ns), whose
bound is unchanged. The worst path of the core reset tree, from the core
reset synchronizer to a register file flop (``u_registers.row_mask_high[2]``),
has +5.386 ns at the slow corner and +6.503 ns at the typical corner
(``timing/func/*/sta.tsv`` of this run).

The worst EM item moved from a Metal1 rail beside the keep-out to one at the
west edge of the spine (10.84, 1357.02 um), because the spine's own current
fell by two thirds. The most loaded tap is still the east VDD tap of the
south edge, at 17.4 mA (21.7 mA at 1.25 times).
