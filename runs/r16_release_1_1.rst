.. =============================================================================
.. r16_release_1_1.rst
.. Clock figures on sign-off's parasitics, clk_core margin, release 1.1
.. =============================================================================

==============================================
r16: clock margin on sign-off's parasitics
==============================================

1. Starting point
=================

Run r15 signed off, and the project's clock check passed clk_core with
3.489 ns latest and 0.540 ns of skew at ss_100C_1v60. That check extracted
the layout itself. Timed on sign-off's own SPEF of the same layout, the
figures were 3.515 ns and 0.551 ns, so clk_core missed its 3.5 ns limit by
15 ps.

The difference came from the vias. The flow's technology LEF gives the cut
layers no resistance, and sign-off's extraction takes the kit's (mcon
9.30 ohm, via 4.50, via2 and via3 3.41, via4 0.38). With the kit's cut
resistances set, the flow's own extraction gave the same figures as
sign-off's SPEF to the ps on r15's layout:

==============================  ============  ============  ===========
r15 layout, ss_100C_1v60        Own, before   Own, after    Sign-off
==============================  ============  ============  ===========
clk_core latest (ns)            3.489         3.515         3.515
clk_core skew (ns)              0.540         0.551         0.551
clk_mem latest (ns)             3.806         3.812         3.812
clk_io latest (ns)              3.348         3.355         3.355
==============================  ============  ============  ===========

The clock check of ``make signoff`` now reads sign-off's SPEF of each
corner, only for the DEF that sign-off read, and fails on a loaded net
without parasitics. The ECO stage, the final report and the check's own
mode take the kit's cut resistances.

2. Where the time went
======================

