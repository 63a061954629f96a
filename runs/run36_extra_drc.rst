.. ---------------------------------------------------------------------------
.. run36_extra_drc.rst    The kit's extra DRC rules on the tops of 1.2 and 1.3
.. ---------------------------------------------------------------------------

=========================================================
Run 36: the kit's extra DRC rules on releases 1.2 and 1.3
=========================================================

The top's own configuration runs the kit's main DRC rules, as a release run
does over 10,000 cells. ``signoff/pfb_top_drc.toml`` reads the same layout
with the extra rules on, and ``make drc-extra-top`` runs its drc check
alone. It ran on release 1.2's top in that release's checkout (commit
7a818c7 with this configuration added, layouts of run 29) and on release
1.3's top in the working tree at commit 7a787e6, whose top DEF equals the
clean rebuild's (run 35).

.. code-block:: text

   release 1.3:
   PASS  drc          3 of 3 items passed, 2382 s
         note: black boxes, not checked inside: pfb_lane (passed in .../signoff/pfb_lane/report.json)
         note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
         note: density was not checked

   release 1.2:
   FAIL  drc          3 of 4 items passed, 10437 s
         fail rule/metal1_pin_Offgrid: 4096 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid
              (All features are on a drawing grid of 5 nm)' at (3251.76, 96.52) in pfb_top, ...
         note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)

In release 1.2's run the command checked the lanes inside. Every one of the
4,096 markers (the report's limit) lies 88.96 um above a lane's origin,
1,024 in each lane, inside the lane's coefficient bank SRAM (placed flipped
at 0.96, 3.78 um, 118.78 um tall), where the kit's layout of
RM_IHPSG13_1P_256x64_c2_bm_bist has Metal1 pins at 33.6 um. Read with
KLayout, the kit's layouts draw Metal1 pin shapes off the 5 nm grid: 667 of
19,361 in that SRAM, 518 in RM_IHPSG13_2P_512x32_c2_bm_bist and 513 in
RM_IHPSG13_1P_512x32_c2_bm_bist. The command takes the kit's SRAMs that the
top places as black boxes, but not those inside the lanes' GDS, although
both configurations list all four as macros. ``scripts/check_pin_grid.py``
(``make check-pin-grid-top``) stood in for rule 3.1: it reads every pin
shape of a GDS outside the kit's SRAM cells.

.. code-block:: text

   release 1.2: 752335 pin shapes outside cells matching RM_IHPSG13_*, grid 5 nm
                check_pin_grid: PASS  every pin shape on the grid
   release 1.3: 746330 pin shapes outside cells matching RM_IHPSG13_*, grid 5 nm
                check_pin_grid: PASS  every pin shape on the grid
   release 1.3, SRAMs included: FAIL  1152 pin shapes off the grid, first on Metal1
                at (445.431, 95.920) in RM_IHPSG13_1P_BLDRV$1

``make test-check-pin-grid`` plants one Metal1 pin box 1 nm off the grid in
a copy of the lane's GDS, and the check then fails with "1 pin shapes off
the grid, first on Metal1 at (1.001, 1.001)". No other rule of the extra
set found anything on release 1.2's top. In release 1.3's run the command
took the lanes as black boxes, each having passed its own run on the same
GDS with the extra rules, and found nothing. The density rules were not
run.
