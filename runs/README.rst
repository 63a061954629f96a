.. ---------------------------------------------------------------------------
.. README.rst    Table of the implementation runs
.. ---------------------------------------------------------------------------

====
Runs
====

Each run below was made with ``make`` from the commit given. Slack is the worst
setup slack at the slow corner in the functional mode, TNS its total, and hold
the worst hold slack at the fast corner, all in ns. Figures come from the
flow's own timer unless the stage column names the sign-off command. Overflow
is the global router's, DRC the detailed router's violation count, and area
the die. A record of each run that decided something is in the file named.

===  ==============  ========  ==================  ======  =====  ======  ========  ===  ===================  =====================
Run  Level           Commit    Stage reached       Slack   TNS    Hold    Overflow  DRC  Area (um)            Record
===  ==============  ========  ==================  ======  =====  ======  ========  ===  ===================  =====================
1    lane, top       e72c3d9   synthesis           n/a     n/a    n/a     n/a       n/a  n/a                  run01_synthesis.rst
2    lane            288d9e0   global route        +0.755  0      n/a     0         n/a  907.68 x 1591.38     run02_lane_place.rst
3    lane            e72c3d9   GDS, sign-off       +1.084  0      +0.050  0         0    907.68 x 1591.38     run03_lane_gds.rst
4    top             e72c3d9   placement           +0.851  0      n/a     n/a       n/a  3773.76 x 1886.88    run04_top_place.rst
5    lane, top       9d931c9   lane GDS, top       +0.303  0      +0.084  0         0    lane 806.40 x        run05_freeze.rst
                               placement                                                 1338.12, die
                                                                                         3357.12 x 1678.56
6    lane            881dd9d   sign-off, OPEN      +0.270  0      +0.050  0         0    806.40 x 1338.12     run06_lane_signoff.rst
7    top             7b30c10   GDS, sign-off       +0.466  0      +0.146  0         0    3357.12 x 1678.56    run07_top_route.rst
8    top             a1e5da8   sign-off, OPEN      +0.003  0      +0.118  0         0    3357.12 x 1678.56    run08_top_signoff.rst
9    lane            c8368d9   GDS, sign-off       +0.871  0      +0.043  0         0    unchanged            run09_reset_capture.rst
                               timing
9    top             c8368d9   GDS, sign-off       +0.762  0      +0.138  0         0    unchanged            run09_reset_capture.rst
                               timing
10   top             c8368d9   sign-off, stopped   +0.762  0      +0.138  0         0    unchanged            run10_top_gatesim.rst
11   lane, top       af3e16c   GDS, sign-off       -0.034  -0.03  +0.109  0         0    unchanged            run11_top_eco.rst
                               timing
12   top             af3e16c   GDS, sign-off       +0.033  0      +0.120  0         0    unchanged            run11_top_eco.rst
                               timing
13   top             af3e16c   GDS with repair,    +0.177  0      +0.109  0         0    unchanged            run11_top_eco.rst
                               sign-off timing
14   lane            0c85d49   sign-off, PASS      +0.871  0      +0.043  0         0    806.40 x 1338.12     run14_signoff.rst
15   top             b7d8fdd   sign-off, OPEN      +0.177  0      +0.109  0         0    3357.12 x 1678.56    run14_signoff.rst
16   lane, top       1ef117a   own checks and      n/a     n/a    n/a     n/a       n/a  unchanged            run16_own_checks.rst
                               their faults
17   lane, top       1ef117a   power reports       n/a     n/a    n/a     n/a       n/a  unchanged            run17_power_reports.rst
18   lane, top       4cf5945   clean make          +0.871  0      +0.043  0         0    unchanged            run18_clean_signoff.rst
                               signoff, PASS       +0.177         +0.109
19   lane, top       4cf5945   release, PASS       +0.871  0      +0.043  0         0    unchanged            run19_release.rst
                                                   +0.177         +0.109
20   top             cb92a98   DRC, extra rules    n/a     n/a    n/a     n/a       0    unchanged            run19_release.rst
21   top, ECO        a80da06   sign-off, PASS      +0.177  0      +0.109  0         0    unchanged            run21_supply_tap_eco.rst
22   top, ECO        a80da06   release, PASS       +0.177  0      +0.109  0         0    unchanged            run21_supply_tap_eco.rst
23   lane, top,      19be278   clean make          +0.871  0      +0.043  0         0    unchanged            run23_clean_signoff_eco.rst
     top ECO                   signoff, PASS       +0.177         +0.109
24   top             cfa6976   scan exit test      n/a     n/a    n/a     n/a       n/a  unchanged            run24_scan_exit.rst
25   top             e7e38fc   reset skew test     n/a     n/a    n/a     n/a       n/a  unchanged            run25_reset_skew.rst
26   lane, top       44d8ea3   power breakdown     n/a     n/a    n/a     n/a       n/a  unchanged            run26_power_breakdown.rst
27   top             c27e341   GDS, power check    +0.864  0      +0.125  0         0    3357.12 x 1678.56    run27_power_layouts.rst
28   lane, top       c27e341   sign-off, FAIL at   +0.294  0      +0.116  0         0    unchanged            run28_release_12.rst
                               top: levels, goals
