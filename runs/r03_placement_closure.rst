.. =============================================================================
.. r03_placement_closure.rst
.. Placement timing and the divided-clock reach
.. =============================================================================

================================
r03: placement timing and reach
================================

With synthesis aimed at 9.5 ns the lanes' sums missed by 0.81 ns, and the
split sum of the lane closed them. The same run failed the floorplan check:

::

  FAIL  clock_reach  410 clk_mem and clk_io sinks, farthest 4016 um
        (u_clocks.u_io_sync.stage1_q), limit 3800 um

The clk_io synchronizer follows its reset pin on the west edge. An inclusive
region now keeps the port logic in a band under the north edge that the reach
allows (587 um deep). The region moved the port logic away from the engine,
and the paths from engine_ready to the formatter then missed by 1.82 ns; setup
repair after detailed placement closed them.

=====================  ========  ========  ===================
Step                   WNS ns    TNS ns    Farthest sink um
=====================  ========  ========  ===================
Synthesis at 9.5 ns    -0.81     -4.18     3,551
Lane sum split         0.00      0.00      4,016
Port region            -1.82     -3.46     3,551
Repair at placement    0.00      0.00      3,551
=====================  ========  ========  ===================

Setup repair inserted inverters and resized lockup latches on the chain nets,
and the floorplan check then reported broken chains. The check now follows
chains through every buffer, inverter and delay cell.
