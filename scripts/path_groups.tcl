# =============================================================================
# path_groups.tcl
# Worst setup path of each path class at ss
# =============================================================================

# GROUPS_DEF=build/psyllid_acq_100mhz/placed.def GROUPS_REPORT=... \
#   [GROUPS_SPEF=sign-off's ss_100C_1v60.spef] openroad -exit -no_init scripts/path_groups.tcl
#
# Without a SPEF the wires are estimated from the placement. Before the
# clock tree the clocks are ideal, and the div_sync class is also projected
# onto the tree of run r16, whose divider flops take clk_core 2.167 ns ahead
# of the mean arrival that the port budget counts from.

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_def $::env(GROUPS_DEF)

set block [ord::get_db_block]
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match ct_* [$inst getName]]} {
    set tree_built 1
    break
  }
}

# The port budgets count from the clock arrivals that the constraints find
# when they are read, so the parasitics come first, as in sign-off
if {[info exists ::env(GROUPS_SPEF)]} {
  read_spef $::env(GROUPS_SPEF)
}
set ::clock_tree_built $tree_built
read_sdc $func_sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

if {[info exists ::env(GROUPS_SPEF)]} {
  read_spef $::env(GROUPS_SPEF)
  set wires "parasitics of [file tail $::env(GROUPS_SPEF)]"
} else {
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met4
  estimate_parasitics -placement
  set wires "placement estimate"
}
set clocks [expr {$tree_built ? "propagated clocks" : "ideal clocks"}]

# =============================================================================
# Path classes
# =============================================================================

set core_registers [all_registers -edge_triggered -clock clk_core]
set io_registers   [all_registers -edge_triggered -clock clk_io]
set port_latches   [get_cells u_port_boundary.*]
set memory_latches [get_cells {u_mem_*.u_boundary.* u_mem_*.masked.u_mask.*}]
set macros         [get_cells *.u_macro]
set dividers       [get_cells $divider_flops]

set groups [list \
  core_to_core    [list -from $core_registers -to $core_registers] \
  latch_to_io     [list -from $port_latches -to $io_registers] \
  io_to_latch     [list -from $io_registers -to $port_latches] \
  io_to_core      [list -from $io_registers -to $core_registers] \
  latch_to_macro  [list -from $memory_latches -to $macros] \
  macro_to_core   [list -from $macros -to $core_registers] \
  packet_in       [list -from [get_ports {in_valid in_data[*] in_last out_ready}]] \
  packet_out      [list -to [get_ports {in_ready out_valid out_data[*] out_last}]] \
  div_sync        [list -from [get_ports div_sync] -to $dividers]]

set report $::env(GROUPS_REPORT)
file delete $report
puts "Path groups: [file tail $::env(GROUPS_DEF)], $clocks, $wires, clk_core [get_property [get_clocks clk_core] period] ns"

foreach {group options} $groups {
  sta::with_output_to_variable text \
    [list report_checks -path_delay max -digits 3 -format full_clock_expanded {*}$options -fields {slew capacitance fanout}]
  set channel [open $report a]
  puts $channel "==== $group"
  puts $channel $text
  close $channel

  if {![regexp {Startpoint: (\S+).*?Endpoint: (\S+).*?(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> from to slack]} {
    error "path_groups: no $group path in the report"
  }
  set borrow ""
  if {[regexp {actual time borrow\s+(-?[0-9.]+)} $text -> borrowed]} {
    set borrow [format "  borrows %.3f" $borrowed]
  }
  if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+time given to startpoint} $text -> given]} {
    set borrow [format "  with %.3f borrowed" $given]
  }
  puts [format "Path groups: %-14s %7.3f ns  %s -> %s%s" $group $slack $from $to $borrow]

  # div_sync from its pin to the D input, and its slack on r16's tree
  if {$group eq "div_sync"} {
    set data_arrival ""
    regexp {(-?[0-9.]+)\s+data arrival time} $text -> data_arrival
    set pin_arrival ""
    regexp {(-?[0-9.]+)\s+\S\s+div_sync \(in\)} $text -> pin_arrival
    if {$data_arrival eq "" || $pin_arrival eq ""} {
      error "path_groups: no arrival at the pin or the D input in the div_sync report"
    }
    set wire [expr {$data_arrival - $pin_arrival}]
    puts [format "Path groups: div_sync pin to D %.3f ns" $wire]
    if {!$tree_built} {
      set period [get_property [get_clocks clk_core] period]
      set setup ""
      regexp {(-?[0-9.]+)\s+[-0-9.]+\s+library setup time} $text -> setup
      set uncertainty ""
      regexp {(-?[0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $text -> uncertainty
      if {$setup eq "" || $uncertainty eq ""} {
        error "path_groups: no setup time or uncertainty in the div_sync report"
      }
      set projected [expr {$period + 0.711 + $uncertainty - (2.878 + 5.0) - $wire + $setup}]
      puts [format "Path groups: div_sync on r16's tree %.3f ns (divider flops at 0.711 ns, mean arrival 2.878 ns)" $projected]
    }
  }
}
