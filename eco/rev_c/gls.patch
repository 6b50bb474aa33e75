diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -881,19 +881,19 @@
 
 The cases are listed below with what each drives and checks. Every case
 starts with the power-up of the start case. The cycle counts are those of
-both levels, and a case fails when it passes 20,000 clk_core cycles (quick
-120,000).
+every level, except realign at revision C, which takes 4,835. A case fails
+when it passes 20,000 clk_core cycles (quick 120,000).
 
 ==========  ===============================================================  ===============================================================  ========
 Case        Drives                                                           Checks                                                           clk_core
 ==========  ===============================================================  ===============================================================  ========
 start       clk_core running with both resets asserted, div_sync for one     in_ready and out_valid low under reset, the first READ taken     1,283
             cycle, sampled 13.5 cycles later, the resets released at the     within 8 clk_io edges of the release and its reply offered
-            drive point after the fifth clk_io edge after the pulse. A READ  within 3, with nothing before it. ID (0xAC01, at revision B
-            of ID and STATUS, the reset values, two patterns written to      0xAC02) and STATUS 0x0002. Reset values and masks of every
-            every configuration and NCO register, a write to ID, a packet    configuration register, 0x09 and SURFACE_SUM read as zero.
-            of unknown type and the W1C clear of malformed, then 64 clk_io   STATUS 0x0802 after the bad packet and 0x0002 after the clear
-            edges of random register traffic
+            drive point after the fifth clk_io edge after the pulse. A READ  within 3, with nothing before it. ID (0xAC01, 0xAC02 at
+            of ID and STATUS, the reset values, two patterns written to      revision B and 0xAC03 at revision C) and STATUS 0x0002. Reset
+            every configuration and NCO register, a write to ID, a packet    values and masks of every configuration register, 0x09 and
+            of unknown type and the W1C clear of malformed, then 64 clk_io   SURFACE_SUM read as zero. STATUS 0x0802 after the bad packet
+            edges of random register traffic                                 and 0x0002 after the clear
 realign     For holds of 1, 2 and 3 clk_core cycles in turn, a one-word      The reply carries the registers as they were before the WRITE.   4,465
             SAMPLES packet, 64 clk_io edges of traffic, then a READ reply    STATUS 0x0102 (div_realigned set, snapshot_valid cleared), then
             of 16 registers with out_ready random and a WRITE of 15          0x0002 after the W1C write, REPORT gives 0x9004, registers
@@ -910,11 +910,34 @@
                                                                              0x000E after the run. RUN_CYCLES at most 32 cycles below the
                                                                              bench's count from START to the report and never above it,
                                                                              TRANSFORM_CYCLES 5,120 to 5,400, RUN_HYPOTHESES 1. SURFACE_SUM
-                                                                             equal to ``quick.sum.hex`` at revision B and zero at the base
+                                                                             equal to ``quick.sum.hex`` at revisions B and C and zero at
+                                                                             the base
 ==========  ===============================================================  ===============================================================  ========
 
-Only the hold of 2 meets a run in progress, unless ``+realign_runs`` puts a
-run behind every hold (section 3.6.9).
+At revision C (``+level=eco2``) the realign case begins with one more
+realignment, placed at START, and then goes on with the three holds above.
+The engine takes START in the phase-0 cycle 4 clk_core cycles after the
+fabric edge that takes the START word. div_sync is sampled at the end of
+that cycle, so the hold of 2 keeps core_phase at 0 for two more cycles while
+cmd_start is still high. The steps are listed below.
+
+====  ===============================================================  ==========================================
+Step  Action                                                           Check
+====  ===============================================================  ==========================================
+1     A one-word SAMPLES packet, then 64 clk_io edges of traffic       STATUS 0x0006
+2     START, and div_sync sampled 5 clk_core cycles after the edge     The pulse sampled at that edge
+      that takes it, with a hold of 2
+3     Wait for the report of the run                                   ERROR 0x9002
+4     READ of STATUS                                                   0x0102, with start_rejected clear
+5     W1C write of div_realigned and start_rejected, READ of STATUS    0x0002
+====  ===============================================================  ==========================================
+
+STATUS 0x0102 shows that the engine took START once. The base and revision B
+take it again in the held cycles and read 0x0302 (design review, row G1), so
+their realign case has no pulse at START and is unchanged. Apart from the
+pulse at START, which meets a run in its first cycle, only the hold of 2
+meets a run in progress, unless ``+realign_runs`` puts a run behind every
+hold (section 3.6.9).
 
 3.6.3 Scan session
 ~~~~~~~~~~~~~~~~~~
