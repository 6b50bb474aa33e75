# =============================================================================
# div_sync_report.tcl
# div_sync from its pin to the divider flops at ss
# =============================================================================

foreach flop [get_cells $divider_flops] {
  set scene_option [expr {[info exists slow_corner] && [llength [sta::scenes]] > 1 ? [list -scenes $slow_corner] : {}}]
  sta::with_output_to_variable text \
    [list report_checks -path_delay max -digits 3 {*}$scene_option -from [get_ports div_sync] -to $flop]
  if {![regexp {(-?[0-9.]+)\s+\S\s+div_sync \(in\)} $text -> pin_arrival]
      || ![regexp {(-?[0-9.]+)\s+data arrival time} $text -> data_arrival]
      || ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "div_sync report: no path from div_sync to [get_full_name $flop]"
  }
  puts [format "div_sync: pin to %s/D %.3f ns, slack %.3f ns" [get_full_name $flop] \
    [expr {$data_arrival - $pin_arrival}] $slack]
}
