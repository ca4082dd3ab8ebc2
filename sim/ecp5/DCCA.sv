// Behavioural model of the ECP5 DCCA global buffer
`timescale 1ns / 1ps
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

`ifndef SYNTHESIS
  assign CLKO = CLKI & CE;
`endif

endmodule
