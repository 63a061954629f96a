.. ---------------------------------------------------------------------------
.. run17_power_reports.rst    IR, tap and EM reports at the peak workload
.. ---------------------------------------------------------------------------

=================================================
Run 17: IR, tap and EM reports at peak workload
=================================================

``make power-reports`` wrote the hand-off reports from the sign-off runs 14
(lane, 16.21 mW on its replay of the top's peak traffic) and 15 (top,
99.51 mW on the top's workload run, the sustained full-scale noise run with
the scrubber writing), at commit 1ef117a. Both runs are at the typical
corner. Figures marked ``~`` in the reports lie at a macro or a lane, whose
supply pins and current come from its abstract and its own power model, and
are estimates. Each rail of the top is fed as ideal supplies at its six
TopMetal2 taps.

The static drop of each level and of both together is given below, from
``ir_drop.txt``.

.. code-block:: text

     level     rail  supply V  drop mV  drop %  x1.25 %  share %       worst at
     pfb_lane  VDD      1.200    0.487  0.0406   0.0507     0.50  met  rebuffer982, Metal1 (565.410, 1292.592)
     pfb_lane  VSS      1.200    0.484  0.0403   0.0504     0.50  met  FILLER_208_1049, Metal1 (506.400, 918.540)
     pfb_top   VDD      1.200    5.945  0.4954   0.6193     1.50  met  u_lane2~, Metal1 (2097.600, 676.620)
     pfb_top   VSS      1.200    5.255  0.4379   0.5474     1.50  met  u_lane2~, Metal1 (2120.863, 645.250)

     rail   top %  lane %   sum %  x1.25 %  bound %  limit %       worst at
     VDD   0.4954  0.0406  0.5360   0.6700   0.6700     2.00  met  rebuffer982 in u_lane2~ (2258.850, 1300.152)
     VSS   0.4379  0.0403  0.4783   0.5978   0.5978     2.00  met  FILLER_208_1049 in u_lane2~ (2199.840, 926.100)

The twelve taps carry the currents below, from ``supply_taps.txt``. Each
rail's taps together carry the solver's total current within 1%.

.. code-block:: text

     tap  rail  layer         x um     y um    I mA  x1.25 mA  of rail %
     1    VDD   TopMetal2   559.68    10.00  15.817    19.771       19.1
     2    VDD   TopMetal2  1678.56    10.00  14.148    17.685       17.1
     3    VDD   TopMetal2  2797.44    10.00  15.891    19.864       19.2
     4    VDD   TopMetal2   516.96  1643.32  14.506    18.132       17.5
     5    VDD   TopMetal2  1550.88  1643.32  10.566    13.207       12.7
     6    VDD   TopMetal2  2585.28  1643.32  11.997    14.996       14.5
     7    VSS   TopMetal2   559.68    35.00  15.827    19.783       19.1
     8    VSS   TopMetal2  1678.56    35.00  15.377    19.221       18.5
     9    VSS   TopMetal2  2797.44    35.00  15.679    19.599       18.9
     10   VSS   TopMetal2   516.96  1668.32  13.704    17.130       16.5
     11   VSS   TopMetal2  1550.88  1668.32  10.608    13.260       12.8
     12   VSS   TopMetal2  2585.28  1668.32  11.728    14.660       14.1

Every rail, strap and via level of the top stays within half of the
technology LEF's DC limit at 1.25 times the current (ratio 1.0), from
``em_pfb_top.txt``. The worst item is a Metal1 rail beside the keep-out, as
the plan expected (section 8.8), and nothing lies inside the keep-out.

.. code-block:: text

     layer       items  net     x um     y um    I mA  of LEF %  ratio
     Metal1     261881  VSS  3161.34  1413.72  0.0848      24.1  0.482  met
     Via1        49387  VDD  3344.24  1357.02  0.0790       3.5  0.071  met
     Metal4      14253  VSS   645.37  1582.51  0.1617       3.6  0.072  met
     Metal5      20311  VSS  2581.83  1666.62  0.0826       2.6  0.052  met
     TopMetal1   13779  VDD     8.24  1344.54  4.3300      12.0  0.241  met
     TopVia2     13841  VSS  3345.00  1314.62  0.5318       6.6  0.133  met
     TopMetal2   27661  VDD  2810.00    10.00  7.9750       3.1  0.062  met

The lane's worst item is a Metal1 rail at (575.46, 918.29) um at 0.404 of
its allowance (``em_pfb_lane.txt``). The lane's TopMetal1 supply pins are
the solver's sources there, so its TopMetal1 carries no current in that
report. The top's report counts the lanes' currents into its own straps.
