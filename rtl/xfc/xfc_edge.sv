// Edge filters of one sub-band channel from its N_E taps. The lower-edge set EL is
// conjugate-symmetric and EO is real and symmetric about tap D_E, so we fold the taps
// into sums and differences first. The real parts of EL and EO weight the sums (P and O),
// the imaginary part of EL the differences (Q), and the upper edge (conj EL) only flips
// the sign of Q. Constants are built from adders, no multiplier is used. A bias rounds
// half up, so the last stage only adds P and Q, or O and the bias, and saturates.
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

  // coefficient checks and the width of the totals, evaluated only at elaboration and left out
  // of line coverage
  /* verilator coverage_off */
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
  /* verilator coverage_on */

  localparam int TW = total_width();

  // folded taps, part 0 real and part 1 imaginary
  logic signed [18:0] sum [2][HALF + 1];
  logic signed [18:0] diff [2][HALF];
  logic [1:0] kind_delay [SUM_LATENCY + 1];

  always_ff @(posedge clk) begin
    for (int i = 0; i < HALF; i++) begin
      sum[0][i] <= 19'(tap[i].re) + 19'(tap[N_E - 1 - i].re);
      sum[1][i] <= 19'(tap[i].im) + 19'(tap[N_E - 1 - i].im);
      diff[0][i] <= 19'(tap[i].re) - 19'(tap[N_E - 1 - i].re);
      diff[1][i] <= 19'(tap[i].im) - 19'(tap[N_E - 1 - i].im);
    end
    sum[0][HALF] <= 19'(tap[HALF].re);
    sum[1][HALF] <= 19'(tap[HALF].im);
    kind_delay[0] <= kind;
    for (int i = 1; i <= SUM_LATENCY; i++)
      kind_delay[i] <= kind_delay[i - 1];
  end

  // constant sums of both parts, the rounding bias in P
  logic signed [TW-1:0] p [2], q [2], o [2];

  xfc_csum #(.N(HALF + 1), .COEF(EL_RE[18*(HALF+1)-1:0]), .BIAS(BIAS), .OUT_WIDTH(TW), .LATENCY(SUM_LATENCY))
    el_re (.clk, .x(sum), .y(p));
  xfc_csum #(.N(HALF), .COEF(EL_IM[18*HALF-1:0]), .OUT_WIDTH(TW), .LATENCY(SUM_LATENCY))
    el_im (.clk, .x(diff), .y(q));
  xfc_csum #(.N(HALF + 1), .COEF(EO_RE[18*(HALF+1)-1:0]), .OUT_WIDTH(TW), .LATENCY(SUM_LATENCY))
    eo (.clk, .x(sum), .y(o));

  // Each root register holds zero or the bias in the kinds that do not read it, using the
  // synchronous set and reset of the flip-flops. A one-channel edge keeps O, with the bias in
  // place of Q, and an edge keeps P and Q. The final adder then takes P or O as one operand
  // and Q, inverted for the lower edge (re) or the upper edge (im), as the other.
  logic signed [TW-1:0] root_p [2], root_q [2], root_o [2];

  always_ff @(posedge clk)
    for (int part = 0; part < 2; part++)
      if (kind_delay[SUM_LATENCY][1]) begin
        root_p[part] <= '0;
        root_q[part] <= TW'(BIAS);
        root_o[part] <= o[part];
      end else begin
        root_p[part] <= p[part];
        root_q[part] <= q[part];
        root_o[part] <= '0;
      end

  // kind selects, one register each so that each drives one adder
  logic lower, upper;

  always_ff @(posedge clk) begin
    lower <= kind_delay[SUM_LATENCY] == 2'd0;
    upper <= kind_delay[SUM_LATENCY] == 2'd1;
  end

  // lower P + jQ, upper P - jQ, one channel O plus the bias
  localparam logic [15:0] FINAL = 16'he11e;   // (a | b) ^ c ^ d

  logic signed [TW-1:0] total_re, total_im;

  xfs_chain #(.WIDTH(TW), .INIT(FINAL)) final_re (
    .a(root_p[0]), .b(root_o[0]), .c(root_q[1]), .d({TW{lower}}), .carry_in(lower), .sum(total_re));
  xfs_chain #(.WIDTH(TW), .INIT(FINAL)) final_im (
    .a(root_p[1]), .b(root_o[1]), .c(root_q[0]), .d({TW{upper}}), .carry_in(upper), .sum(total_im));

  // The bias already rounds half up, so we only drop S_E bits and saturate. The check
  // looks at the top bits alone and needs no comparator.
  function automatic logic signed [17:0] saturate(logic signed [TW-1:0] v);
    logic [TW-S_E-18:0] top = v[TW-1:S_E+17];
    logic signed [17:0] result;
    if (top != '0 && top != '1)
      result = v[TW-1] ? -18'sd131072 : 18'sd131071;
    else
      result = v[S_E+17:S_E];
    return result;
  endfunction

  always_ff @(posedge clk) begin
    w.re <= saturate(total_re);
    w.im <= saturate(total_im);
  end

endmodule
