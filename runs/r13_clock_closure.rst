.. =============================================================================
.. r13_clock_closure.rst
.. Divided-clock insertion, clk_core margins, ECO stage
.. =============================================================================

==========================================
r13: divided clocks, margins and ECO stage
==========================================

1. Starting point
=================

Run r12 signed off, but the project's clock check failed both divided clocks
at ss_100C_1v60: clk_mem 4.231 ns and clk_io 4.001 ns against 4.0 ns.
clk_core met 3.5 ns and 0.6 ns of skew with 23 ps to spare on each.

The latest path of each clock in r12 is broken down by stage below, from
``scripts/clock_paths.tcl`` on r12's routed layout at ss_100C_1v60 (late
arrival, 5% derate). Cell is the delay of the stage's cell, wire the delay
of the net into the next stage.

==========================  ==============  =================  ================
Stage                       clk_core cell   clk_mem cell       clk_io cell
                            / wire (ns)     / wire (ns)        / wire (ns)
==========================  ==============  =================  ================
Pin (driver model buf_4)    0.161           0.161              0.161
Trunk, two clkinv_16        0.521 / 0.071   0.521 / 0.071      0.521 / 0.071
Core multiplexer mux2_8     0.478 / 0.004   0.478 / 0.001      0.478 / 0.004
Clock gate sdlclkp_4        0.498 / 0.001
Divider flop sdfxtp_4                       0.835 / 0.001      0.817 / 0.000
Divider buffer clkbuf_8                     0.232 / 0.000      0.218 / 0.000
Divided multiplexer mux2_8                  0.593 / 0.006      0.363 / 0.002
Tree levels                 1.404 / 0.089   0.709 / 0.101      1.027 / 0.093
Leaf                        0.246 / 0.007   0.506 / 0.017      0.236 / 0.010
Latest sink                 3.477           4.231              4.001
==========================  ==============  =================  ================

The trunk and the core multiplexer take 1.23 ns before any branch. Every
divided path passed the core multiplexer and then the divider, its buffer
and its own multiplexer, 1.6 to 1.7 ns in all, where the plan allowed 1.1 ns.
The wires take under 0.2 ns of any path.

2. Attempts on the divided clocks
=================================

Each change below is structural. The first two were judged on a layout of
the new netlist with the same placement for every variant.

2.1 Divider flops ahead of the core multiplexer
-----------------------------------------------

The divider flops now take clk_core at the end of the trunk, so the divided
clocks skip the core multiplexer. They are no scan flops, since scan_clk
never reaches them, and they hold their count in shift mode (specification,
section 3.2, review rows C1 to C9). The netlist grew from 32,491 to 32,670
cells, as synthesis mapped the changed clock unit and its neighbours afresh.

On the first layout the divided clocks came out later, not earlier:

==========  =========  =========
Clock       r12        First try
==========  =========  =========
clk_mem     4.231 ns   4.408 ns
clk_io      4.001 ns   4.006 ns
==========  =========  =========

The breakdown showed each divider flop driving 0.10 to 0.12 pF at 1.12 to
1.18 ns from clock to output. Its hold loop for shift mode ran through
gates that placement had left where the flop first stood, far from the
clock unit. A buf_1 beside each flop now takes every load but the clock
buffer, and the flop's output load fell to 0.012 pF (0.83 ns). clk_mem then
reached 3.849 ns and clk_io 3.561 ns.

2.2 clk_core margins
--------------------

The new netlist placed differently, and clk_core rose to 3.607 ns with
0.638 ns of skew. The latest sinks were padded leaves: the delay cells took
up to 0.1 ns more than their table entry where the slew at their input was
high. The variants below were tried on one placement.

==============================================  ========  =======  ===========
Variant                                         Latest    Skew     Kept
==============================================  ========  =======  ===========
Gap 0.15 ns, window 0.4 ns                      3.607     0.638    no
Pads checked after insertion                    3.465     0.553    yes
Loads of the gates' first cells shared          3.607     0.638    no
Gated branches 8-way, buffer leaves             3.795     0.821    no
Gated branches 4-way then 8-way, buffer leaves  3.434     0.507    no
Gap 0.25 ns, window 0.45 ns                     3.415     0.562    yes
Gap 0.25 ns, window 0.40 ns                     3.415     0.562    no
ECO padding on extracted wires                  3.415     0.451    yes
==============================================  ========  =======  ===========

Sharing the first cell's load at a clock gate doubled the gate's load, and
the gate (0.635 ns) lost more than the inverter gained. Fewer, wider levels
left the first cells with 0.6 pF and slews above 0.6 ns. With the gap at
0.25 ns the latest sinks were unpadded leaves, and the earliest were leaves
that the tree had left alone because the placement estimate put them up to
0.35 ns later than the routed tree did. The ECO stage now pads those leaves
on extracted wires.

