diff --git a/model/make_cases.py b/model/make_cases.py
index 1f144d7..e3da9be 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -188,6 +188,7 @@ def write_case(case, folder, dump_root=None):
     model.write_hex(folder / f"{case.name}.samples.hex", sample_words, 4)
     model.write_hex(folder / f"{case.name}.config.hex", case.config.config_lines(), 6)
     model.write_hex(folder / f"{case.name}.report.hex", result.report, 4)
+    model.write_hex(folder / f"{case.name}.sum.hex", [result.surface_sum], 8)
     return result
 
 
@@ -207,7 +208,7 @@ def main(argv=None):
               f" (signal {expected_phase(case.signal):7.2f})  metric {best.metric:7d}"
               f"  next {runner_up.metric:7d} at {runner_up.code_phase:4d}"
               f"  ai {best.accel_index} fi {best.freq_index} m {best.shift_index}"
-              f"  hypotheses {result.run_hypotheses}")
+              f"  hypotheses {result.run_hypotheses}  sum 0x{result.surface_sum:08X}")
         problems = check_result(case, result) if case.clear else []
         for problem in problems:
             print(f"{case.name}: {problem}")
diff --git a/model/psyllid_model.py b/model/psyllid_model.py
index ee6e5c5..d8a2250 100644
--- a/model/psyllid_model.py
+++ b/model/psyllid_model.py
@@ -361,6 +361,11 @@ class Candidate:
     shift_index: int
 
 
+def surface_sum(surface):
+    """Sum of the metric field of every surface word, as the candidate scan adds it."""
+    return int((np.asarray(surface, dtype=np.int64) >> 10).sum())
+
+
 def candidate_list(surface):
     entries = []
     for code_phase, word in enumerate(int(w) for w in surface):
@@ -523,6 +528,7 @@ class RunResult:
     report:          list
     surface:         np.ndarray
     run_hypotheses:  int
+    surface_sum:     int
 
 
 def prepare_code(config, dump=None):
@@ -579,7 +585,8 @@ def run(config, sample_words, dump=None):
                     dump.words(f"{name}_surface", surface, "Surface words by code phase after the search")
 
     candidates = candidate_list(surface)
-    return RunResult(candidates, report_words(config.prn, candidates), surface, config.run_hypotheses)
+    return RunResult(candidates, report_words(config.prn, candidates), surface, config.run_hypotheses,
+                     surface_sum(surface))
 
 
 # -----------------------------------------------------------------------------
@@ -602,16 +609,25 @@ def main(argv=None):
     for rank, entry in enumerate(result.candidates):
         print(f"{rank:5d}  {entry.code_phase:5d}  {entry.metric:7d}  {entry.accel_index:2d}"
               f"  {entry.freq_index:2d}  {entry.shift_index}")
+    print(f"Surface sum 0x{result.surface_sum:08X}")
     print(f"FIGURE run_hypotheses {result.run_hypotheses}")
 
+    status = 0
     expected_path = Path(f"{args.case}.report.hex")
     if expected_path.exists():
-        expected = read_hex(expected_path)
-        if expected != result.report:
+        if read_hex(expected_path) != result.report:
             print(f"MISMATCH against {expected_path}")
-            return 1
-        print(f"Report matches {expected_path}")
-    return 0
+            status = 1
+        else:
+            print(f"Report matches {expected_path}")
+    sum_path = Path(f"{args.case}.sum.hex")
+    if sum_path.exists():
+        if read_hex(sum_path) != [result.surface_sum]:
+            print(f"MISMATCH against {sum_path}")
+            status = 1
+        else:
+            print(f"Surface sum matches {sum_path}")
+    return status
 
 
 if __name__ == "__main__":
diff --git a/model/test_model.py b/model/test_model.py
index 6597647..4a52700 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -250,6 +250,12 @@ def test_candidate_equal_metrics_and_eviction():
     assert [entry.code_phase for entry in model.candidate_list(surface)] == [1000, 0, 1, 2, 3, 4, 5, 6]
 
 
+def test_surface_sum_takes_the_metric_field():
+    surface = make_surface({3: 100, 700: 250}, accel_index=7, freq_index=15, shift_index=4)
+    assert model.surface_sum(surface) == 350
+    assert model.surface_sum(np.full(model.BLOCK, (model.METRIC_MAX << 10) | 0x3FF, dtype=np.int64)) < 1 << 32
+
+
 def test_report_words():
     entry = model.Candidate(code_phase=0x2A5, metric=0x3F_1234, accel_index=5, freq_index=11, shift_index=4)
     words = model.report_words(21, [entry] * 8)
@@ -284,4 +290,6 @@ def test_case_files_match_model(case):
     expected = model.read_hex(CASES / f"{case}.report.hex")
     assert len(sample_words) == model.SAMPLE_WORDS
     assert len(model.read_hex(CASES / f"{case}.config.hex")) == model.CONFIG_LINES
-    assert model.run(config, sample_words).report == expected
+    result = model.run(config, sample_words)
+    assert result.report == expected
+    assert model.read_hex(CASES / f"{case}.sum.hex") == [result.surface_sum]
diff --git a/tb/README.rst b/tb/README.rst
index 0914801..42b3937 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -14,8 +14,9 @@ Psyllid-ACQ testbench
 output word against the interface specification and the case files of the
 reference model. The block is instantiated once as ``dut`` with its own
 parameters. The bench uses no hierarchical reference, no DPI and writes no
-file. It reads the case files in ``tests/cases`` with ``$readmemh``, so it is
-run from the repository root.
+file. It reads the case files of the revision B copy in
+``build/eco1/tests/cases`` with ``$readmemh``, so it is run from the
+repository root after ``make eco-sources``.
 
 clk_core is generated at the period given by ``+period_ns``. The scan inputs
 are tied low. The bench keeps its own divide-by-4 of clk_core, which is
@@ -96,41 +97,44 @@ div_sync order              A pulse sampled while both resets are asserted comes
 
 Each run is selected with ``+test=<name>``. The table below gives the checks
 of each run, the design review items it covers and its length on the
-current RTL.
+revision B RTL. Every run also checks the surface sum as section 3.4 gives.
 
 ==============  ===============================================================  =========  ==============
 Run             Checks                                                           Items      clk_core
 ==============  ===============================================================  =========  ==============
