.. ---------------------------------------------------------------------------
.. run71_em_rails.rst    Supply currents for the EM check
.. ---------------------------------------------------------------------------

=====================================
Run 71: supply currents for EM check
=====================================

The top's EM check failed on release 2.2 (run 68) at items next to single
nodes of the IR mesh that took 0.15 to 0.21 mA under cells drawing a few
microwatts. The sign-off command's IR analysis was run again outside it,
on the same layout, powers and sources, with parts of the power set to zero,
to find where that current comes from. With only the four lanes drawing
power, the worst item below the keep-out still carried 0.145 of its
0.150 mA: it is lane current, not the current of the cells over it.

The item lies inside ``hold8683`` (``sg13g2_buf_1``, 56 nW), on the 0.26 um
Metal1 stub of its VDD pin. The solver (OpenROAD's, read from its source)
gives every shape of a cell's supply pin a node of its own and ties them
to one node of the instance through 1 mOhm links, which its currents file
does not list. A cell's stub and its rail are thus joined twice, once by
the metal and once by the links. In the solve, the stub's node takes
0.145 mA from the links, and a rail node 1.9 um east, at the edge of the
next cell's stub, hands the same current back, with the stub and the rail
between them carrying it. That nodes closer than the solver's node pitch
are merged, which moves a link's end along the rail, is the likely reason
for the span; it was read from the source and not traced in the solve.
The metal cannot carry this current, since a stub is a dead end that
carries only its own cell's current.

The check now solves the grid itself (``scripts/em_solve.py``,
``flow/common/em_solve.tcl``) with the sign-off run's instance powers, the
lanes at the power of the lane's run, the sources of ``power.sources`` or
the block's pins, and the supply voltage of sign-off's log. Only the
standard cells' supply pins differ: each keeps the shapes that span the
cell, and its 514 stub shapes in the library are left out (the rails of
the DEF's special wiring are unchanged). Macros and the lanes keep every
pin shape, tied through one node as in sign-off.

.. code-block:: text

   em_solve: VDD equals sign-off's currents over 289798 segments (largest difference 0.00e+00 A)
   em_solve: VSS equals sign-off's currents over 290592 segments (largest difference 0.00e+00 A)
   em_check: PASS, worst ratio 0.764 (VDD Metal1 at 32.40, 1357.02 um)

With the pins as drawn the solve equals sign-off's currents exactly at
both levels (``make check-em-model-lane``, ``check-em-model-top``), so the
inputs are the same and the cut pins are the only change. ``make
test-em-solve`` must fail on the lane's solve with cut pins compared with
sign-off's currents, and on a copy of the lane's run without one SRAM's
power, whose instances then no longer add up to the run's figure. Both
fail as they must.

==========================================  ==============  ==============  ==============  ==============
Worst item, ratio to the allowance          115, sign-off   115, own solve  130, sign-off   130, own solve
                                            currents                        currents
==========================================  ==============  ==============  ==============  ==============
Top, west end of the spine                  1.18            0.764           1.33            0.864
Top, within 250 um of the keep-out          1.44            0.631           1.63            0.713
Top, TopMetal1                              0.494           0.494           0.558           0.558
Lane, Metal1                                0.241           0.228           0.272           0.258
Resistors of the top's VDD grid             289,798         161,109         same            same
Top's VDD drop at the workload              11.6 mV         11.7 mV         not read        not read
==========================================  ==============  ==============  ==============  ==============

The worst item is now the bottom Metal1 rail of the spine at the west end,
where 0.134 mA runs along the rail from 13 to 34 um at a steady value: lane
current on its way to the straps of the die's west edge. Below the
keep-out the same rail carries 0.111 mA. The TopMetal1 and via figures are
unchanged, since the stubs reach no other layer. The drop figure of the
sign-off command is not replaced; the own solve's drop is given for
comparison only.

Not checked
===========

The stubs themselves are not judged by the solve. A stub carries at most
its own cell's current; the largest standard cell of either level draws
60.8 uW (50.7 uA, a ``sg13g2_buf_16`` of the top's clock tree), which at
1.25 times over one 0.26 um stub is 0.49 of the allowance. This bound was
worked out by hand and is not part of the check. The lanes and the SRAMs
are modelled as sign-off models them, with all their pin shapes joined
through one node. The solver is the one that sign-off runs, so its other
approximations (node pitch, merged nodes) stand.
