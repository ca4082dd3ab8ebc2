// Edge filters of one sub-band channel from its N_E taps. The lower-edge set EL is
// conjugate-symmetric and EO is real and symmetric about tap D_E, so we fold the taps
// into sums and differences first. The real parts of EL and EO weight the sums (P and O),
// the imaginary part of EL the differences (Q), and the upper edge (conj EL) only flips
// the sign of Q. Constants are built from adders, no multiplier is used, and a bias in P
// rounds half up, so the last stage only adds Q or O to P and saturates.
module xfc_edge import das_pkg::*, das_coef_pkg::*; #(
  parameter int EXPECTED_LATENCY = 5
) (
  input  logic clk,
  input  cplx18_t tap [N_E],
  input  logic [1:0] kind,          // 0 lower, 1 upper, 2 one channel
  output cplx18_t w
);

  localparam int HALF = D_E;
  localparam int SUM_LATENCY = 2;
  localparam int LATENCY = SUM_LATENCY + 3;

  // the front times its edge store by this figure, so a change here must be made there too
  if (LATENCY != EXPECTED_LATENCY) begin : latency_check
    $error("xfc_edge: latency is %0d cycles, the instance expects %0d", LATENCY, EXPECTED_LATENCY);
  end
  localparam longint BIAS = 64'sd1 <<< (S_E - 1);

  function automatic int element(logic [N_E*18-1:0] table_bits, int i);
    return int'($signed(table_bits[18 * i +: 18]));
  endfunction

  // conj EL must not saturate, so no imaginary part is -2^17
  function automatic bit folds();
    bit ok = N_E == 2 * D_E + 1 && element(EL_IM, D_E) == 0;
    for (int i = 0; i < N_E; i++) begin
      ok &= element(EL_RE, i) == element(EL_RE, N_E - 1 - i);
      ok &= element(EL_IM, i) == -element(EL_IM, N_E - 1 - i);
      ok &= element(EL_IM, i) != -131072;
      ok &= element(EO_RE, i) == element(EO_RE, N_E - 1 - i);
      ok &= element(EO_IM, i) == 0;
    end
    return ok;
  endfunction

  if (!folds()) begin : asymmetric
    $error("xfc_edge: the edge coefficients are not symmetric about D_E");
  end

  function automatic longint magnitude(logic [N_E*18-1:0] table_bits, int count);
    longint total = 0;
    for (int i = 0; i < count; i++) begin
      longint value = longint'(element(table_bits, i));
      total += value < 0 ? -value : value;
    end
    return total;
  endfunction

  // bits of the widest total, with every folded tap at full scale
  function automatic int total_width();
    longint edge_bound = (magnitude(EL_RE, HALF + 1) + magnitude(EL_IM, HALF)) <<< 18;
    longint one_bound = magnitude(EO_RE, HALF + 1) <<< 18;
    longint bound = (edge_bound > one_bound ? edge_bound : one_bound) + BIAS;
    int bits = S_E + 18;
    while (bound > (64'sd1 <<< (bits - 1)) - 1)
      bits++;
    return bits;
  endfunction

  localparam int TW = total_width();

  // folded taps
  logic signed [18:0] sum_re [HALF + 1], sum_im [HALF + 1];
  logic signed [18:0] diff_re [HALF], diff_im [HALF];
  logic [1:0] kind_delay [SUM_LATENCY + 1];

  always_ff @(posedge clk) begin
    for (int i = 0; i < HALF; i++) begin
      sum_re[i] <= 19'(tap[i].re) + 19'(tap[N_E - 1 - i].re);
      sum_im[i] <= 19'(tap[i].im) + 19'(tap[N_E - 1 - i].im);
      diff_re[i] <= 19'(tap[i].re) - 19'(tap[N_E - 1 - i].re);
      diff_im[i] <= 19'(tap[i].im) - 19'(tap[N_E - 1 - i].im);
    end
    sum_re[HALF] <= 19'(tap[HALF].re);
    sum_im[HALF] <= 19'(tap[HALF].im);
    kind_delay[0] <= kind;
    for (int i = 1; i <= SUM_LATENCY; i++)
      kind_delay[i] <= kind_delay[i - 1];
  end

  // constant sums, the rounding bias in P
  logic signed [TW-1:0] p_re, p_im, q_re, q_im, o_re, o_im;

  xfc_csum #(.N(HALF + 1), .COEF(EL_RE[18*(HALF+1)-1:0]), .BIAS(BIAS), .OUT_WIDTH(TW), .LATENCY(SUM_LATENCY))
    el_re_of_re (.clk, .x(sum_re), .y(p_re));
  xfc_csum #(.N(HALF + 1), .COEF(EL_RE[18*(HALF+1)-1:0]), .BIAS(BIAS), .OUT_WIDTH(TW), .LATENCY(SUM_LATENCY))
    el_re_of_im (.clk, .x(sum_im), .y(p_im));
  xfc_csum #(.N(HALF), .COEF(EL_IM[18*HALF-1:0]), .OUT_WIDTH(TW), .LATENCY(SUM_LATENCY))
    el_im_of_re (.clk, .x(diff_re), .y(q_re));
  xfc_csum #(.N(HALF), .COEF(EL_IM[18*HALF-1:0]), .OUT_WIDTH(TW), .LATENCY(SUM_LATENCY))
    el_im_of_im (.clk, .x(diff_im), .y(q_im));
  xfc_csum #(.N(HALF + 1), .COEF(EO_RE[18*(HALF+1)-1:0]), .OUT_WIDTH(TW), .LATENCY(SUM_LATENCY))
    eo_of_re (.clk, .x(sum_re), .y(o_re));
  xfc_csum #(.N(HALF + 1), .COEF(EO_RE[18*(HALF+1)-1:0]), .OUT_WIDTH(TW), .LATENCY(SUM_LATENCY))
    eo_of_im (.clk, .x(sum_im), .y(o_im));

  // A one-channel edge loads P with the bias alone. The load uses the synchronous set and
  // reset of the flip-flops, so the select costs no LUT in front of the final adder.
  logic signed [TW-1:0] root_p_re, root_p_im, root_q_re, root_q_im, root_o_re, root_o_im;

  always_ff @(posedge clk) begin
    if (kind_delay[SUM_LATENCY][1]) begin
      root_p_re <= TW'(BIAS);
      root_p_im <= TW'(BIAS);
    end else begin
      root_p_re <= p_re;
      root_p_im <= p_im;
    end
    root_q_re <= q_re;
    root_q_im <= q_im;
    root_o_re <= o_re;
    root_o_im <= o_im;
  end

  // Kind selects of the final adders, decoded in four forms so that each drives the
  // selects of one adder only. Plain copies of one register would be merged in synthesis.
  logic lower, upper, one, not_lower;

  always_ff @(posedge clk) begin
    lower <= kind_delay[SUM_LATENCY] == 2'd0;
    upper <= kind_delay[SUM_LATENCY] == 2'd1;
    one <= kind_delay[SUM_LATENCY][1];
    not_lower <= kind_delay[SUM_LATENCY] != 2'd0;
  end

  // lower P + jQ, upper P - jQ, one channel O
  logic signed [TW-1:0] other_re, other_im;

  assign other_re = lower ? ~root_q_im : one ? root_o_re : root_q_im;
  assign other_im = upper ? ~root_q_re : not_lower ? root_o_im : root_q_re;

  logic signed [TW-1:0] total_re, total_im;

  assign total_re = root_p_re + other_re + TW'(lower);
  assign total_im = root_p_im + other_im + TW'(upper);

  // The bias already rounds half up, so we only drop S_E bits and saturate. The check
  // looks at the top bits alone and needs no comparator.
  function automatic logic signed [17:0] saturate(logic signed [TW-1:0] v);
    logic [TW-S_E-18:0] top = v[TW-1:S_E+17];
    if (top != '0 && top != '1)
      return v[TW-1] ? -18'sd131072 : 18'sd131071;
    return v[S_E+17:S_E];
  endfunction

  always_ff @(posedge clk) begin
    w.re <= saturate(total_re);
    w.im <= saturate(total_im);
  end

endmodule
