// Core datapath: two channelizers and transform units feeding four reassembly units and framers,
// with the allocator that switches their plans and the band monitors
//
// Every unit takes its reset and its frame grid from a copy of its own, two registers from the
// root: one copy per branch (a band, a port, the common logic), then one per unit. The copies
// are copy_reg instances, so synthesis keeps them apart and each can be placed at its unit.
// Units therefore see the core reset and the grid two cycles after the frame timer does.
module das_core import das_pkg::*, alloc_pkg::*; import das_coef_pkg::B; #(
  parameter int PPS_SECOND = 120_000_000,
  parameter int SPARE = 5
) (
  input  logic clk,
  input  logic rst,
  input  logic pps,
  output grid_t grid,
  output logic [SPARE-1:0] spare_rst,
  output grid_t [SPARE-1:0] spare_grid,
  input  logic [N_BANDS-1:0] band_valid,
  input  adc_sample_t [N_BANDS-1:0][1:0] band_sample,
  input  reg_request_t request,
  output reg_reply_t [N_BANDS:0] reply,   // band monitors, then the allocator
  input  logic commit_dropped,
  input  logic [15:0] pps_offset,
  input  logic align_request,
  output logic pps_alarm,
  output logic aligned,
  output logic [N_PORTS-1:0][15:0] link_word,
  // the framers' inputs, for the snapshot tap
  output slot_stream_t [N_PORTS-1:0] port_slots,
  output plan_t port_plan
);

  // branches of the tree
  localparam int BRANCHES = N_BANDS + N_PORTS + 1;
  localparam int COMMON = N_BANDS + N_PORTS;

  grid_t timer_grid;

  frame_timer #(.SECOND(PPS_SECOND)) timer (
    .clk, .rst, .pps, .pps_offset, .align_request,
    .grid(timer_grid), .pps_alarm, .aligned
  );

  // A frame alignment moves the grid, so a block in flight would straddle two grids. The
  // datapath units restart on any step of the grid other than to the next cycle, and their
  // histories refill within the N_FILL frames during which every slot is muted. The step is
  // found on the timer's grid and reaches each unit through two registers like its grid, so a
  // unit restarts in the cycle after its own grid stepped.
  grid_t grid_last;
  logic grid_step;

  always_ff @(posedge clk) begin
    grid_last <= timer_grid;
    grid_step <= grid_last.cycle == 5'd31
               ? timer_grid != {grid_last.frame + 32'd1, 5'd0}
               : timer_grid != {grid_last.frame, grid_last.cycle + 5'd1};
  end

  // first stage: one copy per branch
  logic [BRANCHES-1:0] branch_rst;
  logic [COMMON-1:0] branch_restart;
  grid_t [BRANCHES-1:0] branch_grid;

  for (genvar i = 0; i < BRANCHES; i++) begin : branch
    copy_reg #(.INIT(1'b1)) reset_copy (.clk, .d(rst), .q(branch_rst[i]));
    copy_reg #(.WIDTH($bits(grid_t))) grid_copy (.clk, .d(timer_grid), .q(branch_grid[i]));
    if (i < COMMON) begin : datapath
      copy_reg #(.INIT(1'b1)) restart_copy (.clk, .d(rst | grid_step), .q(branch_restart[i]));
    end
  end

  // common branch: allocator, capture grid, frame alignment, spare copies for units added later
  logic alloc_rst;
  grid_t alloc_grid;
  logic aligned_branch;

  copy_reg #(.INIT(1'b1)) alloc_reset (.clk, .d(branch_rst[COMMON]), .q(alloc_rst));
  copy_reg #(.WIDTH($bits(grid_t))) alloc_grid_copy (.clk, .d(branch_grid[COMMON]), .q(alloc_grid));
  copy_reg #(.WIDTH($bits(grid_t))) capture_grid_copy (.clk, .d(branch_grid[COMMON]), .q(grid));
  copy_reg aligned_copy (.clk, .d(aligned), .q(aligned_branch));

  for (genvar i = 0; i < SPARE; i++) begin : spare
    copy_reg #(.INIT(1'b1)) reset_copy (.clk, .d(branch_rst[COMMON]), .q(spare_rst[i]));
    copy_reg #(.WIDTH($bits(grid_t))) grid_copy (.clk, .d(branch_grid[COMMON]), .q(spare_grid[i]));
  end

  // allocator
  plan_switch_t plan_switch;

  allocator plan_allocator (
    .clk, .rst(alloc_rst), .grid(alloc_grid), .request, .commit_dropped, .reply(reply[N_BANDS]),
    .plan_switch
  );

  // bands
  chan_stream_t [N_BANDS-1:0] chan;
  xform_stream_t [N_BANDS-1:0] xf;
  logic [N_BANDS-1:0] chan_rst, xform_rst;
  grid_t [N_BANDS-1:0] chan_grid;

  for (genvar b = 0; b < N_BANDS; b++) begin : band
    copy_reg #(.INIT(1'b1)) chan_reset (.clk, .d(branch_restart[b]), .q(chan_rst[b]));
    copy_reg #(.INIT(1'b1)) xform_reset (.clk, .d(branch_restart[b]), .q(xform_rst[b]));
    copy_reg #(.WIDTH($bits(grid_t))) chan_grid_copy (.clk, .d(branch_grid[b]), .q(chan_grid[b]));

    channelizer chan_unit (
      .clk, .rst(chan_rst[b]), .grid(chan_grid[b]),
      .sample_valid(band_valid[b]),
      .sample(band_sample[b]),
      .chan(chan[b])
    );

    plan_t xform_plan, xform_pending;

    plan_stage #(.FRAMES_AHEAD(XFORM_SWITCH_FRAMES), .CYCLE(XFORM_SWITCH_CYCLE)) xform_plan_stage (
      .clk, .rst(xform_rst[b]), .grid(chan_grid[b]), .plan_switch, .plan(xform_plan), .switched(),
      .pending(xform_pending), .early(), .early_block()
    );

    band_xform_stream xform_unit (
      .clk, .rst(xform_rst[b]), .grid(chan_grid[b]), .plan(xform_plan), .pending(xform_pending),
      .band(1'(b)),
      .chan(chan[b]),
      .xf(xf[b])
    );
  end

  // Band monitors, on their band's branch so that their grid has the channelizer's delay. Band 1
  // reports each written period to band 0, which keeps the status.
  logic [N_BANDS-1:0] monitor_rst;
  grid_t [N_BANDS-1:0] monitor_grid;
  logic monitor_partner_done;

  for (genvar b = 0; b < N_BANDS; b++) begin : monitor_copy
    copy_reg #(.INIT(1'b1)) reset_copy (.clk, .d(branch_rst[b]), .q(monitor_rst[b]));
    copy_reg #(.WIDTH($bits(grid_t))) grid_copy (.clk, .d(branch_grid[b]), .q(monitor_grid[b]));
  end

  band_monitor #(.BAND(0)) monitor0 (
    .clk, .rst(monitor_rst[0]), .grid(monitor_grid[0]), .chan(chan[0]),
    .request, .reply(reply[0]),
    .partner_done(monitor_partner_done), .done(), .stream_error()
  );

  band_monitor #(.BAND(1)) monitor1 (
    .clk, .rst(monitor_rst[1]), .grid(monitor_grid[1]), .chan(chan[1]),
    .request, .reply(reply[1]),
    .partner_done(1'b0), .done(monitor_partner_done), .stream_error()
  );

  // ports
  slot_stream_t [N_PORTS-1:0] slots;
  logic [N_PORTS-1:0] reasm_rst, framer_rst;
  grid_t [N_PORTS-1:0] reasm_grid, framer_grid;

  // The snapshot unit reads the slot stream with the map and the new-container marks that the
  // framers use for the same link frame, in use from cycle 0 of frame F.
  assign port_slots = slots;

  plan_t snapshot_plan;
  logic snapshot_switched;

  plan_stage #(.FRAMES_AHEAD(1), .CYCLE(CYCLES_PER_FRAME - 1)) snapshot_plan_stage (
    .clk, .rst(alloc_rst), .grid(alloc_grid), .plan_switch, .plan(snapshot_plan),
    .switched(snapshot_switched), .pending(), .early(), .early_block()
  );

  // The framers mute a new container in frames F to F + N_FRESH - 1 only, so the snapshot
  // unit's map drops the new-container marks after them, and a container created by a switch
  // can be captured once its mute has ended. The count is loaded on the edge that switches the
  // map, as the framers' is, because a map without its marks in cycle 0 of frame F would let
  // the unit take a frame of a new container.
  localparam int N_FRESH = B / 2;
  logic [2:0] fresh_frames;

  always_ff @(posedge clk)
    if (alloc_rst)
      fresh_frames <= '0;
    else if (snapshot_switched)
      fresh_frames <= 3'(N_FRESH);
    else if (alloc_grid.cycle == 5'd31 && fresh_frames != '0)
      fresh_frames <= fresh_frames - 3'd1;

  always_comb begin
    port_plan = snapshot_plan;
    for (int p = 0; p < N_PORTS; p++)
      for (int s = 0; s < N_SLOTS; s++)
        port_plan.slot[p][s].fresh = snapshot_plan.slot[p][s].fresh && fresh_frames != '0;
  end

  for (genvar p = 0; p < N_PORTS; p++) begin : port
    copy_reg #(.INIT(1'b1)) reasm_reset (.clk, .d(branch_restart[N_BANDS + p]), .q(reasm_rst[p]));
    copy_reg #(.INIT(1'b1)) framer_reset (.clk, .d(branch_rst[N_BANDS + p]), .q(framer_rst[p]));
    copy_reg #(.WIDTH($bits(grid_t))) reasm_grid_copy (.clk, .d(branch_grid[N_BANDS + p]), .q(reasm_grid[p]));
    copy_reg #(.WIDTH($bits(grid_t))) framer_grid_copy (.clk, .d(branch_grid[N_BANDS + p]), .q(framer_grid[p]));

    plan_t reasm_plan, reasm_next;
    logic reasm_early;
    logic [3:0] reasm_block;
    logic framer_aligned;

    copy_reg framer_aligned_copy (.clk, .d(aligned_branch), .q(framer_aligned));

    plan_stage #(
      .FRAMES_AHEAD(REASM_SWITCH_FRAMES), .CYCLE(REASM_SWITCH_CYCLE), .EARLY_FRAMES(REASM_EARLY_FRAMES),
      .EARLY_END_FRAMES(REASM_EARLY_END_FRAMES), .EARLY_END_CYCLE(REASM_EARLY_END_CYCLE)
    ) reasm_plan_stage (
      .clk, .rst(reasm_rst[p]), .grid(reasm_grid[p]), .plan_switch, .plan(reasm_plan), .switched(),
      .pending(reasm_next), .early(reasm_early), .early_block(reasm_block)
    );

    reassembly #(.PORT(p)) reasm_unit (
      .clk, .rst(reasm_rst[p]), .grid(reasm_grid[p]), .plan(reasm_plan),
      .next_plan(reasm_next), .next_early(reasm_early), .next_block(reasm_block),
      .xf0(xf[0]), .xf1(xf[1]),
      .slot_out(slots[p])
    );

    framer #(.PORT(p)) framer_unit (
      .clk, .rst(framer_rst[p]), .grid(framer_grid[p]), .aligned(framer_aligned), .plan_switch,
      .slot(slots[p]),
      .link_word(link_word[p])
    );
  end

  // Tree check, run-time only. Every unit sees the same grid and the same core reset, and a
  // datapath unit restarts in the cycle after its own grid steps. A stage too many or too few
  // on one copy would pass the data checks, which the muted fill frames hide.
