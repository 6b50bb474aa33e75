# =============================================================================
# cts.tcl
# Clock unit placement, clock tree and timing repair
# =============================================================================

source flow/settings.tcl
set_thread_count $thread_count

source flow/corners.tcl
read_db $results_dir/6_detail_place.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
run_stage_scripts cts

# =============================================================================
# Clock unit
# =============================================================================

# Crossing of the central channels, between the four transform banks
set bank_boxes {}
foreach bank $centre_banks {
  set inst [$block findInst $bank.u_sram.u_macro]
  if {$inst eq "NULL"} {
    error "Clock tree: no macro $bank.u_sram.u_macro"
  }
  lappend bank_boxes [$inst getBBox]
}
lassign $bank_boxes t0 t1 t2 t3
set centre_x [expr {([$t0 xMax] + [$t1 xMin]) / 2}]
set centre_y [expr {([$t2 yMax] + [$t0 yMin]) / 2}]
puts [format "Clock unit: centre of the channels at %.2f %.2f um" \
  [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]

# Root cells in a short row across the crossing, in the order of the signal
set root_cells {}
foreach pattern $clock_unit_cells {
  set found [get_cells $pattern]
  if {[llength $found] != 1} {
    error "Clock tree: $pattern matches [llength $found] cells"
  }
  lappend root_cells [$block findInst [get_full_name $found]]
}
set row_width 0
foreach inst $root_cells {
  incr row_width [[$inst getMaster] getWidth]
}
set x [expr {$centre_x - $row_width / 2}]
foreach inst $root_cells {
  $inst setLocation $x $centre_y
  $inst setPlacementStatus PLACED
  incr x [[$inst getMaster] getWidth]
}

# Repair buffers between each divider flop and its clock buffer
# Repair at placement buffered these nets where the flops first stood, so the
# buffers would now lie far off the clock unit.
foreach pattern $divider_flops {
  set flop  [$block findInst [get_full_name [get_cells $pattern]]]
  set stray {}
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || [string match *.u_cell [$load getName]]
        || ![regexp {__(clk)?buf_} [[$load getMaster] getName]]} {
      continue
    }
    foreach next [[[$load findITerm X] getNet] getITerms] {
      if {[string match *_buffer.u_cell [[$next getInst] getName]]} {
        lappend stray [$load getName]
      }
    }
  }
  if {[llength $stray] > 0} {
    remove_buffers {*}$stray
    puts "Clock unit: removed [llength $stray] repair buffer(s) after [$flop getName]"
  }
}

# Clock gates beside the clock unit
# Each gate then starts its branch at the root, and its own delay is the only
# time that its registers wait beyond the ungated ones.
set gate_x [expr {$centre_x - $row_width / 2}]
set gate_y [expr {$centre_y + 2 * [[[lindex $root_cells 0] getMaster] getHeight]}]
foreach inst [$block getInsts] {
  if {[string match $clock_gate_master [[$inst getMaster] getName]]} {
    $inst setLocation $gate_x $gate_y
    $inst setPlacementStatus PLACED
    incr gate_x [[$inst getMaster] getWidth]
  }
}

# Taps on the divider outputs
# A divider flop's output also feeds its own hold loop for shift mode,
# through gates that placement left where the flop first stood. Those wires
# loaded the divided clock with 0.1 pF, and the flop then took 1.1 ns from
# clock to output at the slow corner, so a small buffer beside the flop
# takes every load but the clock buffer.
foreach pattern $divider_flops {
  set flop  [$block findInst [get_full_name [get_cells $pattern]]]
  set loads {}
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match *_buffer.u_cell [$load getName]]} {
      lappend loads [get_pins [$load getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  lassign [$flop getLocation] flop_x flop_y
  set tap [insert_buffer -buffer_cell $divider_tap_buffer -load_pins $loads \
    -location [list [expr {double($flop_x) / $dbu}] [expr {double($flop_y) / $dbu}]] \
    -buffer_name divider_tap -net_name divider_tap]
  set_dont_touch $tap
  puts "Clock unit: tap on [$flop getName] for [llength $loads] load(s)"
}

set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement

foreach inst $root_cells {
  lassign [$inst getLocation] x y
  puts [format "Clock unit: %-32s at %9.3f %9.3f" [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# =============================================================================
# Clock tree
# =============================================================================

# The tree is built by script from the core multiplexer down, because the
# tree builder padded every gated branch to the ungated one and built up to
# 13 levels of buffers. Each branch is a tree of inverters over median
# splits of its registers.

set db_units [expr {double($dbu)}]
set tree_cells {}
set tree_nets  {}
set tree_count 0

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc tree_cell {master name x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::db_units)}] [expr {round($y * $::db_units)}]
  $inst setPlacementStatus PLACED
  lappend ::tree_cells $inst
  return $inst
}

proc tree_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  lappend ::tree_nets $net
  return $net
}

# Cell after a net, its output on a new net, which it returns
proc drive {net master name x y} {
  set inst [tree_cell $master $name $x $y]
  [input_of $inst] connect $net
  set out [tree_net ${name}_net]
  [output_of $inst] connect $out
  return $out
}

proc cell_at {inst} {
  lassign [$inst getLocation] x y
  list [expr {$x / $::db_units}] [expr {$y / $::db_units}]
}

# Sinks as {iterm x y}, at the pin for macros
proc sink_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $iterm [expr {$x / $::db_units}] [expr {$y / $::db_units}]
}

