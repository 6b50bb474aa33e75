# =============================================================================
# handoff_extracted_model.tcl
# Timing model on the layout tool's own extraction
# =============================================================================

# The hand-off models were once written this way. make test-handoff writes
# one again, and the model check must reject it.

source flow/settings.tcl
set_thread_count $thread_count

set handoff_dir $::env(HANDOFF_DIR)
set work_dir    $handoff_dir/work
set corner      $::env(HANDOFF_CORNER)
set model_file  $::env(HANDOFF_MODEL)

switch -- $corner {
  ss_100C_1v60 { set rc_rules $slow_rc_rules }
  tt_025C_1v80 { set rc_rules $rc_rules_dir/rules.openrcx.sky130A.nom.calibre }
  ff_n40C_1v95 { set rc_rules $fast_rc_rules }
  default      { error "handoff: no extraction rules for corner $corner" }
}

define_corners $corner
read_liberty [file join [file dirname $slow_lib] sky130_fd_sc_hd__$corner.lib]
read_liberty $sram_lib
read_db $results_dir/final.odb

set ::clock_tree_built 1
read_sdc $work_dir/func.$corner.view.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 $rc_rules
extract_parasitics -ext_model_file $rc_rules
set spef_file [file rootname $model_file].spef
write_spef $spef_file
read_spef $spef_file

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $model_file
puts "Hand-off: model $corner on the layout tool's extraction written to $model_file"