`ifdef VERILATOR
  grid_t [1:0] check_grid;
  /* verilator lint_off PROCASSINIT */
  logic [2:0] check_age = '0;
  /* verilator lint_on PROCASSINIT */
  logic check_step, check_restart;

  always_ff @(posedge clk) begin
    check_grid <= {check_grid[0], framer_grid[0]};
    check_age <= check_age + 3'(check_age != 3'd7);
  end

  assign check_step = check_grid[1].cycle == 5'd31
                    ? check_grid[0] != {check_grid[1].frame + 32'd1, 5'd0}
                    : check_grid[0] != {check_grid[1].frame, check_grid[1].cycle + 5'd1};
  assign check_restart = framer_rst[0] || check_step;

  always_ff @(posedge clk)
    if (check_age == 3'd7) begin
      assert (chan_grid == {N_BANDS{framer_grid[0]}} && reasm_grid == {N_PORTS{framer_grid[0]}}
              && framer_grid == {N_PORTS{framer_grid[0]}} && grid == framer_grid[0]
              && alloc_grid == framer_grid[0] && monitor_grid == {N_BANDS{framer_grid[0]}})
        else $error("das_core: the unit grid copies differ");
      assert (framer_rst == {N_PORTS{framer_rst[0]}} && alloc_rst == framer_rst[0]
              && monitor_rst == {N_BANDS{framer_rst[0]}})
        else $error("das_core: the unit reset copies differ");
      assert (chan_rst == {N_BANDS{check_restart}} && xform_rst == {N_BANDS{check_restart}}
              && reasm_rst == {N_PORTS{check_restart}})
        else $error("das_core: a datapath restart is off its grid step");
    end
`endif

endmodule
