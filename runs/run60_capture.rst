.. ---------------------------------------------------------------------------
.. run60_capture.rst    Capture mode constraints timed at both levels
.. ---------------------------------------------------------------------------

=====================================
Run 60: capture in test mode
=====================================

Until this run neither level had constraints for capture in test mode
(``scan_mode`` high, ``scan_en`` low), and both existing modes held
``scan_en`` and ``scan_mode`` constant, so no path from either port was
timed. The procedure is now given in the plan (section 7.4). A pattern is
loaded by shift, captured at the end of one 50 ns tester cycle with
``scan_en`` low, and unloaded by the next shift. The tester changes its
inputs 5 to 20 ns after each rising clock edge at the pins and compares the
outputs 35 ns after it. A capture cycle pulses ``clk`` or ``ring_clk`` once,
never both, so a path between the domains is launched at the last shift edge
and captured a whole cycle later while its launching domain holds. In test
mode both resets come straight from their pins and may change only in the
input window.

Both levels got a third mode, ``capture`` (``constraints/pfb_lane.capture.sdc``
and ``constraints/pfb_top.capture.sdc``), with its clocks, port budgets and
the resets' crossing entry in the settings common to both grades. The four
configurations were then timed by the sign-off command from the working tree
on commit 84fd4e4, on release 2.0's layouts, each with its own output
folder:

.. code-block:: text

   signoff run signoff/pfb_lane.toml     --only slack,constrained,exceptions,sdc,clocks,electrical,crossings --out build/capture_work/lane115 -v
   signoff run signoff/pfb_lane_130.toml --only slack,constrained,exceptions,sdc,clocks,electrical,crossings --out build/capture_work/lane130 -v
   signoff run signoff/pfb_top.toml      --only slack,constrained,exceptions,sdc,clocks,electrical,crossings --out build/capture_work/top115 -v
   signoff run signoff/pfb_top_130.toml  --only slack,constrained,exceptions,sdc,clocks,electrical,crossings --out build/capture_work/top130 -v

``signoff validate`` accepted all five configurations that include the
common settings (both grades of each level and ``pfb_top_drc.toml``).

Constraints
===========

Neither capture SDC holds a case analysis. ``scan_en`` is timed from its
port to every scan flop and clock gate against the tester's window, for its
fall before the capture edge and its rise before the next shift edge, and
the clock gates are timed on their functional enables. ``scan_mode`` is
static, but is timed like the other tester inputs, which checks its paths
through the reset bypass. Both resets reach every flop through the bypass,
so their recovery and removal are timed at every flop from the window. At
the top ``rst_n``, ``ring_rst_n``, ``scan_en`` and ``scan_mode`` reach both
domains and carry an input delay on each clock. The lane has no exception
in capture. The top's four are listed below.

=====================================================  ==========================================================
Exception (top, capture)                               Reason
=====================================================  ==========================================================
``set_max_delay 45.0 -ignore_clock_latency``,          A capture cycle pulses one clock, so a crossing is
``ring_clk`` to ``clk`` and ``clk`` to ``ring_clk``    launched at the last shift edge and captured 50 ns
                                                       later. The 5 ns kept cover the offset between the
                                                       trees (under 2 ns) and the setup time. The bound also
                                                       takes a tester input's delay on the other clock, which
                                                       counts from the same edge.
``set_false_path -hold``, ``ring_clk`` to ``clk``      The launching clock never pulses in a capture cycle of
and ``clk`` to ``ring_clk``                            the other. Both pulse only at shift edges, where every
                                                       flop takes its scan input and no chain crosses.
=====================================================  ==========================================================

The port budgets follow from the tester's window. Every register's clock
arrives within 2.7 ns of the pin at the slow corner, so an input delay of 0
to 20 ns and an output delay of 20 ns from the mean arrival are on the safe
side of inputs changing 5 to 20 ns after the edge and a strobe at 35 ns. The
lane takes 25 ns on each side, as in shift, and 35 ns for ``rst_n``,
``scan_en`` and ``scan_mode``.

Two tries
=========

The first top constraints gave the four tester inputs a delay on both
clocks and bounded the crossings to 25 ns. The delay on ``ring_clk`` then
reached the core's flops as a crossing, and the top missed setup at the slow
corner:

.. code-block:: text

   fail setup/capture/slow_1p08V_125C: -7.151 ns (at least 0), scan_en to u_golden.stage_address[0]$_DFF_PP0_/SCE; 3740 of 15247 endpoints miss, by 8740 ns in all
   fail recovery/capture/slow_1p08V_125C: -2.7186 ns (at least 0), scan_mode to u_ring.mode[0]$_DFFE_PP0P_/RESET_B; 134 of 2369 endpoints miss, by 223.2 ns in all

``scan_en`` runs from its pin through 28 repair buffers and inverters of
size 1, 10.3 ns at the slow corner, and 20 ns of input delay and 10.3 ns
exceed 25 ns. Its paths on their own clock met with +18.57 ns or more. The second
try cut the other clock's delay of these inputs with a false path through
the ports, which the slack check passed but the constrained check did not:

.. code-block:: text

   fail crossings/capture: clk to ring_clk: no bound on the paths to u_core_down.first$_DFF_PN0_/RESET_B, u_core_down.first$_DFF_PN0_/SCE and 364 more; ring_clk to clk: no bound on the paths to u_check.ballot[0]$_DFFE_PP0P_/RESET_B, u_check.ballot[0]$_DFFE_PP0P_/SCE and 6927 more

A full false path removes the bound that the check asks of every path
between clocks. The final constraints bound the ports' legs and the
registers' crossings alike at 45 ns, which every check passed.

