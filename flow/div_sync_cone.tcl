# =============================================================================
# div_sync_cone.tcl
# div_sync's next-state logic kept as placed
# =============================================================================

# The gates between the planned route and the divider flops are sized at
# placement. Repair at the clock tree times the route on placement
# estimates, which read it 1.1 ns slower than its met3 and met4 wires, and
# strung buffers into these gates that cost 0.35 ns on the routed layout.
# They are kept from placement until global route, whose estimates follow
# the route's layers, and repair may size them from there on.
source flow/div_sync_procs.tcl

set block [ord::get_db_block]
set kept      [lmap inst [div_sync_cone $div_sync_cone_depth] { $inst getName }]
set kept_nets [lmap name $kept { [[output_iterm [$block findInst $name]] getNet] getName }]
lappend kept_nets [[[output_iterm [div_sync_route_end]] getNet] getName]
if {$stage_point eq "global_route"} {
  unset_dont_touch [get_cells $kept]
  unset_dont_touch [get_nets $kept_nets]
  puts "div_sync cone: [llength $kept] gates and [llength $kept_nets] nets released: [join [lsort $kept] { }]"
} else {
  set_dont_touch [get_cells $kept]
  set_dont_touch [get_nets $kept_nets]
  puts "div_sync cone: [llength $kept] gates and [llength $kept_nets] nets kept: [join [lsort $kept] { }]"
}
