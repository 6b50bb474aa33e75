// =============================================================================
// clock_reset_unit.sv
// Dividers, phase copy, clock muxes, reset synchronizers
// =============================================================================

module clock_reset_unit (
  input  logic       clk_core,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       div_sync,
  input  logic       rst_core_n,
  input  logic       rst_io_n,

  output logic       clk_root,
  output logic       clk_mem,
  output logic       clk_io,
  output logic       core_rst,
  output logic       core_rst_early,
  output logic       io_rst,
  output logic [1:0] core_phase,
  output logic       div_realign
);

  logic       mem_div_q;
  logic       io_div_q;
  logic [1:0] phase_q;
  logic [1:0] phase_next;
  logic [1:0] hold_q;
  logic [1:0] hold_next;
  logic [1:0] phase_natural;
  logic [1:0] phase_error;
  logic       holding;
  logic       load_allowed;
  logic       mem_divided;
  logic       io_divided;
  logic       core_rst_sync;
  logic       io_rst_sync;
  logic       io_rst_at_root;
  logic       realign_q;

  // Core clock multiplexer at the root
  clock_mux u_core_mux (
    .clk_func    (clk_core),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (clk_root)
  );

  // Reset synchronizers
  synchronizer u_core_sync (
    .clk      (clk_root),
    .data_in  (~rst_core_n),
    .data_out (core_rst_sync)
  );

  synchronizer u_io_root_sync (
    .clk      (clk_root),
    .data_in  (~rst_io_n),
    .data_out (io_rst_at_root)
  );

  synchronizer u_io_sync (
    .clk      (clk_io),
    .data_in  (~rst_io_n),
    .data_out (io_rst_sync)
  );

  // Divider next state
  // A load is allowed only while both resets are in effect. Outside reset a
  // disagreeing pulse holds the count instead, so divided periods only grow.
  assign load_allowed  = core_rst_sync & io_rst_at_root;
  assign holding       = hold_q != 2'd0;
  assign phase_natural = holding ? phase_q : phase_q + 2'd1;
  assign phase_error   = phase_natural - 2'd3;

  always_comb begin
    phase_next = phase_natural;
    hold_next  = holding ? hold_q - 2'd1 : 2'd0;
    if (div_sync && load_allowed) begin
      phase_next = 2'd3;
      hold_next  = 2'd0;
    end else if (div_sync && phase_error == 2'd0) begin
      hold_next  = 2'd0;
    end else if (div_sync) begin
      phase_next = phase_q;
      hold_next  = phase_error - 2'd1;
    end
  end

  // Phase copy; no reset, loaded by div_sync
  always_ff @(posedge clk_root) begin
    phase_q <= phase_next;
    hold_q  <= hold_next;
  end

  // Divider flops; no reset
  // They take clk_core ahead of the core multiplexer, which keeps that
  // multiplexer out of the divided clocks' insertion delay. scan_clk never
  // reaches them, so they are no scan flops, and they hold their count in
  // shift mode, where the divided clocks are bypassed.
  always_ff @(posedge clk_core) begin
    if (!scan_mode) begin
      mem_div_q <= ~phase_next[0];
      io_div_q  <= ~phase_next[1];
    end
  end

  assign core_phase = phase_q;

  // Status flop of div_sync
  always_ff @(posedge clk_root) begin
    realign_q <= div_sync & ~load_allowed & (phase_error != 2'd0);
  end

  assign div_realign = realign_q;

  // Generated clock points and shift-mode bypass
  clock_buffer u_mem_buffer (
    .clk_in  (mem_div_q),
    .clk_out (mem_divided)
  );

  clock_buffer u_io_buffer (
    .clk_in  (io_div_q),
    .clk_out (io_divided)
  );

  clock_mux u_mem_mux (
    .clk_func    (mem_divided),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (clk_mem)
  );

  clock_mux u_io_mux (
    .clk_func    (io_divided),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (clk_io)
  );

  // Reset outputs, held inactive in shift mode
  assign core_rst_early = core_rst_sync & ~scan_mode;
  assign io_rst         = io_rst_sync & ~scan_mode;

  // Engine reset changes only at a clk_mem rising edge
  always_ff @(posedge clk_root) begin
    if (phase_q[0]) begin
      core_rst <= core_rst_early;
    end
  end

  // Divided periods only lengthen: clk_io stays high and low for at least
  // two cycles and rises only with clk_mem. The divider may load while the
  // engine reset is in effect, so the checks rest then.
  property io_high_kept;
    @(posedge clk_root) disable iff (!rst_core_n || core_rst_sync)
      $fell(io_div_q) |-> $past(io_div_q, 2);
  endproperty

  property io_low_kept;
    @(posedge clk_root) disable iff (!rst_core_n || core_rst_sync)
      $rose(io_div_q) |-> !$past(io_div_q, 2);
  endproperty

  property io_rises_with_mem;
    @(posedge clk_root) disable iff (!rst_core_n || core_rst_sync)
      $rose(io_div_q) |-> $rose(mem_div_q);
  endproperty

  // div_sync is a single-cycle pulse; a longer one would load or hold twice
  property sync_single_cycle;
    @(posedge clk_root) div_sync |=> !div_sync;
  endproperty

  // A pulse never meets the hold that the pulse before it started, which
  // would leave the count one edge off
  property sync_spaced;
    @(posedge clk_root) div_sync |-> !$past(div_sync, 1) && !$past(div_sync, 2) && !$past(div_sync, 3);
  endproperty

  assert property (sync_single_cycle);
  assert property (sync_spaced);
  assert property (io_high_kept);
  assert property (io_low_kept);
  assert property (io_rises_with_mem);

endmodule
