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
candidates on a second packet port. It is hardened flat in sky130hd at
90 MHz with nine `sky130_sram_2kbyte_1rw1r_32x512_8` macros, three related
clocks (clk_core, and clk_mem and clk_io divided on the block) and a scan
shift mode.

![Routed layout](doc/layout.png)

The picture shows the routed layout of run r16 (`make picture`): standard
cells as their density in four shades of blue, the macros as grey boxes with
their store names (snapshot S0 and S1 in the west, transform banks T0 to T3
in the centre, code store C0 and surface U0 and U1 in the east column), the
PLL keep-out hatched in the north-east corner and the pins as marks on the
edges.

Three levels are built. Run r21 (`make signoff` from a clean checkout,
release 1.6 in section 5) rebuilt the base level, release 1.1, to GDS with
the figures of run r16, revision B, release 1.3 (section 8), as an ECO on
that database, both with the routed DEFs of run r18, and revision C as an
ECO on revision B's, with the layout of run r20. The base and revision B
sign off with SIGNOFF PASS and every check of the project passed at all
three levels, the clock check on sign-off's own parasitics, the hand-off
views and the gate-level cases with sign-off's delays among them. Revision
C's ECO goal on rerouted nets (942 against 240) stands in
`signoff/pending`, so revision C is not signed off. The table below gives
the base level's figures.

## 1. Targets and results

The targets of the requirements are listed below against the figures of run
r16, at ss_100C_1v60 unless a corner is named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 90 MHz (11.111 ns) at ss, 1.60 V, 100 C, 5% OCV | Setup met in both modes at every corner; worst flip-flop endpoint 0.085 ns, port boundary latches borrow within their limit | sign-off, crossing report |
| Hold | met at ss and ff | Met, worst 0.114 ns (shift, ff) | sign-off |
| Crossings between clk_core, clk_mem and clk_io | every ordered pair met at ss and ff, no false path, clock group or asynchronous relation | Met, worst setup 0.000 ns (latch borrowing, clk_io to clk_core), worst hold 0.245 ns (clk_io to clk_core, ff) | crossing report |
| Transform time | at most 5,400 cycles | 5,133 cycles | testbench workload |
| Satellite time | at most 5,100,000 cycles | 4,884,787 cycles | testbench workload |
| Cells | about 39,000 placed (16 lanes planned) | 32,194 after synthesis at 16 lanes, 42,425 placed with taps, tree and repair | runs/README.rst |
| Utilization at the floorplan | 46% | 45.90% | floorplan check |
| Outline | 1.6:1, long side east-west, fixed at RTL freeze (at most 6,587,904 um2) | 3,246.68 x 2,029.12 um, 6,587,903 um2 | sign-off |
| clk_core insertion delay | at most 3.5 ns | 3.377 ns latest, on sign-off's SPEF | clock check |
| Insertion through a divider | at most 4.0 ns | clk_mem 3.876 ns, clk_io 3.446 ns | clock check |
| Skew within each domain | at most 0.6 ns | clk_core 0.495 ns, clk_mem 0.497, clk_io 0.291 | clock check |
| Static IR drop | at most 3% per rail, 6 mW per macro | VPWR 0.33%, VGND 0.35% | sign-off |
| Power | | 116.5 mW at the sign-off workload (76.6 mW of it the nine macros) | sign-off |
| DRC, LVS | clean | 0 DRC errors, LVS matched | sign-off |
| Pins | ports west, clock and div_sync north, scan south | as required | floorplan check |
| Routing layers | signals met1 to met4, grid met4 and met5 | as required | floorplan check, sign-off |

SRAM timing figures are estimates: the macro has a typical-only view, derated
by 10%, characterised for input slews up to 0.04 ns, while its inputs see up
to 0.19 ns (clock pins 0.20 ns) in run r16 (`scripts/sram_pin_slews.tcl` on
sign-off's SPEF at ss).

## 2. Commands

Three levels are built. Release 1.1 is the base level `psyllid_acq`,
revision B is the level `psyllid_acq_eco1`, a functional ECO on the routed
database of the base, and revision C is the level `psyllid_acq_eco2`, a
functional ECO on the routed database of revision B. `LEVEL` selects the
level of every build and check target (`make LEVEL=psyllid_acq_eco2
route`), and the base is the default. The files of each level are listed
below. The hand-off views keep the design name psyllid_acq at every level.

| Item | psyllid_acq | psyllid_acq_eco1 | psyllid_acq_eco2 |
|---|---|---|---|
| Sources | rtl/, tb/ | build/eco1, the patches of eco/ applied to a copy (`make eco-sources`) | build/eco2, revision B's patches and then those of eco/rev_c/ |
| Synthesized netlist | build/synth/psyllid_acq.v | build/synth_eco1/psyllid_acq.v | build/synth_eco2/psyllid_acq.v |
| Layout | build/psyllid_acq | build/psyllid_acq_eco1 | build/psyllid_acq_eco2 |
| Sign-off configuration | signoff/psyllid_acq.toml | signoff/psyllid_acq_eco1.toml | signoff/psyllid_acq_eco2.toml |
| Sign-off output (`SIGNOFF_DIR`) | build/signoff/psyllid_acq | build/signoff/psyllid_acq_eco1 | build/signoff/psyllid_acq_eco2 |
| Hand-off views (`HANDOFF_DIR`) | build/handoff | build/handoff_eco1 | build/handoff_eco2 |
| Simulation logs | build/sim | build/sim_eco1 | build/sim_eco2 |
| Gate-level cases and traces | build/gls/psyllid_acq | build/gls/psyllid_acq_eco1 | build/gls/psyllid_acq_eco2 |
| Layout picture | doc/layout.png | doc/layout_eco1.png | doc/layout_eco2.png |

`make route` builds the base from synthesis to GDS, with the ECO stage on the
routed database. At an ECO level it first brings the route of the level it
is built on up to date, patches the sources and synthesizes them, and runs
the level's stages on that routed database (changed cones, placement, clock
pins, scan chains, routing). Revision C takes revision B's cone, placement
and route scripts with scripts of its own in eco/rev_c/ for the cone patch,
the clock pin and the scan splice. `ECO2_ROUTE=held` routes revision C's
changed nets among the start's wires held instead (specification, section
12.4); revision C is released with the default free route. The repair, final and GDS stages of the
base flow then run in the level's folder.

