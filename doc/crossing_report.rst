.. =============================================================================
.. crossing_report.rst
.. Timing between the functional clocks, run r28
.. =============================================================================

==================================
Psyllid-ACQ clock crossing report
==================================

1. Design
=========

In mode ``func`` Psyllid-ACQ runs on three related clocks. clk_core comes
from the port at 11.111 ns, and clk_mem and clk_io are divided from it by 2
and by 4 on the block. The crossings between them are synchronous and fully
timed (specification, section 3.3). This report gives the worst setup and
hold path of each ordered pair of the three clocks on the routed layout of
run r28 (``make signoff`` from a clean clone of commit ca00cea), at
ss_100C_1v60 and ff_n40C_1v95, and the exceptions that the constraint files
hold among them. The figures are produced by ``scripts/crossing_report.py``,
which runs ``scripts/crossing_report.tcl`` in the timer, and ``make
crossing-report`` runs it after sign-off. Section 4 gives the same figures
for the 100 MHz grade.

2. Method
=========

2.1 Timing data
---------------

Every figure is taken on the files that sign-off timed in run r28. They are
the database that sign-off built from the routed DEF, the SPEF that it
extracted at each corner (maximum RC at ss_100C_1v60 and minimum RC at
ff_n40C_1v95), the kit cells of the corner with the SRAM at its typical
view, and the func constraints. Clocks are propagated and the analysis is
on-chip variation, as in sign-off. Each corner is timed in a separate
session with that corner alone loaded.

The sign-off timing report of each corner lists the worst paths of each
path group, and the timer makes one group of each capture clock. The first
path of a group is the worst path into that clock, so where it starts on
another functional clock it is the worst path of that pair. Such figures are
quoted from the sign-off report and are not timed again. Every other figure
comes from a session of the script. The script fails unless each session
gives the worst setup and hold slack that sign-off recorded for the mode and
corner, to 0.5 ps, and unless the layout and the constraints hash to what
sign-off recorded.

Where the worst path of a pair starts or ends at a port, the table adds the
worst path of the pair between cells of the block, marked internal.

2.2 Pairs without a path
------------------------

A pair has no path when ``report_checks -from [get_clocks A] -to
[get_clocks B]`` finds no endpoint with the func constraints, and none in a
second session at the same corner that ignores every set_false_path,
set_multicycle_path, set_max_delay, set_min_delay and set_clock_groups. Note
that the ``-unconstrained`` option of report_checks does not show a path
that a false path removes, so it cannot tell a cut crossing from none. The script fails
when the second session finds more endpoints for a pair than the first. With
a false path added from clk_core to clk_mem on the base of run r28, the first
session finds no endpoint of that pair at ss_100C_1v60 and the second finds
489.

2.3 Exceptions
--------------

An exception relates two functional clocks when its start side can stand
for one of them and its end side for another. A side stands for the clocks
that it names with get_clocks, all_clocks or a bare clock name, and a side
that is not given stands for every clock. A side of ports, pins or cells
names no clock. set_clock_groups relates two functional clocks that it puts
in different groups, and with a single group the clocks outside it count as
a second one.

The script fails on every set_false_path, set_clock_groups, set_max_delay
(with or without ``-datapath_only``) and set_min_delay that relates two of
clk_core, clk_mem and clk_io, and on any of these commands that cannot be
read from its text. Every set_multicycle_path is listed with the comment
block directly above it. Sign-off's own exceptions check holds every
exception to a written reason, so the script does not judge the reason. An
exception on pins or cells is not judged from its text. It fails
through the endpoint counts of section 2.2 when it removes a crossing
endpoint.

3. Results of run r28
=====================

3.1 Exceptions
--------------

The constraint files of run r28 hold the exceptions below. None of them
relates two functional clocks, and there is no set_multicycle_path.

====  =======================================================  ===========================================
File  Exception                                                Verdict
====  =======================================================  ===========================================
func  ``set_max_delay -ignore_clock_latency 11.111`` from the  Allowed, it starts at ports and names no
      ports rst_core_n and rst_io_n                            clock
func  ``set_false_path -hold`` from the ports rst_core_n and   Allowed, it starts at ports and names no
      rst_io_n                                                 clock
flow  ``set_clock_groups -physically_exclusive``, scan_clk     Allowed, clk_core, clk_mem and clk_io share
      against clk_core, clk_mem and clk_io                     one group
====  =======================================================  ===========================================

3.2 Slow corner
---------------

