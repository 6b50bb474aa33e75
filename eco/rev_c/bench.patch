diff -ruN a/model/psyllid_model.py b/model/psyllid_model.py
--- a/model/psyllid_model.py
+++ b/model/psyllid_model.py
@@ -7,7 +7,7 @@
 import argparse
 import math
 import sys
-from dataclasses import dataclass
+from dataclasses import dataclass, field
 from pathlib import Path
 
 import numpy as np
@@ -590,6 +590,129 @@
 
 
 # -----------------------------------------------------------------------------
+# Identifier, status and requests at a realignment
+# -----------------------------------------------------------------------------
+
+BLOCK_ID = 0xAC03
+
+STATUS_BUSY            = 0x0001
+STATUS_ENGINE_READY    = 0x0002
+STATUS_SNAPSHOT_VALID  = 0x0004
+STATUS_LIST_VALID      = 0x0008
+STATUS_DIV_REALIGNED   = 0x0100
+STATUS_START_REJECTED  = 0x0200
+STATUS_SAMPLES_DROPPED = 0x0400
+
+ERROR_ABORTED   = 0x9001
+ERROR_REALIGNED = 0x9002
+ABORT_CYCLES    = 15
+
+REQUEST_START         = "START"
+REQUEST_ABORT         = "ABORT"
+REQUEST_CLEAR_FLAGS   = {
+    "clear of div_realigned":   "div_realigned",
+    "clear of start_rejected":  "start_rejected",
+    "clear of samples_dropped": "samples_dropped",
+}
+
+
+def core_phases(cycles, pulse_cycle=None):
+    """core_phase of each clk_core cycle from a cycle of phase 0, with div_sync
+    sampled at the edge that ends cycle pulse_cycle, and the cycle in which the
+    engine sees div_realign (None without a realignment).
+
+    A pulse sampled in a cycle of phase p holds that phase for (p + 2) mod 4
+    more cycles, and phase 2 agrees with the count."""
+    phases = []
+    phase, hold, realign = 0, 0, None
+    for cycle in range(cycles):
+        phases.append(phase)
+        if cycle == pulse_cycle and phase != 2:
+            hold = (phase + 2) % 4
+            realign = cycle + 1
+        if hold:
+            hold -= 1
+        else:
+            phase = (phase + 1) % 4
+    return phases, realign
+
+
+@dataclass
+class EngineState:
+    busy:            bool = False
+    snapshot_valid:  bool = True
+    list_valid:      bool = False
+    div_realigned:   bool = False
+    start_rejected:  bool = False
+    samples_dropped: bool = False
+    starts:          int = 0
+    reports:         list = field(default_factory=list)
+
+    def status(self):
+        flags = ((self.busy, STATUS_BUSY), (True, STATUS_ENGINE_READY), (self.snapshot_valid, STATUS_SNAPSHOT_VALID),
+                 (self.list_valid, STATUS_LIST_VALID), (self.div_realigned, STATUS_DIV_REALIGNED),
+                 (self.start_rejected, STATUS_START_REJECTED), (self.samples_dropped, STATUS_SAMPLES_DROPPED))
+        return sum(bit for present, bit in flags if present)
+
+
+def run_requests(state, requests, pulse_cycle=None, cycles=64, slot="first"):
+    """Engine state after port-side requests, each high for the whole of its
+    clk_io cycle (requests maps a request to the number of that cycle).
+
+    With slot "first" the engine takes a request in the first cycle of phase 0
+    of its clk_io cycle, as revision C does. With "every" it takes it in every
+    cycle of phase 0, as the base and revision B do, so a hold of 2 repeats
+    it."""
+    phases, realign_cycle = core_phases(cycles, pulse_cycle)
+    io_cycle = -1
+    abort_left = None
+    finish_code = 0
+    for cycle, phase in enumerate(phases):
+        first = phase == 0 and (cycle == 0 or phases[cycle - 1] != 0)
+        io_cycle += first
+        in_slot = first if slot == "first" else phase == 0
+        seen = {name for name, when in requests.items() if in_slot and when == io_cycle}
+        realign = cycle == realign_cycle
+        busy = state.busy
+
+        # Run control
+        if busy and abort_left is None and (realign or REQUEST_ABORT in seen):
+            abort_left = ABORT_CYCLES
+            finish_code = ERROR_REALIGNED if realign else ERROR_ABORTED
+        elif abort_left is not None:
+            abort_left -= 1
+            if abort_left == 0:
+                abort_left = None
+                state.busy = False
+                state.reports.append(finish_code)
+        rejected = False
+        if REQUEST_START in seen:
+            if not busy and state.snapshot_valid and not realign:
+                state.busy = True
+                state.list_valid = False
+                state.starts += 1
+            else:
+                rejected = True
+
+        # Flags, where a set wins over a clear in the same cycle
+        sets = {"div_realigned": realign, "start_rejected": rejected, "samples_dropped": False}
+        for name, flag in REQUEST_CLEAR_FLAGS.items():
+            if sets[flag]:
+                setattr(state, flag, True)
+            elif name in seen:
+                setattr(state, flag, False)
+        if realign:
+            state.snapshot_valid = False
+    return state
+
+
+def realignment_at_request(state, requests, request, offset, slot="first"):
+    """run_requests with div_sync sampled at the edge that ends the cycle
+    `offset` cycles from the slot of `request`, counted before the pulse."""
+    return run_requests(state, requests, pulse_cycle=4 * requests[request] + offset, slot=slot)
+
+
+# -----------------------------------------------------------------------------
 # Command line
 # -----------------------------------------------------------------------------
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -3,6 +3,7 @@
 # Self-checks of the reference model
 # =============================================================================
 
