.. ---------------------------------------------------------------------------
.. run16_own_checks.rst    The project's own checks, passing and planted
.. ---------------------------------------------------------------------------

==================================================
Run 16: the project's own checks and their faults
==================================================

Every check that the project writes was run on the layouts of runs 14 and
15 (commit 1ef117a), and each was seen to fail on a planted fault. Six faults
are planted by the sign-off command itself, in a copy of the project, as
``[[fault]]`` entries of the two configurations; its ``faults`` check passed
3 of 3 at each level in runs 14 and 15. The other faults are planted by the
make targets named below, whose runs are recorded here. Each target passes
only when every planted fault fails with the message it expects.

================================  ===================================  ================================================
Check                             Result on the layouts                Planted faults that fail it
================================  ===================================  ================================================
Scan shift (``scan-shift``,       All 4 lane chains and all 20 top     Sign-off fault: a scan input tied low in the
``scan-shift-lane``)              chains reproduce (routed netlists)   lane. ``test-scan-shift``: a scan input tied
                                                                       low (trace and simulation), the buffer of
                                                                       ``scan_out[19]`` turned into an inverter
Four-state reset (``xcheck``)     No unknown output in 62,531 clk      Sign-off fault and ``test-xcheck``:
                                  cycles                               ``alarm_mismatch`` left out of its reset
Floorplan and capture registers   Pass at both levels; registers       Sign-off faults: a bank and a reorder-buffer
(``check-floorplan-*``)           within 32.6 / 25.3 um of their pins  capture register moved far away.
                                                                       ``test-check-floorplan``: a turned delay line,
                                                                       a far capture register, a DEF cut short, a
                                                                       missing DEF
Clock trunk                       Pass at both levels, 0.40 um         Sign-off fault and ``test-check-clock-trunk``:
(``check-clock-trunk-*``)                                              the trunk's rule stripped; a DEF cut short
EM (``em-lane``, ``em-top``)      0.404 / 0.482 of the allowance       ``test-power-checks``: a strap at 10 mA, a wire
                                                                       on a macro pin without its width, current and
                                                                       LEF files cut short or missing
IR over both levels               0.67% VDD, 0.60% VSS at 1.25 x       ``test-power-checks``: a top that drops 1.7%,
(``ir-total``)                                                         a report cut short or missing
Flat timing (``flat-timing``)     +0.177 setup, +0.040 hold (top)      ``test-power-checks``: a lane clocked at 4 ns,
                                                                       a clock net without parasitics, a missing file
Power reports                     Drop, taps and EM within limits      ``test-handoff``: a top dropping 1.7%, a tap
(``power-reports``)                                                    file of another run, a Metal5 strap at 10 mA,
                                                                       files cut short or missing, a stale GDS
Antennas (``check-antenna-*``)    198.5 / 198.6, limit 200             ``test-check-antenna``: a gate with no diode,
                                                                       one whose diode joins on Metal3, a missing GDS
                                                                       or cell, a time-out, reports cut short
Alarm latency (two assertions     Hold in every bench run              Sign-off fault: the mismatch alarm three cycles
in the top's RTL)                                                      late fails the bench
Equivalence of the lane's         Proved (CI)                          ``test-equivalence-lane``: an AND gate turned
netlists                                                               into an OR gate, a missing netlist
================================  ===================================  ================================================

The make targets ``test-scan-shift``, ``test-xcheck``,
``test-check-floorplan``, ``test-check-floorplan-top``,
``test-check-clock-trunk``, ``test-check-clock-trunk-top``,
``test-power-checks``, ``test-handoff``, ``test-check-antenna`` and
``test-equivalence-lane`` all ended with status 0. The first run of
``test-scan-shift`` on the routed top failed, because repair had replaced
the cell in which the test planted its inverter and the test found nothing
to change. The test now plants it in whichever buffer drives
``scan_out[19]``.

The antenna faults are not planted through the sign-off command, because
the strict deck takes 18 minutes on the top's GDS. The strict deck was also
run on an earlier top with the 1,470 diodes at the lanes' edges taken out:
it failed 132 gates, up to a ratio of 523.9, where the kit's deck passed.
