// Core datapath: two channelizers and transform units feeding four reassembly units and framers
module das_core import das_pkg::*; #(
  parameter int PPS_SECOND = 120_000_000
) (
  input  logic clk,
  input  logic rst_async,
  input  logic [1:0] rst_ahead,
  input  logic pps,
  output grid_t grid,
  input  logic [N_BANDS-1:0] band_valid,
  input  adc_sample_t [N_BANDS-1:0][1:0] band_sample,
  input  plan_t plan,
  input  logic [15:0] pps_offset,
  input  logic align_request,
  output logic pps_alarm,
  output logic [N_PORTS-1:0][15:0] link_word
);

  plan_t plan_frame;
  chan_stream_t [N_BANDS-1:0] chan;
  xform_stream_t [N_BANDS-1:0] xf;
  slot_stream_t [N_PORTS-1:0] slots;

  // Core reset tree. rst_ahead holds the first two stages of the core reset synchronizer, and
  // every unit instance takes its own third stage, which the placer can put at the unit.
  logic timer_rst, plan_rst;
  logic [N_BANDS-1:0] chan_rst, xform_rst;
  logic [N_PORTS-1:0] reasm_rst, framer_rst;

  reset_copy timer_reset (.clk, .async_rst(rst_async), .d(rst_ahead[1]), .q(timer_rst));
  reset_copy plan_reset (.clk, .async_rst(rst_async), .d(rst_ahead[1]), .q(plan_rst));

  logic grid_step_next;

  frame_timer #(.SECOND(PPS_SECOND)) timer (
    .clk, .rst(timer_rst), .pps, .pps_offset, .align_request,
    .grid, .pps_alarm, .aligned(), .step_next(grid_step_next)
  );

  // A frame alignment moves the grid, so a block in flight would straddle two grids. The
  // datapath units restart in the cycle after any step of the grid other than to the next
  // cycle, and their histories refill within the N_FILL frames during which every slot is
  // muted. The datapath reset is formed a cycle ahead, from the timer's look at its next grid
  // and the synchronizer stage two cycles ahead, and then copied per unit like the core reset.
  logic datapath_rst_ahead;

  reset_copy datapath_reset (
    .clk, .async_rst(rst_async), .d(rst_ahead[0] | (grid_step_next & ~rst_ahead[1])), .q(datapath_rst_ahead)
  );

  // plan changes only between frames
  always_ff @(posedge clk) begin
    if (plan_rst)
      plan_frame <= '0;
    else if (grid.cycle == 5'd31)
      plan_frame <= plan;
  end

  for (genvar b = 0; b < N_BANDS; b++) begin : band
    reset_copy chan_reset (.clk, .async_rst(rst_async), .d(datapath_rst_ahead), .q(chan_rst[b]));
    reset_copy xform_reset (.clk, .async_rst(rst_async), .d(datapath_rst_ahead), .q(xform_rst[b]));

    channelizer chan_unit (
      .clk, .rst(chan_rst[b]), .grid,
      .sample_valid(band_valid[b]),
      .sample(band_sample[b]),
      .chan(chan[b])
    );

    band_xform_stream xform_unit (
      .clk, .rst(xform_rst[b]), .grid, .plan(plan_frame),
      .band(1'(b)),
      .chan(chan[b]),
      .xf(xf[b])
    );
  end

  for (genvar p = 0; p < N_PORTS; p++) begin : port
    reset_copy reasm_reset (.clk, .async_rst(rst_async), .d(datapath_rst_ahead), .q(reasm_rst[p]));
    reset_copy framer_reset (.clk, .async_rst(rst_async), .d(rst_ahead[1]), .q(framer_rst[p]));

    reassembly #(.PORT(p)) reasm_unit (
      .clk, .rst(reasm_rst[p]), .grid, .plan(plan_frame),
      .xf0(xf[0]), .xf1(xf[1]),
      .slot_out(slots[p])
    );

    framer #(.PORT(p)) framer_unit (
      .clk, .rst(framer_rst[p]), .grid, .plan(plan_frame),
      .slot(slots[p]),
      .link_word(link_word[p])
    );
  end

endmodule
