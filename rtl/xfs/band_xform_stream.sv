// Channel history, edge filters and sub-band transform of one band. Every channel is
// conditioned as it arrives, and T_READY cycles after a block starts the loader folds its
// sub-bands into a staging store from which the engine runs them back to back. The engine
// start of sub-band i is fixed at ENGINE_OFFSET plus the beats of the sub-bands before it,
// so the unit has one schedule per block and never stalls.
module band_xform_stream import das_pkg::*, xfs_pkg::*, xfs_tables_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  grid_t grid,
  input  logic band,
  input  plan_t plan,
  input  plan_t pending,
  input  chan_stream_t chan,
  output xform_stream_t xf
);

  // The loader addresses the interior store of a block from S + T_READY - 1 and its edge
  // store one cycle later. It starts sub-band i no later than the engine beats of the
  // sub-bands before it, because a sub-band of three or more channels never needs more loader
  // cycles than beats, and one and two-channel sub-bands are loaded last. A sub-band takes at
  // most four cycles, and its last fold can be read from the staging store READ_LATENCY + 1
  // cycles after its last edge address, so the engine starts it at S + T_READY +
  // ENGINE_OFFSET + 1 plus the beats before it.
  localparam int ENGINE_OFFSET = 4 + READ_LATENCY;

  // block framing

  logic have_block;
  logic [3:0] last_block;
  logic first_beat;
  logic have_plan;
  chan_stream_t in_q;
  logic start_q;
  subband_cfg_t cfg [N_SUBBANDS];
  logic [1:0] version;

  assign first_beat = chan.valid && (!have_block || chan.block != last_block);

  always_ff @(posedge clk) begin
    if (chan.valid) begin
      have_block <= 1'b1;
      last_block <= chan.block;
    end
    in_q <= chan;
    start_q <= first_beat;
    if (rst) begin
      have_block <= 1'b0;
      in_q.valid <= 1'b0;
      start_q <= 1'b0;
    end
    // Both blocks of a frame take the plan of its even block, so that a plan change at a
    // frame start reaches the two blocks of one frame together for any T_C.
    if (first_beat && (!chan.block[0] || !have_plan)) begin
      for (int s = 0; s < N_SUBBANDS; s++)
        cfg[s] <= plan.subband[{band, 3'(s)}];
      version <= plan.version;
    end
  end

  always_ff @(posedge clk)
    if (rst)
      have_plan <= 1'b0;
    else if (first_beat)
      have_plan <= 1'b1;

  // history and conditioning

  logic [1:0] read_block [4];
  logic [4:0] read_channel [4];
  cplx16_t read_value [4];
  logic [1:0] edge_block;
  logic [2:0] edge_subband;
  cplx16_t read_lower, read_upper;

  xfs_front front (
    .clk, .rst, .in(in_q), .first(start_q), .cfg,
    .read_block, .read_channel, .read_value,
    .edge_block, .edge_subband, .read_lower, .read_upper
  );

  // block start, delayed to T_READY for the loader and on to the engine

  localparam int DELAY = T_READY + ENGINE_OFFSET;
  localparam int RELEASE = DELAY + ENGINE_LATENCY;

  // the sequencer takes a block two cycles ahead of the engine
  localparam int RUN = DELAY - 3;

  logic [RELEASE:1] start_delay;
  logic [3:0] block_delay [RELEASE:1];

  // Sub-band list by plan version. The plan compiler writes each version once, in the order
  // of the transform, and the loader and the sequencer read a block's entries as they reach
  // them, up to RUN + BLOCK_BEATS cycles after the block starts. A version's slot is written
  // again only four switches later, or after a reset.

  // the generator checks that no partition needs more engine beats per block
  localparam int BLOCK_BEATS = 16;

  logic list_write, count_write;
  logic [4:0] list_address;
  entry_t list_entry;
  logic [1:0] count_version;
  logic [3:0] count_value;
  logic [3:0] list_count [4];
  logic [1:0] block_version [4];

  xfs_compiler compiler (
    .clk, .rst, .band, .in_use(plan.version), .pending, .taken(version), .taken_valid(have_plan),
    .list_write, .list_address, .list_entry, .count_write, .count_version, .count_value
  );

  always_ff @(posedge clk) begin
    if (count_write)
      list_count[count_version] <= count_value;
    if (start_q)
      block_version[in_q.block[1:0]] <= version;
  end

  always_ff @(posedge clk) begin
    start_delay <= {start_delay[RELEASE-1:1], start_q};
    block_delay[1] <= in_q.block;
    for (int d = 2; d <= RELEASE; d++)
      block_delay[d] <= block_delay[d - 1];
    if (rst)
      start_delay <= '0;
  end

  // Loader: two input pairs per cycle, pair A takes the even fold indices and pair B the
  // odd. The interior addresses and the tags are registered from the next state. The edge
  // store is addressed a cycle later, because an edge of the block may still be written at
  // S + T_READY. Both reads meet in the pair registers, so the fold runs from flip-flops.

  // Pair indices of a step. For k up to 15 pair n folds x[n] and x[k-n], and pair 0 is
  // x[0] alone or with x[k/2]. For k = 16 pair n folds x[n] and x[8+n].

  localparam int LOAD_LATENCY = READ_LATENCY + 1;

  typedef enum logic [2:0] { NONE, SINGLE, SPLIT, FOLD, WIDE, PAIR } pair_mode_t;

  typedef struct packed {
    pair_mode_t mode;
    logic [2:0] index;        // fold index f
    logic first_edge;         // value from the edge store instead of the interior store
    logic second_edge;
  } pair_t;

  typedef struct packed {
    logic valid;
    pair_t [1:0] pair;
    logic [4:0] k;
    logic [2:0] subband;
    logic [2:0] position;
    logic [3:0] block;
  } load_tag_t;

  // one loader step: the two pairs and their four read channels
  typedef struct packed {
    pair_t [1:0] pair;
    logic [3:0][4:0] channel;
  } step_t;

  function automatic step_t step_of(entry_t e, logic [1:0] step);
    step_t r;
    for (int p = 0; p < 2; p++) begin
      logic [2:0] n;
      pair_t q;
      logic [4:0] first, second;
      n = {step, 1'(p)};
      q = '{mode: NONE, index: n, first_edge: 1'b0, second_edge: 1'b0};
      first = e.first + 5'(n);
      second = e.top - 5'(n);
      if (e.width == 5'd1) begin
        if (n == 3'd0)
          q = '{mode: SINGLE, index: 3'd0, first_edge: 1'b1, second_edge: 1'b0};
      end else if (e.width == 5'd2) begin
        if (n == 3'd0)
          q = '{mode: PAIR, index: 3'd0, first_edge: 1'b1, second_edge: 1'b1};
        second = e.first + 5'd1;
      end else if (e.width == 5'd16) begin
        q.mode = WIDE;
        q.first_edge = n == 3'd0;
        q.second_edge = n == 3'd7;
        second = first + 5'd8;
      end else if (n == 3'd0) begin
        q.mode = e.width[0] ? SINGLE : SPLIT;
        q.first_edge = 1'b1;
        second = e.middle;
      end else if (n <= e.half) begin
        q.mode = FOLD;
        q.second_edge = n == 3'd1;
      end
      r.pair[p] = q;
      r.channel[2 * p] = first;
      r.channel[2 * p + 1] = second;
    end
    return r;
  endfunction

  // The loader keeps the sub-band it works on and the next one, and reads the one after that
  // from the list when it moves on.
  entry_t load_head, load_next, load_member, load_upcoming;
  logic [2:0] load_fetch;
  logic load_start;
  logic [3:0] load_left;
  logic [1:0] load_step;
  logic [3:0] load_block;
  logic [2:0] load_position;
  logic load_active, load_pending;
  logic advance;
  step_t continue_step, advance_step, next_step_info;
  logic [1:0] next_step;
  logic [2:0] next_position;
  logic next_active;
  entry_t next_head;
  load_tag_t tag [LOAD_LATENCY:0];
  logic [4:0] channel_q [4];
  logic [1:0] load_version, load_version_next, load_version_early;
  logic [3:0] load_count_next;
  logic [4:0] load_address;

  assign load_start = start_delay[T_READY - 2];

  // The block's version and count are looked up two cycles ahead of the loader's start, and
  // the list address is registered from the next state of the version and the fetch count, so
  // that the list read starts from a flip-flop.
  always_ff @(posedge clk) begin
    load_version_early <= block_version[block_delay[T_READY - 4][1:0]];
    load_version_next <= load_version_early;
    load_count_next <= list_count[load_version_early];
    load_address <= start_delay[T_READY - 3] ? {load_version_early, 3'd0}
                    : {load_start ? load_version_next : load_version,
                       load_start ? 3'd1 : load_pending || advance ? load_fetch + 3'd1 : load_fetch};
  end
  assign advance = load_active && load_step == load_head.steps;

  xfs_lutram #(.WIDTH($bits(entry_t)), .DEPTH(32)) load_list (
    .clk, .write(list_write), .write_address(list_address), .write_data(list_entry),
    .read_address(load_address), .read_data(load_member)
  );

  // The next step is either the current sub-band's following step or the first step of
  // the next list entry. Both are worked out from registers side by side and chosen last,
  // which keeps the carry chains of the address arithmetic off the choice. The entry of the
  // first step is the head while the loader waits for entry 1 and the next entry after that,
  // and load_upcoming keeps a copy of it, so that no choice sits in front of the arithmetic.
  always_comb begin
    continue_step = step_of(load_head, load_step + 2'd1);
    advance_step = step_of(load_upcoming, 2'd0);
    next_head = load_head;
    next_step = load_step + 2'd1;
    next_position = load_position;
    next_active = load_active;
    next_step_info = continue_step;
    if (load_pending) begin
      next_step = '0;
      next_position = '0;
      next_active = load_left != 4'd0;
      next_step_info = advance_step;
    end else if (advance) begin
      next_head = load_next;
      next_step = '0;
      next_position = load_position + 3'd1;
      next_active = load_left != 4'd1;
      next_step_info = advance_step;
    end
  end

  // entry 0 is read at the start and entry 1 in the cycle after, when it is not yet needed
  always_ff @(posedge clk) begin
    load_pending <= 1'b0;
    if (load_start || load_pending || advance)
      load_upcoming <= load_member;
    if (load_start) begin
      load_head <= load_member;
      load_fetch <= 3'd1;
      load_left <= load_count_next;
      load_block <= block_delay[T_READY - 2];
      load_version <= load_version_next;
      load_pending <= 1'b1;
    end else if (load_pending) begin
      load_next <= load_member;
      load_fetch <= load_fetch + 3'd1;
    end else if (advance) begin
      load_head <= load_next;
      load_next <= load_member;
      load_fetch <= load_fetch + 3'd1;
      load_left <= load_left - 4'd1;
    end
    load_step <= next_step;
    load_position <= next_position;
    load_active <= next_active;

    for (int i = 0; i < 4; i++)
      channel_q[i] <= next_step_info.channel[i];
    tag[0] <= '{valid: next_active, pair: next_step_info.pair, k: next_head.width,
                subband: next_head.subband, position: next_position, block: load_block};
    if (rst) begin
      load_pending <= 1'b0;
      load_active <= 1'b0;
      tag[0].valid <= 1'b0;
    end
  end

  always_comb
    for (int i = 0; i < 4; i++) begin
      read_block[i] = load_block[1:0];
      read_channel[i] = channel_q[i];
    end

  always_ff @(posedge clk) begin
    edge_block <= load_block[1:0];
    edge_subband <= next_head.subband;
  end

  // Interior values arrive READ_LATENCY cycles after their addresses, together with the
  // edge values. The edge choice is registered, so the fold starts from the pair registers
  // LOAD_LATENCY cycles after the addresses.

  always_ff @(posedge clk)
    for (int i = 1; i <= LOAD_LATENCY; i++) begin
      tag[i] <= tag[i - 1];
      if (rst)
        tag[i].valid <= 1'b0;
    end

  load_tag_t arrived;
  cplx16_t pair_value [2][2];

  assign arrived = tag[LOAD_LATENCY];

  // A single value clears the second one, so that a one-channel set has D = 0.
  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++) begin
      pair_value[p][0] <= tag[READ_LATENCY].pair[p].first_edge ? read_lower : read_value[2 * p];
      if (tag[READ_LATENCY].pair[p].mode == SINGLE)
        pair_value[p][1] <= '0;
      else
        pair_value[p][1] <= tag[READ_LATENCY].pair[p].second_edge ? read_upper : read_value[2 * p + 1];
    end

  // Fold. Each pair has one carry chain for S and one for D per part. A pair that folds gives
  // a + b and a - b, any other gives a and b. For even k the second value of pair 0 is x[k/2],
  // which goes into D[0] and is read as S[k/2], so every store takes its data straight from
  // one chain. The chain selects and the write enables are decoded a cycle ahead.
  //
  // For k = 16 the pairs x[b], x[b+8] and x[b+4], x[b+12] are the first butterflies of a
  // 4-point transform, and every row of the engine is s1 +- s2 or d1 +- j d2 of two leaves.
  // D[4] to D[7] hold d2 and are written with their parts crossed, so the engine's leaves need
  // no swap and j d2 is only a sign of one part.

  localparam logic [15:0] GATED_SUM = 16'h5AAA;         // a + (c & d)
  localparam logic [15:0] GATED_DIFFERENCE = 16'h8778;  // (a & b) + (c ^ d)

  logic [1:0] fold_gate, fold_cross;
  logic [7:0] write_s, write_d;
  logic fold_valid;
  cplx17_t pair_sum [2], pair_difference [2];

  always_ff @(posedge clk) begin
    load_tag_t t;
    t = tag[LOAD_LATENCY - 1];
    fold_valid <= t.valid && t.k >= 5'd3;
    if (rst)
      fold_valid <= 1'b0;
    write_s <= '0;
    write_d <= '0;
    for (int p = 0; p < 2; p++) begin
      fold_gate[p] <= t.pair[p].mode == FOLD || t.pair[p].mode == WIDE || t.pair[p].mode == PAIR;
      fold_cross[p] <= t.pair[p].mode == WIDE && t.pair[p].index[2];
      case (t.pair[p].mode)
        SINGLE: write_s[0] <= 1'b1;
        SPLIT: begin
          write_s[0] <= 1'b1;
          write_d[0] <= 1'b1;
        end
        FOLD, WIDE: begin
          write_s[t.pair[p].index] <= 1'b1;
          write_d[t.pair[p].index] <= 1'b1;
        end
        default: ;
      endcase
    end
  end

  for (genvar p = 0; p < 2; p++) begin : fold
    for (genvar part = 0; part < 2; part++) begin : fold_part
      logic signed [FOLD_BITS-1:0] a, b, sum, difference;

      assign a = part == 0 ? FOLD_BITS'(pair_value[p][0].re) : FOLD_BITS'(pair_value[p][0].im);
      assign b = part == 0 ? FOLD_BITS'(pair_value[p][1].re) : FOLD_BITS'(pair_value[p][1].im);

      xfs_chain #(.WIDTH(FOLD_BITS), .INIT(GATED_SUM)) sum_chain (
        .a(a), .b('0), .c(b), .d({FOLD_BITS{fold_gate[p]}}), .carry_in(1'b0), .sum(sum));
      xfs_chain #(.WIDTH(FOLD_BITS), .INIT(GATED_DIFFERENCE)) difference_chain (
        .a(a), .b({FOLD_BITS{fold_gate[p]}}), .c(b), .d({FOLD_BITS{fold_gate[p]}}), .carry_in(fold_gate[p]),
        .sum(difference));

      if (part == 0) begin : real_part
        assign pair_sum[p].re = sum;
        assign pair_difference[p].re = difference;
      end else begin : imaginary_part
        assign pair_sum[p].im = sum;
        assign pair_difference[p].im = difference;
      end
    end
  end

  logic stage_write_s [8], stage_write_d [8];
  cplx17_t stage_data_s [8], stage_data_d [8];
  cplx17_t crossed_difference [2];
  logic [3:0] stage_address;

  // the fold is written into the staging store in the cycle its values arrive

  always_comb begin
    stage_address = {arrived.block[0], arrived.position};
    for (int p = 0; p < 2; p++)
      crossed_difference[p] = fold_cross[p] ? '{re: pair_difference[p].im, im: pair_difference[p].re}
                                            : pair_difference[p];
    for (int f = 0; f < 8; f++) begin
      stage_write_s[f] = fold_valid && write_s[f];
      stage_write_d[f] = fold_valid && write_d[f];
      stage_data_s[f] = pair_sum[f % 2];
      stage_data_d[f] = f < 4 ? pair_difference[f % 2] : crossed_difference[f % 2];
    end
  end

  // Staging store of folded inputs, by block parity and list position. The engine's leaves
  // read it FOLD_READ cycles after each beat, with no copy of their own, because the block after
  // next writes the same slots only after the last read. S[k/2] of an even k is read from D[0].
  // The entries beyond the sub-band's own fold indices still hold an older sub-band, and the
  // leaves that would read them are never enabled (checked below).

  logic [3:0] engine_address;
  logic [7:0] engine_middle;
  cplx17_t read_s [8], read_d [8];
  fold_t engine_fold;

  // middle position by size, as a table so that the size drives a lookup rather than comparisons
  typedef logic [31:0][7:0] mask_table_t;

  function automatic mask_table_t middle_table();
    for (int k = 0; k < 32; k++)
      for (int f = 0; f < 8; f++)
        middle_table[k][f] = k % 2 == 0 && k >= 4 && k <= 14 && f == k / 2;
  endfunction

  localparam mask_table_t MASK_MIDDLE = middle_table();

  // Every leaf that the beat table enables must read a fold index of its own sub-band: S[0] to
  // S[k/2] or D[1] to D[(k-1)/2], and every index for k = 16.
  function automatic bit leaves_in_range();
    for (int k = 3; k <= 16; k++)
      for (int b = 0; b < BEATS[k]; b++) begin
        tree_t word;
        word = tree_word(beat_base(5'(k)) + 6'(b));
        for (int t = 0; t < 4; t++)
          for (int f = 0; f < 8; f++)
            if (word.leaf_enable[t][f] && k != 16) begin
              if (t == 3 || t == 2 && word.read_d[f] ? f < 1 || f > (k - 1) / 2 : f > k / 2)
                return 1'b0;
            end
      end
    return 1'b1;
  endfunction

  if (!leaves_in_range()) begin : leaf_check
    $error("band_xform_stream: the beat table enables a leaf beyond the fold indices of its sub-band");
  end

  for (genvar f = 0; f < 8; f++) begin : stage
    xfs_lutram #(.WIDTH($bits(cplx17_t))) store_s (
      .clk, .write(stage_write_s[f]), .write_address(stage_address), .write_data(stage_data_s[f]),
      .read_address(engine_address), .read_data(read_s[f])
    );

    xfs_lutram #(.WIDTH($bits(cplx17_t))) store_d (
      .clk, .write(stage_write_d[f]), .write_address(stage_address), .write_data(stage_data_d[f]),
      .read_address(engine_address), .read_data(read_d[f])
    );

    assign engine_fold.s[f] = engine_middle[f] ? read_d[0] : read_s[f];
    assign engine_fold.d[f] = read_d[f];
  end

  // Engine sequencer. It runs two cycles ahead of the engine's first beat. Its outputs are
  // registered once near it and once more near the engine, which takes the start a cycle
  // before its first beat.

  // the sequencer's own copy of the list, with only the fields it needs
  typedef struct packed {
    logic [2:0] subband;
    logic [4:0] width;
  } run_entry_t;

  run_entry_t run_head, run_member;
  logic [2:0] run_fetch;
  logic [3:0] run_left;
  logic [3:0] run_block;
  logic [1:0] run_version, run_version_next, run_version_early;
  logic [3:0] run_count_next;
  logic [2:0] run_position;
  logic run_active;
  logic [4:0] run_wait;
  logic issue_start;
  logic [4:0] issue_k;
  logic [3:0] issue_context, issue_block, issue_address;
  logic [4:0] run_address;
  logic engine_start;
  logic [4:0] engine_k;
  logic [4:0] fold_k [FOLD_READ];
  logic [3:0] engine_context, engine_block, engine_address_early;
  logic [3:0] fold_address [FOLD_READ];
  set_t engine_set;
  logic [7:1][1:0] engine_sixteen;
  logic engine_ending;

  // version, count and list address a cycle ahead, as for the loader
  always_ff @(posedge clk) begin
    run_version_early <= block_version[block_delay[RUN - 2][1:0]];
    run_version_next <= run_version_early;
    run_count_next <= list_count[run_version_early];
    run_address <= start_delay[RUN - 1] ? {run_version_early, 3'd0}
                   : {start_delay[RUN] ? run_version_next : run_version,
                      start_delay[RUN] ? 3'd1 : run_active && run_wait == 5'd0 ? run_fetch + 3'd1 : run_fetch};
  end

  // beats less one by size, a table so that no carry chain follows the lookup
  typedef logic [31:0][4:0] wait_table_t;

  function automatic wait_table_t wait_table();
    for (int k = 0; k < 32; k++)
      wait_table[k] = k <= 16 ? 5'(BEATS[k] - 1) : 5'd0;
  endfunction

  localparam wait_table_t BEAT_WAIT = wait_table();

  xfs_lutram #(.WIDTH($bits(run_entry_t)), .DEPTH(32)) run_list (
    .clk, .write(list_write), .write_address(list_address),
    .write_data({list_entry.subband, list_entry.width}),
    .read_address(run_address), .read_data(run_member)
  );

  always_ff @(posedge clk) begin
    issue_start <= 1'b0;
    if (start_delay[RUN]) begin
      run_head <= run_member;
      run_fetch <= 3'd1;
      run_left <= run_count_next;
      run_block <= block_delay[RUN];
      run_version <= run_version_next;
      run_position <= '0;
      run_wait <= '0;
      run_active <= run_count_next != 4'd0 && run_member.width >= 5'd3;
    end else if (run_active) begin
      if (run_wait == 5'd0) begin
        issue_address <= {run_block[0], run_position};
        issue_start <= 1'b1;
        issue_k <= run_head.width;
        issue_context <= {band, run_head.subband};
        issue_block <= run_block;
        run_wait <= BEAT_WAIT[run_head.width];
        run_head <= run_member;
        run_fetch <= run_fetch + 3'd1;
        run_position <= run_position + 3'd1;
        run_left <= run_left - 4'd1;
        run_active <= run_left != 4'd1 && run_member.width >= 5'd3;
      end else
        run_wait <= run_wait - 5'd1;
    end
    if (rst) begin
      run_active <= 1'b0;
      issue_start <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    engine_start <= issue_start;
    if (rst)
      engine_start <= 1'b0;
    engine_k <= issue_k;
    engine_context <= issue_context;
    engine_block <= issue_block;
    engine_address_early <= issue_address;
    fold_address[0] <= engine_address_early;
    fold_k[0] <= engine_k;
    for (int i = 1; i < FOLD_READ; i++) begin
      fold_address[i] <= fold_address[i - 1];
      fold_k[i] <= fold_k[i - 1];
    end
    engine_address <= fold_address[FOLD_READ - 1];
    engine_middle <= MASK_MIDDLE[fold_k[FOLD_READ - 1]];
  end

  // the leaves read the staging store from FOLD_READ cycles after the first beat
  xfs_engine engine (
    .clk, .rst, .start(engine_start), .k(engine_k), .context_id(engine_context),
    .block(engine_block), .fold(engine_fold), .set(engine_set), .sixteen(engine_sixteen),
    .ending(engine_ending)
  );

  // Earliest delivery. The reassembly overwrites a history block 16 blocks after it, so no value
  // of block m may leave before 16m + T_V_EARLIEST, whatever T_C. A lane takes a set in cycle x
  // and the set's first value leaves in x + 2, so a set of block m is due from the take cycle
  // 16m + HOLD. The queue learns it in two ways: a set is marked due as it enters, when its block
  // already is, and due_step tells the lanes that from the next cycle on every set they hold is
  // due, because block m becomes due at 16m + HOLD and no set of block m + 1 can have entered by
  // then. With T_C of 7 or more every set is due as it enters, and the hold never acts.
  localparam int HOLD = T_V_EARLIEST - 2;

  // earliest entry of a set of block m into the queue, counted from 16m at T_C = 0: S, the first
  // beat DELAY + 1 later, the set ENGINE_LATENCY after it, and the set register
  localparam int ACCEPT = 1 + DELAY + 1 + ENGINE_LATENCY + 1;

  if (ACCEPT <= HOLD - CYCLES_PER_BLOCK || HOLD < 3 + CYCLES_PER_BLOCK) begin : hold_check
    $error("band_xform_stream: a set of the next block can enter before a due step");
  end

  // due_block is the newest block whose sets are due at the take two cycles after the cycle it
  // is read, floor((x + 2 - HOLD) / 16), worked out from the grid of the cycle before
  localparam int HOLD_BLOCKS = (HOLD - 3) / CYCLES_PER_BLOCK + 1;
  localparam int HOLD_CYCLE = (HOLD - 3) % CYCLES_PER_BLOCK;

  logic [3:0] due_block;
  logic due_step;

  always_ff @(posedge clk) begin
    due_block <= {grid.frame[2:0], grid.cycle[4]} - 4'(HOLD_BLOCKS) + 4'(grid.cycle[3:0] >= 4'(HOLD_CYCLE));
    due_step <= grid.cycle[3:0] == 4'((HOLD - 2) % CYCLES_PER_BLOCK);
  end

  // A set meets this check between one block ahead of due_block and a few blocks behind it, so
  // an age of 8 or more reads as a block still to come.
  function automatic logic block_due(logic [3:0] newest, logic [3:0] block);
    logic [3:0] age;
    age = newest - block;
    return !age[3];
  endfunction

  // sets of one and two channels wait for a cycle without an engine set

  typedef struct packed {
    logic wide;
    logic [3:0] context_id;
    logic [3:0] block;
    cplx17_t sum;
    cplx17_t difference;
  } small_t;

  logic [4:0] small_write, small_read;
  logic small_push, small_arriving, small_take, small_load, small_waiting;
  small_t small_queue_head, small_head;
  logic small_ready, small_due, small_blocked, engine_busy;
  set_t out_set;

  // Counters of four bits and a wrap bit, which take no carry chain
  function automatic logic [4:0] pointer_increment(logic [4:0] value);
    return {value[4] ^ (&value[3:0]), value[3:0] + 4'd1};
  endfunction

  // Like the staging store, the queue is written from the fold's chains in the cycle the
  // values arrive. It counts an entry only from the next cycle on, which keeps these sets on
  // the cycles for which the delivery schedule was measured. The push is decided from the tag
  // a cycle before, so the write pointer loads from a flip-flop.
  always_ff @(posedge clk)
    if (rst)
      small_arriving <= 1'b0;
    else
      small_arriving <= tag[LOAD_LATENCY - 1].valid && tag[LOAD_LATENCY - 1].k <= 5'd2;

  assign small_push = small_arriving;

  xfs_lutram #(.WIDTH($bits(small_t))) small_queue (
    .clk, .write(small_push), .write_address(small_write[3:0]),
    .write_data({arrived.k == 5'd2, band, arrived.subband, arrived.block, pair_sum[0], pair_difference[0]}),
    .read_address(small_read[3:0]), .read_data(small_queue_head)
  );

  // The output lanes are first in, first out, so a set of one or two channels waits until
  // the engine has sent the last set of the block before its own. Otherwise it would queue
  // ahead of that block's values and delay them past T_V. The head of the queue waits in a
  // register, so that the choice of set starts from flip-flops.
  //
  // Every flag of the take and load is decided a cycle ahead from the state before it: due
  // for the head as it will be, waiting for the pointers as they will be, and busy from the
  // engine's last stage but one. The load then is one LUT of four flip-flops next to the
  // head register, and nothing reaches it from the engine or the pointers' comparison.
  logic [3:0] release_block, release_block_next;
  logic released, released_next, ready_next, loaded_due, kept_due;

  function automatic logic age_due(logic [3:0] release_at, logic [3:0] block);
    logic [3:0] age;
    age = release_at - block;
    return !age[3];
  endfunction

  always_comb begin
    released_next = released || start_delay[RELEASE];
    release_block_next = start_delay[RELEASE] ? block_delay[RELEASE] : release_block;
    loaded_due = age_due(release_block_next, small_queue_head.block);
    kept_due = age_due(release_block_next, small_head.block);
    ready_next = small_load || small_ready && !small_take;
  end

  always_ff @(posedge clk) begin
    if (start_delay[RELEASE]) begin
      released <= 1'b1;
      release_block <= block_delay[RELEASE];
    end
    if (rst)
      released <= 1'b0;
  end

  // Two registered copies of the engine's set valid, one for the queue and one for the choice
  // of set. In the cycle after a reset the choice may take the engine's set, which is then not
  // valid, while no small set can be due.
  copy_reg blocked_copy (.clk, .d(engine_ending), .q(small_blocked));
  copy_reg busy_copy (.clk, .d(engine_ending), .q(engine_busy));

  assign small_take = !small_blocked && small_due;
  assign small_load = (!small_ready || small_take) && small_waiting;

  always_ff @(posedge clk) begin
    if (small_load)
      small_head <= small_queue_head;
    small_due <= ready_next && released_next && (small_load ? loaded_due : kept_due);
    if (rst) begin
      small_due <= 1'b0;
      small_write <= '0;
      small_read <= '0;
      small_ready <= 1'b0;
      small_waiting <= 1'b0;
    end else begin
      if (small_arriving)
        small_write <= pointer_increment(small_write);
      if (small_load)
        small_read <= pointer_increment(small_read);
      small_waiting <= small_write != (small_load ? pointer_increment(small_read) : small_read);
      small_ready <= ready_next;
    end
  end

  // run-time checks, which the yosys-written netlist of the four-state run cannot hold
`ifdef VERILATOR
  always_ff @(posedge clk)
    if (!rst && small_push && small_write - small_read == 5'd16)
      $error("band_xform_stream: queue of one- and two-channel sets overflows");

  // the schedule and the list slots rely on blocks at least 16 cycles apart
  int block_gap;

  always_ff @(posedge clk)
    if (rst || !have_block)
      block_gap <= 16;
    else if (first_beat) begin
      if (block_gap < 15)
        $error("band_xform_stream: a block starts %0d cycles after the one before", block_gap + 1);
      block_gap <= 0;
    end else if (block_gap < 16)
      block_gap <= block_gap + 1;

  // Every list entry that the loader or the sequencer uses must hold the value that the last
  // complete compile of its block's version wrote there before the block began to read. A
  // compile that stops on a new pending plan rewrites a slot only with its own values, which
  // this allows.
  entry_t list_shadow [32], compile_content [8], slot_content [4][8], load_content [8], run_content [8];
  logic slot_complete [4];
  logic load_uses, run_uses;

  initial
    for (int v = 0; v < 4; v++)
      slot_complete[v] = 1'b0;

  assign load_uses = load_start ? load_count_next != 4'd0
                   : load_pending ? load_left > 4'd1 : advance && load_left > 4'd2;
  assign run_uses = start_delay[RUN] ? run_count_next != 4'd0
                  : run_active && run_wait == 5'd0 && run_left > 4'd1;

  always_ff @(posedge clk) begin
    entry_t load_expected, run_expected;
    logic load_ready, run_ready;
    load_expected = load_start ? slot_content[load_version_next][load_address[2:0]] : load_content[load_address[2:0]];
    run_expected = start_delay[RUN] ? slot_content[run_version_next][run_address[2:0]] : run_content[run_address[2:0]];
    load_ready = !load_start || slot_complete[load_version_next];
    run_ready = !start_delay[RUN] || slot_complete[run_version_next];
    if (load_start)
      load_content <= slot_content[load_version_next];
    if (start_delay[RUN])
      run_content <= slot_content[run_version_next];
    if (list_write) begin
      list_shadow[list_address] <= list_entry;
      compile_content[list_address[2:0]] <= list_entry;
    end
    if (count_write) begin
      for (int i = 0; i < 8; i++)
        slot_content[count_version][i] <= list_write && list_address[2:0] == 3'(i) ? list_entry : compile_content[i];
      slot_complete[count_version] <= 1'b1;
    end
    if (!rst && load_uses && (!load_ready || list_shadow[load_address] != load_expected))
      $error("band_xform_stream: the loader of block %0d reads list entry %0d of version %0d, which its compile did not leave",
             load_start ? block_delay[T_READY - 2] : load_block, load_address[2:0], load_address[4:3]);
    if (!rst && run_uses && (!run_ready || list_shadow[run_address][$bits(entry_t)-1 -: 8] != run_expected[$bits(entry_t)-1 -: 8]))
      $error("band_xform_stream: the sequencer of block %0d reads list entry %0d of version %0d, which its compile did not leave",
             start_delay[RUN] ? block_delay[RUN] : run_block, run_address[2:0], run_address[4:3]);
  end

  // Every staging store slot that the leaves read must have been written by the loader of the
  // engine's own block, and not yet by the block after next.
  localparam int FOLD_FIRST = FOLD_READ + 1;

  logic [3:0] stage_writer [16];
  logic [FOLD_FIRST:1] fold_start;
  logic [4:0] fold_size [1:FOLD_FIRST];
  logic [3:0] fold_block [1:FOLD_FIRST];
  logic [3:0] fold_reader;
  int fold_left;

  always_ff @(posedge clk) begin
    fold_start <= {fold_start[FOLD_FIRST-1:1], engine_start};
    fold_size[1] <= engine_k;
    fold_block[1] <= engine_block;
    for (int i = 2; i <= FOLD_FIRST; i++) begin
      fold_size[i] <= fold_size[i - 1];
      fold_block[i] <= fold_block[i - 1];
    end
    if (fold_start[FOLD_FIRST]) begin
      fold_reader <= fold_block[FOLD_FIRST];
      fold_left <= BEATS[fold_size[FOLD_FIRST]] - 1;
    end else if (fold_left != 0)
      fold_left <= fold_left - 1;
    if (fold_valid && (write_s != '0 || write_d != '0))
      stage_writer[stage_address] <= arrived.block;
    if (!rst && (fold_start[FOLD_FIRST] || fold_left != 0)
        && stage_writer[engine_address] != (fold_start[FOLD_FIRST] ? fold_block[FOLD_FIRST] : fold_reader))
      $error("band_xform_stream: the engine of block %0d reads staging slot %0d of block %0d",
             fold_start[FOLD_FIRST] ? fold_block[FOLD_FIRST] : fold_reader, engine_address[2:0],
             stage_writer[engine_address]);
    if (rst) begin
      fold_start <= '0;
      fold_left <= 0;
    end
  end
`endif

  // only the fields a one- or two-channel set uses are chosen, the rest follow the engine
  always_comb begin
    out_set = engine_set;
    if (!engine_busy) begin
      out_set.valid = small_due;
      out_set.k = small_head.wide ? 5'd2 : 5'd1;
      out_set.context_id = small_head.context_id;
      out_set.block = small_head.block;
      out_set.u[0] = '{re: SET_BITS'(small_head.sum.re), im: SET_BITS'(small_head.sum.im)};
      out_set.u[1] = '{re: SET_BITS'(small_head.difference.re), im: SET_BITS'(small_head.difference.im)};
      out_set.v[0] = '0;
      out_set.v[1] = '0;
    end
  end

  // Registered, because the output queue takes a set in the cycle it arrives. The engine's
  // copies of k[4] for the queue's adders are registered apart, from flip-flop to flip-flop, so
  // that each copy can be placed at its own adder. The lanes that take the set are decided here
  // too, a cycle ahead of the queue's accept, which then needs no decoding of the size. An
  // engine set goes to both lanes and a one-channel set only to the lane of its block's parity.
  set_t out_set_q;
  logic [7:1][1:0] sixteen;
  logic [1:0] lanes;
  logic due;

  always_ff @(posedge clk) begin
    out_set_q <= out_set;
    sixteen <= engine_sixteen;
    lanes <= engine_busy || small_head.wide ? 2'b11 : {small_head.block[0], !small_head.block[0]};
    due <= block_due(due_block, engine_busy ? engine_set.block : small_head.block);
    if (rst)
      out_set_q.valid <= 1'b0;
  end

  xfs_output output_queue (.clk, .rst, .set(out_set_q), .sixteen, .lanes, .due, .due_step, .xf);

endmodule
