// Behavioural model of the ECP5 IDDRX2F 1:4 input gearing
`timescale 1ns / 1ps
module IDDRX2F #(
  parameter GSR = "DISABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output reg Q0 = 1'b0,
  output reg Q1 = 1'b0,
  output reg Q2 = 1'b0,
  output reg Q3 = 1'b0
);

// The body is left out when the synthesis flow reads this file for the cell declaration.
`ifndef SYNTHESIS

  // D is taken on both ECLK edges. The last four bits before a SCLK rising edge come out on
  // that edge with Q0 the oldest. ALIGNWD is not modelled, the capture slips CLKDIVF instead.
  reg rise = 1'b0;
  reg fall = 1'b0;
  reg [3:0] shift = 4'b0;

  always @(posedge ECLK) rise <= D;
  always @(negedge ECLK) fall <= D;

  // the pair from one ECLK period enters the shift register on the next rising edge
  always @(posedge ECLK)
    shift <= {shift[1:0], rise, fall};

  always @(posedge SCLK or posedge RST) begin
    if (RST)
      {Q0, Q1, Q2, Q3} <= 4'b0;
    else
      {Q0, Q1, Q2, Q3} <= shift;
  end

`endif

endmodule
