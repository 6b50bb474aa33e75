# =============================================================================
# synth.tcl
# gatesyn script for the flat psyllid_acq netlist
# =============================================================================

# Arguments
lassign $argv threads netlist stages
set rtl_files [lrange $argv 3 end]

set kit_lib   $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib  build/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set tech_lef  $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef  $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set sram_lef  $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

set_thread_count $threads

# =============================================================================
# Libraries
# =============================================================================

# The slow corner comes first, so its units hold. The SRAM view is the
# run-time copy without the 0.04 ns pin limit.
read_liberty $kit_lib
read_liberty $sram_lib

# Technology and cell LEF give the wire estimate
read_lef -tech $tech_lef
read_lef -library $cell_lef $sram_lef

# Flops without a scan twin
# Only dfxtp and dfxbp stay, so that the scan swap in layout finds sdfxtp and
# sdfxbp for every register. The design has no asynchronous reset or set.
set_dont_use {
  sky130_fd_sc_hd__edfxtp_*  sky130_fd_sc_hd__edfxbp_*
  sky130_fd_sc_hd__dfrtp_*   sky130_fd_sc_hd__dfrbp_*  sky130_fd_sc_hd__dfrtn_*
  sky130_fd_sc_hd__dfstp_*   sky130_fd_sc_hd__dfsbp_*
  sky130_fd_sc_hd__dfbbp_*   sky130_fd_sc_hd__dfbbn_*
  sky130_fd_sc_hd__sdf*      sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dlclkp_*
}

# Cells for probes and power domains
set_dont_use {
  sky130_fd_sc_hd__probe_p_*  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}

# =============================================================================
# Design rules and registers
# =============================================================================

# Registers keep their names and polarity so that the RTL check in sign-off
# can pair them. Constant and equal registers stay for the same reason.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros -keep_cells -drop_unread_keeps

# =============================================================================
# Sources and constraints
# =============================================================================

# Build for 9.5 ns against the SDC's 11.111 ns: scan flops, 5% derates and
# placed wires cost the rest, and without the margin the lanes' 48-bit sums
# were built as slow chains that missed by 2 ns after placement. The 100 MHz
# grade passes its own constraints, target and effort.
set sdc_file     [expr {[info exists env(SYNTH_SDC)] ? $env(SYNTH_SDC) : "constraints/psyllid_acq.func.sdc"}]
set least_period [expr {[info exists env(SYNTH_LEAST_PERIOD)] ? $env(SYNTH_LEAST_PERIOD) : 9.5}]
set effort       [expr {[info exists env(SYNTH_EFFORT)] ? [list -effort $env(SYNTH_EFFORT)] : {}}]
set_free_period -least $least_period

read_rtl -top psyllid_acq {*}$rtl_files
link_design psyllid_acq

# Instantiated kit cells (clock muxes, clock buffers, clock gates) and macros
set_dont_touch [get_cells {*.u_cell* *.u_macro}]

read_sdc -read_dir /opt/signoff $sdc_file

# =============================================================================
# Synthesis and results
# =============================================================================

synthesize {*}$effort -stages $stages

write_netlist $netlist

report_results
report_cell_usage -flat > [file rootname $netlist].cells.txt
report_checks -path_count 5 > [file rootname $netlist].timing.txt

set cell_count [llength [get_cells *]]
puts "psyllid_acq: $cell_count cells in $netlist"
