.. ---------------------------------------------------------------------------
.. run59_fill.rst    Metal fill of both levels and the kit's density rules
.. ---------------------------------------------------------------------------

===============================================
Run 59: metal fill and the kit's density rules
===============================================

No flow step had inserted fill, and the kit's density deck had never run.
It was first run on release 2.0's final GDS of each level as they stood
(``klayout -b -r density.drc`` on copies, two threads each): both levels
missed AFil.g, M1.j to M5.j and TM1.c, every Metal window of the lane and
most of the top's were under MnFil.h, and the lane missed TM2.c with no
TopMetal2 at all.

Each level's flow now has a fill stage after the GDS merge. The merge writes
``6_merged.gds``, and the fill stage writes ``6_final.gds``, the file that
sign-off reads, with its own stage hash over the merged GDS, the final DEF,
the fill script, the level's settings and the LEFs. The top's merge takes
the lane's filled GDS. Plan section 8.10 gives the shapes, distances and
places without fill. Both GDS files were rebuilt with ``make gds-lane`` and
``make gds-top``. No earlier stage ran again, since every earlier stage hash
was unchanged, which was checked before each call.

Router fill against sign-off's extraction
=========================================

The router's density fill command with the platform's fill rules ran on a
copy of the lane's final database and placed 79,021 shapes on Metal1 to
TopMetal2 in 0.23 s. The router's extraction then gave 138.610 pF of wire
capacitance against 134.857 pF without fill (+2.8%, at most +18 fF on one
net). OpenROAD, which sign-off uses, extracted the DEF written with those
shapes to the same 131.370 pF as the DEF without them, net for net, so the
fill went into the GDS alone.

Fill and its run time
=====================

The fill stage's own report of the builds now in ``build/pfb_lane`` and
``build/pfb_top`` (second round, below) is as follows. Its densities are
reckoned over the die and agree with the deck's.

.. code-block:: text

   fill: 331 signal pin shapes
   fill: pfb_lane, die 806.40 x 1338.12 um
   Layer        Shapes  Dropped   Before    After  Limits       Time
   Activ          1329        0   33.20%   35.63%  35..55%      46 s
   Metal1        21826        0   25.50%   46.36%  35..60%      13 s
   Metal2        15696        1   18.21%   41.71%  35..60%      11 s
   Metal3        12686        4   21.71%   41.23%  35..60%      4 s
   Metal4        14538        2   21.14%   44.03%  35..60%      3 s
   Metal5        15399        0   16.85%   38.64%  35..60%      3 s
   TopMetal1      2041        0    8.42%   27.04%  25..70%      0 s
   fill: build/pfb_lane/6_final.gds written in 103 s

   fill: 131 signal pin shapes
   fill: pfb_top, die 3357.12 x 1678.56 um
   Activ          5750        0   34.15%   35.84%  35..55%      119 s
   Metal1        22629        0   41.21%   45.74%  35..60%      49 s
   Metal2        20262       16   34.69%   38.83%  35..60%      47 s
   Metal3         7788        0   36.30%   38.75%  35..60%      12 s
   Metal4        14809        4   37.23%   41.01%  35..60%      11 s
   Metal5        10518        9   34.44%   37.46%  35..60%      5 s
   TopMetal1      3091        0   27.92%   32.06%  25..70%      1 s
   fill: build/pfb_top/6_final.gds written in 317 s

The top's "before" holds the filled lanes. A shape is dropped where two
pieces of fill area meet at a corner and their patterns come closer than the
gap. The run times are listed below, with the peak memory of the make call
of each level.

==========  ===========  ===========  ===========
Level       Merge        Fill         Peak memory
==========  ===========  ===========  ===========
Lane        5 s          103 s        0.73 GB
Top         15 s         317 s        2.07 GB
==========  ===========  ===========  ===========

Density and DRC
===============

Each level was judged by a scratch configuration in ``build/fill_work``
that includes the level's 130 MHz configuration and sets ``[decks] density
= true``, run as ``signoff run CONFIG --only drc --out build/fill_work/...``.