+import re
 from pathlib import Path
 
 import numpy as np
@@ -264,6 +265,86 @@
 
 
 # -----------------------------------------------------------------------------
+# Identifier and requests at a realignment
+# -----------------------------------------------------------------------------
+
+RTL = Path(__file__).resolve().parent.parent / "rtl"
+
+
+def hold_of(offset):
+    return ((offset % 4) + 2) % 4
+
+
+def test_block_id_is_that_of_the_rtl():
+    match = re.search(r"BLOCK_ID\s*=\s*16'h([0-9A-Fa-f]{4})", (RTL / "report_formatter.sv").read_text())
+    assert match and int(match.group(1), 16) == model.BLOCK_ID == 0xAC03
+
+
+def test_core_phases_hold_by_the_phase_sampled():
+    assert model.core_phases(8, 0) == ([0, 0, 0, 1, 2, 3, 0, 1], 1)
+    assert model.core_phases(8, 1) == ([0, 1, 1, 1, 1, 2, 3, 0], 2)
+    assert model.core_phases(8, 2) == ([0, 1, 2, 3, 0, 1, 2, 3], None)
+    assert model.core_phases(8, 3) == ([0, 1, 2, 3, 3, 0, 1, 2], 4)
+
+
+def test_start_with_a_hold_of_2_in_its_slot_is_taken_once():
+    state = model.realignment_at_request(model.EngineState(), {model.REQUEST_START: 1}, model.REQUEST_START, 0)
+    assert state.starts == 1
+    assert state.reports == [model.ERROR_REALIGNED]
+    assert state.status() == 0x0102
+
+
+def test_start_taken_twice_when_every_phase_0_cycle_is_a_slot():
+    state = model.realignment_at_request(model.EngineState(), {model.REQUEST_START: 1}, model.REQUEST_START, 0,
+                                         slot="every")
+    assert state.starts == 1
+    assert state.status() == 0x0302
+
+
+def test_clear_with_a_hold_of_2_in_its_slot_keeps_div_realigned():
+    request = "clear of div_realigned"
+    state = model.realignment_at_request(model.EngineState(busy=True, div_realigned=True), {request: 1}, request, 0)
+    assert state.reports == [model.ERROR_REALIGNED]
+    assert state.status() == 0x0102
+    lost = model.realignment_at_request(model.EngineState(busy=True, div_realigned=True), {request: 1}, request, 0,
+                                        slot="every")
+    assert lost.status() == 0x0002
+
+
+@pytest.mark.parametrize("offset", range(-3, 5))
+def test_start_around_its_slot(offset):
+    state = model.realignment_at_request(model.EngineState(), {model.REQUEST_START: 1}, model.REQUEST_START, offset)
+    if hold_of(offset) == 0:
+        assert (state.status(), state.reports) == (0x0007, [])
+    elif offset < 0:
+        assert (state.status(), state.reports) == (0x0302, [])
+    else:
+        assert (state.status(), state.reports) == (0x0102, [model.ERROR_REALIGNED])
+    assert state.starts <= 1
+
+
+@pytest.mark.parametrize("offset", range(-3, 5))
+def test_abort_around_its_slot(offset):
+    state = model.realignment_at_request(model.EngineState(busy=True), {model.REQUEST_ABORT: 1}, model.REQUEST_ABORT,
+                                         offset)
+    realigned = hold_of(offset) > 0
+    assert state.reports == [model.ERROR_REALIGNED if realigned and offset < 0 else model.ERROR_ABORTED]
+    assert state.status() == (0x0102 if realigned else 0x0006)
+
+
+@pytest.mark.parametrize("clear", sorted(model.REQUEST_CLEAR_FLAGS))
+@pytest.mark.parametrize("offset", range(-3, 5))
+def test_clear_around_its_slot(clear, offset):
+    flags = {flag: True for flag in model.REQUEST_CLEAR_FLAGS.values()}
+    state = model.realignment_at_request(model.EngineState(**flags), {clear: 1}, clear, offset)
+    kept = {flag for flag in flags if getattr(state, flag)}
+    expected = set(flags) - {model.REQUEST_CLEAR_FLAGS[clear]}
+    if hold_of(offset) > 0 and offset >= 0:
+        expected.add("div_realigned")
+    assert kept == expected
+
+
+# -----------------------------------------------------------------------------
 # Configuration and case files
 # -----------------------------------------------------------------------------
 
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -16,8 +16,10 @@
 parameters. The bench uses no DPI and writes no file. It uses no hierarchical
 reference, except in the realignment sweeps of the sweep build, which read
 signals inside the block (section 3.5). It reads the case files of the
-revision B copy in ``build/eco1/tests/cases`` with ``$readmemh``, so it is
-run from the repository root after ``make eco-sources``.
+revision C copy in ``build/eco2/tests/cases`` with ``$readmemh``, so it is
+run from the repository root after ``make LEVEL=psyllid_acq_eco2
+eco-sources``. Revision C leaves the case files of revision B as they are
+and expects the identifier 0xAC03.
 
 clk_core is generated at the period given by ``+period_ns``. The scan inputs
 are tied low. The bench keeps its own divide-by-4 of clk_core, which is
