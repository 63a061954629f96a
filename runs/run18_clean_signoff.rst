.. ---------------------------------------------------------------------------
.. run18_clean_signoff.rst    make signoff from a clean checkout
.. ---------------------------------------------------------------------------

===================================================
Run 18: make signoff from a clean checkout
===================================================

Commit 4cf5945 was cloned into a new folder with an empty build folder, and
``make signoff`` rebuilt both levels from the RTL to GDS and their hand-off
views, ran the sign-off command on each level, and then the project's own
checks and the power reports. The commit differs from run 15's in the top's
testbench alone: its scrub run now also cuts a scrub row write with a core
reset at twelve offsets, which catches a lane whose reset retiming flop is
never reset, so the top catches 26 of 30 mutants and its pending row is
gone. Excerpt of the printout:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  mutants      2 of 2 items passed, 194 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pfb_lane: 32 passed; not applicable: frozen, levels

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 881 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       3 of 3 items passed, 47 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pfb_top: 33 passed; not applicable: frozen

The rebuilt layouts gave the same figures as runs 14 and 15 to the last
digit: setup +0.871 and +0.177 ns, hold +0.043 and +0.109 ns, power 16.21 and
99.51 mW, 854,908 and 2,555,726 um of wire. The committed views equal the
ones just built, and every recorded figure lies within 2% of
``runs/signoff.csv``. Coverage at the top rose to 99.0% of lines and 97.7%
of branches with the new test.
