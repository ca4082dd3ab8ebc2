// Output lanes of the transform stream. A finished set is written as one queue entry per
// lane holding the values whose r + m has that lane's parity, and each lane sends one value
// per cycle. Sub-bands of one or two channels have a queue of single values per lane, which
// a lane serves when its set queue is empty.
module xfc_output import das_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic band,
  input  grid_t grid,
  input  logic set_valid,
  input  cplx18_t set_v [16],
  input  logic [4:0] set_k,
  input  logic [2:0] set_subband,
  input  logic [3:0] set_block,
  input  logic [1:0] small_valid,
  input  cplx18_t small_v [2],
  input  logic [2:0] small_subband [2],
  input  logic [3:0] small_index [2],
  input  logic [3:0] small_block [2],
  output xform_stream_t xf
);

  typedef struct packed {
    logic [2:0] subband;
    logic [3:0] block;
    logic [3:0] count;
    logic first_index;
  } entry_t;

  typedef struct packed {
    cplx18_t value;
    logic [2:0] subband;
    logic [3:0] index;
    logic [3:0] block;
  } single_t;

  xform_stream_t next;

  // A value of block m may leave from cycle 16m + 31 on, so the head of a queue waits until
  // its block is two blocks old or one block old in the last cycles of the current block.
  function automatic logic old_enough(logic [3:0] block, grid_t now);
    logic [3:0] age;
    age = {now.frame[2:0], now.cycle[4]} - block;
    return age > 4'd1 || (age == 4'd1 && now.cycle[3:0] >= 4'd14);
  endfunction

  for (genvar l = 0; l < 2; l++) begin : lane

    // sets
    logic [8*36-1:0] set_store [16];
    entry_t entry_store [16];
    logic [4:0] set_head, set_tail;
    logic [2:0] position;
    logic [8*36-1:0] packed_values;
    entry_t entry_in, entry_out;
    logic r0;

    assign r0 = 1'(l) ^ set_block[0];

    always_comb begin
      for (int p = 0; p < 8; p++)
        packed_values[36*p +: 36] = r0 ? set_v[2*p + 1] : set_v[2*p];
      entry_in.subband = set_subband;
      entry_in.block = set_block;
      entry_in.count = 4'((set_k - 5'(r0) + 5'd1) >> 1);
      entry_in.first_index = r0;
    end

    always_ff @(posedge clk)
      if (set_valid) begin
        set_store[set_tail[3:0]] <= packed_values;
        entry_store[set_tail[3:0]] <= entry_in;
      end

    assign entry_out = entry_store[set_head[3:0]];

    // single values
    single_t single_store [16];
    logic [4:0] single_head, single_tail;

    always_ff @(posedge clk)
      if (small_valid[l])
        single_store[single_tail[3:0]] <= '{value: small_v[l], subband: small_subband[l], index: small_index[l],
                                           block: small_block[l]};

    // lane arbitration
    logic set_ready, single_ready;
    logic [35:0] set_value;
    single_t single_out;

    logic single_first;
    logic [3:0] age;

    assign set_ready = set_head != set_tail && old_enough(entry_out.block, grid);
    assign single_ready = single_head != single_tail && old_enough(single_out.block, grid);
    assign set_value = set_store[set_head[3:0]][36*position +: 36];
    assign single_out = single_store[single_head[3:0]];

    // oldest block first, so that a lane that is busy every cycle still serves both queues
    assign age = entry_out.block - single_out.block;
    assign single_first = single_ready && (!set_ready || age[3] == 1'b0);

    always_comb begin
      next.valid[l] = set_ready || single_ready;
      if (!single_first) begin
        next.context_id[l] = {band, entry_out.subband};
        next.index[l] = {position, entry_out.first_index};
        next.block[l] = entry_out.block;
        next.data[l] = set_value;
      end else begin
        next.context_id[l] = {band, single_out.subband};
        next.index[l] = single_out.index;
        next.block[l] = single_out.block;
        next.data[l] = single_out.value;
      end
    end

    always_ff @(posedge clk) begin
      if (set_valid)
        set_tail <= set_tail + 5'd1;
      if (small_valid[l])
        single_tail <= single_tail + 5'd1;
      if (!single_first && set_ready) begin
        if (4'(position) + 4'd1 == entry_out.count) begin
          position <= '0;
          set_head <= set_head + 5'd1;
        end else begin
          position <= position + 3'd1;
        end
      end else if (single_first) begin
        single_head <= single_head + 5'd1;
      end
      if (rst) begin
        set_head <= '0;
        set_tail <= '0;
        single_head <= '0;
        single_tail <= '0;
        position <= '0;
      end
    end

  end

  always_ff @(posedge clk) begin
    xf <= next;
    if (rst)
      xf.valid <= '0;
  end

endmodule
