.. =============================================================================
.. r21_release_1_6.rst
.. Revision C's held route, test debts, release 1.6
.. =============================================================================

==================================================
r21: revision C's held route and release 1.6
==================================================

1. Change
=========

Run r20 left revision C (level ``psyllid_acq_eco2``) at SIGNOFF OPEN on its
goal of 240 rerouted nets, with 942, because the router routed about 900
start nets again around the edit. Release 1.6 adds a second route of
revision C that holds every untouched net's wiring (specification, section
12.4), closes the test debts of release 1.5 and gives each level's verdict
at the end of ``make signoff``.

The held route did not close among the held wires. With the rest repaired
with every wire free it rerouted 1,181 nets and broke the slew limit, so
revision C stays on the free route of r20, whose layout run r21 rebuilds
byte for byte, and its goal stays missed (section 2). The base and
revision B stay as released: their routed DEFs are those of r18, and
``git diff 3534c9c -- rtl constraints flow`` still shows only release
1.4's assertion change.

Run r21 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 73c031b. It rebuilt the three levels and ran sign-off and every
project check at each, in 139 minutes (r20 took 128, with fewer sweeps). The base and revision B signed off with SIGNOFF PASS,
their routed DEFs byte for byte those of r18. Revision C ended SIGNOFF
OPEN with only its pending goal open, and every project check passed at all
three levels. CI on a clean checkout of the same commit, run beside r21 at
low priority, gave 23 passed and 0 failed in 20 minutes.

2. Revision C's held route
==========================

2.1 Build
---------

Run r21H is ``make LEVEL=psyllid_acq_eco2 ECO2_ROUTE=held route`` on the
same commit, in the working tree, followed by ``signoff run
signoff/psyllid_acq_eco2.toml --only
frozen,goals,routing,antenna,slack,electrical,clocks --out
build/signoff/r21H``. It starts from the
patched placement, clock pin and splice of r20's layout L2. The route stage
lists 40 nets to route (``held_route.nets``): 15 new nets and 25 start nets
whose pins changed or moved, that is the seven request nets that now feed
the slot gates, 14 nets around the ID bit's cone (its inputs and the nets
of the removed cells), the clk_core leaf and the scan enable of the new
flop, its D net and the chain net that the splice cuts. Every other one of
the 44,182 signal and clock nets with wires is made special in the routing
session, with its exact shapes.

Six listed nets gained no pin. Five lost pins to the removed cells of the
old cone and keep their start shapes less the branches to those pins, 53
shapes in all, and one kept its pins; all six are held as well. The other
17 start nets gained a pin and are routed anew, because the router takes
up no part of a net's wires (tool notes, section 10).

2.2 New cells and track use
---------------------------

The track use of the held wires around each new cell was read before the
route. The table gives the highest layer's use averaged over the cell's
gcell and its eight neighbours, and where the placement rule moved the
cell (specification, section 12.4).

.. From reports/eco2_new_cell_gcells.rpt and eco2_new_cell_gcells_moved.rpt of run r21H

==============================  =========  ===================  ===================  ==========
Cell                            Master     Place before (um)    Place after (um)     Use around
==============================  =========  ===================  ===================  ==========
eco2__28398_ (cone)             nor2_1     816.50, 1411.68      720.36, 1441.60      71% to 48%
eco2__28402_ (cone)             o22ai_1    817.88, 1411.68      722.20, 1444.32      71% to 35%
eco2__28403_ (cone)             nand2_1    824.78, 1411.68      725.42, 1441.60      79% to 48%
eco2__28404_ (cone)             o31ai_1    799.02, 1433.44      722.20, 1441.60      76% to 48%
load_slew75786 (to late_word)   buf_1      821.56, 1430.72      722.20, 1438.88      84% to 48%
load_slew75785 (cone input)     buf_2      948.06, 1550.40      855.60, 1509.60      82% to 47%
u_sequencer.phase0_q            sdfxtp_1   853.76, 1300.16      stays                84%
eco2_slot_0 to eco2_slot_6      and2b      822 to 852, 1126     stay                 68% to 86%
                                           to 1292
load_slew75784                  buf_1      836.74, 1202.24      stays                84%
==============================  =========  ===================  ===================  ==========

The copied cone moved about 95 um west, beside ``late_word_q[0]`` that it
feeds, into rows whose met2 and met4 are half free. That cost no timing:
on the route stage's extraction the late word's worst setup path held
1.450 ns against 1.000 ns on L2. The slot gates, the flop and one buffer
found no place below 50% within 100 um and 15 rows, since the sequencer's
column is used at 68 to 86% throughout, and stayed. The measure counts the
length of every shape, so overlapping shapes of one net count twice, and a
single gcell can read above 100% on met4.

