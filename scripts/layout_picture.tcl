# =============================================================================
# layout_picture.tcl
# Picture of a layout DEF for the documents
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_lef     $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

save_image -resolution 4.0 $::env(PICTURE_PNG)
