.. ---------------------------------------------------------------------------
.. run11_top_eco.rst    Lane views by corner and the top's routed repair
.. ---------------------------------------------------------------------------

==========================================================
Runs 11 to 13: lane views by corner and the top's repair
==========================================================

The lane's slow and fast timing views had been written from the nominal
extraction, while sign-off reads the lane's wires at 1.12 and 0.88 times
their capacitance. Written from wires at those factors, the views made the
lane's slack 0.20 ns worse at the slow corner. Both levels were rebuilt with
them by ``make gds-lane views-lane gds-top`` at the default thread count
(run 11), and the top's sign-off timing then failed (``--only
slack,electrical``):

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.034295 ns, u_crossing.access_address[5]/Q
        to u_registers.access_read_data[22]/D; 1 of 10267 endpoints miss
   fail slew/func/slow_1p08V_125C: 2 pins over; worst _20455_/A 2.674 ns (at most 2.507)

The path is the register read multiplexer, whose select and data nets cross
the spine. A ``sg13g2_buf_1`` and an ``sg13g2_inv_1`` each drove about
220 fF there with 1.4 ns slews. The flow's own timer read the path 0.63 ns
faster, on nominal wires. Run 12 kept 0.4 ns of setup and 30% of slew in
hand at global route instead. Setup then passed, but repair had taken buffers
off other nets and left 707 fF on ``u_crossing.access_data[21]``, so
electrical failed at 6 pins. That change was taken back.

Run 13 adds a scripted stage on the routed top (``flow/top/eco.tcl``). It
extracts the routed wires, times them at sign-off's corner factors,
repairs slew, load, setup and hold, and routes again only the nets whose
pins changed or moved. Two buffers and three resized cells on 10 nets mended
the top. Excerpt of sign-off's timing and electrical checks:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 84 s
   PASS  slack        45 of 45 items passed, 85 s
   figures: period_ns=8.695 setup_slack_ns=0.17658 hold_slack_ns=0.10873

=====================  ==============  ==============  ==============
Figure                 Run 11          Run 12          Run 13
=====================  ==============  ==============  ==============
Top setup, slow        -0.034 ns       +0.033 ns       +0.177 ns
Top hold, fast         +0.109 ns       +0.120 ns       +0.109 ns
Slew pins over         2               20              0
Load pins over         0               6               0
=====================  ==============  ==============  ==============
