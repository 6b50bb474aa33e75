.. =============================================================================
.. r28_report_queue.rst
.. Layouts of the mended sequencer at four levels
.. =============================================================================

=============================================
r25 to r28: the mended sequencer, four levels
=============================================

Runs r25 to r28 lay out all four levels again after the sequencer's reports
were mended (design review, row H6) and the hand-off abstract was cut back
from the PLL keep-out. Run r28 is ``make -j2 signoff SIGNOFF_FLAGS=--record``
from a clean clone of commit ca00cea, in an environment holding only
``PATH``, ``HOME``, ``PDK_ROOT``, ``PDK`` and ``FLOW_HOME``. It rebuilt the
four levels from synthesis to GDS, signed each off with every mode and
corner and ran the project's checks on each, in 128 min. CI on a clean
clone of commit 4cef62c, which adds this record and the documents, gave 33
passed, 0 failed, in 1,012 s with nothing else running.

1. Verdicts
===========

The last lines of run r28 were::

  signoff: psyllid_acq: SIGNOFF PASS, signed off
  signoff: psyllid_acq_eco1: SIGNOFF PASS, signed off
  signoff: psyllid_acq_eco2: SIGNOFF OPEN, not signed off (open: goals)
  signoff: psyllid_acq_100mhz: SIGNOFF PASS, signed off
  signoff: the project's checks failed:
    psyllid_acq_eco1: gls-corners
    psyllid_acq_eco2: gls-corners
  signoff: 3 of 4 levels signed off; not signed off: psyllid_acq_eco2

Every other project check passed at all four levels: the clock check at
both corners, the floorplan check, the scan shift simulation, the
four-state start check and bench, the sweeps with their listed misses
(realign_early, realign_clear, realign_report and realign_partial at the
base and revision B, realign_partial at revision C and the grade) and
report_queue passing at every level, the crossing report, the hand-off
views with the new keep-out checks, and the gate-level cases of the base
and the grade at both corners. Revision B and revision C pass their
gate-level cases at ss_100C_1v60 and fail them at ff_n40C_1v95 (section
5). ``runs/signoff.csv`` was written again for all four levels. Revision
C stays at SIGNOFF OPEN, now on two goals::

  fail cells_removed: 5 (at most 3)
  fail nets_rerouted: 744 (at most 240)

2. Runs
=======

======  ========  ==================================================================
Run     Commit    What it decided
======  ========  ==================================================================
r25     582c754   The first layouts of the mended sequencer, ``make -j2 signoff
                  --record``. The base and the grade reached SIGNOFF PASS, and the
                  base's checks passed. Stopped during revision B's sign-off once
                  the base's pin table showed scan_clk, scan_en and scan_mode moved
                  on the south edge (x 1,410.590, 914.710 and 884.350 um, from
                  910.110, 1,463.030 and 1,727.070 um in runs r16 to r24)
r26     d96ef30   The three pins held at their released places at every level,
                  judged in the working build. The base's latest clk_core leaf
                  came 0.2 ns later (3.436 ns against 3.237 ns in its ECO stage),
                  so revision B's ECO stage padded 103 more leaves, and its trial
                  sign-off counted 1,439 cells added and 3,352 nets rerouted,
                  over its goals of 1,018 and 2,760, and revision C's route stopped
                  at its final stage on an open net (below). The recorded run of
                  this commit was stopped once that was seen, and the pins were
                  let go again
r27     8fec5c7   The open net mended, with the pins still held. Stopped one minute
                  in, once run r26's trial of revision B had shown its goal misses
r28     ca00cea   The record of this change, with the base's and the grade's
                  routed DEFs byte for byte those of run r25
======  ========  ==================================================================

3. Causes and fixes
===================

- Reports (review row H6). The sweep run report_queue gave two ERROR
  reports for three and for four runs aborted behind a held REPORT reply,
  at the base and at revision C, before the sequencer was mended::

    [36483] ERROR: 3 runs aborted behind a held REPORT: 2 ERROR 0x9001 reports, STATUS 0x0006
    [47835] ERROR: 4 runs aborted behind a held REPORT: 2 ERROR 0x9001 reports, STATUS 0x0006

  A stopped run now stays in progress until its ERROR report has the one
  report place, with its code held in ``finish_code``, and the run passes
  at all four levels.
- Metal hole. The base's first route on the mended sequencer failed
  sign-off's DRC on one hole under the minimum area::

    fail rule/m3.7: 1 of 'm3.7 : min. m3 holes area : 0.2um²' at (1939.26, 1710.96) in psyllid_acq

  A loop of net48700 on met3 enclosed 0.107 um2, which the router's own
  checks do not report. The ECO stage now reads the routing back from a DEF,
  finds every hole under the kit's limits of m1.7 to m4.7 and routes the
  nets around it again. It found this hole and no other, and after one round
  sign-off's DRC passed.
