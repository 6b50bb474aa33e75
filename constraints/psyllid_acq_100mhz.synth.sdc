# =============================================================================
# psyllid_acq_100mhz.synth.sdc
# Synthesis constraints of the 100 MHz grade
# =============================================================================

source constraints/psyllid_acq_100mhz.func.sdc

# =============================================================================
# div_sync
# =============================================================================

# Synthesis sees ideal clocks, but the divider flops take clk_core 2.167 ns
# ahead of the mean arrival from which the div_sync budget counts, and the
# planned route from the north pin takes about 1.0 ns more. The input delay
# carries both, so that div_sync enters the divider's next state at its last
# gate (the specification, section 13.4).
set_input_delay -clock clk_core -max [expr {5.0 + 2.167 + 1.0}] [get_ports div_sync]
