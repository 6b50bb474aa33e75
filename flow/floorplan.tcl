# =============================================================================
# floorplan.tcl
# Outline, macros, keep-out, rows, taps and pins
# =============================================================================

source flow/settings.tcl
set_thread_count $thread_count

# =============================================================================
# Design
# =============================================================================

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_verilog $netlist
link_design $design_name

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Outline
# =============================================================================

# Areas from the netlist
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Site, tap and macro sizes
foreach library [[ord::get_db] getLibs] {
  set found [$library findSite $site_name]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width   [expr {double([$site getWidth]) / $dbu}]
set row_height   [expr {double([$site getHeight]) / $dbu}]

set tap          [[ord::get_db] findMaster $tap_master]
set tap_width    [expr {double([$tap getWidth]) / $dbu}]
set sram         [[ord::get_db] findMaster $sram_master]
set macro_width  [expr {double([$sram getWidth]) / $dbu}]
set macro_height [expr {double([$sram getHeight]) / $dbu}]

lassign $core_margin margin_bottom margin_top margin_left margin_right

# Core area less the keep-out, at the target utilization. Taps come one to
# every two tap distances of row, on the area that the macros leave free.
set tap_share [expr {$tap_width / (2.0 * $tap_distance)}]
set free_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
set keepout_core_width  [expr {$keepout_size - $margin_right}]
set keepout_core_height [expr {$keepout_size - $margin_top}]
set core_area [expr {$free_area + $keepout_core_width * $keepout_core_height}]

# Die height from the aspect ratio and margins:
# (ratio * H - left - right) * (H - bottom - top) = core area
set margin_x [expr {$margin_left + $margin_right}]
set margin_y [expr {$margin_bottom + $margin_top}]
set term_b   [expr {$aspect_ratio * $margin_y + $margin_x}]
set term_c   [expr {$margin_x * $margin_y - $core_area}]
set die_height_area [expr {($term_b + sqrt($term_b * $term_b - 4.0 * $aspect_ratio * $term_c)) / (2.0 * $aspect_ratio)}]

# The east column holds three macros and four channels under the keep-out,
# with one row of rounding in each channel.
set die_height_stack [expr {$keepout_size + 3.0 * $macro_height + 4.0 * ($channel_min + $row_height) + $margin_bottom}]

set die_height [expr {max($die_height_area, $die_height_stack)}]
if {$die_height_stack > $die_height_area} {
  puts [format "Floorplan: die height %.1f um from the east column, %.1f um from the area" \
    $die_height_stack $die_height_area]
}

set core_height [expr {ceil(($die_height - $margin_y) / $row_height) * $row_height}]
set core_width  [expr {ceil(($aspect_ratio * ($core_height + $margin_y) - $margin_x) / $site_width) * $site_width}]
set die_width   [expr {$core_width + $margin_x}]
set die_height  [expr {$core_height + $margin_y}]
puts [format "Floorplan: die %.2f x %.2f um from the utilization" $die_width $die_height]

# Frozen outline
lassign $frozen_die frozen_width frozen_height
set core_width  [expr {round(($frozen_width - $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($frozen_height - $margin_y) / $row_height) * $row_height}]
set die_width   [expr {$core_width + $margin_x}]
set die_height  [expr {$core_height + $margin_y}]
if {abs($die_width - $frozen_width) > 0.001 || abs($die_height - $frozen_height) > 0.001} {
  error "Floorplan: the frozen die $frozen_die is off the row and site grids"
}

set core_x0 $margin_left
set core_y0 $margin_bottom
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      $site_name

source $platform_dir/make_tracks.tcl

puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, tap share %.4f" $cell_area $macro_area $tap_share]

# =============================================================================
# PLL keep-out
# =============================================================================

set keepout_x0 [expr {$die_width - $keepout_size}]
set keepout_y0 [expr {$die_height - $keepout_size}]

create_blockage -region [list $keepout_x0 $keepout_y0 $die_width $die_height]

foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# Rows end a halo short of the keep-out
# The row cutter only works around macros, so rows that reach into the
# keep-out are shortened here and get their taps like any other row. The halo
# keeps the rails of the last row clear of the blockage, which the grid
# generator would otherwise cut.
set row_end_dbu [expr {round(($keepout_x0 - $macro_halo) * $dbu)}]
set row_top_dbu [expr {round(($keepout_y0 - $macro_halo) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_top_dbu || [$box xMax] <= $row_end_dbu} {
    continue
  }
  set name   [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set site_count [expr {($row_end_dbu - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] \
    $orient HORIZONTAL $site_count [$site getWidth]
}

# =============================================================================
# Macros
# =============================================================================

# Columns
set column_gap_total [expr {$core_width - 4.0 * $macro_width}]
if {$column_gap_total < 0} {
  error "Floorplan: the core is too narrow for four macro columns"
}
lassign $column_gap_shares west_gap lane_gap centre_gap east_gap
set west_x   [expr {$core_x0 + $west_gap * $column_gap_total}]
set left_x   [expr {$west_x + $macro_width + $lane_gap * $column_gap_total}]
set right_x  [expr {$left_x + $macro_width + $centre_gap * $column_gap_total}]
set east_x   [expr {$core_x1 - $macro_width}]

# West column, north part
set s0_y [expr {$core_y1 - $channel_min - $macro_height}]
set s1_y [expr {$s0_y - $channel_min - $macro_height}]

# Centre cluster around the central channel
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
set south_y  [expr {$middle_y - $centre_channel / 2.0 - $macro_height}]
set north_y  [expr {$middle_y + $centre_channel / 2.0}]

# East column, south of the keep-out
set east_channel [expr {($keepout_y0 - $core_y0 - 3.0 * $macro_height) / 4.0}]
set u1_y [expr {$core_y0 + $east_channel}]
set u0_y [expr {$u1_y + $macro_height + $east_channel}]
set c0_y [expr {$u0_y + $macro_height + $east_channel}]

# Port 0 pins lie on the south and west edges of the macro in R0, port 1 pins
# on the north and east edges. The transform banks turn their port 1 edges to
# the central channels, and S0 and S1 turn port 1 east and south, towards the
# lanes.
set macro_plan [dict create \
  s0 [list $west_x  $s0_y    MX]   \
  s1 [list $west_x  $s1_y    MX]   \
  t0 [list $left_x  $north_y MX]   \
  t1 [list $right_x $north_y R180] \
  t2 [list $left_x  $south_y R0]   \
  t3 [list $right_x $south_y MY]   \
  c0 [list $east_x  $c0_y    R0]   \
  u0 [list $east_x  $u0_y    R0]   \
  u1 [list $east_x  $u1_y    R0]   \
]

set placed_roles {}
foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $sram_master || ![regexp {^u_mem_([a-z][0-9])[./]} $name -> role]} {
    error "Floorplan: unexpected macro $name"
  }
  if {![dict exists $macro_plan $role]} {
    error "Floorplan: no place for macro $name"
  }
  lassign [dict get $macro_plan $role] x y orient

  # Row and site grid from the core corner, which is also on the 5 nm grid
  set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  set y [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]

  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  lappend placed_roles $role
  puts [format "Floorplan: %-28s %-4s at %9.3f %9.3f" $name $orient $x $y]
}
if {[llength [lsort -unique $placed_roles]] != [dict size $macro_plan]} {
  error "Floorplan: [llength $placed_roles] macros placed, [dict size $macro_plan] expected"
}

# =============================================================================
# Rows and taps
# =============================================================================

tapcell \
  -distance        $tap_distance \
  -tapcell_master  $tap_master \
  -halo_width_x    $macro_halo \
  -halo_width_y    $macro_halo

# =============================================================================
# Pins
# =============================================================================

# clk_core just west of the keep-out, on the north edge
set clock_x [expr {$keepout_x0 - $clock_pin_offset}]
place_pin -pin_name clk_core -layer $pin_layer_vertical \
  -location [list $clock_x $die_height] -force_to_die_boundary

set_io_pin_constraint -pin_names div_sync \
  -region top:[expr {$keepout_x0 - $clock_pin_window}]-[expr {$clock_x - 5.0}]

# Packet and reset pins on the north half of the west edge
# They are kept to its upper part, so that the port logic they pull to the
# edge stays within reach of the clk_core pin for the clk_io tree.
set packet_low [expr {$die_height - ($clock_reach_limit - $clock_x) + $port_logic_reach}]
set packet_low [expr {max($packet_low, $die_height / 2.0)}]
set packet_pins {}
set scan_pins   {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(in_|out_|rst_)} $name]} {
    lappend packet_pins $name
  } elseif {[regexp {^scan_} $name]} {
    lappend scan_pins $name
  }
}
set_io_pin_constraint -pin_names $packet_pins \
  -region left:${packet_low}-[expr {$die_height - 20.0}]

# Scan pins on the south edge
# Chain pins go in pairs, west to east, one pair in the middle of each strip
# that a chain is stitched in.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set chain_x [expr {$core_x0 + ($chain + 0.5) * $core_width / $scan_chains}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_vertical \
    -location [list [expr {$chain_x - 10.0}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical \
    -location [list [expr {$chain_x + 10.0}] 0] -force_to_die_boundary
}
set_io_pin_constraint -pin_names [lsearch -all -inline -not -glob $scan_pins {scan_[io]*}] \
  -region bottom:*

run_stage_scripts floorplan_pins

place_pins \
  -hor_layers       $pin_layer_horizontal \
  -ver_layers       $pin_layer_vertical \
  -corner_avoidance 20

# =============================================================================
# Results
# =============================================================================

# Utilization as the floorplan check measures it
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set free_core [expr {$core_width * $core_height - $keepout_core_width * $keepout_core_height}]
puts [format "Floorplan: utilization %.2f%% of %.0f um2" [expr {100.0 * $used_area / $free_core}] $free_core]

write_db  $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
