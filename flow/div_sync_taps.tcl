# =============================================================================
# div_sync_taps.tcl
# Divider outputs released for the clock unit's taps
# =============================================================================

source flow/div_sync_procs.tcl

set block [ord::get_db_block]
set divider_outputs [lmap cell [get_cells $divider_flops] { [[output_iterm [$block findInst [get_full_name $cell]]] getNet] getName }]
unset_dont_touch [get_nets $divider_outputs]
puts "div_sync: divider outputs released: [join $divider_outputs { }]"
