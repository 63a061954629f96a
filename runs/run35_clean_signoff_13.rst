.. ---------------------------------------------------------------------------
.. run35_clean_signoff_13.rst    Clean rebuild and whole runs of release 1.3
.. ---------------------------------------------------------------------------

===================================================
Runs 35, 37 and 38: clean rebuilds of release 1.3
===================================================

Run 35 is ``make signoff THREADS=8`` in a clean clone of commit ac522f1 with
an empty build folder. It rebuilt both levels to GDS and their views, ran
the sign-off command on each and every own check, in 68 minutes 41
seconds. Every step passed but ``signoff-run-top``:

.. code-block:: text

   SIGNOFF PASS pfb_lane: 32 passed; not applicable: frozen, levels
   FAIL  rebuilt      0 of 3 items passed
         fail views/pfb_top/pfb_top.lef: differs from build/views/pfb_top/pfb_top.lef
   FAIL  record       18 of 20 items passed
         fail setup_slack_ns: 0.7432, recorded as 0.054837 (within 0.174)
         fail wire_length_um: 2.7316e+06, recorded as 2.8648e+06 (within 5.73e+04)
   SIGNOFF FAIL pfb_top (not signed off): 31 passed; failed: rebuilt, record
   make signoff: failed: signoff-run-top

The lane rebuilt exactly: its DEF and views equal the working tree's. The
top did not, because the working tree's top of run 33 had been built
against the timing views of the first lane layout (run 33 gives the
cause). Commit 670c4c6 makes each top stage bring the lane's views up to
date first. With it the working tree rebuilt the lane's views and then a top
whose synthesis netlist and DEF are identical to this rebuild's, and whose
views equal it; those views were committed there.

Run 37 is ``signoff run signoff/pfb_top.toml --record`` on that top in the
working tree at commit 670c4c6: SIGNOFF PASS with 32 checks, frozen and
record not applicable, the record writing the figures that release 1.3's
commit 7a787e6 carries. Its figures equal run 35's.

Own checks of run 35
====================

=========================================  ==========================================
Check                                      Result
=========================================  ==========================================
Lane window against its trace              PASS, 14,718.980 to 26,962.948 ns
Floorplan, lane                            every item PASS, utilization 51.6%,
                                           farthest port register 46.2 um, capture
                                           29.1 um
Floorplan, top, with the tap rule          every item PASS, top utilization 54.2%,
                                           channels 29.76 um, keep-out free, 12 taps
Clock trunks                               PASS at both levels, 0 faults
Scan shift                                 all 4 lane chains, all 20 top chains
                                           (9,669 scan flops)
Scan exit, both resets                     16 of 16 seeds equal a normal reset
Reset skew                                 row 200 split and rewritten before
                                           SCRUB_DONE, outputs equal over 5,985 cycles
Four-state reset                           no unknown output over 62,531 clk cycles
EM x1.25, lane / top                       PASS, 0.379 / 0.778 of the allowance
IR over both levels x1.25                  PASS, 1.29% VDD, 0.99% VSS
Flat timing, top with lanes                setup +0.743 ns, hold +0.040 ns, all met
Power reports                              written, most loaded tap 36.1 mA x1.25
Strict antennas, lane / top                PASS, worst ratio 189.9 / 196.2
=========================================  ==========================================

Figures of release 1.3
======================

=============================================  =============
Figure                                         Runs 35, 37
=============================================  =============
Power, top with its lanes, peak window         126.22 mW
Power, lane / top's own cells                  26.96 / 18.40 mW
Setup, slow corner, lane / top                 +1.015 / +0.743 ns
Hold, fast corner, lane / top                  +0.040 / +0.103 ns
Cells after synthesis, lane / top              8,023 / 16,390
Placed cells, top                              25,493
Wire length, top                               2,731,622 um
Clock spread over the top's registers, slow    0.314 ns
=============================================  =============

The top's worst setup path now runs from the sequencer's slot register to
lane 0's centre descriptor (+0.743 ns). The worst EM item lies on a Metal1
rail at the east end of the spine beside the keep-out (3,114.30, 1,394.82
um).

Run 38: a second clean rebuild
==============================

Run 38 is ``make signoff THREADS=8`` in a fresh clone of commit ad0fe75
(release 1.3 with the pin grid check in ``make signoff`` at that commit)
with an empty build folder. Every step passed, in 69 minutes 29 seconds:
both levels SIGNOFF PASS (lane 32 checks, top 33 with rebuilt and record),
and every own check, with the figures of run 35. Its lane and top DEF files
are identical to the working tree's.

.. code-block:: text

   SIGNOFF PASS pfb_lane: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS pfb_top: 33 passed; not applicable: frozen
   check_pin_grid: PASS  every pin shape on the grid
   make signoff: every step passed
