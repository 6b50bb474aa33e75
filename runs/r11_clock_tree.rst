.. =============================================================================
.. r11_clock_tree.rst
.. Clock tree built by script below the core multiplexer
.. =============================================================================

==============================
r11: clock tree by script
==============================

1. Cause
========

The flow of r08 was run again on the current placement as r11a. Its routed
clock check at ss_100C_1v60 gave a clk_core latency of 5.25 to 5.71 ns
against the limit of 3.5 ns. The latest clk_core path ran through the
builder's trunk of two clkbuf_16 cells, the mux2_4 core multiplexer, two
root buffers, the clock gate of u_search and seven further levels of
clkbuf_16 and clkbuf_8, two pairs of them side by side as padding::

  u_clocks.u_core_mux.u_cell/X    mux2_4      1664.3  1017.3   1.617
  u_search.u_gate.u_cell/GCLK     sdlclkp_4   1691.9  1022.7   2.866
  clkbuf_2_0_0__00579_/X          clkbuf_16   1777.0   465.1   3.575
  clkbuf_leaf_65__00579_/X        clkbuf_8    1708.0   965.6   5.704

The path goes from the centre down to y = 465 um and back up to its
register. The tree builder balances every gated branch against the rest of
the tree and pads it, and clk_mem, with 28 sinks, was built with 13 levels.
Each buffer level costs 0.3 to 0.6 ns at this corner, while a clkinv_16
stage into the same load costs about half of that.

2. Tree
=======

The clock tree is now built by ``flow/cts.tcl`` itself, and the tree
builder is no longer called. The trunk is two clkinv_16 cells, one beside
the clk_core pin and one in the channel east of the t1 bank. The three
clock multiplexers are sized up to mux2_8. Below the core multiplexer every
clock gate, the ungated clk_core registers and each divided clock get their
own branch. A branch halves its registers along the longer side of their
box, at the widest gap near the median, so that parts stop at macro edges.
A cell of the first level stands at the middle of its part, or at the
driver, and each cell below it 40% of the way from the middle of its part
to its parent. Each leaf drives at most 32 registers within a span of
250 um, x and y added. The clock gates stay beside the clock unit, so
that each gate drives one inverter only.

The branches are listed below. Levels count the cells from the driver to the
register, the leaf included and delay cells left out.

======================  =========  ======  =============================================
Branch                  Registers  Levels  Cells
======================  =========  ======  =============================================
Ungated clk_core        1,833      6       clkinv_16, leaves clkinv_8 or clkinv_16
u_fold.u_lane_gate      1,563      4       as above
u_fold.u_load_gate      768        4       as above
u_xform.u_clock_gate    1,410      4       as above
u_search.u_gate         948        4       as above
u_code.u_code_gate      21         3       clkdlybuf4s25_2, clkinv_8, leaf
clk_io                  382        4       clkinv_16, leaves clkinv_8 or clkinv_16
clk_mem                 28         2       eight clkbuf_16 at the multiplexer, clkbuf_16
======================  =========  ======  =============================================

Three passes follow the split. Each cell below the first level takes the
nearest cell of the level above as its parent, with a cap on fanout. A tree
cell whose output slew by the placement estimate exceeds 0.35 ns shares its
loads with a copy beside it, except a cell at a gate or multiplexer, whose
driver the copy would slow. In every branch but those of u_code and clk_io,
a leaf whose registers all come more than 0.3 ns ahead of the latest
register of the branch gets a delay cell at its input. Nets between tree
cells are held to met3 and met4. Every branch has an even number of
inverters, which the script checks.

3. Attempts
===========

Every attempt below was built on the same placed database, routed, and read
by the clock check of the project. Values are late arrivals in ns at
ss_100C_1v60 from the clk_core pin.

======  ===================================================  ===================  =====  ==============  ==============
Run     Change                                               clk_core             Skew   clk_mem         clk_io
                                                             earliest/mean/last          mean/latest     mean/latest
