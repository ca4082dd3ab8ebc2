// Helpers shared by the sub-band transform unit
package xform_pkg;

  import das_coef_pkg::*;

  // roles of a channel in the band plan
  typedef enum logic [2:0] {
    ROLE_NONE, ROLE_INTERIOR, ROLE_LOWER, ROLE_UPPER, ROLE_ONE
  } role_t;

  // registered adder-tree stages for n terms, two adder levels per stage
  function automatic int sum_latency(int n);
    int levels = 1;
    while ((1 << levels) < n)
      levels++;
    return (levels + 1) / 2;
  endfunction

  // non-adjacent form of a constant, digits counted from bit 0
  function automatic int naf_count(longint value);
    int n = 0;
    while (value != 0) begin
      if (value[0]) begin
        value = value - ((value[1:0] == 2'b01) ? 64'sd1 : -64'sd1);
        n++;
      end
      value = value >>> 1;
    end
    return n;
  endfunction

  // bit position (or sign, 0 for +1 and 1 for -1) of digit index of a constant
  function automatic int naf_digit(longint value, int index, bit want_sign);
    int n = 0;
    for (int b = 0; b < 64; b++) begin
      if (value[0]) begin
        bit negative = value[1:0] == 2'b11;
        if (n == index)
          return want_sign ? int'(negative) : b;
        value = value - (negative ? -64'sd1 : 64'sd1);
        n++;
      end
      value = value >>> 1;
    end
    return 0;
  endfunction

  function automatic logic signed [17:0] sat18(logic signed [47:0] value);
    if (value > 48'sd131071)
      return 18'sd131071;
    if (value < -48'sd131072)
      return -18'sd131072;
    return value[17:0];
  endfunction

  // round half up by shift bits
  function automatic logic signed [47:0] rnd(logic signed [47:0] value, int shift);
    if (shift == 0)
      return value;
    return (value + (48'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  // round half to even by shift bits, bit shift of the value is the carry-in
  function automatic logic signed [47:0] rnde(logic signed [47:0] value, int shift);
    logic signed [47:0] carry;
    if (shift == 0)
      return value;
    carry = {47'd0, value[shift]};
    return (value + (48'sd1 <<< (shift - 1)) - 48'sd1 + carry) >>> shift;
  endfunction

  // digits of the longest folded edge-filter sum, and the filter latency
  function automatic int edge_terms();
    int n_el_re = 0, n_el_im = 0, n_eo = 0, n;
    for (int i = 0; i <= D_E; i++) begin
      n_el_re += naf_count(longint'($signed(EL_RE[18 * i +: 18])));
      n_eo += naf_count(longint'($signed(EO_RE[18 * i +: 18])));
      if (i < D_E)
        n_el_im += naf_count(longint'($signed(EL_IM[18 * i +: 18])));
    end
    n = n_el_re > n_el_im ? n_el_re : n_el_im;
    return n > n_eo ? n : n_eo;
  endfunction

  function automatic int edge_latency();
    return 2 + sum_latency(edge_terms() + 1);
  endfunction

endpackage
