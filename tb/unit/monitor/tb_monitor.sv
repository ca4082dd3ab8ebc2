// Band monitors of both bands against the reference power, through the register bus
`timescale 1ns / 1ps
module tb_monitor;
  import das_pkg::*;

  localparam int T_C = T_C_MAX;
  localparam int DEADLINE = 1024;
  localparam int GAP = 8;                     // cycles between register requests
  localparam longint GRID_START = (64'd1 << 37) - (64'd1 << 19);  // the frame counter wraps before P = 20

  localparam logic [15:0] CONTROL = 16'h0100;
  localparam logic [15:0] STATUS = 16'h0101;
  localparam logic [15:0] POWER = 16'h0140;

  import "DPI-C" function void monitor_tones_clear(input int band);
  import "DPI-C" function void monitor_tone_add(input int band, input real frequency, input real amplitude,
                                                input real phase);
  import "DPI-C" function void monitor_channel_block(input int band, input longint m);
  import "DPI-C" function int monitor_channel_re(input int band, input int channel);
  import "DPI-C" function int monitor_channel_im(input int band, input int channel);
  import "DPI-C" function int monitor_reference_power(input longint unsigned sum, input int p);

  int checks = 0;
  int failures = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 40) $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // clock, grid and the units
  logic clk = 1'b0;
  logic rst = 1'b1;   // driven 1 ns after the clock edge, as every testbench input
  longint cycle = 0;
  longint position = GRID_START;        // 32F + t
  grid_t grid;
  chan_stream_t [N_BANDS-1:0] chan;
  reg_request_t request = '0;
  reg_reply_t [N_BANDS-1:0] replies;
  reg_reply_t reply;
  logic partner_done;
  logic [N_BANDS-1:0] stream_error;

  always #4 clk = ~clk;

  assign grid.frame = position[36:5];
  assign grid.cycle = position[4:0];
  assign reply = replies[0] | replies[1];

  band_monitor #(.BAND(0)) monitor0 (
    .clk, .rst, .grid, .chan(chan[0]), .request, .reply(replies[0]),
    .partner_done, .done(), .stream_error(stream_error[0])
  );

  band_monitor #(.BAND(1)) monitor1 (
    .clk, .rst, .grid, .chan(chan[1]), .request, .reply(replies[1]),
    .partner_done(1'b0), .done(partner_done), .stream_error(stream_error[1])
  );

  // stimulus of each band
  typedef enum int {ZERO, TONES, RANDOM, CONSTANT, FULL_SCALE} mode_t;
  mode_t mode [N_BANDS] = '{ZERO, ZERO};
  int invalid_one_in = 0;           // 0: every block valid
  longint invalid_from = -1;        // blocks from here to invalid_to are not valid
  longint invalid_to = -1;
  int seed = 1;

  logic signed [VALUE_BITS-1:0] block_re [N_BANDS][N_CHANNELS];
  logic signed [VALUE_BITS-1:0] block_im [N_BANDS][N_CHANNELS];
  logic block_valid [N_BANDS];
  int order [N_BANDS][2][16];

  function automatic int lane_channel(input int lane, input int index);
    if (lane == 0) return index == 0 ? 0 : 2 * index - 1;
    return index == 0 ? 31 : 2 * index;
  endfunction

  function automatic logic signed [VALUE_BITS-1:0] random_value(input int channel);
    int bits;
    bits = (channel * 7 + $urandom_range(0, 3)) % (VALUE_BITS + 1);
    if (bits == 0) return 0;
    return VALUE_BITS'($signed($urandom_range(0, (1 << bits) - 1)) - (1 << (bits - 1)));
  endfunction

  task automatic make_block(input int band, input longint m);
    case (mode[band])
      TONES: begin
        monitor_channel_block(band, m);
        for (int c = 0; c < N_CHANNELS; c++) begin
          block_re[band][c] = VALUE_BITS'(monitor_channel_re(band, c));
          block_im[band][c] = VALUE_BITS'(monitor_channel_im(band, c));
        end
      end
      RANDOM:
        for (int c = 0; c < N_CHANNELS; c++) begin
          block_re[band][c] = random_value(c);
          block_im[band][c] = random_value(c + 5);
        end
      CONSTANT:
        for (int c = 0; c < N_CHANNELS; c++) begin
          block_re[band][c] = VALUE_BITS'(c * 1000 - 9000 + band * 77);
          block_im[band][c] = VALUE_BITS'(c == 3 ? 0 : 4000 - c * 301);
        end
      FULL_SCALE:
        for (int c = 0; c < N_CHANNELS; c++) begin
          // the largest square, and random extremes elsewhere
          block_re[band][c] = c < 4 ? -16'sd32768 : ($urandom_range(0, 1) ? -16'sd32768 : 16'sd32767);
          block_im[band][c] = c < 4 ? -16'sd32768 : ($urandom_range(0, 1) ? -16'sd32768 : 16'sd32767);
        end
      default:
        for (int c = 0; c < N_CHANNELS; c++) begin
          block_re[band][c] = 0;
          block_im[band][c] = 0;
        end
    endcase
    block_valid[band] = !(m >= invalid_from && m <= invalid_to) &&
                        !(invalid_one_in > 0 && $urandom_range(0, invalid_one_in - 1) == 0);
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < 16; i++) order[band][lane][i] = lane_channel(lane, i);
      for (int i = 15; i > 0; i--) begin
        int j, swap;
        j = $urandom_range(0, i);
        swap = order[band][lane][i];
        order[band][lane][i] = order[band][lane][j];
        order[band][lane][j] = swap;
      end
    end
  endtask

  // reference: the configuration in force and the period sums
  int reference_p = 1;
  bit reference_enable = 1'b0;
  longint start_block = 64'h7FFF_FFFF_FFFF_FFFF;
  longint unsigned sums [N_BANDS][N_CHANNELS];
  int completed = 0;                   // periods the reference has completed since reset

  typedef struct {
    int count;
    longint end_cycle;
    int p;
    int power [N_BANDS][N_CHANNELS];
  } period_t;

  period_t periods [$];
  period_t last_period;
  int expected_power [int][N_BANDS][N_CHANNELS];   // by the count that announces them

  // stream generation, one value per lane and cycle, and the reference sums
  bit streaming = 1'b0;

  always @(posedge clk) begin
    longint stream_position;
    longint m;
    int index;
    cycle <= cycle + 1;
    position <= position + 1;

    stream_position = position + 1 - T_C;
    m = stream_position >>> 4;
    index = int'(stream_position & 15);
    if (streaming && index == 0)
      for (int b = 0; b < N_BANDS; b++) make_block(b, m);

    for (int b = 0; b < N_BANDS; b++) begin
      chan_stream_t value;
      value.valid = streaming && block_valid[b];
      value.block = 4'(m);
      for (int lane = 0; lane < 2; lane++) begin
        int c;
        c = order[b][lane][index];
        value.channel[lane] = 5'(c);
        value.data[lane].re = block_re[b][c];
        value.data[lane].im = block_im[b][c];
        // the monitor takes lane 0 of even blocks and lane 1 of odd blocks
        if (streaming && value.valid && reference_enable && m >= start_block && (m % 2) == lane)
          sums[b][c] += longint'(block_re[b][c] * block_re[b][c]) + longint'(block_im[b][c] * block_im[b][c]);
      end
      chan[b] <= value;
    end

    // a period ends with the last value of its last block
    if (streaming && reference_enable && m >= start_block && index == 15 &&
        ((m + 1) % (longint'(1) << reference_p)) == 0) begin
      period_t period;
      completed++;
      period.count = completed;
      period.end_cycle = cycle + 2;
      period.p = reference_p;
      for (int b = 0; b < N_BANDS; b++)
        for (int c = 0; c < N_CHANNELS; c++) begin
          period.power[b][c] = monitor_reference_power(sums[b][c], reference_p);
          expected_power[completed & 16'hFFFF][b][c] = period.power[b][c];
          sums[b][c] = 0;
        end
      periods.push_back(period);
    end
  end

  // register bus: a read is answered exactly REG_READ_LATENCY cycles after its request cycle, and
  // the reply is zero in every other cycle
  bit answer_due [longint];
  bit debug_trace = 1'b0;

  // Inputs change 1 ns after the clock edge, so the units take them at the next edge.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
    next_cycle();
    request = '{valid: 1'b1, write: 1'b1, address: address, data: data};
    next_cycle();
    request = '0;
    repeat (GAP - 1) next_cycle();
  endtask

  function automatic bit owned(input logic [15:0] address);
    return address == CONTROL || address == STATUS || (address >= POWER && address < POWER + 64);
  endfunction

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
    next_cycle();
    request = '{valid: 1'b1, write: 1'b0, address: address, data: 32'($urandom)};
    if (owned(address)) answer_due[cycle + REG_READ_LATENCY] = 1'b1;
    next_cycle();
    request = '0;
    repeat (REG_READ_LATENCY - 1) next_cycle();
    data = reply;
    repeat (GAP - REG_READ_LATENCY) next_cycle();
  endtask

  always @(negedge clk) begin
    if (!answer_due.exists(cycle) && reply != 0)
      check(1'b0, $sformatf("reply 0x%08h in a cycle without an answer due", reply));
    if (debug_trace && (request.valid || reply != 0))
      $display("cycle %0d rst %0d request %0d %0d 0x%04h reply 0x%08h", cycle, rst, request.valid, request.write,
               request.address, reply);
  end

  // checks of the registers
  task automatic check_status(input int count, input bit first_pending, input string what);
    logic [31:0] value;
    bus_read(STATUS, value);
    check(value == {first_pending, 15'b0, 16'(count)},
          $sformatf("%s: MONITOR_STATUS 0x%08h, expected count %0d and bit 31 %0d", what, value, count,
                    first_pending));
  endtask

  task automatic check_all_power(input int power [N_BANDS][N_CHANNELS], input string what);
    logic [31:0] value;
    for (int b = 0; b < N_BANDS; b++)
      for (int c = 0; c < N_CHANNELS; c++) begin
        bus_read(POWER + 16'(32 * b + c), value);
        check(value == {16'h0000, 16'(power[b][c])},
              $sformatf("%s: POWER[%0d][%0d] 0x%08h, expected %0d", what, b, c, value, power[b][c]));
      end
  endtask

  // Wait until the deadline of the next completed period, then check its count and values. The
  // full read takes 64 requests, so it needs periods of at least 2,048 cycles.
  task automatic check_next_period(input string what);
    period_t period;
    wait (periods.size() > 0);
    period = periods.pop_front();
    wait (cycle >= period.end_cycle + DEADLINE);
    check_status(period.count, 1'b0, $sformatf("%s, period %0d at its deadline", what, period.count));
    check_all_power(period.power, $sformatf("%s, period %0d", what, period.count));
    check_status(period.count, 1'b0, $sformatf("%s, period %0d after reading", what, period.count));
    last_period = period;
  endtask

  // The count and results of the last period the reference completed, which has had its time
  task automatic check_current(input string what);
    int power [N_BANDS][N_CHANNELS];
    check_status(completed, 1'b0, $sformatf("%s, count stands", what));
    power = expected_power[completed & 16'hFFFF];
    check_all_power(power, $sformatf("%s, results stand", what));
  endtask

  // For short periods: count, a few POWER registers, count again; compared when the count held.
  task automatic sample_short_periods(input int samples, input int registers, input string what);
    logic [31:0] count_before, count_after;
    int b, c, k;
    logic [31:0] values [4];
    int compared = 0;
    for (int s = 0; s < samples; s++) begin
      bus_read(STATUS, count_before);
      b = $urandom_range(0, 1);
      c = $urandom_range(0, 32 - registers);
      for (int i = 0; i < registers; i++) bus_read(POWER + 16'(32 * b + c + i), values[i]);
      bus_read(STATUS, count_after);
      k = int'(count_before[15:0]);
      if (count_before == count_after && k != 0 && expected_power.exists(k)) begin
        compared++;
        for (int i = 0; i < registers; i++)
          check(values[i] == {16'h0000, 16'(expected_power[k][b][c + i])},
                $sformatf("%s: POWER[%0d][%0d] %0d with the count at %0d, expected %0d (%0d in the next period)",
                          what, b, c + i, $signed(values[i][15:0]), k, expected_power[k][b][c + i],
                          expected_power.exists(k + 1) ? expected_power[k + 1][b][c + i] : 99999));
      end
    end
    check(compared >= samples / 4, $sformatf("%s: only %0d of %0d samples were consistent", what, compared,
                                             samples));
  endtask

  // Writes MONITOR_CONTROL a few cycles after the stream of a period's first block has begun,
  // so that the next period starts one whole period later under any reading of the rule. With
  // inside_p, the write also falls after the first 2^p blocks of a period of 2^inside_p blocks. With
  // lead, it comes that many cycles before the next period instead, far outside the stream delay.
  task automatic configure(input int p, input bit enable, input logic [31:0] extra = 0,
                           input int inside_p = 0, input int lead = 0);
    longint period_cycles;
    longint outer_cycles;
    period_cycles = 16 * (longint'(1) << p);
    outer_cycles = 16 * (longint'(1) << inside_p);
    wait ((position - T_C) % period_cycles == (lead > 0 ? period_cycles - lead : 1) &&
          (inside_p == 0 || (position - T_C) % outer_cycles > period_cycles));
    next_cycle();
    request = '{valid: 1'b1, write: 1'b1, address: CONTROL, data: extra | {23'b0, enable, 3'b0, 5'(p)}};
    reference_enable = 1'b0;
    next_cycle();
    request = '0;
    reference_p = p;
    reference_enable = enable;
    start_block = ((position - T_C) / period_cycles + 1) * (longint'(1) << p);
    for (int b = 0; b < N_BANDS; b++)
      for (int c = 0; c < N_CHANNELS; c++) sums[b][c] = 0;
    periods.delete();
    repeat (GAP - 1) next_cycle();
  endtask

  task automatic core_reset(input int cycles);
    next_cycle();
    rst = 1'b1;
    reference_enable = 1'b0;
    completed = 0;
    periods.delete();
    expected_power.delete();
    repeat (cycles - 1) next_cycle();
  endtask

  // the whole run
  int empty_power [N_BANDS][N_CHANNELS];
  int held_power [N_BANDS][N_CHANNELS];
  logic [31:0] value;
  logic [15:0] outside [6] = '{16'h00FF, 16'h0102, 16'h013F, 16'h0180, 16'h1100, 16'h8141};

  localparam real DELTA = 3.75e6;

  initial begin
    for (int b = 0; b < N_BANDS; b++)
      for (int c = 0; c < N_CHANNELS; c++) empty_power[b][c] = -32768;
    debug_trace = $test$plusargs("trace");

    // reset values, and an access in the first cycle after the reset
    repeat (20) next_cycle();
    streaming = 1'b1;
    repeat (10) next_cycle();
    next_cycle();
    rst = 1'b0;
    request = '{valid: 1'b1, write: 1'b0, address: STATUS, data: 32'h0};
    answer_due[cycle + REG_READ_LATENCY] = 1'b1;
    next_cycle();
    request = '0;
    repeat (REG_READ_LATENCY - 1) next_cycle();
    check(reply == 32'h8000_0000, $sformatf("MONITOR_STATUS 0x%08h in the first read after reset", reply));
    repeat (GAP) next_cycle();
    bus_read(CONTROL, value);
    check(value == 0, $sformatf("MONITOR_CONTROL 0x%08h after reset", value));
    check_all_power(empty_power, "after reset");

    // addresses next to the monitor's own are not answered
    for (int i = 0; i < 6; i++) begin
      bus_read(outside[i], value);
      check(value == 0, $sformatf("read of 0x%04h outside the monitor answered 0x%08h", outside[i], value));
    end

    // tones: a full-scale centre tone, a seam tone and weaker tones, P = 8
    monitor_tones_clear(0);
    monitor_tone_add(0, 5.5 * DELTA, 8191.0, 0.3);
    monitor_tone_add(0, 20.5 * DELTA, 81.91, 1.1);
    monitor_tones_clear(1);
    monitor_tone_add(1, 11.0 * DELTA, 4095.5, 0.7);
    monitor_tone_add(1, 27.25 * DELTA, 818.0, 2.0);
    mode = '{TONES, TONES};
    configure(8, 1'b1, 32'hFFFF_FE00);
    bus_read(CONTROL, value);
    check(value == 32'h0000_0108, $sformatf("MONITOR_CONTROL reads 0x%08h after writing P = 8 and enable", value));
    check_status(0, 1'b1, "before the first period");
    for (int k = 0; k < 3; k++) check_next_period("tones, P = 8");
    check(last_period.power[0][5] >= -6 && last_period.power[0][5] <= 6,
          $sformatf("full-scale centre tone of channel 5 reads %0d/64 dB", last_period.power[0][5]));

    // random values with lost blocks, P = 9, then P = 7 written in the middle of a period: that
    // period is dropped and the results stand until the first period of P = 7
    mode = '{RANDOM, RANDOM};
    invalid_one_in = 5;
    configure(9, 1'b1);
    for (int k = 0; k < 2; k++) check_next_period("random values with invalid blocks, P = 9");
    configure(7, 1'b1, 0, 9);
    check_current("P = 7 written in mid-period");
    for (int k = 0; k < 3; k++) check_next_period("P = 7 after a write in mid-period");

    // a whole period lost reads -32768
    invalid_from = start_block + 4 * 128;
    invalid_to = start_block + 5 * 128 - 1;
    check_next_period("P = 7, period before the lost one");
    check_next_period("lost band, P = 7");
    check(last_period.power[0][0] == -32768 && last_period.power[1][31] == -32768,
          "reference of the lost period is -32768");
    invalid_from = -1;
    invalid_to = -1;

    // disable: nothing summed, the count and the results stand
    configure(7, 1'b1);
    check_next_period("P = 7 before disable");
    configure(7, 1'b0);
    repeat (4 * 2048) next_cycle();
    check_current("disabled");
    configure(7, 1'b1);
    check_next_period("re-enabled, P = 7");

    // short periods, sampled through the bus
    invalid_one_in = 7;
    configure(4, 1'b1);
    sample_short_periods(60, 4, "random values, P = 4");
    mode = '{CONSTANT, CONSTANT};
    invalid_one_in = 0;
    configure(2, 1'b1);
    sample_short_periods(40, 4, "constant values, P = 2");
    configure(1, 1'b1);
    sample_short_periods(60, 1, "constant values, P = 1");

    // reset in mid-period, then a read in the first cycle after it
    mode = '{RANDOM, TONES};
    configure(7, 1'b1);
    repeat (700) next_cycle();
    core_reset(6);
    next_cycle();
    rst = 1'b0;
    request = '{valid: 1'b1, write: 1'b0, address: POWER + 16'd37, data: 32'h0};
    answer_due[cycle + REG_READ_LATENCY] = 1'b1;
    next_cycle();
    request = '0;
    repeat (REG_READ_LATENCY - 1) next_cycle();
    check(reply == 32'h0000_8000, $sformatf("POWER[1][5] 0x%08h in the first read after a reset", reply));
    repeat (GAP) next_cycle();
    check_status(0, 1'b1, "after a reset in mid-period");
    bus_read(CONTROL, value);
    check(value == 0, $sformatf("MONITOR_CONTROL 0x%08h after a reset in mid-period", value));
    check_all_power(empty_power, "after a reset in mid-period");
    configure(7, 1'b1);
    check_next_period("after a reset, P = 7");

    // a write during reset has no effect
    core_reset(8);
    next_cycle();
    request = '{valid: 1'b1, write: 1'b1, address: CONTROL, data: 32'h0000_0107};
    next_cycle();
    request = '0;
    repeat (4) next_cycle();
    rst = 1'b0;
    repeat (GAP) next_cycle();
    bus_read(CONTROL, value);
    check(value == 0, $sformatf("MONITOR_CONTROL 0x%08h after a write during reset", value));

    // the largest sums, P = 20, across the wrap of the frame counter
    if (!$test$plusargs("quick")) begin
      mode = '{FULL_SCALE, FULL_SCALE};
      $display("P = 20 written at cycle %0d", cycle);
      configure(20, 1'b1, 0, 0, 400);
      check_next_period("full-scale values, P = 20");
    end

    check(stream_error == 0, "stream error flag raised");
    $display("monitor unit: %0d checks, %0d failures", checks, failures);
    $display("%s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // a run that hangs fails
  initial begin
    #(64'd400_000_000);
    $display("FAIL: time-out at cycle %0d", cycle);
    $display("monitor unit: %0d checks, %0d failures", checks, failures + 1);
    $fatal(1, "time-out");
  end

endmodule
