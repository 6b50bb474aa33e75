# =============================================================================
# global_place.tcl
# Timing and routability driven global placement
# =============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_db $results_dir/3_scan_swap.odb
read_liberty $slow_lib
read_liberty $sram_lib
read_sdc $func_sdc
source $platform_dir/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Placement
# =============================================================================

# Port-side region
# Every clk_io sink must lie within the divided clocks' reach of the clk_core
# pin, but the port logic is pulled toward the packet pins on the west edge.
# An inclusive region keeps it in the band under the north edge that the
# reach allows, so the south-west holds only clk_core logic. The placer keeps
# all other cells out of a region, so it ends at the transform banks. Across
# the whole width it left the north of the die empty, and the engine logic
# crowded into the channels between the macros.
set block      [ord::get_db_block]
set dbu        [$block getDefUnits]
set clock_pin  [lindex [[$block findBTerm clk_core] getBPins] 0]
set clock_box  [$clock_pin getBBox]
set clock_x    [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set core_area  [$block getCoreArea]
set band_depth [expr {int(($clock_reach_limit - $clock_reach_margin) * $dbu) - ($clock_x - [$core_area xMin])}]

set port_region [odb::dbRegion_create $block port_side]
$port_region setRegionType INCLUSIVE
set region_east [[[$block findInst [lindex $centre_banks 0].u_sram.u_macro] getBBox] xMin]
odb::dbBox_create $port_region [$core_area xMin] [expr {[$core_area yMax] - $band_depth}] \
  $region_east [$core_area yMax]
set port_group [odb::dbGroup_create $port_region port_side]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_ports.* $name] || [string match u_clocks.u_io_sync.* $name]} {
    $port_group addInst $inst
  }
}
puts "port_side region: [llength [$port_group getInsts]] cells, band [expr {$band_depth / $dbu}] um deep"

# Channel blockages
# Soft blockages cover every channel between two macros that is narrower than
# channel_blockage_width. The macro pins on both sides need the tracks there,
# and cells placed in a channel pushed global routing over capacity at its
# mouths. Repair buffers may still go there.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set blockage_limit [expr {round($channel_blockage_width * $dbu)}]
set blockages 0
foreach west $macro_boxes {
  foreach east $macro_boxes {
    set gap [expr {[$east xMin] - [$west xMax]}]
    set y0  [expr {max([$west yMin], [$east yMin])}]
    set y1  [expr {min([$west yMax], [$east yMax])}]
    if {$gap > 0 && $gap < $blockage_limit && $y1 > $y0} {
      [odb::dbBlockage_create $block [$west xMax] $y0 [$east xMin] $y1] setSoft
      incr blockages
    }
    set gap [expr {[$east yMin] - [$west yMax]}]
    set x0  [expr {max([$west xMin], [$east xMin])}]
    set x1  [expr {min([$west xMax], [$east xMax])}]
    if {$gap > 0 && $gap < $blockage_limit && $x1 > $x0} {
      [odb::dbBlockage_create $block $x0 [$west yMax] $x1 [$east yMin]] setSoft
      incr blockages
    }
  }
}
puts "Channel blockages: $blockages"

run_stage_scripts global_place

# Tie cells beside some cells break npc.2 unless a site is kept free
set_placement_padding -masters $tie_master -left 1 -right 1

# The netlist is left as synthesized until the chains are stitched, so the
# scan stitch sees only the cells of synthesis. Repair follows the stitch.
global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density \
  -keep_resize_below_overflow 0

write_db  $results_dir/4_global_place.odb
write_def $results_dir/4_global_place.def
