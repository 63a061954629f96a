.. ---------------------------------------------------------------------------
.. integration.rst    Integration notes for the chip integrator
.. ---------------------------------------------------------------------------

============================
Kendal-PFB integration notes
============================

Kendal-PFB is the redundant polyphase channelizer front end of a payload
processor, built in IHP SG13G2 for a core clock of 115 MHz. The block
``pfb_top`` takes complex 12-bit samples from the decimator, filters them on
four identical lanes and sends the branch outputs to the FFT block. It is
delivered as a hard block that holds four placed copies of the hardened lane
``pfb_lane`` and two SRAM macros in its spine. Each figure below names the run
or report it comes from. Runs 14 and 15 are the whole sign-off runs of the lane
and the top. They judged the layouts built in run 11 (lane) and run 13 (top,
with a repair stage on the routed wires). Run 18 rebuilt both levels from a
clean checkout and judged them again with the same figures. Release 1.1
changed only the top's TopMetal2 supply shapes (section 3). Release 1.2
gated the clocks of the top's register groups and laid the top out afresh
with the same outline, pins, lanes and supply taps. Release 1.3 gates the
lane's port and SRAM input registers and more groups of the top, which
brings the power of the top with its lanes over the workload's peak window
from 138.28 mW to 126.22 mW, and lays out both levels again. Release 1.3 is
commit 7a787e6, rebuilt from a clean checkout with every own check passing
(runs 35 and 38), signed off in whole runs (runs 37 and 38) and by release
runs (run 34). Its figures below come from run 35 unless another run is named.
Release 1.4 is release 1.3's routed top with a functional ECO of four cells
that removes the row-write erratum of section 10, with the same outline,
pins, placement, clock tree, scan chains, supply taps and lanes. Its
figures equal release 1.3's within the rounding of this document, except
where run 48 is named.

Release 2.0 lays both levels out afresh from the RTL with release 1.4's
fix, at 7.692 ns, and signs off that one layout at two speed grades, 115 MHz
and 130 MHz (run 54). Outline, pins, pin order, supply taps, lanes and
function are those of release 1.4, so a chip changes only the clock between
the grades. Release 2.0 is commit f2bead0, signed off by whole and release
runs at both grades (runs 54 and 55) and rebuilt from a clean checkout
(run 57). Release 2.1 keeps release 2.0's layouts and adds the fill of
section 1, the capture mode of section 7 and the hand-off views of section 9
(runs 63 and 64).

Release 2.2 keeps release 2.1's lane and lays the top out again from its
mended RTL, on the same outline, floorplan, pin regions and supply taps
(run 67). The mends change the reset behaviour of section 5. The pin placer
put the sample input pins and ``scan_out`` bits 19 to 16 at other positions
within their regions (section 2). The layout adds narrow TopMetal1 strap
pairs at both ends of the spine (run 68, section 3). Release 2.2 was rebuilt
from a clean checkout with every own check passing (run 72).

Release 2.3 keeps release 2.2's lane and lays the top out again from RTL
with one mend, on the same outline, floorplan, pin regions, supply taps and
lanes (run 76). The branch map holds the arbitration plan fixed through each
8-cycle slot time, and an UNFREEZE, a freeze, a clean vote or a new
arbitrated branch inside a slot time reaches the schedule at the next slot
time (run 75, Kendal-PFB interface, section 6.2). The repair stage on the
routed wires also routes again any clock trunk wire left at the default
width for more than 5 um (section 4). The pin placer put 62 pins at other
positions within their regions (section 2). Release 2.3's figures below
come from its whole sign-off runs at both grades and the own checks of
run 76 unless another run is named.

1 Outline and keep-out
======================

The block is a rectangle with its origin at the south-west corner. The four
lanes are placed in a row along the south edge in orientation N, with their
pins facing north, and the spine above them holds the top-level logic and its
SRAMs. The regions are listed below (run 15). The lanes and SRAMs sit at the
same places in the layouts of runs 68 and 76.

==============================  =======================  =====================
Region                          Lower-left corner (um)   Size (um)
==============================  =======================  =====================
Die                             0, 0                     3,357.12 x 1,678.56
``u_lane0``                     21.12, 7.56              806.40 x 1,338.12
``u_lane1``                     857.28, 7.56             806.40 x 1,338.12
``u_lane2``                     1,693.44, 7.56           806.40 x 1,338.12
``u_lane3``                     2,529.60, 7.56           806.40 x 1,338.12
Channel, lanes 0 and 1          827.52, 7.56             29.76 x 1,338.12
Channel, lanes 1 and 2          1,663.68, 7.56           29.76 x 1,338.12
Channel, lanes 2 and 3          2,499.84, 7.56           29.76 x 1,338.12
Spine                           0, 1,345.68              3,357.12 x 332.88
Keep-out                        3,107.12, 1,428.56       250 x 250
==============================  =======================  =====================

The keep-out at the north-east corner is left for the payload's process and
temperature monitor. The floorplan check finds no cell, wire, pin or supply
strap of the block inside it on the layouts of runs 68 and 76.

