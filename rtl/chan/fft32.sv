// Streaming 64-point odd-stacked real FFT of one band, as a pre-twiddle and a 32-point
// radix-2 DIF FFT on two lanes
//
// The input carries a[31 - 2k - l] on lane l in block phase k. Five delay-commutator stages
// bring each butterfly pair onto the two lanes (spans 8, 4, 2, 1 and 8), and the result
// leaves with d5[{k[2:0], k[3], l}] on lane l. The last register maps each value to its
// channel and removes the block phase (-1)^(cm) (-j)^m. Channels leave 38 cycles after a.
module fft32 import das_pkg::*; import chan_math::*; (
  input  logic clk,
  input  logic [3:0] phase,          // block phase of a
  input  cplx18_t [1:0] a,
  input  logic [1:0] block,          // m mod 4 of the channels registered in this cycle
  output logic [1:0][4:0] channel,
  output cplx16_t [1:0] value
);

  // pre-twiddle, z[0] = a[0]
  cplx18_t z [2];
  logic [3:0] z_phase;

  for (genvar l = 0; l < 2; l++) begin : pre
    cplx18_t table_value [16];

    for (genvar k = 0; k < 16; k++) begin : entry
      assign table_value[k] = pre_twiddle(31 - 2 * k - l);
    end

    cplx18_t lane_in, lane_out;

    assign lane_in = a[l];
    assign z[l] = lane_out;

    fft_twiddle product (
      .clk, .w(lane_in), .coef(table_value[phase]),
      .bypass(l == 1 && phase == 4'd15),
      .z(lane_out)
    );
  end

  always_ff @(posedge clk)
    z_phase <= phase - 4'd3;

  // stages
  logic [3:0] stage_phase [6];
  cplx18_t sum [6], diff [6];

  assign stage_phase[0] = z_phase;
  assign sum[0] = z[0];
  assign diff[0] = z[1];

  for (genvar s = 0; s < 5; s++) begin : stage
    fft_stage #(
      .STAGE(s),
      .TAU(s == 0 ? 3 : s == 4 ? 3 : 3 - s),
      .LAG(s >= 1 && s <= 3 ? 4 : 0)
    ) butterfly (
      .clk, .phase(stage_phase[s]), .lane0(sum[s]), .lane1(diff[s]),
      .out_phase(stage_phase[s+1]), .sum(sum[s+1]), .diff(diff[s+1])
    );
  end

  // channel map and block phase
  function automatic logic [4:0] channel_of(input logic [3:0] k, input logic lane);
    logic [4:0] index, q, number;
    index = {k[2:0], k[3], lane};
    q = {index[0], index[1], index[2], index[3], index[4]};
    if (q == 5'd0)
      number = 5'd0;
    else if (q <= 5'd16)
      number = 5'(2 * q - 1);
    else
      number = 5'(64 - 2 * q);
    return number;
  endfunction

  localparam logic signed [VALUE_BITS-1:0] VALUE_MAX = VALUE_BITS'((1 << (VALUE_BITS - 1)) - 1);
  localparam logic signed [VALUE_BITS-1:0] VALUE_MIN = ~VALUE_MAX;

  for (genvar l = 0; l < 2; l++) begin : output_map
    cplx16_t f;
    logic [4:0] c;
    logic [1:0] turn;
    logic signed [VALUE_BITS-1:0] minus_re, minus_im, twice_im;

    // the channel of each lane is looked up a cycle ahead from the next phase
    always_ff @(posedge clk)
      c <= channel_of(stage_phase[5] + 4'd1, 1'(l));

    // the last stage leaves VALUE_BITS sign-extended
    assign f.re = VALUE_BITS'(l == 0 ? sum[5].re : diff[5].re);
    assign f.im = VALUE_BITS'(l == 0 ? sum[5].im : diff[5].im);
    assign turn = block + (c[0] && block[0] ? 2'd2 : 2'd0);
    assign minus_re = f.re == VALUE_MIN ? VALUE_MAX : -f.re;
    assign minus_im = f.im == VALUE_MIN ? VALUE_MAX : -f.im;
    assign twice_im = f.im == VALUE_MIN ? -VALUE_MAX : f.im;

    // odd channels take conj(F) first, so -(conj F).im is F.im held above -2^15
    always_ff @(posedge clk) begin
      channel[l] <= c;
      case (turn)
        2'd0: value[l] <= {f.re, c[0] ? minus_im : f.im};
        2'd1: value[l] <= {c[0] ? minus_im : f.im, minus_re};
        2'd2: value[l] <= {minus_re, c[0] ? twice_im : minus_im};
        default: value[l] <= {c[0] ? twice_im : minus_im, f.re};
      endcase
    end
  end

endmodule
