--- a/tb/README.rst
+++ b/tb/README.rst
@@ -765,6 +765,20 @@
 on a listed survivor that is killed, on a failed build and on a run that
 does not end.
 
+The argument is proved for each listed survivor. ``make
+LEVEL=psyllid_acq_eco2 test-slot-proofs`` builds a miter of the revision C
+sequencer against each mutant, with every register compared in every
+cycle, and proves abort, clear_rejected and clear_dropped equal to it by
+k-induction (slot proofs, sections 2 and 3). The proofs assume three
+request rules: the requests change only in the first phase-0 cycle after a
+cycle of another phase, START never comes with ABORT or a flag clear
+outside engine reset, and samples_dropped is high only in phase 3. The
+same rules are bound to the sequencer in every revision C sweep and in the
+mutant builds, where a broken rule stops the run with an error that names
+it. The killed mutants start, clear_realigned and report_taken fail the
+proof from its base case, and test-slot-rules shows each rule stopping a
+short bench on a bad request pattern.
+
 At the base and revision B the hand-over of a report has the same fault,
 which realign_report shows at those levels (section 3.5.1) and slot_report
 on the RTL of revision B (section 3.5.2).
