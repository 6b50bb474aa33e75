.. =============================================================================
.. route.rst
.. Clock tree and routing run record
.. =============================================================================

==================================
Psyllid-ACQ clock tree and routing
==================================

1. Flow
=======

The layout is taken from placement to GDS by four stages, each a script in
``flow/`` that reads the database of the stage before it and writes its own
database and DEF under ``build/psyllid_acq/``. ``make route`` runs them and
streams the GDS, and the stages run again only when their content stamps
change.

==========  ==========================  =====================================================
Stage       Script                      Work
==========  ==========================  =====================================================
7_cts       ``flow/cts.tcl``            Clock unit at the channel crossing, tree, repair
8_grt       ``flow/global_route.tcl``   Global route on met1 to met4, repair, antennas
9_drt       ``flow/detail_route.tcl``   Detailed route, fill, placement and route checks
10_final    ``flow/final.tcl``          final.odb, final.def, final.v, extracted timing
GDS         ``scripts/def_to_gds.py``   final.gds from the DEF and the kit and SRAM layouts
==========  ==========================  =====================================================

The root cells of the clock unit (core multiplexer, divider flops, clock
buffers and divided multiplexers) are placed in a row at the crossing of the
central channels, found from the four transform banks. Each divider flop also
drives the scan input of the next flop of its chain, stitched before the flop
was moved, so a small buffer beside the flop takes that load off the divided
clock. Before this buffer the divider output carried 0.20 pF and took 2.5 ns.

The tree builder buffers the trunk from the clk_core pin with two clkbuf_16
cells. These nets get a rule of double width and spacing on met3 and met4.
After the tree the SDC is read again with ``clock_tree_built`` set, so that
the port budgets count from the mean arrival, and setup and hold are
repaired at ss_100C_1v60 and ff_n40C_1v95 with a hold margin of 0.05 ns.

The SRAM LEF that every stage reads is a copy with an antenna gate area of
0.06 um2 on each of its 59 inputs, written by ``scripts/sram_lef_copy.sh``
and named in the sign-off configuration.

2. Results
==========

The complete run used the netlist of 33,223 cells and 7,248 registers. Its
figures are listed below, with timing from the placement estimate after the
tree, from global routes, and from extraction with the maximum RC rules.

=====================================  ==============  ==============  ==============
Figure                                 7_cts           8_grt           10_final
=====================================  ==============  ==============  ==============
Setup WNS at ss_100C_1v60 (ns)         -2.80           -3.25           -0.04
Setup TNS at ss_100C_1v60 (ns)         -10.87          -20.45          -0.04
Hold WNS at ss_100C_1v60 (ns)          0.17            -0.71           -0.06
Hold WNS at ff_n40C_1v95 (ns)          0.06            -0.26           not run
Run time (s)                           51              42              91 + 6
=====================================  ==============  ==============  ==============

The router left no violation, and ``drt::check_drc`` and ``check_antennas``
found none on the routed wires. The total wire length is 3.10 m with 374,865
vias, and 410,158 fill cells were placed. Cell and macro area is
3,071,053 um2, 48% of the core.

The clock check on the routed layout gave the table below, as late arrivals
in ns from the clk_core pin, with the divider flops left out of clk_core.

===========  ============  ==========  ========  ========  ======  ========
Clock        Corner        Earliest    Mean      Latest    Limit   Skew
===========  ============  ==========  ========  ========  ======  ========
clk_core     ss_100C_1v60  6.972       7.180     7.454     3.5     0.482
clk_mem      ss_100C_1v60  7.070       7.503     9.467     4.0     2.397
clk_io       ss_100C_1v60  7.204       7.246     7.385     4.0     0.181
clk_core     ff_n40C_1v95  2.516       2.601     2.671     3.5     0.155
clk_mem      ff_n40C_1v95  2.464       2.597     3.200     4.0     0.736
clk_io       ff_n40C_1v95  2.542       2.558     2.609     4.0     0.067
===========  ============  ==========  ========  ========  ======  ========

Insertion delay is over its limit in all three domains at the slow corner,
and in both divided domains at the fast one. The divided trees are balanced
with clk_core, not 0.5 to 0.6 ns behind it, and at the fast corner they are
4 ps (clk_mem) and 43 ps (clk_io) early on the mean, which the check fails.
The clk_mem skew comes from a load that the router's antenna cure put on a
clk_mem tree net (antload68), whose input slew is 2.07 ns at the slow
corner. With the limits cut to a tenth the check fails in every domain.

Sign-off of the timing groups on this layout failed slack, clocks and
electrical, and passed sdc, constrained and exceptions. Its main items were
these::

  fail setup/func/ss_100C_1v60: -2.6285 ns (at least 0), div_sync to u_clocks.mem_div_q$_DFF_P_/D; 100 of 14002 endpoints miss
  fail hold/func/ff_n40C_1v95: -0.13731 ns (at least 0), u_mem_t0.mem_rst_q$_DFF_P_/Q to u_mem_t0.u_sram.u_macro/csb0
  fail hold/shift/ss_100C_1v60: -1.9657 ns (at least 0), ... 346 of 13972 endpoints miss
  fail port_skew/func/ss_100C_1v60/clk_core: 5.2778 ns (at most 0.5), u_clocks.mem_div_q$_DFF_P_/CLK at 1.552, mean 6.829
  fail slew/func/ss_100C_1v60: 117 pins over; worst antload68/A 2.066 ns (at most 0.75)
  fail capacitance/func/ss_100C_1v60: 17 pins over; worst clkbuf_9_3_0__00580_/X 449.2 fF (at most 330.5)

The flow repairs hold in the functional mode only, so the shift mode misses
hold on 346 endpoints. The setup of 10_final above is the flow's own reading
and does not agree with sign-off's on div_sync.

3. Open points
==============

The insertion delay limits cannot be met from a clock unit at the die
centre. The trunk from the clk_core pin to the crossing is 2.3 mm, and the
clk_io sinks lie up to 2.1 mm further west, so a clk_io sink is 4.4 mm of
wire from the pin. At the slow corner a buffered clock wire costs about
0.45 ns per mm and every clock buffer level 0.3 to 0.45 ns, and the divider
flop, its buffer and the multiplexer add about 1.3 ns. The tree builder also
balances all three trees as one, which pads clk_core to the divided trees,
so that a clk_core sink near the crossing waits about 5 ns.

The divider flops are clocked 5.3 ns ahead of the mean register, which
takes that time from the div_sync budget of 5.0 ns after the mean arrival,
so div_sync to the divider flops misses setup by 2.6 ns.

After the netlist changed to 32,252 cells and 6,930 registers, global routing
stopped with GRT-0116. The worst area lies at the east pin edge of S1, and
the channel between T2 and T3 and the south edge is crossed by 583 nets with
644 tracks. The report gave these lines::

  [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 224% near (786.6, 1366.2) um.
  [INFO GRT-9011] Tightest area (786.6, 1366.2) (814.2, 1393.8) um: 224% of what detailed routing can fill; 1.5% of the die is above 100%.

The complete run above had 139% there, which the router accepted. Soft
blockages over the mouths of the SRAM channels in global placement are the
next step.

Hold at the fast corner was not reported by the flow after extraction, and
the full sign-off run has not been made.