@@ -1051,8 +1074,11 @@
 Plusarg                    Default      Use
 =========================  ===========  ======================================================================
 +case=<name>               (none)       start, realign, scan, scan_bad or quick
-+level=<level>             base         eco1 expects the identifier 0xAC02 and the surface sum of the case
-+cases=<folder>            tests/cases  Case files, ``build/eco1/tests/cases`` at revision B
++level=<level>             base         eco1 expects the identifier 0xAC02 and the surface sum of the case,
+                                        eco2 the identifier 0xAC03, the surface sum and the pulse at START of
+                                        the realign case (section 3.6.2)
++cases=<folder>            tests/cases  Case files, ``build/eco1/tests/cases`` at revision B and
+                                        ``build/eco2/tests/cases`` at revision C
 +period_ns=<p>             11.111       clk_core period in ns
 +clock_arrival_ns=<t>      0            Delay of the fabric's clocks behind the clk_core pin (section 3.6.1)
 +trace=<file>              (none)       Trace to write
@@ -1067,12 +1093,12 @@
 3.6.8 Results
 ~~~~~~~~~~~~~
 
-``make gls-ref`` runs every case on the RTL of the level (at revision B the
-patched RTL of ``build/eco1``) and writes ``build/gls/LEVEL/ref/CASE.trace``.
-``make gls-zero`` runs every case on the routed netlist ``final.v`` of the
-level, with the kit's functional cell models and the SRAM model at zero
-delay, against those traces, and writes its own to
-``build/gls/LEVEL/zero``. A case passes only when the simulator exits with
+``make gls-ref`` runs every case on the RTL of the level (the patched RTL of
+``build/eco1`` at revision B and of ``build/eco2`` at revision C) and writes
+``build/gls/LEVEL/ref/CASE.trace``. ``make gls-zero`` runs every case on the
+routed netlist ``final.v`` of the level, with the kit's functional cell
+models and the SRAM model at zero delay, against those traces, and writes
+its own to ``build/gls/LEVEL/zero``. A case passes only when the simulator exits with
 status 0 and the log holds ``GLS PASS`` and no ``GLS FAIL``, so a failed
 assertion, a crash or a time-out fails it.
 
@@ -1110,6 +1136,24 @@
 chains of 790 to 814. Every chain shifted its pattern without a wrong bit at
 both levels.
 
+At revision C only the RTL has been run, because its routed netlist does not
+exist yet. ``make LEVEL=psyllid_acq_eco2 gls-ref`` at commit 6aae6ee passed
+every case, with the cycles and wall times below on this machine with two
+simulator threads. Only realign differs from revision B, by the pulse at
+START. ``make gls-zero``, ``make test-gls-bench`` and ``make gls`` have not
+been run at revision C.
+
+==========  ========  ==========
+Case        clk_core  Revision C
+                      RTL (s)
+==========  ========  ==========
+start       1,283     0.1
+realign     4,835     0.1
+scan        4,717     0.1
+scan_bad    4,716     0.1
+quick       63,603    0.4
+==========  ========  ==========
+
 3.6.9 Failure tests
 ~~~~~~~~~~~~~~~~~~~
 
@@ -1126,7 +1170,8 @@
 trace_short      Reference cut after edge 199                              The reference ends before edge 200
 trace_long       Reference with its last line twice                        The reference goes on after the last edge
 trace_missing    No reference file                                         The reference cannot be read
-wrong_id         ``+fault=id``, the expected ID one off                    ID reads 0xAC01 (0xAC02), expected 0xAC00 (0xAC03)
+wrong_id         ``+fault=id``, the expected ID one off                    ID reads 0xAC01 (0xAC02, 0xAC03), expected 0xAC00
+                                                                           (0xAC03, 0xAC02)
 unknown_data     ``+fault=unknown``, a register written with unknown data  out_data is xxxx with out_valid high
 early_monitor    ``+fault=early_monitor``, outputs judged and the resets   in_ready and out_valid unknown under reset, and in_ready
                  released at the first edge after the pulse                unknown after the release
@@ -1146,9 +1191,13 @@
                                                                            no ERROR 0x9002 for the run
 reply_order      ``+fault=reply_order``, the reply expected to carry the   Reply word for register 0x10 differs
                  WRITE behind it
+start_twice      Revision C only, ``+fault=start_twice``, STATUS 0x0302    STATUS 0x0102 after the pulse at START, expected 0x0302
+                 expected after the pulse at START
+revision_b_rtl   Revision C only, revision B's RTL in place of the         STATUS 0x0302 after the pulse at START, expected 0x0102
+                 netlist
 report_word      Case files with word 5 of the report changed              Word 5 differs in the run's packet and in that of REPORT
 counters         ``+fault=counters``, 2 hypotheses expected                run_hypotheses 1, expected 2
