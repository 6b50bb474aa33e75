// =============================================================================
// psyllid_acq_tb.sv
// Self-checking top-level testbench of Psyllid-ACQ
// =============================================================================

`timescale 1ns/1ps

module psyllid_acq_tb;

  // ===========================================================================
  // Packets, registers and limits
  // ===========================================================================

  // Input packet headers
  localparam logic [15:0] HEADER_WRITE   = 16'h1000;
  localparam logic [15:0] HEADER_READ    = 16'h2000;
  localparam logic [15:0] HEADER_SAMPLES = 16'h3000;
  localparam logic [15:0] HEADER_START   = 16'h4000;
  localparam logic [15:0] HEADER_ABORT   = 16'h5000;
  localparam logic [15:0] HEADER_REPORT  = 16'h6000;

  // Output packet types and error words
  localparam logic [3:0]  TYPE_REPLY         = 4'h2;
  localparam logic [3:0]  TYPE_CANDIDATES    = 4'h8;
  localparam logic [15:0] ERROR_ABORTED      = 16'h9001;
  localparam logic [15:0] ERROR_REALIGNED    = 16'h9002;
  localparam logic [15:0] ERROR_ENGINE_RESET = 16'h9FC3;
  localparam logic [15:0] ERROR_NO_LIST      = 16'h9004;

  // Register addresses
  localparam logic [7:0]  ADDR_ID                = 8'h00;
  localparam logic [7:0]  ADDR_STATUS            = 8'h01;
  localparam logic [7:0]  ADDR_PRN               = 8'h02;
  localparam logic [7:0]  ADDR_GRID              = 8'h03;
  localparam logic [7:0]  ADDR_FREQ_START_0      = 8'h10;
  localparam logic [7:0]  ADDR_RUN_CYCLES_0      = 8'h20;
  localparam logic [7:0]  ADDR_UNUSED            = 8'hFF;

  // STATUS bits
  localparam logic [15:0] STATUS_BUSY            = 16'h0001;
  localparam logic [15:0] STATUS_ENGINE_READY    = 16'h0002;
  localparam logic [15:0] STATUS_SNAPSHOT_VALID  = 16'h0004;
  localparam logic [15:0] STATUS_LIST_VALID      = 16'h0008;
  localparam logic [15:0] STATUS_DIV_REALIGNED   = 16'h0100;
  localparam logic [15:0] STATUS_START_REJECTED  = 16'h0200;
  localparam logic [15:0] STATUS_SAMPLES_DROPPED = 16'h0400;
  localparam logic [15:0] STATUS_MALFORMED       = 16'h0800;
  localparam logic [15:0] STATUS_ALL             = 16'hFFFF;

  localparam logic [15:0] ID_VALUE = 16'hAC01;

  // Case files
  localparam int CASE_WORKLOAD  = 0;
  localparam int CASE_SECOND    = 1;
  localparam int CASE_QUICK     = 2;
  localparam int CASE_GRID      = 3;
  localparam int CASE_SATURATE  = 4;
  localparam int CASE_LAST      = 5;
  localparam int CASE_FIRST     = 6;
  localparam int CASES          = 7;
  localparam int SAMPLE_WORDS   = 2048;
  localparam int CONFIG_ENTRIES = 32;
  localparam int REPORT_WORDS   = 25;

  // Limits in clk_core cycles unless named as clk_io edges
  localparam int TRANSFORM_LIMIT      = 5400;
  localparam int TRANSFORM_FLOOR      = 5120;
  localparam int RESET_CYCLES         = 16;
  localparam int DIV_SYNC_AFTER_RESET = 12;
  localparam int RESET_SEEN_EDGES     = 4;
  localparam int PORT_RELEASE_EDGES   = 3;
  localparam int FIRST_ACCESS_EDGES   = 8;
  localparam int FIRST_REPLY_EDGES    = 3;
  localparam int ABORT_REPORT_CYCLES  = 100;
  localparam int REPORT_LAG_CYCLES    = 32;
  localparam int COMMAND_SKEW_CYCLES  = 16;
  localparam int PASS_CYCLES          = 1024;
  localparam int PASS_GAP_CYCLES      = 16;
  localparam int REPLY_TIMEOUT        = 8000;
  localparam int INPUT_TIMEOUT_EDGES  = 2000;
  localparam int SATELLITE_CYCLES     = 12000;
  localparam int HYPOTHESIS_BUDGET    = 48000;
  localparam int SPAN_LEAD_CYCLES     = 38000;

  // The sweep build carries the ABORT sweep of the port reset on to where
  // the fabric takes the ERROR word before the reset. Sign-off's build stops
  // at 24 points to keep its time.
`ifdef BENCH_SWEEPS
  localparam int ABORT_PORT_STEPS    = 36;
  localparam int ABORT_PORT_OUTCOMES = 7;
