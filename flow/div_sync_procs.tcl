# =============================================================================
# div_sync_procs.tcl
# Finding the div_sync route and next-state logic
# =============================================================================

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_after {inst} {
  set iterm [output_iterm $inst]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return {}
  }
  set found {}
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend found [$load getInst]
    }
  }
  return [lsort -unique $found]
}

proc is_register {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell eq "" || [get_property $cell is_sequential]}
}

# Last cell of the planned route
proc div_sync_route_end {} {
  set block [ord::get_db_block]
  set last NULL
  for {set stage 0} {[$block findInst div_sync_route_$stage] ne "NULL"} {incr stage} {
    set last [$block findInst div_sync_route_$stage]
  }
  if {$last eq "NULL"} {
    error "div_sync: no planned route"
  }
  return $last
}

# Gates between the route's end and the divider flops, within depth levels
proc div_sync_cone {depth} {
  set block    [ord::get_db_block]
  set dividers [lmap cell [get_cells $::divider_flops] { $block findInst [get_full_name $cell] }]

  set frontier [loads_after [div_sync_route_end]]
  set seen {}
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach inst $frontier {
      if {$inst in $dividers || $inst in $seen || [is_register $inst]} continue
      lappend seen $inst
      lappend next {*}[loads_after $inst]
    }
    set frontier [lsort -unique $next]
  }

  set cone {}
  set reached {}
  foreach inst $seen {
    set frontier [list $inst]
    for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
      set next {}
      foreach cell $frontier {
        foreach load [loads_after $cell] {
          if {$load in $dividers} {
            lappend reached $load
            if {$inst ni $cone} { lappend cone $inst }
          } elseif {![is_register $load]} {
            lappend next $load
          }
        }
      }
      set frontier [lsort -unique $next]
    }
  }
  if {[llength [lsort -unique $reached]] != [llength $dividers]} {
    error "div_sync: [llength [lsort -unique $reached]] of [llength $dividers] divider flops within $depth levels of the route"
  }
  return $cone
}
