# =============================================================================
# chains.tcl
# Clock trees and scan chains of the routed database
# =============================================================================

# Sourced by the scan stages of the ECO levels, after the database and the
# flow's settings are read. Leaves the chains from scan_in to scan_out in
# chains, each a list of flops in shift order.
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
      if {![$iterm isInputSignal] || ![regexp {__(clk)?(buf|inv|bufinv|bufbuf)_} [[[$iterm getInst] getMaster] getName]]} continue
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
