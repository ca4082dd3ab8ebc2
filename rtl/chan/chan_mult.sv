// Signed 18 x 18 product with registered operands and result, three cycles from operands to p
module chan_mult (
  input  logic clk,
  input  logic clear,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] p
);

  // clear is a synchronous reset of the A operand register only. Unused control and cascade
  // inputs are left open, as in the yosys mapping, because with all of them tied to zero the
  // router failed on the constant net.
  //
  // The result is registered once more in the fabric, so that the route from the DSP column
  // has a cycle of its own and the adders behind it start from a nearby flip-flop.
  logic signed [35:0] result;

  always_ff @(posedge clk)
    p <= result;

`ifdef SYNTHESIS
  logic [17:0] a_ext, b_ext;
  logic [35:0] product;

  assign a_ext = a;
  assign b_ext = b;
  assign result = product;

  MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"), .REG_INPUTA_CE("CE0"), .REG_INPUTA_RST("RST0"),
    .REG_INPUTB_CLK("CLK0"), .REG_INPUTB_CE("CE0"), .REG_INPUTB_RST("RST1"),
    .REG_OUTPUT_CLK("CLK0"), .REG_OUTPUT_CE("CE0"), .REG_OUTPUT_RST("RST1"),
    .GSR("DISABLED"), .RESETMODE("SYNC")
  ) mult (
    .A17(a_ext[17]), .A16(a_ext[16]), .A15(a_ext[15]), .A14(a_ext[14]), .A13(a_ext[13]), .A12(a_ext[12]),
    .A11(a_ext[11]), .A10(a_ext[10]), .A9(a_ext[9]), .A8(a_ext[8]), .A7(a_ext[7]), .A6(a_ext[6]),
    .A5(a_ext[5]), .A4(a_ext[4]), .A3(a_ext[3]), .A2(a_ext[2]), .A1(a_ext[1]), .A0(a_ext[0]),
    .B17(b_ext[17]), .B16(b_ext[16]), .B15(b_ext[15]), .B14(b_ext[14]), .B13(b_ext[13]), .B12(b_ext[12]),
    .B11(b_ext[11]), .B10(b_ext[10]), .B9(b_ext[9]), .B8(b_ext[8]), .B7(b_ext[7]), .B6(b_ext[6]),
    .B5(b_ext[5]), .B4(b_ext[4]), .B3(b_ext[3]), .B2(b_ext[2]), .B1(b_ext[1]), .B0(b_ext[0]),
    .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0),
    .C11(1'b0), .C10(1'b0), .C9(1'b0), .C8(1'b0), .C7(1'b0), .C6(1'b0),
    .C5(1'b0), .C4(1'b0), .C3(1'b0), .C2(1'b0), .C1(1'b0), .C0(1'b0),
    .P35(product[35]), .P34(product[34]), .P33(product[33]), .P32(product[32]), .P31(product[31]), .P30(product[30]),
    .P29(product[29]), .P28(product[28]), .P27(product[27]), .P26(product[26]), .P25(product[25]), .P24(product[24]),
    .P23(product[23]), .P22(product[22]), .P21(product[21]), .P20(product[20]), .P19(product[19]), .P18(product[18]),
    .P17(product[17]), .P16(product[16]), .P15(product[15]), .P14(product[14]), .P13(product[13]), .P12(product[12]),
    .P11(product[11]), .P10(product[10]), .P9(product[9]), .P8(product[8]), .P7(product[7]), .P6(product[6]),
    .P5(product[5]), .P4(product[4]), .P3(product[3]), .P2(product[2]), .P1(product[1]), .P0(product[0]),
    .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0), .CLK0(clk), .CE0(1'b1),
    .RST0(clear), .RST1(1'b0)
  );
`else
  logic signed [17:0] a_q, b_q;

  always_ff @(posedge clk) begin
    a_q <= clear ? '0 : a;
    b_q <= b;
    result <= a_q * b_q;
  end
`endif

endmodule
