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
run_stage_scripts eco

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
set_dont_use $npc_padding_masters

# =============================================================================
# Clock leaves
# =============================================================================

# The tree pads early leaves from the placement estimate, which was up to
# 0.35 ns off the routed arrival of single leaves, so the widest skew after
# routing came from leaves that it had left alone. Here every clk_core and
# clk_mem leaf whose registers all lie more than eco_clock_window below the
# latest one of its clock on extracted wires gets the delay cell that brings
# it closest to that window while it stays eco_clock_gap below the latest.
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

proc leaf_latest {inst} {
  set arrivals {}
  foreach iterm [[[cell_output $inst] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match ct_* [[$iterm getInst] getName]]} {
      return {}
    }
    lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    return {}
  }
  return [tcl::mathfunc::max {*}$arrivals]
}

# The delay cell ahead of a leaf, or NULL
proc leaf_pad {inst} {
  set driver [[[cell_input $inst] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set pad [$driver getInst]
  if {[dict exists $::delay_cells [[$pad getMaster] getName]]} {
    return $pad
  }
  return NULL
}

# Leaves of clk_core and clk_mem by clock, from the tree's cell names
proc clock_leaves {} {
  set leaves [dict create core {} mem {}]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match ct_* $name] || [string match ct_io* $name]} continue
    if {[leaf_latest $inst] eq ""} continue
    dict lappend leaves [expr {[string match ct_mem* $name] ? "mem" : "core"}] $inst
  }
  return $leaves
}

# Padded leaves past the latest unpadded one
# A pad that the routed wires make too long ends up the latest leaf of its
# clock. Its delay cell steps down, on the extracted wires of the same nets,
# until the leaf lies eco_trim_gap below the latest unpadded leaf, or to the
# smallest one.
proc trim_pads {leaves} {
  set natural_latest 0.0
  foreach inst $leaves {
    if {[leaf_pad $inst] eq "NULL"} {
      set natural_latest [expr {max($natural_latest, [leaf_latest $inst])}]
    }
  }
  set ceiling [expr {$natural_latest - $::eco_trim_gap}]
  set trimmed 0
  foreach inst $leaves {
    set pad [leaf_pad $inst]
    if {$pad eq "NULL" || [leaf_latest $inst] <= $ceiling} continue
    set smaller {}
    foreach {master delay} $::delay_cells {
      if {$master eq [[$pad getMaster] getName]} break
      set smaller [linsert $smaller 0 $master]
    }
    if {![llength $smaller]} continue
    $pad setDoNotTouch 0
    foreach master $smaller {
      replace_cell [get_cells [$pad getName]] $master
      if {[leaf_latest $inst] <= $ceiling} break
    }
    $pad setDoNotTouch 1
    incr trimmed
  }
  return $trimmed
}

proc pad_leaves {leaves tag} {
  set latest 0.0
  set arrivals {}
  foreach inst $leaves {
    set arrival [leaf_latest $inst]
    lappend arrivals [list $inst $arrival]
    set latest [expr {max($latest, $arrival)}]
  }
  set pads 0
  foreach leaf $arrivals {
    lassign $leaf inst arrival
    set deficit [expr {$latest - $::eco_clock_window - $arrival}]
    set ceiling [expr {$latest - $::eco_clock_gap - $arrival}]
    if {$deficit <= 0} continue
    set chosen {}
    foreach {master delay} $::delay_cells {
      if {$delay > $ceiling} break
      set chosen $master
      if {$delay >= $deficit} break
    }
    if {$chosen eq ""} continue
    set pad [odb::dbInst_create $::block [[ord::get_db] findMaster $chosen] [$inst getName]_${tag}$pads]
    lassign [$inst getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set input [cell_input $inst]
    set net [$input getNet]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $input disconnect
    [cell_input $pad] connect $net
    set pad_net [odb::dbNet_create $::block [$pad getName]_net]
    $pad_net setSigType CLOCK
    [cell_output $pad] connect $pad_net
    $input connect $pad_net
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    $pad setDoNotTouch 1
    incr pads
  }
  return [list $latest $pads]
}

# Leaves whose registers see a slow clock edge
# The clock slew limit is 150 ps at tt_025C_1v80, which a leaf of 31
# registers passed with 152 ps after routing. A leaf whose registers see
# more than eco_leaf_slew at ss_100C_1v60 shares them with a copy beside it,
# each taking the registers on one side of their median. Only clk_core leaves
# are split, since the clk_mem leaves drive the macros.
proc leaf_slew {inst} {
  set slew 0.0
  foreach iterm [[[cell_output $inst] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  return $slew
}

proc split_slow_leaves {} {
  set_case_analysis 0 [get_ports scan_mode]
  set split 0
  foreach inst [dict get [clock_leaves] core] {
    if {[leaf_slew $inst] <= $::eco_leaf_slew} continue
    set net [[cell_output $inst] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y [[$iterm getInst] isDoNotTouch]]
    }
    if {[lsearch -exact -index 3 $sinks 1] >= 0} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set copy [odb::dbInst_create $::block [$inst getMaster] [$inst getName]_c$split]
    lassign [$inst getLocation] x y
    if {$::eco_copy_at_sinks} {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $moved {lindex $sink 1}]] / double([llength $moved]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $moved {lindex $sink 2}]] / double([llength $moved]))}]
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set parent_net [[cell_input $inst] getNet]
    $parent_net setDoNotTouch 0
    [cell_input $copy] connect $parent_net
    $parent_net setDoNotTouch 1
    set copy_net [odb::dbNet_create $::block [$copy getName]_net]
    $copy_net setSigType CLOCK
    [cell_output $copy] connect $copy_net
    $net setDoNotTouch 0
    foreach sink $moved {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $net setDoNotTouch 1
    $copy setDoNotTouch 1
    incr split
  }
  unset_case_analysis [get_ports scan_mode]
  puts "ECO: $split clock leaves shared with a copy for slew"
}

