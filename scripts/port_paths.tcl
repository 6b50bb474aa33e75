# =============================================================================
# port_paths.tcl
# Worst port-side setup paths on sign-off's parasitics
# =============================================================================

# PATHS_DEF=build/psyllid_acq_eco1/final.def PATHS_SPEF=.../ss_100C_1v60.spef \
#   openroad -exit -no_init scripts/port_paths.tcl

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_def $::env(PATHS_DEF)

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# Groups
# From the port boundary latches into the port unit, into revision B's late
# word and held upper half, and out at out_data
set groups [list \
  port_side [list -from [get_cells u_port_boundary.*] -to [get_cells u_ports.*]] \
  late_word [list -to [get_cells -quiet {u_ports.u_formatter.late_* u_ports.u_formatter.sum_upper*}]] \
  out_data  [list -to [get_ports out_data*]]]

set report $::env(PATHS_REPORT)
file delete $report
foreach {group options} $groups {
  if {[lindex $options end] eq ""} {
    puts [format "Port paths: %-9s none at this level" $group]
    continue
  }
  sta::with_output_to_variable text [list report_checks -path_delay max -digits 3 {*}$options -fields {slew capacitance fanout}]
  set channel [open $report a]
  puts $channel $text
  close $channel
  if {![regexp {Startpoint: (\S+).*?Endpoint: (\S+).*?(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> from to slack]} {
    error "port_paths: no $group path in the report"
  }
  puts [format "Port paths: %-9s %7.3f ns  %s -> %s" $group $slack $from $to]
}
