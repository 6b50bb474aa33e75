# =============================================================================
# check_clocks.tcl
# Clock insertion delay and skew on the routed layout
# =============================================================================

# Run once for each corner, each in its own session:
#   CHECK_DEF=build/psyllid_acq/final.def CHECK_CORNER=slow openroad -exit -no_init scripts/check_clocks.tcl
# CHECK_LIMIT_SCALE scales every limit, so that a test can tighten them.

source flow/settings.tcl

set def_file    $::env(CHECK_DEF)
set corner_role $::env(CHECK_CORNER)
set limit_scale [expr {[info exists ::env(CHECK_LIMIT_SCALE)] ? $::env(CHECK_LIMIT_SCALE) : 1.0}]

# =============================================================================
# Limits
# =============================================================================

# Insertion delay from the clk_core pin and skew within each domain, in ns
set limits {
  clk_core {insertion 3.5 skew 0.6}
  clk_mem  {insertion 4.0 skew 0.6}
  clk_io   {insertion 4.0 skew 0.6}
}

# =============================================================================
# Design and corner
# =============================================================================

switch -- $corner_role {
  slow {
    set corner_name $slow_corner
    set cell_lib    $slow_lib
    set rc_rules    $slow_rc_rules
  }
  fast {
    set corner_name $fast_corner
    set cell_lib    $fast_lib
    set rc_rules    $fast_rc_rules
  }
  default {
    error "check_clocks: CHECK_CORNER must be slow or fast, not $corner_role"
  }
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

# The timer takes extracted parasitics only through a SPEF file. CHECK_SPEF
# names one to read in place of the extraction, such as sign-off's own.
file mkdir $reports_dir
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef_file $::env(CHECK_SPEF)
  if {![file isfile $spef_file] || [file size $spef_file] == 0} {
    puts "FAIL  $spef_file is missing or empty"
    exit 1
  }
} else {
  set spef_file $reports_dir/check_clocks_$corner_role.spef
  define_process_corner -ext_model_index 0 $rc_rules
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef_file
}
read_spef $spef_file

# =============================================================================
# Latencies
# =============================================================================

# Late arrival of the rising clock at every register and macro clock pin, by
# domain. The arrival of a divided clock counts from the clk_core pin through
# its divider. Divider flops generate the divided clocks and are left out.
set divider_names {}
foreach pattern $divider_flops {
  foreach cell [get_cells $pattern] {
    lappend divider_names [get_full_name $cell]
  }
}

set failures 0
set rows {}
set means {}
foreach {clock_name limit} $limits {
  set latencies {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {[lsearch -exact $divider_names [get_full_name [get_cells -of_objects $pin]]] >= 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    lappend latencies $arrival
  }
  if {[llength $latencies] == 0} {
    puts "FAIL  $clock_name has no clocked pins"
    incr failures
    continue
  }
  set earliest [tcl::mathfunc::min {*}$latencies]
  set latest   [tcl::mathfunc::max {*}$latencies]
  set mean     [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set skew     [expr {$latest - $earliest}]
  dict set means $clock_name $mean

  set insertion_limit [expr {[dict get $limit insertion] * $limit_scale}]
  set skew_limit      [expr {[dict get $limit skew] * $limit_scale}]
  set verdict PASS
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    incr failures
  }
  lappend rows [list $verdict $clock_name [llength $latencies] $earliest $mean $latest $insertion_limit $skew $skew_limit]
}

# =============================================================================
# Report
# =============================================================================

puts ""
puts "Clock check at $corner_name on $def_file and $spef_file"
puts [format "%-5s %-9s %6s %9s %9s %9s %9s %9s %9s" \
  "" clock sinks earliest mean latest limit skew limit]
foreach row $rows {
  puts [format "%-5s %-9s %6d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" {*}$row]
}

# At the slow corner the divided trees must start no earlier than the
# clk_core tree on the mean. At the fast corner the divider flop's delay is
# about that of the core multiplexer and clock gate, so the lag lies within a
# few tens of ps of zero either way (specification, section 9). The same-edge
# paths are timed for hold there, and the lag is reported, not judged.
foreach clock_name {clk_mem clk_io} {
  if {![dict exists $means $clock_name] || ![dict exists $means clk_core]} {
    continue
  }
  set lag [expr {[dict get $means $clock_name] - [dict get $means clk_core]}]
  if {$corner_role eq "fast"} {
    puts [format "NOTE  %-9s lags clk_core by %.3f ns on the mean" $clock_name $lag]
  } elseif {$lag < 0.0} {
    puts [format "FAIL  %-9s lags clk_core by %.3f ns on the mean" $clock_name $lag]
    incr failures
  } else {
    puts [format "PASS  %-9s lags clk_core by %.3f ns on the mean" $clock_name $lag]
  }
}

puts "Clock check: $failures failure(s) at $corner_name"
if {$failures > 0} {
  exit 1
}
