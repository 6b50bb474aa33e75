# =============================================================================
# repair_100mhz.tcl
# Timing repair options of the 100 MHz grade
# =============================================================================

# The layout tool's own view of div_sync, with both corners loaded, takes its
# budget from a later clk_core register than sign-off's mean arrival, and so
# read the path 0.7 ns short where sign-off met it. Repair went by that
# worst end and gave up the others, one of which missed by 0.038 ns at
# sign-off, so it closes every end within reach.
set_opt_config -close_reachable 1
