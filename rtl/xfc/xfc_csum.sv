// Sum of N inputs times fixed 18-bit constants, plus a constant BIAS, built from the
// signed digits of the constants. The digits of one input fill a group of slots in bit
// order, so the first two levels add shifted copies of one input only, and a binary tree
// then sums the groups, every node as wide as its range over full-scale inputs. There is a
// register after level 1 and after every second level from there, and the levels after
// the last register drive y directly.
module xfc_csum #(
  parameter int N = 8,
  parameter int WIDTH = 19,
  parameter logic [N*18-1:0] COEF = '0,
  parameter longint BIAS = 0,
  parameter int OUT_WIDTH = 40,
  parameter int LATENCY = 2
) (
  input  logic clk,
  input  logic signed [WIDTH-1:0] x [N],
  output logic signed [OUT_WIDTH-1:0] y
);

  localparam longint X_LOW = -(64'sd1 <<< (WIDTH - 1));
  localparam longint X_HIGH = (64'sd1 <<< (WIDTH - 1)) - 1;

  function automatic int coefficient(int i);
    return int'($signed(COEF[18 * i +: 18]));
  endfunction

  // digits of the non-adjacent form, lowest first
  function automatic int digit_count(int i);
    int v = coefficient(i);
    int n = 0;
    for (int b = 0; b < 20; b++) begin
      if (v % 2 != 0) begin
        v = v - (((v & 3) == 1) ? 1 : -1);
        n++;
      end
      v = v >>> 1;
    end
    return n;
  endfunction

  // bit of digit k of input i, plus 64 when the digit is negative
  function automatic int digit(int i, int k);
    int v = coefficient(i);
    int n = 0;
    for (int b = 0; b < 20; b++) begin
      if (v % 2 != 0) begin
        int d = ((v & 3) == 1) ? 1 : -1;
        if (n == k)
          return b + (d < 0 ? 64 : 0);
        v = v - d;
        n++;
      end
      v = v >>> 1;
    end
    return -1;
  endfunction

  function automatic int ceil_power(int v);
    int p = 1;
    while (p < v)
      p = 2 * p;
    return p;
  endfunction

  // The bias joins the group with the fewest digits.
  function automatic int bias_group();
    int best = 0;
    if (BIAS == 0)
      return -1;
    for (int i = 1; i < N; i++)
      if (digit_count(i) < digit_count(best))
        best = i;
    return best;
  endfunction

  localparam int BIAS_GROUP = bias_group();
  localparam int BIAS_BIT = $clog2(BIAS & -BIAS);
  localparam longint BIAS_VALUE = BIAS < 0 ? -(BIAS >>> BIAS_BIT) : BIAS >>> BIAS_BIT;

  function automatic int most_digits();
    int most = 1;
    for (int i = 0; i < N; i++)
      if (digit_count(i) + (i == BIAS_GROUP ? 1 : 0) > most)
        most = digit_count(i) + (i == BIAS_GROUP ? 1 : 0);
    return most;
  endfunction

  localparam int SLOTS = ceil_power(most_digits());
  localparam int LEAVES = SLOTS * ceil_power(N);
  localparam int LEVELS = $clog2(LEAVES);

  // slot j: bit 15 used, bit 14 negative, bits 13:8 digit bit, bits 7:0 input (N for the bias)
  function automatic logic [LEAVES*16-1:0] slot_table();
    logic [LEAVES*16-1:0] slots = '0;
    for (int g = 0; g < N; g++) begin
      int count = digit_count(g);
      for (int k = 0; k < count; k++) begin
        int d = digit(g, k);
        slots[16 * (g * SLOTS + k) +: 16] = {1'b1, d >= 64, 6'(d % 64), 8'(g)};
      end
      if (g == BIAS_GROUP)
        slots[16 * (g * SLOTS + count) +: 16] = {1'b1, BIAS < 0, 6'(BIAS_BIT), 8'(N)};
    end
    return slots;
  endfunction

  localparam logic [LEAVES*16-1:0] SLOT = slot_table();

  function automatic int slot_input(int j);
    return SLOT[16 * j + 15] ? int'(SLOT[16 * j +: 8]) : -1;
  endfunction

  function automatic int slot_bit(int j);
    return int'(SLOT[16 * j + 8 +: 6]);
  endfunction

  function automatic bit slot_negative(int j);
    return SLOT[16 * j + 14];
  endfunction

  // A node keeps the value of its lower child (Z) plus or minus the other (H) shifted
  // up, so the bits below the shift pass straight through. Its sign is that of Z, or
  // that of both children. The root alone takes the sign of H when Z is negative and H
  // positive, which makes y positive without a negation.
  // node: bit 15 used, bit 14 negative, bit 13 Z is the left child, bits 6:0 lowest bit
  function automatic int node_index(int depth, int i);
    return 2 * LEAVES - ((2 * LEAVES) >> depth) + i;
  endfunction

  function automatic logic [2*LEAVES*16-1:0] node_table();
    logic [2*LEAVES*16-1:0] nodes = '0;
    for (int j = 0; j < LEAVES; j++)
      nodes[16 * j +: 16] = {SLOT[16 * j + 15], SLOT[16 * j + 14], 7'd0, 1'b0, SLOT[16 * j + 8 +: 6]};
    for (int depth = 1; depth <= LEVELS; depth++)
      for (int i = 0; i < LEAVES >> depth; i++) begin
        logic [15:0] left = nodes[16 * node_index(depth - 1, 2 * i) +: 16];
        logic [15:0] right = nodes[16 * node_index(depth - 1, 2 * i + 1) +: 16];
        logic [15:0] node = left;
        if (!left[15]) begin
          node = right;
        end else if (right[15]) begin
          bit z_is_left = left[6:0] <= right[6:0];
          bit z_negative = z_is_left ? left[14] : right[14];
          bit h_negative = z_is_left ? right[14] : left[14];
          logic [6:0] low = z_is_left ? left[6:0] : right[6:0];
          node = {1'b1, z_negative && !(depth == LEVELS && !h_negative), z_is_left, 6'd0, low};
        end
        nodes[16 * node_index(depth, i) +: 16] = node;
      end
    return nodes;
  endfunction

  localparam logic [2*LEAVES*16-1:0] NODE = node_table();

  function automatic bit empty(int depth, int i);
    return !NODE[16 * node_index(depth, i) + 15];
  endfunction

  function automatic bit negative(int depth, int i);
    return NODE[16 * node_index(depth, i) + 14];
  endfunction

  function automatic bit z_left(int depth, int i);
    return NODE[16 * node_index(depth, i) + 13];
  endfunction

  function automatic int low_bit(int depth, int i);
    return int'(NODE[16 * node_index(depth, i) +: 7]);
  endfunction

  // value range of a node as kept, over every input in [X_LOW, X_HIGH]
  function automatic longint range_end(int depth, int i, bit high);
    longint factor [N + 1];
    longint sum = 0;
    int low = low_bit(depth, i);
    for (int k = 0; k <= N; k++)
      factor[k] = 0;
    for (int j = i << depth; j < (i + 1) << depth; j++) begin
      int source = slot_input(j);
      if (source >= 0)
        factor[source] = factor[source] + ((slot_negative(j) ? -64'sd1 : 64'sd1) <<< (slot_bit(j) - low));
    end
    if (negative(depth, i))
      for (int k = 0; k <= N; k++)
        factor[k] = -factor[k];
    for (int k = 0; k < N; k++)
      if ((factor[k] > 0) == high)
        sum += factor[k] * X_HIGH;
      else
        sum += factor[k] * X_LOW;
    sum += factor[N] * BIAS_VALUE;
    return sum;
  endfunction

  function automatic int range_width(longint low, longint high);
    int w = 1;
    while (low < -(64'sd1 <<< (w - 1)) || high > (64'sd1 <<< (w - 1)) - 1)
      w++;
    return w;
  endfunction

  function automatic int node_width(int depth, int i);
    if (depth == 0 && slot_input(i) < N)
      return WIDTH;
    return range_width(range_end(depth, i, 0), range_end(depth, i, 1));
  endfunction

  // input delay when the tree is shallower than LATENCY
  localparam int NATURAL = LEVELS / 2;
  localparam int PAD = LATENCY - NATURAL;

  logic signed [WIDTH-1:0] delayed [PAD + 1][N];
  assign delayed[0] = x;
  for (genvar p = 1; p <= PAD; p++) begin : pad
    always_ff @(posedge clk)
      delayed[p] <= delayed[p - 1];
  end

  for (genvar l = 0; l <= LEVELS; l++) begin : level
    for (genvar i = 0; i < LEAVES >> l; i++) begin : node
      if (!empty(l, i)) begin : used
        localparam int W = node_width(l, i);
        logic signed [W-1:0] value;

        if (l == 0) begin : leaf
          if (slot_input(i) < N) begin : input_leaf
            assign value = delayed[PAD][slot_input(i)];
          end else begin : bias_leaf
            assign value = W'(BIAS_VALUE);
          end
        end else begin : add
          logic signed [W-1:0] sum;

          if (empty(l - 1, 2 * i + 1)) begin : left_only
            assign sum = level[l-1].node[2*i].used.value;
          end else if (empty(l - 1, 2 * i)) begin : right_only
            assign sum = level[l-1].node[2*i+1].used.value;
          end else begin : pair
            localparam bit Z_LEFT = z_left(l, i);
            localparam int Z_SIDE = Z_LEFT ? 2 * i : 2 * i + 1;
            localparam int H_SIDE = Z_LEFT ? 2 * i + 1 : 2 * i;
            localparam int SHIFT = low_bit(l - 1, H_SIDE) - low_bit(l - 1, Z_SIDE);
            localparam bit Z_NEGATIVE = negative(l - 1, Z_SIDE);
            localparam bit H_NEGATIVE = negative(l - 1, H_SIDE);
            localparam int UW = W - SHIFT;
            logic signed [W-1:0] z;

            assign z = W'(level[l-1].node[Z_SIDE].used.value);

            if (l == LEVELS && Z_NEGATIVE && !H_NEGATIVE) begin : root_swap
              assign sum = (W'(level[l-1].node[H_SIDE].used.value) <<< SHIFT) - z;
            end else begin : kept_low
              logic signed [UW-1:0] h, upper;
              assign h = UW'(level[l-1].node[H_SIDE].used.value);
              if (Z_NEGATIVE == H_NEGATIVE) begin : same_sign
                assign upper = UW'(z >>> SHIFT) + h;
              end else begin : opposite_sign
                assign upper = UW'(z >>> SHIFT) - h;
              end
              if (SHIFT == 0) begin : aligned
                assign sum = upper;
              end else begin : shifted
                assign sum = {upper, z[SHIFT-1:0]};
              end
            end
          end

          if (l % 2 == 1 && l < LEVELS) begin : stage
            always_ff @(posedge clk)
              value <= sum;
          end else begin : wire_through
            assign value = sum;
          end
        end
      end
    end
  end

  // scale back to whole units
  localparam int ROOT_LOW = low_bit(LEVELS, 0);
  localparam int ROOT_WIDTH = node_width(LEVELS, 0);

  if (empty(LEVELS, 0)) begin : zero
    assign y = '0;
  end else if (negative(LEVELS, 0)) begin : negated
    assign y = -(OUT_WIDTH'(level[LEVELS].node[0].used.value) <<< ROOT_LOW);
  end else begin : positive
    assign y = OUT_WIDTH'(level[LEVELS].node[0].used.value) <<< ROOT_LOW;
  end

  if (PAD < 0) begin : too_deep
    $error("xfc_csum: %0d levels do not fit latency %0d", LEVELS, LATENCY);
  end
  if (ROOT_WIDTH + ROOT_LOW > OUT_WIDTH) begin : too_wide
    $error("xfc_csum: the sum needs %0d bits, y has %0d", ROOT_WIDTH + ROOT_LOW, OUT_WIDTH);
  end

endmodule
