// Channel history, edge filters and sub-band transform of one band. Every
// channel value is written into a history of N_E blocks kept as one delay line
// per block and lane, so all taps of a channel are read in the cycle it
// arrives and the edge filters run in the stream. The conditioned values of a
// block are collected by channel and handed to the transform engine, which
// produces every V of the block within the next blocks. The plan is latched
// when the first value of a block arrives and travels with the block.
module band_xform import das_pkg::*, das_coef_pkg::*, xform_pkg::*; #(
  parameter string XFORM_DIR = "rtl/gen"
) (
  input  logic clk,
  input  logic rst,
  input  grid_t grid,
  input  logic band,
  input  plan_t plan,
  input  chan_stream_t chan,
  output xform_stream_t xf
);

  localparam int TAPS = N_E;
  localparam int EDGE_LATENCY = edge_latency();

  // block framing, the stream carries the 32 channels of a block in 16 consecutive cycles

  logic have_block;
  logic [3:0] last_block;
  logic first_beat;

  assign first_beat = chan.valid && (!have_block || chan.block != last_block);

  chan_stream_t in_q;
  logic start_q;
  logic [3:0] position;
  subband_cfg_t cfg [N_SUBBANDS];

  always_ff @(posedge clk) begin
    if (rst) begin
      have_block <= 1'b0;
      in_q.valid <= 1'b0;
      start_q <= 1'b0;
    end else begin
      if (chan.valid) begin
        have_block <= 1'b1;
        last_block <= chan.block;
      end
      in_q <= chan;
      start_q <= first_beat;
    end
    if (first_beat) begin
      position <= '0;
      for (int s = 0; s < N_SUBBANDS; s++)
        cfg[s] <= plan.subband[{band, 3'(s)}];
    end else if (chan.valid) begin
      position <= position + 4'd1;
    end
  end

  // sub-band order of the block: rank by first channel, and the list of those
  // with more than XF_SMALL_K channels

  logic [2:0] rank_now [N_SUBBANDS], order_now [N_SUBBANDS], wide_now [N_SUBBANDS];
  logic [3:0] count_now, wide_count_now;

  always_comb begin
    count_now = '0;
    wide_count_now = '0;
    for (int s = 0; s < N_SUBBANDS; s++) begin
      rank_now[s] = '0;
      order_now[s] = '0;
      wide_now[s] = '0;
    end
    for (int s = 0; s < N_SUBBANDS; s++)
      for (int t = 0; t < N_SUBBANDS; t++)
        if (cfg[t].enable && cfg[t].first < cfg[s].first)
          rank_now[s] = rank_now[s] + 3'd1;
    for (int s = 0; s < N_SUBBANDS; s++) begin
      logic [2:0] wide_rank;
      wide_rank = '0;
      if (cfg[s].enable) begin
        for (int t = 0; t < N_SUBBANDS; t++)
          if (cfg[t].enable && int'(cfg[t].width) > das_xform_pkg::XF_SMALL_K && cfg[t].first < cfg[s].first)
            wide_rank = wide_rank + 3'd1;
        order_now[rank_now[s]] = 3'(s);
        count_now = count_now + 4'd1;
        if (int'(cfg[s].width) > das_xform_pkg::XF_SMALL_K) begin
          wide_now[wide_rank] = 3'(s);
          wide_count_now = wide_count_now + 4'd1;
        end
      end
    end
  end

  // plan of the four blocks in flight
  logic [4:0] snap_first [4][N_SUBBANDS], snap_width [4][N_SUBBANDS];
  logic [2:0] snap_rank [4][N_SUBBANDS], snap_order [4][N_SUBBANDS], snap_wide [4][N_SUBBANDS];
  logic [3:0] snap_count [4], snap_wide_count [4];

  always_ff @(posedge clk)
    if (start_q) begin
      for (int s = 0; s < N_SUBBANDS; s++) begin
        snap_first[in_q.block[1:0]][s] <= cfg[s].first;
        snap_width[in_q.block[1:0]][s] <= cfg[s].width;
        snap_rank[in_q.block[1:0]][s] <= rank_now[s];
        snap_order[in_q.block[1:0]][s] <= order_now[s];
        snap_wide[in_q.block[1:0]][s] <= wide_now[s];
      end
      snap_count[in_q.block[1:0]] <= count_now;
      snap_wide_count[in_q.block[1:0]] <= wide_count_now;
    end

  // history: stage i of a lane holds X_(m-i) at the position of the channel in its block.
  // After a reset the stages are cleared over 16 cycles, so the first blocks see zero history.

  logic [4:0] clearing;
  logic [3:0] hist_address;

  always_ff @(posedge clk)
    if (rst)
      clearing <= 5'd16;
    else if (clearing != 0)
      clearing <= clearing - 5'd1;

  assign hist_address = clearing != 0 ? 4'(clearing - 5'd1) : position;

  logic signed [17:0] tap_re [2][TAPS], tap_im [2][TAPS];
  logic [2:0] role [2];
  logic [2:0] sub [2];
  logic [4:0] offset [2];
  logic [4:0] sub_width [2];

  for (genvar l = 0; l < 2; l++) begin : lane
    logic [35:0] hist_read [TAPS];
    assign hist_read[0] = in_q.data[l];

    for (genvar i = 1; i < TAPS; i++) begin : stage
      logic [35:0] store [16];
      always_ff @(posedge clk)
        if (clearing != 0)
          store[hist_address] <= '0;
        else if (in_q.valid)
          store[hist_address] <= hist_read[i - 1];
      assign hist_read[i] = store[hist_address];
    end

    // role of the channel in the latched plan
    always_ff @(posedge clk) begin
      logic [4:0] c;
      c = in_q.channel[l];
      role[l] <= ROLE_NONE;
      sub[l] <= '0;
      offset[l] <= '0;
      sub_width[l] <= '0;
      for (int s = N_SUBBANDS - 1; s >= 0; s--)
        if (cfg[s].enable && c >= cfg[s].first && 6'(c) < 6'(cfg[s].first) + 6'(cfg[s].width)) begin
          sub[l] <= 3'(s);
          offset[l] <= c - cfg[s].first;
          sub_width[l] <= cfg[s].width;
          if (cfg[s].width == 5'd1)
            role[l] <= ROLE_ONE;
          else if (c == cfg[s].first)
            role[l] <= ROLE_LOWER;
          else if (6'(c) == 6'(cfg[s].first) + 6'(cfg[s].width) - 6'd1)
            role[l] <= ROLE_UPPER;
          else
            role[l] <= ROLE_INTERIOR;
        end
      if (!in_q.valid)
        role[l] <= ROLE_NONE;
      for (int i = 0; i < TAPS; i++)
        {tap_re[l][i], tap_im[l][i]} <= hist_read[i];
    end
  end

  // conditioning

  logic [3:0] meta_block [EDGE_LATENCY];
  logic [4:0] meta_channel [EDGE_LATENCY][2];
  logic [2:0] meta_role [EDGE_LATENCY][2], meta_sub [EDGE_LATENCY][2];
  logic [4:0] meta_offset [EDGE_LATENCY][2], meta_width [EDGE_LATENCY][2];
  logic [35:0] meta_centre [EDGE_LATENCY][2];
  logic [3:0] tap_block;
  logic [4:0] tap_channel [2];
  logic signed [17:0] w_re [2], w_im [2];

  always_ff @(posedge clk) begin
    tap_block <= in_q.block;
    tap_channel[0] <= in_q.channel[0];
    tap_channel[1] <= in_q.channel[1];
    meta_block[0] <= tap_block;
    for (int l = 0; l < 2; l++) begin
      meta_channel[0][l] <= tap_channel[l];
      meta_role[0][l] <= role[l];
      meta_sub[0][l] <= sub[l];
      meta_offset[0][l] <= offset[l];
      meta_width[0][l] <= sub_width[l];
      meta_centre[0][l] <= {tap_re[l][D_E], tap_im[l][D_E]};
    end
    for (int i = 1; i < EDGE_LATENCY; i++) begin
      meta_block[i] <= meta_block[i - 1];
      meta_channel[i] <= meta_channel[i - 1];
      meta_role[i] <= meta_role[i - 1];
      meta_sub[i] <= meta_sub[i - 1];
      meta_offset[i] <= meta_offset[i - 1];
      meta_width[i] <= meta_width[i - 1];
      meta_centre[i] <= meta_centre[i - 1];
    end
    if (rst)
      for (int i = 0; i < EDGE_LATENCY; i++)
        for (int l = 0; l < 2; l++)
          meta_role[i][l] <= ROLE_NONE;
  end

  for (genvar l = 0; l < 2; l++) begin : filter
    xform_edge edge_filter (.clk, .tap_re(tap_re[l]), .tap_im(tap_im[l]), .role(role[l]),
                            .w_re(w_re[l]), .w_im(w_im[l]));
  end

  // conditioned values by channel, and the values of sub-bands of one or two
  // channels by rank, which the output stage reads two blocks later

  logic [35:0] conditioned [2][N_CHANNELS];
  logic [4:0] small_address;
  logic [35:0] small_value [2];
  logic small_lane [32][2];
  logic [35:0] small_read [2][2];

  logic [35:0] w_value [2];
  logic w_store [2], w_small [2];
  logic [4:0] w_small_address [2];

  always_comb
    for (int l = 0; l < 2; l++) begin
      logic [2:0] r;
      r = snap_rank[meta_block[EDGE_LATENCY - 1][1:0]][meta_sub[EDGE_LATENCY - 1][l]];
      w_value[l] = role_t'(meta_role[EDGE_LATENCY - 1][l]) == ROLE_INTERIOR
                   ? meta_centre[EDGE_LATENCY - 1][l] : {w_re[l], w_im[l]};
      w_store[l] = role_t'(meta_role[EDGE_LATENCY - 1][l]) != ROLE_NONE;
      w_small[l] = w_store[l] && int'(meta_width[EDGE_LATENCY - 1][l]) <= das_xform_pkg::XF_SMALL_K;
      w_small_address[l] = {meta_block[EDGE_LATENCY - 1][1:0], r};
    end

  always_ff @(posedge clk)
    for (int l = 0; l < 2; l++)
      if (w_store[l])
        conditioned[meta_block[EDGE_LATENCY - 1][0]][meta_channel[EDGE_LATENCY - 1][l]] <= w_value[l];

  for (genvar l = 0; l < 2; l++) begin : small_lane_store
    for (genvar pos = 0; pos < 2; pos++) begin : position_store
      logic [35:0] store [32];
      always_ff @(posedge clk)
        if (w_small[l] && meta_offset[EDGE_LATENCY - 1][l] == 5'(pos))
          store[w_small_address[l]] <= w_value[l];
      assign small_read[l][pos] = store[small_address];
    end
  end

  always_ff @(posedge clk)
    for (int l = 0; l < 2; l++)
      if (w_small[l])
        small_lane[w_small_address[l]][meta_offset[EDGE_LATENCY - 1][l][0]] <= 1'(l);

  always_comb
    for (int pos = 0; pos < 2; pos++)
      small_value[pos] = small_read[small_lane[small_address][pos]][pos];

  // transform engine, started when the conditioned values of a block are complete

  localparam int ENGINE_DELAY = CYCLES_PER_BLOCK + EDGE_LATENCY;
  logic [ENGINE_DELAY-1:0] engine_start;
  logic [3:0] engine_block [ENGINE_DELAY];

  always_ff @(posedge clk) begin
    engine_start <= {engine_start[ENGINE_DELAY-2:0], start_q && !rst};
    engine_block[0] <= in_q.block;
    for (int i = 1; i < ENGINE_DELAY; i++)
      engine_block[i] <= engine_block[i - 1];
    if (rst)
      engine_start <= '0;
  end

  xform_engine #(
    .A_FILE({XFORM_DIR, "/xform_a.mem"}), .D_FILE({XFORM_DIR, "/xform_d.mem"}),
    .C_FILE({XFORM_DIR, "/xform_c.mem"})
  ) engine (
    .clk, .rst, .band,
    .start(engine_start[ENGINE_DELAY-1]), .start_block(engine_block[ENGINE_DELAY-1]),
    .first(snap_first), .width(snap_width), .rank(snap_rank), .order(snap_order),
    .count(snap_count), .wide(snap_wide), .wide_count(snap_wide_count),
    .conditioned, .small_address, .small_value, .xf
  );

  logic unused;
  assign unused = ^grid;

endmodule
