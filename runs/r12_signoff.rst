.. =============================================================================
.. r12_signoff.rst
.. Sign-off of the frozen netlist
.. =============================================================================

==============================
r12: sign-off, frozen netlist
==============================

1. Layout
=========

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the frozen netlist (32,491
cells) from synthesis to GDS with the flow of r11 and the changes below, and
then ran the whole sign-off and the project's own checks.

* Early clock leaves are padded only up to 0.4 ns below the latest register
  of their clock. Padded up to the latest of their own branch, as in r11,
  a padded leaf became the latest of clk_core (3.599 ns).
* The head of the ungated clk_core branch is clkinv_8, and the clk_mem fan
  cells at the multiplexer share their loads like the rest of the tree.
  Sign-off had failed the clock slew at the divider flops at tt_025C_1v80
  (152.1 ps, limit 150) and the slew of three clk_mem fan nets (0.77 to
  0.80 ns, limit 0.75).
* The divider flops are sdfxtp_4 and their clock buffers clkbuf_8.
* Each tie cell serves one macro pin or a few nearby pins. One tie cell had
  held the write enables of five macros, and repair had buffered that net
  across the die beyond the slew limit.
* Electrical repair runs again after timing repair and after the antenna
  diodes. Ten pins on repair buffers and diode nets had been over the slew
  limit after extraction.
* The legalization after global-route repair keeps a site free beside
  and2_0. The sign-off DRC of the run before found two npc.2 errors, each an
  o21ai_0 abutting an and2_0, at (1835.94, 257.30) and (1918.28, 303.02) um.

Global routing ended with 1,924 tracks over the adjusted capacity and none
over the real one, and the router left no violation. Cell and macro area
after routing is 3,048,479 um2, 47% of the core. The routed netlist holds
40,901 instances without taps and fill, 696 of them antenna diodes.

2. Sign-off
===========

The sign-off run took 24 minutes, 21 of them in DRC, and ended as follows::

  PASS  electrical   19 of 19 items passed, 168 s
  PASS  slack        36 of 36 items passed, 173 s
  PASS  clocks       16 of 16 items passed, 293 s
  PASS  gatesim      22 of 22 items passed, 406 s
  PASS  ir           2 of 2 items passed, 548 s
  PASS  lvs          10 of 10 items passed, 685 s
  PASS  drc          3 of 3 items passed, 1282 s
  SIGNOFF PASS psyllid_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its main figures are listed below, as written to ``runs/signoff.csv``.

====================================  =================
Figure                                Value
====================================  =================
Setup slack, worst mode and corner    0.000 ns
Hold slack, worst mode and corner     0.055 ns
Timed endpoints                       27,390
Power                                 111.8 mW
Wire length                           2.73 m
Cells after synthesis (sign-off)      32,482
Satellite time                        4,884,787 cycles
====================================  =================

Setup is met with no slack left at the worst endpoint, which repair stops at
(margin 0). The sign-off count of synthesized cells differs from the
synthesis log's 32,491 by nine; the difference was not traced.

3. Clock check
==============

The project's clock check on the routed layout gave the figures below, in ns
from the clk_core pin, at ss_100C_1v60.

===========  =====  ==========  ========  ========  ======  ======  ======
Clock        Sinks  Earliest    Mean      Latest    Limit   Skew    Limit
===========  =====  ==========  ========  ========  ======  ======  ======
clk_core     6542   2.901       3.227     3.477     3.5     0.577   0.6
clk_mem      29     3.805       3.991     4.231     4.0     0.426   0.6
clk_io       382    3.647       3.910     4.001     4.0     0.354   0.6
===========  =====  ==========  ========  ========  ======  ======  ======

clk_mem and clk_io lag clk_core by 0.764 and 0.683 ns on the mean. Every
clock passes at ff_n40C_1v95. Insertion through both dividers is over its
limit, by 0.231 ns for clk_mem and 1 ps for clk_io. From the core
multiplexer output the divider flop, its buffer and the divided multiplexer
take about 1.5 ns, against 1.1 ns in the budget of the specification
(section 9), and the latest clk_mem sinks are macro clock pins 1.3 mm from
the clock unit. The margins left on clk_core (23 ps of latency, 23 ps of
skew) are smaller than the spread that an unrelated change to one branch
gives the others, which r11 measured at up to 0.07 ns.

The floorplan check, the scan shift simulation through all eight chains of
the routed netlist and the four-state start check passed.