proc extent {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
       [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc middle {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

# Index at which sorted sinks are cut: the widest gap within window of the
# median, else the median
proc cut_at {sorted axis window} {
  set count [llength $sorted]
  set cut [expr {$count / 2}]
  set widest -1.0
  set first [expr {max(1, int($count * (0.5 - $window)))}]
  set last  [expr {min($count - 1, int($count * (0.5 + $window)))}]
  for {set i $first} {$i <= $last} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return $cut
}

# Halves along the longer side
proc halves {sinks window} {
  lassign [extent $sinks] dx dy
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set cut [cut_at $sorted $axis $window]
  list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
}

# Groups of sinks after depth halvings
proc groups {sinks depth} {
  if {$depth == 0 || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set found {}
  foreach half [halves $sinks $::split_window] {
    lappend found {*}[groups $half [expr {$depth - 1}]]
  }
  return $found
}

# Leaf clusters within leaf_span and leaf_sinks, cut at the widest gap
proc clusters {sinks} {
  lassign [extent $sinks] dx dy
  if {[llength $sinks] < 2
      || ($dx + $dy <= $::leaf_span && [llength $sinks] <= $::leaf_sinks)} {
    return [list $sinks]
  }
  set found {}
  foreach half [halves $sinks 0.25] {
    lappend found {*}[clusters $half]
  }
  return $found
}

proc leaf_cell {kind sinks} {
  lassign [extent $sinks] dx dy
  set count [llength $sinks]
  set load [expr {1.8 * $count + 0.25 * ($dx + $dy) * (1 + $count / 8.0)}]
  set size [expr {$load > $::leaf_large_load ? 1 : 0}]
  switch -- $kind {
    leaf    { return [lindex $::leaf_inverters $size] }
    bufleaf { return [lindex $::leaf_buffers $size] }
    inv     { return $::tree_inverter }
    default { return $kind }
  }
}

# Levels below a group; returns the cells of the first level, whose inputs
# the caller connects. The first level stands at at_xy when given, and a
# cell below it parent_pull of the way from the middle of its part to its
# parent.
proc levels {sinks depths cells prefix level {at_xy {}} {parent_xy {}}} {
  set made {}
  if {[llength $depths] == 0} {
    foreach cluster [clusters $sinks] {
      lassign [middle $cluster] x y
      if {[llength $at_xy]} { lassign $at_xy x y }
      set inst [tree_cell [leaf_cell [lindex $cells 0] $cluster] ${prefix}_[incr ::tree_count] $x $y]
      set net [tree_net [$inst getName]_net]
      [output_of $inst] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend made $inst
      lappend ::tree_levels($prefix,$level) $inst
    }
    return $made
  }
  lassign [middle $sinks] x y
  if {[llength $parent_xy]} {
    lassign $parent_xy px py
    set x [expr {$x + $::parent_pull * ($px - $x)}]
    set y [expr {$y + $::parent_pull * ($py - $y)}]
  }
  if {[llength $at_xy]} { lassign $at_xy x y }
  set inst [tree_cell [leaf_cell [lindex $cells 0] $sinks] ${prefix}_[incr ::tree_count] $x $y]
  set net [tree_net [$inst getName]_net]
  [output_of $inst] connect $net
  lappend ::tree_levels($prefix,$level) $inst
  foreach group [groups $sinks [lindex $depths 0]] {
    foreach child [levels $group [lrange $depths 1 end] [lrange $cells 1 end] $prefix [expr {$level + 1}] {} [list $x $y]] {
      [input_of $child] connect $net
    }
  }
  return [list $inst]
}

# Each cell below the first level takes the nearest cell of the level above
# as its parent, up to 1.5 times the mean fanout. Median splits leave a few
# registers in a group whose middle lies far from them. A fan keeps its
# parts, since all its first cells stand at the driver.
proc nearest_parents {prefix} {
  for {set level 2} {[info exists ::tree_levels($prefix,$level)]} {incr level} {
    set parents  $::tree_levels($prefix,[expr {$level - 1}])
    set children $::tree_levels($prefix,$level)
    set limit [expr {int(ceil(1.5 * [llength $children] / double([llength $parents])))}]
    foreach parent $parents {
      set fanout($parent) 0
    }
    foreach child $children {
      lassign [cell_at $child] cx cy
      set ranked {}
      foreach parent $parents {
        lassign [cell_at $parent] px py
        lappend ranked [list [expr {abs($px - $cx) + abs($py - $cy)}] $parent]
      }
      foreach entry [lsort -real -index 0 $ranked] {
        set parent [lindex $entry 1]
        if {$fanout($parent) < $limit} { break }
      }
      incr fanout($parent)
      set net [[output_of $parent] getNet]
      if {[[input_of $child] getNet] ne $net} {
        [input_of $child] disconnect
        [input_of $child] connect $net
      }
    }
    array unset fanout
  }
}

proc branch {name driver_net driver_xy sink_iterms} {
  set spec [dict get $::clock_branches $name]
  set cells  [dict get $spec cells]
  set depths [dict get $spec depths]
  set inverters 0
  set kinds $cells
  if {[dict exists $spec pad]} {
    lappend kinds [dict get $spec pad]
  }
  foreach kind $kinds {
    if {$kind in {inv leaf} || [string match *clkinv* $kind]} { incr inverters }
  }
  if {$inverters % 2} {
    error "Clock tree: branch $name has an odd number of inverters"
  }
  set prefix ct_[string map {. _} $name]
  set net $driver_net
  if {[dict exists $spec pad]} {
    set net [drive $net [dict get $spec pad] ${prefix}_pad {*}$driver_xy]
  }
  set sinks [lmap iterm $sink_iterms {sink_of $iterm}]
  switch -- [dict get $spec start] {
    root {
      set net [drive $net [leaf_cell [lindex $cells 0] $sinks] ${prefix}_root {*}$driver_xy]
      set firsts [levels $sinks $depths [lrange $cells 1 end] $prefix 1]
    }
    top {
      set firsts [levels $sinks $depths $cells $prefix 1 $driver_xy]
    }
    fan {
      set firsts {}
      foreach group [groups $sinks [lindex $depths 0]] {
        lappend firsts {*}[levels $group [lrange $depths 1 end] $cells $prefix 1 $driver_xy]
      }
    }
  }
  foreach inst $firsts {
    [input_of $inst] connect $net
  }
  if {[dict get $spec start] ne "fan"} {
    nearest_parents $prefix
  }
}

# Shares the loads of a cell with a copy beside it
proc split_cell {inst} {
  set net [[output_of $inst] getNet]
  set loads [lmap iterm [loads_of $net] {sink_of $iterm}]
  if {[llength $loads] < 2} { return 0 }
  set moved [lindex [halves $loads 0.0] 1]
  set copy [tree_cell [[$inst getMaster] getName] [$inst getName]_s[incr ::tree_count] {*}[cell_at $inst]]
  [input_of $copy] connect [[input_of $inst] getNet]
  set copy_net [tree_net [$copy getName]_net]
  [output_of $copy] connect $copy_net
  foreach load $moved {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  return 1
}

# The wrapper cells and macros are dont_touch from placement on. The tree
# resizes the divider cells and moves macro clock pins, and marks them again
# once it stands.
unset_dont_touch [get_cells {*.u_cell* *.u_macro}]

# Divider sizes
# A divider flop of the smallest drive took 0.8 ns from clock to output at
# the slow corner, against 1.1 ns planned for flop, buffer and multiplexer.
foreach pattern $divider_flops {
  replace_cell [get_cells $pattern] $divider_flop_cell
}
foreach buffer {u_clocks.u_mem_buffer.u_cell u_clocks.u_io_buffer.u_cell} {
  replace_cell [get_cells $buffer] $divider_buffer_cell
}

# Trunk
# The divider flops share the last trunk net with the core multiplexer, so
# that the divided clocks skip it.
set core_mux [$block findInst [dict get $clock_roots core]]
set root_net [[output_of $core_mux] getNet]
set core_func [$block findInst [string map {.u_cell .u_cell_func} [dict get $clock_roots core]]]
set trunk_loads [list [$core_func findITerm A]]
foreach pattern $divider_flops {
  lappend trunk_loads [[$block findInst [get_full_name [get_cells $pattern]]] findITerm CLK]
}
foreach iterm $trunk_loads {
  $iterm disconnect
}
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set core_box [$block getCoreArea]
set pin_x [expr {min([$pin_box xMin], [$core_box xMax]) / $db_units - 6.0}]
set pin_y [expr {min([$pin_box yMin], [$core_box yMax]) / $db_units - 13.0}]
set net [drive [$block findNet clk_core] $trunk_inverter trunk_0 $pin_x $pin_y]
set net [drive $net $trunk_inverter trunk_1 {*}$trunk_midpoint]
foreach iterm $trunk_loads {
  $iterm connect $net
}

# Branches
set ungated {}
set gates {}
foreach iterm [loads_of $root_net] {
  set inst [$iterm getInst]
  if {[string match $clock_gate_master [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend ungated $iterm
  }
}
branch ungated $root_net [cell_at $core_mux] $ungated
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  branch [string range [$gate getName] 0 end-7] $net [cell_at $gate] [loads_of $net]
}
foreach root {mem io} {
  set mux [$block findInst [dict get $clock_roots $root]]
  set net [[output_of $mux] getNet]
  branch $root $net [cell_at $mux] [loads_of $net]
}

# Heavy nets shared
# Cells at the clk_mem multiplexer share too. Each first cell of the
# clk_mem fan drove up to three far leaves at 0.80 ns of slew after
# extraction, and a copy adds one clkbuf_16 input to the multiplexer.
set_propagated_clock [all_clocks]
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set shared 0
  foreach inst [lrange $tree_cells 2 end] {
    set parent [[[input_of $inst] getNet] getFirstOutput]
    if {$parent eq "NULL" || !([string match ct_* [[$parent getInst] getName]] || [[$parent getInst] getName] eq [dict get $clock_roots mem])
        || ([string match *_pad* [[$parent getInst] getName]]
            && ![string match *clkinv* [[[$parent getInst] getMaster] getName]])
        || [string match *_pad* [$inst getName]]} {
      continue
    }
    if {[string match *_pad [[$parent getInst] getName]]
        && [llength [loads_of [$parent getNet]]] >= $pad_fanout_limit} {
      continue
    }
    set output [get_pins [$inst getName]/[[[output_of $inst] getMTerm] getName]]
    if {[get_property $output slew_max_rise] > $split_slew} {
      incr shared [split_cell $inst]
    }
  }
  puts "Clock tree: round $round shared the loads of $shared cells"
}

# Early leaves delayed
# A leaf whose registers are all earlier than the latest of their clock by
# more than the branch's balance window gets the smallest delay cell that
# brings it inside the window, or the largest that keeps it clock_pad_gap
# below that latest.
# Padding only up to the window leaves room for the difference between the
# placement estimate and the routed tree, which made padded leaves the
# latest of their clock when they were padded up to the latest.
estimate_parasitics -placement
set domain_leaves {}
set domain_latest {}
dict for {name spec} $clock_branches {
  if {![dict exists $spec balance]} continue
  set domain [expr {$name in {mem io} ? $name : "core"}]
  set prefix ct_[string map {. _} $name]
  foreach inst $tree_cells {
    if {![string match ${prefix}_* [$inst getName]]} continue
    set arrivals {}
    foreach iterm [loads_of [[output_of $inst] getNet]] {
      if {[string match ct_* [[$iterm getInst] getName]]} {
        set arrivals {}
        break
      }
      lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
    if {[llength $arrivals] == 0} continue
    set leaf_latest [tcl::mathfunc::max {*}$arrivals]
    dict lappend domain_leaves $domain [list $inst $leaf_latest [dict get $spec balance]]
    if {![dict exists $domain_latest $domain] || $leaf_latest > [dict get $domain_latest $domain]} {
      dict set domain_latest $domain $leaf_latest
    }
  }
}

set pads {}
dict for {domain leaves} $domain_leaves {
  set latest  [dict get $domain_latest $domain]
  set delayed 0
  foreach leaf $leaves {
    lassign $leaf inst leaf_latest window
    set deficit [expr {$latest - $window - $leaf_latest}]
    set ceiling [expr {$latest - $clock_pad_gap - $leaf_latest}]
    if {$deficit <= 0} continue
    set chosen {}
    foreach {master delay} $delay_cells {
      if {$delay > $ceiling} break
      set chosen $master
      if {$delay >= $deficit} break
    }
    if {$chosen eq ""} continue
    set cell [tree_cell $chosen [$inst getName]_d[incr tree_count] {*}[cell_at $inst]]
    set input [input_of $inst]
    set net [$input getNet]
    $input disconnect
    [input_of $cell] connect $net
    set delay_net [tree_net [$cell getName]_net]
    [output_of $cell] connect $delay_net
    $input connect $delay_net
    lappend pads [list $cell $inst [expr {$latest - $clock_pad_gap}]]
    incr delayed
  }
  puts [format "Clock tree: %s latest %.3f ns, %d leaves delayed" $domain $latest $delayed]
}

# Padded leaves checked
# A delay cell is slower than its entry above when its input slew is high,
# and such a pad made its leaf the latest of clk_core after routing. A pad
# whose leaf now ends later than clock_pad_gap below the latest is taken out.
estimate_parasitics -placement
set removed 0
foreach pad $pads {
  lassign $pad cell inst limit
  set arrivals {}
  foreach iterm [loads_of [[output_of $inst] getNet]] {
    lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  }
  if {[tcl::mathfunc::max {*}$arrivals] <= $limit} continue
  set pad_net  [[output_of $cell] getNet]
  set tree_net [[input_of $cell] getNet]
  set input [input_of $inst]
  $input disconnect
  $input connect $tree_net
  set tree_cells [lsearch -all -inline -not -exact $tree_cells $cell]
  set tree_nets  [lsearch -all -inline -not -exact $tree_nets $pad_net]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $pad_net
  incr removed
}
puts "Clock tree: $removed of [llength $pads] pads taken out"

global_connect
detailed_placement

# Upper nets on the clock layers
foreach net $tree_nets {
  set upper 1
  foreach iterm [loads_of $net] {
    if {![string match ct_* [[$iterm getInst] getName]] && ![string match trunk_* [[$iterm getInst] getName]]
        && [[$iterm getInst] getName] ne [$core_func getName]} {
      set upper 0
      break
    }
  }
  if {$upper} {
    set_net_routing -layers $clock_layers [get_nets [$net getName]]
  }
}

set_dont_touch [get_cells {*.u_cell* *.u_macro}]
foreach inst $tree_cells {
  set_dont_touch [get_cells [$inst getName]]
}

# Multiplexer outputs kept from repair
# Repair at global routing put a clkbuf_16 on the clk_mem multiplexer's
# output net, from the estimated slew of the NAND pair, and that branch then
# reached 0.61 ns of skew.
foreach root [dict keys $clock_roots] {
  set_dont_touch [get_nets [[[output_of [$block findInst [dict get $clock_roots $root]]] getNet] getName]]
}
puts "Clock tree: [llength $tree_cells] cells"

# Shift-mode delay into the divided trees
# In shift mode scan_clk enters the clk_mem and clk_io trees at their own
# multiplexers and skips the divider path, so their registers were clocked
# 1.3 ns ahead of the mean scan_clk register. A delay cell on each scan_clk
# input brings them back within the port skew limit. It is outside the
# functional clock paths.
foreach root {mem io} {
  set mux [string map {.u_cell .u_cell_test} [dict get $clock_roots $root]]
  lassign [[$block findInst $mux] getLocation] mux_x mux_y
  unset_dont_touch [get_cells $mux]
  set delay [insert_buffer -buffer_cell $scan_delay_cell -load_pins [get_pins $mux/A] \
    -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu - 2.72}]] \
    -buffer_name scan_delay -net_name scan_delay]
  set_dont_touch [get_cells $mux]
  set_dont_touch $delay
}
detailed_placement

# Trunk
# The nets from the clk_core pin to the core multiplexer reach no register
# but the divider flops, so they route on the clock layers, here at double
# width and spacing.
create_ndr -name $trunk_rule \
  -width   [list [string map {- :} $clock_layers] *2] \
  -spacing [list [string map {- :} $clock_layers] *2]

set trunk_net [$block findNet clk_core]
set trunk_cells {}
while {1} {
  assign_ndr -ndr $trunk_rule -net [$trunk_net getName]
  set_net_routing -layers $clock_layers [get_nets [$trunk_net getName]]
  set loads {}
  foreach iterm [$trunk_net getITerms] {
    if {[$iterm isInputSignal] && $iterm ni $trunk_loads} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > 1} {
    error "Clock tree: trunk net [$trunk_net getName] has [llength $loads] loads"
  }
  if {[llength $loads] == 0} {
    break
  }
  set load [[lindex $loads 0] getInst]
  lappend trunk_cells $load
  set trunk_net [[output_of $load] getNet]
}
puts "Clock tree: trunk of [llength $trunk_cells] cells"
foreach inst $trunk_cells {
  lassign [$inst getLocation] x y
  puts [format "Clock tree: trunk %-24s %-28s at %9.3f %9.3f" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# =============================================================================
# Timing repair
# =============================================================================

# Port budgets follow the tree once it is built. Repair reads the flow
# constraints, which time func and shift together.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# Port buffers
# Every input that switches meets a buffer first. Repair had taken away those
# of the packet inputs, so they are put in here and kept. They come after the
# tree, which they would otherwise move. clk_core has its tree.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getIoType] ne "INPUT"
      || [$bterm getName] eq "clk_core"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {__(clk)?buf_} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set pin_box  [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu}]]
  set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
    -location $location -buffer_name port_buffer -net_name port_buffer]
  set_dont_touch $buffer
  incr port_buffers
}
puts "Port buffers: $port_buffers ports"

# SRAM input buffers
# The SRAM view is characterised for input slews up to 0.04 ns, and its
# data, address, mask and select pins saw up to 0.51 ns at the slow corner,
# far outside its tables. A buffer beside each pin drives it over a short
# wire, which brought the worst of them to 0.18 ns. Pins on a tie cell are
# constant and keep it.
set sram_buffers 0
foreach macro [get_cells -filter "ref_name == $sram_master"] {
  set inst [$block findInst [get_full_name $macro]]
  unset_dont_touch $macro
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]
        || [[$iterm getMTerm] getName] in {clk0 clk1}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $tie_master} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set buffer [insert_buffer -buffer_cell $sram_pin_buffer \
      -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_buffer -net_name sram_buffer]
    set_dont_touch $buffer
    incr sram_buffers

    # A buffer at a pin inside the port-side region joins its group, since
    # the placer keeps every other cell out of the region and put S0's
    # buffers 450 um from their pins
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          foreach group [$region getGroups] {
            $group addInst [$block findInst [get_full_name $buffer]]
          }
        }
      }
    }
  }
  set_dont_touch $macro
}
puts "SRAM buffers: $sram_buffers pins"

