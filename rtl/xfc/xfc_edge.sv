// Edge filters of one sub-band channel from its N_E taps. The lower-edge set EL is
// conjugate-symmetric about tap D_E, so we fold the taps into sums and differences first.
// The real part of EL weights the sums (P) and its imaginary part the differences (Q), and
// the upper edge (conj EL) only flips the sign of Q. The one-channel filter is
// EO[i] = 2 Re(EL[i]) - 2^S_E delta(i - D_E), so it takes 2P less the scaled centre tap and
// needs no tree of its own. Constants are built from adders, no multiplier is used. A bias
// rounds half up, so the last stage is one adder and a saturation for every kind.
module xfc_edge import das_pkg::*, das_coef_pkg::*; #(
  parameter int EXPECTED_LATENCY = 5
) (
  input  logic clk,
  input  cplx16_t tap [N_E],
  input  logic [1:0] kind,          // 0 lower, 1 upper, 2 one channel
  output cplx16_t w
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

  // Bits of the widest total, with every folded tap at full scale. A one-channel total is
  // small, but its operands 2P and the scaled centre tap are not, so they must fit as well.
  function automatic int total_width();
    longint centre = longint'(element(EL_RE, HALF));
    longint centre_one = 2 * centre - (64'sd1 <<< S_E);
    longint edge_bound = (magnitude(EL_RE, HALF + 1) + magnitude(EL_IM, HALF)) <<< VALUE_BITS;
    longint one_bound = (2 * magnitude(EL_RE, HALF) + (centre_one < 0 ? -centre_one : centre_one)) <<< VALUE_BITS;
    longint twice_bound = 2 * ((magnitude(EL_RE, HALF + 1) <<< VALUE_BITS) + BIAS);
    longint centre_bound = 64'sd1 <<< (S_E + VALUE_BITS - 1);
    longint bound = edge_bound > one_bound ? edge_bound : one_bound;
    int bits = S_E + VALUE_BITS;
    bound = (bound > centre_bound ? bound : centre_bound) + BIAS;
    bound = bound > twice_bound ? bound : twice_bound;
    while (bound > (64'sd1 <<< (bits - 1)) - 1)
      bits++;
    return bits;
  endfunction
  /* verilator coverage_on */

  localparam int TW = total_width();

  // folded taps, part 0 real and part 1 imaginary
  localparam int FOLD_BITS = VALUE_BITS + 1;

  logic signed [FOLD_BITS-1:0] sum [2][HALF + 1];
  logic signed [FOLD_BITS-1:0] diff [2][HALF];
  logic [1:0] kind_delay [SUM_LATENCY + 1];

  always_ff @(posedge clk) begin
    for (int i = 0; i < HALF; i++) begin
      sum[0][i] <= FOLD_BITS'(tap[i].re) + FOLD_BITS'(tap[N_E - 1 - i].re);
      sum[1][i] <= FOLD_BITS'(tap[i].im) + FOLD_BITS'(tap[N_E - 1 - i].im);
      diff[0][i] <= FOLD_BITS'(tap[i].re) - FOLD_BITS'(tap[N_E - 1 - i].re);
      diff[1][i] <= FOLD_BITS'(tap[i].im) - FOLD_BITS'(tap[N_E - 1 - i].im);
    end
    sum[0][HALF] <= FOLD_BITS'(tap[HALF].re);
    sum[1][HALF] <= FOLD_BITS'(tap[HALF].im);
    kind_delay[0] <= kind;
    for (int i = 1; i <= SUM_LATENCY; i++)
      kind_delay[i] <= kind_delay[i - 1];
  end

  // centre tap beside the constant sums
  logic signed [VALUE_BITS-1:0] centre [2][SUM_LATENCY];

  always_ff @(posedge clk)
    for (int part = 0; part < 2; part++) begin
      centre[part][0] <= sum[part][HALF][VALUE_BITS-1:0];
      for (int i = 1; i < SUM_LATENCY; i++)
        centre[part][i] <= centre[part][i - 1];
    end

  // constant sums of both parts, the rounding bias in P
  logic signed [TW-1:0] p [2], q [2];

  xfc_csum #(.N(HALF + 1), .WIDTH(FOLD_BITS), .COEF(EL_RE[18*(HALF+1)-1:0]), .BIAS(BIAS), .OUT_WIDTH(TW),
             .LATENCY(SUM_LATENCY))
    el_re (.clk, .x(sum), .y(p));
  xfc_csum #(.N(HALF), .WIDTH(FOLD_BITS), .COEF(EL_IM[18*HALF-1:0]), .OUT_WIDTH(TW), .LATENCY(SUM_LATENCY))
    el_im (.clk, .x(diff), .y(q));

  // An edge keeps P and Q, and a one-channel sub-band keeps 2P, which then holds the bias
  // twice. The registers that a kind does not read hold zero through the synchronous reset of
  // the flip-flops, so no choice sits behind the constant sums. The final adder takes P or 2P
  // as one operand and Q, or zero, exclusive-ored with a mask as the other. The mask of a lane
  // is all ones where that lane subtracts Q (the lower edge in re, the upper edge in im), and
  // for a one-channel sub-band it is the centre tap as -(2^S_E X + BIAS), which is ~X followed
  // by a one and S_E - 1 zeros, so it takes the bias back once. The mask comes from the kind
  // and the centre tap, which are registers, and stays off the paths of the sums.
  logic signed [TW-1:0] root_p [2], root_twice [2], root_q [2], mask [2];
  logic one;

  assign one = kind_delay[SUM_LATENCY][1];

  always_ff @(posedge clk)
    for (int part = 0; part < 2; part++)
      if (one) begin
        root_p[part] <= '0;
        root_twice[part] <= p[part] <<< 1;
        root_q[part] <= '0;
      end else begin
        root_p[part] <= p[part];
        root_twice[part] <= '0;
        root_q[part] <= q[part];
      end

  always_ff @(posedge clk)
    for (int lane = 0; lane < 2; lane++)
      if (kind_delay[SUM_LATENCY] == 2'(lane))
        mask[lane] <= '1;
      else if (one)
        mask[lane] <= {~(TW-S_E)'(centre[lane][SUM_LATENCY - 1]), S_E'(BIAS)};
      else
        mask[lane] <= '0;

  // carry in of the subtracting lane, one register each so that each drives one adder
  logic lower, upper;

  always_ff @(posedge clk) begin
    lower <= kind_delay[SUM_LATENCY] == 2'd0;
    upper <= kind_delay[SUM_LATENCY] == 2'd1;
  end

  // lower P + jQ, upper P - jQ, one channel 2P less the centre tap
  localparam logic [15:0] FINAL = 16'he11e;   // (a | b) ^ c ^ d

  logic signed [TW-1:0] total_re, total_im;

  xfs_chain #(.WIDTH(TW), .INIT(FINAL)) final_re (
    .a(root_p[0]), .b(root_twice[0]), .c(root_q[1]), .d(mask[0]), .carry_in(lower), .sum(total_re));
  xfs_chain #(.WIDTH(TW), .INIT(FINAL)) final_im (
    .a(root_p[1]), .b(root_twice[1]), .c(root_q[0]), .d(mask[1]), .carry_in(upper), .sum(total_im));

  // The bias already rounds half up, so we only drop S_E bits and saturate. The check
  // looks at the top bits alone and needs no comparator.
  function automatic logic signed [VALUE_BITS-1:0] saturate(logic signed [TW-1:0] v);
    logic [TW-S_E-VALUE_BITS:0] top = v[TW-1:S_E+VALUE_BITS-1];
    logic signed [VALUE_BITS-1:0] result;
    if (top != '0 && top != '1)
      result = {v[TW-1], {(VALUE_BITS - 1){!v[TW-1]}}};
    else
      result = v[S_E+VALUE_BITS-1:S_E];
    return result;
  endfunction

  always_ff @(posedge clk) begin
    w.re <= saturate(total_re);
    w.im <= saturate(total_im);
  end

endmodule
