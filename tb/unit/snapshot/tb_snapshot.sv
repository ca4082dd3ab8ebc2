// Snapshot capture and its HyperRAM controller against the slot streams and the HyperRAM model
`timescale 1ps / 1ps
module tb_snapshot;
  import das_pkg::*;

  localparam int CORE_HALF = 4167;        // 120 MHz
  localparam int HR_QUARTER = 2500;
  localparam int GAP = 8;                 // cycles between register requests, at least
  localparam int FASTEST_READ = 58;       // 22 SCK cycles at 50 MHz and 40 ns of CS# high, in core cycles
  localparam int FIRST_READ = 19;         // from a READ_ADDRESS write to the next read's hand-over
  localparam longint GRID_START = 64'd7000 * 32;

  localparam logic [15:0] CONTROL = 16'h0200;
  localparam logic [15:0] LENGTH = 16'h0201;
  localparam logic [15:0] STATUS = 16'h0202;
  localparam logic [15:0] COUNT = 16'h0203;
  localparam logic [15:0] FRAME = 16'h0204;
  localparam logic [15:0] READ_ADDRESS = 16'h0205;
  localparam logic [15:0] READ_DATA = 16'h0206;

  localparam int IDLE = 0, ARMED = 1, RUNNING = 2, DONE = 3;
  localparam int NO_ERROR = 0, TOO_WIDE = 1, OVERFLOW = 2, NO_CONTAINER = 3, NOT_READY = 4, STOPPED = 5;

  int checks = 0;
  int failures = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 60) $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // clocks
  logic clk = 1'b0;
  logic hr_clk = 1'b0;
  logic hr_clk90 = 1'b0;
  int hr_half = 5000;

  always #(CORE_HALF) clk = ~clk;

  initial begin
    void'($value$plusargs("hr_half=%d", hr_half));
    forever begin
      #(hr_half) hr_clk = ~hr_clk;
    end
  end

  always @(hr_clk) hr_clk90 <= #(hr_half / 2) hr_clk;

  // the unit, its pins and the memory
  logic rst = 1'b1;
  logic hr_async_rst = 1'b1;
  longint cycle = 0;
  longint position = GRID_START;
  grid_t grid;
  plan_t plan = '0;
  slot_stream_t [N_PORTS-1:0] slots = '0;
  reg_request_t request = '0;
  reg_reply_t reply;
  logic alarm;

  wire hr_ck, hr_ck_n, hr_cs_n, hr_reset_n;
  logic [7:0] hr_dq_out;
  logic hr_dq_drive;
  logic hr_rwds_out;
  logic hr_rwds_drive;
  wire [7:0] hr_dq;
  wire hr_rwds;

  assign grid.frame = position[36:5];
  assign grid.cycle = position[4:0];

  snapshot dut (
    .clk, .rst, .grid, .plan, .slots, .request, .reply, .alarm,
    .hr_clk, .hr_clk90, .hr_async_rst,
    .hr_ck, .hr_ck_n, .hr_cs_n, .hr_reset_n,
    .hr_dq_out, .hr_dq_drive, .hr_dq_in(hr_dq),
    .hr_rwds_out, .hr_rwds_drive, .hr_rwds_in(hr_rwds)
  );

  assign hr_dq = hr_dq_drive ? hr_dq_out : 8'bz;
  assign hr_rwds = hr_rwds_drive ? hr_rwds_out : 1'bz;
  pulldown (hr_rwds);
  for (genvar i = 0; i < 8; i++) begin : pull
    pulldown (hr_dq[i]);
  end

  hyperram_model memory (
    .ck(hr_ck), .ck_n(hr_ck_n), .cs_n(hr_cs_n), .reset_n(hr_reset_n), .rwds(hr_rwds), .dq(hr_dq)
  );

  // plans, by the link frame from which each is in force
  typedef struct {
    longint from_frame;
    plan_t plan;
  } plan_entry_t;

  plan_entry_t plans [$];

  function automatic plan_t plan_of(input longint frame);
    plan_t result;
    result = '0;
    foreach (plans[i])
      if (plans[i].from_frame <= frame) result = plans[i].plan;
    return result;
  endfunction

  // value of slot s of port p in link frame F
  function automatic logic [29:0] slot_value(input longint frame, input int port, input int slot);
    logic [63:0] x;
    x = 64'(frame) * 64'h9E37_79B9_7F4A_7C15 ^ 64'(port * 16 + slot) * 64'hC2B2_AE3D_27D4_EB4F;
    x = x ^ (x >> 29);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    return 30'(x >> 17);
  endfunction

  // Slot values of link frame F + 1 are sent during grid frame F, each slot once, at even cycles in
  // a shuffled order; the plan input takes the map of link frame F at cycle 0 of frame F.
  int order [N_PORTS][16];
  int used [N_PORTS];

  always @(posedge clk) begin
    longint next_position;
    longint frame;
    int t;
    cycle <= cycle + 1;
    position <= position + 1;
    next_position = position + 1;
    frame = next_position >>> 5;
    t = int'(next_position & 31);
    if (t == 0) begin
      plan_t next_plan;
      plan <= plan_of(frame);
      next_plan = plan_of(frame + 1);
      for (int p = 0; p < N_PORTS; p++) begin
        used[p] = 0;
        for (int s = 0; s < N_SLOTS; s++)
          if (next_plan.slot[p][s].valid) order[p][used[p]++] = s;
        for (int i = used[p] - 1; i > 0; i--) begin
          int j, swap;
          j = $urandom_range(0, i);
          swap = order[p][i];
          order[p][i] = order[p][j];
          order[p][j] = swap;
        end
      end
    end
    for (int p = 0; p < N_PORTS; p++) begin
      slot_stream_t value;
      value = '0;
      if (t % 2 == 0 && t / 2 < used[p]) begin
        value.valid = 1'b1;
        value.slot = 4'(order[p][t / 2]);
        value.data = slot_value(frame + 1, p, order[p][t / 2]);
      end else begin
        value.data = 30'($urandom);
      end
      slots[p] <= value;
    end
  end

  bit alarm_seen = 1'b0;
  always @(posedge clk) if (alarm === 1'b1) alarm_seen <= 1'b1;

  // register bus
  bit answer_due [longint];

  task automatic next_cycle();
    @(posedge clk);
    #100;
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data, input int gap = GAP);
    next_cycle();
    request = '{valid: 1'b1, write: 1'b1, address: address, data: data};
    next_cycle();
    request = '0;
    repeat (gap - 1) next_cycle();
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data, input int gap = GAP);
    next_cycle();
    request = '{valid: 1'b1, write: 1'b0, address: address, data: 32'($urandom)};
    if (address >= CONTROL && address <= READ_DATA) answer_due[cycle + REG_READ_LATENCY] = 1'b1;
    next_cycle();
    request = '0;
    repeat (REG_READ_LATENCY - 1) next_cycle();
    data = reply;
    repeat (gap - REG_READ_LATENCY) next_cycle();
  endtask

  always @(negedge clk) begin
    if (!answer_due.exists(cycle) && reply != 0)
      check(1'b0, $sformatf("reply 0x%08h in a cycle without an answer due", reply));
  end

  function automatic logic [31:0] control_word(input int port, input int context_id, input bit start,
                                               input bit stop);
    return {14'b0, stop, start, 4'b0, 4'(context_id), 6'b0, 2'(port)};
  endfunction

  // start a capture at cycle 10 of a frame, returning the frame of the start
  longint start_frame;

  task automatic start_capture(input int port, input int context_id, input int samples);
    bus_write(LENGTH, 32'(samples));
    wait (position % 32 == 9);
    next_cycle();
    request = '{valid: 1'b1, write: 1'b1, address: CONTROL, data: control_word(port, context_id, 1, 0)};
    start_frame = position >>> 5;
    next_cycle();
    request = '0;
    repeat (GAP - 1) next_cycle();
  endtask

  task automatic read_status(output int state, output int error, output bit ready, output bit early);
    logic [31:0] value;
    bus_read(STATUS, value);
    state = int'(value[1:0]);
    error = int'(value[6:4]);
    ready = value[8];
    early = value[9];
  endtask

  // wait until the capture is neither armed nor running
  task automatic wait_capture_end(input longint limit, output int state, output int error);
    bit ready, early;
    longint give_up;
    give_up = cycle + limit;
    do begin
      repeat (200) next_cycle();
      read_status(state, error, ready, early);
    end while ((state == ARMED || state == RUNNING) && cycle < give_up);
    check(state != ARMED && state != RUNNING, "capture still armed or running at its time limit");
  endtask

  // expected sample i of a capture of a context in a port from link frame first
  logic [29:0] expected [$];
  longint expected_frame [$];

  task automatic build_expected(input int port, input int context_id, input longint first, input int samples);
    longint frame;
    expected.delete();
    expected_frame.delete();
    frame = first;
    while (expected.size() < samples && frame < first + 4_000_000) begin
      plan_t map;
      map = plan_of(frame);
      for (int s = 0; s < N_SLOTS; s++)
        if (map.slot[port][s].valid && map.slot[port][s].context_id == 4'(context_id) && expected.size() < samples) begin
          expected.push_back(map.slot[port][s].fresh ? 30'd0 : slot_value(frame, port, s));
          expected_frame.push_back(frame);
        end
      frame++;
    end
  endtask

  function automatic logic [15:0] extend(input logic [14:0] part);
    return {part[14], part};
  endfunction

  // where a wrong sample came from: a slot of some port within two frames of the expected one
  function automatic string origin(input logic [15:0] word_i, input logic [15:0] word_q, input longint frame);
    for (longint f = frame - 2; f <= frame + 2; f++)
      for (int p = 0; p < N_PORTS; p++)
        for (int s = 0; s < N_SLOTS; s++)
          if ({word_i[14:0], word_q[14:0]} == slot_value(f, p, s))
            return $sformatf(" (link frame %0d, port %0d slot %0d, expected from link frame %0d)", f, p, s, frame);
    return "";
  endfunction

  // the memory holds sample i in words 2i (I) and 2i + 1 (Q)
  task automatic check_memory(input int samples, input string what);
    int wrong = 0;
    for (int i = 0; i < samples; i++) begin
      logic [15:0] word_i, word_q;
      bit valid;
      word_i = memory.memory[2 * i];
      word_q = memory.memory[2 * i + 1];
      valid = memory.written_epoch[2 * i] == memory.epoch && memory.written_epoch[2 * i + 1] == memory.epoch;
      if (!valid || word_i != extend(expected[i][29:15]) || word_q != extend(expected[i][14:0])) begin
        wrong++;
        if (wrong <= 3)
          check(1'b0, $sformatf("%s: sample %0d in memory %04h %04h%s, expected %04h %04h%s", what, i, word_i,
                                word_q, valid ? "" : " (not written)", extend(expected[i][29:15]),
                                extend(expected[i][14:0]), origin(word_i, word_q, expected_frame[i])));
      end
    end
    check(wrong == 0, $sformatf("%s: %0d of %0d samples wrong in memory", what, wrong, samples));
  endtask

  // read back through READ_DATA at the fastest rate the host bus allows
  task automatic check_read_back(input int first, input int samples, input string what);
    logic [31:0] value;
    int state, error;
    bit ready, early;
    int wrong = 0;
    bus_write(READ_ADDRESS, 32'(first), FIRST_READ);

    // the host polls the ready bit after a READ_ADDRESS write (doc/snapshot.rst, read-back)
    ready = 1'b0;
    for (int poll = 0; poll < 64 && !ready; poll++)
      read_status(state, error, ready, early);
    check(ready, $sformatf("%s: read data not ready after 64 status reads", what));
    for (int i = first; i < first + samples; i++) begin
      bus_read(READ_DATA, value, FASTEST_READ);
      if (value != {extend(expected[i][29:15]), extend(expected[i][14:0])}) begin
        wrong++;
        if (wrong <= 3)
          check(1'b0, $sformatf("%s: READ_DATA of sample %0d 0x%08h, expected 0x%04h%04h", what, i, value,
                                extend(expected[i][29:15]), extend(expected[i][14:0])));
      end
    end
    check(wrong == 0, $sformatf("%s: %0d of %0d samples read back wrong", what, wrong, samples));
    read_status(state, error, ready, early);
    check(!early, $sformatf("%s: read too early set at the fastest host rate", what));
  endtask

  // a capture that ends by its length
  task automatic capture_by_length(input int port, input int context_id, input int samples,
                                   input int read_samples, input string what);
    int state, error;
    logic [31:0] count, frame;
    start_capture(port, context_id, samples);
    wait_capture_end(longint'(samples) * 40 + 200_000, state, error);
    bus_read(COUNT, count);
    bus_read(FRAME, frame);
    check(state == DONE && error == NO_ERROR, $sformatf("%s: state %0d error %0d at the end", what, state, error));
    check(count == 32'(samples), $sformatf("%s: CAPTURE_COUNT %0d, expected %0d", what, count, samples));
    check(frame == 32'(start_frame + 3), $sformatf("%s: CAPTURE_FRAME %0d, start taken in frame %0d", what, frame,
                                                  start_frame));
    build_expected(port, context_id, longint'(frame), samples);
    check_memory(samples, what);
    check_read_back(0, read_samples, what);
    check_read_back(samples - 5, 5, {what, ", last samples"});
  endtask

  // a start that must be rejected with an error
  task automatic capture_rejected(input int port, input int context_id, input int error_expected,
                                  input string what);
    int state, error;
    logic [31:0] count;
    alarm_seen = 1'b0;
    start_capture(port, context_id, 100);
    repeat (200) next_cycle();
    wait_capture_end(20_000, state, error);
    bus_read(COUNT, count);
    check(error == error_expected, $sformatf("%s: error %0d, expected %0d", what, error, error_expected));
    check(count == 0, $sformatf("%s: CAPTURE_COUNT %0d after a rejected start", what, count));
    check(alarm_seen, $sformatf("%s: capture alarm not raised", what));
  endtask

  // plans: contexts and their containers
  function automatic plan_t base_plan();
    plan_t result;
    result = '0;
    result.version = 2'd1;
    result.subband[0] = '{enable: 1'b1, first: 5'd4, width: 5'd6};
    for (int s = 2; s < 8; s++) result.slot[0][s] = '{valid: 1'b1, context_id: 4'd0, fresh: 1'b0};
    result.subband[1] = '{enable: 1'b1, first: 5'd12, width: 5'd10};
    for (int s = 0; s < 10; s++) result.slot[1][s] = '{valid: 1'b1, context_id: 4'd1, fresh: 1'b0};
    result.subband[2] = '{enable: 1'b1, first: 5'd23, width: 5'd9};
    for (int s = 3; s < 12; s++) result.slot[2][s] = '{valid: 1'b1, context_id: 4'd2, fresh: 1'b0};
    result.subband[8] = '{enable: 1'b1, first: 5'd0, width: 5'd3};
    for (int s = 12; s < 15; s++) result.slot[0][s] = '{valid: 1'b1, context_id: 4'd8, fresh: 1'b0};
    for (int s = 0; s < 3; s++) result.slot[3][s] = '{valid: 1'b1, context_id: 4'd8, fresh: 1'b0};
    result.subband[9] = '{enable: 1'b1, first: 5'd20, width: 5'd1};
    result.slot[1][12] = '{valid: 1'b1, context_id: 4'd9, fresh: 1'b0};
    return result;
  endfunction

  // a plan switch at the link frame after the next superframe start
  task automatic switch_plan(input plan_t next, output longint switch_frame);
    switch_frame = ((position >>> 5) / 16 + 2) * 16;
    plans.push_back('{from_frame: switch_frame, plan: next});
  endtask

  int state, error;
  bit ready, early;
  logic [31:0] value, count, frame;
  longint switch_frame;
  plan_t moved;

  // With the HyperRAM clock at 70 MHz (+hr_half=7143) a 9-channel container outruns the writes,
  // so the write FIFO fills and the capture stops with every counted sample valid.
  task automatic overflow_run();
    wait ($time > 64'd300_000_000);
    repeat (2000) next_cycle();
    alarm_seen = 1'b0;
    start_capture(2, 2, 0);
    wait_capture_end(3_000_000, state, error);
    bus_read(COUNT, count);
    bus_read(FRAME, frame);
    check(error == OVERFLOW, $sformatf("9 channels at 70 MHz: error %0d, expected overflow", error));
    check(alarm_seen, "overflow: capture alarm not raised");
    check(count > 0, "overflow: no sample counted");
    build_expected(2, 2, longint'(frame), int'(count));
    check_memory(int'(count), "overflow");
    check_read_back(0, 20, "overflow");
    check_read_back(int'(count) - 20, 20, "overflow, last samples");
    check(memory.errors == 0, "HyperRAM model errors");
    $display("snapshot overflow: %0d checks, %0d failures, %0d samples before the overflow", checks, failures,
             count);
    $display("%s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  endtask

  // Starts swept across a change of the port's map. Both start checks must judge one map: the
  // map of frame F for a start taken CHECK_LEAD cycles or less before frame F begins, the map of
  // frame F - 1 for an earlier one (Ports and registers, where requests meet).
  localparam int CHECK_LEAD = 4;
  localparam int OFFSET_FIRST = -8;
  localparam int OFFSET_LAST = 4;

  typedef enum int {JUDGED_OLD, JUDGED_NEW, JUDGED_NONE} judged_t;

  // context 1 with its 10 slots moved from port 1 to port 3
  function automatic plan_t wide_moved_plan();
    plan_t result;
    result = base_plan();
    for (int s = 0; s < 10; s++) result.slot[1][s] = '0;
    for (int s = 3; s < 13; s++) result.slot[3][s] = '{valid: 1'b1, context_id: 4'd1, fresh: 1'b0};
    return result;
  endfunction

  // One start at the given cycle offset from the first cycle of the new map at the plan input.
  // The outcome tells which map was judged, because the two maps give different errors.
  task automatic start_at_switch(input string name, input plan_t old_plan, input plan_t new_plan,
                                 input int old_error, input int new_error, input int offset,
                                 output judged_t judged);
    longint first, switch_frame, target;
    int start_state, start_error;
    bit start_alarm;
    string outcome, seen, taken, documented;

    first = (position >>> 5) + 1;
    switch_frame = first + 3;
    plans.push_back('{from_frame: first, plan: old_plan});
    plans.push_back('{from_frame: switch_frame, plan: new_plan});
    plans.push_back('{from_frame: switch_frame + 4, plan: old_plan});
    target = switch_frame * 32 + offset;

    // start
    wait (position == target - 1);
    alarm_seen = 1'b0;
    next_cycle();
    request = '{valid: 1'b1, write: 1'b1, address: CONTROL, data: control_word(1, 1, 1, 0)};
    next_cycle();
    request = '0;
    repeat (23) next_cycle();
    read_status(start_state, start_error, ready, early);
    start_alarm = alarm_seen;

    // outcome
    judged = JUDGED_NONE;
    if (start_state == IDLE && start_alarm && start_error == old_error) begin
      judged = JUDGED_OLD;
    end else if (start_state == IDLE && start_alarm && start_error == new_error) begin
      judged = JUDGED_NEW;
    end
    if (start_state == ARMED)
      outcome = "armed";
    else if (start_state != IDLE)
      outcome = $sformatf("accepted, state %0d", start_state);
    else if (!start_alarm)
      outcome = $sformatf("no alarm, error %0d", start_error);
    else if (start_error == TOO_WIDE)
      outcome = "too wide";
    else if (start_error == NO_CONTAINER)
      outcome = "no container";
    else
      outcome = $sformatf("error %0d", start_error);
    if (judged == JUDGED_OLD)
      seen = "map of frame F - 1";
    else if (judged == JUDGED_NEW)
      seen = "map of frame F";
    else
      seen = "neither map";
    if (offset < 0)
      taken = $sformatf("cycle %0d of frame F - 1", offset + 32);
    else
      taken = $sformatf("cycle %0d of frame F", offset);
    if (offset >= -CHECK_LEAD)
      documented = "map of frame F";
    else
      documented = "map of frame F - 1";
    $display("snapshot switch start, case %s, offset %0d (%s): %s, %s", name, offset, taken, outcome, seen);
    check(judged != JUDGED_NONE, $sformatf("case %s, start at offset %0d: %s, which neither map gives", name,
                                           offset, outcome));
    if (judged != JUDGED_NONE)
      check(seen == documented, $sformatf("case %s, start at offset %0d judged the %s, expected the %s", name,
                                          offset, seen, documented));

    // An accepted start is stopped and written out before the next one.
    if (start_state != IDLE) begin
      bus_write(CONTROL, control_word(1, 1, 0, 1));
      wait_capture_end(200_000, start_state, start_error);
      repeat (3000) next_cycle();
    end
    wait ((position >>> 5) > switch_frame + 4);
  endtask

  // Case a: the port gains a 10-slot container of the context at the switch. Case b: it loses one.
  task automatic switch_start_run();
    judged_t judged;

    wait ($time > 64'd200_000_000);
    repeat (2000) next_cycle();
    bus_write(LENGTH, 32'd64);
    for (int which = 0; which < 2; which++) begin
      judged_t last;
      int changes;
      last = JUDGED_OLD;
      changes = 0;
      for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
        if (which == 0)
          start_at_switch("a", wide_moved_plan(), base_plan(), NO_CONTAINER, TOO_WIDE, offset, judged);
        else
          start_at_switch("b", base_plan(), wide_moved_plan(), TOO_WIDE, NO_CONTAINER, offset, judged);
        if (judged != JUDGED_NONE && judged != last) begin
          changes++;
          last = judged;
        end
      end

      // from the old map to the new one exactly once over the sweep
      check(changes == 1 && last == JUDGED_NEW,
            $sformatf("case %s: the judged map changes %0d times over the sweep, expected once from frame F - 1 to F",
                      which == 0 ? "a" : "b", changes));
    end

    check(memory.errors == 0, "HyperRAM model errors");
    $display("snapshot switch starts: %0d checks, %0d failures, offsets %0d to %0d", checks, failures,
             OFFSET_FIRST, OFFSET_LAST);
    $display("%s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  endtask

  initial begin
    plans.push_back('{from_frame: 0, plan: base_plan()});
    repeat (20) next_cycle();
    rst = 1'b0;
    #(1_000_000);
    hr_async_rst = 1'b0;
    if ($test$plusargs("overflow")) overflow_run();
    if ($test$plusargs("switch_starts")) switch_start_run();

    // registers after reset, and a start before the memory is initialized
    bus_read(STATUS, value);
    check(value == 0, $sformatf("CAPTURE_STATUS 0x%08h after reset", value));
    bus_read(COUNT, value);
    check(value == 0, $sformatf("CAPTURE_COUNT 0x%08h after reset", value));
    bus_write(CONTROL, control_word(2, 5, 0, 0) | 32'hFFFC_F0FC);
    bus_read(CONTROL, value);
    check(value == control_word(2, 5, 0, 0), $sformatf("CAPTURE_CONTROL reads 0x%08h", value));
    bus_write(LENGTH, 32'hFFFF_FFFF);
    bus_read(LENGTH, value);
    check(value == 32'h003F_FFFF, $sformatf("CAPTURE_LENGTH reads 0x%08h", value));
    capture_rejected(0, 0, NOT_READY, "start before the HyperRAM is initialized");

    // The power-up time of the device is 150 us.
    wait ($time > 64'd200_000_000);
    repeat (2000) next_cycle();

    // rejected starts
    capture_rejected(1, 1, TOO_WIDE, "10-channel context");
    capture_rejected(0, 5, NO_CONTAINER, "disabled context");
    capture_rejected(0, 2, NO_CONTAINER, "context without a container in the port");

    // captures that end by their length, 6, 9, 3 and 1 channels
    capture_by_length(0, 0, 3000, 200, "6-channel container");
    capture_by_length(2, 2, 9000, 100, "9-channel container");
    capture_by_length(3, 8, 1000, 50, "3-channel container in its second port");
    capture_by_length(1, 9, 300, 50, "1-channel container");

    // a start while running is ignored, reads while running return zero and set read too early
    start_capture(0, 0, 6000);
    repeat (2000) next_cycle();
    bus_write(CONTROL, control_word(2, 2, 1, 0));
    bus_read(READ_DATA, value);
    check(value == 0, $sformatf("READ_DATA 0x%08h while running", value));
    read_status(state, error, ready, early);
    check(state == RUNNING && early, $sformatf("state %0d, read too early %0d while running", state, early));
    wait_capture_end(400_000, state, error);
    bus_read(COUNT, count);
    bus_read(FRAME, frame);
    check(state == DONE && error == NO_ERROR && count == 6000,
          $sformatf("capture with a second start: state %0d error %0d count %0d", state, error, count));
    build_expected(0, 0, longint'(frame), 6000);
    check_memory(6000, "capture with a second start");
    read_status(state, error, ready, early);
    check(early, "read too early kept until READ_ADDRESS is written");
    check_read_back(5990, 10, "capture with a second start");

    // reads faster than the fetch return zero and set read too early
    bus_write(READ_ADDRESS, 32'd100, FIRST_READ);
    for (int i = 0; i < 40; i++) bus_read(READ_DATA, value, 3);
    read_status(state, error, ready, early);
    check(early, "read too early not set by back-to-back reads");
    check_read_back(200, 20, "after reads too early");

    // stop bit, with the whole memory as the length
    start_capture(0, 0, 0);
    repeat (20_000) next_cycle();
    bus_write(CONTROL, control_word(0, 0, 0, 1));
    wait_capture_end(100_000, state, error);
    bus_read(COUNT, count);
    bus_read(FRAME, frame);
    check(error == STOPPED, $sformatf("stopped capture: error %0d", error));
    check(count > 1000 && count < 5000, $sformatf("stopped capture: %0d samples", count));
    build_expected(0, 0, longint'(frame), int'(count));
    check_memory(int'(count), "stopped capture");
    check_read_back(int'(count) - 10, 10, "stopped capture");

    // the container moves to other slots at a plan switch and the samples stay contiguous
    start_capture(0, 0, 4000);
    moved = base_plan();
    for (int s = 2; s < 8; s++) moved.slot[0][s] = '0;
    for (int s = 6; s < 12; s++) moved.slot[0][s] = '{valid: 1'b1, context_id: 4'd0, fresh: 1'b0};
    switch_plan(moved, switch_frame);
    wait_capture_end(400_000, state, error);
    bus_read(COUNT, count);
    bus_read(FRAME, frame);
    check(state == DONE && error == NO_ERROR && count == 4000,
          $sformatf("container moved: state %0d error %0d count %0d", state, error, count));
    build_expected(0, 0, longint'(frame), 4000);
    check_memory(4000, "container moved within its port");

    // the container leaves the port at a plan switch
    start_capture(0, 0, 0);
    moved = base_plan();
    for (int s = 2; s < 8; s++) moved.slot[0][s] = '0;
    for (int s = 3; s < 9; s++) moved.slot[3][s] = '{valid: 1'b1, context_id: 4'd0, fresh: 1'b0};
    switch_plan(moved, switch_frame);
    wait_capture_end(200_000, state, error);
    bus_read(COUNT, count);
    bus_read(FRAME, frame);
    check(error == NO_CONTAINER, $sformatf("container left the port: error %0d", error));
    check(longint'(count) == 6 * (switch_frame - longint'(frame)),
          $sformatf("container left the port: %0d samples, %0d frames from %0d to the switch at %0d", count,
                    switch_frame - longint'(frame), frame, switch_frame));
    build_expected(0, 0, longint'(frame), int'(count));
    check_memory(int'(count), "container left the port");
    plans.push_back('{from_frame: ((position >>> 5) / 16 + 2) * 16, plan: base_plan()});
    repeat (40 * 32) next_cycle();

    // the start waits for a container that is not new
    moved = base_plan();
    for (int s = 2; s < 8; s++) moved.slot[0][s].fresh = 1'b1;
    switch_plan(moved, switch_frame);
    plans.push_back('{from_frame: switch_frame + 9, plan: base_plan()});
    wait ((position >>> 5) == switch_frame + 2);
    start_capture(0, 0, 600);
    wait_capture_end(200_000, state, error);
    bus_read(FRAME, frame);
    bus_read(COUNT, count);
    check(longint'(frame) == switch_frame + 9 && error == NO_ERROR && count == 600,
          $sformatf("start over new containers: CAPTURE_FRAME %0d, expected %0d, error %0d count %0d", frame,
                    switch_frame + 9, error, count));
    build_expected(0, 0, switch_frame + 9, 600);
    check_memory(600, "start over new containers");

    // a reset of the HyperRAM domain alone stops the capture, and a start in the first cycle after
    start_capture(0, 0, 0);
    repeat (30_000) next_cycle();
    hr_async_rst = 1'b1;
    repeat (300) next_cycle();
    bus_read(STATUS, value);
    check(value[1:0] != RUNNING && value[1:0] != ARMED && value[6:4] == NOT_READY,
          $sformatf("HyperRAM reset in mid-capture: CAPTURE_STATUS 0x%08h", value));
    bus_read(COUNT, count);
    bus_read(FRAME, frame);
    @(posedge clk);
    #100;
    hr_async_rst = 1'b0;
    request = '{valid: 1'b1, write: 1'b1, address: CONTROL, data: control_word(0, 0, 1, 0)};
    next_cycle();
    request = '0;
    repeat (400) next_cycle();
    read_status(state, error, ready, early);
    check(error == NOT_READY && state != RUNNING && state != ARMED,
          $sformatf("start in the first cycle after a HyperRAM reset: state %0d error %0d", state, error));
    bus_read(COUNT, value);
    check(value == count, $sformatf("CAPTURE_COUNT %0d kept through the rejected start, was %0d", value, count));
    // The samples counted before the reset must still read back once the memory is ready again.
    repeat (30_000) next_cycle();
    build_expected(0, 0, longint'(frame), int'(count));
    check(count > 1000, $sformatf("HyperRAM reset in mid-capture: only %0d samples counted", count));
    check_memory(int'(count), "samples counted before a HyperRAM reset");
    check_read_back(0, 20, "samples counted before a HyperRAM reset");
    check_read_back(int'(count) - 20, 20, "last samples counted before a HyperRAM reset");
    capture_by_length(0, 0, 500, 20, "capture after a HyperRAM reset");

    check(memory.errors == 0, "HyperRAM model errors");
    $display("snapshot unit: %0d checks, %0d failures, %0d HyperRAM writes, %0d reads, %0d RESET# pulses",
             checks, failures, memory.writes, memory.reads, memory.resets);
    $display("%s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end


  initial begin
    #(64'd40_000_000_000);
    $display("FAIL: time-out at cycle %0d", cycle);
    $display("snapshot unit: %0d checks, %0d failures", checks, failures + 1);
    $fatal(1, "time-out");
  end

endmodule
