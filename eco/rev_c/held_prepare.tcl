# =============================================================================
# held_prepare.tcl
# Held wires of the layout for the held route
# =============================================================================

# Sourced by held_route.tcl. Every signal and clock net with wires that
# HELD_NETS does not list is made special, with its exact shapes as special
# wires, so that global and detailed routing take them as blockages and
# never move them. A listed net that only lost pins is held too, without the
# branches to those pins.

source flow/settings.tcl
source eco/rev_c/wire_calls.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(HELD_DEF)
source eco/rev_c/held_procs.tcl

set block [ord::get_db_block]
set out   $::env(HELD_OUT)
lassign [split $signal_layers -] bottom_layer top_layer

# =============================================================================
# Held nets
# =============================================================================

set channel [open $::env(HELD_NETS)]
set listed [dict create]
foreach name [split [string trim [read $channel]] \n] {
  dict set listed $name 1
}
close $channel

proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::new_dbShape]
  set iterator [odb::new_dbWireShapeItr]
  odb::dbWireShapeItr_begin $iterator $wire
  while {[odb::dbWireShapeItr_next $iterator $shapes]} {
    if {[odb::dbShape_isVia $shapes]} {
      lassign [odb::dbShape_getViaXY $shapes] x y
      set via [odb::dbShape_getTechVia $shapes]
      if {$via eq "NULL"} {
        set via [odb::dbShape_getVia $shapes]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [odb::dbShape_getBox $shapes]
      odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shapes] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $listed [$net getName]]} continue
  if {[$net getWire] eq "NULL"} continue
  hold_net $net
  incr held
}
puts "Held route: [dict size $listed] nets to route, $held nets held"

# =============================================================================
# Releases
# =============================================================================

# A new cell's pins have no wire yet, and held met1 over a pin can leave
# the router no access point on it. A pin is open where a band one met1
# pitch high across it, widened by a via's reach, meets no held met1 or via
# shape. Where no band is open, the held nets with a shape in the band at
# the pin's middle are released before the first route.
set pin_reach [expr {int(0.2 * [$block getDbUnitsPerMicron])}]
set band [expr {[[[[ord::get_db] getTech] findLayer met1] getPitch] / 2}]
set met1_bins [held_bins met1]
set channel [open $::env(HELD_CELLS)]
set new_cells [split [string trim [read $channel]] \n]
close $channel
foreach name $new_cells {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pin [$iterm getBBox]
    set x0 [expr {[$pin xMin] - $pin_reach}]
    set x1 [expr {[$pin xMax] + $pin_reach}]
    set open 0
    for {set middle [$pin yMin]} {$middle <= [$pin yMax]} {incr middle $band} {
      set area [list $x0 [expr {$middle - $band}] $x1 [expr {$middle + $band}]]
      if {[dict size [held_nets_at $met1_bins $area]] == 0} {
        set open 1
        break
      }
    }
    if {$open} continue
    set middle [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set area [list $x0 [expr {$middle - $band}] $x1 [expr {$middle + $band}]]
    release_nets [held_nets_at $met1_bins $area] "met1 over pin $name/[[$iterm getMTerm] getName]"
  }
}

# =============================================================================
# Start wires of the listed nets
# =============================================================================

