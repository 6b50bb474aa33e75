# =============================================================================
# detail_place.tcl
# Incremental placement, repair, detailed placement and timing
# =============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_db $results_dir/5_scan_stitch.odb
read_liberty $slow_lib
read_liberty $sram_lib
read_sdc $func_sdc
source $platform_dir/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Placement
# =============================================================================

# Lockup latches and scan buffers join the placed cells
set_placement_padding -masters $tie_master -left 1 -right 1
global_placement \
  -incremental \
  -routability_driven \
  -density $place_density \
  -keep_resize_below_overflow 0

# Electrical repair on the placed wires, with the kit cells and macros that
# the RTL instantiates left as they are
run_stage_scripts detail_place
estimate_parasitics -placement

# Tie cells beside their loads
# One tie cell held the write enables of five macros across the die, and
# the buffers that repair put on that net broke the slew limit after
# extraction. The macros are no dont_touch until the ties are split.
unset_dont_touch [get_cells {*.u_macro}]
repair_tie_fanout -separation 5 $tie_master/LO
repair_tie_fanout -separation 5 $tie_master/HI

set_dont_touch [get_cells {*.u_cell* *.u_macro}]
repair_design
repair_timing -setup -setup_margin 0.0

detailed_placement
check_placement -verbose

# =============================================================================
# Timing
# =============================================================================

file mkdir $reports_dir
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  > $reports_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} \
  > $reports_dir/place_hold.rpt
report_wns -max >  $reports_dir/place_summary.rpt
report_tns -max >> $reports_dir/place_summary.rpt
report_wns -min >> $reports_dir/place_summary.rpt
report_tns -min >> $reports_dir/place_summary.rpt

report_wns -max
report_tns -max
run_stage_scripts detail_place_report

# =============================================================================
# Results
# =============================================================================

write_db  $results_dir/6_detail_place.odb
write_def $results_dir/6_detail_place.def
write_def $results_dir/placed.def
write_verilog $results_dir/placed.v