@@ -276,8 +278,10 @@
 step that the run reported. The continuous integration script runs it as
 step ``sweeps``. At revision B, ``make LEVEL=psyllid_acq_eco1 bench-sweeps``
 builds the same runs from the patched RTL and bench in ``build/eco1`` into
-``build/sweeps_eco1``, and the script runs it as step ``sweeps-eco1``. The
-sweep runs are listed below.
+``build/sweeps_eco1``, and the script runs it as step ``sweeps-eco1``. At
+revision C, ``make LEVEL=psyllid_acq_eco2 bench-sweeps`` builds them from
+``build/eco2`` into ``build/sweeps_eco2``, with the slot runs of section
+3.5.2 added. The sweep runs are listed below.
 
 ===============  ===============================================================  ========  ==========
 Run              Checks                                                           Crossing  clk_core
@@ -537,7 +541,7 @@
                  (section 3.5.1)
 realign_reload   A burst over words 1920 to 2047 of the snapshot with a hold of  1       225,900
                  2 in the HIGH slot of word 2047, then all 2,048 words loaded
-                 again and a run of case quick (section 3.5.2)
+                 again and a run of case quick (section 3.5.4)
 realign_partial  As realign_reload, with only words 1920 to 2047 loaded again    1       210,500
 ===============  ==============================================================  ======  ==========
 
@@ -555,22 +559,20 @@
 at the snapshot read points, and 1 fold read, then 1 pair and 2 fold reads,
 at the fold points.
 
-realign_early fails, and it stays in the target as a listed miss (design
-review, row G1). It fails at the code write with a hold of 2 cycles (edge 5
-cycles after START), where STATUS reads 0x0302 in place of 0x0102. The
-engine takes START in a cycle with core_phase 0, and the pulse holds that
-phase for two more cycles while cmd_start is still high. The engine then
-takes START again and sets start_rejected, although the host sent one START
-and its run started. ``make bench-sweeps`` accepts the run only when its log
-holds ``BENCH FAIL`` and every error line is this STATUS error, and reports
-it as failed as listed. Any other error, or a pass, fails the target.
+At the base and revision B realign_early fails at the code write with a
+hold of 2 cycles (edge 5 cycles after START), where STATUS reads 0x0302 in
+place of 0x0102 (design review, row G1). The engine takes START in a cycle
+with core_phase 0, and the pulse holds that phase for two more cycles while
+cmd_start is still high, so the engine takes START again and sets
+start_rejected. Revision C takes START only in the first cycle with
+core_phase 0 after a cycle of another phase, and realign_early passes.
 
 Each listed miss has a pattern of its own in the Makefile
-(``SWEEP_MISS_<run>``), and the target judges each run by its own pattern.
-The base and revision B list realign_early, realign_clear and
-realign_report (section 3.5.1). Revision C takes each port-side request
-once and lists none of these. Every level lists realign_partial (section
-3.5.2).
+(``SWEEP_MISS_<run>``), and ``make bench-sweeps`` accepts the run only when
+its log holds ``BENCH FAIL`` and every error line matches that pattern. The
+base and revision B list realign_early, realign_clear and realign_report
+(section 3.5.1). Revision C lists none of these, so all three must pass
+there. Every level lists realign_partial (section 3.5.4).
 
 3.5.1 Realignment at a flag clear
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
@@ -611,32 +613,163 @@
 the clear. samples_dropped is set only in a cycle with core_phase 3, which a
 hold of 2 never repeats, so a repeated clear of it meets no set.
 
-realign_clear fails at the clear of div_realigned, where STATUS reads 0x0002
-in place of 0x0102, and it stays in the target as a listed miss. The engine
+At the base and revision B realign_clear fails at the clear of
+div_realigned, where STATUS reads 0x0002 in place of 0x0102. The engine
 takes the clear in the slot, the realignment sets the flag in the first held
 cycle, since setting wins over a clear in the same cycle, and the engine
 takes the clear again in the second held cycle. The flag is lost, although
-the run still ends with ERROR 0x9002. The other two points pass. ``make
-bench-sweeps`` accepts the run only when every error line is this STATUS
-error.
-
-The hand-over of a report has the same fault, and realign_report shows it.
-The CANDIDATES header of a first run is held on the port while a second run
-is started and aborted, so that its ERROR 0x9001 waits in the engine. The
-fabric then takes the header, which times the slot of report_taken 8 cycles
-after the fabric edge before out_ready rises, and the pulsed point samples
-div_sync at the edge that ends that slot. The CANDIDATES packet must come
-once and ERROR 0x9001 after it, STATUS must read 0x0102, and a run of case
-second follows. The engine clears report_pending in the slot, moves the
-waiting ERROR into it in the first held cycle and takes report_taken again
-in the second, so the ERROR is never sent and the run stops with the error
-below. It stays in the target as a listed miss.
+the run still ends with ERROR 0x9002. At revision C the engine takes the
+clear once, the flag stays set, and all three points pass.
+
+At the base and revision B the hand-over of a report has the same fault,
+and realign_report shows it. The CANDIDATES header of a first run is held
+on the port while a second run is started and aborted, so that its ERROR
+0x9001 waits in the engine. The fabric then takes the header, which times
+the slot of report_taken 8 cycles after the fabric edge before out_ready
+rises, and the pulsed point samples div_sync at the edge that ends that
+slot. The CANDIDATES packet must come once and ERROR 0x9001 after it,
+STATUS must read 0x0102, and a run of case second follows. At the base and
+revision B the engine clears report_pending in the slot, moves the waiting
+ERROR into it in the first held cycle and takes report_taken again in the
+second, so the ERROR is never sent and the run stops with the error below.
+At revision C the engine takes report_taken once, and realign_report
+passes.
 
 .. code-block:: text
 
    ERROR: no ERROR 0x9001 (report taken with div_sync 0 cycles from its slot, hold 2) within 100 clk_core cycles
 
