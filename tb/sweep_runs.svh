// =============================================================================
// sweep_runs.svh
// Reset and realignment sweeps, for make bench-sweeps
// =============================================================================

  // ===========================================================================
  // Runs and limits
  // ===========================================================================

  localparam int RUN_CLEARS          = 13;
  localparam int RUN_START_WAIT      = 14;
  localparam int RUN_HANDOVER_ENGINE = 15;
  localparam int RUN_HANDOVER_PORT   = 16;
  localparam int RUN_HANDOVER_BOTH   = 17;
  localparam int RUN_WORDS_PORT      = 18;
  localparam int RUN_WORDS_BOTH      = 19;
  localparam int RUN_WORDS_PHASE     = 20;
  localparam int RUN_MACRO_ENGINE    = 21;
  localparam int RUN_MACRO_BOTH      = 22;
  localparam int RUN_REALIGN_WRITE   = 23;
  localparam int RUN_REALIGN_EARLY   = 24;
  localparam int RUN_REALIGN_LATE    = 25;
  localparam int RUN_REALIGN_HELD    = 26;
  localparam int RUN_REALIGN_CLEAR   = 27;

  // Revision C numbers its slot runs 28 to 36
  localparam int RUN_REALIGN_REPORT  = 37;
  localparam int RUN_REALIGN_RELOAD  = 38;
  localparam int RUN_REALIGN_PARTIAL = 39;
  localparam int RUN_REPORT_QUEUE    = 40;

  localparam logic [15:0] ENGINE_FLAGS             = 16'h0700;
  localparam int          CLEAR_SWEEP_CYCLES       = 20;
  localparam int          REPLY_CLEAR_SWEEP_CYCLES = 96;
  localparam int          START_SWEEP_CYCLES       = 24;
  localparam int          START_PASS_EDGES         = 4;
  localparam int          START_BURST_FIRST        = 100;
  localparam int          HANDOVER_FIRST           = -20;
  localparam int          HANDOVER_LAST            = 3;
  localparam int          HANDOVER_PORT_FIRST      = -36;
  localparam int          PHASE_WORD               = 12;
  localparam int          MACRO_OFFSETS            = 8;
  localparam int          MACRO_FOLD_CYCLES        = 8000;
  localparam int          MACRO_MULTIPLY_CYCLES    = 15000;
  localparam int          MACRO_SEARCH_LEAD        = 1600;
  localparam int          MACRO_SCAN_LEAD          = 500;

  function automatic int sweep_run(input string name);
    case (name)
      "clears":          return RUN_CLEARS;
      "start_wait":      return RUN_START_WAIT;
      "handover_engine": return RUN_HANDOVER_ENGINE;
      "handover_port":   return RUN_HANDOVER_PORT;
      "handover_both":   return RUN_HANDOVER_BOTH;
      "words_port":      return RUN_WORDS_PORT;
      "words_both":      return RUN_WORDS_BOTH;
      "words_phase":     return RUN_WORDS_PHASE;
      "macro_engine":    return RUN_MACRO_ENGINE;
      "macro_both":      return RUN_MACRO_BOTH;
      "realign_write":   return RUN_REALIGN_WRITE;
      "realign_early":   return RUN_REALIGN_EARLY;
      "realign_late":    return RUN_REALIGN_LATE;
      "realign_held":    return RUN_REALIGN_HELD;
      "realign_clear":   return RUN_REALIGN_CLEAR;
      "report_queue":    return RUN_REPORT_QUEUE;
      "realign_report":  return RUN_REALIGN_REPORT;
      "realign_reload":  return RUN_REALIGN_RELOAD;
      "realign_partial": return RUN_REALIGN_PARTIAL;
      default:           return RUN_NONE;
    endcase
  endfunction

  // ===========================================================================
  // Sweeps over the crossings
  // ===========================================================================

  // Sets div_realigned, start_rejected and samples_dropped: a sample word
  // during a run, ABORT, a disagreeing div_sync pulse and START with the
  // snapshot made invalid by it
  task automatic set_engine_flags();
    int index;

    send_samples(CASE_QUICK, 0, 1, 1'b0);
    start_run();
    send_samples(CASE_QUICK, 0, 1, 1'b0);
    send_abort();
    expect_error(ERROR_ABORTED, 4000, "ABORT before a flag clear", index);
    pulse_div_sync_at(0);
    start_run();
    check_status(STATUS_ENGINE_READY | ENGINE_FLAGS, STATUS_ALL, "STATUS before a flag clear");
  endtask

  // Every packet since `first` must be the READ reply `header`, complete or
  // abandoned
  task automatic take_replies(input int first, input logic [15:0] header, input string what);
    for (int index = first; index < packet_count; index++) begin
      if (!packet_used[index]) begin
        packet_used[index] = 1'b1;
        if (packet_word(index, 0) !== header || packet_length[index] > 17) begin
          report_error($sformatf("%s: unexpected %s", what, packet_text(index)));
        end
      end
    end
  endtask

  // Port reset `delay` cycles after the edge that takes the header of a STATUS
  // write of the three engine flags, with a READ reply ahead of it when
  // behind_reply is set. The clear reaches the engine exactly when the parser
  // passes the data word on by the second clk_io edge after the assertion.
  // Taken at once, that is every data word taken before the reset. Behind a
  // reply it waits, and is passed on as the reply's last word is offered.
  task automatic sweep_flag_clear(input bit behind_reply, input int delay, inout int cleared, inout int kept);
    int          first;
    int          first_packet;
    int          offer_mark;
    bit          expect_clear;
    logic [15:0] status;
    string       what;

    what = $sformatf("port reset %0d cycles after the header of a flag clear", delay);
    if (behind_reply) begin
      what = {what, " behind a READ reply"};
    end
    set_engine_flags();
    first        = input_transfers + (behind_reply ? 1 : 0);
    first_packet = packet_count;
    offer_mark   = last_offer_edge;
    fork
      begin
        if (behind_reply) begin
          send_word(HEADER_READ | 16'h0F00);
        end
        tx_words[0] = HEADER_WRITE | {8'h00, ADDR_STATUS};
        tx_words[1] = ENGINE_FLAGS;
        send_packet(2);
      end
      reset_at_input(1'b1, 1'b0, first + 1, delay, what);
    join
    input_abandon = 1'b0;

    if (behind_reply) begin
      expect_clear = input_transfers == first + 2 && last_offer_edge != offer_mark
                     && last_offer_edge <= port_assert_edge + 2;
    end else begin
      expect_clear = input_transfers == first + 2;
    end
    if (behind_reply) begin
      io_wait(2);
      take_replies(first_packet, HEADER_READ | 16'h0F00, what);
    end
    read_register(ADDR_STATUS, status);
    if (status !== (STATUS_ENGINE_READY | (expect_clear ? 16'h0000 : ENGINE_FLAGS))) begin
      report_error($sformatf("%s: STATUS 0x%04h, expected 0x%04h", what, status,
                             STATUS_ENGINE_READY | (expect_clear ? 16'h0000 : ENGINE_FLAGS)));
    end
    if (expect_clear) begin
      cleared++;
    end else begin
      kept++;
      clear_status(ENGINE_FLAGS);
    end
  endtask

  // START offered right behind a sample burst, with a port reset `delay`
  // cycles after the edge that takes the last sample word. The parser holds
  // START until the engine has acknowledged that word and passes it on by
  // edge START_PASS_EDGES after the sample word. It reaches the engine when
  // that edge is no later than the second after the assertion. Behind a
  // one-word burst START is taken at the next edge, so a reset asserted just
  // after that edge loses it. Behind a longer burst START is taken one edge
  // later and always reaches the engine.
  task automatic sweep_start_wait(input int words, input int delay, inout int started, inout int lost);
    int          first;
    int          sample_edge;
    int          start_edge;
    int          index;
    bit          expect_run;
    logic [15:0] status;
    string       what;

    what        = $sformatf("port reset %0d cycles after the last word of a %0d-word burst with START behind it", delay, words);
    first       = input_transfers;
    sample_edge = 0;
    start_edge  = 0;
    fork
      begin
        send_samples(CASE_QUICK, START_BURST_FIRST + delay, words, 1'b0);
        sample_edge = last_take_edge;
        tx_words[0] = HEADER_START;
        send_packet(1);
        start_edge = last_take_edge;
      end
      reset_at_input(1'b1, 1'b0, first + words + 1, delay, what);
    join
    input_abandon = 1'b0;

    expect_run = input_transfers == first + words + 2 && sample_edge + START_PASS_EDGES <= port_assert_edge + 2;
    if (input_transfers == first + words + 2 && start_edge != sample_edge + (words > 1 ? 2 : 1)) begin
      report_error($sformatf("%s: START taken %0d clk_io edges after the sample word, expected %0d", what,
                             start_edge - sample_edge, words > 1 ? 2 : 1));
    end
    read_register(ADDR_STATUS, status);
    check_first_access(what);
    if (status !== (STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID | (expect_run ? STATUS_BUSY : 16'h0000))) begin
      report_error($sformatf("%s: STATUS 0x%04h with the reset asserted after edge %0d from the sample word, expected busy %0d",
                             what, status, port_assert_edge - sample_edge, expect_run));
    end
    if (status[0] === 1'b1) begin
      send_abort();
      expect_error(ERROR_ABORTED, 4000, $sformatf("ABORT of the run (%s)", what), index);
    end
    if (expect_run) begin
      started++;
    end else begin
      lost++;
    end
  endtask

  // Collects what came out since `first` after a reset near the end of a run.
  // The outcome is taken from what the fabric saw before it asserted the
  // reset: nothing of the report (0), its header offered but not taken while
  // the fabric held the port reset (1), or its header taken (2). After the
  // port reset alone the report of outcomes 0 and 1 is sent once, whole,
  // after the release, and a packet of outcome 2 is abandoned and not sent
  // again. The engine reset sends nothing of the first two, and closes the
  // packet of the last with 0x9FC3 unless the port reset abandons it first.
  // Under the engine reset alone the fabric goes on taking words, so there a
  // packet of any length counts as outcome 2.
  task automatic take_cut_report(input int first, input bit port, input bit engine, input string what, output int outcome);
    int length;
    int count;

    outcome = port && port_reset_offered ? 1 : 0;
    for (int index = first; index < packet_count; index++) begin
      if (!packet_used[index] && (!port || packet_first[index] < port_assert_log)) begin
        outcome = 2;
      end
    end

    count = 0;
    for (int index = first; index < packet_count; index++) begin
      if (packet_used[index]) begin
        continue;
      end
      packet_used[index] = 1'b1;
      count++;
      length = packet_length[index];
      if (count > 1) begin
        report_error($sformatf("%s: a second packet, %s", what, packet_text(index)));
      end else if (outcome == 2 && port && packet_abandoned[index]) begin
        compare_report_words(index, CASE_QUICK, length, what);
      end else if (outcome == 2 && engine && !packet_abandoned[index] && length >= 2 && length <= 1 + RESET_SEEN_EDGES + 1
                   && packet_word(index, length - 1) === ERROR_ENGINE_RESET) begin
        compare_report_words(index, CASE_QUICK, length - 1, what);
      end else if (outcome < 2 && !engine && !packet_abandoned[index]) begin
        check_candidates(index, CASE_QUICK, what);
        if (packet_present_edge[index] <= port_release_edge
            || packet_present_edge[index] > port_release_edge + FIRST_ACCESS_EDGES) begin
          report_error($sformatf("%s: report offered at clk_io edge %0d, the reset ended after edge %0d, limit %0d edges",
                                 what, packet_present_edge[index], port_release_edge, FIRST_ACCESS_EDGES));
        end
      end else begin
        report_error($sformatf("%s: unexpected %s with the header %s before the reset", what, packet_text(index),
                               outcome == 2 ? "taken" : "not taken"));
      end
    end
    if (count == 0 && !engine) begin
      if (outcome == 1) begin
        report_error($sformatf("%s: the report of the run is lost, its header was offered under the port reset and not sent after it (interface specification, section 6.1)",
                               what));
      end else begin
        report_error($sformatf("%s: the report of the run was not sent", what));
      end
    end
  endtask

  // A reset `offset` cycles after the edge at which the first run's CANDIDATES
  // header was taken, across the hand-over of the report from the engine to
  // the port side
  task automatic sweep_report_handover(input bit port, input bit engine, input int offset, input int run_length,
                                       output int outcome);
    int          first;
    int          index;
    logic [15:0] status;
    logic [15:0] expected;
    string       what;

    what = $sformatf("%s %0d cycles from the CANDIDATES header of a run", reset_name(port, engine), offset);
    first = packet_count;
    start_run();
    core_wait(run_length + offset - (core_cycle - start_take_cycle));
    #(0.25 * period_ns);
    reset_pulse(port, engine, RESET_CYCLES, what);
    input_abandon = 1'b0;

    read_register(ADDR_STATUS, status);
    check_first_access(what);
    expected = engine ? STATUS_ENGINE_READY : STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID | STATUS_LIST_VALID;
    if (status !== expected) begin
      report_error($sformatf("%s: STATUS 0x%04h, expected 0x%04h", what, status, expected));
    end
    core_wait(200);
    take_cut_report(first, port, engine, what, outcome);
    send_report_command();
    if (engine) begin
      expect_error(ERROR_NO_LIST, 4000, $sformatf("REPORT after %s", what), index);
    end else begin
      expect_candidates(CASE_QUICK, 4000, $sformatf("REPORT after %s", what), index);
    end
    restore_case(port, engine, CASE_QUICK);
  endtask

  // Port reset or both resets with word `word` of a REPORT packet held on the
  // port, `phase` cycles after it is offered. The fabric takes nothing under
  // the port reset and the held word blocks the closing word, so exactly
  // `word` words go out and the packet is abandoned.
  task automatic held_report_cut(input bit engine, input int word, input int phase);
    int          first;
    int          deadline;
    int          index;
    logic [15:0] status;
    string       what;

    what  = $sformatf("%s %0d cycles after REPORT word %0d is offered", reset_name(1'b1, engine), phase, word);
    first = packet_count;
    if (word == 0) begin
      ready_mode = READY_HELD;
    end
    send_report_command();
    wait (open_length == word && (word == 0 || open_header[15:12] == TYPE_CANDIDATES));
    ready_mode = READY_HELD;
    deadline   = core_cycle + 400;
    while (!output_held) begin
      if (core_cycle > deadline) begin
        fail_now($sformatf("%s: no word offered after %0d words of the report", what, word));
      end
      @(posedge clk_core);
    end
    if (held_data !== case_report_word(CASE_QUICK, word)) begin
      report_error($sformatf("%s: word offered as 0x%04h, expected 0x%04h", what, held_data, case_report_word(CASE_QUICK, word)));
    end
    core_wait(phase);
    #(0.25 * period_ns);
    reset_pulse(1'b1, engine, RESET_CYCLES, what);
    input_abandon = 1'b0;
    ready_mode    = READY_ALWAYS;

    read_register(ADDR_STATUS, status);
    check_first_access(what);
    if (status !== (engine ? STATUS_ENGINE_READY : STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID | STATUS_LIST_VALID)) begin
      report_error($sformatf("%s: STATUS 0x%04h after the reset", what, status));
    end
    core_wait(200);
    index = -1;
    for (int position = first; position < packet_count; position++) begin
      if (!packet_used[position]) begin
        packet_used[position] = 1'b1;
        if (index >= 0 || !packet_abandoned[position] || packet_length[position] != word) begin
          report_error($sformatf("%s: expected the packet abandoned after %0d word(s), got %s", what, word, packet_text(position)));
        end
        index = position;
      end
    end
    if (word > 0 && index < 0) begin
      report_error($sformatf("%s: no packet, expected %0d word(s) and the packet abandoned", what, word));
    end else if (index >= 0) begin
      compare_report_words(index, CASE_QUICK, packet_length[index], what);
    end
    if (engine) begin
      send_report_command();
      expect_error(ERROR_NO_LIST, 4000, $sformatf("REPORT after %s", what), index);
    end
  endtask

  // A run of case quick checked against the case, after a reset took its
  // registers or its snapshot
  task automatic run_quick(input bit port, input bit engine, input string what, output int run_length);
    int index;

    restore_case(port, engine, CASE_QUICK);
    start_and_check(what);
    expect_candidates(CASE_QUICK, run_budget(CASE_QUICK), what, index);
    run_length = packet_start_cycle[index] - start_take_cycle;
  endtask

  // Engine reset or both resets `offset` cycles after `place` cycles into a
  // run, then the next run against the case
  task automatic sweep_macro_access(input bit port, input int place, input int offset);
    int    run_length;
    string what;

    what = $sformatf("%s %0d cycles into a run", reset_name(port, 1'b1), place + offset);
    start_run();
    core_wait(place + offset - (core_cycle - start_take_cycle));
    #(0.25 * period_ns);
    reset_pulse(port, 1'b1, RESET_CYCLES, what);
    input_abandon = 1'b0;
    check_status(STATUS_ENGINE_READY, STATUS_ALL, $sformatf("STATUS after %s", what));
    check_first_access(what);
    expect_quiet(200, what);
    run_quick(port, 1'b1, $sformatf("run after %s", what), run_length);
    restore_case(1'b0, 1'b1, CASE_QUICK);
  endtask

  // ===========================================================================
  // Runs: clears and start_wait
  // ===========================================================================

  task automatic test_clears();
    int cleared;
    int kept;

    require_case(CASE_QUICK);
    set_watchdog(400000);
    power_up();
    load_samples(CASE_QUICK);

    cleared = 0;
    kept    = 0;
    for (int delay = 0; delay < CLEAR_SWEEP_CYCLES; delay++) begin
      sweep_flag_clear(1'b0, delay, cleared, kept);
    end
    if (cleared == 0 || kept == 0) begin
      report_error($sformatf("flag clear sweep: %0d cleared and %0d kept, the sweep misses the hand-over", cleared, kept));
    end

    cleared = 0;
    kept    = 0;
    for (int delay = 0; delay < REPLY_CLEAR_SWEEP_CYCLES; delay++) begin
      sweep_flag_clear(1'b1, delay, cleared, kept);
    end
    if (cleared == 0 || kept == 0) begin
      report_error($sformatf("flag clear sweep behind a reply: %0d cleared and %0d kept, the sweep misses the hand-over",
                             cleared, kept));
    end
    note("flag clear sweeps done");
  endtask

  task automatic test_start_wait();
    int started;
    int lost;

    require_case(CASE_QUICK);
    set_watchdog(300000);
    power_up();
    load_samples(CASE_QUICK);

    // Behind one word and behind the last of four
    for (int words = 1; words <= 4; words += 3) begin
      started = 0;
      lost    = 0;
      for (int delay = 0; delay < START_SWEEP_CYCLES; delay++) begin
        sweep_start_wait(words, delay, started, lost);
      end
      if (started == 0 || lost == 0) begin
        report_error($sformatf("START sweep behind %0d word(s): %0d runs and %0d START lost, the sweep misses the wait",
                               words, started, lost));
      end
      note($sformatf("START sweep behind %0d word(s): %0d runs started, %0d START lost", words, started, lost));
    end
  endtask

  // ===========================================================================
  // Runs: handover_engine and handover_both
  // ===========================================================================

  task automatic test_handover(input bit port, input bit engine);
    int    run_length;
    int    first_offset;
    int    outcome;
    int    last_outcome;
    int    seen;
    string outcomes;
    string letters;

    require_case(CASE_QUICK);
    first_offset = engine ? HANDOVER_FIRST : HANDOVER_PORT_FIRST;
    set_watchdog(100000 + (HANDOVER_LAST - first_offset + 2) * run_budget(CASE_QUICK));
    power_up();
    load_config(CASE_QUICK);
    load_samples(CASE_QUICK);
    run_quick(1'b0, 1'b1, "run that times the hand-over", run_length);

    // Outcomes may only follow each other in order, and the sweep must see
    // the first and the last of them, so that it spans the whole hand-over.
    // The port reset alone must also see a header offered under the reset.
    letters      = engine ? "-DC" : "WRC";
    last_outcome = 0;
    seen         = 0;
    outcomes     = "";
    for (int offset = first_offset; offset <= HANDOVER_LAST; offset++) begin
      sweep_report_handover(port, engine, offset, run_length, outcome);
      outcomes = {outcomes, string'(letters[outcome])};
      seen |= 1 << outcome;
      if (outcome < last_outcome) begin
        report_error($sformatf("%s %0d cycles from the header: outcome %s after %s", reset_name(port, engine), offset,
                               string'(letters[outcome]), string'(letters[last_outcome])));
      end
      last_outcome = outcome;
    end
    if ((seen & (engine ? 5 : 7)) != (engine ? 5 : 7) || outcomes[0] != letters[0]) begin
      report_error($sformatf("hand-over sweep of the %s does not span the hand-over: %s", reset_name(port, engine), outcomes));
    end
    note($sformatf("hand-over under the %s from %0d to %0d cycles: %s", reset_name(port, engine), first_offset,
                   HANDOVER_LAST, outcomes));
  endtask

  // ===========================================================================
  // Runs: words_port, words_both and words_phase
  // ===========================================================================

  task automatic test_words_port();
    int run_length;

    require_case(CASE_QUICK);
    set_watchdog(100000 + run_budget(CASE_QUICK));
    power_up();
    load_config(CASE_QUICK);
    load_samples(CASE_QUICK);
    run_quick(1'b0, 1'b1, "run for the port reset cuts", run_length);
    for (int word = 0; word < REPORT_WORDS; word++) begin
      held_report_cut(1'b0, word, word % 4);
    end
    for (int phase = 0; phase < 4; phase++) begin
      held_report_cut(1'b0, PHASE_WORD, phase);
    end
    send_report_command();
    expect_candidates(CASE_QUICK, 4000, "REPORT after the port reset cuts", run_length);
  endtask

  task automatic test_words_both();
    int run_length;

    require_case(CASE_QUICK);
    set_watchdog(100000 + (REPORT_WORDS + 1) * run_budget(CASE_QUICK));
    power_up();
    load_samples(CASE_QUICK);
    for (int word = 0; word < REPORT_WORDS; word++) begin
      run_quick(1'b1, 1'b1, $sformatf("run for both resets at REPORT word %0d", word), run_length);
      held_report_cut(1'b1, word, word % 4);
    end
  endtask

  task automatic test_words_phase();
    int run_length;

    require_case(CASE_QUICK);
    set_watchdog(100000 + 9 * run_budget(CASE_QUICK));
    power_up();
    load_config(CASE_QUICK);
    load_samples(CASE_QUICK);
    for (int phase = 0; phase < 4; phase++) begin
      run_quick(1'b0, 1'b1, $sformatf("run for an engine reset %0d cycles after word %0d", phase, PHASE_WORD), run_length);
      cut_report_at(CASE_QUICK, PHASE_WORD, phase,
                    $sformatf("engine reset %0d cycles after REPORT word %0d is offered", phase, PHASE_WORD));
    end
    for (int phase = 0; phase < 4; phase++) begin
      run_quick(1'b1, 1'b1, $sformatf("run for both resets %0d cycles after word %0d", phase, PHASE_WORD), run_length);
      held_report_cut(1'b1, PHASE_WORD, phase);
    end
  endtask

  // ===========================================================================
  // Runs: macro_engine and macro_both
  // ===========================================================================

  // By the pass schedule of case quick the four places fall in FOLD_WRITE
  // (S0 and S1 read, X written), in the first MULTIPLY (X and C0 read, Y
  // written), in the final SEARCH (Y read, U0 and U1 read and written) and in
  // the candidate scan (U0 and U1 read). The last two are placed from the end
  // of a first run.
  task automatic test_macro(input bit port);
    int places [4];
    int run_length;

    require_case(CASE_QUICK);
    set_watchdog(100000 + 4 * MACRO_OFFSETS * 2 * run_budget(CASE_QUICK));
    power_up();
    load_config(CASE_QUICK);
    load_samples(CASE_QUICK);
    run_quick(1'b0, 1'b0, "run that places the resets", run_length);
    places = '{MACRO_FOLD_CYCLES, MACRO_MULTIPLY_CYCLES, run_length - MACRO_SEARCH_LEAD, run_length - MACRO_SCAN_LEAD};
    foreach (places[position]) begin
      for (int offset = 0; offset < MACRO_OFFSETS; offset++) begin
        sweep_macro_access(port, places[position], offset);
      end
    end
  endtask

  always begin
    wait (selected_run == RUN_CLEARS);
    test_clears();
    finish_bench();
  end

  always begin
    wait (selected_run == RUN_START_WAIT);
    test_start_wait();
    finish_bench();
  end

  always begin
    wait (selected_run == RUN_HANDOVER_ENGINE);
    test_handover(1'b0, 1'b1);
    finish_bench();
  end

  always begin
    wait (selected_run == RUN_HANDOVER_PORT);
    test_handover(1'b1, 1'b0);
    finish_bench();
  end

  always begin
    wait (selected_run == RUN_HANDOVER_BOTH);
    test_handover(1'b1, 1'b1);
    finish_bench();
  end

  always begin
    wait (selected_run == RUN_WORDS_PORT);
    test_words_port();
    finish_bench();
  end

  always begin
    wait (selected_run == RUN_WORDS_BOTH);
    test_words_both();
    finish_bench();
  end

  always begin
    wait (selected_run == RUN_WORDS_PHASE);
    test_words_phase();
    finish_bench();
  end

  always begin
    wait (selected_run == RUN_MACRO_ENGINE);
    test_macro(1'b0);
    finish_bench();
  end

  always begin
    wait (selected_run == RUN_MACRO_BOTH);
    test_macro(1'b1);
    finish_bench();
  end

  // ===========================================================================
  // Realignment sweeps: engine events
  // ===========================================================================

  localparam int EVENT_CODE_WRITE     = 0;
  localparam int EVENT_CODE_TRANSFORM = 1;
  localparam int EVENT_CODE_STORE     = 2;
  localparam int EVENT_SNAPSHOT_READ  = 3;
  localparam int EVENT_FOLD           = 4;
  localparam int EVENT_FORWARD        = 5;
  localparam int EVENT_MULTIPLY       = 6;
  localparam int EVENT_INVERSE        = 7;
  localparam int EVENT_SEARCH         = 8;
  localparam int EVENT_SCAN           = 9;
  localparam int EVENT_LIST           = 10;
  localparam int EVENT_REPORT         = 11;
  localparam int EVENTS               = 12;

  localparam int CAPTURE_EMPTY = 0;
  localparam int CAPTURE_FULL  = 1;
  localparam int CAPTURE_ANY   = 2;

  localparam int REALIGN_AHEAD       = 2;
  localparam int WRITE_EMPTY_OFFSET = 0;
  localparam int WRITE_FULL_OFFSET  = 200;
  localparam int BOUNDARY_OFFSET    = -1;
  localparam int CHECKED_MACROS     = 7;
  localparam int MACRO_ROWS         = 512;

  function automatic string event_name(input int number);
    case (number)
      EVENT_CODE_WRITE:     return "code write";
      EVENT_CODE_TRANSFORM: return "code transform";
      EVENT_CODE_STORE:     return "code store";
      EVENT_SNAPSHOT_READ:  return "snapshot read";
      EVENT_FOLD:           return "fold";
      EVENT_FORWARD:        return "forward transform";
      EVENT_MULTIPLY:       return "multiply";
      EVENT_INVERSE:        return "inverse";
      EVENT_SEARCH:         return "search";
      EVENT_SCAN:           return "candidate scan";
      EVENT_LIST:           return "list complete";
      default:              return "report";
    endcase
  endfunction

  function automatic string macro_name(input int macro);
    case (macro)
      4:       return "C0";
      5:       return "U0";
      6:       return "U1";
      default: return $sformatf("T%0d", macro);
    endcase
  endfunction

  // The passes, the stream capture and the macro accesses show at no port,
  // so the realignment sweeps read them from the RTL and from the SRAM
  // models by hierarchical reference. They only read, and only in this
  // build. Events are clk_core counts, and the CANDIDATES header is taken
  // from the port.
  int          event_cycle [EVENTS];
  int          event_reference [CASES * EVENTS];
  bit          event_watch   = 1'b0;
  int          pulse_edge    = 0;
  logic [1:0]  pulse_phase   = 2'd0;
  logic        pulse_capture = 1'b0;
  int          pulse_hold    = 0;
  bit          hold_open     = 1'b0;
  logic [1:0]  last_phase    = 2'd0;
  int          pairs_lost    = 0;
  int          reads_lost    = 0;

  function automatic void mark_event(input int number);
    if (event_cycle[number] < 0) begin
      event_cycle[number] = core_cycle;
    end
  endfunction

  always @(negedge clk_core) begin
    bit held;

    // Events
    if (event_watch) begin
      if (dut.pass_start === 1'b1) begin
        case (dut.pass_kind)
          psyllid_pkg::PASS_CODE_WRITE: mark_event(EVENT_CODE_WRITE);
          psyllid_pkg::PASS_FORWARD:    mark_event(event_cycle[EVENT_CODE_STORE] < 0 ? EVENT_CODE_TRANSFORM : EVENT_FORWARD);
          psyllid_pkg::PASS_CODE_STORE: mark_event(EVENT_CODE_STORE);
          psyllid_pkg::PASS_MULTIPLY:   mark_event(EVENT_MULTIPLY);
          psyllid_pkg::PASS_INVERSE:    mark_event(EVENT_INVERSE);
          psyllid_pkg::PASS_SEARCH:     mark_event(EVENT_SEARCH);
          default: begin
          end
        endcase
      end
      if (dut.fold_read === 1'b1) begin
        mark_event(EVENT_SNAPSHOT_READ);
      end
      if (dut.fold_valid === 1'b1) begin
        mark_event(EVENT_FOLD);
      end
      if (dut.scan_start === 1'b1) begin
        mark_event(EVENT_SCAN);
      end
      if (event_cycle[EVENT_SCAN] >= 0 && dut.list_valid === 1'b1) begin
        mark_event(EVENT_LIST);
      end
      if (event_cycle[EVENT_LIST] >= 0 && out_valid === 1'b1 && out_data[15:12] == TYPE_CANDIDATES) begin
        mark_event(EVENT_REPORT);
      end
    end

    // Pulse, seen in the cycle before the edge that samples it, and the
    // cycles after that edge in which core_phase keeps its value
    if (div_sync === 1'b1) begin
      pulse_edge    = core_cycle + 1;
      pulse_phase   = dut.core_phase;
      pulse_capture = dut.u_xform.capture_valid_q;
      pulse_hold    = 0;
      hold_open     = 1'b1;
    end else if (hold_open) begin
      if (dut.core_phase == pulse_phase) begin
        pulse_hold++;
      end else begin
        hold_open = 1'b0;
      end
    end

    // A stream pair that meets a full capture in an odd cycle is lost, and
    // so is a fold read in an odd cycle. The RTL asserts that neither
    // happens, which a realignment breaks in the cycles that it holds. The
    // bench allows both in those cycles only, since the run is aborted.
    held = dut.core_phase == last_phase;
    if (event_watch && dut.u_xform.stream_hit === 1'b1 && dut.core_phase[0] && dut.u_xform.capture_valid_q === 1'b1) begin
      pairs_lost++;
      if (!held) begin
        report_error($sformatf("stream pair of index %0d lost in a cycle that no realignment holds", dut.u_xform.capture_index_q));
      end
    end
    if (event_watch && dut.fold_read === 1'b1 && dut.core_phase[0]) begin
      reads_lost++;
      if (!held) begin
        report_error($sformatf("fold read of index %0d lost in a cycle that no realignment holds", dut.fold_read_index));
      end
    end
    last_phase = dut.core_phase;
  end

  // Accesses of T0 to T3, C0, U0 and U1, as each macro latched them
  wire [CHECKED_MACROS-1:0] macro_write = ~{
    dut.u_mem_u1.u_sram.u_macro.csb0_reg, dut.u_mem_u0.u_sram.u_macro.csb0_reg, dut.u_mem_c0.u_sram.u_macro.csb0_reg,
    dut.u_mem_t3.u_sram.u_macro.csb0_reg, dut.u_mem_t2.u_sram.u_macro.csb0_reg, dut.u_mem_t1.u_sram.u_macro.csb0_reg,
    dut.u_mem_t0.u_sram.u_macro.csb0_reg};
  wire [CHECKED_MACROS-1:0] macro_read = ~{
    dut.u_mem_u1.u_sram.u_macro.csb1_reg, dut.u_mem_u0.u_sram.u_macro.csb1_reg, dut.u_mem_c0.u_sram.u_macro.csb1_reg,
    dut.u_mem_t3.u_sram.u_macro.csb1_reg, dut.u_mem_t2.u_sram.u_macro.csb1_reg, dut.u_mem_t1.u_sram.u_macro.csb1_reg,
    dut.u_mem_t0.u_sram.u_macro.csb1_reg};
  wire [CHECKED_MACROS-1:0][8:0] macro_write_row = {
    dut.u_mem_u1.u_sram.u_macro.addr0_reg, dut.u_mem_u0.u_sram.u_macro.addr0_reg, dut.u_mem_c0.u_sram.u_macro.addr0_reg,
    dut.u_mem_t3.u_sram.u_macro.addr0_reg, dut.u_mem_t2.u_sram.u_macro.addr0_reg, dut.u_mem_t1.u_sram.u_macro.addr0_reg,
    dut.u_mem_t0.u_sram.u_macro.addr0_reg};
  wire [CHECKED_MACROS-1:0][8:0] macro_read_row = {
    dut.u_mem_u1.u_sram.u_macro.addr1_reg, dut.u_mem_u0.u_sram.u_macro.addr1_reg, dut.u_mem_c0.u_sram.u_macro.addr1_reg,
    dut.u_mem_t3.u_sram.u_macro.addr1_reg, dut.u_mem_t2.u_sram.u_macro.addr1_reg, dut.u_mem_t1.u_sram.u_macro.addr1_reg,
    dut.u_mem_t0.u_sram.u_macro.addr1_reg};

  // Run that last wrote each row. A run reads only rows that it wrote
  // itself, except U0 and U1 in its first search, which writes the surface
  // without comparing, so a read of an older row is a word that outlived a
  // run.
  int          row_run [CHECKED_MACROS * MACRO_ROWS];
  int          access_run  = 0;
  int          stale_reads = 0;
  string       stale_text  = "";

  always @(negedge dut.clk_mem) begin
    if (event_watch) begin
      for (int macro = 0; macro < CHECKED_MACROS; macro++) begin
        if (macro_write[macro]) begin
          row_run[macro * MACRO_ROWS + int'(macro_write_row[macro])] = access_run;
        end
      end
      for (int macro = 0; macro < CHECKED_MACROS; macro++) begin
        if (macro_read[macro] && dut.busy === 1'b1 && !(macro >= 5 && dut.search_first === 1'b1)
            && row_run[macro * MACRO_ROWS + int'(macro_read_row[macro])] != access_run) begin
          if (stale_reads == 0) begin
            stale_text = $sformatf("%s row %0d at cycle %0d", macro_name(macro), macro_read_row[macro], core_cycle);
          end
          stale_reads++;
        end
      end
    end
  end

  task automatic clear_events();
    for (int number = 0; number < EVENTS; number++) begin
      event_cycle[number] = -1;
    end
    pairs_lost  = 0;
    reads_lost  = 0;
    stale_reads = 0;
    access_run++;
    event_watch = 1'b1;
  endtask

  function automatic int event_offset(input int number);
    return event_cycle[number] < 0 ? -1 : event_cycle[number] - start_take_cycle;
  endfunction

  function automatic string event_list();
    string text;
    text = $sformatf("%s %0d", event_name(0), event_offset(0));
    for (int number = 1; number < EVENTS; number++) begin
      text = {text, $sformatf(", %s %0d", event_name(number), event_offset(number))};
    end
    return text;
  endfunction

  // Events up to `last_cycle` must fall where the first run of the case put
  // them, counted from the edge that takes START, since the pulses are
  // placed from those counts
  task automatic compare_events(input int case_index, input int last_cycle, input string what);
    for (int number = 0; number < EVENTS; number++) begin
      if (event_cycle[number] >= 0 && event_cycle[number] < last_cycle
          && event_offset(number) != event_reference[case_index * EVENTS + number]) begin
        report_error($sformatf("%s: %s event %0d cycles after START, %0d in the first run of case %s", what,
                               event_name(number), event_offset(number), event_reference[case_index * EVENTS + number],
                               case_name(case_index)));
      end
    end
  endtask

  task automatic check_rows(input string what);
    if (stale_reads > 0) begin
      report_error($sformatf("%s: %0d macro reads of rows that an earlier run wrote, the first of %s", what, stale_reads,
                             stale_text));
    end
  endtask

  // ===========================================================================
  // Realignment sweeps: points
  // ===========================================================================

  // The pulsed runs are of case quick and the runs after them of case
  // second, so a word of a pulsed run would show in the next run. Each
  // pulsed run also follows a list of the other case.
  localparam int REALIGN_PULSED  = CASE_QUICK;
  localparam int REALIGN_CHECKED = CASE_SECOND;

  // A full run against the model, with its events
  task automatic realign_full_run(input int case_index, input bit reference, input string what);
    int index;

    load_config(case_index);
    load_samples(case_index);
    clear_events();
    start_and_check(what);
    expect_candidates(case_index, run_budget(case_index), what, index);
    event_watch = 1'b0;
    for (int number = 0; number < EVENTS; number++) begin
      if (event_cycle[number] < 0) begin
        report_error($sformatf("%s: no %s event", what, event_name(number)));
      end
      if (reference) begin
        event_reference[case_index * EVENTS + number] = event_offset(number);
      end
    end
    if (reference) begin
      note($sformatf("%s: events after START at %s", what, event_list()));
    end else begin
      compare_events(case_index, core_cycle, what);
    end
    check_rows(what);
  endtask

  // A run with div_sync sampled at the first edge from `offset` cycles after
  // the event `place` at which the count would become `count`, so the count
  // is held for (count + 1) mod 4 cycles. `capture` is what the transform
  // unit's stream capture must hold in the cycle before that edge, and
  // `losing` says whether held cycles must meet a stream pair or a fold
  // read. The run must end as the interface specification gives, and the
  // next one, without an engine reset, must match the model.
  task automatic realign_next(input int place, input int offset, input int count, input int capture, input bit losing);
    int          target;
    int          hold;
    int          list_cycle;
    int          index;
    int          run_cycles;
    bit          completes;
    logic [15:0] status;
    string       what;

    hold = (count + 1) % 4;
    what = $sformatf("div_sync at the %s of case %s, %0d cycles from its event, hold %0d", event_name(place),
                     case_name(REALIGN_PULSED), offset, hold);
    if (capture != CAPTURE_ANY) begin
      what = {what, capture == CAPTURE_FULL ? ", capture full" : ", capture empty"};
    end
    note(what);

    // Pulse
    load_config(REALIGN_PULSED);
    load_samples(REALIGN_PULSED);
    clear_events();
    start_run();
    target = start_take_cycle + event_reference[REALIGN_PULSED * EVENTS + place] + offset - REALIGN_AHEAD;
    @(negedge clk_core);
    if (core_cycle > target) begin
      report_error($sformatf("%s: placed %0d cycles late", what, core_cycle - target));
    end
    core_wait(target - core_cycle);
    pulse_div_sync_at(count);

    // The engine takes a realignment in the cycle after the edge, and the
    // list completes in the cycle before list_valid rises
    list_cycle = start_take_cycle + event_reference[REALIGN_PULSED * EVENTS + EVENT_LIST];
    completes  = hold == 0 || pulse_edge >= list_cycle;
    if (completes) begin
      expect_candidates(REALIGN_PULSED, run_budget(REALIGN_PULSED), what, index);
    end else begin
      expect_error(ERROR_REALIGNED, ABORT_REPORT_CYCLES, what, index);
    end
    event_watch = 1'b0;
    compare_events(REALIGN_PULSED, pulse_edge, what);
    check_rows(what);
    note($sformatf("%s: pulse %0d cycles after START, pairs lost %0d, fold reads lost %0d, %s", what,
                   pulse_edge - start_take_cycle, pairs_lost, reads_lost, completes ? "run completed" : "run realigned"));

    // Place
    if (pulse_hold != hold) begin
      report_error($sformatf("%s: core_phase held for %0d cycles, expected %0d", what, pulse_hold, hold));
    end
    if (capture != CAPTURE_ANY && pulse_capture !== capture[0]) begin
      report_error($sformatf("%s: stream capture %s at the pulse, so the pulse missed its place", what,
                             pulse_capture ? "full" : "empty"));
    end
    if ((pairs_lost + reads_lost > 0) != losing) begin
      report_error($sformatf("%s: pairs lost %0d, fold reads lost %0d, expected %s", what, pairs_lost, reads_lost,
                             losing ? "some" : "none"));
    end
    if (pairs_lost + reads_lost > 0 && completes) begin
      report_error($sformatf("%s: the run lost pairs or fold reads and completed", what));
    end

    // Status and counters
    read_register(ADDR_STATUS, status);
    if (hold == 0) begin
      if (status !== (STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID | STATUS_LIST_VALID)) begin
        report_error($sformatf("%s: STATUS 0x%04h after an agreeing pulse", what, status));
      end
    end else begin
      if (status !== (STATUS_ENGINE_READY | STATUS_DIV_REALIGNED | (completes ? STATUS_LIST_VALID : 16'h0000))) begin
        report_error($sformatf("%s: STATUS 0x%04h, expected 0x%04h", what, status,
                               STATUS_ENGINE_READY | STATUS_DIV_REALIGNED | (completes ? STATUS_LIST_VALID : 16'h0000)));
      end
      clear_status(STATUS_DIV_REALIGNED | STATUS_START_REJECTED);
    end
    if (!completes) begin
      read_registers(ADDR_RUN_CYCLES_0, 2);
      run_cycles = int'({read_data[1], read_data[0]});
      if (run_cycles > pulse_edge - start_take_cycle || run_cycles < pulse_edge - start_take_cycle - COMMAND_SKEW_CYCLES) begin
        report_error($sformatf("%s: RUN_CYCLES %0d, the pulse came %0d cycles after START", what, run_cycles,
                               pulse_edge - start_take_cycle));
      end
    end

    // Next run without an engine reset
    realign_full_run(REALIGN_CHECKED, 1'b0, $sformatf("run of case %s after %s", case_name(REALIGN_CHECKED), what));
  endtask

  task automatic realign_start(input int points);
    require_case(CASE_QUICK);
    require_case(CASE_SECOND);
    set_watchdog(200000 + (points + 1) * 3 * run_budget(CASE_QUICK));
    for (int row = 0; row < CHECKED_MACROS * MACRO_ROWS; row++) begin
      row_run[row] = -1;
    end
    power_up();
    realign_full_run(REALIGN_PULSED, 1'b1, $sformatf("first run of case %s", case_name(REALIGN_PULSED)));
    realign_full_run(REALIGN_CHECKED, 1'b1, $sformatf("first run of case %s", case_name(REALIGN_CHECKED)));
  endtask

  // ===========================================================================
  // Runs: realign_write, realign_held, realign_early and realign_late
  // ===========================================================================

  // Code write with the capture empty ahead of the first pair and full 200
  // cycles in, the pulses that lose no pair
  task automatic test_realign_write();
    realign_start(6);
    for (int count = 0; count < 4; count++) begin
      realign_next(EVENT_CODE_WRITE, WRITE_EMPTY_OFFSET, count, CAPTURE_EMPTY, 1'b0);
    end
    realign_next(EVENT_CODE_WRITE, WRITE_FULL_OFFSET, 1, CAPTURE_FULL, 1'b0);
    realign_next(EVENT_CODE_WRITE, WRITE_FULL_OFFSET, 3, CAPTURE_FULL, 1'b0);
  endtask

  // Holds of 1 and 3 cycles in the code write with the capture full and at
  // the first fold read and the first fold pair, whose held odd cycles lose
  // pairs or fold reads
  task automatic test_realign_held();
    realign_start(6);
    realign_next(EVENT_CODE_WRITE, WRITE_FULL_OFFSET, 0, CAPTURE_FULL, 1'b1);
    realign_next(EVENT_CODE_WRITE, WRITE_FULL_OFFSET, 2, CAPTURE_FULL, 1'b1);
    for (int place = EVENT_SNAPSHOT_READ; place <= EVENT_FOLD; place++) begin
      realign_next(place, BOUNDARY_OFFSET, 0, CAPTURE_ANY, 1'b1);
      realign_next(place, BOUNDARY_OFFSET, 2, CAPTURE_ANY, 1'b1);
    end
  endtask

  // Holds of 1 to 3 cycles at each boundary, with the fold's holds of 1 and
  // 3 in realign_held
  task automatic test_realign_places(input int first, input int last);
    realign_start(3 * (last - first + 1));
    for (int place = first; place <= last; place++) begin
      for (int count = 0; count < 3; count++) begin
        if (count == 1 || (place != EVENT_SNAPSHOT_READ && place != EVENT_FOLD)) begin
          realign_next(place, BOUNDARY_OFFSET, count, CAPTURE_ANY, 1'b0);
        end
      end
    end
  endtask

  always begin
    wait (selected_run == RUN_REALIGN_WRITE);
    test_realign_write();
    finish_bench();
  end

  always begin
    wait (selected_run == RUN_REALIGN_HELD);
    test_realign_held();
    finish_bench();
  end

  always begin
    wait (selected_run == RUN_REALIGN_EARLY);
    test_realign_places(EVENT_CODE_WRITE, EVENT_FORWARD);
    finish_bench();
  end

  always begin
    wait (selected_run == RUN_REALIGN_LATE);
    test_realign_places(EVENT_MULTIPLY, EVENT_REPORT);
    finish_bench();
  end

  // ===========================================================================
  // Realignment at a port-side request: slots
  // ===========================================================================

  localparam int REQUEST_NONE            = -1;
  localparam int REQUEST_START           = 0;
  localparam int REQUEST_ABORT           = 1;
  localparam int REQUEST_CLEAR_REALIGNED = 2;
  localparam int REQUEST_CLEAR_REJECTED  = 3;
  localparam int REQUEST_CLEAR_DROPPED   = 4;
  localparam int REQUEST_REPORT_TAKEN    = 5;
  localparam int REQUEST_SAMPLE          = 6;

  localparam int SLOT_NO_PULSE    = 1000;
  localparam int SLOT_SETTLE      = 200;
  localparam int SLOT_RUN_LEAD    = 300;
  localparam int SLOT_BURST_FIRST = 100;
  localparam int SLOT_BURST_WORDS = 3;

  function automatic string request_name(input int request, input int position);
    case (request)
      REQUEST_START:           return "START";
      REQUEST_ABORT:           return "ABORT";
      REQUEST_CLEAR_REALIGNED: return "clear of div_realigned";
      REQUEST_CLEAR_REJECTED:  return "clear of start_rejected";
      REQUEST_CLEAR_DROPPED:   return "clear of samples_dropped";
      REQUEST_REPORT_TAKEN:    return "report taken";
      default:                 return position == 0 ? "first sample word" :
                                      position == SLOT_BURST_WORDS - 1 ? "last sample word" : "middle sample word";
    endcase
  endfunction

  // A pulse sampled at the edge that ends a cycle of phase p holds core_phase
  // for (p + 2) mod 4 cycles, and the slot has phase 0
  function automatic int slot_hold(input int offset);
    return offset == SLOT_NO_PULSE ? 0 : (((offset % 4) + 4) % 4 + 2) % 4;
  endfunction

  function automatic string slot_what(input int request, input int position, input int offset);
    if (offset == SLOT_NO_PULSE) begin
      return $sformatf("%s with no pulse", request_name(request, position));
    end
    return $sformatf("%s with div_sync %0d cycles from its slot, hold %0d", request_name(request, position), offset,
                     slot_hold(offset));
  endfunction

  // Requests as the engine sees them, read by hierarchical reference
  function automatic logic request_high(input int request, input int index);
    case (request)
      REQUEST_START:           return dut.cmd_start;
      REQUEST_ABORT:           return dut.cmd_abort;
      REQUEST_CLEAR_REALIGNED: return dut.clear_div_realigned;
      REQUEST_CLEAR_REJECTED:  return dut.clear_start_rejected;
      REQUEST_CLEAR_DROPPED:   return dut.clear_samples_dropped;
      REQUEST_REPORT_TAKEN:    return dut.report_taken;
      REQUEST_SAMPLE:          return dut.sample_request && dut.sample_index == 11'(index);
      default:                 return 1'b0;
    endcase
  endfunction

  // The slot of a request is the first cycle with core_phase 0 in which it
  // is high. Two requests can be watched at once.
  int slot_request [2];
  int slot_index [2];
  int slot_cycle [2];
  int slot_reference = 0;

  initial begin
    slot_request[0] = REQUEST_NONE;
    slot_request[1] = REQUEST_NONE;
  end

  always @(negedge clk_core) begin
    for (int watch = 0; watch < 2; watch++) begin
      if (slot_request[watch] != REQUEST_NONE && slot_cycle[watch] < 0 && dut.core_phase == 2'd0
          && request_high(slot_request[watch], slot_index[watch]) === 1'b1) begin
        slot_cycle[watch] = core_cycle;
      end
    end
  end

  task automatic watch_slots(input int request, input int index, input int other_request, input int other_index);
    slot_request[0] = request;
    slot_index[0]   = index;
    slot_cycle[0]   = -1;
    slot_request[1] = other_request;
    slot_index[1]   = other_index;
    slot_cycle[1]   = -1;
    pulse_edge      = -1;
  endtask

  // Pulses div_sync so that it is sampled at the edge that ends the cycle
  // `offset` cycles from the slot, which is due `lead` cycles after cycle
  // `reference`. It must be called before that cycle begins.
  task automatic slot_pulse(input int reference, input int lead, input int offset, input string what);
    int target;

    target = reference + lead + offset;
    if (core_cycle >= target) begin
      report_error($sformatf("%s: placed %0d cycles late", what, core_cycle - target + 1));
      return;
    end
    while (core_cycle < target - 1) begin
      @(negedge clk_core);
    end
    pulse_div_sync();
  endtask

  // The reference is the cycle whose edge takes the first word of the next
  // packet after `transfers` input words
  task automatic slot_pulse_after_take(input int transfers, input int lead, input int offset, input string what);
    while (input_transfers == transfers) begin
      @(negedge clk_core);
    end
    slot_reference = packet_take_cycle;
    if (offset != SLOT_NO_PULSE) begin
      slot_pulse(slot_reference, lead, offset, what);
    end
  endtask

  // Without a pulse the point gives the lead from the reference to the slot.
  // With one, the pulse must be sampled where it was placed and hold
  // core_phase for its hold, and the slot must come at the lead, or later by
  // the hold when the pulse comes first. With `moves` set, a pulse ahead of
  // the slot may move it further, as a realignment in a sample burst does.
  task automatic check_slot_place(input int offset, input bit moves, inout int lead, input string what);
    int hold;
    int slot;

    if (slot_cycle[0] < 0) begin
      report_error($sformatf("%s: the request never reached the engine", what));
      return;
    end
    if (offset == SLOT_NO_PULSE) begin
      lead = slot_cycle[0] - slot_reference;
      note($sformatf("%s: slot %0d cycles after the reference", what, lead));
      return;
    end
    hold = slot_hold(offset);
    slot = slot_reference + lead + (offset < 0 ? hold : 0);
    if (slot_cycle[0] != slot && !(moves && offset < 0)) begin
      report_error($sformatf("%s: slot %0d cycles after the reference, expected %0d", what,
                             slot_cycle[0] - slot_reference, slot - slot_reference));
    end
    if (pulse_edge - 1 != slot_reference + lead + offset) begin
      report_error($sformatf("%s: pulse sampled %0d cycles after the reference, expected %0d", what,
                             pulse_edge - 1 - slot_reference, lead + offset));
    end
    if (pulse_hold != hold) begin
      report_error($sformatf("%s: core_phase held for %0d cycles, expected %0d", what, pulse_hold, hold));
    end
  endtask

  // A realignment takes effect in the cycle after the edge that samples it
  function automatic bit realigned_before(input int watch);
    return pulse_edge > 0 && pulse_hold > 0 && pulse_edge - 1 < slot_cycle[watch];
  endfunction

  task automatic check_slot_status(input logic [15:0] expected, input string what);
    logic [15:0] status;

    read_register(ADDR_STATUS, status);
    if (status !== expected) begin
      report_error($sformatf("%s: STATUS 0x%04h, expected 0x%04h", what, status, expected));
    end
  endtask

  // Reports since packet `first`, of which there must be exactly the one
  // with `code`, or none for 0
  task automatic take_slot_reports(input int first, input logic [15:0] code, input string what);
    int index;

    if (code != 16'h0000) begin
      expect_error(code, ABORT_REPORT_CYCLES, what, index);
    end
    for (index = first; index < packet_count; index++) begin
      if (!packet_used[index] && packet_kind(index) == KIND_REPORT) begin
        packet_used[index] = 1'b1;
        report_error($sformatf("%s: unexpected report, %s", what, packet_text(index)));
      end
    end
  endtask

  // A run still in progress after the point is ended by ABORT
  task automatic abort_slot_run(input string what);
    int index;

    send_abort();
    expect_error(ERROR_ABORTED, ABORT_REPORT_CYCLES, $sformatf("ABORT after %s", what), index);
  endtask

  // Clears the engine flags, then runs the other case against the model with
  // no engine reset
  task automatic finish_slot_point(input string what);
    event_watch = 1'b0;
    check_rows(what);
    slot_request[0] = REQUEST_NONE;
    slot_request[1] = REQUEST_NONE;
    clear_status(ENGINE_FLAGS);
    realign_full_run(REALIGN_CHECKED, 1'b0, $sformatf("run of case %s after %s", case_name(REALIGN_CHECKED), what));
  endtask

  // ===========================================================================
  // Realignment at a port-side request: flag clears
  // ===========================================================================

  // A STATUS write that clears one engine flag, with the flag set before.
  // div_realigned is cleared in a run, which a realignment aborts.
  // start_rejected is cleared with START right behind the write, which a
  // realignment ahead of it rejects, so the flag is set again. samples_dropped
  // is set only in a cycle of phase 3, so no pulse can set it in the cycles
  // in which a clear is seen.
  task automatic slot_clear_point(input int request, input int offset, inout int lead);
    int          transfers;
    int          first_packet;
    int          index;
    int          hold;
    bit          rejected;
    logic [15:0] flag;
    logic [15:0] code;
    logic [15:0] expected;
    string       what;

    what = slot_what(request, 0, offset);
    hold = slot_hold(offset);
    flag = request == REQUEST_CLEAR_REALIGNED ? STATUS_DIV_REALIGNED :
           request == REQUEST_CLEAR_REJECTED ? STATUS_START_REJECTED : STATUS_SAMPLES_DROPPED;
    note(what);

    // Flag set, snapshot valid
    load_config(REALIGN_PULSED);
    load_samples(REALIGN_PULSED);
    if (request == REQUEST_CLEAR_REALIGNED) begin
      pulse_div_sync_at(0);
      load_samples(REALIGN_PULSED);
    end else begin
      start_run();
      if (request == REQUEST_CLEAR_REJECTED) begin
        start_run();
      end else begin
        send_samples(REALIGN_PULSED, 0, 1, 1'b0);
      end
      send_abort();
      expect_error(ERROR_ABORTED, ABORT_REPORT_CYCLES, $sformatf("ABORT ahead of %s", what), index);
    end
    check_status(STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID | flag, STATUS_ALL & ~STATUS_LIST_VALID,
                 $sformatf("STATUS ahead of %s", what));
    clear_events();
    if (request == REQUEST_CLEAR_REALIGNED) begin
      start_and_check(what);
      core_wait(SLOT_RUN_LEAD);
    end

    // Clear
    watch_slots(request, 0, request == REQUEST_CLEAR_REJECTED ? REQUEST_START : REQUEST_NONE, 0);
    transfers    = input_transfers;
    first_packet = packet_count;
    fork
      begin
        tx_words[0] = HEADER_WRITE | {8'h00, ADDR_STATUS};
        tx_words[1] = flag;
        send_packet(2);
        if (request == REQUEST_CLEAR_REJECTED) begin
          start_run();
        end
      end
      slot_pulse_after_take(transfers, lead, offset, what);
    join
    core_wait(SLOT_SETTLE);
    check_slot_place(offset, 1'b0, lead, what);

    // Outcome
    if (request == REQUEST_CLEAR_REALIGNED) begin
      code     = hold > 0 ? ERROR_REALIGNED : 16'h0000;
      expected = hold == 0 ? STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID | STATUS_BUSY :
                 offset < 0 ? STATUS_ENGINE_READY : STATUS_ENGINE_READY | STATUS_DIV_REALIGNED;
    end else if (request == REQUEST_CLEAR_REJECTED) begin
      rejected = realigned_before(1);
      code     = hold > 0 && !rejected ? ERROR_REALIGNED : 16'h0000;
      expected = rejected ? STATUS_ENGINE_READY | STATUS_DIV_REALIGNED | STATUS_START_REJECTED :
                 hold > 0 ? STATUS_ENGINE_READY | STATUS_DIV_REALIGNED :
                 STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID | STATUS_BUSY;
    end else begin
      code     = 16'h0000;
      expected = hold > 0 ? STATUS_ENGINE_READY | STATUS_DIV_REALIGNED : STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID;
    end
    take_slot_reports(first_packet, code, what);
    check_slot_status(expected, what);
    if (expected[0]) begin
      abort_slot_run(what);
      check_slot_status(STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID, $sformatf("ABORT after %s", what));
    end
    finish_slot_point(what);
  endtask

  // ===========================================================================
  // Realignment at a port-side request: sweeps
  // ===========================================================================

  // Points run in a process of their own, for the same reason as the host
  // operations, so that each point task is compiled once
  bit slot_point_busy     = 1'b0;
  int slot_point_request  = REQUEST_NONE;
  int slot_point_position = 0;
  int slot_point_offset   = 0;
  int slot_point_lead     = 0;

  always begin
    wait (slot_point_busy);
    case (slot_point_request)
      REQUEST_REPORT_TAKEN: slot_report_point(slot_point_offset, slot_point_lead);
      default:              slot_clear_point(slot_point_request, slot_point_offset, slot_point_lead);
    endcase
    slot_point_busy = 1'b0;
  end

  // A point without a pulse times the slot, then one point follows for each
  // offset from `first` to `last`
  task automatic slot_sweep(input int request, input int position, input int first, input int last);
    slot_point_request  = request;
    slot_point_position = position;
    for (int step = 0; step <= last - first + 1; step++) begin
      slot_point_offset = step == 0 ? SLOT_NO_PULSE : first + step - 1;
      slot_point_busy   = 1'b1;
      wait (!slot_point_busy);
    end
  endtask

  // ===========================================================================
  // Run: realign_clear
  // ===========================================================================

  // Each clear with a hold of 2 sampled at the edge that ends its slot
  task automatic test_realign_clear();
    realign_start(6);
    for (int request = REQUEST_CLEAR_REALIGNED; request <= REQUEST_CLEAR_DROPPED; request++) begin
      slot_sweep(request, 0, 0, 0);
    end
  endtask

  always begin
    wait (selected_run == RUN_REALIGN_CLEAR);
    test_realign_clear();
    finish_bench();
  end

  // ===========================================================================
  // Run: realign_report
  // ===========================================================================

  // The CANDIDATES packet of a first run is held on the port while a second
  // run is aborted, so its ERROR waits in the engine. The fabric then takes
  // the held header, and the engine must pass the ERROR on after that
  // packet, once.
  task automatic slot_report_point(input int offset, inout int lead);
    int          first_packet;
    int          index;
    int          deadline;
    int          hold;
    string       what;

    what = slot_what(REQUEST_REPORT_TAKEN, 0, offset);
    hold = slot_hold(offset);
    note(what);
    load_config(REALIGN_PULSED);
    load_samples(REALIGN_PULSED);
    clear_events();

    // Report held, ERROR waiting
    ready_mode = READY_HELD;
    start_run();
    deadline = core_cycle + run_budget(REALIGN_PULSED);
    while (!(output_held && held_data === case_report_word(REALIGN_PULSED, 0))) begin
      if (core_cycle > deadline) begin
        fail_now($sformatf("%s: no CANDIDATES header offered", what));
      end
      @(posedge clk_core);
    end
    start_run();
    core_wait(SLOT_RUN_LEAD);
    send_abort();
    core_wait(ABORT_REPORT_CYCLES);

    // out_ready rises after the next fabric edge, which is the reference
    watch_slots(REQUEST_REPORT_TAKEN, 0, REQUEST_NONE, 0);
    first_packet = packet_count;
    io_step();
    #(0.1 * period_ns);
    slot_reference = core_cycle;
    ready_mode     = READY_ALWAYS;
    if (offset != SLOT_NO_PULSE) begin
      slot_pulse(slot_reference, lead, offset, what);
    end
    core_wait(SLOT_SETTLE);
    check_slot_place(offset, 1'b0, lead, what);

    expect_candidates(REALIGN_PULSED, ABORT_REPORT_CYCLES, what, index);
    take_slot_reports(first_packet, ERROR_ABORTED, what);
    check_slot_status(hold > 0 ? STATUS_ENGINE_READY | STATUS_DIV_REALIGNED : STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID,
                      what);
    finish_slot_point(what);
  endtask

  // The report's header taken with a hold of 2 sampled at the edge that ends
  // the slot of report_taken
  task automatic test_realign_report();
    realign_start(4);
    slot_sweep(REQUEST_REPORT_TAKEN, 0, 0, 0);
  endtask

  always begin
    wait (selected_run == RUN_REALIGN_REPORT);
    test_realign_report();
    finish_bench();
  end

  // ===========================================================================
  // Realignment in a sample burst: snapshot contents
  // ===========================================================================

  // Snapshot word k as the macros hold it: rows 4 (k mod 128) to
  // 4 (k mod 128) + 3, byte k[10:9], field k[8:7], the lower two bits of
  // each four from S0 and the upper two from S1
  function automatic logic [15:0] snapshot_word(input int word);
    logic [15:0] value;
    int          row;
    int          position;

    row      = 4 * (word % 128);
    position = 8 * ((word >> 9) % 4) + 2 * ((word >> 7) % 4);
    for (int part = 0; part < 4; part++) begin
      value[4 * part +: 2]     = dut.u_mem_s0.u_sram.u_macro.mem[row + part][position +: 2];
      value[4 * part + 2 +: 2] = dut.u_mem_s1.u_sram.u_macro.mem[row + part][position +: 2];
    end
    return value;
  endfunction

  logic [15:0] slot_snapshot [SAMPLE_WORDS];

  task automatic compare_snapshot(input string what);
    int mismatches;

    mismatches = 0;
    for (int word = 0; word < SAMPLE_WORDS; word++) begin
      if (snapshot_word(word) !== slot_snapshot[word]) begin
        mismatches++;
        if (mismatches <= 4) begin
          report_error($sformatf("%s: snapshot word %0d reads 0x%04h, expected 0x%04h", what, word, snapshot_word(word),
                                 slot_snapshot[word]));
        end
      end
    end
    if (mismatches > 4) begin
      report_error($sformatf("%s: %0d snapshot words differ in all", what, mismatches));
    end
  endtask

  // ===========================================================================
  // Runs: realign_reload and realign_partial
  // ===========================================================================

  localparam int RELOAD_BURST_FIRST = 1920;
  localparam int RELOAD_BURST_WORDS = 128;
  localparam int RELOAD_WORD        = SAMPLE_WORDS - 1;
  localparam int RELOAD_HIGH_OFFSET = 4;

  function automatic string reload_what(input int offset, input int first, input int words);
    if (offset == SLOT_NO_PULSE) begin
      return $sformatf("burst of words %0d to %0d with no pulse", RELOAD_BURST_FIRST, RELOAD_WORD);
    end
    return $sformatf("hold %0d in the HIGH slot of word %0d, reload of words %0d to %0d", slot_hold(offset), RELOAD_WORD,
                     first, first + words - 1);
  endfunction

  // A burst rewrites the last block of the snapshot of case quick. Word 2047
  // hits, so its HIGH slot starts 4 cycles after its request's slot. A hold
  // of 2 there takes the word again before its acknowledge and writes wrong
  // bytes into the words that share its rows. The host then reloads `words`
  // words from `first`, and a run of case quick must match the model.
  task automatic reload_point(input int offset, input int first, input int words, inout int lead);
    int          transfers;
    int          first_packet;
    int          index;
    int          hold;
    string       damaged;
    string       what;

    what = reload_what(offset, first, words);
    hold = slot_hold(offset);
    note(what);
    load_config(REALIGN_PULSED);
    load_samples(REALIGN_PULSED);
    for (int word = 0; word < SAMPLE_WORDS; word++) begin
      slot_snapshot[word] = case_sample(REALIGN_PULSED, word);
    end

    // Burst
    watch_slots(REQUEST_SAMPLE, RELOAD_WORD, REQUEST_NONE, 0);
    transfers    = input_transfers;
    first_packet = packet_count;
    fork
      send_samples(REALIGN_PULSED, RELOAD_BURST_FIRST, RELOAD_BURST_WORDS, 1'b0);
      slot_pulse_after_take(transfers, lead, offset, what);
    join
    core_wait(SLOT_SETTLE);
    check_slot_place(offset, 1'b0, lead, what);
    take_slot_reports(first_packet, 16'h0000, what);
    check_slot_status(STATUS_ENGINE_READY | STATUS_LIST_VALID | (hold > 0 ? STATUS_DIV_REALIGNED : STATUS_SNAPSHOT_VALID),
                      what);
    if (offset == SLOT_NO_PULSE) begin
      compare_snapshot(what);
      return;
    end

    damaged = "";
    for (int word = 0; word < SAMPLE_WORDS; word++) begin
      if (snapshot_word(word) !== slot_snapshot[word]) begin
        damaged = {damaged, damaged == "" ? "" : ", ", $sformatf("%0d", word)};
      end
    end
    note($sformatf("%s: snapshot words damaged by the burst: %s", what, damaged == "" ? "none" : damaged));

    // Reload and run
    clear_status(ENGINE_FLAGS);
    send_samples(REALIGN_PULSED, first, words, 1'b0);
    check_slot_status(STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID | STATUS_LIST_VALID, $sformatf("reload after %s", what));
    compare_snapshot(what);
    start_and_check(what);
    expect_candidates(REALIGN_PULSED, run_budget(REALIGN_PULSED), what, index);
  endtask

  // A point with no pulse times the HIGH slot, and the pulsed point follows
  task automatic test_realign_reload(input bit partial);
    int lead;

    realign_start(2);
    for (int step = 0; step < 2; step++) begin
      reload_point(step == 0 ? SLOT_NO_PULSE : RELOAD_HIGH_OFFSET, partial ? RELOAD_BURST_FIRST : 0,
                   partial ? RELOAD_BURST_WORDS : SAMPLE_WORDS, lead);
    end
  endtask

  always begin
    wait (selected_run == RUN_REALIGN_RELOAD || selected_run == RUN_REALIGN_PARTIAL);
    test_realign_reload(selected_run == RUN_REALIGN_PARTIAL);
    finish_bench();
  end

  // ===========================================================================
  // Run: report_queue
  // ===========================================================================

  // One to four runs aborted in turn behind a REPORT reply that the port
  // holds, so that their ERROR reports queue behind it. Every run that a
  // START began sends its own ERROR report once the port takes words again.
  // A START that the engine cannot take is rejected, and so is every START
  // after it while the port is held.
  task automatic test_report_queue();
    int          index;
    int          aborted;
    int          last_index;
    logic [15:0] status;
    logic [15:0] started;

    require_case(CASE_QUICK);
    set_watchdog(400000);
    power_up();
    load_config(CASE_QUICK);
    load_samples(CASE_QUICK);
    for (int runs = 1; runs <= 4; runs++) begin
      ready_mode = READY_HELD;
      send_report_command();
      io_wait(20);
      for (int round = 0; round < runs; round++) begin
        start_run();
        core_wait(2000);
        send_abort();
        core_wait(400);
      end
      ready_mode = READY_ALWAYS;
      expect_error(ERROR_NO_LIST, 4000, $sformatf("REPORT held over %0d aborted runs", runs), index);
      io_wait(400);
      take_errors(index + 1, ERROR_ABORTED, $sformatf("%0d runs aborted behind a held REPORT", runs), aborted, last_index);
      read_register(ADDR_STATUS, status);
      started = STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID;
      if (aborted == runs ? status !== started
                          : aborted < 2 || status !== (started | STATUS_START_REJECTED)) begin
        report_error($sformatf("%0d runs aborted behind a held REPORT: %0d ERROR 0x%04h reports, STATUS 0x%04h",
                               runs, aborted, ERROR_ABORTED, status));
      end
      clear_status(STATUS_START_REJECTED);
    end
  endtask

  always begin
    wait (selected_run == RUN_REPORT_QUEUE);
    test_report_queue();
    finish_bench();
  end