3. Margins and the SRAM pins
============================

3.1 Flow against sign-off
-------------------------

On r12's routed layout the flow's own extraction and sign-off read the
figures below (func mode; the flow's figure is the worst of its merged
func and shift constraints).

=============================  ===========  ===========
Figure                         Flow         Sign-off
=============================  ===========  ===========
clk_io setup, ss               0.94 ns      0.923 ns
clk_core hold, ff              0.07 ns      0.078 ns
scan_clk hold, ff              0.01 ns      0.055 ns
=============================  ===========  ===========

The flow read setup up to 0.02 ns better than sign-off, and hold in the func
mode within 0.01 ns. Its scan_clk hold is lower because the merged
constraints also time the functional inputs of scan flops on scan_clk. Every
repair now keeps 0.05 ns of setup and hold in hand. r12's worst setup figure
of 0.000 ns is the slack of latches that borrow time, not a path repaired to
zero. Its worst flop endpoint had 0.92 ns.

The router's own extraction and OpenROAD's, on one routed layout of the new
netlist, read the worst clk_io setup at 0.37 and 0.48 ns, so the ECO stage
times on OpenROAD's extraction, as sign-off does.

3.2 SRAM input slews
--------------------

The SRAM view is characterised for input slews up to 0.04 ns.
``scripts/sram_pin_slews.tcl`` measured the worst slew of each pin group at
ss on the routed layout, before and after a buf_4 was put beside every
non-clock SRAM input. Both columns are on the same placement.

========  ==========  ==========
Pins      Before      After
========  ==========  ==========
addr0     0.452 ns    0.094 ns
addr1     0.472 ns    0.176 ns
csb0      0.456 ns    0.112 ns
csb1      0.468 ns    0.099 ns
din0      0.514 ns    0.095 ns
web0      0.028 ns    0.103 ns
wmask0    0.388 ns    0.092 ns
clk0      0.243 ns    0.245 ns
clk1      0.122 ns    0.125 ns
========  ==========  ==========

The first try put S0's buffers 450 um from their pins, since the placer
keeps every cell out of the port-side region that is not in its group, and
S0's pins lie inside it. Buffers at pins inside the region now join its
group.

A buffer on web0, which a tie cell holds, raised its slew to 0.103 ns, so
tie-driven pins keep their tie. On r14's layout the worst slews are addr0
0.096, addr1 0.181, csb0 0.111, csb1 0.100, din0 0.097, web0 0.042 and
wmask0 0.091 ns, and clk0 0.212 and clk1 0.126 ns. Every pin is still beyond
the table, so every SRAM timing figure is an estimate from a typical-only
view at extrapolated slews.

4. ECO stage
============

``flow/eco.tcl`` runs on the routed database in every build, between
detailed routing and the final views. It extracts both corners with OpenROAD,
pads early clk_core leaves on extracted wires, repairs slew, capacitance,
setup and hold with the flow's margins, places and routes only what changed,
and prints what it changed, or that nothing was left to change. Its lines in
the two runs that decided the closure are listed below.

====  =====================================================================
Run   ECO report
====  =====================================================================
r13   clk_core latest leaf 3.585 ns, 20 of 435 leaves padded;
      151 cells added, 7 resized, 0 removed
r14   clk_core latest leaf 3.489 ns, 6 of 435 leaves padded;
      266 cells added, 47 resized, 0 removed
====  =====================================================================

