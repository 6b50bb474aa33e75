.. =============================================================================
.. r08_clock_tree.rst
.. Clock tree attempts on the current netlist
.. =============================================================================

==============================
r08: clock tree
==============================

1. Cause
========

On the r07 layout the tree builder traced clk_core through both divider
flops and balanced the 6,957 sinks of the three clocks as one tree. The
divider flops were placed four levels below the root, and every clk_core sink
was padded to the latency of the divided trees::

  [WARNING CTS-0927] clk_core reaches a clock gate or divider 4847.8 ps before its last register.
  [INFO CTS-0017]     Max level of the clock tree: 17.
  [INFO CTS-0901]  Latency 6114.7 - 6441.3 ps, skew 326.6 ps, largest slew at a register 241.0 ps

The path to the latest clk_core sink ran through twelve buffer levels below
the core multiplexer, several of them side by side as padding. On the
clk_io side a repair buffer from placement had stayed where the divider flop
first stood, 800 um west of the clock unit, so the divided clock left the
unit and came back.

2. Attempts
===========

Each attempt was built on the same placed database and read with the
placement estimate at ss_100C_1v60. Latency is counted from the clk_core pin.

=======================================================  ==============  ======
Attempt                                                  clk_core ns     Levels
=======================================================  ==============  ======
Single tree through the dividers (r07)                   6.11 to 6.44    17
Divider flops taken off the root net during the build    5.13 to 5.34    18
Also clock gates moved beside the clock unit             4.97 to 5.29    14
Also no tree waiting for a later one                     4.56 to 4.72    13
As above, gates left where placement put them            6.47 to 6.69    15
As above, 800 um between tree buffers                    5.69 to 5.78    16
As above, 64 sinks a leaf                                4.30 to 4.65    12
As above, slew aim of 250 ps                             4.75 to 4.99    14
Own trunk, one tree per net given to the builder         1.85 to 8.73    18
=======================================================  ==============  ======

The 64-sink leaves gave 323 ps of slew at the registers, which would break
the sign-off limit of 150 ps at the typical corner. With one tree per net the
builder balanced each clock gate as a plain sink, so the 6,100 gated
registers came up to 3 ns after the ungated ones. An own trunk of three
clkbuf_16 cells along the north edge and down the central channel reached the
multiplexer at 1.51 ns, against 1.21 ns for the builder's two buffers.

The flow keeps the fourth row. The divider flops go back on the core
multiplexer output after the tree is built, the five clock gates are placed
beside the clock unit, and the trunk nets get their rule of double width and
spacing on met3 and met4 (the earlier rule named the layers wrongly and was
never applied). Clock nets are left out of antenna repair, and repair uses
diodes only.

3. Results
==========

The routed r08 layout gave the clock check below, against the r06 figures.
Values are late arrivals in ns, from extraction with the maximum RC rules at
ss_100C_1v60.

===========  ===============  ===============  =============  =======
Clock        r06 mean         r08 mean         r08 latest     Limit
===========  ===============  ===============  =============  =======
clk_core     7.180            5.027            5.251          3.5
clk_mem      7.503            6.236            6.376          4.0
clk_io       7.246            5.274            5.346          4.0
===========  ===============  ===============  =============  =======

Skew fell from 0.482 to 0.642 ns for clk_core, from 2.397 to 0.465 ns for
clk_mem and stayed near 0.1 ns for clk_io. clk_mem lags clk_core by 1.21 ns
on the mean and clk_io by 0.25 ns. At ff_n40C_1v95 every clock passes, with
clk_core at 1.91 ns latest and a skew of 0.24 ns.

The latest clk_core sink shows where the time goes at the slow corner::

  clkbuf_0_clk_core/A        0.100    trunk buffer at the pin
  u_core_mux.u_cell/A0       1.066    two clkbuf_16, 2.3 mm
  u_core_mux.u_cell/X        1.582    core multiplexer
  u_load_gate.u_cell/GCLK    2.338    root buffer and clock gate
  lanes[15] ... freq[39]/CLK 5.252    six buffer levels, about 3 mm of wire

Against the budget of section 9 of the specification the trunk (1.07 ns) is
within its 1.2 ns, the multiplexer takes 0.52 ns for 0.3, and the tree below
it 3.67 ns for 1.8. Each level of clkbuf_8 or clkbuf_16 costs 0.35 to 0.57 ns
at this corner, and the builder's branches double back across the die (the
path above runs from the centre to y = 987 um and back up to 1,690 um). The
divided trees add 1.81 ns for divider flop, buffer and multiplexer, against
the planned 1.1 ns.

4. Open points
==============

No attempt met the insertion limits at ss_100C_1v60. The best figure is
5.25 ns for clk_core, and the cause is the depth and the detours of the tree
below the core multiplexer. An own upper tree placed by script, with the
builder given only the leaf nets, is the next step. It needs each gated
branch balanced by hand, since the builder does not balance gates that it is
given as nets. clk_mem cannot be shortened alone, because it must not lead
clk_core on the mean. clk_core skew (0.642 ns) is over its 0.6 ns limit.
