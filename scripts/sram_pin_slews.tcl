# =============================================================================
# sram_pin_slews.tcl
# Worst input slew at every SRAM pin on the routed layout
# =============================================================================

# Run after the clock check, which writes the SPEF that this reads:
#   CHECK_DEF=build/psyllid_acq/final.def openroad -exit -no_init scripts/sram_pin_slews.tcl

source flow/settings.tcl

set def_file $::env(CHECK_DEF)
set spef_dir [expr {[info exists ::env(CHECK_SPEF_DIR)] ? $::env(CHECK_SPEF_DIR) : $reports_dir}]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_def $def_file

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $spef_dir/check_clocks_slow.spef

# =============================================================================
# Slew by pin group
# =============================================================================

# The view is characterised for input slews up to 0.04 ns
set table_limit 0.04

set groups {}
set count 0
foreach macro [get_cells -filter "ref_name == $sram_master"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    regsub {\[[0-9]+\]$} $name {} group
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} continue
    incr count
    if {![dict exists $groups $group] || $slew > [lindex [dict get $groups $group] 0]} {
      dict set groups $group [list $slew [get_full_name $pin]]
    }
  }
}
if {$count == 0} {
  error "sram_pin_slews: no SRAM input pin has a slew"
}

puts ""
puts "SRAM input slew at $slow_corner on $def_file ($count pins)"
puts [format "%-8s %8s  %s" pin slew worst]
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] slew pin
  puts [format "%-8s %8.3f  %s%s" $group $slew $pin [expr {$slew > $table_limit ? "  (beyond the view's table)" : ""}]]
}