The final GDS of each level holds Activ and metal fill (plan, section 8.10).
Fill keeps out of the keep-out and a 5 um halo around it on every layer, and
the floorplan check reads the filled GDS and finds no shape of any layer
inside the keep-out (run 59, and again on the layouts of runs 68 and 76).
The top passes the kit's density rules with the keep-out empty, every 800 um
window that holds it included (run 63, and the whole runs on the layouts of
runs 68 and 76), so the monitor's layout need bring no density to the
block's windows and is held only to the rules of its own area. A lane passes
the density rules only under the top's TopMetal2 straps, which cover half of
it. A chip that places the lane on its own must give it TopMetal2 of 25% or
more.

Signals are routed on Metal1 to Metal5, and the supply grid has straps on
every layer from Metal1 to TopMetal2, so the block uses all seven metal layers
of the kit. Nothing may be routed over the block outside the keep-out. The
chip reaches the block only at its signal pins and its twelve supply taps.

2 Pins
======

There are 131 signal pins. Each is a 0.20 x 0.72 um rectangle on the die edge,
with its long side normal to the edge. The north and south edges use Metal2
and Metal4, the east and west edges Metal3 and Metal5, and two pins on
different layers may share a position. The groups are listed below with the
span of their pin centres along the edge in the abstract of release 2.3
(run 76).

=========================================  =====  ==============  ==========================  ====
Ports                                      Edge   Layers          Span along the edge (um)    Pins
=========================================  =====  ==============  ==========================  ====
``smp_valid``, ``smp_i``, ``smp_q``        West   Metal3, Metal5  y 1,400.28 to 1,464.96      25
``fft_valid``, ``fft_first``,              East   Metal3, Metal5  y 1,409.52 to 1,423.80      35
``fft_data``, ``fft_ready``
``clk``, ``rst_n``                         North  Metal4          x 1,673.76 to 1,678.56      2
``alarm_*``                                South  Metal2, Metal4  x 1,680.96 to 1,686.72      7
``ring_*``                                 South  Metal2, Metal4  x 1,668.48 to 1,688.64      20
``scan_en``, ``scan_mode``                 South  Metal2, Metal4  x 1,682.88 (both)            2
``scan_in``, ``scan_out`` bits 7 to 0      South  Metal2, Metal4  x 832.32 to 852.48          16
``scan_in``, ``scan_out`` bits 19 to 16    South  Metal2, Metal4  x 1,670.40 to 1,688.64      8
``scan_in``, ``scan_out`` bits 15 to 8     South  Metal2, Metal4  x 2,504.64 to 2,524.80      16
=========================================  =====  ==============  ==========================  ====

The ``fft_*`` pins lie in the band between the east lane and the keep-out, and
the south pins in the three channels between lanes. ``clk`` is at the centre
of the north edge. Bus bits are not in order along an edge, so each pin's
position must be taken from the LEF. The pin placer places the pins of each
region from the netlist. At release 2.3 it moved 62 pins within their
regions: every ``alarm_*``, ``ring_*`` and ``smp_*`` pin, ``scan_en``,
``scan_mode``, and ``scan_in`` and ``scan_out`` bits 19 to 16. Of these, 22
are now on the other layer of their edge. The ``fft_*`` pins, ``clk``,
``rst_n`` and ``scan_in`` and ``scan_out`` bits 15 to 0 keep release 2.2's
positions and layers. A chip built for release 2.2 must route the 62 moved
pins again. The pins that release 2.2 moved are among them, so the same
holds for a chip built for release 2.1.

3 Power taps
============

VDD and VSS each enter at six taps on TopMetal2, three on the south edge and
three on the north edge west of the keep-out, and every tap reaches the die
edge with no shape of the other rail between. The grid script draws them at
the die edge, in the arrangement that release 1.1 brought in by its ECO.
Two TopMetal2 edge bars, 20 um wide and 5 um apart, run along each
edge from the west edge of the die, VDD outside on the south edge and VSS
outside on the north edge. The outer rail's taps are 40 um pins on its bar.
Each tap of the inner rail is a 20 um finger from its bar to the edge,
through a cut in the outer bar. The taps are listed below with their
centres and sizes, which the floorplan check finds unchanged on the layouts
of runs 68 and 76, and with their currents at the workload's peak window of
each grade, from the tap reports of ``make power-reports`` and ``make
power-reports-130`` (run 76).

===  ===  =====  ========  ========  ===========  ============  ============
Tap  Net  Edge   x (um)    y (um)    Size (um)    115 MHz (mA)  130 MHz (mA)
===  ===  =====  ========  ========  ===========  ============  ============
1    VDD  South  529.68    10.00     40 x 20      22.4          25.3
2    VDD  South  1,648.56  10.00     40 x 20      21.4          24.2
3    VDD  South  2,767.44  10.00     40 x 20      28.7          32.4
4    VDD  North  555.96    1,655.94  20 x 45.24   13.0          14.7
5    VDD  North  1,601.88  1,655.94  20 x 45.24   6.9           7.8
6    VDD  North  2,646.28  1,655.94  20 x 45.24   12.5          14.2
7    VSS  South  592.68    22.50     20 x 45      26.6          30.1
8    VSS  South  1,708.56  22.50     20 x 45      24.2          27.3
9    VSS  South  2,849.44  22.50     20 x 45      25.5          28.9
10   VSS  North  486.96    1,668.44  40 x 20.24   10.4          11.7
11   VSS  North  1,520.88  1,668.44  40 x 20.24   6.5           7.3
12   VSS  North  2,555.28  1,668.44  40 x 20.24   11.7          13.2
===  ===  =====  ========  ========  ===========  ============  ============

