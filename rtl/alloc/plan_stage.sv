// Plan stage of one unit: the unit's copy of the plan in use, switched at the unit's own lead
//
// The plan switch from the allocator is registered at the unit's input. While it is not armed,
// the plan in use follows it, so a core reset empties every stage within two cycles. While it
// is armed, the pending plan is moved into use at the end of cycle CYCLE of frame
// F - FRAMES_AHEAD, the one moment between the unit's last start of work under the old plan
// and its first under the new one, and switched is high in that cycle. A unit that also takes
// values tagged with their block gets the pending plan and a window, from frame F - EARLY_FRAMES
// to cycle EARLY_END_CYCLE of frame F - EARLY_END_FRAMES, in which values of block
// 2(F - EARLY_FRAMES) and later follow it.
module plan_stage import das_pkg::*; #(
  parameter int FRAMES_AHEAD = 0,
  parameter int CYCLE = 31,
  parameter int EARLY_FRAMES = 0,
  parameter int EARLY_END_FRAMES = 0,
  parameter int EARLY_END_CYCLE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  grid_t        grid,
  input  plan_switch_t plan_switch,
  output plan_t        plan,
  output logic         switched,
  output plan_t        pending,
  output logic         early,
  output logic [3:0]   early_block
);

  // The switch bundle is quasi-static: the allocator loads it once when it arms and holds it
  // until the switch is done, so every copy of it is a plain register of a static value and no
  // path needs a multicycle exception. The check below holds this in simulation.
  plan_switch_t incoming;
  logic [31:0] target;

  // Every unit registers the same bundle, and yosys would keep one register for all of them,
  // so that one flip-flop drove plan stages at both ends of the die. The unit's own reset clears
  // the copy to the empty plan that the allocator sends during a core reset, which keeps the
  // copies apart, and synthesis still drops the bits that a unit does not read.
  always_ff @(posedge clk)
    if (rst) begin
      incoming <= '0;
      target <= '0;
    end else begin
      incoming <= plan_switch;
      target <= plan_switch.frame - 32'(FRAMES_AHEAD);
    end

  // the frame is compared a cycle ahead, within the same frame
  if (CYCLE < 1 || CYCLE >= CYCLES_PER_FRAME) begin : cycle_check
    $error("plan_stage: CYCLE must lie in 1 to 31");
  end

  logic in_frame;

  always_ff @(posedge clk)
    in_frame <= grid.frame == target;

  wire take = incoming.armed && in_frame && grid.cycle == 5'(CYCLE);

  always_ff @(posedge clk)
    if (take || !incoming.armed)
      plan <= incoming.plan;

  assign switched = take;

  // early window for block-tagged values
  assign pending = incoming.plan;

  if (EARLY_FRAMES != 0) begin : window
    logic [31:0] early_start, early_end;
    logic at_early_start, at_early_end;

    assign early_block = 4'({early_start[2:0], 1'b0});

    always_ff @(posedge clk) begin
      if (rst) begin
        early_start <= '0;
        early_end <= '0;
      end else begin
        early_start <= plan_switch.frame - 32'(EARLY_FRAMES);
        early_end <= plan_switch.frame - 32'(EARLY_END_FRAMES);
      end
      at_early_start <= grid.frame == early_start;
      at_early_end <= grid.frame == early_end;
    end

    always_ff @(posedge clk)
      if (!incoming.armed || (at_early_end && grid.cycle == 5'(EARLY_END_CYCLE)))
        early <= 1'b0;
      else if (at_early_start && grid.cycle == 5'd1)
        early <= 1'b1;
  end else begin : no_window
    assign early = 1'b0;
    assign early_block = '0;
  end

`ifdef VERILATOR
  // checked from the first cycle without an arm, which the allocator's reset gives
  plan_switch_t last;
  logic settled;

  initial settled = 1'b0;

  always_ff @(posedge clk) begin
    last <= incoming;
    if (!incoming.armed)
      settled <= 1'b1;
    if (settled && incoming.armed && last.armed
        && (incoming.frame != last.frame || incoming.plan != last.plan))
      $error("plan_stage: the plan switch changed while armed");
  end
`endif

endmodule
