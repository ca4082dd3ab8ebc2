// Pipelined adder tree with a register after every second level
module xform_sum #(
  parameter int N = 2,
  parameter int W = 24
) (
  input  logic clk,
  input  logic signed [W-1:0] term [N],
  output logic signed [W-1:0] total
);

  localparam int LEVELS = N > 1 ? $clog2(N) : 1;

  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int COUNT = (N + (1 << l) - 1) >> l;
    localparam int NEXT = (COUNT + 1) / 2;
    logic signed [W-1:0] in [COUNT];
    logic signed [W-1:0] pair [NEXT];
    logic signed [W-1:0] out [NEXT];

    if (l == 0) begin : first
      assign in = term;
    end else begin : chained
      assign in = level[l - 1].out;
    end

    always_comb
      for (int i = 0; i < NEXT; i++)
        pair[i] = (2 * i + 1 < COUNT) ? in[2 * i] + in[2 * i + 1] : in[2 * i];

    if (l % 2 == 1 || l == LEVELS - 1) begin : staged
      always_ff @(posedge clk)
        out <= pair;
    end else begin : direct
      assign out = pair;
    end
  end

  assign total = level[LEVELS - 1].out[0];

endmodule
