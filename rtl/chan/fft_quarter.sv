// Twiddles of stage 2 (e = 0, 4, 8, 12) on two multipliers, four cycles from w to z
//
// With c = W[4].re, w W[4] = c s + j c t and w W[12] = c t - j c s for s = re + im and
// t = im - re. Both sums have 19 bits, so each is split into an 18-bit half h and its low
// bit, c v = 2 c h + c v[0], and -c s is formed as 2 c ~h + (2 - s[0]) c. The remainders
// and the rounding constant are one added constant, so every product stays exact.
module fft_quarter import das_pkg::*; import chan_math::*; (
  input  logic clk,
  input  cplx18_t w,
  input  logic [3:0] exponent,
  output cplx18_t z
);

  localparam logic signed [17:0] C = twiddle_re(4);
  localparam logic signed [38:0] HALF = 39'sd65536;

  // pre-additions, straight into the multiplier operands
  logic signed [18:0] s, t;
  logic upper;
  logic signed [17:0] half_re, half_im;

  assign s = 19'(w.re) + 19'(w.im);
  assign t = 19'(w.im) - 19'(w.re);
  assign upper = exponent == 4'd12;
  assign half_re = upper ? 18'(t >>> 1) : 18'(s >>> 1);
  assign half_im = upper ? ~18'(s >>> 1) : 18'(t >>> 1);

  // products
  logic signed [35:0] product_re, product_im;

  chan_mult mult_re (.clk, .clear(1'b0), .a(half_re), .b(C), .p(product_re));
  chan_mult mult_im (.clk, .clear(1'b0), .a(half_im), .b(C), .p(product_im));

  // low bits and rounding constant, and the bypass for e = 0 and 8
  logic signed [38:0] offset_re [3], offset_im [3];
  logic [1:0] mode [3];
  cplx18_t bypass [3];
  cplx18_t late;

  always_ff @(posedge clk) begin
    offset_re[0] <= HALF + ((upper ? t[0] : s[0]) ? 39'(C) : 39'sd0);
    offset_im[0] <= HALF + (upper ? (s[0] ? 39'(C) : 39'(C) <<< 1) : (t[0] ? 39'(C) : 39'sd0));
    mode[0] <= exponent == 4'd0 ? 2'd1 : exponent == 4'd8 ? 2'd2 : 2'd0;
    bypass[0] <= w;
    for (int i = 1; i < 3; i++) begin
      offset_re[i] <= offset_re[i-1];
      offset_im[i] <= offset_im[i-1];
      mode[i] <= mode[i-1];
      bypass[i] <= bypass[i-1];
    end
  end

  assign late = bypass[2];

  // sum, rounding and saturation
  always_ff @(posedge clk) begin
    case (mode[2])
      2'd1: z <= late;
      2'd2: z <= {late.im, negate(late.re)};
      default: begin
        z.re <= sat18(40'((2 * 39'(product_re) + offset_re[2]) >>> 17));
        z.im <= sat18(40'((2 * 39'(product_im) + offset_im[2]) >>> 17));
      end
    endcase
  end

  initial begin
    if (twiddle_im(4) != -C || twiddle_re(12) != -C || twiddle_im(12) != -C)
      $fatal(1, "fft_quarter: W[4] and W[12] are not c (1 - j) and -c (1 + j)");
  end

endmodule
