# =============================================================================
# held_procs.tcl
# Held shapes, their bins and releases
# =============================================================================

# Held shapes by 10 um bin, on the layers that a rule looks at
set bin_size [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]

proc bins_of {box} {
  lassign $box x0 y0 x1 y1
  set keys {}
  for {set bx [expr {$x0 / $::bin_size}]} {$bx <= $x1 / $::bin_size} {incr bx} {
    for {set by [expr {$y0 / $::bin_size}]} {$by <= $y1 / $::bin_size} {incr by} {
      lappend keys "$bx $by"
    }
  }
  return $keys
}

proc held_bins {layers} {
  set bins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} continue
          set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          if {[lindex $names 0] ni $layers && [lindex $names 1] ni $layers} continue
        } elseif {[[$sbox getTechLayer] getName] ni $layers} {
          continue
        }
        set box [$sbox getBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach key [bins_of $rect] {
          dict lappend bins $key [concat [list $net] $rect]
        }
      }
    }
  }
  return $bins
}

# Held nets with a shape in the area
proc held_nets_at {bins area} {
  lassign $area ax0 ay0 ax1 ay1
  set nets [dict create]
  foreach key [bins_of $area] {
    if {![dict exists $bins $key]} continue
    foreach entry [dict get $bins $key] {
      lassign $entry net x0 y0 x1 y1
      if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} {
        if {[$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return $nets
}

set released {}
set start_calls [dict create]
proc release_nets {nets reason} {
  dict for {name net} $nets {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    dict unset ::start_calls $name
    $net clearSpecial
    puts "Held route: released $name, $reason"
    lappend ::released $name
  }
}

# The global router takes up a net whose pins changed in its session
proc reconnect {net} {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} return
  set inst [$iterm getInst]
  set kept_inst [$inst isDoNotTouch]
  set kept_net  [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept_inst
  $net setDoNotTouch $kept_net
}
