// =============================================================================
// cell_models.sv
// Functional models of the clock cells for Verilator
// =============================================================================

`timescale 1ns/1ps

module sky130_fd_sc_hd__clkbuf_4 (
  input  wire A,
  output wire X
);

  assign X = A;

endmodule

module sky130_fd_sc_hd__inv_2 (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule

module sky130_fd_sc_hd__nand2_4 (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = ~(A & B);

endmodule

module sky130_fd_sc_hd__nand2_8 (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = ~(A & B);

endmodule

// Latch open while CLK is low, enable from GATE or SCE
module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  logic enable_held;

  always_latch begin
    if (!CLK) begin
      enable_held = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_held;

endmodule
