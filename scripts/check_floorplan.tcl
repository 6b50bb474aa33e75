# =============================================================================
# check_floorplan.tcl
# Floorplan rules of psyllid_acq on a DEF
# =============================================================================

source flow/settings.tcl

set check_def   $::env(CHECK_DEF)
set check_stage $::env(CHECK_STAGE)
if {[lsearch -exact {floorplan place} $check_stage] < 0} {
  error "CHECK_STAGE must be floorplan or place, not $check_stage"
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $check_def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set failures 0

proc result {passed name text} {
  global failures
  if {$passed} {
    puts [format "PASS  %-22s %s" $name $text]
  } else {
    puts [format "FAIL  %-22s %s" $name $text]
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

set die   [$block getDieArea]
set core  [$block getCoreArea]

set keepout_x0 [expr {[$die xMax] - round($keepout_size * $dbu)}]
set keepout_y0 [expr {[$die yMax] - round($keepout_size * $dbu)}]
set keepout_x1 [$die xMax]
set keepout_y1 [$die yMax]

puts [format "Floorplan check of %s at the %s stage: die %.2f x %.2f um" \
  $check_def $check_stage [microns [$die dx]] [microns [$die dy]]]

# =============================================================================
# Utilization
# =============================================================================

set used_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set used_area [expr {$used_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set keepout_core [expr {
  max(0, min([$core xMax], $keepout_x1) - max([$core xMin], $keepout_x0)) *
  max(0, min([$core yMax], $keepout_y1) - max([$core yMin], $keepout_y0)) / double($dbu) / $dbu}]
set free_core   [expr {[microns [$core dx]] * [microns [$core dy]] - $keepout_core}]
set utilization_now [expr {$used_area / $free_core}]
set text [format "%.2f%% (target %.0f%% +- %.0f)" [expr {100.0 * $utilization_now}] \
  [expr {100.0 * $utilization}] [expr {100.0 * $utilization_tolerance}]]
if {$check_stage eq "floorplan"} {
  result [expr {abs($utilization_now - $utilization) <= $utilization_tolerance}] utilization $text
} else {
  puts [format "NOTE  %-22s %s" utilization "$text, reported only after placement"]
}

# =============================================================================
# Keep-out
# =============================================================================

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
    lappend intruders "row [$row getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
result [expr {[llength $intruders] == 0}] keepout_cells \
  "[llength $intruders] cells, rows or pins inside [lrange $intruders 0 4]"

# Wires of every kind, supply straps included
set intruders {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
        lappend intruders [$net getName]
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths  [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set shape  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        if {[overlaps [odb::dbWirePathShape_shape_get $shape] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
          lappend intruders [$net getName]
        }
      }
    }
  }
}
set intruders [lsort -unique $intruders]
result [expr {[llength $intruders] == 0}] keepout_wires \
  "[llength $intruders] nets with wires inside [lrange $intruders 0 4]"

# Blockages that hold it clear in later stages
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0
      && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
    set placement_blocked 1
  }
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0
      && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer_name $keepout_layers {
  if {[lsearch -exact $blocked_layers $layer_name] < 0} {
    lappend open_layers $layer_name
  }
}
result [expr {$placement_blocked && [llength $open_layers] == 0}] keepout_blockages \
  "placement [expr {$placement_blocked ? "blocked" : "open"}], routing open on {$open_layers}"

# =============================================================================
# Pins
# =============================================================================

set misplaced {}
foreach bterm [$block getBTerms] {
  set name  [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name (not placed)"
    continue
  }
  foreach bpin $bpins {
    set box [lindex [$bpin getBoxes] 0]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    set west  [expr {[$box xMin] == [$die xMin]}]
    set east  [expr {[$box xMax] == [$die xMax]}]
    set south [expr {[$box yMin] == [$die yMin]}]
    set north [expr {[$box yMax] == [$die yMax]}]
    if {[regexp {^(in_|out_|rst_)} $name]} {
      set good [expr {$west && $y >= ([$die yMin] + [$die yMax]) / 2}]
    } elseif {$name eq "clk_core" || $name eq "div_sync"} {
      set good [expr {$north && $x <= $keepout_x0 && $x >= $keepout_x0 - round($clock_pin_window * $dbu)}]
    } elseif {[regexp {^scan_} $name]} {
      set good $south
    } elseif {$name eq $power_net || $name eq $ground_net} {
      set good [expr {($west || $east) && [[$box getTechLayer] getName] eq "met5"}]
    } else {
      set good 0
    }
    if {!$good} {
      lappend misplaced $name
      break
    }
  }
}
result [expr {[llength $misplaced] == 0}] pin_sides \
  "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

# =============================================================================
# Macros
# =============================================================================

set grid    [$tech getManufacturingGrid]
set rows    [$block getRows]
set site    [[lindex $rows 0] getSite]
set site_width_dbu [$site getWidth]
set row_height_dbu [$site getHeight]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 9}] macro_count "[llength $macros] of 9 macros"

set off_grid {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend off_grid "[$inst getName] (not fixed)"
  } elseif {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend off_grid "[$inst getName] (manufacturing grid)"
  } elseif {([$box xMin] - [$core xMin]) % $site_width_dbu || ([$box yMin] - [$core yMin]) % $row_height_dbu} {
    lappend off_grid "[$inst getName] (rows)"
  } elseif {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend off_grid "[$inst getName] (outside the core)"
  }
}
result [expr {[llength $off_grid] == 0}] macro_grid \
  "[llength $off_grid] macros off the grid or rows [lrange $off_grid 0 4]"