`make signoff` rebuilds the three levels from a clean checkout. Each level is
routed, signed off as a whole (`signoff run signoff/LEVEL.toml`, every mode
and corner) and then checked by the project's own checks: the clock check at
both corners (`make check-clocks`), the floorplan check, the scan shift
simulation through every chain on the routed netlist (`make scan-sim`), the
four-state start check (`make xcheck`), the testbench in the four-state
simulator (`make bench-4state`), the reset and realignment sweeps (`make
bench-sweeps`), the crossing report (`make crossing-report`), the hand-off
views with their model check (`make handoff`) and the gate-level cases with
sign-off's delays at both corners (`make gls-corners`). Every sign-off run
and check runs, and the target fails when one of them fails. `SIGNOFF_FLAGS`
(for example `--record`) is passed to every sign-off run. The levels are flat, so sign-off's timing is the flat timing.
The target ends with each level's verdict, "not signed off" for a level at
SIGNOFF OPEN (whose misses stand in `signoff/pending`), and then the
project's checks; a failed check or a level without a verdict fails it.

The clock check reads sign-off's SPEF of each corner, and only for the DEF
that sign-off read. An ECO level has no floorplan or placed DEF of its own,
so its floorplan check runs the floorplan rules on the base floorplan and
the rules after placement on its routed DEF. At an ECO level the testbench
sources of the scan shift simulation and the start check are the patched
copies in build/eco1/tb or build/eco2/tb.

`make handoff` writes the views for chip integration from the routed
database and sign-off's own parasitics of it into `HANDOFF_DIR` (GDS, LEF
abstract, Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, routed
netlist, sign-off's SPEF at each corner, and one SDC for each mode and
corner, whose budgets count from the register that sign-off takes at that
corner), reads each one back against sign-off and times each Liberty model
in a wrapper against the flat block. The project's checks are seen to fail by `make
test-clock-check`, `test-scan-sim`, `test-xcheck`, `test-crossing-report`,
`test-npc-pairs`, `test-handoff` and `test-gls` at every level, by `make
test-floorplan-check` at the base, and by `make LEVEL=psyllid_acq_eco2
test-slot-mutants`, whose mutants of revision C's request slot must fail
its sweeps (three listed survivors aside, testbench description, section
3.4). `make LEVEL=psyllid_acq_eco2 test-slot-proofs` proves the three
survivors equal to revision C's sequencer and sees the killed mutants fail
the same proof, and `make test-signoff-verdicts` sees an OPEN level
reported as not signed off.

`make gls CORNER=slow` (or `fast`) simulates the routed netlist of the level
with SDF written from sign-off's SPEF of ss_100C_1v60 (or ff_n40C_1v95), the
kit's timed cell models with every timing check, and a monitor on every
clock pin. It runs the cases start, realign, scan and quick, and each must
give the port trace of the RTL, which `make gls-ref` writes, with no timing
check violation and no clock pin failure (integration notes, section 12).
`make gls-zero` runs the cases on the routed netlist at zero delay, and
`make test-gls-bench` shows the testbench's own checks failing on bad
inputs (Psyllid-ACQ testbench, section 3.5).

`make ci` runs what continuous integration runs: the model's self-checks,
the testbench with its coverage and mutants (`signoff run
signoff/psyllid_acq.toml --only lock,design,bench,coverage,mutants`), the
revision B and revision C testbenches on their patched sources (`--only
lock,design,bench`), the reset and realignment sweeps of the testbench in
Verilator (`make bench-sweeps`, the three levels side by side), the
testbench in the four-state simulator and the gate-level cases on the RTL
(`make gls-ref`) at every level, revision C's slot mutants and slot
proofs, the verdict lines' own test, the clock
monitor's own test (`make test-gls-monitor`), synthesis through placement
with the floorplan check and its failure test, equivalence of the placed
netlist with the RTL, `signoff run --early` on the placed layout, and
`signoff run --early` on the synthesized netlists of revisions B and C,
which CI does not place.
It ends with a line `N passed, N failed`.

The placement stages, `make ci-flow`, `test-floorplan-check`,
`signoff-early` and `equivalence` run at the base only. Other targets: `make
place`, `make eco`, `make npc-pairs`, `make picture` (doc/layout.png, or at
an ECO level its picture with the cells that its start lacks marked) and
`make port-paths` (the worst port-side setup paths on sign-off's
parasitics).

## 3. Tools

The build needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` (with their
versions and the step each runs), OpenROAD and KLayout for extraction, the
clock check, the crossing report, pictures and the GDS, Verilator,
SymbiYosys with Yosys and Yices for the slot proofs, Python 3 with NumPy and
pytest, and the sky130A PDK with the sky130 SRAM macros in `$PDK_ROOT`. Tool commands live in `tools/tools.mk`, `tools/levels.mk`,
`tools/gls.mk` and `tools/gls_tb.mk`.

