# =============================================================================
# handoff_corner.tcl
# Hand-off parasitics check and clock arrivals of one corner
# =============================================================================

source flow/settings.tcl

set handoff_dir $::env(HANDOFF_DIR)
set work_dir    $handoff_dir/work
set corner      $::env(HANDOFF_CORNER)
set mode        $::env(HANDOFF_MODE)

set cell_lib [file join [file dirname $slow_lib] sky130_fd_sc_hd__$corner.lib]

switch -- $mode {
  func    { set mode_sdc $func_sdc }
  shift   { set mode_sdc $::env(SHIFT_SDC) }
  default { error "handoff: mode must be func or shift, not $mode" }
}

set spef_file  $handoff_dir/$design_name.$corner.spef

# Budgets from the reference registers, as sign-off reads them, or from the
# mean arrival that an earlier session measured, as the timing models take
# them
set budgets [expr {[info exists ::env(HANDOFF_BUDGETS)] ? $::env(HANDOFF_BUDGETS) : "reference"}]
if {$budgets ni {reference mean}} {
  error "handoff: HANDOFF_BUDGETS must be reference or mean, not $budgets"
}
set tag [expr {$budgets eq "mean" ? "$mode.$corner.mean" : "$mode.$corner"}]

file mkdir $work_dir
set source_channel [open $mode_sdc]
set source_lines [split [read $source_channel] \n]
close $source_channel

# Clock uncertainties and divisors of the source file
set uncertainties {}
foreach line $source_lines {
  if {[regexp {^\s*set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)\s+\[get_clocks\s+(\S+)\]} $line -> side value clock_name]} {
    dict set uncertainties $clock_name $side $value
  }
}
set sdc_text [string map [list "\\\n" " "] [join $source_lines \n]]
set divisors {}
foreach command [split $sdc_text \n] {
  if {[regexp {^\s*create_clock\s.*-name\s+clk_core\s.*-period\s+([0-9.]+)} $command -> core_period]} {
    continue
  }
  if {[regexp {^\s*create_generated_clock\s.*-name\s+(\S+)\s.*-divide_by\s+(\d+)} $command -> clock_name divisor]} {
    dict set divisors $clock_name $divisor
  }
}

# Budgets from the mean
# Each budget clock's mean arrival goes into the budget words, added to an
# input delay and taken from an output delay, so that every budget counts
# from the clock edge at the clk_core pin, as on the timing model. The
# budgets of a divided clock count from a virtual copy of it, because the
# timer adds the latency of the divided clock up to its buffer to a port
# delay on it.
if {$budgets eq "mean"} {
  set arrival_file $work_dir/arrivals.$mode.$corner.tcl
  if {![file isfile $arrival_file]} {
    error "handoff: $arrival_file is missing, run this script for $mode at $corner with reference budgets first"
  }
  set channel [open $arrival_file]
  set measured [read $channel]
  close $channel
  set mean_lines {}
  foreach line $source_lines {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
      continue
    }
    if {[regexp {^\s*set\s+outside\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> budget_clock]} {
      set mean [dict get $measured $budget_clock mean]
      set launch_clock $budget_clock
      if {[dict exists $divisors $budget_clock]} {
        set launch_clock ${budget_clock}_virtual
        set period [expr {$core_period * [dict get $divisors $budget_clock]}]
        lappend mean_lines [format "create_clock -name %s -period %.4f" $launch_clock $period]
        foreach side {setup hold} {
          if {[dict exists $uncertainties $budget_clock $side]} {
            lappend mean_lines "set_clock_uncertainty -$side [dict get $uncertainties $budget_clock $side] \[get_clocks $launch_clock\]"
          }
        }
      }
      continue
    }
    if {[regexp {^\s*set_(input|output)_delay\s.*\{\*\}\$outside.*-(max|min)\s+([-0-9.]+)\s} $line -> direction side value]} {
      set shifted [expr {$direction eq "input" ? $value + $mean : $value - $mean}]
      set line [string map [list {{*}$outside} "-clock $launch_clock"] $line]
      regsub -- "-$side\\s+$value" $line [format "-%s %.6f" $side $shifted] line
    }
    lappend mean_lines $line
  }
  set source_lines $mean_lines
}