======  ===================================================  ===================  =====  ==============  ==============
r11a    r08 flow                                             5.250/5.434/5.705    0.455  7.180/7.307     5.683/5.732
r11b    Builder per net, inverters, own trunk, mux2_8        2.343/3.772/4.122    1.779  4.688/4.783     3.886/3.911
r11c    Own tree, first form                                 3.124/3.409/3.777    0.652  4.440/4.606     4.020/4.086
r11d    clk_mem as a fan of clkbuf_16, faster code pad       3.124/3.430/3.758    0.634  4.076/4.303     4.049/4.106
r11e    Loads shared on slow upper nets                      3.153/3.443/3.722    0.569  4.101/4.294     4.075/4.129
r11f    Builder keeps the tree, rule on root nets            3.142/3.429/3.706    0.565  4.082/4.276     4.020/4.073
r11g    Builder keeps the tree, rule on all upper nets       3.128/3.389/3.673    0.546  4.049/4.232     3.973/4.028
r11h    r11e written into the flow                           3.122/3.390/3.645    0.524  4.065/4.297     4.046/4.104
r11i    r11h, builder keeps the tree                         3.154/3.411/3.674    0.520  4.039/4.270     4.065/4.118
r11j    r11h, clk_mem fan keeps its parts                    3.144/3.410/3.686    0.543  3.899/4.148     4.101/4.161
r11k    r11j, clk_mem fan of clkinv_16, inverter leaves      3.132/3.422/3.696    0.564  4.024/4.195     4.093/4.144
r11l    r11h, clkbuf_16 leaves on clk_mem                    3.118/3.388/3.671    0.553  4.070/4.223     4.054/4.112
r11m    r11l, double spacing on upper nets                   3.085/3.373/3.657    0.572  4.058/4.256     4.014/4.071
r11n    r11l, loads shared also at multiplexers              3.152/3.409/3.677    0.525  4.091/4.426     4.178/4.233
r11o    r11l, clk_mem fan of sixteen                         3.138/3.407/3.675    0.536  4.193/4.491     4.066/4.132
r11p    r11l, fan keeps its parts, early leaves delayed      3.138/3.413/3.692    0.554  4.065/4.190     4.079/4.133
r11q    r11p, loads shared also at multiplexers              3.130/3.408/3.697    0.567  4.301/4.463     4.084/4.140
r11r    r11p, cells pulled to parents, clk_core leaves       2.877/3.219/3.457    0.580  3.985/4.137     3.986/4.030
        delayed
r11s    r11r, overshooting delay cells stepped down          2.877/3.219/3.457    0.580  3.985/4.137     3.986/4.030
r11t    r11r, clk_io loads shared above 0.25 ns              2.868/3.243/3.482    0.614  3.987/4.133     3.848/3.893
r11u    r11t, clkinv_8 first cell at u_fold.u_load_gate      2.999/3.321/3.727    0.728  3.999/4.149     3.949/3.995
r11v    r11r, clk_io loads shared above 0.30 ns              2.853/3.236/3.480    0.627  4.005/4.147     3.970/4.147
======  ===================================================  ===================  =====  ==============  ==============

The same attempts gave the figures below at ff_n40C_1v95, with the setup
and hold slack of the final timing report and the global route overflow
(tracks over the adjusted capacity, none over the real one in any run).

======  ===================  =====  ===============  ===========  ===========  ========
Run     clk_core latest      Skew   Check at         Setup WNS    Hold WNS     Overflow
        ff_n40C_1v95                ff_n40C_1v95     ns           ns
======  ===================  =====  ===============  ===========  ===========  ========
r11a    2.084                0.183  pass             0.85         -0.04        2,017
r11b    1.553                0.666  fail             0.66         0.09         3,050
r11c    1.449                0.267  pass             0.20         -0.03        1,314
r11d    1.458                0.326  pass             0.18         0.08         1,206
r11e    1.425                0.280  pass             0.08         0.14         1,457
r11f    1.419                0.278  pass             0.05         0.14         1,487
r11g    1.410                0.276  pass             0.05         0.14         2,871
r11h    1.401                0.269  pass             0.15         0.14         1,161
r11i    1.419                0.272  pass             0.13         0.14         1,401
r11j    1.412                0.266  pass             0.20         0.14         1,387
r11k    1.421                0.286  pass             0.02         0.14         4,562
r11l    1.403                0.271  pass             0.15         0.14         1,336
r11m    1.401                0.278  pass             0.16         0.14         2,266
r11n    1.413                0.266  pass             0.10         0.14         1,808
r11o    1.407                0.271  pass             0.25         0.14         1,376
r11p    1.412                0.273  pass             0.16         0.14         1,437
r11q    1.410                0.274  pass             0.17         0.14         1,090
r11r    1.328                0.237  pass             0.08         0.07         1,358
r11s    1.328                0.237  pass             0.08         0.07         1,358
r11t    1.340                0.253  pass             0.38         0.07         1,731
r11u    1.390                0.253  pass             0.32         0.06         1,620
r11v    1.347                0.264  pass             0.21         0.07         1,039
======  ===================  =====  ===============  ===========  ===========  ========

