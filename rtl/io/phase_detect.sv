// Phase of an ADC word clock against the core clock, to an eighth of a period.
// A toggle on the word clock is sampled on both edges of the core clock and of three PLL
// clocks nominally 45, 90 and 135 degrees later. Each clock gives one bit that is set when the
// toggle changes between its rising and its falling edge, so the bits are static while the
// phase is and together form a Johnson code of the phase.
module phase_detect (
  input  logic word_clk,
  input  logic core_clk,
  input  logic phase45_clk,
  input  logic phase90_clk,
  input  logic phase135_clk,
  output logic [3:0] code,
  output logic [1:0] beat
);

  /* verilator lint_off PROCASSINIT */
  logic toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge word_clk)
    toggle <= ~toggle;

  logic [3:0] clocks;
  logic [3:0] half;

  assign clocks = {phase135_clk, phase90_clk, phase45_clk, core_clk};

  for (genvar i = 0; i < 4; i++) begin : sampler
    logic rising = 1'b0;
    logic falling = 1'b0;
    logic changed = 1'b0;

    always_ff @(posedge clocks[i])
      rising <= toggle;

    always_ff @(negedge clocks[i])
      falling <= toggle;

    always_ff @(posedge clocks[i])
      changed <= rising ^ falling;

    assign half[i] = changed;
  end

  sync_level #(.WIDTH(4)) code_sync (.clk(core_clk), .in(half), .out(code));

  // The toggle also serves as a heartbeat, taken on both core edges. With jitter the rising
  // edge copy can stand still for many cycles when the word edge sits on the core edge, but
  // then the falling edge copy is half a period clear of it.
  logic toggle_falling = 1'b0;

  always_ff @(negedge core_clk)
    toggle_falling <= toggle;

  sync_level #(.WIDTH(2)) beat_sync (.clk(core_clk), .in({toggle_falling, toggle}), .out(beat));

endmodule
