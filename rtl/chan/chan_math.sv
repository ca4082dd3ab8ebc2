// Saturating helpers and twiddle tables shared by the FFT modules
package chan_math;
  import das_pkg::*;

  localparam real PI = 3.14159265358979323846;

  // overflow is found from the sign bits, not by comparison, to keep it off the carry chain
  function automatic logic signed [17:0] sat18(input logic signed [39:0] value);
    logic signed [17:0] result;
    if (value[39:17] != {23{value[39]}})
      result = value[39] ? -18'sd131072 : 18'sd131071;
    else
      result = 18'(value);
    return result;
  endfunction

  function automatic logic signed [17:0] negate(input logic signed [17:0] value);
    return value == -18'sd131072 ? 18'sd131071 : -value;
  endfunction

  // T[p] = round(2^17 cos(pi p / 64)) + j round(2^17 sin(pi p / 64))
  function automatic cplx18_t pre_twiddle(input int p);
    cplx18_t t;
    t.re = 18'(int'(131072.0 * $cos(PI * p / 64.0)));
    t.im = 18'(int'(131072.0 * $sin(PI * p / 64.0)));
    return t;
  endfunction

  // W[e] = round(2^17 cos(2 pi e / 32)) - j round(2^17 sin(2 pi e / 32))
  function automatic logic signed [17:0] twiddle_re(input int e);
    return 18'(int'(131072.0 * $cos(2.0 * PI * e / 32.0)));
  endfunction

  function automatic logic signed [17:0] twiddle_im(input int e);
    return 18'(-int'(131072.0 * $sin(2.0 * PI * e / 32.0)));
  endfunction

  function automatic cplx18_t twiddle(input int e);
    return {twiddle_re(e), twiddle_im(e)};
  endfunction

endpackage
