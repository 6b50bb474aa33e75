// =============================================================================
// memory_interface.sv
// Macro deselect, reset copy and read capture
// =============================================================================

module memory_interface (
  input  logic        clk_core,
  input  logic        clk_mem,
  input  logic        scan_mode,
  input  logic        core_rst_early,
  input  logic [1:0]  core_phase,

  input  logic        csb0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1
);

  logic        mem_rst_q;
  logic        deselect;
  logic [31:0] dout1;

  // Reset copy on clk_mem, taken at the edge that releases the engine
  always_ff @(posedge clk_mem) begin
    mem_rst_q <= core_rst_early;
  end

  assign deselect = mem_rst_q | scan_mode;

  sram_macro u_sram (
    .clk    (clk_mem),
    .csb0   (csb0 | deselect),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .csb1   (csb1 | deselect),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // Read capture at the end of each odd cycle, half a clk_mem cycle after the read edge
  always_ff @(posedge clk_core) begin
    if (core_phase[0]) begin
      rdata1 <= dout1;
    end
  end

endmodule
