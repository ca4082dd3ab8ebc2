// Behavioural model of the ECP5 ODDRX2F 4:1 output gearing
`timescale 1ns / 1ps
module ODDRX2F #(
  parameter GSR = "DISABLED"
) (
  input  D0, D1, D2, D3,
  input  SCLK,
  input  ECLK,
  input  RST,
  output Q
);

// The body is left out when the synthesis flow reads this file for the cell declaration.
`ifndef SYNTHESIS

  // D0 to D3 are taken on a SCLK rising edge and leave in that order, D0 in the high half of
  // the ECLK period that starts one ECLK period after that edge.
  reg [3:0] held = 4'b0;
  reg [1:0] second = 2'b0;
  reg sclk_seen = 1'b0;
  reg rise = 1'b0;
  reg fall = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST)
      held <= 4'b0;
    else
      held <= {D3, D2, D1, D0};
  end

  always @(posedge ECLK) begin
    sclk_seen <= SCLK;
    if (SCLK && !sclk_seen) begin
      rise <= held[0];
      fall <= held[1];
      second <= held[3:2];
    end else begin
      rise <= second[0];
      fall <= second[1];
    end
  end

  assign Q = ECLK ? rise : fall;

`endif

endmodule