The worst paths of each pair at ss_100C_1v60 are listed below. Slack is in
ns, Borrowed gives the time that a latch endpoint borrows against the most
that it can borrow, and Endpoints counts the endpoints of the pair. Source
tells whether the figure is quoted from the sign-off report or timed in a
session of the script. The tables of this section are generated by
``scripts/crossing_report.py``, which writes them to ``crossing_report.rst``
in its output folder.

========  ========  ===============  ========  ==============  =========  =================================================  ================================================  ========
Launch    Capture   Check            Slack ns  Borrowed ns     Endpoints  Startpoint                                         Endpoint                                          Source
========  ========  ===============  ========  ==============  =========  =================================================  ================================================  ========
clk_core  clk_mem   setup            1.341                     489        ``u_mem_t0.u_boundary.data_out[25]$_DLATCH_N_``    ``u_mem_t0.u_sram.u_macro``                       sign-off
clk_core  clk_mem   hold             5.333                     489        ``u_mem_s0.u_boundary.data_out[47]$_DLATCH_N_``    ``u_mem_s0.u_sram.u_macro``                       session
clk_mem   clk_core  setup            5.714                     290        ``u_mem_u1.mem_rst_q$_DFF_P_``                     ``scan_out[7]``                                   session
clk_mem   clk_core  setup, internal  7.021                     288        ``u_mem_u1.u_sram.u_macro``                        ``u_mem_u1.rdata1[0]$_DFFE_PP_``                  session
clk_mem   clk_core  hold             0.726                     290        ``u_mem_c0.u_sram.u_macro``                        ``u_mem_c0.rdata1[8]$_DFFE_PP_``                  session
clk_core  clk_io    setup            0.053                     99         ``u_port_boundary.data_out[110]$_DLATCH_N_``       ``u_ports.u_formatter.out_data_q[10]$_DFFE_PP_``  sign-off
clk_core  clk_io    hold             6.224                     99         ``u_port_boundary.data_out[122]$_DLATCH_N_``       ``u_ports.engine_ready_q$_DFF_P_``                session
clk_io    clk_core  setup            0.000     0.368 of 5.304  514        ``u_ports.u_formatter.entry_q[2]$_DFFE_PP_``       ``u_port_boundary.data_out[1]$_DLATCH_N_``        sign-off
clk_io    clk_core  hold             1.289                     514        ``u_ports.u_registers.freq_step_q[42]$_DFFE_PP_``  ``u_sequencer.freq_step[42]$_DFFE_PP_``           session
clk_mem   clk_io    setup            8.185                     2          ``scan_lockup_2_612``                              ``u_ports.u_formatter.out_data_q[4]$_DFFE_PP_``   session
clk_mem   clk_io    hold             11.688                    2          ``scan_lockup_0_749``                              ``u_ports.u_parser.sample_index_q[1]$_DFFE_PP_``  session
clk_io    clk_mem   setup            no path                   0          none                                               none                                              session
clk_io    clk_mem   hold             no path                   0          none                                               none                                              session
========  ========  ===============  ========  ==============  =========  =================================================  ================================================  ========

3.3 Fast corner
---------------

The worst paths of each pair at ff_n40C_1v95 are listed below, in the same
form.

========  ========  ===============  ========  ===========  =========  =================================================  ================================================  ========
Launch    Capture   Check            Slack ns  Borrowed ns  Endpoints  Startpoint                                         Endpoint                                          Source
========  ========  ===============  ========  ===========  =========  =================================================  ================================================  ========
clk_core  clk_mem   setup            3.561                  489        ``u_mem_t0.u_boundary.data_out[25]$_DLATCH_N_``    ``u_mem_t0.u_sram.u_macro``                       sign-off
clk_core  clk_mem   hold             5.553                  489        ``u_mem_s0.u_boundary.data_out[52]$_DLATCH_N_``    ``u_mem_s0.mem_rst_q$_DFF_P_``                    session
clk_mem   clk_core  setup            7.839                  290        ``u_mem_u1.mem_rst_q$_DFF_P_``                     ``scan_out[7]``                                   session
clk_mem   clk_core  setup, internal  9.268                  288        ``u_mem_u1.u_sram.u_macro``                        ``u_mem_u1.rdata1[0]$_DFFE_PP_``                  session
clk_mem   clk_core  hold             0.329                  290        ``u_mem_c0.u_sram.u_macro``                        ``u_mem_c0.rdata1[8]$_DFFE_PP_``                  session
clk_core  clk_io    setup            2.819                  99         ``u_port_boundary.data_out[110]$_DLATCH_N_``       ``u_ports.u_formatter.out_data_q[10]$_DFFE_PP_``  sign-off
clk_core  clk_io    hold             5.786                  99         ``u_port_boundary.data_out[122]$_DLATCH_N_``       ``u_ports.engine_ready_q$_DFF_P_``                session
clk_io    clk_core  setup            3.404                  514        ``u_ports.u_formatter.entry_q[2]$_DFFE_PP_``       ``u_port_boundary.data_out[1]$_DLATCH_N_``        sign-off
clk_io    clk_core  hold             0.239                  514        ``u_ports.u_registers.freq_step_q[42]$_DFFE_PP_``  ``u_sequencer.freq_step[42]$_DFFE_PP_``           session
clk_mem   clk_io    setup            9.290                  2          ``scan_lockup_2_612``                              ``u_ports.u_formatter.out_data_q[4]$_DFFE_PP_``   session
clk_mem   clk_io    hold             11.266                 2          ``scan_lockup_0_749``                              ``u_ports.u_parser.sample_index_q[1]$_DFFE_PP_``  session
clk_io    clk_mem   setup            no path                0          none                                               none                                              session
clk_io    clk_mem   hold             no path                0          none                                               none                                              session
========  ========  ===============  ========  ===========  =========  =================================================  ================================================  ========