-3.5.2 Realignment in a sample burst
+3.5.2 Realignment at each port-side request
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+At revision C a register holds core_phase == 0 from the cycle before, and
+the engine takes START, ABORT, the three flag clears and report_taken only
+in the first cycle with core_phase 0 after a cycle of another phase. The
+slot runs sweep one pulse across the slot of each of these requests, and
+across the slots of a sample word, which the snapshot interface still
+starts in every cycle with core_phase 0.
+
+Holds of 1, 2 and 3 cannot all be sampled in the cycle in which a request is
+taken, because the hold is fixed by the count of the cycle whose ending edge
+samples the pulse. A pulse sampled in the slot always holds 2 cycles, one
+sampled in the cycle after it holds 3, one in the last cycle of the
+request's clk_io cycle holds 1, and one in the cycle before that agrees.
+Each run therefore samples div_sync at every edge from the one that ends
+the cycle 3 cycles ahead of the slot (offset -3) to the one that ends the
+slot of the next clk_io cycle (offset 4). Every hold then meets the
+request's clk_io cycle, a hold of 1 and one of 3 meet the slot from ahead,
+and an agreeing pulse comes on either side. For a sample word the sweep
+goes on to offset 11, across the three slots of the first word of a burst
+and the two slots of a later word.
+
+Each run begins with a point without a pulse, which times the slot from a
+reference of its own, and then makes one point for each offset. Every point
+is checked as in section 3.5.1 and is followed by a run of case second
+against the model with no engine reset. A realignment counts as ahead of a
+slot when the edge that samples it comes before the slot. The runs are
+listed below with the reference, the lead to the slot on the current RTL
+and the outcome that each point must give (interface specification,
+sections 5 and 6.1).
+
+==============  ==========================  ==========================  ===================================================
+Run             Request, reference (lead)   Before the point            Outcome
+==============  ==========================  ==========================  ===================================================
+slot_start      START, the edge that takes  Snapshot of case quick, no  START rejected after a realignment ahead (STATUS
+                it (4)                      run                         0x030A, no report). Otherwise one run, aborted by
+                                                                        a realignment (ERROR 0x9002, STATUS 0x0102), or
+                                                                        going on after an agreeing pulse (0x0007) until
+                                                                        ABORT
+slot_abort      ABORT, the edge that takes  A run, 300 cycles after     One ERROR, 0x9002 after a realignment ahead and
+                it (4)                      START                       0x9001 otherwise. STATUS 0x0102, or 0x0006 after
+                                                                        an agreeing pulse
+slot_realigned  Clear of div_realigned,     As realign_clear            The flag cleared after a realignment ahead (STATUS
+                the edge that takes the                                 0x0002) and set after one at or after the slot
+                write's header (8)                                      (0x0102), with ERROR 0x9002. After an agreeing
+                                                                        pulse the run goes on (0x0007) until ABORT
+slot_rejected   Clear of start_rejected,    As realign_clear            START behind the write rejected after a
+                as slot_realigned (8)                                   realignment ahead of its own slot, 4 cycles after
+                                                                        the clear's, which sets the flag again (0x0302).
+                                                                        Otherwise as slot_start
+slot_dropped    Clear of samples_dropped,   As realign_clear            The flag cleared at every offset, STATUS 0x0102,
+                as slot_realigned (8)                                   or 0x0006 after an agreeing pulse
+slot_report     report_taken of a held      The CANDIDATES header of a  The CANDIDATES packet once, then ERROR 0x9001
+                CANDIDATES header, the      first run held on the       once. STATUS 0x0102, or 0x0006 after an agreeing
+                fabric edge before          port, and a second run      pulse
+                out_ready rises (8)         aborted, so that its ERROR
+                                            waits in the engine
+slot_first,     Word 100, 101 or 102 of a   Snapshot of case quick      snapshot_valid set only after an agreeing pulse or
+slot_middle,    burst of three inverted                                 a realignment ahead of the first word's slot, and
+slot_last       words, the edge that takes                              then every snapshot word as written. Otherwise the
+                the burst's header (8, 20,                              burst is damaged or the snapshot cleared. STATUS
+                28)                                                     keeps list_valid of the run before
+==============  ==========================  ==========================  ===================================================
+
+The runs read cmd_start, cmd_abort, the three clear pulses, report_taken,
+sample_request, sample_index and core_phase at the top of the block, and
+the rows of S0 and S1 in the SRAM models. Sample word k lies in rows
+4 (k mod 128) to 4 (k mod 128) + 3 of both macros, in byte k[10:9] and field
+k[8:7], with the lower two bits of each four in S0 and the upper two in S1.
+The snapshot read back after the load of case quick must equal the case
+before each sample point.
+
+A realignment inside a burst ahead of a later word can move that word's
+slot by more than the hold. With a hold of 1 sampled one cycle ahead of the
+slot, the middle word's slot came 12 cycles after the lead and the last
+word's likewise. The port side misses the acknowledge of the word before,
+which the snapshot interface writes again in three slots (section 3.5.4).
+The burst is damaged there, so the sample runs let the slot move when the
+pulse comes ahead of a later word, and they check the outcome only.
+
+On revision C all nine runs pass. The bench of revision C was also run on
+the RTL of revision B, outside the repository. slot_start fails at offset 0
+with STATUS 0x0302 (row G1), slot_rejected at offset 4, where the pulse
+holds phase 0 in the slot of the START behind the write, also with 0x0302,
+and slot_realigned at offset 0 with 0x0002, the lost flag of section 3.5.1.
+slot_report stops at offset 0 with no ERROR 0x9001. The engine takes
+report_taken in the slot and clears report_pending, moves the waiting ERROR
+into report_pending in the first held cycle, and takes report_taken again in
+the second, so the ERROR is lost. slot_abort, slot_dropped and the three
+sample runs pass there.
+
+3.5.3 Slot mutants
+~~~~~~~~~~~~~~~~~~
+
+``make LEVEL=psyllid_acq_eco2 test-slot-mutants`` builds six mutants of the
+revision C sequencer, each as a Verilator bench of its own in
+``build/slot_mutants``, four builds at a time, with one job each. Each
+mutant replaces io_slot by ``core_phase == 2'd0`` in one term, as the base
+takes that request, and runs the sweeps that should kill it. A mutant is
+killed only when a run fails with an error whose text names its request
+(for example ``START with div_sync``). The mutants and their outcomes are
+listed below.
+
+===============  ====================================  ==============  ===================================
+Mutant           Term                                  Runs            Outcome
+===============  ====================================  ==============  ===================================
+start            ``cmd_start & io_slot``               slot_start      Killed at offset 0, STATUS 0x0302
+abort            ``cmd_abort & io_slot``               slot_abort      Listed survivor
+clear_realigned  ``clear_div_realigned && io_slot``    realign_clear   Killed, STATUS 0x0002
+clear_rejected   ``clear_start_rejected && io_slot``   slot_rejected   Listed survivor
+clear_dropped    ``clear_samples_dropped && io_slot``  slot_dropped    Listed survivor
+report_taken     ``report_taken && io_slot``           slot_report     Killed at offset 0, no ERROR 0x9001
+===============  ====================================  ==============  ===================================
+
+Three mutants cannot be killed, because a second slot in the held cycles
+finds nothing that the first did not. ABORT is accepted only in a run and
+moves the engine to its abort state, where it is not accepted again, and
+START never shares a clk_io cycle with ABORT or a flag clear, because the
+parser passes on one word a cycle. start_rejected can therefore be set in
+the held cycles of a clear only by START, which is not there, and
+samples_dropped is set only in a cycle with core_phase 3. Each listed
+survivor must pass its run, and the target fails on an unlisted survivor,
+on a listed survivor that is killed, on a failed build and on a run that
+does not end.
+
+At the base and revision B the hand-over of a report has the same fault,
+which realign_report shows at those levels (section 3.5.1) and slot_report
+on the RTL of revision B (section 3.5.2).
+
+3.5.4 Realignment in a sample burst
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
 Sample word k lies in rows 4 (k mod 128) to 4 (k mod 128) + 3 of S0 and S1,
