.. ---------------------------------------------------------------------------
.. run56_row_write_proofs.rst    Unit proofs of the row-write fix
.. ---------------------------------------------------------------------------

========================================
Run 56: proofs of the row-write fix
========================================

The testbench reaches the register file only through the register ring,
whose first read comes 80 cycles after a write, so four points of the
row-write fix (Kendal-PFB interface, section 6.3) cannot be seen from the
ports. ``make proof-row-write`` proves them on the register file, the
scrubber, the golden store and the core reset synchronizer, wired as in the
top (``tests/formal/row_write_unit.sv``), with the RTL of ``rtl/`` and a
golden SRAM whose read data is free. ``tests/formal/row_write_copy.py``
makes each run's copy: it applies a named change where the task asks for
one, then turns every latch clock gate into a register enable, so that one
proof step is one ``clk`` cycle.

The environment starts in reset with scan off, and ring accesses come one
at a time and never in reset, as the crossing sends them. Scrub windows are
free but at least 16 cycles apart, and ``bank_free`` is low in reset and
for 10 cycles after a window, as the branch map gives.

Result
======

Every proof closed and every failing check failed, in 3 minutes at 4 jobs.

=========================  ===================================================  ==================
Task                       Check                                                Result
=========================  ===================================================  ==================
``bound``                  Filter disabled: ``GO`` is clear once 32 edges have  DONE (PASS, rc=0),
                           passed since the last ``ROW_CTRL`` write, less one   k-induction
                           for each golden-store ring access and corrected
                           golden word, whatever ``SCRUB_EN``, rewrites and
                           golden words are
``bound_short``            The same with a bound of 11                          DONE (FAIL, rc=2)
``bound_release``          The same on release 1.3's two lines (bounded)        DONE (FAIL, rc=2)
``rewrite``                A write that sets ``GO`` while none waits, or at     DONE (PASS, rc=0),
                           the completion edge (ER-2), is served by exactly     PDR
                           one completion; a write without ``GO`` at that
                           edge starts nothing (ER-3); a waiting row write is
                           never lost
``rewrite_release``        Release 1.3's ``go_bit`` line                        DONE (FAIL, rc=2)
``flag_release``           Release 1.3's ``go_fetched`` line                    DONE (FAIL, rc=2)
``uncorrectable``          A row write whose golden word is uncorrectable       DONE (PASS, rc=0),
                           reaches no lane                                      PDR
``bad_written``            The scrubber's bad-word mask removed                 DONE (FAIL, rc=2)
``reset``                  After a core reset and until ``GO`` is set again,    DONE (PASS, rc=0),
                           ``GO`` and the flag are clear and no row write is    PDR
                           held or on the bus
``go_unreset``             ``go_bit``'s reset removed                           DONE (FAIL, rc=2)
=========================  ===================================================  ==================

The disabled filter's bound also closed at 12 cycles in a run that is not a
task, with 11 failing, so the interface's 32 cycles leave 20 of margin.

Finding
=======

Without the rule on ``bank_free``, the scrubber can issue a stale row and
let its row count underflow: a fast issue in the cycle after a scrub window
takes the row that the window counts in that cycle. The branch map never
raises ``bank_free`` there, so the design does not show it, but the
scrubber relies on that timing. The README lists it.

Not proved
==========

The bound with the filter enabled (end of the second scrub window), which
the ``row_write`` run checks at the ports; the model of each latch clock
gate as a register enable, which a bounded comparison of the original and
the changed units over 15 cycles from reset supports, while its unbounded
proof did not close in 15 minutes; and the three spine register stages
between the scrubber and the lanes' ``cw_valid``.
