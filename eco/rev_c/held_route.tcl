# =============================================================================
# held_route.tcl
# Route of the changed nets among held wires
# =============================================================================

# Run by revision C's route stage in a session of its own, on a DEF that it
# writes:
#   HELD_DEF=... HELD_NETS=... HELD_CELLS=... HELD_OUT=... <layout tool> -exit -no_init eco/rev_c/held_route.tcl
# Routes the listed nets among the held wires, releases held nets by the
# rules below where they cannot be routed, repairs antennas, and writes the
# routed wires, the wires of the nets held without branches and any new
# diodes to HELD_OUT.tcl for the stage to replay. Violations that are left
# are reported and left to the stage.

source eco/rev_c/held_prepare.tcl

set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

# Rounds of release at violations
set release_rounds 12

# Rounds of antenna repair
set antenna_rounds 3

# Clock nets take no diode, as in the flow's global route stage
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}

# =============================================================================
# Routes
# =============================================================================

# The flow's layer adjustments hold back room for wires that are not yet
# routed. Here every other wire is in place as a blockage, so the global
# router sees the tracks that are really free. Congestion that remains is
# left to the detailed router, whose violations the release rule reads.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer 0
}
global_route -verbose -allow_congestion

proc route_listed {tag} {
  detailed_route \
    -output_drc $::out.$tag.drc \
    -bottom_routing_layer $::bottom_layer \
    -top_routing_layer $::top_layer \
    -verbose 1
}

# Violations of the last detailed route: layer, box in um and the nets
# that meet in it
proc read_violations {file} {
  set violations {}
  set nets {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets {}
      foreach source $sources {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
           $line -> x0 y0 x1 y1 layer]} {
      lappend violations [list $layer $x0 $y0 $x1 $y1 $nets]
    }
  }
  close $channel
  return $violations
}

route_listed route
set violations [read_violations $out.route.drc]

# =============================================================================
# Release at a remaining violation
# =============================================================================

# A listed net that cannot be routed among the held wires frees the held
# nets that its remaining violations name, and those nets are routed again
# with it. Where the violations are between routed nets alone, the
# detailed router goes on from its wires. The rounds stop when the count
# no longer falls.
set best_count [llength $violations]
set stalled 0
for {set round 0} {$round < $release_rounds && [llength $violations] > 0 && $stalled < 3} {incr round} {
  set freed [dict create]
  foreach violation $violations {
    foreach name [lindex $violation 5] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set freed $name $net
      }
    }
  }
  set rule "named by a violation"
  puts "Held route: round $round, [llength $violations] violations, [dict size $freed] held nets $rule"
  if {[dict size $freed] > 0} {
    global_route -start_incremental
    release_nets $freed "$rule, round $round"
    dict for {name net} $freed {
      reconnect $net
    }
    global_route -end_incremental
  }
  route_listed release_$round
  set violations [read_violations $out.release_$round.drc]
  if {[llength $violations] < $best_count} {
    set best_count [llength $violations]
    set stalled 0
  } else {
    incr stalled
  }
}
puts "Held route: [llength $released] held nets released in all"

# =============================================================================
# Antennas
# =============================================================================

set diodes_before [dict create]
foreach inst [$block getInsts] {
  dict set diodes_before [$inst getName] 1
}

for {set round 0} {$round < $antenna_rounds} {incr round} {
  set antenna_violations [check_antennas -report_file $out.antenna_$round.rpt]
  if {$antenna_violations == 0} break
  repair_antennas $diode_master -diode_only -iterations 5 -ratio_margin $antenna_margin
  set fixed_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $diodes_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed_cells $inst
    }
  }
  detailed_placement
  foreach inst $fixed_cells {
    $inst setPlacementStatus PLACED
  }
  route_listed antenna_$round
  set violations [read_violations $out.antenna_$round.drc]
}
set antenna_violations [check_antennas -report_file $out.antenna.rpt]

# =============================================================================
# Wires and diodes for the stage
# =============================================================================

# Each routed net's wire is written as the calls of a wire encoder that
# build it again, opcode by opcode
proc write_wire {channel net} {
  set decoder [odb::new_dbWireDecoder]
  odb::dbWireDecoder_begin $decoder [$net getWire]
  puts $channel "wire_begin [list [$net getName]]"
  while {1} {
    set opcode [odb::dbWireDecoder_next $decoder]
    switch -- $opcode {
      0 {
        puts $channel "wire_path [[odb::dbWireDecoder_getLayer $decoder] getName] [odb::dbWireDecoder_getWireType $decoder]"
      }
      1 {
        puts $channel "wire_junction [odb::dbWireDecoder_getJunctionValue $decoder] [odb::dbWireDecoder_getWireType $decoder]"
      }
      2 {
        error "Held route: [$net getName] has a short path"
      }
      3 {
        error "Held route: [$net getName] has a virtual wire"
      }
      4 {
        puts $channel "wire_point [odb::dbWireDecoder_getPoint $decoder]"
      }
      5 {
        puts $channel "wire_point [odb::dbWireDecoder_getPoint_ext $decoder]"
      }
      6 {
        puts $channel "wire_via [[odb::dbWireDecoder_getVia $decoder] getName]"
      }
      7 {
        puts $channel "wire_tech_via [[odb::dbWireDecoder_getTechVia $decoder] getName]"
      }
      8 {
        puts $channel "wire_rect [odb::dbWireDecoder_getRect $decoder]"
      }
      9 {
        set iterm [odb::dbWireDecoder_getITerm $decoder]
        puts $channel "wire_iterm [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]"
      }
      10 {
        puts $channel "wire_bterm [list [[odb::dbWireDecoder_getBTerm $decoder] getName]]"
      }
      11 {
        error "Held route: [$net getName] has a non-default rule"
      }
      12 {
        break
      }
      default {
        error "Held route: [$net getName] has opcode $opcode"
      }
    }
  }
  puts $channel "wire_end"
}

set channel [open $out.tcl w]
foreach inst [$block getInsts] {
  if {[dict exists $diodes_before [$inst getName]]} continue
  set location [$inst getLocation]
  puts $channel "add_diode [list [$inst getName] [[$inst getMaster] getName] [lindex $location 0] [lindex $location 1] [$inst getOrient]]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      puts $channel "connect_pin [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]"
    }
  }
}
set written 0
foreach net [$block getNets] {
  if {[dict exists $start_calls [$net getName]]} {
    puts $channel "wire_begin [list [$net getName]]"
    puts $channel [join [dict get $start_calls [$net getName]] \n]
    puts $channel "wire_end"
    continue
  }
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  write_wire $channel $net
  incr written
}
close $channel

drt::check_drc -output_file $out.check.drc
set remaining [llength [read_violations $out.check.drc]]
puts "Held route: $written nets routed, [llength $released] released, $remaining violations, $antenna_violations antenna violations"
if {$remaining > 0 || $antenna_violations > 0} {
  puts "Held route: the listed nets did not route clean"
}
