.. ---------------------------------------------------------------------------
.. run61_views.rst    Stand-alone hand-off constraints and a check of the views
.. ---------------------------------------------------------------------------

=====================================================
Run 61: hand-off constraints and a check of the views
=====================================================

Up to this run each hand-off SDC was the level's constraints with the
grade's period written in. It still sourced the sign-off command's
``sdc.tcl`` and took the port budgets' reference from ``at_mean_arrival``,
so a chip could not read it on its own. Each hand-off SDC is now written once
a grade, corner and mode (``LEVEL_GRADE_CORNER.MODE.sdc``, modes ``func``,
``shift`` and ``capture`` from ``HANDOFF_MODES``), sources no file and reads
no environment. A timer session on the hand-off netlist and the corner's
SPEF (``flow/common/clock_arrival.tcl``) measures the arrivals, and
``scripts/handoff_sdc.py`` writes them into the level's constraints. ``make
check-views`` then times every level, grade, mode and corner from the
hand-off files alone in OpenSTA (``flow/common/views_check.tcl``) and
compares the worst slack with sign-off's whole run of the same grade
(``scripts/views_compare.py``).

Everything ran on the working tree of commit 84fd4e4 with this run's
changes, on release 2.0's layouts, which were not rebuilt. The figures below
come from the last of several rounds of these commands:

.. code-block:: text

   make views THREADS=4                     12 min, 24 constraint files and the timing views
   make check-views THREADS=4               4 min, 24 sessions, FAIL
   make test-check-views THREADS=4          passed

The thread count is part of each view's stage hash, so a call with another
count rebuilds the abstracts, SPEF and Liberty views, which came out equal to
the committed ones. The capture constraints were those of run 60 as they
stood at the time of this run. The sessions that attribute the differences,
with sign-off's SPEF or the reference pin in place of the hand-off files, and
the flat reading of the top were run by hand in ``build/views_check`` and
are not part of any target.

Form of the constraints
=======================

Sign-off counts the port budgets from the register whose clock arrives
nearest the mean arrival, by ``-reference_pin``, and derates that register's
clock path like any other. A first version wrote the mean arrival alone into
each file. With sign-off's own SPEF read in place of the hand-off one, it was
timed away from sign-off on every figure that a port path sets, by about 5%
of the arrival. The differences from sign-off of both versions are listed
below.

==================================  ======  ======  ================  ===============
Figure (115 MHz)                    Mode    Corner  Mean alone (ps)   Late and early
                                                                      (ps)
==================================  ======  ======  ================  ===============
Lane setup, ``scan_out[2]``         func    Fast    -31.6             0.0
Lane recovery, ``rst_n``            shift   Slow    +78.3             0.0
Lane recovery, ``rst_n``            shift   Fast    +31.6             0.0
Top setup, ``alarm_lane[2]``        func    Fast    -50.7             0.0
==================================  ======  ======  ================  ===============

Each file now carries the reference register's late arrival for the maximum
delays and its early arrival for the minimum ones, as ``CLOCK_arrival_late``
and ``CLOCK_arrival_early``. An input delay adds them and an output delay
subtracts them, and a delay given for both sides becomes two commands. With
sign-off's SPEF, the hand-off constraints then gave sign-off's worst setup and hold
slack within 1 fs in the functional and shift modes of both levels at 115
MHz, and in capture mode against run 60's runs. The arrivals came out the
same at both grades and in all three modes:

.. code-block:: text

   clock arrival: pfb_lane slow clk 1.614958 1.461152 1.538062 g_pipe[1].u_mac.product_i[24]$_DFF_P_/CLK
   clock arrival: pfb_top slow clk 2.390660 2.162978 2.276716 u_golden.stage_address[0]$_DFF_PP0_/CLK
   clock arrival: pfb_top slow ring_clk 1.227596 1.110682 1.169145 u_ring.request_address[1]$_DFFE_PP_/CLK

