# =============================================================================
# slot_proofs.sby
# Slot mutants of revision C against its sequencer
# =============================================================================

[tasks]
abort
clear_rejected
clear_dropped
start
clear_realigned
report_taken

[options]
mode prove
depth 4
timeout 150

[engines]
smtbmc yices

[script]
plugin -i slang
read_slang psyllid_pkg.sv sequencer.sv sequencer_mutant.sv --top sequencer --top sequencer_mutant
proc
opt_clean
expose -dff -shared sequencer sequencer_mutant
miter -equiv -flatten -make_outcmp -make_assert sequencer sequencer_mutant miter
read_verilog -sv -formal slot_rules.sv slot_miter.sv
hierarchy -top slot_miter
proc
flatten
setundef -undriven -anyseq
opt_clean

[files]
../build/slot_proofs/src/psyllid_pkg.sv
../build/slot_proofs/src/sequencer.sv
../build/slot_proofs/src/registers.svh
slot_rules.sv
slot_miter.sv
abort:           ../build/slot_proofs/src/abort/sequencer_mutant.sv
clear_rejected:  ../build/slot_proofs/src/clear_rejected/sequencer_mutant.sv
clear_dropped:   ../build/slot_proofs/src/clear_dropped/sequencer_mutant.sv
start:           ../build/slot_proofs/src/start/sequencer_mutant.sv
clear_realigned: ../build/slot_proofs/src/clear_realigned/sequencer_mutant.sv
report_taken:    ../build/slot_proofs/src/report_taken/sequencer_mutant.sv
