# =============================================================================
# clock.tcl
# Revision B registers and latches on the clock tree
# =============================================================================

source flow/settings.tcl
set_thread_count $thread_count

source flow/corners.tcl
read_db $results_dir/e2_place.odb

source eco/procs.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Tree
# =============================================================================

proc tree_cell {inst} {
  return [string match ct_* [$inst getName]]
}

# Leaves below a root net: tree cells whose output net drives registers.
# Each leaf comes with the net that feeds it from above its delay cell, if
# it has one, and its sink count.
proc tree_leaves {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![tree_cell $inst] && ![dict exists $::delay_cells [[$inst getMaster] getName]]} continue
      set output [cell_output $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set out_net [$output getNet]
      set sinks 0
      foreach load [$out_net getITerms] {
        if {[$load isInputSignal] && ![tree_cell [$load getInst]]
            && ![dict exists $::delay_cells [[[$load getInst] getMaster] getName]]} {
          incr sinks
        }
      }
      if {$sinks > 0 && [tree_cell $inst]} {
        set parent [[cell_input $inst] getNet]
        set driver [$parent getFirstOutput]
        if {$driver ne "NULL" && [dict exists $::delay_cells [[[$driver getInst] getMaster] getName]]} {
          set parent [[cell_input [$driver getInst]] getNet]
        }
        lappend leaves [list $inst $out_net $parent $sinks]
      }
      lappend pending $out_net
    }
  }
  return $leaves
}

# =============================================================================
# New sinks
# =============================================================================

# The clock stage of the cones left each new clock pin on the net of the
# cell at the root of its tree. Each goes to the nearest leaf of that tree
# with room, and sinks with no leaf in reach take a copy of the nearest leaf,
# fed from that leaf's parent net, beside them.
set roots {
  u_clocks.u_core_mux.u_cell Y
  u_clocks.u_io_mux.u_cell   Y
  u_search.u_gate.u_cell     GCLK
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

set moved_sinks 0
set new_leaves  0
foreach {root pin} $roots {
  set root_net [[[$block findInst $root] findITerm $pin] getNet]
  set sinks {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} continue

  set leaves {}
  foreach leaf [tree_leaves $root_net] {
    lassign $leaf inst out_net parent count
    lappend leaves [list $inst $out_net $parent $count [$inst getLocation]]
  }
  if {[llength $leaves] == 0} {
    error "ECO clock: no leaf below $root"
  }

  set unplaced $sinks
  while {[llength $unplaced] > 0} {
    set sink [lindex $unplaced 0]
    set place [[$sink getInst] getLocation]

    # Nearest leaf with room within the span of a leaf
    set best -1
    set best_distance 0.0
    set nearest -1
    set nearest_distance 0.0
    for {set index 0} {$index < [llength $leaves]} {incr index} {
      set leaf [lindex $leaves $index]
      set gap [distance $place [lindex $leaf 4]]
      if {$nearest < 0 || $gap < $nearest_distance} {
        set nearest $index
        set nearest_distance $gap
      }
      if {[lindex $leaf 3] >= $leaf_sinks || $gap > $leaf_span / 2} continue
      if {$best < 0 || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
    }

    if {$best < 0} {
      # A copy of the nearest leaf at the new sinks around this one
      set model [lindex $leaves $nearest]
      lassign $model model_inst model_net parent
      set copy [odb::dbInst_create $block [$model_inst getMaster] eco1_leaf_$new_leaves]
      set group {}
      foreach other $unplaced {
        if {[distance $place [[$other getInst] getLocation]] <= $leaf_span / 2 && [llength $group] < $leaf_sinks} {
          lappend group $other
        }
      }
      set sum_x 0
      set sum_y 0
      foreach other $group {
        lassign [[$other getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $copy setPlacementStatus PLACED
      $parent setDoNotTouch 0
      [cell_input $copy] connect $parent
      $parent setDoNotTouch 1
      mark_changed $parent
      set copy_net [odb::dbNet_create $block eco1_leaf_${new_leaves}_net]
      $copy_net setSigType CLOCK
      [cell_output $copy] connect $copy_net
      lappend leaves [list $copy $copy_net $parent 0 [$copy getLocation]]
      set best [expr {[llength $leaves] - 1}]
      incr new_leaves
    }

    set leaf [lindex $leaves $best]
    lassign $leaf inst out_net parent count
    set kept [$out_net isDoNotTouch]
    $root_net setDoNotTouch 0
    $out_net setDoNotTouch 0
    $sink disconnect
    $sink connect $out_net
    $out_net setDoNotTouch $kept
    $root_net setDoNotTouch 1
    mark_changed $out_net
    lset leaves $best 3 [expr {$count + 1}]
    set unplaced [lrange $unplaced 1 end]
    incr moved_sinks
  }
  puts "ECO clock: [llength $sinks] sinks of $root on its leaves"
}

# New leaves stay where they stand, like the tree's other cells
foreach inst [$block getInsts] {
  if {[string match eco1_leaf_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# =============================================================================
# Legalization and checks
# =============================================================================

set held [lock_start_cells]
foreach inst $held {
  if {[string match eco1_leaf_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
release_cells $held
check_placement -verbose

# Every clock pin of a new register is on a leaf net
set loose 0
foreach {root pin} $roots {
  foreach iterm [[[[$block findInst $root] findITerm $pin] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
      incr loose
    }
  }
}
if {$loose > 0} {
  error "ECO clock: $loose new clock pins are still on a root net"
}

puts "ECO clock: $moved_sinks sinks placed on leaves, $new_leaves leaves added"

write_db $results_dir/e3_clock.odb