- Revision B's ECO scripts stopped five times on the new start: a port chain
  that inverts after its branch point (out_data[14]), a port net that also
  feeds scan inputs (out_data[8], [5] and [13]), a new and2_0 that needs
  npc.2 padding, a chain end through a bufbuf cell, and a scan splice that
  left the port side's last segment no chain. Each was mended in the
  scripts (revision B's ECO, section 11.3 of the specification).
- Open net. On run r26's revision C route, a round of hold repair took the
  wires off u_ports.u_registers.shift_start_q[4] and changed no cell, so the
  ECO stage routed nothing, and the final stage's extraction stopped::

    [WARNING RCX-0570] Net u_ports.u_registers.shift_start_q\[4\] is open: its metal does not reach all its pins.

  The ECO stage now also routes any net that a round left without wires, and
  fails if one is left at its end.
- Hand-off abstract. The abstract is cut back from the keep-out on every
  layer and gives the footprint on layer OVERLAP, and the read-back fails
  when a shape enters the keep-out. ``make test-handoff`` sees it fail on the
  layout tool's own abstract, closed over the whole die.

4. Figures
==========

The main figures of run r28 are listed below at ss_100C_1v60 unless a
corner is named. The worst flip-flop setup is that of
``scripts/path_groups.tcl`` on sign-off's parasitics, and the clock
figures are the clock check's latest sink and skew.

==============================  ==========  ==========  ==========  ==========
Figure                          Base        Rev. B      Rev. C      Grade
==============================  ==========  ==========  ==========  ==========
Worst flip-flop setup (ns)      0.053       0.087       0.067       0.088
Latch borrowing (ns)            0.368       0.420       0.414       0.491
Worst hold, shift at ff (ns)    0.089       0.067       0.067       0.054
clk_core latest sink (ns)       3.243       3.287       3.287       3.339
clk_core skew (ns)              0.493       0.486       0.487       0.498
clk_mem latest sink (ns)        3.777       3.816       3.817       3.757
clk_mem skew (ns)               0.495       0.500       0.500       0.499
clk_io latest sink (ns)         3.398       3.419       3.419       3.705
clk_io skew (ns)                0.235       0.194       0.194       0.344
Cells after synthesis           31,872      33,476      33,275      31,888
Cells placed                    41,602      42,458      42,476      41,997
Power (mW)                      115.7       116.4       116.4       122.1
IR drop (%)                     0.35        0.35        0.35        0.38
ECO cells added                 n/a         837         20          n/a
ECO cells removed               n/a         0           5           n/a
ECO nets rerouted               n/a         2,273       744         n/a
==============================  ==========  ==========  ==========  ==========

Against run r24 the base's worst flip-flop fell from 0.085 to 0.053 ns,
revision B's rose from 0.042 to 0.087 ns and revision C's from 0.015 to
0.067 ns, and the grade's fell from 0.221 to 0.088 ns, now on div_sync
(1.999 ns from pin to D, 1.723 ns in run r24). The base's synthesis gave
31,872 cells against 32,185.

5. Failed or unchecked
======================

- Revision B and revision C fail their gate-level cases at ff_n40C_1v95
  on the annotation check alone, while every trace equals the RTL's::

    FAIL  start, logs in build/gls/psyllid_acq_eco1/fast
          SDF negative delays clamped: 1
    (INSTANCE eco1__28093_) ... (IOPATH A Y (0.055::0.055) (-0.013::-0.013))

  eco1__28093_ is an inv_12 of revision B's cone behind a 0.042 ns wire
  from load_slew62379. Sizing its driver or buffering the wire in the
  ECO's slew round is the proposed fix and was not tried. Both stand in
  signoff/pending.
- Revision C misses its goals on removed cells (5 against 3) and on
  rerouted nets (744 against 240), in signoff/pending.
- The base's scan_clk, scan_en and scan_mode left their released places
  (run r25), and holding them there failed revision B's goals (run r26).
  The grade keeps the released places, so its pins and the base's differ
  at these three.
- ``make test-handoff`` was run after run r28 at the base, revision B and
  the grade. Its new keep-out case fails as it must at all three, but its
  case on the layout tool's own parasitics does not fail at any of them
  (within 0.013 ns of sign-off at tt_025C_1v80 against a tolerance of
  0.020 ns), so the target fails there. It was not run at revision C.
- The model check's session warned that the abstract's layer OVERLAP is
  not defined (ODB-0176) and dropped the footprint there. Commit 5ad70ab,
  after the run, defines the layer in that session; its hand-off checks
  were not run again on that commit.
- The grade's four-state start check and scan shift simulation still run
  at clk_core 11.111 ns (signoff/pending).
- SRAM timing figures rest on the macro's typical-only view and are
  estimates.