@@ -1139,18 +1272,23 @@
   word (section 3.5).
 * A START that the engine has taken is taken once, also when a realignment
   then holds core_phase at 0 while the port side still offers it, so
-  start_rejected stays clear. The current RTL sets it (section 3.5).
+  start_rejected stays clear. The RTL of the base and revision B sets it
+  (section 3.5).
 * A flag clear is taken once. A realignment sampled at the edge that ends
   the cycle in which the engine takes the clear comes after it, so
-  div_realigned is set after the point. The current RTL takes the clear
-  again in the held cycles and loses the flag (section 3.5.1).
+  div_realigned is set after the point. The RTL of the base and revision B
+  takes the clear again in the held cycles and loses the flag (section
+  3.5.1).
 * A report whose header the fabric has taken is counted once, so an ERROR
-  that waited behind it is sent after it. The current RTL loses that ERROR
-  when a hold of 2 is sampled in the slot of report_taken (section 3.5.1).
+  that waited behind it is sent after it also when a realignment holds
+  phase 0 in the slot of report_taken (section 3.5.2).
+* A sample burst that a realignment meets after the first word's slot is
+  damaged, whatever its words then do, and a burst with a realignment ahead
+  of its first word completes the snapshot.
 * A run after a realignment in a sample burst is judged against the model
   only when the host has loaded all 2,048 words again, as section 7 of the
   interface specification requires. A reload of the burst's range alone is
-  run as well, as a listed miss, to show the damaged words (section 3.5.2).
+  run as well, as a listed miss, to show the damaged words (section 3.5.4).
 
 6. Mutation survivors
 =====================
