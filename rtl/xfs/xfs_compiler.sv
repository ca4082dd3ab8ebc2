// Plan compiler of one band. It writes the sub-band list of a plan once per plan version, into
// the list slot of that version, so that no block sorts its sub-bands. Sub-bands of three or
// more channels come first, widest first, then those of two and one channel, equal widths by
// sub-band number, and disabled sub-bands behind every enabled one. The compiler takes the
// pending plan of the plan stage, which is the plan in use while no switch is armed, one
// sub-band per cycle: eight cycles take the keys, eight more rank each sub-band against all
// keys and write its entry.
module xfs_compiler import das_pkg::*, xfs_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic band,
  input  logic [1:0] in_use,          // version of the plan in use
  input  plan_t pending,
  input  logic [1:0] taken,           // version of the latest block
  input  logic taken_valid,
  output logic list_write,
  output logic [4:0] list_address,
  output entry_t list_entry,
  output logic count_write,
  output logic [1:0] count_version,
  output logic [3:0] count_value,
  output logic [3:0] count_engine     // sub-bands of three or more channels
);

  typedef struct packed {
    logic valid;
    logic rank_step;
    logic [2:0] index;
  } tag_t;

  function automatic logic [4:0] key_of(subband_cfg_t s);
    if (!s.enable)
      return 5'd0;
    return s.width >= 5'd3 ? s.width + 5'd15 : s.width;
  endfunction

  function automatic logic [1:0] steps_of(logic [4:0] k);
    if (k <= 5'd2)
      return 2'd0;
    if (k == 5'd16)
      return 2'd3;
    return 2'(((int'(k) - 1) / 2) / 2);
  endfunction

  function automatic entry_t entry_of(logic [2:0] subband, subband_cfg_t s);
    return '{subband: subband, width: s.width, first: s.first, steps: steps_of(s.width),
             half: 3'((s.width - 5'd1) >> 1), top: s.first + s.width, middle: s.first + (s.width >> 1)};
  endfunction

  // versions held, the latest compile in a and the one before in b
  logic [1:0] held_a, held_b;
  logic held_a_valid, held_b_valid;

  function automatic logic held(logic [1:0] v);
    return held_a_valid && held_a == v || held_b_valid && held_b == v;
  endfunction

  // A pending plan of a new version goes into a slot that the latest block does not read. The
  // versions step by one per switch, so that slot was last read three switches ago. The plan in
  // use is compiled into its own slot only when it is not held, which is after a reset, and
  // then every entry is written once with its value.
  logic start;

  assign start = !held(pending.version)
                 && (pending.version == in_use || !(taken_valid && pending.version == taken));

  // sequence

  // A compile stops when the pending plan changes version, and only the sub-bands read before
  // the change are written. Those are the plan's own values, so a slot that held the plan
  // before keeps it. The version is held only when the count is written.
  logic running, current, busy;
  logic [1:0] target;
  logic [3:0] step;
  subband_cfg_t chosen;
  tag_t tag [1:3];

  assign current = running && pending.version == target;
  assign chosen = pending.subband[{band, step[2:0]}];
  assign busy = running || tag[1].valid || tag[2].valid || tag[3].valid || list_write;

  always_ff @(posedge clk) begin
    if (!busy && start) begin
      running <= 1'b1;
      target <= pending.version;
      step <= '0;
    end else if (running) begin
      step <= step + 4'd1;
      if (step == 4'd15 || !current)
        running <= 1'b0;
    end

    if (count_write) begin
      held_a <= target;
      held_a_valid <= 1'b1;
      held_b <= held_a;
      held_b_valid <= held_a_valid;
    end
    if (rst) begin
      running <= 1'b0;
      held_a_valid <= 1'b0;
      held_b_valid <= 1'b0;
    end
  end

  // keys, then one rank per cycle against all eight keys

  subband_cfg_t member;
  logic [4:0] key [N_SUBBANDS];
  logic [4:0] own_key;
  logic [N_SUBBANDS-1:0] ahead;
  logic [2:0] rank;
  logic [3:0] enabled, engines;
  entry_t entry [2:3];

  always_ff @(posedge clk) begin
    tag[1] <= '{valid: current, rank_step: step[3], index: step[2:0]};
    member <= chosen;

    tag[2] <= tag[1];
    if (tag[1].valid && !tag[1].rank_step) begin
      key[tag[1].index] <= key_of(member);
      enabled <= (tag[1].index == 3'd0 ? 4'd0 : enabled) + 4'(member.enable);
      engines <= (tag[1].index == 3'd0 ? 4'd0 : engines) + 4'(member.enable && member.width >= 5'd3);
    end
    own_key <= key_of(member);
    entry[2] <= entry_of(tag[1].index, member);

    tag[3] <= tag[2];
    for (int t = 0; t < N_SUBBANDS; t++)
      ahead[t] <= key[t] > own_key || (key[t] == own_key && 3'(t) < tag[2].index);
    entry[3] <= entry[2];

    rank <= 3'($countones(ahead));
    list_entry <= entry[3];
    list_write <= tag[3].valid && tag[3].rank_step;
    count_write <= tag[3].valid && tag[3].rank_step && tag[3].index == 3'd7;
    if (rst) begin
      tag[1].valid <= 1'b0;
      tag[2].valid <= 1'b0;
      tag[3].valid <= 1'b0;
      list_write <= 1'b0;
      count_write <= 1'b0;
    end
  end

  assign list_address = {target, rank};
  assign count_version = target;
  assign count_value = enabled;
  assign count_engine = engines;

endmodule