.. code-block:: text

   lane_density:
   FAIL  drc          3 of 4 items passed, 689 s
         pass gds/wires: 0 shapes of the database are missing from the GDS
         pass gds/cells: 0 cells differ between the GDS and the database
         pass deck: ran 862 KLayout rules, density; markers in .../build/fill_work/signoff_lane/drc
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (403.20, 669.06) in pfb_lane

   top_density (with release 2.0's lane run, made on the unfilled lane GDS):
   FAIL  drc          3 of 4 items passed, 3362 s
         fail rule/metal1_pin_Offgrid: 4096 of '3.1 metal1_pin_Offgrid: ...' at (3251.76, 96.52) in pfb_top, ...

The top's scratch run named release 2.0's lane run, which was made on the
unfilled lane GDS, so sign-off did not take the filled lanes as checked
blocks and read them flat. Every marker lies on the Metal1 pins inside the
kit's SRAMs of the lanes, which are black boxes in the lane's own run, and
no density rule gave a marker. The top's density is judged in the whole runs
of run 63, after the lane's runs on the filled GDS. The kit's density deck,
run directly on the top's GDS now in place (two threads, 936 s), gave no
marker either.

The lane passes every main and extra rule with its fill, and every density
rule but TM2.c. The lane has no TopMetal2, and over it the layer belongs to
the top, whose straps cover half of each lane. Lane fill that cleared those
straps by TM2Fil.c's 3 um could reach 22.5% at most, so TM2.c cannot pass on
the lane alone (plan section 8.10). The lane's configurations therefore
leave the density rules off, with the reason written there and in
``signoff/pending``, since a lane whose DRC fails is not taken as a checked
block at the top.

The densities from the deck on the builds now in place are listed below.

===========  ===========  ===========  ===========  ===========
Layer        Lane before  Lane after   Top before   Top after
===========  ===========  ===========  ===========  ===========
Activ        33.20%       35.63%       32.26%       35.82%
GatPoly      24.22%       24.22%       22.82%       22.82%
Metal1       25.50%       46.36%       25.22%       45.70%
Metal2       18.21%       41.71%       16.67%       38.80%
Metal3       21.71%       41.23%       21.34%       38.72%
Metal4       21.14%       44.03%       19.69%       40.98%
Metal5       16.85%       38.64%       17.74%       37.43%
TopMetal1    8.42%        27.04%       13.64%       32.03%
TopMetal2    0.00%        0.00%        49.39%       49.39%
===========  ===========  ===========  ===========  ===========

Keep-out check
==============

``scripts/check_floorplan.py`` now reads the top's final GDS too
(``--gds``) and fails on any shape on any layer inside the keep-out, fill
included. The die's own outline on the boundary layer is not counted. ``make
check-floorplan-top`` passes on the filled top:

.. code-block:: text

   PASS  keep-out               250 x 250 um at (3107.12, 1428.56): 0 cells, 0 wires, 0 pins, 0 straps inside
   PASS  keep-out in GDS        250 x 250 um, shapes inside: 0 on 0 layers

``make test-check-floorplan-top`` adds one 1 x 1 um Metal3 box at the
keep-out's centre to a copy of the filled GDS in ``build/pfb_top`` and the
check fails on it, and it exits with code 2 on a GDS that is missing:

.. code-block:: text

   FAIL  keep-out in GDS        250 x 250 um, shapes inside: 1 on 1 layers, such as one on 30/0 at (3232.50, 1553.50)
   FAIL  input                  build/pfb_top/missing.gds is missing

``make test-check-taps`` and ``make check-pin-grid-top`` (746,478 pin
shapes on the grid) pass with the check's new interpreter and the filled
GDS. The hand-off copy's guard still finds the present final DEF in each
level's ``gds.hash``, now the fill stage's hash.

Second round
============

A review of the fill found that a signal pin under a supply wire of another
layer counted as a supply pin, so the top kept only 12 of its 131 signal
pins and 57 fill shapes lay within 2.0 um of a signal pin. A pin is now a
supply pin only where it touches a supply wire of its own layer, and the
stage prints the count: 331 signal pin shapes in the lane, 131 in the top.
The lane's GDS also held an unused pattern cell as a second top cell. The
stage now deletes every pattern cell, fails unless the level is the only top
cell, and fails where a master to be kept free of fill is not placed. Both
GDS files were made again (lane 103 s, top 317 s). The lane's fill is the
same shape for shape, and about 6,800 of the top's 79,097 metal fill shapes
moved with the pieces of fill area around the pins. The scratch sign-off runs
above judged the first round's GDS files. The densities are as in the table
below to 0.01 point.

Cost of the fill
================

Each level's fill was inserted as fill shapes into a copy of its final
database, and the router's extraction, which counts fill as grounded metal,
ran with and without it: the lane's wire capacitance rose from 134.857 to
141.788 pF (+5.1%, at most +34.8 fF on one net) and the top's from 508.473
to 519.820 pF (+2.2%, at most +107 fF), both with the builds now in place.
Each net's increase was spread over its ground capacitances in sign-off's
slow and fast SPEF of the 130 MHz runs, and ``make path-classes-lane`` and
``path-classes-top`` timed the result, each with an output folder of its
own in ``build/fill_work`` and a scratch wrapper that also wrote each worst
path's capacitances. Plan section 8.10 lists every class. The main figures
are below.

=============================  ==========  ==========
Figure (130 MHz)               Lane        Top
=============================  ==========  ==========
Worst setup, sign-off wires    +0.132 ns   +0.214 ns
Worst setup, with fill         +0.082 ns   +0.178 ns
Delay-line reads, with fill    +0.143 ns
Worst hold, sign-off wires     +0.059 ns   +0.118 ns
Worst hold, with fill          +0.085 ns   +0.115 ns
=============================  ==========  ==========

Not checked
===========

The whole sign-off runs of both levels, LVS with fill among them, were not
run. The lane's timing views hold no fill, so the top's timing counts the
fill on the top's side of the lane boundary only. Crosstalk through floating
fill was not analysed. The fill's cost is an estimate from the router's
extraction, not sign-off's.