2.3 Route
---------

The route session released five held nets over pins of new cells before
the first route, and 39 more that violations named in the first three
rounds, 44 in all, each named in the session's log. It routed 78 nets. The
violations at the start of each round of release are listed below.

.. From logs/held_route.log of run r21H

=====  ==========  ======================================
Round  Violations  Held nets released
=====  ==========  ======================================
0      550         12, named by a violation
1      910         17
2      859         10
3      307         None, every violation between routed nets
4      251         None
5      212         None
6, 7   212         None, the count no longer falls
=====  ==========  ======================================

The 212 violations lay in two places: the port side's rows at x 780 to
820 um and y 1,400 to 1,440 um, around the drivers of the cone's inputs,
and beside the sequencer at x 800 to 840 um and y 980 um, where request
nets meet the loads that their slot gates now drive. Both are full of start
wires, and the changed nets that must be routed there anew, among them the
cone inputs ``eco1__00687_`` and ``eco1__00689_`` with 8 and 10 pins, need
more tracks than the held wiring leaves, so the router reported more nets
than tracks there. This is the cause that r20's record named: the
rerouting follows the crowded rows, not the size of the patch. The antenna
rounds left 321 violations. After their repair with every wire free, 570
start nets differed from revision B's DEF, of which 69 were listed or
released. It also left 11 start cells driving pins over the
slew limit, of which 4 took a larger size and 7 had no room, and the base's
ECO stage then added 20 cells.

2.4 Beside the free route
-------------------------

The held route's figures beside r20's layout L2, which r21 rebuilds, are
listed below. Sign-off counted both against revision B's routed DEF.

.. From sign-off of run r21H (--only, see section 2.1) and of run r21

================================  =======================  =======================
Figure                            L2, free route (r21)     Held route (r21H)
================================  =======================  =======================
Nets listed to route              40                       40
Start nets changed after the      901                      570 (78 routed: 40 less
detailed route                                             6 held, 44 released)
Held nets released                None held                44
Cells added, removed (targets     21, 3                    36, 3
150, 3)
Nets rerouted (target 240)        942                      1,181
Setup, func, ss / tt / ff         0.000 / 1.977 / 2.798    0.000 / 1.993 / 2.807
Hold, worst (shift, ff)           0.100 ns                 0.100 ns
Start's read path at ss           0.015 ns                 0.036 ns
(r18: 0.042 ns)
Electrical                        Passed                   Failed: 9 pins over the
                                                           slew limit at ss,
                                                           load_slew75819/A 1.951 ns
================================  =======================  =======================

The held route brought the start's read path back to 0.036 ns, since its
nets stayed held, but it moved more nets in all and broke the slew limit,
so it is not released. The pending row of ``signoff/pending`` gives both
figures and the cause.

3. Revision C at sign-off
=========================

Run r21 rebuilt revision C with the free route, and its routed DEF is
byte for byte that of r20, so its timing is r20's. Revision C's worst
paths in both modes beside revision B's of run r18 (whose DEF r21B also
rebuilds) are listed below.

.. From sign-off of revision B and revision C in run r21, make port-paths

======================================  ==========================  ==========================
Item                                    Revision B (r18, r21B)      Revision C (r21C)
======================================  ==========================  ==========================
Setup, func, ss / tt / ff               0.000 / 1.993 / 2.807 ns    0.000 / 1.977 / 2.798 ns
Setup, shift, ss / tt / ff              7.396 / 9.015 / 9.655 ns    7.396 / 9.015 / 9.655 ns
Hold, func, ss / tt / ff                0.520 / 0.240 / 0.116 ns    0.520 / 0.240 / 0.116 ns
Hold, shift, ss / tt / ff               0.410 / 0.177 / 0.100 ns    0.411 / 0.177 / 0.100 ns
Worst flip-flop setup, ss               0.042 ns                    0.015 ns
Late word setup, ss                     1.456 ns                    1.001 ns
out_data setup, ss                      20.873 ns                   20.851 ns
======================================  ==========================  ==========================

The setup figure of 0.000 ns at ss in func is the port boundary latches'
borrowing, as in every release. Three paths lose more than 0.020 ns at
ss:

* The start's read path from ``u_port_boundary.data_out[40]`` to
  ``u_ports.u_formatter.out_data_q[4]``, 0.042 to 0.015 ns, because the
  free route routed four of its nets again (run record r20, section 4).
* The out_data path from ``u_ports.u_formatter.late_select_q`` to
  ``out_data[3]``, 20.873 to 20.851 ns. The free route routed two of its
  nets again (``eco1_out_data[3]`` and ``net70645``, 0.051 to 0.054 pF),
  and a rerouted neighbour adds 3 fF to ``net64597``, whose own wires are
  unchanged; 0.020 ns of the loss is in the arrival.
