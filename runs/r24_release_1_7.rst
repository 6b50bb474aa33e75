.. =============================================================================
.. r24_release_1_7.rst
.. Release record of four levels with the 100 MHz grade
.. =============================================================================

===============================
r24: release 1.7, four levels
===============================

Run r24 is ``make -j2 signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 3c65b33, in an environment holding only ``PATH``, ``HOME``,
``PDK_ROOT``, ``PDK`` and ``FLOW_HOME``. It rebuilt the base, revision B,
revision C and the 100 MHz grade from synthesis to GDS, signed each off with
every mode and corner, and ran the project's checks on each. The grade's
chain ran beside the base's, and the four sign-off runs took their lock one
at a time. The run took 106 min. CI on another clean clone of the same
commit ran beside it at low priority: 33 passed, 0 failed, in 1,035 s. On
a clean clone of the release's records (commit e64c768), with nothing else
running, CI gave 33 passed, 0 failed, in 791 s.

1. Verdicts
===========

The last lines of the run were::

  signoff: psyllid_acq: SIGNOFF PASS, signed off
  signoff: psyllid_acq_eco1: SIGNOFF PASS, signed off
  signoff: psyllid_acq_eco2: SIGNOFF OPEN, not signed off (open: goals)
  signoff: psyllid_acq_100mhz: SIGNOFF PASS, signed off
  signoff: the project's checks failed:
    psyllid_acq_100mhz: gls-corners
  signoff: 3 of 4 levels signed off; not signed off: psyllid_acq_eco2

Every other project check passed at all four levels: the clock check at
both corners, the floorplan check, the scan shift simulation, the
four-state start check and bench, the sweeps with their listed misses
(realign_early, realign_clear, realign_report and realign_partial at the
base and revision B, realign_partial at revision C and the grade), the
crossing report, the hand-off views and, at the three released levels, the
gate-level cases at both corners. ``runs/signoff.csv`` gained the grade's
rows, and the released levels' rows kept their values.

The routed DEFs of the base, revision B and revision C are byte for byte
those of run r21, and the grade's is that of run r23 (commit 52f30fa).
Revision C stays at SIGNOFF OPEN on its nets_rerouted goal alone, as in
release 1.6. The grade's gate-level cases fail (section 5), so make signoff
ends with a failed check, and the grade is not signed off by the project's
own checks although its sign-off run passed.

2. The grade: first placement and final layout
==============================================

The table gives the worst setup slack (ns) of each path class at
ss_100C_1v60 with the func constraints: at placement with ideal clocks and
the placement estimate, and routed on sign-off's parasitics
(``scripts/path_groups.tcl``). Run r22 is the grade's first placement and
route, and the final layout is that of runs r23 and r24.

===================================  ======  ======  ======  ======  ======  ======
Class                                Base    r22     Final   Base    r22     Final
                                     place   place   place   r21     route   r24
===================================  ======  ======  ======  ======  ======  ======
clk_core register to register        1.599   1.639   1.634   1.018   0.098   0.272
Boundary latch to clk_io (read)      0.605   0.621   0.731   0.085   0.500   0.221
clk_io register to boundary latch    0.642   0.919   0.948   0.000   0.000   0.000
clk_io register to clk_core          3.415   2.600   2.842   2.434   -0.394  0.854
Boundary latch to macro              2.723   1.820   2.259   1.397   2.002   1.896
Macro read to clk_core               8.354   7.348   6.819   6.667   5.709   6.232
Packet inputs                        19.062  13.128  14.530  17.674  11.265  9.057
Packet outputs                       23.319  17.863  17.432  22.276  17.002  16.099
div_sync to the divider flops        3.317   1.721   2.202   0.650   -0.867  0.302
div_sync, pin to D                   2.155   2.556   2.091   2.484   3.054   1.723
===================================  ======  ======  ======  ======  ======  ======

The routed latch classes borrow 0.737 ns (base), 0.834 ns (r22) and 0.107
ns (final) on the way into the boundary latches, and the routed read cone
figures include that time. At 90 MHz the base's windows are 1.111 ns wider
for clk_core paths and 4.444 ns wider for the packet ports.

3. What was changed and why
===========================

Run records r22 and r23 give the causes and the runs that judged each
change. In short:

- Synthesis at high effort and a least period of 8.4 ns (8.94 ns by its
  estimate against 9.88 ns at the default effort), its constraints timing
  div_sync from the divider flops' early clock.
