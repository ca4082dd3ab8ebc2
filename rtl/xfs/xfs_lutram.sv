// Sixteen-word memory with one write port and one asynchronous read port, for LUT RAM
module xfs_lutram #(
  parameter int WIDTH = 38
) (
  input  logic clk,
  input  logic write,
  input  logic [3:0] write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic [3:0] read_address,
  output logic [WIDTH-1:0] read_data
);

  (* ram_style = "distributed" *) logic [WIDTH-1:0] store [16];

  always_ff @(posedge clk)
    if (write)
      store[write_address] <= write_data;

  assign read_data = store[read_address];

endmodule
