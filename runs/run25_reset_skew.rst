.. ---------------------------------------------------------------------------
.. run25_reset_skew.rst    Core reset skewed over the lanes at a scrub write
.. ---------------------------------------------------------------------------

=================================================
Run 25: core reset skewed over the lanes
=================================================

Review row RR-2 holds that a core reset which reaches the four lanes at
different times, close to the bank write edge of a scrub row, can leave
that row written in some lanes only, and that the next scrub pass rewrites
it before ``STATUS.SCRUB_DONE`` is set. The earlier runs had no delays, so
every lane saw the reset in the same instant. The netlist simulation reads
no SDF, so the new bench (``tests/scan/reset_skew_tb.sv``) sets the skew
itself: in one of two copies of the routed top netlist, each lane's reset
pin follows the synchronized core reset through a delay of its own (0.2,
0.4, 0.8 and 1.0 ns for lanes 0 to 3). The other copy has no skew and gets
the same inputs.

After the start-up, golden word 400 is changed over the ring from 0x21b to
0x61b, which changes bank row 200. The bench finds the scrub's write of
that row at the lane pins and asserts ``rst_n`` 0.6 ns ahead of the banks'
write edge, for the minimum 200 ns. It then follows the interface's
start-up: two ``SCRUB_COUNT`` steps, ``STATUS.SCRUB_DONE``, ``CTRL.ENABLE``
and 16 input frames. Results, from ``make reset-skew`` and ``make
test-reset-skew`` at commit e7e38fc on the netlists of run 23's layouts:

.. code-block:: text

   reset skew: skewed reset arrival against the write edge at 17178.948 ns: lane 0 -0.401 ns (retimed -0.401 ns), lane 1 -0.201 ns (retimed -0.201 ns), lane 2 0.199 ns (retimed 0.199 ns), lane 3 0.399 ns (retimed 0.399 ns)
   reset skew: clean copy after the reset, row 200 old (460264021b) in lanes [0, 1, 2, 3], new (090264061b) in lanes []
   reset skew: skewed copy after the reset, row 200 old (460264021b) in lanes [0, 1], new (090264061b) in lanes [2, 3]
   reset skew: row split over lanes 0, 1 (old) and 2, 3 (new), rewritten before SCRUB_DONE, outputs equal over 5985 clk cycles

The split happened as the review described, and the first pass after the
reset rewrote row 200 in every lane of both copies 922 ns before
``STATUS.SCRUB_DONE`` rose. After it, all 256 rows of every lane equalled
the golden store, and the 576 output words and every other output matched
the copy without skew, with no alarm.

With ``+enable_early`` the filter is enabled right after the reset,
against the interface. The duplicates of the split row then disagree and
the bench fails as it must:

.. code-block:: text

   reset skew: fft_data differs first at 28331.568 ns: clean 0091ffb4, skewed 0110ff42 (9 samples differ)
   reset skew: alarm_mismatch differs first at 28557.664 ns: clean 00000000, skewed 00000001 (1509 samples differ)

The bench also fails when the skew misses the case: with every delay at
0.2 ns or every delay at 0.8 ns it reports that row 200 was left old or
new in every lane (seen on copies of the bench outside the repository).

``make reset-skew`` gave the same lines in run 23's clean checkout, on the
netlists rebuilt there, at commit c63a279.

Not checked
===========

One row, one skew pattern and one lead time were run, with modelled
delays rather than extracted ones. The release of the reset has the same
skew. A flop that goes metastable at the write edge, which could write a
corrupt row, cannot be shown without timing checks; the same pass would
rewrite it. A reset while the filter runs, where the windowed scrub writes
a row to the lanes in different cycles, and a reset during a ``GOLD_DATA``
write were not run. Only release 1.0's routed netlist was simulated; the
ECO's netlist equals it.
