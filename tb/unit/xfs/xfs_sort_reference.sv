// The per-block sort of the transform unit before the plan compiler, kept as the compiler's reference
module xfs_sort_reference import das_pkg::*, xfs_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  subband_cfg_t cfg [N_SUBBANDS],
  output logic list_write,
  output logic [2:0] list_address,
  output entry_t list_entry,
  output logic count_write,
  output logic [3:0] count_value,
  output logic [3:0] count_engine
);

  localparam int LIST_WRITE = 5;

  typedef struct packed {
    logic [2:0] subband;
    logic [4:0] width;
    logic [4:0] first;
  } member_t;

  logic [LIST_WRITE:1] start_delay;
  logic [4:0] key [N_SUBBANDS];
  logic [N_SUBBANDS-1:0] ahead [N_SUBBANDS];
  logic [2:0] rank_q [N_SUBBANDS];
  logic [3:0] enabled, engines;
  subband_cfg_t sort_cfg [N_SUBBANDS];
  logic list_select, list_picked;
  logic [2:0] list_member;
  logic [2:0] list_pick_address;
  member_t list_pick;

  always_comb begin
    enabled = '0;
    engines = '0;
    for (int s = 0; s < N_SUBBANDS; s++) begin
      enabled = enabled + 4'(sort_cfg[s].enable);
      engines = engines + 4'(sort_cfg[s].enable && sort_cfg[s].width >= 5'd3);
    end
  end

  function automatic logic [1:0] steps_of(logic [4:0] k);
    if (k <= 5'd2)
      return 2'd0;
    if (k == 5'd16)
      return 2'd3;
    return 2'(((int'(k) - 1) / 2) / 2);
  endfunction

  function automatic entry_t entry_of(member_t m);
    return '{subband: m.subband, width: m.width, first: m.first, steps: steps_of(m.width),
             half: 3'((m.width - 5'd1) >> 1), top: m.first + m.width,
             middle: m.first + (m.width >> 1)};
  endfunction

  always_ff @(posedge clk) begin
    start_delay <= {start_delay[LIST_WRITE-1:1], start};
    if (start) begin
      sort_cfg <= cfg;
      for (int s = 0; s < N_SUBBANDS; s++)
        key[s] <= !cfg[s].enable ? 5'd0 : cfg[s].width >= 5'd3 ? cfg[s].width + 5'd15 : cfg[s].width;
    end
    for (int s = 0; s < N_SUBBANDS; s++)
      for (int t = 0; t < N_SUBBANDS; t++)
        ahead[s][t] <= key[t] > key[s] || (key[t] == key[s] && t < s);
    for (int s = 0; s < N_SUBBANDS; s++)
      rank_q[s] <= 3'($countones(ahead[s]));
    count_write <= start_delay[1];
    count_value <= enabled;
    count_engine <= engines;

    list_member <= start_delay[LIST_WRITE - 3] ? 3'd0 : list_member + 3'd1;
    if (rst)
      list_select <= 1'b0;
    else if (start_delay[LIST_WRITE - 3])
      list_select <= 1'b1;
    else if (list_member == 3'd7)
      list_select <= 1'b0;
    list_picked <= list_select;
    list_pick_address <= rank_q[list_member];
    list_pick <= '{subband: list_member, width: sort_cfg[list_member].width, first: sort_cfg[list_member].first};

    list_write <= list_picked;
    list_address <= list_pick_address;
    list_entry <= entry_of(list_pick);
    if (rst) begin
      start_delay <= '0;
      list_picked <= 1'b0;
      list_write <= 1'b0;
      count_write <= 1'b0;
    end
  end

endmodule
