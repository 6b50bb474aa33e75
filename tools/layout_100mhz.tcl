# =============================================================================
# layout_100mhz.tcl
# laypnr options of the 100 MHz grade by stage point
# =============================================================================

# The planned div_sync route keeps to met3 and met4 (set_net_routing is
# laypnr's own command).
#
# The layout tool's own view of div_sync, with both corners loaded, takes its
# budget from a later clk_core register than sign-off's mean arrival, and so
# read the path 0.7 ns short where sign-off met it. Repair went by that
# worst end and gave up the others, one of which missed by 0.038 ns at
# sign-off, so it closes every end within reach (-close_reachable).
switch -- $::stage_point {
  detail_place {
    set_net_routing -layers $::div_sync_layers [get_nets $::div_sync_route_nets]
    set_opt_config -close_reachable 1
  }
  cts_repair -
  global_route -
  eco {
    set_opt_config -close_reachable 1
  }
  default {
    error "layout_100mhz: no options for stage point $::stage_point"
  }
}