Three cells carried the latest clk_core paths of r15 at ss_100C_1v60
(``scripts/clock_paths.tcl`` on sign-off's SPEF):

* the core multiplexer, a mux2_8, 0.46 ns rising;
* the clock gate, an sdlclkp_4, 0.49 ns;
* the first inverter below a gate, which drove four long wires (0.60 to
  0.64 pF at 0.64 to 0.68 ns of slew) in 0.53 to 0.60 ns, after which the
  next inverter took another 0.50 to 0.52 ns from that slew.

The gate is the kit's scan clock gate and was kept. The attempts below
worked on the other two.

3. Attempts
===========

Each attempt was judged after routing and the ECO stage, with the clock
check on the kit's cut resistances. Results moved by up to 0.1 ns with the
placement, so every variant of one group ran on one placement.

3.1 On r15's netlist and placement
----------------------------------

===============================================================  ========  =======
Variant                                                          Latest    Skew
===============================================================  ========  =======
r15 tree (reference)                                             3.515     0.551
Gated branches: inverter beside the gate, fan of first cells     3.583     0.658
Same, with loads shared below that inverter up to 8 cells        3.504     0.545
Same fan, tree padding off, ECO window 0.40 ns                   3.509     0.630
r15 tree, tree padding off, ECO window 0.40 ns                   3.510     0.565
Ungated branch also as a fan from a clkinv_8                     3.607     0.612
Double width and spacing on the upper tree nets                  3.578     0.662
Loads shared only while the parent's slew is low                 3.551     0.544
===============================================================  ========  =======

The fan took up to 0.4 ns off the gated branches, but their leaves then
became early against the ungated branch, and delay cells that the tree
stage chose from the placement estimate came out up to 0.1 ns long and
made the padded leaves the latest. Wider upper wires added more area
capacitance than they saved in coupling.

3.2 NAND multiplexer
--------------------

The clock multiplexer wrapper became an inverter on the select, a nand2_4
on each input and a nand2_8 that joins them (RTL change after the freeze,
made for the clock report above). On the clk_core path it took 0.39 ns
rising against 0.46 ns, and 0.50 ns for the clk_mem multiplexer against
0.63 ns. Synthesis mapped the netlist afresh (32,724 cells), and the
placement changed with it.

===============================================================  ========  =======
Variant, on the netlist with the NAND multiplexer                Latest    Skew
===============================================================  ========  =======
r15 tree                                                         3.582     0.633
Gated fan, loads shared below the inverter without bound         3.505     0.624
Gated fan, shared up to 8 cells, tree padding on                 3.370     0.519
Same, smaller leaf inverters for early leaves in the ECO         3.370     0.564
Same, ECO window 0.42 ns and gap 0.18 ns                         3.371     0.567
===============================================================  ========  =======

Without a bound the inverter beside the gate drove 0.59 pF. Smaller leaf
inverters and extra delay cells unloaded their parent net, so the leaves
beside them got earlier and the skew grew.

3.3 Final netlist
-----------------

The report formatter then changed (a report counts as taken once the
fabric takes its header), and synthesis gave 32,194 cells. The ungated
branch became the latest one, so it took a fan from a clkinv_8 as well, and
the ECO stage was given the remedies for what the rows above showed: it pads
clk_mem leaves too, shortens tree pads that routing made the latest leaf,
and pads in up to three rounds on the routes of the round before, with a
gap of 0.20 ns to the latest leaf.

===============================================================  ========  =======
Variant, on the final netlist                                    Latest    Skew
===============================================================  ========  =======
Gated fan, ungated r15 branch                                    3.500     0.589
Same, multiplexer outputs kept from repair                       3.492     0.586
Same, ECO in two rounds with clk_mem leaves                      3.488     0.538
Ungated fan from a clkinv_8, ECO in one round                    3.378     0.717
Ungated first cell clkinv_16                                     3.431     0.676
Ungated fan from a clkinv_16                                     3.417     0.685
Ungated fan from a clkinv_8, ECO in two rounds                   3.378     0.643
Same, three rounds, gap 0.20 ns                                  3.379     0.506
Same, slow leaf shared with a copy (run r16)                     3.377     0.495
===============================================================  ========  =======

Repair at global routing had put a clkbuf_16 on the clk_mem multiplexer's
output, and that tree reached 0.61 ns of skew, so the multiplexer outputs
are now kept from repair. A sign-off timing run of the three-round layout
found 152 ps of clock slew at tt_025C_1v80 on the 31 registers of one
ungated leaf (limit 150 ps, 0.217 ns at ss), so the ECO stage now shares the
registers of a clk_core leaf above 0.20 ns at ss with a copy.

4. Review
=========

The NAND multiplexer and the branch shapes changed the clock unit's
structure, and one reviewer with no part in the change worked it through
against the requirements. The seven findings are rows M1 to M7 of the
design review. The two serious ones came from a trial branch: its netlist
put inverters on scan_clk ahead of the io multiplexer only, which would have
broken sign-off's shift-mode port skew, and its branch shapes stood in a
file outside the repository. Both were checked on the committed flow, where
scan_clk reaches the three multiplexers directly and sign-off's clocks check
passes in shift mode at every corner. The clk_mem multiplexer can give a
runt pulse of about 0.5 ns when scan_mode falls with scan_clk high, so a
scan session now changes scan_mode with scan_clk low (specification,
section 3.6).

5. Run r16
==========

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
3534c9c with the locked limits beside it, and exited 0 after 37 min 21 s.
Sign-off's verdict line and the project's checks read:

.. code-block:: text

   SIGNOFF PASS psyllid_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  clk_core    6543     2.882     3.034     3.377     3.500     0.495     0.600
   PASS  clk_mem       29     3.379     3.538     3.876     4.000     0.497     0.600
   PASS  clk_io       383     3.155     3.305     3.446     4.000     0.291     0.600
   PASS  clk_mem   lags clk_core by 0.504 ns on the mean
   PASS  clk_io    lags clk_core by 0.271 ns on the mean
   Crossing report: 0 failure(s), build/psyllid_acq/reports/crossing/crossing_report.rpt
   handoff: every view in build/handoff reads back and every timing model agrees with the flat block
   signoff: sign-off and the project's checks passed

The clock check read sign-off's SPEF of each corner. The ECO stage split one
leaf for slew and padded 139, 17 and 0 clk_core leaves in its three rounds
(latest leaf 3.378, 3.373 and 3.373 ns on its own extraction).

The table below sets run r16 against run r15, at ss_100C_1v60 unless a
corner is named. The clock figures of both runs are on sign-off's SPEF.

====================================  ===============  ===============
Figure                                r15              r16
====================================  ===============  ===============
Cells after synthesis (sign-off)      32,661           32,185
Placed cells                          42,204           42,425
Cell area (um2)                       436,002          442,533
Wire length (um)                      2,813,060        3,050,220
Global route congestion (total)       1,373            6,042
clk_core latest / skew (ns)           3.515 / 0.551    3.377 / 0.495
clk_mem latest / skew (ns)            3.812 / 0.488    3.876 / 0.497
clk_io latest / skew (ns)             3.355 / 0.147    3.446 / 0.291
Lag clk_mem / clk_io at ss (ns)       0.224 / 0.032    0.504 / 0.271
Lag clk_mem / clk_io at ff (ns)       -0.012 / -0.041  0.092 / 0.048
Worst flip-flop setup (ns)            0.229            0.085
Worst hold (ns)                       0.085            0.114
Power at the workload (mW)            113.8            116.5
Clock power (mW)                      not recorded     13.1
IR drop VPWR / VGND (%)               0.33 / 0.32      0.33 / 0.35
DRC, LVS                              0, matched       0, matched
Sign-off bench, twelve runs (s)       46               48
====================================  ===============  ===============

r15's congestion figure is that of its global route read the same way (the
total of the router's final congestion report, against the adjusted
capacity). The final netlist placed more densely around the transform banks
(121% of the detailed router's capacity in the tightest gcell, 1.1% of the
die above 100%), and detailed routing ended with no violation. The worst
flip-flop setup is the path from a port boundary latch to a clk_io register
and fell from 0.229 to 0.085 ns. The extra clock cells of the fans and pads
cost 2.7 mW.

6. What is left
===============

* clk_core meets 3.5 ns with 0.123 ns and 0.6 ns of skew with 0.105 ns at
  ss_100C_1v60, both above the 0.1 ns aimed for. The results of section 3
  moved by up to 0.1 ns with the placement, so a change of the netlist can
  still take 0.1 ns of either margin.
* The worst flip-flop setup is 0.085 ns, from a port boundary latch to a
  clk_io register.
* The runt pulse of finding M4 is handled by the scan exit rule, and no
  gate-level simulation with routed delays of a scan exit was run.
* SRAM timing rests on the macro's typical-only view (estimates).
