// Behavioural model of the ECP5 EHXPLLL, feedback from CLKOP only
`timescale 1ns / 1ps
module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI, CLKFB,
  input  PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  STDBY, PLLWAKESYNC,
  input  RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output reg CLKOP = 1'b0,
  output reg CLKOS = 1'b0,
  output reg CLKOS2 = 1'b0,
  output reg CLKOS3 = 1'b0,
  output reg LOCK = 1'b0,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

// The body is left out when the synthesis flow reads this file for the cell declaration.
`ifndef SYNTHESIS

  // The VCO runs at CLKI * CLKFB_DIV * CLKOP_DIV / CLKI_DIV. Each output is a divider of the
  // VCO whose rising edges sit (CPHASE - DIV + 1 + FPHASE/8) VCO periods after the reference
  // edge that started the lock, so a relock gives the same phases as the first lock.
  localparam integer LOCK_CYCLES = 64;

  realtime last_edge = 0;
  realtime ref_period = 0;
  realtime vco_period = 0;
  realtime origin = 0;
  integer  edges = 0;
  integer  generation = 0;

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

  function automatic realtime offset(input integer div, input integer cphase, input integer fphase);
    offset = ((cphase - div + 1) + fphase / 8.0) * vco_period;
    while (offset < 0)
      offset = offset + div * vco_period;
  endfunction

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      edges = 0;
      LOCK <= 1'b0;
      generation = generation + 1;
    end else begin
      if (edges > 0) begin
        if (ref_period > 0 && ($realtime - last_edge > 1.01 * ref_period ||
                               $realtime - last_edge < 0.99 * ref_period)) begin
          edges = 0;
          LOCK <= 1'b0;
          generation = generation + 1;
        end
        ref_period = $realtime - last_edge;
      end
      last_edge = $realtime;
      edges = edges + 1;
      if (edges == LOCK_CYCLES) begin
        vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
        origin = $realtime;
        generation = generation + 1;
        LOCK <= 1'b1;
      end
    end
  end

  // one process per output, restarted at every lock, with absolute edge times so that
  // rounding does not accumulate
  task automatic run_output(input integer which, input integer div, input integer cphase,
                            input integer fphase, input integer mine);
    realtime start;
    realtime half;
    integer n;
    start = origin + offset(div, cphase, fphase);
    half = div * vco_period / 2.0;
    n = 0;
    while (generation == mine && LOCK) begin
      // A wait that rounds to zero is skipped (the first edge of an output with no phase
      // offset). Verilator 5.046 resumes a #0 in its inactive region and can then leave logic
      // behind the output, such as the bridged link edge clock of the coverage build, at its
      // old value until the next time step.
      if (start + n * half - $realtime >= 0.0005)
        #(start + n * half - $realtime);
      if (generation == mine) begin
        case (which)
          0: CLKOP = ~n[0];
          1: CLKOS = ~n[0];
          2: CLKOS2 = ~n[0];
          default: CLKOS3 = ~n[0];
        endcase
      end
      n = n + 1;
    end
    case (which)
      0: CLKOP = 1'b0;
      1: CLKOS = 1'b0;
      2: CLKOS2 = 1'b0;
      default: CLKOS3 = 1'b0;
    endcase
  endtask

  always @(posedge LOCK) begin
    fork
      run_output(0, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, generation);
      if (CLKOS_ENABLE == "ENABLED") run_output(1, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, generation);
      if (CLKOS2_ENABLE == "ENABLED") run_output(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, generation);
      if (CLKOS3_ENABLE == "ENABLED") run_output(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, generation);
    join_none
  end

`endif

endmodule
