# =============================================================================
# handoff_model_check.tcl
# Timing model in a wrapper against the flat block
# =============================================================================

source flow/settings.tcl

set handoff_dir $::env(HANDOFF_DIR)
set work_dir    $handoff_dir/work
set corner      $::env(HANDOFF_CORNER)
set model_file  [expr {[info exists ::env(HANDOFF_MODEL)] ? $::env(HANDOFF_MODEL) : "$handoff_dir/$design_name.$corner.lib"}]
set sdc_file    $handoff_dir/$design_name.func.$corner.sdc
set flat_file   $work_dir/flat.func.$corner.tcl
set mean_file   $work_dir/flat.func.$corner.mean.tcl
set signoff_file $work_dir/signoff.tcl

set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

set failures 0

proc verdict {passed text} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}]  $text"
  if {!$passed} {
    incr failures
  }
}

proc finish {} {
  global failures corner
  puts "Model check ($corner): $failures failure(s)"
  exit [expr {$failures > 0}]
}

proc read_file {file_name} {
  if {![file isfile $file_name] || [file size $file_name] == 0} {
    verdict 0 "$file_name is missing or empty"
    finish
  }
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  return $text
}

set model_text [read_file $model_file]
set sdc_text   [read_file $sdc_file]
set flat       [read_file $flat_file]
set flat_mean  [read_file $mean_file]
set signoff    [dict get [read_file $signoff_file] func $corner]

# =============================================================================
# Tolerances
# =============================================================================

# As derived in the integration notes, section 9.4. The model is judged
# against the flat block with the same budgets from the mean arrival, and
# may differ from it by the clock and data slew that its scalar arcs were
# written without. The budgets from the mean may differ from sign-off's,
# which count from a reference register late for setup and early for hold,
# by the spread of the derates over the mean and the reference offset. The
# insertion may differ by the late derate, which the model's clock tree does
# not carry, and by the clock slew.
set clock_slew_share    0.5
set data_slew_tolerance 0.020
set derate_spread       0.10
set reference_tolerance 0.010
set insertion_derate    0.05
set signoff_tolerance   0.0005

# =============================================================================
# Flat session against sign-off
# =============================================================================

# The flat figures stand for sign-off only if that session times exactly
# what sign-off timed
foreach side {setup hold} {
  set ours   [dict get $flat worst $side]
  set theirs [dict get $signoff $side]
  verdict [expr {abs($ours - $theirs) <= $signoff_tolerance}] \
    [format "flat %s %s worst %.6f ns, sign-off %.6f ns" $corner $side $ours $theirs]
}
dict for {clock_name mean} [dict get $flat means] {
  if {![dict exists $signoff means $clock_name]} {
    verdict 0 "sign-off gives no mean arrival of $clock_name at $corner"
    continue
  }
  set theirs [dict get $signoff means $clock_name]
  verdict [expr {abs($mean - $theirs) <= $signoff_tolerance}] \
    [format "flat %s %s mean arrival %.6f ns, sign-off %.6f ns" $corner $clock_name $mean $theirs]
}

# =============================================================================
# Wrapper
# =============================================================================

# The abstract and the model, as the chip reads them, with the layer OVERLAP
# of the abstract's footprint, which the kit's technology LEF lacks
read_lef $tech_lef
if {[[ord::get_db_tech] findLayer OVERLAP] eq "NULL"} {
  odb::dbTechLayer_create [ord::get_db_tech] OVERLAP OVERLAP
}
read_lef $cell_lef
read_lef $handoff_dir/$design_name.lef
read_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $model_file

