// Port framer: one 512-bit link frame per 32 core cycles
//
// Slot values arrive during the frame before the one that sends them and are copied into the
// frame buffer at the last cycle of that frame, masked where the slot is unused, belongs to a
// fresh container or falls into the fill after an alignment. Control word 1 carries the
// active-map message of this port, latched at each superframe start so that its CRC covers one
// consistent map. The word for grid cycle t is registered and leaves in cycle t + 1.
module framer import das_pkg::*; #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  grid_t        grid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  plan_t        plan,
  /* verilator lint_on UNUSEDSIGNAL */
  input  slot_stream_t slot,
  output logic [15:0]  link_word
);

  localparam logic [5:0] FRAME_SYNC = 6'b101101;
  localparam logic [3:0] MESSAGE_START = 4'b1010;

  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] c;
    c = crc ^ word;
    for (int i = 0; i < 16; i++)
      c = c[15] ? {c[14:0], 1'b0} ^ 16'h1021 : {c[14:0], 1'b0};
    return c;
  endfunction

  // map of this port
  typedef struct packed {
    logic [1:0]  version;
    logic [79:0] entries;   // slot 0 in bits 79:75
    logic [15:0] fresh;     // bit s for slot s
  } port_map_t;

  port_map_t plan_map, map;
  logic map_changed;
  logic [15:0] switch_frame;

  always_comb begin
    plan_map.version = plan.version;
    for (int s = 0; s < N_SLOTS; s++) begin
      plan_map.entries[79 - 5*s -: 5] = plan.slot[PORT][s].valid ? {1'b1, plan.slot[PORT][s].context_id} : 5'd0;
      plan_map.fresh[s] = plan.slot[PORT][s].valid & plan.slot[PORT][s].fresh;
    end
  end

  wire frame_end = grid.cycle == 5'd31;
  wire frame_start = grid.cycle == 5'd0;

  // The map in force during a reset counts as the plan set before frame 0.
  always_ff @(posedge clk)
    if (rst) begin
      map <= plan_map;
      map_changed <= 1'b0;
    end else if (frame_end) begin
      map <= plan_map;
      map_changed <= plan_map != map;
    end

  // A frame alignment restarts the count, and the map in force then counts from frame 0.
  wire realigned = frame_start && grid.frame == '0;

  always_ff @(posedge clk)
    if (rst)
      switch_frame <= '0;
    else if (frame_start && (map_changed || realigned))
      switch_frame <= grid.frame[15:0];

  // slot buffers
  logic [N_SLOTS-1:0][29:0] next_slots, frame_slots;

  always_ff @(posedge clk)
    if (rst)
      next_slots <= '0;
    else if (slot.valid)
      next_slots[slot.slot] <= slot.data;

  always_ff @(posedge clk)
    if (rst)
      frame_slots <= '0;
    else if (frame_end)
      for (int s = 0; s < N_SLOTS; s++)
        if (!plan.slot[PORT][s].valid || plan.slot[PORT][s].fresh)
          frame_slots[s] <= '0;
        else if (slot.valid && slot.slot == 4'(s))
          frame_slots[s] <= slot.data;
        else
          frame_slots[s] <= next_slots[s];

  // message channel, also latched in the first cycle after a reset
  logic [15:0][15:0] message;
  logic after_reset;

  always_ff @(posedge clk)
    after_reset <= rst;

  logic [15:0] crc;
  wire [3:0] message_word = grid.frame[3:0];

  always_ff @(posedge clk)
    if (rst)
      message <= '0;
    else if ((frame_start && message_word == 4'd0) || after_reset) begin
      message <= '0;
      message[0] <= {MESSAGE_START, 2'd0, map.version, 8'd0};
      message[1] <= map_changed || realigned ? grid.frame[15:0] : switch_frame;
      for (int w = 0; w < 5; w++)
        message[2 + w] <= map.entries[79 - 16*w -: 16];
      message[7] <= map.fresh;
    end

  wire [15:0] cw1 = message_word == 4'd15 ? crc : message[message_word];

  always_ff @(posedge clk)
    if (rst)
      crc <= 16'hffff;
    else if (grid.cycle == 5'd1)
      crc <= crc_step(message_word == 4'd0 ? 16'hffff : crc, cw1);

  // word select
  logic [479:0] payload;

  always_comb
    for (int s = 0; s < N_SLOTS; s++)
      payload[479 - 30*s -: 30] = frame_slots[s];

  wire fill = grid.frame < N_FILL;
  wire [4:0] payload_word = grid.cycle - 5'd2;

  always_ff @(posedge clk)
    if (rst)
      link_word <= '0;
    else
      case (grid.cycle)
        5'd0: link_word <= {FRAME_SYNC, map.version, grid.frame[7:0]};
        5'd1: link_word <= cw1;
        default: link_word <= fill ? 16'd0 : payload[479 - 16*payload_word -: 16];
      endcase

endmodule
