// Band monitor: power of the 32 channels of one band over 2^P blocks, in 1/64 dB of full scale
//
// One channel value per cycle (lane 0 of even blocks, lane 1 of odd ones) is squared by two
// multipliers and added into an exact 55-bit sum per channel. Periods alternate between two
// banks of sums, so while one period is summed the other is read, one channel per cycle, into
// the log conversion, whose results land in the POWER registers. The block number comes from
// the grid and the channel delay, and the stream's own m mod 16 is checked against it.
module band_monitor import das_pkg::*; import das_monitor_pkg::*; #(
  parameter int BAND = 0,
  parameter int CHANNEL_DELAY = T_C_MAX,   // T_C: stream of block m starts at cycle 16m + T_C
  parameter LOG2_FRAC_FILE = "rtl/gen/monitor_log2.mem"
) (
  input  logic clk,
  input  logic rst,
  input  grid_t grid,
  input  chan_stream_t chan,
  input  reg_request_t request,
  output reg_reply_t reply,
  input  logic partner_done,   // band 1 has written a period (checked by band 0)
  output logic done,           // this band has written a period
  output logic stream_error    // a block number differed from the grid, or band 1 was out of
                               // step, held until reset
);

  localparam logic [15:0] CONTROL_ADDRESS = 16'h0100;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0101;
  localparam logic [15:0] POWER_ADDRESS = 16'h0140 + 16'(32 * BAND);
  localparam bit OWNS_STATUS = BAND == 0;

  // register bus input
  reg_request_t bus;
  logic request_valid;
  logic request_write;
  logic [15:0] request_address;
  logic [4:0] request_exponent;
  logic request_enable;
  logic control_write;

  reg_port bus_port (.clk, .rst, .request, .port(bus));

  assign request_valid = bus.valid;
  assign request_write = bus.write;
  assign request_address = bus.address;
  assign request_exponent = bus.data[4:0];
  assign request_enable = bus.data[8];

  assign control_write = request_valid && request_write && request_address == CONTROL_ADDRESS;

  // MONITOR_CONTROL, with P held within the range the sums are sized for
  logic [4:0] control_exponent;
  logic control_enable;
  logic [4:0] exponent;
  logic [P_MAX-1:0] period_mask;
  logic dropped;

  function automatic logic [P_MAX-1:0] mask_of(logic [4:0] value);
    logic [P_MAX-1:0] mask;
    for (int i = 0; i < P_MAX; i++)
      mask[i] = i < P_MIN || value > 5'(i);
    return mask;
  endfunction

  function automatic logic [4:0] clamp_exponent(logic [4:0] value);
    if (value < 5'(P_MIN))
      return 5'(P_MIN);
    if (value > 5'(P_MAX))
      return 5'(P_MAX);
    return value;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      control_exponent <= '0;
      control_enable <= 1'b0;
      exponent <= 5'(P_MIN);
      period_mask <= P_MAX'(1);
      dropped <= 1'b0;
    end else begin
      dropped <= control_write;
      if (control_write) begin
        control_exponent <= request_exponent;
        control_enable <= request_enable;
        exponent <= clamp_exponent(request_exponent);
        period_mask <= mask_of(request_exponent);
      end
    end
  end

  // channel stream and grid, registered at the input (the grid as its low 24 bits, 2^19
  // frames)
  chan_stream_t chan_in;
  logic [23:0] grid_position;

  always_ff @(posedge clk) begin
    chan_in <= chan;
    grid_position <= {grid.frame[18:0], grid.cycle};
  end

  // Stream position 16m + i of the value in chan_in, and a step of the grid other than to the
  // next cycle
  logic [23:0] next_position;
  logic [23:0] position;
  logic grid_step;
  chan_stream_t chan_b;

  always_ff @(posedge clk) begin
    position <= grid_position - 24'(CHANNEL_DELAY);
    next_position <= grid_position + 24'd1;
    chan_b <= chan_in;
    if (rst)
      grid_step <= 1'b0;
    else
      grid_step <= grid_position != next_position;
  end

  // block decodes and lane choice
  logic [P_MAX-1:0] block;
  logic [3:0] block_cycle;
  logic lane;

  assign block = position[4 +: P_MAX];
  assign block_cycle = position[3:0];
  assign lane = block[0];

  logic first_c, last_c, counted_c, drop_c;
  logic [4:0] exponent_c;
  logic [4:0] channel_c;
  cplx18_t value_c;
  logic block_error_c;

  always_ff @(posedge clk) begin
    first_c <= control_enable && block_cycle == 4'd0 && (block & period_mask) == '0;
    last_c <= block_cycle == 4'd15 && (block | ~period_mask) == '1;
    exponent_c <= exponent;
    channel_c <= chan_b.channel[lane];
    value_c <= '{re: 18'(chan_b.data[lane].re), im: 18'(chan_b.data[lane].im)};
    if (rst) begin
      counted_c <= 1'b0;
      block_error_c <= 1'b0;
      drop_c <= 1'b0;
    end else begin
      counted_c <= chan_b.valid && chan_b.block == block[3:0];
      block_error_c <= chan_b.valid && chan_b.block != block[3:0];
      drop_c <= dropped || grid_step;
    end
  end

  logic partner_error;

  always_ff @(posedge clk) begin
    if (rst)
      stream_error <= 1'b0;
    else if (block_error_c || partner_error)
      stream_error <= 1'b1;
  end

  // period state
  logic active;
  logic bank;
  logic start, continuing, in_period, finish;
  logic [4:0] period_exponent, finished_exponent;
  logic bank_c;

  assign continuing = active && !drop_c;
  assign start = first_c;
  assign in_period = start || continuing;
  assign finish = in_period && last_c;
  assign bank_c = start ? !bank : bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      bank <= 1'b0;
    end else begin
      active <= in_period && !finish;
      bank <= bank_c;
    end
    if (start)
      period_exponent <= exponent_c;
    if (finish)
      finished_exponent <= period_exponent;
  end

  // squares, three cycles from operands to product
  logic signed [35:0] square_re, square_im;

  chan_mult square_re_unit (.clk, .clear(1'b0), .a(value_c.re), .b(value_c.re), .p(square_re));
  chan_mult square_im_unit (.clk, .clear(1'b0), .a(value_c.im), .b(value_c.im), .p(square_im));

  // control of each value through the squares (stages d to h)
  typedef struct packed {
    logic write;
    logic finish;
    logic bank;
    logic [4:0] channel;
  } step_t;

  step_t step_d, step_e, step_f, step_g, step_h;
  logic start_d, start_e, start_f;

  always_ff @(posedge clk) begin
    {step_d.bank, step_d.channel} <= {bank_c, channel_c};
    {step_e.bank, step_e.channel} <= {step_d.bank, step_d.channel};
    {step_f.bank, step_f.channel} <= {step_e.bank, step_e.channel};
    {step_g.bank, step_g.channel} <= {step_f.bank, step_f.channel};
    {step_h.bank, step_h.channel} <= {step_g.bank, step_g.channel};
    if (rst) begin
      {step_d.write, step_d.finish, step_e.write, step_e.finish} <= '0;
      {step_f.write, step_f.finish, step_g.write, step_g.finish} <= '0;
      {step_h.write, step_h.finish} <= '0;
      {start_d, start_e, start_f} <= '0;
    end else begin
      {step_d.write, step_d.finish} <= {in_period && counted_c, finish};
      {step_e.write, step_e.finish} <= {step_d.write, step_d.finish};
      {step_f.write, step_f.finish} <= {step_e.write, step_e.finish};
      {step_g.write, step_g.finish} <= {step_f.write, step_f.finish};
      {step_h.write, step_h.finish} <= {step_g.write, step_g.finish};
      {start_d, start_e, start_f} <= {start, start_d, start_e};
    end
  end

  // Channel sums, two banks of 32. Every write goes to both copies: copy A is read back for
  // the sum and copy B by the log conversion, so neither waits for the other.
  (* ram_style = "block" *) logic [SUM_BITS-1:0] sums_a [64];
  (* ram_style = "block" *) logic [SUM_BITS-1:0] sums_b [64];

  logic [SUM_BITS-1:0] stored_f, stored_g;
  logic [35:0] power_g;
  logic [SUM_BITS-1:0] sum_h;

  always_ff @(posedge clk)
    stored_f <= sums_a[{step_e.bank, step_e.channel}];

  always_ff @(posedge clk) begin
    if (step_h.write) begin
      sums_a[{step_h.bank, step_h.channel}] <= sum_h;
      sums_b[{step_h.bank, step_h.channel}] <= sum_h;
    end
  end

  // A channel stays fresh from the start of its bank's period until its first value, so a
  // first value replaces the old sum and a channel without values reads as zero. The start
  // sets the bank's bits a cycle after its own value looked, so that value is fresh by rule.
  logic [1:0][31:0] fresh;
  logic fresh_g;

  always_ff @(posedge clk) begin
    fresh_g <= start_f || fresh[step_f.bank][step_f.channel];
    for (int b = 0; b < 2; b++)
      for (int c = 0; c < 32; c++)
        if (start_f && step_f.bank == 1'(b))
          fresh[b][c] <= 1'b1;
        else if (step_h.write && step_h.bank == 1'(b) && step_h.channel == 5'(c))
          fresh[b][c] <= 1'b0;
  end

  always_ff @(posedge clk) begin
    stored_g <= stored_f;
    power_g <= 36'(square_re) + 36'(square_im);
    sum_h <= (fresh_g ? '0 : stored_g) + SUM_BITS'(power_g);
  end

  // Log conversion of a finished period, channels 0 to 31 one per cycle. Its bank is next
  // written 33 cycles after the period ends at the soonest (P = 1), and the last read comes a
  // cycle before that. The fresh bits are taken at the finish, because the next start of the
  // bank sets them while channel 31 is still to be read.
  logic converting;
  logic [4:0] convert_channel;
  logic convert_bank;
  logic [31:0] convert_fresh;
  logic signed [19:0] convert_offset;
  logic [31:0] written_fresh;

  always_comb begin
    written_fresh = fresh[step_h.bank];
    if (step_h.write)
      written_fresh[step_h.channel] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      converting <= 1'b0;
    else if (step_h.finish)
      converting <= 1'b1;
    else if (converting)
      converting <= convert_channel != 5'd31;
    if (step_h.finish)
      convert_channel <= '0;
    else if (converting)
      convert_channel <= convert_channel + 5'd1;
    if (step_h.finish) begin
      convert_bank <= step_h.bank;
      convert_fresh <= written_fresh;
      convert_offset <= 20'(4096 * SUM_BITS - L_FS) - 20'(finished_exponent) * 20'sd4096;
    end else if (converting) begin
      convert_fresh <= convert_fresh >> 1;
    end
  end

  // read, then the 13 cycles of monitor_log
  localparam int LOG_LATENCY = 13;

  logic [SUM_BITS-1:0] convert_read, convert_sum;
  logic [1:0] read_zero;
  logic signed [15:0] power;
  logic [LOG_LATENCY+1:0] power_write;
  logic [LOG_LATENCY+1:0] power_last;
  logic [LOG_LATENCY+1:0][4:0] power_channel;

  always_ff @(posedge clk) begin
    convert_read <= sums_b[{convert_bank, convert_channel}];
    convert_sum <= convert_read;
    read_zero <= {read_zero[0], convert_fresh[0]};
    power_channel <= {power_channel[LOG_LATENCY:0], convert_channel};
    if (rst) begin
      power_write <= '0;
      power_last <= '0;
    end else begin
      power_write <= {power_write[LOG_LATENCY:0], converting};
      power_last <= {power_last[LOG_LATENCY:0], converting && convert_channel == 5'd31};
    end
  end

  monitor_log #(.LOG2_FRAC_FILE(LOG2_FRAC_FILE)) log_unit (
    .clk, .sum(convert_sum), .zero(read_zero[1]), .offset(convert_offset), .power
  );

  // POWER registers in LUT RAM, two sets. A period is written into the set behind the one
  // the bus reads, and the sets change over with the write of channel 31, in the same cycle
  // as the count, so a host that sees one count twice has read one period. The two bands
  // take the same grid and the same writes and their conversion has a fixed delay, so both
  // change over in one cycle. The registers read -32,768 until the first change.
  (* ram_style = "distributed" *) logic [15:0] power_store [64];
  logic front;
  logic written;
  logic change;

  assign change = power_write[LOG_LATENCY+1] && power_last[LOG_LATENCY+1];

  always_ff @(posedge clk) begin
    if (power_write[LOG_LATENCY+1])
      power_store[{!front, power_channel[LOG_LATENCY+1]}] <= power;
    if (rst) begin
      front <= 1'b0;
      written <= 1'b0;
      done <= 1'b0;
    end else begin
      front <= front ^ change;
      written <= written || change;
      done <= change;
    end
  end

  // MONITOR_STATUS. Band 1's done comes two cycles after band 0's change, and a band 1 that
  // is out of step sets stream_error of band 0.
  logic partner_in;
  logic done_last;
  logic [15:0] period_count;
  logic first_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      partner_in <= 1'b0;
      done_last <= 1'b0;
      period_count <= '0;
      first_pending <= 1'b1;
      partner_error <= 1'b0;
    end else begin
      partner_in <= OWNS_STATUS && partner_done;
      done_last <= OWNS_STATUS && done;
      if (change) begin
        period_count <= period_count + 16'd1;
        first_pending <= 1'b0;
      end
      if (partner_in != done_last)
        partner_error <= 1'b1;
    end
  end

  // register bus reply
  always_ff @(posedge clk) begin
    if (rst || !request_valid || request_write)
      reply <= '0;
    else if (request_address[15:5] == POWER_ADDRESS[15:5])
      reply <= {16'd0, written ? power_store[{front, request_address[4:0]}] : 16'(ZERO_POWER)};
    else if (OWNS_STATUS && request_address == CONTROL_ADDRESS)
      reply <= {23'd0, control_enable, 3'd0, control_exponent};
    else if (OWNS_STATUS && request_address == STATUS_ADDRESS)
      reply <= {first_pending, 15'd0, period_count};
    else
      reply <= '0;
  end

endmodule