-surface_sum      Revision B only, case files with the sum changed          SURFACE_SUM and SURFACE_SUM_1 differ from the model
+surface_sum      Revisions B and C only, case files with the sum changed   SURFACE_SUM and SURFACE_SUM_1 differ from the model
 no_case_files    No case folder                                            Case files missing or short
 no_case          ``+case=none``                                            Unknown case
 ===============  ========================================================  ==========================================================
@@ -1164,6 +1213,13 @@
 which places the pulses in the code write. The whole target has not been
 run on the netlists since.
 
+At revision C the target has not been run, because the routed netlist does
+not exist yet. Its two tests of the pulse at START were run at commit
+6aae6ee, start_twice on the RTL of revision C in place of the netlist, and
+each failed as listed. The realign case with ``+realign_runs`` passes on
+that RTL (8,663 clk_core cycles) with no assertion failure, and so does a
+run with ``+realign_delay=300``.
+
 3.6.10 Misses and limits
 ~~~~~~~~~~~~~~~~~~~~~~~~
 
@@ -1184,6 +1240,17 @@
   shows the last flop of each chain, which the RTL does not model.
 * Capture cycles (scan_mode 1 with scan_en 0) are not judged, and the bad
   exit of scan_bad clocks one of them.
+* The pulse at START is placed by the count of 4 cycles from the fabric
+  edge that takes START to the engine's cycle, as the RTL has it. The bench
+  checks the edge at which it sampled the pulse, not the engine, and only
+  revision_b_rtl shows that the pulse still meets the cycle in which the
+  engine takes START. That check of the sampling edge and the ERROR 0x9002
+  of the pulse at START are not in ``make test-gls-bench``. Each was seen
+  failing once with the bench edited by hand, with the pulse expected 6
+  cycles after the edge and with a pulse that agrees with the phase.
+* At the base and revision B the realign case has no pulse at START. G1 is
+  shown there by the realignment sweep realign_early, a listed miss (section
+  3.5).
 * These checks have not been seen failing: out_valid dropped before a word
   was taken, an output packet left open at the end, the READ reply offered
   more than 3 edges after its header or behind another packet, REPORT after
diff -ruN a/tb/gls_tb.sv b/tb/gls_tb.sv
--- a/tb/gls_tb.sv
+++ b/tb/gls_tb.sv
@@ -42,11 +42,13 @@
   localparam logic [15:0] STATUS_SNAPSHOT_VALID = 16'h0004;
   localparam logic [15:0] STATUS_LIST_VALID     = 16'h0008;
   localparam logic [15:0] STATUS_DIV_REALIGNED  = 16'h0100;
+  localparam logic [15:0] STATUS_START_REJECTED = 16'h0200;
   localparam logic [15:0] STATUS_MALFORMED      = 16'h0800;
 
   // Block identifier of each level
   localparam logic [15:0] ID_BASE       = 16'hAC01;
   localparam logic [15:0] ID_REVISION_B = 16'hAC02;
+  localparam logic [15:0] ID_REVISION_C = 16'hAC03;
 
   // Case files
   localparam int SAMPLE_WORDS   = 2048;
@@ -72,6 +74,7 @@
   localparam int CHAINS               = 8;
   localparam int REALIGN_WORD         = 4;
   localparam int REALIGN_DELAY_CYCLES = 2000;
+  localparam int START_TAKE_CYCLES    = 4;
   localparam int INPUT_TIMEOUT_EDGES  = 2000;
   localparam int REPLY_TIMEOUT        = 4000;
   localparam int REPORT_TIMEOUT       = 4000;
@@ -159,7 +162,9 @@
   string       case_name       = "";
   string       cases_dir       = "tests/cases";
   string       fault           = "";
+  string       level_name      = "base";
   bit          revision_b      = 1'b0;
+  bit          revision_c      = 1'b0;
   logic [15:0] id_expected     = ID_BASE;
   int          watchdog_cycles = SHORT_CASE_CYCLES;
   int          realign_delay    = REALIGN_DELAY_CYCLES;
@@ -617,7 +622,7 @@
 
   function automatic string trace_header();
     return $sformatf("# case %s, level %s: edge cycles resets sync scan_mode in_valid in_data in_last out_ready | in_ready out_valid out_data out_last",
-                     case_name, revision_b ? "eco1" : "base");
+                     case_name, level_name);
   endfunction
 
   task automatic open_trace();
