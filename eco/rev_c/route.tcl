# =============================================================================
# route.tcl
# Revision C route with the start's wires held
# =============================================================================

source flow/settings.tcl
set_thread_count $thread_count

source flow/corners.tcl
read_db $results_dir/e4_scan.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source eco/procs.tcl
source eco/route_procs.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $reports_dir
lassign [split $signal_layers -] bottom_layer top_layer

# Revision B's route script moved about 900 start nets around revision C's
# edit in the port side's crowded rows, whether their wires were kept or
# taken off. Here the changed nets are routed in a session of its own in
# which every other net's wires are special wires, and only their wires
# come back.

# =============================================================================
# Nets to route
# =============================================================================

# The marked nets (new nets, nets whose pins changed or moved, the clk_core
# leaf of the new flop and the chain nets of the splice) in the first route,
# and every signal net with pins to join and no wire
proc nets_to_route {marked} {
  set nets [dict create]
  if {$marked} {
    foreach net [changed_nets] {
      dict set nets [$net getName] $net
    }
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    dict set nets [$net getName] $net
  }
  return $nets
}

# =============================================================================
# Track use of the held wires
# =============================================================================

# Use of each routing layer in a gcell (15 met2 pitches square) is the
# length of held wire along the layer's direction over the length of the
# tracks that fit across the gcell at the layer's minimum width and
# spacing. The nets to route are left out, since their wires will change.
set gcell_size [expr {15 * [[$tech findLayer met2] getPitch]}]
set use_layers {met1 met2 met3 met4}
set bin_size   [expr {10 * $dbu}]

proc gcell_of {x y} {
  return [list [expr {$x / $::gcell_size}] [expr {$y / $::gcell_size}]]
}

proc bins_of {x0 y0 x1 y1} {
  set keys {}
  for {set bx [expr {$x0 / $::bin_size}]} {$bx <= $x1 / $::bin_size} {incr bx} {
    for {set by [expr {$y0 / $::bin_size}]} {$by <= $y1 / $::bin_size} {incr by} {
      lappend keys "$bx $by"
    }
  }
  return $keys
}

proc add_box {bins_name x0 y0 x1 y1} {
  upvar $bins_name bins
  foreach key [bins_of $x0 $y0 $x1 $y1] {
    dict lappend bins $key [list $x0 $y0 $x1 $y1]
  }
}

proc meets_box {bins x0 y0 x1 y1 {own ""}} {
  foreach key [bins_of $x0 $y0 $x1 $y1] {
    if {![dict exists $bins $key]} continue
    foreach box [dict get $bins $key] {
      if {$box eq $own} continue
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
        return 1
      }
    }
  }
  return 0
}

