.. =============================================================================
.. r17_revision_b.rst
.. Revision B as a functional ECO, release 1.2
.. =============================================================================

===========================================
r17: revision B on release 1.1's database
===========================================

1. Change
=========

Revision B adds the surface sum (SURFACE_SUM_0 and _1 at 0x26 and 0x27) and
the identifier 0xAC02 (specification, section 11). It was made as an ECO on
the routed database of release 1.1: the base's RTL, constraints and flow are
those of commit 3534c9c, the RTL and testbench changes are the patches in
eco/, and the ECO's stages run on the base's final database. Run r17 is
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
dd5cc83, which rebuilt both levels and signed off both.

The patched netlist has 32,794 cells. Its changed cones hold 739 gates, and
with the 113 new registers and the 111 cloned boundary latches the patch is
963 cells. The table below compares revision B with release 1.1 (run r16)
in sign-off's figures of run r17.

.. From signoff/psyllid_acq_eco1.toml's report of run r17 and the clock check

=======================================  ==============  ==============
Figure                                   r16 (base)      r17 revision B
=======================================  ==============  ==============
Cells added                              -               1,704
Cells removed                            -               654
Cells moved                              -               0
Cells resized                            -               0
Nets rerouted                            -               4,625
Placed cells                             42,425          43,463
Worst port-side setup (clk_io) at ss     0.085 ns        -0.157 ns
Setup at ss, func, worst endpoint        0.000 ns        -0.157 ns
Hold, worst of both modes                0.114 ns        0.110 ns
clk_core insertion at ss (latest)        3.377 ns        3.390 ns
clk_core skew at ss                      0.495 ns        0.499 ns
clk_mem latest, skew at ss               3.876, 0.497    3.906, 0.497
clk_io latest, skew at ss                3.446, 0.291    3.488, 0.321
Global route congestion                  6,042           section 1
DRC                                      0               0
Power                                    116.5 mW        117.6 mW
IR drop, VPWR and VGND                   0.33%, 0.35%    0.35% worst rail
=======================================  ==============  ==============

The goals on the size of the change (specification, section 11.3) were
met: cells_added at most 1,926, cells_removed at most 739, nets_rerouted at
most 5,130. Global routing is not compared in one figure: the base's 6,042
is the overflow of its whole global route against the adjusted capacity,
while revision B's incremental route of 2,085 nets left 4,798 tracks of
overflow before the router's own rerouting passes, and detailed routing
ended with no violation at both levels. Setup misses at two endpoints,
out_data_q[1] by 0.157 ns and out_data_q[13] by 0.038 ns, 0.196 ns in all.

2. Read path
============