@@ -1557,6 +1695,33 @@
 as at the base, and the target, 20 runs, took 135 s from an empty folder
 with four jobs, the build included.
 
+At revision C, on commit 66fd1aa, ``make LEVEL=psyllid_acq_eco2
+bench-sweeps`` passed all 29 runs in 180 s from an empty folder with four
+jobs, the build included, while other jobs loaded the machine, and ``make
+LEVEL=psyllid_acq_eco2 bench-4state`` passed the twelve runs in 9 s. The
+slot runs are given below as that target ran them, four at a time.
+
+================  ==============  ========
+Run               clk_core        Time (s)
+================  ==============  ========
+slot_first        1,406,900       24
+slot_middle       1,406,900       24
+slot_last         1,407,000       24
+slot_report       1,272,100       22
+slot_realigned    1,001,700       17
+slot_start        850,700         14
+slot_abort        853,500         14
+slot_rejected     851,600         14
+slot_dropped      851,300         14
+================  ==============  ========
+
+realign_clear took 643,400 cycles and 11 s there. With the slot points
+copied into every caller, as the runs were first written, the build alone
+took 10 minutes of processor time, against 2.6 minutes with the points run
+in a process of their own. ``make LEVEL=psyllid_acq_eco2 test-slot-mutants``
+took 355 s, of which 326 s went to the six builds, each with one job, four
+at a time.
+
 On commit 3aee0c2, four runs at a time, realign_report failed as listed
 in 5 s at the base and revision B, where it stops at its pulsed point after
 317,600 and 317,900 clk_core cycles, and passed in 7 s at revision C
@@ -1767,7 +1932,7 @@
 the base and revision B, which take report_taken in every cycle with
 core_phase 0, and passes at revision C. The full reload of realign_reload
 fails when it is made partial, which is realign_partial, with the errors of
-section 3.5.2. At revision C, with ``SWEEP_RUNS`` and ``SWEEP_MISSES`` set to
+section 3.5.4. At revision C, with ``SWEEP_RUNS`` and ``SWEEP_MISSES`` set to
 realign_report and realign_partial and ``SWEEP_STARTS`` empty, the target
 reports realign_report as a listed miss that did not fail exactly as
 listed, realign_partial as failed as listed, and ends with status 2. At the
@@ -1782,3 +1947,12 @@
 out ``~abort_accepted``. realign_late fails there at the list complete with a
 hold of 2, where SURFACE_SUM reads 0x0030AD3D of the aborted run of case
 quick in place of 0x002C98BD of case second.
+
+At revision C the slot runs were seen failing on the RTL of revision B and
+on the three mutants that ``make test-slot-mutants`` kills, with the errors
+of sections 3.5.2 and 3.5.3. That target was run on commit 66fd1aa with
+``SLOT_MUTANTS=abort`` and ``SLOT_SURVIVORS`` empty. It reports abort as
+SURVIVED and ends with status 2. The model's tests of the slot rule fail in
+four cases when its default rule is that of the base (the START and the
+clear of div_realigned with a hold of 2 in the slot), and its identifier
+test fails on the RTL of revision B, which gives 0xAC02.
diff -ruN a/tb/psyllid_acq_tb.sv b/tb/psyllid_acq_tb.sv
--- a/tb/psyllid_acq_tb.sv
+++ b/tb/psyllid_acq_tb.sv
@@ -49,7 +49,7 @@
   localparam logic [15:0] STATUS_MALFORMED       = 16'h0800;
   localparam logic [15:0] STATUS_ALL             = 16'hFFFF;
 
-  localparam logic [15:0] ID_VALUE = 16'hAC02;
+  localparam logic [15:0] ID_VALUE = 16'hAC03;
 
   // Case files
   localparam int CASE_WORKLOAD  = 0;
@@ -1043,7 +1043,7 @@
     end
     case_sum[index] = 33'h1_0000_0000;
 
-    stem = {"build/eco1/tests/cases/", case_name(index)};
+    stem = {"build/eco2/tests/cases/", case_name(index)};
     $readmemh({stem, ".samples.hex"}, case_samples, index * SAMPLE_WORDS, (index + 1) * SAMPLE_WORDS - 1);
     $readmemh({stem, ".config.hex"}, case_config, index * CONFIG_ENTRIES, (index + 1) * CONFIG_ENTRIES - 1);
     $readmemh({stem, ".report.hex"}, case_report, index * REPORT_WORDS, (index + 1) * REPORT_WORDS - 1);
diff -ruN a/tb/start_checks.svh b/tb/start_checks.svh
--- a/tb/start_checks.svh
+++ b/tb/start_checks.svh
@@ -15,7 +15,7 @@
   localparam int          QUIET_CYCLES         = 300;
 
   localparam logic [15:0] HEADER_READ_ID_STATUS = 16'h2100;
-  localparam logic [15:0] ID_VALUE              = 16'hAC02;
+  localparam logic [15:0] ID_VALUE              = 16'hAC03;
   localparam logic [15:0] STATUS_AFTER_RESET    = 16'h0002;
 
   // Outputs watched for unknown levels
