.. ---------------------------------------------------------------------------
.. run48_eco_signoff.rst    Tests and sign-off of release 1.4
.. ---------------------------------------------------------------------------

==========================================
Run 48: tests and sign-off of release 1.4
==========================================

Run 48 is the ECO of run 47 (commit d698402, layout unchanged since)
judged by the tests of the fix, a whole sign-off run of the ECO's own
configuration with ``--record``, and the project's own checks on the ECO's
layout.

Tests of the fix
================

``eco/pfb_tb.patch`` adds a ``row_write`` run to a copy of the locked
testbench and takes the ``SCRUB_EN`` workaround out of the scrub run. Both
runs fail on release 1.3's RTL and pass on release 1.4's (``make
test-eco-tests`` and ``make eco-tests``), and the workaround removed from
the locked bench gives the same verdicts (``make row-write-scrub-off`` and
``make row-write-scrub-off-eco``).

.. code-block:: text

   release 1.3:
   top [+test=row_write] FAIL ERROR 577436.720 ns: row write 2 of 8 back to back, a fault in row 4
       of lane 1, filter running, SCRUB_EN low: ROW_CTRL.GO still set 276 edges after the write,
       expected clear within 272
   top [+test=scrub +seed=4] FAIL ERROR 1228862.710 ns: ROW_CTRL write for edge 113 of a frame,
       clearing row 0 of lane 0: ROW_CTRL.GO never cleared
   row-write-scrub-off: top [+test=scrub +seed=4] FAIL ... ROW_CTRL.GO never cleared

   release 1.4:
   top [+test=row_write] pass
   top [+test=scrub +seed=4] pass
   row-write-scrub-off-eco: top [+test=scrub +seed=4] pass

The locked testbench passes unchanged on release 1.4's RTL (all 11 runs,
and the sign-off command's bench check below). The table below gives the
latest edge after a ``ROW_CTRL`` write at which the ``row_write`` run read
``GO`` still set, against the bound of interface section 6.3. Reads go over
the ring, so the first one lands 80 cycles after the write.

=================================  =====  ================================
Case                               Bound  GO last seen set
=================================  =====  ================================
Filter disabled, SCRUB_EN high     32     never (first read at edge 81)
Filter disabled, SCRUB_EN low      32     never (first read at edge 80)
Filter running, SCRUB_EN low       272    edge 132 (write at frame edge 119)
Filter running, SCRUB_EN high      272    edge 236 (write at frame edge 146)
=================================  =====  ================================

At gate level the sign-off command's simulation runs both runs on the
synthesized and the routed netlist of the ECO, each from three random start
states and from all ones (``make gatesim-eco``, configuration
``signoff/pfb_top_eco_gates.toml``).

.. code-block:: text

   PASS  gatesim      4 of 4 items passed, 188 s
         synth/test=row_write      passes from seed1, seed2, seed3, ones
         final/test=row_write      passes from seed1, seed2, seed3, ones

Sign-off
========

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  slack        45 of 45 items passed
   PASS  frozen       7 of 7 items passed, 253 s
         note: placement: frozen.except allows 4 changes
   PASS  rtl          6 of 6 items passed
   PASS  coverage     3 of 3 items passed, 368 s
         note: lines: 99.0% by the design's own bench alone, which is what binds at a release
         note: branches: 97.7% by the design's own bench alone, which is what binds at a release
   PASS  bench        15 of 15 items passed, 472 s
   PASS  gatesim      22 of 22 items passed, 561 s
   PASS  lvs          12 of 12 items passed, 811 s
   PASS  mutants      2 of 2 items passed, 1204 s
         note: all: 93.3% by the design's own bench alone, which is what binds at a release
         note: control: 85.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 2694 s
         note: density was not checked
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       3 of 3 items passed, 190 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pfb_top_eco: 33 passed; not applicable: record

The goals hold the ECO's targets from the patch (plan, section 11.2) beside
the power target: 4 cells added, 4 removed, none resized or moved, 18 nets
rerouted, 126.23 mW against 129.5 mW. The drc check ran the kit's extra
rules on the whole top, with the lanes as black boxes after their own
passing run. The faults planted the alarm fault in the ECO's RTL copy,
release 1.3's scrubber and register file in place of the ECO's (caught by
``make eco-tests``), and a tap moved behind the other rail's bar.

Mutants were drawn on release 1.4's RTL, with the bench patch's copy as a
second bench. None was drawn on the two changed lines. The survivors are
the same as release 1.3's, and run 39 records the answer to each.

=======  =======  ==================================================================
Mutant   Draw     Change
=======  =======  ==================================================================
17       all      ``u_commit_reset.first`` stuck at 1 (``pfb_reset_sync.sv:16``)
19       all      ``u_lane2.g_pipe[0].u_line.read_done`` never reset
                  (``pfb_delay_line.sv:115``)
102      control  ``u_energy.output_taint`` stuck at 0 (``pfb_energy_check.sv:372``)
109      control  ``u_fanout.lane0_delay2_valid`` stuck at 1
                  (``pfb_sample_fanout.sv:254``)
111      control  ``u_check.primary_enable`` stuck at 1 (``pfb_check_compare.sv:290``)
=======  =======  ==================================================================

Own checks
==========

Every own check ran on the ECO's layout, netlist and sign-off folder.

.. code-block:: text

   check_floorplan: 0 failed, 0 missed; 12 taps on TopMetal2, capture registers 34.7 um at most,
                    20 chains
   check_clock_trunk: PASS, 0 faults
   scan shift: all 20 chains passed
   scan exit: 16 of 16 seeds, outputs equal to a normal reset
   scan-exit-core-only: seeds 5, 11 and 14 fail (listed miss, as release 1.3)
   reset skew: row split over lanes, rewritten before SCRUB_DONE, outputs equal
   xcheck: no unknown output in 62531 clk and 10875 ring_clk cycles
   em_check: PASS, worst ratio 0.778 (VDD Metal1 at 3114.30, 1394.82 um)
   ir_total: PASS, VDD 1.29% and VSS 0.99% over both levels at 1.25 times the window's power
   flat timing: func slow setup +0.759 ns, func fast hold +0.040 ns, shift met
   check_antenna: PASS, worst metal ratio 196.2 (Metal3 193.0)

While run 48 ran, a ``make`` call with 4 threads, against a build folder
made with 8, laid out the lane, release 1.3's top and the ECO again, since
each stage is keyed to its command line. The DEFs of all three came out
equal to those of the 8-thread build, which run 48 had already read, and
the ECO's routes had the same hash.
