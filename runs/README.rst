.. =============================================================================
.. README.rst
.. Layout runs of psyllid_acq and their records
.. =============================================================================

====================
Psyllid-ACQ runs
====================

1. Runs
=======

Every run that decided something is listed below, failed ones too. Timing is
at ss_100C_1v60 with the func constraints (5% derates, 3% setup uncertainty);
before the clock tree it uses ideal clocks and placement wire estimates.
Area is the design area of cells and macros. Runs r22 and r23 are of the
100 MHz grade alone, and r24G is the grade in run r24, each timed at the
grade's own periods; their overflow is that of the last global route of
the stage.

=====  ===============  ========  ========  ========  ========  =====  ============  ==========================================
Run    Stage reached    WNS ns    TNS ns    Hold ns   Overflow  DRC    Area um2      Record
=====  ===============  ========  ========  ========  ========  =====  ============  ==========================================
r01    synthesis                                                       2,844,870     r01_first_synthesis.rst
r02    placement        -1.99     -98.83    0.00                                     r02_first_placement.rst
r03    placement        0.00      0.00      0.00                                     r03_placement_closure.rst
r04    placement        -4.90               0.00                                     r04_boundary_latches.rst
r05    placement        0.00      0.00      0.00                       3,026,055     r04_boundary_latches.rst
r06    GDS              -2.63               -1.97               0      3,071,053     route.rst
r07    detailed route                                 9,063                          r07_port_region.rst
r08    GDS              -0.21               0.07      4,724     0                    r08_clock_tree.rst
r09    GDS              -0.04               0.10      4,568     0                    r09_modes_and_ports.rst
r10    sign-off         -0.33     -0.62     0.05      2,017     0      3,055,703     r10_first_signoff.rst
r11    GDS              0.00                0.07      1,358                          r11_clock_tree.rst
r12    sign-off         0.00      0.00      0.06      1,924     0      3,048,479     r12_signoff.rst
r13    sign-off         0.00      0.00      0.09      832       0      3,053,954     r13_clock_closure.rst
r14    sign-off         0.00      0.00      0.09      792       0      3,058,026     r13_clock_closure.rst
r15    sign-off         0.00      0.00      0.09      792       0      3,058,026     r13_clock_closure.rst
r16    sign-off         0.00      0.00      0.11      6,042     0      3,064,557     r16_release_1_1.rst
r17    sign-off         0.00      0.00      0.11      6,042     0      3,064,557     r17_revision_b.rst
r17B   sign-off (ECO)   -0.16     -0.20     0.11      4,798     0      3,074,182     r17_revision_b.rst
r18    sign-off         0.00      0.00      0.11      6,042     0      3,064,557     r18_release_1_3.rst
r18B   sign-off (ECO)   0.00      0.00      0.10      2,751     0      3,072,928     r18_release_1_3.rst
r19    sign-off         0.00      0.00      0.11      6,042     0      3,064,557     r19_release_1_4.rst
r19B   sign-off (ECO)   0.00      0.00      0.10      2,751     0      3,072,928     r19_release_1_4.rst
r20    sign-off         0.00      0.00      0.11      6,042     0      3,064,557     r20_release_1_5.rst
r20B   sign-off (ECO)   0.00      0.00      0.10      2,751     0      3,072,928     r20_release_1_5.rst
r20C   sign-off (ECO)   0.00      0.00      0.10      0         0      3,073,049     r20_release_1_5.rst
r21    sign-off         0.00      0.00      0.11      6,042     0      3,064,557     r21_release_1_6.rst
r21B   sign-off (ECO)   0.00      0.00      0.10      2,751     0      3,072,928     r21_release_1_6.rst
r21C   sign-off (ECO)   0.00      0.00      0.10      0         0      3,073,049     r21_release_1_6.rst
r21H   held route       0.00      0.00      0.10      n/a       212    n/a           r21_release_1_6.rst
r22    slack only       -0.87     -2.67     0.06      1,967            3,054,213     r22_grade_first_placement.rst
r23    sign-off         0.00      0.00      0.12      3,243     0      3,066,296     r23_grade_closure.rst
r24    sign-off         0.00      0.00      0.11      6,042     0      3,064,557     r24_release_1_7.rst
r24B   sign-off (ECO)   0.00      0.00      0.10      2,751     0      3,072,928     r24_release_1_7.rst
r24C   sign-off (ECO)   0.00      0.00      0.10      0         0      3,073,049     r24_release_1_7.rst
r24G   sign-off         0.00      0.00      0.12      3,243     0      3,066,296     r24_release_1_7.rst
r25    sign-off         0.00      0.00      0.09      4,490     0      3,051,782     r28_report_queue.rst
r25G   sign-off         0.00      0.00      0.05      3,164     0      3,060,627     r28_report_queue.rst
r26B   sign-off (ECO)   0.00      0.00      0.10      n/a              n/a           r28_report_queue.rst
r28    sign-off         0.00      0.00      0.09      4,490     0      3,051,782     r28_report_queue.rst
r28B   sign-off (ECO)   0.00      0.00      0.07      3,055     0      3,059,806     r28_report_queue.rst
r28C   sign-off (ECO)   0.00      0.00      0.07      7         0      3,059,926     r28_report_queue.rst
r28G   sign-off         0.00      0.00      0.05      3,164     0      3,060,627     r28_report_queue.rst
r29    sign-off         0.00      0.00      0.09      4,490     0      3,051,782     r29_negative_delay.rst
r29B   sign-off (ECO)   0.00      0.00      0.07      3,055     0      3,059,794     r29_negative_delay.rst
r29C   sign-off (ECO)   0.00      0.00      0.07      9         0      3,059,930     r29_negative_delay.rst
r29G   sign-off         0.00      0.00      0.05      3,164     0      3,060,627     r29_negative_delay.rst
=====  ===============  ========  ========  ========  ========  =====  ============  ==========================================