# Port drivers apart
# handoff_model.tcl writes the timing model from the constraints without
# the port drivers. Here the constraints are read whole, drivers in place,
# as sign-off reads them, because the driver of the clock port moves every
# arrival from which at_mean_arrival picks its register.
set view_lines    {}
set budget_clocks {}
foreach line $source_lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    if {[string index $line end] eq "\\"} {
      error "handoff: $mode_sdc continues a set_driving_cell line, which cannot be set apart"
    }
  } else {
    lappend view_lines $line
  }
  foreach {match clock_name} [regexp -all -inline {at_mean_arrival\s+(\S+?)\]} $line] {
    if {$clock_name ni $budget_clocks} {
      lappend budget_clocks $clock_name
    }
  }
}

set view_sdc $work_dir/$tag.view.sdc
set channel [open $view_sdc w]
puts $channel [join $view_lines \n]
close $channel

set timed_sdc $mode_sdc
if {$budgets eq "mean"} {
  set timed_sdc $work_dir/$tag.sdc
  set channel [open $timed_sdc w]
  puts $channel [join $source_lines \n]
  close $channel
}

# Port groups
# Ports that share a budget line, or the maximum delay of the resets, are
# timed as one group
set port_groups {}
foreach line $source_lines {
  if {![regexp {\[get_ports\s+(.*)\]\s*$} $line -> ports]} {
    continue
  }
  set ports [string trim $ports "{} "]
  if {[regexp {^\s*set_(input|output)_delay\s.*-max\s} $line -> direction]} {
    dict set port_groups $ports $direction
  } elseif {[regexp {^\s*set_max_delay\s.*-from\s+\[get_ports} $line]} {
    dict set port_groups $ports max_delay
  }
}

# =============================================================================
# Design
# =============================================================================

# One corner in the session, because with several the divided clocks take
# the slow corner's latency up to their dividers at the fast one too
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib
read_liberty $sram_lib
read_def $results_dir/final.def

# =============================================================================
# Parasitics
# =============================================================================

# Sign-off's own extraction of this layout. The budgets count from the mean
# clock arrival, so the SPEF is read ahead of the constraints, and again
# after them, because a set_load that follows an arrival query reaches the
# nets only then.
if {![file isfile $spef_file] || [file size $spef_file] == 0} {
  error "handoff: $spef_file is missing or empty"
}
read_spef $spef_file

set ::clock_tree_built 1
read_sdc $timed_sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

read_spef $spef_file

# =============================================================================
# Reference registers
# =============================================================================

# The pin that at_mean_arrival gave each budget clock while the constraints
# were read, as the timer holds it on the port delays
set references {}
if {$budgets eq "reference"} {
  set timer_sdc $work_dir/$tag.timer.sdc
  write_sdc -no_timestamp $timer_sdc
  set channel [open $timer_sdc]
  set timer_lines [split [read $channel] \n]
  close $channel
  set pins {}
  foreach line $timer_lines {
    if {![regexp {^set_(input|output)_delay\s.*-clock \[get_clocks \{([^\}]+)\}\]} $line -> direction clock_name]
        || $clock_name ni $budget_clocks} {
      continue
    }
    if {![regexp {\s-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
      error "handoff: a budget on $clock_name counts from no register at $corner: $line"
    }
    dict set pins $clock_name $pin 1
  }
  foreach clock_name $budget_clocks {
    if {![dict exists $pins $clock_name]} {
      error "handoff: no port delay counts from $clock_name at $corner"
    }
    if {[dict size [dict get $pins $clock_name]] != 1} {
      error "handoff: the budgets of $clock_name count from several registers at $corner: [dict keys [dict get $pins $clock_name]]"
    }
    dict set references $clock_name [lindex [dict keys [dict get $pins $clock_name]] 0]
  }
}

# Annotation
# Every driver must be annotated. A driver may stay without parasitics only
# when its net has no load, as on SRAM data outputs that nothing reads.
if {$mode eq "func" && $budgets eq "reference"} {
  sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} \
          $text -> unannotated unannotated_list partial partial_list]} {
    error "handoff: the annotation report of $spef_file was not understood"
  }
  set loaded {}
  set kinds {}
  foreach pin_name [concat $unannotated_list $partial_list] {
    set pin  [get_pins -quiet $pin_name]
    set port [get_ports -quiet $pin_name]
    if {$pin ne ""} {
      set net [$pin net]
      regsub {\[\d+\]$} [get_property $pin lib_pin_name] {[*]} lib_pin
      dict incr kinds "[get_property [$pin instance] ref_name]/$lib_pin"
    } elseif {$port ne ""} {
      set net [get_nets -quiet -of_objects $port]
    } else {
      lappend loaded $pin_name
      continue
    }
    if {$net in {"" NULL}} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
      lappend loaded $pin_name
    }
  }
  puts [format "Hand-off: SPEF %s, %d unannotated and %d partly annotated drivers, %d of them with a load" \
    $corner $unannotated $partial [llength $loaded]]
  dict for {kind count} $kinds {
    puts [format "Hand-off: SPEF %s, unannotated %-44s %4d" $corner $kind $count]
  }
  if {[llength $loaded] > 0} {
    error "handoff: $spef_file leaves drivers with a load unannotated: [lrange $loaded 0 9]"
  }
}

