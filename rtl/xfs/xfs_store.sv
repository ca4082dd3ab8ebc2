// Interior values of the last 16 blocks. An interior channel of block m is X_(m-D_E), so we
// keep the raw channel values by {a mod 16, c} and read block m at slot m - D_E. Every read
// port has its own copy per lane, because a block RAM has one read port, and the lane of
// the channel picks the copy. Slots not written since the reset read as zero.
module xfs_store import das_pkg::*, das_coef_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic start,                 // first beat of a block, with the write
  input  logic write,
  input  logic [3:0] write_block,
  input  logic [1:0][4:0] write_channel,
  input  cplx16_t [1:0] write_value,
  input  logic [1:0] read_block [4],
  input  logic [4:0] read_channel [4],
  output cplx16_t read_value [4]
);

  // block tag of the newest block, and slots written since the reset

  logic [1:0] newest;
  logic [3:0] newest_slot;
  logic [15:0] written;

  always_ff @(posedge clk) begin
    if (write && start) begin
      newest <= write_block[1:0];
      newest_slot <= write_block - 4'(D_E);
      written[write_block] <= 1'b1;
    end
    if (rst)
      written <= '0;
  end

  for (genvar p = 0; p < 4; p++) begin : port
    logic [3:0] slot;
    logic zero;
    logic [1:0] clear, keep;
    cplx16_t [1:0] lane_value;

    // A readable block is one of the four newest, so m mod 4 names it. The newest tag moves
    // two cycles after a first beat, and until then the readable blocks are still among the
    // four that the old tag names.
    assign slot = newest_slot - 4'(2'(newest - read_block[p]));

    // lane 0 carries channel 0 and the odd channels up to 29, lane 1 the rest
    always_ff @(posedge clk) begin
      zero <= !written[slot];
      clear[0] <= read_channel[p] != 5'd0 && (!read_channel[p][0] || read_channel[p] == 5'd31);
      clear[1] <= read_channel[p] == 5'd0 || (read_channel[p][0] && read_channel[p] != 5'd31);
      keep <= ~clear & {2{!zero}};
    end

    // The block RAM registers its own output, so the copy of the other lane and an unwritten
    // slot are cleared on the way out, in the LUT where the lanes meet in an OR.
    for (genvar l = 0; l < 2; l++) begin : copy
      cplx16_t value;

      xfs_ebr #(.WIDTH($bits(cplx16_t))) store (
        .clk, .write, .write_address({write_block, write_channel[l]}), .write_data(write_value[l]),
        .read_address({slot, read_channel[p]}), .read_data(value)
      );

      assign lane_value[l] = keep[l] ? value : '0;
    end

    assign read_value[p] = lane_value[0] | lane_value[1];
  end

endmodule
