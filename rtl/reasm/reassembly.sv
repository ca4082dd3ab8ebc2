// Sub-band reassembly of one port
//
// Every unit keeps the last 16 transform blocks of every channel of both bands, so any context
// can be synthesized in any slot from its first frame. The history of output frame f is read
// from cycle 17 of link frame f + L_LINK - 2, two cycles per slot with B/2 taps in each, and the
// taps of a cycle alternate between the two lanes, so no memory copy is read twice in a cycle.
// Slot s leaves 15 cycles after its first read, at cycle 2s of link frame f + L_LINK - 1, and the
// rotator's three products leave one multiplier cycle per slot free.
module reassembly import das_pkg::*; import das_coef_pkg::*; #(
  parameter int    PORT = 0,
  parameter string COEF_DIR = "rtl/gen/"
) (
  input  logic          clk,
  input  logic          rst,
  input  grid_t         grid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  plan_t         plan,
  input  plan_t         next_plan,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          next_early,
  input  logic [3:0]    next_block,
  input  xform_stream_t xf0,
  input  xform_stream_t xf1,
  output slot_stream_t  slot_out
);

  typedef logic signed [DATA_BITS-1:0] data_t;

  // taps per cycle, and the synthesis table rounded up to a power of two
  localparam int TAPS = B / 2;
  localparam int COEF_BITS = $clog2(G_WORDS);

  if (B % 2 != 0 || TAPS < 3 || TAPS > 4) begin : g_span_check
    $error("reassembly supports a synthesis span B of 6 or 8");
  end

  function automatic logic [COEF_BITS-1:0] times(input logic [4:0] width, input int factor);
    logic [COEF_BITS-1:0] sum = '0;
    for (int bit_index = 0; bit_index < 3; bit_index++)
      if (factor[bit_index])
        sum += COEF_BITS'(width) << bit_index;
    return sum;
  endfunction

  // sequencer: group g of output frame f has its read addresses at cycle FIRST_READ + g of
  // frame f + READ_FRAMES, and its slot is fetched LEAD cycles before that. Slot 0 never needs
  // V_(2f+1), so its two groups may read a cycle before that block is guaranteed.
  localparam int FIRST_READ = 17;
  localparam int LEAD = 6;
  localparam int READ_FRAMES = L_LINK - 2;
  wire [4:0] group_next = grid.cycle + 5'(32 - FIRST_READ + LEAD);
  wire [2:0] frame_next = grid.frame[2:0] - 3'(grid.cycle >= 5'(FIRST_READ - LEAD) ? READ_FRAMES : READ_FRAMES + 1);

  // The last value of V_(2f+1) is written at 16(2f + 1) + T_V + 1, before the first group that
  // needs it (slot 1) reads. The oldest block of frame f, 2f + 1 - B, is read until LAST_READ and
  // then replaced in the 16-block history, whose first value is written T_V_EARLIEST + 2 cycles
  // after that block starts.
  localparam int LAST_READ = 32 * READ_FRAMES + FIRST_READ + 31;

  if (32 * READ_FRAMES + FIRST_READ + 2 <= T_V + 17 || 16 * (17 - B) + T_V_EARLIEST + 2 <= LAST_READ) begin : schedule_check
    $error("reassembly: T_V, T_V_EARLIEST and L_LINK do not fit the read schedule");
  end

  // plan of the output frame, taken just before its first slot and during a reset. A slot's
  // sub-band is looked up a cycle after its fetch, so the sub-bands are taken a cycle after the
  // slot map, or the second group of slot 15 would be computed with the next frame's width.
  subband_cfg_t [N_CONTEXTS-1:0] subband;
  slot_cfg_t [N_SLOTS-1:0] slots;

  always_ff @(posedge clk) begin
    if (rst || group_next == 5'd31)
      slots <= plan.slot[PORT];
    if (rst || group_next == 5'd0)
      subband <= plan.subband;
  end

  // history write: address is block and channel, so sub-bands of a band never collide
  // The transform switches plans at block 2(F - L_LINK), while blocks of both plans are still
  // arriving, so around a switch the first channel follows each value's block: the next plan
  // for blocks from next_block on while next_early is set, and the latched plan otherwise. A
  // wider sub-band placed by the old first channel would overwrite its neighbours' history.
  //
  // All four reassembly units take the same two streams, and synthesis would merge their input
  // registers into one set for the four. Each unit therefore registers the streams in a copy_reg
  // of its own, and only the valid bits, which take the unit's reset, are inferred.
  xform_stream_t [1:0] xf_copy, xf_in;
  logic [1:0][1:0] xf_valid;
  logic [1:0][1:0] write_enable;
  logic [1:0][1:0][8:0] write_address;
  cplx16_t [1:0][1:0] write_data;

  copy_reg #(.WIDTH(2 * $bits(xform_stream_t))) input_copy (.clk, .d({xf1, xf0}), .q(xf_copy));

  always_ff @(posedge clk)
    if (rst)
      xf_valid <= '0;
    else
      xf_valid <= {xf1.valid, xf0.valid};

  always_comb begin
    xf_in = xf_copy;
    for (int band = 0; band < N_BANDS; band++)
      xf_in[band].valid = xf_valid[band];
  end

  always_ff @(posedge clk) begin
    for (int band = 0; band < N_BANDS; band++)
      for (int lane = 0; lane < 2; lane++) begin
        write_enable[band][lane] <= xf_in[band].valid[lane];
        write_address[band][lane] <= {xf_in[band].block[lane],
                                      (next_early && 4'(xf_in[band].block[lane] - next_block) < 4'd8
                                       ? next_plan.subband[xf_in[band].context_id[lane]].first
                                       : subband[xf_in[band].context_id[lane]].first)
                                      + 5'(xf_in[band].index[lane])};
        write_data[band][lane] <= xf_in[band].data[lane];
      end
  end

  // slot fetch, then its sub-band
  logic f_valid, f_first, f_half;
  logic [3:0] f_context, f_slot;
  logic [2:0] f_frame;

  always_ff @(posedge clk) begin
    f_slot <= group_next[4:1];
    f_half <= group_next[0];
    f_first <= group_next[4:1] == 4'd0;
    f_frame <= frame_next;
    f_valid <= slots[group_next[4:1]].valid;
    f_context <= slots[group_next[4:1]].context_id;
  end

  logic a_live, a_first, a_half;
  logic [3:0] a_context;
  logic [4:0] a_width, a_first_channel;
  logic [2:0] a_frame;
  logic [3:0] a_slot;

  always_ff @(posedge clk) begin
    a_slot <= f_slot;
    a_half <= f_half;
    a_first <= f_first;
    a_frame <= f_frame;
    a_context <= f_context;
    a_width <= subband[f_context].width;
    a_first_channel <= subband[f_context].first;
    a_live <= f_valid && subband[f_context].enable;
  end

  // position in the container
  logic [3:0] previous_context, previous_index;
  logic previous_live;
  logic [3:0] index;
  wire a_good = a_live && a_width != 5'd0 && a_width <= 5'(K_MAX);

  always_comb
    if (!a_first && previous_live && previous_context == a_context)
      index = previous_index + 4'd1;
    else
      index = 4'd0;

  always_ff @(posedge clk)
    if (a_half) begin
      previous_context <= a_context;
      previous_index <= index;
      previous_live <= a_good;
    end

  logic i_live, i_half, i_band;
  logic [3:0] i_slot, i_index;
  logic [4:0] i_width, i_first_channel;
  logic [2:0] i_frame;

  always_ff @(posedge clk) begin
    i_live <= a_good;
    i_half <= a_half;
    i_band <= a_context[3];
    i_slot <= a_slot;
    i_index <= index;
    i_width <= a_width;
    i_first_channel <= a_first_channel;
    i_frame <= a_frame;
  end

  // phase, channel and table offsets, flat views so that every tool reads element k as a field
  wire [16*(K_MAX+1)-1:0] coef_offset = G_OFFSET;
  wire [16*(K_MAX+1)-1:0] rot_offset = R_OFFSET;
  wire [5:0] twice = {1'b0, i_index, 1'b0};
  wire upper = twice >= 6'(i_width);

  logic u_live, u_half, u_band, u_upper, u_negate, u_odd;
  logic [3:0] u_slot, u_block, u_index;
  logic [4:0] u_channel, u_width;
  logic [5:0] u_phase;
  logic [COEF_BITS-1:0] u_coef_offset;
  logic [8:0] u_rot_offset;

  always_ff @(posedge clk) begin
    u_live <= i_live;
    u_half <= i_half;
    u_band <= i_band;
    u_slot <= i_slot;
    u_index <= i_index;
    u_odd <= i_index[0];
    u_upper <= upper;
    u_block <= {i_frame, upper};
    u_channel <= i_first_channel + 5'(i_index);
    u_width <= i_width;
    u_phase <= upper ? twice - {1'b0, i_width} : twice;
    u_coef_offset <= COEF_BITS'(coef_offset[16*i_width +: 16]);
    u_rot_offset <= 9'(rot_offset[16*i_width +: 16]);
    u_negate <= ~i_width[0] & i_frame[0];
  end

  logic b_live, b_half, b_lane, b_negate, b_band;
  logic [3:0] b_slot, b_block;
  logic [4:0] b_channel;
  logic [COEF_BITS-1:0] b_coef_base;
  logic [8:0] b_rot_address;
  logic [B-1:0][COEF_BITS-1:0] b_multiple;

  always_ff @(posedge clk) begin
    b_live <= u_live;
    b_half <= u_half;
    b_slot <= u_slot;
    b_lane <= u_odd ^ u_upper ^ (u_half & TAPS[0]);
    b_block <= u_block - (u_half ? 4'(TAPS) : 4'd0);
    b_band <= u_band;
    b_channel <= u_channel;
    b_coef_base <= u_coef_offset + COEF_BITS'(u_phase);
    b_rot_address <= u_rot_offset + 9'(u_index);
    b_negate <= u_negate;
    for (int b = 0; b < B; b++)
      b_multiple[b] <= times(u_width, b);
  end

  // read addresses: tap i of a cycle is on lane x ^ i[0] and in copy i / 2
  logic [1:0][1:0][8:0] read_address;   // [lane][copy]
  logic [3:0][COEF_BITS-1:0] coef_address;
  logic c_live, c_half, c_lane, c_band, c_negate;
  logic [3:0] c_slot;
  logic [8:0] c_rot_address;

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      read_address[b_lane][copy] <= {b_block - 4'(2*copy), b_channel};
      read_address[~b_lane][copy] <= {b_block - 4'(2*copy + 1 < TAPS ? 2*copy + 1 : 2*copy), b_channel};
    end
    for (int i = 0; i < 4; i++)
      coef_address[i] <= b_coef_base + (b_half ? b_multiple[(TAPS + i) % B] : b_multiple[i % B]);
    c_live <= b_live;
    c_half <= b_half;
    c_lane <= b_lane;
    c_band <= b_band;
    c_slot <= b_slot;
    c_negate <= b_negate;
    c_rot_address <= b_rot_address;
  end

  // history memories, two copies per band and lane for the second read port
  cplx16_t [1:0][1:0][1:0] history;   // [band][lane][copy]

  for (genvar band = 0; band < N_BANDS; band++) begin : g_band
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      for (genvar copy = 0; copy < 2; copy++) begin : g_copy
        reasm_ram #(.WIDTH($bits(cplx16_t)), .DEPTH(512)) ram (
          .clk,
          .write_enable(write_enable[band][lane]),
          .write_address(write_address[band][lane]),
          .write_data(write_data[band][lane]),
          .read_address(read_address[lane][copy]),
          .read_data(history[band][lane][copy])
        );
      end
    end
  end

  // synthesis coefficients, two taps per table copy
  logic [3:0][17:0] coef_read;

  reasm_rom #(.WIDTH(18), .DEPTH(2**COEF_BITS), .FILE({COEF_DIR, "coef_g.mem"})) rom_g0 (
    .clk, .address_a(coef_address[0]), .address_b(coef_address[1]), .data_a(coef_read[0]), .data_b(coef_read[1])
  );

  reasm_rom #(.WIDTH(18), .DEPTH(2**COEF_BITS), .PORTS(TAPS - 2), .FILE({COEF_DIR, "coef_g.mem"})) rom_g1 (
    .clk, .address_a(coef_address[2]), .address_b(coef_address[3]), .data_a(coef_read[2]), .data_b(coef_read[3])
  );

  // tags along the datapath, index = cycles after the read address
  localparam int DEPTH = 13;
  logic [DEPTH-1:0] live_pipe, half_pipe;
  logic [1:0] lane_pipe, band_pipe;
  logic [DEPTH-1:0][3:0] slot_pipe;

  always_ff @(posedge clk)
    if (rst) begin
      live_pipe <= '0;
      half_pipe <= '0;
    end else begin
      live_pipe <= {live_pipe[DEPTH-2:0], c_live};
      half_pipe <= {half_pipe[DEPTH-2:0], c_half};
    end

  always_ff @(posedge clk) begin
    lane_pipe <= {lane_pipe[0], c_lane};
    band_pipe <= {band_pipe[0], c_band};
    slot_pipe <= {slot_pipe[DEPTH-2:0], c_slot};
  end

  // read data into fabric registers, then pick band and lane
  cplx16_t [1:0][1:0][1:0] history_q;
  logic [3:0][17:0] coef_q;

  always_ff @(posedge clk) begin
    history_q <= history;
    coef_q <= coef_read;
  end

  cplx16_t [TAPS-1:0] operand;
  data_t [TAPS-1:0] coef;

  always_ff @(posedge clk)
    for (int i = 0; i < TAPS; i++) begin
      operand[i] <= history_q[band_pipe[1]][lane_pipe[1] ^ i[0]][i / 2];
      coef[i] <= coef_q[i];
    end

  // Every multiplier gets its own input registers, so that they can be placed at the DSP.
  typedef logic signed [VALUE_BITS-1:0] value_t;

  data_t [TAPS-1:0] coef_for_re, coef_for_im;
  value_t [TAPS-1:0] data_re, data_im;

  always_ff @(posedge clk)
    for (int i = 0; i < TAPS; i++) begin
      coef_for_re[i] <= coef[i];
      coef_for_im[i] <= coef[i];
      data_re[i] <= operand[i].re;
      data_im[i] <= operand[i].im;
    end

  // real products, then sums of each cycle's taps per part
  localparam int PRODUCT_BITS = DATA_BITS + VALUE_BITS;

  logic signed [PRODUCT_BITS-1:0] product_re [TAPS], product_im [TAPS];
  logic signed [PRODUCT_BITS+1:0] pair_re, pair_im, second_re, second_im;
  logic signed [PRODUCT_BITS+2:0] group_re, group_im;
  logic signed [PRODUCT_BITS+3:0] first_re, first_im, acc_re, acc_im;

  always_ff @(posedge clk) begin
    for (int i = 0; i < TAPS; i++) begin
      product_re[i] <= coef_for_re[i] * data_re[i];
      product_im[i] <= coef_for_im[i] * data_im[i];
    end
    pair_re <= (PRODUCT_BITS + 2)'(product_re[0]) + (PRODUCT_BITS + 2)'(product_re[1]);
    pair_im <= (PRODUCT_BITS + 2)'(product_im[0]) + (PRODUCT_BITS + 2)'(product_im[1]);
    second_re <= (PRODUCT_BITS + 2)'(product_re[2]) + (TAPS > 3 ? (PRODUCT_BITS + 2)'(product_re[TAPS-1]) : '0);
    second_im <= (PRODUCT_BITS + 2)'(product_im[2]) + (TAPS > 3 ? (PRODUCT_BITS + 2)'(product_im[TAPS-1]) : '0);
    group_re <= (PRODUCT_BITS + 3)'(pair_re) + (PRODUCT_BITS + 3)'(second_re);
    group_im <= (PRODUCT_BITS + 3)'(pair_im) + (PRODUCT_BITS + 3)'(second_im);
    first_re <= (PRODUCT_BITS + 4)'(group_re) + (PRODUCT_BITS + 4)'(1 << (S_G - 1));
    first_im <= (PRODUCT_BITS + 4)'(group_im) + (PRODUCT_BITS + 4)'(1 << (S_G - 1));
    acc_re <= first_re + (PRODUCT_BITS + 4)'(group_re);
    acc_im <= first_im + (PRODUCT_BITS + 4)'(group_im);
  end

  function automatic logic signed [16:0] sat17(input logic signed [PRODUCT_BITS+3:0] v);
    logic signed [PRODUCT_BITS+3:0] shifted;
    logic signed [16:0] result;
    shifted = v >>> S_G;
    if (shifted > 65535)
      result = 17'sd65535;
    else if (shifted < -65536)
      result = -17'sd65536;
    else
      result = 17'(shifted);
    return result;
  endfunction

  function automatic logic signed [14:0] sat15(input logic signed [37:0] v);
    logic signed [37:0] shifted;
    logic signed [14:0] result;
    shifted = v >>> S_R;
    if (shifted > 38'sd16383)
      result = 15'sd16383;
    else if (shifted < -38'sd16384)
      result = -15'sd16384;
    else
      result = 15'(shifted);
    return result;
  endfunction

  logic signed [16:0] sum_re, sum_im;

  always_ff @(posedge clk) begin
    sum_re <= sat17(acc_re);
    sum_im <= sat17(acc_im);
  end

  // rotator coefficient, read seven cycles after the taps so that it meets the sum
  logic [6:0][8:0] rot_address_pipe;
  logic [7:0] negate_pipe;
  logic [35:0] rot_word;
  logic rot_negate;

  always_ff @(posedge clk) begin
    rot_address_pipe <= {rot_address_pipe[5:0], c_rot_address};
    negate_pipe <= {negate_pipe[6:0], c_negate};
    rot_negate <= negate_pipe[7];
  end

  logic [35:0] rot_word_q;

  /* verilator lint_off PINCONNECTEMPTY */
  reasm_rom #(.WIDTH(36), .DEPTH(512), .PORTS(1), .FILE({COEF_DIR, "coef_rot.mem"})) rom_rot (
    .clk, .address_a(rot_address_pipe[6]), .address_b('0), .data_a(rot_word), .data_b()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk)
    rot_word_q <= rot_word;

  // R_k[r + k] = -R_k[r] for even k, so only the first period of k entries is read.
  data_t rot_c, rot_d_minus_c, rot_c_plus_d;
  wire data_t rot_re = rot_word_q[35:18];
  wire data_t rot_im = rot_word_q[17:0];

  always_ff @(posedge clk) begin
    rot_c <= rot_negate ? -rot_re : rot_re;
    rot_d_minus_c <= rot_negate ? rot_re - rot_im : rot_im - rot_re;
    rot_c_plus_d <= rot_negate ? -rot_re - rot_im : rot_re + rot_im;
  end

  // three-product rotation: k1 = c (a + b), k2 = a (d - c), k3 = b (c + d)
  data_t multiplier0_a, multiplier0_b, multiplier1_a, multiplier1_b;
  logic signed [16:0] sum_im_q;
  logic signed [35:0] k_shared, k_second, k_second_q;
  logic signed [36:0] k1_rounded;
  logic signed [37:0] out_re, out_im;
  wire sum_ready = half_pipe[8];

  always_ff @(posedge clk) begin
    sum_im_q <= sum_im;
    if (sum_ready) begin
      multiplier0_a <= data_t'(sum_re) + data_t'(sum_im);
      multiplier0_b <= rot_c;
    end else begin
      multiplier0_a <= data_t'(sum_im_q);
      multiplier0_b <= rot_c_plus_d;
    end
    multiplier1_a <= data_t'(sum_re);
    multiplier1_b <= rot_d_minus_c;
    k_shared <= multiplier0_a * multiplier0_b;
    k_second <= multiplier1_a * multiplier1_b;
    k_second_q <= k_second;
    k1_rounded <= 37'(k_shared) + 37'(1 << (S_R - 1));
    out_re <= 38'(k1_rounded) - 38'(k_shared);
    out_im <= 38'(k1_rounded) + 38'(k_second_q);
  end

  // slot output
  always_ff @(posedge clk) begin
    slot_out.valid <= half_pipe[12];
    slot_out.slot <= slot_pipe[12];
    slot_out.data <= live_pipe[12] ? {sat15(out_re), sat15(out_im)} : 30'd0;
    if (rst)
      slot_out.valid <= 1'b0;
  end

endmodule
