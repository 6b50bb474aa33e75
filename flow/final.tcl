# =============================================================================
# final.tcl
# Final database, DEF, netlist and timing on extracted wires
# =============================================================================

source flow/settings.tcl
set_thread_count $thread_count

source flow/corners.tcl
read_db $results_dir/10_eco.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# =============================================================================
# Results
# =============================================================================

# Written ahead of extraction, which drops the router's patches
write_db  $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells [concat $filler_masters $tap_master] $results_dir/final.v

# =============================================================================
# Timing on extracted wires
# =============================================================================

file mkdir $reports_dir
set_cut_resistances
define_process_corner -ext_model_index 0 $slow_rc_rules
extract_parasitics -ext_model_file $slow_rc_rules
write_spef $results_dir/final.spef
read_spef  $results_dir/final.spef

report_checks -path_delay max -scenes $slow_corner -group_path_count 10 \
  -fields {slew capacitance fanout} > $reports_dir/final_setup.rpt
report_checks -path_delay max -scenes $slow_corner -format slack_only > $reports_dir/final_summary.rpt
report_checks -path_delay min -scenes $slow_corner -format slack_only >> $reports_dir/final_summary.rpt
report_design_area
report_wns -max
report_tns -max
