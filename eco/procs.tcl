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

# Worst setup paths of revision B's port side at the slow corner: from the
# port boundary latches into the port unit, into the late word and the held
# upper half, and out at out_data
proc report_port_paths {tag} {
  set groups [list \
    port_side [list -from [get_cells u_port_boundary.*] -to [get_cells u_ports.*]] \
    late_word [list -to [get_cells {u_ports.u_formatter.late_* u_ports.u_formatter.sum_upper*}]] \
    out_data  [list -to [get_ports out_data*]]]
  foreach {group options} $groups {
    set file $::reports_dir/eco1_${tag}_$group.rpt
    report_checks -path_delay max -scenes $::slow_corner {*}$options -fields {slew capacitance fanout} > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
      error "ECO $tag: no path in $file"
    }
    puts [format "ECO %s: worst %-9s setup slack %7.3f ns at %s" $tag $group $slack $::slow_corner]
  }
}
