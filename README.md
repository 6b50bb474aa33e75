<!-- =========================================================================
     README.md
     Psyllid-ACQ block overview and status
     ========================================================================= -->

# Psyllid-ACQ

Psyllid-ACQ is the high-dynamics GNSS acquisition engine of a launch-range
translator receiver. It takes a 16 ms snapshot of sign-bit L1 samples at
1.024 MS/s over a 16-bit valid/ready packet port, searches one C/A satellite
over a grid of code phase, Doppler and Doppler rate (dechirp-and-fold lanes,
an in-memory radix-2 transform run forward and inverse, a code multiply with
coarse bin shifts and a max-hold surface), and returns the eight best
candidates on a second packet port. It is hardened flat in sky130hd with
nine `sky130_sram_2kbyte_1rw1r_32x512_8` macros, three related clocks
(clk_core, and clk_mem and clk_io divided on the block) and a scan shift
mode.

Four levels are built. The base level `psyllid_acq` runs at 90 MHz.
Revision B (`psyllid_acq_eco1`) is a functional ECO on the base's routed
database, and revision C (`psyllid_acq_eco2`) is a second ECO on revision
B's. The 100 MHz grade (`psyllid_acq_100mhz`) is a full implementation of
revision C's sources with clk_core at 100 MHz, clk_mem at 50 MHz and clk_io
at 25 MHz, with one RTL patch for timing that keeps revision C's function.
Every level carries the sequencer whose stopped runs wait for the report
place (design review, row H6). Run r29 laid out all four from a clean
checkout and ran their sign-off and the project's checks. The base,
revision B and the grade are signed off, with SIGNOFF PASS and every
project check passed. Revision C passes every project check but is not
signed off, because two of its ECO goals are missed (section 5).

![Routed layout](doc/layout.png)