set library ""
regexp -line {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $model_text -> library
set cell [get_lib_cells -quiet $library/$design_name]
if {$cell eq ""} {
  verdict 0 "$model_file has no cell $design_name"
  finish
}

# Bus and bit ports of the model, brought out under their own names
set ports {}
foreach lib_pin [get_lib_pins -quiet $library/$design_name/*] {
  set name [get_name $lib_pin]
  set direction [get_property $lib_pin direction]
  if {$name in [list $power_net $ground_net] || $direction ni {input output}} {
    continue
  }
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus index]} {
    dict lappend buses $bus $index
    dict set ports $bus $direction
  } elseif {![dict exists $ports $name]} {
    dict set ports $name $direction
  }
}

set wrapper_file $work_dir/wrapper.$corner.v
set channel [open $wrapper_file w]
puts $channel "module ${design_name}_wrapper ([join [dict keys $ports] {, }]);"
dict for {name direction} $ports {
  if {[info exists buses] && [dict exists $buses $name]} {
    set indices [lsort -integer [dict get $buses $name]]
    puts $channel "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $name;"
  } else {
    puts $channel "  $direction $name;"
  }
}
puts $channel "  $design_name u_block ([join [lmap name [dict keys $ports] {string cat . $name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper_file
link_design ${design_name}_wrapper

# =============================================================================
# Constraints
# =============================================================================

# The hand-off constraints, with the divided clocks as virtual clocks and
# each budget counted from the mean arrival of its clock at this corner, as
# the constraint file tells the chip to do. The mean is added to an input
# delay and taken from an output delay. The divided clocks reach the
# model through clk_core arcs, so their paths get the multicycle of their
# ratio to clk_core and the uncertainty of their own clock.
set arrivals [read_file $work_dir/arrivals.func.$corner.tcl]
set commands {}
set command ""
foreach line [split $sdc_text \n] {
  append command [string trimright $line \\]
  if {[string index $line end] eq "\\"} {
    append command " "
    continue
  }
  lappend commands $command
  set command ""
}

set core_period ""
set divided {}
set uncertainty {}
set wrapper_lines {}
foreach command $commands {
  if {[regexp {^\s*create_clock\s.*-name\s+clk_core\s.*-period\s+([0-9.]+)} $command -> core_period]} {
    lappend wrapper_lines $command
    continue
  }
  if {[regexp {^\s*create_generated_clock\s} $command]} {
    if {![regexp -- {-name\s+(\S+)} $command -> name] || ![regexp -- {-divide_by\s+(\d+)} $command -> ratio]
        || $core_period eq ""} {
      verdict 0 "wrapper: cannot read the clock of '$command'"
      finish
    }
    set period [expr {$core_period * $ratio}]
    dict set divided $name $ratio
    lappend wrapper_lines [format "create_clock -name %s -period %.3f -waveform {0 %.3f}" $name $period [expr {$period / 2}]]
    continue
  }
  if {[regexp {^\s*set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)\s+\[get_clocks\s+(\S+)\]} $command -> side value name]} {
    dict set uncertainty $name $side $value
  }
  if {[regexp {get_lib_cells\s+\*/sky130_sram} $command]} {
    continue
  }
  if {[regexp {^\s*set_propagated_clock\s} $command]} {
    lappend wrapper_lines "set_propagated_clock \[get_clocks clk_core\]"
    continue
  }
  if {[regexp {^\s*set_(input|output)_delay\s} $command -> direction]} {
    if {![regexp -- {-clock\s+(\S+)} $command -> name] || ![dict exists $arrivals $name mean]} {
      verdict 0 "wrapper: no mean arrival for '$command'"
      finish
    }
    set mean [dict get $arrivals $name mean]
    regsub -- {-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]\s*} $command {} command
    if {![regexp -- {-(max|min)\s+([-0-9.]+)} $command -> side value]} {
      verdict 0 "wrapper: no budget in '$command'"
      finish
    }
    set shift [expr {$direction eq "input" ? $mean : -$mean}]
    regsub -- "-$side\\s+$value" $command [format "-%s %.4f" $side [expr {$value + $shift}]] command
  }
  lappend wrapper_lines $command
}
dict for {name ratio} $divided {
  lappend wrapper_lines \
    "set_multicycle_path -setup -end $ratio -from \[get_clocks $name\] -to \[get_clocks clk_core\]" \
    "set_multicycle_path -hold -end [expr {$ratio - 1}] -from \[get_clocks $name\] -to \[get_clocks clk_core\]" \
    "set_multicycle_path -setup -start $ratio -from \[get_clocks clk_core\] -to \[get_clocks $name\]" \
    "set_multicycle_path -hold -start [expr {$ratio - 1}] -from \[get_clocks clk_core\] -to \[get_clocks $name\]"
  foreach side {setup hold} {
    if {[dict exists $uncertainty $name $side]} {
      lappend wrapper_lines "set_clock_uncertainty -$side [dict get $uncertainty $name $side] -from \[get_clocks $name\] -to \[get_clocks clk_core\]"
    }
  }
}

