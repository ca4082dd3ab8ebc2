// Fixed delay line of DEPTH cycles (0 to 16) in flip-flops, distributed RAM or an EBR
/* verilator lint_off PROCASSINIT */
module chan_delay #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 1,
  parameter bit BLOCK = 1'b0
) (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic clk,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] din,
  output logic [WIDTH-1:0] dout
);

  if (DEPTH == 0) begin : wire_through
    assign dout = din;

  end else if (DEPTH <= 2 && !BLOCK) begin : registers
    logic [WIDTH-1:0] stage [DEPTH];

    always_ff @(posedge clk) begin
      stage[0] <= din;
      for (int i = 1; i < DEPTH; i++)
        stage[i] <= stage[i-1];
    end
    assign dout = stage[DEPTH-1];

  end else if (!BLOCK) begin : distributed
    // The ring address starts at zero so that four-state simulation settles. It needs no reset
    // because any start gives the same delay.
    logic [3:0] address = '0;
    (* ram_style = "distributed" *) logic [WIDTH-1:0] ring [16];

    // read the entry written DEPTH - 1 cycles ago, then register it
    always_ff @(posedge clk) begin
      address <= address + 4'd1;
      ring[address] <= din;
      dout <= ring[address - 4'(DEPTH - 1)];
    end

  end else begin : block
    logic [3:0] address = '0;
    logic [WIDTH-1:0] word;
    (* ram_style = "block" *) logic [WIDTH-1:0] ring [16];

    // Yosys does not use the EBR output register, so the read data get a fabric flip-flop and
    // the read leads by one entry to keep the delay. That keeps the slow EBR clock-to-output
    // off the next path.
    always_ff @(posedge clk) begin
      address <= address + 4'd1;
      ring[address] <= din;
      word <= ring[address - 4'(DEPTH - 2)];
      dout <= word;
    end
  end

  initial begin
    if (DEPTH < 0 || DEPTH > 16 || (BLOCK && DEPTH < 3))
      $fatal(1, "chan_delay: DEPTH %0d outside the supported range", DEPTH);
  end

endmodule
/* verilator lint_on PROCASSINIT */
