// Coefficient ROM with one or two registered read ports, loaded from a generated table
module reasm_rom #(
  parameter int    WIDTH = 18,
  parameter int    DEPTH = 1024,
  parameter int    PORTS = 2,
  parameter string FILE = ""
) (
  input  logic                     clk,
  input  logic [$clog2(DEPTH)-1:0] address_a,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [$clog2(DEPTH)-1:0] address_b,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [WIDTH-1:0]         data_a,
  output logic [WIDTH-1:0]         data_b
);

  logic [WIDTH-1:0] memory [DEPTH];

  // Words past the end of the table read as zero.
  initial begin
    for (int i = 0; i < DEPTH; i++)
      memory[i] = '0;
    $readmemh(FILE, memory);
  end

  always_ff @(posedge clk)
    data_a <= memory[address_a];

  if (PORTS > 1) begin : g_second
    always_ff @(posedge clk)
      data_b <= memory[address_b];
  end else begin : g_single
    assign data_b = '0;
  end

endmodule
