.. ---------------------------------------------------------------------------
.. run31_peak_window.rst    Releases 1.1 and 1.2 measured over the peak window
.. ---------------------------------------------------------------------------

======================================================
Run 31: power, IR and EM over the peak workload window
======================================================

Up to release 1.2 every power figure was the average over the whole workload
run. At the top that run lasts 64,306 cycles, and about 89% of them are
register ring configuration with the filter idle. The specification sets
power, IR drop and EM at the sustained full-scale noise run with the
scrubber writing, so this run measures both released designs over that part
alone. Nothing in the design changed.

Windows
=======

The top's power check now counts activity between the two figures that the
workload run prints around its 28 measured frames at full input rate,
``workload_start_ns`` and ``workload_end_ns`` (510,442 to 541,609 ns, from
the start of output frame 9 to the start of output frame 37). The lane's
bench prints no such figure. ``scripts/lane_window.py`` reads the lane's
workload trace and takes the frames from frame 9 on that are in the steady
state of the top's window: 128 cycles from a frame's first slot to the
next one's, 64 sample writes in that span and as many slots as frame 9.
Frames 9 to 19 qualify (cycles 1,692 to 3,100, 44 scrub rows), and frame 20
is shorter as the trace's samples run out. Converted to the bench's clock,
the lane's window is 14,718.980 to 26,962.948 ns, and the script writes it
into the lane's configuration. ``make check-lane-window`` compares the two
and ``make test-lane-window`` shows the check failing on a window moved by
200 ns and on a trace cut after frame 12 (commit 7d21421).

The lane's window holds 11 frames against the top's 28, because the lane's
trace is locked and carries 22 frames in all. Over both windows the power
check annotated every pin (37,511 in the lane, 88,899 at the top, against
the 95% it needs).

How each release was measured
=============================

