// =============================================================================
// start_checks.svh
// Power-up sequence, READ and unknown-level checks
// =============================================================================

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam real         CORE_PERIOD          = 11.111;
  localparam real         DRIVE_DELAY          = 2.2;
  localparam int          DIV_SYNC_AFTER_RESET = 12;
  localparam int          READY_EDGES          = 16;
  localparam int          REPLY_EDGES          = 64;
  localparam int          QUIET_CYCLES         = 300;

  localparam logic [15:0] HEADER_READ_ID_STATUS = 16'h2100;
  localparam logic [15:0] ID_VALUE              = 16'hAC01;
  localparam logic [15:0] STATUS_AFTER_RESET    = 16'h0002;

  // Outputs watched for unknown levels
  localparam int OUTPUT_IN_READY  = 0;
  localparam int OUTPUT_OUT_VALID = 1;
  localparam int OUTPUT_OUT_LAST  = 2;
  localparam int OUTPUT_OUT_DATA  = 3;
  localparam int OUTPUT_SCAN_OUT  = 4;
  localparam int OUTPUTS          = 5;

  localparam string OUTPUT_NAMES [OUTPUTS] = '{"in_ready", "out_valid", "out_last", "out_data", "scan_out"};

  // ===========================================================================
  // Bench state
  // ===========================================================================

  bit          core_running      = 1'b0;
  int          core_cycle        = 0;
  int          fabric_count      = 0;
  int          both_reset_cycles = 0;
  bit          both_reset_low    = 1'b0;
  realtime     both_reset_time   = 0.0;
  bit          monitor_on        = 1'b0;
  int          error_count       = 0;
  int          unknown_count [OUTPUTS];

  logic        sampled_in_ready  = 1'b0;
  logic        sampled_out_valid = 1'b0;
  logic [15:0] sampled_out_data  = 16'h0000;
  logic        sampled_out_last  = 1'b0;

  logic [15:0] received_words [$];
  int          received_packets = 0;

  event        io_sample;
  event        io_edge;

  // ===========================================================================
  // Messages
  // ===========================================================================

  task automatic report_error(input string message);
    error_count++;
    if (error_count <= 40) begin
      $display("[%0d] ERROR: %s", core_cycle, message);
    end
  endtask

  task automatic note(input string message);
    $display("[%0d] %s", core_cycle, message);
  endtask

  // ===========================================================================
  // Clock, fabric divider and sampling
  // ===========================================================================

  always begin
    #(CORE_PERIOD / 2.0);
    if (core_running) begin
      clk_core = ~clk_core;
    end
  end

  // Like the chip clock controller, the fabric divider takes the clk_core
  // edge after a div_sync pulse under both resets as a clk_io rising edge
  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_core_n && !rst_io_n) begin
      both_reset_cycles++;
    end else begin
      both_reset_cycles = 0;
    end

    // The port registers must be in reset before the divided clocks move
    if (div_sync === 1'b1 && both_reset_low && $realtime - both_reset_time < DIV_SYNC_AFTER_RESET * CORE_PERIOD) begin
      report_error($sformatf("bench: div_sync sampled %0.1f clk_core cycles after both resets were asserted, at least %0d needed",
                             ($realtime - both_reset_time) / CORE_PERIOD, DIV_SYNC_AFTER_RESET));
    end
    if (div_sync === 1'b1 && both_reset_cycles > 4) begin
      fabric_count = 3;
    end else begin
      fabric_count = (fabric_count + 1) % 4;
    end
    if (fabric_count == 0) begin
      -> io_edge;
    end
  end

  always @(rst_core_n or rst_io_n) begin
    if (!rst_core_n && !rst_io_n && !both_reset_low) begin
      both_reset_time = $realtime;
    end
    both_reset_low = !rst_core_n && !rst_io_n;
  end

  // Unknown levels at every clk_core falling edge, port words at the one just
  // before each fabric clk_io rising edge
  always @(negedge clk_core) begin
    if (monitor_on) begin
      check_known(OUTPUT_IN_READY, $isunknown(in_ready), $sformatf("%b", in_ready));
      check_known(OUTPUT_OUT_VALID, $isunknown(out_valid), $sformatf("%b", out_valid));
      check_known(OUTPUT_OUT_LAST, $isunknown(out_last), $sformatf("%b", out_last));
      check_known(OUTPUT_OUT_DATA, out_valid === 1'b1 && $isunknown(out_data), $sformatf("%h", out_data));
      if (CHECK_SCAN_OUT) begin
        check_known(OUTPUT_SCAN_OUT, $isunknown(scan_out), $sformatf("%b", scan_out));
      end
    end

    if (fabric_count == 3) begin
      sampled_in_ready  = in_ready;
      sampled_out_valid = out_valid;
      sampled_out_data  = out_data;
      sampled_out_last  = out_last;
      // The fabric takes no word while it holds the port reset. Until the
      // reset has passed the synchronizer, the outputs still show the state
      // that scan left.
      if (monitor_on && rst_io_n === 1'b1 && sampled_out_valid === 1'b1) begin
        received_words.push_back(sampled_out_data);
        if (sampled_out_last === 1'b1) begin
          received_packets++;
        end
      end
      -> io_sample;
    end
  end

  task automatic check_known(input int index, input bit unknown, input string value);
    if (unknown) begin
      if (unknown_count[index] == 0) begin
        report_error($sformatf("%s is unknown (%s)", OUTPUT_NAMES[index], value));
      end
      unknown_count[index]++;
    end
  endtask

  task automatic io_step();
    @(io_edge);
    #(DRIVE_DELAY);
  endtask

  // ===========================================================================
  // Power-up and first access
  // ===========================================================================

  task automatic power_up(input bit pulse_div_sync);
    rst_core_n   = 1'b0;
    rst_io_n     = 1'b0;
    core_running = 1'b1;
    repeat (DIV_SYNC_AFTER_RESET) @(posedge clk_core);
    #(DRIVE_DELAY);

    if (pulse_div_sync) begin
      div_sync = 1'b1;
      @(posedge clk_core);
      #(DRIVE_DELAY);
      div_sync = 1'b0;
    end else begin
      note("div_sync is left low");
    end

    // Outputs are judged once the reset has reached them
    repeat (4) @(io_edge);
    monitor_on = 1'b1;
    @(io_sample);
    if (sampled_in_ready !== 1'b0 || sampled_out_valid !== 1'b0) begin
      report_error($sformatf("in_ready %b and out_valid %b under reset, expected 0 and 0",
                             sampled_in_ready, sampled_out_valid));
    end

    io_step();
    rst_core_n = 1'b1;
    rst_io_n   = 1'b1;
    note("resets released");
  endtask

  task automatic check_clean_start();
    bit          ready = 1'b0;
    bit          taken = 1'b0;
    logic [15:0] expected [3];

    for (int edge_index = 0; edge_index < READY_EDGES && !ready; edge_index++) begin
      @(io_sample);
      ready = (sampled_in_ready === 1'b1);
    end
    if (!ready) begin
      report_error($sformatf("in_ready did not rise within %0d clk_io edges of the release", READY_EDGES));
      return;
    end
    note("in_ready is high");

    // READ of ID and STATUS
    io_step();
    in_valid = 1'b1;
    in_data  = HEADER_READ_ID_STATUS;
    in_last  = 1'b1;
    for (int edge_index = 0; edge_index < READY_EDGES && !taken; edge_index++) begin
      @(io_sample);
      taken = (sampled_in_ready === 1'b1);
      io_step();
    end
    in_valid = 1'b0;
    in_last  = 1'b0;
    if (!taken) begin
      report_error("READ header not taken");
      return;
    end

    for (int edge_index = 0; edge_index < REPLY_EDGES && received_packets == 0; edge_index++) begin
      @(io_sample);
    end
    expected = '{HEADER_READ_ID_STATUS, ID_VALUE, STATUS_AFTER_RESET};
    if (received_packets != 1 || received_words.size() != 3) begin
      report_error($sformatf("READ reply has %0d words in %0d packets, expected 3 words in one",
                             received_words.size(), received_packets));
    end else begin
      for (int index = 0; index < 3; index++) begin
        if (received_words[index] !== expected[index]) begin
          report_error($sformatf("READ reply word %0d is 0x%04h, expected 0x%04h",
                                 index, received_words[index], expected[index]));
        end
      end
      note($sformatf("READ reply 0x%04h 0x%04h 0x%04h",
                     received_words[0], received_words[1], received_words[2]));
    end

    repeat (QUIET_CYCLES) @(posedge clk_core);
    if (received_words.size() > 3) begin
      report_error($sformatf("%0d words arrived after the READ reply", received_words.size() - 3));
    end
  endtask

  // ===========================================================================
  // Verdict
  // ===========================================================================

  task automatic finish_run();
    string counts = "";
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] > 0) begin
        counts = {counts, $sformatf(" %s %0d", OUTPUT_NAMES[index], unknown_count[index])};
      end
    end
    if (counts != "") begin
      note({"unknown outputs at clk_core falling edges:", counts});
    end
    note($sformatf("%0d error(s)", error_count));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask
