// Edge filters of one sub-band channel from its N_E taps. The lower-edge set EL is
// conjugate-symmetric and EO is real and symmetric about tap D_E, so we fold the taps
// into sums and differences first. The real parts of EL and EO weight the sums, the
// imaginary part of EL the differences, and the upper edge (conj EL) only flips the sign
// of the difference term. Constants are built from adders, no multiplier is used.
module xfc_edge import das_pkg::*, das_coef_pkg::*; (
  input  logic clk,
  input  cplx18_t tap [N_E],
  input  logic [1:0] kind,          // 0 lower, 1 upper, 2 one channel
  output cplx18_t w
);

  localparam int HALF = D_E;
  localparam int SUM_LATENCY = 3;
  localparam int LATENCY = SUM_LATENCY + 3;

  function automatic int element(logic [N_E*18-1:0] table_bits, int i);
    return int'($signed(table_bits[18 * i +: 18]));
  endfunction

  function automatic bit folds();
    bit ok = N_E == 2 * D_E + 1 && element(EL_IM, D_E) == 0;
    for (int i = 0; i < N_E; i++) begin
      ok &= element(EL_RE, i) == element(EL_RE, N_E - 1 - i);
      ok &= element(EL_IM, i) == -element(EL_IM, N_E - 1 - i);
      ok &= element(EO_RE, i) == element(EO_RE, N_E - 1 - i);
      ok &= element(EO_IM, i) == 0;
    end
    return ok;
  endfunction

  if (!folds()) begin : asymmetric
    $error("xfc_edge: the edge coefficients are not symmetric about D_E");
  end

  // folded taps
  logic signed [18:0] sum_re [HALF + 1], sum_im [HALF + 1];
  logic signed [18:0] diff_re [HALF], diff_im [HALF];

  always_ff @(posedge clk) begin
    for (int i = 0; i < HALF; i++) begin
      sum_re[i] <= 19'(tap[i].re) + 19'(tap[N_E - 1 - i].re);
      sum_im[i] <= 19'(tap[i].im) + 19'(tap[N_E - 1 - i].im);
      diff_re[i] <= 19'(tap[i].re) - 19'(tap[N_E - 1 - i].re);
      diff_im[i] <= 19'(tap[i].im) - 19'(tap[N_E - 1 - i].im);
    end
    sum_re[HALF] <= 19'(tap[HALF].re);
    sum_im[HALF] <= 19'(tap[HALF].im);
  end

  // constant sums
  localparam int SW = 40;
  logic signed [SW-1:0] p_re, p_im, q_re, q_im, o_re, o_im;

  xfc_csum #(.N(HALF + 1), .COEF(EL_RE[18*(HALF+1)-1:0]), .LATENCY(SUM_LATENCY)) el_re_of_re (.clk, .x(sum_re), .y(p_re));
  xfc_csum #(.N(HALF + 1), .COEF(EL_RE[18*(HALF+1)-1:0]), .LATENCY(SUM_LATENCY)) el_re_of_im (.clk, .x(sum_im), .y(p_im));
  xfc_csum #(.N(HALF), .COEF(EL_IM[18*HALF-1:0]), .LATENCY(SUM_LATENCY)) el_im_of_re (.clk, .x(diff_re), .y(q_re));
  xfc_csum #(.N(HALF), .COEF(EL_IM[18*HALF-1:0]), .LATENCY(SUM_LATENCY)) el_im_of_im (.clk, .x(diff_im), .y(q_im));
  xfc_csum #(.N(HALF + 1), .COEF(EO_RE[18*(HALF+1)-1:0]), .LATENCY(SUM_LATENCY)) eo_of_re (.clk, .x(sum_re), .y(o_re));
  xfc_csum #(.N(HALF + 1), .COEF(EO_RE[18*(HALF+1)-1:0]), .LATENCY(SUM_LATENCY)) eo_of_im (.clk, .x(sum_im), .y(o_im));

  logic [1:0] kind_delay [SUM_LATENCY + 1];

  always_ff @(posedge clk) begin
    kind_delay[0] <= kind;
    for (int i = 1; i <= SUM_LATENCY; i++)
      kind_delay[i] <= kind_delay[i - 1];
  end

  // lower P + jQ, upper P - jQ, one channel O
  logic signed [SW:0] total_re, total_im;

  always_ff @(posedge clk)
    case (kind_delay[SUM_LATENCY])
      2'd0: begin
        total_re <= (SW+1)'(p_re) - (SW+1)'(q_im);
        total_im <= (SW+1)'(p_im) + (SW+1)'(q_re);
      end
      2'd1: begin
        total_re <= (SW+1)'(p_re) + (SW+1)'(q_im);
        total_im <= (SW+1)'(p_im) - (SW+1)'(q_re);
      end
      default: begin
        total_re <= (SW+1)'(o_re);
        total_im <= (SW+1)'(o_im);
      end
    endcase

  // round half up and saturate
  function automatic logic signed [17:0] round_edge(logic signed [SW:0] v);
    logic signed [SW:0] r;
    r = (v + (SW+1)'(1 <<< (S_E - 1))) >>> S_E;
    if (r > 131071)
      return 18'sd131071;
    if (r < -131072)
      return -18'sd131072;
    return r[17:0];
  endfunction

  always_ff @(posedge clk) begin
    w.re <= round_edge(total_re);
    w.im <= round_edge(total_im);
  end

endmodule
