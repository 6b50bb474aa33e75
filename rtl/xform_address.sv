// =============================================================================
// xform_address.sv
// Bank rows of one element group
// =============================================================================

module xform_address (
  input  logic [7:0]      base_row,
  input  logic [1:0]      base_bank,
  input  logic [2:0]      digit,
  input  logic            quad,
  input  logic            block_y,
  output logic [3:0][8:0] row
);

  logic [1:0] offset;
  logic [7:0] digit_bits;

  // A quad group is the base index plus every value of one base-4 digit, and
  // the digit value is the bank offset. A pair is i and i + 1 of block X on
  // offsets 0 and 1, with the Y words of the same indices on offsets 2 and 3.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (quad) begin
        offset     = 2'(bank) - base_bank - {block_y, 1'b0};
        digit_bits = (digit == 3'd0) ? 8'd0 : 8'({6'd0, offset} << (2 * digit - 2));
        row[bank]  = {block_y, base_row | digit_bits};
      end else begin
        offset     = 2'(bank) - base_bank;
        digit_bits = 8'd0;
        row[bank]  = {offset[1], base_row};
      end
    end
  end

endmodule
