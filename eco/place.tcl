# =============================================================================
# place.tcl
# Placement of the revision B cells among locked start cells
# =============================================================================

source flow/settings.tcl
set_thread_count $thread_count

source flow/corners.tcl
read_db $results_dir/e1_cones.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source eco/procs.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Nets with more pins than this (clocks, resets, scan enable) pull no cell
set pull_pin_limit 40

# Rounds of the placement below
set pull_rounds 60

# Setup slack that repair keeps in hand on placement estimates. These read
# the port side's half-cycle paths up to 0.27 ns better than extraction
# after routing, and the base's ECO stage pads the new leaves, so repair
# aims above that (run records r17 and r18).
set eco_place_setup_margin 0.45

# =============================================================================
# Cells
# =============================================================================

# The fill of the start gives way to the new cells
remove_fillers

set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend new_cells $inst
  }
}

# Regions of the new logic
# Search side: the surface sum accumulator with its adder, on the search
# unit's gated clock, beside the candidate scan whose entries it adds.
# Port side: the other new cells in the fan-in of the port unit's registers,
# through the new boundary latches to the held sum. The latches stand beside
# their loads, whose paths have half a clk_core cycle, and the held sum
# beside them, so that the long wire from the search unit is a full clk_core
# cycle from register to register. Each region is the box of the named start
# cells, grown by the flow's reach for port logic, and a cell belongs to the
# first region that takes it. The pull placement below keeps each cell in
# its region.
set regions {
  search_side {seeds {u_search.scan_sum*}           box {u_search.entry* u_search.u_list.*}}
  port_side   {seeds {u_ports.* u_search.surface_sum*} box {u_ports.u_formatter.* u_ports.u_registers.*}}
}

proc driver_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

# New cells in the fan-in of the seed registers, the seeds among them, that
# no earlier region took
proc fanin_cells {seeds taken} {
  set found [dict create]
  set pending {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach pattern $seeds {
      if {[string match $pattern [$inst getName]]} {
        lappend pending $inst
        if {[$inst getPlacementStatus] eq "NONE"} {
          dict set found [$inst getName] 1
        }
        break
      }
    }
  }
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked]} continue
      set driver [driver_inst $iterm]
      if {$driver eq "NULL" || [$driver getPlacementStatus] ne "NONE"} continue
      if {[dict exists $found [$driver getName]] || [dict exists $taken [$driver getName]]} continue
      dict set found [$driver getName] 1
      lappend pending $driver
    }
  }
  return $found
}

proc box_of {patterns} {
  set box {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set name [$inst getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit} continue
    lassign [$inst getLocation] x y
    if {$box eq ""} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  set reach [expr {round($::port_logic_reach * $::dbu)}]
  set core [$::block getCoreArea]
  lassign $box x0 y0 x1 y1
  return [list [expr {max($x0 - $reach, [$core xMin])}] [expr {max($y0 - $reach, [$core yMin])}] \
               [expr {min($x1 + $reach, [$core xMax])}] [expr {min($y1 + $reach, [$core yMax])}]]
}

# Cell name to region, and each region's box
set region_of [dict create]
set region_boxes [dict create]
dict for {region_name rule} $regions {
  set box [box_of [dict get $rule box]]
  dict set region_boxes $region_name $box
  set cells [fanin_cells [dict get $rule seeds] $region_of]
  dict for {name flag} $cells {
    dict set region_of $name $region_name
  }
  puts [format "ECO place: %-11s %4d new cells, region %.1f %.1f %.1f %.1f um" $region_name [dict size $cells] \
    {*}[lmap value $box {expr {$value / double($dbu)}}]]
}
puts "ECO place: [llength $new_cells] new cells"

# =============================================================================
# Pull placement
# =============================================================================

# Each round moves every new cell to the mean of the other pins of its nets,
# each net weighed by one over its other pins. Start cells, ports and macros
# stay where they are. A new boundary latch is pulled by its output alone.
set position [dict create]
foreach inst $new_cells {
  dict set position [$inst getName] {}
}

proc pin_place {iterm} {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[dict exists $::position $name]} {
    return [dict get $::position $name]
  }
  return [$inst getLocation]
}