Overflow and DRC counts start with global and detailed routing. From r06 on,
timing is sign-off's on extracted wires, hold is the worst of both modes and
all corners, overflow is the global-route excess over the adjusted capacity
(none over the real one from r08 on), and DRC counts the router's violations
or, in a sign-off run, those of the sign-off deck. r06 and r07 ran on earlier
netlists; r08 to r11 on 32,652 cells; r12 on the frozen netlist of 32,491;
r13 to r15 on 32,670 cells, after the divider flops moved ahead of the
core multiplexer; r16 on 32,194, with the NAND clock multiplexers and the
formatter change. A WNS of 0.00 from r11 on is the slack of port boundary
latches that borrow time; r14's worst flip-flop endpoint had 0.229 ns and
r16's 0.085 ns. r16's overflow is the total of the router's final
congestion report against the adjusted capacity, which read 1,373 on r15's
layout; the figures of earlier rows were read another way. r17 rebuilt the
base from a clean checkout with r16's figures, and r17B is revision B, the
ECO on that database in the same run: its WNS and TNS are those of two
flip-flop endpoints of the read path, and its overflow is what the
incremental global route of 2,085 nets left before its rerouting passes.
r18 rebuilt the base again with the same figures, and r18B is revision B
with the late word register, signed off: its WNS of 0.00 is again that of
latches that borrow, its worst flip-flop endpoint has 0.042 ns, and its
overflow is that of an incremental global route of 924 nets. The
development builds between r17 and r18, judged on the route stage's
extraction and sign-off's timing checks, are listed in the record of r18.
r19 and r19B rebuilt both levels with routed DEFs equal to r18's, and added
the gate-level cases with sign-off's delays to the run. r20 and r20B
rebuilt them again with the same DEFs, and r20C is revision C, the second
ECO, on r20B's database: it passed every check but its goal on rerouted
nets (942 against 240), and its incremental global route of 40 nets
reported no overflow. Its five development layouts are listed in its
record. r21, r21B and r21C rebuilt the three levels with the DEFs of r20.
r21H is revision C's held route (``ECO2_ROUTE=held``) on the same commit,
judged by sign-off's frozen, goal, routing, antenna, slack, electrical and
clock checks only: its DRC figure is the router's count left among the held
wires, before the repair with every wire free that routed it clean, and it
failed the slew limit and the goal on rerouted nets (1,181).

