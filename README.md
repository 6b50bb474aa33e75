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

![Placed layout](doc/layout.png)

The picture shows the placed layout of the run in section 2 (`make ci-flow`):
snapshot store in the north-west, the four transform banks in the centre, code
store and surface in the east column, and the PLL keep-out in the north-east
corner.

**The block is not signed off.** The design is placed at full size with
placed timing met at the slow corner; clock tree, routing, GDS and the full
sign-off run are the current work, and every open item stands in
`signoff/pending`.

## 1. Targets and results

The targets of the requirements are listed below against the figures measured
so far and the run that gave each.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 90 MHz (11.111 ns) at ss, 1.60 V, 100 C, 5% OCV | Placed WNS 0.00 ns, TNS 0.00 ns (estimated wires) | runs/r05, placement |
| Transform time | at most 5,400 cycles | 5,133 cycles | testbench workload |
| Satellite time | at most 5,100,000 cycles | 4,884,787 cycles | testbench workload |
| Cells | about 39,000 placed (16 lanes planned) | 33,223 after synthesis at 16 lanes, 27,054 at 8 | runs/r01 |
| Utilization at the floorplan | 46% | 45.9% | runs/r05 |
| Die | 1.6:1, long side east-west | 3,246.7 x 2,029.1 um | runs/r05 |
| Divided-clock sinks from the clk_core pin | at most 3.8 mm | 3.71 mm | runs/r05 |
| Insertion delay, skew | 3.5 ns, 4.0 ns, 0.6 ns | not measured yet | |
| Hold at ss and ff | met | not measured yet | |
| Static IR drop | at most 3% per rail | not measured yet | |

## 2. Test command

`make ci` runs what continuous integration runs: the model's self-checks, the
testbench and its mutants (`signoff run signoff/psyllid_acq.toml --only
lock,design,bench,mutants`), synthesis through placement with the floorplan
check and its failure test, equivalence of the placed netlist with the RTL,
and `signoff run --early` on the placed layout. It ends with a line `N passed,
N failed`.

Other targets: `make place`, `make check-floorplan`, `make scan-sim` (scan
shift through every chain), `make xcheck` (four-state start check),
`make signoff` (the whole build and sign-off, outside CI).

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

Closed: full RTL with the reference model and the self-checking testbench
(10 runs pass), mutants over the bars, the flow through placement with scan
stitched into eight chains, the floorplan check, scan shift and four-state
simulations.

Open: clock tree, routing and GDS, the first full sign-off run, coverage,
surviving mutants, review items V1 and V3, RTL freeze and the outline.
