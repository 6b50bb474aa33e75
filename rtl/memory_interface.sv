// =============================================================================
// memory_interface.sv
// Macro deselect, reset copy and read capture
// =============================================================================

module memory_interface #(
  parameter bit MASKED = 1'b0
) (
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
  logic        rst_held;
  logic        csb0_held;
  logic [3:0]  wmask0_held;
  logic [8:0]  addr0_held;
  logic [31:0] din0_held;
  logic        csb1_held;
  logic [8:0]  addr1_held;

  // Inputs held through the clk_core high phase
  // clk_mem rises with clk_core, so every macro input would otherwise change
  // as the macro latches it. The latches close on that edge and hold the
  // values of the odd cycle, which gives the macro its hold time without
  // delay cells, and keeps zero-delay simulation in step with the chip.
  boundary_latch #(
    .WIDTH (53)
  ) u_boundary (
    .clk      (clk_core),
    .data_in  ({core_rst_early, csb0, addr0, din0, csb1, addr1}),
    .data_out ({rst_held, csb0_held, addr0_held, din0_held, csb1_held, addr1_held})
  );

  // Masks only where the owner writes parts of words
  if (MASKED) begin : masked
    boundary_latch #(
      .WIDTH (4)
    ) u_mask (
      .clk      (clk_core),
      .data_in  (wmask0),
      .data_out (wmask0_held)
    );
  end else begin : whole_words
    assign wmask0_held = 4'hf;
  end

  // Reset copy on clk_mem, taken at the edge that releases the engine
  always_ff @(posedge clk_mem) begin
    mem_rst_q <= rst_held;
  end

  assign deselect = mem_rst_q | scan_mode;

  sram_macro u_sram (
    .clk    (clk_mem),
    .csb0   (csb0_held | deselect),
    .wmask0 (wmask0_held),
    .addr0  (addr0_held),
    .din0   (din0_held),
    .csb1   (csb1_held | deselect),
    .addr1  (addr1_held),
    .dout1  (dout1)
  );

  // Read capture at the end of each odd cycle, half a clk_mem cycle after the read edge
  always_ff @(posedge clk_core) begin
    if (core_phase[0]) begin
      rdata1 <= dout1;
    end
  end

endmodule
