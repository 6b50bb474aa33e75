# =============================================================================
# scan.tcl
# Revision B scan flops stitched into the chains beside them
# =============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_db $results_dir/e3_clock.odb

source eco/procs.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# No chain takes more than this many of the new flops, so that the longest
# chain, and with it the shift time, grows by at most 3%
set chain_quota 24

# =============================================================================
# Clock trees
# =============================================================================

set tree_of_root {}
foreach {tree root} $clock_roots {
  dict set tree_of_root $root $tree
}

# Tree of a flop, from its clock pin back through clock gates, buffers and
# inverters to the multiplexer at the root
proc flop_tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[dict exists $::tree_of_root [$cell getName]]} {
      return [dict get $::tree_of_root [$cell getName]]
    }
    set master [[$cell getMaster] getName]
    if {[string match *sdlclkp* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv|dlybuf|dlygate)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  error "ECO scan: no clock tree for [$inst getName]"
}

# =============================================================================
# Chains
# =============================================================================

set scan_masters [dict values $scan_map]

proc scan_flop {inst} {
  return [expr {[lsearch -exact $::scan_masters [[$inst getMaster] getName]] >= 0}]
}

# The next flop of a chain: the scan flop whose SCD the net reaches through
# buffers, inverters, delay cells and lockup latches
proc next_flop {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[scan_flop $inst]} {
        if {$pin eq "SCD"} {
          lappend found $inst
        }
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match $::lockup_prefix* [$inst getName]] && $pin eq "D"
          || [regexp {__((clk)?(buf|inv|bufinv|bufbuf)_|dly|clkdly)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# The end of a chain reaches its scan output through buffers and inverters
# alone
proc reaches_port {net port} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {__(clk)?(buf|inv|bufinv)_} [[[$iterm getInst] getMaster] getName]]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return 0
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set next [next_flop $net]
    if {[llength $next] == 0} {
      if {[reaches_port $net "scan_out\[$chain\]"]} break
      error "ECO scan: chain $chain stops after [llength $flops] flops at [$net getName]"
    }
    if {[llength $next] > 1} {
      error "ECO scan: chain $chain branches after [llength $flops] flops"
    }
    set flop [lindex $next 0]
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
  }
  lappend chains $flops
}

set base_lengths [lmap flops $chains {llength $flops}]
puts "ECO scan: chains of $base_lengths flops before"

# =============================================================================
# Insertion
# =============================================================================

# Each new flop goes in ahead of the nearest flop of its own tree whose
# predecessor is of that tree too, so that no lockup latch is needed, and
# never right behind a synchronizer first stage.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc first_stage {inst} {
  foreach stage $::sync_first_stages {
    if {[string first $stage [$inst getName]] == 0} {
      return 1
    }
  }
  return 0
}

set new_flops {}
foreach inst [$block getInsts] {
  if {[scan_flop $inst] && ![$inst isDoNotTouch]} {
    lappend new_flops [list $inst [lindex [centre $inst] 0]]
  }
}
set new_flops [lmap entry [lsort -integer -index 1 $new_flops] {lindex $entry 0}]

# Scan enable nets of the start flops by place
set enable_loads [dict create]
set start_enables {}
foreach flops $chains {
  foreach flop $flops {
    lappend start_enables [list {*}[centre $flop] [[$flop findITerm SCE] getNet]]
  }
}

proc enable_net {inst} {
  lassign [centre $inst] x y
  set ranked {}
  foreach entry $::start_enables {
    lassign $entry ex ey net
    lappend ranked [list [expr {abs($ex - $x) + abs($ey - $y)}] $net]
  }
  foreach entry [lsort -integer -index 0 $ranked] {
    set net [lindex $entry 1]
    if {![dict exists $::enable_loads [$net getName]] || [dict get $::enable_loads [$net getName]] < 2} {
      return $net
    }
  }
  error "ECO scan: no scan enable net with room for [$inst getName]"
}

set taken [lrepeat $scan_chains 0]
set trees [dict create]
foreach flops $chains {
  foreach flop $flops {
    dict set trees [$flop getName] [flop_tree $flop]
  }
}

foreach inst $new_flops {
  set tree [flop_tree $inst]
  dict set trees [$inst getName] $tree
  lassign [centre $inst] x y
  set best {}
  set best_gap 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {[lindex $taken $chain] >= $chain_quota} continue
    set flops [lindex $chains $chain]
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set after  [lindex $flops $index]
      set before [lindex $flops [expr {$index - 1}]]
      if {[dict get $trees [$after getName]] ne $tree || [dict get $trees [$before getName]] ne $tree} continue
      if {[first_stage $before]} continue
      lassign [centre $after] ax ay
      set gap [expr {abs($ax - $x) + abs($ay - $y)}]
      if {$best eq "" || $gap < $best_gap} {
        set best [list $chain $index]
        set best_gap $gap
      }
    }
  }
  if {$best eq ""} {
    error "ECO scan: no place in a chain for [$inst getName]"
  }
  lassign $best chain index
  set after [lindex $chains $chain $index]

  # The new flop takes the scan data of the flop it goes ahead of, and the
  # scan enable of the nearest start flop whose enable net has taken fewer
  # than two new loads. Six new flops on one enable net left it at 0.81 ns
  # of slew at ss_100C_1v60.
  set scd [$after findITerm SCD]
  set source [$scd getNet]
  set kept [$after isDoNotTouch]
  $after setDoNotTouch 0
  $scd disconnect
  [$inst findITerm SCD] connect $source
  set enable [enable_net $inst]
  [$inst findITerm SCE] connect $enable
  dict incr enable_loads [$enable getName]
  set q_net [[$inst findITerm Q] getNet]
  $scd connect $q_net
  $after setDoNotTouch $kept
  foreach net [list $source $q_net $enable] {
    mark_changed $net
  }

  lset chains $chain [linsert [lindex $chains $chain] $index $inst]
  lset taken $chain [expr {[lindex $taken $chain] + 1}]
}

# =============================================================================
# Report and results
# =============================================================================

file mkdir $reports_dir
set channel [open $reports_dir/eco1_scan_chains.rpt w]
puts $channel "chain  before  new  after"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set line [format "%5d  %6d  %3d  %5d" $chain [lindex $base_lengths $chain] [lindex $taken $chain] \
    [llength [lindex $chains $chain]]]
  puts $channel $line
  puts "ECO scan: $line"
}
close $channel

set lengths [lmap flops $chains {llength $flops}]
puts "ECO scan: [llength $new_flops] flops stitched, chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

write_db $results_dir/e4_scan.odb
