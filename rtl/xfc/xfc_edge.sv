// Edge filters of one sub-band channel from its N_E taps. The lower-edge set EL is
// conjugate-symmetric and EO is real and symmetric about tap D_E, so we fold the taps
// into sums and differences first. The real part of EL weights the sums (P), the imaginary
// part of EL the differences (Q), and the upper edge (conj EL) only flips the sign of Q. EO
// weights a second copy of the sums (O). An edge never needs O and a one-channel sub-band
// never needs Q, so Q and O share one tree, whose inputs the kind clears. Constants are built
// from adders, no multiplier is used. A bias rounds half up, so the last stage only adds P
// and Q, or O and the bias, and saturates.
module xfc_edge import das_pkg::*, das_coef_pkg::*; #(
  parameter int EXPECTED_LATENCY = 5
) (
  input  logic clk,
  input  cplx18_t newest,
  input  cplx18_t lane_tap [2][N_E - 1],   // older taps of each lane, the other lane reads zero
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

  // NAF digits of one sign in a constant, as xfc_csum forms them
  function automatic int digits(int constant, int sign);
    int v = constant;
    int count = 0;
    for (int b = 0; b < 20; b++) begin
      if (v % 2 != 0) begin
        int d = ((v & 3) == 1) ? 1 : -1;
        if (d == sign)
          count++;
        v = v - d;
      end
      v = v >>> 1;
    end
    return count;
  endfunction

  // Each difference can be formed either way round at no cost, which flips the signs of its
  // digits. The merged tree pairs digits of Q and O with the same sign, so we take the first
  // choice that pairs the most of them.
  function automatic logic [HALF-1:0] flips();
    logic [HALF-1:0] best = '0;
    int best_pairs = -1;
    int o_plus = 0;
    int o_minus = 0;
    for (int i = 0; i <= HALF; i++) begin
      o_plus += digits(element(EO_RE, i), 1);
      o_minus += digits(element(EO_RE, i), -1);
    end
    for (int choice = 0; choice < (1 << HALF); choice++) begin
      int q_plus = 0;
      int q_minus = 0;
      int pairs;
      for (int i = 0; i < HALF; i++) begin
        int constant = choice[i] ? -element(EL_IM, i) : element(EL_IM, i);
        q_plus += digits(constant, 1);
        q_minus += digits(constant, -1);
      end
      pairs = (q_plus < o_plus ? q_plus : o_plus) + (q_minus < o_minus ? q_minus : o_minus);
      if (pairs > best_pairs) begin
        best = HALF'(choice);
        best_pairs = pairs;
      end
    end
    return best;
  endfunction

  // Q's constants for the differences as the fold forms them
  function automatic logic [18*HALF-1:0] q_constants(logic [HALF-1:0] flip);
    logic [18*HALF-1:0] result;
    for (int n = 0; n < HALF; n++)
      result[18 * n +: 18] = 18'(flip[n] ? -element(EL_IM, n) : element(EL_IM, n));
    return result;
  endfunction
  /* verilator coverage_on */

  localparam int TW = total_width();
  localparam logic [HALF-1:0] FLIP = flips();

  // folded taps, part 0 real and part 1 imaginary, with the copy of the sums for O
  logic signed [18:0] sum [2][HALF + 1];
  logic signed [18:0] sum_one [2][HALF + 1];
  logic signed [18:0] diff [2][HALF];
  logic [1:0] kind_delay [SUM_LATENCY + 1];

  // The lanes meet in the fold chains, (a | b) + (c | d) for a sum and ~(a | b) + (c | d) + 1
  // for a difference. The differences have the newer tap on a and b and come out negated,
  // except where FLIP puts the older tap there, and Q's constants follow, so the tree gives
  // -Q. The final adder makes up for that. An edge clears the copy of the sums and a
  // one-channel sub-band the differences, with the synchronous reset of their flip-flops.
  localparam logic [15:0] OR_SUM = 16'h111e;
  localparam logic [15:0] OR_NEGATED_DIFFERENCE = 16'heee1;

  function automatic logic signed [18:0] part_of(cplx18_t value, int part);
    return part == 0 ? 19'(value.re) : 19'(value.im);
  endfunction

  for (genvar i = 0; i < HALF; i++) begin : fold
    for (genvar part = 0; part < 2; part++) begin : fold_part
      logic signed [18:0] a, b, c, d, sum_now, diff_now;

      if (i == 0) begin : newest_tap
        assign a = part_of(newest, part);
        assign b = '0;
      end else begin : older_tap
        assign a = part_of(lane_tap[0][i - 1], part);
        assign b = part_of(lane_tap[1][i - 1], part);
      end
      assign c = part_of(lane_tap[0][N_E - 2 - i], part);
      assign d = part_of(lane_tap[1][N_E - 2 - i], part);

      xfs_chain #(.WIDTH(19), .INIT(OR_SUM)) sum_chain (
        .a(a), .b(b), .c(c), .d(d), .carry_in(1'b0), .sum(sum_now));
      if (FLIP[i]) begin : older_first
        xfs_chain #(.WIDTH(19), .INIT(OR_NEGATED_DIFFERENCE)) difference_chain (
          .a(c), .b(d), .c(a), .d(b), .carry_in(1'b1), .sum(diff_now));
      end else begin : newer_first
        xfs_chain #(.WIDTH(19), .INIT(OR_NEGATED_DIFFERENCE)) difference_chain (
          .a(a), .b(b), .c(c), .d(d), .carry_in(1'b1), .sum(diff_now));
      end

      always_ff @(posedge clk) begin
        sum[part][i] <= sum_now;
        sum_one[part][i] <= kind[1] ? sum_now : '0;
        diff[part][i] <= kind[1] ? '0 : diff_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      logic signed [18:0] middle;
      middle = part_of(lane_tap[0][HALF - 1], part) | part_of(lane_tap[1][HALF - 1], part);
      sum[part][HALF] <= middle;
      sum_one[part][HALF] <= kind[1] ? middle : '0;
    end
    kind_delay[0] <= kind;
    for (int i = 1; i <= SUM_LATENCY; i++)
      kind_delay[i] <= kind_delay[i - 1];
  end

  // constant sums of both parts, the rounding bias in P, -Q or O from the merged tree
  logic signed [18:0] unused [2][1];
  logic signed [TW-1:0] p [2], merged [2];

  assign unused[0][0] = '0;
  assign unused[1][0] = '0;

  xfc_csum #(.N(HALF + 1), .COEF(EL_RE[18*(HALF+1)-1:0]), .BIAS(BIAS), .OUT_WIDTH(TW), .LATENCY(SUM_LATENCY))
    el_re (.clk, .x(sum), .x2(unused), .y(p));
  xfc_csum #(.N(HALF), .COEF(q_constants(FLIP)), .N2(HALF + 1), .COEF2(EO_RE[18*(HALF+1)-1:0]),
             .OUT_WIDTH(TW), .LATENCY(SUM_LATENCY))
    el_im_eo (.clk, .x(diff), .x2(sum_one), .y(merged));

  // Each root register holds zero or the bias in the kinds that do not read it, using the
  // synchronous set and reset of the flip-flops. A one-channel edge keeps O, with the bias in
  // place of Q, and an edge keeps P and Q. The final adder then takes P or O as one operand
  // and Q as the other. Q is negated, so it is inverted for the upper edge (re) and the lower
  // edge (im).
  logic signed [TW-1:0] root_p [2], root_q [2], root_o [2];

  always_ff @(posedge clk)
    for (int part = 0; part < 2; part++)
      if (kind_delay[SUM_LATENCY][1]) begin
        root_p[part] <= '0;
        root_q[part] <= TW'(BIAS);
        root_o[part] <= merged[part];
      end else begin
        root_p[part] <= p[part];
        root_q[part] <= merged[part];
        root_o[part] <= '0;
      end

  // kind selects, one register each so that each drives one adder
  logic lower, upper;

  always_ff @(posedge clk) begin
    lower <= kind_delay[SUM_LATENCY] == 2'd0;
    upper <= kind_delay[SUM_LATENCY] == 2'd1;
  end

  // lower P + jQ, upper P - jQ, one channel O plus the bias, with Q negated
  localparam logic [15:0] FINAL = 16'he11e;   // (a | b) ^ c ^ d

  logic signed [TW-1:0] total_re, total_im;

  xfs_chain #(.WIDTH(TW), .INIT(FINAL)) final_re (
    .a(root_p[0]), .b(root_o[0]), .c(root_q[1]), .d({TW{upper}}), .carry_in(upper), .sum(total_re));
  xfs_chain #(.WIDTH(TW), .INIT(FINAL)) final_im (
    .a(root_p[1]), .b(root_o[1]), .c(root_q[0]), .d({TW{lower}}), .carry_in(lower), .sum(total_im));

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
