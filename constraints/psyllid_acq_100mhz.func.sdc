# =============================================================================
# psyllid_acq_100mhz.func.sdc
# Functional mode constraints of the 100 MHz grade
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================

# clk_core
create_clock -name clk_core -period 10.000 [get_ports clk_core]
set_clock_uncertainty -setup 0.300 [get_clocks clk_core]
set_clock_uncertainty -hold  0.050 [get_clocks clk_core]

# clk_mem
# Created on the clock buffer after the divider flop, not on the flop output,
# because the tree builder fails on a generated clock at a register output.
# The divider flops take clk_core ahead of the core multiplexer.
create_generated_clock -name clk_mem \
  -source [get_ports clk_core] \
  -master_clock clk_core -divide_by 2 \
  [get_pins u_clocks.u_mem_buffer.u_cell/X]
set_clock_uncertainty -setup 0.600 [get_clocks clk_mem]
set_clock_uncertainty -hold  0.050 [get_clocks clk_mem]

# clk_io
# Created on the clock buffer after the divider flop, as for clk_mem.
create_generated_clock -name clk_io \
  -source [get_ports clk_core] \
  -master_clock clk_core -divide_by 4 \
  [get_pins u_clocks.u_io_buffer.u_cell/X]
set_clock_uncertainty -setup 1.200 [get_clocks clk_io]
set_clock_uncertainty -hold  0.050 [get_clocks clk_io]

# =============================================================================
# Mode
# =============================================================================

# The three clock multiplexers select the functional clocks.
set_case_analysis 0 [get_ports scan_mode]

# Scan flops take their D input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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

# The SRAM view limits the addr0, addr1 and wmask0 slew to 0.04 ns, which no
# cell meets. The flow reads a run-time copy of the view without that limit,
# and these pins are held to the limit below. The timer takes a slew limit on
# the design but not on single pins, so it binds every pin, at half the kit
# cells' own 1.5 ns.
set_max_transition 0.75 [current_design]

# =============================================================================
# Packet ports on clk_io
# =============================================================================

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk_io]

set_input_delay  {*}$outside -max 20.0 [get_ports {in_valid in_data[*] in_last out_ready}]
set_input_delay  {*}$outside -min 0.0  [get_ports {in_valid in_data[*] in_last out_ready}]

set_output_delay {*}$outside -max 17.8 [get_ports {in_ready out_valid out_data[*] out_last}]
set_output_delay {*}$outside -min 0.0  [get_ports {in_ready out_valid out_data[*] out_last}]

# =============================================================================
# Divider alignment and scan ports on clk_core
# =============================================================================

set outside [at_mean_arrival clk_core]

set_input_delay  {*}$outside -max 5.0 [get_ports div_sync]
set_input_delay  {*}$outside -min 0.0 [get_ports div_sync]

# The scan ports carry no data in this mode. They are timed on clk_core with
# loose budgets, so that every port has a clock in every mode.
set_input_delay  {*}$outside -max 2.0 [get_ports scan_in[*]]
set_input_delay  {*}$outside -min 0.0 [get_ports scan_in[*]]

set_output_delay {*}$outside -max 2.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# =============================================================================
# Resets
# =============================================================================

# rst_core_n and rst_io_n are asynchronous and enter only two-stage
# synchronizers. The path from each pin to the first stages is bounded to one
# clk_core period, which keeps it well inside the minimum reset length of four
# clk_io cycles.
set_max_delay -ignore_clock_latency 10.000 -from [get_ports {rst_core_n rst_io_n}]

# The first synchronizer stage resolves a hold miss on a raw reset, so hold
# is not checked from these ports.
set_false_path -hold -from [get_ports {rst_core_n rst_io_n}]
