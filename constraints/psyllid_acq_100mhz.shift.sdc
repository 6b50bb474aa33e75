# =============================================================================
# psyllid_acq_100mhz.shift.sdc
# Scan shift mode constraints of the 100 MHz grade
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# clk_core
# The PLL keeps running in this mode. Its clock reaches only the two divider
# flops, whose next state is their own output while scan_mode is high. The
# case analysis on scan_mode below takes the phase logic off their inputs,
# so no path joins clk_core to scan_clk.
create_clock -name clk_core -period 10.000 [get_ports clk_core]
set_clock_uncertainty -setup 0.300 [get_clocks clk_core]
set_clock_uncertainty -hold  0.050 [get_clocks clk_core]

# =============================================================================
# Mode
# =============================================================================

# The three clock multiplexers pass scan_clk to the core, mem and io trees,
# and the dividers are bypassed.
set_case_analysis 1 [get_ports scan_mode]

# Scan flops take their scan input and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

# Both raw resets are held high during shift, because the synchronizer flops
# are part of the chains.
set_case_analysis 1 [get_ports {rst_core_n rst_io_n}]

# =============================================================================
# Derates and port electrical
# =============================================================================

# Cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so its delays are derated by 10% at every
# corner in place of a slow and a fast view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Port drivers and loads (10 fF)
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# =============================================================================
# Slew limit
# =============================================================================

# Set on the design for the SRAM pins, as in the functional mode.
set_max_transition 0.75 [current_design]

# =============================================================================
# Scan ports on scan_clk
# =============================================================================

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival scan_clk]

set_input_delay  {*}$outside -max 10.0 [get_ports scan_in[*]]
set_input_delay  {*}$outside -min 0.0  [get_ports scan_in[*]]

set_output_delay {*}$outside -max 10.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0  [get_ports scan_out[*]]

# =============================================================================
# Functional ports on scan_clk
# =============================================================================

# The tester holds the functional inputs still during shift. They are timed on
# scan_clk with the scan budgets, so that no path starts from an unclocked port.
set_input_delay  {*}$outside -max 10.0 [get_ports {in_valid in_data[*] in_last out_ready div_sync}]
set_input_delay  {*}$outside -min 0.0  [get_ports {in_valid in_data[*] in_last out_ready div_sync}]

set_output_delay {*}$outside -max 10.0 [get_ports {in_ready out_valid out_data[*] out_last}]
set_output_delay {*}$outside -min 0.0  [get_ports {in_ready out_valid out_data[*] out_last}]