* The late word's worst path, 1.456 to 1.001 ns, since it now runs into
  the copied gates of ``late_word_q[0]``.

Every other figure is within 0.016 ns of revision B's.

4. Size of the ECO against its targets
======================================

Sign-off's goals of revision C against the targets that were set before
the first ECO run (specification, section 12.3) are listed below.

.. From sign-off of revision C in run r21 (free route) and run r21H (held route)

===============  ======  ==================  ===================
Goal             Target  Free route (r21C)   Held route (r21H)
===============  ======  ==================  ===================
cells_added      150     21                  36
cells_removed    3       3                   3
nets_rerouted    240     942, missed         1,181, missed
===============  ======  ==================  ===================

No target changed.

5. Sweeps and expected failures
===============================

``make bench-sweeps`` runs inside ``make signoff`` at every level. Three
runs are new: realign_report (the ERROR report that waits behind a report
whose header is taken in the held slot, design review row H5),
realign_reload (a hold of 2 in the HIGH slot of word 2047 of a burst, then
a reload of all 2,048 words) and realign_partial (the same, with only words
1920 to 2047 reloaded, row H4). A listed miss must fail with error lines
that all match its own pattern. The results of run r21 are listed below.

.. From make bench-sweeps in run r21

===========  ====  ======================================================================
Level        Runs  Result
===========  ====  ======================================================================
Base         23    19 pass; realign_early, realign_clear, realign_report and
                   realign_partial fail exactly as listed
Revision B   23    The same
Revision C   32    31 pass, realign_report and realign_reload among them;
                   realign_partial fails exactly as listed
===========  ====  ======================================================================

The expected failures read as follows at the base (revision B adds the
surface sum line to realign_partial):

.. code-block:: text

   realign_early:   div_sync at the code write of case quick, -1 cycles from its event, hold 2: STATUS 0x0302, expected 0x0102
   realign_clear:   clear of div_realigned with div_sync 0 cycles from its slot, hold 2: STATUS 0x0002, expected 0x0102
   realign_report:  no ERROR 0x9001 (report taken with div_sync 0 cycles from its slot, hold 2) within 100 clk_core cycles
   realign_partial: hold 2 in the HIGH slot of word 2047, reload of words 1920 to 2047: snapshot word 1663 reads 0x5656, expected 0x5681
                    (and words 1791 and 1919, 8 candidate words, "12 words differ in all")

The full reload gives the model's candidates at every level, and the
surface sum at revisions B and C, so the host's recovery of the interface
specification, section 7, holds. The slot that moved by 12 cycles inside a
damaged burst in release 1.5 is traced in the testbench description,
section 3.4.2: a hold of 1 sampled at the end of the first phase-3 cycle
hides ``sample_ack``, the port side offers the word again, and the engine
writes it again in a MISS, LOW and HIGH slot. That is the lost acknowledge
that the specification, section 3.5, already describes, so no erratum is
added.

6. Slot mutants
===============

The three slot mutants that no sweep kills (ABORT and the clears of
start_rejected and samples_dropped) are now proved equal to revision C's
sequencer. ``make LEVEL=psyllid_acq_eco2 test-slot-proofs`` builds a miter
of the sequencer against each mutant, compares all 56 registers in every
cycle and proves it by k-induction with SymbiYosys and Yices (slot proofs,
sections 2 and 3). The proofs assume three request rules, nothing about
``core_phase``: the requests change only in the first phase-0 cycle after
a cycle of another phase, START never comes with ABORT or a flag clear
outside engine reset, and samples_dropped is high only in phase 3. The same
rules are bound to the sequencer in every sweep of revision C and in the
mutant builds, and every sweep of r21 kept them. The three killed mutants
fail the same proof from its base case, and ``test-slot-rules`` sees each
rule stop a short bench on a bad request pattern.

.. From make LEVEL=psyllid_acq_eco2 test-slot-proofs after the merge of the proofs

.. code-block:: text

   test-slot-proofs: abort equals revision C, proved by k-induction
   test-slot-proofs: clear_rejected equals revision C, proved by k-induction
   test-slot-proofs: clear_dropped equals revision C, proved by k-induction
   test-slot-proofs: start differs from revision C at step 3 of the base case, as it must

The mutants stay listed as survivors of ``test-slot-mutants``.

7. Verdicts at the end of make signoff
======================================

``make signoff`` now ends with each level's verdict read from its
``report.json`` and then the project's checks. A level at SIGNOFF OPEN is
reported as not signed off and does not fail the target, since its misses
stand in ``signoff/pending``; a failed check or a level without a verdict
fails it. On run r20's reports the script gave:

