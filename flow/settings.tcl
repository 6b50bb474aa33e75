# =============================================================================
# settings.tcl
# Layout settings of psyllid_acq by stage
# =============================================================================

set design_name  psyllid_acq
set results_dir  $::env(RESULTS_DIR)
set reports_dir  $results_dir/reports
set thread_count $::env(LAYOUT_THREADS)

# =============================================================================
# Libraries
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef     $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef     $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_lef     $::env(SRAM_LEF)
set slow_lib     $::env(KIT_SLOW_LIB)
set sram_lib     $::env(SRAM_LIB)
set sram_master  sky130_sram_2kbyte_1rw1r_32x512_8

set netlist      $::env(SYNTH_NETLIST)
set func_sdc     $::env(FUNC_SDC)

# =============================================================================
# Floorplan
# =============================================================================

# Outline
set utilization   0.46
set aspect_ratio  1.6
set site_name     unithd

# Core margins in um (bottom top left right), on the row and site grids.
# The east margin is wider because the east column is flush with the core
# edge, and the macro side pins there are reached through the margin.
set core_margin   {10.88 10.88 10.12 30.36}

# PLL keep-out at the north-east corner of the die
set keepout_size  250.0
set keepout_layers {met1 met2 met3 met4 met5}

# Macros
set channel_min    100.0
set centre_channel 140.0
set macro_halo     10.0

# Shares of the width left over by the four macro columns: west of S0 and
# S1, between them and the transform banks, between the banks, and between
# the banks and the east column
set column_gap_shares {0.25 0.25 0.30 0.20}

# Taps
set tap_master     sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance   14

# Pins
set pin_layer_horizontal met3
set pin_layer_vertical   met2
set clock_pin_offset     15.0
set port_logic_reach     200.0
set clock_reach_limit    3800.0
set clock_reach_margin   250.0

# =============================================================================
# Power grid
# =============================================================================

set power_net     VPWR
set ground_net    VGND
set rail_width    0.48
set met4_width    1.6
set met4_pitch    27.14
set met4_offset   13.57
set met5_width    1.6
set met5_pitch    27.2
set met5_offset   13.6
set supply_pin_length 2.0

# =============================================================================
# Placement and scan
# =============================================================================

# Cells fill about a tenth of the free rows. A target density of 0.3 spreads
# them so that the route estimate of global placement in its worst 5% of
# tiles falls from about 1.15 of capacity at 0.6 to between 0.9 and 1.1.
set place_density  0.30
set scan_chains    8
set lockup_master  sky130_fd_sc_hd__dlxtn_1
set tie_master     sky130_fd_sc_hd__conb_1

# Flops and their scan twins
set scan_map {
  sky130_fd_sc_hd__dfxtp_1  sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2  sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4  sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfxbp_1  sky130_fd_sc_hd__sdfxbp_1
  sky130_fd_sc_hd__dfxbp_2  sky130_fd_sc_hd__sdfxbp_2
}

# Clock trees, by the multiplexer at their root
set clock_roots {
  core u_clocks.u_core_mux.u_cell
  mem  u_clocks.u_mem_mux.u_cell
  io   u_clocks.u_io_mux.u_cell
}

# Synchronizer first stages, which never end a chain
set sync_first_stages {
  u_clocks.u_core_sync.stage1_q
  u_clocks.u_io_sync.stage1_q
  u_clocks.u_io_root_sync.stage1_q
}

# =============================================================================
# Routing
# =============================================================================

set signal_layers met1-met4
set clock_layers  met3-met4

# =============================================================================
# Floorplan check
# =============================================================================

set utilization_tolerance 0.01
set clock_reach_limit     3800.0
set clock_pin_window      200.0
