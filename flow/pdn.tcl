# =============================================================================
# pdn.tcl
# Power grid and block supply pins
# =============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_db $results_dir/1_floorplan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# =============================================================================
# Supply connections
# =============================================================================

add_global_connection -net $power_net  -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net  -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net $power_net  -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# =============================================================================
# Grid
# =============================================================================

# Rails, straps and the met5 crossing over the macros
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core_grid -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset \
  -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Macro supply pins (vccd1, vssd1) are met4 bars on both sides of each macro
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $sram_master \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {met4 met5}

# =============================================================================
# Keep-out gap
# =============================================================================

# The grid cuts straps only where they overlap an obstruction. The router
# takes the keep-out obstruction at its full width (USEMINSPACING OBS OFF)
# and holds wires to the wide-shape spacing from it, met4 0.4 um and met5
# 1.6 um, which straps ending 0.36 um short of it broke. The grid is built
# around copies of the obstruction grown by that spacing and a margin, and
# the copies are removed after the grid is built, so the obstruction stays the keep-out.
set die_box [$block getDieArea]
set grid_obstructions {}
foreach obstruction [$block getObstructions] {
  set box   [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {[lsearch -exact {met4 met5} [$layer getName]] < 0} {
    continue
  }
  set gap [expr {[$layer getSpacing [$box getDX] 0] + round($keepout_grid_margin * [$block getDbUnitsPerMicron])}]
  lappend grid_obstructions [odb::dbObstruction_create $block $layer \
    [expr {max([$box xMin] - $gap, [$die_box xMin])}] [expr {max([$box yMin] - $gap, [$die_box yMin])}] \
    [expr {min([$box xMax] + $gap, [$die_box xMax])}] [expr {min([$box yMax] + $gap, [$die_box yMax])}]]
  puts [format "Power grid: %s kept %.2f um or more from the keep-out" \
    [$layer getName] [expr {double($gap) / [$block getDbUnitsPerMicron]}]]
}
if {[llength $grid_obstructions] == 0} {
  error "Power grid: no keep-out obstruction on met4 or met5"
}

pdngen

foreach obstruction $grid_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# =============================================================================
# Block supply pins
# =============================================================================

# Each met5 strap that reaches the west or east edge of the die ends in a pin
set die       [$block getDieArea]
set met5      [$tech findLayer met5]
set pin_depth [expr {round($supply_pin_length * [$block getDbUnitsPerMicron])}]

foreach net_name [list $power_net $ground_net] {
  set net   [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType  [$net getSigType]
  $bterm setIoType   INOUT
  $bterm setSpecial

  set pin_count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $met5} {
        continue
      }
      foreach edge {west east} {
        if {$edge eq "west" && [$box xMin] == [$die xMin]} {
          set x0 [$die xMin]
          set x1 [expr {[$die xMin] + $pin_depth}]
        } elseif {$edge eq "east" && [$box xMax] == [$die xMax]} {
          set x0 [expr {[$die xMax] - $pin_depth}]
          set x1 [$die xMax]
        } else {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 $x0 [$box yMin] $x1 [$box yMax]
        $bpin setPlacementStatus FIRM
        incr pin_count
      }
    }
  }
  puts "Power grid: $net_name has $pin_count pins on the west and east edges"
  if {$pin_count == 0} {
    error "Power grid: no met5 strap of $net_name reaches the die edge"
  }
}

write_db  $results_dir/2_pdn.odb
write_def $results_dir/2_pdn.def