.. code-block:: text

   signoff: psyllid_acq: SIGNOFF PASS, signed off
   signoff: psyllid_acq_eco1: SIGNOFF PASS, signed off
   signoff: psyllid_acq_eco2: SIGNOFF OPEN, not signed off (open: goals)
   signoff: 2 of 3 levels signed off; not signed off: psyllid_acq_eco2
   signoff: the project's checks passed at all 3 levels

8. Checks of run r21
====================

.. From make signoff of run r21, commit 73c031b

=====================  ================================  ================================  ================================
Check                  Base level                        Revision B                        Revision C
=====================  ================================  ================================  ================================
Sign-off               SIGNOFF PASS                      SIGNOFF PASS                      SIGNOFF OPEN, nets_rerouted
Clock check            Passed                            Passed                            Passed
Floorplan check        Passed                            Passed, spread 24 of 25           Passed, spread 24 of 25
Scan shift simulation  Passed, 790 and 791 flops         Passed, 790 to 814 flops          Passed, 790 to 814 flops
Four-state start       Passed                            Passed                            Passed
Four-state bench       Passed, 12 runs                   Passed, 12 runs                   Passed, 12 runs
Sweeps                 Passed, 4 listed misses           Passed, 4 listed misses           Passed, 1 listed miss
Crossing report        Passed                            Passed                            Passed
Hand-off views         Passed (400 s)                    Passed (433 s)                    Passed (396 s), noted OPEN
Gate-level cases       Passed                            Passed                            Passed
=====================  ================================  ================================  ================================

.. code-block:: text

   SIGNOFF PASS psyllid_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS psyllid_acq_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN psyllid_acq_eco2 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   bench-sweeps: realign_partial failed as listed, snapshot words outside a damaged burst left wrong by a partial reload:
   Gate-level cases: 4 passed, 0 failed
   signoff: psyllid_acq: SIGNOFF PASS, signed off
   signoff: psyllid_acq_eco1: SIGNOFF PASS, signed off
   signoff: psyllid_acq_eco2: SIGNOFF OPEN, not signed off (open: goals)
   signoff: 2 of 3 levels signed off; not signed off: psyllid_acq_eco2
   signoff: the project's checks passed at all 3 levels

The routed DEFs of run r21 equal r20's at every level, so ``make picture
LEVEL=psyllid_acq_eco2`` wrote ``doc/layout_eco2.png`` again with the same
bytes, and ``runs/signoff.csv``, which the run recorded, is unchanged.

9. Failed or unchecked
======================

* Revision C is not signed off: nets_rerouted is 942 against 240 with the
  free route, and the held route did not close (section 2). The goal's
  target was not changed.
* The held route's placement rule measures track use by shape length, so
  overlapping shapes of one net count twice. Its thresholds (50% use, 100
  um, 15 rows) were set for this attempt and not varied.
* The start's read path at revision C holds 0.015 ns at ss, 0.027 ns less
  than at revision B, because the free route routed four of its nets again.
  The held route, which brought it back to 0.036 ns, is not released.
* The slot proofs start from any state the two copies share, so a power-up
  state in which they already differ is not covered. The request rules are
  checked in revision C's Verilator sweeps and mutant builds only, not in
  sign-off's bench, the four-state runs or the gate-level cases, and a rule
  broken inside the full sweep bench was seen once during development
  (rand_1, before the checks waited for seven reset cycles) but has no
  committed failure test; ``test-slot-rules`` shows each rule failing on a
  short bench. Whether each rule is needed by the proofs was not checked.
* realign_partial's pattern accepts any subset of its expected error lines,
  so a run that shows only some of the damaged words would still count as
  failing as listed; only the count line "12 words differ" pins the whole.
  The STATUS, slot-place and no-report checks inside the reload runs were
  not seen to fail.
* The 12-cycle trace comes from a probe simulation outside the testbench.
* A realignment in the first cycles of a run (code store write) trips the
  transform unit's RTL assertion one_pair_per_mem_cycle. It was seen by the
  bench author at revision B, is not simulated at release 1.1 and is not
  analysed, because the same realignment aborts the run.
* The start's port-side path lost 0.043 ns to coupling from new and
  rerouted wires at revision C, and no start cell was changed for it.
  Revision B's clk_io reference register at ss lies 0.0139 ns from the
  mean, beyond the model check's 0.010 ns allowance, which the check notes.
* The model check still passes a model written on the layout tool's own
  extraction (a listed miss of ``make test-handoff``), and the fault probes
  of revision B's bench ran in Verilator only.
* The earlier open items stand: SRAM timing figures are estimates on its
  typical-only view, and the gate-level cases take the SRAM's read timing
  from its model and run no scan capture.
