.. ---------------------------------------------------------------------------
.. run21_supply_tap_eco.rst    Supply tap ECO of the top, release 1.1
.. ---------------------------------------------------------------------------

============================================
Runs 21 and 22: supply tap ECO, release 1.1
============================================

Release 1.0's top had its south VSS taps and its north VDD taps on the inner
edge bars, behind the other rail's TopMetal2 bar, so the chip could reach
them only along their bars from the west edge. The ECO stage
(``flow/top/eco_taps.tcl``, ``make eco-top``) starts from release 1.0's
routed database and changes TopMetal2 and the supply pins alone: at each tap
site the outer rail keeps a 40 um pin on its bar, and the inner rail runs a
20 um finger through a cut in the outer bar to the edge (plan, section 8.9).
Run 21 is the whole sign-off run of ``signoff/pfb_top_eco.toml`` with
``--record`` at commit a80da06, with the kit's extra DRC rules on the whole
top. Run 22 is the same configuration with ``--release``.

Taps before and after
=====================

The tap table below comes from the floorplan check with ``--supply-taps 3``
on each final DEF (``make test-check-taps`` on release 1.0,
``make check-floorplan-top-eco`` on the ECO), and the currents from the tap
reports of run 17 (release 1.0) and of ``make power-reports-eco`` on run 21.
The gap is the distance from the tap to its edge, with the net whose bar
lies between. Sizes are in um.

===  ===  =====  ===================  ===========  ======  =====================  ==========  ======
Tap  Net  Edge   1.0 centre (um)      1.0 gap      1.0 mA  1.1 centre (um)        1.1 size    1.1 mA
===  ===  =====  ===================  ===========  ======  =====================  ==========  ======
1    VDD  South  559.68, 10.00        0            15.8    529.68, 10.00          40 x 20     13.7
2    VDD  South  1678.56, 10.00       0            14.1    1648.56, 10.00         40 x 20     13.1
3    VDD  South  2797.44, 10.00       0            15.9    2767.44, 10.00         40 x 20     17.6
4    VDD  North  516.96, 1643.32      25.24 (VSS)  14.5    555.96, 1655.94        20 x 45.24  15.3
5    VDD  North  1550.88, 1643.32     25.24 (VSS)  10.6    1601.88, 1655.94       20 x 45.24  11.1
6    VDD  North  2585.28, 1643.32     25.24 (VSS)  12.0    2646.28, 1655.94       20 x 45.24  12.2
7    VSS  South  559.68, 35.00        25.00 (VDD)  15.8    592.68, 22.50          20 x 45     16.3
8    VSS  South  1678.56, 35.00       25.00 (VDD)  15.4    1708.56, 22.50         20 x 45     14.8
9    VSS  South  2797.44, 35.00       25.00 (VDD)  15.7    2849.44, 22.50         20 x 45     15.6
10   VSS  North  516.96, 1668.32      0.24         13.7    486.96, 1668.44        40 x 20.24  12.6
11   VSS  North  1550.88, 1668.32     0.24         10.6    1520.88, 1668.44       40 x 20.24  10.9
12   VSS  North  2585.28, 1668.32     0.24         11.7    2555.28, 1668.44       40 x 20.24  12.7
===  ===  =====  ===================  ===========  ======  =====================  ==========  ======

Release 1.0's outer north bar stops at the core's edge, 0.24 um short of the
die edge, so its north VSS taps fail the rule too. The check on release 1.0
prints:

.. code-block:: text

   FAIL  supply taps            VSS tap at (559.68, 35.00) is 25.00 um from the south edge behind VDD;
   VSS tap at (1678.56, 35.00) is 25.00 um from the south edge behind VDD; VSS tap at (2797.44, 35.00)
   is 25.00 um from the south edge behind VDD; VDD tap at (516.96, 1643.32) is 25.24 um from the north
   edge behind VSS; 5 more

and on the ECO:

.. code-block:: text

   PASS  supply taps            12 taps on TopMetal2: VDD 3 south 3 north, VSS 3 south 3 north, each
   at the die edge with no other net between
   PASS  keep-out               250 x 250 um at (3107.12, 1428.56): 0 cells, 0 wires, 0 pins, 0 straps inside

