// Channel history and conditioning of one band. Every arriving value goes into the history
// banks of its lane and into the interior store, which serves interior channels as X_(m-7)
// straight from the raw values. An edge channel leaves only its newest value and its address
// in the edge queue of its lane. One edge per cycle, the older block first, reads its other
// 14 taps from the history banks and passes the edge filter into the edge store.
module xfs_front import das_pkg::*, das_coef_pkg::*, xfs_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  chan_stream_t in,
  input  logic first,
  input  subband_cfg_t cfg [N_SUBBANDS],
  input  logic [1:0] read_block [4],
  input  logic [4:0] read_channel [4],
  output cplx16_t read_value [4],
  input  logic [1:0] edge_block,
  input  logic [2:0] edge_subband,
  output cplx16_t read_lower,
  output cplx16_t read_upper
);

  localparam logic [1:0] LOWER = 2'd0, UPPER = 2'd1, ONE = 2'd2;
  localparam int EDGE_LATENCY = 5;      // xfc_edge, taps to w

  typedef struct packed {
    cplx16_t newest;
    logic [3:0] block;
    logic [4:0] channel;
    logic [3:0] age;          // blocks since the reset before this one, saturated
    logic [1:0] kind;
    logic [2:0] subband;
  } edge_t;

  typedef struct packed {
    logic valid;
    logic upper;
    logic [1:0] block;
    logic [2:0] subband;
  } result_t;

  // plan lookup against the first and last channel of every sub-band

  logic [N_SUBBANDS-1:0] lower_hit [2], upper_hit [2], single;

  always_ff @(posedge clk)
    for (int s = 0; s < N_SUBBANDS; s++) begin
      single[s] <= cfg[s].width == 5'd1;
      for (int l = 0; l < 2; l++) begin
        lower_hit[l][s] <= cfg[s].enable && in.channel[l] == cfg[s].first;
        upper_hit[l][s] <= cfg[s].enable
                           && 6'(in.channel[l]) == 6'(cfg[s].first) + 6'(cfg[s].width) - 6'd1;
      end
    end

  // arriving beat, in step with the lookup

  chan_stream_t beat;
  logic beat_start;
  logic [3:0] seen, beat_age;

  always_ff @(posedge clk) begin
    beat <= in;
    beat_start <= in.valid && first;
    if (in.valid && first) begin
      beat_age <= seen;
      if (seen != 4'hf)
        seen <= seen + 4'd1;
    end
    if (rst) begin
      beat.valid <= 1'b0;
      beat_start <= 1'b0;
      seen <= '0;
    end
  end

  // interior store

  xfs_store interior (
    .clk, .rst, .start(beat_start), .write(beat.valid), .write_block(beat.block),
    .write_channel(beat.channel), .write_value(beat.data),
    .read_block, .read_channel, .read_value
  );

  // edges of the beat

  edge_t arriving [2];
  logic [1:0] arriving_valid;

  always_comb
    for (int l = 0; l < 2; l++) begin
      logic [N_SUBBANDS-1:0] hit;
      hit = lower_hit[l] | upper_hit[l];
      arriving_valid[l] = beat.valid && hit != '0;
      arriving[l].newest = beat.data[l];
      arriving[l].block = beat.block;
      arriving[l].channel = beat.channel[l];
      arriving[l].age = beat_age;
      if ((lower_hit[l] & single) != '0)
        arriving[l].kind = ONE;
      else if (lower_hit[l] != '0)
        arriving[l].kind = LOWER;
      else
        arriving[l].kind = UPPER;
      arriving[l].subband = '0;
      for (int s = 0; s < N_SUBBANDS; s++)
        if (hit[s])
          arriving[l].subband = 3'(s);
    end

  // Edge queue of each lane with its oldest entry in a register. The register addresses the
  // history banks of its lane every cycle, so the taps are ready two cycles after it is taken.

  edge_t candidate [2];
  logic [1:0] candidate_valid, take;
  logic [N_E-2:0] candidate_before [2];     // taps older than the reset
  cplx16_t older [2][N_E - 1];
  logic [N_E-2:0] clear [2];

  for (genvar l = 0; l < 2; l++) begin : lane
    (* ram_style = "distributed" *) edge_t waiting [16];
    logic [3:0] head, tail;
    logic empty, refill, push;
    edge_t next;

    assign empty = head == tail;
    assign refill = !candidate_valid[l] || take[l];
    assign push = arriving_valid[l] && !(refill && empty);
    assign next = empty ? arriving[l] : waiting[head];

    always_ff @(posedge clk)
      if (push)
        waiting[tail] <= arriving[l];

    always_ff @(posedge clk) begin
      if (push)
        tail <= tail + 4'd1;
      if (refill) begin
        candidate_valid[l] <= !empty || arriving_valid[l];
        candidate[l] <= next;
        for (int j = 1; j < N_E; j++)
          candidate_before[l][j - 1] <= j > int'(next.age);
        if (!empty)
          head <= head + 4'd1;
      end
      if (rst) begin
        head <= '0;
        tail <= '0;
        candidate_valid[l] <= 1'b0;
      end
    end

    // The lane not taken and the taps before the reset read as zero, so the two lanes meet
    // in an OR and no select fans out to every tap.
    assign clear[l] = take[l] ? candidate_before[l] : '1;

    xfs_history history (
      .clk, .write(in.valid && !rst), .write_block(in.block), .write_channel(in.channel[l]),
      .write_value(in.data[l]), .read_block(candidate[l].block),
      .read_channel(candidate[l].channel), .clear(clear[l]), .older(older[l])
    );
  end

  // One edge per cycle, the older block first and lane 0 within a block. Waiting edges come
  // from the newest block and the one before, so the block parity tells them apart.

  logic newest_parity, lane1_older;

  always_ff @(posedge clk)
    if (beat_start)
      newest_parity <= beat.block[0];

  assign lane1_older = candidate[0].block[0] != candidate[1].block[0]
                       && candidate[1].block[0] != newest_parity;
  assign take[1] = candidate_valid[1] && (!candidate_valid[0] || lane1_older);
  assign take[0] = candidate_valid[0] && !take[1];

  cplx16_t issue_newest;
  logic [1:0] issue_kind;
  result_t issue;

  always_ff @(posedge clk) begin
    issue_newest <= candidate[take[1]].newest;
    issue_kind <= candidate[take[1]].kind;
    issue <= '{valid: take != '0, upper: candidate[take[1]].kind == UPPER,
               block: candidate[take[1]].block[1:0], subband: candidate[take[1]].subband};
    if (rst)
      issue.valid <= 1'b0;
  end

  // taps in filter order

  cplx16_t tap [N_E];
  cplx16_t tap_newest;
  logic [1:0] tap_kind;
  result_t result [EDGE_LATENCY + 1];

  always_ff @(posedge clk) begin
    tap_newest <= issue_newest;
    tap_kind <= issue_kind;
  end

  always_comb begin
    tap[0] = tap_newest;
    for (int j = 1; j < N_E; j++)
      tap[j] = older[0][j - 1] | older[1][j - 1];
  end

  always_ff @(posedge clk) begin
    result[0] <= issue;
    for (int i = 1; i <= EDGE_LATENCY; i++)
      result[i] <= result[i - 1];
    if (rst)
      for (int i = 0; i <= EDGE_LATENCY; i++)
        result[i].valid <= 1'b0;
  end

  cplx16_t filtered;

  xfc_edge #(.EXPECTED_LATENCY(EDGE_LATENCY)) filter (.clk, .tap, .kind(tap_kind), .w(filtered));

  // Edge store by {m mod 4, sub-band}. A read in the cycle of the write takes the filter
  // output, which saves one cycle of T_READY.

  (* ram_style = "distributed" *) cplx16_t lower_store [32];
  (* ram_style = "distributed" *) cplx16_t upper_store [32];
  result_t done;
  logic [4:0] done_address, edge_address;

  assign done = result[EDGE_LATENCY];
  assign done_address = {done.block, done.subband};

  always_ff @(posedge clk)
    if (done.valid && !done.upper)
      lower_store[done_address] <= filtered;

  always_ff @(posedge clk)
    if (done.valid && done.upper)
      upper_store[done_address] <= filtered;

  always_ff @(posedge clk) begin
    edge_address <= {edge_block, edge_subband};
    if (done.valid && !done.upper && done_address == edge_address)
      read_lower <= filtered;
    else
      read_lower <= lower_store[edge_address];
    if (done.valid && done.upper && done_address == edge_address)
      read_upper <= filtered;
    else
      read_upper <= upper_store[edge_address];
  end

endmodule
