.. ---------------------------------------------------------------------------
.. run54_grade_signoff.rst    Whole sign-off runs and own checks at both grades
.. ---------------------------------------------------------------------------

===================================================
Run 54: sign-off of one layout at 115 and 130 MHz
===================================================

The layouts of run 52 (lane and top built at 7.692 ns from commit 72df230,
``THREADS=8``) were judged by whole runs of the sign-off command with
``--record``, one configuration a grade: ``signoff/pfb_lane_130.toml``,
``signoff/pfb_lane.toml``, ``signoff/pfb_top.toml`` and
``signoff/pfb_top_130.toml``, in that order. Then every own check of
``make signoff`` ran on them, at each grade where the check reads a
grade's sign-off run.

Result
======

All four runs ended SIGNOFF PASS. The last lines are listed below.

::

    SIGNOFF PASS pfb_lane_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pfb_lane: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS pfb_top: 32 passed; not applicable: frozen, record
    SIGNOFF PASS pfb_top_130: 30 passed; not applicable: frozen, rebuilt, faults, record

The 115 MHz configurations carry the faults and the views' rebuilt check
for both grades, since the layout and its checks are the same. Record was
N/A in each, because ``--record`` wrote the figures into ``runs/signoff.csv``.

=================================  ============  ============  ============  ============
Figure                             Lane,         Lane,         Top,          Top,
                                   115 MHz       130 MHz       115 MHz       130 MHz
=================================  ============  ============  ============  ============
Setup, slow corner (ns)            +1.136        +0.133        +1.218        +0.215
Hold, fast corner (ns)             +0.059        +0.059        +0.118        +0.118
Power over the window (mW)         26.81         30.31         125.58        141.93
IR drop at the workload            0.064%        0.072%        0.972%        1.099%
Coverage, lines / branches         100 / 98.55%  same          99.01 /       same
                                                               97.66%
Mutants, all / control             29/30, 18/20  same          28/30, 17/20  same
Gate-level runs                    22 of 22      22 of 22      24 of 24      24 of 24
=================================  ============  ============  ============  ============

The top's power counts each lane with its own run at the same grade. A
first top run at 130 MHz, started while the lane's 115 MHz run was emptying
its folder, found no lane run for the levels check and counted the lanes at
nothing (20.69 mW in all). The top configurations now name the lane's run of
their grade under the lane's ``[[macro]]`` (``report``), and the run was
repeated. Its power of 141.93 mW equals a separate ``--only
power,ir,levels,goals`` run.

Mutant survivors are the same at both grades and the same as release 1.4's:
top 17, 19, 102, 109 and 111, lane 31, 94 and 105 (README, Open).

Own checks
==========

==========================================  ===========================  ===========================
Check                                       115 MHz                      130 MHz
==========================================  ===========================  ===========================
Flat timing, func, setup slow / hold fast   +1.136 / +0.059 ns           +0.133 / +0.059 ns
Flat timing, shift, setup slow / hold fast  +6.630 / +0.059 ns           +5.627 / +0.059 ns
EM, worst item x1.25, lane                  0.241                        0.272
EM, worst item x1.25, top                   0.795                        0.899
IR over both levels x1.25, VDD / VSS        1.29% / 0.98%                1.46% / 1.11%
Power reports                               PASS                         PASS
==========================================  ===========================  ===========================

The top's worst EM item at both grades is the Metal1 rail at (3097.50,
1417.50) um, at the east end of the spine beside the keep-out, as at release
1.4 (0.778 at 115 MHz).

The checks that read only the layout or the netlist ran once, since the
layout is the same at both grades: floorplan with capture registers (lane
29.1 um, top 26.9 um from the farthest SRAM output, at most 40 um) and the
tap rule, clock trunks (0 faults at both levels), scan shift (4 and 20
chains), scan exit (16 of 16 seeds), reset skew, the four-state reset check
(no unknown output over 62,531 ``clk`` cycles) and strict antennas (lane
193.6, top 200.0, both passing). ``make scan-exit-core-only``, the listed
miss, failed on 1 of 16 seeds (5), against 3 at releases 1.3 and 1.4.

Release 1.4 for comparison
==========================

``make path-classes-lane`` and ``make path-classes-top`` with
``CLASSES_MACROS=1`` were run on release 1.4's layouts (lane and ECO top of
run 49's build, with their sign-off extractions, at 8.695 ns) and on
release 2.0's, to compare the clocks at the SRAMs. Latency is the arrival
at the macro's clock pin at the slow corner and skew the arrival at its
capture flops less that, before the reconvergence credit.

=================  ==================  ==================
SRAM               Release 1.4         Release 2.0
=================  ==================  ==================
Delay lines        1.72 / -0.20 ns     1.54 / -0.12 ns
Banks              1.66 / -0.12 ns     1.57 / -0.11 ns
Golden store       2.71 / -0.29 ns     2.34 / -0.03 ns
Reorder buffer     2.64 / -0.24 ns     2.33 / -0.13 ns
=================  ==================  ==================

Not checked
===========

The kit's extra DRC rules on the top (``make drc-extra-top``) and the runs
with ``--release`` follow in run 55. Density was not checked, since no flow
step inserts metal fill.
