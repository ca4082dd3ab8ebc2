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

  // The divider is in step with its input only when it left reset while the input was stopped
  // and the input then started. An input that starts, or returns after a pause, while the
  // divider is out of reset, and a reset released while the input runs, leave it out of step.
  // Out of step it toggles on the falling input edge, half an edge clock period off, which the
  // gearing models turn into wrong data. The phase after power-up is random.
  //
  // The output starts low, and a random power-up phase swallows the first toggle instead.
  // A start value drawn in an initial block would be a rising edge at time zero, with the
  // input stopped, and the logic behind it would take that edge before its own start values
  // are in place.
  //
  // A rising ALIGNWD holds the divider for one CLKI period, so the output slips by half of
  // its own period and stays in step.
  localparam integer GAP_PS = 20000;

  reg state = 1'b0;
  reg align_seen = 1'b0;
  reg in_step = 1'b0;
  reg clock_seen = 1'b0;
  reg reset_seen = 1'b0;
  realtime last_edge = 0;
  realtime release_time = 0;
  reg swallow = 1'b0;

  initial
    swallow = $urandom % 2;

  always @(CLKI or RST) begin
    if (RST && !reset_seen) begin
      state <= 1'b0;
      align_seen <= 1'b0;
      swallow = 1'b0;
    end
    if (!RST && reset_seen)
      release_time = $realtime;
    reset_seen = RST;

    if (CLKI != clock_seen) begin
      clock_seen = CLKI;
      if (CLKI) begin
        if (!RST) begin
          if (last_edge == 0 || $realtime - last_edge > GAP_PS / 1000.0)
            in_step = release_time > last_edge;
          else if (release_time > last_edge)
            in_step = 1'b0;
        end
        last_edge = $realtime;
      end

      if (!RST && CLKI == in_step) begin
        align_seen <= ALIGNWD;
        if (swallow)
          swallow = 1'b0;
        else if (!(ALIGNWD & ~align_seen))
          state <= ~state;
      end
    end
  end

  assign CDIVX = state;

`endif

endmodule
