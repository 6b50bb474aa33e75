# =============================================================================
# cts.tcl
# Clock unit placement, clock tree and timing repair
# =============================================================================

source flow/settings.tcl
set_thread_count $thread_count

source flow/corners.tcl
read_db $results_dir/6_detail_place.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Clock unit
# =============================================================================

# Crossing of the central channels, between the four transform banks
set bank_boxes {}
foreach bank $centre_banks {
  set inst [$block findInst $bank.u_sram.u_macro]
  if {$inst eq "NULL"} {
    error "Clock tree: no macro $bank.u_sram.u_macro"
  }
  lappend bank_boxes [$inst getBBox]
}
lassign $bank_boxes t0 t1 t2 t3
set centre_x [expr {([$t0 xMax] + [$t1 xMin]) / 2}]
set centre_y [expr {([$t2 yMax] + [$t0 yMin]) / 2}]
puts [format "Clock unit: centre of the channels at %.2f %.2f um" \
  [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]

# Root cells in a short row across the crossing, in the order of the signal
set root_cells {}
foreach pattern $clock_unit_cells {
  set found [get_cells $pattern]
  if {[llength $found] != 1} {
    error "Clock tree: $pattern matches [llength $found] cells"
  }
  lappend root_cells [$block findInst [get_full_name $found]]
}
set row_width 0
foreach inst $root_cells {
  incr row_width [[$inst getMaster] getWidth]
}
set x [expr {$centre_x - $row_width / 2}]
foreach inst $root_cells {
  $inst setLocation $x $centre_y
  $inst setPlacementStatus PLACED
  incr x [[$inst getMaster] getWidth]
}

# Scan taps on the divider outputs
# A divider flop also drives the scan input of the next flop of its chain,
# which was stitched before the flop came here. That wire would load the
# divided clock, so a small buffer beside the flop takes the scan load.
foreach pattern $divider_flops {
  set flop  [$block findInst [get_full_name [get_cells $pattern]]]
  set loads {}
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match *_buffer.u_cell [$load getName]]} {
      lappend loads [get_pins [$load getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  lassign [$flop getLocation] flop_x flop_y
  insert_buffer -buffer_cell $scan_tap_buffer -load_pins $loads \
    -location [list [expr {double($flop_x) / $dbu}] [expr {double($flop_y) / $dbu}]] \
    -buffer_name scan_tap -net_name scan_tap
  puts "Clock unit: scan tap on [$flop getName] for [llength $loads] load(s)"
}

set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement

foreach inst $root_cells {
  lassign [$inst getLocation] x y
  puts [format "Clock unit: %-32s at %9.3f %9.3f" [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# =============================================================================
# Clock tree
# =============================================================================

set_dont_touch [get_cells {*.u_cell *.u_macro}]

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  {*}$::env(CTS_OPTIONS)

# Trunk
# The nets from the clk_core pin to the core multiplexer reach no register,
# so they route on the clock layers, here at double width and spacing.
create_ndr -name $trunk_rule \
  -width   [list $clock_layers *2] \
  -spacing [list $clock_layers *2]

set trunk_net [$block findNet clk_core]
set trunk_cells {}
while {1} {
  assign_ndr -ndr $trunk_rule -net [$trunk_net getName]
  set loads {}
  foreach iterm [$trunk_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "Clock tree: trunk net [$trunk_net getName] has [llength $loads] loads"
  }
  set load [[lindex $loads 0] getInst]
  if {[$load getName] eq [lindex $clock_unit_cells 0]} {
    break
  }
  lappend trunk_cells $load
  set trunk_net [[$load findITerm X] getNet]
}
puts "Clock tree: trunk of [llength $trunk_cells] buffers"
foreach inst $trunk_cells {
  lassign [$inst getLocation] x y
  puts [format "Clock tree: trunk %-24s %-28s at %9.3f %9.3f" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# =============================================================================
# Timing repair
# =============================================================================

# Port budgets follow the tree once it is built
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin

set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement -verbose

# =============================================================================
# Reports
# =============================================================================

file mkdir $reports_dir
estimate_parasitics -placement

report_cts -out_file $reports_dir/cts.rpt
foreach corner [list $slow_corner $fast_corner] {
  report_clock_latency -scenes $corner >  $reports_dir/cts_latency_$corner.rpt
  report_clock_skew    -scenes $corner >> $reports_dir/cts_latency_$corner.rpt
}
report_checks -path_delay max -scenes $slow_corner -group_path_count 10 \
  -fields {slew capacitance fanout} > $reports_dir/cts_setup.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 10 \
  -fields {slew capacitance fanout} > $reports_dir/cts_hold.rpt

report_checks -path_delay max -scenes $slow_corner -format slack_only >  $reports_dir/cts_summary.rpt
report_checks -path_delay min -scenes $slow_corner -format slack_only >> $reports_dir/cts_summary.rpt
report_checks -path_delay min -scenes $fast_corner -format slack_only >> $reports_dir/cts_summary.rpt
report_design_area
report_wns -max
report_tns -max
report_wns -min
report_tns -min

# =============================================================================
# Results
# =============================================================================

write_db  $results_dir/7_cts.odb
write_def $results_dir/7_cts.def
