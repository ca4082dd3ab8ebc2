// Channelizer of one band: polyphase filter and real FFT, from the sample stream to the
// channel stream
//
// Block m of the sample lanes enters in cycles 16m to 16m + 15 of the grid, and its 32
// channels leave in cycles 16m + T_C to 16m + T_C + 15, two per cycle. The channel stream is
// valid for every block whose first sample came after the release of rst. Samples from before
// the release count as zero, so the first valid block already equals that of a cleared history.
module channelizer import das_pkg::*; #(
  parameter HQ_FILE = "rtl/gen/coef_hq.mem",
  parameter int BLOCK_SEGMENTS = 8
) (
  input  logic clk,
  input  logic rst,
  input  grid_t grid,
  input  logic sample_valid,
  input  adc_sample_t [1:0] sample,
  output chan_stream_t chan
);

  localparam int PFB_LATENCY = 7;
  localparam int FFT_LATENCY = 38;
  localparam int T_C = PFB_LATENCY + FFT_LATENCY;

  // grid position of the next output cycle, and the block phase one cycle ahead of that
  logic [7:0] position;
  logic [7:0] output_position;
  logic [1:0] rotation_block;

  always_ff @(posedge clk) begin
    position <= {grid.frame[2:0], grid.cycle};
    rotation_block <= 2'((position + 8'd3 - 8'(T_C)) >> 4);
  end

  assign output_position = position + 8'd2 - 8'(T_C);

  // datapath
  logic [3:0] a_phase;
  cplx18_t [1:0] a;
  logic [1:0][4:0] channel;
  cplx16_t [1:0] value;

  pfb #(.HQ_FILE(HQ_FILE), .BLOCK_SEGMENTS(BLOCK_SEGMENTS)) filter (
    .clk, .rst, .phase(grid.cycle[3:0]), .sample_valid, .sample, .a_phase, .a
  );

  fft32 transform (
    .clk, .phase(a_phase), .a, .block(rotation_block),
    .channel, .value
  );

  // block number and valid flag
  logic [7:0] released;
  logic [3:0] block;
  logic valid;

  always_ff @(posedge clk) begin
    block <= output_position[7:4];
    if (rst) begin
      released <= '0;
      valid <= 1'b0;
    end else begin
      released <= released + 8'(released != 8'hff);
      if (output_position[3:0] == 4'd0)
        valid <= int'(released) >= T_C - 1;
    end
  end

  assign chan = {valid, block, channel, value};

  initial begin
    if (T_C > T_C_MAX)
      $fatal(1, "channelizer: T_C = %0d exceeds T_C_MAX", T_C);
  end

endmodule