# =============================================================================
# Clock arrivals
# =============================================================================

# Mean arrival of each budget clock, and the reference pin with its
# rising-edge arrival midway between early and late
set arrivals {}
if {$budgets eq "mean"} {
  set arrivals $measured
  set budget_clocks {}
}
foreach clock_name $budget_clocks {
  set mean [mean_clock_arrival $clock_name]
  set pin_name [dict get $references $clock_name]
  set pin [get_pins $pin_name]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "handoff: $clock_name does not reach its reference pin $pin_name at $corner"
  }
  set offset [expr {($early + $late) / 2.0 - $mean}]
  dict set arrivals $clock_name [dict create mean $mean reference $pin_name offset $offset]
  puts [format "Hand-off: %-5s %-9s %s mean arrival %.4f ns, reference %s %+.4f ns" \
    $mode $clock_name $corner $mean $pin_name $offset]
}

if {$budgets eq "reference"} {
  set channel [open $work_dir/arrivals.$mode.$corner.tcl w]
  puts $channel $arrivals
  close $channel
}

# =============================================================================
# Flat figures
# =============================================================================

# Worst setup and hold slack of each port group and the clk_core insertion
# on the flat block, against which the timing model is judged
proc group_slack {ports direction side} {
  set side_option [expr {$direction eq "output" ? "-to" : "-from"}]
  set worst ""
  foreach path_end [find_timing_paths $side_option [get_ports $ports] -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set figures [dict create corner $corner]
dict for {ports direction} $port_groups {
  dict set figures groups $ports [dict create direction $direction \
    setup [group_slack $ports $direction max] hold [group_slack $ports $direction min]]
}

# Latest and earliest rising clk_core arrival at a register or macro clock pin
set latest  ""
set earliest ""
foreach pin [all_registers -clock clk_core -clock_pins] {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[string is double -strict $late] && ($latest eq "" || $late > $latest)} {
    set latest $late
  }
  if {[string is double -strict $early] && ($earliest eq "" || $early < $earliest)} {
    set earliest $early
  }
}
dict set figures insertion [dict create max $latest min $earliest]
dict set figures worst [dict create setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  hold [sta::time_sta_ui [sta::worst_slack_cmd min]]]
dict set figures means [dict map {clock_name values} $arrivals {dict get $values mean}]

set channel [open $work_dir/flat.$tag.tcl w]
puts $channel $figures
close $channel
dict for {ports values} [dict get $figures groups] {
  puts [format "Hand-off: flat %-5s %-9s %-40s setup %8s hold %8s" $mode $budgets $ports \
    [dict get $values setup] [dict get $values hold]]
}
puts "Hand-off: $mode at $corner with $budgets budgets done"
