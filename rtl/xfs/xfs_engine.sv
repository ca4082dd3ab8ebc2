// Folded transform engine for sub-bands of three or more channels. A sub-band runs as BEATS[k]
// beats of the beat table in xfs_tables_pkg. In each beat four trees of eight unit-coded leaves
// form row sums of the folded inputs, four slots of two multipliers form the products, and the
// products add with unit codes into the U and V accumulators, which leave as one set. The adders
// are CCU2C chains (xfs_chain), so that the sign and the enable of a term cost no LUT of their own.
// A start and its size come one cycle before the first beat. The leaves load the folded inputs
// FOLD_READ cycles after each beat, so fold must hold the sub-band from FOLD_READ cycles after its
// first beat to FOLD_READ cycles after its last.
module xfs_engine import das_pkg::*, xfs_pkg::*, xfs_tables_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic [4:0] k,
  input  logic [3:0] context_id,
  input  logic [3:0] block,
  input  fold_t fold,
  output set_t set,
  output logic [7:1][1:0] sixteen,    // copies of a valid set's k[4] for the output queue's adders
  output logic ending                 // a set leaves in the next cycle unless a reset comes first
);

  // stage n holds a beat n cycles after its beat cycle
  localparam int LAST_STAGE = 13;
  localparam int LEAF_STAGE = 2;      // tree fields at the leaves
  localparam int SLOT_LOOKUP = 3;     // slot fields read from the table
  localparam int SUM_LOOKUP = 8;      // U and V fields read from the table

  if (TREE_BITS != VALUE_BITS + 4) begin : saturate_check
    $error("xfs_engine: xfs_saturate takes rows of %0d bits, not %0d", VALUE_BITS + 4, TREE_BITS);
  end

  if (LAST_STAGE != ENGINE_LATENCY || LEAF_STAGE != FOLD_READ) begin : latency_check
    $error("xfs_engine: pipeline depth %0d or leaf stage %0d differs from the table package", LAST_STAGE, LEAF_STAGE);
  end

  typedef struct packed {
    logic valid;
    logic last;
    logic [5:0] address;
    logic [4:0] k;
    logic [3:0] context_id;
    logic [3:0] block;
  } tag_t;

  // sequencer

  logic active;
  logic take;
  logic [4:0] take_k;
  logic [3:0] take_context, take_block;
  logic [5:0] address;
  logic [5:0] address_next;
  tree_t word;
  tag_t tag [1:LAST_STAGE];

  // a lookup rather than two comparisons, which would put carry chains on the start path
  function automatic logic sized(logic [4:0] size);
    logic known;
    case (size)
      5'd3, 5'd4, 5'd5, 5'd6, 5'd7, 5'd8, 5'd9, 5'd10, 5'd11, 5'd12, 5'd13, 5'd14, 5'd15,
      5'd16: known = 1'b1;
      default: known = 1'b0;
    endcase
    return known;
  endfunction

  // The start comes a cycle ahead of the first beat, so the beat address is a register that
  // loads the first address with the start and takes the following one from a counter kept
  // one beat ahead, and the lookup of the last flag starts from flip-flops with no adder on
  // them. The block RAMs of the tree fields take the same address as their own address
  // register. The fabric register is a copy_reg instance, because synthesis otherwise moves it
  // behind the lookup of the last flag, which it maps as a ROM, and that put the lookup on the
  // path from the start.
  logic start_sized;
  logic [5:0] address_load;

  assign start_sized = start && sized(k);
  assign address_load = start_sized ? beat_base(k) : address_next;

  always_ff @(posedge clk) begin
    take <= start_sized;
    take_k <= k;
    take_context <= context_id;
    take_block <= block;
    address_next <= start_sized ? beat_base(k) + 6'd1 : address_next + 6'd1;
    if (rst)
      take <= 1'b0;
  end

  copy_reg #(.WIDTH(6)) address_copy (.clk, .d(address_load), .q(address));

  assign word = tree_word(address);

  always_ff @(posedge clk) begin
    if (take || active)
      active <= !word.last;
    tag[1].valid <= take || active;
    tag[1].last <= word.last;
    tag[1].address <= address;
    if (take) begin
      tag[1].k <= take_k;
      tag[1].context_id <= take_context;
      tag[1].block <= take_block;
    end
    for (int n = 2; n <= LAST_STAGE; n++)
      tag[n] <= tag[n - 1];
    if (rst) begin
      active <= 1'b0;
      for (int n = 1; n <= LAST_STAGE; n++)
        tag[n].valid <= 1'b0;
    end
  end

  // Tree fields, one block RAM per tree, valid in stage 2. Each block RAM takes the address a
  // cycle ahead in its own address register, and its array output takes about 4.3 ns to leave
  // the block in the beat cycle. The register behind it (stage 1) sits next to the block, and
  // the next one takes the fields across to the leaves of its tree.

  leaf_t leaf_read [4];
  leaf_t leaf_early [4];
  logic [7:0] read_d;
  logic [3:0][7:0] leaf_enable;
  logic [3:0][7:0][1:0] leaf_negate;

  always_ff @(posedge clk) begin
    leaf_read[0] <= leaf_word_0(address_load);
    leaf_read[1] <= leaf_word_1(address_load);
    leaf_read[2] <= leaf_word_2(address_load);
    leaf_read[3] <= leaf_word_3(address_load);
  end

  always_ff @(posedge clk) begin
    leaf_early <= leaf_read;
    read_d <= leaf_early[2].read_d;
    for (int t = 0; t < 4; t++) begin
      leaf_enable[t] <= leaf_early[t].enable;
      leaf_negate[t] <= leaf_early[t].negate;
    end
  end

  // Leaves: tree 0 and 1 read S, tree 3 reads D, tree 2 either. A disabled leaf is cleared by
  // the register's synchronous reset, so the positions beyond a sub-band's fold indices, which
  // the table never enables, may hold anything. No leaf swaps its parts. For k = 16 the fold
  // stores D[4] to D[7] with their parts crossed, so a leaf of +-j only negates one part.

  logic signed [LEAF_BITS-1:0] leaf [4][8][2];
  logic [3:0][7:0][1:0] leaf_sign;
  logic [3:0][1:0] last_pair_carry;

  for (genvar t = 0; t < 4; t++) begin : tree_leaf
    for (genvar f = 0; f < 8; f++) begin : position
      cplx17_t source;

      assign source = t == 3 || t == 2 && read_d[f] ? fold.d[f] : fold.s[f];

      always_ff @(posedge clk) begin
        if (!leaf_enable[t][f]) begin
          leaf[t][f][0] <= '0;
          leaf[t][f][1] <= '0;
        end else begin
          leaf[t][f][0] <= source.re;
          leaf[t][f][1] <= source.im;
        end
        leaf_sign[t][f] <= leaf_negate[t][f];
      end
    end

    // the generator checks that no tree negates both leaves 6 and 7 of a part
    always_ff @(posedge clk)
      last_pair_carry[t] <= leaf_negate[t][6] | leaf_negate[t][7];
  end

  // LUT functions of xfs_chain, each x(a, b) + y(c, d) with y = 0 for c = d = 0
  localparam logic [15:0] SIGNED_PAIR = 16'h6996;       // (a ^ b) + (c ^ d)
  localparam logic [15:0] SIGNED_TERM = 16'hA55A;       // a + (c ^ d)
  localparam logic [15:0] SIGNED_GATED = 16'h9666;      // (a ^ b) + (c & d)
  localparam logic [15:0] PLAIN_SUM = 16'h5A5A;         // a + c
  localparam logic [15:0] GATED_SUM = 16'h5AAA;         // a + (c & d)
  localparam logic [15:0] NEGATED_DIFFERENCE = 16'h6966;  // (a ^ b) + (~c & d)
  localparam logic [15:0] SELECT_SUM = 16'hD222;        // (a & ~b) + (c & d)
  localparam logic [15:0] INCREMENT = 16'hAAAA;         // a

  // tree sums: pairs and halves in stage 2, the whole tree in stage 3. A negated leaf enters as
  // its complement and one carry-in on its way adds the 1: the pairs take leaves 0, 2, 4 and 6 or
  // 7, the halves 1 and 5, the tree 3.

  logic [3:0][1:0] tree_carry;

  always_ff @(posedge clk)
    for (int t = 0; t < 4; t++)
      tree_carry[t] <= leaf_sign[t][3];

  logic signed [HALF_BITS-1:0] half_now [4][2][2];
  logic signed [HALF_BITS-1:0] half [4][2][2];
  logic signed [TREE_BITS-1:0] row [4][2];

  always_ff @(posedge clk)
    half <= half_now;

  for (genvar t = 0; t < 4; t++) begin : tree_sum
    for (genvar part = 0; part < 2; part++) begin : part_sum
      logic signed [PAIR_BITS-1:0] pair [4];
      logic signed [TREE_BITS-1:0] row_now;

      for (genvar p = 0; p < 4; p++) begin : pair_chain
        logic carry;

        assign carry = p == 3 ? last_pair_carry[t][part] : leaf_sign[t][2 * p][part];

        xfs_chain #(.WIDTH(PAIR_BITS), .INIT(SIGNED_PAIR)) chain (
          .a(PAIR_BITS'(leaf[t][2 * p][part])), .b({PAIR_BITS{leaf_sign[t][2 * p][part]}}),
          .c(PAIR_BITS'(leaf[t][2 * p + 1][part])), .d({PAIR_BITS{leaf_sign[t][2 * p + 1][part]}}),
          .carry_in(carry), .sum(pair[p]));
      end

      for (genvar h = 0; h < 2; h++) begin : half_chain
        xfs_chain #(.WIDTH(HALF_BITS), .INIT(PLAIN_SUM)) chain (
          .a(HALF_BITS'(pair[2 * h])), .b('0), .c(HALF_BITS'(pair[2 * h + 1])), .d('0),
          .carry_in(leaf_sign[t][4 * h + 1][part]), .sum(half_now[t][part][h]));
      end

      xfs_chain #(.WIDTH(TREE_BITS), .INIT(PLAIN_SUM)) tree_chain (
        .a(TREE_BITS'(half[t][part][0])), .b('0), .c(TREE_BITS'(half[t][part][1])), .d('0),
        .carry_in(tree_carry[t][part]), .sum(row_now));

      always_ff @(posedge clk)
        row[t][part] <= row_now;
    end
  end

  // slot fields, read from the table again with the delayed address

  if (OPERAND_SWAP[0] || OPERAND_SWAP[3]) begin : swap_check
    $error("xfs_engine: only slots 1 and 2 can negate the real product of a swapped operand");
  end

  slot_t slot_fields, slot_early;
  logic [3:0] operand_swap [5:8];
  logic [3:0][17:0] constant;
  logic [3:0] combine [5:8];
  logic [3:0] join_carry;
  logic copy [5:9];
  logic [3:0][1:0] saturate [5:9];

  assign slot_fields = slot_word(tag[SLOT_LOOKUP].address);

  // slot_early is the output register of the table's block RAM, and the second register takes
  // the fields across to the slots
  always_ff @(posedge clk) begin
    slot_early <= slot_fields;
    operand_swap[5] <= slot_early.operand_swap & OPERAND_SWAP;
    constant <= slot_early.constant;
    combine[5] <= slot_early.combine;
    copy[5] <= slot_early.copy;
    saturate[5] <= slot_early.saturate;
    for (int n = 6; n <= 8; n++) begin
      operand_swap[n] <= operand_swap[n - 1];
      combine[n] <= combine[n - 1];
    end
    join_carry <= combine[7] | operand_swap[7];
    for (int n = 6; n <= 9; n++) begin
      copy[n] <= copy[n - 1];
      saturate[n] <= saturate[n - 1];
    end
  end

  // products: the multipliers register their operands, so only the saturation of the rows sits
  // in front of them. Both products of a slot take one constant, so the operand swap of an
  // imaginary constant is an exchange of the two products, made in the fabric register behind
  // the multipliers. In front of them it was a third LUT level before the route to the DSP column.
  // A row of VALUE_BITS enters the 18-bit multipliers sign-extended, so the products' top bits
  // above PRODUCT_BITS only repeat the sign.

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] product [4][2];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar t = 0; t < 4; t++) begin : slot
    logic signed [1:0][17:0] operand;

    for (genvar part = 0; part < 2; part++) begin : limit
      logic signed [VALUE_BITS-1:0] limited;

      xfs_saturate saturate (.value(row[t][part]), .result(limited));

      assign operand[part] = 18'(limited);
    end

    if (OPERAND_SWAP[t]) begin : exchanged
      logic signed [1:0][35:0] result;

      xfs_mult_pair mult (.clk, .a(operand), .b(constant[t]), .exchange(operand_swap[7][t]), .p(result));

      assign product[t][0] = result[0];
      assign product[t][1] = result[1];
    end else begin : direct
      for (genvar part = 0; part < 2; part++) begin : multiplier
        chan_mult mult (.clk(clk), .clear(1'b0), .a(operand[part]), .b(constant[t]), .p(product[t][part]));
      end
    end
  end

  // k = 16: the primary slot of a complex constant adds j times the products of its secondary
  // slot (slot 1 takes slot 0 on the sums, slot 2 takes slot 3 on the differences) before
  // rounding. The same chain negates the real product of an imaginary constant, whose products
  // came exchanged.

  function automatic logic round_bit(logic [17:0] value);
    return value[16] && (value[17] || value[15:0] != '0);
  endfunction

  logic signed [PRODUCT_BITS-1:0] joined_now [4][2];
  logic signed [PRODUCT_BITS-1:0] joined [4][2];
  logic [3:0][1:0] round_up, sticky;

  for (genvar t = 0; t < 4; t++) begin : join_slot
    if (t == 1 || t == 2) begin : primary
      localparam int SECONDARY = t == 1 ? 0 : 3;

      xfs_chain #(.WIDTH(PRODUCT_BITS), .INIT(NEGATED_DIFFERENCE)) real_chain (
        .a(product[t][0][PRODUCT_BITS-1:0]), .b({PRODUCT_BITS{operand_swap[8][t]}}),
        .c(product[SECONDARY][1][PRODUCT_BITS-1:0]), .d({PRODUCT_BITS{combine[8][t]}}),
        .carry_in(join_carry[t]), .sum(joined_now[t][0]));
      xfs_chain #(.WIDTH(PRODUCT_BITS), .INIT(GATED_SUM), .CARRY_IN(1'b0)) imaginary_chain (
        .a(product[t][1][PRODUCT_BITS-1:0]), .b('0), .c(product[SECONDARY][0][PRODUCT_BITS-1:0]),
        .d({PRODUCT_BITS{combine[8][t]}}), .carry_in(1'b0), .sum(joined_now[t][1]));
    end else begin : single
      assign joined_now[t][0] = product[t][0][PRODUCT_BITS-1:0];
      assign joined_now[t][1] = product[t][1][PRODUCT_BITS-1:0];
    end
  end

  // The round bit of a joined product would follow its chain through an OR of 16 bits, so only
  // the OR is taken in stage 8 and the rest of the bit in stage 9. Slot 3 repeats slot 1 for
  // k = 16, because V reads slots 2 and 3 and the row on the sums ends in slot 1.
  always_ff @(posedge clk)
    for (int t = 0; t < 4; t++)
      for (int part = 0; part < 2; part++) begin
        joined[t][part] <= joined_now[t][part];
        if (t == 1 || t == 2)
          sticky[t][part] <= joined_now[t][part][15:0] != '0;
        else
          round_up[t][part] <= round_bit(product[t][part][17:0]);
      end

  function automatic logic joined_round(logic [PRODUCT_BITS-1:0] value, logic low);
    return value[16] && (value[17] || low);
  endfunction

  logic [3:0][1:0] round_carry;

  for (genvar part = 0; part < 2; part++) begin : round_select
    assign round_carry[0][part] = round_up[0][part];
    assign round_carry[1][part] = joined_round(joined[1][part], sticky[1][part]);
    assign round_carry[2][part] = joined_round(joined[2][part], sticky[2][part]);
    assign round_carry[3][part] = copy[9] ? round_carry[1][part] : round_up[3][part];
  end

  // rounding half to even and saturation; a trivial product keeps unsaturated the part that its
  // code negates again

  logic signed [Q_BITS-1:0] q [4][2];

  for (genvar t = 0; t < 4; t++) begin : round_slot
    for (genvar part = 0; part < 2; part++) begin : part_round
      logic signed [Q_BITS-1:0] rounded;

      if (t == 3) begin : repeat_chain
        xfs_chain #(.WIDTH(Q_BITS), .INIT(SELECT_SUM)) chain (
          .a(joined[3][part][Q_BITS+16:17]), .b({Q_BITS{copy[9]}}), .c(joined[1][part][Q_BITS+16:17]),
          .d({Q_BITS{copy[9]}}),
          .carry_in(round_carry[3][part]), .sum(rounded));
      end else begin : own_chain
        xfs_chain #(.WIDTH(Q_BITS), .INIT(INCREMENT)) chain (
          .a(joined[t][part][Q_BITS+16:17]), .b('0), .c('0), .d('0),
          .carry_in(round_carry[t][part]), .sum(rounded));
      end

      always_ff @(posedge clk)
        if (saturate[9][t][part] && rounded[Q_BITS-1] != rounded[Q_BITS-2])
          q[t][part] <= {rounded[Q_BITS-1], rounded[Q_BITS-1], {(Q_BITS - 2){!rounded[Q_BITS-1]}}};
        else
          q[t][part] <= rounded;
    end
  end

  // sum fields: output o < 9 is U[o] from slots 0, 1 and 2, output 8 + f is V[f] from slots 2 and 3

  localparam int OUTPUTS = 16;

  function automatic logic [2:0] used_of(int o);
    return o < 9 ? U_USED[o] : {1'b0, V_USED[o - 8]};
  endfunction

  function automatic logic [2:0] swap_of(int o);
    return o < 9 ? U_SWAP[o] : {1'b0, V_SWAP[o - 8]};
  endfunction

  // Slot and code index of the i-th used source of an output. It sets only parameters, so it
  // runs at elaboration and is left out of line coverage.
  /* verilator coverage_off */
  function automatic int source_of(int o, int i);
    int n;
    n = 0;
    for (int s = 0; s < 3; s++)
      if (used_of(o)[s]) begin
        if (n == i)
          return s;
        n++;
      end
    return 0;
  endfunction
  /* verilator coverage_on */

  sum_t sum_fields, sum_early;
  logic [OUTPUTS-1:0][2:0] term_enable, term_swap;
  logic [OUTPUTS-1:0][2:0][1:0] term_negate [10:12];
  logic [OUTPUTS-1:0] keep [10:12];

  assign sum_fields = sum_word(tag[SUM_LOOKUP].address);

  // sum_early is the output register of the table's block RAM. A sum keeps its value from the
  // second beat on; the flag is one register per sum, because a single one would drive every
  // accumulator chain across the die.
  always_ff @(posedge clk) begin
    sum_early <= sum_fields;
    for (int o = 0; o < OUTPUTS; o++) begin
      if (o < 9) begin
        term_enable[o] <= sum_early.u_enable[o] & used_of(o);
        term_swap[o] <= sum_early.u_swap[o] & swap_of(o);
        term_negate[10][o] <= sum_early.u_negate[o];
        keep[10][o] <= sum_early.u_keep[o];
      end else begin
        term_enable[o] <= {1'b0, sum_early.v_enable[o - 8]} & used_of(o);
        term_swap[o] <= {1'b0, sum_early.v_swap[o - 8]} & swap_of(o);
        term_negate[10][o] <= {2'b00, sum_early.v_negate[o - 8]};
        keep[10][o] <= sum_early.v_keep[o - 8];
      end
    end
    for (int n = 11; n <= 12; n++) begin
      term_negate[n] <= term_negate[n - 1];
      keep[n] <= keep[n - 1];
    end
  end

  // accumulators: the terms of a beat add in stage 11, the beat into the sum in stage 12. The
  // sums run on in idle cycles, because set is read only in the cycle after the last beat.

  logic signed [SUM_BITS-1:0] total [OUTPUTS][2];

  for (genvar o = 0; o < OUTPUTS; o++) begin : output_sum
    localparam logic [2:0] USED = used_of(o);
    localparam logic [2:0] SWAP = swap_of(o);
    localparam int TERMS = int'(USED[0]) + int'(USED[1]) + int'(USED[2]);

    for (genvar part = 0; part < 2; part++) begin : part_sum
      logic signed [Q_BITS-1:0] term [TERMS > 0 ? TERMS : 1];
      logic signed [SUM_BITS-1:0] total_now;

      for (genvar i = 0; i < TERMS; i++) begin : term_leaf
        localparam int SOURCE = source_of(o, i);
        localparam int SLOT = o < 9 ? SOURCE : SOURCE + 2;

        always_ff @(posedge clk)
          if (!term_enable[o][SOURCE])
            term[i] <= '0;
          else if (SWAP[SOURCE] && term_swap[o][SOURCE])
            term[i] <= q[SLOT][1 - part];
          else
            term[i] <= q[SLOT][part];
      end

      if (TERMS == 1) begin : one
        localparam int LAST = source_of(o, 0);
        logic signed [Q_BITS-1:0] held_term;

        always_ff @(posedge clk)
          held_term <= term[0];

        xfs_chain #(.WIDTH(SUM_BITS), .INIT(SIGNED_GATED)) sum_chain (
          .a(SUM_BITS'(held_term)), .b({SUM_BITS{term_negate[12][o][LAST][part]}}),
          .c(total[o][part]), .d({SUM_BITS{keep[12][o]}}),
          .carry_in(term_negate[12][o][LAST][part]), .sum(total_now));
      end else if (TERMS >= 2) begin : several
        localparam int FIRST = source_of(o, 0);
        localparam int SECOND = source_of(o, 1);
        localparam int LAST = source_of(o, TERMS - 1);
        logic signed [TERM1_BITS-1:0] first_terms;
        logic signed [SUM_BITS-1:0] ready;

        xfs_chain #(.WIDTH(TERM1_BITS), .INIT(SIGNED_PAIR)) pair_chain (
          .a(TERM1_BITS'(term[0])), .b({TERM1_BITS{term_negate[11][o][FIRST][part]}}),
          .c(TERM1_BITS'(term[1])), .d({TERM1_BITS{term_negate[11][o][SECOND][part]}}),
          .carry_in(term_negate[11][o][FIRST][part]), .sum(first_terms));

        if (TERMS == 3) begin : three
          localparam int THIRD = source_of(o, 2);
          logic signed [TERM2_BITS-1:0] all_terms;

          xfs_chain #(.WIDTH(TERM2_BITS), .INIT(SIGNED_TERM)) third_chain (
            .a(TERM2_BITS'(first_terms)), .b('0),
            .c(TERM2_BITS'(term[2])), .d({TERM2_BITS{term_negate[11][o][THIRD][part]}}),
            .carry_in(term_negate[11][o][SECOND][part]), .sum(all_terms));

          always_ff @(posedge clk)
            ready <= SUM_BITS'(all_terms);
        end else begin : two
          always_ff @(posedge clk)
            ready <= SUM_BITS'(first_terms);
        end

        xfs_chain #(.WIDTH(SUM_BITS), .INIT(GATED_SUM)) sum_chain (
          .a(ready), .b('0), .c(total[o][part]), .d({SUM_BITS{keep[12][o]}}),
          .carry_in(term_negate[12][o][LAST][part]), .sum(total_now));
      end else begin : unused
        assign total_now = '0;
      end

      always_ff @(posedge clk)
        total[o][part] <= total_now;
    end
  end

  // finished set

  // The output queue unfolds a set of 16 channels differently, and each part of its seven
  // adders takes its own copy of the flag, a copy_reg instance that synthesis keeps apart.
  logic sixteen_next;

  assign sixteen_next = tag[LAST_STAGE - 1].valid && tag[LAST_STAGE - 1].last && tag[LAST_STAGE - 1].k[4];

  for (genvar i = 0; i < 14; i++) begin : sixteen_copy
    copy_reg copy (.clk, .d(sixteen_next), .q(sixteen[i / 2 + 1][i % 2]));
  end

  // registered from the stage before, so that it shares no logic with the copies above
  always_ff @(posedge clk)
    if (rst)
      ending <= 1'b0;
    else
      ending <= tag[LAST_STAGE - 2].valid && tag[LAST_STAGE - 2].last;

  always_comb begin
    set = '0;
    set.valid = tag[LAST_STAGE].valid && tag[LAST_STAGE].last;
    set.k = tag[LAST_STAGE].k;
    set.context_id = tag[LAST_STAGE].context_id;
    set.block = tag[LAST_STAGE].block;
    for (int r = 0; r < 9; r++)
      set.u[r] = '{re: SET_BITS'(total[r][0]), im: SET_BITS'(total[r][1])};
    for (int f = 1; f < 8; f++)
      set.v[f] = '{re: SET_BITS'(total[8 + f][0]), im: SET_BITS'(total[8 + f][1])};
  end

endmodule


// Carry chain of ECP5 CCU2C cells. Bit i gives INIT[{d, c, b, a}] ^ carry, and the carry out of a
// bit is its carry in when that LUT value is 1, else INIT[{b, a}]. With INIT = x(a, b) ^ y(c, d)
// and y(c = 0, d = 0) = 0 the chain adds x + y + carry_in. nextpnr feeds the carry-in of every
// chain through a cell of its own, so a carry-in from logic costs nothing here.
// Being cells, the adders also stay apart in synthesis, which would otherwise merge an adder that
// feeds only one other into a carry-save tree of LUTs. The edge filter and the fold use it too.
/* verilator lint_off DECLFILENAME */
module xfs_chain #(
  parameter int WIDTH = 8,
  parameter logic [15:0] INIT = 16'h6996,
  parameter bit CARRY_IN = 1'b1
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  input  logic carry_in,
  output logic [WIDTH-1:0] sum
);
/* verilator lint_on DECLFILENAME */

`ifdef SYNTHESIS
  localparam int CELLS = (WIDTH + 1) / 2;

  logic [2*CELLS-1:0] in_a, in_b, in_c, in_d, out;
  logic [CELLS:0] carry;

  assign in_a = (2 * CELLS)'(a);
  assign in_b = (2 * CELLS)'(b);
  assign in_c = (2 * CELLS)'(c);
  assign in_d = (2 * CELLS)'(d);
  assign carry[0] = CARRY_IN ? carry_in : 1'b0;

  for (genvar n = 0; n < CELLS; n++) begin : carry_slice
    localparam logic [15:0] INIT1 = 2 * n + 1 < WIDTH ? INIT : 16'h0000;

    CCU2C #(.INIT0(INIT), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
      .CIN(carry[n]),
      .A0(in_a[2 * n]), .B0(in_b[2 * n]), .C0(in_c[2 * n]), .D0(in_d[2 * n]),
      .A1(in_a[2 * n + 1]), .B1(in_b[2 * n + 1]), .C1(in_c[2 * n + 1]), .D1(in_d[2 * n + 1]),
      .S0(out[2 * n]), .S1(out[2 * n + 1]), .COUT(carry[n + 1]));
  end

  assign sum = out[WIDTH-1:0];
`else
  // the cell's own behaviour, so that simulation checks the LUT functions too
  always_comb begin
    logic carry;
    carry = CARRY_IN ? carry_in : 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      logic propagate;
      propagate = INIT[{d[i], c[i], b[i], a[i]}];
      sum[i] = propagate ^ carry;
      carry = propagate ? carry : INIT[{2'b00, b[i], a[i]}];
    end
  end
`endif

endmodule


// Two signed 18 x 18 products of one constant, three cycles from operands to p like chan_mult,
// whose fabric result register here exchanges the two products when asked
/* verilator lint_off DECLFILENAME */
module xfs_mult_pair (
  input  logic clk,
  input  logic signed [1:0][17:0] a,
  input  logic signed [17:0] b,
  input  logic exchange,
  output logic signed [1:0][35:0] p
);
/* verilator lint_on DECLFILENAME */

  logic signed [1:0][35:0] result;

  always_ff @(posedge clk)
    p <= exchange ? {result[0], result[1]} : result;

`ifdef SYNTHESIS
  // unused control and cascade inputs are left open, as in chan_mult
  for (genvar part = 0; part < 2; part++) begin : multiplier
    logic [17:0] a_ext, b_ext;
    logic [35:0] product;

    assign a_ext = a[part];
    assign b_ext = b;
    assign result[part] = product;

    MULT18X18D #(
      .REG_INPUTA_CLK("CLK0"), .REG_INPUTA_CE("CE0"), .REG_INPUTA_RST("RST0"),
      .REG_INPUTB_CLK("CLK0"), .REG_INPUTB_CE("CE0"), .REG_INPUTB_RST("RST1"),
      .REG_OUTPUT_CLK("CLK0"), .REG_OUTPUT_CE("CE0"), .REG_OUTPUT_RST("RST1"),
      .GSR("DISABLED"), .RESETMODE("SYNC")
    ) mult (
      .A17(a_ext[17]), .A16(a_ext[16]), .A15(a_ext[15]), .A14(a_ext[14]), .A13(a_ext[13]), .A12(a_ext[12]),
      .A11(a_ext[11]), .A10(a_ext[10]), .A9(a_ext[9]), .A8(a_ext[8]), .A7(a_ext[7]), .A6(a_ext[6]),
      .A5(a_ext[5]), .A4(a_ext[4]), .A3(a_ext[3]), .A2(a_ext[2]), .A1(a_ext[1]), .A0(a_ext[0]),
      .B17(b_ext[17]), .B16(b_ext[16]), .B15(b_ext[15]), .B14(b_ext[14]), .B13(b_ext[13]), .B12(b_ext[12]),
      .B11(b_ext[11]), .B10(b_ext[10]), .B9(b_ext[9]), .B8(b_ext[8]), .B7(b_ext[7]), .B6(b_ext[6]),
      .B5(b_ext[5]), .B4(b_ext[4]), .B3(b_ext[3]), .B2(b_ext[2]), .B1(b_ext[1]), .B0(b_ext[0]),
      .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0),
      .C11(1'b0), .C10(1'b0), .C9(1'b0), .C8(1'b0), .C7(1'b0), .C6(1'b0),
      .C5(1'b0), .C4(1'b0), .C3(1'b0), .C2(1'b0), .C1(1'b0), .C0(1'b0),
      .P35(product[35]), .P34(product[34]), .P33(product[33]), .P32(product[32]), .P31(product[31]),
      .P30(product[30]), .P29(product[29]), .P28(product[28]), .P27(product[27]), .P26(product[26]),
      .P25(product[25]), .P24(product[24]), .P23(product[23]), .P22(product[22]), .P21(product[21]),
      .P20(product[20]), .P19(product[19]), .P18(product[18]), .P17(product[17]), .P16(product[16]),
      .P15(product[15]), .P14(product[14]), .P13(product[13]), .P12(product[12]), .P11(product[11]),
      .P10(product[10]), .P9(product[9]), .P8(product[8]), .P7(product[7]), .P6(product[6]), .P5(product[5]),
      .P4(product[4]), .P3(product[3]), .P2(product[2]), .P1(product[1]), .P0(product[0]),
      .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0), .CLK0(clk), .CE0(1'b1),
      .RST0(1'b0), .RST1(1'b0)
    );
  end
`else
  logic signed [1:0][17:0] a_q;
  logic signed [17:0] b_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    for (int part = 0; part < 2; part++)
      result[part] <= $signed(a_q[part]) * b_q;
  end
`endif

endmodule


// Saturation of a row of VALUE_BITS + 4 bits to VALUE_BITS in two LUT levels: one LUT per value
// finds whether the three bits below the sign equal it, and one LUT per bit then also compares
// the top bit of the result and chooses. Synthesis built three levels from the same function, in
// front of the long route to the DSP column, so the LUTs are instantiated.
/* verilator lint_off DECLFILENAME */
module xfs_saturate import das_pkg::*; (
  input  logic signed [VALUE_BITS+3:0] value,
  output logic signed [VALUE_BITS-1:0] result
);
/* verilator lint_on DECLFILENAME */

  localparam int TOP = VALUE_BITS - 1;      // top bit of the result
  localparam int SIGN = VALUE_BITS + 3;

  function automatic logic [15:0] choice_init();
    for (int i = 0; i < 16; i++) begin
      logic own, top, sign, high_equal;
      {high_equal, sign, top, own} = 4'(i);
      choice_init[i] = high_equal && top == sign ? own : !sign;
    end
  endfunction

  localparam logic [15:0] HIGH_EQUAL = 16'h8001;
  localparam logic [15:0] CHOICE = choice_init();

  logic high_equal;

  assign result[TOP] = value[SIGN];

`ifdef SYNTHESIS
  LUT4 #(.INIT(HIGH_EQUAL)) high (.A(value[TOP+1]), .B(value[TOP+2]), .C(value[TOP+3]), .D(value[SIGN]),
                                  .Z(high_equal));

  for (genvar i = 0; i < TOP; i++) begin : bit_choice
    LUT4 #(.INIT(CHOICE)) choose (.A(value[i]), .B(value[TOP]), .C(value[SIGN]), .D(high_equal), .Z(result[i]));
  end
`else
  assign high_equal = HIGH_EQUAL[value[SIGN:TOP+1]];

  for (genvar i = 0; i < TOP; i++) begin : bit_choice
    assign result[i] = CHOICE[{high_equal, value[SIGN], value[TOP], value[i]}];
  end
`endif

endmodule


`ifdef SYNTHESIS
(* blackbox *)
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A, B, C, D,
  output logic Z
);
endmodule

// yosys reads the CCU2C model only after the frontend, so slang needs this declaration
(* blackbox *)
module CCU2C #(
  parameter logic [15:0] INIT0 = 16'h0000,
  parameter logic [15:0] INIT1 = 16'h0000,
  parameter string INJECT1_0 = "YES",
  parameter string INJECT1_1 = "YES"
) (
  input  logic CIN, A0, B0, C0, D0, A1, B1, C1, D1,
  output logic S0, S1, COUT
);
endmodule
`endif
