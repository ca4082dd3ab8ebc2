// One history bank: 32 channel values of one block, two ports that each read or write
module xfc_bank (
  input  logic clk,
  input  logic write_a,
  input  logic write_b,
  input  logic [4:0] address_a,
  input  logic [4:0] address_b,
  input  logic [35:0] data_a,
  input  logic [35:0] data_b,
  output logic [35:0] read_a,
  output logic [35:0] read_b
);

  (* ram_style = "block", no_rw_check *) logic [35:0] store [32];

  always_ff @(posedge clk) begin
    if (write_a)
      store[address_a] <= data_a;
    read_a <= store[address_a];
  end

  always_ff @(posedge clk) begin
    if (write_b)
      store[address_b] <= data_b;
    read_b <= store[address_b];
  end

endmodule
