// Sum of x[i] times fixed coefficients, built from shifted adds of their
// non-adjacent-form digits
module xform_cmac import xform_pkg::*; #(
  parameter int N = 7,
  parameter logic [N*18-1:0] COEF = '0,
  parameter int IN_W = 19,
  parameter int OUT_W = 42,
  parameter int TERMS = 1      // padded term count, equal for every instance of a filter
) (
  input  logic clk,
  input  logic signed [IN_W-1:0] x [N],
  output logic signed [OUT_W-1:0] total
);

  function automatic longint coef(int i);
    return longint'($signed(COEF[18 * i +: 18]));
  endfunction

  function automatic int first_term(int i);
    int n = 0;
    for (int t = 0; t < i; t++)
      n += naf_count(coef(t));
    return n;
  endfunction

  function automatic int negative_digits();
    int n = 0;
    for (int t = 0; t < N; t++)
      for (int d = 0; d < naf_count(coef(t)); d++)
        n += naf_digit(coef(t), d, 1'b1);
    return n;
  endfunction

  localparam int USED = first_term(N);

  // A negative digit adds the inverted shifted value, and the missing +1 of
  // every such negation is added once as the last term.
  logic signed [OUT_W-1:0] term [TERMS + 1];

  for (genvar i = 0; i < N; i++) begin : tap
    for (genvar d = 0; d < naf_count(coef(i)); d++) begin : digit
      localparam int SHIFT = naf_digit(coef(i), d, 1'b0);
      localparam bit NEGATIVE = naf_digit(coef(i), d, 1'b1) != 0;
      logic signed [OUT_W-1:0] shifted;
      assign shifted = OUT_W'(x[i]) <<< SHIFT;
      assign term[first_term(i) + d] = NEGATIVE ? ~shifted : shifted;
    end
  end

  for (genvar t = USED; t < TERMS; t++) begin : pad
    assign term[t] = '0;
  end

  assign term[TERMS] = OUT_W'(negative_digits());

  xform_sum #(.N(TERMS + 1), .W(OUT_W)) tree (.clk, .term, .total);

  initial
    if (USED > TERMS)
      $fatal(1, "xform_cmac: %0d digits exceed %0d terms", USED, TERMS);

endmodule
