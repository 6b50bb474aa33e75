# =============================================================================
# port_cone.tcl
# Port-side read cone and boundary latches in the port region
# =============================================================================

# The region holds the port unit's named cells, but the logic between the
# port boundary latches and the port unit's registers has names of its own.
# The placer put the middle of the register file's read cone beside the
# engine, 600 um south of both ends, and its two crossings took 1.5 ns of a
# half-cycle window. The latches and every gate on a path between them and
# the port unit's registers, in either direction, join the region.
source flow/div_sync_procs.tcl

set block [ord::get_db_block]
set group [$block findGroup port_side]
if {$group eq "NULL"} {
  error "port cone: no group port_side"
}

proc drivers_before {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        lappend found [$driver getInst]
      }
    }
  }
  return [lsort -unique $found]
}

# Gates reached from the cells of from, forward or backward, through logic
proc logic_reach {from step} {
  set seen [dict create]
  set frontier $from
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach other [$step $inst] {
        if {[dict exists $seen $other] || [is_register $other] || [[$other getMaster] isBlock]} continue
        dict set seen $other 1
        lappend next $other
      }
    }
    set frontier $next
  }
  return [dict keys $seen]
}

set latches   {}
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_port_boundary.* $name]} {
    lappend latches $inst
  } elseif {[string match u_ports.* $name] && [is_register $inst]} {
    lappend registers $inst
  }
}

# Gates on a path from the latches to the registers, and back
set cone [dict create]
foreach {from to} [list $latches $registers $registers $latches] {
  set ahead [logic_reach $from loads_after]
  set behind [dict create]
  foreach inst [logic_reach $to drivers_before] {
    dict set behind $inst 1
  }
  foreach inst $ahead {
    if {[dict exists $behind $inst]} {
      dict set cone $inst 1
    }
  }
}

set added 0
foreach inst [concat $latches [dict keys $cone]] {
  if {[$inst getGroup] eq "NULL"} {
    $group addInst $inst
    incr added
  }
}
puts "port cone: [llength $latches] latches and [dict size $cone] gates, $added of them added to the port region"