# Fills ::track_use ("gx gy layer" -> length) and ::held_met1 (bins of
# held met1 and via shapes that reach met1)
proc read_held_wires {listed} {
  set ::track_use [dict create]
  set ::held_met1 [dict create]
  set shape [odb::new_dbShape]
  set iterator [odb::new_dbWireShapeItr]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [dict exists $listed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWireShapeItr_begin $iterator $wire
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
      set box [odb::dbShape_getBox $shape]
      if {[odb::dbShape_isVia $shape]} {
        set via [odb::dbShape_getTechVia $shape]
        if {$via ne "NULL" && "met1" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
          add_box ::held_met1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        continue
      }
      set layer [[odb::dbShape_getTechLayer $shape] getName]
      if {$layer ni $::use_layers} continue
      if {$layer eq "met1"} {
        add_box ::held_met1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      set horizontal [expr {[[$::tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
      lassign [gcell_of [$box xMin] [$box yMin]] gx0 gy0
      lassign [gcell_of [$box xMax] [$box yMax]] gx1 gy1
      for {set gx $gx0} {$gx <= $gx1} {incr gx} {
        for {set gy $gy0} {$gy <= $gy1} {incr gy} {
          if {$horizontal} {
            set length [expr {min([$box xMax], ($gx + 1) * $::gcell_size) - max([$box xMin], $gx * $::gcell_size)}]
          } else {
            set length [expr {min([$box yMax], ($gy + 1) * $::gcell_size) - max([$box yMin], $gy * $::gcell_size)}]
          }
          if {$length > 0} {
            dict incr ::track_use "$gx $gy $layer" $length
          }
        }
      }
    }
  }
}

# Use in percent of one layer in one gcell
proc gcell_use {gx gy layer} {
  set tech_layer [$::tech findLayer $layer]
  set pitch [expr {[$tech_layer getWidth] + [$tech_layer getSpacing]}]
  set capacity [expr {double($::gcell_size) / $pitch * $::gcell_size}]
  set length 0
  if {[dict exists $::track_use "$gx $gy $layer"]} {
    set length [dict get $::track_use "$gx $gy $layer"]
  }
  return [expr {100.0 * $length / $capacity}]
}

# Use of the most used layer, averaged over a gcell and its eight
# neighbours
proc area_use {x y} {
  lassign [gcell_of $x $y] gx gy
  set worst 0.0
  foreach layer $::use_layers {
    set sum 0.0
    for {set dx -1} {$dx <= 1} {incr dx} {
      for {set dy -1} {$dy <= 1} {incr dy} {
        set sum [expr {$sum + [gcell_use [expr {$gx + $dx}] [expr {$gy + $dy}] $layer]}]
      }
    }
    set worst [expr {max($worst, $sum / 9)}]
  }
  return $worst
}

proc new_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {![$inst isDoNotTouch] && [[$inst getMaster] getType] eq "CORE"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc report_new_cell_gcells {file} {
  set channel [open $file w]
  puts $channel [format "%-34s %-10s %9s %9s %-9s %6s %6s %6s %6s %6s" \
    Cell Master x_um y_um Gcell met1 met2 met3 met4 Around]
  foreach inst [new_cells] {
    lassign [$inst getLocation] x y
    set gcell [gcell_of $x $y]
    set row [format "%-34s %-10s %9.2f %9.2f %-9s" [$inst getName] \
      [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]] \
      [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] [join $gcell ,]]
    foreach layer $::use_layers {
      append row [format " %5.0f%%" [gcell_use {*}$gcell $layer]]
    }
    append row [format " %5.0f%%" [area_use $x $y]]
    puts $channel $row
  }
  close $channel
  puts "Held route: track use around the new cells in [file tail $file]"
}

# =============================================================================
# New cells toward free tracks
# =============================================================================

# A new cell whose gcell and neighbours are used above free_use on a layer,
# or whose pins a held met1 shape comes near, moves to the free sites
# within move_reach where the use stays below free_use and no held met1
# shape comes near its pins, with one free site on either side. Of those the place nearest
# to the loads of its output is taken, and a cell already in free tracks
# moves only to come nearer to its loads, so that a cone follows the cells
# it drives over the passes. The cell's nets are new or changed, so the
# move adds no net to the route; its timing is read on the routed layout.
set free_use        50.0
set move_reach_x    100.0
set move_reach_rows 15

# Distance from a place to the loads of the cell's output
proc load_distance {inst x y} {
  set output [cell_output $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set total 0
  foreach load [[$output getNet] getITerms] {
    if {[$load getInst] eq $inst} continue
    lassign [[$load getInst] getLocation] lx ly
    set total [expr {$total + abs($lx - $x) + abs($ly - $y)}]
  }
  return $total
}

# Half-perimeter wire length of the cell's nets with the cell at a place
proc net_length {inst x y} {
  set total 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set xs [list $x]
    set ys [list $y]
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [[$other getInst] getLocation] ox oy
      lappend xs $ox
      lappend ys $oy
    }
    set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                             + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return $total
}

# Pin boxes of a cell's signal pins, relative to its origin in R0
proc pin_offsets {inst} {
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  set flipped [expr {[$inst getOrient] eq "MX"}]
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    set y0 [expr {[$box yMin] - $y}]
    set y1 [expr {[$box yMax] - $y}]
    if {$flipped} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    lappend boxes [list [expr {[$box xMin] - $x}] $y0 [expr {[$box xMax] - $x}] $y1]
  }
  return $boxes
}

# Whether some pin of the cell placed at x y in the orientation given has
# no spot where a via can land clear of held met1: a pin is open where a
# band one met1 pitch high across it, widened by a via's reach, meets no
# held met1 shape
proc pins_covered {offsets x y orient height} {
  set reach [expr {int(0.2 * $::dbu)}]
  set band  [expr {[[$::tech findLayer met1] getPitch] / 2}]
  foreach box $offsets {
    lassign $box x0 y0 x1 y1
    if {$orient eq "MX"} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    set open 0
    for {set middle [expr {$y + $y0}]} {$middle <= $y + $y1} {incr middle $band} {
      if {![meets_box $::held_met1 [expr {$x + $x0 - $reach}] [expr {$middle - $band}] \
              [expr {$x + $x1 + $reach}] [expr {$middle + $band}]]} {
        set open 1
        break
      }
    }
    if {!$open} {
      return 1
    }
  }
  return 0
}

proc move_to_free_tracks {pass} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    add_box cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set site [[lindex [$::block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set reach_x [expr {int($::move_reach_x * $::dbu / $site_width)}]
  set moved 0
  foreach inst [new_cells] {
    set box [$inst getBBox]
    set own [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set width [expr {[$box xMax] - [$box xMin]}]
    lassign [$inst getLocation] x y
    set offsets [pin_offsets $inst]
    set use [area_use $x $y]
    set covered [pins_covered $offsets $x $y [$inst getOrient] $row_height]
    set free [expr {$use < $::free_use && !$covered}]
    set best ""
    if {$free} {
      set best [list [expr {[load_distance $inst $x $y] - $site_width}] $x $y [$inst getOrient]]
    }
    foreach row [$::block getRows] {
      lassign [$row getOrigin] row_x row_y
      if {abs($row_y - $y) > $::move_reach_rows * $row_height} continue
      set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
      set first [expr {($x - $row_x) / $site_width - $reach_x}]
      for {set step 0} {$step <= 2 * $reach_x} {incr step} {
        set cx [expr {$row_x + ($first + $step) * $site_width}]
        if {$cx - $site_width < $row_x || $cx + $width + $site_width > $row_end} continue
        if {[area_use $cx $row_y] >= $::free_use} continue
        if {[pins_covered $offsets $cx $row_y [$row getOrient] $row_height]} continue
        if {[meets_box $cells [expr {$cx - $site_width}] $row_y [expr {$cx + $width + $site_width}] \
               [expr {$row_y + $row_height}] $own]} continue
        set distance [load_distance $inst $cx $row_y]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $cx $row_y [$row getOrient]]
        }
      }
    }
    if {$best eq ""} {
      puts [format "Held route: pass %d, %s stays, %.0f%% used around it, no free place within reach" $pass [$inst getName] $use]
      continue
    }
    lassign $best distance cx cy orient
    if {$cx == $x && $cy == $y} continue
    set before [net_length $inst $x $y]
    set length [net_length $inst $cx $cy]
    $inst setOrient $orient
    $inst setLocation $cx $cy
    add_box cells $cx $cy [expr {$cx + $width}] [expr {$cy + $row_height}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        mark_changed [$iterm getNet]
      }
    }
    puts [format "Held route: pass %d, %s moved from (%.2f, %.2f) to (%.2f, %.2f), use around it %.0f%% to %.0f%%, net length %.1f to %.1f um" \
      $pass [$inst getName] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] \
      [expr {double($cx) / $::dbu}] [expr {double($cy) / $::dbu}] $use [area_use $cx $cy] \
      [expr {double($before) / $::dbu}] [expr {double($length) / $::dbu}]]
    incr moved
  }
  puts "Held route: pass $pass, $moved new cells moved toward free tracks"
}

# =============================================================================
# Route with the other wires held
# =============================================================================

# The replayed wires are built with the calls that the routing session writes
source eco/rev_c/wire_calls.tcl

proc add_diode {name master x y orient} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc connect_pin {inst pin net} {
  [[$::block findInst $inst] findITerm $pin] connect [$::block findNet $net]
}

# Writes the layout, the nets to route and the new cells for the routing
# session, and replays what it routed
proc held_route {tag} {
  set nets [nets_to_route 1]
  set prefix $::results_dir/held_$tag
  set channel [open $prefix.nets w]
  puts $channel [join [lsort [dict keys $nets]] \n]
  close $channel
  set channel [open $prefix.cells w]
  foreach inst [$::block getInsts] {
    if {![$inst isDoNotTouch] && [[$inst getMaster] getType] eq "CORE"} {
      puts $channel [$inst getName]
    }
  }
  close $channel
  write_def $prefix.def
  puts "Held route $tag: [dict size $nets] nets to route, listed in [file tail $prefix.nets]"
  exec env HELD_DEF=$prefix.def HELD_NETS=$prefix.nets HELD_CELLS=$prefix.cells HELD_OUT=$prefix \
    [info nameofexecutable] -exit -no_init eco/rev_c/held_route.tcl > $::results_dir/logs/held_$tag.log 2>@1
  foreach line [split [exec grep {^Held route} $::results_dir/logs/held_$tag.log] \n] {
    puts "$tag: $line"
  }
  source $prefix.tcl
}

# =============================================================================
# Route, slew repair, fill
# =============================================================================

read_held_wires [nets_to_route 1]
report_new_cell_gcells $reports_dir/eco2_new_cell_gcells.rpt
foreach pass {1 2 3} {
  move_to_free_tracks $pass
}
report_new_cell_gcells $reports_dir/eco2_new_cell_gcells_moved.rpt

# Clock nets take no diode, as in the flow's global route stage
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}

held_route route

# Violations that the held route leaves are repaired with every wire free
set channel [open $results_dir/held_route.check.drc]
set left [regexp -all {violation type} [read $channel]]
close $channel
puts "Held route: $left violations left to the free repair"
if {$left > 0} {
  detailed_route \
    -output_drc $reports_dir/eco2_free_repair.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1
  write_def $results_dir/eco2_free_repair.def
}
repair_slew incremental_route
finish_route