The block's worst flip-flop path runs from a port boundary latch, which
opens at the falling clk_core edge, through the read cone to the output word
register on clk_io, half a clk_core cycle. In run r16 it held 0.085 ns, with
the start's cone of four gates after the latch. The patched netlist's cone
is deeper (up to ten gates after the latch, against up to nine in the base netlist, which the base's layout repair had brought to four on its worst path), and the start
cells cannot be resized. Each attempt below was judged after routing and the
base's ECO stage on the flow's extraction, which gives sign-off's figures to
a few ps, as the worst clk_io setup at ss_100C_1v60.

.. list-table::
   :header-rows: 1
   :widths: 4 48 48

   * - #
     - Attempt
     - Result
   * - 1
     - Cone copied, reading the start's boundary latches
     - -0.39 ns; a start dlxtn_1 took 0.96 ns
   * - 2
     - New cells held in a port-side region in global placement
     - Global route overflowed: 10,648 tracks, up to 341% near (925, 1421) um
   * - 3
     - Timing-driven global placement
     - -0.35 ns before the ECO stage; routing of later variants left 10 to 46 violations after ten minutes and was stopped
   * - 4
     - Start latches made larger where their row had room
     - 5 of 19 had room; -0.40 ns
   * - 5
     - The copied cone reads 111 clones of the latches, placed beside it, on new leaves
     - +0.09 ns while the new leaves were left early; the clock check then read clk_core skew 0.907 ns
   * - 6
     - As 5, with new leaves named so that the base's ECO stage pads them
     - -0.22 ns, clock check passed
   * - 7
     - Repair before routing with more setup in hand: 0.45, 0.6, 0.75 and 1.0 ns (0.3 in attempt 6)
     - -0.16, -0.05, -0.07 and -0.15 ns; at 0.6 and 0.75 ns the base's ECO stage left open nets (29 at 0.6) and the final stage failed
   * - 8
     - Clones moved beside their loads after global placement
     - -0.29 ns
   * - 9
     - Output word register clocked through a delay cell (clkbuf_2, clkbuf_4)
     - +0.07 and +0.05 ns, but clk_io skew 0.626 and 0.622 ns against 0.6

Results moved by up to 0.15 ns from one placement to the next, so single
runs were compared with care. The released flow is attempt 7 at 0.45 ns,
the best routed slack whose layout the base's ECO stage left without open
nets. Sign-off's figure of run r17 is -0.157 ns, and the miss stands
in signoff/pending. The causes are the deeper cone and the clock of the
clones: the base's ECO stage pads their new leaves to within 0.45 ns of the
latest clk_core leaf, which takes up to 0.3 ns from the latch's half cycle.
A cone restructured for this path, or leaves padded to the skew limit
rather than to the stage's window, may close it.

3. Other findings
=================

* Equivalence. With every boundary latch cloned, sign-off's equivalence
  check left 59 registers undecided. The latches of report_code bits 11:2,
  which stay 0 from the first report on, had clones that it could not pair,
  and the registers around them followed. Replacing those registers' cones
  as well changed nothing. Those ten latches are not cloned, and the check
  proves every register.
* Frozen placement. The base's ECO stage moved three padded clock leaves
  aside for their delay cells, since its repair legalizes as it goes. The
  ECO now leaves every start cell locked for that stage. Sign-off counts
  neither diodes nor fill as cells, so the frozen table names the 654 cells
  that the cones stage removed, without its 23 diodes.
* Slew. Coupling from new wires took the long root net of the code
  generator's clock branch to 0.7525 ns at ss, over the 0.75 ns limit. The
  route stage extracts the routed layout and gives start drivers over the
  limit the next size in place. Six new flops on one scan enable net read
  0.81 ns, so each enable net takes at most two new flops.
* Scan. Chains 0 to 3 take 15, 24, 24 and 18 new flops, and the chains hold
  790 to 814 flops. The floorplan check allows a spread of 25 at revision B.

4. Checks of run r17
====================

The project's checks of ``make signoff`` in run r17 are listed below.

.. From make signoff of run r17, commit dd5cc83

=====================  ===============================================  ===============================================
Check                  Base level (release 1.1)                         Revision B
=====================  ===============================================  ===============================================
Sign-off               SIGNOFF PASS, 29 checks                          SIGNOFF OPEN, 29 passed, slack listed
Clock check, ss        clk_core 3.377 ns, skew 0.495; clk_mem 3.876,    clk_core 3.390 ns, skew 0.499; clk_mem 3.906,
                       0.497; clk_io 3.446, 0.291                       0.497; clk_io 3.488, 0.321
Clock check, ff        Passed, clk_core 1.324 ns, skew 0.248            Passed, clk_core 1.330 ns, skew 0.253
Floorplan check        Passed                                           Passed, chains within a spread of 25
Scan shift simulation  Passed, 8 chains of 790 and 791 flops            Passed, 8 chains of 790 to 814 flops
Four-state start       Passed, RTL and netlist                          Passed, RTL and netlist, ID 0xAC02
Crossing report        Passed, setup 0.000 ns (latch borrowing), hold   Failed, setup -0.157 ns clk_core to clk_io,
                       0.245 ns                                         hold 0.246 ns
Hand-off views         Passed, every view read back, models agree       Stopped: no clk_io register within 0.010 ns
                       (444 s)                                          of the mean at every corner (0.0198 ns)
=====================  ===============================================  ===============================================

The base level reproduced run r16's figures to the last digit. The failure
tests of the checks were run on revision B's layout after the run, as
section 5 lists.

5. Not run or not checked
=========================

* ``make test-clock-check``, ``test-scan-sim``, ``test-xcheck`` and
  ``test-crossing-report`` were run at revision B on the layout of run r17
  (each failed on its broken input, as it must). ``make test-handoff`` was not, since revision B's views were
  not written.

* The reset sweeps (``make bench-sweeps``) and the four-state testbench
  (``make bench-4state``) run on revision A only. The revision B sweeps
  were built by hand from the patched copy once and passed.
* The 107 start boundary latches whose loads the clones took stay in the
  layout without a load, since the frozen table allows only the removed
  cone cells.
* No gate-level simulation with routed delays was run.
