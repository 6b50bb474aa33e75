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
set flow_sdc     $::env(FLOW_SDC_FILE)

# =============================================================================
# Floorplan
# =============================================================================

# Outline
# The die is fixed at RTL freeze to what 46% gave on the frozen netlist. The
# floorplan still derives it from the utilization and reports both.
set utilization   0.46
set aspect_ratio  1.6
set frozen_die    {3246.68 2029.12}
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

# Least distance (um) beyond the router's spacing at which the straps end
# short of the keep-out
set keepout_grid_margin 1.0

# =============================================================================
# Placement and scan
# =============================================================================

# Cells fill about a tenth of the free rows. A target density of 0.3 spreads
# them so that the route estimate of global placement in its worst 5% of
# tiles falls from about 1.15 of capacity at 0.6 to between 0.9 and 1.1.
set place_density  0.30

# Channels between macros narrower than this get a soft placement blockage
set channel_blockage_width 160.0
set scan_chains    8
set lockup_master  sky130_fd_sc_hd__dlxtn_1
set lockup_prefix  scan_lockup_
set boundary_latch_patterns {u_port_boundary.* u_mem_*.u_boundary.* u_mem_*.masked.u_mask.*}
set tie_master     sky130_fd_sc_hd__conb_1

# npc.2 padding
# and2_0 (npc notch 0.16 um inside its left edge) and conb_1 (npc 0.255 um
# inside both edges) take part in every cell pair of the library whose npc
# shapes can come closer than 0.27 um, as scripts/npc_pairs.py finds from
# the cell layouts. Both sides are padded, because the placer pads in its
# own frame and mirrors cells in x.
set npc_padding_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set port_buffer    sky130_fd_sc_hd__buf_4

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
# Corners
# =============================================================================

set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set fast_lib    [file join [file dirname $slow_lib] sky130_fd_sc_hd__ff_n40C_1v95.lib]

# Extraction rules of the kit, maximum RC for the slow corner and minimum RC
# for the fast one
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set slow_rc_rules $rc_rules_dir/rules.openrcx.sky130A.max.calibre
set fast_rc_rules $rc_rules_dir/rules.openrcx.sky130A.min.calibre

# Cut resistances (ohm) of the kit's technology LEF
# The flow's technology LEF gives the cuts none, so its extraction left every
# via out, and clk_core read 26 ps early against sign-off on run r15.
set kit_tech_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

proc set_cut_resistances {} {
  set channel [open $::kit_tech_lef]
  set layer ""
  set cut 0
  set count 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^LAYER (\S+)} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE CUT} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {$tech_layer eq "NULL"} {
        error "set_cut_resistances: no layer $layer in the database"
      }
      $tech_layer setResistance $ohms
      incr count
    }
  }
  close $channel
  if {$count != 5} {
    error "set_cut_resistances: $count cut resistances in $::kit_tech_lef, not 5"
  }
}

# =============================================================================
# Clock tree
# =============================================================================

# Root cells of the clock unit, placed at the crossing of the central
# channels before the tree is built
set clock_unit_cells {
  u_clocks.u_core_mux.u_cell_select
  u_clocks.u_core_mux.u_cell_test
  u_clocks.u_core_mux.u_cell_func
  u_clocks.u_core_mux.u_cell
  u_clocks.mem_div_q*
  u_clocks.u_mem_buffer.u_cell
  u_clocks.u_mem_mux.u_cell_select
  u_clocks.u_mem_mux.u_cell_test
  u_clocks.u_mem_mux.u_cell_func
  u_clocks.u_mem_mux.u_cell
  u_clocks.io_div_q*
  u_clocks.u_io_buffer.u_cell
  u_clocks.u_io_mux.u_cell_select
  u_clocks.u_io_mux.u_cell_test
  u_clocks.u_io_mux.u_cell_func
  u_clocks.u_io_mux.u_cell
}
set divider_flops {u_clocks.mem_div_q* u_clocks.io_div_q*}
set centre_banks  {u_mem_t0 u_mem_t1 u_mem_t2 u_mem_t3}

set clock_gate_master  sky130_fd_sc_hd__sdlclkp_*
set scan_delay_cell    sky130_fd_sc_hd__dlygate4sd3_1
set divider_tap_buffer sky130_fd_sc_hd__buf_1
set sram_pin_buffer    sky130_fd_sc_hd__buf_4
set trunk_rule         clock_trunk

set divider_flop_cell  sky130_fd_sc_hd__dfxtp_4
set divider_buffer_cell sky130_fd_sc_hd__clkbuf_8

# Trunk of two inverters, one beside the clk_core pin and one in the channel
# east of the t1 bank, half way to the clock unit
set trunk_inverter     sky130_fd_sc_hd__clkinv_16
set trunk_midpoint     {2480.0 1364.0}

