// Top of the testbench build: das_top with its pins flattened for the C++ harness
`timescale 1ns / 1ps
module tb_top #(
  parameter int PPS_SECOND = 120_000_000
) (
  input  logic        ref_clk,
  input  logic        rst_n,
  input  logic [1:0]  adc_clk,
  input  logic [13:0] adc_d,        // ADC n data pair d at bit 7n + d
  input  logic        pps,
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_drive,
  input  logic        qspi_drive_en,
  output logic [3:0]  qspi_seen,
  output logic [3:0]  link_clk,
  output logic [15:0] link_d,       // port p pair d at bit 4p + d
  output logic [2:0]  alarm,
  output logic        hr_ck,
  output logic        hr_ck_n,
  output logic        hr_cs_n,
  output logic        hr_reset_n,
  output logic [8:0]  hr_seen,      // RWDS and DQ as seen on the pins, pulled down
  output int          hr_errors,    // protocol and timing violations seen by the HyperRAM model
  // probes for diagnosis and reset timing, never used to decide a data check
  output logic        probe_core_rst,
  output logic        probe_core_root,
  output logic        probe_core_ready,
  output logic        probe_frame_start,
  output logic [1:0]  probe_band_valid,
  output logic [5:0]  probe_adc_phase
);

  // The host bus takes its own copy of the core reset, two cycles behind the root, and an access
  // in the first cycle after the reset must meet that copy released.
  assign probe_core_rst = dut.spare_rst[0];
  // root of the core reset tree, which rst_n and a PLL A loss assert at once
  assign probe_core_root = dut.core_rst;
  assign probe_core_ready = dut.core_ready;
  assign probe_frame_start = dut.core.timer.start_now;
  assign probe_band_valid = dut.band_valid;
  assign probe_adc_phase = dut.adc_phase;

  wire [3:0] qspi_io;
  wire       hr_rwds;
  wire [7:0] hr_dq;

  // Host lines are pulled up, as on the board, so a line nobody drives reads 1.
  assign qspi_io = qspi_drive_en ? qspi_drive : 4'bzzzz;
  pullup (qspi_io[0]);
  pullup (qspi_io[1]);
  pullup (qspi_io[2]);
  pullup (qspi_io[3]);
  pulldown (hr_rwds);
  for (genvar i = 0; i < 8; i++) begin : dq_pull
    pulldown (hr_dq[i]);
  end

  assign qspi_seen = qspi_io;
  assign hr_seen = {hr_rwds, hr_dq};

  // The harness counts the violations that the HyperRAM model reports. Its reference runs at
  // 30.006 MHz, so PLL B gives CK at 100.02 MHz, and tCK is taken 2 ps short to match.
  hyperram_model #(.CLOCK_PERIOD_MIN(9998), .STOP_ON_ERROR(1'b0)) memory (
    .ck(hr_ck), .ck_n(hr_ck_n), .cs_n(hr_cs_n), .reset_n(hr_reset_n), .rwds(hr_rwds), .dq(hr_dq)
  );

  assign hr_errors = memory.errors;

  logic [3:0] link0_d, link1_d, link2_d, link3_d;
  assign link_d = {link3_d, link2_d, link1_d, link0_d};

  das_top #(.PPS_SECOND(PPS_SECOND)) dut (
    .ref_clk,
    .rst_n,
    .adc0_clk(adc_clk[0]),
    .adc0_d(adc_d[6:0]),
    .adc1_clk(adc_clk[1]),
    .adc1_d(adc_d[13:7]),
    .link0_clk(link_clk[0]),
    .link0_d,
    .link1_clk(link_clk[1]),
    .link1_d,
    .link2_clk(link_clk[2]),
    .link2_d,
    .link3_clk(link_clk[3]),
    .link3_d,
    .hr_ck,
    .hr_ck_n,
    .hr_cs_n,
    .hr_reset_n,
    .hr_rwds,
    .hr_dq,
    .qspi_sck,
    .qspi_cs_n,
    .qspi_io,
    .pps,
    .alarm
  );

endmodule
