# =============================================================================
# handoff.tcl
# Hand-off layout views and standalone constraints
# =============================================================================

source flow/settings.tcl
set_thread_count $thread_count

set handoff_dir $::env(HANDOFF_DIR)
set work_dir    $handoff_dir/work
set corners     $::env(HANDOFF_CORNERS)

read_db $results_dir/final.odb

# =============================================================================
# Layout views
# =============================================================================

# Every layer that the block uses is closed over the whole die, the PLL
# keep-out included, so the top reaches the block only at its pins
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef

write_verilog -remove_cells [concat $filler_masters $tap_master] $handoff_dir/$design_name.v

file copy -force $results_dir/final.gds $handoff_dir/$design_name.gds

# =============================================================================
# Reference registers
# =============================================================================

# Largest distance (ns) of a reference register from the mean arrival of its
# clock at any corner
set reference_tolerance 0.010

# The register nearest the mean arrival at every corner, from the arrivals
# that each corner's own session measured
proc choose_reference {clock_name arrivals_by_corner} {
  set corners [dict keys $arrivals_by_corner]
  set first [dict get $arrivals_by_corner [lindex $corners 0] $clock_name latencies]
  set ranked {}
  foreach pin [lsort [dict keys $first]] {
    set worst 0.0
    foreach corner $corners {
      set arrivals [dict get $arrivals_by_corner $corner $clock_name]
      if {![dict exists $arrivals latencies $pin]} {
        set worst Inf
        break
      }
      set offset [expr {abs([dict get $arrivals latencies $pin] - [dict get $arrivals mean])}]
      set worst [expr {max($worst, $offset)}]
    }
    lappend ranked [list $worst $pin]
  }
  if {![llength $ranked]} {
    error "handoff: $clock_name has no register at [lindex $corners 0]"
  }
  return [lindex [lsort -real -index 0 $ranked] 0]
}

# =============================================================================
# Constraints
# =============================================================================

set modes [list func $func_sdc shift $::env(SHIFT_SDC)]

foreach {mode source_sdc} $modes {
  set arrivals_by_corner {}
  foreach corner $corners {
    set arrival_file $work_dir/arrivals.$mode.$corner.tcl
    if {![file exists $arrival_file]} {
      error "handoff: $arrival_file is missing, run scripts/handoff_corner.tcl for $mode at $corner first"
    }
    set channel [open $arrival_file]
    dict set arrivals_by_corner $corner [read $channel]
    close $channel
  }

  # Reference pin of each budget clock, with its offsets
  set budget_clocks [dict keys [dict get $arrivals_by_corner [lindex $corners 0]]]
  set references {}
  set pin_table [list [format "#   %-9s %s" clock "reference pin"]]
  foreach clock_name $budget_clocks {
    foreach corner $corners {
      if {![dict exists $arrivals_by_corner $corner $clock_name]} {
        error "handoff: $clock_name has no arrivals for $mode at $corner"
      }
    }
    lassign [choose_reference $clock_name $arrivals_by_corner] worst pin
    if {$worst > $reference_tolerance} {
      error [format "handoff: no %s register lies within %.3f ns of the mean arrival at every corner (best %s, %.4f ns)" \
        $clock_name $reference_tolerance $pin $worst]
    }
    dict set references $clock_name $pin
    lappend pin_table [format "#   %-9s %s" $clock_name $pin]
    puts [format "Hand-off: %-5s %-9s reference %s, at most %.4f ns from the mean" $mode $clock_name $pin $worst]
  }
  set table [concat $pin_table [list "#" [format "#   %-9s %-14s %10s %12s" clock corner "mean (ns)" "offset (ns)"]]]
  set spread 0.0
  foreach clock_name $budget_clocks {
    set pin [dict get $references $clock_name]
    set means {}
    foreach corner $corners {
      set arrivals [dict get $arrivals_by_corner $corner $clock_name]
      set mean [dict get $arrivals mean]
      set offset [expr {[dict get $arrivals latencies $pin] - $mean}]
      lappend means $mean
      lappend table [format "#   %-9s %-14s %10.3f %+12.4f" $clock_name $corner $mean $offset]
    }
    if {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means] > $spread} {
      set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
      set spread_clock $clock_name
    }
  }

  set channel [open $source_sdc]
  set source_lines [split [string trimright [read $channel] \n] \n]
  close $channel

  # Banner
  lassign $source_lines ruler file_line title_line closing_ruler
  if {![regexp {^# =+$} $ruler] || $closing_ruler ne $ruler || ![regexp {^# (.+)$} $title_line -> title]} {
    error "handoff: $source_sdc does not start with the ruled banner"
  }
  set title "Hand-off [string tolower [string index $title 0]][string range $title 1 end]"
  set lines [list $ruler $file_line "# $title" $ruler ""]
  lappend lines "# Generated by scripts/handoff.tcl from $source_sdc"
  lappend lines "# and the routed layout. Regenerate it with make handoff rather than edit it."

  # Budgets
  # Each source line of the helper becomes the note below, and each clock's
  # arrival words become the option words of its reference pin.
  set reference ""
  set drop_blank 0
  foreach line [lrange $source_lines 4 end] {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
      lappend lines \
        "# Budgets against the mean clock arrival" \
        "# Each budget counts from the clock arrival at one named register clock" \
        "# pin. That register lies nearest the mean arrival of its clock at all" \
        "# three corners, from which the constraint file counts the budget. The" \
        "# arrival at the pin follows the corner and the parasitics that are read," \
        "# so this one file is read correctly at every corner on the routed netlist." \
        "# Plain numbers with the latency added would hold at one corner only, and" \
        [format "# be off at the others by up to the spread of the means below (%.2f ns" $spread] \
        "# for $spread_clock). The timing models have no inner pins, so a budget taken" \
        "# against the clock pin of a model counts from the mean arrival of its clock" \
        "# at that corner, which is added to an input delay and taken from an output" \
        "# delay. Arrivals count from the clock edge at the input of the port driver" \
        "# of the constraints." \
        "#" \
        {*}$table \
        "" \
        "# The trees are built, so the reference pins see their real arrival." \
        "set_propagated_clock \[all_clocks\]"
      continue
    }
    if {[regexp {^\s*set\s+outside\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> clock_name]} {
      if {![dict exists $references $clock_name]} {
        error "handoff: no arrivals of $clock_name were measured for $mode"
      }
      set reference "-clock $clock_name -reference_pin \[get_pins {[dict get $references $clock_name]}\]"
      set drop_blank 1
      continue
    }
    if {$drop_blank && $line eq ""} {
      set drop_blank 0
      continue
    }
    set drop_blank 0
    if {[string first {{*}$outside} $line] >= 0} {
      if {$reference eq ""} {
        error "handoff: $source_sdc uses \$outside before any at_mean_arrival: $line"
      }
      set line [string map [list {{*}$outside} $reference] $line]
    }
    lappend lines $line
  }

  # Nothing of the helper may be left
  set text [join $lines \n]
  foreach pattern {at_mean_arrival mean_clock_arrival {\$outside} {^\s*source\s} {/opt/signoff}} {
    if {[regexp -line -- $pattern $text match]} {
      error "handoff: the $mode constraints still hold '$match' after the budgets were written out"
    }
  }

  set sdc_file $handoff_dir/$design_name.$mode.sdc
  set channel [open $sdc_file w]
  puts $channel $text
  close $channel
  puts "Hand-off: wrote $sdc_file"
}
