# =============================================================================
# handoff_model.tcl
# Hand-off timing model of one corner
# =============================================================================

source flow/settings.tcl

set handoff_dir $::env(HANDOFF_DIR)
set work_dir    $handoff_dir/work
set corner      $::env(HANDOFF_CORNER)

set cell_lib   [file join [file dirname $slow_lib] sky130_fd_sc_hd__$corner.lib]
set spef_file  $handoff_dir/$design_name.$corner.spef
set view_sdc   $work_dir/func.$corner.view.sdc
set model_file $handoff_dir/$design_name.$corner.lib
set library    ${design_name}_$corner

foreach file_name [list $spef_file $view_sdc] {
  if {![file isfile $file_name] || [file size $file_name] == 0} {
    error "handoff: $file_name is missing or empty, run scripts/handoff_corner.tcl for func at $corner first"
  }
}

# =============================================================================
# Design
# =============================================================================

# One corner and the func constraints without the port drivers, because a
# model that counts the driver of the clock port into its arcs carries it
# twice at the top
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib
read_liberty $sram_lib
read_def $results_dir/final.def

# The timer drops the port budgets while it writes a model, and the check
# margins below need budgets of their own, so the model constraints leave
# the budgets out
set channel [open $view_sdc]
set model_lines {}
foreach line [split [read $channel] \n] {
  if {![regexp {^\s*(set_input_delay|set_output_delay|source|set\s+outside)\s} $line]} {
    lappend model_lines $line
  }
}
close $channel
set model_sdc $work_dir/model.$corner.sdc
set channel [open $model_sdc w]
puts $channel [join $model_lines \n]
close $channel

read_spef $spef_file
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef_file

# =============================================================================
# Clock tree of clk_core
# =============================================================================

write_timing_model -library_name $library -cell_name $design_name $work_dir/model.$corner.clock.lib

# =============================================================================
# Port arcs
# =============================================================================

# The timer writes arcs only for clocks that are defined on a port of the
# block, and clk_mem and clk_io are defined on their buffers inside it.
# Each is defined again with the clk_core pin added to its sources, so
# that its arcs are written against clk_core, and stopped at the pin, so
# that it reaches no register through the clk_core tree. The timer then
# finds three clocks on the pin and writes no clock tree, which is taken
# from the model above.
set clock_period [get_property [get_clocks clk_core] period]
set clock_port   [get_ports clk_core]
foreach clock [get_clocks *] {
  if {![get_property $clock is_generated]} {
    continue
  }
  set name    [get_name $clock]
  set divisor [expr {round([get_property $clock period] / $clock_period)}]
  set sources [get_property $clock sources]
  create_generated_clock -name $name -add -source $clock_port -master_clock clk_core \
    -divide_by $divisor [concat $sources $clock_port]
  set_propagated_clock [get_clocks $name]
  set_sense -type clock -stop_propagation -clocks [get_clocks $name] \
    [get_pins -of_objects [get_nets clk_core] -filter "direction == input"]
  puts "Hand-off: model $corner, $name (clk_core / $divisor) written against clk_core"
}
write_timing_model -library_name $library -cell_name $design_name $work_dir/model.$corner.ports.lib

# =============================================================================
# Derated check margins
# =============================================================================

# The timer writes every check arc without the derates of the constraints.
# Each setup and hold margin is measured again with them, from an input
# delay of zero on clk_core, in the way the timer computes it, and is
# written over the plain value below.
set clock_ports [list [get_name $clock_port] scan_clk]
set margins {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set_input_delay 0 -clock clk_core $port
}
foreach port [get_ports -filter "direction == input"] {
  set name [get_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach input_rf {rise fall} {
    foreach side {max min} check {setup hold} {
      foreach path_end [find_timing_paths -${input_rf}_from $port -path_delay $side \
                          -group_path_count 100000 -endpoint_path_count 1] {
        if {![$path_end is_check]} {
          continue
        }
        set clock_rf [expr {[[$path_end target_clk_edge] transition] in {rise ^ r} ? "rise" : "fall"}]
        # Launch edges are taken out of the data delay, because a
        # capture on a divided clock is timed from a later clk_core edge
        set points   [get_property $path_end points]
        set data     [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set latency  [sta::time_sta_ui [$path_end target_clk_delay]]
        set check_margin [sta::time_sta_ui [$path_end margin]]
        set margin [expr {$side eq "max" ? $data - $latency + $check_margin : $latency - $data + $check_margin}]
        set key [list $name $check $clock_rf $input_rf]
        if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
          dict set margins $key $margin
        }
      }
    }
  }
}

# =============================================================================
# Merge
# =============================================================================

# The clk_core pin of the first model, with its clock tree, replaces that of
# the second
proc pin_group {text pin_name} {
  set start [string first "    pin(\"$pin_name\") \{" $text]
  if {$start < 0} {
    error "handoff: the model has no pin $pin_name"
  }
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [list $start $index]
        }
      }
    }
  }
  error "handoff: the pin group of $pin_name does not end"
}

foreach part {clock ports} {
  set channel [open $work_dir/model.$corner.$part.lib]
  set texts($part) [read $channel]
  close $channel
}
lassign [pin_group $texts(clock) clk_core] clock_start clock_end
lassign [pin_group $texts(ports) clk_core] ports_start ports_end
set clock_group [string range $texts(clock) $clock_start $clock_end]
if {[string first max_clock_tree_path $clock_group] < 0} {
  error "handoff: the clock model of $corner holds no clock tree for clk_core"
}
set model [string replace $texts(ports) $ports_start $ports_end $clock_group]

# Check values of each pin, rising or falling clock, rise and fall input
set patched 0
dict for {key margin} $margins {
  lassign $key name check clock_rf input_rf
  lassign [pin_group $model $name] start end
  set group [string range $model $start $end]
  set edge [expr {$clock_rf eq "rise" ? "rising" : "falling"}]
  set pattern [format {(timing_type : %s_%s;\s*(?:[^\x7d]*\x7d\s*)?%s_constraint\(scalar\) \x7b\s*values\(")([-0-9.eE]+)} \
    $check $edge $input_rf]
  set value [format %.5f $margin]
  set count [regsub -all $pattern $group "\\1$value" group]
  if {$count == 0} {
    puts [format "Hand-off: model %s, no %s arc (%s clock, %s input) on %s for a margin of %.4f ns" \
      $corner $check $edge $input_rf $name $value]
    continue
  }
  incr patched $count
  set model [string replace $model $start $end $group]
}
puts "Hand-off: model $corner, $patched check values written with the derates"

# Supply pins
# The timer writes the supply ports as plain inputs. They become pg_pins
# on a voltage map, so that the cell has the signal pins of the LEF.
if {![regexp -line {^(\s*nom_voltage\s*:\s*([0-9.]+);)$} $model -> voltage_line voltage]} {
  error "handoff: the model of $corner has no nominal voltage"
}
set model [string map [list $voltage_line \
  "$voltage_line\n\n  voltage_map(\"$ground_net\", 0.00);\n  voltage_map(\"$power_net\", $voltage);"] $model]
foreach {net_name pg_type} [list $ground_net primary_ground $power_net primary_power] {
  lassign [pin_group $model $net_name] start end
  set model [string replace $model $start $end \
    "    pg_pin(\"$net_name\") \{\n      pg_type : $pg_type;\n      voltage_name : \"$net_name\";\n    \}"]
}

set channel [open $model_file w]
puts -nonewline $channel $model
close $channel
puts "Hand-off: model $corner written to $model_file"
