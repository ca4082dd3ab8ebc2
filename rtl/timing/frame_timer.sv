// Frame timer aligned to the PPS
//
// The frame and cycle counters are placed once, with frame 0 starting pps_offset cycles after
// the synchronized PPS edge, and then run free, since a second is exactly 3,750,000 frames.
// Later PPS edges are only compared against a second counter in a window of +-2 cycles, and a
// miss raises pps_alarm. A realignment is armed by align_request and done at the next PPS.
module frame_timer import das_pkg::*; #(
  parameter int SECOND = 120_000_000,
  parameter int WINDOW = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        pps,
  input  logic [15:0] pps_offset,
  input  logic        align_request,
  output grid_t       grid,
  output logic        pps_alarm,
  output logic        aligned
);

  localparam int TICK_BITS = $clog2(SECOND);

  // synchronizer and edge detect
  (* async_reg = "true" *) logic pps_meta, pps_sync;
  logic pps_last, pps_edge;

  always_ff @(posedge clk) begin
    pps_meta <= pps;
    pps_sync <= pps_meta;
    pps_last <= pps_sync;
  end

  wire edge_next = pps_sync & ~pps_last;

  always_ff @(posedge clk)
    if (rst) pps_edge <= 1'b0;
    else     pps_edge <= edge_next;

  // alignment request and offset countdown
  logic armed, waiting, running;
  logic [15:0] countdown;
  wire align_now = edge_next & armed;
  wire start_now = (align_now && pps_offset == 16'd0) || (waiting && countdown == 16'd1);

  always_ff @(posedge clk)
    if (rst) begin
      armed <= 1'b1;
      waiting <= 1'b0;
      countdown <= '0;
    end else begin
      if (align_now)          armed <= 1'b0;
      else if (align_request) armed <= 1'b1;

      if (align_now) begin
        waiting <= pps_offset != 16'd0;
        countdown <= pps_offset;
      end else if (waiting) begin
        waiting <= countdown != 16'd1;
        countdown <= countdown - 16'd1;
      end
    end

  // frame grid
  always_ff @(posedge clk)
    if (rst) begin
      grid <= '0;
      aligned <= 1'b0;
    end else if (start_now) begin
      grid <= '0;
      aligned <= 1'b1;
    end else begin
      grid.cycle <= grid.cycle + 5'd1;
      if (aligned && grid.cycle == 5'd31)
        grid.frame <= grid.frame + 32'd1;
    end

  // second counter, zero in the cycle of the aligning PPS edge
  logic [TICK_BITS-1:0] tick;

  always_ff @(posedge clk)
    if (rst)                            tick <= '0;
    else if (align_now)                 tick <= '0;
    else if (tick == TICK_BITS'(SECOND - 1)) tick <= '0;
    else                                tick <= tick + 1'b1;

  always_ff @(posedge clk)
    if (rst) running <= 1'b0;
    else if (align_now) running <= 1'b1;

  // PPS window check
  wire in_window = tick <= TICK_BITS'(WINDOW) || tick >= TICK_BITS'(SECOND - WINDOW);
  wire window_end = tick == TICK_BITS'(WINDOW + 1);
  logic seen;

  always_ff @(posedge clk)
    if (rst || align_now) begin
      seen <= 1'b0;
      pps_alarm <= 1'b0;
    end else if (running) begin
      if (pps_edge && in_window)
        seen <= 1'b1;
      else if (window_end)
        seen <= 1'b0;

      if (pps_edge && in_window)
        pps_alarm <= 1'b0;
      else if (pps_edge || (window_end && !seen))
        pps_alarm <= 1'b1;
    end

endmodule
