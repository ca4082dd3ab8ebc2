// Behavioural model of the ECP5 ECLKSYNCB edge clock buffer with glitch-free stop
`timescale 1ns / 1ps
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

// The body is left out when the synthesis flow reads this file for the cell declaration.
`ifndef SYNTHESIS

  reg stopped = 1'b0;

  always @(negedge ECLKI)
    stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

`endif

endmodule