# A listed net that only lost pins (to the removed cells of the old cone,
# or to a request gate) is whole without the branches to those pins. Its
# shapes are read from the wire, every shape that lands on a pin of
# another net is taken off, and then, one by one, every shape off the
# net's pins without which the shapes on its pins stay joined. Where what
# is left still
# joins every pin of the net, the net is held with those shapes and the
# stage writes them back as its wire. A net that gained a pin is routed
# anew, since the router takes up no part of a net's wires.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Shapes as lists of layer boxes: {wire {{layer x0 y0 x1 y1}}} or
# {via {{layer x0 y0 x1 y1} ...} name x y}
proc wire_shapes {net} {
  set shapes {}
  set shape [odb::new_dbShape]
  set iterator [odb::new_dbWireShapeItr]
  odb::dbWireShapeItr_begin $iterator [$net getWire]
  while {[odb::dbWireShapeItr_next $iterator $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        error "Held route: [$net getName] has a block via"
      }
      lassign [odb::dbShape_getViaXY $shape] x y
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                                       [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      lappend shapes [list via $boxes [$via getName] $x $y]
    } else {
      set box [odb::dbShape_getBox $shape]
      lappend shapes [list wire [list [list [[odb::dbShape_getTechLayer $shape] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
    }
  }
  return $shapes
}

proc joined {a b} {
  foreach box_a [lindex $a 1] {
    foreach box_b [lindex $b 1] {
      if {[lindex $box_a 0] eq [lindex $box_b 0] && [overlaps [lrange $box_a 1 4] [lrange $box_b 1 4]]} {
        return 1
      }
    }
  }
  return 0
}

# A master's box placed with the cell
proc placed_box {inst x0 y0 x1 y1} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  switch -- [$inst getOrient] {
    R0   { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    MX   { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
    MY   { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
    R180 { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
  }
  error "Held route: [$inst getName] has orientation [$inst getOrient]"
}

proc iterm_boxes {iterm} {
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer eq "NULL"} continue
      lappend boxes [concat [list [$layer getName]] \
        [placed_box [$iterm getInst] [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]]
    }
  }
  return $boxes
}

proc pin_boxes {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list pin [iterm_boxes $iterm]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list pin [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
      }
    }
  }
  return $pins
}

# Whether the live shapes on pins lie in one connected piece
proc pins_joined {alive links on_pin} {
  set start -1
  set pinned 0
  for {set i 0} {$i < [llength $alive]} {incr i} {
    if {[lindex $alive $i] && [lindex $on_pin $i]} {
      incr pinned
      if {$start < 0} {
        set start $i
      }
    }
  }
  if {$start < 0} {
    return 1
  }
  set seen [dict create $start 1]
  set pending [list $start]
  set reached 0
  while {[llength $pending] > 0} {
    set i [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[lindex $on_pin $i]} {
      incr reached
    }
    foreach j [lindex $links $i] {
      if {[lindex $alive $j] && ![dict exists $seen $j]} {
        dict set seen $j 1
        lappend pending $j
      }
    }
  }
  return [expr {$reached == $pinned}]
}

# Shapes that still join the net's pins
proc trimmed_shapes {net} {
  set pins [pin_boxes $net]
  set shapes {}
  set foreign 0
  foreach shape [wire_shapes $net] {
    if {[lands_on_other_pin $net $shape]} {
      incr foreign
      continue
    }
    lappend shapes $shape
  }
  set count [llength $shapes]
  set on_pin {}
  set links {}
  for {set i 0} {$i < $count} {incr i} {
    set shape [lindex $shapes $i]
    set touches 0
    foreach pin $pins {
      if {[joined $shape $pin]} {
        set touches 1
        break
      }
    }
    lappend on_pin $touches
    lappend links {}
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[joined [lindex $shapes $i] [lindex $shapes $j]]} {
        lset links $i [concat [lindex $links $i] $j]
        lset links $j [concat [lindex $links $j] $i]
      }
    }
  }
  set alive [lrepeat $count 1]
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $on_pin $i]} continue
    lset alive $i 0
    if {![pins_joined $alive $links $on_pin]} {
      lset alive $i 1
    }
  }
  set kept {}
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $alive $i]} {
      lappend kept [lindex $shapes $i]
    }
  }

  # Whole where every pin of the net meets a kept shape
  set whole 1
  foreach pin $pins {
    set reached 0
    foreach shape $kept {
      if {[joined $shape $pin]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      set whole 0
      break
    }
  }
  return [list $kept [expr {$count - [llength $kept] + $foreign}] $whole]
}

# Cell pins by 10 um bin, for the shapes that land on a pin
set pin_bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    foreach key [bins_of [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] {
      dict lappend pin_bins $key $iterm
    }
  }
}

proc lands_on_other_pin {net shape} {
  foreach box [lindex $shape 1] {
    lassign $box layer x0 y0 x1 y1
    if {$layer ne "li1"} continue
    foreach key [bins_of [list $x0 $y0 $x1 $y1]] {
      if {![dict exists $::pin_bins $key]} continue
      foreach iterm [dict get $::pin_bins $key] {
        if {[$iterm getNet] eq $net} continue
        if {[joined $shape [list pin [iterm_boxes $iterm]]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Wire calls that build a shape again, for the stage
proc shape_calls {shape} {
  lassign $shape kind boxes via x y
  if {$kind eq "via"} {
    set bottom [[[[[ord::get_db] getTech] findVia $via] getBottomLayer] getName]
    return [list "wire_path $bottom ROUTED" "wire_point $x $y" "wire_tech_via $via"]
  }
  lassign [lindex $boxes 0] layer x0 y0 x1 y1
  set width [[[[ord::get_db] getTech] findLayer $layer] getWidth]
  set half [expr {$width / 2}]
  if {$y1 - $y0 == $width && $x1 - $x0 >= $width} {
    set y [expr {($y0 + $y1) / 2}]
    return [list "wire_path $layer ROUTED" "wire_point [expr {$x0 + $half}] $y" "wire_point [expr {$x1 - $half}] $y"]
  }
  if {$x1 - $x0 == $width && $y1 - $y0 >= $width} {
    set x [expr {($x0 + $x1) / 2}]
    return [list "wire_path $layer ROUTED" "wire_point $x [expr {$y0 + $half}]" "wire_point $x [expr {$y1 - $half}]"]
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  return [list "wire_path $layer ROUTED" "wire_point $x $y" \
    "wire_rect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]"]
}

set trimmed_total 0
set routed_anew 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  lassign [trimmed_shapes $net] kept trimmed whole
  if {!$whole} {
    odb::dbWire_destroy [$net getWire]
    incr routed_anew
    puts "Held route: [$net getName] gained a pin, routed anew"
    continue
  }
  incr trimmed_total $trimmed
  set calls {}
  foreach shape $kept {
    set calls [concat $calls [shape_calls $shape]]
  }
  dict set start_calls [$net getName] $calls
  odb::dbWire_destroy [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $kept {
    lassign $shape kind boxes via x y
    if {$kind eq "via"} {
      odb::dbSBox_create $swire [[[ord::get_db] getTech] findVia $via] $x $y NONE
    } else {
      lassign [lindex $boxes 0] layer x0 y0 x1 y1
      odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer $layer] $x0 $y0 $x1 $y1 NONE
    }
  }
  $net setSpecial
  puts "Held route: [$net getName] held with [llength $kept] of its start shapes, $trimmed taken off"
}
puts "Held route: [dict size $start_calls] listed nets held with their start shapes less $trimmed_total, $routed_anew routed anew"
