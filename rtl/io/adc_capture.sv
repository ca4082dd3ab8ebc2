// Capture of one ADC into the core clock with a fixed delay from the pins.
// After the word clock appears we hold the lanes in reset, restart the edge clock and its
// divider in step with the gearing, read the word clock phase to an eighth of a period and
// slip the divider once if the nearer of the two possible phases is the other one. The lanes
// then reload their trained delays and alignment, and the elastic buffer restarts at a frame
// boundary with a depth that depends only on the stored phase, so the delay is the same after
// every relock and every reset. A lost clock mutes this band alone.
module adc_capture import das_pkg::*; #(
  parameter int LANES = 7,
  parameter int DEPTH = 6,
  parameter int TRACK_CYCLES = 4096,
  parameter int RETRY_CYCLES = 1 << 20
) (
  input  logic core_clk,
  input  logic core_rst,
  input  logic phase45_clk,
  input  logic phase90_clk,
  input  logic phase135_clk,
  input  logic word_clk,
  input  logic eclk,
  input  logic [LANES-1:0] pad,
  input  grid_t grid,
  input  logic [2:0] target_phase,
  input  logic train,
  output logic eclk_stop,
  output logic divider_reset,
  output logic slip,
  output logic band_valid,
  output adc_sample_t [1:0] band_sample,
  output logic alarm,
  output logic [2:0] phase,
  output logic [3:0] status
);

  // word clock domain
  logic hold;
  logic word_rst;
  adc_sample_t [1:0] word_sample;
  logic word_ready;
  logic word_trained;
  logic word_error;

  reset_sync word_reset (.clk(word_clk), .async_rst(hold), .rst(word_rst));

  adc_lanes #(.LANES(LANES)) lanes (
    .clk(word_clk), .eclk, .rst(word_rst), .pad,
    .train_request(train),
    .sample(word_sample), .ready(word_ready), .trained(word_trained), .train_error(word_error)
  );

  // phase and elastic buffer
  logic [3:0] code;
  logic [1:0] beat;

  phase_detect detector (
    .word_clk, .core_clk, .phase45_clk, .phase90_clk, .phase135_clk,
    .code, .beat
  );

  logic falling_select;
  logic restart;
  logic [3:0] restart_offset;
  logic [3:0] fill;
  logic [2*ADC_BITS-1:0] read_data;

  elastic_buffer #(.WIDTH(2 * ADC_BITS)) buffer (
    .wclk(word_clk), .wrst(word_rst), .wdata(word_sample),
    .rclk(core_clk), .falling_select, .restart, .restart_offset,
    .rdata(read_data), .fill
  );

  // status from the word clock
  logic ready;
  logic trained;
  logic train_error;

  sync_level #(.WIDTH(3)) status_sync (
    .clk(core_clk), .in({word_ready, word_trained, word_error}), .out({ready, trained, train_error})
  );

  // phase reading
  logic reading_valid;
  logic [2:0] reading;

  always_comb begin
    reading_valid = 1'b1;
    case (code)
      4'b0001: reading = 3'd0;
      4'b0011: reading = 3'd1;
      4'b0111: reading = 3'd2;
      4'b1111: reading = 3'd3;
      4'b1110: reading = 3'd4;
      4'b1100: reading = 3'd5;
      4'b1000: reading = 3'd6;
      4'b0000: reading = 3'd7;
      default: begin
        reading = 3'd0;
        reading_valid = 1'b0;
      end
    endcase
  end

  // Stored phase in eighths with a wrap count above. It follows the word edge at every release
  // and drift while the band runs, and the wrap count enters the restart depth, so neither drift
  // across the core edge nor a reset moves the delay. It has no reset, so core and board resets
  // keep it, and only a new target from the host reloads it, with the wrap count cleared.
  /* verilator lint_off PROCASSINIT */
  logic signed [5:0] stored = '0;
  logic [2:0] target_seen = '0;
  /* verilator lint_on PROCASSINIT */
  logic target_pending;
  logic target_new;
  logic [2:0] distance;

  assign distance = reading - stored[2:0];

  logic far;
  logic [3:0] fill_ref;
  logic fill_ok;

  assign far = distance == 3'd3 || distance == 3'd4 || distance == 3'd5;

  // The pointer is sampled on the core edge at least a quarter period from the word edge of
  // the stored phase. At phases 0 and 1 the falling edge sees one more word than the rising
  // edge does at phase 2, so one is taken off to keep the depth continuous over the phase.
  always_comb begin
    falling_select = stored[2:1] == 2'b11 || stored[2:1] == 2'b00;
    restart_offset = {stored[5], stored[5:3]} - (stored[2:1] == 2'b00 ? 4'd1 : 4'd0) - 4'(DEPTH);
  end

  // The fill must keep the value that the restart gives for the present sampling edge. The
  // expected value is registered so that it changes in the same cycle as the sampled pointer
  // when drift tracking moves the stored phase between 1 and 2 and the pointer steps a word.
  always_ff @(posedge core_clk)
    fill_ref <= 4'd1 - restart_offset;

  assign fill_ok = fill == fill_ref;

  logic above;
  logic below;
  logic above_seen;
  logic below_seen;
  logic track_above;
  logic track_end;
  logic tracked_up;
  logic tracked_down;

  typedef enum logic [2:0] {DOWN, GEAR, SETTLE, MEASURE, RELEASE, ARMED, RUN, FAULT} state_t;

  // The state starts in DOWN from configuration, because the target load looks at it before
  // the first core reset.
  /* verilator lint_off PROCASSINIT */
  state_t state = DOWN;
  /* verilator lint_on PROCASSINIT */
  logic [20:0] count;
  logic [12:0] track_count;
  logic [5:0] alive_count;
  logic [3:0] attempts;
  logic mixed;
  logic [7:0] seen;
  logic [2:0] stall_count;
  logic slipped;
  logic [1:0] beat_seen;
  logic fill_bad;
  logic [1:0] jump_count;

  assign target_pending = target_phase != target_seen;
  assign target_new = target_pending && state != RELEASE && state != ARMED;

  // Drift tracking counts readings one or two eighths to one side. They are registered to
  // keep the phase compare off the stored phase's own path, so the reading after a step still
  // counts once against the old stored phase, which a count of 4096 absorbs.
  assign above = reading_valid && (distance == 3'd1 || distance == 3'd2);
  assign below = reading_valid && (distance == 3'd6 || distance == 3'd7);
  assign track_end = track_count == 13'(TRACK_CYCLES - 1);
  assign tracked_up = state == RUN && !core_rst && above_seen && track_above && track_end;
  assign tracked_down = state == RUN && !core_rst && below_seen && !track_above && track_end;

  always_ff @(posedge core_clk) begin
    above_seen <= above;
    below_seen <= below;
  end

  // Window verdict. A steady reading puts the word edge in its eighth and two alternating
  // neighbours put it on their border, and we keep the grouping whose edge is nearer the
  // stored phase. Exactly two eighths off is a tie, which moves the stored phase two eighths
  // towards the calibrated target, or up when it equals the target. A fixed direction would
  // walk the delay at every return of a clock that comes back on either edge of its source.
  logic keep_side;
  logic slip_side;
  logic tie;
  logic tie_up;
  logic tie_keep;
  logic verdict_keep;
  logic verdict_slip;
  logic verdict_up;
  logic verdict_down;
  logic signed [2:0] move;
  logic signed [2:0] verdict_move;
  logic release_move;
  logic window_end;
  logic tie_moved_up;
  logic tie_moved_down;

  always_comb begin
    keep_side = 1'b0;
    slip_side = 1'b0;
    tie = 1'b0;
    case (seen)
      8'b0000_0001, 8'b0000_0010, 8'b1000_0000,
      8'b1000_0001, 8'b0000_0011, 8'b0000_0110, 8'b1100_0000: keep_side = 1'b1;
      8'b0000_1000, 8'b0001_0000, 8'b0010_0000,
      8'b0000_1100, 8'b0001_1000, 8'b0011_0000, 8'b0110_0000: slip_side = 1'b1;
      8'b0000_0100, 8'b0100_0000: tie = 1'b1;
      default: ;
    endcase
  end

  // At a release the stored phase moves to the eighth of the kept word edge, so that the edge
  // keeps its quarter period from the pointer's sampling edge and drift tracking starts from
  // it. A border takes the eighth of the pair nearer the stored phase. Always taking the upper
  // one would leave the stored phase half an eighth above the edge, and a clock that comes
  // back half an ADC period away and then returns would walk the delay up by a sample.
  always_comb begin
    case (seen)
      8'b0000_0010, 8'b0000_0110: move = 3'sd1;
      8'b1000_0000, 8'b1100_0000: move = -3'sd1;
      8'b0000_0100: move = 3'sd2;
      8'b0100_0000: move = -3'sd2;
      default: move = 3'sd0;
    endcase
  end

  // The verdict is registered in two steps to keep the phase compare and the mask decode off
  // the control state's path. The window end then acts on the readings up to two cycles before.
  assign tie_keep = seen[2] == tie_up;

  always_ff @(posedge core_clk) begin
    tie_up <= stored <= $signed({3'b000, target_seen});
    verdict_keep <= !mixed && (keep_side || (tie && tie_keep));
    verdict_slip <= !mixed && (slip_side || (tie && !tie_keep));
    verdict_up <= !mixed && tie && tie_up;
    verdict_down <= !mixed && tie && !tie_up;
    verdict_move <= move;
  end

  // The last cycle of a window is registered from cycle 62 to keep the timer compare off the
  // stored phase's update. A window runs from count 0 to 63 in MEASURE without a jump, and any
  // change of state in cycle 62 leaves MEASURE, so this equals count 63 in MEASURE.
  logic window_last;

  always_ff @(posedge core_clk)
    window_last <= count == 21'd62;

  assign window_end = state == MEASURE && !core_rst && window_last;

`ifdef VERILATOR
  always_ff @(posedge core_clk)
    if (state == MEASURE && !core_rst && window_last != (count == 21'd63))
      $error("adc_capture: registered window end differs from the window timer");
`endif
  assign release_move = window_end && verdict_keep;
  assign tie_moved_up = window_end && verdict_up && !verdict_keep && !slipped;
  assign tie_moved_down = window_end && verdict_down && !verdict_keep && !slipped;

  // The restart passes four registers (restart, read pointer, read data, sample) before the
  // first sample leaves, so it is issued in cycle 28 for a band that starts in cycle 0.
  logic frame_restart;
  logic frame_start;
  logic restarted;

  assign frame_restart = grid.cycle == 5'd28;
  assign frame_start = grid.cycle == 5'd31;

  // Edge clock start-up, run on the core clock because it stops the word clock. The lanes
  // stay in reset until the decision below, long after the clock is back.
  logic gear_start;
  logic gear_done;

  assign gear_start = state == DOWN && !core_rst && alive_count == '1;

  gearing_start gearing (
    .clk(core_clk), .rst(core_rst), .start(gear_start),
    .stop(eclk_stop), .divider_reset, .done(gear_done)
  );

  // The fill check is registered to keep the pointer compare off the control timer's path.
  // A band that breaks it goes down one cycle later, which the buffer lag absorbs.
  always_ff @(posedge core_clk)
    fill_bad <= state == RUN && !fill_ok;

  always_ff @(posedge core_clk) begin
    beat_seen <= beat;
    slip <= 1'b0;
    restart <= 1'b0;

    // Clock presence: a clock that runs moves at least one of the two heartbeat copies in
    // every cycle or every other cycle, whatever its phase.
    if (beat[0] != beat_seen[0] || beat[1] != beat_seen[1])
      stall_count <= '0;
    else if (stall_count != '1)
      stall_count <= stall_count + 3'd1;

    // The heartbeat is counted from the entry into DOWN, so that the edge clock restarts
    // only after 64 cycles of a running clock, also when the fill check took the band down
    // before the loss showed in the heartbeat.
    if (stall_count >= 3'd2 || state != DOWN)
      alive_count <= '0;
    else if (alive_count != '1)
      alive_count <= alive_count + 6'd1;

    if (core_rst) begin
      alive_count <= '0;
      stall_count <= '0;
      state <= DOWN;
      hold <= 1'b1;
      band_valid <= 1'b0;
      count <= '0;
      slipped <= 1'b0;
      phase <= '0;
      track_count <= '0;
      track_above <= 1'b0;
      attempts <= '0;
      jump_count <= '0;
      restarted <= 1'b0;
    end else begin
      count <= count + 21'd1;
      if (reading_valid)
        phase <= reading;

      case (state)
        DOWN: begin
          hold <= 1'b1;
          band_valid <= 1'b0;
          slipped <= 1'b0;
          attempts <= '0;
          count <= '0;
          if (alive_count == '1)
            state <= GEAR;
        end

        // The heartbeat stops while the edge clock is stopped and must be back at the end.
        GEAR: begin
          if (gear_done && stall_count == '0) begin
            count <= '0;
            state <= SETTLE;
          end else if (count == 21'd255) begin
            state <= DOWN;
          end
        end

        SETTLE: begin
          mixed <= 1'b0;
          seen <= '0;
          if (count == 21'd255) begin
            count <= '0;
            state <= MEASURE;
          end
        end

        // Slip decision, the same at first lock and after every reset
        MEASURE: begin
          if (!reading_valid)
            mixed <= 1'b1;
          else
            seen[distance] <= 1'b1;

          if (count == 21'd63) begin
            count <= '0;
            mixed <= 1'b0;
            seen <= '0;
            attempts <= attempts + 4'd1;
            if (verdict_keep) begin
              hold <= 1'b0;
              state <= RELEASE;
            end else if (verdict_slip && !slipped) begin
              slip <= 1'b1;
              slipped <= 1'b1;
              state <= SETTLE;
            end else if (attempts == 4'd15) begin
              state <= FAULT;
            end
          end
        end

        RELEASE: begin
          restarted <= 1'b0;
          if (ready && count >= 21'd32)
            state <= ARMED;
        end

        // A target written since the release takes the band down before it starts.
        ARMED: begin
          if (target_pending) begin
            state <= DOWN;
          end else if (!ready) begin
            restarted <= 1'b0;
            state <= RELEASE;
          end else if (frame_restart) begin
            restart <= 1'b1;
            restarted <= 1'b1;
          end else if (frame_start && restarted) begin
            band_valid <= 1'b1;
            track_count <= '0;
            jump_count <= '0;
            state <= RUN;
          end
        end

        RUN: begin
          // drift tracking with hysteresis
          if (above_seen || below_seen) begin
            track_above <= above_seen;
            if (track_count != '0 && above_seen != track_above)
              track_count <= 13'd1;
            else if (track_end)
              track_count <= '0;
            else
              track_count <= track_count + 13'd1;
          end else begin
            track_count <= '0;
          end

          // A lost edge clock cycle moves the word clock by half a period. Three far readings
          // take the band down before the regrouped words leave the buffer.
          if (reading_valid && far)
            jump_count <= jump_count + 2'd1;
          else
            jump_count <= '0;

          if (stall_count >= 3'd2 || jump_count == '1 ||
              fill_bad || target_new) begin
            band_valid <= 1'b0;
            state <= DOWN;
          end else if (!ready) begin
            band_valid <= 1'b0;
            count <= '0;
            state <= RELEASE;
          end
        end

        FAULT: begin
          hold <= 1'b1;
          band_valid <= 1'b0;
          if (count == 21'(RETRY_CYCLES - 1))
            state <= DOWN;
        end

        default: state <= DOWN;
      endcase

      // A new target during a decision restarts it against the new stored phase, with all its
      // windows and its slip, because a slip taken against the old one may need another.
      if ((state == SETTLE || state == MEASURE) && target_new) begin
        hold <= 1'b1;
        slip <= 1'b0;
        slipped <= 1'b0;
        attempts <= '0;
        count <= '0;
        state <= SETTLE;
      end

      // clock loss before the band runs
      if (state != DOWN && state != GEAR && state != RUN && state != FAULT &&
          stall_count >= 3'd2) begin
        band_valid <= 1'b0;
        state <= DOWN;
      end
    end
  end

  // A target that differs from the last one loaded replaces the tracked phase, and the host
  // writing the same value again changes nothing. A running band goes down with the load,
  // because the far rule needs the edge within an eighth of the stored phase. Between the
  // release and the band start the load waits for the lanes, so as not to cut a training.
  always_ff @(posedge core_clk) begin
    if (target_new) begin
      target_seen <= target_phase;
      stored <= {3'b000, target_phase};
    end else if (release_move)
      stored <= stored + 6'(verdict_move);
    else if (tie_moved_up)
      stored <= stored + 6'sd2;
    else if (tie_moved_down)
      stored <= stored - 6'sd2;
    else if (tracked_up)
      stored <= stored + 6'sd1;
    else if (tracked_down)
      stored <= stored - 6'sd1;
  end

  always_ff @(posedge core_clk) begin
    band_sample[0] <= read_data[ADC_BITS-1:0];
    band_sample[1] <= read_data[2*ADC_BITS-1:ADC_BITS];
  end

  assign alarm = state == FAULT || train_error || (trained && !band_valid);

  // host status: 1:0 state (0 idle, 1 training or relocking, 2 locked, 3 failed), 2 clock
  // present, 3 muted
  logic coming_up;

  assign coming_up = (state == SETTLE || state == MEASURE || state == RELEASE || state == ARMED) &&
                     (trained || train);

  always_ff @(posedge core_clk) begin
    if (state == FAULT || train_error)
      status[1:0] <= 2'd3;
    else if (band_valid)
      status[1:0] <= 2'd2;
    else if (coming_up)
      status[1:0] <= 2'd1;
    else
      status[1:0] <= 2'd0;
    status[2] <= stall_count < 3'd2;
    status[3] <= !band_valid;
  end

endmodule
