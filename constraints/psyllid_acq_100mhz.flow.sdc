# =============================================================================
# psyllid_acq_100mhz.flow.sdc
# Layout repair constraints of the 100 MHz grade
# =============================================================================

# The layout reads this file for timing repair once the clock tree is built,
# so that setup and hold are repaired in both modes in one pass. Sign-off
# times each mode from its own file, with scan_mode and scan_en held by case
# analysis. The tree itself is built from the func file alone.

source constraints/psyllid_acq_100mhz.func.sdc

# =============================================================================
# Mode
# =============================================================================

# scan_mode and scan_en are left free here, so that the multiplexers pass
# both clk_core and scan_clk, and both the data and the scan inputs of every
# scan flop are timed.
unset_case_analysis [get_ports {scan_mode scan_en}]

# =============================================================================
# scan_clk
# =============================================================================

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# The clock multiplexers pass either scan_clk or the functional clocks, never
# both at once, so paths between the two groups are not timed. This holds in
# this file only. Paths among clk_core, clk_mem and clk_io stay timed.
set_clock_groups -physically_exclusive \
  -group [get_clocks scan_clk] \
  -group [get_clocks {clk_core clk_mem clk_io}]

# =============================================================================
# Ports on scan_clk
# =============================================================================

# Budgets of the shift mode, added beside those of the func mode
set outside [at_mean_arrival scan_clk]

set_input_delay  {*}$outside -max 10.0 -add_delay \
  [get_ports {scan_in[*] in_valid in_data[*] in_last out_ready div_sync}]
set_input_delay  {*}$outside -min 0.0  -add_delay \
  [get_ports {scan_in[*] in_valid in_data[*] in_last out_ready div_sync}]

set_output_delay {*}$outside -max 10.0 -add_delay \
  [get_ports {scan_out[*] in_ready out_valid out_data[*] out_last}]
set_output_delay {*}$outside -min 0.0  -add_delay \
  [get_ports {scan_out[*] in_ready out_valid out_data[*] out_last}]

# =============================================================================
# div_sync in layout repair
# =============================================================================

# With both corners loaded, the layout tool took the div_sync budget from a
# later register than sign-off's mean arrival as repair changed the tree's
# leaves (from 2.97 ns to 3.47 ns at ss in one run), and repair then worked
# on a path that sign-off met. Here the budget counts from the mean arrival
# of the slow corner, as sign-off counts it there.
set_input_delay -clock clk_core -max [expr {5.0 + [mean_clock_arrival clk_core ss_100C_1v60]}] -add_delay [get_ports div_sync]