3.4 Notes
---------

Every crossing is met at both corners. The worst setup crossing ends at a
port boundary latch on clk_core, where a slack of zero means that the latch
borrows time within its limit, 0.368 ns of its 5.304 ns at ss_100C_1v60. The
worst setup at a flip-flop is the half-cycle path from a port boundary latch
to a clk_io register, 0.053 ns at ss_100C_1v60. clk_io to clk_mem has no
path at either corner. The only paths from clk_mem to clk_io are two scan
chain links, each through a lockup latch into the scan input of a clk_io
register, which the timer checks in mode func too. The worst setup path from
clk_mem to clk_core ends at scan_out[7], which is timed on clk_core with the
loose budget of the scan ports, so the internal row gives the macro read
path. The endpoint counts without exceptions equal those of the tables at
both corners.

Figures of paths that start or end at an SRAM macro rest on its typical-only
view at input slews beyond its tables, and they are estimates (specification,
section 5).

4. The 100 MHz grade, run r28
=============================

The grade ``psyllid_acq_100mhz`` runs clk_core at 10.000 ns, clk_mem at
20.000 ns and clk_io at 40.000 ns (specification, section 13). Its figures
come from run r28, on the files that sign-off timed at each corner with the
grade's func constraints, by the method of section 2. Sign-off of the grade
ended SIGNOFF PASS in that run.

4.1 Exceptions
--------------

The grade's constraint files hold the exceptions of section 3.1, with the
reset bound at one clk_core period of the grade (``set_max_delay
-ignore_clock_latency 10.000``). None of them relates two functional
clocks, and the session that ignores them finds the same endpoints.

4.2 Slow corner
---------------

The worst paths of each pair at ss_100C_1v60 are listed below, in the form
of section 3.2.

========  ========  ===============  ========  ==============  =========  ================================================  ==================================================  ========
Launch    Capture   Check            Slack ns  Borrowed ns     Endpoints  Startpoint                                        Endpoint                                            Source
========  ========  ===============  ========  ==============  =========  ================================================  ==================================================  ========
clk_core  clk_mem   setup            1.854                     489        ``u_mem_s0.u_boundary.data_out[2]$_DLATCH_N_``    ``u_mem_s0.u_sram.u_macro``                         sign-off
clk_core  clk_mem   hold             4.700                     489        ``u_mem_s1.u_boundary.data_out[44]$_DLATCH_N_``   ``u_mem_s1.u_sram.u_macro``                         session
clk_mem   clk_core  setup            5.276                     291        ``u_mem_t3.mem_rst_q$_DFF_P_``                    ``scan_out[5]``                                     session
clk_mem   clk_core  setup, internal  5.696                     288        ``u_mem_s0.u_sram.u_macro``                       ``u_mem_s0.rdata1[24]$_DFFE_PP_``                   session
clk_mem   clk_core  hold             0.644                     291        ``u_mem_c0.u_sram.u_macro``                       ``u_mem_c0.rdata1[2]$_DFFE_PP_``                    session
clk_core  clk_io    setup            0.745                     134        ``u_port_boundary.data_out[38]$_DLATCH_N_``       ``u_ports.u_formatter.out_data_q[2]$_DFFE_PP_``     sign-off
clk_core  clk_io    hold             5.165                     134        ``u_port_boundary.data_out[122]$_DLATCH_N_``      ``u_ports.engine_ready_q$_DFF_P_``                  session
clk_io    clk_core  setup            0.000     0.491 of 4.827  547        ``u_ports.u_formatter.entry_q[2]$_DFFE_PP_``      ``u_port_boundary.data_out[13]$_DLATCH_N_``         sign-off
clk_io    clk_core  hold             1.308                     547        ``u_ports.u_registers.fwd_scale_q[7]$_DFFE_PP_``  ``u_sequencer.fwd_scale[7]$_DFFE_PP_``              session
clk_mem   clk_io    setup            7.266                     1          ``scan_lockup_3_590``                             ``u_ports.u_registers.accel_step_q[14]$_DFFE_PP_``  session
clk_mem   clk_io    hold             10.541                    1          ``scan_lockup_3_590``                             ``u_ports.u_registers.accel_step_q[14]$_DFFE_PP_``  session
clk_io    clk_mem   setup            no path                   0          none                                              none                                                session
clk_io    clk_mem   hold             no path                   0          none                                              none                                                session
========  ========  ===============  ========  ==============  =========  ================================================  ==================================================  ========

