.. =============================================================================
.. r23_grade_closure.rst
.. Timing closure of the 100 MHz grade
.. =============================================================================

======================================
r23: the 100 MHz grade closed at 10 ns
======================================

Run r23 is the grade's layout at commit 52f30fa (``make
LEVEL=psyllid_acq_100mhz route``), signed off with ``signoff run
signoff/psyllid_acq_100mhz.toml -j 8``. Every check passed but ``record``,
which wants a row of ``runs/signoff.csv`` that only a recorded run writes.
Setup met, its worst figure (0.000 ns) that of a port boundary latch that
borrows 0.107 ns and its worst register end 0.221 ns, and hold met by 0.121
ns, against -0.867 ns and 0.059 ns in run r22. Each change below was judged
on a routed layout with sign-off's ``--only slack,electrical,clocks``.

1. Changes by path class
========================

div_sync (review finding S1). Synthesis reads its own constraint file, in
which div_sync arrives 5.0 + 2.167 + 1.0 ns after the ideal edge, so that it
enters the divider's next state at its last gates. A script of the grade
plans its route: the port's buffer at the north pin and four inv_16, 2,077
um along the trunk's own way (under the north edge to the channel east of
the t1 bank, down that channel, then west along the central channel), held
to met3 and met4. The divider flops and their next-state gates are moved to
the route's end at placement, where the clock unit will stand, their gates
are kept from placement until global route, and their outputs are kept free
of repair buffers until the clock unit puts its taps on them. A repair
buffer left there had put 0.9 ns into clk_mem. The route's first cell is a
buf_12, since the port's buf_4 had taken 0.48 ns into the first 415 um and
left 0.009 ns of slack. In the layout tool's repair
the budget counts from the slow corner's mean arrival, because with both
corners loaded the tool took it from a register 0.5 ns later and chased a
path that sign-off met. The pin-to-D time fell from 3.054 to 1.723 ns.

Snapshot write data. The row select of the sample merge is decoded from the
slot register and the slot start alone (grade patch, specification section
13.6). The port's sample index then no longer reaches the select, and the
path from the port band into the snapshot crosses once. ``make
patch-equiv`` proves the module equal to revision C's.

Read cone (review finding S2). The port boundary latches and the 654 gates
between them and the port unit's registers joined the port region. Three
runs of the flow before that read -0.134, -0.253 and -0.434 ns on the read
cone, whose middle gates the placer had put 600 um south of both ends. In
r23 the read cone meets by 0.221 ns, and a path into the latches borrows
0.107 ns.

Pins. The south-edge pins scan_clk, scan_en and scan_mode, which the
floorplan leaves to the pin placer, had moved by up to 895 um against the
base's. They are placed at the base's positions along the edge, as the
grade keeps the base's pins. Their shapes are those of the other pins that
the floorplan places by name, 5 nm taller than the pin placer's.

Clock tree. The trunk's midpoint moved 214 um down its channel, to 2480,
1150 um, so that the second trunk inverter drives a shorter wire; the
divider flops' clock slew had read 151.66 ps (r22) and 155.62 ps at
tt_025C_1v80, over the limit of 150. The ECO stage's copy of a slow leaf now
stands amid the registers it takes over, after a copy beside its leaf drove
three port latches 370 um away at 157.12 ps.

Repair. Layout repair closes every end within reach, since it had stopped
at the div_sync end that it misread.

2. Path classes
===============

The table gives the worst setup slack (ns) of each class at ss_100C_1v60 on
sign-off's parasitics (``make LEVEL=psyllid_acq_100mhz path-groups-route``),
beside run r22 and the base at 90 MHz (run r21).

===================================  ==========  ==========  ==========
Class                                Base, r21   Grade, r22  Grade, r23
===================================  ==========  ==========  ==========
clk_core register to register        1.018       0.098       0.272
Boundary latch to clk_io (read)      0.085       0.500       0.221
clk_io register to boundary latch    0.000 (1)   0.000 (2)   0.000 (3)
clk_io register to clk_core          2.434       -0.394      0.854
Boundary latch to macro              1.397       2.002       1.896
Macro read to clk_core               6.667       5.709       6.232
Packet inputs                        17.674      11.265      9.057
Packet outputs                       22.276      17.002      16.099
div_sync to the divider flops        0.650       -0.867      0.302
div_sync, pin to D                   2.484       3.054       1.723
===================================  ==========  ==========  ==========

(1) Borrowing 0.737 ns. (2) Borrowing 0.834 ns. (3) Borrowing 0.107 ns.

At placement the div_sync route read 2.091 ns from pin to D on the
placement estimate (``make path-groups-place``), and the stage logs print
it at every placement stage (2.616 ns into mem_div_q after detailed
placement, 2.807 ns after the tree).

3. Sign-off
===========

The run's verdict lines::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for psyllid_acq_100mhz: run once with --record, and commit it
  figures: ... synth_cells=31849 ... cell_area_um2=4.4427e+05 ... power_mw=122.98 period_ns=10 setup_slack_ns=0 hold_slack_ns=0.12148

The clock check on sign-off's parasitics (``make check-clocks``):

==========  =====  =================================  =================================
Clock       Sinks  ss_100C_1v60 mean, latest, skew    ff_n40C_1v95 mean, latest, skew
==========  =====  =================================  =================================
clk_core    6,642  3.099, 3.426, 0.497                1.199, 1.321, 0.218
clk_mem     29     3.481, 3.799, 0.487                1.248, 1.369, 0.180
clk_io      417    3.421, 3.521, 0.328                1.262, 1.298, 0.127
==========  =====  =================================  =================================

4. Power, IR drop and size
==========================

Sign-off's power at its workload and its static IR drop (6 mW a macro) are
given below beside the base's of run r21.

=========================  ==========  ==========
Figure                     Base, r21   Grade, r23
=========================  ==========  ==========
Power (mW)                 116.54      122.98
Clock power (mW)           13.08       14.59
Macro power (mW)           76.60       79.10
Workload energy (nJ)       130,589     124,141
IR drop (% of 1.8 V)       0.350       0.406
Cells after synthesis      32,185      31,849
Cell area (um2)            442,533     444,272
=========================  ==========  ==========

The IR analysis takes the cells' own power (43.9 mW at the grade) and 6 mW
for each of the nine macros. At 50 MHz the macros draw about 11% more than
6 mW. With 6.66 mW a macro the total rises from 97.9 to 103.8 mW, and in
proportion the drop would be about 0.43% (7.7 mV), or 0.45% if the worst
point drew all its current from the macros. Both are estimates on the
macros' typical-only view and were not simulated.

5. Not done or unchecked
========================

- The project's own checks (scan shift, four-state runs, sweeps, crossings,
  hand-off views, gate-level cases) were not run on this layout. They run
  in the release record.
- While the route's nets bore the names of their driver cells, the flow's
  extraction left their wires out and read div_sync 0.73 ns better than
  sign-off, and sign-off's parasitics check failed on them. With the names
  changed both read the same. Figures of the flow's own extraction from
  before that change are not quoted here for that reason.
- Macro setup and read paths rest on the SRAM's typical-only view and are
  estimates.
