.. ---------------------------------------------------------------------------
.. run63_signoff_21.rst    Whole sign-off runs of release 2.1 at both grades
.. ---------------------------------------------------------------------------

===============================================
Run 63: whole sign-off runs at both grades
===============================================

The four configurations were run whole with ``--record`` on the working tree
of commit 1df76f5 and its successors up to 1a0772f: release 2.0's layouts
with the filled GDS of run 59 (second round), the capture mode of run 60, the
hand-off views of run 62 (the top reads the lane's hand-off Liberty of its
grade) and the density rules in the top's configurations. The lanes ran
first, two at once with six threads each, so that the tops took the filled
lanes as checked blocks.

First round
===========

Both lanes passed. The top at 130 MHz failed one goal of the specification,
56 duplicates a frame, with 55.96, and the top at 115 MHz gave 55.93:

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
         fail bench_duplicates_per_frame: 55.96 (at least 56)

The testbench's workload run read ``DUP_COUNT`` at an edge of its frame that
the new access timing had moved. The read is now placed at edge 98 of a
frame at both ends of the window, where no comparison ends (run 58, section
"Workload window"), and both tops were run again. The first top run at 115
MHz was stopped in its faults check after its verdict was known.

Second round
============

Every run ended SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS pfb_lane: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS pfb_lane_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pfb_top: 32 passed; not applicable: frozen, record
   SIGNOFF PASS pfb_top_130: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's DRC ran the kit's main rules and its density rules on the filled
GDS, with the lanes taken as checked blocks, in 2550 s at 115 MHz and 2526 s
at 130 MHz, with no marker. The lanes' DRC, without density, passed in about
1060 s, and LVS passed at all four. The worst slack of each mode and corner
is listed below in ns, setup and hold, as the sign-off command reports it
(hold includes removal).

=========  ========  ========================  ========================  ========================
Level      Mode      Slow                      Typical                   Fast
=========  ========  ========================  ========================  ========================
Lane 115   func      +1.136 / +0.173           +2.923 / +0.101           +3.384 / +0.059
Lane 130   func      +0.133 / +0.173           +2.420 / +0.101           +2.881 / +0.059
Lane       shift     +21.320 / +0.173          +22.640 / +0.101          +23.375 / +0.059
Lane       capture   +7.044 / +0.173           +10.108 / +0.091          +11.852 / +0.028
Top 115    func      +1.218 / +0.287           +2.569 / +0.196           +2.980 / +0.117
Top 130    func      +0.215 / +0.287           +1.566 / +0.196           +1.977 / +0.117
Top 115    shift     +6.630 / +0.287           +7.245 / +0.196           +7.642 / +0.117
Top 130    shift     +5.627 / +0.287           +6.242 / +0.196           +6.639 / +0.117
Top        capture   +12.849 / +0.179          +17.753 / +0.083          +20.510 / +0.031
=========  ========  ========================  ========================  ========================

The functional and shift figures equal run 54's. Capture is the same at both
grades. Power over the peak window is 26.81 and 30.31 mW for the lane and
125.57 and 141.94 mW for the top at 115 and 130 MHz. The top's window moved
with the testbench's new timing (484.3 to 515.5 us at 115 MHz, against
510.4 to 541.6 us), which changed its power by 0.01 mW. IR drop at the
workload is 0.064% and 0.072% for the lane and 0.972% and 1.099% for the top.
Mutants and coverage equal release 2.0's: the top catches 28 of 30 and 17 of
20 (survivors 17, 19, 102, 109, 111), the lane 29 of 30 and 18 of 20
(survivors 31, 94, 105), and coverage is 99.01% of lines and 97.66% of
branches at the top and 100% and 98.55% at the lane.

The record of ``runs/signoff.csv`` was renewed: the capture mode adds 4
exceptions at the top, timed endpoints (lane 5,820 to 9,971, top 25,618 to
43,304) and the longest bound (45 ns), lowers the worst hold to the capture
mode's (lane +0.028, top +0.031 ns), and the testbench's new timing shortens
the top's run (61,264 and 68,387 cycles against 64,306 and 71,826).

Own checks
==========

The project's own checks of ``make signoff`` ran on these runs. Their
results are listed in run 64.
