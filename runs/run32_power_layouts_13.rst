.. ---------------------------------------------------------------------------
.. run32_power_layouts_13.rst    Layouts of the release 1.3 power measures
.. ---------------------------------------------------------------------------

===========================================
Run 32: layouts of the release 1.3 measures
===========================================

Release 1.3 is the first attempt at the target of 129.5 mW over the peak
window (plan, section 10.1). Its RTL carries measures L1 to L3 in the lane
and T1 to T6 in the top (plan, section 10.3). Before any layout, the lane's
locked bench passed with coverage of 100% of lines and 98.6% of branches and
mutants 28 of 30 and 18 of 20, and the top's with 99.0% and 97.7% and 27 of
30 and 16 of 20. Each level was then laid out again and judged with the
sign-off command's power, slack and electrical checks before any whole run.
Figures are in mW over the window.

Layouts
=======

===  =======================================================  ===========  ============================
No.  Layout                                                   Power        Sign-off slack and limits
===  =======================================================  ===========  ============================
a    Lane with L1 to L3, flow unchanged                       26.915       Hold at the fast corner
                                                                           -0.020 ns, bank write word
b    Lane, hold margin 0.30 ns for every end at global route  27.534       PASS, setup +0.816 ns
c    Lane, margin back at 0.20 ns, SRAM inputs padded to      26.955       PASS, setup +1.015 ns,
     0.30 ns in a pass of their own                                        hold +0.040 ns
d    Top with T1 to T6 on lane b's views                      n/a          11 clock gate test pins
                                                                           over the slew limit, one
                                                                           net over its load limit
e    Top, scan constants lifted for the routed-wire repair    n/a          One net over its load
                                                                           limit (313 fF)
f    Top, that repair's load margin at 20%, on lane c         n/a          One net over its load
                                                                           limit (320 fF)
g    Top, that repair without the smallest buffer             126.88       PASS, setup +0.055 ns,
                                                                           hold +0.086 ns
===  =======================================================  ===========  ============================

Layout a is release 1.3's lane RTL on release 1.2's flow. The bank's SRAM
write word is now launched from a gated clock, and one bit of it missed hold
at the fast corner by 0.020 ns at sign-off, where the flow had measured
+0.035 ns. Raising the global route's hold margin for every end from 0.20 to
0.30 ns (layout b) cured it but added 2,900 hold cells, 0.62 mW a lane. In
layout c the margin is 0.20 ns again, and a padding pass puts a delay cell
ahead of each SRAM input whose hold slack is under 0.30 ns (162 pins in three
rounds). It has 1,479 hold cells against 1,008 at release 1.2.

In layout d, sign-off found the slew at 11 test pins of clock gates (the
scrubber's lane gates, up to 3.92 ns against 2.51 ns) over the limit. Both
modes hold ``scan_en`` and ``scan_mode`` constant by case analysis, so the
timer gave their nets no slew and no repair saw them. With the constants
lifted in a trial session the same pins showed up, and the routed-wire
repair of ``flow/top/eco.tcl`` now lifts them before it repairs slew and
load. The remaining fault, a buffer of the smallest size that the same
repair had sized for its net's global route, drove a detour of 1,377 um
(Metal2 to Metal5, from 760 to 1,276 um in x by way of the north edge) once
the net was routed in detail. It read 313 fF and then, with a margin of 20%,
320 fF against 300 fF. That repair now uses buffers of the second size and
up (layout g).

Power of layouts c and g
========================

``signoff run --only power`` on layouts c and g, each with the lane's whole
run of layout c behind it (run 33):

=====================================  ===========  ===========
Figure                                 Release 1.2  Layout c, g
=====================================  ===========  ===========
Lane                                   28.993       26.955
Top's own cells                        22.31        19.06
Top with four lanes                    138.28       126.88
Lane port registers                    0.894        0.333
Lane result port registers             0.368        0.088
Lane checksum and energy               0.733        0.510
Lane clock tree                        2.656        1.972
Lane repair buffers                    1.389        1.338
Top clock tree                         5.993        4.787
Top sample fanout                      3.781        3.500
Top checksum pairing                   3.617        2.648
Top reorder buffer                     3.501        3.226
Top sequencer, map and voter           1.149        0.720
=====================================  ===========  ===========

Layouts d to g were synthesized and laid out against the timing views of
lane layout a, because the top's stages did not bring the lane's views up to
date (run 33 gives the cause and the fix). Rebuilt against layout c's views,
the released top draws 126.22 mW with the same lanes, 17.2% below release
1.1's 152.40 mW (run 37). The first attempt meets the target either way, so
no second attempt was needed. The lane's clock gates number 17 (997 of its
1,224 flops behind them) and the top's 108 (4,396 of 4,773).

Not judged here: the lane's power-recovery trials of the flow. Keeping the
placer's timing repairs out (``-keep_resize_below_overflow 0``) gave 29.19
mW on release 1.2's RTL, since hold repair then added 1,282 more cells, and
a power-recovery pass after the tree's setup repair gave 28.86 mW at the
cost of 0.7 ns of setup slack in the flow. Neither was kept.
