// Bilinear transform engine of one band. The product stage walks the sub-bands
// of three or more channels in channel order, four products per cycle: each
// lane sums the unit-coded window of 16 channels and multiplies by its
// constant, and lanes 0 and 2 can borrow the multipliers of lanes 1 and 3 for a
// complex constant. The output stage then walks every sub-band again, three
// outputs per cycle from the stored products, or straight from the conditioned
// values for one and two channels, and queues them per transform lane.
module xform_engine import das_pkg::*, das_xform_pkg::*, xform_pkg::*; #(
  parameter string A_FILE = "rtl/gen/xform_a.mem",
  parameter string D_FILE = "rtl/gen/xform_d.mem",
  parameter string C_FILE = "rtl/gen/xform_c.mem"
) (
  input  logic clk,
  input  logic rst,
  input  logic band,

  // product stage of a block starts, its conditioned values are complete
  input  logic start,
  input  logic [3:0] start_block,

  // plan of the four blocks in flight, indexed by m mod 4
  input  logic [4:0] first [4][N_SUBBANDS],
  input  logic [4:0] width [4][N_SUBBANDS],
  input  logic [2:0] rank [4][N_SUBBANDS],
  input  logic [2:0] order [4][N_SUBBANDS],      // sub-band of each rank
  input  logic [3:0] count [4],
  input  logic [2:0] wide [4][N_SUBBANDS],      // sub-bands of three or more channels by rank
  input  logic [3:0] wide_count [4],

  input  logic [35:0] conditioned [2][N_CHANNELS],   // W by m mod 2 and channel

  output logic [4:0] small_address,              // {m mod 4, rank}
  input  logic [35:0] small_value [2],

  output xform_stream_t xf
);

  localparam int LANES = XF_LANES;
  localparam int OUTPUTS = XF_OUTPUTS;
  localparam int SLOTS = XF_SLOTS;
  localparam int A_SUM = sum_latency(K_MAX + 1);
  localparam int C_SUM = sum_latency(SLOTS + 1);
  // issue to product written: window, sums, rounding, operands, products, rounding
  localparam int PRODUCT_LATENCY = 1 + A_SUM + 1 + 1 + 1 + 1;
  // every product of the block is stored before the output stage reads it
  localparam int OUTPUT_LEAD = CYCLES_PER_BLOCK + PRODUCT_LATENCY;

  // per-size fields of the flat tables; a loop of constant selects keeps the
  // variable index from becoming a multiplication that synthesis maps to a DSP
  function automatic logic [7:0] field(logic [(K_MAX+1)*8-1:0] table_, int bits, logic [4:0] k);
    logic [7:0] value = '0;
    for (int i = 0; i <= K_MAX; i++)
      if (k == 5'(i))
        value = 8'(table_[bits * i +: 8] & ((1 << bits) - 1));
    return value;
  endfunction

  function automatic logic [(K_MAX+1)*8-1:0] widen(logic [(K_MAX+1)*4-1:0] table_);
    logic [(K_MAX+1)*8-1:0] value = '0;
    for (int i = 0; i <= K_MAX; i++)
      value[8 * i +: 8] = 8'(table_[4 * i +: 4]);
    return value;
  endfunction

  localparam logic [(K_MAX+1)*8-1:0] A_CYCLES = widen(XF_A_CYCLES);
  localparam logic [(K_MAX+1)*8-1:0] C_CYCLES = widen(XF_C_CYCLES);
  localparam logic [(K_MAX+1)*8-1:0] SHIFT_A = widen(XF_SA);
  localparam logic [(K_MAX+1)*8-1:0] SHIFT_C = widen(XF_SC);
  localparam int SHIFT_A2 = int'(XF_SA[4 * 2 +: 4]);
  localparam int SHIFT_C2 = int'(XF_SC[4 * 2 +: 4]);

  logic [3*K_MAX*LANES-1:0] a_rom [XF_A_DEPTH];
  logic [38*LANES-1:0] d_rom [XF_A_DEPTH];
  logic [3*SLOTS*OUTPUTS-1:0] c_rom [XF_C_DEPTH];

  initial begin
    $readmemh(A_FILE, a_rom);
    $readmemh(D_FILE, d_rom);
    $readmemh(C_FILE, c_rom);
  end

  // Unit code times a complex value, real or imaginary part, as the selected
  // part with every bit inverted when negated. Each negation misses its +1,
  // which negated() counts so that the sum adds it back once.
  function automatic logic signed [23:0] unit_part(logic [2:0] code, logic signed [17:0] re,
                                                   logic signed [17:0] im, bit imaginary);
    logic signed [23:0] x, y;
    x = 24'(re);
    y = 24'(im);
    case (code)
      UNIT_ONE:       return imaginary ? y : x;
      UNIT_MINUS_ONE: return imaginary ? ~y : ~x;
      UNIT_J:         return imaginary ? x : ~y;
      UNIT_MINUS_J:   return imaginary ? ~x : y;
      default:        return '0;
    endcase
  endfunction

  function automatic bit negated(logic [2:0] code, bit imaginary);
    case (code)
      UNIT_MINUS_ONE: return 1'b1;
      UNIT_J:         return !imaginary;
      UNIT_MINUS_J:   return imaginary;
      default:        return 1'b0;
    endcase
  endfunction

  // product stage sequencing

  logic a_busy;
  logic [1:0] a_bank;
  logic [3:0] a_block;
  logic [2:0] a_index, a_cycle;

  logic [2:0] a_sub;
  logic [4:0] a_k, a_first;
  logic [2:0] a_cycles;

  always_comb begin
    a_sub = wide[a_bank][a_index];
    a_k = width[a_bank][a_sub];
    a_first = first[a_bank][a_sub];
    a_cycles = 3'(field(A_CYCLES, 8, a_k));
  end

  always_ff @(posedge clk)
    if (rst) begin
      a_busy <= 1'b0;
    end else if (start) begin
      a_busy <= wide_count[start_block[1:0]] != 0;
      a_bank <= start_block[1:0];
      a_block <= start_block;
      a_index <= '0;
      a_cycle <= '0;
    end else if (a_busy) begin
      if (a_cycle == a_cycles - 3'd1) begin
        a_cycle <= '0;
        a_index <= a_index + 3'd1;
        if (4'(a_index) == wide_count[a_bank] - 4'd1)
          a_busy <= 1'b0;
      end else begin
        a_cycle <= a_cycle + 3'd1;
      end
    end

  // window and codes, channel c0 + c of the sub-band sits in group (c0 + c) mod 16

  logic [2:0] code_q [LANES][K_MAX];
  logic signed [17:0] win_re [K_MAX], win_im [K_MAX];
  logic [37:0] const_q [LANES];
  logic [3:0] shift_a_q;
  logic issue_q;
  logic [2:0] cycle_q, rank_q;
  logic bank_q;

  always_ff @(posedge clk) begin
    logic [$clog2(XF_A_DEPTH)-1:0] address;
    logic [3*K_MAX*LANES-1:0] codes;
    logic [38*LANES-1:0] consts;
    address = $clog2(XF_A_DEPTH)'(field(XF_A_BASE, 8, a_k)) + $clog2(XF_A_DEPTH)'(a_cycle);
    codes = a_rom[address];
    consts = d_rom[address];
    for (int u = 0; u < LANES; u++) begin
      logic [2:0] column [K_MAX];
      for (int c = 0; c < K_MAX; c++)
        column[c] = codes[3 * K_MAX * u + 3 * c +: 3];
      for (int q = 0; q < K_MAX; q++)
        code_q[u][q] <= column[4'(q) - a_first[3:0]];
      const_q[u] <= consts[38 * u +: 38];
    end
    for (int q = 0; q < K_MAX; q++) begin
      logic [4:0] channel;
      channel = {q < int'(a_first[3:0]) ? ~a_first[4] : a_first[4], 4'(q)};
      {win_re[q], win_im[q]} <= conditioned[a_block[0]][channel];
    end
    issue_q <= a_busy && !rst;
    cycle_q <= a_cycle;
    rank_q <= rank[a_bank][a_sub];
    bank_q <= a_block[0];
    shift_a_q <= 4'(field(SHIFT_A, 8, a_k));
  end

  // pre-additions, rounding by SA

  localparam int DELAY = A_SUM + 1;
  logic signed [23:0] sum_re [LANES], sum_im [LANES];
  logic signed [17:0] a_re [LANES], a_im [LANES];
  logic [37:0] const_d [DELAY][LANES];
  logic [3:0] shift_d [A_SUM];
  logic issue_d [DELAY];
  logic [2:0] cycle_d [DELAY], rank_d [DELAY];
  logic bank_d [DELAY];

  for (genvar u = 0; u < LANES; u++) begin : lane
    logic signed [23:0] term_re [K_MAX + 1], term_im [K_MAX + 1];
    always_comb begin
      term_re[K_MAX] = '0;
      term_im[K_MAX] = '0;
      for (int q = 0; q < K_MAX; q++) begin
        term_re[q] = unit_part(code_q[u][q], win_re[q], win_im[q], 1'b0);
        term_im[q] = unit_part(code_q[u][q], win_re[q], win_im[q], 1'b1);
        term_re[K_MAX] = term_re[K_MAX] + 24'(negated(code_q[u][q], 1'b0));
        term_im[K_MAX] = term_im[K_MAX] + 24'(negated(code_q[u][q], 1'b1));
      end
    end
    xform_sum #(.N(K_MAX + 1), .W(24)) sum_r (.clk, .term(term_re), .total(sum_re[u]));
    xform_sum #(.N(K_MAX + 1), .W(24)) sum_i (.clk, .term(term_im), .total(sum_im[u]));
  end

  always_ff @(posedge clk) begin
    shift_d[0] <= shift_a_q;
    for (int i = 1; i < A_SUM; i++)
      shift_d[i] <= shift_d[i - 1];
    const_d[0] <= const_q;
    issue_d[0] <= issue_q && !rst;
    cycle_d[0] <= cycle_q;
    rank_d[0] <= rank_q;
    bank_d[0] <= bank_q;
    for (int i = 1; i < DELAY; i++) begin
      const_d[i] <= const_d[i - 1];
      issue_d[i] <= issue_d[i - 1] && !rst;
      cycle_d[i] <= cycle_d[i - 1];
      rank_d[i] <= rank_d[i - 1];
      bank_d[i] <= bank_d[i - 1];
    end
    for (int u = 0; u < LANES; u++) begin
      a_re[u] <= sat18(rnde(48'(sum_re[u]), int'(shift_d[A_SUM - 1])));
      a_im[u] <= sat18(rnde(48'(sum_im[u]), int'(shift_d[A_SUM - 1])));
    end
  end

  // constants: two multipliers per lane, lanes 0 and 2 borrow 1 and 3 for complex ones

  logic signed [17:0] coef_a [2 * LANES], operand [2 * LANES];
  logic signed [35:0] product [2 * LANES];
  logic [37:0] const_m [2][LANES];
  logic signed [17:0] a_re_m [2][LANES], a_im_m [2][LANES];
  logic issue_m [3];
  logic [2:0] cycle_m [3], rank_m [3];
  logic bank_m [3];

  always_ff @(posedge clk) begin
    for (int u = 0; u < LANES; u++) begin
      logic [1:0] kind;
      logic signed [17:0] d_re, d_im;
      {kind, d_re, d_im} = const_d[DELAY - 1][u];
      if (kind == D_IMAGINARY) begin
        coef_a[2 * u] <= d_im;
        operand[2 * u] <= a_im[u];
        coef_a[2 * u + 1] <= d_im;
        operand[2 * u + 1] <= a_re[u];
      end else begin
        coef_a[2 * u] <= d_re;
        operand[2 * u] <= a_re[u];
        coef_a[2 * u + 1] <= d_re;
        operand[2 * u + 1] <= a_im[u];
      end
      if (u % 2 == 1) begin
        logic [1:0] left_kind;
        logic signed [17:0] left_re, left_im;
        {left_kind, left_re, left_im} = const_d[DELAY - 1][u - 1];
        if (left_kind == D_COMPLEX) begin
          coef_a[2 * u] <= left_im;
          operand[2 * u] <= a_im[u - 1];
          coef_a[2 * u + 1] <= left_im;
          operand[2 * u + 1] <= a_re[u - 1];
        end
      end
    end
    const_m[0] <= const_d[DELAY - 1];
    const_m[1] <= const_m[0];
    a_re_m[0] <= a_re;
    a_im_m[0] <= a_im;
    a_re_m[1] <= a_re_m[0];
    a_im_m[1] <= a_im_m[0];
    issue_m[0] <= issue_d[DELAY - 1] && !rst;
    cycle_m[0] <= cycle_d[DELAY - 1];
    rank_m[0] <= rank_d[DELAY - 1];
    bank_m[0] <= bank_d[DELAY - 1];
    for (int i = 1; i < 3; i++) begin
      issue_m[i] <= issue_m[i - 1] && !rst;
      cycle_m[i] <= cycle_m[i - 1];
      rank_m[i] <= rank_m[i - 1];
      bank_m[i] <= bank_m[i - 1];
    end
    for (int i = 0; i < 2 * LANES; i++)
      product[i] <= coef_a[i] * operand[i];
  end

  // products, stored by slot 4t + u, sub-band rank and m mod 2

  logic signed [17:0] p_re [LANES], p_im [LANES];

  always_ff @(posedge clk)
    for (int u = 0; u < LANES; u++) begin
      logic [1:0] kind;
      logic signed [17:0] d_re, d_im, x, y;
      logic signed [47:0] re, im;
      {kind, d_re, d_im} = const_m[1][u];
      x = a_re_m[1][u];
      y = a_im_m[1][u];
      re = 48'(product[2 * u]);
      im = 48'(product[2 * u + 1]);
      case (kind)
        D_TRIVIAL: begin
          if (d_re == 18'sd1) begin
            p_re[u] <= x;
            p_im[u] <= y;
          end else if (d_re == -18'sd1) begin
            p_re[u] <= sat18(-48'(x));
            p_im[u] <= sat18(-48'(y));
          end else if (d_im == 18'sd1) begin
            p_re[u] <= sat18(-48'(y));
            p_im[u] <= x;
          end else begin
            p_re[u] <= y;
            p_im[u] <= sat18(-48'(x));
          end
        end
        D_REAL: begin
          p_re[u] <= sat18(rnde(re, 17));
          p_im[u] <= sat18(rnde(im, 17));
        end
        D_IMAGINARY: begin
          p_re[u] <= sat18(rnde(-re, 17));
          p_im[u] <= sat18(rnde(im, 17));
        end
        default: begin
          p_re[u] <= sat18(rnde(re - 48'(product[(2 * u + 2) % (2 * LANES)]), 17));
          p_im[u] <= sat18(rnde(im + 48'(product[(2 * u + 3) % (2 * LANES)]), 17));
        end
      endcase
    end

  logic issue_p;
  logic [2:0] cycle_p, rank_p;
  logic bank_p;

  always_ff @(posedge clk) begin
    issue_p <= issue_m[1] && !rst;
    cycle_p <= cycle_m[1];
    rank_p <= rank_m[1];
    bank_p <= bank_m[1];
  end

  logic [35:0] p_read [SLOTS];
  logic [3:0] p_address;

  for (genvar j = 0; j < SLOTS; j++) begin : slot
    logic [35:0] store [16];
    always_ff @(posedge clk)
      if (issue_p && cycle_p == 3'(j / LANES))
        store[{bank_p, rank_p}] <= {p_re[j % LANES], p_im[j % LANES]};
    assign p_read[j] = store[p_address];
  end

  // output stage sequencing, OUTPUT_LEAD cycles after the product stage

  logic [OUTPUT_LEAD-1:0] lead;
  logic [3:0] lead_block [OUTPUT_LEAD];

  always_ff @(posedge clk) begin
    lead <= {lead[OUTPUT_LEAD-2:0], start && !rst};
    lead_block[0] <= start_block;
    for (int i = 1; i < OUTPUT_LEAD; i++)
      lead_block[i] <= lead_block[i - 1];
  end

  logic c_busy;
  logic [3:0] c_block;
  logic [2:0] c_rank, c_cycle, c_sub, c_cycles;
  logic [4:0] c_k;

  always_comb begin
    c_sub = order[c_block[1:0]][c_rank];
    c_k = width[c_block[1:0]][c_sub];
    c_cycles = 3'(field(C_CYCLES, 8, c_k));
  end

  always_ff @(posedge clk)
    if (rst) begin
      c_busy <= 1'b0;
    end else if (lead[OUTPUT_LEAD-1]) begin
      c_busy <= count[lead_block[OUTPUT_LEAD-1][1:0]] != 0;
      c_block <= lead_block[OUTPUT_LEAD-1];
      c_rank <= '0;
      c_cycle <= '0;
    end else if (c_busy) begin
      if (c_cycle == c_cycles - 3'd1) begin
        c_cycle <= '0;
        c_rank <= c_rank + 3'd1;
        if (4'(c_rank) == count[c_block[1:0]] - 4'd1)
          c_busy <= 1'b0;
      end else begin
        c_cycle <= c_cycle + 3'd1;
      end
    end

  assign p_address = {c_block[0], c_rank};
  assign small_address = {c_block[1:0], c_rank};

  // post-additions, rounding by SC

  logic [2:0] out_code [OUTPUTS][SLOTS];
  logic signed [17:0] pv_re [SLOTS], pv_im [SLOTS];
  logic [35:0] small_q [2];
  logic out_q;
  logic [4:0] out_k;
  logic [3:0] out_r0, out_block;
  logic [2:0] out_sub;

  always_ff @(posedge clk) begin
    logic [3*SLOTS*OUTPUTS-1:0] codes;
    codes = c_rom[$clog2(XF_C_DEPTH)'(field(XF_C_BASE, 8, c_k)) + $clog2(XF_C_DEPTH)'(c_cycle)];
    for (int q = 0; q < OUTPUTS; q++)
      for (int j = 0; j < SLOTS; j++)
        out_code[q][j] <= codes[3 * SLOTS * q + 3 * j +: 3];
    for (int j = 0; j < SLOTS; j++)
      {pv_re[j], pv_im[j]} <= p_read[j];
    small_q <= small_value;
    out_q <= c_busy && !rst;
    out_k <= c_k;
    out_r0 <= {c_cycle, 1'b0} + 4'(c_cycle);
    out_block <= c_block;
    out_sub <= c_sub;
  end

  localparam int OUT_DELAY = C_SUM + 1;
  logic signed [23:0] vsum_re [OUTPUTS], vsum_im [OUTPUTS];
  logic out_d [OUT_DELAY];
  logic [4:0] k_d [OUT_DELAY];
  logic [3:0] r0_d [OUT_DELAY], block_d [OUT_DELAY];
  logic [2:0] sub_d [OUT_DELAY];
  logic [35:0] small_d [OUT_DELAY][2];

  for (genvar q = 0; q < OUTPUTS; q++) begin : output_lane
    logic signed [23:0] term_re [SLOTS + 1], term_im [SLOTS + 1];
    always_comb begin
      term_re[SLOTS] = '0;
      term_im[SLOTS] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        term_re[j] = unit_part(out_code[q][j], pv_re[j], pv_im[j], 1'b0);
        term_im[j] = unit_part(out_code[q][j], pv_re[j], pv_im[j], 1'b1);
        term_re[SLOTS] = term_re[SLOTS] + 24'(negated(out_code[q][j], 1'b0));
        term_im[SLOTS] = term_im[SLOTS] + 24'(negated(out_code[q][j], 1'b1));
      end
    end
    xform_sum #(.N(SLOTS + 1), .W(24)) sum_r (.clk, .term(term_re), .total(vsum_re[q]));
    xform_sum #(.N(SLOTS + 1), .W(24)) sum_i (.clk, .term(term_im), .total(vsum_im[q]));
  end

  always_ff @(posedge clk) begin
    out_d[0] <= out_q && !rst;
    k_d[0] <= out_k;
    r0_d[0] <= out_r0;
    block_d[0] <= out_block;
    sub_d[0] <= out_sub;
    small_d[0] <= small_q;
    for (int i = 1; i < OUT_DELAY; i++) begin
      out_d[i] <= out_d[i - 1] && !rst;
      k_d[i] <= k_d[i - 1];
      r0_d[i] <= r0_d[i - 1];
      block_d[i] <= block_d[i - 1];
      sub_d[i] <= sub_d[i - 1];
      small_d[i] <= small_d[i - 1];
    end
  end

  // outputs of the cycle, then one queue per transform lane

  localparam int ENTRY_W = 48;
  logic [OUTPUTS-1:0] v_valid;
  logic [3:0] v_index [OUTPUTS];
  logic [35:0] v_data [OUTPUTS];

  always_comb begin
    logic [4:0] k;
    logic [3:0] shift;
    logic signed [17:0] w0_re, w0_im, w1_re, w1_im;
    k = k_d[C_SUM - 1];
    shift = 4'(field(SHIFT_C, 8, k));
    {w0_re, w0_im} = small_d[C_SUM - 1][0];
    {w1_re, w1_im} = small_d[C_SUM - 1][1];
    for (int q = 0; q < OUTPUTS; q++) begin
      v_index[q] = r0_d[C_SUM - 1] + 4'(q);
      v_valid[q] = out_d[C_SUM - 1] && (5'(r0_d[C_SUM - 1]) + 5'(q) < k);
      v_data[q] = {sat18(rnde(48'(vsum_re[q]), int'(shift))), sat18(rnde(48'(vsum_im[q]), int'(shift)))};
    end
    if (k == 5'd1)
      v_data[0] = {w0_re, w0_im};
    // k = 2 is a sum and a difference (A), unit constants and an identity C
    if (k == 5'd2) begin
      v_data[0] = {sat18(rnde(48'(sat18(rnde(48'(w0_re) + 48'(w1_re), SHIFT_A2))), SHIFT_C2)),
                   sat18(rnde(48'(sat18(rnde(48'(w0_im) + 48'(w1_im), SHIFT_A2))), SHIFT_C2))};
      v_data[1] = {sat18(rnde(48'(sat18(rnde(48'(w0_re) - 48'(w1_re), SHIFT_A2))), SHIFT_C2)),
                   sat18(rnde(48'(sat18(rnde(48'(w0_im) - 48'(w1_im), SHIFT_A2))), SHIFT_C2))};
    end
  end

  logic [ENTRY_W-1:0] v_entry [OUTPUTS];
  logic [OUTPUTS-1:0] v_lane;
  logic [OUTPUTS-1:0] v_valid_q;

  always_ff @(posedge clk) begin
    for (int q = 0; q < OUTPUTS; q++) begin
      logic [3:0] context_;
      context_ = {band, sub_d[C_SUM - 1]};
      v_entry[q] <= {context_, v_index[q], block_d[C_SUM - 1], v_data[q]};
      v_lane[q] <= v_index[q][0] ^ block_d[C_SUM - 1][0];
    end
    v_valid_q <= rst ? '0 : v_valid;
  end

  // The stream is assembled as a packed vector because its field name
  // "context" is a SystemVerilog keyword that some tools reject in a select.
  logic [1:0] lane_valid;
  logic [1:0][ENTRY_W-1:0] lane_head;

  assign xf = {lane_valid,
               lane_head[1][47:44], lane_head[0][47:44],
               lane_head[1][43:40], lane_head[0][43:40],
               lane_head[1][39:36], lane_head[0][39:36],
               lane_head[1][35:0], lane_head[0][35:0]};

  for (genvar l = 0; l < 2; l++) begin : queue
    logic [1:0] push;
    logic [ENTRY_W-1:0] entry [2];

    // at most two of the three outputs of a cycle share a lane
    always_comb begin
      push = '0;
      entry[0] = '0;
      entry[1] = '0;
      for (int q = 0; q < OUTPUTS; q++)
        if (v_valid_q[q] && v_lane[q] == 1'(l)) begin
          if (!push[0]) begin
            push[0] = 1'b1;
            entry[0] = v_entry[q];
          end else begin
            push[1] = 1'b1;
            entry[1] = v_entry[q];
          end
        end
    end

    xform_lane_fifo #(.W(ENTRY_W)) fifo (.clk, .rst, .push, .entry, .valid(lane_valid[l]),
                                         .head(lane_head[l]));
  end

endmodule