29   lane, top       7a818c7   clean make          +0.871  0      +0.043  0         0    unchanged            run29_clean_signoff_12.rst
                               signoff, PASS       +0.294         +0.116
30   lane, top       7a818c7   release, PASS       +0.871  0      +0.043  0         0    unchanged            run30_release_12.rst
                                                   +0.294         +0.116
31   lane, top       a80da06,  power, IR, EM over  n/a     n/a    n/a     n/a       n/a  unchanged            run31_peak_window.rst
                     7a818c7   the peak window
32   lane, top       b68e730   GDS, power, slack   +1.015  0      +0.040  0         0    unchanged            run32_power_layouts_13.rst
                               and limits          +0.055         +0.086
33   lane, top       b68e730   sign-off, PASS      +1.015  0      +0.040  0         0    unchanged            run33_signoff_13.rst
                                                   +0.055         +0.086
34   lane, top       7a787e6   release, PASS       +1.015  0      +0.040  0         0    unchanged            run34_release_13.rst
                                                   +0.743         +0.103
35   lane, top       ac522f1   clean make          +1.015  0      +0.040  0         0    unchanged            run35_clean_signoff_13.rst
                               signoff, top FAIL   +0.743         +0.103
                               at rebuilt, record
36   top             7a818c7,  DRC, extra rules    n/a     n/a    n/a     n/a       0    unchanged            run36_extra_drc.rst
                     7a787e6
37   top             670c4c6   sign-off, PASS      +0.743  0      +0.103  0         0    unchanged            run35_clean_signoff_13.rst
38   lane, top       ad0fe75   clean make          +1.015  0      +0.040  0         0    unchanged            run35_clean_signoff_13.rst
                               signoff, PASS       +0.743         +0.103
39   lane, top       855c4db,  bench, coverage,    n/a     n/a    n/a     n/a       n/a  unchanged            run39_mutant_tests.rst
                     500c0ae   mutants, gatesim,
                               power
40   lane, top       191e4ed   mutant proofs       n/a     n/a    n/a     n/a       n/a  unchanged            run39_mutant_tests.rst
41   lane, top       bc7c2f6   sign-off, second    +1.015  0      +0.040  0         0    unchanged            run39_mutant_tests.rst
                               top bench           +0.743         +0.103
42   top             1fb98f8   sign-off, renewed   +0.743  0      +0.103  0         0    unchanged            run42_renewed_bench.rst
                               bench, PASS
43   top ECO         a6fec15   ECO round 1         +1.192  0      +0.131  n/a       0    unchanged            run43_eco_rounds.rst
                               (36 nets rerouted)
44   top ECO         a6fec15   ECO round 2         n/a     n/a    n/a     n/a       0    unchanged            run43_eco_rounds.rst
                               (74 nets rerouted)
45   top ECO         a6fec15   ECO round 3         n/a     n/a    n/a     n/a       0    unchanged            run43_eco_rounds.rst
                               (35 nets rerouted)
46   top ECO         a6fec15   ECO round 4, no     n/a     n/a    n/a     n/a       n/a  unchanged            run43_eco_rounds.rst
                               pin access
47   top ECO         a6fec15   ECO round 5, 18     +0.759  0      +0.102  n/a       0    unchanged            run43_eco_rounds.rst
                               nets, sign-off
                               logic, timing,
                               layout
48   top ECO         d698402   sign-off, PASS,     +0.759  0      +0.102  0         0    unchanged            run48_eco_signoff.rst
                               tests of the fix,
                               own checks
49   lane, top,      1b1d1f8   clean make          +1.015  0      +0.040  0         0    unchanged            run49_clean_signoff_14.rst
     top ECO                   signoff, PASS       +0.743         +0.103
                                                   +0.759         +0.102
50   lane, top ECO   1b1d1f8   release, PASS       +1.015  0      +0.040  0         0    unchanged            run49_clean_signoff_14.rst
                                                   +0.759         +0.102
51   top             79d6d2c   bench check, CI     n/a     n/a    n/a     n/a       n/a  unchanged            run52_grade_study.rst
52   lane, top       72df230   GDS at 7.692 ns,    +0.133  0      +0.059  0         0    unchanged            run52_grade_study.rst
                               sign-off timing     +0.215         +0.118
                               at 130 MHz
53   top bench       79d6d2c   bench at 11         n/a     n/a    n/a     n/a       n/a  n/a                  run53_bench_periods.rst
                               periods
54   lane, top       72df230   sign-off at 115     +1.136  0      +0.059  0         0    unchanged            run54_grade_signoff.rst
                               and 130 MHz, PASS,  +1.218         +0.118
                               own checks          +0.133
                                                   +0.215
