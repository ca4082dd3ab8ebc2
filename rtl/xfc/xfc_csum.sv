// Sum of N inputs times fixed 18-bit constants, built from the signed digits of the
// constants. Every digit is one shifted input, and the digits are summed in a binary tree
// with a register after every second level. A node keeps the sign of its leftmost leaf, so
// a pair of leaves of opposite sign costs one subtraction and no negation. A node also
// drops the zero bits below its lowest digit, so no adder spends cells on them.
module xfc_csum #(
  parameter int N = 8,
  parameter int WIDTH = 19,
  parameter logic [N*18-1:0] COEF = '0,
  parameter int LATENCY = 3
) (
  input  logic clk,
  input  logic signed [WIDTH-1:0] x [N],
  output logic signed [WIDTH+20:0] y
);

  localparam int W = WIDTH + 21;

  function automatic int coefficient(int i);
    return int'($signed(COEF[18 * i +: 18]));
  endfunction

  // digit j of the non-adjacent forms of all constants, positive digits first:
  // returns 64 * input + bit, plus 4096 for a negative digit
  function automatic int leaf(int j);
    int n = 0;
    for (int pass = 0; pass < 2; pass++)
      for (int i = 0; i < N; i++) begin
        int v = coefficient(i);
        for (int b = 0; b < 20; b++) begin
          if (v % 2 != 0) begin
            int d = ((v & 3) == 1) ? 1 : -1;
            if ((d < 0) == (pass == 1)) begin
              if (n == j)
                return 64 * i + b + (d < 0 ? 4096 : 0);
              n++;
            end
            v = v - d;
          end
          v = v >>> 1;
        end
      end
    return -1;
  endfunction

  function automatic int leaf_total();
    int n = 0;
    while (leaf(n) >= 0)
      n++;
    return n;
  endfunction

  localparam int L = leaf_total();
  localparam int LEVELS = L > 1 ? $clog2(L) : 1;

  function automatic int count(int level);
    return (L + (1 << level) - 1) >> level;
  endfunction

  function automatic bit negative(int j);
    return j < L && leaf(j) >= 4096;
  endfunction

  // lowest digit position below node i of a level
  function automatic int low_bit(int level, int i);
    int low = 64;
    for (int j = i << level; j < ((i + 1) << level) && j < L; j++)
      if (leaf(j) % 64 < low)
        low = leaf(j) % 64;
    return low;
  endfunction

  for (genvar l = 0; l <= LEVELS; l++) begin : level
    for (genvar i = 0; i < count(l); i++) begin : node
      logic signed [W-1:0] value;
      if (l == 0) begin : digit
        localparam int INFO = leaf(i);
        assign value = W'(x[(INFO % 4096) / 64]);
      end else begin : add
        logic signed [W-1:0] sum;
        localparam int LOW = low_bit(l, i);
        localparam int LEFT = low_bit(l - 1, 2 * i) - LOW;
        if (2 * i + 1 < count(l - 1)) begin : pair
          localparam int RIGHT = low_bit(l - 1, 2 * i + 1) - LOW;
          if (negative((2 * i + 1) << (l - 1)) == negative(i << l)) begin : same_sign
            assign sum = (level[l-1].node[2*i].value <<< LEFT) + (level[l-1].node[2*i+1].value <<< RIGHT);
          end else begin : opposite_sign
            assign sum = (level[l-1].node[2*i].value <<< LEFT) - (level[l-1].node[2*i+1].value <<< RIGHT);
          end
        end else begin : single
          assign sum = level[l-1].node[2*i].value <<< LEFT;
        end
        if (l % 2 == 0) begin : stage
          always_ff @(posedge clk)
            value <= sum;
        end else begin : wire_through
          assign value = sum;
        end
      end
    end
  end

  // pad to the fixed latency
  localparam int PAD = LATENCY - LEVELS / 2;
  logic signed [W-1:0] delay [PAD + 1];
  localparam int ROOT_LOW = low_bit(LEVELS, 0);
  assign delay[0] = (negative(0) ? -level[LEVELS].node[0].value : level[LEVELS].node[0].value) <<< ROOT_LOW;
  for (genvar p = 1; p <= PAD; p++) begin : pad
    always_ff @(posedge clk)
      delay[p] <= delay[p - 1];
  end
  assign y = delay[PAD];

  if (L < 1 || PAD < 0) begin : too_deep
    $error("xfc_csum: %0d digits do not fit latency %0d", L, LATENCY);
  end

endmodule