proc pull {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set weight 0.0
  set latch [string match u_port_boundary.* [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$iterm isClocked]} continue
    if {$latch && ![$iterm isOutputSignal]} continue
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set place [pin_place $other]
      if {$place ne ""} {
        lappend others $place
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend others [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set count [llength [$net getITerms]]
    if {$count > $::pull_pin_limit || [llength $others] == 0} continue
    set share [expr {1.0 / [llength $others]}]
    foreach place $others {
      if {[llength $place] != 2} continue
      lassign $place x y
      set sum_x  [expr {$sum_x + $share * $x}]
      set sum_y  [expr {$sum_y + $share * $y}]
      set weight [expr {$weight + $share}]
    }
  }
  if {$weight == 0.0} {
    return {}
  }
  return [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]]
}

for {set round 0} {$round < $pull_rounds} {incr round} {
  set moved 0.0
  foreach inst $new_cells {
    set name [$inst getName]
    set place [pull $inst]
    if {$place eq ""} continue
    if {[dict exists $region_of $name]} {
      lassign [dict get $region_boxes [dict get $region_of $name]] x0 y0 x1 y1
      lassign $place x y
      set place [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
    }
    set old [dict get $position $name]
    if {$old ne ""} {
      set moved [expr {$moved + abs([lindex $place 0] - [lindex $old 0]) + abs([lindex $place 1] - [lindex $old 1])}]
    }
    dict set position $name $place
  }
  if {$round > 0 && $moved / [llength $new_cells] < 0.5 * $dbu} break
}
puts [format "ECO place: pull placement stopped after %d rounds" [expr {$round + 1}]]

set unplaced {}
foreach inst $new_cells {
  set place [dict get $position [$inst getName]]
  if {$place eq ""} {
    lappend unplaced [$inst getName]
    continue
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}
if {[llength $unplaced] > 0} {
  error "ECO place: no connected place for [llength $unplaced] cells: [lrange $unplaced 0 9]"
}

# =============================================================================
# Legalization among locked start cells
# =============================================================================

# Start cells stay locked through legalization and repair, which legalizes
# as it goes
set held [lock_start_cells]

# The legalizer keeps a padding only for the cells that it moves, and none
# of the start cells here, so the new cells take no master that needs one
foreach inst $new_cells {
  if {[[$inst getMaster] getName] in $npc_padding_masters} {
    error "ECO place: [$inst getName] is a [[$inst getMaster] getName], which needs npc.2 padding"
  }
}

proc legalize {} {
  detailed_placement
}

# The new cells are legalized from their pull places. A global placement
# among the locked start cells spread them into free rows up to 1,000 um
# away, and held in the port-side region while it ran, the port-side cells
# overflowed the global routes there (run record r17).
legalize

# Repair of the new cells and nets on placement estimates. The start cells
# are dont_touch, so only new cells change and buffers are added.
estimate_parasitics -placement
set_dont_use $npc_padding_masters
# Slew and load keep the margins of the flow's repair on global routes,
# since these estimates left nets over the slew limit after routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $eco_place_setup_margin
legalize

check_placement -verbose

# =============================================================================
# Reports and results
# =============================================================================

file mkdir $reports_dir
estimate_parasitics -placement
report_checks -path_delay max -scenes $slow_corner -through [get_pins -of_objects [get_cells eco1_*]] \
  -group_path_count 10 -fields {slew capacitance fanout} > $reports_dir/eco1_place_setup.rpt
report_worst_slack -max
report_port_paths placement

set moves {}
dict for {name place} $position {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  lassign [$inst getLocation] x y
  lassign $place px py
  lappend moves [list $name [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}] $px $py $x $y]
}
set moves [lsort -real -decreasing -index 1 $moves]
puts [format "ECO place: largest move of a new cell from its pull place %.1f um" [lindex $moves 0 1]]
foreach move [lrange $moves 0 9] {
  puts "ECO place:   $move"
}

release_cells $held


write_db $results_dir/e2_place.odb