The fingers sit 30 to 61 um east of their sites, at the first place where
the cut clears every TopVia2 of the outer bar. A first version removed the
one TopVia2 array that lay in each cut. The frozen check counted that as a
TopMetal1 change, since the via's lower enclosure is on TopMetal1, so the
fingers now move instead.

Sign-off
========

Run 21 ended ``SIGNOFF PASS pfb_top_eco: 33 passed`` (record not applicable
on its first run, 18 figures written to ``runs/signoff.csv``). The frozen
check compared the ECO's DEF with release 1.0's:

.. code-block:: text

   PASS  frozen       20 of 20 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

Ports, netlist, clock tree, placement, base layers, pin order, outline,
signal pins and every layer from Cont to TopMetal1 are unchanged. The two
rerouted nets are VDD and VSS. The command compares the layers that
``layers`` names, so the configuration lists every layer below TopVia2.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2316 s
         ran 862 KLayout rules (main and extra)
         note: black boxes, not checked inside: pfb_lane, and the kit's SRAMs
         note: density was not checked
   PASS  lvs          12 of 12 items passed
   PASS  rebuilt      3 of 3 items passed
         views/pfb_top_eco/pfb_top.lef equals build/views/pfb_top_eco/pfb_top.lef
         views/pfb_top/pfb_top_fast.lib: 0 entries differ from build/views/pfb_top_eco/pfb_top_fast.lib
         views/pfb_top/pfb_top_slow.lib: 0 entries differ from build/views/pfb_top_eco/pfb_top_slow.lib
   PASS  faults       1 of 1 items passed
         taps_behind_bar: the command exited with 1 and printed 'FAIL  supply taps'

Run 22, ``signoff run signoff/pfb_top_eco.toml --release`` on the same
build, ended ``SIGNOFF PASS pfb_top_eco: 34 passed`` with nothing open, the
record check passing 20 of 20 figures against run 21. Its DRC ran the main
rules only (856 s), with the note that the kit's extra rules were not run
on a release of over 10,000 cells.

Timing, power and the bench are those of release 1.0: setup +0.177 ns, hold
+0.109 ns, 99.51 mW. The ECO's Liberty differs from the committed one in the
sixth digit of a few index values, within the command's tolerance, because
the extraction sees the changed supply shapes.

IR and EM before and after
==========================

From ``make power-reports-eco`` on runs 14 and 21, against run 17's reports
of release 1.0, at 1.25 times the workload's power.

=====================================  ===================  ===================
Figure                                 Release 1.0 (17)     Release 1.1 (21)
=====================================  ===================  ===================
Top drop, VDD / VSS                    0.619% / 0.547%      0.743% / 0.570%
Lane plus top drop, VDD / VSS          0.670% / 0.598%      0.793% / 0.621%
Worst Metal1 rail (beside keep-out)    0.482 VSS            0.563 VDD
                                       (3161.34, 1413.72)   (3310.14, 1357.02)
Worst TopMetal1                        0.241                0.281
Worst TopVia2                          0.133                0.134
Worst TopMetal2                        0.062 VDD bar        0.127 VSS finger
                                       (2810.00, 10.00)     (592.68, 18.75)
Most loaded tap, x1.25                 19.9 mA              22.0 mA
=====================================  ===================  ===================

Ratios are of half the technology LEF's DC limit (1.0 is the bound). The
VDD drop rises because the cuts split each outer bar into four pieces, so
current no longer runs along the south VDD bar past a VSS finger, and the
north VDD taps moved east, which loads the Metal1 rails beside the keep-out
a little more. Every figure stays within its limit. The worst TopMetal2
items lie on the fingers, each within 0.13 of its allowance.

Own checks
==========

On the ECO's GDS and netlist: the strict antenna check passed (worst metal
ratio 198.6, as in release 1.0), the scan shift test passed all 20 chains of
the ECO's netlist (``make scan-shift-eco``), and the floorplan check passed
every item with the tap rule (above).

Not checked
===========

The density rules were not run, as in release 1.0, since no flow step
inserts metal fill. The lanes and SRAMs were black boxes in DRC and LVS.
