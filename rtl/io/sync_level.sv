// Two-flop synchronizer for quasi-static levels
module sync_level #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] meta = '0;
  logic [WIDTH-1:0] held = '0;

  always_ff @(posedge clk) begin
    meta <= in;
    held <= meta;
  end

  assign out = held;

endmodule
