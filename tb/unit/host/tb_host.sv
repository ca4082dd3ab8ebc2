// Host unit, system registers and PLL monitor against the register map and bus timing
`timescale 1ps / 1ps
module tb_host;
  import das_pkg::*;

  localparam int CORE_PERIOD = 8332;
  localparam int REF_HALF = 16664;
  localparam int SCK_HALF = 10000;
  localparam int CS_HIGH_MIN = 40000;
  localparam int SECOND = 400;
  localparam int MISSING = SECOND + SECOND / 4;
  localparam logic [31:0] ID_VALUE = 32'h5D45_0200;

  localparam logic [7:0] WRITE = 8'h02;
  localparam logic [7:0] READ = 8'h0B;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] ALARM = 16'h0002;
  localparam logic [15:0] CONTROL = 16'h0003;
  localparam logic [15:0] PPS_OFFSET = 16'h0004;
  localparam logic [15:0] FRAME = 16'h0005;
  localparam logic [15:0] CAPTURE_PHASE = 16'h0006;
  localparam logic [15:0] ADC_STATE = 16'h0007;
  localparam logic [15:0] CLOCK_STATUS = 16'h0008;
  localparam logic [15:0] OUTSIDE [8] = '{16'h0009, 16'h000F, 16'h0060, 16'h0100, 16'h1002,
                                          16'h1013, 16'h8004, 16'hFFFF};
  localparam logic [15:0] PLAN_COMMIT = 16'h0020;
  // allocator addresses, which the system registers must leave unanswered
  localparam logic [15:0] PLAN_ADDRESSES [4] = '{16'h0010, 16'h001F, 16'h0020, 16'h005F};

  int checks = 0;
  int failures = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("FAIL %0t ps: %s", $time, what);
    end
  endtask

  // clocks and the device
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic ref_clk = 1'b0;
  logic rst_n = 1'b0;
  logic sck = 1'b0;
  logic cs_n = 1'b1;
  logic [3:0] host_value = 4'h0;
  logic host_drive = 1'b0;
  logic [3:0] io_out;
  logic io_oe;
  logic [3:0] bus;

  grid_t grid = '0;
  logic [N_BANDS-1:0] capture_train;
  logic [N_BANDS-1:0][2:0] target_phase;
  logic [N_BANDS-1:0][2:0] capture_phase = '0;
  logic [N_BANDS-1:0] capture_alarm = '0;
  logic [N_BANDS-1:0][3:0] capture_status = '0;
  logic [15:0] pps_offset;
  logic align_request;
  logic pps_alarm = 1'b0;
  logic aligned = 1'b0;
  logic pps = 1'b0;
  logic snapshot_alarm = 1'b0;
  logic [1:0] pll_lock = '0;
  logic [2:0] system_alarm;
  logic commit_dropped;

  // A board reset or a PLL A loss stops the core clock, low.
  bit clock_stopped = 1'b0;

  initial begin
    #(CORE_PERIOD / 2);
    forever begin
      clk = !clock_stopped;
      #(CORE_PERIOD / 2);
      clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  always #(REF_HALF) ref_clk = ~ref_clk;

  // The board pulls the data lines up, so an undriven line reads 1.
  assign bus = io_oe ? io_out : host_drive ? host_value : 4'hF;

  localparam int UNITS = 1;

  reg_request_t request;
  reg_reply_t [UNITS-1:0] replies;

  host_if #(.UNITS(UNITS)) dut (
    .clk, .rst, .qspi_sck(sck), .qspi_cs_n(cs_n), .qspi_io_in(bus), .qspi_io_out(io_out),
    .qspi_io_oe(io_oe), .request, .replies, .commit_dropped
  );

  logic [1:0] pll_locked;
  logic [1:0] pll_lost;
  logic [1:0] pll_alarm;
  logic pll_clear_ack;
  logic pll_clear_toggle;
  logic [1:0] pll_clear_bits;
  logic pll_alarm_any;

  pll_monitor plls (
    .ref_clk, .rst_n, .pll_lock, .clear_toggle(pll_clear_toggle), .clear_bits(pll_clear_bits),
    .locked(pll_locked), .lost(pll_lost), .alarm(pll_alarm), .clear_ack(pll_clear_ack),
    .alarm_any(pll_alarm_any)
  );

  system_registers #(.SECOND(SECOND)) system (
    .clk, .rst, .grid, .request, .reply(replies[0]),
    .capture_train, .target_phase, .capture_phase, .capture_alarm, .capture_status,
    .pps_offset, .align_request, .pps_alarm, .aligned, .pps,
    .pll_locked, .pll_lost, .pll_alarm, .pll_clear_ack, .pll_clear_toggle, .pll_clear_bits,
    .snapshot_alarm, .alarm(system_alarm)
  );

  // alarm pins as das_top drives them
  logic [2:0] alarm_pins;

  assign alarm_pins = {system_alarm[2] | pll_alarm_any, system_alarm[1:0]};

  // Bus rule: a unit's reply is zero except exactly REG_READ_LATENCY cycles after a read
  // request at its port.
  logic [REG_READ_LATENCY:0] read_history = '0;
  int replies_seen = 0;

  always @(posedge clk) begin
    read_history <= {read_history[REG_READ_LATENCY-1:0], request.valid && !request.write};
    for (int u = 0; u < UNITS; u++)
      if (replies[u] !== '0 && !read_history[REG_READ_LATENCY - 1])
        check(0, $sformatf("unit %0d replies 0x%08h outside the cycle of a read", u, replies[u]));
      else if (replies[u] !== '0)
        replies_seen++;
    if (request.valid === 1'b1)
      @(negedge clk) check(request.valid === 1'b0, "request valid for more than one cycle");
  end

  // Side-effect monitors. The realign and training requests are counted
  // by their rising edges, since the register map leaves open whether they are pulses or levels.
  int align_seen = 0;
  int train_seen [N_BANDS];
  logic align_last = 1'b0;
  logic [N_BANDS-1:0] train_last = '0;
  logic [15:0] offset_forbidden [$];

  always @(posedge clk) begin
    align_last <= align_request;
    train_last <= capture_train;
    if (align_request === 1'b1 && align_last !== 1'b1) align_seen <= align_seen + 1;
    for (int n = 0; n < N_BANDS; n++)
      if (capture_train[n] === 1'b1 && train_last[n] !== 1'b1) train_seen[n] <= train_seen[n] + 1;
    foreach (offset_forbidden[i])
      if (pps_offset == offset_forbidden[i])
        check(0, $sformatf("PPS_OFFSET output took the value 0x%04h of a transfer that must have no effect",
                           pps_offset));
  end

  // Contention is checked on every simulation step while both sides could drive.
  always @(io_oe, host_drive)
    if (io_oe === 1'b1 && host_drive === 1'b1)
      check(0, "image and host drive the data lines at the same time");

  // one transfer
  event handover;
  longint unsigned handed_over = 0;

  // Drives one transfer in mode 0 and checks the read data timing. stop_after cuts the transfer
  // with CS# after that many rising edges, -1 runs it to the end.
  task automatic transfer(input logic [7:0] command, input logic [15:0] address,
                          input logic [31:0] data, output logic [31:0] read_data,
                          input int stop_after = -1, input int cs_high = CS_HIGH_MIN);
    logic [3:0] nibbles [$];
    logic [3:0] before_rise [22];
    logic [3:0] after_rise [22];
    logic [3:0] at_fall [22];
    logic oe_after_rise [22];
    logic oe_at_fall [22];
    bit is_read;
    int edges;
    int take_edge;

    is_read = command == READ;
    nibbles.push_back(command[7:4]);
    nibbles.push_back(command[3:0]);
    for (int i = 3; i >= 0; i--) nibbles.push_back(address[4*i +: 4]);
    if (!is_read)
      for (int i = 7; i >= 0; i--) nibbles.push_back(data[4*i +: 4]);
    edges = is_read ? 22 : 14;
    take_edge = is_read ? 5 : 13;
    if (stop_after >= 0 && stop_after < edges) edges = stop_after;

    // select, first nibble set up half a period before the first rising edge
    cs_n = 1'b0;
    for (int e = 0; e < edges; e++) begin
      if (e < nibbles.size()) begin
        host_drive = 1'b1;
        host_value = nibbles[e];
      end else begin
        host_drive = 1'b0;
      end
      #1000;
      if (e > 0) begin
        at_fall[e - 1] = bus;
        oe_at_fall[e - 1] = io_oe;
      end
      #(SCK_HALF - 1001);
      before_rise[e] = bus;
      if (is_read && e <= 13) check(io_oe === 1'b0, $sformatf("data lines driven before rising edge %0d of a read", e));
      if (!is_read) check(io_oe === 1'b0, "data lines driven during a write");
      #1;
      sck = 1'b1;
      if (e == take_edge) begin
        handed_over++;
        -> handover;
      end
      #1000;
      after_rise[e] = bus;
      oe_after_rise[e] = io_oe;
      #(SCK_HALF - 1000);
      sck = 1'b0;
    end

    // deselect after the last falling edge
    #1000;
    if (edges > 0) begin
      at_fall[edges - 1] = bus;
      oe_at_fall[edges - 1] = io_oe;
    end
    #1000;
    host_drive = 1'b0;
    cs_n = 1'b1;
    #1000;
    check(io_oe === 1'b0, "data lines still driven after CS# rose");

    // Nibble i must be on the lines from shortly after rising edge 13 + i until edge 14 + i.
    read_data = 'x;
    if (is_read && edges == 22) begin
      for (int i = 0; i < 8; i++) begin
        read_data[4 * (7 - i) +: 4] = before_rise[14 + i];
        check(oe_after_rise[13 + i] === 1'b1 && oe_at_fall[13 + i] === 1'b1,
              $sformatf("read nibble %0d not driven from rising edge %0d", i, 13 + i));
        check(after_rise[13 + i] === before_rise[14 + i] && at_fall[13 + i] === before_rise[14 + i],
              $sformatf("read nibble %0d not launched on rising edge %0d (0x%h after it, 0x%h sampled)",
                        i, 13 + i, after_rise[13 + i], before_rise[14 + i]));
      end
    end

    #(cs_high - 2000);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                input int cs_high = CS_HIGH_MIN);
    logic [31:0] unused;
    transfer(WRITE, address, data, unused, -1, cs_high);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data,
                               input int cs_high = CS_HIGH_MIN);
    transfer(READ, address, 32'h0, data, -1, cs_high);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    read_register(address, value);
    check(value === expected, $sformatf("%s: 0x%04h read 0x%08h, expected 0x%08h",
                                        what, address, value, expected));
  endtask

  // Starts the next transfer at a fixed phase to the core clock, so that a hand-over falls on the
  // same core edge in every run of a sweep.
  task automatic core_phase(input int offset);
    @(posedge clk);
    #(offset);
  endtask

  task automatic core_cycles(input int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  // A write with its effect measured in core edges after the hand-over, used to place the
  // ALARM clear below: PPS_OFFSET acts on the same edge as the clear.
  int write_edge;

  task automatic measure_write(input int phase);
    logic [15:0] previous;
    write_edge = -1;
    previous = pps_offset;
    core_phase(phase);
    fork
      write_register(PPS_OFFSET, {16'h0, ~previous});
      begin
        @handover;
        for (int k = 1; k <= 24 && write_edge < 0; k++) begin
          @(posedge clk);
          #1;
          if (pps_offset !== previous) write_edge = k;
        end
      end
    join
    check(write_edge > 0, "PPS_OFFSET write never reached its output");
  endtask

  int read_edge_worst = 0;

  // Edge after the hand-over on which the read value is loaded, from a read of ID after a
  // read of zero.
  task automatic measure_read(input int phase);
    logic [31:0] value;
    int edge_count;
    expect_register(16'h0009, 32'h0, "read before the read latency measurement");
    core_phase(phase);
    edge_count = -1;
    fork
      read_register(ID, value);
      begin
        @handover;
        for (int k = 1; k <= 24 && edge_count < 0; k++) begin
          @(posedge clk);
          #1;
          if (dut.read_value === ID_VALUE) edge_count = k;
        end
      end
    join
    check(value === ID_VALUE, "ID in the read latency measurement");
    check(edge_count > 0 && edge_count <= 8, $sformatf("read value loaded on core edge %0d after the hand-over",
                                                        edge_count));
    if (edge_count > read_edge_worst) read_edge_worst = edge_count;
  endtask

  // ALARM clear with alarm pulses placed on every core edge around the write
  task automatic alarm_clear_sweep(input int phase);
    int results [2][24];
    int first_set;
    logic [31:0] value;

    measure_write(phase);

    for (int position = 0; position < 24; position++) begin
      capture_alarm = 2'b01;
      core_cycles(2);
      capture_alarm = 2'b00;
      core_cycles(2);
      expect_register(ALARM, 32'h1, "ADC 0 alarm latched before the sweep");

      // Bit 0 is cleared by the write, bit 1 is not. Both rise for one cycle, seen at core edge
      // position + 1 after the hand-over.
      core_phase(phase);
      fork
        write_register(ALARM, 32'h1);
        begin
          @handover;
          repeat (position) @(posedge clk);
          #1;
          capture_alarm = 2'b11;
          @(posedge clk);
          #1;
          capture_alarm = 2'b00;
        end
      join
      read_register(ALARM, value);
      results[0][position] = value[0];
      results[1][position] = value[1];
      check(value[1] === 1'b1,
            $sformatf("ALARM bit 1 rising at core edge %0d after the hand-over of a clear of bit 0 was lost",
                      position + 1));
      check(value[31:2] === 0, "ALARM unused bits not zero");
      write_register(ALARM, 32'h7F);
      expect_register(ALARM, 32'h0, "ALARM after clearing all bits");
    end

    // The clear must act on exactly one core edge. A pulse seen on that edge stays set.
    first_set = -1;
    for (int position = 0; position < 24; position++)
      if (results[0][position] == 1 && first_set < 0) first_set = position;
    for (int position = 0; position < 24; position++)
      check(results[0][position] == (first_set >= 0 && position >= first_set),
            $sformatf("ALARM bit 0 after a clear with its alarm at core edge %0d is %0d",
                      position + 1, results[0][position]));
    $display("ALARM clear sweep at phase %0d ps: alarm kept from core edge %0d, writes take effect on edge %0d",
             phase, first_set + 1, write_edge);

    // The alarm input is registered once at the unit, so a pulse that the input sees before
    // edge first_set + 2 reaches the latch on that edge, the edge of the clear.
    check(first_set + 2 == write_edge,
          $sformatf("alarm rising in the cycle of the clear lost: kept from edge %0d, clear at edge %0d",
                    first_set + 1, write_edge));
  endtask

  // reset sweep: a write with its hand-over at a given distance from the reset release
  task automatic reset_handover(input int distance, input bit handover_first, output logic [31:0] result);
    logic [31:0] value;
    logic [31:0] id_value;
    logic [31:0] unused;

    // odd count of hand-overs, with a PPS_OFFSET write as the held request
    if (handed_over % 2 == 1) read_register(ID, value);
    write_register(PPS_OFFSET, 32'h0ABC);
    core_cycles(8);
    check(pps_offset == 16'h0ABC, "PPS_OFFSET write before the reset not taken");

    if (!handover_first) begin
      // Reset asserted in the command phase of a read, then a write in the reset. Both
      // hand-overs fall in the reset, and the held write keeps the toggle odd.
      fork
        transfer(READ, ID, 32'h0, id_value);
        begin
          #(2 * SCK_HALF + 3000);
          rst = 1'b1;
        end
      join
      check(id_value === 32'h0, $sformatf("read in the core reset returned 0x%08h", id_value));
      write_register(PPS_OFFSET, 32'h1234);
    end else begin
      // A write handed over one core cycle before the reset, too late to be taken before it
      read_register(ID, id_value);
      fork
        write_register(PPS_OFFSET, 32'h1234);
        begin
          @handover;
          #(CORE_PERIOD);
          rst = 1'b1;
        end
      join
    end
    check(handed_over % 2 == 1, "testbench lost the toggle parity");
    core_cycles(4);
    offset_forbidden = {16'h0ABC, 16'h1234};

    // Release just after a core edge, and hand the next write over at release + distance.
    @(posedge clk);
    fork
      begin
        #(60 * CORE_PERIOD - 1000);
        check(pps_offset == 16'h0 && capture_train == '0 && system_alarm == '0,
              "registers not zero in the core reset");
        #1001;
        rst = 1'b0;
      end
      begin
        #(60 * CORE_PERIOD + 1 + distance - 13 * 2 * SCK_HALF - SCK_HALF);
        transfer(WRITE, PPS_OFFSET, 32'h5A5A, unused);
      end
    join
    read_register(PPS_OFFSET, result);
    offset_forbidden = {};
    check(target_phase == {3'd5, 3'd2}, "target phase output lost in the core reset");
    expect_register(CAPTURE_PHASE, 32'h0000_6152, "CAPTURE_PHASE after the core reset");
    expect_register(ID, ID_VALUE, "ID after the core reset");
    expect_register(PPS_OFFSET, result, "PPS_OFFSET read twice after the core reset");
  endtask

  // A core reset asserted at a given delay after the hand-over of an ID read, held for 40
  // core cycles. A read that meets the reset before its value is shifted out returns zero, and
  // a read handed over in the first core cycle after the release returns the register.
  task automatic reset_in_read(input int delay);
    logic [31:0] value;
    core_phase(delay % CORE_PERIOD);
    fork
      read_register(ID, value, 4 * CORE_PERIOD);
      begin
        @handover;
        #(delay);
        rst = 1'b1;
      end
    join
    if (delay < 8 * 2 * SCK_HALF - 2 * CORE_PERIOD)
      check(value === 32'h0, $sformatf("read with a core reset %0d ps after its hand-over returned 0x%08h",
                                       delay, value));
    else
      check(value === 32'h0 || value === ID_VALUE,
            $sformatf("read with a core reset %0d ps after its hand-over returned 0x%08h", delay, value));

    @(posedge clk);
    #(40 * CORE_PERIOD);
    rst = 1'b0;
    core_cycles(2);
    expect_register(ID, ID_VALUE, "ID after a reset in the dummy cycles");
  endtask

  // An ID read handed over at a given number of half core cycles from the last edge of a
  // core reset. The core takes it in the cycle that access shows, or not at all if the
  // synchronized toggle changed in the reset.
  int first_cycle_reads = 0;

  task automatic read_at_release(input int half_cycles);
    logic [31:0] value;
    int access_cycle;
    @(posedge clk);
    #1;
    rst = 1'b1;
    access_cycle = -1;
    // Edge 40 after the assertion is the last one in reset, and cycle k runs from edge
    // 39 + k to edge 40 + k. The hand-over sits a quarter cycle before the half-cycle point.
    fork
      begin
        #(40 * CORE_PERIOD);
        rst = 1'b0;
        for (int k = 1; k <= 16 && access_cycle < 0; k++) begin
          @(negedge clk);
          if (dut.master.access === 1'b1) access_cycle = k;
        end
      end
      begin
        #(40 * CORE_PERIOD + half_cycles * CORE_PERIOD / 2 - CORE_PERIOD / 4 - 11 * SCK_HALF);
        read_register(ID, value);
      end
    join
    if (access_cycle > 0)
      check(value === ID_VALUE, $sformatf("ID read taken in core cycle %0d after the release returned 0x%08h",
                                          access_cycle, value));
    else
      check(value === 32'h0, $sformatf("ID read handed over in the reset returned 0x%08h", value));
    if (access_cycle == 1 && value === ID_VALUE) first_cycle_reads++;
    $display("core reset: read handed over %0d half cycles from the last reset edge, taken in cycle %0d", half_cycles,
             access_cycle);
  endtask

  // Dropped commits: a PLAN_COMMIT write handed over while the core is in reset is never issued
  // and is reported by one commit_dropped pulse after the release.
  int dropped_seen = 0;
  int commits_issued = 0;

  always @(posedge clk) begin
    if (commit_dropped === 1'b1) begin
      dropped_seen++;
      check(rst === 1'b0, "commit_dropped raised in the core reset");
      @(negedge clk) check(commit_dropped === 1'b0, "commit_dropped high for more than one cycle");
    end
  end

  always @(posedge clk)
    if (request.valid === 1'b1 && request.write === 1'b1 && request.address == PLAN_COMMIT) commits_issued++;

  // A PLAN_COMMIT write handed over at a given number of half core cycles from the last edge of
  // a core reset, or a commit in the reset with a read behind it handed over there instead. The
  // read replaces the commit's operands on the SCK side while the commit is still being dropped.
  task automatic commit_at_release(input int half_cycles, input bit read_behind);
    logic [31:0] value;
    int access_cycle;
    int dropped_before;
    int issued_before;
    int dropped_cycle;
    string behind;
    behind = read_behind ? " with a read behind it" : "";
    @(posedge clk);
    #1;
    rst = 1'b1;
    access_cycle = -1;
    dropped_cycle = -1;
    dropped_before = dropped_seen;
    issued_before = commits_issued;
    fork
      begin
        #(80 * CORE_PERIOD);
        rst = 1'b0;
        for (int k = 1; k <= 16; k++) begin
          @(negedge clk);
          if (dut.master.access === 1'b1 && access_cycle < 0) access_cycle = k;
          if (commit_dropped === 1'b1 && dropped_cycle < 0) dropped_cycle = k;
        end
      end
      begin
        // the write's hand-over is 27 SCK half periods from its start, the read's 39 and CS# high
        #(80 * CORE_PERIOD + half_cycles * CORE_PERIOD / 2 - CORE_PERIOD / 4 -
          (read_behind ? 39 * SCK_HALF + CS_HIGH_MIN + 1000 : 27 * SCK_HALF));
        write_register(PLAN_COMMIT, 32'h1);
        if (read_behind) read_register(ID, value);
      end
    join
    core_cycles(4);
    if (read_behind || access_cycle < 0) begin
      check(dropped_seen == dropped_before + 1 && commits_issued == issued_before,
            $sformatf("commit handed over %0d half cycles from the last reset edge%s: %0d drops, %0d issued",
                      half_cycles, behind, dropped_seen - dropped_before, commits_issued - issued_before));
      check(dropped_cycle >= 1 && dropped_cycle <= 2,
            $sformatf("commit_dropped in core cycle %0d after the release", dropped_cycle));
    end else begin
      check(dropped_seen == dropped_before && commits_issued == issued_before + 1,
            $sformatf("commit taken in core cycle %0d after the release: %0d drops, %0d issued", access_cycle,
                      dropped_seen - dropped_before, commits_issued - issued_before));
    end
    $display("core reset: commit handed over %0d half cycles from the last reset edge%s, taken in cycle %0d, %s",
             half_cycles, behind, access_cycle,
             dropped_cycle > 0 ? $sformatf("dropped in cycle %0d", dropped_cycle) : "not dropped");
  endtask

  // A core reset that stops the core clock, as a board reset or a PLL A loss does in das_top:
  // the reset asserts at once, and no core edge comes until the clock runs again. The host
  // reads ID first or not, writes PLAN_COMMIT a number of times, then reads ID a number of
  // times. Every read in the reset returns zero, and the commits are dropped once, whatever the
  // reads behind them. With a read first, every commit is held back on the SCK side and only
  // the lost toggle reports it.
  task automatic stopped_clock_reset(input bit read_first, input int commits, input int reads);
    logic [31:0] value;
    int dropped_before;
    int issued_before;
    string what;
    what = $sformatf("core clock stopped in a reset, %0d PLAN_COMMIT writes and %0d ID reads", commits, reads);
    if (read_first) what = {what, " behind an ID read"};
    dropped_before = dropped_seen;
    issued_before = commits_issued;
    expect_register(ID, ID_VALUE, "ID before the core clock stops");

    @(negedge clk);
    #1;
    rst = 1'b1;
    clock_stopped = 1'b1;
    if (read_first) begin
      read_register(ID, value);
      check(value === 32'h0, $sformatf("%s: first read returned 0x%08h", what, value));
    end
    for (int i = 0; i < commits; i++) write_register(PLAN_COMMIT, 32'h1);
    for (int i = 0; i < reads; i++) begin
      read_register(ID, value);
      check(value === 32'h0, $sformatf("%s: read %0d returned 0x%08h", what, i, value));
    end
    #(2 * CORE_PERIOD);

    // the clock runs again before the release, as after a PLL A lock
    clock_stopped = 1'b0;
    core_cycles(20);
    read_register(ID, value);
    check(value === 32'h0, $sformatf("%s: read in the reset with the clock running returned 0x%08h", what, value));
    core_cycles(20);
    rst = 1'b0;
    core_cycles(8);
    if (commits > 0)
      check(dropped_seen == dropped_before + 1 && commits_issued == issued_before,
            $sformatf("%s: %0d drops, %0d commits issued", what, dropped_seen - dropped_before,
                      commits_issued - issued_before));
    else
      check(dropped_seen == dropped_before && commits_issued == issued_before,
            $sformatf("%s: %0d drops, %0d commits issued", what, dropped_seen - dropped_before,
                      commits_issued - issued_before));
    expect_register(ID, ID_VALUE, $sformatf("ID after the %s", what));
    $display("%s: %0d drops", what, dropped_seen - dropped_before);
  endtask

  // A stopped-clock reset in which the clock runs again for five edges and stops once more, as
  // when PLL A is lost again during the link start after a lock. An ID read is handed over
  // first, so the PLAN_COMMIT behind it is held back, and the run starts at a given time before
  // its rising edge 11. A second ID read and PLAN_COMMIT follow before the clock runs for good.
  // The commits must be dropped once.
  task automatic restopped_clock_reset(input int before_edge);
    logic [31:0] value;
    int dropped_before;
    string what;
    what = $sformatf("five core edges from %0d ps before rising edge 11 of a held-back PLAN_COMMIT",
                     before_edge);
    dropped_before = dropped_seen;
    expect_register(ID, ID_VALUE, "ID before the core clock stops");

    @(negedge clk);
    #1;
    rst = 1'b1;
    clock_stopped = 1'b1;
    read_register(ID, value);
    fork
      write_register(PLAN_COMMIT, 32'h1);
      begin
        #(23 * SCK_HALF - before_edge);
        clock_stopped = 1'b0;
        repeat (5) @(posedge clk);
        clock_stopped = 1'b1;
      end
    join
    read_register(ID, value);
    write_register(PLAN_COMMIT, 32'h1);
    #(2 * CORE_PERIOD);

    clock_stopped = 1'b0;
    core_cycles(40);
    rst = 1'b0;
    core_cycles(8);
    check(dropped_seen == dropped_before + 1,
          $sformatf("%s: %0d drops", what, dropped_seen - dropped_before));
    expect_register(ID, ID_VALUE, $sformatf("ID after the reset with %s", what));
  endtask

  // PPS pulses every SECOND core cycles while pps_running
  bit pps_running = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      if (pps_running) begin
        #1;
        pps = 1'b1;
        repeat (20) @(posedge clk);
        #1;
        pps = 1'b0;
        repeat (SECOND - 21) @(posedge clk);
      end
    end
  end

  // periods of the reference clock
  task automatic wait_reference(input int periods);
    #(periods * 2 * REF_HALF);
  endtask

  // main sequence
  logic [31:0] value;
  logic [31:0] unused;
  int align_before;
  int train_before;

  initial begin
    // CS# high holds the shift logic clear, and the core reset is released after that
    #100000;
    rst_n = 1'b1;
    rst = 1'b0;
    core_cycles(4);

    // the second stop of the core clock in one reset, alone with +restop (outside CI)
    if ($test$plusargs("restop")) begin
      for (int before_edge = 0; before_edge <= 60000; before_edge += 2000)
        restopped_clock_reset(before_edge);
      $display("host bus, second clock stop: %0d checks, %0d failed", checks, failures);
      if (failures > 0) $fatal(1, "host bus test failed");
      $finish;
    end

    // identity and read-only registers
    expect_register(ID, ID_VALUE, "ID");
    write_register(ID, 32'h0);
    expect_register(ID, ID_VALUE, "ID after a write");

    // STATUS follows the alarm inputs bit for bit; PLL and PPS inputs are idle here
    for (int alarms = 0; alarms < 16; alarms++) begin
      capture_alarm = 2'(alarms);
      pps_alarm = alarms[2];
      snapshot_alarm = alarms[3];
      core_cycles(3);
      expect_register(STATUS, {25'd0, alarms[3], 3'd0, alarms[2:0]}, "STATUS");
    end
    capture_alarm = '0;
    pps_alarm = 1'b0;
    snapshot_alarm = 1'b0;
    core_cycles(3);
    write_register(STATUS, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'h0, "STATUS after a write");
    write_register(ALARM, 32'h7F);
    expect_register(ALARM, 32'h0, "ALARM cleared");

    // latching and RW1C of the alarms driven from the core domain
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      if (bit_index inside {3, 4, 5}) continue;
      capture_alarm = bit_index < 2 ? 2'(1 << bit_index) : '0;
      pps_alarm = bit_index == 2;
      snapshot_alarm = bit_index == 6;
      core_cycles(1);
      capture_alarm = '0;
      pps_alarm = 1'b0;
      snapshot_alarm = 1'b0;
      core_cycles(3);
      expect_register(ALARM, 32'(1 << bit_index), "ALARM latches a one-cycle alarm");
      expect_register(STATUS, 32'h0, "STATUS after the alarm went low");
      check(alarm_pins == (bit_index < 2 ? 3'(1 << bit_index) : bit_index == 2 ? 3'b100 : 3'b000),
            $sformatf("alarm pins %b for ALARM bit %0d", alarm_pins, bit_index));
      write_register(ALARM, 32'(~(1 << bit_index)));
      expect_register(ALARM, 32'(1 << bit_index), "ALARM write of 0 to a set bit");
      write_register(ALARM, 32'(1 << bit_index));
      expect_register(ALARM, 32'h0, "ALARM write of 1 clears");
      check(alarm_pins == 3'b000, "alarm pins after the clear");
    end
    capture_alarm = 2'b11;
    pps_alarm = 1'b1;
    snapshot_alarm = 1'b1;
    core_cycles(1);
    capture_alarm = '0;
    pps_alarm = 1'b0;
    snapshot_alarm = 1'b0;
    core_cycles(3);
    expect_register(ALARM, 32'h47, "alarms rising in one cycle");
    check(alarm_pins == 3'b111, "alarm pins with every core alarm latched");
    capture_alarm = 2'b01;
    pps_alarm = 1'b1;
    write_register(ALARM, 32'h7F);
    expect_register(ALARM, 32'h5, "ALARM clear while the alarms stay high");
    capture_alarm = '0;
    pps_alarm = 1'b0;
    core_cycles(3);
    write_register(ALARM, 32'h7F);
    expect_register(ALARM, 32'h0, "ALARM clear after the alarms fell");

    // PPS_OFFSET, with a read right behind the write
    write_register(PPS_OFFSET, 32'hFFFF_FFFF);
    expect_register(PPS_OFFSET, 32'h0000_FFFF, "PPS_OFFSET read in the next transfer");
    check(pps_offset == 16'hFFFF, "pps_offset output");
    write_register(PPS_OFFSET, 32'h1234_A5C3);
    expect_register(PPS_OFFSET, 32'h0000_A5C3, "PPS_OFFSET unused bits");
    check(pps_offset == 16'hA5C3, "pps_offset output");

    // CAPTURE_PHASE: targets 3 after configuration, measured phases read only
    check(target_phase == {3'd3, 3'd3}, "target phase output after configuration");
    expect_register(CAPTURE_PHASE, 32'h0000_0033, "CAPTURE_PHASE after configuration");
    capture_phase = {3'd5, 3'd2};
    core_cycles(2);
    expect_register(CAPTURE_PHASE, 32'h0000_5233, "CAPTURE_PHASE measured phases");
    write_register(CAPTURE_PHASE, 32'hFFFF_FFFF);
    expect_register(CAPTURE_PHASE, 32'h0000_5277, "CAPTURE_PHASE after writing ones");
    check(target_phase == {3'd7, 3'd7}, "target phase output after writing ones");
    write_register(CAPTURE_PHASE, 32'h0000_0016);
    expect_register(CAPTURE_PHASE, 32'h0000_5216, "CAPTURE_PHASE targets 6 and 1");
    check(target_phase == {3'd1, 3'd6}, "target phase output after writing 6 and 1");
    capture_phase = '0;

    // ADC_STATE: four status bits per ADC, read only
    for (int n = 0; n < 16; n++) begin
      capture_status = {4'(15 - n), 4'(n)};
      core_cycles(2);
      expect_register(ADC_STATE, 32'(((15 - n) << 8) | n), "ADC_STATE");
    end
    write_register(ADC_STATE, 32'h0);
    expect_register(ADC_STATE, 32'h0000_000F, "ADC_STATE after a write");
    capture_status = '0;

    // FRAME: the frame counter of the grid
    grid.frame = 32'hA5C3_0F96;
    core_cycles(2);
    expect_register(FRAME, 32'hA5C3_0F96, "FRAME");
    write_register(FRAME, 32'h0);
    grid.frame = 32'h0000_0001;
    core_cycles(2);
    expect_register(FRAME, 32'h0000_0001, "FRAME after a write");

    // CONTROL: realign and training requests, one bit at a time
    core_cycles(16);
    check(align_seen == 0 && train_seen[0] == 0 && train_seen[1] == 0,
          "CONTROL outputs active before any CONTROL write");
    write_register(CONTROL, 32'h1);
    core_cycles(24);
    check(align_seen == 1 && train_seen[0] == 0 && train_seen[1] == 0, "CONTROL bit 0 realign request");
    check(align_request == 1'b0, "realign request is a pulse");
    expect_register(CONTROL, 32'h0, "CONTROL bit 0 reads 0");
    write_register(CONTROL, 32'h2);
    core_cycles(24);
    check(train_seen[0] == 1 && train_seen[1] == 0, "CONTROL bit 1 trains ADC 0 only");
    expect_register(CONTROL, 32'h2, "CONTROL training bit of ADC 0");
    write_register(CONTROL, 32'h4);
    core_cycles(24);
    check(train_seen[1] == 1 && capture_train == 2'b10, "CONTROL bit 2 trains ADC 1");
    write_register(CONTROL, 32'hFFFF_FFFF);
    expect_register(CONTROL, 32'h6, "CONTROL after writing ones");
    write_register(CONTROL, 32'h0);
    expect_register(CONTROL, 32'h0, "CONTROL after writing zero");
    check(align_seen == 2, "CONTROL write of ones raised one realign request");

    // PLL monitor: no alarm before the first lock, then a loss of each PLL
    core_cycles(40);
    expect_register(ALARM, 32'h0, "ALARM before the PLLs lock");
    expect_register(CLOCK_STATUS, 32'h0, "CLOCK_STATUS before the PLLs lock");
    pll_lock = 2'b11;
    wait_reference(4);
    expect_register(CLOCK_STATUS, 32'h3, "CLOCK_STATUS with both PLLs locked");
    expect_register(STATUS, 32'h0, "STATUS with both PLLs locked");
    pll_lock = 2'b01;
    wait_reference(4);
    expect_register(STATUS, 32'h20, "STATUS while PLL B is lost");
    expect_register(ALARM, 32'h20, "ALARM while PLL B is lost");
    expect_register(CLOCK_STATUS, 32'h1, "CLOCK_STATUS while PLL B is lost");
    check(alarm_pins == 3'b100, "alarm pin 2 while PLL B is lost");
    write_register(ALARM, 32'h20);
    expect_register(ALARM, 32'h20, "ALARM clear while PLL B is still lost");
    wait_reference(6);
    expect_register(ALARM, 32'h20, "ALARM after the clear crossed while PLL B is lost");
    pll_lock = 2'b11;
    wait_reference(4);
    expect_register(STATUS, 32'h0, "STATUS after PLL B relocked");
    expect_register(ALARM, 32'h20, "ALARM after PLL B relocked");
    write_register(ALARM, 32'h10);
    wait_reference(6);
    expect_register(ALARM, 32'h20, "ALARM clear of PLL A only");
    write_register(ALARM, 32'h20);
    expect_register(ALARM, 32'h0, "ALARM read right after the PLL B clear");
    wait_reference(6);
    check(pll_alarm == 2'b00 && alarm_pins == 3'b000, "PLL alarm and pin after the clear crossed");
    expect_register(ALARM, 32'h0, "ALARM after the PLL B clear crossed");

    // A PLL A loss holds the core in reset. The alarm survives the reset, and a loss during a
    // pending clear is kept.
    @(posedge clk);
    #1;
    pll_lock = 2'b10;
    rst = 1'b1;
    wait_reference(8);
    check(alarm_pins == 3'b100, "alarm pin 2 while PLL A is lost and the core is in reset");
    pll_lock = 2'b11;
    wait_reference(8);
    @(posedge clk);
    #1;
    rst = 1'b0;
    core_cycles(4);
    expect_register(ALARM, 32'h10, "ALARM after a PLL A loss and core reset");
    expect_register(STATUS, 32'h0, "STATUS after PLL A relocked");
    write_register(ALARM, 32'h10);
    #(CORE_PERIOD);
    pll_lock = 2'b10;
    wait_reference(3);
    pll_lock = 2'b11;
    wait_reference(10);
    expect_register(ALARM, 32'h10, "PLL A loss while its clear crossed");
    write_register(ALARM, 32'h30);
    wait_reference(6);
    expect_register(ALARM, 32'h0, "ALARM after clearing both PLL bits");

    // back-to-back clears, the second one while the first is in flight
    pll_lock = 2'b00;
    wait_reference(4);
    pll_lock = 2'b11;
    wait_reference(4);
    expect_register(ALARM, 32'h30, "both PLLs lost once");
    write_register(ALARM, 32'h10);
    write_register(ALARM, 32'h20);
    expect_register(ALARM, 32'h0, "two PLL clears in a row read zero");
    wait_reference(8);
    expect_register(ALARM, 32'h0, "two PLL clears in a row after crossing");
    check(pll_alarm == 2'b00, "PLL monitor after two clears in a row");

    // The board reset clears the PLL alarms; a PLL that has not locked since is not lost.
    pll_lock = 2'b10;
    wait_reference(4);
    expect_register(ALARM, 32'h10, "PLL A lost before the board reset");
    rst_n = 1'b0;
    pll_lock = 2'b00;
    wait_reference(2);
    rst_n = 1'b1;
    wait_reference(8);
    expect_register(ALARM, 32'h0, "ALARM after the board reset");
    expect_register(CLOCK_STATUS, 32'h0, "CLOCK_STATUS after the board reset");
    pll_lock = 2'b11;
    wait_reference(4);

    // PPS: seen, aligned, missing after 1.25 seconds of the testbench's short second
    expect_register(CLOCK_STATUS, 32'h3, "CLOCK_STATUS before any PPS");
    pps_running = 1'b1;
    core_cycles(2 * SECOND);
    expect_register(CLOCK_STATUS, 32'h7, "CLOCK_STATUS with the PPS running");
    pps_running = 1'b0;
    core_cycles(2 * SECOND);
    expect_register(CLOCK_STATUS, 32'h3, "CLOCK_STATUS after the PPS stopped");
    expect_register(ALARM, 32'h0, "no PPS missing alarm before the alignment");
    pps_running = 1'b1;
    @(posedge pps);
    core_cycles(4);
    aligned = 1'b1;
    core_cycles(3 * SECOND);
    expect_register(CLOCK_STATUS, 32'hF, "CLOCK_STATUS aligned with the PPS running");
    expect_register(ALARM, 32'h0, "no PPS missing alarm with the PPS running");
    // The generator finishes the second of the edge awaited here, which is the last one.
    begin
      int raised;
      raised = -1;
      @(posedge pps);
      pps_running = 1'b0;
      for (int k = 0; k < 2 * SECOND && raised < 0; k++) begin
        @(posedge clk);
        #1;
        if (system.pps_missing === 1'b1) raised = k;
      end
      $display("PPS missing raised %0d core cycles after the last PPS edge", raised + 1);
      check(raised + 1 >= MISSING && raised + 1 <= MISSING + 4,
            $sformatf("PPS missing raised %0d cycles after the last edge, expected %0d", raised + 1, MISSING));
    end
    core_cycles(4);
    expect_register(STATUS, 32'h8, "STATUS with the PPS missing");
    expect_register(ALARM, 32'h8, "ALARM with the PPS missing");
    check(alarm_pins == 3'b100, "alarm pin 2 with the PPS missing");
    expect_register(CLOCK_STATUS, 32'hB, "CLOCK_STATUS with the PPS missing");
    write_register(ALARM, 32'h8);
    expect_register(ALARM, 32'h8, "PPS missing clear while still missing");
    pps_running = 1'b1;
    core_cycles(2 * SECOND);
    expect_register(STATUS, 32'h0, "STATUS after the PPS came back");
    write_register(ALARM, 32'h8);
    expect_register(ALARM, 32'h0, "PPS missing cleared after the PPS came back");
    pps_running = 1'b0;
    aligned = 1'b0;
    core_cycles(2 * SECOND);

    // the PLL A loss above reset the core
    write_register(PPS_OFFSET, 32'h0000_A5C3);

    // read latency and the same-edge rules, over four hand-over phases
    for (int phase = 0; phase < CORE_PERIOD; phase += 2083)
      measure_read(phase);
    $display("read value loaded at most %0d core edges after the hand-over", read_edge_worst);

    foreach (PLAN_ADDRESSES[i]) begin
      write_register(PLAN_ADDRESSES[i], 32'hFFFF_FFFF);
      expect_register(PLAN_ADDRESSES[i], 32'h0, "allocator address on the system registers alone");
    end

    // addresses outside the map read zero and change nothing
    foreach (OUTSIDE[i]) begin
      write_register(OUTSIDE[i], 32'hFFFF_FFFF);
      expect_register(OUTSIDE[i], 32'h0, "address outside the map");
    end
    expect_register(PPS_OFFSET, 32'h0000_A5C3, "PPS_OFFSET after writes outside the map");
    expect_register(ALARM, 32'h0, "ALARM after writes outside the map");
    expect_register(ID, ID_VALUE, "ID after writes outside the map");
    expect_register(CAPTURE_PHASE, 32'h0000_0016, "CAPTURE_PHASE after writes outside the map");
    expect_register(CONTROL, 32'h0, "CONTROL after writes outside the map");

    // transfers cut short by CS#, at every rising edge before the hand-over
    for (int stop = 0; stop <= 13; stop++) begin
      transfer(WRITE, PPS_OFFSET, 32'h0000_0F0F, unused, stop);
      expect_register(PPS_OFFSET, 32'h0000_A5C3, $sformatf("write cut after %0d rising edges", stop));
    end
    for (int stop = 0; stop <= 21; stop++) begin
      transfer(READ, ID, 32'h0, unused, stop);
      expect_register(PPS_OFFSET, 32'h0000_A5C3, $sformatf("read right after a read cut after %0d rising edges",
                                                           stop));
    end

    // back-to-back traffic at the minimum CS# high time, alternating registers
    for (int i = 0; i < 32; i++) begin
      value = $urandom;
      write_register(PPS_OFFSET, value);
      expect_register(PPS_OFFSET, {16'h0, value[15:0]}, "back-to-back write and read");
      write_register(CAPTURE_PHASE, value);
      expect_register(CAPTURE_PHASE, {25'd0, value[6:4], 1'b0, value[2:0]}, "back-to-back CAPTURE_PHASE");
    end

    // the RW1C cycle: the edge of a write first, then the clear swept over the same core edges
    for (int phase = 0; phase < CORE_PERIOD; phase += 2083)
      alarm_clear_sweep(phase);

    // core reset in mid-traffic, with the next write handed over around the release edge
    write_register(CAPTURE_PHASE, 32'h0000_0052);
    capture_phase = {3'd6, 3'd1};
    for (int distance = -6 * CORE_PERIOD; distance <= 3 * CORE_PERIOD; distance += CORE_PERIOD / 2) begin
      reset_handover(distance, distance % CORE_PERIOD != 0, value);
      $display("core reset: write handed over %0d ps after the release reads 0x%08h", distance, value);
      check(value === 32'h5A5A || value === 32'h0,
            $sformatf("write around the reset release read back 0x%08h", value));
      if (distance > 0)
        check(value === 32'h5A5A,
              $sformatf("write handed over %0d ps after the reset release was lost", distance));
      if (distance < -3 * CORE_PERIOD - CORE_PERIOD / 2)
        check(value === 32'h0,
              $sformatf("write handed over %0d ps before the reset release took effect", -distance));
    end

    // core reset in the dummy cycles of a read, from the hand-over to the first read nibble
    for (int delay = 0; delay <= 8 * 2 * SCK_HALF; delay += CORE_PERIOD / 2)
      reset_in_read(delay);
    for (int half_cycles = -8; half_cycles <= 2; half_cycles++)
      read_at_release(half_cycles);
    check(first_cycle_reads > 0, "no read was taken in the first core cycle after a reset");
    for (int half_cycles = -8; half_cycles <= 2; half_cycles++)
      commit_at_release(half_cycles, 1'b0);
    for (int half_cycles = -8; half_cycles <= 2; half_cycles++)
      commit_at_release(half_cycles, 1'b1);
    check(dropped_seen > 0, "no commit was dropped");

    // core reset with the core clock stopped
    stopped_clock_reset(1'b0, 0, 3);
    for (int reads = 0; reads <= 3; reads++)
      stopped_clock_reset(1'b0, 1, reads);
    for (int commits = 1; commits <= 2; commits++)
      stopped_clock_reset(1'b1, commits, 1);

    check(replies_seen > 100, $sformatf("only %0d nonzero replies seen on the bus", replies_seen));
    $display("host bus: %0d checks, %0d failed", checks, failures);
    if (failures > 0) $fatal(1, "host bus test failed");
    $finish;
  end

  initial begin
    #2_000_000_000;
    $fatal(1, "host bus test timed out");
  end

endmodule
