# =============================================================================
# scan_swap.tcl
# Flops replaced by their scan twins
# =============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_db $results_dir/2_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# =============================================================================
# Scan enable and tie
# =============================================================================

set scan_en_term [$block findBTerm scan_en]
set scan_en_net  [$scan_en_term getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en_net
}

# SCD is tied low until the chains are stitched after global placement
set tie_inst [odb::dbInst_create $block [$db findMaster $tie_master] scan_tie]
set tie_net  [odb::dbNet_create $block scan_tie_low]
[$tie_inst findITerm LO] connect $tie_net

# =============================================================================
# Swap
# =============================================================================

# Boundary latches toward clk_mem and clk_io stay out of the chains: they are
# transparent while scan_clk is low and hold no state of their own
proc boundary_latch {name} {
  global boundary_latch_patterns
  foreach pattern $boundary_latch_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The divider flops take clk_core ahead of the core multiplexer, so scan_clk
# never reaches them
proc divider_flop {name} {
  global divider_flops
  foreach pattern $divider_flops {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[divider_flop [$inst getName]]} {
    continue
  }
  if {![dict exists $scan_map $master_name]} {
    if {[boundary_latch [$inst getName]]} {
      continue
    }
    if {[regexp {__(e?df|dl[xr])} $master_name]} {
      error "Scan swap: [$inst getName] ($master_name) has no scan twin"
    }
    continue
  }

  # Signal pins of the old flop
  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_map $master_name]] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  [$scan_inst findITerm SCD] connect $tie_net
  incr swapped
}

global_connect

# Clock gates hold their test enable on scan_en from the RTL, through any
# buffers or inverter pairs that synthesis put on it
proc source_port {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {__(clk)?(buf|inv)_} [[$driver getMaster] getName] -> clock kind]} {
      break
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

set gates 0
set loose {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    incr gates
    lassign [source_port [[$inst findITerm SCE] getNet]] port inversions
    if {$port ne "scan_en" || $inversions % 2 != 0} {
      lappend loose [$inst getName]
    }
  }
}
if {[llength $loose] > 0} {
  error "Scan swap: clock gates without scan_en on SCE: [lrange $loose 0 9]"
}

puts "Scan swap: $swapped flops replaced, $gates clock gates on scan_en"

write_db  $results_dir/3_scan_swap.odb
write_def $results_dir/3_scan_swap.def
