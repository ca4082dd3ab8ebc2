// Output queue of the sub-band transform. A set is unfolded into the sums and differences as it
// arrives. In the next cycle each lane saturates the eight values of its own parity and writes
// them into its queue of 16 sets in LUT RAM. A lane walks its values in order of r, one bank per
// cycle, so the first value of a set that finds its lane idle leaves 3 cycles after set.valid,
// unless the set is not yet due, which holds it until a due step.
module xfs_output import das_pkg::*, xfs_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  set_t set,
  input  logic [7:1][1:0] sixteen,    // copies of set.k[4], one per adder and part
  input  logic [1:0] lanes,           // the lanes that take the set, decided with it
  input  logic due,                   // the set may be taken from the next cycle on
  input  logic due_step,              // every set held may be taken from the next cycle on
  output xform_stream_t xf
);

  // An unfolded value. On overflow all low bits are set, and negative clears them again when the
  // value is saturated.
  typedef struct packed {
    logic negative;
    logic sign;
    logic [VALUE_BITS-2:0] low;
  } unfolded_t;

  typedef struct packed {
    unfolded_t re;
    unfolded_t im;
  } unfolded_cplx_t;

  typedef struct packed {
    logic valid;
    logic [3:0] context_id;
    logic [3:0] index;
    logic [3:0] block;
    cplx16_t data;
  } lane_value_t;

  localparam int WORD_BITS = $bits(cplx16_t);
  // u + v of a set, one bit wider
  localparam int UNFOLD_BITS = SET_BITS + 1;

  // CCU2C functions as INIT[{d, c, b, a}]. A pick cell makes the carry 1 if (a and c) or
  // (b and d), else passes it on.
  localparam logic [15:0] PICK_INIT = 16'h135F;
  localparam logic [15:0] PICK_LAST = ~PICK_INIT;

  // bits per pick chain, four half cells each
  localparam int GROUP = 8;
  localparam logic [4*GROUP-1:0][15:0] PICK = {GROUP{PICK_LAST, {3{PICK_INIT}}}};

  function automatic logic overflow_of(input logic [UNFOLD_BITS-1:0] sum);
    return !(&sum[UNFOLD_BITS-1:VALUE_BITS-1] || !(|sum[UNFOLD_BITS-1:VALUE_BITS-1]));
  endfunction

  // The sign of the saturation is chosen once per value, so every low bit is one LUT.
  function automatic logic signed [VALUE_BITS-1:0] choose_part(input logic second, input unfolded_t a,
                                                               input unfolded_t b);
    logic negative;
    negative = second ? b.negative : a.negative;
    return {second ? b.sign : a.sign, (second ? b.low : a.low) & {(VALUE_BITS - 1){!negative}}};
  endfunction

  function automatic cplx16_t choose(input logic second, input unfolded_cplx_t a, input unfolded_cplx_t b);
    return '{re: choose_part(second, a.re, b.re), im: choose_part(second, a.im, b.im)};
  endfunction

  // Counters of five bits would take a carry chain and two more cells from nextpnr, so they
  // count in four bits and a wrap bit.
  function automatic logic [4:0] increment(input logic [4:0] value);
    return {value[4] ^ (&value[3:0]), value[3:0] + 4'd1};
  endfunction

  function automatic logic [4:0] decrement(input logic [4:0] value);
    return {value[4] ^ !(|value[3:0]), value[3:0] - 4'd1};
  endfunction

  // The walk of a lane through its banks, for a set of size k when the lane carries r = parity,
  // parity + 2, ... Banks 0 to 3 hold the sums of that parity and banks 4 to 7 the differences,
  // bank 7 being u[8] instead for k = 16 on the even lane. For k <= 15 the lane goes up the sums
  // to bank turn, jumps to difference bank start and goes down to bank 4. For k = 16 it goes up
  // the differences from bank 4 to 7 and then up the sums, and the even lane begins with bank 0.
  typedef struct packed {
    logic [1:0] turn;
    logic [1:0] start;
    logic [2:0] remaining;      // values after the first
    logic last;
  } plan_t;

  typedef plan_t [31:0] plan_table_t;

  // A set's walk on one lane, worked out when the set is written, so that a take loads the
  // sequencer from the LUT RAM with no decoding after it
  typedef struct packed {
    plan_t plan;
    logic sixteen;
    logic parity;               // the lane carries the odd values r
    logic [3:0] context_id;
    logic [3:0] block;
  } descriptor_t;

  function automatic plan_t lane_plan(input logic [4:0] k, input logic parity);
    int count, sums;
    count = (int'(k) + 1 - int'(parity)) / 2;
    sums = (int'(k[3:1]) - int'(parity)) / 2 + 1;
    lane_plan.turn = k[4] ? 2'(parity ? 3 : 0) : 2'(sums - 1);
    lane_plan.start = k[4] ? 2'd0 : 2'(count - sums - 1);
    lane_plan.remaining = 3'(count - 1);
    lane_plan.last = count == 1;
  endfunction

  // indexed by k mod 16 and block bit 0
  function automatic plan_table_t plan_table(input int l);
    for (int i = 0; i < 32; i++)
      plan_table[i] = lane_plan(i < 2 ? 5'd16 : 5'(i >> 1), 1'(i) ^ 1'(l));
  endfunction

  // unfold
  // The adders build u + v and u - v. For k = 16 they give v and u instead, so the values of
  // r <= 8 come from the differences there. The low bits are set on overflow by the register's
  // own set input. Sixteen is the only size with bit 4 set, so set.k[4] clears the operand on
  // its own, because a decoded copy per pair would put a LUT in front of the carry chains.
  // Each part of an adder takes its own registered copy, because a single flip-flop driving
  // every adder cell ended up far from most of them.
  unfolded_cplx_t row_u0, row_u8;
  unfolded_cplx_t [7:1] row_sum, row_difference;
  logic [1:0] row_valid, row_parity, row_odd_differences, row_top;
  logic [1:0][3:0] row_slot;

  function automatic unfolded_t unfold(input logic [UNFOLD_BITS-1:0] sum, input logic over);
    return '{negative: over && sum[UNFOLD_BITS-1], sign: sum[UNFOLD_BITS-1], low: over ? '1 : sum[VALUE_BITS-2:0]};
  endfunction

  for (genvar f = 1; f < 8; f++) begin : adder
    for (genvar part = 0; part < 2; part++) begin : component
      logic [UNFOLD_BITS-1:0] u, v, sum, difference;
      logic sum_over, difference_over;

      assign u = part == 0 ? UNFOLD_BITS'(set.u[f].re) : UNFOLD_BITS'(set.u[f].im);
      assign v = part == 0 ? UNFOLD_BITS'(set.v[f].re) : UNFOLD_BITS'(set.v[f].im);

      xfs_output_adders adders (
        .a(u), .b(v), .clear(sixteen[f][part]), .sum(sum), .sum_over(sum_over), .difference(difference),
        .difference_over(difference_over));

      always_ff @(posedge clk)
        if (part == 0) begin
          row_sum[f].re <= unfold(sum, sum_over);
          row_difference[f].re <= unfold(difference, difference_over);
        end else begin
          row_sum[f].im <= unfold(sum, sum_over);
          row_difference[f].im <= unfold(difference, difference_over);
        end
    end
  end

  // u[0], u[8] and lane selects
  always_ff @(posedge clk) begin
    row_u0 <= '{re: unfold(UNFOLD_BITS'(set.u[0].re), overflow_of(UNFOLD_BITS'(set.u[0].re))),
                im: unfold(UNFOLD_BITS'(set.u[0].im), overflow_of(UNFOLD_BITS'(set.u[0].im)))};
    row_u8 <= '{re: unfold(UNFOLD_BITS'(set.u[8].re), overflow_of(UNFOLD_BITS'(set.u[8].re))),
                im: unfold(UNFOLD_BITS'(set.u[8].im), overflow_of(UNFOLD_BITS'(set.u[8].im)))};
    for (int l = 0; l < 2; l++) begin
      row_parity[l] <= 1'(l) ^ set.block[0];
      row_odd_differences[l] <= 1'(l) ^ set.block[0] ^ set.k[0];
      row_top[l] <= set.k[4] && 1'(l) == set.block[0];
    end
    row_valid <= {lane[1].accept, lane[0].accept};
    row_slot <= {lane[1].write_pointer[3:0], lane[0].write_pointer[3:0]};
    if (rst)
      row_valid <= '0;
  end

  for (genvar l = 0; l < 2; l++) begin : lane

    // bank values of this lane
    cplx16_t [7:0] bank_in;

    always_comb begin
      bank_in[0] = choose(row_parity[l], row_u0, row_sum[1]);
      for (int j = 1; j < 4; j++)
        bank_in[j] = choose(row_parity[l], row_sum[2*j], row_sum[2*j + 1]);
      for (int i = 0; i < 3; i++)
        bank_in[4 + i] = choose(row_odd_differences[l], row_difference[2*i + 2], row_difference[2*i + 1]);
      bank_in[7] = choose(row_top[l], row_difference[7], row_u8);
    end

    // queue
    localparam plan_table_t PLAN = plan_table(l);

    descriptor_t descriptor_ram [16];
    logic [4:0] write_pointer, load_pointer, count;
    logic accept, full, release_set, queued;

    assign accept = set.valid && lanes[l] && !full;

    always_ff @(posedge clk)
      if (accept)
        descriptor_ram[write_pointer[3:0]] <= '{plan: PLAN[{set.k[3:0], set.block[0]}], sixteen: set.k[4],
                                                parity: 1'(l) ^ set.block[0], context_id: set.context_id,
                                                block: set.block};

    // A slot is released in the cycle of its last bank read, so a new descriptor can land on it
    // at the next edge and its banks one edge after that.
    logic [4:0] count_next;

    assign count_next = accept && !release_set ? increment(count)
                      : release_set && !accept ? decrement(count) : count;

    // full is worked out from count beside the accept rather than from count_next
    always_ff @(posedge clk) begin
      if (accept)
        write_pointer <= increment(write_pointer);
      count <= count_next;
      full <= count == 5'd16 && !(release_set && !accept) || count == 5'd15 && accept && !release_set;
      if (rst) begin
        write_pointer <= '0;
        count <= '0;
        full <= 1'b0;
      end
    end

    // sequencer
    // The banks of a set are written in the cycle after it was accepted, the first cycle in
    // which it can be taken, so even its first read finds them in the RAM. Whether a due set
    // waits is kept in a flag, so that a take needs no comparison of the pointers. A take leaves
    // one waiting unless it was the only due one, which the pointers tell a cycle ahead.
    //
    // The sets from load_pointer up to due_end are due. A due set that enters behind sets that
    // are not waits for the next due step, which makes every set held due, because the lane's
    // blocks need not come in order.
    descriptor_t head;
    logic more, take, single, single_due, ready, all_due, enter_due;
    logic [4:0] due_end;

    assign head = descriptor_ram[load_pointer[3:0]];

    logic emit_valid, emit_last, emit_up, emit_resume;
    logic [3:0] emit_index, emit_context, emit_block;
    logic [3:0][3:0] read_slot;
    logic [7:0] emit_enable, next_bank;
    logic [1:0] emit_turn, emit_start;
    logic [2:0] emit_remaining;
    logic at_turn;

    assign more = emit_valid && !emit_last;
    assign take = !more && ready;
    assign release_set = emit_valid && emit_last;

    assign single = write_pointer == increment(load_pointer);
    assign single_due = due_end == increment(load_pointer);
    assign enter_due = accept && due && all_due;

    always_ff @(posedge clk)
      if (rst) begin
        queued <= 1'b0;
        ready <= 1'b0;
        all_due <= 1'b1;
        due_end <= '0;
      end else begin
        queued <= take ? accept || !single : accept || queued;
        if (due_step) begin
          ready <= take ? accept || !single : accept || queued;
          all_due <= 1'b1;
          due_end <= accept ? increment(write_pointer) : write_pointer;
        end else begin
          ready <= take ? enter_due || !single_due : enter_due || ready;
          if (accept)
            all_due <= enter_due;
          if (enter_due)
            due_end <= increment(write_pointer);
        end
      end

    // next bank of the walk
    always_comb begin
      at_turn = |(emit_enable[3:0] & (4'b0001 << emit_turn));
      next_bank[3:0] = at_turn ? 4'b0000 : {emit_enable[2:0], 1'b0};
      next_bank[7:4] = emit_up ? {emit_enable[6:4], 1'b0} : {1'b0, emit_enable[7:5]};
      if (at_turn)
        next_bank[7:4] = 4'b0001 << emit_start;
      if (emit_up && emit_enable[7])
        next_bank[1:0] = {emit_resume, !emit_resume};
    end

    always_ff @(posedge clk) begin
      if (more) begin
        emit_enable <= next_bank;
        emit_index <= emit_index + 4'd2;
        emit_remaining <= emit_remaining - 3'd1;
        emit_last <= emit_remaining == 3'd1;
      end else if (take) begin
        emit_valid <= 1'b1;
        emit_enable <= {3'b000, head.sixteen && head.parity, 3'b000, !(head.sixteen && head.parity)};
        emit_turn <= head.plan.turn;
        emit_start <= head.plan.start;
        emit_up <= head.sixteen;
        emit_resume <= !head.parity;
        emit_index <= {3'b000, head.parity};
        emit_remaining <= head.plan.remaining;
        emit_last <= head.plan.last;
        emit_context <= head.context_id;
        emit_block <= head.block;
        load_pointer <= increment(load_pointer);
      end else begin
        emit_valid <= 1'b0;
        emit_enable <= '0;
      end
      if (rst) begin
        emit_valid <= 1'b0;
        emit_enable <= '0;
        load_pointer <= '0;
      end
    end

    // Each pair of banks reads at its own copy of the slot, because one register for all 72 LUT
    // RAMs of a lane was placed up to 41 columns from some of them. The copies load with every
    // take and differ only in cycles without a set, in which no bank is enabled. Those forms
    // keep synthesis from merging them.
    always_ff @(posedge clk) begin
      if (take)
        read_slot[0] <= load_pointer[3:0];
      if (!more)
        read_slot[1] <= load_pointer[3:0];
      if (take)
        read_slot[2] <= load_pointer[3:0];
      else if (!more)
        read_slot[2] <= '0;
      if (take || !emit_valid)
        read_slot[3] <= load_pointer[3:0];
    end

    // bank read
    // One carry chain ORs the enabled banks of a bit, which is faster than a LUT tree. Banks are
    // enabled one at a time, so the last half cell of a bit may add where the others OR, and its
    // carry out is always 0. The next bit of the chain therefore starts from a clear carry, as
    // the first does from the carry in. Several bits share a chain, because nextpnr adds a cell
    // at each end of one.
    localparam int GROUPS = WORD_BITS / GROUP;

    cplx16_t [7:0] stored;

    for (genvar b = 0; b < 8; b++) begin : bank
      cplx16_t store [16];

      always_ff @(posedge clk)
        if (row_valid[l])
          store[row_slot[l]] <= bank_in[b];

      assign stored[b] = store[read_slot[b / 2]];
    end
    logic [GROUPS-1:0][4*GROUP-1:0] first, second, first_enable, second_enable, sum;
    logic [WORD_BITS-1:0] value;


    always_comb
      for (int g = 0; g < GROUPS; g++)
        for (int i = 0; i < GROUP; i++) begin
          for (int h = 0; h < 4; h++) begin
            first[g][4*i + h] = stored[2*h][GROUP*g + i];
            second[g][4*i + h] = stored[2*h + 1][GROUP*g + i];
            first_enable[g][4*i + h] = emit_enable[2*h];
            second_enable[g][4*i + h] = emit_enable[2*h + 1];
          end
          value[GROUP*g + i] = sum[g][4*i + 3];
        end

    for (genvar g = 0; g < GROUPS; g++) begin : pick
      xfs_output_chain #(.WIDTH(4 * GROUP), .INIT(PICK)) chain (
        .a(first[g]), .b(second[g]), .c(first_enable[g]), .d(second_enable[g]), .sum(sum[g]));
    end

    // lane output
    lane_value_t out;

    always_ff @(posedge clk) begin
      out.valid <= emit_valid;
      out.context_id <= emit_context;
      out.index <= emit_index;
      out.block <= emit_block;
      out.data <= value;
      if (rst)
        out.valid <= 1'b0;
    end

  end

  always_comb begin
    xf.valid = {lane[1].out.valid, lane[0].out.valid};
    xf.context_id = {lane[1].out.context_id, lane[0].out.context_id};
    xf.index = {lane[1].out.index, lane[0].out.index};
    xf.block = {lane[1].out.block, lane[0].out.block};
    xf.data = {lane[1].out.data, lane[0].out.data};
  end

  // overflow
  // A set that finds its lane queue full is dropped on that lane. The flag stays set until
  // the next reset, so a testbench can also check it at the end. Nothing in the design reads it.
  logic dropped;
  /* verilator lint_off UNUSEDSIGNAL */
  logic overflow;
  /* verilator lint_on UNUSEDSIGNAL */

  assign dropped = set.valid && |(lanes & {lane[1].full, lane[0].full});

  always_ff @(posedge clk)
    if (rst)
      overflow <= 1'b0;
    else if (dropped)
      overflow <= 1'b1;

  // run-time checks, which the yosys-written netlist of the four-state run cannot hold
`ifdef VERILATOR
  always_ff @(posedge clk)
    if (!rst) begin
      assert (!dropped)
        else $error("xfs_output: set queue full, set of context %0d block %0d dropped",
                    set.context_id, set.block);
      assert (!set.valid || (set.k >= 5'd1 && set.k <= 5'(K_MAX) && (set.k[4] || set.v[0] == '0)))
        else $error("xfs_output: set with k = %0d or with a nonzero v[0]", set.k);
      assert (!set.valid || lanes == (set.k != 5'd1 ? 2'b11 : set.block[0] ? 2'b10 : 2'b01))
        else $error("xfs_output: set with k = %0d of block %0d offered to lanes %b", set.k, set.block, lanes);
    end
`endif

endmodule


// Sum and difference of two values of VALUE_BITS + 7 bits, each on a carry chain of its own. Each
// also finds whether it leaves the range of VALUE_BITS: five half cells after it AND the equality
// of its top eight bits, fed back from the chain's own outputs, which is faster than a LUT tree.
// With clear set the sum is b alone and the difference a alone. The two chains are kept apart
// because the timing analysis follows the carry through a cell that starts a new one.
/* verilator lint_off DECLFILENAME */
module xfs_output_adders import das_pkg::*; (
  input  logic [VALUE_BITS+6:0] a,
  input  logic [VALUE_BITS+6:0] b,
  input  logic clear,
  output logic [VALUE_BITS+6:0] sum,
  output logic sum_over,
  output logic [VALUE_BITS+6:0] difference,
  output logic difference_over
);
/* verilator lint_on DECLFILENAME */

  localparam int W = VALUE_BITS + 7;
  localparam int L = VALUE_BITS - 1;        // lowest bit of the compare

  // INIT[{d, c, b, a}], d tied high
  localparam logic [15:0] SUM = 16'hC60C;
  localparam logic [15:0] DIFFERENCE = 16'h590A;
  localparam logic [15:0] EQUAL_START = 16'h0009;   // start the carry as a equals b
  localparam logic [15:0] EQUAL = 16'h8100;         // propagate while a, b and c are equal
  localparam logic [15:0] INVERT = 16'hFFFF;

  localparam logic [4:0][15:0] COMPARE = {INVERT, {3{EQUAL}}, EQUAL_START};
  localparam logic [W+4:0][15:0] SUM_PART = {COMPARE, {W{SUM}}};
  localparam logic [W+4:0][15:0] DIFFERENCE_PART = {COMPARE, {W{DIFFERENCE}}};

  function automatic logic [4:0] compare_input(input logic [W-1:0] value, input int port);
    case (port)
      0: return {1'b0, value[L+5], value[L+3], value[L+1], value[L]};
      1: return {1'b0, value[L+6], value[L+4], value[L+2], value[L+1]};
      default: return {1'b0, value[L+7], value[L+5], value[L+3], 1'b0};
    endcase
  endfunction

  logic [W+4:0] sum_part, difference_part;

  assign sum = sum_part[W-1:0];
  assign sum_over = sum_part[W+4];
  assign difference = difference_part[W-1:0];
  assign difference_over = difference_part[W+4];

`ifdef SYNTHESIS
  xfs_output_chain #(.WIDTH(W + 5), .INIT(SUM_PART), .CARRY_IN(1'b0)) sum_chain (
    .a({compare_input(sum, 0), a}), .b({compare_input(sum, 1), b}), .c({compare_input(sum, 2), {W{clear}}}),
    .d('1), .sum(sum_part));
  xfs_output_chain #(.WIDTH(W + 5), .INIT(DIFFERENCE_PART), .CARRY_IN(1'b1)) difference_chain (
    .a({compare_input(difference, 0), a}), .b({compare_input(difference, 1), b}),
    .c({compare_input(difference, 2), {W{clear}}}), .d('1), .sum(difference_part));
`else
  // In simulation the compare parts are chains of their own, which is the same because they
  // start their own carry, and which avoids a loop from the outputs of one instance to its inputs.
  logic [W-1:0] sum_low, difference_low;
  logic [4:0] sum_high, difference_high;

  xfs_output_chain #(.WIDTH(W), .INIT(SUM_PART[W-1:0]), .CARRY_IN(1'b0)) sum_chain (
    .a(a), .b(b), .c({W{clear}}), .d('1), .sum(sum_low));
  xfs_output_chain #(.WIDTH(5), .INIT(SUM_PART[W+4:W])) sum_compare (
    .a(compare_input(sum_low, 0)), .b(compare_input(sum_low, 1)), .c(compare_input(sum_low, 2)), .d('1),
    .sum(sum_high));
  xfs_output_chain #(.WIDTH(W), .INIT(DIFFERENCE_PART[W-1:0]), .CARRY_IN(1'b1)) difference_chain (
    .a(a), .b(b), .c({W{clear}}), .d('1), .sum(difference_low));
  xfs_output_chain #(.WIDTH(5), .INIT(DIFFERENCE_PART[W+4:W])) difference_compare (
    .a(compare_input(difference_low, 0)), .b(compare_input(difference_low, 1)),
    .c(compare_input(difference_low, 2)), .d('1), .sum(difference_high));

  assign sum_part = {sum_high, sum_low};
  assign difference_part = {difference_high, difference_low};
`endif

endmodule


// Carry chain of ECP5 CCU2C cells, a half cell per bit. Bit i gives INIT[i][{d, c, b, a}] xor
// its carry in, and the carry passes on when that value is 1, else it becomes INIT[i][{0, 0, b, a}].
// The carry into bit 0 is a constant, which nextpnr feeds in with a cell of its own.
/* verilator lint_off DECLFILENAME */
module xfs_output_chain #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0][15:0] INIT = '0,
  parameter logic CARRY_IN = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] sum
);
/* verilator lint_on DECLFILENAME */

`ifdef SYNTHESIS
  localparam int CELLS = WIDTH / 2;

  logic [CELLS-1:0] carry;

  for (genvar n = 0; n < CELLS; n++) begin : carry_slice
    if (n == 0) begin : first
      CCU2C #(.INIT0(INIT[0]), .INIT1(INIT[1]), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
        .CIN(CARRY_IN), .A0(a[0]), .B0(b[0]), .C0(c[0]), .D0(d[0]), .A1(a[1]), .B1(b[1]), .C1(c[1]), .D1(d[1]),
        .S0(sum[0]), .S1(sum[1]), .COUT(carry[0]));
    end else if (n == CELLS - 1) begin : last
      CCU2C #(.INIT0(INIT[2 * n]), .INIT1(INIT[2 * n + 1]), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
        .CIN(carry[n - 1]),
        .A0(a[2 * n]), .B0(b[2 * n]), .C0(c[2 * n]), .D0(d[2 * n]),
        .A1(a[2 * n + 1]), .B1(b[2 * n + 1]), .C1(c[2 * n + 1]), .D1(d[2 * n + 1]),
        .S0(sum[2 * n]), .S1(sum[2 * n + 1]), .COUT());
    end else begin : middle
      CCU2C #(.INIT0(INIT[2 * n]), .INIT1(INIT[2 * n + 1]), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
        .CIN(carry[n - 1]),
        .A0(a[2 * n]), .B0(b[2 * n]), .C0(c[2 * n]), .D0(d[2 * n]),
        .A1(a[2 * n + 1]), .B1(b[2 * n + 1]), .C1(c[2 * n + 1]), .D1(d[2 * n + 1]),
        .S0(sum[2 * n]), .S1(sum[2 * n + 1]), .COUT(carry[n]));
    end
  end
`else
  // The cell's own behaviour, so that simulation checks the INIT values too. The LUT is a
  // multiplexer tree, so an unknown input that does not matter gives no unknown output.
  function automatic logic lookup(input logic [15:0] function_init, input logic [3:0] select);
    logic [7:0] by_d;
    logic [3:0] by_c;
    logic [1:0] by_b;
    for (int i = 0; i < 8; i++)
      by_d[i] = select[3] ? function_init[8 + i] : function_init[i];
    for (int i = 0; i < 4; i++)
      by_c[i] = select[2] ? by_d[4 + i] : by_d[i];
    for (int i = 0; i < 2; i++)
      by_b[i] = select[1] ? by_c[2 + i] : by_c[i];
    return select[0] ? by_b[1] : by_b[0];
  endfunction

  always_comb begin
    logic carry;
    carry = CARRY_IN;
    for (int i = 0; i < WIDTH; i++) begin
      logic propagate;
      propagate = lookup(INIT[i], {d[i], c[i], b[i], a[i]});
      sum[i] = propagate ^ carry;
      carry = propagate ? carry : lookup(INIT[i], {2'b00, b[i], a[i]});
    end
  end
`endif

endmodule
