.. =============================================================================
.. r29_negative_delay.rst
.. Negative cell delays sized out by the ECO stage, four levels
.. =============================================================================

=================================================
r29: negative cell delays sized out, four levels
=================================================

Run r29 lays out all four levels again after the ECO stage began to size
every cell whose extracted delay is negative at either corner, and after
the gate-level inputs began to fail on such a delay. It is ``make -j2
signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 6ee58f6, run
from the working shell, whose environment sets no flow variable beyond
``PDK_ROOT``, ``PDK`` and ``FLOW_HOME``. It rebuilt the four levels from
synthesis to GDS, signed each off with every mode and corner and ran the
project's checks on each, in 157 min; for its first 20 minutes a
development build of the same commit ran beside it (below). Later commits
change documents, layout pictures and run records only. CI on a clean clone
of commit d064d11, which adds this record and the documents, gave 33
passed, 0 failed, in 1,264 s with nothing else running.

1. Verdicts
===========

The last lines of run r29 were::

  signoff: psyllid_acq: SIGNOFF PASS, signed off
  signoff: psyllid_acq_eco1: SIGNOFF PASS, signed off
  signoff: psyllid_acq_eco2: SIGNOFF OPEN, not signed off (open: goals)
  signoff: psyllid_acq_100mhz: SIGNOFF PASS, signed off
  signoff: 3 of 4 levels signed off; not signed off: psyllid_acq_eco2
  signoff: the project's checks passed at all 4 levels

Every project check passed at all four levels: the clock check at both
corners, the floorplan check, the scan shift simulation, the four-state
start check and bench, the sweeps with their listed misses
(realign_early, realign_clear, realign_report and realign_partial at the
base and revision B, realign_partial at revision C and the grade), the
crossing report, the hand-off views and the gate-level cases at both
corners (``Gate-level cases: 4 passed, 0 failed`` at each level and
corner). ``runs/signoff.csv`` was written again for all four levels.
Revision C stays at SIGNOFF OPEN on two goals::

  fail cells_removed: 5 (at most 3)
  fail nets_rerouted: 815 (at most 240)

2. Runs
=======

======  ========  ==================================================================
Run     Commit    What it decided
======  ========  ==================================================================
dev     6ee58f6   The working build, a copy of run r28's, brought up to date with
                  ``make route`` at revision C and at the grade: the base's and the
                  grade's routed DEFs came out byte for byte those of run r28, and
                  revision B's stage made eco1__28093_ an inv_2 and found no negative
                  delay left. Not signed off
r29     6ee58f6   The record of this change
======  ========  ==================================================================

3. Cause and fix
================

In run r28 revision B's and revision C's gate-level cases stopped at
ff_n40C_1v95 on the annotation check, though their traces matched, because
the simulator clamped one negative cell delay of sign-off's SDF::

  (INSTANCE eco1__28093_) ... (IOPATH A Y (0.055::0.055) (-0.013::-0.013))

eco1__28093_ is an inv_12 of revision B's cone that drives one and2_4 input
3 um away (3.4 fF). Its input net comes from load_slew62379, a buf_4, over a
0.042 ns wire (0.087 pF of wire, and the inv_12's own input of 0.027 pF),
so the input slew at ff is 0.133 ns. With so light a load the inverter's output crosses
the midpoint before its input does. By the timer on sign-off's SPEF of run
r28, the fall delay at ff is -0.013 ns as an inv_12, -0.010 as an inv_8,
-0.008 as an inv_6, -0.002 as an inv_4 and +0.007 as an inv_2, and the
output pin's setup and hold slacks do not fall (5.26 to 5.30 ns and 1.08 to
1.10 ns). On run r28's layouts of revision B and the grade, the SDF at ff
written on the ECO stage's last extraction equals sign-off's byte for byte.

