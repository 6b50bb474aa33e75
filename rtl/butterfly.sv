// =============================================================================
// butterfly.sv
// Radix-2 butterfly pipeline with output scaling
// =============================================================================

module butterfly (
  input  logic        clk,

  // Operands, one butterfly a cycle
  input  logic [31:0] u_word,
  input  logic [31:0] v_word,
  input  logic [31:0] coefficient_word,

  // Pass modes, steady during a pass
  input  logic [1:0]  sum_u_enable,
  input  logic [1:0]  sum_v_enable,
  input  logic [1:0]  difference_u_enable,
  input  logic [1:0]  difference_v_enable,
  input  logic        inverse,
  input  logic        wrap,
  input  logic [3:0]  code_shift,

  // Output stage
  input  logic        scale,
  output logic [31:0] first_word,
  output logic [31:0] second_word,
  output logic [15:0] code_half
);

  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;
  logic signed [16:0] sum_re_q [4];
  logic signed [16:0] sum_im_q [4];
  logic signed [16:0] difference_re_q;
  logic signed [16:0] difference_im_q;
  logic signed [15:0] coefficient_re_q;
  logic signed [15:0] coefficient_im_q;
  logic signed [18:0] product_re;
  logic signed [18:0] product_im;
  logic signed [19:0] first_re;
  logic signed [19:0] first_im;
  logic signed [19:0] second_re;
  logic signed [19:0] second_im;
  logic signed [19:0] first_re_q;
  logic signed [19:0] first_im_q;
  logic signed [19:0] second_re_q;
  logic signed [19:0] second_im_q;

  function automatic logic signed [16:0] gated(input logic [15:0] value, input logic enable);
    gated = enable ? 17'($signed(value)) : 17'sd0;
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      saturate16 = 16'h7fff;
    end else if (value < -20'sd32768) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  function automatic logic [7:0] saturate8(input logic signed [19:0] value);
    if (value > 20'sd127) begin
      saturate8 = 8'h7f;
    end else if (value < -20'sd128) begin
      saturate8 = 8'h80;
    end else begin
      saturate8 = value[7:0];
    end
  endfunction

  // ===========================================================================
  // Input adders
  // ===========================================================================

  // The difference is v - u. Forward passes multiply it by -W, which gives
  // cmul(u - v, W) exactly, so the inverse can feed v alone by gating u.
  assign sum_re        = gated(u_word[15:0], sum_u_enable[0])
                       + gated(v_word[15:0], sum_v_enable[0]);
  assign sum_im        = gated(u_word[31:16], sum_u_enable[1])
                       + gated(v_word[31:16], sum_v_enable[1]);
  assign difference_re = gated(v_word[15:0], difference_v_enable[0])
                       - gated(u_word[15:0], difference_u_enable[0]);
  assign difference_im = gated(v_word[31:16], difference_v_enable[1])
                       - gated(u_word[31:16], difference_u_enable[1]);

  always_ff @(posedge clk) begin
    sum_re_q[0]      <= sum_re;
    sum_im_q[0]      <= sum_im;
    difference_re_q  <= difference_re;
    difference_im_q  <= difference_im;
    coefficient_re_q <= coefficient_word[15:0];
    coefficient_im_q <= coefficient_word[31:16];
  end

  // ===========================================================================
  // Product and sum delay
  // ===========================================================================

  complex_multiplier u_multiplier (
    .clk            (clk),
    .data_re        (difference_re_q),
    .data_im        (difference_im_q),
    .coefficient_re (coefficient_re_q),
    .coefficient_im (coefficient_im_q),
    .product_re     (product_re),
    .product_im     (product_im)
  );

  always_ff @(posedge clk) begin
    for (int stage = 1; stage < 4; stage++) begin
      sum_re_q[stage] <= sum_re_q[stage - 1];
      sum_im_q[stage] <= sum_im_q[stage - 1];
    end
  end

  // ===========================================================================
  // Output adders
  // ===========================================================================

  assign first_re  = inverse ? 20'(sum_re_q[3]) + 20'(product_re) : 20'(sum_re_q[3]);
  assign first_im  = inverse ? 20'(sum_im_q[3]) + 20'(product_im) : 20'(sum_im_q[3]);
  assign second_re = inverse ? 20'(sum_re_q[3]) - 20'(product_re) : 20'(product_re);
  assign second_im = inverse ? 20'(sum_im_q[3]) - 20'(product_im) : 20'(product_im);

  always_ff @(posedge clk) begin
    first_re_q  <= first_re;
    first_im_q  <= first_im;
    second_re_q <= second_re;
    second_im_q <= second_im;
  end

  // ===========================================================================
  // Scaling and saturation
  // ===========================================================================

  always_comb begin
    if (wrap) begin
      first_word = {first_im_q[15:0], first_re_q[15:0]};
    end else begin
      first_word = {saturate16(first_im_q >>> scale), saturate16(first_re_q >>> scale)};
    end
    second_word = {saturate16(second_im_q >>> scale), saturate16(second_re_q >>> scale)};
    code_half   = {saturate8(second_im_q >>> code_shift), saturate8(second_re_q >>> code_shift)};
  end

endmodule
