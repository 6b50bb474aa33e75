// =============================================================================
// sweep_runs.svh
// Reset sweeps over the crossings, for make bench-sweeps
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