The currents are estimates. The reports come from the power and IR checks
of run 76, at the typical corner (1.2 V, 25 C) with the activity of the
top's workload over its peak window, 28 output frames at the full input rate
with the scrubber writing, run at each grade's period, where the top with
its lanes drew 125.82 mW at 115 MHz and 142.22 mW at 130 MHz. Each lane is
counted at the power of the lane's own workload over the matching frames of
its replay of lane 0's traffic at the same grade, 26.81 and 30.31 mW. Up to release 1.2 these
figures were averages over the whole workload run, most of which is
register set-up (77.29 mW at release 1.2, run 28). Sign-off fed each rail
at its taps as ideal supplies, so the drop of the chip's grid up to the taps
adds to the drop inside the block. That static drop over both levels, at
1.25 times the window's power, is 1.29% for VDD and 0.98% for VSS at 115
MHz and 1.46% and 1.11% at 130 MHz, against the specification's 2%. The
most loaded tap is the east VDD tap of the south edge, 40.5 mA at 1.25 times
the power of the 130 MHz grade. The lanes draw most of the current, so the
south taps carry 20% to 27% of their rail each and the north taps 6% to
12%.

The supply wires of release 2.3 stay within the EM allowance, which holds
the current at 1.25 times the window's power to 50% of the technology LEF's
DC limits. The worst item is the bottom Metal1 rail of the spine at its west
end, a VDD rail at (27.72, 1357.02) um, at 0.762 of its allowance at 115 MHz
and 0.861 at 130 MHz. Within 250 um of the keep-out the worst is the same
rail at its east end, at (3300.91, 1357.02) um, at 0.624 and 0.706 (run 76).
The currents are those of the sign-off command's grid solver with each cell's
supply pins cut to their rails (plan, section 8.8).

Release 1.0's taps had the same sites, each rail's three taps on an edge at
one x, with the inner rail's taps on its bar behind the outer bar. Its views
are not fit for integration.

4 Clocks
========

The two clocks are listed below. ``ring_clk`` is asynchronous to ``clk``, and
all paths between them are synchronized inside the block. The uncertainty is
260 ps for setup and 50 ps for hold in both modes.

============  ===========================  ===============
Clock         Functional mode              Shift mode
============  ===========================  ===============
``clk``       8.695 ns (115 MHz grade),    50 ns (20 MHz)
              7.692 ns (130 MHz grade)
``ring_clk``  50 ns (20 MHz)               50 ns (20 MHz)
============  ===========================  ===============

The speed grades are listed below (run 76). Both run the same layout.

=============================  ======================  ======================
Figure                         115 MHz grade           130 MHz grade
=============================  ======================  ======================
``clk`` period                 8.695 ns                7.692 ns
Port budgets                   section 6               section 6, same in ns
Power, top with lanes          125.82 mW               142.22 mW
IR drop at the workload, top   0.969%                  1.096%
IR drop, both levels x1.25     1.29% VDD, 0.98% VSS    1.46% VDD, 1.11% VSS
EM, worst item x1.25, top      0.762 of allowance      0.861 of allowance
Setup, hold slack (top)        +1.056, +0.114 ns       +0.053, +0.114 ns
Timing views, constraints      ``LEVEL_115_*``         ``LEVEL_130_*``
=============================  ======================  ======================

The port budgets of section 6 count from a reference register whose clock
arrives at the mean arrival of the top's port registers on that clock, not
from the clock pin. The chip's registers that face the block's ports must be
clocked against that mean arrival. The arrival and the largest offset from
it over the top's port registers (92 on ``clk``, 18 on ``ring_clk``) are
given below, from sign-off's clock check in the whole runs of run 76. The
arrivals do not depend on the period. Both runs give the same figures, and
the views of section 9.1 give the same means at both grades. The lanes'
registers are not counted.

=================================================  =======  ========  =======
Figure (ns)                                        Slow     Typical   Fast
=================================================  =======  ========  =======
``clk``, mean arrival after the pin                2.377    1.547     1.073
``clk``, largest offset of a port register         0.138    0.079     0.073
``ring_clk``, mean arrival after the pin           1.312    0.846     0.580
``ring_clk``, largest offset of a port register    0.049    0.048     0.046
=================================================  =======  ========  =======

The worst slew at a register's clock pin is 61.0 ps at the typical corner
(run 76). The Liberty models carry the clock tree path of each clock pin.

``clk`` enters at the centre of the north edge, where the root buffer is
placed. A balanced trunk of 10 nets runs from there along the spine to the
clock pin of each lane. It is routed at 0.40 um, twice the minimum width of
Metal2 to Metal5, with twice the minimum spacing. The router may narrow a
trunk wire to the default width where it cannot keep that spacing, and the
repair stage on the routed wires routes again every such run longer than
5 um, together with every net within 4 um of it. Only 37.4 um of the trunk,
all pin access, is at the default width, and the longest run is 1.89 um
(clock trunk check, run 76). The lanes carry the same rule through their
upper tree levels (Kendal-PFB plan, section 8.6).