In r11b the builder got one net per branch and clkinv cells in its list.
The code gate branch, with 21 registers, was 1.4 ns early, and clk_io led
clk_core by 0.028 ns on the mean at ff_n40C_1v95. The builder still
needed 1.7 to 2.2 ns below each gate by the placement estimate, against
1.5 to 1.7 ns for the branches of r11c.

Rules from the builder (r11f, r11i) moved the figures by less than the
spread between runs of the same tree. Double spacing on every upper net
(r11g, r11m) took 0.01 to 0.05 ns off the latest clk_core register, but
raised the overflow over the 2,017 tracks of r11a. r11k raised it to 4,562
tracks as well. In r11h and r11l the nearest-parent pass also ran on the
clk_mem fan, whose first cells all stand at the multiplexer, so leaves went
to fan cells by list order and their nets crossed the die. In r11l this put
three clk_mem leaf inputs at 0.754 to 0.757 ns, over the slew limit of
0.75 ns in the constraints, and in r11h a clkbuf_8 leaf that was legalized
440 um from the u_mem_s0 clk0 pin gave 0.211 ns at tt_025C_1v80. In r11j the
fan kept its parts and clk_mem skew rose to 0.743 ns, from the leaves beside
the multiplexer. r11p delays those leaves. Sharing the loads of the fan
cells (r11n, r11q) loaded the clk_mem multiplexer and made clk_mem later.

In r11p the latest clk_core register (u_xform.t_din0[27] at about
(2000, 500)) was reached through a cell at the middle of its part, at
y = 226 um, so registers at the near side of a part went out and back. In
r11r each cell below the first level stands 40% of the way from that middle
to its parent, which took 0.12 ns off the latest clk_core register and
0.17 ns off the mean by the estimate, and lowered the earliest by more. The
delay cells on early clk_core leaves then held the skew at 0.58 ns. In r11s
a delay cell that overshoots the latest register of its branch by the
estimate is stepped down one size, and none did, while three delayed clk_mem
leaves are the latest clk_mem registers routed (4.10 to 4.14 ns, against
4.09 ns for the latest leaf without one).

r11t shares the loads of clk_io cells from 0.25 ns of slew, in place of
0.35 ns, and brought clk_io to 3.89 ns, but the clk_core skew of the same
run rose to 0.614 ns, although no clk_core cell changed. A clkinv_8 first
cell on the early u_fold.u_load_gate branch (r11u) made that branch
0.46 ns later instead of the 0.15 ns sought. With a threshold of 0.30 ns
(r11v) clk_io came out at 4.15 ns. Changes in one branch move the
legalized cells and routes of the others, so figures of other branches
shift by up to 0.07 ns between such runs.

Other changes were judged at the tree step only, by the placement estimate,
which read 0.0 to 0.12 ns under the routed figures for this tree. A trunk of
four inverters reached the core multiplexer output 0.14 ns later than two.
Two or four first cells at a clock gate slowed the gate by 0.15 ns and more
than they gained. A first level that halves a gated group, in place of
quartering it, lowered the clk_core mean by 0.10 ns but its latest register
by 0.02 ns only, and widened the skew to 0.63 ns. Moving the first cell of a
gated branch 30% or 50% of the way to the middle of its registers made the
latest clk_core register 0.21 and 0.36 ns later, because the gate then
drives that wire. A divider flop of sdfxtp_4 in place of sdfxtp_1 was
0.04 ns slower. Cells placed at the register nearest the middle of a part,
in place of the middle itself, made clk_io 0.05 ns earlier on the mean and
widened its skew from 0.09 to 0.24 ns. Delaying clk_core leaves against
the latest register of the whole clock, rather than of their branch, left a
skew of 0.62 ns, because a delay cell loads its parent less than the leaf
did and hastens the other loads of that parent. Pulling the first cell of
clk_io toward its root left its latest register as it was.

4. Results
==========

The flow keeps r11r. Its routed clock check gives the figures below against
r11a, in ns at ss_100C_1v60.

