.. ---------------------------------------------------------------------------
.. run09_reset_capture.rst    Retimed lane reset and placed capture registers
.. ---------------------------------------------------------------------------

=========================================================
Run 9: retimed lane reset and SRAM capture registers
=========================================================

Both levels were rebuilt to GDS by ``make gds-lane views-lane gds-top`` from
commit c8368d9 and judged by the sign-off command's slack and electrical
checks alone (``--only slack,electrical``).

Reset distribution
==================

In run 8 the top's worst setup path ran from the core reset synchronizer
through a mux and 17 serial repair buffers to ``u_lane1/rst_n``, which the
lane's timing view required 2.38 ns before the edge, because the pin fed the
lane's whole reset tree. Each lane now retimes the synchronized reset in one
flop beside its pin (``u_reset``, bypassed in scan mode), so the top's reset
net ends at four flops and the lane's own tree starts inside the lane. The
lanes leave reset one edge after the top's logic, and the top presents
nothing to them in that cycle (plan, section 6.2). The top's bench (10 runs)
and the four-state reset check passed on the change. The reset pin is now the
lane's least critical input:

.. code-block:: text

   recovery/func/slow_1p08V_125C 2.8066 ns, rst_n to u_reset.retimed$_DFF_PN0_/RESET_B   (lane)
   recovery/func/slow_1p08V_125C 2.8901 ns, u_core_reset.second/Q to u_reorder.queue[15]/RESET_B   (top)

Capture registers
=================

The registers behind the SRAM outputs lay up to 593 um from the bank's pins
in the lane and 609 um from the reorder buffer's in the top, behind repair
buffers. They are now fixed before placement in the second row outside each
macro's halo, centred on the pin. A first try in the first row left the
bank's write-data registers and their hold cells no room (RSZ-9913), padded
809 ends with delay cells and ended at +0.009 ns of hold into
``u_bank.u_sram/A_DIN[4]``; with the first row free, 158 ends were padded
and hold came to +0.043 ns. The floorplan check now measures each SRAM output
pin to its register. The read paths' worst setup slack, from the flow's
timer at the slow corner on the extracted wires, is given below for commit
fa5d926 rebuilt the same way and for this run.

=========================  ==============  ============
SRAM                       Before (ns)     After (ns)
=========================  ==============  ============
Lane delay line 0          0.911           1.198
Lane delay line 1          1.020           1.173
Lane bank                  1.860           2.646
Top golden store           0.674           1.292
Top reorder buffer         1.678           2.549
=========================  ==============  ============

The farthest register now lies 32.6 um from its pin in the lane and 23.7 um
in the top, against the plan's 40 um.

Results
=======

A register sized up by repair overflowed its port-register fence in the
lane (DPL-0036 on ``row_data``). Port registers are now held at their size
during setup repair. The sign-off figures of both levels are given below.

===========================  ===================  ===================
Figure                       Before (runs 6, 8)   After (run 9)
===========================  ===================  ===================
Lane setup, slow             +0.270 ns            +0.871 ns
Lane hold, fast              +0.050 ns            +0.043 ns
Top setup, slow              +0.003 ns            +0.762 ns
Top hold, fast               +0.118 ns            +0.138 ns
===========================  ===================  ===================

The ten worst setup paths of each level were read from the flow's timer. In
the lane they end in the MAC accumulators, the energy squarer and the energy
accumulators (1.00 to 1.18 ns), in the top in the energy judgement and the
FFT output registers behind ``fft_ready`` (0.83 to 0.97 ns). They are
arithmetic or port paths with no repair chain, so none was changed.