5 Resets
========

Both resets are active low and are listed below. Each asserts asynchronously
and is released through a two-stage synchronizer on its clock, so a reset ends
at the second rising edge of that clock after the pin rises.

==============  ============  ==============================  ==========================
Reset           Clock         Minimum low time                Resets
==============  ============  ==============================  ==========================
``rst_n``       ``clk``       4 ``ring_clk`` cycles (200 ns)  Core logic and the lanes
``ring_rst_n``  ``ring_clk``  4 ``ring_clk`` cycles (200 ns)  Register ring controller
==============  ============  ==============================  ==========================

The two resets may be asserted in any order and may overlap. A core reset
drops samples, holds ``fft_valid`` and the alarms low, returns the registers
and the lane map to their reset values, and answers register requests with
status 1. The coefficient banks and the golden store keep their contents. A
ring reset holds ``ring_out_valid`` low and drops ring input. The full
behaviour is given in Kendal-PFB interface, section 7, and the derivation of
the minimum length in Kendal-PFB plan, section 7.2.

Each lane retimes the synchronized core reset in one flop beside its pin, so
the lanes leave reset one ``clk`` edge after the top's logic. The top presents
nothing to the lanes in that cycle.

From release 2.2 the ring controller sees the core reset through a two-flop
synchronizer on ``ring_clk`` that samples ``rst_n`` as data and is cleared
only by the ring reset. Both edges of the core reset reach the ring
controller two ``ring_clk`` edges late, in test mode as well, and
``ring_clk`` must run throughout a core reset. The status of a ``GOLD_DATA``
write and the golden store's write are taken from one register, so a write
that meets a core reset is either stored and answered with status 0 or not
stored and answered with status 1, and the word is stored whole or not at
all (Kendal-PFB interface, section 7). With ``rst_n`` swept across the ring
and commit edges in the synthesized top timed at the slow corner, the ring
answered every access and status and store agreed at both grades, where
release 2.1 failed 262 of 4,598 writes at 130 MHz (run 65). Release 2.3's
synthesized top passes the same sweep (run 76).

From each reset pin only the paths to its synchronizers are timed, which for
``rst_n`` include the first flop of the ring controller's synchronizer. They
are bounded to one period of the pin's clock in place of a recovery check, and
removal is not timed. The slack of these bounds at the slow corner of the 115
MHz grade is +4.520 ns for ``rst_n``, at the first flop of the ring
controller's synchronizer, +5.106 ns at the core reset synchronizer and
+46.756 ns for ``ring_rst_n`` (run 76). The bound of ``rst_n`` is one ``clk``
period, so its slacks at 130 MHz are 1.003 ns less, +3.517 ns and +4.103 ns.
In test mode (``scan_mode`` high) both resets bypass their reset
synchronizers and reach the registers directly, while the ring controller
still takes the core reset through its two ``ring_clk`` flops. The tester
must then move them only while the clocks are stopped, and the shift
constraints bound them to 25 ns.

6 Port budgets
==============

The block was signed off with the specification's port budgets, listed below,
which are the same in ns at both grades. Each is the maximum input or output
delay from the reference of section 4, and the minimum delay is 0 ns at all
ports. The slacks are those of the worst path through each functional group at
each grade, setup at the slow corner and hold at the fast one, timed from the
hand-off views of run 76 as section 9.2 describes. Hold does not depend on
the grade. The ring and scan ports met their budgets in every sign-off run
at both grades.

=================================  ============  ======  =======  ==========  ==========  ==========
Ports                              Clock         Dir     Budget   Setup,      Setup,      Hold,
                                                         (ns)     115 MHz     130 MHz     fast (ns)
                                                                  (ns)        (ns)
=================================  ============  ======  =======  ==========  ==========  ==========
``smp_*``                          ``clk``       In      3.5      +3.143      +2.140      +0.231
``fft_ready``                      ``clk``       In      4.35     +1.539      +0.536      +0.293
``fft_valid``, ``fft_first``,      ``clk``       Out     4.35     +2.697      +1.694      +0.206
``fft_data``
``alarm_*``                        ``clk``       Out     4.8      +1.767      +0.764      +0.345
``ring_in_*``                      ``ring_clk``  In      22.5     met         met         met
``ring_out_*``                     ``ring_clk``  Out     22.5     met         met         met
``scan_in``, functional mode       both          In      2.0      met         met         met
``scan_out``, functional mode      both          Out     2.0      met         met         met
``scan_in``, shift mode            both          In      20.0     met         met         met
``scan_out``, shift mode           both          Out     20.0     met         met         met
=================================  ============  ======  =======  ==========  ==========  ==========

At 130 MHz the time left inside the block behind each budget is 1.003 ns
shorter than at 115 MHz, because the neighbours' delays do not shrink with
the clock (Kendal-PFB plan, section 9.4). The chip must confirm that its
decimator, FFT block and alarm receiver meet the same budgets at 7.692 ns.

