# ==============================================================================
# psyllid_acq_100mhz.toml
# Sign-off configuration of the 100 MHz grade
# ==============================================================================

include = "signoff/psyllid_acq_100mhz.limits.toml"
design  = "grade/design.json"

[files]
synth = "build/synth_100mhz/psyllid_acq.v"
def   = "build/psyllid_acq_100mhz/final.def"
gds   = "build/psyllid_acq_100mhz/final.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/psyllid_acq_100mhz.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psyllid_acq_100mhz.shift.sdc"]

# clk_core in shift mode
# The divider flops take clk_core ahead of the core multiplexer, so the shift
# constraints define it for them, with the limits of the func mode.
[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

# ==============================================================================
# Macros
# ==============================================================================

# The layout reads a run-time copy of the LEF with antenna gate areas on the
# inputs, written by scripts/sram_lef_copy.sh
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["sim/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef   = "build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Design review finding R8
[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns of slew, which no kit cell meets at the slow corner; they are held to the SDC limit of 0.75 ns"

# The divider flops take clk_core at the end of the trunk, ahead of the core
# multiplexer and every register on the tree (the specification, section
# 3.2). They capture div_sync, so they are port registers, and they generate
# clk_mem and clk_io from that early edge.
[[timing.offset]]
name   = ["u_clocks.mem_div_q*", "u_clocks.io_div_q*"]
reason = "registers clocked apart for pin timing: the divider flops take clk_core at the end of the trunk, ahead of the core multiplexer and the tree, so that the divided clocks start as early as possible"

# ==============================================================================
# Crossings
# ==============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_io_n"]
modes  = ["func"]
reason = "raw resets from outside the block, each entering only plain two-stage synchronizers (u_core_sync, u_io_sync and u_io_root_sync)"

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains in the layout, after the first global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches that the chain stitching puts where a chain passes from one clock tree to another"

# Every engine output toward a macro or toward the port side passes a
# low-transparent latch on clk_core, which gives the same-edge paths into
# clk_mem and clk_io their hold time (specification, section 3.3). The latches
# have no scan twin and stay out of the chains.
[[allow]]
what   = "latch"
names  = ["u_port_boundary.*", "u_mem_*.u_boundary.*", "u_mem_*.masked.u_mask.*"]
reason = "boundary latches on the engine outputs toward the macros and the port side, which close on the clk_core edge at which clk_mem and clk_io rise and so hold those paths without delay cells"

# ==============================================================================
# Port budgets beside the specification's
# ==============================================================================

# Drivers and loads of every port
[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Scan ports in functional mode, where they carry no data
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 2.0]

# Every port in shift mode, on scan_clk
[[timing.port]]
name      = ["scan_in*", "in_valid", "in_data*", "in_last", "out_ready", "div_sync"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = ["scan_out*", "in_ready", "out_valid", "out_data*", "out_last"]
modes     = ["shift"]
output_ns = [0.0, 10.0]
