.. ---------------------------------------------------------------------------
.. run43_eco_rounds.rst    Rounds of the row-write ECO on release 1.3's top
.. ---------------------------------------------------------------------------

====================================================
Runs 43 to 47: rounds of the row-write ECO
====================================================

Release 1.4 takes the RTL change of ``eco/rtl.patch`` into release 1.3's
routed top (Kendal-PFB plan, section 11). Every round started from release
1.3's final database (run 37's layout) and the same patched netlist, and
all were made in the working tree between commits ba9a97f and a6fec15.
The targets came from the patch before the first round was judged (plan,
section 11.2).

Cones
=====

Synthesis of the patched RTL gives a netlist of 16,384 cells against
16,396, and it differs from the released one far beyond the change: matched
by the structure of their fan-in cones, 2,250 register inputs differed even
with buffers ignored. ``scripts/eco_cones.py`` therefore matches every net
of both netlists by its value over 65,536 random words given to the
registers, ports and macro outputs. With 256 words it found only the
scrubber's flag. The change to ``go_bit`` differs only when a ``ROW_CTRL``
write, ``go_done``, a set ``GO`` and a clear data bit meet, and only the
longer words showed it. The sign-off equivalence check proves the result.

.. code-block:: text

   changed endpoint u_registers.go_bit/D
   changed endpoint u_scrubber.go_fetched/D
   eco_cones: 2 endpoints changed, 4 cells to add

The new cells are an o21ai and a nand2b for ``go_bit`` and an o21ai and an
inverter for ``go_fetched``. The sweep removes ``_23243_`` (o21ai) and
``_23244_`` (o21ai), which fed only ``go_bit``, and ``_23751_`` (a21o) and
``_16780_`` (inverter), which fed only ``go_fetched``.

Rounds
======

The table below gives each round, with the nets rerouted as the sign-off
command's frozen check counts them (new and removed nets included) or, where
no sign-off run was made, as a comparison of the nets' routes in the two
DEFs gives them.

=====  ==========================================  =======  ========  ==========  ==================
Run    Route                                       Cells    Nets      Router      Result
                                                   added/   rerouted  violations
                                                   removed
=====  ==========================================  =======  ========  ==========  ==================
43     Incremental global and detailed route of    4/4      36        16, then 0  Goal of 18 missed
       the 14 changed nets in the ECO session
44     As 43, the changed nets routed first,       4/4      74        1, then 0   Worse, not kept
       without timing
45     As 43, wires kept on nets that only gain    4/4      35        8, then 0   Not kept
       a pin
46     Every other wire held as a special wire     4/4      n/a       stopped     No pin access
       in a session of its own
47     As 46, new cells in free sites clear of     4/4      18        2, then 0   Goal met
       Metal1 and Metal2 wires
=====  ==========================================  =======  ========  ==========  ==================

Run 43. The ECO session removed the fill, added and swept the cells,
placed the new cells with every other cell locked, took the wires off the
14 nets whose pins had changed and routed them with
``global_route -start_incremental`` and ``detailed_route``. The route closed
with no violation and no antenna, but the router moved 18 other nets out of
the way, among them the clock net ``clknet_0__00767_``, and the frozen
check counted 36 rerouted nets. The goal had been written as 14, the
surviving nets with changed pins alone; the command also counts the four
new nets and the four nets removed with their drivers, so the goal from the
patch is 18, and run 43 missed it by 18 nets.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 76 s
         note: placement: frozen.except allows 4 changes
   FAIL  goals        3 of 8 items passed, 0 s
         fail nets_rerouted: 36 (at most 14)

Runs 44 and 45 tried the router's own means. Routing the changed nets first
moved 74 nets. Keeping the wires of nets that only gain a load still moved
17 others, since the three long nets that lose a pin to a swept cell
(``go_bit``, ``go_done`` and ``go_fetched``) are routed whole again.

Run 46 routed the changed nets in a session read from the placed DEF in
which every other wire had become a special wire, which the router only
routes around. It stopped at once.

.. code-block:: text

   [ERROR DRT-0073] No access point for eco_1_0/B1 (sg13g2_o21ai_1). 2 pins have none
   (sg13g2_nand2b_1/B FS: 1, sg13g2_o21ai_1/B1 FS: 1).

The nearest free sites, which the legalizer had chosen, lay under Metal2
wires of other nets, and the router had made room there in run 43 by
moving them. In run 47 each new cell goes into the nearest free sites with
no signal wire over them on Metal1 or Metal2. The route closed with no
violation, the spliced database showed none with every wire back, and no
antenna. Only the 18 nets of the patch changed.

.. code-block:: text

   eco: 4 cells added, 4 removed, 14 nets to route, 39601 fillers kept, 5 taken out
   eco route: 24780 nets held as special wires, 14 to route
   [INFO DRT-0199]   Number of violations = 0.
   eco_splice: 14 routed nets taken into build/pfb_top_eco/eco_routed.def
   [INFO ANT-0002] Found 0 net violations.

Run 47 was then judged by the sign-off command's logic, timing and layout
groups, with an output folder of its own (21 of 21 passed).

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 63 s
   PASS  rtl          6 of 6 items passed, 178 s
   PASS  frozen       7 of 7 items passed, 124 s
   PASS  slack        45 of 45 items passed, 102 s
   PASS  power        4 of 4 items passed, 209 s
   PASS  ir           2 of 2 items passed, 283 s
   SIGNOFF PARTIAL pfb_top_eco (not signed off): 21 passed

The table below compares release 1.3 (run 42) with run 47.

=========================  ============  ============
Figure                     Release 1.3   Run 47
=========================  ============  ============
Setup slack (ns)           +0.743        +0.759
Hold slack (ns)            +0.103        +0.102
Power over the window      126.2230 mW   126.2254 mW
IR drop                    0.977%        0.977%
Wire length (um)           2,731,622     2,731,870
Vias                       236,125       236,135
Cell area (um2)            501,186       501,183
Clock skew (ns)            0.314         0.326
=========================  ============  ============

The 18 nets of the patch took 3,731 um of wire against 3,483 um before. The
clock skew moved by 11 ps with no clock wire changed, as the extraction of
neighbouring wires changed. Not run in these rounds: the function checks
with the bench patch, DRC, LVS and the project's own checks, which the
whole run of the ECO and ``make signoff`` cover.
