# =============================================================================
# eco.tcl
# Last-violation repair on the routed database
# =============================================================================

source flow/settings.tcl
set_thread_count $thread_count

source flow/corners.tcl
read_db $results_dir/9_drt.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
lassign [split $signal_layers -] bottom_layer top_layer

set block [ord::get_db_block]
file mkdir $reports_dir

# =============================================================================
# Extraction and reports
# =============================================================================

# Each corner is extracted by OpenROAD, in a session of its own, as sign-off
# extracts. On one routed layout the router's own extraction read the worst
# clk_io setup slack 0.11 ns below OpenROAD's.
proc extract_corners {tag} {
  set def_file $::results_dir/eco_$tag.def
  set prefix   $::results_dir/eco_$tag
  write_def $def_file
  exec env EXTRACT_DEF=$def_file EXTRACT_PREFIX=$prefix $::env(OPENROAD) -exit -no_init \
    -threads $::thread_count flow/extract.tcl > $::results_dir/logs/eco_extract_$tag.log 2>@1
  foreach corner [list $::slow_corner $::fast_corner] {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

proc report_stage {tag} {
  set report $::reports_dir/eco_$tag.rpt
  report_checks -path_delay max -scenes $::slow_corner -format slack_only >  $report
  report_checks -path_delay min -scenes $::slow_corner -format slack_only >> $report
  report_checks -path_delay min -scenes $::fast_corner -format slack_only >> $report
  report_checks -path_delay max -scenes $::slow_corner -format end -group_path_count 20 >> $report
  report_checks -path_delay min -scenes $::fast_corner -format end -group_path_count 20 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_worst_slack -max
  report_worst_slack -min
}

extract_corners before
report_stage before

# Instance names and masters, to tell what the repair changed
proc cell_masters {} {
  set found {}
  foreach inst [$::block getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

# The repair uses no master that needs placement padding. The legalizer
# keeps a padding only from the cells that it moves, and here every
# unchanged cell is locked.
remove_fillers
set_dont_use $npc_padding_masters
set before [cell_masters]
global_route -start_incremental

# =============================================================================
# Early clk_core leaves
# =============================================================================

# The tree pads early leaves from the placement estimate, which was up to
# 0.35 ns off the routed arrival of single leaves, so the widest skew after
# routing came from leaves that it had left alone. Here every clk_core leaf
# whose registers all lie more than eco_clock_window below the latest one on
# extracted wires gets the delay cell that brings it closest to that window
# while it stays eco_clock_gap below the latest.
proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc cell_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

# scan_mode is held at 0 while the leaves are judged, so that only clk_core
# reaches them and not scan_clk, which the flow constraints also time.
set_case_analysis 0 [get_ports scan_mode]
set leaves {}
set latest 0.0
foreach inst [$block getInsts] {
  if {![string match ct_* [$inst getName]] || [string match ct_mem* [$inst getName]]
      || [string match ct_io* [$inst getName]]} continue
  set net [[cell_output $inst] getNet]
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match ct_* [[$iterm getInst] getName]]} {
      set arrivals {}
      break
    }
    lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  }
  if {[llength $arrivals] == 0} continue
  set leaf_latest [tcl::mathfunc::max {*}$arrivals]
  lappend leaves [list $inst $leaf_latest]
  set latest [expr {max($latest, $leaf_latest)}]
}

set pads {}
foreach leaf $leaves {
  lassign $leaf inst leaf_latest
  set deficit [expr {$latest - $eco_clock_window - $leaf_latest}]
  set ceiling [expr {$latest - $eco_clock_gap - $leaf_latest}]
  if {$deficit <= 0} continue
  set chosen {}
  foreach {master delay} $delay_cells {
    if {$delay > $ceiling} break
    set chosen $master
    if {$delay >= $deficit} break
  }
  if {$chosen eq ""} continue
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $chosen] [$inst getName]_e[llength $pads]]
  lassign [$inst getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set input [cell_input $inst]
  set net [$input getNet]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $input disconnect
  [cell_input $pad] connect $net
  set pad_net [odb::dbNet_create $block [$pad getName]_net]
  $pad_net setSigType CLOCK
  [cell_output $pad] connect $pad_net
  $input connect $pad_net
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  $pad setDoNotTouch 1
  lappend pads [$pad getName]
}
unset_case_analysis [get_ports scan_mode]
global_connect
puts [format "ECO: clk_core latest leaf %.3f ns, %d of %d leaves padded" $latest [llength $pads] [llength $leaves]]

# =============================================================================
# Repair
# =============================================================================

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

set after   [cell_masters]
set added   {}
set resized {}
set removed {}
dict for {name master} $after {
  if {![dict exists $before $name]} {
    lappend added $name
  } elseif {[dict get $before $name] ne $master} {
    lappend resized $name
  }
}
dict for {name master} $before {
  if {![dict exists $after $name]} {
    lappend removed $name
  }
}
puts "ECO: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed"

# =============================================================================
# Placement and routing of the changes
# =============================================================================

# Only new and resized cells move. The nets of every cell that changed lose
# their wires and are routed again.
set changed [concat $added $resized]
if {[llength $changed] + [llength $removed] > 0} {
  set unchanged {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }

  set rerouted 0
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  global_route -end_incremental
  puts "ECO: wires taken off $rerouted more nets of the changed cells"

  detailed_route \
    -output_drc $reports_dir/eco_route.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1
} else {
  global_route -end_incremental
  puts "ECO: nothing left to change"
}

filler_placement $filler_masters
global_connect
check_placement -verbose
check_antennas -report_file $reports_dir/eco_antenna.rpt

if {[llength $changed] + [llength $removed] > 0} {
  extract_corners after
  report_stage after
}

# =============================================================================
# Results
# =============================================================================

write_db  $results_dir/10_eco.odb