The picture shows the base level's routed layout of run r29 (`make
picture`), with the macros as grey boxes and the PLL keep-out hatched in
the north-east corner. The grade's layout of run r29 is in
doc/layout_100mhz.png.

## 1. Targets and results

The targets of the specification are listed below against the figures of
run r29, at ss_100C_1v60 unless a corner is named. Run r29 rebuilt the four
levels from a clean checkout of commit 6ee58f6. The grade takes the same
targets with clk_core at 10 ns.

| Target | Specification | Base | Revision B | Revision C | 100 MHz grade |
|---|---|---|---|---|---|
| Clock | 90 MHz (11.111 ns) at ss, 1.60 V, 100 C, 5% OCV | Met, worst flip-flop 0.053 ns (est.) | Met, worst flip-flop 0.087 ns (est.) | Met, worst flip-flop 0.075 ns (est.) | Met at 10 ns, worst flip-flop 0.088 ns (est.) |
| Hold | met at ss and ff | 0.089 ns, shift at ff (est.) | 0.067 ns, shift at ff (est.) | 0.066 ns, shift at ff (est.) | 0.054 ns, shift at ff (est.) |
| Crossings between clk_core, clk_mem and clk_io | every ordered pair met at ss and ff, no false path, clock group or asynchronous relation | Met, worst setup 0.000 ns (latch borrowing 0.368 ns), worst hold 0.239 ns at ff (est.) | Met, worst setup 0.000 ns (latch borrowing 0.420 ns), worst hold 0.259 ns at ff (est.) | Met, worst setup 0.000 ns (latch borrowing 0.421 ns), worst hold 0.259 ns at ff (est.) | Met, worst setup 0.000 ns (latch borrowing 0.491 ns), worst hold 0.296 ns at ff (est.) |
| Transform time | at most 5,400 cycles | 5,133 cycles | 5,133 cycles | 5,133 cycles | 5,133 cycles |
| Satellite time | at most 5,100,000 cycles | 4,884,787 cycles | 4,884,787 cycles | 4,884,787 cycles | 4,884,787 cycles, at most 51 ms at 100 MHz |
| Cells | about 39,000 placed | 31,872 after synthesis, 41,602 placed | 33,476 after synthesis, 42,458 placed | 33,275 after synthesis, 42,481 placed | 31,888 after synthesis, 41,997 placed |
| Utilization at the floorplan | 46% | 45.85% | The base's floorplan | The base's floorplan | The base's floorplan |
| Outline | 1.6:1, long side east-west, at most 6,587,904 um2 | 3,246.68 x 2,029.12 um, 6,587,903 um2 | The base's outline | The base's outline | The base's outline |
| clk_core insertion delay | at most 3.5 ns | 3.243 ns | 3.287 ns | 3.287 ns | 3.339 ns |
| Insertion through a divider | at most 4.0 ns | clk_mem 3.777 ns, clk_io 3.398 ns | clk_mem 3.816 ns, clk_io 3.419 ns | clk_mem 3.817 ns, clk_io 3.418 ns | clk_mem 3.757 ns, clk_io 3.705 ns |
| Skew within each domain | at most 0.6 ns | clk_core 0.493 ns, clk_mem 0.495 ns, clk_io 0.235 ns | clk_core 0.486 ns, clk_mem 0.500 ns, clk_io 0.194 ns | clk_core 0.487 ns, clk_mem 0.500 ns, clk_io 0.193 ns | clk_core 0.498 ns, clk_mem 0.499 ns, clk_io 0.344 ns |
| Static IR drop | at most 3% per rail, 6 mW per macro | 0.35% | 0.35% | 0.35% | 0.38%, about 0.40% with the macros at 50 MHz (est.) |
| Power | no limit | 115.7 mW | 116.4 mW | 116.4 mW | 122.1 mW |
| DRC, LVS | clean | 0 DRC errors, LVS matched | 0 DRC errors, LVS matched | 0 DRC errors, LVS matched | 0 DRC errors, LVS matched |
| Pins and routing layers | ports west, clock and div_sync north, scan south, signals met1 to met4, grid met4 and met5 | As required, three scan pins moved (section 5) | The base's pins | The base's pins | The released pins, routing as required |
| Size of the ECO (cells added, removed, nets rerouted) | at most 1,018, 0, 2,760 at revision B and 150, 3, 240 at revision C | Not applicable | 837, 0, 2,273, met | 23, 5, 815, removed and rerouted missed | Not applicable |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN on cells_removed and nets_rerouted | SIGNOFF PASS |
| Project checks | every check passes | Passed, 4 listed misses in the sweeps | Passed, 4 listed misses in the sweeps | Passed, 1 listed miss in the sweeps | Passed, 1 listed miss in the sweeps; start check and scan shift at 11.111 ns |

Figures marked (est.) are estimates, because they rest on the SRAM's
typical-only view, derated by 10% and characterised for input slews up to
0.04 ns, while its inputs see up to 0.18 ns at the base in run r28
(`scripts/sram_pin_slews.tcl` on sign-off's SPEF at ss). The setup of
0.000 ns at ss is that of the port boundary latches, which borrow within
their limit.

## 2. Commands

`LEVEL` selects the level of every build and check target, and the base is
the default (`make LEVEL=psyllid_acq_eco2 route`). The files of each level
are listed below. The hand-off views keep the design name psyllid_acq at
every level.

| Item | psyllid_acq | psyllid_acq_eco1 | psyllid_acq_eco2 | psyllid_acq_100mhz |
|---|---|---|---|---|
| Sources | rtl/, tb/ | build/eco1, the patches of eco/ applied to a copy (`make eco-sources`) | build/eco2, revision B's patches and then those of eco/rev_c/ | build/100mhz, revision C's patches and then grade/rtl.patch |
| Constraints | constraints/psyllid_acq.*.sdc | the base's | the base's | constraints/psyllid_acq_100mhz.*.sdc |
| Synthesized netlist | build/synth/psyllid_acq.v | build/synth_eco1/psyllid_acq.v | build/synth_eco2/psyllid_acq.v | build/synth_100mhz/psyllid_acq.v |
| Layout | build/psyllid_acq | build/psyllid_acq_eco1 | build/psyllid_acq_eco2 | build/psyllid_acq_100mhz, with flow/settings_100mhz.tcl |
| Sign-off configuration | signoff/psyllid_acq.toml | signoff/psyllid_acq_eco1.toml | signoff/psyllid_acq_eco2.toml | signoff/psyllid_acq_100mhz.toml |
| Sign-off output (`SIGNOFF_DIR`) | build/signoff/psyllid_acq | build/signoff/psyllid_acq_eco1 | build/signoff/psyllid_acq_eco2 | build/signoff/psyllid_acq_100mhz |
| Hand-off views (`HANDOFF_DIR`) | build/handoff | build/handoff_eco1 | build/handoff_eco2 | build/handoff_100mhz |
| Simulation logs | build/sim | build/sim_eco1 | build/sim_eco2 | build/sim_100mhz |
| Gate-level cases and traces | build/gls/psyllid_acq | build/gls/psyllid_acq_eco1 | build/gls/psyllid_acq_eco2 | build/gls/psyllid_acq_100mhz |
| Layout picture | doc/layout.png | doc/layout_eco1.png | doc/layout_eco2.png | doc/layout_100mhz.png |

The grade is laid out from its own synthesis, as the base is, so the
placement targets (`make LEVEL=psyllid_acq_100mhz place`, `ci-flow`,
`test-floorplan-check`, `signoff-early`, `equivalence`) run at the base and
the grade. It runs revision C's testbench at clk_core 10 ns.

`make route` builds the base from synthesis to GDS, with the ECO stage on
the routed database. At an ECO level it first brings the route of the level
it is built on up to date, patches and synthesizes the sources, and runs
its ECO stages and then the base's repair, final and GDS stages on that
database. The ECO stage also routes again the nets whose wires close a
hole under the kit's minimum hole area, and gives each cell whose extracted
delay is negative at either corner a smaller size (or its input's driver a
larger one), so that the SDF of the gate-level cases holds no negative cell
delay, which the simulator would clamp; `make gls-sdf` fails on one.
Revision C's held route (eco/rev_c/route.tcl, held_prepare.tcl,
held_route.tcl, held_procs.tcl and wire_calls.tcl, specification, section
12.4) is not part of the build or CI; it ran at commit 73c031b (run r21H).

`make signoff` rebuilds the four levels from a clean checkout. Each level
is routed, signed off as a whole (`signoff run signoff/LEVEL.toml`, every
mode and corner) and checked by the project's own checks: the clock check
at both corners (`make check-clocks`), the floorplan check, the scan shift
simulation (`make scan-sim`), the four-state start check (`make xcheck`),
the four-state testbench (`make bench-4state`), the reset and realignment
sweeps (`make bench-sweeps`), the crossing report (`make crossing-report`),
the hand-off views (`make handoff`) and the gate-level cases with
sign-off's delays at both corners (`make gls-corners`). `SIGNOFF_FLAGS`
(for example `--record`) is passed to every sign-off run. The target ends
with each level's verdict and then the project's checks. A level at
SIGNOFF OPEN is reported as not signed off, and its misses stand in
`signoff/pending`. Only a level at SIGNOFF PASS is signed off. A failed
check or a level without a verdict fails the target. Revision B is routed
on the base and revision C on revision B, and the grade on its own, so
`make -j2 signoff` runs the grade's chain beside the base's. The sign-off
runs take a lock and run one at a time, so that a recorded run never
rewrites `runs/signoff.csv` beside another.

The clock check reads sign-off's SPEF of each corner. An ECO level has no
floorplan or placed DEF of its own, so its floorplan check runs the
floorplan rules on the base floorplan and the rules after placement on its
routed DEF. Its scan shift simulation and start check take the patched
testbench in build/eco1/tb or build/eco2/tb.

`make handoff` writes the views for chip integration into `HANDOFF_DIR`
(GDS, LEF abstract, Liberty and SPEF at ss, tt and ff, routed netlist and
one SDC for each mode and corner), reads each one back against sign-off
and times each Liberty model in a wrapper against the flat block.

`make gls CORNER=slow` (or `fast`) simulates the level's routed netlist
with SDF written from sign-off's SPEF, the kit's timed cell models and a
monitor on every clock pin. The cases start, realign, scan and quick must
each give the RTL's port trace (`make gls-ref`) with no timing check
violation and no clock pin failure. `make gls-zero` runs them at zero
delay.

The project's checks are seen to fail on bad inputs by `make
test-clock-check`, `test-scan-sim`, `test-xcheck`, `test-crossing-report`,
`test-npc-pairs`, `test-handoff` and `test-gls` at every level, and by
`make test-floorplan-check` at the base. `make test-gls-bench` shows the
testbench's own checks failing. `make LEVEL=psyllid_acq_eco2
test-slot-mutants` requires revision C's slot mutants to fail its sweeps,
three listed survivors aside, and `test-slot-proofs` proves those three
equal to the sequencer. `make test-signoff-verdicts` sees an OPEN level
reported as not signed off.

`make ci` runs what continuous integration runs and ends with a line
`N passed, N failed`. It covers the model, the testbenches, sweeps,
four-state runs and `make gls-ref` at every level, the slot mutants and
proofs, the verdict and clock monitor tests, synthesis through placement
with equivalence at the base and the grade, and `signoff run --early` on
the placed base and grade and on the synthesized netlists of revisions B
and C. Independent steps run side by side within 15 cores. Other targets
are `make place`, `make eco`, `make npc-pairs`, `make picture`, `make
port-paths`, `make path-groups-place` and `path-groups-route` (the worst
path of each path class, with `test-path-groups`) and `make patch-equiv`
(the grade's patched module proved equal to revision C's, with
`test-patch-equiv`).

## 3. Tools

The build needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in the tool notes (with their
versions and the step each runs), OpenROAD and KLayout for extraction, the
clock check, the crossing report, pictures and the GDS, Verilator,
SymbiYosys with Yosys and Yices for the slot proofs, Yosys for the grade's
patch proof, `flock` for the lock of `make signoff`, Python 3 with NumPy
and pytest, and the sky130A PDK with the sky130 SRAM macros in
`$PDK_ROOT`. Tool commands live in `tools/tools.mk`, `tools/levels.mk`,
`tools/gls.mk` and `tools/gls_tb.mk`.

## 4. Documents

The documents of the block are listed below.

| Document | Contents |
|---|---|
| doc/specification.rst | Design, clocks, resets, arithmetic, memories, units, budget, floorplan, revisions B and C, the 100 MHz grade |
| doc/interface.rst | Packets, registers, ordering, reset behaviour and errata at the ports |
| doc/integration.rst | Datasheet for chip integration: pins, clocks, resets, budgets, power, views |
| doc/crossing_report.rst | Worst setup and hold of each pair of functional clocks, run r28 |
| doc/design_review.rst | Review findings, fixes and their tests |
| doc/release_notes.rst | Releases 1.7 back to 1.0 as declared, with their figures and open items |
| tb/README.rst, tests/README.rst | Testbench runs, the reset rules they cover, and the project's own simulations |
| formal/README.rst | Slot proofs of revision C's sequencer |
| tools/README.rst | Tool versions, make interface and tool notes |
| runs/README.rst | Table of layout runs and their records |

## 5. Closed and open

The main items closed by releases 1.0 to 1.7 are listed below.

- The clock check and the hand-off views take sign-off's own parasitics,
  on which clk_core meets its insertion and skew limits (release 1.1).
- Revision B signs off, with the setup miss of run r17 closed and one
  constraint file per mode and corner (release 1.3).
- The reset sweeps run in CI, and a realignment at every step of a run is
  swept at every level (releases 1.1, 1.4 and 1.5).
- The gate-level cases run with sign-off's delays at both corners, the scan
  exit included (release 1.4).
- Revision C fixes G1, H2 and H5 (release 1.5). Its three surviving slot
  mutants are proved equal to its sequencer, and `make signoff` ends with
  each level's verdict (release 1.6).
- The 100 MHz grade closes timing at 10 ns on sign-off's parasitics
  (SIGNOFF PASS in run r24), with div_sync on a planned route (review
  finding S1, 1.723 ns from pin to D), the read cone and its latches placed
  together (S2), and one RTL patch of the grade proved equal to revision C's
  module (S3). Its crossing report, clock check, hand-off views, sweeps and
  four-state bench pass at its periods (release 1.7).
- Every run that a START begins sends its own report, in order, however
  long the host holds out_ready low (design review, row H6, sweep
  report_queue at every level), and the hand-off abstract leaves the PLL
  keep-out free of obstructions and outside the block's footprint (run
  r28). The grade's gate-level cases pass at both corners on its layout of
  run r28.
- The gate-level cases of revision B and revision C pass at both corners,
  since the ECO stage leaves no negative cell delay in the SDF (section 2,
  run r29).

The items left open are listed below.

- Revision C is not signed off. In run r29 it misses its goal on rerouted
  nets (815 against 240) and on removed cells (5 against 3,
  the old cone of late_word_q[0] on revision B's new route), and the held
  route of run r21H did not close and rerouted 1,181 nets once repaired
  (`signoff/pending`).
- The base's scan_clk, scan_en and scan_mode sit at x 1,410.590, 914.710
  and 884.350 um on the south edge, where the pin placer put them on the
  mended sequencer's netlist, not at their places of releases 1.0 to 1.7
  (910.110, 1,463.030 and 1,727.070 um), which the grade keeps. Held at
  those places (run r26), they made revision B's ECO add 1,439 cells and
  reroute 3,352 nets, over its goals.
- `make test-handoff` fails at the base, revision B and the grade in run
  r28: the read-back passes the netlist timed on the layout tool's own
  extraction (setup within 0.013 ns and hold within 0.009 ns of sign-off at
  tt_025C_1v80, against a tolerance of 0.020 ns), so that check is not seen
  failing there. Its other cases fail as they must.
- The grade's four-state start check and scan shift simulation run with
  clk_core at 11.111 ns, which the locked testbench fixes
  (`signoff/pending`).
- The grade's margins are small in runs r28 and r29: div_sync 0.088 ns at
  ss, hold 0.054 ns at ff, clock slew 145.7 ps against 150 ps, and the
  delay of rebuffer53839 (an inv_6) 0.000 ns at ff, which the ECO stage
  leaves since it is not negative.
- The base and revision B keep G1, H2 and H5 as errata and as the listed
  misses realign_early, realign_clear and realign_report.
- A realignment that meets a sample word in flight damages up to three
  other words at every level, so the host must reload all 2,048 words (H4,
  listed miss realign_partial).
- A realignment during the code store write trips the transform unit's RTL
  assertion one_pair_per_mem_cycle. It was seen at revision B, is not
  simulated at the base and is not analysed, since the same realignment
  aborts the run.
- The model check passes a model written on the layout tool's own
  extraction at the base and revision B, which only the read-back tells
  apart (listed miss of `make test-handoff`).
- The slot proofs start from any state the two copies share, and the
  request rules are checked only in revision C's Verilator sweeps and
  mutant builds.
- The fault probes of revision B's testbench ran in Verilator only.
- SRAM timing figures are estimates on the macro's typical-only view. The
  gate-level cases take the SRAM's read timing from its simulation model
  and run on the func constraints' SDF alone (the shift file is checked to
  be equal). They and the sweeps leave unchecked timing checks that report
  without making a flop unknown, scan capture, holds of 1 and 3 at gate
  level with delays, and guards that no bad input trips (run record r19,
  section 6).
- The clk_core margins of 0.1 ns stand against a spread of up to 0.1 ns
  that placement changes gave.
- An ERROR word taken before a port reset is held not to be sent again by
  the reset sweeps only, not by sign-off's draw.

## 6. Releases

Each release is listed below with the commit and run that gave its figures
and the sign-off verdict of each level. The release notes give each one in
full. Runs r28 (commit ca00cea) and r29 (commit 6ee58f6), of which section
1 gives r29, follow release 1.7 and are not releases of their own.

| Release | Delivered | Commit | Run | Verdict |
|---|---|---|---|---|
| 1.7 | The 100 MHz grade, a full layout of revision C's sources at 10 ns; README cut to the hand-off | 3c65b33 | r24 (first placement r22, closure r23) | Base and revision B SIGNOFF PASS, revision C SIGNOFF OPEN, grade SIGNOFF PASS with its gate-level cases failed |
| 1.6 | Held route of revision C (not released), slot proofs, sweeps for H4 and H5, verdict lines | 73c031b | r21, held route r21H | Base and revision B SIGNOFF PASS, revision C SIGNOFF OPEN |
| 1.5 | Revision C (ID 0xAC03), fixing G1, H2 and H5 | 3a407d8 | r20 | Base and revision B SIGNOFF PASS, revision C SIGNOFF OPEN |
| 1.4 | Realignment sweeps, gate-level cases with sign-off's delays | 785adec | r19 | Base and revision B SIGNOFF PASS |
| 1.3 | Revision B signed off, with the late word register | 4fde954 | r18 | Base and revision B SIGNOFF PASS |
| 1.2 | Revision B (ID 0xAC02), first form, superseded by 1.3 | dd5cc83 | r17 | Base SIGNOFF PASS, revision B SIGNOFF OPEN |
| 1.1 | Base level closed on sign-off's parasitics, reset sweeps | 3534c9c | r16 | SIGNOFF PASS |
| 1.0 | RTL, testbench, flow to GDS and first sign-off | 0910a3e | r15 | SIGNOFF PASS |
