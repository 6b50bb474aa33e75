# =============================================================================
# crossing_report.tcl
# Paths between the functional clocks at one corner
# =============================================================================

# crossing_report.py runs this in a session of its own for each corner, with
# the database, parasitics, libraries and constraints that sign-off timed.

set corner     $::env(CROSSING_CORNER)
set exceptions $::env(CROSSING_EXCEPTIONS)
set requests   $::env(CROSSING_REQUESTS)
set spef_file  $::env(CROSSING_SPEF)

puts "CROSSING BEGIN $corner $exceptions"

# =============================================================================
# Database and parasitics
# =============================================================================

foreach lib_file $::env(CROSSING_LIBS) {
  read_liberty $lib_file
}
read_db $::env(CROSSING_ODB)

# The port budgets of the SDC count from the mean clock arrival, so the SPEF
# is read before the SDC. It is read again after it, because a set_load that
# follows an arrival query does not reach the nets until then.
read_spef $spef_file

# =============================================================================
# Constraints
# =============================================================================

# With exceptions ignored, every path exception and clock group is dropped,
# so that a crossing cut by one of them still shows its paths.
if {$exceptions eq "ignore"} {
  foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups} {
    if {[info commands ::$command] ne ""} {
      rename ::$command {}
    }
    proc ::$command {args} [list puts "CROSSING IGNORED $command"]
  }
}

set ::clock_tree_built 1
foreach {name value} $::env(CROSSING_VARS) {
  set ::$name $value
  set ::env($name) $value
}
foreach sdc_file $::env(CROSSING_SDC) {
  source $sdc_file
}

foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

read_spef $spef_file

# =============================================================================
# Worst slack of the session
# =============================================================================

set_cmd_units -time ns -capacitance fF

foreach side {max min} {
  puts "CROSSING WORST $side [format %.6f [worst_slack -$side]]"
}

# =============================================================================
# Pairs
# =============================================================================

proc touches_port {path_end} {
  expr {[[$path_end pin] is_top_level_port] || [[get_property $path_end startpoint] is_top_level_port]}
}

set report_options {-format full_clock_expanded -fields {slew cap fanout} -digits 4}

# Each request is {launch capture side action}. count gives the number of
# endpoints alone, report adds the worst path, and internal adds the worst
# path between cells inside the block where the worst path meets a port.
foreach request $requests {
  lassign $request launch capture side action
  set path_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
    -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
  puts "CROSSING ENDPOINTS $launch $capture $side all [llength $path_ends]"
  if {[llength $path_ends] == 0 || $action eq "count"} {
    continue
  }

  # Path ends live only until the next search, so they are read first.
  set at_port [touches_port [lindex $path_ends 0]]
  if {$action eq "report"} {
    puts "CROSSING PATH $launch $capture $side all"
    report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side {*}$report_options
  }
  if {!$at_port} {
    continue
  }

  # Starting from the launch clock's cells leaves input ports out, and each
  # output port is an endpoint of its own, so no inside path is hidden.
  set launch_cells [all_registers -clock $launch]
  set inside_ends {}
  foreach path_end [find_timing_paths -from $launch_cells -to [get_clocks $capture] \
                      -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack] {
    if {![[$path_end pin] is_top_level_port]} {
      lappend inside_ends $path_end
    }
  }
  puts "CROSSING ENDPOINTS $launch $capture $side internal [llength $inside_ends]"
  if {[llength $inside_ends] > 0} {
    set end_pin [get_pins [get_full_name [[lindex $inside_ends 0] pin]]]
    puts "CROSSING PATH $launch $capture $side internal"
    report_checks -from $launch_cells -to $end_pin -path_delay $side {*}$report_options
  }
}

puts "CROSSING END"
