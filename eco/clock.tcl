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
# Each leaf comes with the net that feeds it from above its delay cells, if
# it has any, and its sink count.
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
        while {$driver ne "NULL" && [dict exists $::delay_cells [[[$driver getInst] getMaster] getName]]} {
          set parent [[cell_input [$driver getInst]] getNet]
          set driver [$parent getFirstOutput]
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
# cell at the root of its tree. The new sinks of a tree are grouped by place,
# up to three quarters of a full leaf within the span of a leaf, and each
# group gets a new leaf: a copy of the nearest leaf of the tree, fed from
# that leaf's parent net above its delay cells. The start's leaves keep
# their loads, and with them their slew and their padding. No parent net
# takes more than two new leaves.
set roots {
  u_clocks.u_core_mux.u_cell Y
  u_clocks.u_io_mux.u_cell   Y
  u_search.u_gate.u_cell     GCLK
}
set group_size   [expr {$leaf_sinks * 3 / 4}]
set parent_limit 2

# A parent net whose leaves clock a port boundary latch takes no new leaf.
# The latches launch the half-cycle paths into clk_io, and two new leaves
# on such a parent made them 0.18 ns later, which took the start's read
# path from 0.08 to -0.14 ns on the route stage's extraction (run r18).
set kept_sinks u_port_boundary.*

proc clocks_kept_sink {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match $::kept_sinks [$inst getName]]} {
        return 1
      }
      if {![tree_cell $inst] && ![dict exists $::delay_cells [[$inst getMaster] getName]]} continue
      set output [cell_output $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return 0
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

set moved_sinks 0
set new_leaves  0
set new_leaf_names {}
set parent_leaves [dict create]
foreach {root pin} $roots {
  set root_net [[[$block findInst $root] findITerm $pin] getNet]
  set sinks {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
      lappend sinks [list $iterm [[$iterm getInst] getLocation]]
    }
  }
  if {[llength $sinks] == 0} continue
  set leaves {}
  set kept_parents [dict create]
  foreach leaf [tree_leaves $root_net] {
    set parent [lindex $leaf 2]
    if {![dict exists $kept_parents [$parent getName]]} {
      dict set kept_parents [$parent getName] [clocks_kept_sink $parent]
    }
    if {![dict get $kept_parents [$parent getName]]} {
      lappend leaves $leaf
    }
  }
  if {[llength $leaves] == 0} {
    error "ECO clock: no leaf below $root"
  }
  set kept 0
  dict for {name flag} $kept_parents {
    incr kept $flag
  }
  puts "ECO clock: $kept parent nets below $root clock port boundary latches and take no new leaf"

  # Groups from the west, each the sinks nearest to its first
  set sinks [lsort -integer -index {1 0} $sinks]
  set groups 0
  while {[llength $sinks] > 0} {
    set seed [lindex $sinks 0 1]
    set near {}
    foreach sink $sinks {
      set gap [distance $seed [lindex $sink 1]]
      if {$gap <= $leaf_span / 2} {
        lappend near [list {*}$sink $gap]
      }
    }
    set group [lrange [lsort -real -index 2 $near] 0 [expr {$group_size - 1}]]
    set members [lmap entry $group {lindex $entry 0}]
    set rest {}
    foreach sink $sinks {
      if {[lsearch -exact $members [lindex $sink 0]] < 0} {
        lappend rest $sink
      }
    }
    set sinks $rest

    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign [lindex $entry 1] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]

    # Nearest leaf whose parent net has room for another leaf
    set model {}
    set model_gap 0.0
    foreach leaf $leaves {
      lassign $leaf inst out_net parent count
      if {[dict exists $parent_leaves [$parent getName]]
          && [dict get $parent_leaves [$parent getName]] >= $parent_limit} continue
      set gap [distance $centre [$inst getLocation]]
      if {$model eq "" || $gap < $model_gap} {
        set model $leaf
        set model_gap $gap
      }
    }
    if {$model eq ""} {
      error "ECO clock: no parent net below $root has room for a new leaf"
    }
    lassign $model model_inst model_net parent
    dict incr parent_leaves [$parent getName]

    # The name keeps the tree's prefix, by which the base's ECO stage tells
    # the leaves of clk_core from those of clk_io and pads them
    regsub {_[0-9].*$} [$model_inst getName] "" prefix
    set leaf_name ${prefix}_eco1_$new_leaves
    lappend new_leaf_names $leaf_name
    set leaf [odb::dbInst_create $block [$model_inst getMaster] $leaf_name]
    $leaf setLocation {*}$centre
    $leaf setPlacementStatus PLACED
    $parent setDoNotTouch 0
    [cell_input $leaf] connect $parent
    $parent setDoNotTouch 1
    mark_changed $parent
    set leaf_net [odb::dbNet_create $block ${leaf_name}_net]
    $leaf_net setSigType CLOCK
    [cell_output $leaf] connect $leaf_net
    mark_changed $leaf_net

    $root_net setDoNotTouch 0
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $leaf_net
      incr moved_sinks
    }
    $root_net setDoNotTouch 1
    $leaf_net setDoNotTouch 1
    incr new_leaves
    incr groups
  }
  puts "ECO clock: new sinks of $root on $groups new leaves"
}

# New leaves stay where they stand, like the tree's other cells
foreach inst [$block getInsts] {
  if {[$inst getName] in $new_leaf_names} {
    $inst setDoNotTouch 1
  }
}

# =============================================================================
# Legalization and checks
# =============================================================================

set held [lock_start_cells]
foreach inst $held {
  if {[$inst getName] in $new_leaf_names} {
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
