// Block RAM with one write port and one registered read port
module reasm_ram #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512
) (
  input  logic                     clk,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  // A read never meets a write to the same address, so collisions need no bypass logic.
  (* no_rw_check *)
  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk)
    if (write_enable)
      memory[write_address] <= write_data;

  always_ff @(posedge clk)
    read_data <= memory[read_address];

endmodule