The inputs are driven by an ``sg13g2_buf_4``, and all ports carry a 15 fF
load, in every mode. The scan ports of chains 0 to 18 are timed on ``clk`` and
those of chain 19 on ``ring_clk``. The functional ports keep their budgets in
shift mode. ``scan_en`` and ``scan_mode`` are constants in the functional and
shift constraints (low in the functional mode, high in shift). In capture
they are timed from their ports, with every other port, against the
tester's timing of section 7.
The alarm outputs and ``fft_ready`` leave the least setup margin.

7 Scan
======

The block is full scan with muxed scan flops, stitched into 20 chains in
layout. ``scan_mode`` high puts the block in test mode, in which both resets
bypass their reset synchronizers and come straight from their pins. The ring
controller's synchronizer of the core reset (section 5) is not bypassed, and
its two flops are in chain 19. ``scan_en`` high selects shift and holds every
clock gate open, and with ``scan_en`` low the gates take their functional
enables. Shift and capture run on one tester cycle of 50 ns (20 MHz) on both
clocks, and each level is timed in both by its shift and capture constraints.
No chain crosses a clock domain or ends on the first stage of a synchronizer.
The chains are listed below with their lengths in the layout of run 76, from
the floorplan check. The top's core chains hold 1,906, 1,905 and 1,905 flops,
against 1,903 each at release 2.2. The seven added flops hold the branch
map's slot plan (run 75).

=========  ============  ======================================  ===============
Chains     Clock         Flops                                   Pins, channel
=========  ============  ======================================  ===============
0 to 3     ``clk``       ``u_lane0``, 306 each                   Lanes 0 and 1
4 to 7     ``clk``       ``u_lane1``, 306 each                   Lanes 0 and 1
8 to 11    ``clk``       ``u_lane2``, 306 each                   Lanes 2 and 3
12 to 15   ``clk``       ``u_lane3``, 306 each                   Lanes 2 and 3
16 to 18   ``clk``       Top's core logic, 1,906, 1,905, 1,905   Lanes 1 and 2
19         ``ring_clk``  Ring domain, 187                        Lanes 1 and 2
=========  ============  ======================================  ===============

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The RTL ties the scan
outputs to 0, so only the layout netlists hold the chains. The shift test of
``make signoff`` passes through all 20 chains of the routed top netlist of the
views, with the lanes' routed netlists in place, on the layout of run 76.

A pattern is loaded by shift, captured at one clock edge and unloaded by the
shift that loads the next pattern (Kendal-PFB plan, section 7.4). In every
cycle the tester changes its inputs in a window from 5 to 20 ns after the
rising clock edge and compares the outputs 35 ns after it. The capture
constraints assume that pattern generation keeps to these rules:

- A capture cycle pulses either ``clk`` or ``ring_clk``, once, and never
  both. The two clock trees are not balanced against each other, so the
  paths between the domains are timed in capture only for setup, over the
  whole cycle from the last shift edge. Patterns need one capture procedure
  for each clock.
- ``scan_en`` is high at every shift edge and low at the capture edge. It
  falls in the input window of the capture cycle and rises in the window
  after the capture edge.
- ``scan_mode`` is high from the cycle before the first shift edge until
  after the last unload edge.
- ``rst_n`` and ``ring_rst_n`` are high at every shift edge. A pattern may
  take either low in the input window of a capture cycle, and raises it
  again in the window after the capture edge.
- Every other input changes only in the input window, and the outputs are
  compared at the strobe.