4.3 Fast corner
---------------

The worst paths of each pair at ff_n40C_1v95 are listed below.

========  ========  ===============  ========  ===========  =========  ================================================  ==================================================  ========
Launch    Capture   Check            Slack ns  Borrowed ns  Endpoints  Startpoint                                        Endpoint                                            Source
========  ========  ===============  ========  ===========  =========  ================================================  ==================================================  ========
clk_core  clk_mem   setup            3.441                  489        ``u_mem_s0.u_boundary.data_out[2]$_DLATCH_N_``    ``u_mem_s0.u_sram.u_macro``                         sign-off
clk_core  clk_mem   hold             4.978                  489        ``u_mem_s1.u_boundary.data_out[44]$_DLATCH_N_``   ``u_mem_s1.u_sram.u_macro``                         session
clk_mem   clk_core  setup            6.972                  291        ``u_mem_t3.mem_rst_q$_DFF_P_``                    ``scan_out[5]``                                     session
clk_mem   clk_core  setup, internal  8.136                  288        ``u_mem_s0.u_sram.u_macro``                       ``u_mem_s0.rdata1[24]$_DFFE_PP_``                   session
clk_mem   clk_core  hold             0.307                  291        ``u_mem_c0.u_sram.u_macro``                       ``u_mem_c0.rdata1[2]$_DFFE_PP_``                    session
clk_core  clk_io    setup            2.779                  134        ``u_port_boundary.data_out[31]$_DLATCH_N_``       ``u_ports.u_formatter.report_busy_q$_DFF_P_``       sign-off
clk_core  clk_io    hold             5.054                  134        ``u_port_boundary.data_out[122]$_DLATCH_N_``      ``u_ports.engine_ready_q$_DFF_P_``                  session
clk_io    clk_core  setup            3.139                  547        ``u_ports.u_formatter.entry_q[2]$_DFFE_PP_``      ``u_port_boundary.data_out[13]$_DLATCH_N_``         session
clk_io    clk_core  hold             0.296                  547        ``u_ports.u_registers.fwd_scale_q[7]$_DFFE_PP_``  ``u_sequencer.fwd_scale[7]$_DFFE_PP_``              session
clk_mem   clk_io    setup            8.356                  1          ``scan_lockup_3_590``                             ``u_ports.u_registers.accel_step_q[14]$_DFFE_PP_``  session
clk_mem   clk_io    hold             10.140                 1          ``scan_lockup_3_590``                             ``u_ports.u_registers.accel_step_q[14]$_DFFE_PP_``  session
clk_io    clk_mem   setup            no path                0          none                                              none                                                session
clk_io    clk_mem   hold             no path                0          none                                              none                                                session
========  ========  ===============  ========  ===========  =========  ================================================  ==================================================  ========

4.4 Notes
---------

Every crossing is met at both corners. The worst setup crossing ends at a
port boundary latch on clk_core, which borrows 0.491 ns of its 4.827 ns at
ss_100C_1v60. The worst crossing into a flip-flop is the half-cycle path
from a port boundary latch to a clk_io register, 0.745 ns at ss_100C_1v60,
against 0.053 ns at the base at 90 MHz. As at the base, clk_io to clk_mem
has no path. The only path from clk_mem to clk_io is one scan chain link,
through a lockup latch into the scan input of a clk_io register. The worst
setup from clk_mem to clk_core ends at scan_out[5] on the loose budget of
the scan ports, so the internal row gives the macro read path. The endpoint
counts without exceptions equal those of the tables at both corners.