r25 to r28 lay out the four levels on the mended sequencer (design review,
row H6). r25 and r25G are the base and the grade of run r25, whose routed
DEFs run r28 rebuilt byte for byte. r26B is a trial of revision B with the
base's three scan pins held at their released places, judged by sign-off's
frozen, goal, timing, electrical, clock and routing checks only: it missed
its goals on added cells and rerouted nets. r28, r28B, r28C and r28G are
the four levels of run r28; the ECO levels' overflow is that of their
first incremental global route (806 nets at revision B, 10 at revision C).
r29, r29B, r29C and r29G are the four levels of run r29, whose ECO stage
gives a cell with a negative delay a smaller size: the base and the grade
are routed byte for byte as in r28, revision B differs from r28B by one
inverter, and revision C is routed again on that start.

From r13 on every build runs the ECO stage on the routed database. Its own
row of figures is given below, as the stage printed them.

=====  ======================  ==================================  ==============
Run    clk_core leaves padded  Cells added, resized, removed       Latest leaf ns
=====  ======================  ==================================  ==============
r13    20 of 435               151, 7, 0                           3.585
r14    6 of 435                266, 47, 0                          3.489
r15    6 of 435                266, 47, 0                          3.489
r16    139, 17, 0 of 438       482, 27, 0; 75, 4, 0; 4, 1, 0       3.378
r18B   9, 1, 2 of 444          72, 8, 0; 6, 0, 0; 2, 0, 0          3.375
r20C   0, 0, 0 of 444          4, 0, 0; 1, 0, 0; 1, 0, 0           3.374
r21H   0, 0 of 444             20, 0, 0; 0, 0, 0                   3.374
r28    11, 0, 0 of 428          105, 8, 0; 13, 6, 0; 1, 4, 0        3.237
r28B   4, 1, 0 of 434           72, 13, 0; 9, 2, 0; 11, 0, 0        3.281
r28C   0, 0 of 434              4, 0, 0; 0, 0, 0                    3.281
r28G   7, 9, 1 of 434           134, 10, 0; 41, 5, 0; 14, 2, 0      3.320
r29    11, 0, 0 of 428          105, 8, 0; 13, 6, 0; 1, 4, 0        3.237
r29B   4, 1, 0 of 434           72, 13, 0; 9, 2, 0; 11, 0, 0;       3.281
                                0, 1, 0
r29C   0, 0, 0 of 434           4, 0, 0; 3, 0, 0; 0, 0, 0           3.281
r29G   7, 9, 1 of 434           134, 10, 0; 41, 5, 0; 14, 2, 0      3.320
=====  ======================  ==================================  ==============

From r16 the stage reads the kit's cut resistances, pads clk_mem leaves too
(4 of 21 in r16) and pads in up to three rounds; r16's row gives each round.
The latest leaf is that of its first extraction, in which r13 to r15 read
the clock without via resistance. r18B is the same stage run again on
revision B's database, and r20C on revision C's. r21H, on revision C's
held route, also padded 2 of the 21 clk_mem leaves in its first round.
From r29 a round on negative cell delays follows the padding rounds; it
changed a cell only at r29B, whose fourth entry it is.

``runs/signoff.csv`` holds the main figures of the last complete sign-off.
It is written by sign-off itself, through ``make signoff SIGNOFF_FLAGS=--record``,
and sign-off's record check holds later runs to it.
