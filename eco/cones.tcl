# =============================================================================
# cones.tcl
# Revision B cones copied into the routed database
# =============================================================================

source flow/settings.tcl
set_thread_count $thread_count

source flow/corners.tcl
read_db $::env(BASE_RESULTS_DIR)/final.odb

source eco/procs.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# =============================================================================
# Names and nets
# =============================================================================

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "ECO cones: no instance $name in the database"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO cones: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc new_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [db_name $name]]
  }
  return $net
}

# The net of an existing cell's output, made if the pin was left open
proc output_net {inst pin} {
  set iterm [find_iterm $inst $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# A port as the logic sees it: behind its input buffer where it has one
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "ECO cones: no port $name"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] getName] eq $::port_buffer} {
      return [output_net $inst X]
    }
  }
  return $net
}

proc source_net {kind args} {
  switch -- $kind {
    net  { return [new_net [lindex $args 0]] }
    inst { return [output_net [find_inst [lindex $args 0]] [lindex $args 1]] }
    port { return [port_net [lindex $args 0]] }
    pin  { return [[find_iterm [find_inst [lindex $args 0]] [lindex $args 1]] getNet] }
    default { error "ECO cones: no source of kind $kind" }
  }
}

# =============================================================================
# Patch commands
# =============================================================================

set added_cells {}
# Inverter that enters a port chain which inverts after its branch point
set port_inverter sky130_fd_sc_hd__inv_2
set rewired_nets {}
set ported {}

# New registers are scan flops from the start; the latches have no twin
proc eco_register {name master} {
  if {[dict exists $::scan_map $master]} {
    set master [dict get $::scan_map $master]
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] [db_name $name]]
  lappend ::added_cells $inst
}

# The new cells are legalized among locked start cells, which keep no
# padding for them, so a gate of a master that needs npc.2 padding takes the
# next size, which has the same pins and function
set padded_swaps {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1}

proc eco_gate {name master} {
  if {[dict exists $::padded_swaps $master]} {
    set master [dict get $::padded_swaps $master]
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] [db_name $name]]
  lappend ::added_cells $inst
}

proc eco_output {name pin net_name} {
  set net [new_net $net_name]
  [find_iterm [find_inst $name] $pin] connect $net
  mark_changed $net
}

proc eco_input {name pin args} {
  set net [source_net {*}$args]
  [find_iterm [find_inst $name] $pin] connect $net
  mark_changed $net
}

# Clock pins go on the net of the cell at the root of their tree, from which
# the clock stage moves them onto leaves
proc eco_clock {name pin root} {
  set root_inst [find_inst $root]
  set net [output_net $root_inst [expr {[string match *sdlclkp* [[$root_inst getMaster] getName]] ? "GCLK" : "Y"}]]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [find_iterm [find_inst $name] $pin] connect $net
  $net setDoNotTouch $kept
  mark_changed $net
}

proc eco_rewire {name pin args} {
  set iterm [find_iterm [find_inst $name] $pin]
  set old [$iterm getNet]
  $iterm disconnect
  set net [source_net {*}$args]
  $iterm connect $net
  mark_changed $net
  if {$old ne "NULL"} {
    mark_changed $old
    lappend ::rewired_nets [$old getName]
  }
}

