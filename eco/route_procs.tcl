# =============================================================================
# route_procs.tcl
# Slew repair, fill and checks of the ECO routes
# =============================================================================

# =============================================================================
# Start drivers over the slew limit
# =============================================================================

# New wires beside a start net add coupling to it, which took the long root
# net of the code generator's clock branch from just under the slew limit to
# 0.7525 ns at ss_100C_1v60 (0.757 ns in run r18, where its clkinv_8 had no
# room to grow). The routed layout is extracted as sign-off extracts it, and
# each start cell that drives a pin over the limit takes the next size of its
# kind in place, where its row has room, or else a stronger inverter or
# buffer of its own width (clkinv_8 to inv_12).
proc extract_slow {tag} {
  set def_file $::results_dir/eco1_$tag.def
  set prefix   $::results_dir/eco1_$tag
  write_def $def_file
  exec env EXTRACT_DEF=$def_file EXTRACT_PREFIX=$prefix $::env(OPENROAD) -exit -no_init \
    -threads $::thread_count flow/extract.tcl > $::results_dir/logs/eco1_extract_$tag.log 2>@1
  foreach corner [list $::slow_corner $::fast_corner] {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# A stronger inverter or buffer that fits the cell's own width, for a cell
# whose row has no room for the next size
proc same_width_stronger {master} {
  if {![regexp {^(sky130_fd_sc_hd__)(clk)?(inv|buf)_([0-9]+)$} $master -> library clock kind size]} {
    return ""
  }
  set width [[[ord::get_db] findMaster $master] getWidth]
  set best ""
  set best_size $size
  foreach family [list ${library}clk${kind}_ ${library}${kind}_] {
    foreach lib [[ord::get_db] getLibs] {
      foreach other [$lib getMasters] {
        set name [$other getName]
        if {[string first $family $name] != 0} continue
        set other_size [string range $name [string length $family] end]
        if {![string is digit -strict $other_size] || $other_size <= $best_size} continue
        if {[$other getWidth] > $width} continue
        set best $name
        set best_size $other_size
      }
    }
  }
  return $best
}

proc next_size {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> family size]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {[string first $family $name] != 0} continue
      set other_size [string range $name [string length $family] end]
      if {![string is digit -strict $other_size] || $other_size <= $size} continue
      if {$best eq "" || $other_size < $best_size} {
        set best $name
        set best_size $other_size
      }
    }
  }
  return $best
}

# The global router learns of a pin that moved or changed when its net is
# taken off and given the pin again
proc touch_nets {cell} {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set kept_net  [$net isDoNotTouch]
    set kept_cell [$cell isDoNotTouch]
    $net setDoNotTouch 0
    $cell setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $cell setDoNotTouch $kept_cell
    $net setDoNotTouch $kept_net
  }
}

# Edits of a slew round in an incremental global route, then a detailed
# route
proc incremental_route {step {round ""}} {
  switch -- $step {
    begin { global_route -start_incremental }
    end   { global_route -end_incremental }
    detail {
      detailed_route \
        -output_drc $::reports_dir/eco1_route_slew_$round.rpt \
        -bottom_routing_layer $::bottom_layer \
        -top_routing_layer $::top_layer \
        -verbose 1
    }
  }
}

# New drivers are held to a tenth below the limit, since the base's ECO
# stage that runs next buffered two of them with a buf_1 and left 0.789 ns
# (run r18). They take the next size and are legalized among the locked
# start cells. Each round ends in a detailed route, which can lengthen the
# nets of the cells that legalization moved, so the layout is extracted
# again. The route command prefix is called with begin and end around the
# edits of a round, and with detail and the round to route them.
proc repair_slew {route} {
  set new_slew_limit 0.675
  set slew_rounds    3

  for {set round 0} {$round < $slew_rounds} {incr round} {
    extract_slow slew_$round
    if {$round == 0} {
      report_port_paths routed
    }
    set slew_report $::reports_dir/eco1_slew_$round.rpt
    report_check_types -max_slew -violators -scenes $::slow_corner > $slew_report
    set drivers [dict create]
    set channel [open $slew_report]
    foreach line [split [read $channel] \n] {
      if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin]} continue
      set inst [$::block findInst [db_name $name]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
      set cell [$driver getInst]
      if {[$cell isDoNotTouch]} {
        dict set drivers [$cell getName] $cell
      }
    }
    close $channel

    # New drivers are held to a tenth below the limit
    set_max_transition $new_slew_limit [current_design]
    report_check_types -max_slew -violators -scenes $::slow_corner > $::reports_dir/eco1_slew_new_$round.rpt
    set_max_transition 0.75 [current_design]
    set new_drivers [dict create]
    set channel [open $::reports_dir/eco1_slew_new_$round.rpt]
    foreach line [split [read $channel] \n] {
      if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin]} continue
      set inst [$::block findInst [db_name $name]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set driver [expr {[$iterm isOutputSignal] ? $iterm : [[$iterm getNet] getFirstOutput]}]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      if {![$cell isDoNotTouch] && [[$cell getMaster] getType] eq "CORE"} {
        dict set new_drivers [$cell getName] $cell
      }
    }
    close $channel

    set resized 0
    {*}$route begin
    dict for {name cell} $drivers {
      set larger [next_size [[$cell getMaster] getName]]
      if {$larger eq "" || ![room_for $cell [[[ord::get_db] findMaster $larger] getWidth]]} {
        set larger [same_width_stronger [[$cell getMaster] getName]]
      }
      if {$larger eq ""} {
        puts "ECO route: $name stays [[$cell getMaster] getName], no larger size has room"
        continue
      }
      $cell setDoNotTouch 0
      replace_cell [get_cells $name] $larger
      $cell setDoNotTouch 1
      touch_nets $cell
      puts "ECO route: $name made $larger for slew"
      incr resized
    }

    set new_resized 0
    if {[dict size $new_drivers] > 0} {
      set before [dict create]
      foreach inst [$::block getInsts] {
        if {![$inst isDoNotTouch]} {
          dict set before [$inst getName] [$inst getLocation]
        }
      }
      dict for {name cell} $new_drivers {
        set larger [next_size [[$cell getMaster] getName]]
        if {$larger eq ""} continue
        replace_cell [get_cells $name] $larger
        touch_nets $cell
        puts "ECO route: new cell $name made $larger for slew"
        incr new_resized
      }
      set held [lock_start_cells]
      detailed_placement
      release_cells $held
      dict for {name place} $before {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && [$inst getLocation] ne $place} {
          touch_nets $inst
        }
      }
    }
    {*}$route end
    puts "ECO route: round $round, [dict size $drivers] start cells drive pins over the slew limit, $resized made larger"
    puts "ECO route: round $round, [dict size $new_drivers] new cells drive pins within a tenth of it, $new_resized made larger"
    if {$resized + $new_resized == 0} break
    {*}$route detail $round
  }
}

# =============================================================================
# Fill and checks
# =============================================================================

proc finish_route {} {
  filler_placement $::filler_masters
  global_connect
  check_placement -verbose

  drt::check_drc -output_file $::reports_dir/eco1_drt_check.rpt
  check_antennas -report_file $::reports_dir/eco1_antenna.rpt

  # The marks served the routing only
  foreach net [changed_nets] {
    odb::dbProperty_destroy [odb::dbBoolProperty_find $net eco1_changed]
  }

  # Start cells stay locked through the base's ECO stage that runs next. Its
  # repair legalizes as it goes and moved three clock leaves aside for the
  # delay cells that it put in their places.
  lock_start_cells

  write_db  $::results_dir/9_drt.odb
  write_def $::results_dir/9_drt.def
}
