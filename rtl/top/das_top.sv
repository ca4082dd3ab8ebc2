// Downlink image top level: clocks, resets, ADC capture, link serializers, core and host bus
module das_top import das_pkg::*; #(
  // core cycles between PPS pulses; simulations of many seconds may shorten it
  parameter int PPS_SECOND = 120_000_000
) (
  input  logic ref_clk,
  input  logic rst_n,

  input  logic adc0_clk,
  input  logic [6:0] adc0_d,
  input  logic adc1_clk,
  input  logic [6:0] adc1_d,

  output logic link0_clk,
  output logic [3:0] link0_d,
  output logic link1_clk,
  output logic [3:0] link1_d,
  output logic link2_clk,
  output logic [3:0] link2_d,
  output logic link3_clk,
  output logic [3:0] link3_d,

  output logic hr_ck,
  output logic hr_ck_n,
  output logic hr_cs_n,
  output logic hr_reset_n,
  inout  wire  hr_rwds,
  inout  wire  [7:0] hr_dq,

  input  logic qspi_sck,
  input  logic qspi_cs_n,
  inout  wire  [3:0] qspi_io,
  input  logic pps,
  output logic [2:0] alarm
);

  // PLL A: 240 MHz link edge clock and 120 MHz phase clocks at 45, 90 and 135 degrees
  logic pll_a_clkop;
  logic pll_a_lock;
  logic phase45_clk;
  logic phase90_clk;
  logic phase135_clk;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(8), .CLKOP_DIV(2), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(4), .CLKOS2_CPHASE(3), .CLKOS2_FPHASE(4),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(4), .CLKOS3_CPHASE(4), .CLKOS3_FPHASE(4)
  ) pll_a (
    .CLKI(ref_clk), .CLKFB(pll_a_clkop), .RST(~rst_n), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_a_clkop), .CLKOS(phase90_clk), .CLKOS2(phase45_clk), .CLKOS3(phase135_clk),
    .LOCK(pll_a_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // link edge clocks and core clock
  logic link_eclk;
  logic link_eclk_bridged;
  logic core_clk;
  logic core_align;
  logic link_stop;
  logic link_divider_reset;
  logic link_started;

  // The bridge takes the PLL output ahead of the bank 3 ECLKSYNCB, since an ECLKSYNCB output
  // has no dedicated route into the bridge. Bank 2 then has its own sync buffer behind it.
  logic link_bridge_out;

  ECLKSYNCB link_sync (.ECLKI(pll_a_clkop), .STOP(link_stop), .ECLKO(link_eclk));
  ECLKBRIDGECS link_bridge (.CLK0(pll_a_clkop), .CLK1(pll_a_clkop), .SEL(1'b0), .ECSOUT(link_bridge_out));
  ECLKSYNCB link_bridge_sync (.ECLKI(link_bridge_out), .STOP(link_stop), .ECLKO(link_eclk_bridged));
  CLKDIVF #(.DIV("2.0")) core_divider (.CLKI(link_eclk), .RST(link_divider_reset),
                                       .ALIGNWD(core_align), .CDIVX(core_clk));

  // PLL B: HyperRAM clocks
  logic hr_clk;
  logic hr_clk90;
  logic pll_b_lock;

  EHXPLLL #(
    .CLKI_DIV(3), .CLKFB_DIV(10), .CLKOP_DIV(6), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(6), .CLKOS_FPHASE(4)
  ) pll_b (
    .CLKI(ref_clk), .CLKFB(hr_clk), .RST(~rst_n), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(hr_clk), .CLKOS(hr_clk90), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_b_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // ADC edge and word clocks
  logic adc0_eclk;
  logic adc1_eclk;
  logic adc0_word_clk;
  logic adc1_word_clk;
  logic [N_BANDS-1:0] adc_slip;

  // Both left banks would take ECLK0, and the left side has one CLKDIVF per ECLK index. ADC 1
  // therefore enters through the left edge clock bridge, which makes nextpnr give it ECLK1.
  logic adc1_bridged;

  logic [N_BANDS-1:0] adc_stop;
  logic [N_BANDS-1:0] adc_divider_reset;

  ECLKSYNCB adc0_sync (.ECLKI(adc0_clk), .STOP(adc_stop[0]), .ECLKO(adc0_eclk));
  ECLKBRIDGECS adc1_bridge (.CLK0(adc1_clk), .CLK1(adc1_clk), .SEL(1'b0), .ECSOUT(adc1_bridged));
  ECLKSYNCB adc1_sync (.ECLKI(adc1_bridged), .STOP(adc_stop[1]), .ECLKO(adc1_eclk));
  CLKDIVF #(.DIV("2.0")) adc0_divider (.CLKI(adc0_eclk), .RST(adc_divider_reset[0]),
                                       .ALIGNWD(adc_slip[0]), .CDIVX(adc0_word_clk));
  CLKDIVF #(.DIV("2.0")) adc1_divider (.CLKI(adc1_eclk), .RST(adc_divider_reset[1]),
                                       .ALIGNWD(adc_slip[1]), .CDIVX(adc1_word_clk));

  // resets
  logic board_rst;
  logic core_ready;
  logic core_rst;

  assign board_rst = ~rst_n | ~pll_a_lock;

  // After every PLL A lock the link edge clocks and the core divider restart in step with the
  // ODDRX2F, on the 90 degree clock, which the stop does not reach. The core divider phase is
  // aligned after that, and the serializers leave reset with the core.
  logic link_start_rst;

  reset_sync link_start_reset (.clk(phase90_clk), .async_rst(board_rst), .rst(link_start_rst));

  gearing_start link_start (
    .clk(phase90_clk), .rst(link_start_rst), .start(1'b1),
    .stop(link_stop), .divider_reset(link_divider_reset), .done(link_started)
  );

  core_clock_align clock_align (
    .phase90_clk, .core_clk, .async_rst(board_rst | ~link_started), .align(core_align),
    .done(core_ready)
  );

  reset_sync core_reset (.clk(core_clk), .async_rst(board_rst | ~core_ready), .rst(core_rst));

  // The host unit must be in reset from the first core edge after the clock restarts, so its
  // reset is asserted with the root at once. It is released two edges after the root, in the
  // same cycle as the copies of the other units.
  logic host_rst;

  reset_sync #(.STAGES(2)) host_reset (.clk(core_clk), .async_rst(core_rst), .rst(host_rst));

  // core and host bus
  grid_t grid;
  logic [N_BANDS-1:0] band_valid;
  adc_sample_t [N_BANDS-1:0][1:0] band_sample;
  logic [15:0] pps_offset;
  logic align_request;
  logic pps_alarm;
  logic aligned;
  logic [N_PORTS-1:0][15:0] link_word;
  logic [N_BANDS-1:0] capture_train;
  logic [N_BANDS-1:0] capture_alarm;
  logic [N_BANDS-1:0][3:0] capture_status;
  logic [3:0] qspi_out;
  logic [N_BANDS-1:0][2:0] target_phase;
  logic [N_BANDS-1:0][2:0] adc_phase;
  logic qspi_drive;

  reg_request_t reg_request;
  reg_reply_t [N_BANDS:0] core_replies;
  reg_reply_t snapshot_reply;
  logic snapshot_alarm;
  logic commit_dropped;

  // Reset and grid copies of the core for the units outside das_core: 0 the system registers,
  // 1 and 2 the capture units, 3 the snapshot unit.
  localparam int SPARE = 4;
  logic [SPARE-1:0] spare_rst;
  /* verilator lint_off UNUSEDSIGNAL */
  grid_t [SPARE-1:0] spare_grid;
  /* verilator lint_on UNUSEDSIGNAL */

  slot_stream_t [N_PORTS-1:0] port_slots;
  plan_t port_plan;

  das_core #(.PPS_SECOND(PPS_SECOND), .SPARE(SPARE)) core (
    .clk(core_clk), .rst(core_rst), .pps,
    .request(reg_request), .reply(core_replies), .commit_dropped,
    .grid, .spare_rst, .spare_grid, .band_valid, .band_sample, .pps_offset, .align_request,
    .pps_alarm, .aligned, .link_word, .port_slots, .port_plan
  );

  // Register bus: the host unit is the master, and every unit with registers takes the
  // request and ORs its reply in: the system registers, the band monitors and the allocator in
  // das_core, and the snapshot unit.
  localparam int REG_UNITS = 3 + N_BANDS;

  reg_reply_t [REG_UNITS-1:0] reg_replies;

  assign reg_replies[N_BANDS + 1:1] = core_replies;
  assign reg_replies[N_BANDS + 2] = snapshot_reply;

  host_if #(.UNITS(REG_UNITS)) host (
    .clk(core_clk), .rst(host_rst), .qspi_sck, .qspi_cs_n,
    .qspi_io_in(qspi_io), .qspi_io_out(qspi_out), .qspi_io_oe(qspi_drive),
    .request(reg_request), .replies(reg_replies), .commit_dropped
  );

  assign qspi_io = qspi_drive ? qspi_out : 4'bz;

  // PLL lock alarms on the reference clock
  logic [1:0] pll_locked;
  logic [1:0] pll_lost;
  logic [1:0] pll_alarm;
  logic pll_clear_ack;
  logic pll_clear_toggle;
  logic [1:0] pll_clear_bits;
  logic pll_alarm_any;

  pll_monitor plls (
    .ref_clk, .rst_n, .pll_lock({pll_b_lock, pll_a_lock}),
    .clear_toggle(pll_clear_toggle), .clear_bits(pll_clear_bits),
    .locked(pll_locked), .lost(pll_lost), .alarm(pll_alarm), .clear_ack(pll_clear_ack),
    .alarm_any(pll_alarm_any)
  );

  logic [2:0] system_alarm;

  system_registers #(.SECOND(PPS_SECOND)) system (
    .clk(core_clk), .rst(spare_rst[0]), .grid(spare_grid[0]),
    .request(reg_request), .reply(reg_replies[0]),
    .capture_train, .target_phase, .capture_phase(adc_phase), .capture_alarm, .capture_status,
    .pps_offset, .align_request, .pps_alarm, .aligned, .pps,
    .pll_locked, .pll_lost, .pll_alarm, .pll_clear_ack, .pll_clear_toggle, .pll_clear_bits,
    .snapshot_alarm, .alarm(system_alarm)
  );

  // The timing and clock alarm pin also follows the PLL alarms directly, because a PLL A loss
  // holds the core, and with it the system registers, in reset. Both terms are flip-flops.
  assign alarm = {system_alarm[2] | pll_alarm_any, system_alarm[1:0]};

  // ADC capture

  adc_capture capture0 (
    .core_clk, .core_rst(spare_rst[1]), .phase45_clk, .phase90_clk, .phase135_clk,
    .word_clk(adc0_word_clk), .eclk(adc0_eclk), .pad(adc0_d), .grid(spare_grid[1]),
    .target_phase(target_phase[0]), .train(capture_train[0]), .eclk_stop(adc_stop[0]),
    .divider_reset(adc_divider_reset[0]), .slip(adc_slip[0]),
    .band_valid(band_valid[0]), .band_sample(band_sample[0]), .alarm(capture_alarm[0]),
    .phase(adc_phase[0]), .status(capture_status[0])
  );

  adc_capture capture1 (
    .core_clk, .core_rst(spare_rst[2]), .phase45_clk, .phase90_clk, .phase135_clk,
    .word_clk(adc1_word_clk), .eclk(adc1_eclk), .pad(adc1_d), .grid(spare_grid[2]),
    .target_phase(target_phase[1]), .train(capture_train[1]), .eclk_stop(adc_stop[1]),
    .divider_reset(adc_divider_reset[1]), .slip(adc_slip[1]),
    .band_valid(band_valid[1]), .band_sample(band_sample[1]), .alarm(capture_alarm[1]),
    .phase(adc_phase[1]), .status(capture_status[1])
  );

  // links
  logic [N_PORTS-1:0][3:0] link_data;
  logic [N_PORTS-1:0] link_clock;

  link_serializer links (
    .clk(core_clk), .rst(core_rst), .eclk_lower(link_eclk), .eclk_upper(link_eclk_bridged),
    .word(link_word), .data(link_data), .clock(link_clock)
  );

  assign {link3_d, link2_d, link1_d, link0_d} = link_data;
  assign {link3_clk, link2_clk, link1_clk, link0_clk} = link_clock;

  // snapshot capture and HyperRAM
  logic [7:0] hr_dq_out;
  logic hr_drive;
  logic hr_rwds_out;
  logic hr_rwds_drive;

  snapshot snapshot_unit (
    .clk(core_clk), .rst(spare_rst[3]), .grid(spare_grid[3]), .plan(port_plan), .slots(port_slots),
    .request(reg_request), .reply(snapshot_reply), .alarm(snapshot_alarm),
    .hr_clk, .hr_clk90, .hr_async_rst(~rst_n | ~pll_b_lock),
    .hr_ck, .hr_ck_n, .hr_cs_n, .hr_reset_n,
    .hr_dq_out, .hr_dq_drive(hr_drive), .hr_dq_in(hr_dq),
    .hr_rwds_out, .hr_rwds_drive, .hr_rwds_in(hr_rwds)
  );

  assign hr_dq = hr_drive ? hr_dq_out : 8'bz;
  assign hr_rwds = hr_rwds_drive ? hr_rwds_out : 1'bz;

endmodule
