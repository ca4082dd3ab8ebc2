// Last stage of a reset synchronizer, one per unit so that each unit has a nearby reset flop
module reset_copy (
  input  logic clk,
  input  logic async_rst,
  input  logic d,
  output logic q
);

`ifdef SYNTHESIS
  // yosys merges inferred flops that share their inputs, keep attribute or not, which would
  // leave one reset net across the die again. It does not merge instantiated TRELLIS_FF cells.
  // CE and M stay open as in the flops yosys maps itself, because the nextpnr packer feeds a
  // flop without a LUT in front through M and stops on a tied M.
  TRELLIS_FF #(
    .GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("SET"), .SRMODE("ASYNC")
  ) flop (
    .CLK(clk), .LSR(async_rst), .CE(), .DI(d), .M(), .Q(q)
  );
`else
  logic stage = 1'b1;

  always_ff @(posedge clk or posedge async_rst) begin
    if (async_rst)
      stage <= 1'b1;
    else
      stage <= d;
  end

  assign q = stage;
`endif

endmodule

`ifdef SYNTHESIS
// yosys reads its TRELLIS_FF model only after the frontend, so slang needs this declaration
(* blackbox *)
module TRELLIS_FF #(
  parameter string GSR = "ENABLED",
  parameter string CEMUX = "1",
  parameter string CLKMUX = "CLK",
  parameter string LSRMUX = "LSR",
  parameter string SRMODE = "LSR_OVER_CE",
  parameter string REGSET = "RESET"
) (
  input  logic CLK, LSR, CE, DI, M,
  output logic Q
);
endmodule
`endif