The tester's timing is listed below, from the rising edge of the clocks at
the block's pins. The last column gives the delays that the capture
constraints take, counted from the mean clock arrival of section 4. Every
register's clock of the top arrives within 2.73 ns of the pin at the slow
corner and sooner at the others (sign-off's clock check, run 76), so the
constraints are on the safe side of the tester's timing. The lanes'
registers arrived within 2.7 ns at release 2.1 and were not measured again.

==============================  ==================================  ====================================
Signals                         Tester, in the 50 ns cycle          Capture constraints
==============================  ==================================  ====================================
``clk``, ``ring_clk``           Rise at 0 ns, fall at 25 ns, one    50 ns period, paths between them
                                of them alone at the capture edge   bounded to 45 ns, no hold check
``scan_en``                     Changes 5 to 20 ns after the edge   Input 0 to 20 ns against both clocks
``scan_mode``                   High through the test               Input 0 to 20 ns against both clocks
``rst_n``, ``ring_rst_n``       High at every shift edge, change    Input 0 to 20 ns against both
                                5 to 20 ns after the edge           clocks, recovery and removal at
                                                                    every flop
``smp_*``, ``fft_ready``,       Change 5 to 20 ns after the edge    Input 0 to 20 ns against the port's
``ring_in_*``, ``scan_in``                                          clock
Every output                    Compared 35 ns after the edge       Output 20 ns against the port's clock
==============================  ==================================  ====================================

The capture constraints are met at every corner inside the lane (run 60)
and at the top in both whole runs of run 76. Capture does not depend on the
grade. The least setup or recovery slack is +7.04 ns inside the lane and
+12.99 ns at the top, from ``scan_en``. The least hold slack is +0.028 ns
inside the lane, from ``scan_en``, and the least removal slack +0.142 ns at
the top, from ``rst_n`` at the core reset synchronizer, both at the fast
corner, where the constraints let the input change at the clock edge rather
than 5 ns after it.

After scan, the test program must assert both ``rst_n`` and ``ring_rst_n`` for
at least 200 ns once ``scan_mode`` has fallen, and then load the golden store
and wait for ``STATUS.SCRUB_DONE`` as at power-on (Kendal-PFB interface,
sections 2 and 6.2). ``make scan-exit`` shifts random data into every chain of
the routed netlists, applies that sequence, and compares every output with a
copy of the top that saw only a normal reset. All 16 seeds matched (runs 24
and 35, and on the layouts of runs 68 and 76). With the core reset alone,
some seeds left the ring controller in its shifted state, which sent a
response that was never requested or held the register ring busy (2 of 16 at
release 1.1, 3 of 16 at release 1.3, run 34, and 4 of 16 at release 2.3,
run 76).

8 Alarms
========

The alarm outputs are driven by registers on ``clk``. They are sticky and are
cleared together by ``COMMAND.CLEAR_ALARMS`` over the register ring. They are
low while the core is in reset, and the checks that set them are off until
output frame 7 after the filter is enabled and while ``CTRL.CHECK_EN`` is low.
The outputs are listed below.

==================  ================================================  ==================
Output              Set when                                          Latency
==================  ================================================  ==================
``alarm_mismatch``  Two checksums of one branch differ, or a          4 ``clk`` cycles
                    received primary differs from its lane's
                    checksum
``alarm_energy``    The energy check finds every mapped lane out of   Not specified
                    tolerance in one window
``alarm_ecc``       An uncorrectable delay-line, bank or              Not specified
                    golden-store word is read
``alarm_lane[L]``   Lane L is voted failed, or is forced out while    Not specified
                    another lane is out of the map
==================  ================================================  ==================

The latency of ``alarm_mismatch`` counts from the later of the two differing
checksums leaving its lane, and the lane map is frozen at the same edge. The
specification allows 6 cycles. The design registers the path at four edges
(Kendal-PFB plan, section 5.2). Two assertions in the top check that the
mismatch flag follows the checksum by 3 cycles and that the alarm and the
freeze follow the flag by one, and every testbench run of run 15 passed with
them (15 of 15 at RTL, 22 of 22 at gate level). The testbench's latency
printout counts from the corrupted word at the ``fft_data`` port, which leaves
long after the alarm rises, so it does not measure the specified latency.

9 Views
=======

``make views`` writes the views of both levels from the routed databases into
``build/views``, one folder a level, and ``make views-commit`` copies the LEF
and Liberty files under ``views/``. One layout serves both speed grades, so
the GDS, abstract, netlists and parasitics are written once, the Liberty
views once a grade and corner, and the constraints once a grade, corner and
mode. In the file names ``LEVEL`` stands for ``pfb_top`` or ``pfb_lane``,
``GRADE`` for ``115`` or ``130``, ``CORNER`` for ``slow``, ``typ`` or ``fast`` and
``MODE`` for ``func``, ``shift`` or ``capture``. The Liberty views of the two
grades were written from constraints that differ only in the period. The
top's are equal apart from the library name, and the lane's fast views
differ in the last digit (10 fs) of two entries of one table. Release 1.4's
top has views of its own, which commit 1b1d1f8 holds under
``views/pfb_top_eco``. The views are listed below.

===========  ==================================  ====================  ============================================
View         Files                               Corners, modes        Left out
===========  ==================================  ====================  ============================================
GDS          ``LEVEL.gds``                                             Nothing. It holds the metal and front-end
                                                                       fill (plan, section 8.10), and the top's
                                                                       holds the lanes' filled GDS and the kit's
                                                                       cells and SRAMs.
Abstract     ``LEVEL.lef``                                             All layers in use are blocked over the whole
                                                                       outline apart from the pins. The top's
                                                                       leaves its keep-out free on every layer.
Liberty      ``LEVEL_GRADE_CORNER.lib``          Slow (1.08 V,         Shift and capture modes, the port driving
                                                 125 C), typical       cell, power, and path exceptions with
                                                 (1.20 V, 25 C) and    ``-through`` or ``-to``. ``scan_en`` and
                                                 fast (1.32 V,         ``scan_mode`` have no arcs. Fill, as in
                                                 -40 C), functional    the SPEF.
Netlist      ``LEVEL.v``, ``LEVEL.pg.v``                               Filler cells. Only ``LEVEL.pg.v`` has the
                                                                       supply pins.
Parasitics   ``LEVEL_CORNER.spef``               Slow, typical, fast   Fill, which lies in the GDS alone (plan,
                                                                       section 8.10). The top's stops at the
                                                                       lanes' pins.
Constraints  ``LEVEL_GRADE_CORNER.MODE.sdc``     Every corner;         Nothing. Each file stands alone, with the
                                                 functional, shift,    grade's period and the corner's clock
                                                 capture               arrivals written in.
===========  ==================================  ====================  ============================================

Each Liberty model is written in a separate session with one corner loaded,
from the functional constraints without the port driving cell, which the model
would otherwise count into each arc. The model leaves out the path exceptions
named above, so it may be tighter than sign-off. The top's model times each
lane by the lane's model of the same corner. The SRAMs are timed by the kit's
Liberty, whose fast corner is 1.32 V at -55 C. The SPEF is extracted from
the final DEF read with the technology LEF, whose cut resistances (20 ohm on
Via1 to Via4, 4 and 2.2 ohm on the top vias) are the kit's, as sign-off reads
the layout. Each corner's SPEF is that nominal extraction with all
capacitances scaled by 1.12 (slow), 1.0 (typical) or 0.88 (fast), with the
resistance unscaled. Sign-off's run of the top reads the lane's Liberty views
of this section at each corner and grade. The SRAMs' power in the tap
currents comes from the kit's typical Liberty.

9.1 Constraints
---------------

Each constraint file is the level's constraints of one mode, as the layout
and sign-off read them, with the changes listed below. It sources no file and
reads no environment variable. The comments of the level's constraints are
kept, and every exception keeps its written reason.

=====================  =====================================  =================================================
Item                   Layout and sign-off                    Hand-off file
=====================  =====================================  =================================================
``clk`` period         From the environment (``CLK_PERIOD``)  The grade's period, 8.695 or 7.692 ns
Port budgets           From the clock arrival at a            From ``-clock CLOCK``, with the reference
                       reference register                     register's arrival added to each input delay and
                       (``-reference_pin``), which the        taken from each output delay: ``CLOCK_arrival_late``
                       sign-off command's ``sdc.tcl``         in ``-max`` delays and ``CLOCK_arrival_early`` in
                       picks in the timer's session           ``-min`` delays
Clocks and analysis    Set by the flow or the sign-off        ``set_propagated_clock [all_clocks]`` and
                       command                                on-chip variation, at the end of the file
=====================  =====================================  =================================================

The reference register of a clock is the one whose arrival is nearest the mean
arrival of the level's registers on that clock at the corner, as section 4
describes, and it is chosen as sign-off chooses it. Its late arrival serves
the maximum delays and its early arrival the minimum delays, because sign-off
derates the reference's clock path like any other, by the constraints' 5%. A
delay that the level's constraints give for both sides becomes two commands.
With the mean arrival alone in place of the two, every port path would be
timed up to 5% of the arrival away from sign-off, for example 78 ps of
recovery slack on the lane's ``rst_n`` in shift mode at the slow corner
(run 61).

``make views`` measures the arrivals in a timer session of each level, grade,
mode and corner that reads the hand-off netlist and the corner's SPEF, with
the lanes' abstract and timing views in place at the top, and writes them into
the file. They are listed below in ns for the slow and fast corners, for the
lane from run 62 and for the top from the views of run 76's layout. They
are the same at both grades and in all three modes.

=========  ============  ======  ======  ======  ======  ==================================================
Level      Clock         Corner  Late    Early   Mean    Reference register
=========  ============  ======  ======  ======  ======  ==================================================
pfb_lane   ``clk``       Slow    1.627   1.472   1.549   ``u_bank.captured[30]$_DFF_P_``
pfb_lane   ``clk``       Fast    0.704   0.637   0.672   ``g_pipe[0].u_line.write_data_held[25]$_DFF_P_``
pfb_top    ``clk``       Slow    2.496   2.258   2.377   ``u_scrubber.g_lane[2].lane_code[20]$_DFF_P_``
pfb_top    ``clk``       Fast    1.127   1.020   1.073   ``u_energy.snapshot[306]$_DFF_P_``
pfb_top    ``ring_clk``  Slow    1.374   1.243   1.312   ``u_ring.request_data[21]$_DFFE_PP_``
pfb_top    ``ring_clk``  Fast    0.608   0.550   0.580   ``u_ring.request_data[21]$_DFFE_PP_``
=========  ============  ======  ======  ======  ======  ==================================================

The means equal those of section 4, which sign-off measured.

9.2 Reading the views
---------------------

A level is timed as sign-off times it in one timer session a corner, which
reads the following in order:

- The cells' Liberty of the layout flow's IHP SG13G2 platform
  (``sg13g2_stdcell_slow_1p08V_125C.lib``,
  ``sg13g2_stdcell_typ_1p20V_25C.lib`` or
  ``sg13g2_stdcell_fast_1p32V_m40C.lib``), which the layout and sign-off
  read and which differs from the kit's own release. The SRAMs' Liberty of
  the kit, at 1.32 V and -55 C for the fast corner. At the top, the lane's
  ``pfb_lane_GRADE_CORNER.lib``.
- ``LEVEL.v``, linked with ``LEVEL`` as the top.
- ``LEVEL_GRADE_CORNER.MODE.sdc`` and ``LEVEL_CORNER.spef``.

Recovery, removal and clock gating checks must be enabled, because sign-off
counts them in its setup and hold slack (in OpenSTA
``sta_recovery_removal_checks_enabled`` and
``sta_gated_clock_checks_enabled``). The constraint files use Tcl 8.6
(variables, ``expr``, ``lmap`` and ``{*}``), as the level's own constraints
do. For flat timing at the top, ``pfb_lane.v`` is read beside the top's
netlist and ``pfb_lane_CORNER.spef`` once for each of ``u_lane0`` to
``u_lane3`` (``read_spef -path``). Every loaded net is then annotated, and the
lanes' internal paths count as well (run 61).

9.3 Check of the views
----------------------

``make check-views`` times every level, grade, mode and corner in OpenSTA as
section 9.2 describes, from the hand-off files alone, and compares the worst
setup and hold slack with sign-off's run of the same grade at all three
corners. It fails on a difference over 5 ps and on a missing figure, and
``make test-check-views`` shows it failing on a constraint file that sources a
file. ``make signoff`` runs it after the whole runs.

A first version of the views took the router's own extraction of its
database, whose cut resistances are the platform's 2 ohm, a tenth of the
kit's. Its worst slack differed from sign-off's by up to 134 ps (run 61). With
the SPEF extracted from the DEF as this section describes, every figure lies
within 0.4 ps of sign-off's (run 62). With the top's sign-off reading the
lane's hand-off Liberty, every figure of every level, grade, mode and
corner lies within 0.05 ps of sign-off's, at release 2.1 (run 64) and on
the views of releases 2.2 and 2.3 (runs 69 and 76).

10 Errata
=========

With the filter enabled and ``CTRL.SCRUB_EN`` clear, releases 1.0 to 1.3
serve the first ``ROW_CTRL.GO`` and no later one. The scrubber marks a
fetched row write with a flag that clears only on an edge of its gated clock
after ``GO`` has fallen. With scrubbing off, that clock stops in the same
cycle once the row has left in a scrub window, so the flag blocks the next
request and ``GO`` stays set. With the filter disabled the row leaves by a
shorter path whose last stages keep the clock running one edge longer, and
every write is served. In every state, a write that sets ``GO`` again at the
edge at which it would clear is never served, and ``GO`` stays set. Release
1.4 clears the flag together with ``GO`` and serves every row write
(Kendal-PFB interface, section 6.3).

Software for releases 1.0 to 1.3 sets ``SCRUB_EN`` for one register write
before each ``ROW_CTRL`` write that sets ``GO``, and may clear it again in the
next write. The scrubber's clock runs for that access and clears the flag.
The row write is then served as in release 1.4, and ``GO`` clears within the
bounds of the interface. Software also writes ``ROW_CTRL`` only while ``GO``
reads clear.

11 Open items
=============

The items below are open at hand-off.

- Two of the top's 30 drawn mutants survive (28 caught) at releases 1.3 to
  2.3, and 1 of the lane's (29 caught), runs 41, 42, 48, 54, 63, 69 and 76.
  The README lists release 2.1's with their proofs. The top's two at
  releases 2.2 and 2.3 are the same faults, the commit reset synchronizer's
  first stage stuck at 1 and lane 2's delay-line read tracker without reset.
- Releases 1.0 to 1.3 have the row-write erratum of section 10, which
  release 1.4 removes.
- The grid leaves no rows in the channels between lanes, so the 69 south ports
  reach the spine unbuffered, and their buffers sit at the top of each
  channel.
- Capture is timed for a procedure that pulses one clock a cycle (section
  7). Pattern generation must keep to it, and no patterns were generated or
  simulated.
- The interface requires the ring reset after scan as well as the core
  reset (section 7). The core reset alone left the ring controller in its
  shifted state at releases 1.1 to 2.1 (runs 24, 35 and 54) and at 4 of 16
  seeds at release 2.3 (run 76). At release 2.2 the exit with the core reset
  alone matched a normal reset at all 16 seeds (run 69).
- The lane alone misses the kit's TopMetal2 density rule, which it meets
  only under the top's straps (section 1).
- The EM check reads currents from its own solve of the grid, in which each
  standard cell's supply pins are cut to their rails, and not the sign-off
  command's currents, which pass grid current through the cells' pin stubs
  (run 71, section 3).
- The top's IR drop at the workload of the 130 MHz grade is 1.096% against
  the specification's 1.2% (run 76). EM and IR are judged on wires without
  the fill, which lies in the GDS alone.

The synchronized core reset of the top reaches its reset pins through a
buffer tree built by location, where release 1.1 had a serial string of
repair buffers. Its recovery slack at the slow corner rose from +2.23 ns to
+5.98 ns at the flow's timing of the first routed layout with the tree
(run 27). In the layout of run 76 the tree has four levels of fan-out 8 or
less with 301 buffers in the spine, and five more buffers drive the lanes'
reset pins. Its least recovery slack at the slow corner is +5.73 ns at
115 MHz and +4.73 ns at 130 MHz (run 76).

Six items that were open after run 10 are closed on the layouts of runs 11
and 13. Gate-level simulation passes 22 of 22 (run 15). Its failures came from
the simulator, which kept each lane's reset retiming flop at its random start
value until the first clock edge, and the testbench now holds ``scan_mode``
high through the first two ``clk`` edges of the power-on reset. DRC runs to
the end and LVS passes 12 of 12 at the top, whose ``levels`` check passes now
that the lane's whole run passes (runs 14 and 15). The top's abstract leaves
the keep-out free, and the shift test passes through all 20 chains of the
routed top netlist (section 7).
