// Memory with one write port and one asynchronous read port, for LUT RAM
module xfs_lutram #(
  parameter int WIDTH = 38,
  parameter int DEPTH = 16
) (
  input  logic clk,
  input  logic write,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0] read_data
);

  (* ram_style = "distributed" *) logic [WIDTH-1:0] store [DEPTH];

  always_ff @(posedge clk)
    if (write)
      store[write_address] <= write_data;

  assign read_data = store[read_address];

endmodule
