// Netlist smoke run of das_top: frames with their sync word and consecutive numbers on every port
`timescale 1ps / 1ps
module tb_gate;

  // The reference half period of 16,664 ps puts the PLL bit time on a whole picosecond grid.
  localparam int REF_HALF = 16664;
  localparam int ADC_HALF = 2083;
  localparam int BIT_TIME = 2083;
  localparam int FRAMES_NEEDED = 8;
  localparam longint TIME_LIMIT = 40_000_000;

  logic ref_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] adc_clk = 2'b00;
  logic [6:0] adc0_d = '0;
  logic [6:0] adc1_d = '0;
  logic pps = 1'b0;
  logic qspi_sck = 1'b0;
  logic qspi_cs_n = 1'b0;

  wire [3:0] link_clk;
  wire [3:0] link_d [4];
  wire hr_ck, hr_ck_n, hr_cs_n, hr_reset_n;
  wire hr_rwds;
  wire [7:0] hr_dq;
  wire [3:0] qspi_io;
  wire [2:0] alarm;

  pullup (qspi_io[0]);
  pullup (qspi_io[1]);
  pullup (qspi_io[2]);
  pullup (qspi_io[3]);

  das_top dut (
    .ref_clk, .rst_n,
    .adc0_clk(adc_clk[0]), .adc0_d, .adc1_clk(adc_clk[1]), .adc1_d,
    .link0_clk(link_clk[0]), .link0_d(link_d[0]), .link1_clk(link_clk[1]), .link1_d(link_d[1]),
    .link2_clk(link_clk[2]), .link2_d(link_d[2]), .link3_clk(link_clk[3]), .link3_d(link_d[3]),
    .hr_ck, .hr_ck_n, .hr_cs_n, .hr_reset_n, .hr_rwds, .hr_dq,
    .qspi_sck, .qspi_cs_n, .qspi_io, .pps, .alarm
  );

  // reference, ADC clocks and random ADC data changing a quarter period before each clock edge
  initial forever #(REF_HALF) ref_clk = ~ref_clk;

  initial begin
    #(ADC_HALF / 2);
    forever #(ADC_HALF) adc_clk[0] = ~adc_clk[0];
  end

  initial begin
    #(ADC_HALF / 3);
    forever #(ADC_HALF) adc_clk[1] = ~adc_clk[1];
  end

  logic [30:0] lfsr = 31'h1234_5678;

  initial begin
    #(ADC_HALF / 4);
    forever begin
      #(ADC_HALF);
      repeat (14) lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      adc0_d = lfsr[6:0];
      adc1_d = lfsr[13:7];
    end
  end

  // Each port is sampled half a bit after every edge of its forwarded clock. Pair 0 carries the
  // most significant of the four bits of a bit time, so the stream is the nibbles in time order.
  // +flip_port=N inverts pair 0 of port N as received, so that the check can be seen to fail.
  int flip_port = -1;
  initial void'($value$plusargs("flip_port=%d", flip_port));

  int good_frames [4];
  int sync_frames [4];
  logic [7:0] last_number [4];
  longint first_good [4];
  int unsigned clock_edges [4];
  int unsigned data_changes [4];

  for (genvar p = 0; p < 4; p++) begin : port
    logic [527:0] stream = '0;
    int unsigned received = 0;

    always @(link_d[p]) data_changes[p]++;

    always @(link_clk[p]) begin
      clock_edges[p]++;
      #(BIT_TIME / 2);
      stream = {stream[523:0], link_d[p][0] ^ (flip_port == p), link_d[p][1], link_d[p][2], link_d[p][3]};
      received += 4;

      // A frame counts when its sync word sits 512 bits after the previous one and its number
      // follows that frame's number.
      if (received >= 528 && stream[15:10] == 6'b101101 && stream[527:522] == 6'b101101) begin
        sync_frames[p]++;
        last_number[p] = stream[7:0];
      end
      if (received >= 528 && stream[15:10] == 6'b101101 && stream[527:522] == 6'b101101
          && stream[7:0] == 8'(stream[519:512] + 8'd1)) begin
        if (good_frames[p] == 0) first_good[p] = $time;
        good_frames[p]++;
      end
    end
  end

  // Reset and alignment probes for the report only. The netlist keeps the flattened names.
`ifdef NETLIST
  wire probe_aligned = dut.\core.timer.aligned ;
`else
  wire probe_aligned = dut.core.timer.aligned;
`endif
  longint core_release = -1;
  longint aligned_at = -1;

  always @(negedge dut.core_rst) if (core_release < 0) core_release = $time;
  always @(posedge probe_aligned) if (aligned_at < 0) aligned_at = $time;

  initial begin
    // CS# rises after power-up, so that the level clear of the shift logic sees an edge
    #100_000;
    qspi_cs_n = 1'b1;
    #1_900_000;
    rst_n = 1'b1;

    // The frame counter runs once a PPS edge has aligned it, so the pulse follows the core reset
    // release, which came at 13.2 µs in the RTL and at 22.3 µs in the netlist.
    wait (core_release >= 0);
    #3_000_000;
    pps = 1'b1;
    #1_000_000;
    pps = 1'b0;

    while ($time < TIME_LIMIT && !(good_frames[0] >= FRAMES_NEEDED && good_frames[1] >= FRAMES_NEEDED
                                   && good_frames[2] >= FRAMES_NEEDED && good_frames[3] >= FRAMES_NEEDED))
      #100_000;

    $display("core reset released at %0d ns, frame counter aligned at %0d ns", core_release / 1000,
             aligned_at / 1000);
    for (int p = 0; p < 4; p++)
      $display("port %0d: %0d frames with sync and consecutive numbers, first at %0d ns (%0d clock edges, %0d data changes, %0d sync words 512 bits apart, last number %0d)",
               p, good_frames[p], first_good[p] / 1000, clock_edges[p], data_changes[p],
               sync_frames[p], last_number[p]);
    if ($time >= TIME_LIMIT) $fatal(1, "gate smoke failed: frames missing after %0d ns", $time / 1000);
    $display("gate smoke passed at %0d ns", $time / 1000);
    $finish;
  end

endmodule
