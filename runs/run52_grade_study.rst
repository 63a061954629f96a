.. ---------------------------------------------------------------------------
.. run52_grade_study.rst    Lane and top at 130 MHz with release 1.4's flow
.. ---------------------------------------------------------------------------

======================================
Run 52: study of the 130 MHz grade
======================================

Run 51 checked the base of release 2.0, commit 79d6d2c, which takes
release 1.4's row-write fix into the RTL and the renewed locked testbench
with its ``row_write`` run: the sign-off command's lock, design and bench
checks of the top passed (16 of 16 bench items), and ``make ci`` passed
from a fresh clone with an empty build folder and home folder (7 steps, 24
minutes).

For run 52, both levels were synthesized and laid out at 7.692 ns from the RTL with the
row-write fix, with release 1.4's floorplan, grid, placement, clock tree and
routing scripts unchanged. Only the constraints changed: the core clock
period and the bounds that follow it come from ``CLK_PERIOD`` (plan, section
9.4), the top's port budgets keep their values in ns, and the lane's budget
stays at half the period, rounded up to 0.05 ns (3.85 ns). The layouts were
then timed by the sign-off command at the 130 MHz grade (``--only
slack,clocks,electrical,sdc,constrained,exceptions`` for the lane, ``--only
slack,clocks,electrical`` for the top, each with its own output folder), and
``make path-classes-lane`` and ``make path-classes-top`` gave the worst path
of each class on the sign-off command's extracted wires.

Result
======

Every class met 7.692 ns at the first layout, so no RTL change and no
physical fix was made. The sign-off command's figures at the 130 MHz grade
are listed below.

=======================  ===============  ===============
Figure                   Lane             Top
=======================  ===============  ===============
Setup, slow corner       +0.133 ns        +0.215 ns
Hold, fast corner        +0.059 ns        +0.118 ns
Clock latency (mean)     1.549 ns         2.346 ns
Clock skew               0.119 ns         0.388 ns
Port skew                0.051 ns         0.100 ns
Flow's own final slack   +0.138 ns        +0.392 ns
=======================  ===============  ===============

The flow's timer agrees with the sign-off command in the lane within 5 ps
and is 0.18 ns optimistic in the top, as at release 1.4 (+1.192 against
+0.759 ns), because sign-off extracts the top's long wires at the slow
corner's maximum resistance and capacitance.

Worst path of each class
========================

The worst setup path of each class at the slow corner, on the sign-off
command's wires, is given below with the fix that was planned for it.

==================  =======  ==================================================  =====================================
Class               Slack    Worst path                                          Planned fix
==================  =======  ==================================================  =====================================
Lane: SRAM reads    +0.132   delay line 0 ``B_DOUT[12]`` to ``captured[12]``     none needed; skew at the macro clock
                                                                                 is available (plan, section 9.4)
Lane: MAC pipes     +0.306   ``u_slot.stage_tap[9]`` to ``u_mac.product_i[27]``  none needed
Lane: inputs        +2.145   ``slot_valid[1]`` to ``start[1]``                   none needed
Lane: outputs       +2.357   ``u_check.chk_data[22]`` to ``chk_data[22]``        none needed
Lane: gate enables  +2.236   ``slot_valid[1]`` to ``u_start_gate``               none needed
Lane: resets        +2.469   ``rst_n`` to ``u_reset.retimed``                    none needed
Top: SRAM reads     +0.426   golden store ``A_DOUT[18]`` to ``captured[18]``     none needed
Top to lane         +1.733   ``u_scrubber.cw_valid[3]`` to lane 3 ``cw_valid``   none needed; the channel ports stay
                                                                                 unbuffered
Lane to top         +1.414   lane 0 ``res_valid[1]`` to the spine register       none needed
``fft_ready``       +0.854   to ``u_reorder.queue_count[2]``                     none needed
``fft_*`` outputs   +1.888   ``u_reorder.fft_data[7]`` to ``fft_data[7]``        none needed
``alarm_*``         +0.691   ``u_registers.alarm_mismatch`` to its port          none needed
``smp_*``           +2.588   ``smp_valid`` to the sample clock gate              none needed
Top: gate enables   +0.750   ``u_check.spine_res_valid[0]`` to the centre gate   none needed
Top: resets         +4.146   ``rst_n`` to ``u_core_down.second``                 none needed
Top: all paths      +0.215   ``u_map.rotation[2]`` to lane 1's centre            none needed
                             descriptor ``centre_branch[6]``
==================  =======  ==================================================  =====================================

The top's next worst paths run from ``u_fanout.energy_branch[0]`` to the
energy snapshot (+0.262 to +0.315 ns). Release 1.4's worst path at 8.695 ns,
from ``u_map.slot[1]`` to lane 0's centre descriptor (+0.759 ns, 7.94 ns
long), was repaired by the flow at the tighter clock and no longer leads.

SRAM reads and the skew their clocks can take
=============================================

Each SRAM type's worst read is listed below. The clock-to-output time
includes the 5% derate and the output load, and the capture register is a
scan flop with a setup time of 0.32 ns.

=================  ==============  ======  ===========  =====  ======  ======
SRAM type          Use             Access  Setup and    Skew   Slack   Read
                                           uncertainty         (ns)    path
=================  ==============  ======  ===========  =====  ======  ======
2P 512x32          Delay line      6.93    0.58         -0.04  +0.132  7.51
1P 256x64          Bank            5.47    0.58         -0.01  +1.624  6.05
1P 512x32          Golden store    6.74    0.58         +0.05  +0.426  7.32
2P 256x32          Reorder buffer  5.56    0.58         +0.03  +1.577  6.14
=================  ==============  ======  ===========  =====  ======  ======

The skew column is the capture register's clock arrival less the macro's,
with the reconvergence credit. The skew that each macro clock can take comes
from its other paths: an earlier macro clock gains on the read and loses on
the inputs' setup and the read data's hold, a later one the reverse. The
table below gives those slacks and the resulting ranges.

=================  ===========  ==========  ==========  ==========  ===============  ===============
SRAM type          Read setup   Read hold   Input       Input hold  Earlier by at    Later by at
                   (slow)       (fast)      setup       (fast)      most             most
=================  ===========  ==========  ==========  ==========  ===============  ===============
2P 512x32          +0.132       +2.222      +5.159      +0.134      2.22 ns          0.13 ns
1P 256x64          +1.624       +1.776      +4.093      +0.059      1.78 ns          0.06 ns
1P 512x32          +0.426       +2.131      +4.332      +0.337      2.13 ns          0.34 ns
2P 256x32          +1.577       +1.758      +5.450      +0.173      1.76 ns          0.17 ns
=================  ===========  ==========  ==========  ==========  ===============  ===============

An earlier clock at the delay lines would move the lane's worst path to the
MAC pipes (+0.306 ns) after a gain of 0.17 ns at most. The tree builder
placed every macro clock within 0.14 ns of its capture registers, so no
skew was planned into the clock-tree script.

Not checked
===========

The study timed only the functional mode at both corners and the electrical
and clock checks. Power, IR drop, EM, the layout checks and the benches
followed in the whole runs of the grades.
