// =============================================================================
// boundary_latch.sv
// Low-transparent latches on clk_core outputs to divided domains
// =============================================================================

module boundary_latch #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  always_latch begin
    if (!clk) begin
      data_out = data_in;
    end
  end

endmodule
