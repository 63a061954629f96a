.. ---------------------------------------------------------------------------
.. run67_top_layout_22.rst    Layout of the top with the RTL mends
.. ---------------------------------------------------------------------------

========================================
Run 67: layout of the top with the mends
========================================

The top was laid out again from its mended RTL with ``make gds-top
THREADS=8`` on the floorplan, pins, taps and lanes of release 2.1. The lane's
RTL and layout did not change. Figures below are the sign-off command's
(``--only slack,power,electrical``) unless the flow is named.

The build machine had been replaced, so release 2.1 was built again first.
The lane's final GDS had the SHA-256 that release 2.1's lane reports record
(01e6807c...), both lane configurations ended SIGNOFF PASS with their
figures within the record's 2% (32 and 30 checks passed), and release 2.1's
top gave the figures of run 63 at 130 MHz: setup +0.215 ns, hold +0.031 ns,
141.94 mW.

First layout
============

The mended RTL has 18,282 cells after synthesis, against 16,443 at release
2.1, mostly the energy check's seven further snapshots (1,083 flops). The
layout routed with no violation, and the flow's final report gave +0.312 ns
at the slow corner. Sign-off at 130 MHz missed setup on the register read
path:

.. code-block:: text

   FAIL  slack        68 of 69 items passed, 62 s
   figures: power_mw=142.94 period_ns=7.692 setup_slack_ns=-0.022494 hold_slack_ns=0.053176
   Startpoint: u_crossing.access_address[7]$_DFF_P_
   Endpoint: u_registers.access_read_data[0]$_DFFE_PP0P_

The path runs through three small cells that drive long nets (an
``a22oi_1`` into 141 fF with a slew of 1.83 ns, an ``a21oi_1`` into 104 fF
and an ``inv_1`` into 101 fF). Timed by OpenSTA on the repair stage's own
extraction at the slow factor, the same path had +0.092 ns, above the
stage's setup margin of 0.05 ns, so the repair left it. The stage then
routed again the nets that its repair had touched, and the net of the
``a21oi_1`` came back 10 fF heavier. The flow's final report reads the
nominal extraction at every corner, which is why it showed +0.312 ns.

Second layout
=============

The repair on the routed top now keeps a setup margin of 0.2 ns
(``eco_setup_margin`` in ``flow/top/settings.tcl``). It resized 14 cells
(17 in the first layout) and routed 97 nets again.

=============================  ============  ============  ============
Figure (sign-off command)      Release 2.1   First layout  Second layout
=============================  ============  ============  ============
Setup, slow, 130 MHz (ns)      +0.215        -0.022        +0.168
Hold, fast, 130 MHz (ns)       +0.031        +0.053        +0.053
Power at 130 MHz (mW)          141.94        142.94        142.94
Power at 115 MHz (mW)          125.57        n/a           126.46
=============================  ============  ============  ============

The worst path is still the register read path (+0.168 ns), then
``fft_ready`` into the reorder buffer's queue count (+0.304 ns) and the
golden store's read data (+0.330 ns). The energy check's snapshot read into
the judge's adder, which had +0.145 ns in a trial layout with part of the
mends, is no longer among the worst paths. The global router's report is as
at release 2.1: edges over the adjusted capacity but with free tracks (12,539
tracks on 6,198 edges, against 11,701 on 4,655), and the detailed router
left no violation. The whole sign-off runs of this layout are run 68.

Not checked
===========

The flow's final report still times the slow corner on nominal wires; it
was not changed, since sign-off times every corner on its own extraction.
