# =============================================================================
# div_sync.tcl
# Planned div_sync route beside the clock trunk
# =============================================================================

# The divider flops take clk_core at the end of the trunk, 2.167 ns ahead of
# the mean arrival from which the div_sync budget counts, so the wire from
# the north pin to them gets a chain of buffers along the trunk's own way:
# from the pin to the trunk's midpoint, and from there to the crossing of
# the central channels where the clock unit stands. The chain is placed
# before repair and kept as it is, on met3 and met4 (the layout tool's
# options of the grade hold the layers).

source flow/div_sync_procs.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set pin_term [$block findBTerm div_sync]
if {$pin_term eq "NULL"} {
  error "div_sync route: no port div_sync"
}
set route_net [$pin_term getNet]
set pin_box   [[lindex [$pin_term getBPins] 0] getBBox]
set pin_x     [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set pin_y     [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]

# Crossing of the central channels, as the clock unit places it
set bank_boxes {}
foreach bank $centre_banks {
  lappend bank_boxes [[$block findInst $bank.u_sram.u_macro] getBBox]
}
lassign $bank_boxes t0 t1 t2 t3
set end_x [expr {double([$t0 xMax] + [$t1 xMin]) / 2 / $dbu}]
set end_y [expr {double([$t2 yMax] + [$t0 yMin]) / 2 / $dbu}]

# Way points
# West under the north edge to the channel east of the t1 bank, where the
# trunk's midpoint stands, south down that channel, then west along the
# central channel. The chain keeps div_sync_offset um off the trunk's line,
# so that its cells and wires stay clear of the trunk's.
lassign $trunk_midpoint mid_x mid_y
set points [list \
  [list $pin_x [expr {$pin_y - 10.0}]] \
  [list [expr {$mid_x - $div_sync_offset}] [expr {$end_y + $div_sync_offset}]] \
  [list [expr {$end_x + $div_sync_offset}] [expr {$end_y + $div_sync_offset}]]]

set length 0.0
foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
  set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set stages [expr {max(2, int(ceil($length / $div_sync_spacing)) + 1)}]

# Place of the stage at a share of the way, along each leg in x, then in y
proc way_point {points share} {
  set lengths {}
  set total 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend lengths $leg
    set total [expr {$total + $leg}]
  }
  set left [expr {$share * $total}]
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] leg $lengths {
    if {$left <= $leg || $to eq [lindex $points end]} {
      lassign $from x0 y0
      lassign $to x1 y1
      set dx [expr {abs($x1 - $x0)}]
      if {$left <= $dx} {
        return [list [expr {$x0 + ($x1 > $x0 ? $left : -$left)}] $y0]
      }
      set rest [expr {min($left - $dx, abs($y1 - $y0))}]
      return [list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]]
    }
    set left [expr {$left - $leg}]
  }
}

# Chain
# A buffer at the pin, then pairs of inverters, each after the one before it,
# the last taking over all of div_sync's loads, so that it drives the
# divider's next-state logic. At the slow corner a buffer took 0.25 ns a
# stage into 0.04 pF, an inverter about half of that. Each net takes its
# driver's name with _net, since nets named as an instance lost their
# parasitics in sign-off's check.
if {$stages % 2 == 0} {
  incr stages
}
set loads {}
foreach iterm [$route_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set chain_cells {}
set chain_nets  [list $route_net]
set net         $route_net
for {set stage 0} {$stage < $stages} {incr stage} {
  lassign [way_point $points [expr {double($stage) / ($stages - 1)}]] x y
  set master [expr {$stage == 0 ? $div_sync_first_cell : $div_sync_cell}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] div_sync_route_$stage]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] connect $net
  set net [odb::dbNet_create $block div_sync_route_${stage}_net]
  [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] connect $net
  lappend chain_cells $inst
  lappend chain_nets $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}

set chain_names [lmap inst $chain_cells { $inst getName }]
set net_names   [lmap net [lrange $chain_nets 0 end-1] { $net getName }]
set_dont_touch [get_cells $chain_names]
set_dont_touch [get_nets $net_names]
set div_sync_route_nets $net_names

puts [format "div_sync route: %d cells over %.0f um, from %.0f %.0f by %.0f %.0f to %.0f %.0f, %d loads" \
  $stages $length {*}[join $points] [llength $loads]]

# Divider flops and their next-state logic at the route's end
# The clock unit takes the divider flops to the crossing of the central
# channels before the tree is built. Their logic is moved there with them
# now, so that repair at placement sizes it for the wires it will have.
set moved 0
foreach inst [concat [lmap cell [get_cells $divider_flops] { $block findInst [get_full_name $cell] }] \
                     [div_sync_cone $div_sync_cone_depth]] {
  $inst setLocation [expr {round($end_x * $dbu)}] [expr {round(($end_y - 2 * $div_sync_offset) * $dbu)}]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "div_sync route: $moved divider flops and gates moved to the route's end"

# The divider outputs are kept free of repair buffers until the clock unit
# puts its taps on them. A buffer that repair had put between a divider
# flop and its clock buffer could not be taken out there, since the clock
# buffer is kept as instantiated, and it put 0.9 ns into clk_mem.
set divider_outputs [lmap cell [get_cells $divider_flops] { [[output_iterm [$block findInst [get_full_name $cell]]] getNet] getName }]
set_dont_touch [get_nets $divider_outputs]
