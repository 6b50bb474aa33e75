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

# Repair buffers between each divider flop and its clock buffer
# Repair at placement buffered these nets where the flops first stood, so the
# buffers would now lie far off the clock unit.
foreach pattern $divider_flops {
  set flop  [$block findInst [get_full_name [get_cells $pattern]]]
  set stray {}
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || [string match *.u_cell [$load getName]]
        || ![regexp {__(clk)?buf_} [[$load getMaster] getName]]} {
      continue
    }
    foreach next [[[$load findITerm X] getNet] getITerms] {
      if {[string match *_buffer.u_cell [[$next getInst] getName]]} {
        lappend stray [$load getName]
      }
    }
  }
  if {[llength $stray] > 0} {
    remove_buffers {*}$stray
    puts "Clock unit: removed [llength $stray] repair buffer(s) after [$flop getName]"
  }
}

# Clock gates beside the clock unit
# Each gate then starts its branch at the root, and its own delay is the only
# time that its registers wait beyond the ungated ones.
set gate_x [expr {$centre_x - $row_width / 2}]
set gate_y [expr {$centre_y + 2 * [[[lindex $root_cells 0] getMaster] getHeight]}]
foreach inst [$block getInsts] {
  if {[string match $clock_gate_master [[$inst getMaster] getName]]} {
    $inst setLocation $gate_x $gate_y
    $inst setPlacementStatus PLACED
    incr gate_x [[$inst getMaster] getWidth]
  }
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
  set tap [insert_buffer -buffer_cell $scan_tap_buffer -load_pins $loads \
    -location [list [expr {double($flop_x) / $dbu}] [expr {double($flop_y) / $dbu}]] \
    -buffer_name scan_tap -net_name scan_tap]
  set_dont_touch $tap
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

# Divider flops off the tree while it is built
# The tree builder takes a divider flop for a gate on the way to the divided
# trees and balances clk_core against them, which padded every clk_core sink
# by the divider delay and the divided tree. The flops go back on the root net
# after the tree, which is where they belong.
set core_root [[$block findInst [dict get $clock_roots core]] findITerm X]
set divider_clocks {}
foreach pattern $divider_flops {
  set iterm [[$block findInst [get_full_name [get_cells $pattern]]] findITerm CLK]
  $iterm disconnect
  lappend divider_clocks $iterm
}

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size \
  {*}$::env(CTS_OPTIONS)

foreach iterm $divider_clocks {
  $iterm connect [$core_root getNet]
}

# Shift-mode delay into the divided trees
# In shift mode scan_clk enters the clk_mem and clk_io trees at their own
# multiplexers and skips the divider path, so their registers were clocked
# 1.3 ns ahead of the mean scan_clk register. A delay cell on each scan_clk
# input brings them back within the port skew limit. It is outside the
# functional clock paths.
foreach root {mem io} {
  set mux [dict get $clock_roots $root]
  lassign [[$block findInst $mux] getLocation] mux_x mux_y
  unset_dont_touch [get_cells $mux]
  set delay [insert_buffer -buffer_cell $scan_delay_cell -load_pins [get_pins $mux/A1] \
    -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu - 2.72}]] \
    -buffer_name scan_delay -net_name scan_delay]
  set_dont_touch [get_cells $mux]
  set_dont_touch $delay
}
detailed_placement

# Trunk
# The nets from the clk_core pin to the core multiplexer reach no register,
# so they route on the clock layers, here at double width and spacing.
create_ndr -name $trunk_rule \
  -width   [list [string map {- :} $clock_layers] *2] \
  -spacing [list [string map {- :} $clock_layers] *2]

set trunk_net [$block findNet clk_core]
set trunk_cells {}
while {1} {
  assign_ndr -ndr $trunk_rule -net [$trunk_net getName]
  set_net_routing -layers $clock_layers [get_nets [$trunk_net getName]]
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

# Port budgets follow the tree once it is built. Repair reads the flow
# constraints, which time func and shift together.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# Port buffers
# Every input that switches meets a buffer first. Repair had taken away those
# of the packet inputs, so they are put in here and kept. They come after the
# tree, which they would otherwise move. clk_core has its tree.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getIoType] ne "INPUT"
      || [$bterm getName] eq "clk_core"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {__(clk)?buf_} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set pin_box  [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu}]]
  set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
    -location $location -buffer_name port_buffer -net_name port_buffer]
  set_dont_touch $buffer
  incr port_buffers
}
puts "Port buffers: $port_buffers ports"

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
