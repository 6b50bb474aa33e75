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

# Every layer that the block uses is closed over the die less the PLL
# keep-out, so the top reaches the block only at its pins, and the block's
# placement footprint, a shape on layer OVERLAP, is the die less the
# keep-out, so that the chip can place the PLL in the corner and route to it.
# The abstract as the layout tool writes it, closed over the whole die, is
# kept in the work folder, and every obstruction of it is cut back here.

# Pieces of the box {x0 y0 x1 y1} outside the box {k0 l0 k1 l1}, in database
# units
proc box_less {box cut} {
  lassign $box x0 y0 x1 y1
  lassign $cut k0 l0 k1 l1
  if {$x1 <= $k0 || $x0 >= $k1 || $y1 <= $l0 || $y0 >= $l1} {
    return [list $box]
  }
  set pieces {}
  if {$y0 < $l0} {
    lappend pieces [list $x0 $y0 $x1 $l0]
  }
  if {$y1 > $l1} {
    lappend pieces [list $x0 $l1 $x1 $y1]
  }
  set low  [expr {max($y0, $l0)}]
  set high [expr {min($y1, $l1)}]
  if {$x0 < $k0} {
    lappend pieces [list $x0 $low $k0 $high]
  }
  if {$x1 > $k1} {
    lappend pieces [list $k1 $low $x1 $high]
  }
  return $pieces
}

proc lef_microns {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

set bloated_lef $work_dir/$design_name.bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated_lef

set channel [open $bloated_lef]
set lef_lines [split [read $channel] \n]
close $channel

set size_found 0
foreach line $lef_lines {
  if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
    set size_found 1
    break
  }
}
if {!$size_found} {
  error "handoff: $bloated_lef has no SIZE"
}
set width_nm   [expr {round($width * 1000)}]
set height_nm  [expr {round($height * 1000)}]
set keepout_nm [expr {round($keepout_size * 1000)}]
set keepout    [list [expr {$width_nm - $keepout_nm}] [expr {$height_nm - $keepout_nm}] $width_nm $height_nm]
lassign $keepout keepout_x0 keepout_y0

set out_lines {}
set in_obs 0
set cut_boxes 0
foreach line $lef_lines {
  if {!$in_obs && [regexp {^(\s*)OBS\s*$} $line -> indent]} {
    set in_obs 1
    lappend out_lines $line \
      "$indent  LAYER OVERLAP ;" \
      "$indent    POLYGON 0.000 0.000 [lef_microns $width_nm] 0.000 [lef_microns $width_nm] [lef_microns $keepout_y0] [lef_microns $keepout_x0] [lef_microns $keepout_y0] [lef_microns $keepout_x0] [lef_microns $height_nm] 0.000 [lef_microns $height_nm] ;"
    continue
  }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  }
  if {$in_obs && [regexp {^(\s*)RECT\s+(?:MASK\s+\d+\s+)?([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * 1000)}}]
    set pieces [box_less $box $keepout]
    if {[llength $pieces] != 1 || [lindex $pieces 0] ne $box} {
      incr cut_boxes
    }
    foreach piece $pieces {
      lappend out_lines "${indent}RECT [join [lmap value $piece {lef_microns $value}] { }] ;"
    }
    continue
  }
  if {$in_obs && ![regexp {^\s*(LAYER\s+\S+\s*;)?\s*$} $line]} {
    error "handoff: the obstruction line '[string trim $line]' of $bloated_lef is not a LAYER or RECT line"
  }
  lappend out_lines $line
}
puts "Hand-off: abstract obstructions cut back from the keep-out, $cut_boxes boxes cut"

set channel [open $handoff_dir/$design_name.lef w]
puts -nonewline $channel [join $out_lines \n]
close $channel

write_verilog -remove_cells [concat $filler_masters $tap_master] $handoff_dir/$design_name.v

file copy -force $results_dir/final.gds $handoff_dir/$design_name.gds

