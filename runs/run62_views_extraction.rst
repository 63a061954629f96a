.. ---------------------------------------------------------------------------
.. run62_views_extraction.rst    Hand-off parasitics extracted as sign-off reads them
.. ---------------------------------------------------------------------------

=====================================================
Run 62: hand-off parasitics from the DEF and the LEF
=====================================================

Run 61 left the check of the views failing by up to 134 ps, because the
hand-off SPEF was the router's extraction of its own database. That database
carries the cut resistances that the platform's ``setRC.tcl`` sets (2 ohm on
Via1 to Via4), a tenth of the technology LEF's, and the router's patches. The
hand-off SPEF is now extracted by OpenROAD from the final DEF, read with the
technology LEF, the cell LEF and the SRAMs' LEFs (the lane's abstract at the
top), with the same extraction rules and corner factors as before
(``flow/common/extract_views.tcl``). The router was seen to give other
parasitics in run 61, so the open tool stands in for this step.

A scratch extraction of the lane this way was compared with sign-off's raw
extraction of the same layout. The totals agree exactly:

.. code-block:: text

   hand-off, from the DEF    131.36987 pF  2038826.8 ohm
   sign-off                  131.36987 pF  2038826.8 ohm

The views now also have a typical corner (``LEVEL_typ.spef``,
``LEVEL_GRADE_typ.lib`` and the typical constraint files), and the top's
sign-off configurations read the lane's hand-off Liberty of their grade in
place of the flow's own lane views. The layouts were not rebuilt. ``make
views`` (60 files, 14 min with three jobs of 4 threads) and ``make
check-views`` then ran on the working tree with release 2.0's sign-off runs.

Every functional and shift figure of both levels and grades, at all three
corners, lies within 0.4 ps of sign-off's. The largest difference is the
top's fast hold, 0.117462 ns against 0.117838 ns, which the lane's Liberty
view sets. The capture figures equal those of run 60; release 2.0's whole
runs hold no capture mode, so the check reported them as missing and failed,
as it must. The reference registers' means now equal the sign-off means of
integration notes section 4 (top ``clk`` 2.346 and 1.014 ns, slow and fast).

===========  ========  ======  ==========  ==========  ==========  ==========
Level        Mode      Corner  Setup (ns)  Diff (ps)   Hold (ns)   Diff (ps)
===========  ========  ======  ==========  ==========  ==========  ==========
pfb_lane     func      slow    1.135571    +0.0        0.173464    +0.0
pfb_lane     func      fast    3.383769    +0.0        0.059057    +0.0
pfb_lane     shift     slow    21.320354   -0.0        0.173444    +0.0
pfb_top 130  func      slow    0.214608    +0.0        0.287375    +0.0
pfb_top 130  func      fast    1.977214    +0.0        0.117462    -0.4
pfb_top 130  shift     fast    6.639356    +0.0        0.117453    -0.4
===========  ========  ======  ==========  ==========  ==========  ==========

The table lists the lane at 115 MHz and the top at 130 MHz; the other rows
are in ``build/views_check/*/compare.txt`` and are all within 0.4 ps. The
whole runs of run 63 give the capture figures that the check compares.
