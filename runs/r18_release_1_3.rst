.. =============================================================================
.. r18_release_1_3.rst
.. Revision B with a late word register, release 1.3
.. =============================================================================

=============================================
r18: revision B signed off, release 1.3
=============================================

1. Change
=========

Run r17 left revision B's read path 0.157 ns short of setup at
ss_100C_1v60, because the ECO had replaced the output word register's read
cone with the patched netlist's deeper cone on a half-cycle path. Revision
B now keeps that cone and register as they are. Its new words (0xAC02 at
0x00, the sum's halves at 0x26 and 0x27) go through a late word register
and a select bit on clk_io that load whenever the port is free, and out_data
passes one multiplexer between the output word register and the start's
port buffer (specification, section 11.2). No start cell is removed, so the
frozen table has no exceptions, and the hand-off constraints are written
per mode and corner (design review, E6 to E9).

Run r18 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of commit 4fde954, which rebuilt both levels and signed off both. The
patched netlist has 32,911 cells. The patch copies the cones of 130 new
registers and of the 16 out_data ports, 379 gates, 509 cells in all. The
table below compares the three runs in sign-off's figures and the project's
checks.

.. From sign-off's reports, make check-clocks and make port-paths of runs r16, r17 and r18

=======================================  ==============  ==============  ==============
Figure                                   r16 (base)      r17 revision B  r18 revision B
=======================================  ==============  ==============  ==============
Cells added                              -               1,704           943
Cells removed                            -               654             0
Cells moved                              -               0               0
Cells resized                            -               0               1
Nets rerouted                            -               4,625           2,579
Placed cells                             42,425          43,463          43,376
Worst port-side setup (clk_io) at ss     0.085 ns        -0.157 ns       0.042 ns
Late word, worst setup at ss             -               -               1.456 ns
out_data, worst setup at ss              22.416 ns       -               20.873 ns
clk_core insertion at ss (latest)        3.377 ns        3.390 ns        3.379 ns
clk_core skew at ss                      0.495 ns        0.499 ns        0.498 ns
clk_io latest, skew at ss                3.446, 0.291    3.488, 0.321    3.489, 0.333
clk_mem latest, skew at ss               3.876, 0.497    3.906, 0.497    3.936, 0.491
Hold, worst of both modes                0.114 ns        0.110 ns        0.100 ns
Global route congestion                  6,042           4,798           2,751
DRC                                      0               0               0
Power                                    116.5 mW        117.6 mW        117.2 mW
IR drop, worst rail                      0.35%           0.35%           0.35%
=======================================  ==============  ==============  ==============

The port-side figures are those of ``make port-paths`` on sign-off's SPEF at
ss_100C_1v60 (0.085 ns for r16 is sign-off's own). In r17 revision B's words
passed the output word register's read cone, so r17 has no late word and
its out_data figure was not taken. Congestion is the base's overflow against
the adjusted capacity for r16, and for r17 and r18 what the incremental
global route left before its rerouting passes: 2,085 nets in r17, 924 in
r18. The goals on the size of the change (specification, section 11.4) were
met: cells_added at most 1,018, cells_removed at most 0, nets_rerouted at
most 2,760.

The picture below is revision B's routed layout of run r18 (``make
LEVEL=psyllid_acq_eco1 picture``), with the 951 cells that the start layout
lacks marked in red: the port-side cells between S0 and T0 with their scan
joins, and the surface sum accumulator west and south of T2.

.. image:: ../doc/layout_eco1.png
   :alt: Routed layout of revision B, run r18, new cells marked

2. Read path and port side
==========================

The start's worst port-side path runs from port boundary latch 40, which
opens at the falling clk_core edge, through the start's read cone to
``out_data_q[4]`` on clk_io. It held 0.085 ns in r16 and holds 0.042 ns in
r18, with no start cell on it changed. The late word's worst path, from the
latch of sum bit 30 to ``late_word_q[14]``, holds 1.456 ns of its half
cycle, and out_data 20.873 ns of its output budget, now from the select bit
through the multiplexer. The plan expected about 0.085, 2 and 22 ns. Each
structure was judged at placement and global route on the flow's
estimates, and on the route stage's own extraction, before detailed
routing of the whole and before sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 48 48

   * - #
     - Finding on the way
     - Cause and fix
   * - 1
     - Global placement among the locked start cells moved new cells up to
       1,088 um from their pull places.
     - The new cells are legalized from their pull places instead; the
       largest legalization move was 248 um.
   * - 2
     - The start's port-side path read -0.140 ns on the route stage's
       extraction (0.080 ns at the base).
     - Two new clk_core leaves hung on the parent net of 27 start boundary
       latches made them 0.18 ns later. Parents whose leaves clock a port
       boundary latch now take no new leaf: +0.010, then +0.020 to
       +0.030 ns, 0.042 ns at sign-off.
   * - 3
     - Slew up to 0.96 ns at ss on new flops' outputs at sign-off.
     - New flops stitched one by one left the last of each run driving a
       scan input up to 660 um away, since the nearest clk_core flops with
       a clk_core predecessor lie 480 to 740 um from the port side. The new
       flops now go in segments of at most 12, with buffers on every join
       over 150 um, one each 200 um.
   * - 4
     - The code generator's clock root net read 0.759 ns, 9 ps over.
     - Coupling from new and rerouted neighbours added 10 fF to a net that
       held 0.742 ns at the base, and its clkinv_8 had no room to grow. A
       start driver with no room now takes a stronger cell of its own width
       (inv_12).
   * - 5
     - New nets at 0.751 to 0.789 ns after the base's ECO stage, which
       buffered two of them with a buf_1.
     - The route stage holds new drivers a tenth below the limit, in up to
       three rounds of extraction, sizing and routing.
   * - 6
     - Scan enable nets of the start at 1.39 ns on the route stage's
       extraction, with two new flops on each.
     - Each segment's enables hang on a buffer of their own, one new load
       on a start enable net.

The copied cones hold the patched netlist's own inverters of scan_mode and
the engine reset, which repair placed beside their drivers, up to 1,479 um
from their pull places. The base's ECO stage padded 9 clk_core and 3 clk_mem
leaves, and added 80 cells in three rounds.

3. Checks of run r18
====================

Sign-off and the project's checks of ``make signoff`` in run r18 are listed
below. The run took 68 minutes.

.. From make signoff of run r18, commit 4fde954

=====================  ===============================================  ===============================================
Check                  Base level (release 1.1)                         Revision B
=====================  ===============================================  ===============================================
Sign-off               SIGNOFF PASS, 29 checks                          SIGNOFF PASS, 30 checks, frozen and goals
                                                                        among them
Clock check, ss        clk_core 3.377 ns, skew 0.495; clk_mem 3.876,    clk_core 3.379 ns, skew 0.498; clk_mem 3.936,
                       0.497; clk_io 3.446, 0.291                       0.491; clk_io 3.489, 0.333
Clock check, ff        Passed, clk_core 1.324 ns, skew 0.248            Passed, clk_core 1.324 ns, skew 0.257
Floorplan check        Passed                                           Passed, chains within a spread of 25
Scan shift simulation  Passed, 8 chains of 790 and 791 flops            Passed, 8 chains of 790 to 814 flops
Four-state start       Passed, RTL and netlist                          Passed, RTL and netlist, ID 0xAC02
Crossing report        Passed, setup 0.000 ns (latch borrowing), hold   Passed, setup 0.000 ns (latch borrowing), hold
                       0.245 ns                                         0.245 ns
Hand-off views         Passed, every view read back, models agree       Passed, every view read back, models agree
                       (372 s)                                          (394 s)
=====================  ===============================================  ===============================================

The base level reproduced run r16's figures to the last digit, and its
routed DEF is byte for byte that of run r17. Revision B's routed DEF is
byte for byte that of the last development build, whose figures section 2
quotes.

Lines from sign-off's report of revision B:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 183 s
   PASS  electrical   19 of 19 items passed, 241 s
   PASS  slack        36 of 36 items passed, 241 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  drc          3 of 3 items passed, 1246 s
   PASS  lvs          10 of 10 items passed, 674 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS psyllid_acq_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

and from the project's checks of revision B:

.. code-block:: text

   Port paths: port_side   0.042 ns  u_port_boundary.data_out[40]$_DLATCH_N_ -> u_ports.u_formatter.out_data_q[4]$_DFFE_PP_
   Port paths: late_word   1.456 ns  u_port_boundary.data_out[153]$_DLATCH_N_ -> u_ports.u_formatter.late_word_q[14]$_DFFE_PP_
   Port paths: out_data   20.873 ns  u_ports.u_formatter.late_select_q$_DFFE_PP_ -> out_data[3]
   Crossing report: 0 failure(s), build/psyllid_acq_eco1/reports/crossing/crossing_report.rpt
   handoff: every view in build/handoff_eco1 reads back and every timing model agrees with the flat block

4. Not run or not checked
=========================

* The failure tests of the project's checks were run on run r18's layouts
  after the run: ``make test-clock-check``, ``test-scan-sim``,
  ``test-xcheck``, ``test-crossing-report`` and ``test-handoff`` at
  revision B, and ``test-handoff`` at the base, each failing on its broken
  inputs as it must. The model check still passes a model written on the
  layout tool's own extraction, the listed miss of ``test-handoff``.
* A realignment in the first cycles of a run, during the code store write,
  stops simulation on the transform unit's RTL assertion
  ``one_pair_per_mem_cycle``. It was seen while the revision B testbench was
  written, and the testbench places its realignments later in the run. The
  same realignment aborts the run; the case was not simulated at release 1.1
  or analysed further.
* The model check notes revision B's clk_io reference register at
  ss_100C_1v60 0.0139 ns from the mean, beyond its 0.010 ns allowance for
  that distance, and passes within its tolerance.
* The fault probes of the revision B testbench (a late word that loads on
  the formatter's load condition or at every edge, a select bit that is not
  cleared) were run on copies of the patched RTL in Verilator only, not in
  the four-state simulator or the sweep build.
* No gate-level simulation with routed delays was run.

