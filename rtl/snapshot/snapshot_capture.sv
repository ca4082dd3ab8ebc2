// Snapshot capture, core side: registers, slot tap, capture control and read-back head
//
// The unit taps the slot stream of one port as the framer receives it and keeps a copy of
// the framer's slot buffers, so that in each link frame it can read the context's slots in
// slot order and in the form the link sends them. Captured samples go into the write FIFO
// towards the HyperRAM side. Commands to that side (start, finish, fetch) pass one at a
// time through a toggle handshake, and read-back samples come back through a second FIFO,
// each tagged with its sample address, into a one-sample head register that READ_DATA returns.
module snapshot_capture import das_pkg::*, snapshot_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic clear,

  input  grid_t grid,
  input  plan_t plan,
  input  slot_stream_t [N_PORTS-1:0] slots,

  input  reg_request_t request,
  output reg_reply_t reply,
  output logic alarm,

  // capture FIFO, write side
  output logic sample_write,
  output sample_t sample_data,
  input  logic [FIFO_DEPTH_BITS:0] sample_used,

  // read-back FIFO, read side
  output logic fetched_read,
  output logic fetched_flush,
  input  fetched_t fetched_data,
  input  logic [FIFO_DEPTH_BITS:0] fetched_used,

  // command handshake and status of the HyperRAM side, not yet synchronized
  output logic command_toggle,
  output command_t command,
  input  logic acknowledge_toggle,
  input  logic command_result,
  input  logic memory_ready,
  input  logic [14:0] bursts_gray
);

  localparam logic [15:0] BASE = 16'h0200;
  localparam int FIFO_DEPTH = 2**FIFO_DEPTH_BITS;

  typedef enum logic [1:0] {IDLE = 2'd0, ARMED = 2'd1, RUNNING = 2'd2, DONE = 2'd3} state_t;

  typedef enum logic [2:0] {
    ERROR_NONE = 3'd0, ERROR_TOO_WIDE = 3'd1, ERROR_OVERFLOW = 3'd2, ERROR_NO_CONTAINER = 3'd3,
    ERROR_NOT_READY = 3'd4, ERROR_STOPPED = 3'd5
  } error_t;

  // request in
  reg_request_t request_in;
  grid_t grid_in;

  reg_port bus_port (.clk, .rst, .request, .port(request_in));

  wire ours = request_in.valid && request_in.address[15:3] == BASE[15:3];
  wire read_any = ours && !request_in.write;
  wire read_data = read_any && request_in.address[2:0] == 3'd6;

  // Writes take effect a cycle after the request register, from a decoded register. The
  // start keeps whether it was valid at the port in cycle 0 of a frame.
  logic write_control, write_length, write_read_address, start_in_cycle_zero;
  logic [COUNT_BITS-1:0] write_data;

  always_ff @(posedge clk) begin
    write_control <= ours && request_in.write && request_in.address[2:0] == 3'd0;
    write_length <= ours && request_in.write && request_in.address[2:0] == 3'd1;
    write_read_address <= ours && request_in.write && request_in.address[2:0] == 3'd5;
    write_data <= request_in.data[COUNT_BITS-1:0];
    start_in_cycle_zero <= grid_in.cycle == 5'd0;
    if (rst) begin
      write_control <= 1'b0;
      write_length <= 1'b0;
      write_read_address <= 1'b0;
    end
  end

  // registers
  logic [1:0] control_port;
  logic [3:0] control_context;
  logic [COUNT_BITS-1:0] length;
  state_t state;
  error_t error;
  logic [COUNT_BITS:0] count;
  logic [31:0] capture_frame;
  logic [ADDRESS_BITS-1:0] read_address;
  logic too_early;

  // selected port and context, frozen while a capture is in progress
  logic [1:0] port;
  logic [3:0] context_id;

  // HyperRAM side status
  logic ready_seen;
  logic [14:0] bursts_seen_gray;

  sync_level #(.WIDTH(1)) ready_sync (.clk, .in(memory_ready), .out(ready_seen));
  sync_level #(.WIDTH(15)) bursts_sync (.clk, .in(bursts_gray), .out(bursts_seen_gray));

  function automatic logic [14:0] from_gray(input logic [14:0] gray);
    logic [14:0] value;
    value[14] = gray[14];
    for (int i = 13; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  wire [14:0] bursts_seen = from_gray(bursts_seen_gray);

  // tap inputs
  // The port and context selects change only while no capture is in progress, so the
  // select ahead of these registers is settled whenever their values are used.
  slot_cfg_t [N_SLOTS-1:0] map_in;
  slot_stream_t slot_in;

  always_ff @(posedge clk) begin
    grid_in <= grid;
    map_in <= plan.slot[port];
    slot_in <= slots[port];
    if (rst)
      slot_in.valid <= 1'b0;
  end

  wire frame_end = grid_in.cycle == 5'd31;

  // slot buffers as the framer keeps them
  logic [N_SLOTS-1:0] sending, written, loaded, loaded_frame, write_now;
  (* ram_style = "distributed" *) logic [SAMPLE_BITS-1:0] buffer [2*N_SLOTS];

  always_comb
    for (int s = 0; s < N_SLOTS; s++)
      write_now[s] = slot_in.valid && slot_in.slot == 4'(s);

  always_ff @(posedge clk)
    if (slot_in.valid)
      buffer[{slot_in.slot, !sending[slot_in.slot]}] <= slot_in.data;

  always_ff @(posedge clk)
    if (rst) begin
      sending <= '0;
      written <= '0;
      loaded <= '0;
      loaded_frame <= '0;
    end else begin
      loaded <= loaded | write_now;
      if (frame_end) begin
        loaded_frame <= loaded | write_now;
        written <= '0;
        sending <= sending ^ (written | write_now);
      end else begin
        written <= written | write_now;
      end
    end

  // The plan input carries the map of link frame F from cycle 0 of frame F, when the framer
  // moves it into use, and the slot values of frame F were written during frame F - 1. The
  // map is compared in cycle 0 and decided on in cycle 1.
  wire frame_decide = grid_in.cycle == 5'd1;

  logic [N_SLOTS-1:0] match, shown;
  logic present, fresh, wide;

  always_ff @(posedge clk) begin
    logic any, any_fresh;
    any = 1'b0;
    any_fresh = 1'b0;
    for (int s = 0; s < N_SLOTS; s++) begin
      match[s] <= map_in[s].valid && map_in[s].context_id == context_id;
      shown[s] <= map_in[s].valid && map_in[s].context_id == context_id && !map_in[s].fresh && loaded_frame[s];
      any |= map_in[s].valid && map_in[s].context_id == context_id;
      any_fresh |= map_in[s].valid && map_in[s].context_id == context_id && map_in[s].fresh;
    end
    present <= any;
    fresh <= any_fresh;
  end

  // The container of a valid plan has exactly k slots, so its slot count is the width. It is
  // counted in two halves over two cycles after the compare and used only by the start checks,
  // which take the container check from the same map two cycles late, so that both judge one
  // map when the start meets a plan switch.
  logic [3:0] held_low, held_high;
  logic [1:0] present_pipe;

  always_ff @(posedge clk) begin
    logic [3:0] low, high;
    low = '0;
    high = '0;
    for (int s = 0; s < N_SLOTS / 2; s++) begin
      low += 4'(match[s]);
      high += 4'(match[s + N_SLOTS / 2]);
    end
    held_low <= low;
    held_high <= high;
    wide <= 5'(held_low) + 5'(held_high) > 5'(WIDTH_MAX);
    present_pipe <= {present_pipe[0], present};
  end

  wire start_present = present_pipe[1];

  logic [N_SLOTS-1:0] frame_match, frame_shown;
  logic frame_fill;

  always_ff @(posedge clk)
    if (frame_decide) begin
      frame_match <= match;
      frame_shown <= shown;
      frame_fill <= grid_in.frame < 32'(N_FILL);
    end

  // Container slots in slot order, slot s decided in cycle s + 2 and pushed in cycle s + 3.
  wire [3:0] read_slot = 4'(grid_in.cycle - 5'd2);
  logic slot_turn;
  logic [SAMPLE_BITS-1:0] slot_value;

  always_ff @(posedge clk) begin
    slot_turn <= grid_in.cycle >= 5'd2 && grid_in.cycle <= 5'd17 && frame_match[read_slot];
    slot_value <= frame_fill || !frame_shown[read_slot] ? '0 : buffer[{read_slot, sending[read_slot]}];
    if (rst)
      slot_turn <= 1'b0;
  end

  // command handshake, sender side
  // The toggle, the held command and the synchronizers are left out of every reset, so a
  // request outstanding across a reset of either side ends served or dropped, never twice.
  /* verilator lint_off PROCASSINIT */
  logic toggle = 1'b0;
  command_t held = '0;
  logic [2:0] acknowledge_pipe = '0;
  logic [1:0] result_pipe = '0;
  logic busy_last = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // The result is read with the acknowledge's third flop and its own second, since its
  // synchronizer may resolve a cycle later than the acknowledge's.
  wire busy = toggle != acknowledge_pipe[2];
  wire completed = busy_last && !busy;

  always_ff @(posedge clk) begin
    acknowledge_pipe <= {acknowledge_pipe[1:0], acknowledge_toggle};
    result_pipe <= {result_pipe[0], command_result};
    busy_last <= busy;
  end

  assign command_toggle = toggle;
  assign command = held;

  typedef enum logic [1:0] {WAIT_NONE, WAIT_START, WAIT_FINISH, WAIT_FETCH} waiting_t;
  waiting_t waiting;
  logic start_wanted, finish_wanted, fetch_wanted, fetch_streaming, start_served;

  // capture control
  logic [5:0] start_pipe;
  logic [1:0] frames_seen;
  logic capturing, flushing, draining;
  logic popped;
  wire active = state == ARMED || state == RUNNING || start_pipe != '0 || flushing;
  wire [COUNT_BITS:0] memory_samples = (COUNT_BITS+1)'(1) << ADDRESS_BITS;
  wire [COUNT_BITS:0] target = length == '0 || {1'b0, length} > memory_samples ? memory_samples
                             : {1'b0, length};
  // whole bursts written, never more than the samples counted
  wire [COUNT_BITS:0] written_samples = (COUNT_BITS+1)'({bursts_seen, 7'd0});

  // A push reaches the FIFO a cycle later and its fill level another cycle after that, and the
  // full flag is registered once more.
  logic full;

  always_ff @(posedge clk)
    full <= sample_used >= (FIFO_DEPTH_BITS+1)'(FIFO_DEPTH - 3);

  wire issue = !busy && waiting == WAIT_NONE && !rst;
  wire issue_finish = issue && finish_wanted && !start_wanted;
  wire issue_start = issue && start_wanted;
  wire issue_fetch = issue && !finish_wanted && !start_wanted && fetch_wanted && !active && !draining;

  logic [COUNT_BITS:0] left;
  logic left_one;      // left is 1, kept beside the count for timing
  logic stop, begin_capture, push;
  error_t stop_error;

  always_comb begin
    stop = 1'b0;
    stop_error = ERROR_NONE;
    begin_capture = 1'b0;
    push = 1'b0;
    if (capturing) begin
      if (slot_turn) begin
        if (full) begin
          stop = 1'b1;
          stop_error = ERROR_OVERFLOW;
        end else begin
          push = 1'b1;
          stop = left_one;
        end
      end
      if (frame_decide && (!present || fresh)) begin
        stop = 1'b1;
        stop_error = ERROR_NO_CONTAINER;
      end
    end
    if (state == ARMED && frame_decide) begin
      if (!present) begin
        stop = 1'b1;
        stop_error = ERROR_NO_CONTAINER;
      end else if (frames_seen == 2'd2 && !fresh) begin
        begin_capture = 1'b1;
      end
    end
    if ((capturing || state == ARMED) && write_control && write_data[17]) begin
      stop = 1'b1;
      stop_error = ERROR_STOPPED;
      begin_capture = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    sample_write <= push;
    sample_data <= slot_value;
    if (rst)
      sample_write <= 1'b0;
  end

  logic alarm_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      control_port <= '0;
      control_context <= '0;
      port <= '0;
      context_id <= '0;
      length <= '0;
      state <= IDLE;
      error <= ERROR_NONE;
      count <= '0;
      left <= '0;
      left_one <= 1'b0;
      capture_frame <= '0;
      start_pipe <= '0;
      frames_seen <= '0;
      capturing <= 1'b0;
      flushing <= 1'b0;
      draining <= 1'b0;
      waiting <= WAIT_NONE;
      start_wanted <= 1'b0;
      finish_wanted <= 1'b0;
      fetch_wanted <= 1'b0;
      fetch_streaming <= 1'b0;
      start_served <= 1'b0;
      alarm_next <= 1'b0;
    end else begin
      alarm_next <= 1'b0;

      // registers
      if (write_control) begin
        control_port <= write_data[1:0];
        control_context <= write_data[11:8];
      end
      if (write_length)
        length <= write_data[COUNT_BITS-1:0];
      if (!active) begin
        port <= write_control ? write_data[1:0] : control_port;
        context_id <= write_control ? write_data[11:8] : control_context;
      end

      // Start taken: the checks wait until the tap registers hold the new selection. The
      // first candidate is the first link frame that begins two frames or more after it.
      start_pipe <= {start_pipe[4:0], 1'b0};
      if (write_control && write_data[16] && !active) begin
        start_pipe <= 6'b000001;
        frames_seen <= 2'(start_in_cycle_zero);
      end else if (frame_decide && frames_seen != 2'd2) begin
        frames_seen <= frames_seen + 2'd1;
      end

      // A rejected start leaves the record of the last capture as it was.
      if (start_pipe[5]) begin
        if (wide) begin
          state <= IDLE;
          error <= ERROR_TOO_WIDE;
          alarm_next <= 1'b1;
        end else if (!start_present) begin
          state <= IDLE;
          error <= ERROR_NO_CONTAINER;
          alarm_next <= 1'b1;
        end else if (!ready_seen) begin
          state <= IDLE;
          error <= ERROR_NOT_READY;
          alarm_next <= 1'b1;
        end else begin
          state <= ARMED;
          error <= ERROR_NONE;
          count <= '0;
          left <= target;
          left_one <= target == (COUNT_BITS+1)'(1);
          capture_frame <= '0;
          start_wanted <= 1'b1;
          start_served <= 1'b0;
        end
      end

      if (begin_capture) begin
        state <= RUNNING;
        capturing <= 1'b1;
        capture_frame <= grid_in.frame;
      end

      if (push) begin
        count <= count + 1'b1;
        left <= left - 1'b1;
        left_one <= left == (COUNT_BITS+1)'(2);
      end

      // every stop writes out what was captured before the capture is done
      if (stop) begin
        state <= DONE;
        capturing <= 1'b0;
        flushing <= 1'b1;
        finish_wanted <= 1'b1;
        if (stop_error != ERROR_NONE) begin
          error <= stop_error;
          alarm_next <= 1'b1;
        end
      end

      // The HyperRAM side was reset: what it had not written is lost. Only whole bursts
      // written since the start are counted, and nothing when the start was not served.
      if ((state == ARMED || state == RUNNING || flushing) && !ready_seen) begin
        state <= DONE;
        error <= ERROR_NOT_READY;
        alarm_next <= error != ERROR_NOT_READY;
        capturing <= 1'b0;
        flushing <= 1'b0;
        finish_wanted <= 1'b0;
        start_wanted <= 1'b0;
        count <= start_served ? written_samples : '0;
        fetch_wanted <= 1'b1;
      end

      // commands, one at a time
      if (completed) begin
        waiting <= WAIT_NONE;
        case (waiting)
          WAIT_START:
            if (result_pipe[1] == RESULT_SERVED)
              start_served <= 1'b1;
          WAIT_FINISH:
            if (flushing) begin
              flushing <= 1'b0;
              fetch_wanted <= 1'b1;
              if (result_pipe[1] == RESULT_DROPPED) begin
                error <= ERROR_NOT_READY;
                alarm_next <= error != ERROR_NOT_READY;
                count <= start_served ? written_samples : '0;
              end
            end
          WAIT_FETCH:
            if (result_pipe[1] == RESULT_DROPPED) begin
              fetch_wanted <= 1'b1;
              fetch_streaming <= 1'b0;
            end
          default: ;
        endcase
      end

      if (issue_finish) begin
        finish_wanted <= 1'b0;
        waiting <= WAIT_FINISH;
      end else if (issue_start) begin
        start_wanted <= 1'b0;
        waiting <= WAIT_START;
        draining <= 1'b1;
      end else if (issue_fetch) begin
        fetch_wanted <= 1'b0;
        waiting <= WAIT_FETCH;
        fetch_streaming <= 1'b1;
      end
      if (issue_start)
        fetch_streaming <= 1'b0;

      // Samples fetched before a capture are stale once it starts. The HyperRAM side stops
      // fetching before it serves the start, so the FIFO is clean once it has run empty
      // after that.
      if (draining && waiting != WAIT_START && !start_wanted && fetched_used == '0 && !popped)
        draining <= 1'b0;

      // A write of the address that the read-ahead has reached keeps the samples fetched
      // behind it, since a second fetch would only queue copies of them.
      if (write_read_address && !(fetch_streaming && write_data[ADDRESS_BITS-1:0] == read_address))
        fetch_wanted <= 1'b1;
    end
  end

  // held command, written only when a request is raised
  always_ff @(posedge clk)
    if (issue_finish || issue_start || issue_fetch) begin
      toggle <= !toggle;
      held.kind <= issue_finish ? COMMAND_FINISH : issue_start ? COMMAND_START : COMMAND_FETCH;
      held.operand <= issue_finish ? count[COUNT_BITS-1:0]
                    : issue_start ? '0 : COUNT_BITS'(read_address);
    end

  // Read-back queue of three fetched samples, the first of them the head. Every READ_DATA
  // read moves READ_ADDRESS on, also one that finds no sample, and a head whose address is
  // not the one to read next is dropped. A new fetch flushes what the FIFO holds, so only
  // the few samples still in flight are dropped. Fetched samples pass a register after the
  // block RAM, a sample is popped only when the queue has room for every sample in flight,
  // and the head is judged from compares registered in a cycle in which neither the head nor
  // READ_ADDRESS changes. A new capture starts the read-back at sample 0,
  // and fetching resumes when it ends.
  localparam int QUEUE = 3;

  logic arrived;
  fetched_t arrival;
  logic [QUEUE-1:0] queued;
  fetched_t queue [QUEUE];
  logic head_valid, head_stale;
  logic flush_due;
  logic [QUEUE-1:0] keep, after;
  logic moving;

  wire take = read_data && !active && head_valid;

  // the head leaves when taken or stale, and the queue moves up by one
  always_comb begin
    keep = queued;
    if (take || head_stale)
      keep[0] = 1'b0;
    after = keep[0] ? keep : {1'b0, keep[QUEUE-1:1]};
    moving = !keep[0] || (arrived && !after[0]) || read_data || write_read_address || flush_due;
  end

  wire [1:0] in_flight = 2'(popped) + 2'(arrived);
  wire [2:0] held_count = 3'(queued[0]) + 3'(queued[1]) + 3'(queued[2]);

  // The flush follows the fetch request by a cycle, still well before the HyperRAM side can
  // have served it.
  assign fetched_flush = flush_due;
  assign fetched_read = !clear && !flush_due && fetched_used != '0
                        && (draining || held_count + 3'(in_flight) < 3'(QUEUE));


  always_ff @(posedge clk) begin
    popped <= fetched_read;
    arrived <= popped && !draining && !clear && !flush_due;
    flush_due <= issue_fetch;
    arrival <= fetched_data;
    head_valid <= queued[0] && queue[0].address == read_address && !moving;
    head_stale <= queued[0] && queue[0].address != read_address && !moving;
    if (rst) begin
      popped <= 1'b0;
      arrived <= 1'b0;
      flush_due <= 1'b0;
      queued <= '0;
      head_valid <= 1'b0;
      head_stale <= 1'b0;
      read_address <= '0;
      too_early <= 1'b0;
    end else begin
      queued <= after;
      if (!keep[0])
        for (int i = 0; i < QUEUE - 1; i++)
          queue[i] <= queue[i + 1];

      // An arrival takes the first place left free after the move. The queue fills from
      // place 0 without gaps, so that place is its length.
      if (arrived)
        for (int i = 0; i < QUEUE; i++)
          if (!after[i] && (i == 0 || after[i - 1])) begin
            queued[i] <= 1'b1;
            queue[i] <= arrival;
          end

      if (draining || clear || flush_due)
        queued <= '0;

      // address
      if (start_pipe[5] && !wide && start_present && ready_seen) begin
        read_address <= '0;
        queued <= '0;
      end
      if (read_data) begin
        read_address <= read_address + 1'b1;
        if (!take)
          too_early <= 1'b1;
      end
      if (write_read_address) begin
        read_address <= write_data[ADDRESS_BITS-1:0];
        too_early <= 1'b0;
      end
    end
  end

  // reply
  logic [31:0] value;

  always_comb
    case (request_in.address[2:0])
      3'd0: value = {20'd0, control_context, 6'd0, control_port};
      3'd1: value = {10'd0, length};
      3'd2: value = {22'd0, too_early, head_valid && !active, 1'b0,
                     error, 2'd0,
                     flushing ? RUNNING : state};
      3'd3: value = {9'd0, count};
      3'd4: value = capture_frame;
      3'd5: value = {11'd0, read_address};
      3'd6: value = take ? queue[0].data : '0;
      default: value = '0;
    endcase

  always_ff @(posedge clk) begin
    reply <= read_any ? value : '0;
    alarm <= alarm_next;
    if (rst) begin
      reply <= '0;
      alarm <= 1'b0;
    end
  end

endmodule