- div_sync (review finding S1): a planned route beside the trunk (a buf_12
  and four inv_16 over 2,077 um on met3 and met4), the divider's next-state
  logic beside the divider flops and kept until global route, the divider
  outputs kept free of repair buffers until the clock unit's taps, and the
  budget in layout repair counted from sign-off's mean arrival. Pin to D
  fell from 3.054 to 1.723 ns.
- Read cone (review finding S2): the port boundary latches and the 654
  gates between them and the port unit's registers joined the port region.
- Snapshot write data: the grade's RTL patch decodes the sample merge's row
  select from the slot register, proved equal to revision C's module.
- Clock tree: the trunk midpoint 214 um further down its channel, and the
  ECO stage's leaf copies amid their registers.
- Pins: the three south-edge pins that the floorplan leaves to the pin
  placer held at the base's places.
- Repair closes every end within reach.

4. Figures of the grade
=======================

Sign-off of the grade in run r24::

  SIGNOFF PASS psyllid_acq_100mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: ... period_ns=10 setup_slack_ns=0 hold_slack_ns=0.121478 ... power_mw=122.98 ...

Its worst setup figure, 0.000 ns, is that of a port boundary latch that
borrows 0.107 ns of 4.782 ns. The clock check on sign-off's parasitics
gave the figures below.

==========  =====  =================================  =================================
Clock       Sinks  ss_100C_1v60 mean, latest, skew    ff_n40C_1v95 mean, latest, skew
==========  =====  =================================  =================================
clk_core    6,642  3.099, 3.426, 0.497                1.199, 1.321, 0.218
clk_mem     29     3.481, 3.799, 0.487                1.248, 1.369, 0.180
clk_io      417    3.421, 3.521, 0.328                1.262, 1.298, 0.127
==========  =====  =================================  =================================

Power, IR drop, cells and area are listed below against the base.

==========================  ==========  ==========
Figure                      Base, r24   Grade, r24
==========================  ==========  ==========
Power at the workload (mW)  116.54      122.98
Clock power (mW)            13.08       14.59
Macro power (mW)            76.60       79.10
IR drop, 6 mW a macro (%)   0.350       0.406
Cells after synthesis       32,185      31,849
Cells placed                42,425      42,668
Cell area (um2)             442,533     444,272
Transform (cycles)          5,133       5,133
==========================  ==========  ==========

With the macros scaled to 50 MHz (about 6.66 mW each) the grade's drop
would be about 0.43% (7.7 mV) in proportion to the total current, or 0.45%
if its worst point drew all its current from the macros. That is an
estimate on the macros' typical-only view and was not simulated. The cycle
budgets are unchanged, so a satellite takes at most 51 ms at 100 MHz.

5. Failed or unchecked
======================

- The grade's gate-level cases (``make gls-corners``) fail. At
  ss_100C_1v60 the scan case sees every one of the 417 clk_io pins high for
  11.0 ns, against the monitor's 19.5 ns, just after scan_mode falls, while
  start, realign and quick pass::

    GLS CLOCK FAIL u_clocks.u_io_sync.stage1_q$_DFF_P_/CLK clk_io: high pulse of 10.988 ns, limit 19.500 ns at 45038.763 ns

  scan_mode takes 4.20 ns from its south pin to the divider flops' enable
  at ss (3.62 ns at the base), and the testbench changes it at the fabric's
  falling clk_core edge, half a cycle before the dividers sample it. The
  dividers therefore likely freeze and resume a cycle late around the
  session. The case passes at zero delay and on the RTL. The cause is not
  proved, and a planned route for scan_mode, as for div_sync, is the
  proposed fix. At ff_n40C_1v95 every case stops on the annotation check::

    SDF INTERCONNECT: 109562 of 109570 applied
    SDF negative delays clamped: 1

  The clamped delay is the fall of an inv_6 (rebuffer53928, -0.014 ns)
  after a 1,450 um wire. With it set to zero in a copy of the SDF, the eight
  unapplied entries remained, and which they are was not found. The item
  stands in signoff/pending.
- The grade's four-state start check and scan shift simulation run with
  clk_core at 11.111 ns, which the locked testbench fixes (signoff/pending).
- Revision C's nets_rerouted goal stays open (942 against 240).
- The grade's SRAM timing figures rest on the macro's typical-only view and
  are estimates.
