# =============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# =============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_db $results_dir/4_global_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Flops and their clock trees
# =============================================================================

set tree_of_root {}
foreach {tree root} $clock_roots {
  dict set tree_of_root $root $tree
}

# Walks back from a clock pin through clock gates, buffers and inverters to
# the multiplexer at the root of its tree
proc clock_tree {net} {
  global tree_of_root
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[dict exists $tree_of_root [$driver getName]]} {
      return [dict get $tree_of_root [$driver getName]]
    }
    set master_name [[$driver getMaster] getName]
    if {[string match *sdlclkp* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)_} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return {}
}

set scan_masters [dict values $scan_map]
set flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set tree [clock_tree $clock_net]
  if {$tree eq ""} {
    error "Scan stitch: no clock tree found for [$inst getName]"
  }
  set box [$inst getBBox]
  dict set flops $inst [dict create \
    tree  $tree \
    clock $clock_net \
    x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Each synchronizer first stage is followed by its own second stage, so that
# it feeds nothing but that stage and never ends a chain
set second_stage {}
foreach stage1 $sync_first_stages {
  set stage2 [string map {stage1_q stage2_q} $stage1]
  set first  {}
  set second {}
  foreach inst [dict keys $flops] {
    if {[string first $stage1 [$inst getName]] == 0} {
      set first $inst
    } elseif {[string first $stage2 [$inst getName]] == 0} {
      set second $inst
    }
  }
  if {$first ne "" && $second ne ""} {
    dict set second_stage $first $second
  } elseif {$first ne "" || $second ne ""} {
    error "Scan stitch: synchronizer $stage1 has only one stage"
  }
}
set second_stages [dict values $second_stage]

# =============================================================================
# Chains by strip
# =============================================================================

# Flops in west to east order, second stages right behind their first
set order {}
foreach inst [dict keys $flops] {
  if {[lsearch -exact $second_stages $inst] < 0} {
    lappend order [list $inst [dict get $flops $inst x]]
  }
}
set sequence {}
foreach entry [lsort -real -index 1 $order] {
  set inst [lindex $entry 0]
  lappend sequence $inst
  if {[dict exists $second_stage $inst]} {
    lappend sequence [dict get $second_stage $inst]
  }
}

set flop_count [llength $sequence]
if {$flop_count < 2 * $scan_chains} {
  error "Scan stitch: $flop_count flops are too few for $scan_chains chains"
}
set base_length [expr {$flop_count / $scan_chains}]
set long_chains [expr {$flop_count % $scan_chains}]

set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base_length + ($chain < $long_chains ? 1 : 0)}]
  lappend chains [lrange $sequence $start [expr {$start + $length - 1}]]
  incr start $length
}

# A strip edge between the two stages of a synchronizer moves the first stage
# forward, and the next single flop back, so lengths stay as they were
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
  set this [lindex $chains $chain]
  set next [lindex $chains [expr {$chain + 1}]]
  set last [lindex $this end]
  if {![dict exists $second_stage $last]} {
    continue
  }
  set next [linsert $next 0 $last]
  set this [lrange $this 0 end-1]
  set moved ""
  for {set index 2} {$index < [llength $next]} {incr index} {
    set candidate [lindex $next $index]
    if {![dict exists $second_stage $candidate] && [lsearch -exact $second_stages $candidate] < 0} {
      set moved $candidate
      set next [lreplace $next $index $index]
      break
    }
  }
  if {$moved eq ""} {
    error "Scan stitch: no flop to balance chain $chain"
  }
  lappend this $moved
  lset chains $chain $this
  lset chains [expr {$chain + 1}] $next
}

# =============================================================================
# Order within a chain
# =============================================================================

