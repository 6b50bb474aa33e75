// =============================================================================
// complex_multiplier.sv
// Three-stage 17 x 16 complex multiplier
// =============================================================================

module complex_multiplier (
  input  logic               clk,
  input  logic signed [16:0] data_re,
  input  logic signed [16:0] data_im,
  input  logic signed [15:0] coefficient_re,
  input  logic signed [15:0] coefficient_im,
  output logic signed [18:0] product_re,
  output logic signed [18:0] product_im
);

  // Each coefficient is split into a signed high byte and an unsigned low
  // byte, so the first stage holds eight 17 x 8 partial products.
  logic signed [8:0]  coefficient_re_low;
  logic signed [8:0]  coefficient_im_low;
  logic signed [24:0] re_re_high_q;
  logic signed [24:0] re_re_low_q;
  logic signed [24:0] im_im_high_q;
  logic signed [24:0] im_im_low_q;
  logic signed [24:0] re_im_high_q;
  logic signed [24:0] re_im_low_q;
  logic signed [24:0] im_re_high_q;
  logic signed [24:0] im_re_low_q;
  logic signed [25:0] real_high_q;
  logic signed [25:0] real_low_q;
  logic signed [25:0] imag_high_q;
  logic signed [25:0] imag_low_q;
  logic signed [33:0] real_full;
  logic signed [33:0] imag_full;

  assign coefficient_re_low = $signed({1'b0, coefficient_re[7:0]});
  assign coefficient_im_low = $signed({1'b0, coefficient_im[7:0]});

  // Stage 1: partial products
  always_ff @(posedge clk) begin
    re_re_high_q <= 25'(data_re * $signed(coefficient_re[15:8]));
    re_re_low_q  <= 25'(data_re * coefficient_re_low);
    im_im_high_q <= 25'(data_im * $signed(coefficient_im[15:8]));
    im_im_low_q  <= 25'(data_im * coefficient_im_low);
    re_im_high_q <= 25'(data_re * $signed(coefficient_im[15:8]));
    re_im_low_q  <= 25'(data_re * coefficient_im_low);
    im_re_high_q <= 25'(data_im * $signed(coefficient_re[15:8]));
    im_re_low_q  <= 25'(data_im * coefficient_re_low);
  end

  // Stage 2: real and imaginary sums by byte weight
  always_ff @(posedge clk) begin
    real_high_q <= 26'(re_re_high_q) - 26'(im_im_high_q);
    real_low_q  <= 26'(re_re_low_q) - 26'(im_im_low_q);
    imag_high_q <= 26'(re_im_high_q) + 26'(im_re_high_q);
    imag_low_q  <= 26'(re_im_low_q) + 26'(im_re_low_q);
  end

  // Stage 3: merge and drop 15 fraction bits
  assign real_full = $signed({real_high_q, 8'd0}) + 34'(real_low_q);
  assign imag_full = $signed({imag_high_q, 8'd0}) + 34'(imag_low_q);

  always_ff @(posedge clk) begin
    product_re <= 19'(real_full >>> 15);
    product_im <= 19'(imag_full >>> 15);
  end

endmodule
