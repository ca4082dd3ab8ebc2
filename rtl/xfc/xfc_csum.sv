// Sums of N inputs times fixed 18-bit constants, plus a constant BIAS, for the real and the
// imaginary lane, built from the signed digits of the constants. A pair of digits that occurs
// more than once (same inputs, distance and relative sign) is added once and shared, and the
// other digits add in a tree that joins the two shallowest terms first, every node as wide as
// its range over full-scale inputs. There is a register after level 1 and after every second
// level from there, and the levels after the last register drive y directly.
//
// With a second set of N2 inputs and constants, y is the sum of both, and the caller must keep
// one of the two sets at zero in every cycle. A digit of the first set and a digit of the
// second with the same sign, nearest in shift first, then form one operand, their OR, which the
// first adder that reads it takes into the LUTs of its carry cells. Digit pairs are not shared
// then, because a shared pair lies one level deeper and the merged tree has no level to spare.
module xfc_csum #(
  parameter int N = 8,
  parameter int WIDTH = 19,
  parameter logic [N*18-1:0] COEF = '0,
  parameter int N2 = 0,
  parameter logic [(N2 > 0 ? N2 : 1)*18-1:0] COEF2 = '0,
  parameter longint BIAS = 0,
  parameter int OUT_WIDTH = 40,
  parameter int LATENCY = 2
) (
  input  logic clk,
  input  logic signed [WIDTH-1:0] x [2][N],
  input  logic signed [WIDTH-1:0] x2 [2][N2 > 0 ? N2 : 1],
  output logic signed [OUT_WIDTH-1:0] y [2]
);

  localparam longint X_LOW = -(64'sd1 <<< (WIDTH - 1));
  localparam longint X_HIGH = (64'sd1 <<< (WIDTH - 1)) - 1;

  // deepest level of a shared pair
  localparam int PAIR_LEVEL = 2;

  localparam logic [15:0] SUM = 16'h5a5a;
  localparam logic [15:0] DIFFERENCE = 16'ha5a5;
  localparam logic [15:0] OR_SUM = 16'h111e;          // (a | b) + (c | d)
  localparam logic [15:0] OR_DIFFERENCE = 16'heee1;   // (c | d) - (a | b)

  // inputs of both sets, then the bias
  localparam int INPUTS = N + N2;
  localparam int MAX_TERMS = 10 * INPUTS + 1;
  localparam int MAX_REJECTIONS = 16;
  localparam int MAX_NODES = INPUTS + 1 + MAX_TERMS + 10 * (N < N2 ? N : N2);
  localparam int BIAS_NODE = INPUTS;

  localparam int BIAS_BIT = BIAS == 0 ? 0 : $clog2(BIAS & -BIAS);
  localparam longint BIAS_VALUE = BIAS < 0 ? -(BIAS >>> BIAS_BIT) : BIAS >>> BIAS_BIT;

  // Everything up to coverage_on runs only while the parameters and the structure are worked
  // out at elaboration, so it is left out of line coverage.
  /* verilator coverage_off */
  function automatic int coefficient(int i);
    int value;
    if (i < N)
      value = int'($signed(COEF[18 * i +: 18]));
    else
      value = int'($signed(COEF2[18 * (i - N) +: 18]));
    return value;
  endfunction

  function automatic int range_width(longint low, longint high);
    int w = 1;
    while (low < -(64'sd1 <<< (w - 1)) || high > (64'sd1 <<< (w - 1)) - 1)
      w++;
    return w;
  endfunction

  // register stage of an adder level, the inputs and the bias in stage 0
  function automatic int stage_of(int level);
    return level / 2;
  endfunction

  // term p lies below term q, or on the same bit with a node that is not higher
  function automatic bit below(int bit_p, int node_p, int bit_q, int node_q);
    return bit_p < bit_q || (bit_p == bit_q && node_p <= node_q);
  endfunction

  // term p joins the tree before term q
  function automatic bit sooner(int level_p, int bit_p, int level_q, int bit_q);
    return level_p < level_q || (level_p == level_q && bit_p < bit_q);
  endfunction

  // Two terms as a pair: the lower one's node, the other's node, their distance and
  // whether the signs differ. Only terms of one level pair up, so that a shared pair
  // never makes the tree deeper, and -1 stands for a pair that is not shared.
  function automatic int pair_key(int node_p, int bit_p, int sign_p, int level_p,
                                  int node_q, int bit_q, int sign_q, int level_q);
    bit p_low = below(bit_p, node_p, bit_q, node_q);
    if (level_p != level_q || level_p + 1 > PAIR_LEVEL)
      return -1;
    if (p_low)
      return ((node_p * 256 + node_q) * 64 + bit_q - bit_p) * 2 + (sign_p == sign_q ? 0 : 1);
    return ((node_q * 256 + node_p) * 64 + bit_p - bit_q) * 2 + (sign_p == sign_q ? 0 : 1);
  endfunction

  // The whole structure is worked out once into this table, one word per node and a last
  // word for the root. Nodes 0 to INPUTS-1 are the inputs and node INPUTS the bias.
  // node: bits 7:0 Z, 15:8 H, 21:16 shift of H, 22 Z - H, 23 H - Z (root only), 24 adder,
  //       25 OR of Z and H, 26 the shift is that of Z (OR only),
  //       39:32 level, 47:40 width, 55:48 last stage that reads it
  // root: bits 7:0 node, 15:8 lowest bit, 16 negative, 17 empty
  // The fields take the low bits of integer variables.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [(MAX_NODES+1)*64-1:0] build();
    logic [(MAX_NODES+1)*64-1:0] table_bits;
    longint factor [MAX_NODES * (INPUTS + 1)];
    int level [MAX_NODES];
    int last [MAX_NODES];
    int term_node [MAX_TERMS], term_bit [MAX_TERMS], term_sign [MAX_TERMS], term_level [MAX_TERMS];
    int terms = 0;
    int nodes = INPUTS + 1;
    int root = 0;
    int root_low = 0;
    bit root_negative = 0;
    bit searching = N2 == 0;
    int rejected [MAX_REJECTIONS];
    int rejections = 0;
    logic [63:0] plus [MAX_NODES], minus [MAX_NODES];
    int kept [MAX_TERMS], new_node [MAX_TERMS], new_bit [MAX_TERMS], new_sign [MAX_TERMS];
    bit used [MAX_TERMS];

    for (int n = 0; n <= MAX_NODES; n++)
      table_bits[64 * n +: 64] = '0;
    for (int n = 0; n < MAX_NODES; n++) begin
      level[n] = 0;
      last[n] = 0;
      for (int k = 0; k <= INPUTS; k++)
        factor[n * (INPUTS + 1) + k] = n == k ? 1 : 0;
    end

    // digits of the non-adjacent form, lowest first
    for (int i = 0; i < INPUTS; i++) begin
      int v = coefficient(i);
      for (int b = 0; b < 20; b++) begin
        if (v % 2 != 0) begin
          int d = ((v & 3) == 1) ? 1 : -1;
          term_node[terms] = i;
          term_bit[terms] = b;
          term_sign[terms] = d;
          terms++;
          v = v - d;
        end
        v = v >>> 1;
      end
    end
    if (BIAS != 0) begin
      term_node[terms] = BIAS_NODE;
      term_bit[terms] = BIAS_BIT;
      term_sign[terms] = BIAS < 0 ? -1 : 1;
      terms++;
    end

    // shared pairs, the most frequent first
    while (searching) begin
      int best_key = -1;
      int best_count = 1;
      int found = 0;

      // digits of each node by bit and sign, no node has two digits on one bit
      for (int n = 0; n < nodes; n++) begin
        plus[n] = '0;
        minus[n] = '0;
      end
      for (int t = 0; t < terms; t++)
        if (term_sign[t] > 0)
          plus[term_node[t]] |= 64'd1 << term_bit[t];
        else
          minus[term_node[t]] |= 64'd1 << term_bit[t];

      for (int p = 0; p < terms; p++)
        for (int q = p + 1; q < terms; q++) begin
          int key = pair_key(term_node[p], term_bit[p], term_sign[p], level[term_node[p]],
                             term_node[q], term_bit[q], term_sign[q], level[term_node[q]]);
          for (int r = 0; r < rejections; r++)
            if (rejected[r] == key)
              key = -1;
          if (key >= 0) begin
            int a = key / 32768;
            int b = (key / 128) % 256;
            int distance = (key / 2) % 64;
            logic [63:0] same = (plus[a] & (plus[b] >> distance)) | (minus[a] & (minus[b] >> distance));
            logic [63:0] opposite = (plus[a] & (minus[b] >> distance)) | (minus[a] & (plus[b] >> distance));
            int count = key % 2 == 0 ? $countones(same) : $countones(opposite);
            if (count > best_count) begin
              best_count = count;
              best_key = key;
            end
          end
        end

      // pairs that do not overlap
      for (int p = 0; p < terms; p++)
        used[p] = 0;
      if (best_key >= 0)
        for (int p = 0; p < terms; p++)
          for (int q = p + 1; q < terms; q++)
            if (!used[p] && !used[q]
                && pair_key(term_node[p], term_bit[p], term_sign[p], level[term_node[p]],
                            term_node[q], term_bit[q], term_sign[q], level[term_node[q]]) == best_key) begin
              used[p] = 1;
              used[q] = 1;
              kept[found] = below(term_bit[p], term_node[p], term_bit[q], term_node[q]) ? p : q;
              found++;
            end

      // A pair of one node can overlap itself, so its count may be too high. It is then
      // passed over from here on.
      if (found < 2) begin
        if (best_key < 0 || rejections == MAX_REJECTIONS) begin
          searching = 0;
        end else begin
          rejected[rejections] = best_key;
          rejections++;
        end
      end else begin
        int relative = best_key % 2 == 0 ? 1 : -1;
        int distance = (best_key / 2) % 64;
        int b = (best_key / 128) % 256;
        int a = best_key / 32768;
        int count = 0;

        for (int k = 0; k <= INPUTS; k++)
          factor[nodes * (INPUTS + 1) + k] = factor[a * (INPUTS + 1) + k]
            + relative * (factor[b * (INPUTS + 1) + k] <<< distance);
        level[nodes] = (level[a] > level[b] ? level[a] : level[b]) + 1;
        table_bits[64 * nodes +: 25] = {1'b1, 1'b0, relative < 0, 6'(distance), 8'(b), 8'(a)};

        // every pair becomes one term of the new node
        for (int f = 0; f < found; f++) begin
          new_bit[f] = term_bit[kept[f]];
          new_sign[f] = term_sign[kept[f]];
        end
        for (int p = 0; p < terms; p++)
          if (!used[p]) begin
            term_node[count] = term_node[p];
            term_bit[count] = term_bit[p];
            term_sign[count] = term_sign[p];
            count++;
          end
        for (int f = 0; f < found; f++) begin
          term_node[count] = nodes;
          term_bit[count] = new_bit[f];
          term_sign[count] = new_sign[f];
          count++;
        end
        terms = count;
        nodes++;
      end
    end

    // Digits of the two sets with the same sign pair up, nearest in shift first, and each pair
    // becomes one term of an OR node at the lower of the two bits. The terms keep the order of
    // the pairs, then the unpaired digits of each set, for each sign.
    if (N2 > 0) begin
      int count = 0;
      bit taken [MAX_TERMS];
      for (int t = 0; t < terms; t++)
        taken[t] = 0;
      for (int sign = 1; sign >= -1; sign -= 2) begin
        bit pairing = 1;
        while (pairing) begin
          int best_p = -1;
          int best_q = -1;
          int best_gap = 0;
          for (int p = 0; p < terms; p++)
            if (!taken[p] && term_sign[p] == sign && term_node[p] < N)
              for (int q = 0; q < terms; q++)
                if (!taken[q] && term_sign[q] == sign && term_node[q] >= N && term_node[q] < INPUTS) begin
                  int gap = term_bit[p] > term_bit[q] ? term_bit[p] - term_bit[q] : term_bit[q] - term_bit[p];
                  if (best_p < 0 || gap < best_gap || (gap == best_gap && term_bit[p] < term_bit[best_p])) begin
                    best_p = p;
                    best_q = q;
                    best_gap = gap;
                  end
                end
          if (best_p < 0) begin
            pairing = 0;
          end else begin
            int low = term_bit[best_p] < term_bit[best_q] ? term_bit[best_p] : term_bit[best_q];
            int shift_z = term_bit[best_p] - low;
            int shift_h = term_bit[best_q] - low;
            for (int k = 0; k <= INPUTS; k++)
              factor[nodes * (INPUTS + 1) + k] = (factor[term_node[best_p] * (INPUTS + 1) + k] <<< shift_z)
                + (factor[term_node[best_q] * (INPUTS + 1) + k] <<< shift_h);
            level[nodes] = level[term_node[best_p]] > level[term_node[best_q]]
                           ? level[term_node[best_p]] : level[term_node[best_q]];
            table_bits[64 * nodes +: 27] = {shift_z > 0, 1'b1, 1'b0, 1'b0, 1'b0, 6'(shift_z + shift_h),
                                            8'(term_node[best_q]), 8'(term_node[best_p])};
            taken[best_p] = 1;
            taken[best_q] = 1;
            new_node[count] = nodes;
            new_bit[count] = low;
            new_sign[count] = sign;
            count++;
            nodes++;
          end
        end
        for (int t = 0; t < terms; t++)
          if (!taken[t] && term_sign[t] == sign && term_node[t] < INPUTS) begin
            taken[t] = 1;
            new_node[count] = term_node[t];
            new_bit[count] = term_bit[t];
            new_sign[count] = sign;
            count++;
          end
      end
      for (int t = 0; t < terms; t++)
        if (!taken[t]) begin
          new_node[count] = term_node[t];
          new_bit[count] = term_bit[t];
          new_sign[count] = term_sign[t];
          count++;
        end
      for (int t = 0; t < count; t++) begin
        term_node[t] = new_node[t];
        term_bit[t] = new_bit[t];
        term_sign[t] = new_sign[t];
      end
      terms = count;
    end

    // A node keeps the value of its lower term (Z) plus or minus the other (H) shifted up,
    // so the bits below the shift pass straight through. Its sign is that of Z. The root
    // alone takes the sign of H when Z is negative and H positive, so y needs no negation.
    for (int t = 0; t < terms; t++)
      term_level[t] = level[term_node[t]];
    while (terms > 1) begin
      int first = 0;
      int second = 1;
      int z, h, distance;
      bit subtract, swap;
      if (sooner(term_level[1], term_bit[1], term_level[0], term_bit[0])) begin
        first = 1;
        second = 0;
      end
      for (int t = 2; t < terms; t++)
        if (sooner(term_level[t], term_bit[t], term_level[first], term_bit[first])) begin
          second = first;
          first = t;
        end else if (sooner(term_level[t], term_bit[t], term_level[second], term_bit[second]))
          second = t;
      z = term_bit[first] <= term_bit[second] ? first : second;
      h = z == first ? second : first;
      distance = term_bit[h] - term_bit[z];
      swap = terms == 2 && term_sign[z] < 0 && term_sign[h] > 0;
      subtract = !swap && term_sign[z] != term_sign[h];
      for (int k = 0; k <= INPUTS; k++)
        if (swap)
          factor[nodes * (INPUTS + 1) + k] = (factor[term_node[h] * (INPUTS + 1) + k] <<< distance)
            - factor[term_node[z] * (INPUTS + 1) + k];
        else
          factor[nodes * (INPUTS + 1) + k] = factor[term_node[z] * (INPUTS + 1) + k]
            + (subtract ? -64'sd1 : 64'sd1) * (factor[term_node[h] * (INPUTS + 1) + k] <<< distance);
      level[nodes] = (term_level[z] > term_level[h] ? term_level[z] : term_level[h]) + 1;
      table_bits[64 * nodes +: 25] = {1'b1, swap, subtract, 6'(distance), 8'(term_node[h]), 8'(term_node[z])};

      // the new term takes the place of Z, the last term the place of H
      term_node[z] = nodes;
      term_level[z] = level[nodes];
      term_sign[z] = swap ? 1 : term_sign[z];
      term_node[h] = term_node[terms - 1];
      term_bit[h] = term_bit[terms - 1];
      term_sign[h] = term_sign[terms - 1];
      term_level[h] = term_level[terms - 1];
      terms--;
      nodes++;
    end

    if (terms == 1) begin
      root = term_node[0];
      root_low = term_bit[0];
      root_negative = term_sign[0] < 0;
      last[root] = LATENCY;
    end
    table_bits[64 * MAX_NODES +: 18] = {terms == 0, root_negative, 8'(root_low), 8'(root)};

    // Widths, levels and the last stage that reads each node. With two sets the other set is
    // zero, so a node needs the wider of its two ranges.
    for (int n = 0; n < nodes; n++) begin
      int w = 1;
      for (int set = 0; set < (N2 > 0 ? 2 : 1); set++) begin
        longint low = 0;
        longint high = 0;
        for (int k = 0; k < INPUTS; k++)
          if (N2 == 0 || (k < N) == (set == 0)) begin
            longint f = factor[n * (INPUTS + 1) + k];
            low += f > 0 ? f * X_LOW : f * X_HIGH;
            high += f > 0 ? f * X_HIGH : f * X_LOW;
          end
        low += factor[n * (INPUTS + 1) + INPUTS] * BIAS_VALUE;
        high += factor[n * (INPUTS + 1) + INPUTS] * BIAS_VALUE;
        if (range_width(low, high) > w)
          w = range_width(low, high);
      end
      if (n < INPUTS)
        w = WIDTH;
      if (table_bits[64 * n + 24]) begin
        int reader = stage_of(level[n]);
        int z = int'(table_bits[64 * n +: 8]);
        int h = int'(table_bits[64 * n + 8 +: 8]);
        if (reader > last[z])
          last[z] = reader;
        if (reader > last[h])
          last[h] = reader;
      end
      table_bits[64 * n + 32 +: 16] = {8'(w), 8'(level[n])};
    end

    // an OR node is formed again in every stage that reads it, so its inputs are kept that long
    for (int n = nodes - 1; n > INPUTS; n--)
      if (table_bits[64 * n + 25]) begin
        int reader = last[n] > stage_of(level[n]) ? last[n] : stage_of(level[n]);
        int z = int'(table_bits[64 * n +: 8]);
        int h = int'(table_bits[64 * n + 8 +: 8]);
        if (reader > last[z])
          last[z] = reader;
        if (reader > last[h])
          last[h] = reader;
      end
    for (int n = 0; n < nodes; n++)
      table_bits[64 * n + 48 +: 8] = 8'(last[n] > stage_of(level[n]) ? last[n] : stage_of(level[n]));
    return table_bits;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  localparam logic [(MAX_NODES+1)*64-1:0] TABLE = build();

  function automatic int z_node(int n);
    return int'(TABLE[64 * n +: 8]);
  endfunction

  function automatic int h_node(int n);
    return int'(TABLE[64 * n + 8 +: 8]);
  endfunction

  function automatic int shift(int n);
    return int'(TABLE[64 * n + 16 +: 6]);
  endfunction

  function automatic bit subtract(int n);
    return TABLE[64 * n + 22];
  endfunction

  function automatic bit swap(int n);
    return TABLE[64 * n + 23];
  endfunction

  function automatic bit adder(int n);
    return TABLE[64 * n + 24];
  endfunction

  function automatic bit merge(int n);
    return TABLE[64 * n + 25];
  endfunction

  // shifts of the two inputs of an OR node
  function automatic int z_shift(int n);
    return TABLE[64 * n + 26] ? shift(n) : 0;
  endfunction

  function automatic int h_shift(int n);
    return TABLE[64 * n + 26] ? 0 : shift(n);
  endfunction

  function automatic int node_level(int n);
    return int'(TABLE[64 * n + 32 +: 8]);
  endfunction

  function automatic int node_width(int n);
    return int'(TABLE[64 * n + 40 +: 8]);
  endfunction

  function automatic int last_stage(int n);
    return int'(TABLE[64 * n + 48 +: 8]);
  endfunction

  localparam int ROOT = int'(TABLE[64 * MAX_NODES +: 8]);
  localparam int ROOT_LOW = int'(TABLE[64 * MAX_NODES + 8 +: 8]);
  localparam bit ROOT_NEGATIVE = TABLE[64 * MAX_NODES + 16];
  localparam bit EMPTY = TABLE[64 * MAX_NODES + 17];

  function automatic int node_count();
    int count = INPUTS + 1;
    while (count < MAX_NODES && (adder(count) || merge(count)))
      count++;
    return count;
  endfunction
  /* verilator coverage_on */

  localparam int NODES = node_count();

  // value of node n in each stage from the one that makes it to the last that reads it
  for (genvar n = 0; n < NODES; n++) begin : node
    localparam int W = n < INPUTS ? WIDTH : node_width(n);
    localparam int FIRST = stage_of(node_level(n));
    localparam int LAST = last_stage(n);
    // an input with a zero constant and the bias node of a sum without bias are not read
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [W-1:0] value [2][FIRST:LAST];
    /* verilator lint_on UNUSEDSIGNAL */

    if (n < N) begin : input_node
      for (genvar lane = 0; lane < 2; lane++) begin : lanes
        assign value[lane][0] = x[lane][n];
      end
    end else if (n < INPUTS) begin : second_input
      for (genvar lane = 0; lane < 2; lane++) begin : lanes
        assign value[lane][0] = x2[lane][n - N];
      end
    end else if (n == BIAS_NODE) begin : bias_node
      for (genvar lane = 0; lane < 2; lane++) begin : lanes
        for (genvar s = FIRST; s <= LAST; s++) begin : constant
          assign value[lane][s] = W'(BIAS_VALUE);
        end
      end
    end else if (merge(n)) begin : merged
      // only the LUTs of the straight bits below an adder's shift use this value
      for (genvar lane = 0; lane < 2; lane++) begin : lanes
        for (genvar s = FIRST; s <= LAST; s++) begin : stage
          assign value[lane][s] = (W'(node[z_node(n)].value[lane][s]) <<< z_shift(n))
                                  | (W'(node[h_node(n)].value[lane][s]) <<< h_shift(n));
        end
      end
    end else begin : add
      localparam int Z = z_node(n);
      localparam int H = h_node(n);
      localparam int SHIFT = shift(n);
      localparam bit SUBTRACT = swap(n) || subtract(n);
      localparam bit ORED = merge(Z) || merge(H);
      localparam int CW = swap(n) ? W : W - SHIFT;
      logic signed [W-1:0] z [2];
      logic [CW-1:0] on_a [2], on_b [2], on_c [2], on_d [2];
      /* verilator lint_off UNUSEDSIGNAL */
      logic [2*CW:0] both;   // bit CW lies between the lanes
      /* verilator lint_on UNUSEDSIGNAL */

      // a + b puts a on A and b on C, a - b puts b on A and a on C with a carry in. An OR node
      // brings its two inputs, which go on A and B or on C and D.
      for (genvar lane = 0; lane < 2; lane++) begin : operands
        logic signed [W-1:0] z_part [2], h_part [2];

        if (merge(Z)) begin : z_merged
          assign z_part[0] = W'(node[z_node(Z)].value[lane][FIRST]) <<< z_shift(Z);
          assign z_part[1] = W'(node[h_node(Z)].value[lane][FIRST]) <<< h_shift(Z);
        end else begin : z_single
          assign z_part[0] = W'(node[Z].value[lane][FIRST]);
          assign z_part[1] = '0;
        end
        if (merge(H)) begin : h_merged
          assign h_part[0] = W'(node[z_node(H)].value[lane][FIRST]) <<< z_shift(H);
          assign h_part[1] = W'(node[h_node(H)].value[lane][FIRST]) <<< h_shift(H);
        end else begin : h_single
          assign h_part[0] = W'(node[H].value[lane][FIRST]);
          assign h_part[1] = '0;
        end
        assign z[lane] = z_part[0] | z_part[1];

        if (swap(n)) begin : swapped
          assign on_a[lane] = z_part[0];
          assign on_b[lane] = z_part[1];
          assign on_c[lane] = h_part[0] <<< SHIFT;
          assign on_d[lane] = h_part[1] <<< SHIFT;
        end else begin : kept_low
          logic [CW-1:0] low_part [2], high_part [2];
          for (genvar i = 0; i < 2; i++) begin : parts
            assign low_part[i] = CW'(z_part[i] >>> SHIFT);
            assign high_part[i] = CW'(h_part[i]);
          end
          assign on_a[lane] = SUBTRACT ? high_part[0] : low_part[0];
          assign on_b[lane] = SUBTRACT ? high_part[1] : low_part[1];
          assign on_c[lane] = SUBTRACT ? low_part[0] : high_part[0];
          assign on_d[lane] = SUBTRACT ? low_part[1] : high_part[1];
        end
      end

      // Both lanes share one chain, which halves the cells that nextpnr adds at the ends of
      // every chain. The bit between them has the value 0, so no carry crosses it, and it
      // starts the carry of the upper lane (1 for a difference).
      xfs_chain #(.WIDTH(2 * CW + 1),
                  .INIT(ORED ? (SUBTRACT ? OR_DIFFERENCE : OR_SUM) : (SUBTRACT ? DIFFERENCE : SUM))) adder (
        .a({on_a[1], 1'b0, on_a[0]}), .b({on_b[1], 1'b0, on_b[0]}), .c({on_c[1], SUBTRACT, on_c[0]}),
        .d({on_d[1], 1'b0, on_d[0]}), .carry_in(SUBTRACT), .sum(both));

      for (genvar lane = 0; lane < 2; lane++) begin : lanes
        logic [CW-1:0] upper;
        assign upper = both[lane * (CW + 1) +: CW];
        if (swap(n) || SHIFT == 0) begin : aligned
          assign value[lane][FIRST] = upper;
        end else begin : shifted
          assign value[lane][FIRST] = {upper, z[lane][SHIFT-1:0]};
        end
      end
    end

    if (n != BIAS_NODE && !merge(n)) begin : delay
      for (genvar s = FIRST; s < LAST; s++) begin : stage
        always_ff @(posedge clk)
          for (int lane = 0; lane < 2; lane++)
            value[lane][s + 1] <= value[lane][s];
      end
    end
  end

  // scale back to whole units
  for (genvar lane = 0; lane < 2; lane++) begin : scale
    if (EMPTY) begin : zero
      assign y[lane] = '0;
    end else if (ROOT_NEGATIVE) begin : negated
      assign y[lane] = -(OUT_WIDTH'(node[ROOT].value[lane][LATENCY]) <<< ROOT_LOW);
    end else begin : positive
      assign y[lane] = OUT_WIDTH'(node[ROOT].value[lane][LATENCY]) <<< ROOT_LOW;
    end
  end

  if (!EMPTY && stage_of(node_level(ROOT)) > LATENCY) begin : too_deep
    $error("xfc_csum: %0d levels do not fit latency %0d", node_level(ROOT), LATENCY);
  end
  if (!EMPTY && node_width(ROOT) + ROOT_LOW > OUT_WIDTH) begin : too_wide
    $error("xfc_csum: the sum needs %0d bits, y has %0d", node_width(ROOT) + ROOT_LOW, OUT_WIDTH);
  end
  if (NODES > 255) begin : too_many
    $error("xfc_csum: %0d nodes do not fit the table", NODES);
  end

endmodule