# Each chain runs north up the west half of its strip and back down the east
# half, in bands crossed in turn, so both ends lie near its pins on the south
# edge. Flops of one clock tree are kept together, so a chain crosses between
# trees at most twice.
proc chain_order {members} {
  global flops second_stage second_stages clock_roots

  set x_values {}
  set y_values {}
  foreach inst $members {
    lappend x_values [dict get $flops $inst x]
    lappend y_values [dict get $flops $inst y]
  }
  set x_min [tcl::mathfunc::min {*}$x_values]
  set x_max [tcl::mathfunc::max {*}$x_values]
  set y_min [tcl::mathfunc::min {*}$y_values]
  set y_max [tcl::mathfunc::max {*}$y_values]
  set x_mid [expr {($x_min + $x_max) / 2.0}]
  set band  [expr {max(10.0, sqrt(3.0 * ($x_max - $x_min + 1.0) * ($y_max - $y_min + 1.0) / [llength $members]))}]

  set ordered {}
  foreach {tree root} $clock_roots {
    set keyed {}
    foreach inst $members {
      if {[dict get $flops $inst tree] ne $tree || [lsearch -exact $second_stages $inst] >= 0} {
        continue
      }
      set x [dict get $flops $inst x]
      set y [dict get $flops $inst y]
      set row [expr {int(($y - $y_min) / $band)}]
      set x_key [expr {$row % 2 == 0 ? $x : -$x}]
      if {$x < $x_mid} {
        set key [expr {$row * 1.0e4 + $x_key}]
      } else {
        set key [expr {1.0e9 - $row * 1.0e4 + $x_key}]
      }
      lappend keyed [list $inst $key]
    }
    foreach entry [lsort -real -index 1 $keyed] {
      set inst [lindex $entry 0]
      lappend ordered $inst
      if {[dict exists $second_stage $inst]} {
        lappend ordered [dict get $second_stage $inst]
      }
    }
  }
  return $ordered
}

# =============================================================================
# Stitching
# =============================================================================

proc output_net {inst pin name} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set lockup_master_db [$db findMaster $lockup_master]
set buffer_master_db [$db findMaster sky130_fd_sc_hd__buf_2]
set lockups 0

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [chain_order [lindex $chains $chain]]
  set previous_net   [port_net "scan_in\[$chain\]"]
  set previous_tree  ""
  set previous_clock ""
  set previous_inst  ""
  set length 0
  set chain_wire 0.0

  foreach inst $members {
    set tree [dict get $flops $inst tree]

    # Lockup latch between trees, open while the launching clock is low
    if {$previous_tree ne "" && $tree ne $previous_tree} {
      set latch [odb::dbInst_create $block $lockup_master_db "scan_lockup_${chain}_${length}"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect $previous_clock
      set previous_net [output_net $latch Q "scan_lockup_${chain}_${length}_q"]
      set location [$previous_inst getLocation]
      $latch setLocation [lindex $location 0] [lindex $location 1]
      $latch setPlacementStatus PLACED
      incr lockups
    }

    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net

    if {$previous_inst ne ""} {
      set chain_wire [expr {$chain_wire
        + abs([dict get $flops $inst x] - [dict get $flops $previous_inst x])
        + abs([dict get $flops $inst y] - [dict get $flops $previous_inst y])}]
    }

    set previous_net   [output_net $inst Q "scan_chain_${chain}_${length}"]
    set previous_tree  $tree
    set previous_clock [dict get $flops $inst clock]
    set previous_inst  $inst
    incr length
  }

  # scan_out takes the chain in place of the tie from the RTL
  set out_net [port_net "scan_out\[$chain\]"]
  set driver  "NULL"
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [regexp {__(clk)?buf_} [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous_net
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master_db "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm X] connect $out_net
    set location [$previous_inst getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
  }

  puts [format "Scan stitch: chain %d has %d flops, %.0f um between flops" $chain $length $chain_wire]
}

# The tie has no loads left
set tie_inst [$block findInst scan_tie]
set tie_net  [$block findNet scan_tie_low]
if {[llength [$tie_net getITerms]] != 1} {
  error "Scan stitch: [expr {[llength [$tie_net getITerms]] - 1}] scan inputs still tied"
}
odb::dbInst_destroy $tie_inst
odb::dbNet_destroy  $tie_net

global_connect

puts "Scan stitch: $flop_count flops in $scan_chains chains, $lockups lockup latches"

write_db  $results_dir/5_scan_stitch.odb
write_def $results_dir/5_scan_stitch.def
