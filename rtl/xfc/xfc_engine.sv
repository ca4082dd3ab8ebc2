// Transform engine for sub-bands of three or more channels. A set of k conditioned values
// is taken into the active register file and run as a fixed sequence of beats from the
// beat table. In each beat four row trees form four pre-additions a_i, four slots of two
// multipliers form the products p_i (a complex constant uses two slots whose products are
// added before rounding), and every product is added into the k output accumulators with
// its C code. The outputs leave as one set after the last beat.
module xfc_engine import das_pkg::*, xfc_tables_pkg::*; (
  input  logic clk,
  input  logic rst,
  output logic can_take,
  input  logic take,
  input  cplx18_t set_w [16],
  input  logic [4:0] set_k,
  input  logic [3:0] set_context,
  input  logic [3:0] set_block,
  output logic done,
  output cplx18_t v [16],
  output logic [4:0] done_k,
  output logic [3:0] done_context,
  output logic [3:0] done_block
);

  localparam int STAGES = 10;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic [4:0] k;
    logic [3:0] context_id;
    logic [3:0] block;
  } beat_t;

  // issue

  logic busy;
  logic [2:0] beat, beats;
  beat_t current, issue;
  cplx18_t active [16];

  assign can_take = !busy || beat == beats;

  always_comb begin
    issue = '0;
    if (busy && beat != beats) begin
      issue = current;
      issue.valid = 1'b1;
      issue.first = beat == 3'd0;
      issue.last = beat == beats - 3'd1;
    end else if (take) begin
      issue.valid = 1'b1;
      issue.first = 1'b1;
      issue.last = beat_count(set_k) == 3'd1;
      issue.k = set_k;
      issue.context_id = set_context;
      issue.block = set_block;
    end
  end

  always_ff @(posedge clk) begin
    if (issue.valid && !(busy && beat != beats)) begin
      current <= issue;
      beats <= beat_count(set_k);
      beat <= 3'd1;
      busy <= 1'b1;
      active <= set_w;
    end else if (busy && beat != beats) begin
      beat <= beat + 3'd1;
    end else begin
      busy <= 1'b0;
    end
    if (rst)
      busy <= 1'b0;
  end

  // beat table

  beat_t stage [1:STAGES];
  slot_t [3:0] rom;

  always_ff @(posedge clk) begin
    rom <= beat_rom(beat_base(issue.k) + 6'(issue.first ? 3'd0 : beat));
    stage[1] <= issue;
    for (int i = 2; i <= STAGES; i++)
      stage[i] <= stage[i - 1];
    if (rst)
      for (int i = 1; i <= STAGES; i++)
        stage[i].valid <= 1'b0;
  end

  // unit-coded leaf: returns the value or its complement, and whether it was complemented
  function automatic logic signed [18:0] leaf(logic [2:0] code, logic signed [17:0] re, logic signed [17:0] im,
                                              logic imaginary_part);
    logic signed [18:0] x;
    logic negate;
    case (code)
      3'd1: begin x = imaginary_part ? 19'(im) : 19'(re); negate = 1'b0; end
      3'd2: begin x = imaginary_part ? 19'(im) : 19'(re); negate = 1'b1; end
      3'd3: begin x = imaginary_part ? 19'(re) : 19'(im); negate = !imaginary_part; end
      3'd4: begin x = imaginary_part ? 19'(re) : 19'(im); negate = imaginary_part; end
      default: begin x = '0; negate = 1'b0; end
    endcase
    return negate ? ~x : x;
  endfunction

  // the complement needs a +1 per negated leaf, which we add once per sum
  function automatic logic negated(logic [2:0] code, logic imaginary_part);
    case (code)
      3'd2: return 1'b1;
      3'd3: return !imaginary_part;
      3'd4: return imaginary_part;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic signed [17:0] sat18(logic signed [39:0] value);
    if (value > 40'sd131071)
      return 18'sd131071;
    if (value < -40'sd131072)
      return -18'sd131072;
    return value[17:0];
  endfunction

  function automatic logic signed [39:0] rnde(logic signed [39:0] value, logic [4:0] shift);
    if (shift == 0)
      return value;
    return (value + (40'sd1 <<< (shift - 1)) - 40'sd1 + $signed({39'd0, value[6'(shift)]})) >>> shift;
  endfunction

  // generated shifts, constant when every size has the same one
  function automatic bit same_shift(bit c_stage);
    for (int k = 4; k <= 16; k++)
      if ((c_stage ? shift_c(5'(k)) : shift_a(5'(k))) != (c_stage ? shift_c(5'd3) : shift_a(5'd3)))
        return 1'b0;
    return 1'b1;
  endfunction

  localparam bit FIXED_A = same_shift(1'b0), FIXED_C = same_shift(1'b1);
  localparam logic [4:0] SHIFT_A = 5'(shift_a(5'd3)), SHIFT_C = 5'(shift_c(5'd3));

  function automatic logic [4:0] a_shift(logic [4:0] k);
    return FIXED_A ? SHIFT_A : 5'(shift_a(k));
  endfunction

  function automatic logic [4:0] c_shift(logic [4:0] k);
    return FIXED_C ? SHIFT_C : 5'(shift_c(k));
  endfunction

  // A: four row trees over the active set, one adder level in the first stage so that the
  // complement of the negated leaves has room for its correction count

  logic signed [19:0] pair_sum [4][2][8];
  logic [4:0] leaf_count [4][2];
  logic signed [21:0] half_sum [4][2][2];
  logic [4:0] half_count [4][2];
  logic signed [22:0] total [4][2];

  always_ff @(posedge clk)
    for (int s = 0; s < 4; s++)
      for (int h = 0; h < 2; h++) begin
        logic [4:0] n;
        n = '0;
        for (int g = 0; g < 8; g++) begin
          pair_sum[s][h][g] <= 20'(leaf(rom[s].a_codes[6*g +: 3], active[2*g].re, active[2*g].im, 1'(h)))
                             + 20'(leaf(rom[s].a_codes[6*g+3 +: 3], active[2*g+1].re, active[2*g+1].im, 1'(h)));
          n += 5'(negated(rom[s].a_codes[6*g +: 3], 1'(h))) + 5'(negated(rom[s].a_codes[6*g+3 +: 3], 1'(h)));
        end
        leaf_count[s][h] <= n;
      end

  always_ff @(posedge clk)
    for (int s = 0; s < 4; s++)
      for (int h = 0; h < 2; h++) begin
        for (int q = 0; q < 2; q++)
          half_sum[s][h][q] <= (22'(pair_sum[s][h][4*q]) + 22'(pair_sum[s][h][4*q+1]))
                             + (22'(pair_sum[s][h][4*q+2]) + 22'(pair_sum[s][h][4*q+3]));
        half_count[s][h] <= leaf_count[s][h];
      end

  always_ff @(posedge clk)
    for (int s = 0; s < 4; s++)
      for (int h = 0; h < 2; h++)
        total[s][h] <= 23'(half_sum[s][h][0]) + 23'(half_sum[s][h][1]) + 23'(half_count[s][h]);

  // slot controls follow the data
  slot_t [3:0] slot_at [2:8];

  always_ff @(posedge clk) begin
    slot_at[2] <= rom;
    for (int i = 3; i <= 8; i++)
      slot_at[i] <= slot_at[i - 1];
  end

  cplx18_t a [4];

  always_ff @(posedge clk)
    for (int s = 0; s < 4; s++) begin
      a[s].re <= sat18(rnde(40'(total[s][0]), a_shift(stage[4].k)));
      a[s].im <= sat18(rnde(40'(total[s][1]), a_shift(stage[4].k)));
    end

  // D: products and unit rotations

  logic signed [35:0] product_re [4], product_im [4];
  cplx18_t unit_value [4];

  always_ff @(posedge clk)
    for (int s = 0; s < 4; s++) begin
      product_re[s] <= a[s].re * slot_at[5][s].constant;
      product_im[s] <= a[s].im * slot_at[5][s].constant;
      case (slot_at[5][s].unit)
        2'd0: unit_value[s] <= a[s];
        2'd1: unit_value[s] <= '{re: sat18(-40'(a[s].re)), im: sat18(-40'(a[s].im))};
        2'd2: unit_value[s] <= '{re: sat18(-40'(a[s].im)), im: a[s].re};
        default: unit_value[s] <= '{re: a[s].im, im: sat18(-40'(a[s].re))};
      endcase
    end

  logic signed [36:0] scaled_re [4], scaled_im [4];
  cplx18_t unit_delay [4];

  always_ff @(posedge clk)
    for (int s = 0; s < 4; s++) begin
      logic signed [36:0] re, im;
      if (slot_at[6][s].mode == 2'd2) begin
        re = -37'(product_im[s]);
        im = 37'(product_re[s]);
      end else begin
        re = 37'(product_re[s]);
        im = 37'(product_im[s]);
      end
      if (s % 2 == 0 && slot_at[6][s].pair) begin
        re = re - 37'(product_im[s + 1]);
        im = im + 37'(product_re[s + 1]);
      end
      scaled_re[s] <= re;
      scaled_im[s] <= im;
      unit_delay[s] <= unit_value[s];
    end

  cplx18_t p [4];

  always_ff @(posedge clk)
    for (int s = 0; s < 4; s++)
      if (slot_at[7][s].mode == 2'd0) begin
        p[s] <= unit_delay[s];
      end else begin
        p[s].re <= sat18(rnde(40'(scaled_re[s]), 5'd17));
        p[s].im <= sat18(rnde(40'(scaled_im[s]), 5'd17));
      end

  // C: every product into the output accumulators

  logic signed [20:0] c_part [16][2];
  logic [2:0] c_count [16][2];
  logic signed [23:0] accumulator [16][2];

  always_ff @(posedge clk)
    for (int r = 0; r < 16; r++)
      for (int h = 0; h < 2; h++) begin
        logic [2:0] n;
        n = '0;
        for (int s = 0; s < 4; s++)
          n += 3'(negated(slot_at[8][s].c_codes[3*r +: 3], 1'(h)));
        c_part[r][h] <= (21'(leaf(slot_at[8][0].c_codes[3*r +: 3], p[0].re, p[0].im, 1'(h)))
                       + 21'(leaf(slot_at[8][1].c_codes[3*r +: 3], p[1].re, p[1].im, 1'(h))))
                      + (21'(leaf(slot_at[8][2].c_codes[3*r +: 3], p[2].re, p[2].im, 1'(h)))
                       + 21'(leaf(slot_at[8][3].c_codes[3*r +: 3], p[3].re, p[3].im, 1'(h))));
        c_count[r][h] <= n;
      end

  always_ff @(posedge clk)
    if (stage[9].valid)
      for (int r = 0; r < 16; r++)
        for (int h = 0; h < 2; h++)
          accumulator[r][h] <= (stage[9].first ? 24'sd0 : accumulator[r][h]) + 24'(c_part[r][h]) + 24'(c_count[r][h]);

  // the outputs leave straight from the accumulators, the queue behind registers them
  always_comb begin
    for (int r = 0; r < 16; r++) begin
      v[r].re = sat18(rnde(40'(accumulator[r][0]), c_shift(stage[10].k)));
      v[r].im = sat18(rnde(40'(accumulator[r][1]), c_shift(stage[10].k)));
    end
    done = stage[10].valid && stage[10].last;
    done_k = stage[10].k;
    done_context = stage[10].context_id;
    done_block = stage[10].block;
  end

endmodule
