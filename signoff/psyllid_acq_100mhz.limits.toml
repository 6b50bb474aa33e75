# ==============================================================================
# psyllid_acq_100mhz.limits.toml
# Sign-off limits of the 100 MHz grade
# ==============================================================================

kind = "block"
kit  = "sky130hd"

# Planned size ceiling, twice the 39,000-cell estimate
cells = 78000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# Assumed power of each SRAM macro
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# ==============================================================================
# Corners
# ==============================================================================

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# ==============================================================================
# Clocks
# ==============================================================================

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "clk_mem"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "clk_io"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ==============================================================================
# Port budgets
# ==============================================================================

# Packet inputs, valid 20.0 ns after the clk_io edge, as at 90 MHz
[[timing.port]]
name     = ["in_valid", "in_data*", "in_last", "out_ready"]
modes    = ["func"]
input_ns = [0.0, 20.0]

# Packet outputs, required 17.8 ns before the next clk_io edge, as at 90 MHz
[[timing.port]]
name      = ["in_ready", "out_valid", "out_data*", "out_last"]
modes     = ["func"]
output_ns = [0.0, 17.8]

# Divider alignment, 5.0 ns after the clk_core edge, as at 90 MHz
[[timing.port]]
name     = "div_sync"
modes    = ["func"]
input_ns = [0.0, 5.0]

# ==============================================================================
# Throughput
# ==============================================================================

# Planned grid: 8 accelerations x 16 fine frequencies, 5 coarse shifts each
[[goal]]
figure = "satellite_cycles"
value  = "bench_run_cycles + (128 - bench_run_hypotheses) * bench_hypothesis_cycles"
max    = 5100000

[[goal]]
figure = "bench_transform_cycles"
max    = 5400

# ==============================================================================
# Outline
# ==============================================================================

# Fixed at RTL freeze: 3,246.68 x 2,029.12 um, 1.6:1, long side east-west
[[goal]]
figure = "die_area_um2"
max    = 6587904