`else
  localparam int ABORT_PORT_STEPS    = 24;
  localparam int ABORT_PORT_OUTCOMES = 3;
`endif

  // Host operations
  localparam int OPERATION_READ              = 1;
  localparam int OPERATION_CHECK_REGISTER    = 2;
  localparam int OPERATION_WRITE             = 3;
  localparam int OPERATION_WRITE_BLOCK       = 4;
  localparam int OPERATION_CHECK_CONFIG      = 5;
  localparam int OPERATION_COUNTERS_CLEAR    = 6;
  localparam int OPERATION_LOAD_CONFIG       = 7;
  localparam int OPERATION_COMPARE_REPORT    = 8;
  localparam int OPERATION_CHECK_CANDIDATES  = 9;
  localparam int OPERATION_EXPECT_CANDIDATES = 10;
  localparam int OPERATION_EXPECT_ERROR      = 11;
  localparam int OPERATION_CUT_REPORT        = 12;

  // Output log
  localparam int LOG_WORDS   = 65536;
  localparam int MAX_PACKETS = 4096;

  // Packet kinds for the readers
  localparam int KIND_REPLY     = 0;
  localparam int KIND_REPORT    = 1;
  localparam int KIND_ABANDONED = 2;
  localparam int KIND_ANY       = 3;

  // Runs
  localparam int RUN_NONE         = 0;
  localparam int RUN_WORKLOAD     = 1;
  localparam int RUN_SATELLITES   = 2;
  localparam int RUN_ABORT        = 3;
  localparam int RUN_RESET_IO     = 4;
  localparam int RUN_RESET_CORE   = 5;
  localparam int RUN_RESET_BOTH   = 6;
  localparam int RUN_DIVSYNC      = 7;
  localparam int RUN_BACKPRESSURE = 8;
  localparam int RUN_MALFORMED    = 9;
  localparam int RUN_REGISTERS    = 10;
  localparam int RUN_GRID         = 11;
  localparam int RUN_RESET_MIN    = 12;

  // out_ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD   = 2;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk_core   = 1'b0;
  logic        div_sync   = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_io_n   = 1'b0;
  logic        in_valid   = 1'b0;
  logic [15:0] in_data    = 16'h0000;
  logic        in_last    = 1'b0;
  logic        out_ready  = 1'b1;
  wire         in_ready;
  wire         out_valid;
  wire  [15:0] out_data;
  wire         out_last;
  wire  [7:0]  scan_out;

  // The fabric offers no word and takes none while it holds rst_io_n
  wire         port_in_valid  = in_valid & rst_io_n;
  wire         port_out_ready = out_ready & rst_io_n;

  psyllid_acq dut (
    .in_valid   (port_in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_last    (in_last),
    .out_valid  (out_valid),
    .out_ready  (port_out_ready),
    .out_data   (out_data),
    .out_last   (out_last),
    .rst_core_n (rst_core_n),
    .rst_io_n   (rst_io_n),
    .clk_core   (clk_core),
    .div_sync   (div_sync),
    .scan_clk   (1'b0),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  // Run settings
  real         period_ns     = 11.111;
  real         drive_delay   = 2.2;
  string       test_name     = "";
  int          selected_run  = RUN_NONE;
  int unsigned input_seed    = 32'h1234_5678;
  int unsigned output_seed   = 32'h8765_4321;
  int          watchdog_cycles = 400000;
  int          error_count   = 0;

  // Fabric divider
  int          core_cycle        = 0;
  int          io_edges          = 0;
  int          fabric_count      = 0;
  int          fabric_hold       = 0;
  logic        fabric_clk_io     = 1'b0;
  int          both_reset_cycles = 0;
  bit          both_reset_low    = 1'b1;
  realtime     both_reset_time   = 0.0;

  // Samples taken just before each fabric clk_io rising edge
  bit          sample_valid        = 1'b0;
  int          sample_count        = 0;
  bit          rise_since_negedge  = 1'b0;
  logic        sampled_in_valid    = 1'b0;
  logic        sampled_in_ready    = 1'b0;
  logic        sampled_out_valid   = 1'b0;
  logic        sampled_out_ready   = 1'b0;
  logic [15:0] sampled_out_data    = 16'h0000;
  logic        sampled_out_last    = 1'b0;
  logic        sampled_rst_io_n    = 1'b0;
  logic        sampled_rst_core_n  = 1'b0;
  logic [18:0] stable_outputs      = '0;
  bit          monitor_on          = 1'b0;

  // Input side
  logic [15:0] tx_words [0:SAMPLE_WORDS + 15];
  bit          input_taken         = 1'b0;
  int          input_transfers     = 0;
  int          packet_take_edge    = 0;
  int          packet_take_cycle   = 0;
  int          first_take_edge     = 0;
  int          last_take_edge      = 0;
  bit          taken_since_release = 1'b0;
  bit          input_abandon       = 1'b0;
  bit          driver_request      = 1'b0;
  int          driver_length       = 0;
  realtime     drive_time          = -1.0;
  int          input_gap_percent   = 0;
  int          input_gap_limit     = 1;

  // Output side
  int          ready_mode         = READY_ALWAYS;
  int          ready_percent      = 100;
  bit          output_held        = 1'b0;
  logic [15:0] held_data          = 16'h0000;
  logic        held_last          = 1'b0;
  bit          port_reset_seen    = 1'b0;
  bit          port_reset_offered = 1'b0;
  int          output_transfers   = 0;
  int          last_offer_edge    = 0;

  // Reset windows, as fabric clk_io edge numbers
  logic        last_rst_io_n       = 1'b0;
  logic        last_rst_core_n     = 1'b0;
  int          port_assert_edge    = 0;
  int          port_assert_cycle   = 0;
  int          port_assert_log     = 0;
  int          port_release_edge   = 0;
  int          engine_assert_edge  = 0;
  int          engine_release_edge = 0;
  bit          power_up_watch      = 1'b0;

  // Output packet log
  logic [15:0] log_words [0:LOG_WORDS - 1];
  int          log_count = 0;
  int          packet_count = 0;
  int          packet_first       [0:MAX_PACKETS - 1];
  int          packet_length      [0:MAX_PACKETS - 1];
  int          packet_start_cycle [0:MAX_PACKETS - 1];
  int          packet_present_edge [0:MAX_PACKETS - 1];
  bit          packet_abandoned   [0:MAX_PACKETS - 1];
  bit          packet_used        [0:MAX_PACKETS - 1];
  int          packet_cursor      [0:3];
  int          open_first  = 0;
  int          open_length = 0;
  logic [15:0] open_header = 16'h0000;
  int          open_start_cycle = 0;
  int          open_present_edge = 0;
  int          word_present_edge = 0;

  // Reset requests
  bit          reset_request  = 1'b0;
  bit          reset_port     = 1'b0;
  bit          reset_engine   = 1'b0;
  int          reset_length   = 0;
  string       reset_text     = "";

  // Host requests
  bit          host_request   = 1'b0;
  int          host_operation = 0;
  int          host_values [0:2];
  string       host_text      = "";
  int          host_index     = 0;

  // Register shadow and read data
  logic [15:0] shadow    [0:255];
  logic [15:0] read_data [0:15];
  int          release_edge = 0;
  int          start_take_cycle = 0;
  int          reply_index = -1;
  int          reply_take_edge = 0;

  // Case files, with bit 16 or 24 as a marker for words the file did not fill
  logic [16:0] case_samples [0:CASES * SAMPLE_WORDS - 1];
  logic [24:0] case_config  [0:CASES * CONFIG_ENTRIES - 1];
  logic [16:0] case_report  [0:CASES * REPORT_WORDS - 1];
  bit          case_read    [0:CASES - 1];
  bit          case_loaded  [0:CASES - 1];

  // ===========================================================================
  // Messages and random numbers
  // ===========================================================================

  task automatic report_error(input string message);
    error_count++;
    if (error_count <= 60) begin
      $display("[%0d] ERROR: %s", core_cycle, message);
    end
    if (error_count == 60) begin
      $display("[%0d] further errors are counted but not printed", core_cycle);
    end
  endtask

  task automatic fail_now(input string message);
    report_error(message);
    $display("[%0d] %0d error(s)", core_cycle, error_count);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic note(input string message);
    $display("[%0d] %s", core_cycle, message);
  endtask

  function automatic int input_random(input int limit);
    input_seed = input_seed ^ (input_seed << 13);
    input_seed = input_seed ^ (input_seed >> 17);
    input_seed = input_seed ^ (input_seed << 5);
    return int'(input_seed % limit);
  endfunction

  function automatic int output_random(input int limit);
    output_seed = output_seed ^ (output_seed << 13);
    output_seed = output_seed ^ (output_seed >> 17);
    output_seed = output_seed ^ (output_seed << 5);
    return int'(output_seed % limit);
  endfunction

  // ===========================================================================
  // Register map
  // ===========================================================================

  function automatic logic [15:0] register_mask(input logic [7:0] address);
    case (address)
      8'h02:                      return 16'h003F;
      8'h03:                      return 16'h00F7;
      8'h04, 8'h06, 8'h07, 8'h08: return 16'h03FF;
      8'h05:                      return 16'h000F;
      8'h10, 8'h11, 8'h12,
      8'h14, 8'h15, 8'h16,
      8'h18, 8'h19, 8'h1A,
      8'h1C, 8'h1D, 8'h1E:        return 16'hFFFF;
      default:                    return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] register_default(input logic [7:0] address);
    case (address)
      8'h02:        return 16'h0001;
      8'h03:        return 16'h00F7;
      8'h04:        return 16'h03FE;
      8'h06, 8'h07: return 16'h0155;
      8'h08:        return 16'h03FF;
      default:      return 16'h0000;
    endcase
  endfunction

  task automatic reset_shadow();
    for (int address = 0; address < 256; address++) begin
      shadow[address] = register_default(address[7:0]);
    end
  endtask

  // ===========================================================================
  // Clock, fabric divider and port sampling
  // ===========================================================================

  // The fabric keeps its own divide-by-4 and follows the rule of the chip
  // clock controller. A pulse outside reset holds the count like the block
  // does, so the fabric never sees an edge that the block does not have.
  always @(posedge clk_core) begin
    logic next_clk_io;

    core_cycle++;

    if (!rst_core_n && !rst_io_n) begin
      both_reset_cycles++;
    end else begin
      both_reset_cycles = 0;
    end

    // The port registers must be in reset before the divided clocks move
    if (div_sync === 1'b1 && both_reset_low && $realtime - both_reset_time < DIV_SYNC_AFTER_RESET * period_ns) begin
      report_error($sformatf("bench: div_sync sampled %0.1f clk_core cycles after both resets were asserted, at least %0d needed",
                             ($realtime - both_reset_time) / period_ns, DIV_SYNC_AFTER_RESET));
    end

    if (div_sync === 1'b1 && both_reset_cycles > 4) begin
      fabric_count = 3;
      fabric_hold  = 0;
    end else begin
      if (div_sync === 1'b1) begin
        fabric_hold = (fabric_count + 2) % 4;
      end
      if (fabric_hold > 0) begin
        fabric_hold--;
      end else begin
        fabric_count = (fabric_count + 1) % 4;
      end
    end

    next_clk_io = (fabric_count <= 1);
    if (next_clk_io && !fabric_clk_io) begin
      io_edges++;
      rise_since_negedge = 1'b1;
      commit_edge();
    end
    fabric_clk_io = next_clk_io;

    if (core_cycle > watchdog_cycles) begin
      fail_now($sformatf("watchdog: run %s passed %0d clk_core cycles", test_name, watchdog_cycles));
    end
  end

  // Every output must hold between fabric edges, which is how a clk_io phase
  // error shows up in a zero-delay simulation.
  always @(negedge clk_core) begin
    logic [18:0] outputs;

    outputs = {in_ready, out_valid, out_last, out_data};
    if (monitor_on && outputs !== stable_outputs && !rise_since_negedge) begin
      report_error($sformatf("port outputs changed between fabric clk_io edges: in_ready %b out_valid %b out_last %b out_data 0x%04h, were %b %b %b 0x%04h",
                             outputs[18], outputs[17], outputs[16], outputs[15:0],
                             stable_outputs[18], stable_outputs[17], stable_outputs[16], stable_outputs[15:0]));
    end
    stable_outputs     = outputs;
    rise_since_negedge = 1'b0;

    if (fabric_count == 3 && fabric_hold == 0) begin
      sampled_in_valid  = port_in_valid;
      sampled_in_ready  = in_ready;
      sampled_out_valid = out_valid;
      sampled_out_ready = port_out_ready;
      sampled_out_data  = out_data;
      sampled_out_last  = out_last;
      sampled_rst_io_n  = rst_io_n;
      sampled_rst_core_n = rst_core_n;
      sample_valid      = 1'b1;
      sample_count++;
    end
  end

  // Words logged so far were taken before the assertion, because a reset
  // never changes on a clk_core edge
  always @(negedge rst_io_n) begin
    port_reset_seen    = 1'b1;
    port_reset_offered = 1'b0;
    port_assert_cycle  = core_cycle;
    port_assert_log    = log_count;
  end


  always @(rst_core_n or rst_io_n) begin
    if (!rst_core_n && !rst_io_n && !both_reset_low) begin
      both_reset_time = $realtime;
    end
    both_reset_low = !rst_core_n && !rst_io_n;
  end

  // out_ready changes a little after each fabric edge, like the other inputs
  always @(posedge fabric_clk_io) begin
    #(drive_delay);
    case (ready_mode)
      READY_ALWAYS: out_ready = 1'b1;
      READY_RANDOM: out_ready = (output_random(100) < ready_percent);
      default:      out_ready = 1'b0;
    endcase
  end

  // ===========================================================================
  // Transfers at each fabric clk_io rising edge
  // ===========================================================================

  // The outputs may keep their values for three edges after an assertion.
  // The port registers stay in reset through the second edge after the
  // release, and in_ready cannot rise at the first edge after an engine
  // reset ends. The levels are those of the sample before the edge.
  function automatic bit port_closed(input int edge_number);
    return edge_number >= port_assert_edge + RESET_SEEN_EDGES
        && (!sampled_rst_io_n || edge_number <= port_release_edge + PORT_RELEASE_EDGES);
  endfunction

  function automatic bit engine_closed(input int edge_number);
    return edge_number >= engine_assert_edge + RESET_SEEN_EDGES
        && (!sampled_rst_core_n || edge_number <= engine_release_edge + 1);
  endfunction

  function automatic string reset_release_text(input bit port);
    if (port ? !sampled_rst_io_n : !sampled_rst_core_n) begin
      return " and still asserted";
    end
    return $sformatf(" and released after edge %0d", port ? port_release_edge : engine_release_edge);
  endfunction

  task automatic commit_edge();
    input_taken = 1'b0;
    if (!sample_valid) begin
      return;
    end
    sample_valid = 1'b0;

    // Port reset abandons a partial output packet
    if (port_reset_seen && rst_io_n) begin
      if (open_length > 0) begin
        close_packet(1'b1);
      end
      output_held     = 1'b0;
      port_reset_seen = 1'b0;
    end

    // Reset edges, as the last fabric edge before each change. Resets change
    // early in a clk_core cycle, so this is the edge count at the change.
    if (sampled_rst_io_n !== last_rst_io_n) begin
      if (sampled_rst_io_n) begin
        port_release_edge = io_edges - 1;
      end else begin
        port_assert_edge = io_edges - 1;
      end
    end
    if (sampled_rst_core_n !== last_rst_core_n) begin
      if (sampled_rst_core_n) begin
        engine_release_edge = io_edges - 1;
      end else begin
        engine_assert_edge = io_edges - 1;
      end
    end
    last_rst_io_n   = sampled_rst_io_n;
    last_rst_core_n = sampled_rst_core_n;

    // Before a power-up reset of the minimum length has passed the port
    // synchronizer, a four-state start may leave the outputs unknown, but
    // they are never high
    if (power_up_watch && (sampled_in_ready === 1'b1 || sampled_out_valid === 1'b1)) begin
      report_error($sformatf("in_ready %b, out_valid %b at clk_io edge %0d, before the power-up reset has reached the ports",
                             sampled_in_ready, sampled_out_valid, io_edges));
    end

    if (!monitor_on) begin
      return;
    end

    // Ports closed by a reset
    if ((port_closed(io_edges) || engine_closed(io_edges)) && sampled_in_ready !== 1'b0) begin
      report_error($sformatf("in_ready is %b at clk_io edge %0d, with the %s asserted after edge %0d%s",
                             sampled_in_ready, io_edges, reset_name(port_closed(io_edges), !port_closed(io_edges)),
                             port_closed(io_edges) ? port_assert_edge : engine_assert_edge,
                             reset_release_text(port_closed(io_edges))));
    end
    if (port_closed(io_edges) && sampled_out_valid !== 1'b0) begin
      report_error($sformatf("out_valid is %b at clk_io edge %0d, with the port reset asserted after edge %0d%s",
                             sampled_out_valid, io_edges, port_assert_edge, reset_release_text(1'b1)));
    end
    if (!sampled_rst_io_n && sampled_out_valid === 1'b1) begin
      port_reset_offered = 1'b1;
    end

    // Unknown levels
    if ($isunknown(sampled_in_ready) || $isunknown(sampled_out_valid)) begin
      report_error($sformatf("in_ready %b or out_valid %b unknown at a clk_io edge", sampled_in_ready, sampled_out_valid));
    end else if (sampled_out_valid && $isunknown({sampled_out_data, sampled_out_last})) begin
      report_error($sformatf("out_data 0x%04h or out_last %b unknown with out_valid high", sampled_out_data, sampled_out_last));
    end

    // Input word
    if (sampled_in_valid && sampled_in_ready === 1'b1) begin
      input_taken = 1'b1;
      input_transfers++;
      last_take_edge = io_edges;
      if (!taken_since_release) begin
        first_take_edge     = io_edges;
        taken_since_release = 1'b1;
      end
    end

    // Output word
    if (sampled_out_valid === 1'b1) begin
      if (!output_held) begin
        word_present_edge = io_edges;
        if (sampled_out_last === 1'b1) begin
          last_offer_edge = io_edges;
        end
      end
      if (output_held && (sampled_out_data !== held_data || sampled_out_last !== held_last)) begin
        report_error($sformatf("output word changed from 0x%04h to 0x%04h before its transfer", held_data, sampled_out_data));
      end
      if (sampled_out_ready) begin
        append_word(sampled_out_data, sampled_out_last);
        output_held = 1'b0;
      end else begin
        output_held = 1'b1;
        held_data   = sampled_out_data;
        held_last   = sampled_out_last;
      end
    end else begin
      if (output_held && !port_reset_seen) begin
        report_error($sformatf("out_valid dropped before word 0x%04h was taken", held_data));
      end
      output_held = 1'b0;
    end
  endtask

  task automatic append_word(input logic [15:0] data, input logic last);
    if (log_count >= LOG_WORDS) begin
      fail_now("output log full");
    end
    if (open_length == 0) begin
      open_first       = log_count;
      open_header      = data;
      open_start_cycle = core_cycle;
      open_present_edge = word_present_edge;
    end
    log_words[log_count] = data;
    log_count++;
    open_length++;
    output_transfers++;
    if (last) begin
      close_packet(1'b0);
    end
  endtask

  task automatic close_packet(input bit abandoned);
    if (packet_count >= MAX_PACKETS) begin
      fail_now("output packet log full");
    end
    packet_first[packet_count]       = open_first;
    packet_length[packet_count]      = open_length;
    packet_start_cycle[packet_count] = open_start_cycle;
    packet_present_edge[packet_count] = open_present_edge;
    packet_abandoned[packet_count]   = abandoned;
    packet_used[packet_count]        = 1'b0;
    packet_count++;
    open_length = 0;
    open_header = 16'h0000;
  endtask

  // ===========================================================================
  // Timing helpers
  // ===========================================================================

  task automatic io_step();
    @(posedge fabric_clk_io);
    #(drive_delay);
    drive_time = $realtime;
  endtask

  task automatic io_wait(input int edges);
    repeat (edges) begin
      io_step();
    end
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_sample();
    int mark;
    mark = sample_count;
    wait (sample_count != mark);
  endtask

  task automatic set_watchdog(input int cycles);
    watchdog_cycles = core_cycle + cycles;
  endtask

  // ===========================================================================
  // Input driver
  // ===========================================================================

  task automatic idle_input();
    in_valid = 1'b0;
    in_last  = 1'b0;
    in_data  = 16'(input_random(65536));
  endtask

  // Sends tx_words[0:length-1] as one packet. A reset raises input_abandon,
  // and the packet is then dropped at the next drive point.
  task automatic drive_packet(input int length);
    int  waited;
    bit  taken;
    int  gap;

    if ($realtime != drive_time) begin
      io_step();
    end

    for (int position = 0; position < length; position++) begin
      // Idle gap
      if (input_gap_percent > 0 && input_random(100) < input_gap_percent) begin
        idle_input();
        gap = 1 + input_random(input_gap_limit);
        repeat (gap) begin
          io_step();
          if (input_abandon) begin
            idle_input();
            return;
          end
        end
      end

      // Word and handshake
      in_valid = 1'b1;
      in_data  = tx_words[position];
      in_last  = (position == length - 1);
      waited   = 0;
      do begin
        @(posedge fabric_clk_io);
        taken = input_taken;
        if (taken && position == 0) begin
          packet_take_edge  = io_edges;
          packet_take_cycle = core_cycle;
        end
        #(drive_delay);
        drive_time = $realtime;
        if (input_abandon) begin
          idle_input();
          return;
        end
        waited++;
        if (!taken && waited > INPUT_TIMEOUT_EDGES) begin
          fail_now($sformatf("word %0d (0x%04h) of the packet with header 0x%04h not taken in %0d clk_io cycles",
                             position, tx_words[position], tx_words[0], INPUT_TIMEOUT_EDGES));
        end
      end while (!taken);
    end

    idle_input();
  endtask

  // Packets are driven by one process. Verilator copies a task into every
  // caller, so the callers only post a request and wait.
  always begin
    wait (driver_request);
    drive_packet(driver_length);
    driver_request = 1'b0;
  end

  task automatic send_packet(input int length);
    if (driver_request) begin
      fail_now("two packets offered at once");
    end
    driver_length  = length;
    driver_request = 1'b1;
    wait (!driver_request);
  endtask

  task automatic send_word(input logic [15:0] word);
    tx_words[0] = word;
    send_packet(1);
  endtask

  // ===========================================================================
  // Output packet readers
  // ===========================================================================

  function automatic logic [15:0] packet_word(input int index, input int position);
    return log_words[packet_first[index] + position];
  endfunction

  function automatic int packet_kind(input int index);
    logic [15:0] header;
    header = packet_word(index, 0);
    if (packet_abandoned[index]) begin
      return KIND_ABANDONED;
    end
    if (header[15:12] == TYPE_REPLY) begin
      return KIND_REPLY;
    end
    return KIND_REPORT;
  endfunction

  task automatic next_packet(input int kind, input int timeout_cycles, input string what, output int index);
    int deadline;
    deadline = core_cycle + timeout_cycles;
    index = -1;
    while (index < 0) begin
      while (packet_cursor[kind] < packet_count && index < 0) begin
        if (!packet_used[packet_cursor[kind]] &&
            (kind == KIND_ANY || packet_kind(packet_cursor[kind]) == kind)) begin
          index = packet_cursor[kind];
          packet_used[index] = 1'b1;
        end
        packet_cursor[kind]++;
      end
      if (index < 0) begin
        if (core_cycle > deadline) begin
          fail_now($sformatf("no %s within %0d clk_core cycles", what, timeout_cycles));
        end
        @(posedge clk_core);
      end
    end
  endtask

  function automatic string packet_text(input int index);
    string text;
    text = $sformatf("packet of %0d word(s)", packet_length[index]);
    if (packet_abandoned[index]) begin
      text = {text, ", abandoned"};
    end
    text = {text, ":"};
    for (int position = 0; position < packet_length[index] && position < 8; position++) begin
      text = {text, $sformatf(" %04h", packet_word(index, position))};
    end
    if (packet_length[index] > 8) begin
      text = {text, " ..."};
    end
    return text;
  endfunction

  task automatic expect_quiet(input int cycles, input string what);
    int transfers;
    int packets;
    transfers = output_transfers;
    packets   = packet_count;
    core_wait(cycles);
    if (output_transfers != transfers) begin
      report_error($sformatf("%s: %0d unexpected output word(s)", what, output_transfers - transfers));
      for (int index = packets; index < packet_count; index++) begin
        note($sformatf("  unexpected %s", packet_text(index)));
        packet_used[index] = 1'b1;
      end
    end
  endtask

  // ===========================================================================
  // Register access
  // ===========================================================================

  task automatic host_read_registers(input logic [7:0] address, input int count);
    logic [15:0] header;
    int          index;

    header = HEADER_READ | 16'((count - 1) << 8) | {8'h00, address};
    send_word(header);
    reply_take_edge = packet_take_edge;
    next_packet(KIND_REPLY, REPLY_TIMEOUT, $sformatf("READ reply to 0x%04h", header), index);
    reply_index = index;

    if (packet_word(index, 0) !== header) begin
      report_error($sformatf("READ reply header 0x%04h, expected 0x%04h", packet_word(index, 0), header));
    end
    if (packet_length[index] != count + 1) begin
      report_error($sformatf("READ reply to 0x%04h has %0d words, expected %0d", header, packet_length[index], count + 1));
    end
    for (int position = 0; position < 16; position++) begin
      read_data[position] = (position + 1 < packet_length[index]) ? packet_word(index, position + 1) : 16'hxxxx;
    end
  endtask

  task automatic host_check_register(input logic [7:0] address, input logic [15:0] expected,
                                input logic [15:0] mask, input string what);
    logic [15:0] value;
    host_read_registers(address, 1);
    value = read_data[0];
    if ((value & mask) !== (expected & mask)) begin
      report_error($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h (mask 0x%04h)",
                             what, address, value, expected, mask));
    end
  endtask

  task automatic host_write_register(input logic [7:0] address, input logic [15:0] value);
    tx_words[0] = HEADER_WRITE | {8'h00, address};
    tx_words[1] = value;
    send_packet(2);
    shadow[address] = value & register_mask(address);
  endtask

  // Writes tx_words[1:count] from the given address
  task automatic host_write_registers(input logic [7:0] address, input int count);
    tx_words[0] = HEADER_WRITE | {8'h00, address};
    send_packet(count + 1);
    for (int position = 0; position < count; position++) begin
      shadow[8'(address + position)] = tx_words[position + 1] & register_mask(8'(address + position));
    end
  endtask

  task automatic host_check_config_registers(input string what);
    host_read_registers(8'h02, 7);
    for (int position = 0; position < 7; position++) begin
      if (read_data[position] !== shadow[2 + position]) begin
        report_error($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h",
                               what, 8'(2 + position), read_data[position], shadow[2 + position]));
      end
    end
    host_read_registers(8'h10, 15);
    for (int position = 0; position < 15; position++) begin
      if (read_data[position] !== shadow[16 + position]) begin
        report_error($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h",
                               what, 8'(16 + position), read_data[position], shadow[16 + position]));
      end
    end
  endtask

  task automatic host_check_counters_clear(input string what);
    host_read_registers(ADDR_RUN_CYCLES_0, 5);
    for (int position = 0; position < 5; position++) begin
      if (read_data[position] !== 16'h0000) begin
        report_error($sformatf("%s: counter 0x%02h reads 0x%04h, expected 0", what, 8'(32 + position), read_data[position]));
      end
    end
  endtask

  task automatic set_malformed();
    tx_words[0] = 16'h7000;
    send_packet(1);
  endtask

  // ===========================================================================
  // Case files
  // ===========================================================================

  function automatic string case_name(input int index);
    case (index)
      CASE_WORKLOAD: return "workload";
      CASE_SECOND:   return "second";
      CASE_QUICK:    return "quick";
      CASE_GRID:     return "grid";
      CASE_SATURATE: return "saturate";
      CASE_LAST:     return "last";
      default:       return "first";
    endcase
  endfunction

  task automatic require_case(input int index);
    string stem;
    if (case_read[index]) begin
      if (!case_loaded[index]) begin
        fail_now($sformatf("case %s is missing or short", case_name(index)));
      end
      return;
    end
    case_read[index] = 1'b1;

    for (int word = 0; word < SAMPLE_WORDS; word++) begin
      case_samples[index * SAMPLE_WORDS + word] = 17'h10000;
    end
    for (int entry = 0; entry < CONFIG_ENTRIES; entry++) begin
      case_config[index * CONFIG_ENTRIES + entry] = 25'h1000000;
    end
    for (int word = 0; word < REPORT_WORDS; word++) begin
      case_report[index * REPORT_WORDS + word] = 17'h10000;
    end

    stem = {"tests/cases/", case_name(index)};
    $readmemh({stem, ".samples.hex"}, case_samples, index * SAMPLE_WORDS, (index + 1) * SAMPLE_WORDS - 1);
    $readmemh({stem, ".config.hex"}, case_config, index * CONFIG_ENTRIES, (index + 1) * CONFIG_ENTRIES - 1);
    $readmemh({stem, ".report.hex"}, case_report, index * REPORT_WORDS, (index + 1) * REPORT_WORDS - 1);

    case_loaded[index] = 1'b1;
    for (int word = 0; word < SAMPLE_WORDS; word++) begin
      if (case_samples[index * SAMPLE_WORDS + word][16] !== 1'b0) begin
        case_loaded[index] = 1'b0;
      end
    end
    for (int entry = 0; entry < CONFIG_ENTRIES; entry++) begin
      if (case_config[index * CONFIG_ENTRIES + entry][24] !== 1'b0) begin
        case_loaded[index] = 1'b0;
      end
    end
    for (int word = 0; word < REPORT_WORDS; word++) begin
      if (case_report[index * REPORT_WORDS + word][16] !== 1'b0) begin
        case_loaded[index] = 1'b0;
      end
    end
    if (!case_loaded[index]) begin
      fail_now($sformatf("case files %s.samples.hex, .config.hex or .report.hex are missing or short", stem));
    end
  endtask

  function automatic logic [15:0] case_sample(input int index, input int word);
    return case_samples[index * SAMPLE_WORDS + (word % SAMPLE_WORDS)][15:0];
  endfunction

  function automatic logic [15:0] case_report_word(input int index, input int word);
    return case_report[index * REPORT_WORDS + word][15:0];
  endfunction

  function automatic logic [15:0] case_register(input int index, input logic [7:0] address);
    logic [15:0] value;
    logic [24:0] entry;
    value = register_default(address);
    for (int position = 0; position < CONFIG_ENTRIES; position++) begin
      entry = case_config[index * CONFIG_ENTRIES + position];
      if (entry[23:16] == address) begin
        value = entry[15:0];
      end
    end
    return value;
  endfunction

  function automatic int case_hypotheses(input int index);
    logic [15:0] grid;
    grid = case_register(index, ADDR_GRID);
    return (int'(grid[2:0]) + 1) * (int'(grid[7:4]) + 1);
  endfunction

  function automatic int run_budget(input int index);
    return SATELLITE_CYCLES + case_hypotheses(index) * HYPOTHESIS_BUDGET;
  endfunction

  // Every configuration register goes back to its reset value first, so a
  // case only depends on its own entries.
  task automatic host_load_config(input int index);
    logic [24:0] entry;

    for (int position = 0; position < 7; position++) begin
      tx_words[position + 1] = register_default(8'(2 + position));
    end
    host_write_registers(8'h02, 7);
    for (int position = 0; position < 15; position++) begin
      tx_words[position + 1] = register_default(8'(16 + position));
    end
    host_write_registers(8'h10, 15);

    for (int position = 0; position < CONFIG_ENTRIES; position++) begin
      entry = case_config[index * CONFIG_ENTRIES + position];
      if (entry[23:16] != ADDR_UNUSED) begin
        host_write_register(entry[23:16], entry[15:0]);
      end
    end
    host_check_config_registers($sformatf("configuration of case %s", case_name(index)));
  endtask

  task automatic send_samples(input int index, input int first, input int count, input bit invert);
    tx_words[0] = HEADER_SAMPLES | 16'(first % SAMPLE_WORDS);
    for (int position = 0; position < count; position++) begin
      tx_words[position + 1] = case_sample(index, first + position) ^ {16{invert}};
    end
    send_packet(count + 1);
  endtask

  task automatic load_samples(input int index);
    send_samples(index, 0, SAMPLE_WORDS, 1'b0);
    check_status(STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID, STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID | STATUS_BUSY,
                 $sformatf("STATUS after the snapshot of case %s", case_name(index)));
  endtask

  // ===========================================================================
  // Runs and reports
  // ===========================================================================

  task automatic start_run();
    send_word(HEADER_START);
    start_take_cycle = packet_take_cycle;
  endtask

  task automatic start_and_check(input string what);
    start_run();
    check_status(STATUS_BUSY | STATUS_ENGINE_READY, STATUS_BUSY | STATUS_ENGINE_READY | STATUS_START_REJECTED,
                 $sformatf("STATUS after START (%s)", what));
  endtask

  // Compares the first words of a packet with a case report. The closing
  // word of an engine reset is checked by the caller.
  task automatic host_compare_report_words(input int index, input int case_index, input int words, input string what);
    int mismatches;
    mismatches = 0;
    for (int position = 0; position < words && position < REPORT_WORDS; position++) begin
      if (packet_word(index, position) !== case_report_word(case_index, position)) begin
        mismatches++;
        if (mismatches <= 8) begin
          report_error($sformatf("%s: word %0d is 0x%04h, expected 0x%04h", what, position,
                                 packet_word(index, position), case_report_word(case_index, position)));
        end
      end
    end
    if (mismatches > 8) begin
      report_error($sformatf("%s: %0d words differ in all", what, mismatches));
    end
  endtask

  task automatic host_check_candidates(input int index, input int case_index, input string what);
    if (packet_length[index] != REPORT_WORDS || packet_word(index, 0) !== case_report_word(case_index, 0)) begin
      report_error($sformatf("%s: expected a CANDIDATES packet of %0d words with header 0x%04h, got %s",
                             what, REPORT_WORDS, case_report_word(case_index, 0), packet_text(index)));
    end
    host_compare_report_words(index, case_index, packet_length[index], what);
  endtask

  task automatic host_expect_candidates(input int case_index, input int timeout_cycles, input string what, output int index);
    next_packet(KIND_REPORT, timeout_cycles, $sformatf("CANDIDATES packet (%s)", what), index);
    host_check_candidates(index, case_index, what);
    note($sformatf("%s: CANDIDATES packet checked against case %s", what, case_name(case_index)));
  endtask

  task automatic host_expect_error(input logic [15:0] code, input int timeout_cycles, input string what, output int index);
    next_packet(KIND_REPORT, timeout_cycles, $sformatf("ERROR 0x%04h (%s)", code, what), index);
    if (packet_length[index] != 1 || packet_word(index, 0) !== code) begin
      report_error($sformatf("%s: expected ERROR 0x%04h, got %s", what, code, packet_text(index)));
    end
  endtask

  task automatic send_report_command();
    send_word(HEADER_REPORT);
  endtask

  task automatic send_abort();
    send_word(HEADER_ABORT);
  endtask

  // ===========================================================================
  // Host operations
  // ===========================================================================

  // Register and report operations run in one process for the same reason
  // as the driver. Results come back in read_data and host_index.
  always begin
    wait (host_request);
    case (host_operation)
      OPERATION_READ:              host_read_registers(8'(host_values[0]), host_values[1]);
      OPERATION_CHECK_REGISTER:    host_check_register(8'(host_values[0]), 16'(host_values[1]), 16'(host_values[2]), host_text);
      OPERATION_WRITE:             host_write_register(8'(host_values[0]), 16'(host_values[1]));
      OPERATION_WRITE_BLOCK:       host_write_registers(8'(host_values[0]), host_values[1]);
      OPERATION_CHECK_CONFIG:      host_check_config_registers(host_text);
      OPERATION_COUNTERS_CLEAR:    host_check_counters_clear(host_text);
      OPERATION_LOAD_CONFIG:       host_load_config(host_values[0]);
      OPERATION_COMPARE_REPORT:    host_compare_report_words(host_values[0], host_values[1], host_values[2], host_text);
      OPERATION_CHECK_CANDIDATES:  host_check_candidates(host_values[0], host_values[1], host_text);
      OPERATION_EXPECT_CANDIDATES: host_expect_candidates(host_values[0], host_values[1], host_text, host_index);
      OPERATION_EXPECT_ERROR:      host_expect_error(16'(host_values[0]), host_values[1], host_text, host_index);
      OPERATION_CUT_REPORT:        host_cut_report(host_values[0], host_values[1], host_values[2][0], host_values[2][1],
                                                   host_values[2][3:2], host_text);
      default:                     fail_now($sformatf("unknown host operation %0d", host_operation));
    endcase
    host_request = 1'b0;
  end

  task automatic host_call(input int operation, input int value0, input int value1, input int value2, input string text);
    if (host_request) begin
      fail_now("two host operations at once");
    end
    host_operation = operation;
    host_values[0] = value0;
    host_values[1] = value1;
    host_values[2] = value2;
    host_text      = text;
    host_request   = 1'b1;
    wait (!host_request);
  endtask

  task automatic read_registers(input logic [7:0] address, input int count);
    host_call(OPERATION_READ, int'(address), count, 0, "");
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    read_registers(address, 1);
    value = read_data[0];
  endtask

  task automatic check_register(input logic [7:0] address, input logic [15:0] expected,
                                input logic [15:0] mask, input string what);
    host_call(OPERATION_CHECK_REGISTER, int'(address), int'(expected), int'(mask), what);
  endtask

  task automatic check_status(input logic [15:0] expected, input logic [15:0] mask, input string what);
    check_register(ADDR_STATUS, expected, mask, what);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    host_call(OPERATION_WRITE, int'(address), int'(value), 0, "");
  endtask

  task automatic write_registers(input logic [7:0] address, input int count);
    host_call(OPERATION_WRITE_BLOCK, int'(address), count, 0, "");
  endtask

  task automatic clear_status(input logic [15:0] bits);
    write_register(ADDR_STATUS, bits);
  endtask

  task automatic check_config_registers(input string what);
    host_call(OPERATION_CHECK_CONFIG, 0, 0, 0, what);
  endtask

  task automatic check_counters_clear(input string what);
    host_call(OPERATION_COUNTERS_CLEAR, 0, 0, 0, what);
  endtask

  task automatic load_config(input int index);
    host_call(OPERATION_LOAD_CONFIG, index, 0, 0, "");
  endtask

  task automatic compare_report_words(input int index, input int case_index, input int words, input string what);
    host_call(OPERATION_COMPARE_REPORT, index, case_index, words, what);
  endtask

  task automatic check_candidates(input int index, input int case_index, input string what);
    host_call(OPERATION_CHECK_CANDIDATES, index, case_index, 0, what);
  endtask

  task automatic expect_candidates(input int case_index, input int timeout_cycles, input string what, output int index);
    host_call(OPERATION_EXPECT_CANDIDATES, case_index, timeout_cycles, 0, what);
    index = host_index;
  endtask

  task automatic expect_error(input logic [15:0] code, input int timeout_cycles, input string what, output int index);
    host_call(OPERATION_EXPECT_ERROR, int'(code), timeout_cycles, 0, what);
    index = host_index;
  endtask

  task automatic cut_report(input int case_index, input int word, input bit hold, input bit replay, input string what);
    host_call(OPERATION_CUT_REPORT, case_index, word, int'({replay, hold}), what);
  endtask

  // A held cut with the reset `phase` clk_core cycles after the word is offered
  task automatic cut_report_at(input int case_index, input int word, input int phase, input string what);
    host_call(OPERATION_CUT_REPORT, case_index, word, int'({2'(phase), 1'b1, 1'b1}), what);
  endtask

  // ===========================================================================
  // Power-up and resets
  // ===========================================================================

  task automatic pulse_div_sync();
    @(posedge clk_core);
    #(drive_delay);
    div_sync = 1'b1;
    @(posedge clk_core);
    #(drive_delay);
    div_sync = 1'b0;
  endtask

  // Pulses div_sync so that it is sampled at the edge that would otherwise
  // give the fabric count natural_count (3 agrees with the running phase).
  task automatic pulse_div_sync_at(input int natural_count);
    do begin
      @(negedge clk_core);
    end while (!(fabric_hold == 0 && fabric_count == (natural_count + 2) % 4));
    pulse_div_sync();
  endtask

  task automatic check_outputs_in_reset(input bit port, input string what);
    wait_sample();
    if (sampled_in_ready !== 1'b0) begin
      report_error($sformatf("%s: in_ready is %b during reset", what, sampled_in_ready));
    end
    if (port && sampled_out_valid !== 1'b0) begin
      report_error($sformatf("%s: out_valid is %b during the port reset", what, sampled_out_valid));
    end
  endtask

  task automatic mark_release();
    release_edge        = io_edges;
    taken_since_release = 1'b0;
  endtask

  task automatic release_resets();
    rst_core_n = 1'b1;
    rst_io_n   = 1'b1;
    mark_release();
  endtask

  task automatic power_up();
    reset_shadow();
    idle_input();
    rst_core_n = 1'b0;
    rst_io_n   = 1'b0;
    core_wait(DIV_SYNC_AFTER_RESET);
    pulse_div_sync();

    // Outputs are judged only once the reset has reached them
    repeat (4) @(posedge fabric_clk_io);
    monitor_on = 1'b1;
    check_outputs_in_reset(1'b1, "power-up");
    io_step();
    release_resets();

    read_register(ADDR_ID, read_data[0]);
    if (read_data[0] !== ID_VALUE) begin
      report_error($sformatf("ID reads 0x%04h after power-up, expected 0x%04h", read_data[0], ID_VALUE));
    end
    check_first_access("READ of ID after power-up");
    check_first_reply("READ of ID after power-up");
    check_status(STATUS_ENGINE_READY, STATUS_ALL, "STATUS after power-up");
  endtask

  // Asserts the chosen resets for the given number of clk_core cycles
  task automatic pulse_resets(input bit port, input bit engine, input int cycles, input string what);
    realtime release_time;
    int      mark;

    release_time = $realtime + cycles * period_ns;
    if (port) begin
      rst_io_n = 1'b0;
    end
    if (engine) begin
      rst_core_n = 1'b0;
    end

    // Only the port reset drops the input packet. After an engine reset
    // alone the host finishes the packet it had started.
    input_abandon = port;

    mark = io_edges;
    wait (io_edges == mark + 3);
    check_outputs_in_reset(port, what);

    #(release_time - $realtime);
    release_resets();
    if (port) begin
      reset_shadow();
    end
  endtask

  // Resets are pulsed by one process, for the same reason as the packets
  always begin
    wait (reset_request);
    pulse_resets(reset_port, reset_engine, reset_length, reset_text);
    reset_request = 1'b0;
  end

  task automatic reset_pulse(input bit port, input bit engine, input int cycles, input string what);
    if (reset_request) begin
      fail_now("two reset pulses at once");
    end
    reset_port    = port;
    reset_engine  = engine;
    reset_length  = cycles;
    reset_text    = what;
    reset_request = 1'b1;
    wait (!reset_request);
  endtask

  task automatic reset_at_input(input bit port, input bit engine, input int transfers, input int delay, input string what);
    wait (input_transfers == transfers);
    core_wait(delay);
    #(0.25 * period_ns);
    reset_pulse(port, engine, RESET_CYCLES, what);
  endtask

  task automatic reset_at_output(input bit port, input bit engine, input int transfers, input int delay, input string what);
    wait (output_transfers == transfers);
    core_wait(delay);
    #(0.25 * period_ns);
    reset_pulse(port, engine, RESET_CYCLES, what);
  endtask

  task automatic reset_at_report_word(input bit port, input bit engine, input int word, input int delay, input string what);
    wait (open_length == word && open_header[15:12] == TYPE_CANDIDATES);
    core_wait(delay);
    #(0.25 * period_ns);
    reset_pulse(port, engine, RESET_CYCLES, what);
  endtask

  // The first word offered after the release, a header or the rest of a
  // packet kept through an engine reset, must be taken at the first edges.
  task automatic check_first_access(input string what);
    if (!taken_since_release) begin
      report_error($sformatf("%s: no input word taken since the reset ended", what));
    end else if (first_take_edge - release_edge > FIRST_ACCESS_EDGES) begin
      report_error($sformatf("%s: first word taken %0d clk_io edges after the reset ended, limit %0d",
                             what, first_take_edge - release_edge, FIRST_ACCESS_EDGES));
    end
  endtask

  // Both resets leave nothing to send, so the reply to the first READ is the
  // first output word after them
  task automatic check_first_reply(input string what);
    if (reply_index < 0 || packet_present_edge[reply_index] - reply_take_edge > FIRST_REPLY_EDGES) begin
      report_error($sformatf("%s: READ reply offered %0d clk_io edges after the READ was taken, limit %0d",
                             what, packet_present_edge[reply_index] - reply_take_edge, FIRST_REPLY_EDGES));
    end
    for (int index = 0; index < packet_count; index++) begin
      if (index != reply_index && packet_present_edge[index] > release_edge
          && packet_present_edge[index] <= packet_present_edge[reply_index]) begin
        report_error($sformatf("%s: %s offered before the READ reply", what, packet_text(index)));
      end
    end
  endtask

  function automatic string reset_name(input bit port, input bit engine);
    if (port && engine) begin
      return "both resets";
    end
    if (port) begin
      return "port reset";
    end
    return "engine reset";
  endfunction

  // ===========================================================================
  // Checks after a reset
  // ===========================================================================

  // Prepares visible state on both sides, so that the reset shows what it
  // clears and what it keeps.
  task automatic prepare_reset_state();
    write_register(ADDR_PRN, 16'h0015);
    set_malformed();
  endtask

  // First access is a READ of STATUS or a START, offered at the first drive
  // point after release. Then STATUS and the registers are checked.
  task automatic check_after_reset(input bit port, input bit engine, input bit use_start, input bit check_latency,
                                   input string what);
    logic [15:0] status;
    logic [15:0] expected;
    logic [15:0] mask;
    int          index;

    if (use_start) begin
      start_run();
      if (check_latency) begin
        check_first_access($sformatf("START after %s", what));
      end
      read_register(ADDR_STATUS, status);
      if (port && engine) begin
        check_first_reply($sformatf("READ of STATUS after START after %s", what));
      end
      if (engine) begin
        if (status[0] !== 1'b0 || status[9] !== 1'b1) begin
          report_error($sformatf("%s: START in the first cycle gives STATUS 0x%04h, expected start_rejected", what, status));
        end
        clear_status(STATUS_START_REJECTED);
      end else if (status[0] === 1'b1) begin
        send_abort();
        expect_error(ERROR_ABORTED, 4000, $sformatf("ABORT of the run started after %s", what), index);
      end else if (status[9] === 1'b1) begin
        clear_status(STATUS_START_REJECTED);
      end else begin
        report_error($sformatf("%s: START in the first cycle had no effect, STATUS 0x%04h", what, status));
      end
    end else begin
      read_register(ADDR_STATUS, status);
      if (check_latency) begin
        check_first_access($sformatf("READ of STATUS after %s", what));
      end
      if (port && engine) begin
        check_first_reply($sformatf("READ of STATUS after %s", what));
      end
    end

    if (port && engine) begin
      expected = STATUS_ENGINE_READY;
      mask     = STATUS_ALL;
    end else if (engine) begin
      expected = STATUS_ENGINE_READY | STATUS_MALFORMED;
      mask     = STATUS_ALL;
    end else begin
      expected = STATUS_ENGINE_READY;
      mask     = STATUS_ENGINE_READY | STATUS_MALFORMED | STATUS_BUSY;
    end
    check_status(expected, mask, $sformatf("STATUS after %s", what));
    check_config_registers($sformatf("registers after %s", what));
    if (engine && !port) begin
      clear_status(STATUS_MALFORMED);
    end
  endtask

  // ===========================================================================
  // Reset sweeps
  // ===========================================================================

  // Reset during a sample burst, delay clk_core cycles after the edge that
  // takes the fourth sample word. Words are the case's own, so the snapshot
  // keeps its content.
  task automatic sweep_sample_handoff(input bit port, input bit engine, input int delay, input int case_index);
    int    first_transfer;
    string what;

    what = $sformatf("%s %0d cycles after a sample word", reset_name(port, engine), delay);
    prepare_reset_state();
    first_transfer = input_transfers;
    fork
      send_samples(case_index, 256 + 16 * delay, 12, 1'b0);
      reset_at_input(port, engine, first_transfer + 5, delay, what);
    join
    input_abandon = 1'b0;
    check_after_reset(port, engine, delay % 2 == 1, 1'b1, what);
  endtask

  // Reset during a READ reply of 0x00 to 0x0F, delay cycles after its sixth word
  task automatic sweep_reply_word(input bit port, input bit engine, input int delay);
    int          first_transfer;
    int          index;
    string       what;
    logic [15:0] expected [0:15];

    what = $sformatf("%s %0d cycles after a READ reply word", reset_name(port, engine), delay);
    prepare_reset_state();
    for (int address = 0; address < 16; address++) begin
      expected[address] = shadow[address];
    end
    expected[0] = ID_VALUE;

    first_transfer = output_transfers;
    fork
      send_word(HEADER_READ | 16'h0F00);
      reset_at_output(port, engine, first_transfer + 6, delay, what);
    join
    input_abandon = 1'b0;

    if (port) begin
      next_packet(KIND_ABANDONED, 400, $sformatf("abandoned READ reply (%s)", what), index);
    end else begin
      next_packet(KIND_REPLY, 400, $sformatf("READ reply (%s)", what), index);
      if (packet_length[index] != 17) begin
        report_error($sformatf("%s: the READ reply should complete, got %s", what, packet_text(index)));
      end
    end
    if (packet_word(index, 0) !== (HEADER_READ | 16'h0F00)) begin
      report_error($sformatf("%s: reply header 0x%04h, expected 0x%04h", what, packet_word(index, 0), HEADER_READ | 16'h0F00));
    end
    if (port && packet_length[index] >= 17) begin
      report_error($sformatf("%s: the reply should be abandoned, got %s", what, packet_text(index)));
    end
    for (int position = 1; position < packet_length[index] && position <= 16; position++) begin
      if (position != 2 && packet_word(index, position) !== expected[position - 1]) begin
        report_error($sformatf("%s: reply word for register 0x%02h is 0x%04h, expected 0x%04h",
                               what, 8'(position - 1), packet_word(index, position), expected[position - 1]));
      end
    end
    // After an engine reset alone the reply is still going out, and the port
    // may hold in_ready low until it ends, so the first access is not timed.
    check_after_reset(port, engine, delay % 2 == 1, port, what);
  endtask

  // ===========================================================================
  // Input framing through an engine reset
  // ===========================================================================

  // Data words of every header type, so that a data word read as a header
  // shows up as a register change, a reply, a flag or a run. The first one
  // is the WRITE to FWD_SCALE of the failing case in the design review.
  function automatic logic [15:0] framing_word(input int position, input int round);
    logic [27:0] types;
    types = 28'h1274356;
    if (position == 0) begin
      return 16'h1006 | 16'((round % 16) << 8);
    end
    return {types[4 * (position % 7) +: 4], 12'(round * 16'h0A5 + position * 16'h111)};
  endfunction

  // Engine reset delay cycles after the edge that takes the first `word`
  // words of a WRITE of 0x10 to 0x1E, from before its header (0) to after
  // its last data word (16). The host finishes the packet, and every data
  // word must be written.
  task automatic sweep_write_word(input int word, input int delay, input int round);
    int    first_transfer;
    string what;

    what = $sformatf("engine reset %0d cycles after WRITE word %0d", delay, word);
    tx_words[0] = HEADER_WRITE | {8'h00, ADDR_FREQ_START_0};
    for (int position = 1; position <= 15; position++) begin
      tx_words[position] = framing_word(position - 1, round);
    end
    first_transfer = input_transfers;
    fork
      send_packet(16);
      reset_at_input(1'b0, 1'b1, first_transfer + word, delay, what);
    join
    for (int position = 0; position < 15; position++) begin
      shadow[8'(16 + position)] = tx_words[position + 1] & register_mask(8'(16 + position));
    end

    check_status(STATUS_ENGINE_READY, STATUS_ALL, $sformatf("STATUS after %s", what));
    check_first_access(what);
    check_config_registers($sformatf("registers after %s", what));
  endtask

  // READ header offered `lead` cycles after the engine reset is asserted,
  // or before it when lead is negative. The reset reaches the port a few
  // clk_io cycles late, so the sweep puts the header in the port ahead of
  // the reset, in the parser while in_ready falls, and in the wait for the
  // release. The reply must come once and complete.
  task automatic sweep_read_header(input int lead);
    string what;

    what = $sformatf("READ header offered %0d cycles after the engine reset is asserted", lead);
    io_step();
    fork
      begin
        core_wait(lead < 0 ? -lead : 0);
        #(0.25 * period_ns);
        reset_pulse(1'b0, 1'b1, RESET_CYCLES, what);
      end
      begin
        core_wait(lead > 0 ? lead : 0);
        read_registers(ADDR_FREQ_START_0, 16);
      end
    join
    for (int position = 0; position < 16; position++) begin
      if (read_data[position] !== shadow[16 + position]) begin
        report_error($sformatf("%s: reply word for register 0x%02h is 0x%04h, expected 0x%04h",
                               what, 8'(16 + position), read_data[position], shadow[16 + position]));
      end
    end
    check_status(STATUS_ENGINE_READY, STATUS_ALL, $sformatf("STATUS after %s", what));
  endtask

  // ===========================================================================
  // Candidate report cut by an engine reset
  // ===========================================================================

  // Checks a CANDIDATES packet that an engine reset cut after words first to
  // last, or that was sent complete because the reset came too late
  task automatic host_check_cut_report(input int index, input int case_index, input int first, input int last,
                                       input string what);
    int length;
    int cut;

    length = packet_length[index];
    if (length >= 2 && packet_word(index, length - 1) === ERROR_ENGINE_RESET) begin
      cut = length - 1;
      if (cut < first || cut > last || cut >= REPORT_WORDS) begin
        report_error($sformatf("%s: closing word after %0d word(s), expected after %0d to %0d, %s",
                               what, cut, first, last, packet_text(index)));
      end
      host_compare_report_words(index, case_index, cut, what);
      note($sformatf("%s: closed by 0x%04h after %0d word(s)", what, ERROR_ENGINE_RESET, cut));
    end else if (last >= REPORT_WORDS) begin
      host_check_candidates(index, case_index, what);
      note($sformatf("%s: complete", what));
    end else begin
      report_error($sformatf("%s: expected the packet closed by 0x%04h after %0d to %0d word(s), got %s",
                             what, ERROR_ENGINE_RESET, first, last, packet_text(index)));
      host_compare_report_words(index, case_index, length, what);
    end
  endtask

  // Engine reset during a CANDIDATES packet of case_index, sent by REPORT
  // when replay is set, else the one the run sends. With hold set, out_ready
  // is held low once `word` words are taken, and the reset comes while word
  // `word` waits on the port, so that word goes out and the closing word
  // follows it unless it was the last. Otherwise the reset comes just after
  // the edge that takes word `word` - 1, and the port side must close the
  // packet within RESET_SEEN_EDGES words.
  task automatic host_cut_report(input int case_index, input int word, input bit hold, input bit replay, input int phase,
                                 input string what);
    int deadline;
    int index;
    int first;
    int last;

    if (hold && word == 0) begin
      ready_mode = READY_HELD;
    end
    if (replay) begin
      send_report_command();
    end
    wait (open_length == word && (word == 0 || open_header[15:12] == TYPE_CANDIDATES));

    if (hold) begin
      ready_mode = READY_HELD;
      deadline   = core_cycle + 400;
      while (!output_held) begin
        if (core_cycle > deadline) begin
          fail_now($sformatf("%s: no word offered after %0d words of the report", what, word));
        end
        @(posedge clk_core);
      end
      if (open_length != word || held_data !== case_report_word(case_index, word)) begin
        report_error($sformatf("%s: word %0d offered as 0x%04h with %0d words taken, expected 0x%04h",
                               what, word, held_data, open_length, case_report_word(case_index, word)));
      end
      first = word + 1;
      last  = word + 1;
      core_wait(phase);
    end else begin
      first = word;
      last  = word + RESET_SEEN_EDGES;
    end

    #(0.25 * period_ns);
    reset_pulse(1'b0, 1'b1, RESET_CYCLES, what);
    ready_mode = READY_ALWAYS;

    next_packet(KIND_REPORT, 4000, $sformatf("CANDIDATES packet (%s)", what), index);
    host_check_cut_report(index, case_index, first, last, what);

    host_read_registers(ADDR_STATUS, 1);
    if (read_data[0] !== STATUS_ENGINE_READY) begin
      report_error($sformatf("%s: STATUS 0x%04h after the reset, expected 0x%04h", what, read_data[0], STATUS_ENGINE_READY));
    end
    send_report_command();
    next_packet(KIND_REPORT, 4000, $sformatf("ERROR 0x%04h after %s", ERROR_NO_LIST, what), index);
    if (packet_length[index] != 1 || packet_word(index, 0) !== ERROR_NO_LIST) begin
      report_error($sformatf("%s: REPORT after the reset gives %s, expected ERROR 0x%04h", what, packet_text(index), ERROR_NO_LIST));
    end
  endtask

  // ===========================================================================
  // Cycle counters
  // ===========================================================================

  task automatic read_counters(output int run_cycles, output int transform_cycles,
                               output int hypothesis_cycles, output int run_hypotheses);
    read_registers(ADDR_RUN_CYCLES_0, 5);
    run_cycles        = int'({read_data[1], read_data[0]});
    transform_cycles  = int'(read_data[2]);
    hypothesis_cycles = int'(read_data[3]);
    run_hypotheses    = int'(read_data[4]);
  endtask

  // Every transform has the same length, and the longest hypothesis is the
  // last, which holds a fold, six transforms, five multiplies and the final
  // search. Each of its 13 passes may run up to PASS_GAP_CYCLES over.
  task automatic check_run_counters(input int case_index, input int measured, input string what,
                                    output int run_cycles, output int transform_cycles,
                                    output int hypothesis_cycles, output int run_hypotheses);
    int hypothesis_floor;

    read_counters(run_cycles, transform_cycles, hypothesis_cycles, run_hypotheses);
    hypothesis_floor = 6 * transform_cycles + 7 * PASS_CYCLES;

    if (transform_cycles > TRANSFORM_LIMIT || transform_cycles < TRANSFORM_FLOOR) begin
      report_error($sformatf("%s: transform_cycles %0d outside %0d to %0d", what, transform_cycles, TRANSFORM_FLOOR, TRANSFORM_LIMIT));
    end
    if (run_hypotheses != case_hypotheses(case_index)) begin
      report_error($sformatf("%s: run_hypotheses %0d, the grid has %0d", what, run_hypotheses, case_hypotheses(case_index)));
    end
    if (hypothesis_cycles < hypothesis_floor || hypothesis_cycles > hypothesis_floor + 13 * PASS_GAP_CYCLES) begin
      report_error($sformatf("%s: hypothesis_cycles %0d outside %0d to %0d for transform_cycles %0d", what, hypothesis_cycles,
                             hypothesis_floor, hypothesis_floor + 13 * PASS_GAP_CYCLES, transform_cycles));
    end
    if (run_cycles > measured || run_cycles < measured - REPORT_LAG_CYCLES) begin
      report_error($sformatf("%s: run_cycles %0d against %0d cycles from START to the CANDIDATES header", what, run_cycles, measured));
    end
  endtask

  // ===========================================================================
  // Run: workload
  // ===========================================================================

  task automatic test_workload();
    int          index;
    int          measured;
    int          run_cycles;
    int          transform_cycles;
    int          hypothesis_cycles;
    int          run_hypotheses;

    require_case(CASE_WORKLOAD);
    set_watchdog(60000 + run_budget(CASE_WORKLOAD));
    power_up();
    load_config(CASE_WORKLOAD);
    load_samples(CASE_WORKLOAD);
    start_and_check("workload");
    expect_candidates(CASE_WORKLOAD, run_budget(CASE_WORKLOAD), "workload", index);
    measured = packet_start_cycle[index] - start_take_cycle;

    check_status(STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID | STATUS_LIST_VALID, STATUS_ALL, "STATUS after the workload run");

    // Counters
    check_run_counters(CASE_WORKLOAD, measured, "workload", run_cycles, transform_cycles, hypothesis_cycles, run_hypotheses);
    $display("FIGURE transform_cycles %0d", transform_cycles);
    $display("FIGURE hypothesis_cycles %0d", hypothesis_cycles);
    $display("FIGURE run_cycles %0d", run_cycles);
    $display("FIGURE run_hypotheses %0d", run_hypotheses);

    cut_report(CASE_WORKLOAD, 0, 1'b1, 1'b1, "engine reset with the REPORT header on the port");
  endtask

  // ===========================================================================
  // Run: satellites
  // ===========================================================================

  task automatic test_satellites();
    int index;

    require_case(CASE_SECOND);
    require_case(CASE_QUICK);
    require_case(CASE_SATURATE);
    require_case(CASE_LAST);
    require_case(CASE_FIRST);
    set_watchdog(300000 + run_budget(CASE_SECOND) + run_budget(CASE_QUICK) + run_budget(CASE_SATURATE)
                 + run_budget(CASE_LAST) + run_budget(CASE_FIRST));
    power_up();

    load_config(CASE_SECOND);
    load_samples(CASE_SECOND);
    start_and_check("first satellite");
    expect_candidates(CASE_SECOND, run_budget(CASE_SECOND), "first satellite", index);
    check_status(STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID | STATUS_LIST_VALID, STATUS_ALL, "STATUS after the first satellite");
    cut_report(CASE_SECOND, 1, 1'b1, 1'b1, "engine reset with REPORT word 1 on the port");

    load_config(CASE_QUICK);
    load_samples(CASE_QUICK);
    start_and_check("second satellite");
    expect_candidates(CASE_QUICK, run_budget(CASE_QUICK), "second satellite", index);
    check_status(STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID | STATUS_LIST_VALID, STATUS_ALL, "STATUS after the second satellite");
    cut_report(CASE_QUICK, 2, 1'b1, 1'b1, "engine reset with REPORT word 2 on the port");

    // Every stage clips, and the list is a row of equal metrics
    load_config(CASE_SATURATE);
    load_samples(CASE_SATURATE);
    start_and_check("saturated satellite");
    expect_candidates(CASE_SATURATE, run_budget(CASE_SATURATE), "saturated satellite", index);
    check_status(STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID | STATUS_LIST_VALID, STATUS_ALL, "STATUS after the saturated satellite");
    cut_report(CASE_SATURATE, 3, 1'b1, 1'b1, "engine reset with REPORT word 3 on the port");

    // Peak at code phase 1023, then a run whose peak is at code phase 0,
    // with no reset between them
    for (int case_index = CASE_LAST; case_index <= CASE_FIRST; case_index++) begin
      load_config(case_index);
      load_samples(case_index);
      start_and_check(case_name(case_index));
      expect_candidates(case_index, run_budget(case_index), $sformatf("satellite of case %s", case_name(case_index)), index);
    end
    cut_report(CASE_FIRST, 21, 1'b0, 1'b1, "engine reset after REPORT word 20");
  endtask

  // ===========================================================================
  // Run: abort
  // ===========================================================================

  task automatic test_abort();
    int index;
    int abort_cycle;

    require_case(CASE_WORKLOAD);
    require_case(CASE_QUICK);
    set_watchdog(200000 + run_budget(CASE_QUICK));
    power_up();
    load_config(CASE_WORKLOAD);
    load_samples(CASE_WORKLOAD);

    // ABORT without a run
    send_abort();
    expect_quiet(400, "ABORT with no run");
    check_status(STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID, STATUS_ALL, "STATUS after ABORT with no run");

    // ABORT after the first searches have written the surface
    start_and_check("run to be aborted");
    core_wait(30000);
    check_status(STATUS_BUSY, STATUS_BUSY, "STATUS before ABORT");
    send_abort();
    abort_cycle = packet_take_cycle;
    expect_error(ERROR_ABORTED, 4000, "ABORT during a run", index);
    if (packet_start_cycle[index] - abort_cycle > ABORT_REPORT_CYCLES) begin
      report_error($sformatf("ERROR aborted came %0d clk_core cycles after ABORT, limit %0d",
                             packet_start_cycle[index] - abort_cycle, ABORT_REPORT_CYCLES));
    end
    check_status(STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID, STATUS_ALL, "STATUS after the aborted run");
    send_report_command();
    expect_error(ERROR_NO_LIST, 4000, "REPORT after an aborted run", index);

    // Search after the aborted run
    load_config(CASE_QUICK);
    load_samples(CASE_QUICK);
    start_and_check("run after the aborted run");
    expect_candidates(CASE_QUICK, run_budget(CASE_QUICK), "run after the aborted run", index);
    send_report_command();
    expect_candidates(CASE_QUICK, 4000, "REPORT after the run", index);
    cut_report(CASE_QUICK, 12, 1'b1, 1'b1, "engine reset with REPORT word 12 on the port");
  endtask

  // ===========================================================================
  // Run: reset_io
  // ===========================================================================

  task automatic test_reset_io();
    int index;
    int run_length;

    require_case(CASE_QUICK);
    set_watchdog(150000 + 2 * run_budget(CASE_QUICK));
    power_up();
    load_config(CASE_QUICK);
    load_samples(CASE_QUICK);

    // Sample hand-off and READ reply word
    for (int delay = 0; delay < 8; delay++) begin
      sweep_sample_handoff(1'b1, 1'b0, delay, CASE_QUICK);
    end
    for (int delay = 0; delay < 8; delay++) begin
      sweep_reply_word(1'b1, 1'b0, delay);
    end

    // Port reset in the middle of a run
    load_config(CASE_QUICK);
    start_and_check("run over a port reset");
    core_wait(20000);
    #(0.25 * period_ns);
    reset_pulse(1'b1, 1'b0, RESET_CYCLES, "port reset during a run");
    input_abandon = 1'b0;
    check_status(STATUS_BUSY | STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID, STATUS_ALL, "STATUS after a port reset during a run");
    check_first_access("READ of STATUS after a port reset during a run");
    check_config_registers("registers after a port reset during a run");
    expect_candidates(CASE_QUICK, run_budget(CASE_QUICK), "run over a port reset", index);
    run_length = packet_start_cycle[index] - start_take_cycle;
    cut_report_at(CASE_QUICK, 17, 1, "engine reset with REPORT word 17 on the port");

    // Port reset over the end of the same run. It is placed from the first
    // run's length and held for eight clk_io cycles, so the list becomes
    // ready while the port side is in reset.
    load_config(CASE_QUICK);
    send_samples(CASE_QUICK, 0, 1, 1'b0);
    start_run();
    core_wait(run_length - 28 - (core_cycle - start_take_cycle));
    #(0.25 * period_ns);
    reset_pulse(1'b1, 1'b0, 2 * RESET_CYCLES, "port reset at the end of a run");
    input_abandon = 1'b0;
    check_status(STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID, STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID,
                 "STATUS after a port reset at the end of a run");
    check_first_access("READ of STATUS after a port reset at the end of a run");
    expect_candidates(CASE_QUICK, 20000, "report held over a port reset", index);
    if (packet_present_edge[index] <= port_release_edge || packet_present_edge[index] > port_release_edge + FIRST_ACCESS_EDGES) begin
      report_error($sformatf("report held over a port reset offered at clk_io edge %0d, the reset ended after edge %0d, limit %0d edges",
                             packet_present_edge[index], port_release_edge, FIRST_ACCESS_EDGES));
    end

    // CANDIDATES word
    for (int delay = 0; delay < 4; delay++) begin
      fork
        send_report_command();
        reset_at_report_word(1'b1, 1'b0, 8, delay, $sformatf("port reset %0d cycles after a CANDIDATES word", delay));
      join
      input_abandon = 1'b0;
      next_packet(KIND_ABANDONED, 400, "abandoned CANDIDATES packet", index);
      if (packet_length[index] >= REPORT_WORDS) begin
        report_error($sformatf("port reset during CANDIDATES: packet not abandoned, %s", packet_text(index)));
      end
      compare_report_words(index, CASE_QUICK, packet_length[index], "abandoned CANDIDATES packet");
      check_status(STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID | STATUS_LIST_VALID, STATUS_ALL,
                   $sformatf("STATUS after a port reset %0d cycles after a CANDIDATES word", delay));
      check_first_access("READ of STATUS after a port reset during CANDIDATES");
    end
    send_report_command();
    expect_candidates(CASE_QUICK, 4000, "REPORT after port resets", index);
    cut_report(CASE_QUICK, 16, 1'b0, 1'b1, "engine reset after REPORT word 15");
  endtask

  // ===========================================================================
  // Run: reset_core
  // ===========================================================================

  task automatic test_reset_core();
    int index;
    int held_words [2] = '{23, 24};

    require_case(CASE_QUICK);
    set_watchdog(200000 + 3 * run_budget(CASE_QUICK));
    power_up();
    load_config(CASE_QUICK);
    load_samples(CASE_QUICK);

    // Sample hand-off and READ reply word
    for (int delay = 0; delay < 8; delay++) begin
      sweep_sample_handoff(1'b0, 1'b1, delay, CASE_QUICK);
    end
    for (int delay = 0; delay < 8; delay++) begin
      sweep_reply_word(1'b0, 1'b1, delay);
    end

    // Input framing over every word of a WRITE and around a READ header
    clear_status(STATUS_ALL);
    for (int word = 0; word <= 16; word++) begin
      for (int delay = 0; delay < 4; delay++) begin
        sweep_write_word(word, delay, 4 * word + delay);
      end
    end
    for (int lead = -8; lead <= 20; lead++) begin
      sweep_read_header(lead);
    end
    expect_quiet(400, "after the WRITE and READ sweeps");

    // Engine reset in the middle of a run, with the head of the snapshot inverted
    load_config(CASE_QUICK);
    send_samples(CASE_QUICK, 0, 256, 1'b1);
    start_and_check("run stopped by an engine reset");
    core_wait(8000);
    #(0.25 * period_ns);
    reset_pulse(1'b0, 1'b1, RESET_CYCLES, "engine reset during a run");

    // The true head of the snapshot in the first cycle, then START at once
    send_samples(CASE_QUICK, 0, 256, 1'b0);
    check_first_access("SAMPLES after an engine reset");
    start_and_check("run after an engine reset");

    // The report of that run cut while it flows
    cut_report(CASE_QUICK, 12, 1'b0, 1'b0, "engine reset during the CANDIDATES packet of a run");
    check_counters_clear("counters after an engine reset");
    check_config_registers("registers after an engine reset");

    // REPORT cut with the word before the last and with the last waiting on
    // the port. Memories survive the reset, so one sample word makes the
    // snapshot valid again.
    foreach (held_words[position]) begin
      send_samples(CASE_QUICK, 0, 1, 1'b0);
      start_and_check($sformatf("run for a REPORT cut at word %0d", held_words[position]));
      expect_candidates(CASE_QUICK, run_budget(CASE_QUICK), $sformatf("run for a REPORT cut at word %0d", held_words[position]), index);
      cut_report(CASE_QUICK, held_words[position], 1'b1, 1'b1,
                 $sformatf("engine reset with REPORT word %0d on the port", held_words[position]));
    end
    expect_quiet(2000, "after the engine resets of reports");
  endtask

  // ===========================================================================
  // Run: reset_both
  // ===========================================================================

  task automatic test_reset_both();
    int index;
    int length;

    require_case(CASE_QUICK);
    set_watchdog(150000 + run_budget(CASE_QUICK));
    power_up();
    load_config(CASE_QUICK);
    load_samples(CASE_QUICK);

    for (int delay = 0; delay < 8; delay++) begin
      sweep_sample_handoff(1'b1, 1'b1, delay, CASE_QUICK);
    end
    for (int delay = 0; delay < 8; delay++) begin
      sweep_reply_word(1'b1, 1'b1, delay);
    end

    // Both resets in the middle of a run
    send_samples(CASE_QUICK, 0, 256, 1'b1);
    load_config(CASE_QUICK);
    start_and_check("run stopped by both resets");
    core_wait(8000);
    #(0.25 * period_ns);
    reset_pulse(1'b1, 1'b1, RESET_CYCLES, "both resets during a run");
    input_abandon = 1'b0;

    send_samples(CASE_QUICK, 0, 256, 1'b0);
    check_first_access("SAMPLES after both resets");
    load_config(CASE_QUICK);
    start_and_check("run after both resets");

    // Both resets during the CANDIDATES packet. The engine side may close it
    // before the port side resets, so either ending is taken.
    reset_at_report_word(1'b1, 1'b1, 12, 2, "both resets during CANDIDATES");
    input_abandon = 1'b0;
    read_register(ADDR_STATUS, read_data[0]);
    check_first_access("READ of STATUS after both resets during CANDIDATES");
    check_first_reply("READ of STATUS after both resets during CANDIDATES");
    if (read_data[0] !== STATUS_ENGINE_READY) begin
      report_error($sformatf("STATUS 0x%04h after both resets during CANDIDATES, expected 0x%04h", read_data[0], STATUS_ENGINE_READY));
    end

    next_packet(KIND_ANY, 4000, "CANDIDATES packet cut by both resets", index);
    length = packet_length[index];
    if (packet_abandoned[index]) begin
      compare_report_words(index, CASE_QUICK, length, "CANDIDATES packet cut by both resets");
    end else if (packet_word(index, length - 1) === ERROR_ENGINE_RESET && length < REPORT_WORDS + 1) begin
      compare_report_words(index, CASE_QUICK, length - 1, "CANDIDATES packet cut by both resets");
    end else begin
      report_error($sformatf("both resets during CANDIDATES: got %s", packet_text(index)));
    end

    check_counters_clear("counters after both resets");
    check_config_registers("registers after both resets");
    send_report_command();
    expect_error(ERROR_NO_LIST, 4000, "REPORT after both resets", index);
    expect_quiet(2000, "after both resets during a report");

    // Port side released first, so in_ready must wait for the engine
    io_step();
    rst_core_n = 1'b0;
    rst_io_n   = 1'b0;
    io_wait(6);
    rst_io_n = 1'b1;
    reset_shadow();
    for (int edge_count = 0; edge_count < 12; edge_count++) begin
      wait_sample();
      if (sampled_in_ready !== 1'b0) begin
        report_error($sformatf("in_ready is %b %0d clk_io edges after the port reset ended, with the engine still in reset",
                               sampled_in_ready, edge_count));
      end
    end
    io_step();
    rst_core_n = 1'b1;
    mark_release();
    read_register(ADDR_STATUS, read_data[0]);
    check_first_access("READ of STATUS after the engine reset that outlasted the port reset");
    check_first_reply("READ of STATUS after the engine reset that outlasted the port reset");
    if (read_data[0] !== STATUS_ENGINE_READY) begin
      report_error($sformatf("STATUS 0x%04h after the engine reset that outlasted the port reset, expected 0x%04h",
                             read_data[0], STATUS_ENGINE_READY));
    end
  endtask

  // ===========================================================================
  // Run: divsync
  // ===========================================================================

  task automatic check_port_access(input string what);
    logic [15:0] pattern;

    read_register(ADDR_ID, read_data[0]);
    if (read_data[0] !== ID_VALUE) begin
      report_error($sformatf("%s: ID reads 0x%04h", what, read_data[0]));
    end
    pattern = 16'(16'hA5C3 ^ core_cycle);
    write_register(ADDR_FREQ_START_0, pattern);
    check_register(ADDR_FREQ_START_0, pattern, 16'hFFFF, what);
  endtask

  task automatic test_divsync();
    int          index;
    int          first_transfer;
    int          run_length;
    int          late_leads [3]  = '{7700, 1500, 500};
    int          late_counts [3] = '{2, 1, 0};
    logic [15:0] expected;
    string       what;

    require_case(CASE_QUICK);
    set_watchdog(120000 + 5 * run_budget(CASE_QUICK));
    power_up();

    // Alignment in each phase while both resets are in effect
    for (int phase = 0; phase < 4; phase++) begin
      what = $sformatf("div_sync in reset at phase %0d", phase);
      io_step();
      rst_core_n = 1'b0;
      rst_io_n   = 1'b0;
      core_wait(DIV_SYNC_AFTER_RESET);
      pulse_div_sync_at(phase);
      repeat (5) @(posedge fabric_clk_io);
      check_outputs_in_reset(1'b1, what);
      io_step();
      release_resets();
      reset_shadow();
      read_register(ADDR_STATUS, read_data[0]);
      check_first_access(what);
      if (read_data[0] !== STATUS_ENGINE_READY) begin
        report_error($sformatf("%s: STATUS 0x%04h, expected 0x%04h", what, read_data[0], STATUS_ENGINE_READY));
      end
      check_port_access(what);
    end

    // Pulses outside reset, with a READ reply in flight across each
    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    for (int phase = 0; phase < 4; phase++) begin
      what = $sformatf("div_sync outside reset at phase %0d", phase);
      tx_words[0] = HEADER_SAMPLES;
      tx_words[1] = 16'h0000;
      send_packet(2);
      check_status(STATUS_SNAPSHOT_VALID, STATUS_SNAPSHOT_VALID | STATUS_DIV_REALIGNED, $sformatf("STATUS before %s", what));

      fork
        read_registers(8'h10, 16);
        begin
          wait (open_length == 4);
          pulse_div_sync_at(phase);
        end
      join
      for (int position = 0; position < 16; position++) begin
        if (read_data[position] !== shadow[16 + position]) begin
          report_error($sformatf("%s: reply word for register 0x%02h is 0x%04h, expected 0x%04h",
                                 what, 8'(16 + position), read_data[position], shadow[16 + position]));
        end
      end

      expected = (phase == 3) ? (STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID) : (STATUS_ENGINE_READY | STATUS_DIV_REALIGNED);
      check_status(expected, STATUS_ALL, $sformatf("STATUS after %s", what));
      clear_status(STATUS_DIV_REALIGNED);
      check_status(STATUS_ENGINE_READY, STATUS_DIV_REALIGNED | STATUS_ENGINE_READY, $sformatf("STATUS after clearing div_realigned, %s", what));
      check_port_access(what);
    end
    ready_mode = READY_ALWAYS;

    // A disagreeing pulse during a sample burst leaves the snapshot invalid
    tx_words[0] = HEADER_SAMPLES | 16'h0100;
    for (int position = 1; position <= 128; position++) begin
      tx_words[position] = 16'(input_random(65536));
    end
    first_transfer = input_transfers;
    fork
      send_packet(129);
      begin
        wait (input_transfers == first_transfer + 40);
        pulse_div_sync_at(1);
      end
    join
    check_status(STATUS_ENGINE_READY | STATUS_DIV_REALIGNED, STATUS_ALL, "STATUS after div_sync during a sample burst");
    start_run();
    check_status(STATUS_ENGINE_READY | STATUS_DIV_REALIGNED | STATUS_START_REJECTED, STATUS_ALL,
                 "STATUS after START with the snapshot of a damaged burst");
    clear_status(STATUS_DIV_REALIGNED | STATUS_START_REJECTED);

    // A burst that starts in a run and outlasts the realignment that aborts
    // the run is dropped to its last word, so the snapshot stays invalid
    tx_words[0] = HEADER_SAMPLES;
    tx_words[1] = 16'h0000;
    send_packet(2);
    start_and_check("run ended by div_sync during a burst");
    tx_words[0] = HEADER_SAMPLES | 16'h0200;
    for (int position = 1; position <= 128; position++) begin
      tx_words[position] = 16'(input_random(65536));
    end
    first_transfer = input_transfers;
    fork
      send_packet(129);
      begin
        wait (input_transfers == first_transfer + 40);
        pulse_div_sync_at(1);
      end
    join
    expect_error(ERROR_REALIGNED, 4000, "div_sync during a burst in a run", index);
    check_status(STATUS_ENGINE_READY | STATUS_DIV_REALIGNED | STATUS_SAMPLES_DROPPED, STATUS_ALL,
                 "STATUS after div_sync during a burst in a run");
    clear_status(STATUS_DIV_REALIGNED | STATUS_SAMPLES_DROPPED);

    // The next burst is a new one and completes the snapshot
    tx_words[0] = HEADER_SAMPLES;
    tx_words[1] = 16'h0000;
    send_packet(2);
    check_status(STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID, STATUS_ALL, "STATUS after a burst that follows the dropped one");

    // A disagreeing pulse during a run
    tx_words[0] = HEADER_SAMPLES;
    tx_words[1] = 16'h0000;
    send_packet(2);
    start_and_check("run stopped by div_sync");
    core_wait(5000);
    pulse_div_sync_at(1);
    expect_error(ERROR_REALIGNED, 4000, "div_sync during a run", index);
    check_status(STATUS_ENGINE_READY | STATUS_DIV_REALIGNED, STATUS_ALL, "STATUS after div_sync during a run");
    start_run();
    check_status(STATUS_ENGINE_READY | STATUS_DIV_REALIGNED | STATUS_START_REJECTED, STATUS_ALL,
                 "STATUS after START with the snapshot cleared by div_sync");
    check_port_access("after div_sync during a run");
    clear_status(STATUS_DIV_REALIGNED | STATUS_START_REJECTED);

    // Pulses late in a run of case quick, in the last multiply, the final
    // search and the candidate scan, each at its own phase. The pulsed runs
    // see the head of the snapshot inverted, so anything they leave in the
    // engine would show in the run after them. The pulses are placed at the
    // natural counts 2, 1 and 0, which hold the count at 1, 0 and 3.
    load_config(CASE_QUICK);
    load_samples(CASE_QUICK);
    start_and_check("run that places the late pulses");
    expect_candidates(CASE_QUICK, run_budget(CASE_QUICK), "run that places the late pulses", index);
    run_length = packet_start_cycle[index] - start_take_cycle;
    cut_report_at(CASE_QUICK, 18, 2, "engine reset with REPORT word 18 on the port");

    send_samples(CASE_QUICK, 0, 256, 1'b1);
    foreach (late_leads[position]) begin
      what = $sformatf("div_sync %0d cycles before the end of a run", late_leads[position]);
      if (position > 0) begin
        send_samples(CASE_QUICK, 0, 1, 1'b1);
      end
      start_and_check(what);
      core_wait(run_length - late_leads[position] - (core_cycle - start_take_cycle));
      pulse_div_sync_at(late_counts[position]);
      expect_error(ERROR_REALIGNED, 4000, what, index);
      check_status(STATUS_ENGINE_READY | STATUS_DIV_REALIGNED, STATUS_ALL, $sformatf("STATUS after %s", what));
      clear_status(STATUS_DIV_REALIGNED);
      send_report_command();
      expect_error(ERROR_NO_LIST, 4000, $sformatf("REPORT after %s", what), index);
    end

    load_samples(CASE_QUICK);
    start_and_check("run after the late pulses");
    expect_candidates(CASE_QUICK, run_budget(CASE_QUICK), "run after the late pulses", index);
    cut_report_at(CASE_QUICK, 19, 3, "engine reset with REPORT word 19 on the port");
  endtask

  // ===========================================================================
  // Run: backpressure
  // ===========================================================================

  task automatic random_traffic(input int rounds);
    logic [7:0]  address;
    logic [15:0] value;
    int          count;

    for (int round = 0; round < rounds; round++) begin
      case (input_random(3))
        0: begin
          address = 8'(2 + input_random(7));
          value   = 16'(input_random(65536));
          write_register(address, value);
        end
        1: begin
          address = 8'(16 + input_random(15));
          value   = 16'(input_random(65536));
          write_register(address, value);
        end
        default: begin
          address = (input_random(2) == 0) ? 8'h02 : 8'h10;
          count   = 1 + input_random(address == 8'h02 ? 7 : 15);
          read_registers(address, count);
          for (int position = 0; position < count; position++) begin
            if (read_data[position] !== shadow[8'(int'(address) + position)]) begin
              report_error($sformatf("READ during a run: register 0x%02h reads 0x%04h, expected 0x%04h",
                                     8'(int'(address) + position), read_data[position], shadow[8'(int'(address) + position)]));
            end
          end
        end
      endcase
    end
  endtask

  task automatic test_backpressure();
    int          index;
    int          order [0:3];
    int          run_length;
    int          read_take_edge;
    int          listed;
    logic [15:0] other_prn;

    require_case(CASE_QUICK);
    set_watchdog(150000 + 3 * run_budget(CASE_QUICK));
    power_up();
    input_gap_percent = 30;
    input_gap_limit   = 3;
    ready_mode        = READY_RANDOM;
    ready_percent     = 60;

    // Run with traffic
    load_config(CASE_QUICK);
    load_samples(CASE_QUICK);
    start_and_check("run under back-pressure");
    random_traffic(40);
    expect_candidates(CASE_QUICK, run_budget(CASE_QUICK), "run under back-pressure", index);
    run_length = packet_start_cycle[index] - start_take_cycle;

    // A READ reply and a report waiting at the end of a held packet
    ready_mode = READY_HELD;
    send_report_command();
    io_wait(20);
    fork
      begin
        send_word(HEADER_READ | 16'h0F10);
        send_report_command();
        send_word(HEADER_READ | 16'h0602);
        read_take_edge = packet_take_edge;
      end
      begin
        io_wait(40);
        ready_mode = READY_RANDOM;
      end
    join
    for (int position = 0; position < 4; position++) begin
      next_packet(KIND_ANY, 4000, "packet of the order check", order[position]);
    end
    check_candidates(order[0], CASE_QUICK, "held REPORT");
    if (packet_word(order[1], 0) !== (HEADER_READ | 16'h0F10) || packet_length[order[1]] != 17) begin
      report_error($sformatf("second packet should be the first READ reply, got %s", packet_text(order[1])));
    end
    if (packet_word(order[2], 0) !== (HEADER_READ | 16'h0602) || packet_length[order[2]] != 8) begin
      report_error($sformatf("third packet should be the second READ reply, got %s", packet_text(order[2])));
    end
    check_candidates(order[3], CASE_QUICK, "REPORT that waited behind the READ replies");
    if (read_take_edge < packet_present_edge[order[1]]) begin
      report_error($sformatf("second READ taken at clk_io edge %0d, before the first reply was offered at edge %0d",
                             read_take_edge, packet_present_edge[order[1]]));
    end

    // The held list must not change while the next run scans
    load_config(CASE_QUICK);
    ready_mode = READY_HELD;
    send_report_command();
    io_wait(20);
    other_prn = 16'((int'(case_register(CASE_QUICK, ADDR_PRN)) % 32) + 1);
    write_register(ADDR_PRN, other_prn);
    start_run();
    core_wait(run_length + 10000);
    ready_mode = READY_RANDOM;
    next_packet(KIND_REPORT, 4000, "CANDIDATES packet held during the next run", index);
    check_candidates(index, CASE_QUICK, "CANDIDATES packet held during the next run");
    next_packet(KIND_REPORT, run_budget(CASE_QUICK), "CANDIDATES packet of the run with another PRN", index);
    if (packet_length[index] != REPORT_WORDS || packet_word(index, 0) !== (16'h8000 | other_prn)) begin
      report_error($sformatf("run with PRN %0d: expected a CANDIDATES packet with header 0x%04h, got %s",
                             other_prn, 16'h8000 | other_prn, packet_text(index)));
    end

    // Two runs aborted behind a held REPORT, so the second ERROR report
    // waits for the first
    listed = index;
    ready_mode = READY_HELD;
    send_report_command();
    io_wait(20);
    for (int round = 0; round < 2; round++) begin
      start_run();
      core_wait(2000);
      send_abort();
      core_wait(400);
    end
    ready_mode = READY_RANDOM;
    next_packet(KIND_REPORT, 4000, "REPORT held over two aborted runs", index);
    for (int position = 0; position < REPORT_WORDS; position++) begin
      if (packet_length[index] != REPORT_WORDS || packet_word(index, position) !== packet_word(listed, position)) begin
        report_error($sformatf("REPORT held over two aborted runs: got %s", packet_text(index)));
        break;
      end
    end
    expect_error(ERROR_ABORTED, 4000, "first ABORT behind a held REPORT", index);
    expect_error(ERROR_ABORTED, 4000, "second ABORT behind a held REPORT", index);
    check_status(STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID, STATUS_ALL, "STATUS after the aborted runs");

    ready_mode        = READY_ALWAYS;
    input_gap_percent = 0;
  endtask

  // ===========================================================================
  // Run: malformed
  // ===========================================================================

  task automatic expect_malformed(input string what);
    check_status(STATUS_MALFORMED, STATUS_MALFORMED, what);
    clear_status(STATUS_MALFORMED);
    check_status(16'h0000, STATUS_MALFORMED, {what, ", after clearing"});
  endtask

  task automatic test_malformed();
    int          index;
    int          span_first;
    int          span_last;
    logic [15:0] value;

    require_case(CASE_QUICK);
    set_watchdog(150000 + 2 * run_budget(CASE_QUICK));
    power_up();

    // Unknown types, with a WRITE of PRN hidden inside
    for (int kind = 0; kind < 16; kind++) begin
      if (kind >= 1 && kind <= 6) begin
        continue;
      end
      tx_words[0] = 16'(kind << 12) | 16'h0123;
      tx_words[1] = HEADER_WRITE | {8'h00, ADDR_PRN};
      tx_words[2] = 16'h0009;
      tx_words[3] = HEADER_START;
      send_packet(4);
      expect_malformed($sformatf("unknown type 0x%0h", kind));
    end
    send_word(16'hF000);
    expect_malformed("unknown type, header only");
    check_register(ADDR_PRN, 16'h0001, 16'hFFFF, "PRN after unknown packets");

    // Header only
    send_word(HEADER_WRITE | {8'h00, ADDR_PRN});
    expect_malformed("WRITE with a header only");
    check_register(ADDR_PRN, 16'h0001, 16'hFFFF, "PRN after a WRITE with a header only");
    send_word(HEADER_SAMPLES);
    expect_malformed("SAMPLES with a header only");
    check_status(16'h0000, STATUS_SNAPSHOT_VALID, "snapshot_valid after SAMPLES with a header only");

    // Extra words
    tx_words[0] = HEADER_READ | {8'h00, ADDR_PRN};
    tx_words[1] = HEADER_WRITE | {8'h00, ADDR_PRN};
    tx_words[2] = 16'h0009;
    send_packet(3);
    next_packet(KIND_REPLY, REPLY_TIMEOUT, "READ reply with extra words", index);
    if (packet_length[index] != 2 || packet_word(index, 0) !== (HEADER_READ | {8'h00, ADDR_PRN}) || packet_word(index, 1) !== 16'h0001) begin
      report_error($sformatf("READ with extra words: got %s", packet_text(index)));
    end
    expect_malformed("READ with extra words");
    check_register(ADDR_PRN, 16'h0001, 16'hFFFF, "PRN after a READ with extra words");

    tx_words[0] = HEADER_START;
    tx_words[1] = 16'h1234;
    send_packet(2);
    check_status(STATUS_START_REJECTED, STATUS_START_REJECTED | STATUS_BUSY, "START with extra words and no snapshot");
    clear_status(STATUS_START_REJECTED);
    expect_malformed("START with extra words");

    tx_words[0] = HEADER_REPORT;
    tx_words[1] = 16'h0000;
    send_packet(2);
    expect_error(ERROR_NO_LIST, 4000, "REPORT with extra words and no list", index);
    expect_malformed("REPORT with extra words");

    tx_words[0] = HEADER_ABORT;
    tx_words[1] = 16'hFFFF;
    send_packet(2);
    expect_quiet(400, "ABORT with extra words and no run");
    expect_malformed("ABORT with extra words");

    // In order, back to back
    tx_words[0] = HEADER_WRITE | {8'h00, ADDR_PRN};
    tx_words[1] = 16'h0011;
    send_packet(2);
    read_register(ADDR_PRN, value);
    if (value !== 16'h0011) begin
      report_error($sformatf("READ right after WRITE gives PRN 0x%04h, expected 0x0011", value));
    end
    shadow[ADDR_PRN] = 16'h0011;
    check_status(STATUS_ENGINE_READY, STATUS_ALL, "STATUS after the malformed packets");

    // Commands during a run, which keeps its own configuration and snapshot
    load_config(CASE_QUICK);
    load_samples(CASE_QUICK);
    start_and_check("run with traffic");
    tx_words[0] = HEADER_SAMPLES;
    for (int position = 1; position <= 64; position++) begin
      tx_words[position] = 16'(input_random(65536));
    end
    send_packet(65);
    check_status(STATUS_SAMPLES_DROPPED | STATUS_BUSY, STATUS_SAMPLES_DROPPED | STATUS_BUSY, "SAMPLES during a run");
    clear_status(STATUS_SAMPLES_DROPPED);
    check_status(STATUS_BUSY, STATUS_SAMPLES_DROPPED | STATUS_BUSY, "samples_dropped after clearing");

    start_run();
    check_status(STATUS_START_REJECTED | STATUS_BUSY, STATUS_START_REJECTED | STATUS_BUSY, "START during a run");
    clear_status(STATUS_START_REJECTED);

    write_register(ADDR_PRN, 16'h001F);
    write_register(ADDR_GRID, 16'h0033);
    write_register(8'h12, 16'h8001);
    check_config_registers("WRITE during a run");
    check_status(STATUS_BUSY, STATUS_BUSY, "STATUS after WRITE during a run");

    // The whole snapshot inverted in a burst that spans the end of the run.
    // Every word must be dropped, so the next run still sees the case's own.
    core_wait(SPAN_LEAD_CYCLES - (core_cycle - start_take_cycle));
    send_samples(CASE_QUICK, 0, SAMPLE_WORDS, 1'b1);
    span_first = packet_take_cycle;
    span_last  = core_cycle;
    expect_candidates(CASE_QUICK, run_budget(CASE_QUICK), "run with traffic", index);
    if (span_first > packet_start_cycle[index] || span_last < packet_start_cycle[index] + 1000) begin
      report_error($sformatf("burst from cycle %0d to %0d does not span the end of the run, report at %0d",
                             span_first, span_last, packet_start_cycle[index]));
    end
    note($sformatf("burst from cycle %0d to %0d, report of the run at %0d", span_first, span_last, packet_start_cycle[index]));
    check_status(STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID | STATUS_LIST_VALID | STATUS_SAMPLES_DROPPED, STATUS_ALL,
                 "STATUS after a burst across the end of the run");
    clear_status(STATUS_SAMPLES_DROPPED);

    send_report_command();
    expect_candidates(CASE_QUICK, 4000, "REPORT with a valid list", index);
    check_status(STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID | STATUS_LIST_VALID, STATUS_ALL, "STATUS after the run with traffic");
    cut_report_at(CASE_QUICK, 20, 0, "engine reset with REPORT word 20 on the port");

    // One true word makes the snapshot valid again. The rest must still be
    // the case's own after the dropped burst.
    load_config(CASE_QUICK);
    send_samples(CASE_QUICK, 0, 1, 1'b0);
    start_and_check("run after the burst across the end of a run");
    expect_candidates(CASE_QUICK, run_budget(CASE_QUICK), "run after the burst across the end of a run", index);
    cut_report(CASE_QUICK, 22, 1'b1, 1'b1, "engine reset with REPORT word 22 on the port");
  endtask

  // ===========================================================================
  // Run: registers
  // ===========================================================================

  task automatic test_registers();
    logic [15:0] expected;
    logic [15:0] pattern;

    set_watchdog(120000);
    power_up();

    // Reset values and unmapped addresses
    for (int block = 0; block < 16; block++) begin
      read_registers(8'(16 * block), 16);
      for (int position = 0; position < 16; position++) begin
        logic [7:0] address;
        address = 8'(16 * block + position);
        if (address == ADDR_ID) begin
          expected = ID_VALUE;
        end else if (address == ADDR_STATUS) begin
          expected = STATUS_ENGINE_READY;
        end else begin
          expected = register_default(address);
        end
        if (read_data[position] !== expected) begin
          report_error($sformatf("register 0x%02h reads 0x%04h after reset, expected 0x%04h",
                                 address, read_data[position], expected));
        end
      end
    end

    // Read and write with three patterns
    for (int round = 0; round < 3; round++) begin
      pattern = (round == 0) ? 16'hFFFF : (round == 1) ? 16'h5AA5 : 16'h0000;
      for (int position = 0; position < 7; position++) begin
        tx_words[position + 1] = pattern ^ 16'(position);
      end
      write_registers(8'h02, 7);
      for (int position = 0; position < 15; position++) begin
        tx_words[position + 1] = pattern ^ 16'(position << 4);
      end
      write_registers(8'h10, 15);
      check_config_registers($sformatf("read and write with pattern 0x%04h", pattern));
    end

    // Read-only and unmapped addresses ignore writes
    for (int address = 0; address < 256; address++) begin
      if (register_mask(address[7:0]) == 16'h0000 && address != int'(ADDR_STATUS)) begin
        write_register(address[7:0], 16'hFFFF);
      end
    end
    for (int block = 0; block < 16; block++) begin
      read_registers(8'(16 * block), 16);
      for (int position = 0; position < 16; position++) begin
        logic [7:0] address;
        address = 8'(16 * block + position);
        if (address == ADDR_ID) begin
          expected = ID_VALUE;
        end else if (address == ADDR_STATUS) begin
          expected = STATUS_ENGINE_READY;
        end else begin
          expected = shadow[address];
        end
        if (read_data[position] !== expected) begin
          report_error($sformatf("register 0x%02h reads 0x%04h after writes to read-only and unmapped addresses, expected 0x%04h",
                                 address, read_data[position], expected));
        end
      end
    end

    // STATUS read-only bits and W1C flags
    clear_status(16'h00FF);
    check_status(STATUS_ENGINE_READY, STATUS_ALL, "STATUS after writing its read-only bits");
    start_run();
    set_malformed();
    check_status(STATUS_ENGINE_READY | STATUS_START_REJECTED | STATUS_MALFORMED, STATUS_ALL,
                 "STATUS after START without a snapshot and a malformed packet");
    clear_status(16'h0000);
    check_status(STATUS_ENGINE_READY | STATUS_START_REJECTED | STATUS_MALFORMED, STATUS_ALL, "STATUS after writing zero");
    clear_status(STATUS_START_REJECTED);
    check_status(STATUS_ENGINE_READY | STATUS_MALFORMED, STATUS_ALL, "STATUS after clearing start_rejected");
    clear_status(STATUS_MALFORMED);
    check_status(STATUS_ENGINE_READY, STATUS_ALL, "STATUS after clearing malformed");

    // Commands with nothing to act on
    begin
      int index;
      send_report_command();
      expect_error(ERROR_NO_LIST, 4000, "REPORT with no list", index);
      send_abort();
      expect_quiet(400, "ABORT with no run");
    end
    check_counters_clear("counters after power-up");
    check_status(STATUS_ENGINE_READY, STATUS_ALL, "STATUS at the end");
  endtask

  // ===========================================================================
  // Run: grid
  // ===========================================================================

  task automatic compare_counters(input int expected [0:3], input string what);
    int value [0:3];

    read_counters(value[0], value[1], value[2], value[3]);
    for (int position = 0; position < 4; position++) begin
      if (value[position] != expected[position]) begin
        report_error($sformatf("%s: counter %0d reads %0d, held value %0d", what, position, value[position], expected[position]));
      end
    end
  endtask

  task automatic test_grid();
    int index;
    int measured;
    int counters [0:3];
    int restarted [0:3];
    int elapsed;
    int span;

    require_case(CASE_GRID);
    set_watchdog(80000 + run_budget(CASE_GRID));
    power_up();
    load_config(CASE_GRID);
    load_samples(CASE_GRID);
    start_and_check("grid");
    expect_candidates(CASE_GRID, run_budget(CASE_GRID), "grid", index);
    measured = packet_start_cycle[index] - start_take_cycle;
    check_run_counters(CASE_GRID, measured, "grid", counters[0], counters[1], counters[2], counters[3]);

    // Held after the run and over a REPORT
    core_wait(3000);
    send_report_command();
    expect_candidates(CASE_GRID, 4000, "REPORT of the grid", index);
    compare_counters(counters, "counters after REPORT");

    // Restarted by the next START
    start_run();
    read_counters(restarted[0], restarted[1], restarted[2], restarted[3]);
    elapsed = core_cycle - start_take_cycle;
    if (restarted[0] > elapsed || restarted[1] != 0 || restarted[2] != 0 || restarted[3] != 0) begin
      report_error($sformatf("counters %0d cycles after START: run %0d, transform %0d, hypothesis %0d, hypotheses %0d, expected a restart",
                             elapsed, restarted[0], restarted[1], restarted[2], restarted[3]));
    end

    // Stopped by ABORT after the code transform and held afterwards
    core_wait(12000 - (core_cycle - start_take_cycle));
    send_abort();
    span = packet_take_cycle - start_take_cycle;
    expect_error(ERROR_ABORTED, 4000, "ABORT of the second grid run", index);
    read_counters(restarted[0], restarted[1], restarted[2], restarted[3]);
    if (restarted[0] < span - COMMAND_SKEW_CYCLES || restarted[0] > span + COMMAND_SKEW_CYCLES) begin
      report_error($sformatf("run_cycles %0d after an ABORT taken %0d cycles after START", restarted[0], span));
    end
    if (restarted[1] != counters[1] || restarted[2] != 0 || restarted[3] != 0) begin
      report_error($sformatf("after ABORT: transform %0d, hypothesis %0d, hypotheses %0d, expected %0d, 0 and 0",
                             restarted[1], restarted[2], restarted[3], counters[1]));
    end
    core_wait(2000);
    compare_counters(restarted, "counters after the aborted run");
  endtask

  // ===========================================================================
  // Run: reset_min
  // ===========================================================================

  // Both resets for exactly RESET_CYCLES from the start state of the
  // simulator, with div_sync sampled at the earliest edge allowed
  task automatic power_up_minimum();
    realtime     release_time;
    logic [15:0] value;
    int          index;

    reset_shadow();
    idle_input();
    rst_core_n   = 1'b0;
    rst_io_n     = 1'b0;
    release_time = $realtime + RESET_CYCLES * period_ns;
    core_wait(DIV_SYNC_AFTER_RESET - 1);
    pulse_div_sync();
    #(release_time - $realtime);
    release_resets();

    // The ports are judged in full from the third edge after the release
    power_up_watch = 1'b1;
    fork
      read_register(ADDR_ID, value);
      begin
        wait (io_edges == release_edge + PORT_RELEASE_EDGES - 1);
        monitor_on     = 1'b1;
        power_up_watch = 1'b0;
      end
    join
    check_first_access("READ of ID after a power-up reset of the minimum length");
    check_first_reply("READ of ID after a power-up reset of the minimum length");
    if (value !== ID_VALUE) begin
      report_error($sformatf("ID reads 0x%04h after a power-up reset of the minimum length", value));
    end
    check_status(STATUS_ENGINE_READY, STATUS_ALL, "STATUS after a power-up reset of the minimum length");
    check_config_registers("registers after a power-up reset of the minimum length");
    check_counters_clear("counters after a power-up reset of the minimum length");
    send_report_command();
    expect_error(ERROR_NO_LIST, 4000, "REPORT after a power-up reset of the minimum length", index);
    send_abort();
    expect_quiet(400, "ABORT after a power-up reset of the minimum length");
  endtask

  // Both resets of the minimum length, div_sync sampled `pulse_edge` edges
  // after the earliest edge allowed, so the count is loaded from each phase
  task automatic realign_in_minimum_reset(input int pulse_edge);
    realtime release_time;
    string   what;

    what = $sformatf("both resets of the minimum length with div_sync at edge %0d", DIV_SYNC_AFTER_RESET + 1 + pulse_edge);
    prepare_reset_state();
    io_step();
    #(0.05 * period_ns);
    release_time = $realtime + RESET_CYCLES * period_ns;
    rst_core_n   = 1'b0;
    rst_io_n     = 1'b0;
    core_wait(DIV_SYNC_AFTER_RESET - 1 + pulse_edge);
    pulse_div_sync();
    #(release_time - $realtime);
    release_resets();
    reset_shadow();
    check_after_reset(1'b1, 1'b1, pulse_edge % 2 == 1, 1'b1, what);
    check_port_access(what);
  endtask

  // Puts back what a reset took: the case's registers after a port reset,
  // and snapshot_valid after an engine reset, since the memories keep it
  task automatic restore_case(input bit port, input bit engine, input int case_index);
    if (port) begin
      load_config(case_index);
    end
    if (engine) begin
      send_samples(case_index, 0, 1, 1'b0);
    end
  endtask

  // START taken by the port, then a reset `offset` cycles after that edge.
  // The wait before it lets a sample word finish, so START does not wait
  // in the parser and always reaches the engine.
  task automatic reset_after_start(input bit port, input bit engine, input int offset, input string what);
    io_wait(8);
    send_word(HEADER_START);
    start_take_cycle = packet_take_cycle;
    core_wait(offset);
    #(0.25 * period_ns);
    reset_pulse(port, engine, RESET_CYCLES, what);
    input_abandon = 1'b0;
  endtask

  // Each output packet since `first` that no check has taken must be the
  // one-word ERROR `code`. Returns their number and the last of them.
  task automatic take_errors(input int first, input logic [15:0] code, input string what, output int count, output int last_index);
    count      = 0;
    last_index = -1;
    for (int index = first; index < packet_count; index++) begin
      if (!packet_used[index]) begin
        packet_used[index] = 1'b1;
        if (packet_abandoned[index] || packet_length[index] != 1 || packet_word(index, 0) !== code) begin
          report_error($sformatf("%s: unexpected %s", what, packet_text(index)));
        end else begin
          count++;
          last_index = index;
        end
      end
    end
  endtask

  // ABORT taken during a run, then a reset `offset` cycles after that edge.
  // The sweep crosses the command pulse, the 16 abort cycles and the
  // hand-over of the ERROR report to the port side. Under the port reset the
  // outcome is 0 when the ERROR word was neither taken nor offered before
  // the fabric asserted the reset, 1 when it was offered and not taken, and
  // 2 when it was taken.
  task automatic reset_after_abort(input bit port, input bit engine, input int offset, output int outcome);
    string       what;
    logic [15:0] status;
    logic [15:0] expected;
    int          first;
    int          count;
    int          index;

    what = $sformatf("%s %0d cycles after an ABORT", reset_name(port, engine), offset);
    start_run();
    core_wait(100);
    first = packet_count;
    send_abort();
    core_wait(offset);
    #(0.25 * period_ns);
    reset_pulse(port, engine, RESET_CYCLES, what);
    input_abandon = 1'b0;
    read_register(ADDR_STATUS, status);
    check_first_access(what);
    expected = engine ? STATUS_ENGINE_READY : STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID;
    if (status !== expected) begin
      report_error($sformatf("%s: STATUS 0x%04h, expected 0x%04h", what, status, expected));
    end
    core_wait(200);

    outcome = port && port_reset_offered ? 1 : 0;
    for (int position = first; position < packet_count; position++) begin
      if (!packet_used[position] && packet_first[position] < port_assert_log) begin
        outcome = 2;
      end
    end
    take_errors(first, ERROR_ABORTED, what, count, index);

    // Port reset alone: the abort goes on, and an ERROR word that the fabric
    // had not taken before the assertion is sent once after the reset. The
    // engine reset lets out only a report already offered before it reached
    // the port.
    if (port && !engine && outcome == 2) begin
      if (count != 1) begin
        report_error($sformatf("%s: %0d ERROR 0x%04h packets, expected only the one taken before the reset", what, count,
                               ERROR_ABORTED));
      end
    end else if (port && !engine) begin
      if (count == 0 && outcome == 1) begin
        report_error($sformatf("%s: ERROR 0x%04h lost, it was offered under the port reset and not sent after it (interface specification, section 6.1)",
                               what, ERROR_ABORTED));
      end else if (count != 1) begin
        report_error($sformatf("%s: %0d ERROR 0x%04h packets, expected one after the reset", what, count, ERROR_ABORTED));
      end else if (packet_present_edge[index] <= port_release_edge
                   || packet_present_edge[index] > port_release_edge + FIRST_ACCESS_EDGES) begin
        report_error($sformatf("%s: ERROR offered at clk_io edge %0d, the reset ended after edge %0d, limit %0d edges",
                               what, packet_present_edge[index], port_release_edge, FIRST_ACCESS_EDGES));
      end
    end else if (count > 1) begin
      report_error($sformatf("%s: %0d ERROR 0x%04h packets", what, count, ERROR_ABORTED));
    end else if (count == 1 && port && packet_start_cycle[index] > port_assert_cycle) begin
      report_error($sformatf("%s: ERROR taken after the port reset was asserted", what));
    end else if (count == 1 && packet_present_edge[index] >= engine_assert_edge + RESET_SEEN_EDGES) begin
      report_error($sformatf("%s: ERROR offered at clk_io edge %0d, after the engine reset had reached the port", what,
                             packet_present_edge[index]));
    end
    restore_case(port, engine, CASE_QUICK);
  endtask

  task automatic test_reset_min();
    int          index;
    int          measured;
    int          counters [0:3];
    int          kind;
    int          place;
    int          delay;
    bit          port;
    bit          engine;
    logic [15:0] status;
    string       what;
    int          cut_words [11] = '{4, 5, 6, 7, 8, 9, 10, 11, 13, 14, 15};
    int          outcome;
    int          last_outcome;
    int          seen;
    string       letters;
    string       outcomes;

    require_case(CASE_QUICK);
    set_watchdog(300000 + 11 * run_budget(CASE_QUICK));
    power_up_minimum();

    // Realignment inside both resets of the minimum length
    for (int pulse_edge = 0; pulse_edge < 4; pulse_edge++) begin
      realign_in_minimum_reset(pulse_edge);
    end

    load_config(CASE_QUICK);
    load_samples(CASE_QUICK);

    // Resets of each kind at random points of a sample burst, a READ reply
    // or a WRITE, from the seed. Each sweep is called from one place only,
    // because every copy of a wait adds to the simulator's work per cycle.
    for (int round = 0; round < 12; round++) begin
      kind   = input_random(3);
      port   = kind != 1;
      engine = kind != 0;
      delay  = input_random(32);
      place  = input_random(3);
      if (place == 1) begin
        sweep_reply_word(port, engine, delay);
      end else if (place == 2 && !port) begin
        sweep_write_word(input_random(17), delay % 4, round);
      end else begin
        sweep_sample_handoff(port, engine, delay, CASE_QUICK);
      end
    end
    load_config(CASE_QUICK);
    send_samples(CASE_QUICK, 0, 1, 1'b0);

    // ABORT crossing and the ERROR report hand-over, both resets over the
    // first 12 cycles only. Under the port reset alone the outcomes may only
    // follow each other in order, and the sweep must see an ERROR word
    // offered while the fabric held the reset.
    letters      = "WRT";
    outcomes     = "";
    last_outcome = 0;
    seen         = 0;
    for (int step = 0; step < ABORT_PORT_STEPS + 36; step++) begin
      port   = step < ABORT_PORT_STEPS || step >= ABORT_PORT_STEPS + 24;
      engine = step >= ABORT_PORT_STEPS;
      delay  = step < ABORT_PORT_STEPS ? step : (step - ABORT_PORT_STEPS) % 24;
      reset_after_abort(port, engine, delay, outcome);
      if (!engine) begin
        outcomes = {outcomes, string'(letters[outcome])};
        seen |= 1 << outcome;
        if (outcome < last_outcome) begin
          report_error($sformatf("port reset %0d cycles after an ABORT: outcome %s after %s", delay,
                                 string'(letters[outcome]), string'(letters[last_outcome])));
        end
        last_outcome = outcome;
      end
    end
    if ((seen & ABORT_PORT_OUTCOMES) != ABORT_PORT_OUTCOMES || outcomes[0] != letters[0]) begin
      report_error($sformatf("ABORT sweep of the port reset does not span the ERROR hand-over: %s", outcomes));
    end
    note($sformatf("ERROR hand-over under the port reset from 0 to %0d cycles after ABORT: %s", ABORT_PORT_STEPS - 1,
                   outcomes));

    // START crossing to the engine, first under the engine reset and both
    // resets, where the run stops or never starts and nothing is sent, then
    // under the port reset. There the run goes on with its own copy of the
    // configuration and its report must match the case, and each list is
    // then cut by an engine reset at a report word of its own.
    for (int step = 0; step < 27; step++) begin
      port   = step >= 16 || step % 2 == 1;
      engine = step < 16;
      delay  = step < 16 ? step / 2 : step - 16;
      what   = $sformatf("%s %0d cycles after a START", reset_name(port, engine), delay);
      reset_after_start(port, engine, delay, what);
      read_register(ADDR_STATUS, status);
      check_first_access(what);
      if (port) begin
        check_config_registers(what);
      end

      if (engine) begin
        if (status !== STATUS_ENGINE_READY) begin
          report_error($sformatf("%s: STATUS 0x%04h, expected 0x%04h", what, status, STATUS_ENGINE_READY));
        end
        check_counters_clear(what);
        expect_quiet(100, what);
      end else begin
        // A START taken by the port always reaches the engine
        if (status !== (STATUS_BUSY | STATUS_ENGINE_READY | STATUS_SNAPSHOT_VALID)) begin
          report_error($sformatf("%s: STATUS 0x%04h, expected the run to go on", what, status));
        end
        expect_candidates(CASE_QUICK, run_budget(CASE_QUICK), what, index);
        measured = packet_start_cycle[index] - start_take_cycle;
        check_run_counters(CASE_QUICK, measured, what, counters[0], counters[1], counters[2], counters[3]);
        cut_report_at(CASE_QUICK, cut_words[delay], delay % 4,
                      $sformatf("engine reset with REPORT word %0d on the port", cut_words[delay]));
      end
      restore_case(port, 1'b1, CASE_QUICK);
    end
    expect_quiet(400, "after the resets of minimum length");
  endtask

  // Sweep runs are compiled in only for make bench-sweeps. Every copy of a
  // wait adds to the simulator's work per cycle, so leaving them out keeps
  // the runs of sign-off as fast as before.
`ifdef BENCH_SWEEPS
`include "sweep_runs.svh"
`endif

  // ===========================================================================
  // Main
  // ===========================================================================

  task automatic finish_bench();
    io_wait(64);
    if (open_length > 0) begin
      report_error($sformatf("output packet with header 0x%04h left open after %0d words", open_header, open_length));
    end
    for (int index = 0; index < packet_count; index++) begin
      if (!packet_used[index]) begin
        report_error($sformatf("unexpected %s", packet_text(index)));
      end
    end
    note($sformatf("run %s done, %0d input and %0d output words, %0d error(s)",
                   test_name, input_transfers, output_transfers, error_count));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      input_seed  = input_seed ^ seed;
      output_seed = output_seed ^ (seed * 7919);
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 11.111;
    end
    drive_delay = 0.2 * period_ns;
    for (int kind = 0; kind < 4; kind++) begin
      packet_cursor[kind] = 0;
    end
    for (int index = 0; index < CASES; index++) begin
      case_read[index]   = 1'b0;
      case_loaded[index] = 1'b0;
    end
    reset_shadow();

    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
    join_none

    note($sformatf("run %s, clk_core period %0.3f ns", test_name, period_ns));
    if (test_name == "workload") begin
      selected_run = RUN_WORKLOAD;
    end else if (test_name == "satellites") begin
      selected_run = RUN_SATELLITES;
    end else if (test_name == "abort") begin
      selected_run = RUN_ABORT;
    end else if (test_name == "reset_io") begin
      selected_run = RUN_RESET_IO;
    end else if (test_name == "reset_core") begin
      selected_run = RUN_RESET_CORE;
    end else if (test_name == "reset_both") begin
      selected_run = RUN_RESET_BOTH;
    end else if (test_name == "divsync") begin
      selected_run = RUN_DIVSYNC;
    end else if (test_name == "backpressure") begin
      selected_run = RUN_BACKPRESSURE;
    end else if (test_name == "malformed") begin
      selected_run = RUN_MALFORMED;
    end else if (test_name == "registers") begin
      selected_run = RUN_REGISTERS;
    end else if (test_name == "grid") begin
      selected_run = RUN_GRID;
    end else if (test_name == "reset_min") begin
      selected_run = RUN_RESET_MIN;
`ifdef BENCH_SWEEPS
    end else if (sweep_run(test_name) != RUN_NONE) begin
      selected_run = sweep_run(test_name);
`endif
    end else begin
      fail_now({"unknown run ", test_name});
    end
  end

  // Each run has its own process, which keeps the generated code of each
  // one small enough to compile quickly.
  always begin
    wait (selected_run == RUN_WORKLOAD);
    test_workload();
    finish_bench();
  end

  always begin
    wait (selected_run == RUN_SATELLITES);
    test_satellites();
    finish_bench();
  end

  always begin
    wait (selected_run == RUN_ABORT);
    test_abort();
    finish_bench();
  end

  always begin
    wait (selected_run == RUN_RESET_IO);
    test_reset_io();
    finish_bench();
  end

  always begin
    wait (selected_run == RUN_RESET_CORE);
    test_reset_core();
    finish_bench();
  end

  always begin
    wait (selected_run == RUN_RESET_BOTH);
    test_reset_both();
    finish_bench();
  end

  always begin
    wait (selected_run == RUN_DIVSYNC);
    test_divsync();
    finish_bench();
  end

  always begin
    wait (selected_run == RUN_BACKPRESSURE);
    test_backpressure();
    finish_bench();
  end

  always begin
    wait (selected_run == RUN_MALFORMED);
    test_malformed();
    finish_bench();
  end

  always begin
    wait (selected_run == RUN_REGISTERS);
    test_registers();
    finish_bench();
  end

  always begin
    wait (selected_run == RUN_GRID);
    test_grid();
    finish_bench();
  end

  always begin
    wait (selected_run == RUN_RESET_MIN);
    test_reset_min();
    finish_bench();
  end

endmodule