# A net that only antenna diodes load drives nothing
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::diode_master} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# The start's buffers and inverters ahead of the port stay. Walking back
# from the port, the first of them whose input net also feeds other loads
# (the register's own hold path, the next flop of its scan chain) takes the
# new cone in place of that net, so those loads keep the register's value.
# Where the port's own net feeds other loads too (the next flop of a scan
# chain, hung there by repair), the start's driver and those loads move to a
# net of their own, and the port's net, which keeps the port's name, is
# driven from the new cone by a buffer of the master that drove it.
proc eco_port {name args} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "ECO cones: no port $name"
  }
  set net [$bterm getNet]
  if {[net_loads $net] > 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "ECO cones: no driver of port $name"
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {__(buf|clkbuf)_\d+$} [$master getName]]} {
      error "ECO cones: port $name shares its net with other loads behind [$master getName] [[$driver getInst] getName]"
    }
    set others [expr {[net_loads $net] - 1}]
    set start_net [odb::dbNet_create $::block [db_name eco1_start_$name]]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $start_net
    }
    set new [source_net {*}$args]
    set buffer [odb::dbInst_create $::block $master [$new getName]_port]
    lappend ::added_cells $buffer
    [find_iterm $buffer A] connect $new
    [find_iterm $buffer X] connect $net
    mark_changed $new
    mark_changed $start_net
    mark_changed $net
    lappend ::ported $name
    puts "ECO cones: port $name driven through buffer [$buffer getName], its start net's driver and $others other loads moved to [$start_net getName]"
    return
  }
  set inverted 0
  set chain {}
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "ECO cones: no driver on the way back from port $name"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} {
      error "ECO cones: port $name reaches [$inst getName] through no buffer"
    }
    if {![regexp {__(buf|clkbuf|bufbuf|inv|clkinv|clkinvlp|bufinv)_\d+$} $master -> kind]} {
      error "ECO cones: $master [$inst getName] lies between port $name and its register"
    }
    if {[string match *inv* $kind]} {
      set inverted [expr {!$inverted}]
    }
    lappend chain [$inst getName]
    set iterm [find_iterm $inst A]
    set net [$iterm getNet]
    if {[net_loads $net] > 1 || [[[[$net getFirstOutput] getInst] getMaster] isSequential]} break
  }
  $iterm disconnect
  set new [source_net {*}$args]
  # Where the start's chain after the branch point inverts, the new cone
  # enters it through an inverter of its own, so the port keeps its value
  if {$inverted} {
    set inverter [odb::dbInst_create $::block [$::db findMaster $::port_inverter] [$new getName]_inv]
    lappend ::added_cells $inverter
    [find_iterm $inverter A] connect $new
    set new [odb::dbNet_create $::block [$new getName]_inverted]
    [find_iterm $inverter Y] connect $new
    mark_changed [[find_iterm $inverter A] getNet]
  }
  $iterm connect $new
  mark_changed $new
  mark_changed $net
  lappend ::ported $name
  set entered ""
  if {$inverted} {
    set entered ", entered through inverter [$inverter getName]"
  }
  puts "ECO cones: port $name from [lindex $chain end] on, through [join [lreverse $chain] {, }]$entered"
}

source $results_dir/cones_patch.tcl

# =============================================================================
# Dead gates
# =============================================================================

# From the nets that the rewired pins left, every cell whose outputs drive
# nothing is removed, with the diodes on its nets, and so on back
set removed {}
set pending $rewired_nets
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [net_loads $net] > 0} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential]} continue
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
      set live 1
    }
  }
  if {$live} continue

  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
    } else {
      lappend inputs [$pin_net getName]
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  foreach name $inputs {
    mark_changed [$block findNet $name]
  }
  odb::dbInst_destroy $inst
  foreach pin_net $outputs {
    foreach iterm [$pin_net getITerms] {
      set diode [$iterm getInst]
      if {[[$diode getMaster] getName] eq $diode_master} {
        lappend removed [list [$diode getName] $diode_master {*}[$diode getLocation]]
        odb::dbInst_destroy $diode
      }
    }
    odb::dbNet_destroy $pin_net
  }
  lappend pending {*}$inputs
}

# =============================================================================
# Start cells
# =============================================================================

# Every cell of the start keeps its master and place through the repairs of
# this ECO and of the base's ECO stage that runs after it, so that only the
# new cells and the buffers that repair adds can move
set added_names [dict create]
foreach inst $added_cells {
  dict set added_names [$inst getName] 1
}
set kept 0
foreach inst [$block getInsts] {
  if {[dict exists $added_names [$inst getName]]} continue
  $inst setDoNotTouch 1
  incr kept
}

# =============================================================================
# Report and results
# =============================================================================

file mkdir $reports_dir
set channel [open $results_dir/cones_removed.txt w]
foreach cell $removed {
  puts $channel [join $cell " "]
}
close $channel

# Start registers whose every load the copied cones took over
set unloaded 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [dict exists $added_names [$inst getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr loads [net_loads [$iterm getNet]]
    }
  }
  if {$loads == 0} {
    incr unloaded
  }
}
puts "ECO cones: $unloaded start registers left without a load"

set rewired [llength $rewired_nets]
puts "ECO cones: [llength $added_cells] cells added, $rewired register pins and [llength $ported] port buffers rewired, [llength $removed] cells removed, $kept start cells held"

write_db $results_dir/e1_cones.odb
