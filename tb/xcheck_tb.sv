// =============================================================================
// xcheck_tb.sv
// Four-state power-up of the RTL or a netlist
// =============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam bit CHECK_SCAN_OUT = 1'b1;
  localparam int WATCHDOG_NS    = 50000;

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
    .scan_clk   (1'b0),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  `include "start_checks.svh"

  // ===========================================================================
  // Run
  // ===========================================================================

  // +no_div_sync leaves out the div_sync pulse, so the dividers never leave
  // their unknown start and the run must fail
  initial begin
    power_up(!$test$plusargs("no_div_sync"));
    check_clean_start();
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    report_error($sformatf("watchdog: the run passed %0d ns", WATCHDOG_NS));
    finish_run();
  end

endmodule
