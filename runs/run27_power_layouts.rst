.. ---------------------------------------------------------------------------
.. run27_power_layouts.rst    First layouts of the gated top
.. ---------------------------------------------------------------------------

=============================================
Run 27: first layouts of the gated top
=============================================

This is the first attempt at the power target of the plan (section 10),
with measures P1, P3 and P5 of section 10.3: clock gates on the register
groups of every spine unit, the lane unchanged. The top was laid out four
times from ``make gds-top`` in the work tree, and the power of each layout
came from ``signoff run --only power``. The table gives the flow's slack
and the global router's overflow of each.

=====  ==================================  ========  ======  ======  ===========  =========
Try    Inputs                              Power     Setup   Hold    Edges short  DRC
=====  ==================================  ========  ======  ======  ===========  =========
a      gated RTL, release placement        not run   n/a     n/a     553          stopped
b      a, with the grid's taps and the     not run   +0.825  +0.130  14           0
       core reset tree
c      b, with the last unit changes       76.55 mW  +0.877  +0.123  7            0
d      c, with the reset term of PR-6      77.29 mW  +0.864  +0.125  14           0
=====  ==================================  ========  ======  ======  ===========  =========

Try a stopped at global routing with 553 gcell edges short of tracks, all
in the west half of the spine (x 700 to 1,300 um, y 1,350 to 1,500 um),
where the register file, the ring controller and the golden store meet.
Timing-driven placement had strung the synchronized core reset through 392
buffers there. Try b took them out and built the planned reset tree of
section 7.2 (325 buffers, four levels of fan-out 8 or less, and a branch of
5 buffers to the lanes), and the route then closed. The remaining short
edges are left to the detailed router, which ended without a violation.

The reset tree of try b, as the placement step printed it, with the flow's
timing of the routed layout of try b against release 1.0's top:

=====================  ===================================  ============
Level                  Buffers                              Loads each
=====================  ===================================  ============
4 (root, from the      1 sg13g2_buf_16                      5
synchronizer)
3                      2 sg13g2_buf_8, 3 sg13g2_buf_16      7
2                      35 sg13g2_buf_8                      7 to 8
1 (leaves)             217 sg13g2_buf_4, 62 sg13g2_buf_8    7 to 8 pins
Lane branch            1 sg13g2_buf_16 and 4 sg13g2_buf_4   4, then 1
=====================  ===================================  ============

=====================================  ==============  ==============
Figure                                 Release 1.0     Try b
=====================================  ==============  ==============
Buffers on the core reset, deepest     582, 26         325, 4
Recovery slack, slow / fast (ns)       +2.23 / +5.88   +5.98 / +7.38
Removal slack, slow / fast (ns)        +1.25 / +0.49   +1.67 / +0.63
Lane reset pins, slow (ns)             +1.97 to +4.38  +5.48 to +5.56
=====================================  ==============  ==============

The tree's cells and nets are kept from repair by ``dont_touch`` up to the
final database, except the four nets into the lanes' pins, which get the
lane-edge antenna diodes at global routing. The reset reaches 2,229 loads:
2,223 reset pins, two gate inputs and the four lane pins. The other reset
pins of the spine's scan flops are tied off, since their registers have no
reset.

Try c gave 76.55 mW for the top with its lanes against 99.51 mW at release
1.1, 15.2 mW below the target of 84.5 mW. The sign-off run started on it
failed its crossings check (design review, row PR-6): the gates'
enables held the synchronized reset, which the synchronizer's scan mux
joins to the raw ``rst_n``. Try d takes the reset term from the
synchronizer's last stage. Crossings then passed 7 of 7, and the power came
out at 77.29 mW; the 0.74 mW over try c is the clock tree, which the tree
builder laid out again (2.81 mW in c, 3.50 mW in d).

The top's own cells in try d draw 12.47 mW against 34.69 mW at release 1.1
(lanes 64.82 mW in both):

============================  ===========  ===========
Group                         Release 1.1  Try d
============================  ===========  ===========
Registers                     22.19        4.42
Clock tree buffers            8.17         3.50
Clock gates                   0.01         0.19
Logic                         0.38         0.41
Repeaters                     0.60         0.61
SRAMs                         3.33         3.33
============================  ===========  ===========

The clock tree grew from 732 buffers and inverters (143 below a gate, at
most 15 deep) to 1,287 (1,075 below one of the 78 gates, at most 18 deep),
because each gated clock gets a tree of its own, and its power fell by
4.67 mW, since most of it now switches only behind an open gate. The
trunk to the lanes is unchanged. Of the top's 4,770 flops 4,348 sit behind
a gate. The golden store stays at 3.31 mW: its reads follow the scrub rate
that the interface fixes while the filter is idle (measure P4).

Before the layouts, the RTL of each unit was run beside release 1.1's in a
lockstep harness over the eleven runs of the top's testbench, which compared
every control register and output in every cycle and the data registers
while their valid was high. It found no difference. That harness is not
part of the repository. The locked testbench passed unchanged with
frame_cycles 128 and duplicates 56.