# =============================================================================
# Constraints
# =============================================================================

set modes [list func $func_sdc shift $::env(SHIFT_SDC)]

foreach {mode source_sdc} $modes {
  set channel [open $source_sdc]
  set source_lines [split [string trimright [read $channel] \n] \n]
  close $channel

  lassign [lmap index {0 2 3} {lindex $source_lines $index}] ruler title_line closing_ruler
  if {![regexp {^# =+$} $ruler] || $closing_ruler ne $ruler || ![regexp {^# (.+)$} $title_line -> title]} {
    error "handoff: $source_sdc does not start with the ruled banner"
  }
  set title "Hand-off [string tolower [string index $title 0]][string range $title 1 end]"

  foreach corner $corners {
    set arrival_file $work_dir/arrivals.$mode.$corner.tcl
    if {![file exists $arrival_file]} {
      error "handoff: $arrival_file is missing, run scripts/handoff_corner.tcl for $mode at $corner first"
    }
    set channel [open $arrival_file]
    set arrivals [read $channel]
    close $channel

    # Reference pins recorded at this corner by handoff_corner.tcl
    set table [list [format "#   %-9s %10s %12s  %s" clock "mean (ns)" "offset (ns)" "reference pin"]]
    dict for {clock_name values} $arrivals {
      lappend table [format "#   %-9s %10.3f %+12.4f  %s" $clock_name \
        [dict get $values mean] [dict get $values offset] [dict get $values reference]]
      puts [format "Hand-off: %-5s %-13s %-9s reference %s, %+.4f ns from the mean" \
        $mode $corner $clock_name [dict get $values reference] [dict get $values offset]]
    }

    set sdc_name $design_name.$mode.$corner.sdc
    set lines [list $ruler "# $sdc_name" "# $title at $corner" $ruler ""]
    lappend lines "# Generated by scripts/handoff.tcl from $source_sdc"
    lappend lines "# and the routed layout. Regenerate it with make handoff rather than edit it."

    # Budgets
    # The source line of the sign-off procedures becomes the note below, and
    # each clock's arrival words become the option words of its reference pin.
    set reference ""
    set drop_blank 0
    foreach line [lrange $source_lines 4 end] {
      if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        lappend lines \
          "# Budgets against the mean clock arrival" \
          "# Each budget counts from the clock pin of the register nearest the mean" \
          "# arrival of its clock at $corner, the register that sign-off takes" \
          "# when it times this corner on its own. This file holds at $corner" \
          "# only, and every other corner has a file of its own. A budget taken" \
          "# against the clock pin of a timing model counts from the mean arrival" \
          "# below, which is added to an input delay and taken from an output delay." \
          "# Arrivals count from the clock edge at the input of the port driver of" \
          "# the constraints." \
          "#" \
          {*}$table \
          "" \
          "# The trees are built, so the reference pins see their real arrival." \
          "set_propagated_clock \[all_clocks\]"
        continue
      }
      if {[regexp {^\s*set\s+outside\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> clock_name]} {
        if {![dict exists $arrivals $clock_name reference]} {
          error "handoff: no reference pin of $clock_name was recorded for $mode at $corner"
        }
        set reference "-clock $clock_name -reference_pin \[get_pins {[dict get $arrivals $clock_name reference]}\]"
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

    # Nothing of the sign-off procedures may be left
    set text [join $lines \n]
    foreach pattern {at_mean_arrival mean_clock_arrival {\$outside} {^\s*source\s} {/opt/signoff}} {
      if {[regexp -line -- $pattern $text match]} {
        error "handoff: the $mode constraints at $corner still hold '$match' after the budgets were written out"
      }
    }

    set sdc_file $handoff_dir/$sdc_name
    set channel [open $sdc_file w]
    puts $channel $text
    close $channel
    puts "Hand-off: wrote $sdc_file"
  }
}
