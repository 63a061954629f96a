.. ---------------------------------------------------------------------------
.. run55_release_20.rst    Release runs at both grades and the extra DRC rules
.. ---------------------------------------------------------------------------

================================================
Run 55: release runs of release 2.0
================================================

The layouts of run 52 were judged by ``signoff run --release`` with each of
the four configurations, each with its own output folder under
``build/signoff_release``, after the whole runs of run 54 had recorded
their figures (commit f168953). The kit's extra DRC rules ran on the top
with ``make drc-extra-top``.

Result
======

All four release runs ended SIGNOFF PASS, with nothing open. The record
check compared each run's main figures with ``runs/signoff.csv`` and
passed.

::

    SIGNOFF PASS pfb_lane_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pfb_lane: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS pfb_top_130: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pfb_top: 33 passed; not applicable: frozen

At a release the command runs the kit's main DRC rules only, since both
levels hold over 10,000 cells. The lanes' whole runs of run 54 ran the
extra rules on the lane's GDS. ``make drc-extra-top`` ran them on the top's
GDS with the lanes and the kit's SRAMs as black boxes:

::

    PASS  drc          3 of 3 items passed, 2858 s

Not checked
===========

Density, since no flow step inserts metal fill.
