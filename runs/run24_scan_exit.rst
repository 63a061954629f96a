.. ---------------------------------------------------------------------------
.. run24_scan_exit.rst    Scan exit test on the routed netlists
.. ---------------------------------------------------------------------------

==========================================
Run 24: scan exit on the routed netlists
==========================================

Review row RR-6 asked what the top does when scan mode is left with the
reset synchronizers, the lanes' reset retiming flops and the rest of the
scan flops in shifted states. No test had run it. The new bench
(``tests/scan/scan_exit_tb.sv``) holds two copies of the routed top netlist
with the lanes' routed netlists, as the scan shift test does. Both get the
same functional inputs. One copy shifts 1,600 cycles of seeded random data
into all 20 chains, and then leaves scan mode (``scan_en`` first, then
``scan_mode``). Both copies then get the exit reset, a few register reads,
eight golden-store writes over the ring, two scrub passes, ``CTRL.ENABLE``
and nine frames of samples. Every output but ``scan_out`` is compared on
every rising edge of its clock from the end of the exit reset, and the
lanes' reset pins and retimed resets must be asserted during the exit reset
and released on the same ``clk`` edge in both copies. The golden store of
both copies is also written directly during the exit reset, since shifting
writes its SRAM at random and a load over the ring would dominate the run.

Results, from ``make scan-exit``, ``make scan-exit-core-only`` and ``make
test-scan-exit`` at commit cfa6976 on the netlists of run 23's layouts:

========================================  =======  ==========================
Exit sequence                             Seeds    Outputs equal
========================================  =======  ==========================
Core reset and ring reset, 200 ns         16       16 (4,225 clk, 735 ring_clk)
Core reset alone, 200 ns                  16       14, seeds 3 and 5 differ
No exit reset                             1        0 (fails, as it must)
========================================  =======  ==========================

The ECO's routed netlist, which equals release 1.0's, gave the same 16 of
16 with both resets. In every seed the lanes' reset pins released on the
second ``clk`` edge after ``rst_n`` rose and their retimed resets on the
third, in both copies, although the retiming flops left scan in states such
as 0100 and 0011.

Diagnosis
=========

With the core reset alone, seed 3 left the ring controller in the middle of
a response and seed 5 left it with a request pending:

.. code-block:: text

   scan exit: left scan with lane retimed resets 0100, core reset synchronizer 01, ring reset synchronizer 11, ring access state 011, request 1, sending 1
   scan exit: ring_out_valid differs first at 81053.100 ns: clean 00000000, scanned 00000001 (2 samples differ)

   scan exit: left scan with lane retimed resets 0001, core reset synchronizer 10, ring reset synchronizer 11, ring access state 100, request 1, sending 0
   scan exit: ring_out_valid differs first at 81053.100 ns: clean 00000000, scanned 00000001 (83 samples differ)
   scan exit: fft_valid differs first at 111743.600 ns: clean 00000001, scanned 00000000 (128 samples differ)

The ring controller is cleared only by the ring reset. In seed 3 it sent the
rest of a response that was never requested. In seed 5 the core served the
pending request after its reset and then held its acknowledge, so every
later register access waited and the filter was never enabled. The seeds
that pass with the core reset alone left the ring reset synchronizer at 0,
which reset the ring domain, or the controller in a state that did no
harm.

The design was not changed. The interface (section 2) now requires both
resets after ``scan_mode`` falls, and a reload of the golden store, and
``make scan-exit`` with that sequence joins ``make signoff``. The core-reset
sequence stays as ``make scan-exit-core-only``, which fails, and the README
lists it.

``make scan-exit`` also passed 16 of 16 seeds in run 23's clean checkout,
on the netlists rebuilt there, at commit c63a279.

Not checked
===========

The simulation has no cell or wire delays, so the spread of the reset over
the four lanes in silicon is not modelled. Sixteen seeds were run, with no
capture cycle between shift and exit and one fixed phase of the ring clock
against the core clock. Only the registers ID, CTRL, STATUS, ALARM,
SCRUB_COUNT and FRAME_COUNT are read back.