# Both data edges (north and south) face a channel free of macros and the
# keep-out, inside the core
set channel_dbu [expr {round($channel_min * $dbu)}]
set narrow {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach {y0 y1} [list [$box yMax] [expr {[$box yMax] + $channel_dbu}] \
                        [expr {[$box yMin] - $channel_dbu}] [$box yMin]] {
    set clear [expr {$y0 >= [$core yMin] && $y1 <= [$core yMax]}]
    foreach other $macros {
      if {$other ne $inst && [overlaps [$other getBBox] [$box xMin] $y0 [$box xMax] $y1]} {
        set clear 0
      }
    }
    if {[$box xMin] < $keepout_x1 && [$box xMax] > $keepout_x0 && $y0 < $keepout_y1 && $y1 > $keepout_y0} {
      set clear 0
    }
    if {!$clear} {
      lappend narrow [$inst getName]
    }
  }
}
set narrow [lsort -unique $narrow]
result [expr {[llength $narrow] == 0}] macro_channels \
  "[llength $narrow] macros without [format %.0f $channel_min] um on a data edge [lrange $narrow 0 4]"

# Transform banks turn their read edge (dout1) and read side pins (csb1) to
# the centre of the cluster
proc pin_centre {inst pattern} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set banks {}
foreach inst $macros {
  if {[regexp {^u_mem_t[0-3][./]} [$inst getName]]} {
    lappend banks $inst
  }
}
set cluster_x 0.0
set cluster_y 0.0
foreach inst $banks {
  set box [$inst getBBox]
  set cluster_x [expr {$cluster_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $banks]}]
  set cluster_y [expr {$cluster_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $banks]}]
}
set turned_away {}
foreach inst $banks {
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  lassign [pin_centre $inst {dout1*}] read_x read_y
  lassign [pin_centre $inst csb1] select_x select_y
  set read_faces   [expr {($read_y - $centre_y) * ($cluster_y - $centre_y) > 0}]
  set select_faces [expr {($select_x - $centre_x) * ($cluster_x - $centre_x) > 0}]
  if {!$read_faces || !$select_faces} {
    lappend turned_away "[$inst getName] [$inst getOrient]"
  }
}
result [expr {[llength $banks] == 4 && [llength $turned_away] == 0}] bank_orientation \
  "[llength $banks] banks, [llength $turned_away] with read edges away from the channel [lrange $turned_away 0 3]"

# =============================================================================
# Routing layers
# =============================================================================

set top_signal [lindex [split $signal_layers -] 1]
set top_clock  [lindex [split $clock_layers -] 1]
set top_level  [[$tech findLayer met4] getRoutingLevel]
set layers_ok [expr {[[$tech findLayer $top_signal] getRoutingLevel] <= $top_level
  && [[$tech findLayer $top_clock] getRoutingLevel] <= $top_level}]

set high_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set layer [odb::dbWirePathShape_layer_get $shape]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high_nets [$net getName]
      }
    }
  }
}
set high_nets [lsort -unique $high_nets]
result [expr {$layers_ok && [llength $high_nets] == 0}] routing_layers \
  "signal $signal_layers, clock $clock_layers, [llength $high_nets] nets above met4 [lrange $high_nets 0 4]"

# =============================================================================
# Clock reach (design review R1)
# =============================================================================

set tree_of_root {}
foreach {tree root} $clock_roots {
  dict set tree_of_root $root $tree
}