# One round on the timing of the wires read last. scan_mode is held at 0,
# so that only the functional clocks reach the leaves and not scan_clk,
# which the flow constraints also time.
proc balance_leaves {tag} {
  set_case_analysis 0 [get_ports scan_mode]
  dict for {clock_name leaves} [clock_leaves] {
    set trimmed [trim_pads $leaves]
    lassign [pad_leaves $leaves $tag] latest pads
    puts [format "ECO: %s latest leaf %.3f ns, %d of %d leaves padded, %d pads made shorter" \
      $clock_name $latest $pads [llength $leaves] $trimmed]
  }
  unset_case_analysis [get_ports scan_mode]
  global_connect
}

# =============================================================================
# Placement and routing of the changes
# =============================================================================

# Signal nets with two pins or more and no wires. Repair can take the wires
# off a net and then leave every cell as it was (GRT-1347 in a round that
# changed no cell), and such a net must still be routed.
proc unwired_nets {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend found $net
    }
  }
  return $found
}

# Only new and resized cells move. The nets of every cell that changed lose
# their wires and are routed again, with any net left without wires.
# Returns the number of cells changed and nets routed for want of wires.
proc route_changes {before} {
  set after   [cell_masters]
  set changed {}
  set added   0
  set resized 0
  set removed 0
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      lappend changed $name
      incr added
    } elseif {[dict get $before $name] ne $master} {
      lappend changed $name
      incr resized
    }
  }
  dict for {name master} $before {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  puts "ECO: $added cells added, $resized resized, $removed removed"
  set unwired [llength [unwired_nets]]
  if {$unwired > 0} {
    puts "ECO: $unwired nets without wires after repair"
  }

  if {[llength $changed] + $removed + $unwired == 0} {
    global_route -end_incremental
    puts "ECO: nothing left to change"
    return 0
  }

  set unchanged {}
  foreach inst [$::block getInsts] {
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
    foreach iterm [[$::block findInst $name] getITerms] {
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
    -output_drc $::reports_dir/eco_route.rpt \
    -bottom_routing_layer $::bottom_layer \
    -top_routing_layer $::top_layer \
    -verbose 1
  return [expr {[llength $changed] + $removed + $unwired}]
}

# =============================================================================
# Round 1: leaves and repair
# =============================================================================

remove_fillers
set before [cell_masters]
global_route -start_incremental
split_slow_leaves
balance_leaves e

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set changes [route_changes $before]

# =============================================================================
# Later rounds: leaves on the routed changes
# =============================================================================

# A pad takes less input load than the leaf it drives, so the leaves beside
# it on the same net get earlier, by up to 0.27 ns where four of five were
# padded. Each later round pads those on the wires of the round before, and
# the rounds stop once one changes nothing.
set round_changes $changes
foreach tag [lrange {e f g h} 1 $eco_balance_rounds] {
  if {$round_changes == 0} break
  extract_corners round_$tag
  set before [cell_masters]
  global_route -start_incremental
  balance_leaves $tag
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  set round_changes [route_changes $before]
  incr changes $round_changes
}

# =============================================================================
# Negative cell delays
# =============================================================================

# A strong cell with a light load behind a slow input can switch its output
# before its input crosses the midpoint, so that its extracted delay is
# negative (an inv_12 with 3 fF of load, behind a 0.04 ns wire from a buf_4,
# read -0.013 ns at ff_n40C_1v95). The gate-level simulator clamps such a
# delay, and its annotation check fails. The SDF of each corner is written
# here as the gate-level check writes it, on wires extracted as sign-off
# extracts them. A cell with a negative arc takes the largest smaller size of
# its kind whose arcs all reach cell_delay_margin at both corners and whose
# slacks stay above the repair margins; failing that, the driver of each
# input with a negative arc takes the next size. The changes are routed and
# the search runs again, for up to cell_delay_rounds rounds. A negative delay
# left at the end of the stage stops it.
set cell_delay_margin 0.005
set cell_delay_rounds 2

proc negative_delays {tag} {
  set files {}
  foreach corner [list $::slow_corner $::fast_corner] {
    set sdf $::results_dir/eco_delays_${tag}_$corner.sdf
    write_sdf -scene $corner -divider / -digits 3 -no_timestamp $sdf
    lappend files $sdf
  }
  set list $::results_dir/eco_delays_$tag.txt
  set status [catch {exec python3 flow/cell_delays.py --out $list {*}$files 2>@1} message options]
  if {$status && [lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
    set status [lindex [dict get $options -errorcode] 2]
  }
  if {$status ni {0 1} || ![file exists $list]} {
    error "ECO: the search for negative cell delays did not run: $message"
  }
  foreach file $files {
    file delete $file
  }
  set channel [open $list]
  set found [lmap line [split [string trim [read $channel]] \n] {expr {$line eq "" ? [continue] : $line}}]
  close $channel
  return $found
}

# The lowest delay of a cell's arcs at both corners, rise and fall
proc cell_delay_low {inst} {
  set low {}
  foreach edge [get_timing_edges -of_objects [get_cells [$inst getName]]] {
    if {[get_property [get_property $edge to_pin] direction] ne "output"} continue
    foreach property {delay_min_rise delay_min_fall} {
      set delay [get_property $edge $property]
      if {[string is double -strict $delay] && ($low eq "" || $delay < $low)} {
        set low $delay
      }
    }
  }
  return $low
}

proc output_slacks {inst} {
  set pin [get_pins [$inst getName]/[[[cell_output $inst] getMTerm] getName]]
  return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

proc resize_kept {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells [$inst getName]] $master
  $inst setDoNotTouch $kept
}

# Masters of the same kind and a smaller size, largest first
proc smaller_sizes {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> family size]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {[string first $family $name] != 0} continue
      set other_size [string range $name [string length $family] end]
      if {![string is digit -strict $other_size] || $other_size >= $size} continue
      if {$name in $::npc_padding_masters} continue
      lappend found [list $name $other_size]
    }
  }
  return [lmap entry [lsort -integer -decreasing -index 1 $found] {lindex $entry 0}]
}

