# =============================================================================
# settings_100mhz.tcl
# Layout settings of the 100 MHz grade
# =============================================================================

# =============================================================================
# Floorplan
# =============================================================================

# South-edge pins that the base leaves to the pin placer, at the base's
# places in its routed DEF (run r21, x in um), so that the grade keeps the
# base's pins
set fixed_pins {
  scan_clk   910.110
  scan_en   1463.030
  scan_mode 1727.070
}

# =============================================================================
# Placement
# =============================================================================

# div_sync route beside the trunk (the specification, section 13.4)
set div_sync_cell       sky130_fd_sc_hd__inv_16

# The buffer at the pin drives the first 415 um of the route. As buf_4, the
# port buffer of the other inputs, it took 0.48 ns at 0.43 ns of slew.
set div_sync_first_cell sky130_fd_sc_hd__buf_12
set div_sync_spacing    600.0
set div_sync_offset     20.0
set div_sync_layers     met3-met4

# Levels of logic searched from the route's end to the divider flops
set div_sync_cone_depth 8

# =============================================================================
# Clock tree
# =============================================================================

# Trunk midpoint further down the channel east of the t1 bank, so that the
# second inverter drives a shorter wire to the divider flops and the core
# multiplexer. At the base's midpoint their clock slew read 155.6 ps at
# tt_025C_1v80, over the limit of 150, where the channel beside the trunk
# had filled with the transform's logic.
set trunk_midpoint {2480.0 1150.0}

# =============================================================================
# ECO
# =============================================================================

# The port boundary latches stand in a row of the port region. A copy of
# their leaf beside the leaf drove three of them 370 um away, at 157 ps of
# clock slew at tt_025C_1v80, so the copy stands amid its latches.
set eco_copy_at_sinks 1

# =============================================================================
# Stage scripts
# =============================================================================

set stage_scripts {
  floorplan_pins      flow/pins_100mhz.tcl
  global_place        flow/port_cone.tcl
  detail_place        flow/div_sync.tcl
  detail_place        tools/layout_100mhz.tcl
  detail_place_report flow/div_sync_report.tcl
  detail_place_report flow/div_sync_cone.tcl
  cts                 flow/div_sync_taps.tcl
  cts_repair          tools/layout_100mhz.tcl
  cts_report          flow/div_sync_report.tcl
  global_route        tools/layout_100mhz.tcl
  global_route        flow/div_sync_cone.tcl
  eco                 tools/layout_100mhz.tcl
}
