# =============================================================================
# global_place.tcl
# Timing and routability driven global placement
# =============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_db $results_dir/3_scan_swap.odb
read_liberty $slow_lib
read_liberty $sram_lib
read_sdc $func_sdc
source $platform_dir/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Placement
# =============================================================================

# Tie cells beside some cells break npc.2 unless a site is kept free
set_placement_padding -masters $tie_master -left 1 -right 1

# The netlist is left as synthesized until the chains are stitched, so the
# scan stitch sees only the cells of synthesis. Repair follows the stitch.
global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density \
  -keep_resize_below_overflow 0

write_db  $results_dir/4_global_place.odb
write_def $results_dir/4_global_place.def