No endpoint missed setup or hold by the flow's margins of 0.05 ns. The cells
it adds are hold buffers at endpoints that met hold by less than the
repair's own allowance for coupling and variation (318 endpoints in r14). A
second round on the latest paths (splitting the heavy tree cells, taking out
the tree's delay cells on late leaves) made the latest clk_core register
later in three of three trials (3.557, 3.610 and 3.631 ns against 3.538 and
3.489 ns without it), because the router's second pass moves the clock wires
by up to about 0.06 ns, and it was taken out again.

5. Run r13
==========

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout rebuilt the new
netlist to GDS and ran the whole sign-off and the project's checks. It failed
on three counts::

  FAIL  sdc          20 of 21 items passed, 449 s
          fail uncertainty/shift: clk_core: no [[timing.clock]] gives uncertainty_ns
  SIGNOFF FAIL psyllid_acq (not signed off): 27 passed; failed: sdc
  FAIL  clk_core    6542     2.993     3.249     3.545     3.500     0.551     0.600
  ERROR: flop u_clocks.io_div_q$_DFFE_PP_ (sky130_fd_sc_hd__dfxtp_4) has no scan input

The shift constraints now define clk_core for the divider flops, and the
sign-off configuration had no clock entry for it in that mode; it now has one
with the func mode's limits. The scan trace took the divider flops for flops
that had lost their scan input; it now takes them as the only flip-flops off
the chains. The latest clk_core register was a boundary latch behind a tree
cell driving 0.4 pF at 0.44 ns of slew, which led to the split threshold of
0.28 ns (section 2.2). Every other check passed: clk_mem 3.838 ns and clk_io
3.517 ns at ss, gate-level runs 24 of 24, DRC with no error, hold 0.088 ns,
power 113.2 mW. The crossing report passed.

6. Run r14
==========

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout, with the
fixes of section 5 and the split threshold of 0.28 ns, ended with SIGNOFF
PASS (28 checks)::

  PASS  gatesim      24 of 24 items passed, 538 s
  PASS  ir           2 of 2 items passed, 702 s
  PASS  lvs          10 of 10 items passed, 900 s
  PASS  drc          3 of 3 items passed, 1582 s
  SIGNOFF PASS psyllid_acq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clock check passed at both corners, and the floorplan check, the
four-state check and the crossing report passed::

  PASS  clk_core    6542     2.949     3.238     3.489     3.500     0.540     0.600
  PASS  clk_mem       28     3.320     3.466     3.806     4.000     0.485     0.600
  PASS  clk_io       382     3.202     3.273     3.348     4.000     0.145     0.600
  PASS  clk_mem   lags clk_core by 0.228 ns on the mean
  PASS  clk_io    lags clk_core by 0.034 ns on the mean
  NOTE  clk_mem   lags clk_core by -0.006 ns on the mean      (ff_n40C_1v95)
  NOTE  clk_io    lags clk_core by -0.038 ns on the mean      (ff_n40C_1v95)
  Crossing report: 0 failure(s)

The scan shift simulation failed. After scan_mode fell, out_valid and
out_last were unknown for 13 clk_core edges: the divider flops are on no
chain, so in simulation the divided clocks stay unknown until div_sync loads
them, and the bench had dropped scan_mode with both resets released. The
bench now ends shift under both resets, as the specification requires
(section 3.6), and on r14's routed netlist every chain then shifted without
error and the first READ returned ID and STATUS.

The figures against r12 are listed below (ss_100C_1v60 unless named).

====================================  ============  ============
Figure                                r12           r14
====================================  ============  ============
clk_core latest, skew (ns)            3.477, 0.577  3.489, 0.540
clk_mem latest (ns)                   4.231         3.806
clk_io latest (ns)                    4.001         3.348
Worst setup at a flip-flop (ns)       0.923         0.229
Hold, worst mode and corner (ns)      0.055         0.085
Worst non-clock SRAM input slew (ns)  0.532         0.181
Power (mW)                            111.8         113.8
Static IR drop, VPWR and VGND (%)     0.33, 0.31    0.33, 0.32
DRC errors of the sign-off deck       0             0
Cells after synthesis                 32,491        32,670
====================================  ============  ============

The worst setup at a flip-flop fell from 0.923 to 0.229 ns. It is the
half-cycle path from a port boundary latch to a clk_io register, which lost
the time by which clk_io used to lag clk_core.

7. Run r15
==========

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
0910a3e, with the scan shift bench of section 6, took 32 minutes and exited
with status 0. It rebuilt the routed DEF of r14 bit for bit, and its
figures are r14's::

  PASS  drc          3 of 3 items passed, 1588 s
  SIGNOFF PASS psyllid_acq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  Floorplan check: all passed
  Crossing report: 0 failure(s), build/psyllid_acq/reports/crossing/crossing_report.rpt
  signoff: sign-off and the project's checks passed

The scan shift simulation shifted every chain without error, and the READ
after the session returned ID and STATUS. ``runs/signoff.csv`` holds its
sign-off figures, and signoff/pending is empty. One note of sign-off: the
twelve testbench runs took 46 s together on the loaded machine, above the
40 s that keeps gate-level runs and mutants short; both passed.

8. What is left
===============

clk_core meets its 3.5 ns limit with 11 ps to spare and its skew limit with
60 ps, both less than the spread of about 0.07 to 0.1 ns that an unrelated
change of the tree or of the router's second pass gave in this work. Three
kinds of change were tried on the clk_core tree: the shape of the gated
branches (section 2.2), padding and splitting on extracted wires in the ECO
stage (section 4), and the split threshold of the tree stage. None gave a
margin above the spread on the same placement. The limit is met, so nothing
stands in signoff/pending for it, but a later change of the netlist or the
flow can tip it.

The lag of clk_io behind clk_core at ss is 34 ps on the mean, which the
clock check holds at zero or more.