55   lane, top       f168953   release at 115      +1.136  0      +0.059  0         0    unchanged            run55_release_20.rst
                               and 130 MHz, PASS;  +1.218         +0.118
                               top extra DRC       +0.133
                                                   +0.215
56   top units       working   row-write proofs,   n/a     n/a    n/a     n/a       n/a  n/a                  run56_row_write_proofs.rst
                     tree      4 of 4 closed
57   lane, top       f168953   clean make          +1.136  0      +0.059  0         0    unchanged            run57_clean_signoff_20.rst
                               signoff, PASS at    +1.218         +0.118
                               115 and 130 MHz     +0.133
                                                   +0.215
58   top bench       a8bc5f3   testbench at 32     n/a     n/a    n/a     n/a       n/a  unchanged            run58_bench_any_ratio.rst
                               pairs of periods
59   lane, top       738744f   fill, density       +0.082  0      +0.085  0         0    unchanged            run59_fill.rst
                               (fill estimate)     +0.178         +0.115
60   lane, top       fbdae51   capture mode,       +7.044  0      +0.028  0         0    unchanged            run60_capture.rst
                               sign-off timing     +12.85         +0.031
61   lane, top       a1fe148   hand-off views      n/a     n/a    n/a     n/a       n/a  unchanged            run61_views.rst
                               check, FAIL
62   lane, top       a1fe148   hand-off views      n/a     n/a    n/a     n/a       n/a  unchanged            run62_views_extraction.rst
                               from the DEF
63   lane, top       1a0772f   whole sign-off,     +1.136  0      +0.028  0         0    unchanged            run63_signoff_21.rst
                               PASS at 115 and     +1.218         +0.031
                               130 MHz             +0.133
                                                   +0.215
64   lane, top       1a0772f   release, own        +1.136  0      +0.028  0         0    unchanged            run64_release_21.rst
                               checks              +1.218         +0.031
                                                   +0.133
                                                   +0.215
65   top netlist     e6e6856   reset race, timed   n/a     n/a    n/a     n/a       n/a  n/a                  run65_reset_race.rst
                               gate level
66   top bench       e6e6856   fault cases         n/a     n/a    n/a     n/a       n/a  unchanged            run66_fault_tests.rst
67   top             01789f7   GDS, sign-off       +0.168  0      +0.053  0         0    unchanged            run67_top_layout_22.rst
                               slack at 130 MHz
68   top             c0ae5d5   GDS, sign-off       +0.279  0      +0.063  0         0    unchanged            run68_spine_em.rst
                               slack, EM
69   lane, top       c0ae5d5   whole sign-off,     +1.282  0      +0.063  0         0    unchanged            run69_signoff_22.rst
                               PASS at 115 and     +0.279
                               130 MHz, own
                               checks
70   lane, top       19d33a3   release, PASS at    +1.282  0      +0.063  0         0    unchanged            run70_release_22.rst
                               115 and 130 MHz     +0.279
71   lane, top       d22a990   EM check, own       +1.282  0      +0.063  0         0    unchanged            run71_em_rails.rst
                               solve of the grid   +0.279
72   lane, top       b5a0a59   make signoff from   +1.282  0      +0.063  0         0    unchanged            run72_clean_signoff_22.rst
                               a clean checkout,   +0.279
                               every step passed;
                               release runs PASS
73   top RTL         d0121e3   ENABLE pulse        n/a     n/a    n/a     n/a       n/a  n/a                  run73_enable_pulses.rst
                               probe, simulation
74   top bench       857974d   lane 0 forced out,  n/a     n/a    n/a     n/a       n/a  n/a                  run74_lane0_force.rst
                               simulation, bench
                               sweep, mutants
75   top RTL,        6c057aa   UNFREEZE sweep,     n/a     n/a    n/a     n/a       n/a  n/a                  run75_unfreeze_slot.rst
     top bench                 simulation, bench
                               sweep, mutants
76   top             6a21928   whole sign-off,     +1.056  0      +0.114  0         0    unchanged            run76_top_layout_23.rst
                               PASS at 115 and     +0.053
                               130 MHz, own
                               checks
77   lane, top       0f6ed75   make signoff from   +1.056  0      +0.114  0         0    unchanged            run77_clean_signoff_23.rst
                               a clean checkout,   +0.053
                               every step passed
===  ==============  ========  ==================  ======  =====  ======  ========  ===  ===================  =====================

Runs 11 and 12 were made from the working tree between commits c8368d9 and
af3e16c: run 11 with the lane's views by corner, which landed in af3e16c,
and run 12 with larger repair margins at global route, which were taken
back. From run 9 on the sign-off command gives the slack, and the global
router leaves no edge short of tracks, although 1,351 tracks in the lane and
8,181 in the top exceed the capacity that the layer adjustments leave.