The lane's first capture constraints gave every port 25 ns and passed with
+17.04 ns of setup. A timing session of the top on the flow's slow wires
(``build/pfb_top/5_3_eco_wires_slow.spef``) showed ``scan_en`` at
``u_lane0/scan_en`` 9.5 ns after its pin, and ``scan_mode`` and ``rst_n``
3.2 and 1.7 ns after theirs. The 9.5 ns do not fit in the 5 ns that the
lane's 25 ns leave behind the tester's 20 ns, so the three tester inputs
that the top brings to the lanes now take 35 ns at the lane, and the lane's
setup slack is +7.04 ns.

Result
======

Every check of the seven groups passed in every mode at both grades. The
func and shift items equal those of run 54's whole runs to the last digit, apart from the exception count, which rose from 20 to 24 at the top.
The worst slacks in ns are listed below by level, grade, mode and corner.
Removal in shift is not timed at the top, whose shift constraints cut it.

=====  =====  =======  ======  =======  ======  ========  =======
Level  Grade  Mode     Corner  Setup    Hold    Recovery  Removal
=====  =====  =======  ======  =======  ======  ========  =======
lane   115    capture  slow    +7.044   +0.173  +11.284   +0.638
lane   115    capture  fast    +11.852  +0.028  +13.353   +0.222
lane   115    func     slow    +1.136   +0.173  +2.975    +0.638
lane   115    func     fast    +3.405   +0.059  +3.632    +0.222
lane   115    shift    slow    +22.879  +0.173  +21.320   +0.638
lane   115    shift    fast    +24.060  +0.059  +23.375   +0.222
lane   130    capture  slow    +7.044   +0.173  +11.284   +0.638
lane   130    capture  fast    +11.852  +0.028  +13.353   +0.222
lane   130    func     slow    +0.133   +0.173  +2.472    +0.638
lane   130    func     fast    +2.901   +0.059  +3.130    +0.222
lane   130    shift    slow    +22.879  +0.173  +21.320   +0.638
lane   130    shift    fast    +24.060  +0.059  +23.375   +0.222
top    115    capture  slow    +12.849  +0.287  +17.281   +0.179
top    115    capture  fast    +20.510  +0.118  +21.913   +0.031
top    115    func     slow    +1.218   +0.287  +5.116    +1.028
top    115    func     fast    +3.197   +0.118  +7.066    +0.389
top    115    shift    slow    +6.630   +0.287  +19.476   n/a
top    115    shift    fast    +7.642   +0.118  +22.732   n/a
top    130    capture  slow    +12.849  +0.287  +17.281   +0.179
top    130    capture  fast    +20.510  +0.118  +21.913   +0.031
top    130    func     slow    +0.215   +0.287  +4.113    +1.028
top    130    func     fast    +2.195   +0.118  +6.063    +0.389
top    130    shift    slow    +5.627   +0.287  +19.476   n/a
top    130    shift    fast    +6.639   +0.118  +22.732   n/a
=====  =====  =======  ======  =======  ======  ========  =======

Capture does not depend on the grade. Its worst paths are these:

.. code-block:: text

   lane  setup/capture/slow     +7.0438 ns  scan_en to u_bank.coefficients[6]$_DFF_P_/SCE
   lane  hold/capture/fast      +0.0275 ns  scan_en to res_valid[1]$_DFF_PP0_/SCE
   lane  removal/capture/fast   +0.2218 ns  rst_n to u_reset.retimed$_DFF_PN0_/RESET_B
   top   setup/capture/slow    +12.849 ns   scan_en, ring_clk delay, to u_golden.stage_address[0]$_DFF_PP0_/SCE, 45 ns bound
   top   recovery/capture/slow +17.281 ns   scan_mode to u_ring.mode[0]$_DFFE_PP0P_/RESET_B
   top   removal/capture/fast   +0.0312 ns  rst_n to u_core_reset.first$_DFF_PN0_/RESET_B

No capture hold or removal check fails, so the flow's hold repair needs no
capture scenes. The two thin margins, +0.028 ns into the lane's result port
register and +0.031 ns at the core's reset synchronizer, are both from
tester inputs with a minimum delay of 0 ns from the mean clock arrival. The
tester changes them 5 ns after the edge at the pin at the earliest. The
crossings between the registers of the two domains keep at least +42.93 ns
under the 45 ns bound (``u_crossing.data_held[20]`` to the first stage of
its synchronizer).

Not checked
===========

The common settings are read ahead of each grade's own, so ``capture``
became the first, main mode of every configuration in these runs. The
checks run here judge each mode alone, but the run's ``period_ns`` was
50 ns, and the sign-off command noted that the main mode does not list the
design's SDC. A whole run would then take the power check and the
130 MHz grade's period goal from capture. A copy of the 130 MHz lane
configuration with the capture mode listed after shift in the grade's own
file passed the sdc and crossings checks with ``func`` first. The mode must
stand after shift in each grade's configuration before a whole run.

No whole run was made, and ``runs/signoff.csv`` was not renewed. The
figures that the record check compares move with the new mode. At the
130 MHz top the exceptions go from 20 to 24, ``max_delays_ns`` from 82.692 to
127.692, the timed endpoints from 25,618 to 43,304 and ``hold_slack_ns``
from 0.118 to 0.031 ns.

The top times the lanes by their functional Liberty models, which have no
arcs for ``scan_en`` and ``scan_mode``, so the path from those pins to each
lane's pin is checked only by the session on the flow's wires named above,
not by the sign-off command. The crossings check took ``scan_en`` and
``scan_mode`` as 0 in capture, as its notes say, so it searched the
synchronizers rather than the bypass, and the resets' capture entry was
taken on its reason. No pattern was generated and no capture was simulated,
at RTL or at gate level. The typical corner was timed and passed but is not
listed. The comment above the top's tester timing was reworded after the
runs, with no change to a command.
