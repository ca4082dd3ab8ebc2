// Port framer: one 512-bit link frame per 32 core cycles
//
// Slot values arrive during the frame before the one that sends them. Each slot has two buffers in
// distributed RAM, and the one being sent swaps at the last cycle of every frame in which the slot
// was written, so an unwritten slot resends its last value. Control word 1 carries the active-map
// message of this port, latched at each superframe start so that its CRC covers one consistent map.
// The word for grid cycle t is registered and leaves in cycle t + 1.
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

  // The stored map is masked, so a slot that is valid in both maps compares its raw fields and an
  // invalid slot compares only its valid bit. This is plan_map != map in fewer LUTs.
  logic plan_differs;

  always_comb begin
    plan_map.version = plan.version;
    plan_differs = plan.version != map.version;
    for (int s = 0; s < N_SLOTS; s++) begin
      plan_map.entries[79 - 5*s -: 5] = plan.slot[PORT][s].valid ? {1'b1, plan.slot[PORT][s].context_id} : 5'd0;
      plan_map.fresh[s] = plan.slot[PORT][s].valid & plan.slot[PORT][s].fresh;
      if (plan.slot[PORT][s].valid != map.entries[79 - 5*s])
        plan_differs = 1'b1;
      else if (map.entries[79 - 5*s] && (plan.slot[PORT][s].context_id != map.entries[78 - 5*s -: 4]
                                           || plan.slot[PORT][s].fresh != map.fresh[s]))
        plan_differs = 1'b1;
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
      map_changed <= plan_differs;
    end

  // A frame alignment restarts the count, and the map in force then counts from frame 0.
  wire realigned = frame_start && grid.frame == '0;

  wire [15:0] next_switch = frame_start && (map_changed || realigned) ? grid.frame[15:0] : switch_frame;

  always_ff @(posedge clk)
    if (rst)
      switch_frame <= '0;
    else
      switch_frame <= next_switch;

  // slot state
  logic [N_SLOTS-1:0] sending;    // buffer being sent
  logic [N_SLOTS-1:0] written;    // written in this frame
  logic [N_SLOTS-1:0] loaded;     // written since reset
  logic [N_SLOTS-1:0] shown;      // sent unmasked in this frame

  logic [N_SLOTS-1:0] write_now;

  always_comb
    for (int s = 0; s < N_SLOTS; s++)
      write_now[s] = slot.valid && slot.slot == 4'(s);

  always_ff @(posedge clk)
    if (rst) begin
      sending <= '0;
      written <= '0;
      loaded <= '0;
      shown <= '0;
    end else begin
      loaded <= loaded | write_now;
      if (frame_end) begin
        written <= '0;
        for (int s = 0; s < N_SLOTS; s++) begin
          sending[s] <= sending[s] ^ (written[s] | write_now[s]);
          shown[s] <= plan.slot[PORT][s].valid && !plan.slot[PORT][s].fresh && (loaded[s] | write_now[s]);
        end
      end else begin
        written <= written | write_now;
      end
    end

  // Slot buffers, address {slot, buffer}. Writes always go to the buffer that is not being sent,
  // so the read below never sees a value of the frame being filled.
  (* ram_style = "distributed" *) logic [29:0] buffer [2*N_SLOTS];

  always_ff @(posedge clk)
    if (slot.valid)
      buffer[{slot.slot, !sending[slot.slot]}] <= slot.data;

  // Cycle t moves the window on to the last slot that word t - 1 needs, so the window holds slots
  // s and s + 1 for a word that starts in slot s. The schedule relies on the grid reaching cycle t
  // only through cycles 0 to t - 1, which holds because an alignment restarts it at cycle 0.
  function automatic logic [4:0] last_slot(input int t);
    return t == 0 ? 5'd0 : 5'((16*(t - 1))/30 + 1);
  endfunction

  logic advance;
  logic [3:0] read_slot;
  logic [3:0] next_offset;

  always_comb begin
    advance = 1'b0;
    read_slot = '0;
    next_offset = '0;
    for (int t = 0; t < CYCLES_PER_FRAME - 1; t++)
      if (grid.cycle == 5'(t)) begin
        advance = t < 2 || last_slot(t) != last_slot(t - 1);
        read_slot = 4'(last_slot(t));
        if (t > 0)
          next_offset = 4'((16*(t - 1) % 30) / 2);
      end
  end

  // payload window
  logic [29:0] window_first, window_second;
  wire [29:0] read_value = buffer[{read_slot, sending[read_slot]}];

  always_ff @(posedge clk)
    if (rst) begin
      window_first <= '0;
      window_second <= '0;
    end else if (advance) begin
      window_first <= window_second;
      window_second <= shown[read_slot] ? read_value : '0;
    end

  // bit offset of the next word in the window, in pairs of bits
  logic [3:0] word_offset;

  always_ff @(posedge clk)
    word_offset <= next_offset;

  // Shift the window left, widest step first, so that each step keeps only the bits still needed.
  // A word ends at most 44 bits into the window.
  wire [45:0] window = {window_first, window_second[29:14]};
  wire [29:0] shift_16 = word_offset[3] ? window[29:0] : window[45:16];
  wire [21:0] shift_8 = word_offset[2] ? shift_16[21:0] : shift_16[29:8];
  wire [17:0] shift_4 = word_offset[1] ? shift_8[17:0] : shift_8[21:4];
  wire [15:0] payload = word_offset[0] ? shift_4[15:0] : shift_4[17:2];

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
      message[1] <= next_switch;   // map_changed is clear in the cycle after a reset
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
  // N_FILL is a power of two, so the fill test is a zero test of the upper frame bits
  localparam int FILL_BITS = $clog2(N_FILL);
  if (N_FILL != 2**FILL_BITS) begin : fill_check
    $error("framer: N_FILL must be a power of two");
  end

  wire fill = grid.frame[31:FILL_BITS] == '0;

  always_ff @(posedge clk)
    if (rst)
      link_word <= '0;
    else
      case (grid.cycle)
        5'd0: link_word <= {FRAME_SYNC, map.version, grid.frame[7:0]};
        5'd1: link_word <= cw1;
        default: link_word <= fill ? 16'd0 : payload;
      endcase

endmodule