run_stage_scripts cts_repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement -verbose

# =============================================================================
# Reports
# =============================================================================

file mkdir $reports_dir
estimate_parasitics -placement

report_cts -out_file $reports_dir/cts.rpt
foreach corner [list $slow_corner $fast_corner] {
  report_clock_latency -scenes $corner >  $reports_dir/cts_latency_$corner.rpt
  report_clock_skew    -scenes $corner >> $reports_dir/cts_latency_$corner.rpt
}
report_checks -path_delay max -scenes $slow_corner -group_path_count 10 \
  -fields {slew capacitance fanout} > $reports_dir/cts_setup.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 10 \
  -fields {slew capacitance fanout} > $reports_dir/cts_hold.rpt

report_checks -path_delay max -scenes $slow_corner -format slack_only >  $reports_dir/cts_summary.rpt
report_checks -path_delay min -scenes $slow_corner -format slack_only >> $reports_dir/cts_summary.rpt
report_checks -path_delay min -scenes $fast_corner -format slack_only >> $reports_dir/cts_summary.rpt
report_design_area
report_wns -max
report_tns -max
report_wns -min
report_tns -min
run_stage_scripts cts_report

# =============================================================================
# Results
# =============================================================================

write_db  $results_dir/7_cts.odb
write_def $results_dir/7_cts.def
