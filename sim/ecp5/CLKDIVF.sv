// Behavioural model of the ECP5 CLKDIVF edge clock divider, DIV "2.0" only
`timescale 1ns / 1ps
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

// The body is left out when the synthesis flow reads this file for the cell declaration.
`ifndef SYNTHESIS

  // A rising ALIGNWD holds the divider for one CLKI period, so the output slips by half of
  // its own period. The phase after power-up is random, as it is in the device, and we also
  // draw a new one after a pause of the input clock, so that tests see both phases at relock.
  localparam integer GAP_PS = 20000;

  reg state = 1'b0;
  reg align_seen = 1'b0;

  initial
    state = $urandom % 2;

  realtime last_edge = 0;

  always @(posedge CLKI or posedge RST) begin
    if (!RST && last_edge > 0 && $realtime - last_edge > GAP_PS / 1000.0)
      state = $urandom % 2;
    if (!RST)
      last_edge = $realtime;
    if (RST) begin
      state <= 1'b0;
      align_seen <= 1'b0;
    end else begin
      align_seen <= ALIGNWD;
      if (!(ALIGNWD & ~align_seen))
        state <= ~state;
    end
  end

  assign CDIVX = state;

`endif

endmodule
