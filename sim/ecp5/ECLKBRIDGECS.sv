// Behavioural model of the ECP5 ECLKBRIDGECS edge clock bridge
`timescale 1ns / 1ps
module ECLKBRIDGECS (
  input  CLK0,
  input  CLK1,
  input  SEL,
  output ECSOUT
);

// The body is left out when the synthesis flow reads this file for the cell declaration.
`ifndef SYNTHESIS

  assign ECSOUT = SEL ? CLK1 : CLK0;

`endif

endmodule