proc next_size {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> family size]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {[string first $family $name] != 0} continue
      set other_size [string range $name [string length $family] end]
      if {![string is digit -strict $other_size] || $other_size <= $size} continue
      if {$name in $::npc_padding_masters} continue
      if {$best eq "" || $other_size < $best_size} {
        set best $name
        set best_size $other_size
      }
    }
  }
  return $best
}

proc slacks_kept {before after} {
  lassign $before setup_before hold_before
  lassign $after  setup_after  hold_after
  return [expr {$setup_after >= min($setup_before, $::setup_margin)
                && $hold_after >= min($hold_before, $::hold_margin)}]
}

# One cell with a negative arc: returns the change made, or "" for none
proc mend_negative_delay {inst} {
  set master [[$inst getMaster] getName]
  set slacks [output_slacks $inst]
  foreach smaller [smaller_sizes $master] {
    resize_kept $inst $smaller
    if {[cell_delay_low $inst] >= $::cell_delay_margin && [slacks_kept $slacks [output_slacks $inst]]} {
      return "$master made $smaller"
    }
  }
  resize_kept $inst $master

  # The drivers of the inputs whose arcs are negative
  set changed {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set negative 0
    foreach edge [get_timing_edges -from $pin] {
      if {[get_property [get_property $edge to_pin] direction] ne "output"} continue
      if {min([get_property $edge delay_min_rise], [get_property $edge delay_min_fall]) < 0} {
        set negative 1
      }
    }
    if {!$negative} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    set larger [next_size $driver_master]
    if {$larger eq "" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    set driver_slacks [output_slacks $driver_inst]
    resize_kept $driver_inst $larger
    if {[slacks_kept $driver_slacks [output_slacks $driver_inst]]} {
      lappend changed [list $driver_inst $driver_master $larger]
    } else {
      resize_kept $driver_inst $driver_master
    }
  }
  if {[llength $changed] && [cell_delay_low $inst] >= 0} {
    foreach change $changed {
      lassign $change driver_inst driver_master larger
      if {[$driver_inst getPlacementStatus] eq "LOCKED"} {
        $driver_inst setPlacementStatus PLACED
      }
    }
    return [join [lmap change $changed {
      lassign $change driver_inst driver_master larger
      string cat "driver " [$driver_inst getName] " $driver_master made $larger"
    }] ", "]
  }
  foreach change $changed {
    lassign $change driver_inst driver_master larger
    resize_kept $driver_inst $driver_master
  }
  return ""
}

set delay_round 0
while 1 {
  incr delay_round
  extract_corners delays_$delay_round
  set found [negative_delays $delay_round]
  set cells {}
  foreach line $found {
    lassign $line name master from to value
    if {$name ni $cells} {
      lappend cells $name
    }
  }
  puts "ECO: [llength $found] negative cell delays in [llength $cells] cells in round $delay_round"
  if {[llength $cells] == 0} break
  if {$delay_round > $cell_delay_rounds} {
    error "ECO: [llength $found] negative cell delays left after $cell_delay_rounds rounds, such as [lindex $found 0]"
  }
  set before [cell_masters]
  global_route -start_incremental
  foreach name $cells {
    # SDF escapes every character of a name that is not a letter, digit or
    # underscore; the database keeps only brackets escaped
    set plain [string map {\\ {}} $name]
    set inst [$block findInst [string map {[ \\[ ] \\]} $plain]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $plain]
    }
    if {$inst eq "NULL"} {
      error "ECO: no cell $name, which has a negative delay"
    }
    set output [cell_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
      puts "ECO:   $name left as it is, a clock cell"
      continue
    }
    set change [mend_negative_delay $inst]
    if {$change eq ""} {
      puts "ECO:   $name left as it is, no size mends it"
    } else {
      puts "ECO:   $name: $change"
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
  }
  incr changes [route_changes $before]
}

# =============================================================================
# Holes under the minimum area
# =============================================================================

# The detailed router can close a hole under the kit's minimum hole area
# (m1.7 to m4.7) with the wires of one net, which its own checks do not
# report. The routing is read back from a DEF, every hole under the limit
# is found with the nets that bound it, and those nets lose their wires and
# are routed again, for up to metal_hole_rounds rounds. A hole left after
# them, or a search that does not run, stops the stage.
proc metal_holes {tag} {
  set def_file $::results_dir/holes_$tag.def
  set out      $::results_dir/holes_$tag.txt
  file delete -force $out
  write_def $def_file
  set limits [join [lmap {layer limit} $::metal_hole_limits {string cat $layer = $limit}] " "]
  if {[catch {exec klayout -zz -r flow/metal_holes.py -rd design=$def_file \
                -rd lefs=[join [list $::tech_lef $::cell_lef $::sram_lef] " "] \
                -rd limits=$limits -rd out=$out > $::results_dir/logs/holes_$tag.log 2>@1} message]
      || ![file exists $out]} {
    error "ECO: the search for metal holes did not run, see $::results_dir/logs/holes_$tag.log"
  }
  file delete $def_file
  set channel [open $out]
  set holes [lmap line [split [string trim [read $channel]] \n] {expr {$line eq "" ? [continue] : $line}}]
  close $channel
  return $holes
}

set hole_round 0
while 1 {
  set holes [metal_holes [incr hole_round]]
  puts "ECO: [llength $holes] metal holes under the minimum area in round $hole_round"
  foreach hole $holes {
    puts "ECO:   [lrange $hole 0 3] um2, nets [lrange $hole 4 end]"
  }
  if {[llength $holes] == 0} break
  if {$hole_round > $metal_hole_rounds} {
    error "ECO: [llength $holes] metal holes left after $metal_hole_rounds rounds"
  }
  global_route -start_incremental
  set nets {}
  foreach hole $holes {
    foreach name [lrange $hole 4 end] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "ECO: no net $name, which bounds a metal hole"
      }
      if {[$net isSpecial] || $net in $nets} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend nets $net
    }
  }
  global_route -end_incremental
  puts "ECO: wires taken off [llength $nets] nets that bound metal holes"
  detailed_route \
    -output_drc $reports_dir/eco_route.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1
  incr changes
}

set unwired [unwired_nets]
if {[llength $unwired] > 0} {
  error "ECO: [llength $unwired] nets left without wires, such as [[lindex $unwired 0] getName]"
}

filler_placement $filler_masters
global_connect
check_placement -verbose
check_antennas -report_file $reports_dir/eco_antenna.rpt

if {$changes > 0} {
  extract_corners after
  report_stage after
  set found [negative_delays after]
  puts "ECO: [llength $found] negative cell delays at the end"
  if {[llength $found] > 0} {
    error "ECO: [llength $found] negative cell delays left, such as [lindex $found 0]"
  }
}

# =============================================================================
# Results
# =============================================================================

write_db  $results_dir/10_eco.odb
