# =============================================================================
# handoff_corner.tcl
# Hand-off parasitics, timing model and clock arrivals of one corner
# =============================================================================

source flow/settings.tcl
set_thread_count $thread_count

set handoff_dir $::env(HANDOFF_DIR)
set work_dir    $handoff_dir/work
set corner      $::env(HANDOFF_CORNER)
set mode        $::env(HANDOFF_MODE)

# =============================================================================
# Corner and mode
# =============================================================================

# Maximum RC at the slow corner, nominal at the typical and minimum at the fast
switch -- $corner {
  ss_100C_1v60 { set rc_rules $slow_rc_rules }
  tt_025C_1v80 { set rc_rules $rc_rules_dir/rules.openrcx.sky130A.nom.calibre }
  ff_n40C_1v95 { set rc_rules $fast_rc_rules }
  default      { error "handoff: no extraction rules for corner $corner" }
}
set cell_lib [file join [file dirname $slow_lib] sky130_fd_sc_hd__$corner.lib]

switch -- $mode {
  func    { set mode_sdc $func_sdc }
  shift   { set mode_sdc $::env(SHIFT_SDC) }
  default { error "handoff: mode must be func or shift, not $mode" }
}

set spef_file  $handoff_dir/$design_name.$corner.spef
set model_file $handoff_dir/$design_name.$corner.lib

# Port drivers apart
# The timing model is written before the port drivers are set, because a
# model that counts the driver of the clock port into its arcs carries it
# twice at the top. The arrivals are measured with the drivers, as sign-off
# reads the constraints.
file mkdir $work_dir
set source_channel [open $mode_sdc]
set source_lines [split [read $source_channel] \n]
close $source_channel

set view_lines   {}
set driver_lines {}
set budget_clocks {}
foreach line $source_lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    if {[string index $line end] eq "\\"} {
      error "handoff: $mode_sdc continues a set_driving_cell line, which cannot be set apart"
    }
    lappend driver_lines $line
  } else {
    lappend view_lines $line
  }
  foreach {match clock_name} [regexp -all -inline {at_mean_arrival\s+(\S+?)\]} $line] {
    if {$clock_name ni $budget_clocks} {
      lappend budget_clocks $clock_name
    }
  }
}

set view_sdc   $work_dir/$mode.$corner.view.sdc
set driver_sdc $work_dir/$mode.$corner.drivers.sdc
foreach {file_name lines} [list $view_sdc $view_lines $driver_sdc $driver_lines] {
  set channel [open $file_name w]
  puts $channel [join $lines \n]
  close $channel
}

# =============================================================================
# Design
# =============================================================================

# One corner in the session, because with several the divided clocks take
# the slow corner's latency up to their dividers at the fast one too
define_corners $corner
read_liberty $cell_lib
read_liberty $sram_lib
read_db $results_dir/final.odb

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# =============================================================================
# Parasitics
# =============================================================================

# The func session extracts, and the shift session of the corner reads its file
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 $rc_rules
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef_file
}
read_spef $spef_file

# =============================================================================
# Timing model
# =============================================================================

if {$mode eq "func"} {
  write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $model_file
}

# =============================================================================
# Clock arrivals
# =============================================================================

read_sdc $driver_sdc

# Rising-edge arrival at every register clock pin of each budget clock,
# midway between early and late, as the mean of the port budgets takes it
set arrivals {}
foreach clock_name $budget_clocks {
  set mean [mean_clock_arrival $clock_name]
  set latencies {}
  foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      continue
    }
    dict set latencies [get_full_name $pin] [expr {($early + $late) / 2.0}]
  }
  if {[dict size $latencies] == 0} {
    error "handoff: $clock_name reaches no register at $corner"
  }
  dict set arrivals $clock_name [dict create mean $mean latencies $latencies]
  puts [format "Hand-off: %-9s %s mean arrival %.4f ns over %d registers" \
    $clock_name $corner $mean [dict size $latencies]]
}

set arrival_file $work_dir/arrivals.$mode.$corner.tcl
set channel [open $arrival_file w]
puts $channel $arrivals
close $channel
puts "Hand-off: $mode at $corner done"
