# =============================================================================
# patch_equiv.tcl
# A patched module proved equal to its source
# =============================================================================

# EQUIV_GOLD and EQUIV_GATE name the rtl folders, EQUIV_MODULE the module
# and its file. The two copies keep the same registers, so the proof pairs
# them by name and shows every output and next state equal by induction.
set module $::env(EQUIV_MODULE)

foreach {side folder} [list gold $::env(EQUIV_GOLD) gate $::env(EQUIV_GATE)] {
  yosys read_slang $folder/psyllid_pkg.sv $folder/$module.sv --top $module
  yosys proc
  yosys rename $module $side
  yosys design -stash $side
}
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys opt_clean
yosys async2sync

yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 2
yosys equiv_induct -seq 2
yosys equiv_status -assert
