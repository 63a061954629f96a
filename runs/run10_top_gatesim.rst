.. ---------------------------------------------------------------------------
.. run10_top_gatesim.rst    Whole top sign-off on the layout of run 9
.. ---------------------------------------------------------------------------

====================================================
Run 10: top sign-off on the retimed lanes (stopped)
====================================================

The top of run 9 was judged by every check of the sign-off command. The run
was stopped during DRC, once the lane's timing views had changed and the top
was to be laid out again (run 11), so it wrote no verdict. Of the 28 checks
that had ended, 24 passed (among them bench, equivalence, rtl, crossings,
routing, power and IR), two had nothing to judge, mutants stood at 24 of 30,
and gate-level simulation failed:

.. code-block:: text

   FAIL  gatesim      10 of 20 items passed, 337 s
         fail final/test=workload: fails from seed2: %Error: pfb_coef_bank.sv:112:
         Assertion failed in pfb_tb.dut.u_u_lane0.u_bank.write_apart

Every run failed from the same random start, at 4 ns, before the first clock
edge had reset the lanes. At the top the lanes are simulated from their RTL.
A lane's reset retiming flop takes its asynchronous reset from the top's
reset synchronizer, whose output, started at 0, never falls, so the
simulator kept the flop at its random start value of 1 until its first clock
edge, and the bank's assertion sampled random port registers there. Silicon
resets the flop by level. The testbench now holds ``scan_mode`` high through
the first two ``clk`` edges of the power-on reset, which brings the reset to
the lanes straight from the pin. With that, gate-level simulation passed
22 of 22 on the top of run 13, and the bench 15 of 15.
