// Complex product by a table constant, rounded by 17 bits, four cycles from w to z
module fft_twiddle import das_pkg::*; import chan_math::*; (
  input  logic clk,
  input  cplx18_t w,
  input  cplx18_t coef,
  input  logic bypass,      // z = w
  output cplx18_t z
);

  logic signed [35:0] real_real, imag_imag, real_imag, imag_real;

  chan_mult mult_rr (.clk, .clear(1'b0), .a(w.re), .b(coef.re), .p(real_real));
  chan_mult mult_ii (.clk, .clear(1'b0), .a(w.im), .b(coef.im), .p(imag_imag));
  chan_mult mult_ri (.clk, .clear(1'b0), .a(w.re), .b(coef.im), .p(real_imag));
  chan_mult mult_ir (.clk, .clear(1'b0), .a(w.im), .b(coef.re), .p(imag_real));

  // a factor of one passes the multipliers
  cplx18_t early [3];
  logic pass [3];

  always_ff @(posedge clk) begin
    early[0] <= w;
    pass[0] <= bypass;
    for (int i = 1; i < 3; i++) begin
      early[i] <= early[i-1];
      pass[i] <= pass[i-1];
    end
  end

  // sum of products, rounding and saturation
  logic signed [36:0] round_re, round_im;

  assign round_re = 37'(real_real) - 37'(imag_imag) + 37'sd65536;
  assign round_im = 37'(real_imag) + 37'(imag_real) + 37'sd65536;

  always_ff @(posedge clk) begin
    if (pass[2])
      z <= early[2];
    else
      z <= {sat18(40'(round_re >>> 17)), sat18(40'(round_im >>> 17))};
  end

endmodule
