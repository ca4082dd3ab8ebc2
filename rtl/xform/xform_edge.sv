// Edge filters of one channel lane. EL is conjugate-symmetric and EO is real
// and symmetric about tap D_E, so we fold the history into sums and
// differences of mirrored taps and share the constant products between the
// lower and the upper edge.
module xform_edge import das_coef_pkg::*, xform_pkg::*; (
  input  logic clk,
  input  logic signed [17:0] tap_re [N_E],
  input  logic signed [17:0] tap_im [N_E],
  input  logic [2:0] role,           // role_t of the channel
  output logic signed [17:0] w_re,
  output logic signed [17:0] w_im
);

  localparam int HALF = D_E + 1;     // folded taps 0..D_E
  localparam int SUM_W = 42;

  function automatic logic [HALF*18-1:0] half_of(logic [N_E*18-1:0] coef);
    return coef[HALF*18-1:0];
  endfunction

  localparam int TERMS = edge_terms();
  localparam int LATENCY = edge_latency();

  // folded taps, P[i] = X[i] + X[N_E-1-i] and Q[i] = X[i] - X[N_E-1-i]
  logic signed [18:0] p_re [HALF], p_im [HALF], q_re [HALF], q_im [HALF];
  logic [2:0] role_q [LATENCY];

  always_ff @(posedge clk) begin
    for (int i = 0; i < D_E; i++) begin
      p_re[i] <= tap_re[i] + tap_re[N_E - 1 - i];
      p_im[i] <= tap_im[i] + tap_im[N_E - 1 - i];
      q_re[i] <= tap_re[i] - tap_re[N_E - 1 - i];
      q_im[i] <= tap_im[i] - tap_im[N_E - 1 - i];
    end
    p_re[D_E] <= 19'(tap_re[D_E]);
    p_im[D_E] <= 19'(tap_im[D_E]);
    q_re[D_E] <= '0;
    q_im[D_E] <= '0;
    role_q[0] <= role;
    for (int i = 1; i < LATENCY; i++)
      role_q[i] <= role_q[i - 1];
  end

  // constant sums
  logic signed [SUM_W-1:0] sp_re, sp_im, sq_re, sq_im, se_re, se_im;

  xform_cmac #(.N(HALF), .COEF(half_of(EL_RE)), .TERMS(TERMS)) cmac_sp_re (.clk, .x(p_re), .total(sp_re));
  xform_cmac #(.N(HALF), .COEF(half_of(EL_RE)), .TERMS(TERMS)) cmac_sp_im (.clk, .x(p_im), .total(sp_im));
  xform_cmac #(.N(HALF), .COEF(half_of(EL_IM)), .TERMS(TERMS)) cmac_sq_re (.clk, .x(q_re), .total(sq_re));
  xform_cmac #(.N(HALF), .COEF(half_of(EL_IM)), .TERMS(TERMS)) cmac_sq_im (.clk, .x(q_im), .total(sq_im));
  xform_cmac #(.N(HALF), .COEF(half_of(EO_RE)), .TERMS(TERMS)) cmac_se_re (.clk, .x(p_re), .total(se_re));
  xform_cmac #(.N(HALF), .COEF(half_of(EO_RE)), .TERMS(TERMS)) cmac_se_im (.clk, .x(p_im), .total(se_im));

  // lower edge SP + jSQ, upper edge SP - jSQ, one channel SE
  always_ff @(posedge clk) begin
    logic signed [SUM_W-1:0] re, im;
    case (role_t'(role_q[LATENCY - 2]))
      ROLE_LOWER: begin re = sp_re - sq_im; im = sp_im + sq_re; end
      ROLE_UPPER: begin re = sp_re + sq_im; im = sp_im - sq_re; end
      default:    begin re = se_re; im = se_im; end
    endcase
    w_re <= sat18(rnd(48'(re), S_E));
    w_im <= sat18(rnd(48'(im), S_E));
  end

  // the folding above holds only for these symmetries
  initial
    for (int i = 0; i < N_E; i++) begin
      if (EL_RE[18 * i +: 18] != EL_RE[18 * (N_E - 1 - i) +: 18]
          || $signed(EL_IM[18 * i +: 18]) != -$signed(EL_IM[18 * (N_E - 1 - i) +: 18])
          || EO_RE[18 * i +: 18] != EO_RE[18 * (N_E - 1 - i) +: 18] || EO_IM[18 * i +: 18] != '0)
        $fatal(1, "xform_edge: edge coefficients are not symmetric at tap %0d", i);
    end

endmodule