## 4. Documents

| Document | Contents |
|---|---|
| doc/specification.rst | Design, clocks, resets, arithmetic, memories, units, budget, floorplan |
| doc/interface.rst | Packets, registers, ordering and reset behaviour at the ports |
| doc/integration.rst | Datasheet for chip integration: pins, clocks, resets, budgets, power, views |
| doc/crossing_report.rst | Worst setup and hold of each pair of functional clocks, run r16 |
| doc/design_review.rst | Review findings, fixes and their tests |
| tb/README.rst, tests/README.rst | Testbench runs, the reset rules they cover, and the project's own simulations |
| runs/README.rst | Table of layout runs and their records |

## 5. Release 1.6 (revision C's held route, not signed off)

Release 1.6 tries revision C's missed goal on rerouted nets with a route
that holds every untouched net's wiring, proves the slot mutants that no
sweep kills, adds sweeps for two errata and ends `make signoff` with each
level's verdict. It takes its figures from commit 73c031b, whose `make
signoff SIGNOFF_FLAGS=--record` is run r21 (runs/r21_release_1_6.rst;
`runs/signoff.csv` holds its sign-off figures). The base and revision B
signed off with SIGNOFF PASS, and their routed DEFs are those of runs r18
to r20. Revision C ended SIGNOFF OPEN with only its goal on rerouted nets
open, and every project check passed at all three levels, in 139 minutes.

The held route (`make LEVEL=psyllid_acq_eco2 ECO2_ROUTE=held route`,
specification, section 12.4) routes the 40 changed nets in a session of
their own in which every other net is special, so that the router cannot
move it, and releases held nets only by written rules. It did not close: the
changed start nets must be routed anew, and in the port side's rows and
beside the sequencer they need more tracks than the held wiring leaves.
After 44 releases 212 violations were left between the routed nets. With
those repaired with every wire free (run r21H) sign-off counted more
rerouted nets than the free route and failed its slew limit, so revision C
keeps the free route of release 1.5. The figures of both are listed below.

| Figure | Free route (r21, released) | Held route (r21H) |
|---|---|---|
| Nets rerouted (target 240) | 942 | 1,181 |
| Cells added, removed (targets 150, 3) | 21, 3 | 36, 3 |
| Held nets released | None held | 44, by rule |
| Start's read path at ss (r18: 0.042 ns) | 0.015 ns | 0.036 ns |
| Electrical checks | Passed | 9 pins over the slew limit at ss |

![Revision C routed layout](doc/layout_eco2.png)

The picture shows revision C's routed layout of run r21 (`make picture
LEVEL=psyllid_acq_eco2`), with the cells that revision B lacks in red; it
is the layout of run r20.

The sweeps run at all three levels in `make signoff`. At the base and
revision B realign_early, realign_clear, realign_report and realign_partial
fail exactly as listed. At revision C every run passes but
realign_partial, which fails as listed at every level, since no release
fixes the snapshot's damage beyond a burst (run record r21, section 5).
`make signoff` now ends with each level's verdict:

```
signoff: psyllid_acq: SIGNOFF PASS, signed off
signoff: psyllid_acq_eco1: SIGNOFF PASS, signed off
signoff: psyllid_acq_eco2: SIGNOFF OPEN, not signed off (open: goals)
signoff: 2 of 3 levels signed off; not signed off: psyllid_acq_eco2
signoff: the project's checks passed at all 3 levels
```

Closed in this release:

- The three slot mutants that no sweep kills (ABORT and the clears of
  start_rejected and samples_dropped) are proved equal to revision C's
  sequencer by k-induction under three request rules that every revision C
  sweep checks (`make LEVEL=psyllid_acq_eco2 test-slot-proofs`; slot
  proofs, sections 2 and 3).
- The lost ERROR report (H5) rests on the committed sweep realign_report, a
  listed miss at the base and revision B that passes at revision C.
- The snapshot's recovery (H4) rests on committed sweeps at every level:
  realign_reload shows that a full reload gives the model's candidates, and
  realign_partial is a listed miss with the exact wrong words and
  candidates of a partial reload.
- The slot that moved by 12 cycles is traced to the lost `sample_ack` of a
  hold of 1 at the end of the first phase-3 cycle, the documented fault
  (testbench description, section 3.4.2); no new erratum.
- `make signoff` no longer ends with "passed at all three levels" when a
  level is SIGNOFF OPEN.

Left open:

- Revision C is not signed off: nets_rerouted is 942 against 240 with the
  free route, and the held route did not close (run record r21, section 2;
  `signoff/pending`).
- The start's read path at revision C holds 0.015 ns at ss, 0.027 ns less
  than at revision B, because the free route routed four of its nets again.
- A realignment that meets a sample word in flight damages up to three
  other words at every level; the host must reload all 2,048 words (H4,
  interface specification, section 7).
- A realignment in the first cycles of a run (code store write) trips the
  transform unit's RTL assertion one_pair_per_mem_cycle. It was seen by the
  bench author at revision B, is not simulated at release 1.1 and is not
  analysed, since the same realignment aborts the run.
- The start's port-side path lost 0.043 ns to coupling from new and
  rerouted wires, and no start cell was changed for it. Revision B's clk_io
  reference register at ss lies 0.0139 ns from the mean, beyond the model
  check's 0.010 ns allowance, which it notes.
- The slot proofs start from any state the two copies share, and the
  request rules are checked only in revision C's Verilator sweeps and the
  mutant builds, not in sign-off's bench, the four-state runs or gate
  level.
- The items left open by release 1.4 stand (section 7), the first of them
  aside: the model check still passes a model written on the layout tool's
  own extraction (a listed miss of `make test-handoff`), and fault probes
  of revision B's bench ran in Verilator only.

## 6. Release 1.5 (revision C, not signed off)

Release 1.5 adds revision C, level `psyllid_acq_eco2`, a second functional
ECO on the routed database of revision B. It fixes design review row G1 and
two faults of the same cause: a div_sync pulse with a hold of 2, sampled in
the phase-0 cycle in which the engine takes a port-side request, showed the
engine the request again in the held cycles. At revision C the sequencer
acts on a port-side request only in the first phase-0 cycle after a cycle
of another phase, told by a new register of phase 0 from the cycle before
(specification, sections 3.5 and 12), and register 0x00 reads 0xAC03. The
base and revision B stay as released, with their errata listed in the
interface specification, section 7. The release takes its figures from
commit 3a407d8, whose `make signoff SIGNOFF_FLAGS=--record` is run r20
(runs/r20_release_1_5.rst; `runs/signoff.csv` holds its sign-off figures).
The base and revision B signed off with SIGNOFF PASS and their routed DEFs
are those of runs r18 and r19. Revision C ended SIGNOFF OPEN.

The ECO gates the six request nets where they enter the engine with seven
and2b cells, takes start nets of equal function for all but four gates of
the ID bit's cone, and removes the three cells of the old cone, 21 cells
added in all with the hold and repair buffers. Its figures beside revision
B's are listed below, from run r20.

| Item | Revision B (r18, r19) | Revision C (r20) |
|---|---|---|
| ID register | 0xAC02 | 0xAC03 |
| Cells placed | 43,376 | 43,396 |
| Cells added, removed, nets rerouted against the start | 943, 0, 2,579 | 21, 3, 942 (targets 150, 3, 240) |
| Setup, func at ss / tt / ff | 0.000 / 1.993 / 2.807 ns | 0.000 / 1.977 / 2.798 ns |
| Hold, worst (shift, ff) | 0.100 ns | 0.100 ns |
| Worst flip-flop setup at ss (start's read path) | 0.042 ns | 0.015 ns |
| clk_core latest, skew at ss | 3.379, 0.498 ns | 3.378, 0.497 ns |
| Scan chains | 790 to 814 flops | 790 to 814 flops (chain 4 takes the new flop, 800) |
| Power at the sign-off workload | 117.2 mW | 117.2 mW |

![Revision C routed layout](doc/layout_eco2.png)

The picture shows revision C's routed layout of run r20 (`make picture
LEVEL=psyllid_acq_eco2`), with the cells that revision B lacks in red.

The sweeps run at all three levels in `make signoff`. At the base and
revision B realign_early (START taken twice) and realign_clear (the lost
div_realigned) fail exactly as listed, and at revision C every run passes,
with nine slot runs that place a pulse at every count around each request.
The gate-level realign case at revision C puts a hold of 2 on the cycle in
which the engine takes START and passes at both corners. `make signoff` with
three levels took 128 minutes.

The errata of the earlier releases are listed below, with what a host sees
and how it recovers in the interface specification, section 7.

| Erratum | Releases 1.0 to 1.4 (ID 0xAC01, 0xAC02) | Revision C (ID 0xAC03) |
|---|---|---|
| START taken twice at a hold of 2 (G1) | STATUS 0x0302 after ERROR `realigned` | Fixed, STATUS 0x0102 |
| div_realigned cleared again at a hold of 2 (H2) | ERROR `realigned` with div_realigned 0 | Fixed, the flag stays set |
| ERROR report lost behind a taken report (H5) | The waiting ERROR report is never sent | Fixed |
| Snapshot words beyond a damaged burst (H4) | Wrong after a partial reload | Not fixed, reload all 2,048 words |

Closed in this release:

- G1, START taken twice at a realignment, is fixed at revision C. The base
  and revision B keep it as an erratum and a listed miss.
- The lost div_realigned (design review, H2) and the lost ERROR report (H5),
  found while revision C was specified, are fixed at revision C.

Left open:

- Revision C is not signed off. Its ECO goal on rerouted nets is missed:
  942 against 240. The detailed router routes about 900 start nets again
  around any edit in the crowded rows of the port side and the sequencer,
  whatever its size, which the target's derivation left out. Five layouts
  (1,125, 942, 986, 936 and 970 nets) did not bring it down, and the row
  stands in `signoff/pending` (run record r20, section 3).
- The start's read path at revision C holds 0.015 ns at ss, 0.027 ns less
  than at revision B, because the router routed four of its nets again.
- A realignment that meets a sample word in flight can write wrong bytes
  into up to three other words that share its rows, at every level. The
  host must reload all 2,048 words of the snapshot after a realignment
  (interface specification, section 7; design review, H4). No committed
  sweep covers a partial reload.
- Three of revision C's six slot mutants (ABORT and the clears of
  start_rejected and samples_dropped) survive as listed, argued unreachable.
  The lost ERROR report has no listed miss at the base and revision B.
- The items left open by release 1.4 stand (section 7), the first of them
  aside.

## 7. Release 1.4 (realignment sweeps and gate-level simulation)

Release 1.4 closes the two open items of release 1.3 that had never been
run: a realignment in the first cycles of a run, and simulation with routed
delays. It takes its figures from commit 785adec, whose `make signoff
SIGNOFF_FLAGS=--record` is run r19 (runs/r19_release_1_4.rst;
`runs/signoff.csv` holds its sign-off figures). The layouts of both levels
are those of run r18: the routed DEFs of both levels are byte for byte those
of r18, and every figure of sections 1 and 7 stands. The design changed in
four RTL assertions only, and synthesis writes the same netlists. The
commits after 785adec change documents and records only.

The realignment sweeps of `make bench-sweeps` place a div_sync pulse at each
divider count of the code write (holds of 1, 2 and 3 and one pulse that
agrees), with the stream capture empty and full, and at each step of a run from the code write to the
report, 44 pulses in four runs at each level. After each pulse the next run
without an engine reset must return the model's candidates, and at
revision B the model's surface sum, and no run may read a row that an
earlier run wrote. The gate-level cases run on the routed netlist of each
level with SDF from sign-off's SPEF, the kit's timed cell models with every
timing check, and a monitor on every clock pin (integration notes, section
12). Each case must give the RTL's port trace at every clk_io edge. The
table below gives the cases of run r19.

| Case | Cycles | Base, ss and ff | Revision B, ss and ff |
|---|---|---|---|
| start: resets, div_sync, configuration, ID and STATUS | 1,283 | Passed, 0 timing check violations | Passed, 0 violations |
| realign: holds of 1, 2 and 3 in port traffic, one in a run | 4,465 | Passed, no period shorter than nominal at any clk_mem or clk_io pin | Passed |
| scan: session, 8 chains shifted and compared, exit, div_sync, READs | 4,717 | Passed, no glitch on 6,957 clock pins | Passed, 7,087 pins |
| quick: a run end to end against the model | 63,603 | Passed, model's candidates | Passed, candidates and surface sum |

The gate-level cases added about 13 minutes to `make signoff` (80 minutes
in all). `make test-gls` and `make test-gls-bench` failed on every bad
input at both levels and corners, among them an SDF copy with one clock leaf
delayed past the hold margin of its registers and a scan_mode change with
scan_clk high.

Closed in this release:

- The realignment in the code write is explained and swept. A repeated odd
  phase in the held cycles overwrites a captured pair, drops a fold read,
  repeats a transform read and latches a write late on the next pair's
  rows, all inside the run that the same pulse aborts. Nothing of it
  outlives the abort, and the next run without an engine reset returns the
  model's candidates (specification, section 3.5). The four RTL assertions
  that stopped simulation now skip the held cycles (design review, G2).
  `make bench-sweeps` places pulses of every hold at every step of a run at
  both levels.
- The gate-level cases run with sign-off's delays at both corners of both
  levels in `make signoff`, and the scan case covers the scan-exit glitch
  hazard of review row M4 (design review, G3).

Left open:

- A realignment with a hold of 2 sampled in the clk_core cycle after the
  engine takes START makes the engine take the same START again, so STATUS
  reads 0x0302 in place of 0x0102 after the ERROR `realigned`. This is a
  design fault since release 1.0, kept in the sweeps as the listed miss
  realign_early (design review, G1), with its proposed fix in the record.
  Fixed at revision C in release 1.5 (section 6).
- The start's worst port-side path at revision B holds 0.042 ns at ss,
  against 0.085 ns at the base.
- The model check's allowance for the reference register's distance from
  the mean (0.010 ns) is exceeded at revision B's clk_io at ss_100C_1v60
  (0.0139 ns), which the check notes, and its margin still holds.
- The SRAM's read timing in the gate-level cases comes from its simulation
  model, because the macro view is typical only and the SDF's read arcs do
  not move the model's outputs. SRAM timing figures are estimates on that
  view.
- The gate-level cases run on the SDF of the func constraints alone. The
  timer's SDF does not depend on case analysis, and the shift file is
  checked to be equal.
- The model check passes a model written on the layout tool's own
  extraction, the listed miss of `make test-handoff`.
- What the gate-level cases and the sweeps leave unchecked (timing checks
  that report without making a flop unknown, no scan capture, the holds of 1
  and 3 meeting no run at gate level with delays, guards that no bad input
  trips) is listed in the record of run r19, section 6.

## 8. Release 1.3 (revision B signed off)

Release 1.4 (section 7) carries this release's layouts and figures
unchanged, and closes two of its open items below.

Release 1.3 is revision B, the functional ECO on the routed database of
release 1.1 that adds the surface sum registers SURFACE_SUM_0 and _1 and the
identifier 0xAC02 (interface specification, section 4.1; specification,
section 11), now signed off. It takes its figures from commit 4fde954, whose
`make signoff SIGNOFF_FLAGS=--record` is run r18 (runs/r18_release_1_3.rst;
`runs/signoff.csv` holds its sign-off figures). Both levels were rebuilt
from a clean checkout in that run, the base with the figures of run r16.
The commits after 4fde954 change documents, records, the layout picture
script and its make target only.

Revision B keeps the start's read cone and output word register. Its new
words reach out_data through a late word register and a select bit on clk_io
that load whenever the port is free, with one multiplexer between the output
word register and the start's port buffer. No start cell is removed or
moved, so the frozen table has no exceptions. The hand-off constraints are
written for each mode and corner at both levels, each counting its budgets
from the register that sign-off takes at that corner.

![Revision B layout](doc/layout_eco1.png)

The picture shows revision B's routed layout of run r18 (`make
LEVEL=psyllid_acq_eco1 picture`), drawn as the base's picture above, with
the 951 cells that the start lacks marked in red: the port-side cells
between S0 and T0 and their scan joins toward the packet pins, and the
surface sum accumulator beside the search unit's candidate scan, west and
south of T2.

The table below gives revision B's figures of run r18, at ss_100C_1v60
unless a corner is named.

| Target | Limit | Revision B, run r18 | Source |
|---|---|---|---|
| Clock | 90 MHz (11.111 ns) at ss, 5% OCV | Setup met in both modes at every corner; worst flip-flop endpoint 0.042 ns (port boundary latch to the output word register), late word 1.456 ns, out_data 20.873 ns | sign-off, make port-paths |
| Hold | met at ss and ff | Met, worst 0.100 ns | sign-off |
| Crossings between clk_core, clk_mem and clk_io | met at ss and ff | Met, worst setup 0.000 ns (latch borrowing, clk_io to clk_core), worst hold 0.245 ns (clk_io to clk_core, ff) | crossing report |
| clk_core insertion delay | at most 3.5 ns | 3.379 ns latest, on sign-off's SPEF | clock check |
| Insertion through a divider | at most 4.0 ns | clk_mem 3.936 ns, clk_io 3.489 ns | clock check |
| Skew within each domain | at most 0.6 ns | clk_core 0.498 ns, clk_mem 0.491, clk_io 0.333 | clock check |
| Static IR drop | at most 3% per rail | 0.35% worst rail | sign-off |
| Power | | 117.2 mW at the sign-off workload | sign-off |
| DRC, LVS | clean | 0 DRC errors, LVS matched | sign-off |
| Start cells moved or removed | none outside listed exceptions | 0 moved, 0 removed, none listed; pins and outline kept | sign-off (frozen) |
| Size of the change | cells added at most 1,018, removed 0, nets rerouted 2,760 | 943 cells added, 0 removed, 1 resized, 2,579 nets rerouted | sign-off (goals) |
| Equivalence with the patched netlist, RTL check | proved | Proved, every register; RTL check passed (149 compare points of the multipliers on random cycles) | sign-off |
| Scan chains | every chain shifts | 8 chains of 790 to 814 flops, 98 new flops in chains 0 to 4 | scan shift simulation |
| Hand-off views | written, read back, models agree with the flat block | Written and checked, one constraint file per mode and corner (394 s) | make handoff |
| Testbench | 12 runs, coverage, mutants | 16 of 16 items, coverage met, mutants 27 of 30 and 18 of 20; reset sweeps and four-state runs at revision B pass in CI | sign-off, CI |

Closed in this release:

- Revision B's setup at ss_100C_1v60, -0.157 ns in run r17, is met with
  0.042 ns on the start's own read path and 1.456 ns on the late word's.
- The crossing report passes at revision B.
- The hand-off views of revision B are written and checked. The reference
  register rule that needed a register within 0.010 ns of the mean at every
  corner is replaced by one constraint file per mode and corner (design
  review E6).
- The reset sweeps and the four-state testbench run at revision B in CI,
  and the testbench checks replies of 0x00, 0x26 and 0x27 held under
  back-pressure with a report pending, and that out_data holds at the port
  while the port stalls (review E8). Revision B's five surviving mutants are
  argued in its testbench description (the patched tb/README.rst).
- `make port-paths` reports the worst port-side, late word and out_data
  setup paths on sign-off's parasitics for the run records.

Left open, and listed in the run record:

- The start's worst port-side path holds 0.042 ns at ss, against 0.085 ns
  at the base. Its cells are unchanged, and new and rerouted wires beside
  its cone slow it.
- Closed in release 1.4: a realignment (div_sync against the running
  phase) in the first cycles of a run, during the code store write, stops
  simulation on the transform unit's RTL assertion
  `one_pair_per_mem_cycle`. The run is aborted by the same realignment.
  This was seen while the revision B testbench was written, and was not
  simulated at release 1.1 or analysed further; the testbench places its
  realignments later in the run.
- The model check's allowance for the reference register's distance from
  the mean (0.010 ns) is exceeded at revision B's clk_io at ss_100C_1v60
  (0.0139 ns), which the check notes, and its margin still holds.
- Closed in release 1.4: no gate-level simulation with routed delays was
  run.
- SRAM timing figures are estimates on the macro's typical-only view.

## 9. Release 1.2 (revision B, superseded by release 1.3)

Release 1.3 (section 8) supersedes this release: its layout, figures and
open items below stand only for commit dd5cc83 and run r17.

Release 1.2 is revision B, a functional ECO on the routed database of
release 1.1 that adds the surface sum registers SURFACE_SUM_0 and _1 and the
identifier 0xAC02 (interface specification, section 4.1; specification,
section 11). It takes its figures from commit dd5cc83, whose `make signoff
SIGNOFF_FLAGS=--record` is run r17 (runs/r17_revision_b.rst). The base level
rebuilt release 1.1's database and signed off again in the same run.

Revision B is not signed off. Sign-off of `psyllid_acq_eco1` ended with
SIGNOFF OPEN: every check passed except setup at ss_100C_1v60 in func, which
misses by 0.157 ns on the read path from the boundary latch clones to
the output word register, and stands in `signoff/pending`. The record lists
the nine attempts behind that figure and the cause. Of the project's checks
on the revision B layout, the clock check, the floorplan check, the scan
shift simulation and the four-state check passed; the crossing report fails
on the same path, and `make handoff` stops before writing the views, since
no clk_io register lies within 0.010 ns of the mean arrival at every corner
(0.0198 ns at best). Both stand in `signoff/pending` too, and `make
signoff` ended with an error on them. The commits after dd5cc83 change
documents, records and the pending list only.

Seen and left open, and listed in the run record: the 107 start boundary
latches whose loads the clones took stay in the layout without a load; the
reset sweeps and the four-state testbench run on revision A only (the
revision B sweeps were built by hand once and passed); the hand-off views of
revision B are not written.

| Target | Limit | Revision B, run r17 | Source |
|---|---|---|---|
| Clock | 90 MHz (11.111 ns) at ss, 5% OCV | Not met: -0.157 ns at two endpoints of the output word register (func, ss), listed in signoff/pending; every other mode and corner met | sign-off |
| Hold | met at ss and ff | Met, worst 0.110 ns (shift, ff) | sign-off |
| Crossings between clk_core, clk_mem and clk_io | met at ss and ff | Not met: clk_core to clk_io setup -0.157 ns (the same path); worst hold 0.246 ns (clk_io to clk_core, ff) | crossing report |
| clk_core insertion delay | at most 3.5 ns | 3.390 ns latest, on sign-off's SPEF | clock check |
| Insertion through a divider | at most 4.0 ns | clk_mem 3.906 ns, clk_io 3.488 ns | clock check |
| Skew within each domain | at most 0.6 ns | clk_core 0.499 ns, clk_mem 0.497, clk_io 0.321 | clock check |
| Static IR drop | at most 3% per rail | 0.35% worst rail | sign-off |
| Power | | 117.6 mW | sign-off |
| DRC, LVS | clean | 0 DRC errors, LVS matched | sign-off |
| Start cells moved or removed | only the replaced cone | 0 start cells moved, 654 removed, all of the replaced read cone; pins and outline kept | sign-off (frozen) |
| Size of the change | cells added at most 1,926, removed 739, nets rerouted 5,130 | 1,704 cells added, 654 removed, 4,625 nets rerouted | sign-off (goals) |
| Equivalence with the patched netlist, RTL check | proved | Proved, every register; RTL check passed (197 compare points of the multipliers on random cycles) | sign-off |
| Scan chains | every chain shifts | 8 chains of 790 to 814 flops, 81 new flops in chains 0 to 3 | scan shift simulation |
| Hand-off views | written, read back, models agree with the flat block | Not written: `make handoff` stops, no clk_io register within 0.010 ns of the mean arrival at every corner (0.0198 ns at best) | make handoff |
| Testbench | 12 runs, coverage, mutants | 16 of 16 items, coverage met, mutants 27 of 30 and 18 of 20 | sign-off |

## 10. Release 1.1

Release 1.1 takes its figures from commit 3534c9c, whose `make signoff` is
run r16 (runs/r16_release_1_1.rst; `runs/signoff.csv` holds its sign-off
figures). The commits after it change documents, records and the Verilator
models of the kit cells that the reset sweeps compile, which neither
sign-off nor the layout reads. Release 1.0 stays buildable from its own
commit.

Closed in this release:

- The clock check reads sign-off's SPEF of each corner. On r15's layout it
  had read clk_core 26 ps early, because the flow's technology LEF gives the
  vias no resistance. Every extraction of the flow now takes the kit's cut
  resistances and gives sign-off's figures to the ps.
- clk_core meets its 3.5 ns insertion limit with 0.123 ns and its 0.6 ns
  skew limit with 0.105 ns at ss_100C_1v60, on sign-off's parasitics. The
  clock multiplexers are NAND pairs (an RTL change after the freeze, made
  for the clock report), the ungated clk_core branch and the four large
  gated ones start with an inverter that drives a fan of first cells, and
  the ECO stage pads leaves in up to three rounds on routed wires (review
  rows M1 to M7).
- The hand-off SPEF is sign-off's own, and the Liberty models at ss, tt and
  ff are written on it, one corner in each session. `make handoff` times
  each model in a wrapper against the flat block and fails beyond the
  tolerances that doc/integration.rst derives. `make signoff` runs it.
- The reset rules of the requirements are covered in full where the
  testbench description says so (section 7). The reset sweeps run in CI
  (`make bench-sweeps`), with Verilator runs from random and all-ones start
  states. The sweeps found a report lost under a port reset, and the report
  formatter now counts a report as delivered only once its header is taken
  (interface specification, section 6.1). The interface specification gives
  the outcome of a port reset for the flag clears, a START behind the last
  sample word, the engine's reports and a REPORT reply.
- The survivor table of the mutants is that of the current draw, with the
  argument for mutant 12.

Left open, and listed in the run record and the documents:

- The clk_core margins of 0.1 ns stand against a spread of up to 0.1 ns that
  placement changes gave in this work (runs/r16_release_1_1.rst, section 3).
- The worst flip-flop setup is 0.085 ns, from a port boundary latch to a
  clk_io register.
- A scan session must change scan_mode with scan_clk low, since the NAND
  pair of the clk_mem multiplexer can otherwise give a runt pulse. No
  gate-level simulation with routed delays of a scan exit was run.
- The model check cannot tell a model written on the layout tool's own
  extraction from one written on sign-off's, which only the read-back tells
  apart (doc/integration.rst, section 9.4).
- An ERROR word taken before a port reset is held not to be sent again by
  the reset sweeps only, not by sign-off's draw.
- SRAM timing figures are estimates on the macro's typical-only view.

## 11. Release 1.0

Release 1.0 takes its figures from commit 0910a3e, whose `make signoff` is
run r15 (runs/r13_clock_closure.rst). The commits after it up to ecbab3b
change documents and records only. Its figures are kept below as they were
stated then, with what later runs found.

Closed: the RTL with its reference model and self-checking testbench (twelve
runs, coverage and mutants over their bars, the five surviving mutants argued
equivalent in the testbench description), the reset rules of the
requirements mapped to testbench runs, the flow from synthesis to GDS with
the clock tree built by script and an ECO stage on the routed database,
sign-off with SIGNOFF PASS, the project's clock, floorplan, scan, four-state
and crossing checks, and the hand-off views.

The RTL was frozen at 32,491 cells. One change came after the freeze: the
divider flops take clk_core ahead of the core multiplexer, because the
divided clocks missed their 4.0 ns limit by 0.23 ns (runs/r13_clock_closure.rst,
review rows C1 to C9).

Open at release 1.0: nothing stood in `signoff/pending`. The run record
listed thin margins: clk_core met 3.5 ns with 11 ps and 0.6 ns of skew with
60 ps on the flow's own extraction, the worst flip-flop setup was 0.229 ns,
and clk_io lagged clk_core by 34 ps at ss. The hand-off SPEF and timing
models came from the layout tool's extraction, and the testbench cover of
the reset rules was partial where the testbench description said so.

Found after the release: on sign-off's own parasitics the latest clk_core
register of run r15 sees the clock at 3.515 ns, 15 ps beyond the 3.5 ns
limit, because the flow's extraction left the via resistance out
(runs/r16_release_1_1.rst, section 1). The reset sweeps found a CANDIDATES
report lost when a port reset met its header. Release 1.1 closes both.