@@ -1417,6 +1422,51 @@
     check_config_registers($sformatf("registers after the %s", what));
   endtask
 
+  // Revision C only. The pulse is sampled in the phase-0 cycle in which the
+  // engine takes START and holds that phase for two more cycles while
+  // cmd_start is still high. Revision B takes START again in them and sets
+  // start_rejected (design review, row G1), which +fault=start_twice expects.
+  task automatic realign_at_start();
+    string       what;
+    int          pulse_edge;
+    int          index;
+    logic [15:0] status;
+
+    what   = "realignment with a hold of 2 at START";
+    status = STATUS_ENGINE_READY | STATUS_DIV_REALIGNED | (fault == "start_twice" ? STATUS_START_REJECTED : 16'h0000);
+
+    tx_words[0] = HEADER_SAMPLES;
+    tx_words[1] = 16'h0000;
+    send_packet(2);
+    check_status(STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID, $sformatf("STATUS before the %s", what));
+    steady_traffic();
+
+    // Count 1, so a hold of 2
+    send_word(HEADER_START);
+    pulse_div_sync_at(1, 2);
+    pulse_edge = io_edges;
+    note($sformatf("%s: div_sync sampled %0d clk_core cycles after the edge that took START", what,
+                   core_cycle - packet_take_cycle));
+    if (core_cycle - packet_take_cycle != START_TAKE_CYCLES + 1) begin
+      gls_fail($sformatf("%s: div_sync sampled %0d clk_core cycles after the edge that took START, expected %0d", what,
+                         core_cycle - packet_take_cycle, START_TAKE_CYCLES + 1));
+    end
+    fork
+      begin
+        wait (io_edges >= pulse_edge + EVENT_EDGES);
+        gls_window = 1;
+      end
+    join_none
+
+    next_packet(KIND_REPORT, REPORT_TIMEOUT, $sformatf("ERROR 0x%04h (%s)", ERROR_REALIGNED, what), index);
+    if (packet_length[index] != 1 || packet_word(index, 0) !== ERROR_REALIGNED) begin
+      gls_fail($sformatf("%s: expected ERROR 0x%04h, got %s", what, ERROR_REALIGNED, packet_text(index)));
+    end
+    check_status(status, $sformatf("STATUS after the %s", what));
+    write_register(ADDR_STATUS, STATUS_DIV_REALIGNED | STATUS_START_REJECTED);
+    check_status(STATUS_ENGINE_READY, $sformatf("STATUS after the flags are cleared (%s)", what));
+  endtask
+
   // The run in progress meets only the hold of 2 cycles, because the RTL's
   // transform assertions fail on a hold of 1 or 3 in a run. +realign_runs
   // puts a run behind every hold.
@@ -1424,6 +1474,9 @@
     bit every_run;
     every_run = $test$plusargs("realign_runs");
     power_up();
+    if (revision_c) begin
+      realign_at_start();
+    end
     for (int hold = 1; hold <= 3; hold++) begin
       realign_event(hold, every_run || hold == 2);
     end
@@ -1543,11 +1596,16 @@
     void'($value$plusargs("fault=%s", fault));
     void'($value$plusargs("realign_delay=%d", realign_delay));
     if ($value$plusargs("level=%s", level)) begin
+      level_name = level;
       if (level == "eco1") begin
         revision_b  = 1'b1;
         id_expected = ID_REVISION_B;
+      end else if (level == "eco2") begin
+        revision_b  = 1'b1;
+        revision_c  = 1'b1;
+        id_expected = ID_REVISION_C;
       end else if (level != "base") begin
-        fail_now($sformatf("unknown level %s, expected base or eco1", level));
+        fail_now($sformatf("unknown level %s, expected base, eco1 or eco2", level));
       end
     end
 
@@ -1561,12 +1619,13 @@
       "agreeing_pulse": pulses_agree = 1'b1;
       "ready":          ready_forced = 1'b1;
       "watchdog":       watchdog_cycles = 500;
+      "start_twice":    if (!revision_c) fail_now("fault start_twice needs level eco2");
       "extra_packet", "config", "late_read", "early_sync", "early_monitor", "counters", "reply_order": ;
       default:          fail_now($sformatf("unknown fault %s", fault));
     endcase
 
     note($sformatf("case %s, level %s, clk_core %0.3f ns, clock arrival %0.3f ns%s", case_name,
-                   revision_b ? "eco1" : "base", period_ns, clock_arrival, fault != "" ? {", fault ", fault} : ""));
+                   level_name, period_ns, clock_arrival, fault != "" ? {", fault ", fault} : ""));
     open_trace();
 
     case (case_name)