-workload        Case workload against its report, STATUS after the run, the      R5, V3     100,800
+workload        Case workload against its report, STATUS after the run, the      R5, V3     100,900
                 four FIGURE lines and the counter checks of section 3.1, a
                 REPORT cut by an engine reset (section 3.2)
-satellites      Cases second, quick, saturate, last and first in turn, each      R5, R6,    317,200
-                with its own configuration and snapshot, every list against      V3
+satellites      Cases second, quick, saturate, last and first in turn, each      R5, R6,    318,700
+                with its own configuration and snapshot, every list against      V3, E4
                 the model, a REPORT cut after each of the first three and after
-                the last, none between cases last and first
-abort           ABORT with no run, ABORT 30,000 cycles into the workload run     R6, V3     111,200
-                (ERROR 0x9001 within 100 cycles, list_valid clear, REPORT gives
-                0x9004), then case quick against the model, a REPORT cut
-reset_io        Port reset swept over 8 cycles after a sample word and after a   R2, R3,    116,100
+                the last, none between cases last and first, a two-word READ
+                of SURFACE_SUM held over the end of case first (section 3.4)
+abort           ABORT with no run, ABORT 30,000 cycles into the workload run     R6, V3,    251,000
+                (ERROR 0x9001 within 100 cycles, list_valid clear, REPORT gives  E3
+                0x9004), then case quick against the model, a REPORT cut, ABORT
+                at the end of the candidate scan in three runs (section 3.4)
+reset_io        Port reset swept over 8 cycles after a sample word and after a   R2, R3,    117,900
                 READ reply word, START or READ of STATUS first after each,       S5, D1,
                 registers back to reset values, a run over a port reset with     V3
                 its report sent after it and then cut by an engine reset, a
                 port reset over the end of a run with the report offered within
-                8 edges of the release, CANDIDATES cut at 4 points and sent
-                again by REPORT, a REPORT cut by an engine reset
-reset_core      Engine reset swept as above with the input packet finished       R2, R3,    196,100
+                8 edges of the release and a two-word READ of SURFACE_SUM
+                abandoned by it, CANDIDATES cut at 4 points and sent again by
+                REPORT, a REPORT cut by an engine reset
+reset_core      Engine reset swept as above with the input packet finished       R2, R3,    197,200
                 after it, over every word of a WRITE of 15 registers at four     S5, V1,
                 clk_core phases and around a READ header, registers kept,        V3
                 flags and counters cleared, a run stopped with nothing sent,
                 SAMPLES and START in the first cycles after a reset, the run's
                 report and two REPORTs cut, REPORT then gives 0x9004
-reset_both      Both resets swept as above, the same run and report sequence,    R2, R3     83,100
+reset_both      Both resets swept as above, the same run and report sequence,    R2, R3     83,900
                 the cut CANDIDATES packet abandoned or closed by 0x9FC3, the
                 port reset released 12 clk_io edges before the engine reset
                 with in_ready low at each of them