===========  ===========  ===========  ===========  ===========  =======
Clock        r11a mean    r11r mean    r11r latest  r11r skew    Limit
===========  ===========  ===========  ===========  ===========  =======
clk_core     5.434        3.219        3.457        0.580        3.5
clk_mem      7.180        3.985        4.137        0.324        4.0
clk_io       5.683        3.986        4.030        0.381        4.0
===========  ===========  ===========  ===========  ===========  =======

clk_mem lags clk_core by 0.77 ns on the mean and clk_io by 0.77 ns. At
ff_n40C_1v95 every clock passes, with clk_core at 1.33 ns latest and a skew
of 0.24 ns. The worst slew at a register clock pin at tt_025C_1v80 is
0.145 ns (u_clocks.io_div_q), on extraction with the nominal rules, and the
worst at the input of a tree cell at ss_100C_1v60 is 0.728 ns.

The timing group of the sign-off check, run on r11a, r11p and r11r, gave
the items below.

=====================================  ==================  ==================  ==================
Item                                   r11a                r11p                r11r
=====================================  ==================  ==================  ==================
Setup, func, ss_100C_1v60 (ns)         -0.331 (2 ends)     0.000 (met)         0.000 (met)
Hold, worst of modes and corners (ns)  0.053               0.098               0.066
Port skew, shift, scan_clk (ns)        1.548 (limit 1.2)   pass                pass
Slew, ss_100C_1v60                     pass                3 pins over         2 pins over
=====================================  ==================  ==================  ==================

None of these slews is on a clock net. In r11p the three pins lie on a
constant net, from a tie cell through a buf_6 at (2328, 446) and 970 um of
wire to a buf_8 and a diode before the wmask0 pins of u_mem_t2, at 0.823 ns
against 0.75 ns. In r11r the two pins are the A2 input of _32980_ at
(1584, 335) and the diode beside it, at 0.895 ns, 650 um from the max_cap
buffer that drives them. Both nets passed in r11l, where the three pins
over were the clk_mem leaf inputs.

The latest clk_core register of r11r is reached as below, where each
arrival is that of the edge which rises at the register::

  trunk_0/Y                                clkinv_16   2975.3  2004.6   0.416
  trunk_1/Y                                clkinv_16   2479.9  1362.7   0.702
  u_clocks.u_core_mux.u_cell/X             mux2_8      1655.5  1014.6   1.227
  u_xform.u_clock_gate.u_cell/GCLK         sdlclkp_4   1705.7  1014.6   1.747
  ct_u_xform_u_clock_gate_157/Y            clkinv_16   1695.6  1017.3   2.270
  ct_u_xform_u_clock_gate_180_s627/Y       clkinv_16   1623.3   652.8   2.825
  ct_u_xform_u_clock_gate_200_s610_s634/Y  clkinv_16   1544.7   514.1   3.196
  ct_u_xform_u_clock_gate_214/Y            clkinv_8    1658.8  1515.0   3.455

The trunk takes 0.70 ns, the multiplexer with its input wire 0.53 ns, the
gate 0.52 ns and the four inverter levels 1.71 ns. The last level serves a
few u_xform registers in the north, 1,000 um from the cell that drives it,
since the median splits put them with the southern mass of their gate.

5. Open points
==============

clk_mem and clk_io still miss their insertion limit of 4.0 ns at
ss_100C_1v60, by 0.14 and 0.03 ns, and clk_core meets its limit with
0.04 ns to spare and its skew limit with 0.02 ns. Between the core
multiplexer and a divided multiplexer the divider flop, the clock buffer
and the multiplexer take 1.5 ns, against the planned 1.1 ns, and each
divided branch needs a further 1.3 to 1.4 ns to cross the die. Runs that
differ in one branch only moved the others by up to 0.07 ns, so the margins
of clk_core are within that spread, and r11t met clk_io but lost the
clk_core skew.

The two data pins over the slew limit in r11r come from repair and antenna
diodes on global routes, outside the clock tree, and differ from run to
run. They are left open. The final timing report of the flow reads no
parasitics, because the extraction is written to SPEF and not read back,
so its setup and hold figures above are without wires. Only the timing
group of the sign-off check was run.

The divided clocks lag clk_core by 0.77 ns on the mean, more than the
planned 0.5 to 0.6 ns, and hold passes in both modes at every corner by
the sign-off check. CTS_OPTIONS is no longer read by ``flow/cts.tcl``,
while the tools notes still describe it as the options of the tree
builder.
