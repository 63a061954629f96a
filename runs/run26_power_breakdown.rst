.. ---------------------------------------------------------------------------
.. run26_power_breakdown.rst    Power of release 1.1 by group and unit
.. ---------------------------------------------------------------------------

===========================================
Run 26: power breakdown of release 1.1
===========================================

This run changes nothing. It splits the power of release 1.1 into groups and
units, to derive what each power measure can save before any RTL or flow
change (plan, section 10). The inputs are the power check's
``power/instances.tsv``, its activity and the final netlist of run 19 for
the lane and of run 21 for the top, whose power figures equal those of run
18. ``scripts/power_breakdown.py`` (commit of this record) gives each
register, clock gate and SRAM to the unit in its name, each logic cell to
the units whose registers it feeds, and lists the clock tree (buffers
reached from ``clk`` through clock pins) and the repair buffers by
themselves. Its sum matched the check's figure at both levels:

.. code-block:: text

   lane: power check 16.206 mW, sum of table 16.206 mW, difference 0.00%
   top:  power check 99.509 mW, sum of table 99.509 mW, difference 0.00%

With ``--total 17.0`` the script stopped with "the table does not add up to
the check's figure", and on a table with a cut line with "line 4 ... does
not parse" (exit 1 in both cases).

The groups and the unit tables are in the plan, section 10.2. The main
findings are the following.

- The top's own cells draw 34.69 mW, of which 22.19 mW are its 4,770
  registers and 8.17 mW the clock tree's 770 buffers. The workload run lasts
  64,306 cycles, and the filter runs in the last 11% of it. In the
  activity, the mean share of cycles in which a top register changes value
  is 0.000 to 0.010 for the energy check, fanout, pairing, map, reorder
  buffer, register file and crossing, and 0.06 for the scrubber and the
  golden store. Of the top's registers 4,521 are ``sg13g2_sdfrbpq_1`` at
  4.66 uW each on average, almost all of it clock pin power.
- The scrubber's clock gate was open in every cycle, and the register
  file's in 0.9% of them. No other top register is gated.
- The golden store had memory enable high in 89.5% and read enable in 88.7%
  of the cycles, for 3.31 mW.
- In the lane, the SRAMs draw 6.51 mW: the delay lines' write ports have
  enables high 41.7% of the cycles (every sample into every line), their
  read ports and the bank's 53.5% (the taps), and the bank's write 9.4%
  (scrub rows). The MAC pipes are gated, and their registers draw 1.43 mW.

The measures derived from these figures are listed in the plan, section
10.3. Gating the spine units that move only while the filter runs, with the
clock tree below their gates and the register file and crossing, is
expected to save about 19 mW, more than the 15.0 mW needed, so the first
attempt changes the top only.