diff -ruN a/tb/sweep_runs.svh b/tb/sweep_runs.svh
--- a/tb/sweep_runs.svh
+++ b/tb/sweep_runs.svh
@@ -22,6 +22,15 @@
   localparam int RUN_REALIGN_LATE    = 25;
   localparam int RUN_REALIGN_HELD    = 26;
   localparam int RUN_REALIGN_CLEAR   = 27;
+  localparam int RUN_SLOT_START      = 28;
+  localparam int RUN_SLOT_ABORT      = 29;
+  localparam int RUN_SLOT_REALIGNED  = 30;
+  localparam int RUN_SLOT_REJECTED   = 31;
+  localparam int RUN_SLOT_DROPPED    = 32;
+  localparam int RUN_SLOT_REPORT     = 33;
+  localparam int RUN_SLOT_FIRST      = 34;
+  localparam int RUN_SLOT_MIDDLE     = 35;
+  localparam int RUN_SLOT_LAST       = 36;
 
   // Revision C numbers its slot runs 28 to 36
   localparam int RUN_REALIGN_REPORT  = 37;
@@ -64,6 +73,15 @@
       "realign_report":  return RUN_REALIGN_REPORT;
       "realign_reload":  return RUN_REALIGN_RELOAD;
       "realign_partial": return RUN_REALIGN_PARTIAL;
+      "slot_start":      return RUN_SLOT_START;
+      "slot_abort":      return RUN_SLOT_ABORT;
+      "slot_realigned":  return RUN_SLOT_REALIGNED;
+      "slot_rejected":   return RUN_SLOT_REJECTED;
+      "slot_dropped":    return RUN_SLOT_DROPPED;
+      "slot_report":     return RUN_SLOT_REPORT;
+      "slot_first":      return RUN_SLOT_FIRST;
+      "slot_middle":     return RUN_SLOT_MIDDLE;
+      "slot_last":       return RUN_SLOT_LAST;
       default:           return RUN_NONE;
     endcase
   endfunction
@@ -1404,7 +1422,10 @@
   always begin
     wait (slot_point_busy);
     case (slot_point_request)
+      REQUEST_START:        slot_start_point(slot_point_offset, slot_point_lead);
+      REQUEST_ABORT:        slot_abort_point(slot_point_offset, slot_point_lead);
       REQUEST_REPORT_TAKEN: slot_report_point(slot_point_offset, slot_point_lead);
+      REQUEST_SAMPLE:       slot_sample_point(slot_point_position, slot_point_offset, slot_point_lead);
       default:              slot_clear_point(slot_point_request, slot_point_offset, slot_point_lead);
     endcase
     slot_point_busy = 1'b0;
@@ -1641,3 +1662,165 @@
     test_realign_reload(selected_run == RUN_REALIGN_PARTIAL);
     finish_bench();
   end
