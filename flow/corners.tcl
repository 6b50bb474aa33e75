# =============================================================================
# corners.tcl
# Slow and fast timing corners with the SRAM view
# =============================================================================

# The SRAM has a typical view only, which serves both corners under the
# derates of the SDC
define_corners $slow_corner $fast_corner
read_liberty -corner $slow_corner $slow_lib
read_liberty -corner $slow_corner $sram_lib
read_liberty -corner $fast_corner $fast_lib
read_liberty -corner $fast_corner $sram_lib
