// System registers on the register bus: identity, status and alarms, control, PPS offset,
// frame counter, capture phases, ADC state and clock status.
// Alarm inputs are latched into ALARM and cleared by writing ones. The PLL lock alarms live in
// pll_monitor on the reference clock so that they survive the core reset that a PLL A loss
// causes, and a clear of them is sent there with a toggle handshake. The unit also counts
// core cycles since the last PPS edge for the missing-PPS alarm.
module system_registers import das_pkg::*; #(
  // core cycles between PPS pulses
  parameter int SECOND = 120_000_000
) (
  input  logic clk,
  input  logic rst,
  input  grid_t grid,
  input  reg_request_t request,
  output reg_reply_t reply,
  // capture units
  output logic [N_BANDS-1:0] capture_train,
  output logic [N_BANDS-1:0][2:0] target_phase,
  input  logic [N_BANDS-1:0][2:0] capture_phase,
  input  logic [N_BANDS-1:0] capture_alarm,
  input  logic [N_BANDS-1:0][3:0] capture_status,
  // frame timer and PPS pin
  output logic [15:0] pps_offset,
  output logic align_request,
  input  logic pps_alarm,
  input  logic aligned,
  input  logic pps,
  // PLL monitor, reference clock domain
  input  logic [1:0] pll_locked,
  input  logic [1:0] pll_lost,
  input  logic [1:0] pll_alarm,
  input  logic       pll_clear_ack,
  output logic       pll_clear_toggle,
  output logic [1:0] pll_clear_bits,
  // snapshot unit
  input  logic snapshot_alarm,
  output logic [2:0] alarm
);

  localparam logic [31:0] ID_VALUE = 32'h5D45_0200;
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_ALARM = 16'h0002;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0003;
  localparam logic [15:0] ADDRESS_PPS_OFFSET = 16'h0004;
  localparam logic [15:0] ADDRESS_FRAME = 16'h0005;
  localparam logic [15:0] ADDRESS_CAPTURE_PHASE = 16'h0006;
  localparam logic [15:0] ADDRESS_ADC_STATE = 16'h0007;
  localparam logic [15:0] ADDRESS_CLOCK_STATUS = 16'h0008;

  // 1.25 s without a PPS edge
  localparam int MISSING = SECOND + SECOND / 4;
  localparam int MISSING_BITS = $clog2(MISSING + 1);

  // input registers
  reg_request_t bus;
  logic [31:0] frame;
  logic [N_BANDS-1:0][2:0] phase_in;
  logic [N_BANDS-1:0] capture_alarm_in;
  logic [N_BANDS-1:0][3:0] capture_status_in;
  logic pps_alarm_in;
  logic aligned_in;
  logic snapshot_alarm_in;

  reg_port bus_port (.clk, .rst, .request, .port(bus));

  always_ff @(posedge clk) begin
    frame <= grid.frame;
    phase_in <= capture_phase;
    capture_alarm_in <= capture_alarm;
    capture_status_in <= capture_status;
    pps_alarm_in <= pps_alarm;
    aligned_in <= aligned;
    snapshot_alarm_in <= snapshot_alarm;
  end

  logic write;
  logic read;

  assign write = bus.valid && bus.write;
  assign read = bus.valid && !bus.write;

  // reference clock levels
  logic [1:0] pll_locked_sync;
  logic [1:0] pll_lost_sync;
  logic [1:0] pll_alarm_sync;
  logic       pll_ack_sync;

  sync_level #(.WIDTH(7)) pll_sync (
    .clk, .in({pll_locked, pll_lost, pll_alarm, pll_clear_ack}),
    .out({pll_locked_sync, pll_lost_sync, pll_alarm_sync, pll_ack_sync})
  );

  // PPS pin, synchronized here for the missing-PPS count
  (* async_reg = "true" *) logic pps_meta, pps_sync;
  logic pps_last;
  logic [MISSING_BITS-1:0] since_edge;
  logic pps_recent;
  logic pps_missing;

  always_ff @(posedge clk) begin
    pps_meta <= pps;
    pps_sync <= pps_meta;
    pps_last <= pps_sync;
  end

  always_ff @(posedge clk) begin
    if (rst)
      since_edge <= MISSING_BITS'(MISSING);
    else if (pps_sync && !pps_last)
      since_edge <= '0;
    else if (since_edge != MISSING_BITS'(MISSING))
      since_edge <= since_edge + 1'b1;
  end

  assign pps_recent = since_edge != MISSING_BITS'(MISSING);
  assign pps_missing = aligned_in && !pps_recent;

  // alarm inputs, bit for bit as ALARM
  logic [6:0] live;
  logic [6:0] clear;

  assign live = {snapshot_alarm_in, pll_lost_sync, pps_missing, pps_alarm_in, capture_alarm_in};
  assign clear = write && bus.address == ADDRESS_ALARM ? bus.data[6:0] : '0;

  // latched alarms of the core domain; bits 4 and 5 are held by pll_monitor
  logic [6:0] latched;

  always_ff @(posedge clk) begin
    if (rst)
      latched <= '0;
    else
      latched <= latched & ~clear | live;
  end

  // PLL alarm clear. The toggle and its bits are held through a core reset, as the toggle
  // handshake requires, and a new clear waits until the last one is acknowledged. A cleared
  // bit reads as zero from the write on unless its PLL is still lost. The extra cycle after
  // the acknowledge covers a one-cycle skew between the acknowledge and the alarm levels in
  // their synchronizers.
  /* verilator lint_off PROCASSINIT */
  logic       clear_toggle = 1'b0;
  logic [1:0] clear_bits = '0;
  /* verilator lint_on PROCASSINIT */
  logic [1:0] clear_wanted;
  logic       clear_busy;
  logic       clear_busy_last;
  logic [1:0] pll_shown;

  assign clear_busy = clear_toggle != pll_ack_sync;

  // These flip-flops have no reset, so they are also held while rst is high, in which the
  // request register may not yet hold its reset value.
  always_ff @(posedge clk) begin
    if (!rst && !clear_busy && clear_wanted != '0) begin
      clear_toggle <= ~clear_toggle;
      clear_bits <= clear_wanted;
    end
  end

  always_ff @(posedge clk) begin
    clear_busy_last <= clear_busy;
    if (rst)
      clear_wanted <= '0;
    else if (!clear_busy && clear_wanted != '0)
      clear_wanted <= clear[5:4];
    else
      clear_wanted <= clear_wanted | clear[5:4];
  end

  assign pll_shown = pll_alarm_sync & ~clear_wanted &
                     ~(clear_busy || clear_busy_last ? clear_bits : 2'b00) | pll_lost_sync;
  assign pll_clear_toggle = clear_toggle;
  assign pll_clear_bits = clear_bits;

  logic [6:0] alarm_register;

  assign alarm_register = {latched[6], pll_shown, latched[3:0]};

  // alarm pins: ADC 0, ADC 1, timing and clocks
  always_ff @(posedge clk)
    alarm <= {|alarm_register[5:2], alarm_register[1:0]};

  // Target phases have no reset and keep their value through core and board resets. The
  // capture reloads its stored phase only when a target changes, so a reset followed by a
  // write of the same target keeps the phase it has tracked.
  /* verilator lint_off PROCASSINIT */
  logic [N_BANDS-1:0][2:0] target_store = {N_BANDS{3'd3}};
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst && write && bus.address == ADDRESS_CAPTURE_PHASE)
      target_store <= {bus.data[6:4], bus.data[2:0]};
  end

  assign target_phase = target_store;

  // control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      pps_offset <= '0;
      align_request <= 1'b0;
      capture_train <= '0;
    end else begin
      align_request <= 1'b0;
      if (write && bus.address == ADDRESS_CONTROL) begin
        align_request <= bus.data[0];
        capture_train <= bus.data[2:1];
      end
      if (write && bus.address == ADDRESS_PPS_OFFSET)
        pps_offset <= bus.data[15:0];
    end
  end

  // read
  always_ff @(posedge clk) begin
    if (rst || !read) begin
      reply <= '0;
    end else begin
      case (bus.address)
        ADDRESS_ID: reply <= ID_VALUE;
        ADDRESS_STATUS: reply <= {25'd0, live};
        ADDRESS_ALARM: reply <= {25'd0, alarm_register};
        ADDRESS_CONTROL: reply <= {29'd0, capture_train, 1'b0};
        ADDRESS_PPS_OFFSET: reply <= {16'd0, pps_offset};
        ADDRESS_FRAME: reply <= frame;
        ADDRESS_CAPTURE_PHASE: reply <= {17'd0, phase_in[1], 1'b0, phase_in[0], 1'b0,
                                         target_store[1], 1'b0, target_store[0]};
        ADDRESS_ADC_STATE: reply <= {20'd0, capture_status_in[1], 4'd0, capture_status_in[0]};
        ADDRESS_CLOCK_STATUS: reply <= {28'd0, aligned_in, pps_recent, pll_locked_sync};
        default: reply <= '0;
      endcase
    end
  end

endmodule
