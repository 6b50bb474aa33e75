# =============================================================================
# handoff_readback.tcl
# Hand-off views read back in a fresh session
# =============================================================================

source flow/settings.tcl

set handoff_dir $::env(HANDOFF_DIR)
set corners     $::env(HANDOFF_CORNERS)
set part        $::env(HANDOFF_PART)

set kit_dir      $::env(PDK_ROOT)/sky130A/libs.ref
set kit_lib_dir  $kit_dir/sky130_fd_sc_hd/lib
set kit_sram_lef $kit_dir/sky130_sram_macros/lef/$sram_master.lef
set kit_sram_lib $kit_dir/sky130_sram_macros/lib/${sram_master}_TT_1p8V_25C.lib

set failures 0

proc verdict {passed text} {
  global failures
  if {$passed} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc finish {} {
  global failures part
  puts "Hand-off read-back ($part): $failures failure(s)"
  exit [expr {$failures > 0}]
}

# Every view that a part reads must be there and hold something
proc require_views {names} {
  global handoff_dir
  set found 1
  foreach name $names {
    set file_name $handoff_dir/$name
    if {![file isfile $file_name] || [file size $file_name] == 0} {
      verdict 0 "$name is missing or empty"
      set found 0
    }
  }
  if {!$found} {
    finish
  }
}

# A read that stops on an error ends the part. A warning fails it too,
# because the timer drops a constraint on an object that it cannot find with
# a warning only.
proc read_view {text script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    verdict 0 "$text: $message"
    finish
  }
  set warnings [regexp -all -line {^\[WARNING } $log]
  verdict [expr {$warnings == 0}] "$text reads with $warnings warning(s)"
}

if {$part ni {abstract netlist}} {
  error "handoff_readback: HANDOFF_PART must be abstract or netlist, not $part"
}

# =============================================================================
# Abstract and timing models
# =============================================================================

if {$part eq "abstract"} {
  require_views [concat $design_name.lef [lmap corner $corners {string cat $design_name.$corner.lib}]]

  # HANDOFF_LEF names another abstract to read in place of the view, so that
  # a test can show the keep-out checks below failing on it
  set lef_file $handoff_dir/$design_name.lef
  if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
    set lef_file $::env(HANDOFF_LEF)
  }

  # The kit's technology LEF has no layer of type OVERLAP, on which the
  # abstract gives the block's footprint, so the read-back defines one
  read_lef $tech_lef
  if {[[ord::get_db_tech] findLayer OVERLAP] eq "NULL"} {
    odb::dbTechLayer_create [ord::get_db_tech] OVERLAP OVERLAP
  }
  read_view "LEF" {read_lef $lef_file}

  set master [[ord::get_db] findMaster $design_name]
  if {$master eq "NULL"} {
    verdict 0 "LEF has no macro $design_name"
    finish
  }
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set width  [$master getWidth]
  set height [$master getHeight]

  # Pins
  set signal_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      lappend signal_pins [$mterm getName]
    }
  }
  set signal_pins [lsort $signal_pins]
  puts [format "LEF: macro %s %.2f x %.2f um, %d signal pins" \
    $design_name [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength $signal_pins]]

  # Supply pins on met5
  foreach {net_name sig_type} [list $power_net POWER $ground_net GROUND] {
    set mterm [$master findMTerm $net_name]
    set shapes 0
    if {$mterm ne "NULL" && [$mterm getSigType] eq $sig_type} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] eq "met5"} {
            incr shapes
          }
        }
      }
    }
    verdict [expr {$shapes > 0}] "LEF supply pin $net_name ($sig_type), $shapes shapes on met5"
  }

  # PLL keep-out
  # No obstruction on any layer and no footprint shape may enter the keep-out
  # square, the footprint must be the die less the keep-out, and every
  # keep-out layer must stay closed over the die less the keep-out: a box
  # over the die south of the keep-out and one west of it.
  set keepout_dbu [expr {round($keepout_size * $dbu)}]
  set x0 [expr {$width - $keepout_dbu}]
  set y0 [expr {$height - $keepout_dbu}]
  set entering {}
  set footprint_area 0
  set footprint_outside 0
  foreach box [$master getObstructions] {
    set layer_name [[$box getTechLayer] getName]
    if {[$box xMax] > $x0 && [$box yMax] > $y0} {
      dict incr entering $layer_name
    }
    if {$layer_name eq "OVERLAP"} {
      set footprint_area [expr {$footprint_area + double([$box getDX]) * [$box getDY]}]
      if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
        set footprint_outside 1
      }
    }
  }
  set entering_text [join [lmap {layer_name count} $entering {string cat "$layer_name ($count)"}] ", "]
  verdict [expr {[dict size $entering] == 0}] \
    [expr {[dict size $entering] == 0
           ? "LEF has no obstruction or footprint shape in the $keepout_size um keep-out at the north-east corner"
           : "LEF obstruction or footprint shapes enter the $keepout_size um keep-out at the north-east corner on $entering_text"}]
  set expected_area [expr {double($width) * $height - double($keepout_dbu) * $keepout_dbu}]
  verdict [expr {$footprint_area > 0 && !$footprint_outside && abs($footprint_area - $expected_area) < 1.0}] \
    [format "LEF footprint on OVERLAP covers %.0f um2, the die less the keep-out %.0f um2" \
      [expr {$footprint_area / $dbu / $dbu}] [expr {$expected_area / $dbu / $dbu}]]
  foreach layer_name $keepout_layers {
    set south 0
    set west  0
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $y0} {
        set south 1
      }
      if {[$box xMin] <= 0 && [$box yMin] <= $y0 && [$box xMax] >= $x0 && [$box yMax] >= $height} {
        set west 1
      }
    }
    verdict [expr {$south && $west}] "LEF obstruction on $layer_name covers the die south and west of the keep-out"
  }

  # Timing models
  # The clock tree insertion must fall from the slow corner to the fast one,
  # which a model written with several corners loaded does not do.
  set insertions {}
  foreach corner $corners {
    set library ${design_name}_$corner
    read_view "Liberty $corner" {read_liberty $handoff_dir/$design_name.$corner.lib}

    set lib_pins [lmap pin [get_lib_pins -quiet $library/$design_name/*] {get_name $pin}]
    set buses {}
    foreach pin $lib_pins {
      if {[regexp {^(.+)\[\d+\]$} $pin -> bus]} {
        lappend buses $bus
      }
    }
    set bit_pins [lsort [lmap pin $lib_pins {if {$pin in $buses} continue; set pin}]]
    verdict [expr {[llength $bit_pins] > 0 && $bit_pins eq $signal_pins}] \
      "Liberty $corner cell $library/$design_name has the [llength $bit_pins] signal pins of the LEF"

    set channel [open $handoff_dir/$design_name.$corner.lib]
    set text [read $channel]
    close $channel
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.eE]+)} $text -> insertion]
        || ![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]
        || ![regexp {nom_temperature\s*:\s*([-0-9.]+);} $text -> temperature]} {
      verdict 0 "Liberty $corner: no clk_core insertion or operating point found"
      continue
    }
    dict set insertions $corner $insertion

    # Operating point from the corner name, as in ss_100C_1v60 or ff_n40C_1v95
    if {![regexp {^[a-z]+_(n?)([0-9]+)C_([0-9])v([0-9]+)$} $corner -> below_zero degrees volts hundredths]} {
      verdict 0 "Liberty $corner: the corner name gives no operating point"
      continue
    }
    set corner_voltage     $volts.$hundredths
    set degrees [scan $degrees %d]
    set corner_temperature [expr {$below_zero eq "n" ? -$degrees : $degrees}]
    verdict [expr {abs($voltage - $corner_voltage) < 0.001 && abs($temperature - $corner_temperature) < 0.01}] \
      [format "Liberty %s at %s V and %s C, clk_core insertion %.3f ns" $corner $voltage $temperature $insertion]
  }
  set ordered [expr {[dict size $insertions] == [llength $corners]}]
  if {$ordered} {
    set values [dict values $insertions]
    foreach slower [lrange $values 0 end-1] faster [lrange $values 1 end] {
      if {$faster >= $slower} {
        set ordered 0
      }
    }
  }
  verdict $ordered "Liberty clk_core insertion falls from $corners"
  finish
}

# =============================================================================
# Netlist, parasitics and constraints
# =============================================================================

set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)
set spef_name $design_name.$corner.spef
set sdc_name  $design_name.$mode.$corner.sdc
require_views [list $design_name.v $spef_name $sdc_name work/signoff.tcl]

# HANDOFF_SPEF and HANDOFF_SDC name other parasitics or constraints to read
# in place of the views, so that a test can show the checks below failing
# on them
set spef_file $handoff_dir/$spef_name
if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
  set spef_file $::env(HANDOFF_SPEF)
}
set sdc_file $handoff_dir/$sdc_name
if {[info exists ::env(HANDOFF_SDC)] && $::env(HANDOFF_SDC) ne ""} {
  set sdc_file $::env(HANDOFF_SDC)
  if {![file isfile $sdc_file] || [file size $sdc_file] == 0} {
    verdict 0 "$sdc_file is missing or empty"
    finish
  }
}

# Netlist on the kit views
read_lef $tech_lef
read_lef $cell_lef
read_lef $kit_sram_lef
read_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $kit_sram_lib
read_view "netlist" {
  read_verilog $handoff_dir/$design_name.v
  link_design $design_name
}
set cells  [get_cells *]
set macros [get_cells -quiet -filter "ref_name == $sram_master" *]
verdict [expr {[llength $cells] > 0 && [llength $macros] > 0}] \
  "netlist links with [llength $cells] cells, [llength $macros] of them $sram_master"

# Parasitics
# Outputs that drive nothing (unused SRAM data, tie and carry outputs) have
# no wire and stay unannotated. Every driver with a load must be annotated.
read_view "SPEF $corner" {read_spef $spef_file}
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.} \
        $text -> unannotated unannotated_list partial]} {
  verdict 0 "SPEF $corner: the annotation report was not understood"
  finish
}
set loaded     0
set unresolved 0
foreach pin_name $unannotated_list {
  set pin  [get_pins -quiet $pin_name]
  set port [get_ports -quiet $pin_name]
  if {$pin ne ""} {
    set net [$pin net]
  } elseif {$port ne ""} {
    set net [get_nets -quiet -of_objects $port]
  } else {
    incr unresolved
    continue
  }
  if {$net in {"" NULL}} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    incr loaded
  }
}
verdict [expr {$partial == 0 && $loaded == 0 && $unresolved == 0}] \
  "SPEF $corner: $unannotated unannotated drivers, $loaded with a load, $unresolved not found, $partial partly annotated"

# Constraints
# The hand-off file must stand alone, so it may source nothing.
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
verdict [expr {![regexp -line {^\s*source\s} $sdc_text]}] "SDC $mode at $corner sources no other file"
read_view "SDC $mode at $corner" {read_sdc $sdc_file}
set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
verdict [expr {[llength $clock_names] > 0}] "SDC $mode at $corner reads with the clocks $clock_names"

set channel [open $handoff_dir/work/signoff.tcl]
set signoff [dict get [read $channel] $mode $corner]
close $channel

# Reference pins
# Every budget must count from the register that sign-off counted it from
# at this corner, because another register has another arrival and derate.
set references {}
foreach {match clock_name pin} [regexp -all -inline -- {-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+\{([^\}]+)\}\]} $sdc_text] {
  dict set references $clock_name $pin 1
}
dict for {clock_name pin} [dict get $signoff references] {
  set ours "no pin"
  if {[dict exists $references $clock_name]} {
    set ours [join [dict keys [dict get $references $clock_name]] ", "]
  }
  verdict [expr {$ours eq $pin}] "SDC $mode at $corner counts the $clock_name budgets from $ours, sign-off from $pin"
}
foreach clock_name [dict keys $references] {
  if {![dict exists $signoff references $clock_name]} {
    verdict 0 "SDC $mode at $corner counts budgets from a $clock_name register, sign-off from none"
  }
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Timing %s at %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $mode $corner $setup $hold]

# Against sign-off
# The views must time as sign-off timed the block. The budgets count from
# sign-off's own reference pins, as checked above, so only the views read
# here in place of sign-off's may move the slacks.
set signoff_tolerance 0.020
foreach side {setup hold} {
  set difference [expr {[set $side] - [dict get $signoff $side]}]
  verdict [expr {abs($difference) <= $signoff_tolerance}] \
    [format "Timing %s at %s: worst %s slack %.4f ns, sign-off %.4f ns, %+.4f ns (tolerance %.3f)" \
      $mode $corner $side [set $side] [dict get $signoff $side] $difference $signoff_tolerance]
}
finish