-divsync         div_sync in each of the four phases under reset with register    R4, S2,    267,400
-                access after release, in each phase outside reset with a READ    S4, V4
-                reply in flight (div_realigned, snapshot_valid, W1C), a pulse
+divsync         div_sync in each of the four phases under reset with register    R4, S2,    454,000
+                access after release, in each phase outside reset with a READ    S4, V4,
+                reply in flight (div_realigned, snapshot_valid, W1C), a pulse    E3
                 during a sample burst (snapshot_valid stays clear, START
                 rejected), a pulse during a burst that started in a run (run
                 aborted, burst dropped to its end, the next SAMPLES packet sets
@@ -138,27 +142,29 @@ divsync         div_sync in each of the four phases under reset with register
                 rejected, pulses in the last multiply, the final search and
                 the candidate scan of case quick (section 6), each giving
                 ERROR 0x9002 and then 0x9004 for REPORT, then case quick
-                against the model, a REPORT cut after each of the two full runs
-backpressure    Random input gaps and out_ready during a snapshot load and a     D2         130,500
+                against the model, a REPORT cut after each of the two full
+                runs, pulses at the end of the candidate scan in four runs
+                (section 3.4)
+backpressure    Random input gaps and out_ready during a snapshot load and a     D2         130,800
                 run with random READ and WRITE traffic, READ replies ahead of a
                 waiting report, a second READ held until the first reply is
                 offered, a held CANDIDATES packet unchanged while the next run
                 (another PRN) completes, two runs aborted behind a held REPORT
                 with both ERROR 0x9001 words sent after it in order
-malformed       Every malformed case of interface section 5, packets in order,   S1, V3,    117,100
+malformed       Every malformed case of interface section 5, packets in order,   S1, V3,    117,400
                 SAMPLES (samples_dropped), START (start_rejected) and WRITE      V4
                 during a run, the whole snapshot inverted in a burst across the
                 end of that run, the run and a second one against the model,
                 REPORT with a valid list, a REPORT cut after each run
-registers       Reset value of every address, read and write of every            (none)     6,200
+registers       Reset value of every address, read and write of every            (none)     6,300
                 configuration register with three patterns, writes to
                 read-only and unmapped addresses ignored, STATUS read-only bits
                 and W1C flags, REPORT without a list, ABORT with no run
-grid            Case grid (2 x 2 hypotheses) against the model with the counter  R5         192,200
+grid            Case grid (2 x 2 hypotheses) against the model with the counter  R5         192,300
                 checks of section 3.1, counters held over a REPORT, restarted
                 by the next START, stopped by ABORT 12,000 cycles later and
                 held after it
-reset_min       Power-up with both resets of the minimum length from the start   R2, R3,    584,700
+reset_min       Power-up with both resets of the minimum length from the start   R2, R3,    590,500
                 state of the simulator, both resets of the minimum length with   S5, D1,
                 div_sync at each of the four edges allowed, 12 resets of         V3, V6
                 random kind and place, each reset swept over the START and
@@ -168,7 +174,7 @@ reset_min       Power-up with both resets of the minimum length from the start
                 reset at a word of its own
 ==============  ===============================================================  =========  ==============
 
-The twelve runs take about 2,223,000 clk_core cycles. Their times in
+The twelve runs take about 2,561,000 clk_core cycles. Their times in
 Verilator are given in section 7.5. Sign-off runs these twelve. The sweep runs
 of section 3.3 are run by ``make bench-sweeps``.
 
@@ -310,6 +316,64 @@ macro_both       As macro_engine under both resets
 The sweep runs take about 11,000,000 clk_core cycles, and the five runs of
 reset_min 2,969,000 more. Their times are given in section 7.5.
 
+3.4 Surface sum
+---------------
+
+Revision B adds SURFACE_SUM (interface specification, section 4.1). The bench
+keeps the value that the register must hold, which is the model's sum of the
+case whose list completed last, or 0 after an engine reset. The sum of each
+case is read from ``<case>.sum.hex``. A check reads SURFACE_SUM_1 alone and
+then SURFACE_SUM_0 and SURFACE_SUM_1 in one reply, and both must give the kept
+value. The checks are listed below.
+
+==========================================  ==================================================
+After                                       Expected sum
+==========================================  ==================================================
+A CANDIDATES packet matched with a case     The case's own, which the bench then keeps
+An ERROR report (aborted, realigned,        The kept value
+no_list)
+An engine reset (every cut of section       0
+3.2, the resets of the sweeps)
+A port reset (the sweeps, reset_io during   The kept value
+a CANDIDATES packet, reset_min)
+The run with another PRN (backpressure)     A value other than the kept one, which the bench
+                                            then keeps, since the model has no case for it
+==========================================  ==================================================
+
+Runs divsync and abort end with a sweep over the end of the candidate scan
+(review item E3), one run of case quick for each point, after an engine reset
+has left the sum at 0. A pulse or ABORT is placed by its lead before the
+CANDIDATES header of an earlier run of the case. A probe of the RTL, outside
+the bench, shows where the leads fall. The pulses come 3 and 1 cycles before
+the cycle in which the list completes, in that cycle and 1 cycle after it. A
+pulse 2 cycles before would agree with the count, so that cycle cannot be
+realigned. ABORT acts only when ``core_phase`` is 0, so it comes 5 and 1
+cycles before that cycle and 3 after it. Each point must end with ERROR and
+the sum kept, or with the CANDIDATES packet of the case, ``list_valid`` and
+the sum of the case. The outcomes may change only once, from ERROR to the
+packet, and the sweep must see both, so one that misses the end of the scan
+fails. On the revision B RTL they are ERROR, ERROR, ERROR, CANDIDATES for the
+pulses and ERROR, ERROR, CANDIDATES for ABORT.
+
+Run satellites holds a two-word READ across the end of a run (review item
+E4). Case last leaves 0x047B815B, and the READ of SURFACE_SUM with count 2 is
+sent 2,000 cycles before the expected end of case first, whose sum is
+0x0034AEC1. out_ready is held low on the SURFACE_SUM_0 word until 1,000 cycles
+after the expected end. The reply must carry 0x047B815B whole (a torn reply
+would read 0x0034815B), and the CANDIDATES packet must be offered within 8
+clk_io edges once out_ready rises, which shows that the list completed during
+the hold. The sum check that follows reads SURFACE_SUM_1 alone first, so it
+sees an upper half that stayed held after the reply. During the
+run of case last a READ of SURFACE_SUM_0 alone is the last fetch before the
+list, and the first READ of SURFACE_SUM_1 after it shows a hold set by a
+one-word reply.
+
+Run reset_io holds a two-word READ of SURFACE_SUM on its SURFACE_SUM_0 word
+into the port reset over the end of a run, which abandons the reply while
+the list completes. The sum before is 0 from an engine reset. The first READ
+after the release starts at SURFACE_SUM_1 and must give 0x0030 of case quick,
+so a hold that the port reset leaves set shows.
+
 4. Options
 ==========
 
@@ -694,6 +758,37 @@ The whole target took 94 s from an empty build folder on commit 3469fd7
 with four jobs, the build included, against a budget of about 5 minutes. The
 run times above add up to 208 s. On commit 9041c99 the target took 89.5 s.
 
+Revision B adds seven runs of case quick to abort and divsync, and a few
+READs to every run. The table below gives the twelve runs by sign-off's own
+count (``signoff run signoff/psyllid_acq_eco1.toml --only bench -j 4``) on the
+revision B RTL, with the revision A bench before and the revision B bench
+after it, and the lengths of the revision B runs. The two were run one after
+the other while other jobs loaded the machine. The revision A bench fails
+every run at the ID check but runs each to the end.
+
+==============  ==============  ==========  ==========
+Run             clk_core        Before (s)  Now (s)
+==============  ==============  ==========  ==========
+workload        100,900         1.52        1.45
+satellites      318,700         4.81        4.73
+abort           251,000         1.64        3.71
+reset_io        117,900         1.69        1.69
+reset_core      197,200         2.94        2.85
+reset_both      83,900          1.26        1.27
+divsync         454,000         4.08        6.66
+backpressure    130,800         1.94        1.93
+malformed       117,400         1.80        1.74
+registers       6,300           0.10        0.09
+grid            192,300         2.96        2.88
+reset_min       590,500         9.06        8.53
+Total           2,561,000       33.8        37.5
+==============  ==============  ==========  ==========
+
+With less load the same pair took 32.8 s and 36.3 s. The sweep build of
+revision B, built as ``make bench-sweeps`` builds it but from the sources in
+``build/eco1``, passes all 15 runs in 84 s with four jobs, the build
+included.
+
 7.6 Failure tests
 -----------------
 
diff --git a/tb/psyllid_acq_tb.sv b/tb/psyllid_acq_tb.sv
index b67dfaa..1c989ca 100644
--- a/tb/psyllid_acq_tb.sv
+++ b/tb/psyllid_acq_tb.sv
@@ -34,6 +34,8 @@ module psyllid_acq_tb;
   localparam logic [7:0]  ADDR_GRID              = 8'h03;
   localparam logic [7:0]  ADDR_FREQ_START_0      = 8'h10;
   localparam logic [7:0]  ADDR_RUN_CYCLES_0      = 8'h20;
+  localparam logic [7:0]  ADDR_SURFACE_SUM_0     = 8'h26;
+  localparam logic [7:0]  ADDR_SURFACE_SUM_1     = 8'h27;
   localparam logic [7:0]  ADDR_UNUSED            = 8'hFF;
 
   // STATUS bits
@@ -47,7 +49,7 @@ module psyllid_acq_tb;
   localparam logic [15:0] STATUS_MALFORMED       = 16'h0800;
   localparam logic [15:0] STATUS_ALL             = 16'hFFFF;
 
-  localparam logic [15:0] ID_VALUE = 16'hAC01;
+  localparam logic [15:0] ID_VALUE = 16'hAC02;
 
   // Case files
   localparam int CASE_WORKLOAD  = 0;
@@ -81,6 +83,9 @@ module psyllid_acq_tb;
   localparam int SATELLITE_CYCLES     = 12000;
   localparam int HYPOTHESIS_BUDGET    = 48000;
   localparam int SPAN_LEAD_CYCLES     = 38000;
+  localparam int SUM_HOLD_LEAD        = 2000;
+  localparam int SUM_HOLD_LAG         = 1000;
+  localparam int SUM_ABANDON_LEAD     = 400;
 
   // The sweep build carries the ABORT sweep of the port reset on to where
   // the fabric takes the ERROR word before the reset. Sign-off's build stops
@@ -106,6 +111,12 @@ module psyllid_acq_tb;
   localparam int OPERATION_EXPECT_CANDIDATES = 10;
   localparam int OPERATION_EXPECT_ERROR      = 11;
   localparam int OPERATION_CUT_REPORT        = 12;
+  localparam int OPERATION_CHECK_SUM         = 13;
+
+  // Surface sum expectations
+  localparam int SUM_KEPT    = 0;
+  localparam int SUM_OF_CASE = 1;
+  localparam int SUM_CHANGED = 2;
 
   // Output log
   localparam int LOG_WORDS   = 65536;
@@ -296,10 +307,15 @@ module psyllid_acq_tb;
   int          reply_index = -1;
   int          reply_take_edge = 0;
 
-  // Case files, with bit 16 or 24 as a marker for words the file did not fill
+  // Surface sum of the last list, or 0 after an engine reset
+  logic [31:0] sum_expected = 32'h0000_0000;
+  string       sum_source   = "power-up";
+
+  // Case files, with bit 16, 24 or 32 as a marker for words the file did not fill
   logic [16:0] case_samples [0:CASES * SAMPLE_WORDS - 1];
   logic [24:0] case_config  [0:CASES * CONFIG_ENTRIES - 1];
   logic [16:0] case_report  [0:CASES * REPORT_WORDS - 1];
+  logic [32:0] case_sum     [0:CASES - 1];
   bit          case_read    [0:CASES - 1];
   bit          case_loaded  [0:CASES - 1];
 
@@ -465,6 +481,12 @@ module psyllid_acq_tb;
     port_assert_log    = log_count;
   end
 
+  // The engine reset clears the surface sum, whatever the run was doing
+  always @(negedge rst_core_n) begin
+    sum_expected = 32'h0000_0000;
+    sum_source   = "the engine reset";
+  end
+
 
   always @(rst_core_n or rst_io_n) begin
     if (!rst_core_n && !rst_io_n && !both_reset_low) begin
@@ -918,6 +940,42 @@ module psyllid_acq_tb;
     end
   endtask
 
+  // SURFACE_SUM_1 alone, then both halves in one reply. With SUM_OF_CASE the
+  // last list is the case's own, and with SUM_CHANGED it is a list the model
+  // has no case for, whose sum is taken as read once it differs from the
+  // earlier one.
+  task automatic host_check_sum(input int mode, input int case_index, input string what);
+    logic [15:0] upper;
+    logic [31:0] value;
+
+    if (mode == SUM_OF_CASE) begin
+      sum_expected = case_surface_sum(case_index);
+      sum_source   = $sformatf("the list of case %s", case_name(case_index));
+    end
+
+    host_read_registers(ADDR_SURFACE_SUM_1, 1);
+    upper = read_data[0];
+    host_read_registers(ADDR_SURFACE_SUM_0, 2);
+    value = {read_data[1], read_data[0]};
+
+    if (mode == SUM_CHANGED) begin
+      if (value === sum_expected || upper !== value[31:16]) begin
+        report_error($sformatf("%s: SURFACE_SUM reads 0x%08h and SURFACE_SUM_1 alone 0x%04h, expected a new sum in place of 0x%08h from %s",
+                               what, value, upper, sum_expected, sum_source));
+      end
+      sum_expected = value;
+      sum_source   = $sformatf("the value read after %s", what);
+    end else begin
+      if (upper !== sum_expected[31:16]) begin
+        report_error($sformatf("%s: SURFACE_SUM_1 alone reads 0x%04h, expected 0x%04h from %s",
+                               what, upper, sum_expected[31:16], sum_source));
+      end
+      if (value !== sum_expected) begin
+        report_error($sformatf("%s: SURFACE_SUM reads 0x%08h, expected 0x%08h from %s", what, value, sum_expected, sum_source));
+      end
+    end
+  endtask
+
   task automatic set_malformed();
     tx_words[0] = 16'h7000;
     send_packet(1);
@@ -958,11 +1016,13 @@ module psyllid_acq_tb;
     for (int word = 0; word < REPORT_WORDS; word++) begin
       case_report[index * REPORT_WORDS + word] = 17'h10000;
     end
+    case_sum[index] = 33'h1_0000_0000;
 
-    stem = {"tests/cases/", case_name(index)};
+    stem = {"build/eco1/tests/cases/", case_name(index)};
     $readmemh({stem, ".samples.hex"}, case_samples, index * SAMPLE_WORDS, (index + 1) * SAMPLE_WORDS - 1);
     $readmemh({stem, ".config.hex"}, case_config, index * CONFIG_ENTRIES, (index + 1) * CONFIG_ENTRIES - 1);
     $readmemh({stem, ".report.hex"}, case_report, index * REPORT_WORDS, (index + 1) * REPORT_WORDS - 1);
+    $readmemh({stem, ".sum.hex"}, case_sum, index, index);
 
     case_loaded[index] = 1'b1;
     for (int word = 0; word < SAMPLE_WORDS; word++) begin
@@ -980,8 +1040,11 @@ module psyllid_acq_tb;
         case_loaded[index] = 1'b0;
       end
     end
+    if (case_sum[index][32] !== 1'b0) begin
+      case_loaded[index] = 1'b0;
+    end
     if (!case_loaded[index]) begin
-      fail_now($sformatf("case files %s.samples.hex, .config.hex or .report.hex are missing or short", stem));
+      fail_now($sformatf("case files %s.samples.hex, .config.hex, .report.hex or .sum.hex are missing or short", stem));
     end
   endtask
 
@@ -993,6 +1056,10 @@ module psyllid_acq_tb;
     return case_report[index * REPORT_WORDS + word][15:0];
   endfunction
 
+  function automatic logic [31:0] case_surface_sum(input int index);
+    return case_sum[index][31:0];
+  endfunction
+
   function automatic logic [15:0] case_register(input int index, input logic [7:0] address);
     logic [15:0] value;
     logic [24:0] entry;
@@ -1099,6 +1166,7 @@ module psyllid_acq_tb;
     next_packet(KIND_REPORT, timeout_cycles, $sformatf("CANDIDATES packet (%s)", what), index);
     host_check_candidates(index, case_index, what);
     note($sformatf("%s: CANDIDATES packet checked against case %s", what, case_name(case_index)));
+    host_check_sum(SUM_OF_CASE, case_index, what);
   endtask
 
   task automatic host_expect_error(input logic [15:0] code, input int timeout_cycles, input string what, output int index);
@@ -1106,6 +1174,7 @@ module psyllid_acq_tb;
     if (packet_length[index] != 1 || packet_word(index, 0) !== code) begin
       report_error($sformatf("%s: expected ERROR 0x%04h, got %s", what, code, packet_text(index)));
     end
+    host_check_sum(SUM_KEPT, 0, what);
   endtask
 
   task automatic send_report_command();
@@ -1138,6 +1207,7 @@ module psyllid_acq_tb;
       OPERATION_EXPECT_ERROR:      host_expect_error(16'(host_values[0]), host_values[1], host_text, host_index);
       OPERATION_CUT_REPORT:        host_cut_report(host_values[0], host_values[1], host_values[2][0], host_values[2][1],
                                                    host_values[2][3:2], host_text);
+      OPERATION_CHECK_SUM:         host_check_sum(host_values[0], host_values[1], host_text);
       default:                     fail_now($sformatf("unknown host operation %0d", host_operation));
     endcase
     host_request = 1'b0;
@@ -1194,6 +1264,18 @@ module psyllid_acq_tb;
     host_call(OPERATION_COUNTERS_CLEAR, 0, 0, 0, what);
   endtask
 
+  task automatic check_sum(input string what);
+    host_call(OPERATION_CHECK_SUM, SUM_KEPT, 0, 0, what);
+  endtask
+
+  task automatic check_sum_of_case(input int case_index, input string what);
+    host_call(OPERATION_CHECK_SUM, SUM_OF_CASE, case_index, 0, what);
+  endtask
+
+  task automatic check_sum_changed(input string what);
+    host_call(OPERATION_CHECK_SUM, SUM_CHANGED, 0, 0, what);
+  endtask
+
   task automatic load_config(input int index);
     host_call(OPERATION_LOAD_CONFIG, index, 0, 0, "");
   endtask
@@ -1460,6 +1542,7 @@ module psyllid_acq_tb;
     end
     check_status(expected, mask, $sformatf("STATUS after %s", what));
     check_config_registers($sformatf("registers after %s", what));
+    check_sum($sformatf("surface sum after %s", what));
     if (engine && !port) begin
       clear_status(STATUS_MALFORMED);
     end
@@ -1690,6 +1773,7 @@ module psyllid_acq_tb;
     if (read_data[0] !== STATUS_ENGINE_READY) begin
       report_error($sformatf("%s: STATUS 0x%04h after the reset, expected 0x%04h", what, read_data[0], STATUS_ENGINE_READY));
     end
+    host_check_sum(SUM_KEPT, 0, what);
     send_report_command();
     next_packet(KIND_REPORT, 4000, $sformatf("ERROR 0x%04h after %s", ERROR_NO_LIST, what), index);
     if (packet_length[index] != 1 || packet_word(index, 0) !== ERROR_NO_LIST) begin
@@ -1773,8 +1857,55 @@ module psyllid_acq_tb;
   // Run: satellites
   // ===========================================================================
 
+  // A two-word READ of SURFACE_SUM with the port held on the SURFACE_SUM_0
+  // word while the running case completes its list. The reply must carry
+  // the old sum whole, and the report must have waited behind it. The
+  // halves of the two sums differ, so a torn reply shows.
+  task automatic held_sum_read(input int old_case, input int new_case, input int run_length);
+    int          index;
+    int          release_edge_number;
+    logic [31:0] old_sum;
+    logic [31:0] new_sum;
+    logic [31:0] value;
+
+    old_sum = case_surface_sum(old_case);
+    new_sum = case_surface_sum(new_case);
+    if (old_sum[31:16] === new_sum[31:16] || old_sum[15:0] === new_sum[15:0]) begin
+      report_error($sformatf("sums 0x%08h and 0x%08h of cases %s and %s share a half, so a torn READ would not show",
+                             old_sum, new_sum, case_name(old_case), case_name(new_case)));
+    end
+
+    core_wait(run_length - SUM_HOLD_LEAD - (core_cycle - start_take_cycle));
+    fork
+      read_registers(ADDR_SURFACE_SUM_0, 2);
+      begin
+        wait (open_length == 1 && open_header == (HEADER_READ | 16'h0100 | {8'h00, ADDR_SURFACE_SUM_0}));
+        ready_mode = READY_HELD;
+        core_wait(run_length + SUM_HOLD_LAG - (core_cycle - start_take_cycle));
+        release_edge_number = io_edges;
+        ready_mode = READY_ALWAYS;
+      end
+    join
+
+    value = {read_data[1], read_data[0]};
+    if (value !== old_sum) begin
+      report_error($sformatf("two-word READ held across the list of case %s reads 0x%08h, expected 0x%08h of case %s (0x%08h is the new sum)",
+                             case_name(new_case), value, old_sum, case_name(old_case), new_sum));
+    end
+
+    next_packet(KIND_REPORT, 4000, $sformatf("CANDIDATES packet of case %s behind the held READ", case_name(new_case)), index);
+    check_candidates(index, new_case, $sformatf("satellite of case %s", case_name(new_case)));
+    if (packet_present_edge[index] > release_edge_number + FIRST_ACCESS_EDGES) begin
+      report_error($sformatf("CANDIDATES packet offered %0d clk_io edges after the held READ went on, so the list did not complete during the hold",
+                             packet_present_edge[index] - release_edge_number));
+    end
+    check_sum_of_case(new_case, $sformatf("satellite of case %s after the held READ", case_name(new_case)));
+  endtask
+
   task automatic test_satellites();
-    int index;
+    int          index;
+    int          run_length;
+    logic [15:0] value;
 
     require_case(CASE_SECOND);
     require_case(CASE_QUICK);
@@ -1809,12 +1940,24 @@ module psyllid_acq_tb;
 
     // Peak at code phase 1023, then a run whose peak is at code phase 0,
     // with no reset between them
-    for (int case_index = CASE_LAST; case_index <= CASE_FIRST; case_index++) begin
-      load_config(case_index);
-      load_samples(case_index);
-      start_and_check(case_name(case_index));
-      expect_candidates(case_index, run_budget(case_index), $sformatf("satellite of case %s", case_name(case_index)), index);
-    end
+    load_config(CASE_LAST);
+    load_samples(CASE_LAST);
+    start_and_check(case_name(CASE_LAST));
+
+    // SURFACE_SUM_0 alone must not hold the upper half, which the first
+    // READ of SURFACE_SUM_1 after the list would otherwise return
+    read_register(ADDR_SURFACE_SUM_0, value);
+    if (value !== sum_expected[15:0]) begin
+      report_error($sformatf("SURFACE_SUM_0 alone reads 0x%04h during the run of case last, expected 0x%04h", value,
+                             sum_expected[15:0]));
+    end
+    expect_candidates(CASE_LAST, run_budget(CASE_LAST), "satellite of case last", index);
+    run_length = packet_start_cycle[index] - start_take_cycle;
+
+    load_config(CASE_FIRST);
+    load_samples(CASE_FIRST);
+    start_and_check(case_name(CASE_FIRST));
+    held_sum_read(CASE_LAST, CASE_FIRST, run_length);
     cut_report(CASE_FIRST, 21, 1'b0, 1'b1, "engine reset after REPORT word 20");
   endtask
 
@@ -1825,10 +1968,11 @@ module psyllid_acq_tb;
   task automatic test_abort();
     int index;
     int abort_cycle;
+    int run_length;
 
     require_case(CASE_WORKLOAD);
     require_case(CASE_QUICK);
-    set_watchdog(200000 + run_budget(CASE_QUICK));
+    set_watchdog(200000 + 4 * run_budget(CASE_QUICK));
     power_up();
     load_config(CASE_WORKLOAD);
     load_samples(CASE_WORKLOAD);
@@ -1858,9 +2002,12 @@ module psyllid_acq_tb;
     load_samples(CASE_QUICK);
     start_and_check("run after the aborted run");
     expect_candidates(CASE_QUICK, run_budget(CASE_QUICK), "run after the aborted run", index);
+    run_length = packet_start_cycle[index] - start_take_cycle;
     send_report_command();
     expect_candidates(CASE_QUICK, 4000, "REPORT after the run", index);
     cut_report(CASE_QUICK, 12, 1'b1, 1'b1, "engine reset with REPORT word 12 on the port");
+
+    scan_end_sweep(1'b0, run_length);
   endtask
 
   // ===========================================================================
@@ -1868,8 +2015,9 @@ module psyllid_acq_tb;
   // ===========================================================================
 
   task automatic test_reset_io();
-    int index;
-    int run_length;
+    int          index;
+    int          run_length;
+    logic [15:0] upper;
 
     require_case(CASE_QUICK);
     set_watchdog(150000 + 2 * run_budget(CASE_QUICK));
@@ -1901,17 +2049,38 @@ module psyllid_acq_tb;
 
     // Port reset over the end of the same run. It is placed from the first
     // run's length and held for eight clk_io cycles, so the list becomes
-    // ready while the port side is in reset.
+    // ready while the port side is in reset. A two-word READ of SURFACE_SUM
+    // waits on its SURFACE_SUM_0 word until the reset abandons it, and the
+    // first READ after it starts at SURFACE_SUM_1, which must not return the
+    // upper half held for the abandoned reply.
     load_config(CASE_QUICK);
     send_samples(CASE_QUICK, 0, 1, 1'b0);
     start_run();
+    core_wait(run_length - 28 - SUM_ABANDON_LEAD - (core_cycle - start_take_cycle));
+    fork
+      send_word(HEADER_READ | 16'h0100 | {8'h00, ADDR_SURFACE_SUM_0});
+      begin
+        wait (open_length == 1 && open_header == (HEADER_READ | 16'h0100 | {8'h00, ADDR_SURFACE_SUM_0}));
+        ready_mode = READY_HELD;
+      end
+    join
     core_wait(run_length - 28 - (core_cycle - start_take_cycle));
+    ready_mode = READY_ALWAYS;
     #(0.25 * period_ns);
     reset_pulse(1'b1, 1'b0, 2 * RESET_CYCLES, "port reset at the end of a run");
     input_abandon = 1'b0;
+    read_register(ADDR_SURFACE_SUM_1, upper);
+    check_first_access("READ of SURFACE_SUM_1 after a port reset at the end of a run");
+    if (upper !== case_surface_sum(CASE_QUICK)[31:16]) begin
+      report_error($sformatf("SURFACE_SUM_1 reads 0x%04h after a port reset that abandoned a two-word READ of SURFACE_SUM, expected 0x%04h of the list completed under the reset",
+                             upper, case_surface_sum(CASE_QUICK)[31:16]));
+    end
+    next_packet(KIND_ABANDONED, 400, "two-word READ of SURFACE_SUM abandoned by the port reset", index);
+    if (packet_length[index] != 1) begin
+      report_error($sformatf("two-word READ of SURFACE_SUM held on its first data word over a port reset: %s", packet_text(index)));
+    end
     check_status(STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID, STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID,
                  "STATUS after a port reset at the end of a run");
-    check_first_access("READ of STATUS after a port reset at the end of a run");
     expect_candidates(CASE_QUICK, 20000, "report held over a port reset", index);
     if (packet_present_edge[index] <= port_release_edge || packet_present_edge[index] > port_release_edge + FIRST_ACCESS_EDGES) begin
       report_error($sformatf("report held over a port reset offered at clk_io edge %0d, the reset ended after edge %0d, limit %0d edges",
@@ -1933,6 +2102,7 @@ module psyllid_acq_tb;
       check_status(STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID | STATUS_LIST_VALID, STATUS_ALL,
                    $sformatf("STATUS after a port reset %0d cycles after a CANDIDATES word", delay));
       check_first_access("READ of STATUS after a port reset during CANDIDATES");
+      check_sum($sformatf("port reset %0d cycles after a CANDIDATES word", delay));
     end
     send_report_command();
     expect_candidates(CASE_QUICK, 4000, "REPORT after port resets", index);
@@ -2108,6 +2278,90 @@ module psyllid_acq_tb;
     check_register(ADDR_FREQ_START_0, pattern, 16'hFFFF, what);
   endtask
 
+  // Realignment (realign set) or ABORT at each cycle around the end of the
+  // candidate scan in which the engine can take it, one run of case quick a
+  // point. The sum before is the engine reset's 0, so every point shows the
+  // outcome rule of the surface sum: ERROR with the sum kept, or the
+  // CANDIDATES packet with the sum of the case. Outcomes must change once,
+  // from ERROR to the packet, and the sweep must see both.
+  //
+  // Leads count back from the CANDIDATES header of the run that timed them.
+  // For case quick they put the realignment 3 and 1 cycles before the cycle
+  // in which the list completes, in it and 1 after, and ABORT 5 and 1 before
+  // and 3 after. A pulse 2 cycles before would agree with the count, and
+  // ABORT is taken only when core_phase is 0.
+  task automatic scan_end_sweep(input bit realign, input int run_length);
+    int          realign_leads [4] = '{5, 3, 2, 1};
+    int          abort_leads [3]   = '{15, 11, 7};
+    int          points;
+    int          lead;
+    int          index;
+    int          outcome;
+    int          last_outcome;
+    int          seen;
+    logic [15:0] code;
+    logic [15:0] status;
+    string       request;
+    string       outcomes;
+    string       what;
+
+    if (realign) begin
+      request = "div_sync";
+      code    = ERROR_REALIGNED;
+      points  = 4;
+    end else begin
+      request = "ABORT";
+      code    = ERROR_ABORTED;
+      points  = 3;
+    end
+    if (sum_expected === case_surface_sum(CASE_QUICK)) begin
+      report_error("sweep over the end of the scan: the sum before it equals that of case quick, so a kept sum would not show");
+    end
+
+    outcomes     = "";
+    last_outcome = 0;
+    seen         = 0;
+    for (int position = 0; position < points; position++) begin
+      lead = realign ? realign_leads[position] : abort_leads[position];
+      what = $sformatf("%s %0d cycles before the CANDIDATES header", request, lead);
+      send_samples(CASE_QUICK, 0, 1, 1'b0);
+      start_and_check(what);
+      core_wait(run_length - lead - (core_cycle - start_take_cycle));
+      if (realign) begin
+        pulse_div_sync();
+      end else begin
+        send_abort();
+      end
+
+      next_packet(KIND_REPORT, run_budget(CASE_QUICK), $sformatf("report of the run (%s)", what), index);
+      outcome = packet_length[index] == 1 && packet_word(index, 0) === code ? 0 : 1;
+      if (outcome == 0) begin
+        status = STATUS_ENGINE_READY;
+        check_sum(what);
+      end else begin
+        check_candidates(index, CASE_QUICK, what);
+        status = STATUS_ENGINE_READY | STATUS_LIST_VALID;
+        check_sum_of_case(CASE_QUICK, what);
+      end
+      status |= realign ? STATUS_DIV_REALIGNED : STATUS_SNAPSHOT_VALID;
+      check_status(status, STATUS_ALL, $sformatf("STATUS after %s", what));
+      if (realign) begin
+        clear_status(STATUS_DIV_REALIGNED);
+      end
+
+      outcomes = {outcomes, outcome == 0 ? "E" : "C"};
+      seen |= 1 << outcome;
+      if (outcome < last_outcome) begin
+        report_error($sformatf("%s: ERROR after a CANDIDATES packet earlier in the sweep", what));
+      end
+      last_outcome = outcome;
+    end
+    if (seen != 3) begin
+      report_error($sformatf("%s sweep does not span the end of the scan: %s", request, outcomes));
+    end
+    note($sformatf("%s sweep over the end of the scan: %s", request, outcomes));
+  endtask
+
   task automatic test_divsync();
     int          index;
     int          first_transfer;
@@ -2118,7 +2372,7 @@ module psyllid_acq_tb;
     string       what;
 
     require_case(CASE_QUICK);
-    set_watchdog(120000 + 5 * run_budget(CASE_QUICK));
+    set_watchdog(120000 + 9 * run_budget(CASE_QUICK));
     power_up();
 
     // Alignment in each phase while both resets are in effect
@@ -2269,6 +2523,8 @@ module psyllid_acq_tb;
     start_and_check("run after the late pulses");
     expect_candidates(CASE_QUICK, run_budget(CASE_QUICK), "run after the late pulses", index);
     cut_report_at(CASE_QUICK, 19, 3, "engine reset with REPORT word 19 on the port");
+
+    scan_end_sweep(1'b1, run_length);
   endtask
 
   // ===========================================================================
@@ -2380,6 +2636,7 @@ module psyllid_acq_tb;
       report_error($sformatf("run with PRN %0d: expected a CANDIDATES packet with header 0x%04h, got %s",
                              other_prn, 16'h8000 | other_prn, packet_text(index)));
     end
+    check_sum_changed($sformatf("run with PRN %0d", other_prn));
 
     // Two runs aborted behind a held REPORT, so the second ERROR report
     // waits for the first
@@ -2847,6 +3104,7 @@ module psyllid_acq_tb;
     if (status !== expected) begin
       report_error($sformatf("%s: STATUS 0x%04h, expected 0x%04h", what, status, expected));
     end
+    check_sum(what);
     core_wait(200);
 
     outcome = port && port_reset_offered ? 1 : 0;
@@ -2983,6 +3241,7 @@ module psyllid_acq_tb;
       if (port) begin
         check_config_registers(what);
       end
+      check_sum(what);
 
       if (engine) begin
         if (status !== STATUS_ENGINE_READY) begin
diff --git a/tb/start_checks.svh b/tb/start_checks.svh
index 82425fc..408d425 100644
--- a/tb/start_checks.svh
+++ b/tb/start_checks.svh
@@ -15,7 +15,7 @@
   localparam int          QUIET_CYCLES         = 300;
 
   localparam logic [15:0] HEADER_READ_ID_STATUS = 16'h2100;
-  localparam logic [15:0] ID_VALUE              = 16'hAC01;
+  localparam logic [15:0] ID_VALUE              = 16'hAC02;
   localparam logic [15:0] STATUS_AFTER_RESET    = 16'h0002;
 
   // Outputs watched for unknown levels
diff --git a/tb/sweep_runs.svh b/tb/sweep_runs.svh
index aef0c6c..f4f3d63 100644
--- a/tb/sweep_runs.svh
+++ b/tb/sweep_runs.svh
@@ -279,6 +279,7 @@
     if (status !== expected) begin
       report_error($sformatf("%s: STATUS 0x%04h, expected 0x%04h", what, status, expected));
     end
+    check_sum(what);
     core_wait(200);
     take_cut_report(first, port, engine, what, outcome);
     send_report_command();
@@ -330,6 +331,7 @@
     if (status !== (engine ? STATUS_ENGINE_READY : STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID | STATUS_LIST_VALID)) begin
       report_error($sformatf("%s: STATUS 0x%04h after the reset", what, status));
     end
+    check_sum(what);
     core_wait(200);
     index = -1;
     for (int position = first; position < packet_count; position++) begin
diff --git a/tests/README.rst b/tests/README.rst
index f8d3b0b..0b53e79 100644
--- a/tests/README.rst
+++ b/tests/README.rst
@@ -46,7 +46,7 @@ Step  Action
 3     Both resets released at the fifth clk_io edge after the pulse
 4     in_ready must be high within 16 clk_io edges of the release
 5     READ of two registers from address 0x00 (header 0x2100)
-6     Reply within 64 clk_io edges: 0x2100 (header), 0xAC01 (ID), 0x0002 (STATUS)
+6     Reply within 64 clk_io edges: 0x2100 (header), 0xAC02 (ID), 0x0002 (STATUS)
 7     No further output word in the next 300 clk_core cycles
 ====  ==============================================================================
 
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index da828d6..2c27f52 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -11,7 +11,8 @@ Test case files
 =========
 
 Each case is one run of the engine. It holds a snapshot, the register writes
-made before START and the CANDIDATES packet that the run must send. The files
+made before START, the CANDIDATES packet that the run must send and the
+surface sum that the run must leave in SURFACE_SUM. The files
 are generated by model/make_cases.py, which synthesizes the signal and runs
 the reference model on it, and they are not edited by hand. Every file begins
 with one ``//`` comment line, which ``$readmemh`` skips.
@@ -19,7 +20,7 @@ with one ``//`` comment line, which ``$readmemh`` skips.
 2. Files
 ========
 
-The three files of a case are listed below. All values are hexadecimal, one
+The four files of a case are listed below. All values are hexadecimal, one
 word a line.
 
 =====================  =====  ========================================================
@@ -28,6 +29,7 @@ File                   Lines  Contents
 <case>.samples.hex     2,048  Sample word k on line k (4 digits), as in SAMPLES packets
 <case>.config.hex      32     Register writes {address[7:0], value[15:0]} (6 digits)
 <case>.report.hex      25     Expected CANDIDATES packet, header first (4 digits)
+<case>.sum.hex         1      Expected surface sum, SURFACE_SUM_1 then _0 (8 digits)
 =====================  =====  ========================================================
 
 The register writes are in address order and cover every configuration
@@ -58,7 +60,8 @@ the best candidate is nonzero. The saturate case is overdriven on purpose
 and sat8, its inverse outputs clip, and 129 code phases reach the metric
 limit of 4,194,303. Its list is therefore fixed by the tie rule and by the
 strictly-greater rule of the surface, and it is not checked for a clear
-detection. The last case peaks at code phase 1023 with a metric of 3,960,680,
+detection. Its surface sum of 0xDB93410E is the only one with bit 31 set. The
+last case peaks at code phase 1023 with a metric of 3,960,680,
 14 times its next entry, and the first case peaks at code phase 0. The
 testbench runs them back to back.
 
@@ -72,8 +75,8 @@ It takes under a second and gives the same bytes on every run.
 
    python3 model/make_cases.py
 
-One case can be run through the model and compared with its report file as
-shown below. The ``--dump`` option writes the arrays of every pass to a
+One case can be run through the model and compared with its report and sum
+files as shown below. The ``--dump`` option writes the arrays of every pass to a
 folder, for debugging the units one at a time.
 
 .. code-block:: sh
diff --git b/tests/cases/first.sum.hex b/tests/cases/first.sum.hex
new file mode 100644
index 0000000..ced8215
--- /dev/null
+++ b/tests/cases/first.sum.hex
@@ -0,0 +1,2 @@
+// Generated by model/make_cases.py from the reference model; do not edit
+0034AEC1
diff --git b/tests/cases/grid.sum.hex b/tests/cases/grid.sum.hex
new file mode 100644
index 0000000..ca528d6
--- /dev/null
+++ b/tests/cases/grid.sum.hex
@@ -0,0 +1,2 @@
+// Generated by model/make_cases.py from the reference model; do not edit
+003C92D1
diff --git b/tests/cases/last.sum.hex b/tests/cases/last.sum.hex
new file mode 100644
index 0000000..e962061
--- /dev/null
+++ b/tests/cases/last.sum.hex
@@ -0,0 +1,2 @@
+// Generated by model/make_cases.py from the reference model; do not edit
+047B815B
diff --git b/tests/cases/quick.sum.hex b/tests/cases/quick.sum.hex
new file mode 100644
index 0000000..45fdef5
--- /dev/null
+++ b/tests/cases/quick.sum.hex
@@ -0,0 +1,2 @@
+// Generated by model/make_cases.py from the reference model; do not edit
+0030AD3D
diff --git b/tests/cases/saturate.sum.hex b/tests/cases/saturate.sum.hex
new file mode 100644
index 0000000..fc50051
--- /dev/null
+++ b/tests/cases/saturate.sum.hex
@@ -0,0 +1,2 @@
+// Generated by model/make_cases.py from the reference model; do not edit
+DB93410E
diff --git b/tests/cases/second.sum.hex b/tests/cases/second.sum.hex
new file mode 100644
index 0000000..8521f65
--- /dev/null
+++ b/tests/cases/second.sum.hex
@@ -0,0 +1,2 @@
+// Generated by model/make_cases.py from the reference model; do not edit
+002C98BD
diff --git b/tests/cases/workload.sum.hex b/tests/cases/workload.sum.hex
new file mode 100644
index 0000000..a47f5f1
--- /dev/null
+++ b/tests/cases/workload.sum.hex
@@ -0,0 +1,2 @@
+// Generated by model/make_cases.py from the reference model; do not edit
+0035410C