Sign-off reads the lanes at the top by their Liberty, not flat, so the check
does the same with the lane's hand-off Liberty of the grade and corner, which
equals the one that sign-off read but for its name and one rounding of 1 fs
at 115 MHz.

Comparison with sign-off
========================

The check fails at every level and grade. Each table below gives the worst
slack in ns from the hand-off files and from sign-off's whole run of the
grade, and the difference in ps. Sign-off's typical corner has no hand-off
views and is not compared. The whole runs have no capture mode, so capture
is compared with run 60's runs (``build/capture_work``), and the check itself
reports it as missing.

The lane at 115 MHz, against ``build/signoff/pfb_lane``:

=======  ======  =============  =============  =========  ===========  ===========  =========
Mode     Corner  Setup,         Setup,         Diff (ps)  Hold,        Hold,        Diff (ps)
                 hand-off       sign-off                  hand-off     sign-off
=======  ======  =============  =============  =========  ===========  ===========  =========
func     Slow    1.141624       1.135571       +6.1       0.168719     0.173464     -4.7
func     Fast    3.401811       3.383769       +18.0      0.046856     0.059057     -12.2
shift    Slow    21.328714      21.320355      +8.4       0.168700     0.173444     -4.7
shift    Fast    23.403726      23.374904      +28.8      0.046879     0.059080     -12.2
capture  Slow    7.003809       7.043838       -40.0      0.168700     0.173444     -4.7
capture  Fast    11.882669      11.852208      +30.5      0.046856     0.027518     +19.3
=======  ======  =============  =============  =========  ===========  ===========  =========

The lane at 130 MHz, against ``build/signoff/pfb_lane_130``:

=======  ======  =============  =============  =========  ===========  ===========  =========
Mode     Corner  Setup,         Setup,         Diff (ps)  Hold,        Hold,        Diff (ps)
                 hand-off       sign-off                  hand-off     sign-off
=======  ======  =============  =============  =========  ===========  ===========  =========
func     Slow    0.138624       0.132571       +6.1       0.168719     0.173464     -4.7
func     Fast    2.898812       2.880770       +18.0      0.046856     0.059057     -12.2
shift    Slow    21.328714      21.320355      +8.4       0.168700     0.173444     -4.7
shift    Fast    23.403726      23.374904      +28.8      0.046879     0.059080     -12.2
capture  Slow    7.003809       7.043838       -40.0      0.168700     0.173444     -4.7
capture  Fast    11.882669      11.852208      +30.5      0.046856     0.027518     +19.3
=======  ======  =============  =============  =========  ===========  ===========  =========

The top at 115 MHz, against ``build/signoff/pfb_top``:

=======  ======  =============  =============  =========  ===========  ===========  =========
Mode     Corner  Setup,         Setup,         Diff (ps)  Hold,        Hold,        Diff (ps)
                 hand-off       sign-off                  hand-off     sign-off
=======  ======  =============  =============  =========  ===========  ===========  =========
func     Slow    1.150410       1.217607       -67.2      0.275514     0.287375     -11.9
func     Fast    2.994327       2.980214       +14.1      0.118233     0.117838     +0.4
shift    Slow    6.763287       6.629725       +133.6     0.275550     0.287413     -11.9
shift    Fast    7.758333       7.642357       +116.0     0.118239     0.117829     +0.4
capture  Slow    12.740739      12.849014      -108.3     0.188613     0.179271     +9.3
capture  Fast    20.542026      20.510051      +32.0      0.039772     0.031214     +8.6
=======  ======  =============  =============  =========  ===========  ===========  =========

The top at 130 MHz, against ``build/signoff/pfb_top_130``:

=======  ======  =============  =============  =========  ===========  ===========  =========
Mode     Corner  Setup,         Setup,         Diff (ps)  Hold,        Hold,        Diff (ps)
                 hand-off       sign-off                  hand-off     sign-off
