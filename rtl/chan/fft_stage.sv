// One radix-2 stage of the streaming FFT: delay commutator, butterfly and twiddle
//
// The commutator exchanges the lane with phase bit TAU, so that the butterfly sees
// d[i] on lane 1 and d[i + L] on lane 0. Lane 1 may arrive LAG cycles behind lane 0
// (the previous twiddle), and that lag is taken out of the SPAN-cycle delay on lane 1.
// The difference leaves on lane 1, four cycles behind the sum in stages 0 to 2. The last
// stage rounds S_X bits more and leaves values of VALUE_BITS, sign-extended on its ports.
module fft_stage import das_pkg::*; import chan_math::*; #(
  parameter int STAGE = 0,
  parameter int TAU = 3,
  parameter int LAG = 0
) (
  input  logic clk,
  input  logic [3:0] phase,      // block phase of lane 0
  input  cplx18_t lane0,
  input  cplx18_t lane1,
  output logic [3:0] out_phase,  // block phase of the sum
  output cplx18_t sum,
  output cplx18_t diff
);

  localparam int SPAN = 1 << TAU;
  localparam int EARLY = SPAN >= LAG ? SPAN - LAG : 0;
  localparam int LATE = LAG > SPAN ? LAG - SPAN : 0;

  // commutator, with its select registered a cycle ahead
  cplx18_t first, second, upper, lower, a, b;
  logic [3:0] switch_phase;
  logic select;

  chan_delay #(.WIDTH(36), .DEPTH(LATE), .BLOCK(LATE >= 3)) align_first (
    .clk, .din(lane0), .dout(first)
  );
  chan_delay #(.WIDTH(36), .DEPTH(EARLY), .BLOCK(EARLY >= 3)) align_second (
    .clk, .din(lane1), .dout(second)
  );

  assign switch_phase = phase - 4'(LATE);

  always_ff @(posedge clk)
    select <= 1'((switch_phase + 4'd1) >> TAU);

  assign upper = select ? second : first;
  assign lower = select ? first : second;

  chan_delay #(.WIDTH(36), .DEPTH(SPAN), .BLOCK(SPAN >= 3)) exchange (.clk, .din(upper), .dout(b));
  assign a = lower;

  // butterfly
  logic [3:0] next_phase, butterfly_phase;
  logic signed [18:0] sum_re, sum_im;
  logic signed [17:0] flip_re;
  logic signed [19:0] diff_re, diff_im;
  logic limit_re, limit_im, rotate;
  cplx18_t w;

  assign next_phase = switch_phase - 4'(SPAN);
  assign sum_re = 19'(a.re) + 19'(b.re) + 19'sd1;
  assign sum_im = 19'(a.im) + 19'(b.im) + 19'sd1;
  assign diff_re = 20'(a.re) - 20'(b.re) + 20'sd1;
  assign diff_im = 20'(a.im) - 20'(b.im) + 20'sd1;
  assign flip_re = 18'((19'(b.re) - 19'(a.re)) >>> 1);

  // The rounded difference leaves 18 bits only for a = 2^17 - 1 and b = -2^17, which we detect
  // from the operands beside the adder to keep the saturation short.
  assign limit_re = a.re == 18'sd131071 && b.re == -18'sd131072;
  assign limit_im = a.im == 18'sd131071 && b.im == -18'sd131072;

  // The factor -j of e = 8 in stage 3 is applied here. The saturated negation of the rounded
  // difference equals (b - a) / 2 rounded down, held above -2^17.
  assign rotate = STAGE == 3 && !next_phase[3];

  // Last stage, channel level. A sum or difference of two 18-bit values rounded by
  // LAST_SHIFT bits leaves VALUE_BITS by one bit at most, so the sign bits tell an overflow
  // and no comparison follows the adder.
  localparam int LAST_SHIFT = 1 + das_coef_pkg::S_X;

  if (STAGE == 4 && 18 - LAST_SHIFT > VALUE_BITS - 1) begin : last_shift_check
    $error("fft_stage: a shift of %0d leaves more than one bit above VALUE_BITS", LAST_SHIFT);
  end

  function automatic logic signed [17:0] last_round(input logic signed [19:0] value);
    logic signed [19:0] rounded;
    logic signed [VALUE_BITS-1:0] result;
    rounded = (value + (20'sd1 <<< (LAST_SHIFT - 1))) >>> LAST_SHIFT;
    if (rounded[VALUE_BITS] != rounded[VALUE_BITS-1])
      result = {rounded[VALUE_BITS], {(VALUE_BITS - 1){!rounded[VALUE_BITS]}}};
    else
      result = rounded[VALUE_BITS-1:0];
    return 18'(result);
  endfunction

  always_ff @(posedge clk) begin
    butterfly_phase <= next_phase;
    sum.re <= 18'(sum_re >>> 1);
    sum.im <= 18'(sum_im >>> 1);
    if (STAGE == 4) begin
      sum.re <= last_round(20'(a.re) + 20'(b.re));
      sum.im <= last_round(20'(a.im) + 20'(b.im));
      w.re <= last_round(20'(a.re) - 20'(b.re));
      w.im <= last_round(20'(a.im) - 20'(b.im));
    end else if (rotate) begin
      w.re <= limit_im ? 18'sd131071 : 18'(diff_im >>> 1);
      w.im <= limit_re ? -18'sd131071 : flip_re;
    end else begin
      w.re <= limit_re ? 18'sd131071 : 18'(diff_re >>> 1);
      w.im <= limit_im ? 18'sd131071 : 18'(diff_im >>> 1);
    end
  end

  // twiddle exponent of the pair in the butterfly register, unused in stages 3 and 4
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] exponent;
  /* verilator lint_on UNUSEDSIGNAL */

  assign exponent = STAGE < 4 ? 4'({~butterfly_phase[2:0], ~butterfly_phase[3]} << STAGE) : 4'd0;
  assign out_phase = butterfly_phase;

  if (STAGE <= 1) begin : general
    cplx18_t table_value [16];

    for (genvar e = 0; e < 16; e++) begin : entry
      assign table_value[e] = twiddle(e);
    end

    // W[8] = -j 2^17 is held exactly, so only e = 0 bypasses the multipliers
    fft_twiddle product (
      .clk, .w, .coef(table_value[exponent]), .bypass(exponent == 4'd0), .z(diff)
    );

  end else if (STAGE == 2) begin : quarter
    fft_quarter product (.clk, .w, .exponent, .z(diff));

  end else begin : plain
    assign diff = w;
  end

endmodule
