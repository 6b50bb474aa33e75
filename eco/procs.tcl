# =============================================================================
# procs.tcl
# Procedures shared by the revision B stages
# =============================================================================

# The database keeps brackets that are not a bus index escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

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

# Nets whose pins a stage changes carry a mark, so that the route stage
# takes their wires off and routes them again
proc mark_changed {net} {
  if {$net eq "NULL"} return
  if {[odb::dbBoolProperty_find $net eco1_changed] eq "NULL"} {
    odb::dbBoolProperty_create $net eco1_changed 1
  }
}

proc changed_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[odb::dbBoolProperty_find $net eco1_changed] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Start cells are dont_touch from the cones stage on. They are locked around
# each legalization, so that only new cells move.
proc lock_start_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc release_cells {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Whether a cell, its origin kept, has room in its row for a master of this
# width. Fill must be out of the rows.
proc room_for {inst width} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [expr {$x0 + $width}]
  set core [$block getCoreArea]
  if {$x1 > [$core xMax]} {
    return 0
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]
        && [$other_box xMin] < $x1 && [$other_box xMax] > $x0} {
      return 0
    }
  }
  return 1
}
