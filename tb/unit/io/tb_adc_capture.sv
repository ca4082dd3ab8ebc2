// Capture of both ADCs through the clock plan: calibration, training, loss, resets, relock, drift
`timescale 1ns / 1fs
module tb_adc_capture;
  import das_pkg::*;

  // board
  localparam real T_REF = 1000.0 / 30.0;
  localparam real T_SAMPLE = T_REF / 8.0;
  localparam real T_CORE = T_REF / 4.0;
  localparam int LANES = 7;

  real theta [2];
  real skew [2][LANES];
  real drift_total = 0.0;
  real jitter = 0.0;
  int  seed = 1;
  int  errors = 0;

  logic ref_clk = 1'b0;
  logic rst_n = 1'b0;
  logic tb_core_rst = 1'b0;
  logic [1:0] adc_clk = '0;
  logic [1:0][LANES-1:0] adc_d = '0;
  logic [1:0] lost = '0;
  logic [1:0] pattern = '0;
  logic [1:0] train = '0;
  logic [1:0][2:0] target = '0;
  logic [1:0] target_given = '0;

  initial begin
    real value;
    int given;
    if (!$value$plusargs("theta0=%f", value)) value = 0.30;
    theta[0] = value;
    if (!$value$plusargs("theta1=%f", value)) value = 2.35;
    theta[1] = value;
    if (!$value$plusargs("drift=%f", drift_total)) drift_total = 2.6;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("jitter=%f", jitter)) jitter = 0.02;
    // a target phase given here is kept by the calibration below
    if ($value$plusargs("target0=%d", given)) begin
      target[0] = 3'(given);
      target_given[0] = 1'b1;
    end
    if ($value$plusargs("target1=%d", given)) begin
      target[1] = 3'(given);
      target_given[1] = 1'b1;
    end
    // the target register after configuration
    if ($test$plusargs("retarget"))
      target = {3'd3, 3'd3};
    // In this clock plan a word clock edge at theta reads floor(8 theta / T_CORE), modulo
    // four eighths for the two groupings. The border case puts ADC 0 on the lower border of
    // its target's eighth and ADC 1 in the middle of its target's eighth.
    if ($test$plusargs("border")) begin
      theta[0] = target[0] * T_CORE / 8.0;
      theta[0] = theta[0] - T_SAMPLE * $floor(theta[0] / T_SAMPLE);
      theta[1] = (target[1] + 0.5) * T_CORE / 8.0;
      theta[1] = theta[1] - T_SAMPLE * $floor(theta[1] / T_SAMPLE);
    end
    void'($urandom(seed));
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < LANES; i++)
        skew[b][i] = 0.1 + ($urandom % 1700) / 1000.0;
  end

  // reference on an absolute time grid
  initial begin
    longint k = 0;
    forever begin
      #(k * T_REF / 2.0 - $realtime);
      ref_clk = ~k[0];
      k++;
    end
  end

  // ADC n: clock at theta, data edge aligned with lane skew, a ramp or the test pattern
  real pin_time [2][16384];

  // A requested gap stops the clock high after the rising edge of the next sample of the
  // given parity, for whole clock periods, and the clock then goes on on its old grid.
  int gap_periods [2];
  int gap_parity [2];
  int gap_sample [2];
  real gap_time [2];

  initial
    for (int b = 0; b < 2; b++) begin
      gap_periods[b] = 0;
      gap_parity[b] = 0;
      gap_sample[b] = 0;
      gap_time[b] = 0.0;
    end

  for (genvar b = 0; b < 2; b++) begin : adc
    logic [13:0] word = '0;
    logic rising = 1'b0;

    initial begin
      longint k = 1;
      int skip = 0;
      forever begin
        real noise;
        real delay;
        noise = jitter * (($urandom % 2001) - 1000.0) / 1000.0;
        delay = theta[b] + noise + k * T_SAMPLE / 2.0 - $realtime;
        // a phase step back while the clock is lost can put the next edge in the past
        #(delay < 0.0 ? 0.0 : delay);
        if (skip != 0) begin
          skip--;
        end else if (!lost[b]) begin
          adc_clk[b] = ~k[0];
          if (!k[0]) begin
            longint n;
            n = k / 2;
            word = pattern[b] ? (n[0] ? 14'h0000 : 14'h2AAA) : 14'(n);
            pin_time[b][n[13:0]] = $realtime;
            if (gap_periods[b] != 0 && n[0] == gap_parity[b][0]) begin
              skip = 2 * gap_periods[b];
              gap_sample[b] = int'(n[13:0]);
              gap_time[b] = $realtime;
              gap_periods[b] = 0;
            end
          end
          rising = ~k[0];
        end
        k++;
      end
    end

    for (genvar i = 0; i < LANES; i++) begin : lane
      always @(adc_clk[b]) begin
        logic bit_value;
        bit_value = adc_clk[b] ? word[2*i+1] : word[2*i];
        #(skew[b][i]);
        adc_d[b][i] = bit_value;
      end
    end
  end

  // PLL A, link edge clock and core clock, as in das_top
  logic pll_clkop;
  logic pll_lock;
  logic phase45_clk;
  logic phase90_clk;
  logic phase135_clk;
  logic link_eclk;
  logic core_clk;
  logic core_align;
  logic core_ready;
  logic core_rst;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(8), .CLKOP_DIV(2), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(4), .CLKOS2_CPHASE(3), .CLKOS2_FPHASE(4),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(4), .CLKOS3_CPHASE(4), .CLKOS3_FPHASE(4)
  ) pll_a (
    .CLKI(ref_clk), .CLKFB(pll_clkop), .RST(~rst_n), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_clkop), .CLKOS(phase90_clk), .CLKOS2(phase45_clk), .CLKOS3(phase135_clk),
    .LOCK(pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  logic link_start_rst;
  logic link_stop;
  logic link_divider_reset;
  logic link_started;

  reset_sync link_start_reset (.clk(phase90_clk), .async_rst(~rst_n | ~pll_lock), .rst(link_start_rst));

  gearing_start link_start (
    .clk(phase90_clk), .rst(link_start_rst), .start(1'b1),
    .stop(link_stop), .divider_reset(link_divider_reset), .done(link_started)
  );

  ECLKSYNCB link_sync (.ECLKI(pll_clkop), .STOP(link_stop), .ECLKO(link_eclk));
  CLKDIVF core_divider (.CLKI(link_eclk), .RST(link_divider_reset), .ALIGNWD(core_align),
                        .CDIVX(core_clk));

  core_clock_align clock_align (
    .phase90_clk, .core_clk, .async_rst(~rst_n | ~pll_lock | ~link_started), .align(core_align),
    .done(core_ready)
  );

  reset_sync core_reset (.clk(core_clk), .async_rst(~rst_n | ~pll_lock | ~core_ready | tb_core_rst),
                         .rst(core_rst));

  // frame timer
  grid_t grid;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      grid <= '0;
    end else begin
      grid.cycle <= grid.cycle + 5'd1;
      if (grid.cycle == 5'd31)
        grid.frame <= grid.frame + 32'd1;
    end
  end

  // capture of both bands
  logic [1:0] eclk;
  logic [1:0] word_clk;
  logic [1:0] slip;
  logic [1:0] eclk_stop;
  logic [1:0] divider_reset;
  logic [1:0] band_valid;
  adc_sample_t [1:0][1:0] band_sample;
  logic [1:0] alarm;
  logic [1:0][2:0] phase;
  logic [1:0][3:0] status;

  for (genvar b = 0; b < 2; b++) begin : band
    ECLKSYNCB sync (.ECLKI(adc_clk[b]), .STOP(eclk_stop[b]), .ECLKO(eclk[b]));
    CLKDIVF divider (.CLKI(eclk[b]), .RST(divider_reset[b]), .ALIGNWD(slip[b]), .CDIVX(word_clk[b]));

    adc_capture #(.TRACK_CYCLES(512), .RETRY_CYCLES(4096)) capture (
      .core_clk, .core_rst, .phase45_clk, .phase90_clk, .phase135_clk,
      .word_clk(word_clk[b]), .eclk(eclk[b]), .pad(adc_d[b]), .grid,
      .target_phase(target[b]), .train(train[b]), .eclk_stop(eclk_stop[b]),
      .divider_reset(divider_reset[b]), .slip(slip[b]),
      .band_valid(band_valid[b]), .band_sample(band_sample[b]), .alarm(alarm[b]),
      .phase(phase[b]), .status(status[b])
    );
  end

  int slips [2];
  initial begin
    slips[0] = 0;
    slips[1] = 0;
  end
  always @(posedge slip[0]) slips[0]++;
  always @(posedge slip[1]) slips[1]++;

  // edge clock restarts of each ADC
  int restarts [2];
  initial begin
    restarts[0] = 0;
    restarts[1] = 0;
  end
  always @(negedge eclk_stop[0]) restarts[0]++;
  always @(negedge eclk_stop[1]) restarts[1]++;

  // Heartbeat wait. An edge clock restart must not begin while the ADC clock is lost, and only
  // after 64 core cycles in the down state with the clock running, counted again from the
  // clock's return. After every loss a restart must begin before the band is valid again.
  int restarts_checked [2];
  int restarts_early [2];
  int losses [2];
  int restarts_after_loss [2];
  int fewest_running [2];
  logic [1:0] restart_due = '0;

  initial
    for (int b = 0; b < 2; b++) begin
      restarts_checked[b] = 0;
      restarts_early[b] = 0;
      losses[b] = 0;
      restarts_after_loss[b] = 0;
      fewest_running[b] = -1;
    end

  for (genvar b = 0; b < 2; b++) begin : heartbeat_wait
    logic stop_before = 1'b0;
    logic valid_before = 1'b0;
    int running_down = 0;
    logic down = 1'b0;

    // Icarus gives no event for the state's value from configuration, so it is read once here.
    initial #1 down = band[b].capture.state.name() == "DOWN";

    always @(band[b].capture.state)
      down = band[b].capture.state.name() == "DOWN";

    always @(negedge lost[b]) begin
      losses[b]++;
      restart_due[b] = 1'b1;
    end

    always @(posedge core_clk) begin
      if (eclk_stop[b] && !stop_before) begin
        restarts_checked[b]++;
        if (fewest_running[b] < 0 || running_down < fewest_running[b])
          fewest_running[b] = running_down;
        if (lost[b] || running_down < 64) begin
          if (restarts_early[b] < 3)
            $display("%t band %0d: edge clock restart began %s, after %0d core cycles of a running clock in the down state",
                     $realtime, b, lost[b] ? "with the ADC clock stopped" : "too early", running_down);
          restarts_early[b]++;
          errors++;
        end else if (restart_due[b]) begin
          restarts_after_loss[b]++;
          restart_due[b] = 1'b0;
        end
      end
      if (band_valid[b] && !valid_before && restart_due[b]) begin
        $display("%t band %0d: valid again without an edge clock restart after its clock's return",
                 $realtime, b);
        errors++;
        restart_due[b] = 1'b0;
      end
      if (down && !core_rst && !lost[b])
        running_down++;
      else
        running_down = 0;
      stop_before = eclk_stop[b];
      valid_before = band_valid[b];
    end
  end

  // The heartbeat wait must have been checked in this run, after every clock loss.
  task automatic heartbeat_summary();
    for (int b = 0; b < 2; b++) begin
      $display("band %0d: %0d edge clock restarts checked, %0d too early, fewest running cycles before one %0d, %0d after the return of %0d clock losses",
               b, restarts_checked[b], restarts_early[b], fewest_running[b], restarts_after_loss[b],
               losses[b]);
      if (restarts_checked[b] == 0 || restart_due[b] || restarts_after_loss[b] != losses[b]) begin
        $display("band %0d: the heartbeat wait was not checked after every clock loss", b);
        errors++;
      end
    end
  endtask

  // Checks: while checking, every valid cycle carries two consecutive ramp samples, the next
  // cycle follows on, a band turns valid only in cycle 0, and the distance between the core
  // edge and the sample index (in time) never changes.
  logic [1:0] checking = '0;
  logic [1:0] have_reference = '0;
  logic [1:0] was_valid = '0;
  logic [1:0][13:0] expected;
  real reference [2];
  int valid_cycles [2];
  int rejoins [2];
  int invalid_cycles [2];

  initial
    for (int b = 0; b < 2; b++) begin
      valid_cycles[b] = 0;
      rejoins[b] = 0;
      invalid_cycles[b] = 0;
    end

  for (genvar b = 0; b < 2; b++) begin : check
    always @(posedge core_clk) begin
      if (band_valid[b] && !was_valid[b]) begin
        rejoins[b]++;
        if (grid.cycle != 5'd0) begin
          $display("%t band %0d: valid rose in cycle %0d", $realtime, b, grid.cycle);
          errors++;
        end
      end
      if (!band_valid[b] && checking[b])
        invalid_cycles[b]++;
      if (band_valid[b] && checking[b]) begin
        real offset;
        real period;
        real now;
        real index;
        int  sample_value;
        logic [13:0] first;
        logic [13:0] second;
        first = band_sample[b][0];
        second = band_sample[b][1];
        now = $realtime;
        sample_value = first;
        index = sample_value;
        valid_cycles[b]++;
        if (second != first + 14'd1) begin
          $display("%t band %0d: lanes %h %h not consecutive", $realtime, b, first, second);
          errors++;
        end
        if (was_valid[b] && first != expected[b]) begin
          $display("%t band %0d: sample %h after %h", $realtime, b, first, expected[b] - 14'd2);
          errors++;
        end
        period = 16384.0 * T_SAMPLE;
        offset = now - index * T_SAMPLE;
        offset = offset - period * $floor(offset / period);
        if (!have_reference[b]) begin
          reference[b] = offset;
          have_reference[b] = 1'b1;
          $display("%t band %0d: first sample, D_CAP %.3f ns from the pins (%.2f core cycles)",
                   now, b, now - pin_time[b][sample_value],
                   (now - pin_time[b][sample_value]) / T_CORE);
        end else if (offset - reference[b] > 0.1 || offset - reference[b] < -0.1) begin
          $display("%t band %0d: delay moved by %.3f ns", $realtime, b, offset - reference[b]);
          errors++;
          reference[b] = offset;
        end
      end
      expected[b] = band_sample[b][0] + 14'd2;
      was_valid[b] = band_valid[b];
    end
  end

  // Gap and step cases. Every valid word of a watched band is compared with the delay that
  // the band had before the first case. The delay from the pins may move by no more than the
  // ADC clock was stepped, which after a step of half a clock period allows either of the two
  // nearest word groupings and without a step allows no change at all. The words that hold
  // the two samples before a clock gap, the gap and the first sample after it are left out. A
  // steady band, whose own clock runs on, must stay valid and without alarm.
  logic gap_case = 1'b0;
  logic step_case = 1'b0;
  logic border_case = 1'b0;
  logic [1:0] watch = '0;
  logic [1:0] steady = '0;
  logic [1:0] gap_open = '0;
  logic [1:0] muted_seen = '0;
  logic [1:0] alarm_seen = '0;
  logic [1:0] flag_seen = '0;
  logic [1:0] fault_seen = '0;
  real moved [2];
  int watch_words [2];
  int watch_misses [2];
  int gap_words [2];
  int steady_misses [2];
  int word_shift [2];
  real muted_time [2];
  real valid_time [2];
  logic [1:0][2:0] stored_now;

  assign stored_now[0] = band[0].capture.stored[2:0];
  assign stored_now[1] = band[1].capture.stored[2:0];

  logic [1:0][2:0] reading_now;
  logic [1:0] reading_ok;

  assign reading_now[0] = band[0].capture.reading;
  assign reading_now[1] = band[1].capture.reading;
  assign reading_ok[0] = band[0].capture.reading_valid;
  assign reading_ok[1] = band[1].capture.reading_valid;

  initial begin
    gap_case = $test$plusargs("gap");
    step_case = $test$plusargs("step");
    border_case = $test$plusargs("border");
    for (int b = 0; b < 2; b++) begin
      moved[b] = 0.0;
      watch_words[b] = 0;
      watch_misses[b] = 0;
      gap_words[b] = 0;
      steady_misses[b] = 0;
      word_shift[b] = 0;
      muted_time[b] = 0.0;
      valid_time[b] = 0.0;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : watcher
    logic was_watched = 1'b0;
    logic was_failed = 1'b0;

    always @(posedge core_clk) begin
      if (watch[b]) begin
        if (!band_valid[b] && !muted_seen[b]) begin
          muted_seen[b] = 1'b1;
          muted_time[b] = $realtime;
        end
        if (band_valid[b] && !was_watched)
          valid_time[b] = $realtime;
        if (alarm[b])
          alarm_seen[b] = 1'b1;
        if (status[b][3])
          flag_seen[b] = 1'b1;
        if (status[b][1:0] == 2'd3 && !was_failed)
          fault_seen[b] = 1'b1;
        if (steady[b] && (!band_valid[b] || alarm[b])) begin
          if (steady_misses[b] < 3)
            $display("%t band %0d: muted or alarmed while only the other clock was disturbed",
                     $realtime, b);
          steady_misses[b]++;
          errors++;
        end
      end

      if (watch[b] && band_valid[b] && !core_rst) begin
        real period;
        real offset;
        real residual;
        real pins;
        real limit;
        int shift;
        int expected;
        int from_gap;
        logic [13:0] first;
        logic [13:0] second;
        first = band_sample[b][0];
        second = band_sample[b][1];
        period = 16384.0 * T_SAMPLE;
        offset = $realtime - first * T_SAMPLE - reference[b];
        offset = offset - period * $floor(offset / period + 0.5);
        shift = $rtoi($floor(offset / T_SAMPLE + 0.5));
        residual = offset - shift * T_SAMPLE;
        pins = shift * T_SAMPLE - moved[b];
        limit = (moved[b] < 0.0 ? -moved[b] : moved[b]) + 0.1;
        expected = (int'(first) + shift) & 16383;
        from_gap = (expected - gap_sample[b]) & 16383;
        if (from_gap >= 8192)
          from_gap -= 16384;
        if (gap_open[b] && from_gap >= -3 && from_gap <= 3) begin
          gap_words[b]++;
        end else begin
          watch_words[b]++;
          if (second != first + 14'd1 || residual > 0.1 || residual < -0.1 || pins > limit ||
              pins < -limit || (was_watched && shift != word_shift[b])) begin
            if (watch_misses[b] < 3)
              $display("%t band %0d: samples %h %h where the delay before gives %h, the delay from the pins moved by %.3f ns",
                       $realtime, b, first, second, 14'(expected), pins);
            watch_misses[b]++;
            errors++;
          end
          word_shift[b] = shift;
        end
      end
      was_watched = watch[b] && band_valid[b];
      was_failed = status[b][1:0] == 2'd3;
    end
  end

  // Border case. From the return of its clock on, a followed band must keep the grouping of
  // its samples, so its delay from the pins follows every later move of the clock exactly, and
  // it must not go down except for the case's own clock loss and board reset.
  logic [1:0] follow = '0;
  logic [1:0] follow_set = '0;
  logic [1:0] down_due = '0;
  int follow_shift [2];
  int follow_words [2];
  int takedowns [2];
  int regroups [2];

  initial
    for (int b = 0; b < 2; b++) begin
      follow_shift[b] = 0;
      follow_words[b] = 0;
      takedowns[b] = 0;
      regroups[b] = 0;
    end

  // A band still shows its last word in the first core cycle after a board reset stopped the
  // core clock, in which the core is held in reset and takes no word, so that cycle is skipped.
  for (genvar b = 0; b < 2; b++) begin : follower
    logic was_up = 1'b0;
    logic [3:0] far_cycles = '0;
    logic [3:0] fill_cycles = '0;

    always @(posedge core_clk) begin
      logic [2:0] distance;
      distance = reading_now[b] - stored_now[b];
      far_cycles = {far_cycles[2:0], reading_ok[b] && distance >= 3'd3 && distance <= 3'd5};
      fill_cycles = {fill_cycles[2:0], band[b].capture.fill != band[b].capture.fill_ref};

      if (follow[b] && was_up && !band_valid[b] && !down_due[b]) begin
        if (takedowns[b] < 3)
          $display("%t band %0d: taken down, stored phase %0d, in the last four cycles %0d far readings and %0d off the expected fill",
                   $realtime, b, stored_now[b], $countones(far_cycles), $countones(fill_cycles));
        takedowns[b]++;
        errors++;
      end

      if (follow[b] && band_valid[b] && !core_rst) begin
        real period;
        real offset;
        int shift;
        period = 16384.0 * T_SAMPLE;
        offset = $realtime - band_sample[b][0] * T_SAMPLE - reference[b];
        offset = offset - period * $floor(offset / period + 0.5);
        shift = $rtoi($floor(offset / T_SAMPLE + 0.5));
        follow_words[b]++;
        if (!follow_set[b]) begin
          follow_shift[b] = shift;
          follow_set[b] = 1'b1;
        end else if (shift != follow_shift[b]) begin
          if (regroups[b] < 3)
            $display("%t band %0d: regrouped, the delay from the pins jumped by %.3f ns",
                     $realtime, b, (shift - follow_shift[b]) * T_SAMPLE);
          regroups[b]++;
          errors++;
          follow_shift[b] = shift;
        end
      end
      was_up = band_valid[b] && !core_rst;
    end
  end

  // Target case. Every valid word must carry the delay that the board phase gives with the
  // grouping kept at the last release of the lanes, 15.5 core cycles less that grouping's word
  // clock phase counted with the wraps of the stored phase (one cycle more to the following
  // edge). The testbench follows the stored phase from the targets it writes and the groupings
  // kept. The extra sample of lane 0's eye is not known ahead, so the first checked word sets
  // it for the rest of the run.
  logic retarget_case = 1'b0;
  logic [1:0] retarget_check = '0;
  logic [1:0] retarget_steady = '0;
  logic [1:0] held;
  logic [1:0][2:0] decision_target = '0;
  int stored_model [2];
  real decision_phase [2];
  logic [1:0] failed_seen = '0;
  longint edge_count = 0;
  longint slip_edge [2];
  longint release_edge [2];
  longint window_span [2];
  longint start_edge [2];
  longint reload_low [2];
  longint reload_high [2];
  logic [1:0][2:0] slip_reading = '0;
  longint down_since [2];
  int early_words [2];
  int write_early [2];
  real word_delay [2];
  real join_delay [2];
  int eye [2];
  int retarget_words [2];
  int retarget_misses [2];
  int reset_words [2];
  int state_misses [2];
  real core_origin = 0.0;
  real last_core_edge = 0.0;

  assign held[0] = band[0].capture.hold;
  assign held[1] = band[1].capture.hold;

  initial begin
    retarget_case = $test$plusargs("retarget");
    for (int b = 0; b < 2; b++) begin
      slip_edge[b] = -1;
      release_edge[b] = -1;
      window_span[b] = 0;
      start_edge[b] = -1;
      reload_low[b] = 0;
      reload_high[b] = 2000;
      stored_model[b] = 0;
      decision_phase[b] = 0.0;
      down_since[b] = -1;
      early_words[b] = 0;
      write_early[b] = 0;
      word_delay[b] = 0.0;
      join_delay[b] = 0.0;
      eye[b] = -1;
      retarget_words[b] = 0;
      retarget_misses[b] = 0;
      reset_words[b] = 0;
      state_misses[b] = 0;
    end
  end

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
    last_core_edge = $realtime;
  end

  // Word clock phase in core periods of the grouping kept against a stored phase in eighths.
  // It is counted from the stored phase with its wraps, so a tie that moves the stored phase
  // across the core clock edge gives a phase above one period or below zero.
  function automatic real kept_phase(input int b, input int stored);
    real edge_time;
    real eighths;
    int distance;
    edge_time = theta[b] - core_origin;
    edge_time = edge_time - T_SAMPLE * $floor(edge_time / T_SAMPLE);
    distance = ($rtoi($floor(edge_time * 8.0 / T_CORE)) - stored) & 7;
    // within one eighth, or two above on a tie
    if (distance >= 3 && distance <= 6)
      edge_time = edge_time + T_SAMPLE;
    eighths = edge_time * 8.0 / T_CORE;
    distance = ($rtoi($floor(eighths)) - stored) & 7;
    return (stored + (distance == 7 ? -1 : distance) + eighths - $floor(eighths)) / 8.0;
  endfunction

  function automatic logic [2:0] kept_reading(input int b, input int stored);
    return 3'($rtoi($floor(kept_phase(b, stored) * 8.0)));
  endfunction

  // the reading of the grouping that must not be kept against the present target
  function automatic logic [2:0] far_reading(input int b);
    return kept_reading(b, int'(target[b])) ^ 3'd4;
  endfunction

  for (genvar b = 0; b < 2; b++) begin : retarget_watch
    logic slip_before = 1'b0;
    logic held_before = 1'b0;
    logic valid_before = 1'b0;
    logic [2:0] target_before = '0;
    logic [2:0] phase_before = '0;
    logic [13:0] next_sample = '0;
    logic stopped = 1'b0;
    real edge_before = 0.0;

    always @(posedge core_clk) begin
      if (slip[b] && !slip_before) begin
        slip_edge[b] = edge_count - 1;
        slip_reading[b] = phase_before;
      end
      // The release moves the stored phase to the eighth of the kept edge, counting its wraps,
      // and a new target loads it with no wraps.
      if (!held[b] && held_before) begin
        release_edge[b] = edge_count - 1;
        decision_target[b] = target_before;
        decision_phase[b] = kept_phase(b, stored_model[b]);
        stored_model[b] = $rtoi($floor(decision_phase[b] * 8.0));
      end
      if (target[b] != target_before)
        stored_model[b] = int'(target[b]);
      // Every start that follows a release bounds the edges from a release to the buffer
      // restart in cycle 28, four edges before the start.
      if (band_valid[b] && !valid_before) begin
        start_edge[b] = edge_count - 1;
        if (start_edge[b] > release_edge[b] && start_edge[b] - release_edge[b] < 2000) begin
          if (start_edge[b] - 4 - release_edge[b] - 31 > reload_low[b])
            reload_low[b] = start_edge[b] - 4 - release_edge[b] - 31;
          if (start_edge[b] - 4 - release_edge[b] < reload_high[b])
            reload_high[b] = start_edge[b] - 4 - release_edge[b];
        end
      end
      if (status[b][1:0] == 2'd3)
        failed_seen[b] = 1'b1;

      // After a target written to a band that runs or is about to start, the band must stay
      // down from the next cycle until a new decision has released the lanes.
      if (down_since[b] >= 0 && release_edge[b] > down_since[b])
        down_since[b] = -1;
      if (band_valid[b] && down_since[b] >= 0 && edge_count - 1 > down_since[b]) begin
        if (write_early[b] == 0)
          $display("%t band %0d: valid %0d cycles after a target write, before a new decision",
                   $realtime, b, edge_count - 1 - down_since[b]);
        write_early[b]++;
        early_words[b]++;
        errors++;
      end

      if (retarget_steady[b] && (!band_valid[b] || alarm[b])) begin
        if (state_misses[b] < 3)
          $display("%t band %0d: muted or alarmed while only the other band was disturbed",
                   $realtime, b);
        state_misses[b]++;
        errors++;
      end

      // The first core cycle after a board reset stopped the core clock still shows the last
      // word, which the core, held in reset, does not take.
      stopped = core_rst && $realtime - edge_before > 2.0 * T_CORE;
      edge_before = $realtime;
      if (band_valid[b] && retarget_check[b] && stopped)
        reset_words[b]++;

      if (band_valid[b] && retarget_check[b] && !stopped) begin
        real delay;
        real expected;
        logic [13:0] first;
        first = band_sample[b][0];
        delay = $realtime - pin_time[b][first];
        expected = (16.5 - decision_phase[b]) * T_CORE;
        retarget_words[b]++;
        if (eye[b] < 0) begin
          if (delay - expected < 0.1 && delay - expected > -0.1)
            eye[b] = 0;
          else if (delay - expected - T_SAMPLE < 0.1 && delay - expected - T_SAMPLE > -0.1)
            eye[b] = 1;
          $display("%t band %0d: first checked word, D_CAP %.3f ns to the following edge (%.3f cycles), target %0d, eye %0d",
                   $realtime, b, delay, delay / T_CORE, decision_target[b], eye[b]);
        end
        expected = expected + (eye[b] > 0 ? T_SAMPLE : 0.0);
        word_delay[b] = delay;
        if (!valid_before)
          join_delay[b] = delay;
        if (band_sample[b][1] != first + 14'd1 || (valid_before && first != next_sample) ||
            eye[b] < 0 || delay - expected > 0.1 || delay - expected < -0.1) begin
          if (retarget_misses[b] < 5)
            $display("%t band %0d: samples %h %h %.3f ns from the pins, where target %0d gives %.3f ns",
                     $realtime, b, first, band_sample[b][1], delay, decision_target[b], expected);
          retarget_misses[b]++;
          errors++;
        end
        // ADC_STATE and the alarm follow band_valid a cycle later
        if (valid_before && (status[b][1:0] != 2'd2 || alarm[b])) begin
          if (state_misses[b] < 3)
            $display("%t band %0d: valid with ADC_STATE %0d and alarm %b", $realtime, b,
                     status[b][1:0], alarm[b]);
          state_misses[b]++;
          errors++;
        end
      end

      next_sample = band_sample[b][0] + 14'd2;
      valid_before = band_valid[b];
      slip_before = slip[b];
      held_before = held[b];
      target_before = target[b];
      phase_before = phase[b];
    end
  end

  // state trace with +verbose
  logic verbose = 1'b0;
  initial verbose = $test$plusargs("verbose");

  always @(core_rst or pll_lock or core_ready)
    if (verbose)
      $display("%t PLL lock %b, core divider aligned %b, core reset %b", $realtime, pll_lock,
               core_ready, core_rst);

  for (genvar b = 0; b < 2; b++) begin : trace
    always @(band[b].capture.state or band[b].capture.lanes.state)
      if (verbose)
        $display("%t band %0d: control %s, lanes %s, reading %0d valid %0d, stored %0d, fill %0d/%0d, stall %0d", $realtime, b,
                 band[b].capture.state.name(), band[b].capture.lanes.state.name(),
                 band[b].capture.reading, band[b].capture.reading_valid, band[b].capture.stored,
                 band[b].capture.fill, band[b].capture.fill_ref, band[b].capture.stall_count);
  end

  // training runs, counted at the start of the sweep of lane 0
  int trainings [2];
  initial begin
    trainings[0] = 0;
    trainings[1] = 0;
  end
  always @(posedge word_clk[0])
    if (band[0].capture.lanes.sweep_start) trainings[0]++;
  always @(posedge word_clk[1])
    if (band[1].capture.lanes.sweep_start) trainings[1]++;

  // lanes in a training sweep once its first tap is loaded, lanes running, and ADC_STATE
  logic [1:0] lanes_sweeping = '0;
  logic [1:0] lanes_running = '0;
  logic [1:0][1:0] adc_state;

  assign adc_state[0] = status[0][1:0];
  assign adc_state[1] = status[1][1:0];

  for (genvar b = 0; b < 2; b++) begin : lanes_state
    always @(band[b].capture.lanes.state) begin
      string name;
      name = band[b].capture.lanes.state.name();
      lanes_sweeping[b] = name.substr(0, 4) == "SWEEP" && name != "SWEEP_CLEAR";
      lanes_running[b] = name == "RUN";
    end
  end

  // The eye search uses its run comparison a cycle after it was registered, so at every step
  // the registered flags must equal the comparison of the present run and best lengths.
  int search_steps [2];
  initial begin
    search_steps[0] = 0;
    search_steps[1] = 0;
  end

  for (genvar b = 0; b < 2; b++) begin : search
    always @(posedge word_clk[b])
      if (band[b].capture.lanes.step) begin
        search_steps[b]++;
        if (band[b].capture.lanes.run_longest !==
              (band[b].capture.lanes.run_length >= band[b].capture.lanes.best_length) ||
            band[b].capture.lanes.run_empty !== (band[b].capture.lanes.run_length == 0)) begin
          $display("%t band %0d: eye search flags stale at a step", $realtime, b);
          errors++;
        end
      end
  end

  // No port accepts data while the logic behind it is in reset: a band is never valid while
  // its lanes are held, and a training request that reaches the lanes in the first word clock
  // cycle after their reset is taken in that cycle.
  logic [1:0] access_due = '0;
  int first_cycle_requests [2];
  initial begin
    first_cycle_requests[0] = 0;
    first_cycle_requests[1] = 0;
  end

  for (genvar b = 0; b < 2; b++) begin : port_check
    logic reset_seen = 1'b1;

    always @(posedge core_clk)
      if (band_valid[b] && band[b].capture.hold) begin
        $display("%t band %0d: valid while its lanes are held in reset", $realtime, b);
        errors++;
      end

    always @(posedge word_clk[b]) begin
      if (reset_seen && !band[b].capture.word_rst && access_due[b]) begin
        access_due[b] = 1'b0;
        if (band[b].capture.lanes.sweep_start) begin
          first_cycle_requests[b]++;
        end else begin
          $display("%t band %0d: training request in the first cycle after the reset not taken",
                   $realtime, b);
          errors++;
        end
      end
      reset_seen = band[b].capture.word_rst;
    end
  end

  // trained delays and shifts, printed at the end
  event report;

  for (genvar b = 0; b < 2; b++) begin : trained
    for (genvar i = 0; i < LANES; i++) begin : lane
      always @(report)
        $display("band %0d lane %0d: skew %.3f ns, tap %0d, shift %0d", b, i, skew[b][i],
                 band[b].capture.lanes.track[i].tap_store, band[b].capture.lanes.track[i].shift_store);
    end
  end

  // stimulus
  task automatic wait_valid(input int b, input real limit);
    real start;
    start = $realtime;
    while (!band_valid[b]) begin
      #(T_CORE);
      if ($realtime - start > limit) begin
        $display("%t band %0d: no rejoin within %.0f ns", $realtime, b, limit);
        errors++;
        return;
      end
    end
  endtask

  task automatic run_for(input real time_ns);
    #(time_ns);
  endtask

  // rejoin bound of the gap and step cases, counted from the clock's return
  task automatic wait_back(input int b, input real since);
    while (!band_valid[b] && $realtime - since < 30000.0)
      #(T_CORE);
    if (!band_valid[b]) begin
      $display("%t band %0d: not valid again within 30 us of its clock's return", $realtime, b);
      errors++;
    end
  endtask

  // start of a case on band b, while the other band must run on untouched
  task automatic case_begin(input int b);
    watch_words[b] = 0;
    watch_misses[b] = 0;
    gap_words[b] = 0;
    muted_seen[b] = 1'b0;
    alarm_seen[b] = 1'b0;
    flag_seen[b] = 1'b0;
    fault_seen[b] = 1'b0;
    steady[b] = 1'b0;
    steady[1 - b] = band_valid[1 - b];
  endtask

  // A clock gap of whole periods on its old grid. Either the band keeps its delay, or the gap
  // counts as a clock loss: muted, alarm and ADC_STATE muted bit set, back in cycle 0 of a
  // frame within the rejoin bound of a clock loss and with the delay it had.
  task automatic gap_trial(input int b, input int periods, input int parity);
    real start;
    case_begin(b);
    gap_parity[b] = parity;
    gap_periods[b] = periods;
    while (gap_periods[b] != 0)
      #(1.0);
    start = gap_time[b];
    gap_open[b] = 1'b1;
    run_for(2000.0);
    wait_back(b, start);
    run_for(5000.0);
    if (!band_valid[b]) begin
      wait_back(b, start);
      run_for(5000.0);
    end
    gap_open[b] = 1'b0;

    if (muted_seen[b]) begin
      $display("%t band %0d, gap of %0d periods after sample %0d: muted %.0f ns after the gap, alarm %b, ADC_STATE muted %b, valid again %.2f us after the gap, %0d words checked, %0d off the delay before",
               $realtime, b, periods, gap_sample[b], muted_time[b] - start, alarm_seen[b],
               flag_seen[b], (valid_time[b] - start) / 1000.0, watch_words[b], watch_misses[b]);
      if (!alarm_seen[b] || !flag_seen[b]) begin
        $display("%t band %0d: muted by a clock gap without its alarm or ADC_STATE muted bit", $realtime, b);
        errors++;
      end
    end else begin
      $display("%t band %0d, gap of %0d periods after sample %0d: not muted, %0d words checked, %0d off the delay before, %0d of the gap left out",
               $realtime, b, periods, gap_sample[b], watch_words[b], watch_misses[b], gap_words[b]);
    end
    if (fault_seen[b]) begin
      $display("%t band %0d: fault after a clock gap of %0d periods", $realtime, b, periods);
      errors++;
    end
    if (watch_words[b] < 400) begin
      $display("%t band %0d: only %0d words checked after a clock gap", $realtime, b, watch_words[b]);
      errors++;
    end

    // a band left with a moved delay is brought back by a clock loss before the next case
    if (watch_misses[b] != 0 && band_valid[b]) begin
      watch[b] = 1'b0;
      lost[b] = 1'b1;
      run_for(2000.0);
      lost[b] = 1'b0;
      wait_valid(b, 30000.0);
      run_for(1000.0);
      watch[b] = 1'b1;
    end
  endtask

  task automatic gap_cases();
    for (int b = 0; b < 2; b++)
      for (int periods = 1; periods <= 5; periods++)
        for (int parity = 0; parity < 2; parity++)
          gap_trial(b, periods, parity);
  endtask

  // A clock loss of 10 us that returns two eighths of a core period (half an ADC clock
  // period) away. The band must come back without fault within the rejoin bound of a clock
  // loss, and its delay from the pins may move by at most the step. An outward step from a
  // stored phase equal to the reading must come back two eighths from it.
  task automatic step_trial(input int b, input int direction, input logic outward);
    real back;
    int stored_before;
    int distance;
    logic tie;
    case_begin(b);
    stored_before = int'(stored_now[b]);
    tie = outward && stored_now[b] == phase[b];
    $display("%t ADC %0d clock lost for 10 us, back %0d eighths off, reading %0d, stored phase %0d",
             $realtime, b, 2 * direction, phase[b], stored_before);
    lost[b] = 1'b1;
    run_for(10000.0);
    theta[b] = theta[b] + direction * T_SAMPLE / 2.0;
    moved[b] = moved[b] + direction * T_SAMPLE / 2.0;
    lost[b] = 1'b0;
    back = $realtime;
    run_for(1500.0);
    distance = (int'(phase[b]) - stored_before) & 7;
    if (tie && distance != 2 && distance != 6) begin
      $display("%t band %0d: reading %0d after the step is not two eighths from the stored phase %0d",
               $realtime, b, phase[b], stored_before);
      errors++;
    end
    wait_back(b, back);
    if (band_valid[b])
      $display("%t band %0d back %.2f us after its clock, reading %0d, stored phase %0d", $realtime, b,
               ($realtime - back) / 1000.0, phase[b], stored_now[b]);
    run_for(5000.0);
    if (fault_seen[b]) begin
      $display("%t band %0d: fault after a return two eighths from its stored phase", $realtime, b);
      errors++;
    end
    if (!band_valid[b]) begin
      $display("%t band %0d: not valid at the end of the case", $realtime, b);
      errors++;
    end else if (watch_words[b] < 400) begin
      $display("%t band %0d: only %0d words checked after the return", $realtime, b, watch_words[b]);
      errors++;
    end else begin
      $display("%t band %0d: %0d words checked, delay from the pins moved by %.3f ns since the first step",
               $realtime, b, watch_words[b], word_shift[b] * T_SAMPLE - moved[b]);
    end
  endtask

  task automatic step_cases();
    for (int b = 0; b < 2; b++)
      if (stored_now[b] != phase[b]) begin
        $display("%t band %0d: stored phase %0d has not reached the reading %0d", $realtime, b,
                 stored_now[b], phase[b]);
        errors++;
      end
    // each band out and back in both directions
    for (int round = 0; round < 2; round++) begin
      step_trial(0, round == 0 ? -1 : 1, 1'b1);
      step_trial(0, round == 0 ? 1 : -1, 1'b0);
    end
    for (int round = 0; round < 2; round++) begin
      step_trial(1, round == 0 ? 1 : -1, 1'b1);
      step_trial(1, round == 0 ? -1 : 1, 1'b0);
    end
  endtask

  // Readings of band b over a microsecond, folded onto four eighths, against those of an edge
  // at theta: both neighbours within a tenth of an eighth of a border, else the one eighth.
  task automatic check_readings(input int b, input string when);
    logic [3:0] seen;
    logic [3:0] want;
    real eighths;
    int nearest;
    logic [2:0] reading;
    seen = '0;
    for (int i = 0; i < 120; i++) begin
      @(posedge core_clk);
      reading = reading_now[b];
      if (reading_ok[b])
        seen[reading[1:0]] = 1'b1;
    end
    eighths = theta[b] * 8.0 / T_CORE;
    nearest = $rtoi($floor(eighths + 0.5));
    if (eighths - nearest < 0.1 && nearest - eighths < 0.1)
      want = 4'b0001 << (nearest & 3) | 4'b0001 << ((nearest - 1) & 3);
    else
      want = 4'b0001 << ($rtoi($floor(eighths)) & 3);
    if (seen != want) begin
      $display("%t band %0d: readings %b %s, where the edge at %.3f eighths gives %b", $realtime, b,
               seen, when, eighths, want);
      errors++;
    end
  endtask

  // A release on a border read as 1 and 2 or as 6 and 7 above the stored phase, then slow drift
  // away from the stored phase.
  // The clock of band b is lost for 10 us and comes back stepped by step ns, where the window
  // reads the border pair, and then drifts by drift ns in 120 steps over 36 us. The band must
  // come back within the rejoin bound and then keep its grouping through the drift, a hold and
  // a clock loss at the drifted phase, without being taken down.
  task automatic border_trial(input int b, input real step, input real drift, input string pair);
    real back;
    case_begin(b);
    check_readings(b, "before the loss");
    $display("%t ADC %0d clock lost for 10 us, back stepped by %.3f ns onto the border read as %s, stored phase %0d, target %0d",
             $realtime, b, step, pair, stored_now[b], target[b]);
    if (stored_now[b] != target[b]) begin
      $display("%t band %0d: stored phase %0d is not the target %0d", $realtime, b, stored_now[b], target[b]);
      errors++;
    end
    lost[b] = 1'b1;
    run_for(10000.0);
    theta[b] = theta[b] + step;
    moved[b] = moved[b] + step;
    lost[b] = 1'b0;
    back = $realtime;
    wait_back(b, back);
    run_for(500.0);
    check_readings(b, "after the return");
    $display("%t band %0d back %.2f us after its clock, stored phase %0d, drifting by %.2f ns", $realtime,
             b, ($realtime - back) / 1000.0, stored_now[b], drift);
    follow_set[b] = 1'b0;
    follow[b] = 1'b1;

    for (int i = 0; i < 120; i++) begin
      theta[b] = theta[b] + drift / 120.0;
      moved[b] = moved[b] + drift / 120.0;
      run_for(300.0);
    end
    run_for(5000.0);

    $display("%t ADC %0d clock lost for 10 us at the drifted phase, stored phase %0d", $realtime, b,
             stored_now[b]);
    down_due[b] = 1'b1;
    lost[b] = 1'b1;
    run_for(10000.0);
    lost[b] = 1'b0;
    back = $realtime;
    wait_back(b, back);
    run_for(3000.0);
    down_due[b] = 1'b0;
    $display("%t band %0d: %0d words followed, %0d takedowns, %0d regroupings, stored phase %0d, delay from the pins moved by %.3f ns",
             $realtime, b, follow_words[b], takedowns[b], regroups[b], stored_now[b],
             follow_shift[b] * T_SAMPLE - moved[b]);
    if (!band_valid[b] || follow_words[b] < 4000) begin
      $display("%t band %0d: only %0d words followed", $realtime, b, follow_words[b]);
      errors++;
    end
  endtask

  // ADC 0 comes back half an ADC clock period later on the border read as 1 and 2 above its
  // stored phase and drifts up, ADC 1 comes back 1.5 eighths earlier on the border read as 6
  // and 7 and drifts down. A board reset follows, and both bands must keep their groupings.
  task automatic border_cases();
    border_trial(0, T_SAMPLE / 2.0, 1.2, "1 and 2");
    border_trial(1, -1.5 * T_CORE / 8.0, -1.2, "6 and 7");

    $display("%t board reset after the drift, stored phases %0d and %0d", $realtime, stored_now[0],
             stored_now[1]);
    steady = '0;
    down_due = '1;
    rst_n = 1'b0;
    run_for(1000.0);
    rst_n = 1'b1;
    wait (core_rst);
    wait (!core_rst);
    wait_valid(0, 60000.0);
    wait_valid(1, 60000.0);
    run_for(3000.0);
    down_due = '0;
    run_for(2000.0);
    for (int b = 0; b < 2; b++)
      $display("band %0d after the board reset: %0d words followed, %0d takedowns, %0d regroupings, stored phase %0d",
               b, follow_words[b], takedowns[b], regroups[b], stored_now[b]);
  endtask

  // Target case stimulus. The word clock comes up in either grouping after an edge clock
  // restart, so the testbench waits for the end of the restart pulse, reads the word clock
  // against the core clock and, when it came up on the other grouping, stops the ADC clock for
  // one period while the unit settles, which moves the word clock by four eighths. After a
  // loss the unit restarts the edge clock only once the clock has been back for the heartbeat
  // wait, so the restart is taken from the pulse and not from the return.
  task automatic steer_restart(input int b, input logic [2:0] want);
    logic [2:0] reading;
    int restarts_seen;
    real start;
    restarts_seen = restarts[b];
    start = $realtime;
    while (restarts[b] == restarts_seen && $realtime - start < 20000.0)
      #(1.0);
    if (restarts[b] == restarts_seen) begin
      $display("%t band %0d: no edge clock restart within 20 us", $realtime, b);
      errors++;
      return;
    end
    repeat (3) @(posedge word_clk[b]);
    reading = 3'($rtoi($floor(($realtime - last_core_edge) * 8.0 / T_CORE)));
    if (reading == (want ^ 3'd4)) begin
      gap_parity[b] = 0;
      gap_periods[b] = 1;
      while (gap_periods[b] != 0)
        #(1.0);
    end else if (reading != want) begin
      $display("%t band %0d: word clock came up at %0d, where the board phase gives %0d or %0d",
               $realtime, b, reading, want, want ^ 3'd4);
      errors++;
    end
  endtask

  task automatic wait_slip(input int b, input longint previous, input logic [2:0] want);
    real start;
    start = $realtime;
    while (slip_edge[b] == previous && $realtime - start < 20000.0)
      @(posedge core_clk);
    if (slip_edge[b] == previous) begin
      $display("%t band %0d: no slip within 20 us", $realtime, b);
      errors++;
    end else if (slip_reading[b] != want) begin
      $display("%t band %0d: the window before the slip read %0d, not %0d", $realtime, b,
               slip_reading[b], want);
      errors++;
    end
  endtask

  // The write lands just after the core edge numbered when, so the unit sees the new target
  // in the cycle after that edge.
  task automatic write_target(input int b, input longint when, input logic [2:0] value);
    if (edge_count > when || when - edge_count > 4096) begin
      $display("%t band %0d: target write due at edge %0d, the clock is at %0d", $realtime, b,
               when, edge_count);
      errors++;
      return;
    end
    while (edge_count < when)
      @(posedge core_clk);
    #(1.0);
    target[b] = value;
  endtask

  // a clock loss after which the first window reads the far grouping, so the decision slips
  task automatic lose_clock(input int b, output real back);
    logic [2:0] want;
    longint previous;
    failed_seen[b] = 1'b0;
    retarget_steady[1 - b] = band_valid[1 - b];
    previous = slip_edge[b];
    want = far_reading(b);
    lost[b] = 1'b1;
    run_for(2000.0);
    lost[b] = 1'b0;
    back = $realtime;
    steer_restart(b, want);
    wait_slip(b, previous, want);
  endtask

  // The band must run within limit ns of since on the grouping of its present target, and then
  // run on for 3 us without fault, reading that grouping's eighth. After a tie that grouping
  // reads two eighths from the target.
  task automatic check_lock(input int b, input string trial, input real since, input real limit);
    real locked;
    int words;
    while (!(band_valid[b] && kept_reading(b, decision_target[b]) == kept_reading(b, target[b])) &&
           $realtime - since < limit)
      #(T_CORE);
    locked = $realtime;
    words = retarget_words[b];
    run_for(3000.0);
    if (!band_valid[b] || failed_seen[b] ||
        kept_reading(b, decision_target[b]) != kept_reading(b, target[b]) ||
        phase[b] != kept_reading(b, target[b])) begin
      string outcome;
      outcome = failed_seen[b] ? "went to fault" : band_valid[b] ? "running" : "not running";
      $display("%t band %0d, trial %s: %s, reading %0d, released against %0d, target %0d", $realtime,
               b, trial, outcome, phase[b], decision_target[b], target[b]);
      errors++;
      // a fault wait and a new training must end before the next trial
      while (!(band_valid[b] && kept_reading(b, decision_target[b]) == kept_reading(b, target[b])) &&
             $realtime - since < limit + 80000.0)
        #(T_CORE);
      run_for(1000.0);
    end else begin
      $display("%t band %0d, trial %s: running %.2f us after the start, target %0d, reading %0d, %0d words checked",
               $realtime, b, trial, (locked - since) / 1000.0, target[b], phase[b],
               retarget_words[b] - words);
    end
    retarget_steady = '0;
  endtask

  // a. First lock against the configured target 3, with the first window two eighths below
  // it, a tie that slips. The host then writes the reading it saw before the slip.
  task automatic first_lock_trial(input int b);
    logic [2:0] want;
    want = far_reading(b);
    steer_restart(b, want);
    wait_slip(b, -1, want);
    write_target(b, slip_edge[b] + 8, slip_reading[b]);
    while (!band_valid[b] && $realtime < 450000.0)
      #(T_CORE);
  endtask

  // no write, edges from a slip to the release
  task automatic span_trial(input int b);
    real back;
    lose_clock(b, back);
    while (held[b] && $realtime - back < 20000.0)
      @(posedge core_clk);
    @(posedge core_clk);
    window_span[b] = release_edge[b] - slip_edge[b];
    $display("%t band %0d: %0d core edges from the slip to the release", $realtime, b,
             window_span[b]);
    check_lock(b, "span", back, 30000.0);
  endtask

  // b and c. The reading before the slip written as the new target, the given number of edges
  // after the slip, while the window that follows the slip still runs
  task automatic slip_trial(input int b, input string trial, input longint after);
    real back;
    lose_clock(b, back);
    write_target(b, slip_edge[b] + after, slip_reading[b]);
    if (release_edge[b] > slip_edge[b]) begin
      $display("%t band %0d, trial %s: the window had ended before the write", $realtime, b, trial);
      errors++;
    end
    check_lock(b, trial, back, 30000.0);
  endtask

  // wait for the new decision that a target written in cycle written must start
  task automatic await_decision(input int b, input string trial, input longint written,
                                input real since);
    while (release_edge[b] <= written && $realtime - since < 30000.0)
      @(posedge core_clk);
    if (release_edge[b] <= written) begin
      $display("%t band %0d, trial %s: no new decision within 30 us", $realtime, b, trial);
      errors++;
    end
    if (write_early[b] != 0)
      $display("%t band %0d, trial %s: %0d valid cycles after the write before a new decision",
               $realtime, b, trial, write_early[b]);
  endtask

  // d and g. A new target between the release and the band start, in the first cycle after
  // the release (d) or in a cycle from 28 on of the frame in which the buffer restarts (g). The
  // band must stay down from the next cycle until a new decision releases the lanes, and then
  // run on the grouping of the new target. The restart frame is taken as the first whose cycle
  // 28 lies at least the upper bound of the earlier starts after the release. The buffer cannot
  // restart later, so the write is in that frame unless the band started before it, and such a
  // miss narrows the bounds for another attempt.
  task automatic release_trial(input int b, input string trial, input int cycle,
                               input logic far);
    real back;
    longint due;
    longint first;
    longint written;
    int written_cycle;
    logic [2:0] value;
    logic hit;
    hit = 1'b0;
    for (int attempt = 0; attempt < 3 && !hit; attempt++) begin
      value = far ? target[b] ^ 3'd4 : target[b] + 3'd1;
      lose_clock(b, back);
      due = slip_edge[b] + window_span[b];
      if (cycle < 0) begin
        write_target(b, due, value);
        written = edge_count - 1;
        written_cycle = grid.cycle;
        down_since[b] = written;
        write_early[b] = 0;
        repeat (2) @(posedge core_clk);
        first = release_edge[b];
        hit = first == due;
      end else begin
        while (held[b] && $realtime - back < 20000.0)
          @(posedge core_clk);
        @(posedge core_clk);
        first = release_edge[b];
        while (edge_count < first + reload_high[b] + cycle - 28 || grid.cycle != 5'(cycle - 1))
          @(posedge core_clk);
        #(1.0);
        target[b] = value;
        written = edge_count - 1;
        written_cycle = grid.cycle;
        down_since[b] = written;
        write_early[b] = 0;
        hit = !(start_edge[b] > first && start_edge[b] < written);
      end

      await_decision(b, trial, written, back);
      $display("%t band %0d, trial %s: target %0d written %0d edges after the release, in cycle %0d",
               $realtime, b, trial, value, written - first, written_cycle);
      check_lock(b, trial, back, 30000.0);
    end
    if (!hit) begin
      $display("%t band %0d, trial %s: no write reached the unit in the cycle the trial needs",
               $realtime, b, trial);
      errors++;
    end
  endtask

  // e and f. A new target written to a running band, in e followed 40 cycles later by a clock
  // gap of one period, which regroups the words. The band must be down from the next cycle
  // until a new decision releases the lanes, and then run on the grouping of the new target. A
  // target equal to the reading (f) keeps the grouping, and the delay from the pins moves only
  // by the whole core periods of the wraps that the load clears.
  task automatic running_trial(input int b, input string trial, input logic [2:0] value,
                               input int parity);
    real back;
    real delay_before;
    real phase_before;
    real wrap_move;
    longint written;
    failed_seen[b] = 1'b0;
    retarget_steady[1 - b] = band_valid[1 - b];
    delay_before = word_delay[b];
    phase_before = decision_phase[b];
    if (!band_valid[b] || value == target[b]) begin
      $display("%t band %0d, trial %s: target %0d needs a running band with another target",
               $realtime, b, trial, value);
      errors++;
    end
    write_target(b, edge_count + 1, value);
    written = edge_count - 1;
    down_since[b] = written;
    write_early[b] = 0;
    back = $realtime;
    if (parity >= 0) begin
      repeat (40) @(posedge core_clk);
      gap_parity[b] = parity;
      gap_periods[b] = 1;
      while (gap_periods[b] != 0)
        #(1.0);
    end

    await_decision(b, trial, written, back);
    check_lock(b, trial, back, 30000.0);
    wrap_move = (phase_before - decision_phase[b]) * T_CORE;
    $display("%t band %0d, trial %s: target %0d, gap after sample %0d, delay from the pins moved by %.3f ns",
             $realtime, b, trial, value, parity < 0 ? -1 : gap_sample[b], join_delay[b] - delay_before);
    if (parity < 0 && (join_delay[b] - delay_before - wrap_move > 0.1 ||
                       join_delay[b] - delay_before - wrap_move < -0.1 ||
                       kept_reading(b, int'(value)) != value)) begin
      $display("%t band %0d, trial %s: the target equal to the reading moved the delay by %.3f ns, where the cleared wraps give %.3f ns",
               $realtime, b, trial, join_delay[b] - delay_before, wrap_move);
      errors++;
    end
  endtask

  // b after a core reset, both bands
  task automatic reset_trial(input int b);
    logic [2:0] want;
    longint previous;
    previous = slip_edge[b];
    want = far_reading(b);
    steer_restart(b, want);
    wait_slip(b, previous, want);
    write_target(b, slip_edge[b] + 2, slip_reading[b]);
  endtask

  // h. A retraining. With the band running on the test pattern, the training bit rises and a
  // far target is written while the lanes train, between the release and the band start. The
  // band must be down with ADC_STATE 1 while the lanes sweep. The training must run to its end,
  // a single run whose sweeps cover every lane with the lanes out of reset until they run, and
  // only then may the target take the band down for a new decision. The pattern ends once the
  // lanes are held again, so every word of the new start is checked.
  task automatic retrain_trial(input int b);
    real since;
    real written_time;
    real held_time;
    int trainings_before;
    int steps_before;
    int steps;
    int sweep_valid;
    int sweep_state;
    longint written;
    logic [2:0] value;
    logic lanes_done;
    failed_seen[b] = 1'b0;
    retarget_steady[1 - b] = band_valid[1 - b];
    if (!band_valid[b] || train[b]) begin
      $display("%t band %0d, trial h: needs a running band with its training bit low", $realtime, b);
      errors++;
    end
    retarget_check[b] = 1'b0;
    pattern[b] = 1'b1;
    run_for(2000.0);
    trainings_before = trainings[b];
    steps_before = search_steps[b];
    since = $realtime;
    train[b] = 1'b1;
    while (trainings[b] == trainings_before && $realtime - since < 5000.0)
      @(posedge core_clk);
    if (trainings[b] == trainings_before) begin
      $display("%t band %0d, trial h: no training within 5 us of the rising training bit", $realtime, b);
      errors++;
    end

    sweep_valid = 0;
    sweep_state = 0;
    while ($realtime - since < 100000.0) begin
      @(posedge core_clk);
      if (band_valid[b] && lanes_sweeping[b])
        sweep_valid++;
      if (adc_state[b] != 2'd1 && lanes_sweeping[b])
        sweep_state++;
    end
    value = target[b] ^ 3'd4;
    write_target(b, edge_count + 1, value);
    written = edge_count - 1;
    written_time = $realtime;
    down_since[b] = written;
    write_early[b] = 0;
    if (band_valid[b] || !lanes_sweeping[b]) begin
      $display("%t band %0d, trial h: target written with the band valid %b, lanes sweeping %b",
               $realtime, b, band_valid[b], lanes_sweeping[b]);
      errors++;
    end

    // the first hold of the lanes after the write must find the training ended
    lanes_done = 1'b0;
    while (!held[b] && $realtime - written_time < 200000.0) begin
      lanes_done = lanes_running[b];
      @(posedge core_clk);
      if (band_valid[b] && lanes_sweeping[b])
        sweep_valid++;
      if (adc_state[b] != 2'd1 && lanes_sweeping[b])
        sweep_state++;
    end
    held_time = $realtime;
    steps = search_steps[b] - steps_before;
    if (!held[b] || !lanes_done || steps < LANES * 128 || sweep_valid != 0 || sweep_state != 0) begin
      $display("%t band %0d, trial h: lanes held %b %.2f us after the write, lanes running before %b, %0d eye search steps, in the sweep %0d valid cycles and %0d with ADC_STATE other than 1",
               $realtime, b, held[b], ($realtime - written_time) / 1000.0, lanes_done, steps,
               sweep_valid, sweep_state);
      errors++;
    end
    pattern[b] = 1'b0;
    retarget_check[b] = 1'b1;

    await_decision(b, "h", written, $realtime);
    $display("%t band %0d, trial h: target %0d written %.2f us after the training started, lanes held %.2f us after the write, %0d eye search steps",
             $realtime, b, value, (written_time - since) / 1000.0,
             (held_time - written_time) / 1000.0, steps);
    check_lock(b, "h", written_time, 200000.0);
    train[b] = 1'b0;
    run_for(1000.0);
    if (trainings[b] != trainings_before + 1) begin
      $display("%t band %0d, trial h: %0d training runs, where the rising training bit gives one",
               $realtime, b, trainings[b] - trainings_before);
      errors++;
    end
  endtask

  // i. A board reset. The first window after it slips, and the reading before the slip is
  // written as the new target in the window that follows, as in b.
  task automatic board_reset_trial(input int b);
    logic [2:0] want;
    longint previous;
    previous = slip_edge[b];
    want = far_reading(b);
    steer_restart(b, want);
    wait_slip(b, previous, want);
    write_target(b, slip_edge[b] + window_span[b] - 32, slip_reading[b]);
    if (release_edge[b] > slip_edge[b]) begin
      $display("%t band %0d, trial i: the window had ended before the write", $realtime, b);
      errors++;
    end
  endtask

  task automatic retarget_cases();
    real start;
    @(posedge core_clk);
    core_origin = $realtime - T_CORE * $floor($realtime / T_CORE);
    for (int b = 0; b < 2; b++)
      stored_model[b] = int'(target[b]);
    start = $realtime;
    fork
      first_lock_trial(0);
      first_lock_trial(1);
    join
    train = '0;
    pattern = '0;
    run_for(2000.0);
    retarget_check = '1;
    for (int b = 0; b < 2; b++)
      check_lock(b, "a", start, 450000.0);

    for (int b = 0; b < 2; b++) begin
      span_trial(b);
      slip_trial(b, "b", window_span[b] - 32);
      slip_trial(b, "c", window_span[b] - 1);
      release_trial(b, "d", -1, 1'b1);
      release_trial(b, "g", 28, 1'b1);
      release_trial(b, "d", -1, 1'b0);
    end

    $display("%t core reset", $realtime);
    failed_seen = '0;
    tb_core_rst = 1'b1;
    run_for(300.0);
    tb_core_rst = 1'b0;
    start = $realtime;
    fork
      reset_trial(0);
      reset_trial(1);
    join
    for (int b = 0; b < 2; b++)
      check_lock(b, "b after a core reset", start, 30000.0);

    // Each band starts from a target equal to its reading. Targets two eighths above the
    // reading regroup the words, and those two below keep them.
    for (int b = 0; b < 2; b++) begin
      running_trial(b, "e", phase[b] + 3'd2, 0);
      running_trial(b, "f", phase[b], -1);
      running_trial(b, "e", phase[b] - 3'd2, 1);
      running_trial(b, "e", phase[b] + 3'd2, 1);
      running_trial(b, "f", phase[b], -1);
      running_trial(b, "e", phase[b] - 3'd2, 0);
      release_trial(b, "g", 31, 1'b0);
    end

    for (int b = 0; b < 2; b++)
      retrain_trial(b);

    $display("%t board reset", $realtime);
    failed_seen = '0;
    rst_n = 1'b0;
    run_for(1000.0);
    rst_n = 1'b1;
    wait (core_rst);
    wait (!core_rst);
    start = $realtime;
    fork
      board_reset_trial(0);
      board_reset_trial(1);
    join
    for (int b = 0; b < 2; b++)
      check_lock(b, "i after a board reset", start, 30000.0);

    for (int b = 0; b < 2; b++)
      $display("band %0d: %0d words checked, %0d off the delay of their target, %0d valid after a target write before a new decision, %0d left in the core reset, %0d slips, eye %0d, buffer restart %0d to %0d edges after a release",
               b, retarget_words[b], retarget_misses[b], early_words[b], reset_words[b], slips[b],
               eye[b], reload_low[b], reload_high[b]);
    if (retarget_words[0] < 2000 || retarget_words[1] < 2000) begin
      $display("too few words checked");
      errors++;
    end
    if (reset_words[0] > 1 || reset_words[1] > 1) begin
      $display("valid words in the core reset: %0d and %0d, where the board reset leaves at most one",
               reset_words[0], reset_words[1]);
      errors++;
    end
  endtask

  initial begin
    int rejoin_before;

    // the target case trains at the first lock, so the pattern and request are up from the start
    if (retarget_case) begin
      pattern = '1;
      train = '1;
    end
    run_for(200.0);
    rst_n = 1'b1;
    wait (!core_rst);

    if (retarget_case) begin
      retarget_cases();
      heartbeat_summary();
      if (errors != 0)
        $fatal(1, "tb_adc_capture: %0d errors", errors);
      $display("tb_adc_capture: PASS");
      $finish;
    end

    // calibration: store the phase each ADC shows, then restart the core with it
    run_for(20000.0);
    if (!target_given[0])
      target[0] = phase[0];
    if (!target_given[1])
      target[1] = phase[1];
    // ADC 1 of the step case starts one eighth off, so the release at the first lock moves its
    // stored phase
    if (step_case)
      target[1] = phase[1] - 3'd1;
    $display("%t calibrated phases %0d and %0d", $realtime, target[0], target[1]);
    tb_core_rst = 1'b1;
    run_for(500.0);
    tb_core_rst = 1'b0;

    // training on the test pattern
    pattern = '1;
    run_for(5000.0);
    train = '1;
    wait_valid(0, 400000.0);
    wait_valid(1, 400000.0);
    train = '0;
    pattern = '0;
    run_for(2000.0);
    checking = '1;
    run_for(5000.0);

    // a selected case runs instead of the sequence below and ends the run
    if (gap_case || step_case || border_case) begin
      checking = '0;
      watch = '1;
      if (gap_case)
        gap_cases();
      if (step_case)
        step_cases();
      if (border_case)
        border_cases();
      if (invalid_cycles[0] != 0 || invalid_cycles[1] != 0) begin
        $display("a band was muted while it was checked");
        errors++;
      end
      heartbeat_summary();
      if (errors != 0)
        $fatal(1, "tb_adc_capture: %0d errors", errors);
      $display("tb_adc_capture: PASS");
      $finish;
    end
    wait (!gap_case && !step_case && !border_case);

    // clock loss of ADC 0 alone: band 1 must run on untouched
    $display("%t ADC 0 clock lost", $realtime);
    checking[0] = 1'b0;
    lost[0] = 1'b1;
    run_for(5000.0);
    lost[0] = 1'b0;
    wait_valid(0, 30000.0);
    checking[0] = 1'b1;
    run_for(5000.0);

    // and the same for ADC 1, with a training request raised while its lanes are in reset,
    // which must be dropped
    $display("%t ADC 1 clock lost", $realtime);
    checking[1] = 1'b0;
    lost[1] = 1'b1;
    run_for(1000.0);
    train[1] = 1'b1;
    run_for(2000.0);
    lost[1] = 1'b0;
    wait_valid(1, 30000.0);
    checking[1] = 1'b1;
    run_for(5000.0);
    train[1] = 1'b0;

    // Reset of each ADC word clock domain alone in mid-traffic (a clock stop), with a training
    // request that reaches the lanes in the first word clock cycle after the reset ends. It
    // is taken, the band trains again and rejoins, and the other band and the core run on.
    for (int b = 0; b < 2; b++) begin
      $display("%t ADC %0d reset, training request in the first cycle after it", $realtime, b);
      checking[b] = 1'b0;
      pattern[b] = 1'b1;
      lost[b] = 1'b1;
      run_for(2000.0);
      lost[b] = 1'b0;
      if (b == 0)
        @(negedge band[0].capture.hold);
      else
        @(negedge band[1].capture.hold);
      @(posedge word_clk[b]);
      #(1.0);
      train[b] = 1'b1;
      access_due[b] = 1'b1;
      run_for(1000.0);
      wait_valid(b, 400000.0);
      train[b] = 1'b0;
      pattern[b] = 1'b0;
      run_for(2000.0);
      checking[b] = 1'b1;
      run_for(5000.0);
    end

    // core reset alone, and a training request in the first cycle after it
    $display("%t core reset", $realtime);
    checking = '0;
    tb_core_rst = 1'b1;
    run_for(300.0);
    tb_core_rst = 1'b0;
    @(posedge core_clk);
    train[0] = 1'b1;
    wait_valid(0, 30000.0);
    wait_valid(1, 30000.0);
    checking = '1;
    run_for(5000.0);
    train[0] = 1'b0;

    // board reset: PLL relock, new core divider phase
    $display("%t board reset", $realtime);
    checking = '0;
    rst_n = 1'b0;
    run_for(1000.0);
    rst_n = 1'b1;
    wait (core_rst);
    wait (!core_rst);
    #(T_CORE * 4);
    wait_valid(0, 60000.0);
    wait_valid(1, 60000.0);
    checking = '1;
    run_for(5000.0);

    // slow drift of ADC 0 while it runs, then a loss and rejoin at the drifted phase
    $display("%t ADC 0 drifts by %.2f ns", $realtime, drift_total);
    for (int step = 0; step < 200; step++) begin
      theta[0] = theta[0] + drift_total / 200.0;
      run_for(300.0);
    end
    run_for(2000.0);
    checking[0] = 1'b0;
    lost[0] = 1'b1;
    run_for(2000.0);
    lost[0] = 1'b0;
    wait_valid(0, 30000.0);
    checking[0] = 1'b1;
    run_for(5000.0);

    // a core reset at the drifted phase
    $display("%t core reset after the drift", $realtime);
    checking = '0;
    tb_core_rst = 1'b1;
    run_for(300.0);
    tb_core_rst = 1'b0;
    wait_valid(0, 30000.0);
    wait_valid(1, 30000.0);
    checking = '1;
    run_for(5000.0);

    for (int b = 0; b < 2; b++)
      $display("band %0d: %0d valid cycles checked, %0d joins, %0d slips, %0d edge clock restarts, %0d muted cycles while checked",
               b, valid_cycles[b], rejoins[b], slips[b], restarts[b], invalid_cycles[b]);
    -> report;
    #(1.0);
    $display("stored phases at the end: %0d and %0d (calibrated %0d and %0d)",
             band[0].capture.stored, band[1].capture.stored, target[0], target[1]);
    $display("training runs: %0d and %0d, requests taken in the first cycle after a reset: %0d and %0d",
             trainings[0], trainings[1], first_cycle_requests[0], first_cycle_requests[1]);
    $display("eye search steps checked: %0d and %0d", search_steps[0], search_steps[1]);
    if (search_steps[0] < LANES * 128 || search_steps[1] < LANES * 128) begin
      $display("the eye search was not checked over a whole training run");
      errors++;
    end
    if (trainings[0] != 2 || trainings[1] != 2 || first_cycle_requests[0] != 1 ||
        first_cycle_requests[1] != 1) begin
      $display("a training request during a reset was taken, or one after it was not");
      errors++;
    end
    if (rejoins[0] < 6 || rejoins[1] < 5) begin
      $display("too few rejoins");
      errors++;
    end
    if (restarts[0] < rejoins[0] || restarts[1] < rejoins[1]) begin
      $display("a band joined without an edge clock restart");
      errors++;
    end
    if (invalid_cycles[1] != 0 || invalid_cycles[0] != 0) begin
      $display("a band was muted while it was checked");
      errors++;
    end
    heartbeat_summary();
    if (errors != 0)
      $fatal(1, "tb_adc_capture: %0d errors", errors);
    $display("tb_adc_capture: PASS");
    $finish;
  end

  initial begin
    #(3_000_000.0);
    $fatal(1, "tb_adc_capture: time-out");
  end

endmodule
