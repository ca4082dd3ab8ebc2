// Channel history, edge filters and sub-band transform of one band. Every channel is
// conditioned as it arrives, and T_READY cycles after a block starts the loader folds its
// sub-bands, widest first, into a second input register of the engine while the engine runs
// the sub-band before. The engine start of sub-band i is fixed at ENGINE_OFFSET plus the beats
// of the sub-bands before it, so the unit has one schedule per block and never stalls.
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

  // the sequencer takes a block's first entry two cycles before it issues it
  localparam int RUN = ISSUE_OFFSET - 2;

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
  logic [3:0] count_value, count_engine;
  logic [3:0] list_count [4], list_engine [4];
  logic [1:0] block_version [4];

  xfs_compiler compiler (
    .clk, .rst, .band, .in_use(plan.version), .pending, .taken(version), .taken_valid(have_plan),
    .list_write, .list_address, .list_entry, .count_write, .count_version, .count_value, .count_engine
  );

  always_ff @(posedge clk) begin
    if (count_write) begin
      list_count[count_version] <= count_value;
      list_engine[count_version] <= count_engine;
    end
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
  // odd. A step picked in cycle d addresses the interior store in d + 1 and the edge store a
  // cycle later, both reads meet in the pair registers, and the fold writes the engine's second
  // input register at the end of d + LOAD_LATENCY + 1. The engine takes that register into its
  // own input register as a sub-band starts, at the end of q + LOAD_LATENCY + 1 for a sub-band
  // that the sequencer issues in cycle q. A step picked in cycle q therefore writes the register
  // after the sub-band before has left it, and every step of a sub-band must be picked before
  // its issue.
  //
  // Step g of a sub-band folds the pairs 2g and 2g + 1, so the sub-band's values sit in groups 0
  // to steps of the register, and a narrower sub-band uses only the lower groups of a wider one.
  // A group is pending from the pick that writes it until its sub-band is issued. Three cursors
  // share the loader, and each cycle the first of them that may pick does:
  //
  // * main: entries 1 on of a block's sub-bands of three or more channels. A sub-band waits for
  //   the issue of the one before, then runs its steps back to back.
  // * head: entry 0 of the newest block, from its top group down, each group as soon as no
  //   sub-band of the block before holds it. It overlaps the last sub-bands of that block.
  // * small: the sub-bands of one and two channels, into the queue of small sets.
  //
  // A check over every pair of plans shows that this order meets every issue with
  // ENGINE_OFFSET as set above, and that no cursor ever has more than one block waiting.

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
    logic [3:0] block;
  } load_tag_t;

  // one loader step: the two pairs and their four read channels
  typedef struct packed {
    pair_t [1:0] pair;
    logic [3:0][4:0] channel;
  } step_t;

  // Pair indices of a step. For k up to 15 pair n folds x[n] and x[k-n], and pair 0 is
  // x[0] alone or with x[k/2]. For k = 16 pair n folds x[n] and x[8+n].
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

  // groups 0 to steps
  function automatic logic [3:0] groups_to(logic [1:0] steps);
    return 4'((5'd2 << steps) - 5'd1);
  endfunction

  logic load_start;
  logic [3:0] load_block;
  logic [1:0] load_version_early, load_version_next;
  logic [3:0] load_count_next, load_engine_next;
  logic [3:0] pending_groups, released_groups;
  logic issue_start, issue_more;
  logic pick_main, pick_head, pick_small;

  assign load_start = start_delay[FIRST_PICK - 1];
  assign load_block = block_delay[FIRST_PICK - 1];

  // the block's version and counts are looked up two cycles ahead of the loader's start
  always_ff @(posedge clk) begin
    load_version_early <= block_version[block_delay[FIRST_PICK - 3][1:0]];
    load_version_next <= load_version_early;
    load_count_next <= list_count[load_version_early];
    load_engine_next <= list_engine[load_version_early];
  end

  // released_groups are the groups of the sub-band whose issue is registered in this cycle
  // head cursor, loaded from its own copy of each version's entry 0

  entry_t first_member, head_entry;
  logic [1:0] head_step;
  logic [3:0] head_group;             // one-hot copy of head_step
  logic head_active;
  logic [3:0] head_block;
  logic head_ready;

  xfs_lutram #(.WIDTH($bits(entry_t)), .DEPTH(4)) first_list (
    .clk, .write(list_write && list_address[2:0] == 3'd0), .write_address(list_address[4:3]),
    .write_data(list_entry), .read_address(load_version_next), .read_data(first_member)
  );

  always_ff @(posedge clk) begin
    if (load_start) begin
      head_entry <= first_member;
      head_step <= first_member.steps;
      head_group <= 4'd1 << first_member.steps;
      head_block <= load_block;
      head_active <= load_engine_next != 4'd0;
    end else if (pick_head) begin
      head_step <= head_step - 2'd1;
      head_group <= head_group >> 1;
      if (head_step == 2'd0)
        head_active <= 1'b0;
    end
    if (rst)
      head_active <= 1'b0;
  end

  // Main cursor. Its list address always points at the entry it takes next, so a sub-band is
  // taken from the list output in the cycle the one before finishes. A block waits in one
  // register until the cursor has taken the last entry of the block before. The sequencer's
  // issue of a sub-band that is not its block's last starts main's next sub-band in the same
  // cycle, because main's order is the sequencer's one entry later, and main then runs its
  // steps back to back.

  entry_t main_member, main_entry;
  logic [4:0] main_address;
  logic main_fetched, main_active, main_running, main_take;
  logic [1:0] main_step;
  logic [3:0] main_block, fetch_block;
  logic [2:0] fetch_last;
  logic wait_valid;
  logic [1:0] wait_version;
  logic [3:0] wait_block;
  logic [2:0] wait_last;

  xfs_lutram #(.WIDTH($bits(entry_t)), .DEPTH(32)) load_list (
    .clk, .write(list_write), .write_address(list_address), .write_data(list_entry),
    .read_address(main_address), .read_data(main_member)
  );

  assign main_take = main_fetched && (!main_active || pick_main && main_step == 2'd0);

  always_ff @(posedge clk) begin
    if (main_take) begin
      main_entry <= main_member;
      main_step <= main_member.steps;
      main_block <= fetch_block;
      main_active <= 1'b1;
    end else if (pick_main) begin
      main_step <= main_step - 2'd1;
      if (main_step == 2'd0)
        main_active <= 1'b0;
    end
    main_running <= pick_main && main_step != 2'd0;

    if (main_take && main_address[2:0] != fetch_last)
      main_address[2:0] <= main_address[2:0] + 3'd1;
    else if (main_take || !main_fetched) begin
      main_fetched <= wait_valid;
      if (wait_valid) begin
        main_address <= {wait_version, 3'd1};
        fetch_block <= wait_block;
        fetch_last <= wait_last;
        wait_valid <= 1'b0;
      end
    end

    if (load_start && load_engine_next >= 4'd2) begin
      wait_valid <= 1'b1;
      wait_version <= load_version_next;
      wait_block <= load_block;
      wait_last <= 3'(load_engine_next - 4'd1);
    end
    if (rst) begin
      main_active <= 1'b0;
      main_running <= 1'b0;
      main_fetched <= 1'b0;
      wait_valid <= 1'b0;
    end
  end

  // Small cursor. It walks the entries of one- and two-channel sub-bands, which follow the
  // others in the list, and keeps one block waiting in the same way.

  typedef struct packed {
    logic [2:0] subband;
    logic wide;
  } small_entry_t;

  small_entry_t small_member;
  logic [4:0] small_address;
  logic small_active;
  logic [3:0] small_block, small_wait_block;
  logic [2:0] small_last, small_wait_first, small_wait_last;
  logic small_wait_valid;
  logic [1:0] small_wait_version;

  xfs_lutram #(.WIDTH($bits(small_entry_t)), .DEPTH(32)) small_list (
    .clk, .write(list_write), .write_address(list_address),
    .write_data({list_entry.subband, list_entry.width == 5'd2}),
    .read_address(small_address), .read_data(small_member)
  );

  always_ff @(posedge clk) begin
    if (pick_small && small_address[2:0] != small_last)
      small_address[2:0] <= small_address[2:0] + 3'd1;
    else if (pick_small || !small_active) begin
      small_active <= small_wait_valid;
      if (small_wait_valid) begin
        small_address <= {small_wait_version, small_wait_first};
        small_block <= small_wait_block;
        small_last <= small_wait_last;
        small_wait_valid <= 1'b0;
      end
    end

    if (load_start && load_count_next != load_engine_next) begin
      small_wait_valid <= 1'b1;
      small_wait_version <= load_version_next;
      small_wait_block <= load_block;
      small_wait_first <= 3'(load_engine_next);
      small_wait_last <= 3'(load_count_next - 4'd1);
    end
    if (rst) begin
      small_active <= 1'b0;
      small_wait_valid <= 1'b0;
    end
  end

  // choice of cursor

  // A head group is free once the sub-band of the block before that used it last is issued.
  // Main's sub-bands use only groups that the issue which starts them frees.
  assign pick_main = main_running || issue_start && issue_more;
  assign head_ready = head_active && (pending_groups & ~released_groups & head_group) == 4'd0;
  assign pick_head = head_ready && !pick_main;
  assign pick_small = small_active && !pick_main && !head_ready;

  always_ff @(posedge clk)
    if (rst)
      pending_groups <= '0;
    else
      pending_groups <= pending_groups & ~released_groups | (pick_main ? 4'd1 << main_step : 4'd0)
                        | (pick_head ? head_group : 4'd0);

  // the picked step, registered from the cursors' registers and the small list's output
  step_t main_step_info, head_step_info;
  load_tag_t tag [LOAD_LATENCY:0];
  logic [4:0] channel_q [4];
  logic [1:0] read_block_q;

  assign main_step_info = step_of(main_entry, main_step);
  assign head_step_info = step_of(head_entry, head_step);

  always_ff @(posedge clk) begin
    tag[0].valid <= pick_main || pick_head || pick_small;
    if (pick_main) begin
      for (int i = 0; i < 4; i++)
        channel_q[i] <= main_step_info.channel[i];
      tag[0].pair <= main_step_info.pair;
      tag[0].k <= main_entry.width;
      tag[0].subband <= main_entry.subband;
      tag[0].block <= main_block;
    end else if (pick_head) begin
      for (int i = 0; i < 4; i++)
        channel_q[i] <= head_step_info.channel[i];
      tag[0].pair <= head_step_info.pair;
      tag[0].k <= head_entry.width;
      tag[0].subband <= head_entry.subband;
      tag[0].block <= head_block;
    end else begin
      tag[0].pair[0] <= '{mode: small_member.wide ? PAIR : SINGLE, index: 3'd0, first_edge: 1'b1,
                          second_edge: small_member.wide};
      tag[0].pair[1] <= '{mode: NONE, index: 3'd1, first_edge: 1'b0, second_edge: 1'b0};
      tag[0].k <= small_member.wide ? 5'd2 : 5'd1;
      tag[0].subband <= small_member.subband;
      tag[0].block <= small_block;
    end
    read_block_q <= pick_main ? main_block[1:0] : head_block[1:0];
    edge_block <= pick_main ? main_block[1:0] : pick_head ? head_block[1:0] : small_block[1:0];
    edge_subband <= pick_main ? main_entry.subband : pick_head ? head_entry.subband : small_member.subband;
    if (rst)
      tag[0].valid <= 1'b0;
  end

  always_comb
    for (int i = 0; i < 4; i++) begin
      read_block[i] = read_block_q;
      read_channel[i] = channel_q[i];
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

  // The fold writes the engine's second input register by position in the cycle its values
  // arrive. S[k/2] of an even k is written into D[0], and the engine's own input register takes
  // it as S[k/2] as a sub-band starts. Positions beyond a sub-band's own fold indices still hold
  // an older sub-band, and the leaves that would read them are never enabled (checked below).

  fold_t next_fold, engine_fold;
  cplx17_t crossed_difference [2];

  always_comb
    for (int p = 0; p < 2; p++)
      crossed_difference[p] = fold_cross[p] ? '{re: pair_difference[p].im, im: pair_difference[p].re}
                                            : pair_difference[p];

  always_ff @(posedge clk)
    for (int f = 0; f < 8; f++) begin
      if (fold_valid && write_s[f])
        next_fold.s[f] <= pair_sum[f % 2];
      if (fold_valid && write_d[f])
        next_fold.d[f] <= f < 4 ? pair_difference[f % 2] : crossed_difference[f % 2];
    end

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

  // Engine sequencer. It runs three cycles ahead of the engine's first beat and issues as many
  // entries as the version has sub-bands of three or more channels. The register of its issue
  // frees the groups of the issued sub-band for the loader in that cycle. Its outputs are
  // registered twice more on the way to the engine, which takes the start a cycle before its
  // first beat.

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
  logic [3:0] run_engine_next;
  logic run_active;
  logic [4:0] run_wait;
  logic relay_start;
  logic [4:0] issue_k, relay_k;
  logic [3:0] issue_context, issue_block, relay_context, relay_block;
  logic [4:0] run_address;
  logic engine_start;
  logic [4:0] engine_k;
  logic [3:0] engine_context, engine_block;
  set_t engine_set;
  logic [7:1][1:0] engine_sixteen;
  logic engine_ending;

  // version, count and list address a cycle ahead, as for the loader
  always_ff @(posedge clk) begin
    run_version_early <= block_version[block_delay[RUN - 2][1:0]];
    run_version_next <= run_version_early;
    run_engine_next <= list_engine[run_version_early];
    run_address <= start_delay[RUN - 1] ? {run_version_early, 3'd0}
                   : {start_delay[RUN] ? run_version_next : run_version,
                      start_delay[RUN] ? 3'd1 : run_active && run_wait == 5'd0 ? run_fetch + 3'd1 : run_fetch};
  end

  // beats less one and loader groups by size, tables so that no carry chain follows the lookup
  typedef logic [31:0][4:0] wait_table_t;
  typedef logic [31:0][3:0] group_table_t;

  function automatic wait_table_t wait_table();
    for (int k = 0; k < 32; k++)
      wait_table[k] = k <= 16 ? 5'(BEATS[k] - 1) : 5'd0;
  endfunction

  function automatic group_table_t group_table();
    for (int k = 0; k < 32; k++)
      group_table[k] = k >= 3 && k <= 16 ? groups_to(2'((k - 1) / 4)) : 4'd0;
  endfunction

  localparam wait_table_t BEAT_WAIT = wait_table();
  localparam group_table_t GROUPS = group_table();

  xfs_lutram #(.WIDTH($bits(run_entry_t)), .DEPTH(32)) run_list (
    .clk, .write(list_write), .write_address(list_address),
    .write_data({list_entry.subband, list_entry.width}),
    .read_address(run_address), .read_data(run_member)
  );

  // The issue register takes a sub-band from the head, and the head the next entry, a cycle
  // before the issue. For a last sub-band with 15 beats before it that is the cycle in which the
  // head takes the next block's first entry, so the start comes second.
  always_ff @(posedge clk) begin
    issue_start <= 1'b0;
    released_groups <= '0;
    if (run_active) begin
      if (run_wait == 5'd0) begin
        issue_start <= 1'b1;
        issue_k <= run_head.width;
        issue_context <= {band, run_head.subband};
        issue_block <= run_block;
        issue_more <= run_left != 4'd1;
        released_groups <= GROUPS[run_head.width];
        run_wait <= BEAT_WAIT[run_head.width];
        run_head <= run_member;
        run_fetch <= run_fetch + 3'd1;
        run_left <= run_left - 4'd1;
        run_active <= run_left != 4'd1;
      end else
        run_wait <= run_wait - 5'd1;
    end
    if (start_delay[RUN]) begin
      run_head <= run_member;
      run_fetch <= 3'd1;
      run_left <= run_engine_next;
      run_block <= block_delay[RUN];
      run_version <= run_version_next;
      run_wait <= '0;
      run_active <= run_engine_next != 4'd0;
    end
    if (rst) begin
      run_active <= 1'b0;
      issue_start <= 1'b0;
      released_groups <= '0;
    end
  end

  always_ff @(posedge clk) begin
    relay_start <= issue_start;
    engine_start <= relay_start;
    if (rst) begin
      relay_start <= 1'b0;
      engine_start <= 1'b0;
    end
    relay_k <= issue_k;
    relay_context <= issue_context;
    relay_block <= issue_block;
    engine_k <= relay_k;
    engine_context <= relay_context;
    engine_block <= relay_block;
  end

  // The engine's input register takes the second one at the end of the cycle after its first
  // beat, so the leaves read the sub-band from FOLD_READ cycles after that beat on, and the
  // loader writes the next sub-band from the same clock edge.
  logic [2:1] take_delay;
  logic [7:0] take_middle [2:1];

  if (FOLD_READ != 2) begin : take_check
    $error("band_xform_stream: the input register is timed for leaves two cycles after a beat");
  end

  always_ff @(posedge clk) begin
    take_delay <= {take_delay[1], engine_start};
    take_middle[1] <= MASK_MIDDLE[engine_k];
    take_middle[2] <= take_middle[1];
    if (take_delay[2])
      for (int f = 0; f < 8; f++) begin
        engine_fold.s[f] <= take_middle[2][f] ? next_fold.d[0] : next_fold.s[f];
        engine_fold.d[f] <= next_fold.d[f];
      end
    if (rst)
      take_delay <= '0;
  end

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

  // Like the engine's second input register, the queue is written from the fold's chains in
  // the cycle the values arrive. It counts an entry only from the next cycle on, which keeps these sets on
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

  // Every list entry that a cursor or the sequencer uses must hold the value that the last
  // complete compile of its block's version wrote there before the block began to read. A
  // compile that stops on a new pending plan rewrites a slot only with its own values, which
  // this allows.
  entry_t compile_content [8], slot_content [4][8], block_content [4][8], run_content [8];
  logic slot_complete [4];
  logic run_uses;

  initial
    for (int v = 0; v < 4; v++)
      slot_complete[v] = 1'b0;

  assign run_uses = start_delay[RUN] ? run_engine_next != 4'd0
                  : run_active && run_wait == 5'd0 && run_left > 4'd1;

  always_ff @(posedge clk) begin
    entry_t run_expected, main_expected, small_expected;
    logic run_ready;
    run_expected = start_delay[RUN] ? slot_content[run_version_next][run_address[2:0]] : run_content[run_address[2:0]];
    run_ready = !start_delay[RUN] || slot_complete[run_version_next];
    main_expected = block_content[fetch_block[1:0]][main_address[2:0]];
    small_expected = block_content[small_block[1:0]][small_address[2:0]];
    if (load_start)
      block_content[load_block[1:0]] <= slot_content[load_version_next];
    if (start_delay[RUN])
      run_content <= slot_content[run_version_next];
    if (list_write)
      compile_content[list_address[2:0]] <= list_entry;
    if (count_write) begin
      for (int i = 0; i < 8; i++)
        slot_content[count_version][i] <= list_write && list_address[2:0] == 3'(i) ? list_entry : compile_content[i];
      slot_complete[count_version] <= 1'b1;
    end
    if (!rst && load_start && load_count_next != 4'd0
        && (!slot_complete[load_version_next] || load_engine_next != 4'd0 && first_member != slot_content[load_version_next][0]))
      $error("band_xform_stream: the loader of block %0d starts on version %0d, which its compile did not leave",
             load_block, load_version_next);
    if (!rst && main_take && main_member != main_expected)
      $error("band_xform_stream: the loader of block %0d reads list entry %0d of version %0d, which its compile did not leave",
             fetch_block, main_address[2:0], main_address[4:3]);
    if (!rst && pick_small && small_member != {small_expected.subband, small_expected.width == 5'd2})
      $error("band_xform_stream: the loader of block %0d reads small entry %0d of version %0d, which its compile did not leave",
             small_block, small_address[2:0], small_address[4:3]);
    if (!rst && run_uses && (!run_ready || run_member != {run_expected.subband, run_expected.width}))
      $error("band_xform_stream: the sequencer of block %0d reads list entry %0d of version %0d, which its compile did not leave",
             start_delay[RUN] ? block_delay[RUN] : run_block, run_address[2:0], run_address[4:3]);
  end

  // The issue that starts main's next sub-band must find it taken and main idle, and a
  // block's head and the blocks waiting for the main and small cursors must be done or taken
  // before the next block starts.
  always_ff @(posedge clk) begin
    if (!rst && start_delay[RUN] && run_active && !(run_wait == 5'd0 && run_left == 4'd1))
      $error("band_xform_stream: the sequencer of block %0d still has sub-bands to issue when block %0d starts",
             run_block, block_delay[RUN]);
    if (!rst && issue_start && issue_more && (main_running || !main_active || main_block != issue_block))
      $error("band_xform_stream: the issue of a sub-band of block %0d finds main %s", issue_block,
             main_running ? "still running" : "without the next sub-band of the block");
    if (!rst && load_start) begin
      if (head_active)
        $error("band_xform_stream: the head of block %0d is still loading when block %0d starts", head_block, load_block);
      if (load_engine_next >= 4'd2 && wait_valid && main_fetched && !(main_take && main_address[2:0] == fetch_last))
        $error("band_xform_stream: block %0d still waits for the main cursor when block %0d starts", wait_block, load_block);
      if (load_count_next != load_engine_next && small_wait_valid && small_active
          && !(pick_small && small_address[2:0] == small_last))
        $error("band_xform_stream: block %0d still waits for the small cursor when block %0d starts",
               small_wait_block, load_block);
    end
  end

  // Every position of the second input register that a sub-band's leaves may read must hold
  // that sub-band when the engine takes it: S[0] to S[(k-1)/2], D[0] for the middle of an even
  // k, and D[1] to D[(k-1)/2], or every position for k = 16.
  typedef logic [7:0] writer_t;       // block and sub-band

  writer_t writer_s [8], writer_d [8];
  writer_t take_id [2:1];
  logic [4:0] take_k [2:1];

  always_ff @(posedge clk) begin
    for (int f = 0; f < 8; f++) begin
      if (fold_valid && write_s[f])
        writer_s[f] <= {arrived.block, 1'b0, arrived.subband};
      if (fold_valid && write_d[f])
        writer_d[f] <= {arrived.block, 1'b0, arrived.subband};
    end
    take_id[1] <= {engine_block, 1'b0, engine_context[2:0]};
    take_k[1] <= engine_k;
    take_id[2] <= take_id[1];
    take_k[2] <= take_k[1];
    if (!rst && take_delay[2])
      for (int f = 0; f < 8; f++) begin
        int k;
        k = int'(take_k[2]);
        if ((k == 16 || f <= (k - 1) / 2) && writer_s[f] != take_id[2]
            || (k == 16 || f == 0 && k % 2 == 0 || f >= 1 && f <= (k - 1) / 2) && writer_d[f] != take_id[2])
          $error("band_xform_stream: the engine takes sub-band %0d of block %0d with position %0d of S %0d/%0d, D %0d/%0d",
                 take_id[2][2:0], take_id[2][7:4], f, writer_s[f][7:4], writer_s[f][2:0], writer_d[f][7:4],
                 writer_d[f][2:0]);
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
