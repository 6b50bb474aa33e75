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

source eco/chains.tcl

set base_lengths [lmap flops $chains {llength $flops}]
puts "ECO scan: chains of $base_lengths flops before"

# =============================================================================
# Insertion
# =============================================================================

# The new flops of each tree are strung into segments of at most
# segment_size flops, each in nearest-neighbour order, and each segment goes
# in ahead of the flop of its own tree that is nearest to its ends, whose
# predecessor is of that tree too, so that no lockup latch is needed, and
# never right behind a synchronizer first stage. Single flops stitched one
# by one left the last of each run driving a scan input up to 660 um away,
# over the slew limit after repair (run r18).
set segment_size 12

# A join longer than this is driven through a buffer beside its driver. The
# nearest flops of clk_core's tree with a clk_core predecessor lie 480 to
# 680 um from the port side's new flops.
set join_limit  150
set join_buffer sky130_fd_sc_hd__buf_4

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc gap {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc first_stage {inst} {
  foreach stage $::sync_first_stages {
    if {[string first $stage [$inst getName]] == 0} {
      return 1
    }
  }
  return 0
}

set trees [dict create]
foreach flops $chains {
  foreach flop $flops {
    dict set trees [$flop getName] [flop_tree $flop]
  }
}

set new_by_tree [dict create]
set new_count 0
foreach inst [$block getInsts] {
  if {[scan_flop $inst] && ![$inst isDoNotTouch]} {
    set tree [flop_tree $inst]
    dict set trees [$inst getName] $tree
    dict lappend new_by_tree $tree [list $inst [lindex [centre $inst] 0]]
    incr new_count
  }
}

# Segments of each tree, from the west
set segments {}
dict for {tree entries} $new_by_tree {
  set pending [lmap entry [lsort -integer -index 1 $entries] {lindex $entry 0}]
  set order [list [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  while {[llength $pending] > 0} {
    set last [lindex $order end]
    set best 0
    for {set index 1} {$index < [llength $pending]} {incr index} {
      if {[gap $last [lindex $pending $index]] < [gap $last [lindex $pending $best]]} {
        set best $index
      }
    }
    lappend order [lindex $pending $best]
    set pending [lreplace $pending $best $best]
  }
  set count [expr {([llength $order] + $segment_size - 1) / $segment_size}]
  set length [expr {([llength $order] + $count - 1) / $count}]
  for {set start 0} {$start < [llength $order]} {incr start $length} {
    lappend segments [list $tree [lrange $order $start [expr {$start + $length - 1}]]]
  }
}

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
    if {![dict exists $::enable_loads [$net getName]]} {
      return $net
    }
  }
  error "ECO scan: no scan enable net with room for [$inst getName]"
}

# The driver of a long join, between segments or inside one, keeps its
# other loads, and buffers take the far scan input: one beside the driver
# and one more for every join_span beyond it, spaced along the way. A
# single buffer left 0.751 ns of slew at the end of a 600 um join at
# ss_100C_1v60 (run r18).
set join_span 200
set join_buffers {}

# Scan enable buffer of each segment
set enable_buffer  sky130_fd_sc_hd__buf_4
set enable_buffers {}
proc buffer_join {driver_inst iterm} {
  set length [gap $driver_inst [$iterm getInst]]
  if {$length <= $::join_limit * $::dbu} return
  set count [expr {int(ceil($length / double($::join_span * $::dbu)))}]
  lassign [$driver_inst getLocation] x0 y0
  lassign [[$iterm getInst] getLocation] x1 y1
  set load [$iterm getInst]
  set kept [$load isDoNotTouch]
  $load setDoNotTouch 0
  set net [$iterm getNet]
  $iterm disconnect
  for {set step 0} {$step < $count} {incr step} {
    set name scan_eco1_join_[llength $::join_buffers]
    set buffer [odb::dbInst_create $::block [$::db findMaster $::join_buffer] $name]
    $buffer setLocation [expr {$x0 + ($x1 - $x0) * $step / $count}] [expr {$y0 + ($y1 - $y0) * $step / $count}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    mark_changed $net
    set net [odb::dbNet_create $::block ${name}_net]
    [$buffer findITerm X] connect $net
    lappend ::join_buffers $buffer
  }
  $iterm connect $net
  mark_changed $net
  $load setDoNotTouch $kept
}

# Segments of the tree that the fewest chains can take go first, since the
# quota of a chain that takes another tree's segments first can leave them
# no place, and among them the longest first. Each goes where its two joins
# are shortest, either way round.
set hosts [dict create]
foreach flops $chains {
  set found [dict create]
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set tree [dict get $trees [[lindex $flops $index] getName]]
    if {$tree eq [dict get $trees [[lindex $flops [expr {$index - 1}]] getName]]} {
      dict set found $tree 1
    }
  }
  foreach tree [dict keys $found] {
    dict incr hosts $tree
  }
}
proc segment_order {a b} {
  set hosts_a [expr {[dict exists $::hosts [lindex $a 0]] ? [dict get $::hosts [lindex $a 0]] : 0}]
  set hosts_b [expr {[dict exists $::hosts [lindex $b 0]] ? [dict get $::hosts [lindex $b 0]] : 0}]
  if {$hosts_a != $hosts_b} {
    return [expr {$hosts_a - $hosts_b}]
  }
  return [expr {[llength [lindex $b 1]] - [llength [lindex $a 1]]}]
}
set taken [lrepeat $scan_chains 0]
set longest_join 0
foreach segment [lsort -command segment_order $segments] {
  lassign $segment tree flops
  set best {}
  set best_cost 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {[lindex $taken $chain] + [llength $flops] > $chain_quota} continue
    set members [lindex $chains $chain]
    for {set index 1} {$index < [llength $members]} {incr index} {
      set after  [lindex $members $index]
      set before [lindex $members [expr {$index - 1}]]
      if {[dict get $trees [$after getName]] ne $tree || [dict get $trees [$before getName]] ne $tree} continue
      if {[first_stage $before]} continue
      foreach way {forward reverse} {
        set ordered [expr {$way eq "forward" ? $flops : [lreverse $flops]}]
        set cost [expr {[gap $before [lindex $ordered 0]] + [gap [lindex $ordered end] $after]}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $chain $index $ordered]
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq ""} {
    error "ECO scan: no place in a chain for a segment of [llength $flops] flops from [[lindex $flops 0] getName]"
  }
  lassign $best chain index ordered
  set after [lindex $chains $chain $index]
  set longest_join [expr {max($longest_join, [gap [lindex $ordered end] $after], [gap [lindex $chains $chain [expr {$index - 1}]] [lindex $ordered 0]])}]

  # The segment takes the scan data of the flop it goes ahead of. Its scan
  # enables hang on a new buffer at its centre, fed from the enable net of
  # the nearest start flop whose net has taken no new load yet. New flops
  # on the start's enable nets directly, two to a net, left those nets up
  # to 1.39 ns of slew on the route stage's extraction (run r18).
  set scd [$after findITerm SCD]
  set source [$scd getNet]
  set kept [$after isDoNotTouch]
  $after setDoNotTouch 0
  $scd disconnect
  set sum_x 0
  set sum_y 0
  foreach inst $ordered {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set name scan_eco1_enable_[llength $enable_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster $enable_buffer] $name]
  $buffer setLocation [expr {$sum_x / [llength $ordered]}] [expr {$sum_y / [llength $ordered]}]
  $buffer setPlacementStatus PLACED
  set enable [enable_net $buffer]
  [$buffer findITerm A] connect $enable
  dict incr enable_loads [$enable getName]
  mark_changed $enable
  set local_enable [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $local_enable
  mark_changed $local_enable
  lappend enable_buffers $buffer
  foreach inst $ordered {
    [$inst findITerm SCD] connect $source
    [$inst findITerm SCE] connect $local_enable
    mark_changed $source
    set source [[$inst findITerm Q] getNet]
  }
  $scd connect $source
  mark_changed $source
  $after setDoNotTouch $kept
  buffer_join [lindex $ordered end] $scd
  buffer_join [lindex $chains $chain [expr {$index - 1}]] [[lindex $ordered 0] findITerm SCD]
  for {set member 1} {$member < [llength $ordered]} {incr member} {
    buffer_join [lindex $ordered [expr {$member - 1}]] [[lindex $ordered $member] findITerm SCD]
  }

  lset chains $chain [concat [lrange [lindex $chains $chain] 0 [expr {$index - 1}]] $ordered \
    [lrange [lindex $chains $chain] $index end]]
  lset taken $chain [expr {[lindex $taken $chain] + [llength $ordered]}]
}
puts [format "ECO scan: %d segments, longest join %.1f um, %d join buffers, %d enable buffers" [llength $segments] \
  [expr {$longest_join / double($dbu)}] [llength $join_buffers] [llength $enable_buffers]]

# Join and enable buffers legalized among the locked start cells
set held [lock_start_cells]
detailed_placement
release_cells $held
check_placement -verbose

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
puts "ECO scan: $new_count flops stitched, chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

write_db $results_dir/e4_scan.odb