set wrapper_sdc $work_dir/wrapper.$corner.sdc
set channel [open $wrapper_sdc w]
puts $channel [join $wrapper_lines \n]
close $channel
read_sdc $wrapper_sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# =============================================================================
# Port groups
# =============================================================================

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

set clock_pin [get_pins u_block/clk_core]
set clock_slew [get_property $clock_pin slew_max_rise]
set model_tolerance [expr {$clock_slew_share * $clock_slew + $data_slew_tolerance}]
set latest_mean [tcl::mathfunc::max {*}[dict values [dict get $flat means]]]
set mean_tolerance [expr {$derate_spread * $latest_mean + $reference_tolerance}]
puts [format "NOTE  model %s clock slew at the pin %.3f ns, tolerance %.3f ns against the mean, %.3f ns from the mean to sign-off" \
  $corner $clock_slew $model_tolerance $mean_tolerance]

# The nearest register of a tree may lie further from the mean than the
# tolerance allows for it, which is noted
dict for {clock_name values} $arrivals {
  set offset [dict get $values offset]
  if {abs($offset) > $reference_tolerance} {
    puts [format "NOTE  model %s %s reference pin %+.4f ns from the mean, beyond the %.3f ns allowed for it" \
      $corner $clock_name $offset $reference_tolerance]
  }
}

dict for {ports values} [dict get $flat groups] {
  set direction [dict get $values direction]
  if {$direction eq "max_delay"} {
    puts [format "NOTE  model %s %-40s not judged, because its maximum delay ignores the clock latency that the model's arcs hold (setup %s ns, flat %s ns)" \
      $corner $ports [group_slack $ports $direction max] [dict get $values setup]]
    continue
  }
  foreach side {setup hold} timer_side {max min} {
    set flat_slack  [dict get $values $side]
    set mean_slack  [dict get $flat_mean groups $ports $side]
    set model_slack [group_slack $ports $direction $timer_side]
    set text [format "model %s %-40s %-5s" $corner $ports $side]
    if {$flat_slack eq "" && $mean_slack eq "" && $model_slack eq ""} {
      puts "NOTE  $text not timed in the block or the model"
      continue
    }
    if {$flat_slack eq "" || $mean_slack eq "" || $model_slack eq ""} {
      verdict 0 "$text timed in only some of the block ($flat_slack), the block from the mean ($mean_slack) and the model ($model_slack)"
      continue
    }
    set model_difference [expr {$model_slack - $mean_slack}]
    set mean_difference  [expr {$mean_slack - $flat_slack}]
    verdict [expr {abs($model_difference) <= $model_tolerance && abs($mean_difference) <= $mean_tolerance}] \
      [format "%s model %9.4f, from the mean %9.4f, sign-off %9.4f ns: %+.4f (%.3f) and %+.4f (%.3f)" \
        $text $model_slack $mean_slack $flat_slack $model_difference $model_tolerance $mean_difference $mean_tolerance]
  }
}

# =============================================================================
# Insertion
# =============================================================================

# The model's clock tree after the wrapper's port driver, against the
# latest and earliest clk_core arrival at the block's clock pins
foreach side {max min} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.eE]+)} $side]
  if {![regexp $pattern $model_text -> tree]} {
    verdict 0 "model $corner has no ${side}_clock_tree_path on clk_core"
    continue
  }
  set driver [get_property $clock_pin arrival_${side}_rise]
  set model_insertion [expr {$driver + $tree}]
  set flat_insertion [dict get $flat insertion $side]
  set difference [expr {$model_insertion - $flat_insertion}]
  set limit [expr {$insertion_derate * $flat_insertion + $clock_slew_share * $clock_slew}]
  verdict [expr {abs($difference) <= $limit}] \
    [format "model %s clk_core insertion %s %.4f ns, sign-off %.4f ns: %+.4f (%.3f)" \
      $corner $side $model_insertion $flat_insertion $difference $limit]
}

finish
