.. =============================================================================
.. r02_first_placement.rst
.. First placement at the slow corner
.. =============================================================================

==========================
r02: first placement
==========================

The first placement of the full netlist (die 3,233.8 x 2,020.96 um, 46.9%
after placement) missed the clock by 1.99 ns. The worst paths were all in the
lanes:

::

  u_fold.common_phase[2]           -> u_fold.lanes[3].u_lane.table_phase[5]   -1.99
  u_fold.lanes[3].u_lane.phase[1]  -> u_fold.lanes[3].u_lane.phase[46]        -1.61

Synthesis had met its own estimate at 11.111 ns with 0.07 ns to spare and so
built the 48-bit sums for area. Its estimate leaves out scan flops (about
0.18 ns a path), the 5% derates and the setup uncertainty. The lane's table
index also took the 48-bit sum of the common and the lane phase in one cycle.

The next run changed both causes: synthesis aims at 9.5 ns, and the lane adds
the low 42 bits one cycle ahead so that only their carry reaches the table
index (r03).
