.. ---------------------------------------------------------------------------
.. run65_reset_race.rst    Core reset swept across ring and commit edges
.. ---------------------------------------------------------------------------

===========================================
Run 65: core reset races in a timed netlist
===========================================

The core reset asserts asynchronously, and in release 2.1 two paths of the
top read it as data. The ring controller takes ``core_up`` straight from the
clear of ``u_core_down`` into the next state of ``access_state``,
``request``, ``status`` and ``read_data``. The golden store's write enable
and the commit flag of a ``GOLD_DATA`` write both sample ``gold_request``,
which the core reset clears. Near an edge these flops can take different
branches. A simulation without delays gives every flop one value at an edge,
so the earlier runs could not show it.

``make reset-race`` times the top's synthesized netlist at the slow corner
with OpenSTA. Each reset net gets a buffer tree of 8 loads a buffer, as the
layout builds it, the clocks stay ideal, and each flop's sampling instant is
placed at random inside its setup window (up to 0.2 ns), one seed a run. The
lanes are an idle stub. The bench restarts both clocks from one phase in
every trial, writes ``GOLD_DATA`` or reads ``ID``, and drops ``rst_n`` for
the minimum 200 ns at 10 ps steps from 3 ns ahead of every ``ring_clk`` edge
of the access to 0.3 ns after it, and over two clk cycles ahead of the edge
that loads the write enable. It then writes ``GOLD_ADDR`` and reads
``GOLD_DATA`` back. A trial fails when the ring does not answer, answers
twice, answers status 0 for a word not stored or status 1 for one stored,
finds a write undone after a reset that fell behind its commit edge, or
finds it stored after a reset two clk cycles ahead of that edge.

Results
=======

On release 2.1 (RTL of commit 730c016) every run failed.
Writes left the controller in ``access_state`` 110 or 111 with no response,
or with ``request`` still high, and a reset just ahead of ring edge 2
answered status 0 for a write that was never made. The commit edge gave
status 0 for a word not stored 2.06 to 2.11 ns ahead at 130 MHz.

.. code-block:: text

   reset race: FAIL write, ring edge 3, rst_n 1.700 ns ahead: no response to the GOLD_DATA write [access_state 110, request 0]
   reset race: write, ring edge 2: 53 failed trials between 1.820 and 1.100 ns ahead
   reset race: FAIL write, commit edge, rst_n 2.114 ns ahead: status 0 for a word not stored (word 0 still 1ba4, not 2106) [access_state 000, request 0]
   reset race: write, commit edge: 6 failed trials between 2.114 and 2.064 ns ahead
   FATAL: tests/reset_race/reset_race_tb.sv:551: reset race: 262 of 4598 write trials failed

The mends passed every run, first those of the ring controller and the
commit flag alone (commit db05bc1's RTL) and again on the final RTL of
release 2.2 (commit e6e6856), with the same counts:

.. code-block:: text

   reset race: 4598 write trials passed, status and store agreed and the ring answered every later access
   reset race: 2648 read trials passed, status and store agreed and the ring answered every later access
   reset race: 4799 write trials passed, status and store agreed and the ring answered every later access
   reset race: 2648 read trials passed, status and store agreed and the ring answered every later access
   reset race: every run passed

``make test-reset-race`` puts release 2.1's lines back from
``tests/cases/reset_race_release_21.patch`` and passes, because the check
then fails with both a hang and a commit edge disagreement in both
directions. On the mends of the ring controller and the commit flag alone it
gave:

.. code-block:: text

   reset race: trial write, ring edge 3, rst_n 1.530 ns ahead: status x, not stored: no response to the GOLD_DATA write [access_state 110, request 0]
   reset race: trial write, commit edge, rst_n 2.394 ns ahead: status 0, not stored: status 0 for a word not stored (word 0 still 1ba4, not 20ea) [access_state 000, request 0]
   reset race: trial write, commit edge, rst_n 2.250 ns ahead: status 1, stored: status 1 for a word stored (word 0 now 21c1) [access_state 000, request 0]

On the final RTL (commit e6e6856, with the failing input made again on its
golden store) ``make reset-race`` passed every run with the counts above, and
``make test-reset-race`` passed, the restored lines failing 141 of 4598 and
201 of 4799 writes and 226 and 184 of 2648 reads, with both kinds of fault:

.. code-block:: text

   reset race: trial write, ring edge 2, rst_n 1.290 ns ahead: status x, not stored: no response to the GOLD_DATA write [access_state 110, request 1]
   reset race: trial write, commit edge, rst_n 2.654 ns ahead: status 1, stored: status 1 for a word stored (word 0 now 20d0) [access_state 000, request 0]

The failed trials of each run on the mends of the ring controller and the
commit flag alone are given in the table below.

=============  ============  ====================  =============  ================
Access         Core clock    Release 2.1           Mend           2.1 lines on
                                                                  the mend
=============  ============  ====================  =============  ================
GOLD_DATA      7.692 ns      262 of 4598           0 of 4598      146 of 4598
write
ID read        7.692 ns      268 of 2648           0 of 2648      306 of 2648
GOLD_DATA      8.695 ns      291 of 4799           0 of 4799      131 of 4799
write
ID read        8.695 ns      279 of 2648           0 of 2648      282 of 2648
=============  ============  ====================  =============  ================

Each target took about 1.5 minutes with four runs at once on one thread each
(``make reset-race`` 1 min 35 s on release 2.1, 1 min 26 s on the mend,
``make test-reset-race`` 1 min 32 s with its synthesis).

Not checked
===========

The netlist is the synthesized one without parasitics, and the reset trees
are the timer's, not the layout's. A flop in its setup window takes one
value, chosen by its random instant. Real metastability, which can also last
into the next cycle, is not modelled, and two seeds were run. Without the
setup spread, the restored commit flag lines failed at one step of 10 ps at
130 MHz and at none at 115 MHz. One ring phase (3.1 ns), one ring period
(50 ns) and the minimum reset were run. Only ``GOLD_DATA`` writes and ``ID``
reads were swept. Other registers' commit flags and the release of the core
reset were not.
The timing check messages of the simulator were not read.
