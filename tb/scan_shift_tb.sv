// =============================================================================
// scan_shift_tb.sv
// Scan shift of a layout netlist, then a clean start
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam bit  CHECK_SCAN_OUT = 1'b0;
  localparam int  CHAINS         = 8;
  localparam int  MAX_LENGTH     = 4096;
  localparam int  EXTRA_EDGES    = 200;
  localparam real SCAN_PERIOD    = 40.0;
  localparam real SCAN_SETTLE    = 5.0;
  localparam int  SHOWN_ERRORS   = 3;
  localparam int  WATCHDOG_NS    = 500000;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk_core   = 1'b0;
  logic        div_sync   = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_io_n   = 1'b1;
  logic        in_valid   = 1'b0;
  logic [15:0] in_data    = 16'h0000;
  logic        in_last    = 1'b0;
  logic        out_ready  = 1'b1;
  logic        scan_clk   = 1'b0;
  logic        scan_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = 8'h00;
  wire         in_ready;
  wire         out_valid;
  wire  [15:0] out_data;
  wire         out_last;
  wire  [7:0]  scan_out;

  psyllid_acq dut (
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_last    (in_last),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (out_last),
    .rst_core_n (rst_core_n),
    .rst_io_n   (rst_io_n),
    .clk_core   (clk_core),
    .div_sync   (div_sync),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  `include "start_checks.svh"

  // ===========================================================================
  // Chains
  // ===========================================================================

  int   chain_length   [CHAINS];
  int   chain_inverted [CHAINS];
  logic shifted_bits   [CHAINS][MAX_LENGTH + EXTRA_EDGES];

  task automatic read_chains();
    string netlist = "";
    void'($value$plusargs("netlist=%s", netlist));
    note($sformatf("netlist %s", netlist));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain])
          || !$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), chain_inverted[chain])) begin
        report_error($sformatf("no +chain_length_%0d or +chain_inverted_%0d", chain, chain));
        finish_run();
      end
      if (chain_length[chain] < 1 || chain_length[chain] > MAX_LENGTH) begin
        report_error($sformatf("chain %0d length %0d is out of range", chain, chain_length[chain]));
        finish_run();
      end
    end
  endtask

  // ===========================================================================
  // Shift
  // ===========================================================================

  // Every chain gets its own xorshift sequence. scan_in changes and scan_out
  // is read 5 ns after each scan_clk falling edge.
  task automatic shift_patterns();
    logic [31:0] state   [CHAINS];
    int          checked [CHAINS];
    int          wrong   [CHAINS];
    int          longest = 0;
    int          edges;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain]   = 32'h1357_9BDF ^ (32'h9E37_79B9 * (chain + 1));
      checked[chain] = 0;
      wrong[chain]   = 0;
      longest        = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
    edges = longest + EXTRA_EDGES;

    scan_mode = 1'b1;
    scan_en   = 1'b1;
    #(SCAN_SETTLE);

    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][31];
        shifted_bits[chain][edge_index] = state[chain][31];
      end

      #(SCAN_PERIOD / 2.0 - SCAN_SETTLE);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(SCAN_SETTLE);

      // After rising edge e the last flop of a chain of length L holds the
      // bit shifted in at edge e - L + 1
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   first_edge;
        logic expected;

        first_edge = edge_index - chain_length[chain] + 1;
        if (first_edge >= 0) begin
          expected = shifted_bits[chain][first_edge] ^ chain_inverted[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= SHOWN_ERRORS) begin
              report_error($sformatf("chain %0d: scan_out is %b after shift edge %0d, expected %b",
                                     chain, scan_out[chain], edge_index + 1, expected));
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      note($sformatf("chain %0d: %0d flops%s, %0d bits checked, %0d wrong",
                     chain, chain_length[chain], chain_inverted[chain] ? " inverted" : "",
                     checked[chain], wrong[chain]));
      if (wrong[chain] > SHOWN_ERRORS) begin
        report_error($sformatf("chain %0d: %0d of %0d bits wrong", chain, wrong[chain], checked[chain]));
      end
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    read_chains();
    shift_patterns();

    // Shift mode ends with both clocks still and both resets asserted, and
    // the power-up sequence follows. The outputs are judged once that reset
    // has reached them, because the divider flops are on no chain and the
    // divided clocks are unknown here until div_sync loads them.
    scan_en    = 1'b0;
    rst_core_n = 1'b0;
    rst_io_n   = 1'b0;
    #(SCAN_PERIOD);
    scan_mode  = 1'b0;
    #(SCAN_PERIOD);
    note("shift mode ended");

    power_up(1'b1);
    check_clean_start();
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    report_error($sformatf("watchdog: the run passed %0d ns", WATCHDOG_NS));
    finish_run();
  end

endmodule
