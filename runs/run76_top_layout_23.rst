.. ---------------------------------------------------------------------------
.. run76_top_layout_23.rst    Layout and sign-off of release 2.3
.. ---------------------------------------------------------------------------

==========================================
Run 76: layout and sign-off of release 2.3
==========================================

The top was laid out again with ``make gds-top THREADS=8`` from the RTL with
the slot-held arbitration plan (run 75), on release 2.2's floorplan, pin
regions, taps and lane. The build folder was empty, so the lane was rebuilt
first from the same files. Both lane configurations passed whole with the
record compared, and the lane's hand-off views came out equal to the
committed ones. Figures are the sign-off command's unless the flow is named.

First layout
============

Synthesis gave 18,306 cells (18,276 at release 2.2). The layout routed with
no router violation and met timing at both grades, with +0.076 ns of setup
at 130 MHz. The project's clock trunk check failed:

.. code-block:: text

   default width only on pin access: 52.0 um, 1.3% of the trunk, longest run 6.22 um (limit 5.00)
     clknet_2_0_0_clk runs 5.39 um at default width on Metal5
     clknet_2_0_0_clk runs 6.22 um at default width on Metal5
   check_clock_trunk: FAIL, 2 faults

Both runs lie mid-trunk at about (1,050 to 1,066, 1,352) um in the spine,
not at a pin. There the trunk passes a 9.7 um long VSS via stack from
TopMetal1 to Metal5 between signal wires on the neighbouring tracks, and
the router narrowed it to keep the spacing, reporting 15.4 um of tapered
wire in detailed routing.

Trunk repair
============

The repair stage on the routed top (commit 0ee6c6d) now finds trunk wires
narrower than the rule for more than 5 um and routes them again with every
net that has a wire within 4 um, for up to three rounds. One round took up
47 nets and routed them with no violation:

=================================  ============  ============
Figure                             First layout  With repair
=================================  ============  ============
Longest default-width trunk run    6.22 um       1.89 um
Default-width trunk in all         52.0 um       37.4 um
Setup, 130 MHz, sign-off           +0.076 ns     +0.053 ns
Hold, fast corner, sign-off        +0.112 ns     +0.114 ns
=================================  ============  ============

The worst setup path at 130 MHz is the golden store's read into
``u_golden.captured[17]`` in both layouts. The SRAM's clock pin is reached
2.704 ns after ``clk`` at the slow corner and the capture flops behind
``u_golden.u_pipeline_gate`` 0.39 ns earlier, and the macro's read takes
6.765 ns. The register read path, worst at release 2.2 (+0.279 ns), is no
longer among the worst.

The global router ended with no edge short of tracks (10,590 tracks over the
adjusted capacity on 4,683 edges), the detailed router and the antenna
repair with no violation. The pin placer moved 62 of the 131 pins within
their regions: every ``alarm_*``, ``ring_*`` and ``smp_*`` pin,
``scan_en``, ``scan_mode`` and ``scan_in`` and ``scan_out`` bits 19 to 16.

Sign-off
========

The top's two configurations ran whole with ``--record`` on the layout with
the repair, after its views were committed (commit 6a21928), one run at a
time at 8 threads:

.. code-block:: text

   SIGNOFF PASS pfb_top: 32 passed; not applicable: frozen, record
   SIGNOFF PASS pfb_top_130: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS pfb_lane: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS pfb_lane_130: 30 passed; not applicable: frozen, rebuilt, levels, faults

The table below compares the top with release 2.2 (run 69). Slack is the
worst of the slow corner for setup and of the fast corner for hold, in ns.

=====================================  ================  ================
Figure                                 Release 2.2       Release 2.3
=====================================  ================  ================
Setup / hold, func, 115 MHz            +1.282 / +0.083   +1.056 / +0.114
Setup / hold, func, 130 MHz            +0.279 / +0.083   +0.053 / +0.114
Setup, shift, 115 / 130 MHz            +7.292 / +6.289   +7.430 / +6.427
Setup / hold, capture                  +11.880 / +0.063  +12.986 / +0.114
Power, 115 / 130 MHz (mW)              125.91 / 142.31   125.82 / 142.22
IR drop at the workload, 115 / 130     0.968 / 1.095%    0.969 / 1.096%
Cells of the top after synthesis       18,276            18,300
Coverage, lines / branches             99.0 / 97.7%      99.67 / 98.06%
Mutants / control mutants caught       28 / 16           28 / 16
=====================================  ================  ================

Coverage is 1,828 of 1,834 lines and 757 of 772 branches. The mutant
survivors are those of run 74 (16 and 19, and 100, 107, 109 and 110 among
the control mutants).

Own checks
==========

The steps of ``make signoff`` other than the build and the four sign-off
runs were run one by one on the same tree. Reset race, its failing input
and the mutant proofs and evidence ran on the first layout, since they read
only the RTL or the synthesized netlist, which the repair does not change.

=============================  =================================================
Check                          Result
=============================  =================================================
Floorplan, both levels         pass, top utilization 61.6% (ceiling 62%)
Clock trunk, both levels       pass, top longest default-width run 1.89 um
Scan shift, scan exit, reset   pass (20 chains, 16 of 16 seeds in scan exit)
skew, four-state reset
Reset race and its failing     pass, and the failing input fails
input
Flat timing, 115 MHz           +1.056 setup, +0.059 hold
Flat timing, 130 MHz           +0.053 setup, +0.059 hold
IR, both levels x1.25, 115     1.29% VDD, 0.98% VSS (limit 2%)
IR, both levels x1.25, 130     1.46% VDD, 1.11% VSS
EM x1.25, own solve            lane 0.228 / 0.258, top 0.762 / 0.861 of the
                               allowance (115 / 130 MHz), model checks and
                               failing inputs pass
Power reports                  written at both grades, pass
Hand-off views against         0.0 ps at every level, grade, mode and corner
sign-off                       (tolerance 5 ps), and the failing test fails
Antenna, strict deck           lane 193.6, top 198.9 (limit 200, may stand to
                               220)
Mutant proofs and evidence     every proof closes and every failing check fails
=============================  =================================================

``make scan-exit-core-only``, which leaves scan with the core reset alone
and is kept outside ``make signoff`` as a listed miss, fails on 4 of 16
seeds (5, 9, 15 and 16, ``ring_out_valid`` differing from a normal reset),
where release 2.2 passed all 16. The chains are stitched by location and
the placement changed, so a seed leaves other shifted states than it did at
release 2.2; that was reasoned, not traced.

Not checked
===========

``make signoff`` from a clean checkout is run 77. ``make drc-extra-top`` and
the ``--release`` runs were not run on this layout. The
fill's timing cost (plan, section 8.10) was not estimated again. ``make
ci`` passed on commit 6755e12 from a fresh clone with an empty build folder
and home folder (7 steps, 10.5 minutes).
