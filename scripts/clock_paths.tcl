# =============================================================================
# clock_paths.tcl
# Stage delays of the latest clock path of each domain
# =============================================================================

# Run after the clock check, which writes the SPEF that this reads:
#   CHECK_DEF=build/psyllid_acq/final.def CHECK_CORNER=slow openroad -exit -no_init scripts/clock_paths.tcl

source flow/settings.tcl

set def_file    $::env(CHECK_DEF)
set corner_role $::env(CHECK_CORNER)
set spef_dir    [expr {[info exists ::env(CHECK_SPEF_DIR)] ? $::env(CHECK_SPEF_DIR) : $reports_dir}]
switch -- $corner_role {
  slow { set cell_lib $slow_lib }
  fast { set cell_lib $fast_lib }
  default { error "clock_paths: CHECK_CORNER must be slow or fast" }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib
read_liberty $sram_lib
read_def $def_file

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $spef_dir/check_clocks_$corner_role.spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Latest sink of each clock
# =============================================================================

set divider_names {}
foreach pattern $divider_flops {
  foreach cell [get_cells $pattern] {
    lappend divider_names [get_full_name $cell]
  }
}

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

proc latest_sink {clock_name} {
  set latest ""
  set latest_time -1
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] in $::divider_names} continue
    set time [arrival $pin]
    if {$time eq "" || $time eq "INF"} continue
    if {$time > $latest_time} {
      set latest_time $time
      set latest $pin
    }
  }
  return $latest
}

# =============================================================================
# Clock path to each latest sink
# =============================================================================

# The launch side of a path from the sink carries the late clock arrival.
# Its lines up to the sink's clock pin are the clock path, one line for each
# cell output (cell delay) and each cell input (wire delay).
foreach clock_name {clk_core clk_mem clk_io} {
  set sink [latest_sink $clock_name]
  with_output_to_variable text [list report_checks -path_delay max -from $sink \
    -format full_clock_expanded -fields {input_pin capacitance slew} -digits 3]
  set started 1

  # A macro clock pin starts no path here, and a latch starts its paths at
  # the edge that opens it, so the capture side of a hold check into the
  # cell gives the late arrival of the edge that the check measures
  if {![regexp {Startpoint} $text] || [get_property $sink lib_pin_name] ne "CLK"} {
    set macro [get_cells -of_objects $sink]
    with_output_to_variable text [list report_checks -path_delay min -to $macro \
      -format full_clock_expanded -fields {input_pin capacitance slew} -digits 3]
    set started 0
  }
  puts ""
  puts [format "%s: latest sink %s at %.3f ns" $clock_name [get_full_name $sink] [arrival $sink]]
  puts [format "  %-48s %-22s %7s %7s %7s %7s" pin cell load slew cell wire]
  set cell_sum 0.0
  set wire_sum 0.0
  foreach line [split $text "\n"] {
    if {!$started} {
      set started [regexp {data arrival time} $line]
      continue
    }
    if {![regexp {^\s*(\S+)?\s+(\S+)\s+(\S+)\s+(\S+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> cap slew incr at pin master]} {
      continue
    }
    if {$master eq "in"} {
      set cell_sum [expr {$cell_sum + $incr}]
      puts [format "  %-48s %-22s %7.3f %7.3f %7.3f %7s" $pin port $cap $slew $incr ""]
      continue
    }
    regsub {^sky130_fd_sc_hd__} $master {} master
    set direction [get_property [get_pins $pin] direction]
    if {$direction eq "input"} {
      set wire_sum [expr {$wire_sum + $incr}]
      puts [format "  %-48s %-22s %7s %7.3f %7s %7.3f" $pin $master "" $slew "" $incr]
    } else {
      set cell_sum [expr {$cell_sum + $incr}]
      puts [format "  %-48s %-22s %7.3f %7.3f %7.3f %7s" $pin $master $cap $slew $incr ""]
    }
    if {$pin eq [get_full_name $sink]} break
  }
  puts [format "  cells %.3f ns, wires %.3f ns" $cell_sum $wire_sum]
}
