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

The picture shows the routed layout of run r12 (`make picture`): snapshot
store in the north-west, the four transform banks in the centre, code store
and surface in the east column, and the PLL keep-out in the north-east
corner.

The RTL is frozen, and the frozen netlist is routed to GDS. Sign-off of run
r12 ends with SIGNOFF PASS. Two targets of the requirements that sign-off
does not measure are still missed: insertion delay through either divider,
which the project's clock check measures, is 4.231 ns (clk_mem) and
4.001 ns (clk_io) against 4.0 ns. They stand in `signoff/pending`, and
`make signoff` fails on them.

## 1. Targets and results

The targets of the requirements are listed below against the figures measured
so far and the run that gave each.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 90 MHz (11.111 ns) at ss, 1.60 V, 100 C, 5% OCV | Setup met in both modes at every corner, on extracted wires | runs/r12, sign-off |
| Hold | met at ss and ff | Met, worst 0.055 ns | runs/r12, sign-off |
| Transform time | at most 5,400 cycles | 5,133 cycles | testbench workload |
| Satellite time | at most 5,100,000 cycles | 4,884,787 cycles | testbench workload |
| Cells | about 39,000 placed (16 lanes planned) | 32,491 after synthesis of the frozen RTL at 16 lanes (27,054 at 8), 40,901 routed without taps and fill | runs/r01, r12 |
| Utilization at the floorplan | 46% | 45.9% | runs/r12 |
| Die | 1.6:1, long side east-west | 3,246.68 x 2,029.12 um, 6.588 mm2 | runs/r12 |
| Divided-clock sinks from the clk_core pin | at most 3.8 mm | 3.52 mm | runs/r12, floorplan check |
| clk_core insertion delay | at most 3.5 ns | 3.477 ns latest at ss | runs/r12, clock check |
| Insertion through a divider | at most 4.0 ns | clk_mem 4.231 ns, clk_io 4.001 ns at ss (open) | runs/r12, clock check |
| Skew within each domain | at most 0.6 ns | clk_core 0.577 ns, clk_mem 0.426, clk_io 0.354 at ss | runs/r12, clock check |
| Static IR drop | at most 3% per rail | passed | runs/r12, sign-off |
| Power | | 111.8 mW at the sign-off workload | runs/r12, sign-off |
| DRC, LVS | clean | passed | runs/r12, sign-off |

## 2. Test command

`make ci` runs what continuous integration runs: the model's self-checks, the
testbench with its coverage and mutants (`signoff run
signoff/psyllid_acq.toml --only lock,design,bench,coverage,mutants`), the
testbench in the four-state simulator, synthesis through placement with the
floorplan check and its failure test, equivalence of the placed netlist with
the RTL, and `signoff run --early` on the placed layout. It ends with a line
`N passed, N failed`.

`make signoff` rebuilds the level from synthesis to GDS and runs the whole
sign-off (`signoff run signoff/psyllid_acq.toml`, every mode and corner) and
the project's own checks: the clock check at both corners
(`make check-clocks`), the floorplan check, the scan shift simulation through
every chain on the routed netlist (`make scan-sim`) and the four-state start
check (`make xcheck`). The level is flat, so sign-off's timing is the flat
timing. Other targets: `make place`, `make route`, `make picture`.

## 3. Tools

The build needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` (with their
versions and the step each runs), OpenROAD and KLayout for pictures and the
GDS, Verilator, Python 3 with NumPy and pytest, and the sky130A PDK with the
sky130 SRAM macros in `$PDK_ROOT`. Tool commands live in `tools/tools.mk`.

## 4. Documents

| Document | Contents |
|---|---|
| doc/specification.rst | Design, clocks, resets, arithmetic, memories, units, budget, floorplan |
| doc/interface.rst | Packets, registers, ordering and reset behaviour at the ports |
| doc/design_review.rst | Review findings, fixes and their tests |
| tb/README.rst, tests/README.rst | Testbench runs and the project's own simulations |
| runs/README.rst | Table of layout runs and their records |

## 5. Status

The RTL is frozen. Later changes need a reason from a report, a review or a
failing test.

Closed: full RTL with the reference model and the self-checking testbench
(eleven runs pass, coverage and mutants over their bars, the five surviving
mutants argued equivalent in the testbench description), the flow from
synthesis to GDS with the clock tree built by script, and in run r12 every
sign-off check, DRC and LVS among them (SIGNOFF PASS, 29 checks). The scan shift
simulation and the four-state start check pass.

Open, in `signoff/pending`: insertion delay through the dividers (clk_mem
4.231 ns, clk_io 4.001 ns against 4.0 at the slow corner). The divider flop, its buffer and the divided multiplexer take
1.5 ns where the plan allows 1.1 ns. The clock check is the project's own,
since sign-off does not measure insertion delay against these limits.
