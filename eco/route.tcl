# =============================================================================
# route.tcl
# Incremental routing, antennas and fill of the revision B changes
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

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
lassign [split $signal_layers -] bottom_layer top_layer
file mkdir $reports_dir

# Rounds of antenna repair and detailed route after the first route
set antenna_rounds 3

# =============================================================================
# Nets to route
# =============================================================================

# The marked nets, and every signal net that has pins to join and no wire:
# new nets and those whose wires a repair took off
set touched [dict create]
foreach net [changed_nets] {
  dict set touched [$net getName] $net
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  dict set touched [$net getName] $net
}
puts "ECO route: [dict size $touched] nets to route"

# The global router tracks the nets whose pins change in its session, so
# each net is taken off and given one pin again after it starts
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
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
}
global_route -end_incremental

# Timing on global routes, before detailed routing
estimate_parasitics -global_routing
report_port_paths global_route

# =============================================================================
# Antennas and detailed route
# =============================================================================

# Clock nets take no diode, as in the flow's global route stage
proc clock_nets_kept {} {
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      $net setDoNotTouch 1
    }
  }
}
clock_nets_kept

proc place_diodes {} {
  set held [lock_start_cells]
  detailed_placement
  release_cells $held
}

# Antennas are repaired on the routed wires of the detailed route, since
# the global routes of the whole start, repaired in the flow, read 401
# violations and took 1,118 diodes
detailed_route \
  -output_drc $reports_dir/eco1_route.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -verbose 1

# Routed long nets can break the antenna rule again
for {set round 0} {$round < $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $reports_dir/eco1_antenna_$round.rpt]
  if {$violations == 0} break
  repair_antennas $diode_master -diode_only -iterations 5 -ratio_margin $antenna_margin
  place_diodes
  detailed_route \
    -output_drc $reports_dir/eco1_route_$round.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1
}

# =============================================================================
# Start drivers over the slew limit
# =============================================================================

source eco/route_procs.tcl

repair_slew incremental_route
finish_route