# Clock pins reached from a root through buffers, inverters and clock gates
proc clock_sinks {root} {
  global block
  set sinks {}
  set inst [$block findInst $root]
  if {$inst eq "NULL"} {
    return $sinks
  }
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pending [$iterm getNet]
    }
  }
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load        [$iterm getInst]
      set master_name [[$load getMaster] getName]
      set pin_name    [[$iterm getMTerm] getName]
      if {[string match *sdlclkp* $master_name] && $pin_name eq "CLK"} {
        lappend pending [[$load findITerm GCLK] getNet]
      } elseif {[regexp {__(clk)?(buf|inv)_} $master_name]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

set clock_term [$block findBTerm clk_core]
set clock_box  [[lindex [$clock_term getBPins] 0] getBBox]
set clock_x    [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0}]
set clock_y    [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0}]

set sink_count  0
set worst       0.0
set worst_name  ""
set far_sinks   {}
foreach {tree root} $clock_roots {
  if {$tree eq "core"} {
    continue
  }
  foreach iterm [clock_sinks $root] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} {
      continue
    }
    set box [$iterm getBBox]
    set distance [microns [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $clock_x)
                                 + abs(([$box yMin] + [$box yMax]) / 2.0 - $clock_y)}]]
    incr sink_count
    if {$distance > $worst} {
      set worst      $distance
      set worst_name "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    if {$distance > $clock_reach_limit} {
      lappend far_sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {$sink_count > 0 && [llength $far_sinks] == 0}] clock_reach \
  [format "%d clk_mem and clk_io sinks, farthest %.0f um (%s), limit %.0f um" \
    $sink_count $worst $worst_name $clock_reach_limit]

# =============================================================================
# Scan chains
# =============================================================================

if {$check_stage eq "place"} {
  set scan_masters [dict values $scan_map]
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
      incr scan_flops
    }
  }

  # Scan data pins, lockup latches and the scan_out port that a net reaches,
  # through the buffers and inverters that repair puts on long nets
  proc chain_loads {net} {
    global lockup_master
    set loads {}
    set pending [list $net]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend loads [list port [$bterm getName]]
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load        [$iterm getInst]
        set pin_name    [[$iterm getMTerm] getName]
        set master_name [[$load getMaster] getName]
        if {$pin_name eq "SCD"} {
          lappend loads [list flop $load]
        } elseif {[string match scan_lockup_* [$load getName]] && $pin_name eq "D"} {
          lappend loads [list latch $load]
        } elseif {[regexp {__(clk|buf)?inv(lp)?_[0-9]+$} $master_name]} {
          lappend pending [[$load findITerm Y] getNet]
        } elseif {[regexp {__((clk)?buf|dlygate|clkdlybuf|dlymetal)[0-9a-z]*_[0-9]+$} $master_name]} {
          lappend pending [[$load findITerm X] getNet]
        }
      }
    }
    return $loads
  }

  # Follows each chain from scan_in to scan_out
  set lengths {}
  set broken  {}
  set chained 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last   ""
    set ended  0
    while {$net ne "NULL" && $length <= $scan_flops} {
      set next "NULL"
      foreach load [chain_loads $net] {
        lassign $load kind object
        if {$kind eq "port" && $object eq "scan_out\[$chain\]"} {
          set ended 1
        } elseif {$kind eq "flop"} {
          set next [[$object findITerm Q] getNet]
          set last [$object getName]
          incr length
        } elseif {$kind eq "latch"} {
          set next [[$object findITerm Q] getNet]
        }
      }
      if {$ended} {
        break
      }
      set net $next
    }
    set ends_on_first_stage 0
    foreach stage1 $sync_first_stages {
      if {$last ne "" && [string first $stage1 $last] == 0} {
        set ends_on_first_stage 1
      }
    }
    if {!$ended || $ends_on_first_stage} {
      lappend broken $chain
    }
    lappend lengths $length
    incr chained $length
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  set spread_limit [expr {[info exists ::env(CHECK_CHAIN_SPREAD)] ? $::env(CHECK_CHAIN_SPREAD) : 1}]
  result [expr {[llength $broken] == 0 && $spread <= $spread_limit && $chained == $scan_flops}] scan_chains \
    "lengths {$lengths}, spread $spread of at most $spread_limit, $chained of $scan_flops scan flops, chains broken or ending on a first stage {$broken}"
}

# =============================================================================
# Verdict
# =============================================================================

if {$failures > 0} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