Each release was measured in a checkout of its own commit with a build
folder of its own: release 1.1 at a80da06 with the layouts that the clean
rebuild of run 23 made (lane and the supply tap ECO's top), release 1.2 at
7a818c7 with those of run 29. Release 1.1's top is its own ECO layout,
measured with ``signoff/pfb_top_eco.toml`` of that commit, so release 1.0
did not have to stand in for it. In each checkout the two window settings
above were added to the configuration, the lane was run whole with
``--record`` (SIGNOFF PASS, 31 checks, both releases), and the top's power
check then counted each lane at that run's figure. The top of release 1.2
was run with ``--only power,ir``, that of release 1.1 with ``--only power``.

Power
=====

Figures in mW at the typical corner. The top's own groups cover its own
cells, and its macro group holds the four lanes and its two SRAMs.

=====================  ===========  ===========  ===========  ===========
Figure                 1.1 whole    1.1 window   1.2 whole    1.2 window
=====================  ===========  ===========  ===========  ===========
Lane                   16.21        28.99        16.21        28.99
Top's own cells        34.69        36.42        12.47        22.31
Top with four lanes    99.51        152.40       77.29        138.28
=====================  ===========  ===========  ===========  ===========

=============  ========  ========  =========  =======  =====  ==========  =============  ======
Level          Total     Internal  Switching  Leakage  Clock  Sequential  Combinational  Macro
=============  ========  ========  =========  =======  =====  ==========  =============  ======
Lane           28.993    24.159    4.830      0.003    2.670  6.995       4.108          15.220
Top, 1.1       152.395   27.599    8.819      0.006    8.271  23.391      2.868          117.864
Top, 1.2       138.284   14.629    7.677      0.007    6.326  11.084      3.060          117.814
=============  ========  ========  =========  =======  =====  ==========  =============  ======

The lane is the same at both releases. Its units on the window, from
``scripts/power_breakdown.py`` at depth 2 (sum 28.993 mW, equal to the
check's figure):

==========================================  ======  =========  =====  ======
Lane unit                                   Total   Registers  Logic  SRAM
==========================================  ======  =========  =====  ======
Coefficient bank, decoder and write path    6.206   0.828      0.081  5.297
Delay line, pipe 1                          5.804   0.798      0.045  4.961
Delay line, pipe 0                          5.791   0.784      0.046  4.962
MAC pipe 1                                  2.299   1.178      1.121
MAC pipe 0                                  2.233   1.175      1.059
Port registers                              0.894   0.869      0.025
Checksum and energy                         0.733   0.454      0.280
Slot control, pipes 0 and 1                 0.587   0.542      0.043
Result port registers, pipes 0 and 1        0.368   0.362      0.006
Clock gates, reset flop, outputs            0.032
Clock tree (buffers)                        2.656
Repair buffers                              1.389
==========================================  ======  =========  =====  ======

The top's units on the window (sums 152.394 and 138.283 mW, equal to the
checks' figures):

==========================================  ========  ========
Top unit                                    1.1       1.2
==========================================  ========  ========
Four lanes at 28.99 mW each                 115.971   115.971
Clock tree (buffers)                        8.164     5.993
Energy check                                4.965     0.922
Checksum pairing and comparison             4.504     3.617
Sample fanout and input energy              4.396     3.781
Reorder buffer, with its SRAM               4.053     3.501
Scrubber                                    2.758     0.578
Register file                               2.246     0.235
Sequencer, map and voter                    2.042     1.149
Spine repeaters and repair buffers          1.638     1.719
Ring crossing                               0.913     0.541
Golden store, with its SRAM                 0.553     0.099
Ring controller and reset synchronizers     0.194     0.177
==========================================  ========  ========

What the window shows:

- The lanes are 84% of the peak figure at release 1.2. Of a lane's
  28.99 mW, 15.22 mW are its SRAMs. Their clock energy is zero while the
  memory enable is low and a pin toggle costs at most 0.1 pJ against 36 to
  42 pJ an access, so SRAM power is set by the accesses that the function
  needs. On the window the MAC pipes' clocks run in 98% of the cycles, the
  delay lines' in 99%, and every port and SRAM input register of the lane
  in every cycle.
- Release 1.2's gates save 14.1 mW of the top's own power on the window
  (36.42 to 22.31 mW), against 22.2 mW over the whole run, because the
  filter's units load in many more of the window's cycles. Groups still
  clocked in every cycle on the window include the fanout's input energy
  pipeline (239 flops), the sequencer's slot descriptors to the lanes (195
  flops) and the pairing unit's checksum history (175 flops, 99%).
- The golden store is read only for the scrub rows on the window
  (0.02 mW), so measure P4 of plan section 10.3 has nothing to save there.

IR drop, EM and taps of release 1.2 at its peak
===============================================

``make em-lane em-top ir-total power-reports`` in release 1.2's checkout,
with the top's folder of this run, at 1.25 times the window's power:

=============================================  =============  ==============
Figure                                         Whole run      Window
=============================================  =============  ==============
IR drop over both levels x1.25, VDD / VSS      0.79% / 0.61%  1.39% / 1.07%
EM, worst item of the lane x1.25               0.404          0.565
EM, worst item of the top x1.25                0.411          0.750
Most loaded tap x1.25 (east VDD, south edge)   21.7 mA        38.9 mA
=============================================  =============  ==============

Every target holds at the peak: 2% over both levels (1.5% of it for the
top), 0.4% in the lane, and each current at most its allowance (worst item
0.750, on a VDD Metal1 rail of the top at 96.46, 1,395.05 um). The most
loaded tap carries 38.9 mA at 1.25 times, 24% of the 160 mA that its 20 um
finger may carry. No finding had to be listed.

.. code-block:: text

   rail    pfb_lane %   pfb_top %     sum %   x1.25 %  limit %
   VDD         0.0560      1.0522    1.1082    1.3853     2.00  met
   VSS         0.0511      0.8071    0.8582    1.0727     2.00  met
   ir_total: PASS, every rail within 2.0% at 1.25 times the workload's power
   em_check: PASS, worst ratio 0.565 (VSS Metal1 at 575.46, 918.29 um)
   em_check: PASS, worst ratio 0.750 (VDD Metal1 at 96.46, 1395.05 um)

Target
======

From now on power, IR and EM are judged on the window. The project's power
target becomes 15% below release 1.1's peak figure, 0.85 x 152.40 =
129.5 mW for the top with its four lanes, which replaces the 84.5 mW goal
that the whole-run average gave. Release 1.2 is 8.8 mW above it.