# Tree cells
set tree_inverter      sky130_fd_sc_hd__clkinv_16
set leaf_inverters     {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set leaf_buffers       {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Leaf clusters: largest span (x + y, um) and sink count of a leaf, and the
# estimated load (fF) above which a leaf takes the larger cell
set leaf_span          250.0
set leaf_sinks         32
set leaf_large_load    80.0

# A group is split at the widest gap between sinks within this share of the
# median, so that clusters stop at macro edges
set split_window       0.1

# Share of the way from the middle of a part to the parent cell at which a
# tree cell below the first level stands. At the middle, registers at the
# near side of a part went out to it and back.
set parent_pull        0.4

# Tree cells whose output slew by the placement estimate exceeds this (ns)
# share their loads with a copy, except those at a gate or multiplexer. At
# 0.35 ns a cell that the estimate put at 0.3 ns drove 0.4 pF at 0.44 ns of
# slew after routing, on the path to the latest clk_core register.
set split_slew         0.28

# An inverter beside a clock gate shares the loads of the cells it drives
# only while it drives fewer than this many, since each copy adds 0.04 pF
# at the gate. With no bound it drove 0.59 pF after two rounds.
set pad_fanout_limit   8

# Delay cells for early leaves, with their delay (ns) at ss_100C_1v60 into
# a clkbuf_16
set delay_cells {
  sky130_fd_sc_hd__clkbuf_2        0.30
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.48
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.62
}

# Least distance (ns) that a padded leaf keeps from the latest of its clock
set clock_pad_gap  0.25

# Each large gated branch starts with a clkinv_16 beside its gate (pad),
# which drives one first-level cell for each quarter of the branch at the
# gate (fan). A single first cell drove four long wires, up to 0.96 pF at
# 0.9 ns of slew, and the cell after it paid for that slew again. The
# ungated branch starts the same way from a clkinv_8 at the multiplexer, so
# that the root net at the clock gates stays within the clock slew limit at
# the typical corner (152 ps at the divider flops with clkinv_16 in run r11,
# limit 150), and one first-level cell for each half.

# Branches of the tree, by clock gate, the ungated clk_core registers and the
# divided clocks. Each level halves its group as many times as its entry in
# depths says, and cells lists the cell of every level, leaf last. start
# tells where the first level stands: root puts one cell at the driver and
# the first level at the middle of the group, top puts the first level at
# the driver, and fan puts one first-level cell for each part at the driver.
# Every branch has an even number of inverters. balance gives the window
# (ns) below the latest of the clock within which its leaves are padded.
set clock_branches {
  ungated              {start fan  depths {1 1 1 1 2} cells {inv inv inv inv leaf} pad sky130_fd_sc_hd__clkinv_8 balance 0.45}
  u_fold.u_lane_gate   {start fan  depths {2 2 2}     cells {inv inv leaf} pad sky130_fd_sc_hd__clkinv_16 balance 0.45}
  u_fold.u_load_gate   {start fan  depths {2 2 2}     cells {inv inv leaf} pad sky130_fd_sc_hd__clkinv_16 balance 0.45}
  u_xform.u_clock_gate {start fan  depths {2 2 2}     cells {inv inv leaf} pad sky130_fd_sc_hd__clkinv_16 balance 0.45}
  u_search.u_gate      {start fan  depths {2 2 2}     cells {inv inv leaf} pad sky130_fd_sc_hd__clkinv_16 balance 0.45}
  u_code.u_code_gate   {start root depths {}          cells {sky130_fd_sc_hd__clkinv_8 leaf}
                        pad sky130_fd_sc_hd__clkdlybuf4s25_2}
  io                   {start root depths {2 2}       cells {inv inv inv leaf}}
  mem                  {start fan  depths {3 0}       cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_16}
                        balance 0.4}
}

# Slack kept in hand by every timing repair. On run r12's routed layout the
# flow's own extraction read setup up to 0.02 ns better than sign-off and
# hold within 0.01 ns of it in the func mode, so 0.05 ns covers both.
set setup_margin 0.05
set hold_margin  0.05

# =============================================================================
# Routing
# =============================================================================

set signal_layers met1-met4
set clock_layers  met3-met4

# Global route capacity held back on each layer, so that the detailed router
# finds room at pins on met1 and met2
set layer_adjustments {
  met1 0.45
  met2 0.35
  met3 0.10
  met4 0.10
}

# Margins of electrical repair on global routes, in percent
set route_slew_margin 30
set route_cap_margin  10

# Antenna repair
set diode_master  sky130_fd_sc_hd__diode_2
set antenna_margin 30

# Fill
set filler_masters {
  sky130_fd_sc_hd__fill_1
  sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_8
}

# =============================================================================
# ECO
# =============================================================================

# Early clk_core and clk_mem leaves on extracted wires are padded to within
# this window (ns) below the latest leaf of their clock, and no pad brings
# its leaf closer to the latest than the gap. The delay cells take up to 0.1 ns more than their entry in
# delay_cells where the slew at their input is high, which the gap covers.
set eco_clock_window 0.45
set eco_clock_gap    0.20

# Rounds of leaf padding after the first, each on the routes of the last
set eco_balance_rounds 2

# Minimum hole area of each routing layer in um2, from the kit's rules m1.7,
# m2.7, m3.7 and m4.7, and the rounds of the ECO stage that route the nets
# around a smaller hole again
set metal_hole_limits {met1 0.14 met2 0.14 met3 0.2 met4 0.2}
set metal_hole_rounds 3

# Register clock slew (ns) at ss_100C_1v60 above which the ECO shares a
# leaf's registers with a copy. 0.217 ns there read 0.150 ns at tt_025C_1v80.
set eco_leaf_slew 0.20

# A leaf's copy stands beside the leaf, or amid the registers it takes over
set eco_copy_at_sinks 0

# A padded leaf later than the latest unpadded one gets a smaller delay cell
# until it lies this far (ns) below that leaf
set eco_trim_gap     0.05

# =============================================================================
# Floorplan check
# =============================================================================

set utilization_tolerance 0.01
set clock_reach_limit     3800.0
set clock_pin_window      200.0

# =============================================================================
# Level settings
# =============================================================================

# The 100 MHz grade sets its own values and adds scripts at named points of
# the stages. The other levels have none.
set stage_scripts {}
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}

proc run_stage_scripts {point} {
  set ::stage_point $point
  foreach {name script} $::stage_scripts {
    if {$name eq $point} {
      uplevel #0 [list source $script]
    }
  }
}
