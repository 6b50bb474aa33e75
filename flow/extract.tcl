# =============================================================================
# extract.tcl
# Extraction of a routed DEF at the slow and fast corners
# =============================================================================

# Run by the ECO stage in a session of its own:
#   EXTRACT_DEF=... EXTRACT_PREFIX=... openroad -exit -no_init flow/extract.tcl
# writes EXTRACT_PREFIX_CORNER.spef for each corner.

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(EXTRACT_DEF)
set_cut_resistances

foreach {corner rules} [list $slow_corner $slow_rc_rules $fast_corner $fast_rc_rules] {
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file $rules
  write_spef $::env(EXTRACT_PREFIX)_$corner.spef
}