- ``make gls-sdf`` now fails, ahead of the simulator, on a func SDF of the
  corner with any IOPATH value written with a minus sign
  (``flow/cell_delays.py``). On run r28's layouts it failed at revision B
  at ff, as it must, and passed at ss and at the base and the grade::

    cell_delays: build/gls/psyllid_acq_eco1/func.fast.sdf: 98528 cell arcs, 1 with a negative delay
    gls-sdf: negative cell delays in build/gls/psyllid_acq_eco1/func.fast.sdf, or no list of them:
    eco1__28093_ sky130_fd_sc_hd__inv_12 A Y -0.013 build/gls/psyllid_acq_eco1/func.fast.sdf

  ``make test-gls-inputs`` adds the case negative_delay, one IOPATH of the
  SDF made negative; at the base on run r28's layout it failed as it must.
- The ECO stage, at every level, then writes each corner's SDF on its own
  extraction, gives each cell with a negative arc the largest smaller size
  of its kind whose arcs reach 0.005 ns at both corners with its output
  slacks kept, or else a larger driver, routes the change, and stops if a
  negative delay is left. In run r29::

    ECO: 1 negative cell delays in 1 cells in round 1
    ECO:   eco1__28093_: sky130_fd_sc_hd__inv_12 made sky130_fd_sc_hd__inv_2
    ECO: 0 cells added, 1 resized, 0 removed
    ECO: wires taken off 2 more nets of the changed cells
    ECO: 0 negative cell delays in 0 cells in round 2

  The base, revision C and the grade had none. Sign-off's SDFs of run r29
  hold no negative cell delay at any level or corner. The lowest at ff are
  0.008 ns at the base (rebuffer58649), 0.006 ns at revisions B and C
  (eco1__28093_ as an inv_2, against the 0.007 ns that the stage read
  before routing it) and 0.000 ns at the grade (rebuffer53839, an inv_6).

4. Figures
==========

The base's and the grade's routed DEFs, netlists and GDS are those of run
r28 byte for byte, and sign-off gave them the same figures (runs/README.rst
and run record r28, section 4). Revision B's sign-off figures moved by
under a picosecond or a hundredth of a milliwatt; its goals are unchanged
(837 cells added, 0 removed, 2,273 nets rerouted). Revision C is routed
again on that start. The figures below are at ss_100C_1v60 unless a corner
is named; the worst flip-flop setup is that of ``scripts/path_groups.tcl``
on sign-off's parasitics.

==============================  ==========  ==========  ==========  ==========
Figure                          Rev. B r28  Rev. B r29  Rev. C r28  Rev. C r29
==============================  ==========  ==========  ==========  ==========
Worst flip-flop setup (ns)      0.087       0.087       0.067       0.075
Latch borrowing (ns)            0.420       0.420       0.414       0.421
Worst hold, shift at ff (ns)    0.067       0.067       0.067       0.066
Worst out_data setup (ns)       19.840      19.840      19.836      19.892
clk_io latest sink, skew (ns)   3.419,      3.419,      3.419,      3.418,
                                0.194       0.194       0.194       0.193
Cells placed                    42,458      42,458      42,476      42,481
Power (mW)                      116.4       116.4       116.4       116.4
ECO cells added                 837         837         20          23
ECO cells removed               0           0           5           5
ECO nets rerouted               2,273       2,273       744         815
==============================  ==========  ==========  ==========  ==========

5. Failed or unchecked
======================

- Revision C misses its goals on removed cells (5 against 3) and on
  rerouted nets (815 against 240), in signoff/pending.
- ``make test-handoff`` was not run on run r29's layouts; on run r28's
  (the same at the base and the grade) its case on the layout tool's own
  parasitics did not fail (README, section 5).
- The hand-off checks of run r29 ran on commit 6ee58f6, which holds the
  model check's definition of layer OVERLAP; the warning of run r28
  (ODB-0176) is gone.
- The grade's rebuffer53839 (an inv_6) has a delay of 0.000 ns at ff and
  rebuffer53837 0.001 ns. The stage mends only delays written negative, so
  it leaves them, and a change of extraction of a picosecond could make one
  negative.
- The ECO stage's size choice keeps the output pin's slacks but does not
  judge the cell's input net or the slew and capacitance limits; sign-off
  does, and passed them in run r29. A cell whose delay no size or driver
  makes positive, or a clock cell, stops the stage rather than being
  mended; none occurred.
- The grade's four-state start check and scan shift simulation still run
  at clk_core 11.111 ns (signoff/pending).
- SRAM timing figures rest on the macro's typical-only view and are
  estimates.
