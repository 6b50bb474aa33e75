.. =============================================================================
.. r09_modes_and_ports.rst
.. Shift hold, port buffers and shift-mode skew
.. =============================================================================

==============================
r09: modes and ports
==============================

1. Shift hold
=============

The flow repaired hold in the func mode only, so sign-off of r06 found 346
endpoints missing hold in shift, by up to 1.97 ns. In shift mode scan_clk
reaches the clk_mem and clk_io trees at their own multiplexers, without the
divider path, so those registers are clocked well ahead of the clk_core
registers that capture from them.

Repair after the tree and at global routing now reads
``constraints/psyllid_acq.flow.sdc``. It sources the func constraints, frees
scan_mode and scan_en, adds scan_clk with the shift budgets on every port,
and parts scan_clk from the three functional clocks by a physically exclusive
group, since the multiplexers never pass both. Sign-off still times each mode
from its own file. With it, r08 passed hold in both modes at all three
corners (worst 0.065 ns).

2. Port buffers and shift-mode skew
===================================

Sign-off of r08 failed two items beside setup::

  fail port_skew/shift/ss_100C_1v60/scan_clk: 1.323 ns (at most 1.2), u_ports.u_formatter.out_data_q[10]$_DFFE_PP_/CLK at 3.961, mean 5.284; 62 of 80 port registers over
  fail port_buffers: 17 ports meet logic with no buffer or pad between: in_data[0], in_data[10], in_data[11], in_data[12], in_data[13] and 12 more

The first comes from the same missing divider path. A dlygate4sd3_1 cell now
sits on the scan_clk input of the clk_mem and clk_io multiplexers, outside
every functional clock path. For the second, each input port that reaches
logic gets a buf_4 at its pin before repair, under dont_touch. These buffers
are put in after the tree. Put in at placement, they moved enough cells to
change the tree, and clk_core then reached 5.67 ns at the tree step in place
of 4.86 ns.

Electrical repair on global routes keeps a margin of 10% on slew and
capacitance. The divider flops are listed under ``[[timing.offset]]`` in the
sign-off configuration, since they are clocked at the root by design.

3. Results
==========

Sign-off of the timing groups (slack, clocks, electrical, sdc, constrained,
exceptions) gave the items below for r08 and r09.

=====================================  ====================  ====================
Item                                   r08                   r09
=====================================  ====================  ====================
Setup, func, ss_100C_1v60 (ns)         -0.211 (7 ends)       -0.042 (4 ends)
Hold, worst of modes and corners (ns)  0.065                 0.103
Port skew, func                        pass                  pass
Port skew, shift (ns)                  1.323 (limit 1.2)     pass
Slew, ss_100C_1v60                     4 pins over           3 pins over
Port buffers                           17 ports without      pass
=====================================  ====================  ====================

The remaining setup miss is div_sync to the divider flops. The budget of
5.0 ns counts from the mean clk_core arrival (5.04 ns), the port is 2.3 mm
from the dividers, and the flops are clocked at 1.59 ns, so the path has
about 0.5 ns of logic and wire left. It closes once the clk_core tree is
shorter. Two of the three slew pins are on a constant net from a tie cell
that repair buffered across the die (load_slew56537/A, 1.125 ns).

The clock check on r09 matched r08 at ss_100C_1v60 (clk_core 5.257 ns latest,
skew 0.648 ns) and passed at ff_n40C_1v95. Global routing ended with 4,568
tracks over the adjusted capacity and none over the real one, and detailed
routing ended with no violation. ``drt::check_drc`` reports 10 markers where
the met4 and met5 VPWR straps end 0.36 um from the keep-out obstruction. They
were present in r07 already and have not been mended.
