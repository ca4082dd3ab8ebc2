// Behavioural model of the ECP5 DELAYF input delay, 128 taps
`timescale 1ns / 1ps
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output reg Z = 1'b0,
  output CFLAG
);

// The body is left out when the synthesis flow reads this file for the cell declaration.
`ifndef SYNTHESIS

  // LOADN low returns to DEL_VALUE. Each rising MOVE steps one tap, later for DIRECTION 0
  // and earlier for DIRECTION 1, and the count stops at either end with CFLAG high.
`ifdef DELAYF_STEP_PS
  localparam integer STEP_PS = `DELAYF_STEP_PS;
`else
  localparam integer STEP_PS = 25;  // an assumed tap size
`endif

  integer tap = DEL_VALUE;

  always @(negedge LOADN)
    tap = DEL_VALUE;

  always @(posedge MOVE) begin
    if (LOADN) begin
      if (!DIRECTION && tap < 127)
        tap = tap + 1;
      else if (DIRECTION && tap > 0)
        tap = tap - 1;
    end
  end

  assign CFLAG = (!DIRECTION && tap == 127) || (DIRECTION && tap == 0);

  always @(A)
    Z <= #((tap * STEP_PS + 1) / 1000.0) A;

`endif

endmodule