=======  ======  =============  =============  =========  ===========  ===========  =========
func     Slow    0.147410       0.214608       -67.2      0.275514     0.287375     -11.9
func     Fast    1.991327       1.977214       +14.1      0.118233     0.117838     +0.4
shift    Slow    5.760288       5.626726       +133.6     0.275550     0.287413     -11.9
shift    Fast    6.755333       6.639356       +116.0     0.118239     0.117829     +0.4
capture  Slow    12.740739      12.849014      -108.3     0.188613     0.179271     +9.3
capture  Fast    20.542026      20.510051      +32.0      0.039772     0.031214     +8.6
=======  ======  =============  =============  =========  ===========  ===========  =========

Cause
=====

Every difference comes from the hand-off SPEF. The same sessions with
sign-off's SPEF in its place gave sign-off's figures within 1 fs, as above,
and with the reference pin of ``at_mean_arrival`` in place of the numbers the
hand-off SPEF gave the same differences within 1.6 ps. The hand-off SPEF is
the router's own extraction (``flow/lane/extract.tcl``, ``flow/top/extract.tcl``)
on a database whose via resistances are the platform's 2 ohm on Via1 to Via4,
0.4 on TopVia1 and 0.22 on TopVia2. Sign-off extracts with OpenROAD's
extractor from the DEF and sets the kit's 20, 4 and 2.2 ohm. Over all nets
the hand-off resistors add up to 26% of sign-off's in the lane and 28% at the
top, and the capacitance is 2.7% and 2.4% higher. The top's worst shift path,
from ``u_crossing.data_held[20]`` to ``u_response_sync.first[20]`` through a
net of 617 fF, shows it:

.. code-block:: text

   hand-off   0.6081    1.3418 ^ u_crossing.u_response_sync.first[20]$_DFF_PP0_/D
   sign-off   0.7334    1.4260 v u_crossing.u_response_sync.first[20]$_DFF_PP0_/D

The clock trees are faster with the hand-off SPEF too, so the means of the
top's ``clk`` registers are 2.277 and 0.907 ns against sign-off's 2.346 and
1.014 ns (slow, fast). A scratch extraction of the lane in the router with
the kit's via resistances moved the functional setup slack at the slow corner
to 1.109 ns, 26 ps below sign-off, so the two extractors differ beyond the
vias. The check was not loosened. Extracting the hand-off SPEF as sign-off
does would change the hand-off Liberty views too, and with them the committed
views, so it was left open.

Flat reading at the top
=======================

The top was also read flat from the hand-off files, with ``pfb_lane.v`` and
``pfb_lane_CORNER.spef`` for each of ``u_lane0`` to ``u_lane3``. Every loaded
net was annotated. The lanes' internal paths set the worst slack at the slow
corner (+1.142 ns setup and +0.169 ns hold in the functional mode at 115 MHz,
as in the lane alone) and at the fast corner for hold (+0.047 ns). Sign-off
has no flat figure to compare with. Each session took 27 to 44 s.

Failing test
============

``make test-check-views`` copies the lane's 115 MHz functional file for the
slow corner into ``build/views_check/test`` with one line added ahead of the
arrivals, ``source build/views_check/test/missing/arrival.tcl``. The session
refused it, the comparison found no figure, and the SDC writer refused
constraints that source a second file:

.. code-block:: text

   Error: views_check.tcl, 37 build/views_check/test/pfb_lane_115_slow.func.sdc:58 sources a file: source build/views_check/test/missing/arrival.tcl
     func slow setup: no hand-off figure
   views_compare: FAIL  6 items, tolerance 5 ps
   handoff_sdc: build/views_check/test/sources_other.sdc: line 53 of the output still holds 'source'

Not run
=======

The hand-off files were read only in OpenSTA and OpenROAD, no other timer.
The capture comparison used run 60's runs, not whole sign-off runs, and
``make check-views`` is in neither ``make signoff`` nor CI. The attribution
sessions with sign-off's SPEF ran at 115 MHz only. The typical corner has no
hand-off views.

Run 62 replaced the hand-off extraction, after which the check agrees with
sign-off within 0.4 ps.