+
+  // ===========================================================================
+  // Realignment at a port-side request: START and ABORT
+  // ===========================================================================
+
+  localparam int SLOT_FIRST_OFFSET = -3;
+  localparam int SLOT_LAST_OFFSET  = 4;
+  localparam int SLOT_WORD_OFFSET  = 11;
+
+  // A realignment ahead of the slot rejects START for the snapshot it made
+  // invalid, which leaves the list of the run before, and one after the slot
+  // aborts the run that START began
+  task automatic slot_start_point(input int offset, inout int lead);
+    int          transfers;
+    int          first_packet;
+    int          hold;
+    logic [15:0] code;
+    logic [15:0] expected;
+    string       what;
+
+    what = slot_what(REQUEST_START, 0, offset);
+    hold = slot_hold(offset);
+    note(what);
+    load_config(REALIGN_PULSED);
+    load_samples(REALIGN_PULSED);
+    clear_events();
+
+    watch_slots(REQUEST_START, 0, REQUEST_NONE, 0);
+    transfers    = input_transfers;
+    first_packet = packet_count;
+    fork
+      start_run();
+      slot_pulse_after_take(transfers, lead, offset, what);
+    join
+    core_wait(SLOT_SETTLE);
+    check_slot_place(offset, 1'b0, lead, what);
+
+    code     = hold > 0 && !realigned_before(0) ? ERROR_REALIGNED : 16'h0000;
+    expected = hold == 0 ? STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID | STATUS_BUSY :
+               realigned_before(0) ? STATUS_ENGINE_READY | STATUS_DIV_REALIGNED | STATUS_START_REJECTED | STATUS_LIST_VALID :
+               STATUS_ENGINE_READY | STATUS_DIV_REALIGNED;
+    take_slot_reports(first_packet, code, what);
+    check_slot_status(expected, what);
+    if (expected[0]) begin
+      abort_slot_run(what);
+      check_slot_status(STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID, $sformatf("ABORT after %s", what));
+    end
+    finish_slot_point(what);
+  endtask
+
+  // The run ends with one ERROR, realigned when the realignment comes ahead
+  // of the slot and aborted otherwise
+  task automatic slot_abort_point(input int offset, inout int lead);
+    int          transfers;
+    int          first_packet;
+    int          hold;
+    string       what;
+
+    what = slot_what(REQUEST_ABORT, 0, offset);
+    hold = slot_hold(offset);
+    note(what);
+    load_config(REALIGN_PULSED);
+    load_samples(REALIGN_PULSED);
+    clear_events();
+    start_and_check(what);
+    core_wait(SLOT_RUN_LEAD);
+
+    watch_slots(REQUEST_ABORT, 0, REQUEST_NONE, 0);
+    transfers    = input_transfers;
+    first_packet = packet_count;
+    fork
+      send_abort();
+      slot_pulse_after_take(transfers, lead, offset, what);
+    join
+    core_wait(SLOT_SETTLE);
+    check_slot_place(offset, 1'b0, lead, what);
+
+    take_slot_reports(first_packet, hold > 0 && realigned_before(0) ? ERROR_REALIGNED : ERROR_ABORTED, what);
+    check_slot_status(hold > 0 ? STATUS_ENGINE_READY | STATUS_DIV_REALIGNED : STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID,
+                      what);
+    finish_slot_point(what);
+  endtask
+
+  // ===========================================================================
+  // Realignment at a port-side request: sample words
+  // ===========================================================================
+
+  // A burst of inverted words over the snapshot of case quick. A realignment
+  // after the first word's slot marks the burst damaged, and any
+  // realignment clears snapshot_valid, so the burst completes the snapshot
+  // only without one or with one ahead of the burst. Every word must then be
+  // written once, into its own rows.
+  task automatic slot_sample_point(input int position, input int offset, inout int lead);
+    int          transfers;
+    int          first_packet;
+    int          hold;
+    bit          valid;
+    string       what;
+
+    what = slot_what(REQUEST_SAMPLE, position, offset);
+    hold = slot_hold(offset);
+    note(what);
+    load_samples(REALIGN_PULSED);
+    for (int word = 0; word < SAMPLE_WORDS; word++) begin
+      slot_snapshot[word] = case_sample(REALIGN_PULSED, word);
+    end
+    compare_snapshot($sformatf("snapshot of case %s ahead of %s", case_name(REALIGN_PULSED), what));
+    for (int word = 0; word < SLOT_BURST_WORDS; word++) begin
+      slot_snapshot[SLOT_BURST_FIRST + word] = ~case_sample(REALIGN_PULSED, SLOT_BURST_FIRST + word);
+    end
+
+    watch_slots(REQUEST_SAMPLE, SLOT_BURST_FIRST + position, REQUEST_SAMPLE, SLOT_BURST_FIRST);
+    transfers    = input_transfers;
+    first_packet = packet_count;
+    fork
+      send_samples(REALIGN_PULSED, SLOT_BURST_FIRST, SLOT_BURST_WORDS, 1'b1);
+      slot_pulse_after_take(transfers, lead, offset, what);
+    join
+    core_wait(SLOT_SETTLE);
+    check_slot_place(offset, position > 0, lead, what);
+
+    valid = hold == 0 || realigned_before(1);
+    take_slot_reports(first_packet, 16'h0000, what);
+    check_slot_status(STATUS_ENGINE_READY | STATUS_LIST_VALID | (valid ? STATUS_SNAPSHOT_VALID : 16'h0000)
+                      | (hold > 0 ? STATUS_DIV_REALIGNED : 16'h0000), what);
+    if (valid) begin
+      compare_snapshot(what);
+    end
+    finish_slot_point(what);
+  endtask
+
+  // ===========================================================================
+  // Runs: slot_start to slot_last
+  // ===========================================================================
+
+  function automatic int slot_run_request(input int run);
+    case (run)
+      RUN_SLOT_START:     return REQUEST_START;
+      RUN_SLOT_ABORT:     return REQUEST_ABORT;
+      RUN_SLOT_REALIGNED: return REQUEST_CLEAR_REALIGNED;
+      RUN_SLOT_REJECTED:  return REQUEST_CLEAR_REJECTED;
+      RUN_SLOT_DROPPED:   return REQUEST_CLEAR_DROPPED;
+      RUN_SLOT_REPORT:    return REQUEST_REPORT_TAKEN;
+      default:            return REQUEST_SAMPLE;
+    endcase
+  endfunction
+
+  // Pulses at every edge from 3 cycles ahead of the slot to the slot of the
+  // next clk_io cycle, or to the end of the third slot of a sample word
+  task automatic test_slot_sweep(input int request, input int position);
+    int last;
+
+    last = request == REQUEST_SAMPLE ? SLOT_WORD_OFFSET : SLOT_LAST_OFFSET;
+    realign_start(last - SLOT_FIRST_OFFSET + 2);
+    slot_sweep(request, position, SLOT_FIRST_OFFSET, last);
+  endtask
+
+  always begin
+    wait (selected_run >= RUN_SLOT_START && selected_run <= RUN_SLOT_LAST);
+    test_slot_sweep(slot_run_request(selected_run), selected_run - RUN_SLOT_FIRST);
+    finish_bench();
+  end
diff -ruN a/tests/README.rst b/tests/README.rst
--- a/tests/README.rst
+++ b/tests/README.rst
@@ -46,7 +46,7 @@
 3     Both resets released at the fifth clk_io edge after the pulse
 4     in_ready must be high within 16 clk_io edges of the release
 5     READ of two registers from address 0x00 (header 0x2100)
-6     Reply within 64 clk_io edges: 0x2100 (header), 0xAC02 (ID), 0x0002 (STATUS)
+6     Reply within 64 clk_io edges: 0x2100 (header), 0xAC03 (ID), 0x0002 (STATUS)
 7     No further output word in the next 300 clk_core cycles
 ====  ==============================================================================
 
