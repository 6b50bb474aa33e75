# =============================================================================
# detail_route.tcl
# Detailed route, fill and route checks
# =============================================================================

source flow/settings.tcl
set_thread_count $thread_count

source flow/corners.tcl
read_db $results_dir/8_grt.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# =============================================================================
# Detailed route
# =============================================================================

file mkdir $reports_dir
detailed_route \
  -output_drc $reports_dir/drt_route.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -verbose 1

# =============================================================================
# Fill and checks
# =============================================================================

filler_placement $filler_masters
global_connect
check_placement -verbose

drt::check_drc -output_file $reports_dir/drt_check.rpt
check_antennas -report_file $reports_dir/drt_antenna.rpt

# =============================================================================
# Results
# =============================================================================

write_db  $results_dir/9_drt.odb
write_def $results_dir/9_drt.def
