# =============================================================================
# global_route.tcl
# Global route, antenna repair and timing repair on routes
# =============================================================================

source flow/settings.tcl
set_thread_count $thread_count

source flow/corners.tcl
read_db $results_dir/7_cts.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# =============================================================================
# Global route
# =============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
run_stage_scripts global_route

file mkdir $reports_dir
global_route \
  -guide_file $results_dir/route.guide \
  -congestion_report_file $reports_dir/congestion.rpt \
  -verbose

# =============================================================================
# Timing repair
# =============================================================================

estimate_parasitics -global_routing

# Slew and load keep a margin here for the difference between the route
# estimate and extraction, which left four pins over the slew limit
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Timing repair strings buffers that it does not size for slew, which left
# ten of them over the slew limit after extraction
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
set_placement_padding -masters $npc_padding_masters -left 1 -right 1
detailed_placement
global_route -end_incremental

# =============================================================================
# Antennas
# =============================================================================

# Clock nets are kept out of antenna repair. A diode on a clock tree net
# loaded it with a slew of 2 ns at the slow corner, which is worse than the
# antenna risk of wires driven by clock buffers.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    incr clock_nets
  }
}
puts "Antennas: $clock_nets clock nets left out"
repair_antennas $diode_master -diode_only -iterations 5 -ratio_margin $antenna_margin

# Slews after the diodes
# Nets that took diodes were among those over the slew limit after
# extraction, so electrical repair runs once more on the routes with them.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
check_antennas -report_file $reports_dir/grt_antenna.rpt

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -global_routing

report_checks -path_delay max -scenes $slow_corner -group_path_count 10 \
  -fields {slew capacitance fanout} > $reports_dir/grt_setup.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 10 \
  -fields {slew capacitance fanout} > $reports_dir/grt_hold.rpt
report_checks -path_delay max -scenes $slow_corner -format slack_only >  $reports_dir/grt_summary.rpt
report_checks -path_delay min -scenes $slow_corner -format slack_only >> $reports_dir/grt_summary.rpt
report_checks -path_delay min -scenes $fast_corner -format slack_only >> $reports_dir/grt_summary.rpt
foreach corner [list $slow_corner $fast_corner] {
  report_clock_latency -scenes $corner >  $reports_dir/grt_latency_$corner.rpt
  report_clock_skew    -scenes $corner >> $reports_dir/grt_latency_$corner.rpt
}
report_design_area
report_wns -max
report_tns -max
report_wns -min
report_tns -min

# =============================================================================
# Results
# =============================================================================

write_db  $results_dir/8_grt.odb
write_def $results_dir/8_grt.def
