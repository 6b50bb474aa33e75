.. =============================================================================
.. r22_grade_first_placement.rst
.. First placement and route of the 100 MHz grade
.. =============================================================================

=============================================
r22: first placement of the 100 MHz grade
=============================================

Run r22 is the first full layout of ``psyllid_acq_100mhz``, revision C's
sources at clk_core 10 ns, at commit 4f3a4cf (``make
LEVEL=psyllid_acq_100mhz route``), before any work on its timing. The flow is
the base's, with the grade's constraints. Its path classes were reported
later with ``scripts/path_groups.tcl`` of commit 8ccd2cf on the run's own
DEFs, and its routed layout was judged by ``signoff run --only
slack,electrical,clocks``. The base's figures beside it are those of run r21
(the same DEFs as r16), reported the same way.

1. Synthesis
============

At the default effort, synthesis reached 9.88 ns by its own estimate with
33,275 cells, short of the least period of 8.4 ns that it was given (the
base's 1.6 ns below the period for scan, derates and placed wires). High
effort reached 8.94 ns with 31,812 cells, 7,062 of them registers, in 30 s,
and the grade is synthesized that way. Placement added scan, tie and repair
cells to 38,838 (base: 39,100).

2. Path classes
===============

The table gives the worst setup slack (ns) of each path class at
ss_100C_1v60 with the func constraints. Placement timing has ideal clocks
and the placement estimate of the wires. Routed timing has sign-off's
parasitics and propagated clocks. Latch paths include the borrowed time.

===================================  ==========  ==========  ==========  ==========
Class                                Base, plc   Grade, plc  Base, r21   Grade, r22
===================================  ==========  ==========  ==========  ==========
clk_core register to register        1.599       1.639       1.018       0.098
Boundary latch to clk_io (read)      0.605       0.621       0.085       0.500
clk_io register to boundary latch    0.642       0.919       0.000 (1)   0.000 (2)
clk_io register to clk_core          3.415       2.600       2.434       -0.394
Boundary latch to macro              2.723       1.820       1.397       2.002
Macro read to clk_core               8.354       7.348       6.667       5.709
Packet inputs                        19.062      13.128      17.674      11.265
Packet outputs                       23.319      17.863      22.276      17.002
div_sync to the divider flops        3.317       1.721       0.650       -0.867
div_sync, pin to D                   2.155       2.556       2.484       3.054
===================================  ==========  ==========  ==========  ==========

(1) The latch borrows 0.737 ns of its limit. (2) It borrows 0.834 ns.

Before the tree, the div_sync class is also projected onto run r16's tree,
whose divider flops take clk_core at 0.711 ns against a mean arrival of
2.878 ns: -0.320 ns at the grade (base 1.269 ns), the miss that review
finding S1 foresaw.

3. Sign-off of the first route
==============================

Sign-off found the setup miss at div_sync and a clock slew over the limit
at the divider flops::

  FAIL  slack        35 of 36 items passed
        fail setup/func/ss_100C_1v60: -0.86717 ns (at least 0), div_sync to u_clocks.mem_div_q$_DFFE_PP_/D; 7 of 13916 endpoints miss
  FAIL  clocks       14 of 16 items passed
        fail slew/func/tt_025C_1v80: 151.66 ps (at most 150), u_clocks.mem_div_q$_DFFE_PP_/CLK; 2 of 7071 pins over

Hold met by 0.059 ns. The seven setup misses are the two divider flops and
five bits of the snapshot's write data (u_snapshot.din0_q), whose path runs
from the port's sample index through the compare for a predicted word and
the row select of the sample word, out to the port band and back.

4. Causes
=========

- div_sync: the pin-to-D time rose from the base's 2.484 ns to 3.054 ns. The
  layout tool's repair read the path on placement estimates and, with both
  corners loaded, against a later reference register than sign-off's mean
  arrival, so it chased a miss of about 1.1 ns and strung buffers into the
  divider's next-state logic.
- Snapshot write data: a late select across the die, twice.
- Read cone: 0.500 ns here, but the placer kept its middle gates far from
  both ends, and later runs of the same flow read -0.13 to -0.43 ns.
- Clock slew at the divider flops: the wire from the second trunk inverter
  runs through a channel that the transform's logic fills.

What was done for each is in run r23.
