.. ---------------------------------------------------------------------------
.. run73_enable_pulses.rst    Short ENABLE pulses on the top's RTL
.. ---------------------------------------------------------------------------

==============================================
Run 73: short ENABLE pulses on the top's RTL
==============================================

The README listed as open that a re-enable before the output has drained
could leave the buffers of frames still being computed filling. This run
looked for the input that does it, on release 2.2's RTL (commit d0121e3,
whose RTL is that of d35d16a), in simulation without delays at 8.695 ns and
7.692 ns with ``ring_clk`` at 50 ns.

Method
======

A scratch copy of the top's testbench, not committed, with one block added:
after the testbench's start-up (coefficients loaded, scrub pass, ``CTRL``
written 0x7 over the ring) it forces the core's ``enable`` net in
``pfb_top`` low for L clk cycles from just after an edge and releases it,
and checks on its own, ignoring the testbench's per-enable checker:

- every frame whose 64 samples the fanout accepted, from frame 7 of each run,
  leaves in order with the words of the reference model of that run's
  samples, and no other frame leaves;
- no frame is dropped and no buffer of the output stays filling for 3,000
  cycles;
- the design's own assertion ``primary_before_take`` (no lane's primary
  result of a frame after that frame's energy take), turned off as an
  assertion so that the run goes on, is read as a signal.

Pulses of L = 1 to 12, 14, 16, 18, 20, 24 to 28, 32, 40, 48, 56, 64, 80,
96, 112, 128 and 160 cycles were placed, one per run of 9 or 10 frames, either
0 to 127 cycles after sample 0 of a frame with the samples at the full rate,
or 0 to 300 cycles (step 3) after the samples stopped at a frame boundary or
20 to 60 samples into a frame; ``fft_ready`` always high, or random at 55%
or 30%. Pulses of 25 to 27 cycles ran at 115 MHz only, placed after a stop
at every cycle from 0 to 300. 32,361 pulses at 115 MHz, 10,264 at 130 MHz.
The same block also wrote ``CTRL`` with ``ENABLE`` low and then high over
the ring, 40 pairs, each write sent as soon as the response to the last
arrived.

Results
=======

Where a length ran at both periods, the results in clk cycles are the same.

.. code-block:: text

   ENABLE low (cycles)   what the probe saw
   >= 27                 nothing: every complete frame sent, in order and exact
   <= 26                 primary_before_take fails
   <= 7 (full rate)      complete frames lost, dropped or sent with wrong words
   <= 4 (stopped)        the same after a stop at a frame boundary
   2 to 4, from 125-126  buffer left filling with 60 of 64 words; the output
   cycles after sample 0 waits on it until a core reset
   ring, 40 pairs        ENABLE low 98 cycles at 115 MHz, 110 at 130 MHz, at least

The buffer left filling is a complete frame whose last group the sequencer
had not started when the restart of the new run reached it: the restart
waits only for the end of the current slot. No write over the ring comes
near: the shortest disable it gives is 98 cycles, and no pulse of 27 cycles
or more showed any fault. The README's open item was reworded to say so.
Each setting ran once, from seed 1; the pulses are placed in clk cycles, so
the seed changes only the sample values and the phase of ``ring_clk``.
