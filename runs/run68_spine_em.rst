.. ---------------------------------------------------------------------------
.. run68_spine_em.rst    Supply EM at the ends of the top's spine
.. ---------------------------------------------------------------------------

============================================
Run 68: supply EM at the ends of the spine
============================================

The project's EM check (``make em-top``, currents of the sign-off command's
IR analysis at 1.25 times, against 50% of the technology LEF's DC limits)
failed on the second layout of run 67, whose sign-off timing and power had
passed. Release 2.1's top, laid out again on the same machine, gives 0.795
of the allowance as before, so the check and the tools are unchanged.

.. code-block:: text

   VDD   Metal1         34.00   1357.27    0.1914     0.26+     0.260     73.6%  1.840
   VDD   Metal1       3271.58   1356.80    0.1434     0.26+     0.260     55.2%  1.379
   em_check: FAIL, 42 items over 40% of the LEF limit

The worst items lie in the bottom rows of the spine, just above the lanes,
at both ends. The power of the cells placed in those corners rose from
0.35 to 0.46 mW at the west end (0 to 120 um) and from 0.52 to 0.96 mW below
the keep-out (3000 to 3357 um), where the placer had put check-compare
logic (0.22 mW) and more of the reorder buffer's and clock tree's cells into
the fuller spine. The items carry far more current than the cells of their
own row draw, so the Metal1 rails there also carry current between the
supply straps.

At the west end the first spine pair of TopMetal1 straps lies 104 um from
the die edge, and only the side margin's 3 um pair feeds the rails west of
it. A first attempt put narrow pairs east of that spine pair and left the
worst item at 1.60. The pairs kept in ``flow/top/pdn.tcl`` sit inside the
gap, a third of the pitch apart, and below the keep-out narrow pairs halve
the 52 um spacing of the doubled pairs over the last 160 um. A placement
density limit of 40% in the rows below the keep-out was also tried: global
routing then failed with congestion east of lane 3 (171% of capacity near
3312, 1310 um), and it was dropped.

==============================  =========  =========  =========  =========
Top, sign-off command           Release    Run 67     Narrow     Narrow
                                2.1        layout     pairs      pairs
                                                      (115)      (130)
==============================  =========  =========  =========  =========
Worst EM item, west end         0.70       1.84       1.18       1.33
Worst EM item, below keep-out   0.795      1.38       1.44       1.63
Setup, slow corner (ns)         +0.215     +0.168     +1.282     +0.279
                                (130)      (130)
Hold, fast corner (ns)          +0.031     +0.053     +0.063     +0.063
Power (mW)                      141.94     142.94     125.91     142.31
                                (130)      (130)
==============================  =========  =========  =========  =========

The narrow pairs lower the west end's worst item from 1.84 to 1.18 of the
allowance at 115 MHz (1.33 at 130 MHz), on the bottom rail of the spine
beside the new pair, but do not close it. Below the keep-out the check
still fails, at 1.44 at 115 MHz and 1.63 at 130 MHz. The release keeps this
layout, which also has the better timing, with the item open.

Not checked
===========

The currents between the straps were not traced to their source, so no
remedy at either end (more TopMetal2 over the spine's bottom rows, or wider
pairs there) is known to work. The worst items sit next to single nodes of
the IR mesh that take 0.15 to 0.21 mA while the cells placed over them draw
a few microwatts. At the worst item below the keep-out, node (3252.41,
1372.475) um has one other Metal1 segment, carrying 0.0004 mA, and no via,
and the chain of segments from it to the rail carries 0.1498 mA; at the
west end node (31.98, 1357.02) um is the same with 0.2071 mA. Where the
sign-off command's IR analysis attaches these currents was not found, so
the figure may partly come from that placement of current rather than from
the cells; the check still counts it. The density limit was judged at
global route only.
