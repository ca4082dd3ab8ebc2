// Channel history, edge filters and sub-band transform of one band. Channel values go into
// sixteen EBR banks by block, so one read at one channel address returns every tap of that
// channel. Edges are filtered in arrival order and interiors are read from bank m - D_E, into
// conditioned values kept by channel. The transform engine takes sub-bands of three or more
// channels four values per cycle, and smaller ones are computed on the way to the output.
module band_xform_compact import das_pkg::*, das_coef_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  grid_t grid,
  input  logic band,
  input  plan_t plan,
  input  chan_stream_t chan,
  output xform_stream_t xf
);

  localparam logic [1:0] LOWER = 2'd0, UPPER = 2'd1, ONE = 2'd2, NONE = 2'd3;
  localparam int EDGE_LATENCY = 6;

  // block framing

  logic have_block;
  logic [3:0] last_block;
  logic first_beat;
  chan_stream_t in_q;
  logic start_q;
  subband_cfg_t cfg [N_SUBBANDS];

  assign first_beat = chan.valid && (!have_block || chan.block != last_block);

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
    if (first_beat)
      for (int s = 0; s < N_SUBBANDS; s++)
        cfg[s] <= plan.subband[{band, 3'(s)}];
  end

  // plan of a block, one sub-band per cycle into a ring of four blocks. The list holds the
  // large sub-bands from its start and the small ones from its end. The interior channels
  // of each sub-band go straight to the interior scheduler.

  subband_cfg_t ring_cfg [4][N_SUBBANDS];
  logic [2:0] order_list [4][N_SUBBANDS];
  logic [3:0] big_count [4], small_count [4];
  logic [3:0] plan_step;
  logic [3:0] plan_block;
  logic plan_ready;
  logic [31:0] plan_interior;
  logic [3:0] big_position;

  always_ff @(posedge clk) begin
    plan_ready <= 1'b0;
    if (start_q) begin
      plan_step <= '0;
      plan_block <= in_q.block;
      ring_cfg[in_q.block[1:0]] <= cfg;
      big_count[in_q.block[1:0]] <= '0;
      small_count[in_q.block[1:0]] <= '0;
    end else if (plan_step < 4'd8) begin
      subband_cfg_t c;
      logic [1:0] b;
      c = cfg[plan_step[2:0]];
      b = plan_block[1:0];
      if (c.enable) begin
        if (c.width >= 5'd3) begin
          for (int i = 0; i < N_SUBBANDS; i++)
            if (i == int'(big_position))
              order_list[b][i] <= plan_step[2:0];
            else if (i > int'(big_position) && i <= int'(big_count[b]))
              order_list[b][i] <= order_list[b][i - 1];
          big_count[b] <= big_count[b] + 4'd1;
        end else begin
          order_list[b][3'd7 - small_count[b][2:0]] <= plan_step[2:0];
          small_count[b] <= small_count[b] + 4'd1;
        end
      end
      plan_step <= plan_step + 4'd1;
      plan_ready <= plan_step == 4'd7;
    end
    if (rst) begin
      plan_step <= 4'd8;
      plan_ready <= 1'b0;
    end
  end

  // large sub-bands widest first, so that the reader can fill a slot for a wide one while
  // the engine still runs the wide ones before it

  always_comb begin
    big_position = '0;
    for (int i = 0; i < N_SUBBANDS; i++)
      if (4'(i) < big_count[plan_block[1:0]]
          && cfg[order_list[plan_block[1:0]][i]].width >= cfg[plan_step[2:0]].width)
        big_position = big_position + 4'd1;
  end

  always_comb begin
    subband_cfg_t c;
    c = cfg[plan_step[2:0]];
    plan_interior = '0;
    if (plan_step < 4'd8 && !start_q && c.enable && c.width >= 5'd3)
      plan_interior = (32'((33'd1 << (c.width - 5'd2)) - 33'd1)) << (c.first + 5'd1);
  end

  // history banks

  logic [15:0] bank_valid;
  logic [4:0] read_address_a;
  logic [31:0] interior_left [2];
  logic [3:0] interior_block [2];
  logic [4:0] lowest [2], highest [2];
  logic [35:0] bank_a [16], bank_b [16];

  always_ff @(posedge clk)
    if (rst)
      bank_valid <= '0;
    else if (start_q)
      bank_valid[in_q.block] <= 1'b1;

  for (genvar b = 0; b < 16; b++) begin : bank
    logic write;
    logic [4:0] read_address_b;
    assign write = in_q.valid && in_q.block == 4'(b);
    assign read_address_b = interior_block[0] - 4'(D_E) == 4'(b) ? lowest[0] : lowest[1];
    xfc_bank memory (
      .clk, .write_a(write), .write_b(write),
      .address_a(write ? in_q.channel[0] : read_address_a),
      .address_b(write ? in_q.channel[1] : read_address_b),
      .data_a(in_q.data[0]), .data_b(in_q.data[1]),
      .read_a(bank_a[b]), .read_b(bank_b[b])
    );
  end

  // edge channels queue in arrival order with their newest tap

  typedef struct packed {
    logic [3:0] block;
    logic [4:0] channel;
    logic [1:0] kind;
    cplx18_t value;
  } edge_t;

  function automatic logic [1:0] edge_kind(logic [4:0] c, subband_cfg_t table_cfg [N_SUBBANDS]);
    logic [1:0] kind = NONE;
    for (int s = 0; s < N_SUBBANDS; s++)
      if (table_cfg[s].enable) begin
        if (c == table_cfg[s].first)
          kind = table_cfg[s].width == 5'd1 ? ONE : LOWER;
        else if (6'(c) == 6'(table_cfg[s].first) + 6'(table_cfg[s].width) - 6'd1)
          kind = UPPER;
      end
    return kind;
  endfunction

  logic [3:0] newest_block;
  logic [1:0] edge_nonempty, edge_older;
  edge_t edge_head [2];
  logic [1:0] edge_pop;

  always_ff @(posedge clk)
    if (start_q)
      newest_block <= in_q.block;

  for (genvar l = 0; l < 2; l++) begin : edge_queue
    edge_t store [16];
    logic [3:0] head, tail;
    logic [1:0] kind;

    assign kind = edge_kind(in_q.channel[l], cfg);

    always_ff @(posedge clk) begin
      if (in_q.valid && kind != NONE) begin
        store[tail] <= '{block: in_q.block, channel: in_q.channel[l], kind: kind, value: in_q.data[l]};
        tail <= tail + 4'd1;
      end
      if (edge_pop[l])
        head <= head + 4'd1;
      if (rst) begin
        head <= '0;
        tail <= '0;
      end
    end

    assign edge_nonempty[l] = head != tail;
    assign edge_head[l] = store[head];
    assign edge_older[l] = edge_nonempty[l] && store[head].block != newest_block;
  end

  logic edge_any;

  assign edge_any = edge_nonempty != '0;

  always_comb begin
    edge_pop = '0;
    if (edge_older[0] || (edge_nonempty[0] && !edge_older[1]))
      edge_pop[0] = 1'b1;
    else if (edge_nonempty[1])
      edge_pop[1] = 1'b1;
  end

  edge_t edge_issue;
  assign edge_issue = edge_pop[1] ? edge_head[1] : edge_head[0];

  // interior channels of the two newest blocks, each on port B of its own bank m - D_E, so
  // two blocks are read at once. Port A takes the highest interior of the older block when
  // no edge is waiting. Edges keep port A because their oldest tap is overwritten by block
  // m + 2, and with this priority every edge of block m is read by 16m + T_C + 24.

  logic [1:0] take_b;
  logic take_a, a_side;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      lowest[p] = '0;
      highest[p] = '0;
      for (int c = 31; c >= 0; c--)
        if (interior_left[p][c])
          lowest[p] = 5'(c);
      for (int c = 0; c < 32; c++)
        if (interior_left[p][c])
          highest[p] = 5'(c);
      take_b[p] = interior_left[p] != '0;
      interior_block[p] = plan_block[0] == 1'(p) ? plan_block : plan_block - 4'd1;
    end
    a_side = !plan_block[0];
    if (highest[a_side] == lowest[a_side])
      a_side = plan_block[0];
    take_a = !edge_any && take_b[a_side] && highest[a_side] != lowest[a_side];
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [31:0] left;
      left = interior_left[p];
      if (take_b[p])
        left[lowest[p]] = 1'b0;
      if (take_a && a_side == 1'(p))
        left[highest[p]] = 1'b0;
      if (plan_block[0] == 1'(p))
        left = left | plan_interior;
      interior_left[p] <= left;
    end
    if (rst) begin
      interior_left[0] <= '0;
      interior_left[1] <= '0;
    end
  end

  assign read_address_a = edge_pop != '0 ? edge_issue.channel : highest[a_side];

  // taps in the cycle after the read

  logic read_edge, read_a_interior;
  logic [1:0] read_b_interior;
  logic [3:0] read_block_a, read_block_b [2];
  logic [4:0] read_channel_a, read_channel_b [2];
  logic [1:0] read_kind;
  cplx18_t read_newest;

  always_ff @(posedge clk) begin
    read_edge <= edge_pop != '0 && !rst;
    read_a_interior <= take_a && !rst;
    read_b_interior <= rst ? 2'b00 : take_b;
    read_block_a <= edge_pop != '0 ? edge_issue.block : interior_block[a_side];
    read_channel_a <= read_address_a;
    for (int p = 0; p < 2; p++) begin
      read_block_b[p] <= interior_block[p];
      read_channel_b[p] <= lowest[p];
    end
    read_kind <= edge_issue.kind;
    read_newest <= edge_issue.value;
  end

  cplx18_t tap [N_E];
  cplx18_t centre_a, centre_b [2];

  always_ff @(posedge clk) begin
    tap[0] <= read_newest;
    for (int i = 1; i < N_E; i++) begin
      logic [3:0] b;
      b = read_block_a - 4'(i);
      tap[i] <= bank_valid[b] ? bank_a[b] : '0;
    end
    centre_a <= bank_valid[read_block_a - 4'(D_E)] ? bank_a[read_block_a - 4'(D_E)] : '0;
    for (int p = 0; p < 2; p++)
      centre_b[p] <= bank_valid[read_block_b[p] - 4'(D_E)] ? bank_b[read_block_b[p] - 4'(D_E)] : '0;
  end

  // conditioned values, EDGE_LATENCY cycles after the taps

  typedef struct packed {
    logic valid;
    logic edge_value;
    logic [3:0] block;
    logic [4:0] channel;
  } meta_t;

  meta_t meta [3][EDGE_LATENCY + 1];
  cplx18_t centre_delay [3][EDGE_LATENCY];
  cplx18_t edge_w;
  logic [1:0] read_kind_q;

  always_ff @(posedge clk)
    read_kind_q <= read_kind;

  xfc_edge edge_filter (.clk, .tap, .kind(read_kind_q), .w(edge_w));

  // source 0 is port A (edges and interiors), sources 1 and 2 are port B of even and odd blocks
  always_ff @(posedge clk) begin
    meta[0][0] <= '{valid: (read_edge || read_a_interior) && !rst, edge_value: read_edge, block: read_block_a,
                    channel: read_channel_a};
    centre_delay[0][0] <= centre_a;
    for (int p = 0; p < 2; p++) begin
      meta[p + 1][0] <= '{valid: read_b_interior[p] && !rst, edge_value: 1'b0, block: read_block_b[p],
                          channel: read_channel_b[p]};
      centre_delay[p + 1][0] <= centre_b[p];
    end
    for (int s = 0; s < 3; s++) begin
      for (int i = 1; i <= EDGE_LATENCY; i++)
        meta[s][i] <= meta[s][i - 1];
      for (int i = 1; i < EDGE_LATENCY; i++)
        centre_delay[s][i] <= centre_delay[s][i - 1];
    end
    if (rst)
      for (int s = 0; s < 3; s++)
        for (int i = 0; i <= EDGE_LATENCY; i++)
          meta[s][i].valid <= 1'b0;
  end

  meta_t w_meta [3];
  cplx18_t w_value [3];

  for (genvar s = 0; s < 3; s++) begin : conditioned
    assign w_meta[s] = meta[s][EDGE_LATENCY];
    if (s == 0) begin : port_a
      assign w_value[s] = meta[s][EDGE_LATENCY].edge_value ? edge_w : centre_delay[s][EDGE_LATENCY - 1];
    end else begin : port_b
      assign w_value[s] = centre_delay[s][EDGE_LATENCY - 1];
    end
  end

  // conditioned values by block and channel, split by channel mod 4 so that four adjacent
  // channels are read at once, and by source so that every source writes every cycle.
  // Port B of an even block only writes even blocks, so its memories are half as deep.

  logic [31:0] w_done [4], w_source [4];
  logic [35:0] w_read [4][2];
  logic [4:0] w_read_address [4];
  logic [1:0] w_read_block;

  always_ff @(posedge clk) begin
    if (start_q)
      w_done[in_q.block[1:0]] <= '0;
    for (int s = 0; s < 3; s++)
      if (w_meta[s].valid) begin
        w_done[w_meta[s].block[1:0]][w_meta[s].channel] <= 1'b1;
        w_source[w_meta[s].block[1:0]][w_meta[s].channel] <= s != 0;
      end
  end

  for (genvar r = 0; r < 4; r++) begin : residue
    logic [35:0] store_a [32];
    logic [35:0] store_b [2][16];

    always_ff @(posedge clk)
      if (w_meta[0].valid && w_meta[0].channel[1:0] == 2'(r))
        store_a[{w_meta[0].block[1:0], w_meta[0].channel[4:2]}] <= w_value[0];

    for (genvar p = 0; p < 2; p++) begin : parity
      always_ff @(posedge clk)
        if (w_meta[p + 1].valid && w_meta[p + 1].channel[1:0] == 2'(r))
          store_b[p][{w_meta[p + 1].block[1], w_meta[p + 1].channel[4:2]}] <= w_value[p + 1];
    end

    assign w_read[r][0] = store_a[w_read_address[r]];
    assign w_read[r][1] = store_b[w_read_block[0]][{w_read_block[1], w_read_address[r][2:0]}];
  end

  // reader: the large sub-bands of a block into the engine's input slots, then the small ones.
  // Four slots let the reader load the widest sub-band of the next block while the engine
  // still runs the narrow ones of this block.

  localparam int SLOTS = 4;

  logic reader_busy;
  logic [3:0] reader_block;
  logic [3:0] reader_index;
  logic [1:0] reader_step;
  logic [3:0] queued [4];
  logic [2:0] queued_count;
  logic [2:0] reader_subband;
  subband_cfg_t reader_cfg;
  logic reader_small;
  logic [3:0] reader_next;
  logic reader_end;
  logic [4:0] lane_channel [4];
  logic [3:0] lane_needed;
  logic lanes_ready, slot_ok, reader_go, reader_last_step;
  logic [SLOTS-1:0] slot_full, slot_ready;
  logic [1:0] slot_head, slot_tail;

  function automatic logic [3:0] first_index(logic [3:0] block);
    if (big_count[block[1:0]] != 0)
      return 4'd0;
    return small_count[block[1:0]] != 0 ? 4'd8 - small_count[block[1:0]] : 4'd8;
  endfunction

  always_comb begin
    reader_subband = order_list[reader_block[1:0]][reader_index[2:0]];
    reader_cfg = ring_cfg[reader_block[1:0]][reader_subband];
    reader_small = reader_cfg.width < 5'd3;
    reader_next = reader_index + 4'd1;
    if (!reader_small && reader_next == big_count[reader_block[1:0]])
      reader_next = 4'd8 - small_count[reader_block[1:0]];
    lanes_ready = 1'b1;
    for (int j = 0; j < 4; j++) begin
      lane_channel[j] = reader_cfg.first + 5'(4 * reader_step) + 5'(j);
      lane_needed[j] = 5'(4 * reader_step + j) < reader_cfg.width;
      if (lane_needed[j] && !w_done[reader_block[1:0]][lane_channel[j]])
        lanes_ready = 1'b0;
    end
    for (int r = 0; r < 4; r++) begin
      logic [1:0] j;
      j = 2'(r) - reader_cfg.first[1:0];
      w_read_address[r] = {reader_block[1:0], lane_channel[j][4:2]};
      w_read_block = reader_block[1:0];
    end
    slot_ok = reader_small || reader_step != 0 || !slot_full[slot_tail];
    reader_last_step = reader_small || 5'(4 * reader_step + 4) >= reader_cfg.width;
    reader_go = reader_busy && !reader_index[3] && lanes_ready && slot_ok;
    reader_end = reader_busy && (reader_index[3] || (reader_go && reader_last_step && reader_next[3]));
  end

  always_ff @(posedge clk) begin
    logic [2:0] count;
    count = queued_count;
    if (reader_go) begin
      if (reader_last_step) begin
        reader_step <= '0;
        reader_index <= reader_next;
      end else begin
        reader_step <= reader_step + 2'd1;
      end
    end
    if (reader_end || !reader_busy) begin
      reader_busy <= count != 0;
      if (count != 0) begin
        reader_block <= queued[0];
        reader_index <= first_index(queued[0]);
        reader_step <= '0;
        for (int i = 0; i < 3; i++)
          queued[i] <= queued[i + 1];
        count = count - 3'd1;
      end
    end
    if (plan_ready) begin
      queued[count[1:0]] <= plan_block;
      count = count + 3'd1;
    end
    queued_count <= count;
    if (rst) begin
      reader_busy <= 1'b0;
      queued_count <= '0;
    end
  end

  // read data, one cycle later

  logic lanes_valid, lanes_small, lanes_last;
  logic [1:0] lanes_step;
  logic [1:0] lanes_slot;
  subband_cfg_t lanes_cfg;
  logic [2:0] lanes_subband;
  logic [3:0] lanes_block;
  cplx18_t lane_w [4];

  always_ff @(posedge clk) begin
    lanes_valid <= reader_go && !rst;
    lanes_small <= reader_small;
    lanes_last <= reader_last_step;
    lanes_step <= reader_step;
    lanes_slot <= slot_tail;
    lanes_cfg <= reader_cfg;
    lanes_subband <= reader_subband;
    lanes_block <= reader_block;
    for (int j = 0; j < 4; j++) begin
      logic [4:0] c;
      c = lane_channel[j];
      lane_w[j] <= w_read[c[1:0]][w_source[reader_block[1:0]][c]];
    end
  end

  // engine input slots

  cplx18_t slot_w [SLOTS][16];
  logic [4:0] slot_k [SLOTS];
  logic [2:0] slot_subband [SLOTS];
  logic [3:0] slot_block [SLOTS];
  logic can_take, take;

  function automatic logic [1:0] next_slot(logic [1:0] slot);
    return slot == 2'(SLOTS - 1) ? 2'd0 : slot + 2'd1;
  endfunction

  assign take = can_take && slot_ready[slot_head];

  always_ff @(posedge clk) begin
    if (reader_go && !reader_small && reader_step == 0)
      slot_full[slot_tail] <= 1'b1;
    if (reader_go && !reader_small && reader_last_step)
      slot_tail <= next_slot(slot_tail);
    if (lanes_valid && !lanes_small) begin
      for (int t = 0; t < 4; t++)
        if (lanes_step == 2'(t))
          for (int j = 0; j < 4; j++)
            slot_w[lanes_slot][4 * t + j] <= lane_w[j];
      if (lanes_last) begin
        slot_ready[lanes_slot] <= 1'b1;
        slot_k[lanes_slot] <= lanes_cfg.width;
        slot_subband[lanes_slot] <= lanes_subband;
        slot_block[lanes_slot] <= lanes_block;
      end
    end
    if (take) begin
      slot_full[slot_head] <= 1'b0;
      slot_ready[slot_head] <= 1'b0;
      slot_head <= next_slot(slot_head);
    end
    if (rst) begin
      slot_full <= '0;
      slot_ready <= '0;
      slot_head <= '0;
      slot_tail <= '0;
    end
  end

  logic set_done;
  cplx18_t set_v [16];
  logic [4:0] set_k;
  logic [3:0] set_subband_id, set_block;

  xfc_engine engine (
    .clk, .rst, .can_take, .take,
    .set_w(slot_w[slot_head]), .set_k(slot_k[slot_head]), .set_context({1'b0, slot_subband[slot_head]}),
    .set_block(slot_block[slot_head]),
    .done(set_done), .v(set_v), .done_k(set_k), .done_context(set_subband_id), .done_block(set_block)
  );

  // sub-bands of one and two channels

  function automatic logic signed [17:0] pair_round(logic signed [18:0] value);
    logic signed [19:0] r;
    if (xfc_tables_pkg::PAIR_SHIFT == 0)
      r = 20'(value);
    else
      r = (20'(value) + $signed({19'd0, value[1]})) >>> 1;
    if (r > 20'sd131071)
      return 18'sd131071;
    if (r < -20'sd131072)
      return -18'sd131072;
    return r[17:0];
  endfunction

  logic [1:0] small_valid;
  cplx18_t small_v [2];
  logic [2:0] small_subband [2];
  logic [3:0] small_index [2], small_block [2];

  always_ff @(posedge clk) begin
    small_valid <= '0;
    if (lanes_valid && lanes_small) begin
      cplx18_t v0, v1;
      logic lane0;
      if (lanes_cfg.width == 5'd1) begin
        v0 = lane_w[0];
        v1 = lane_w[0];
      end else begin
        v0.re = pair_round(19'(lane_w[0].re) + 19'(lane_w[1].re));
        v0.im = pair_round(19'(lane_w[0].im) + 19'(lane_w[1].im));
        v1.re = pair_round(19'(lane_w[0].re) - 19'(lane_w[1].re));
        v1.im = pair_round(19'(lane_w[0].im) - 19'(lane_w[1].im));
      end
      lane0 = lanes_block[0];
      small_valid[lane0] <= 1'b1;
      small_valid[!lane0] <= lanes_cfg.width == 5'd2;
      small_v[lane0] <= v0;
      small_v[!lane0] <= v1;
      small_index[lane0] <= 4'd0;
      small_index[!lane0] <= 4'd1;
      for (int l = 0; l < 2; l++) begin
        small_subband[l] <= lanes_subband;
        small_block[l] <= lanes_block;
      end
    end
    if (rst)
      small_valid <= '0;
  end

  xfc_output output_lanes (
    .clk, .rst, .band, .grid,
    .set_valid(set_done), .set_v, .set_k, .set_subband(set_subband_id[2:0]), .set_block,
    .small_valid, .small_v, .small_subband, .small_index, .small_block,
    .xf
  );

  logic unused;
  assign unused = set_subband_id[3];

endmodule
