// Channel history of one lane. Bank j keeps X_(a-j) at address {a mod 16, c}, so every
// value is written into all banks at once, each at its own block slot, and one read at
// {m mod 16, c} returns the taps X_(m-1) .. X_(m-14) of channel c in fixed positions. A
// value stays in a bank for 16 blocks, and the read port is free for the edge filter. A tap
// that must read as zero is read at ZERO_CHANNEL, which belongs to the other lane and so is
// never written by the stream.
module xfs_history import das_pkg::*, das_coef_pkg::*; #(
  parameter logic [4:0] ZERO_CHANNEL = 5'd2
) (
  input  logic clk,
  input  logic rst,
  input  logic write,                 // written one cycle later
  input  logic [3:0] write_block,
  input  logic [4:0] write_channel,
  input  cplx18_t write_value,
  input  logic [3:0] read_block,
  input  logic [4:0] read_channel,
  input  logic [N_E-2:0] zero,       // with the address, older[i] reads the zero channel
  output cplx18_t older [N_E - 1]     // older[i] = X_(m-1-i), two cycles after the address
);

  // A stray write of the zero channel would stay until the device is configured again, so a
  // reset rewrites the zero channel of all 16 slots of every bank. Every cycle of the reset
  // writes one slot, and the last one is followed by 15 more in idle cycles, because a reset
  // can be shorter than 16 cycles and the stream takes every cycle once it runs.
  logic zero_write, zero_pending;
  logic [3:0] zero_slot, zero_left;

  assign zero_write = (rst || zero_pending) && !write;

  always_ff @(posedge clk) begin
    if (zero_write)
      zero_slot <= zero_slot + 4'd1;
    if (rst) begin
      zero_left <= 4'd14;
      zero_pending <= 1'b1;
    end else if (zero_write) begin
      zero_left <= zero_left - 4'd1;
      zero_pending <= zero_left != 4'd0;
    end
  end

  // write stage

  logic write_q;
  logic [3:0] block;
  logic [4:0] channel_q;
  logic [35:0] value_q;

  assign block = zero_write ? zero_slot : write_block;

  always_ff @(posedge clk) begin
    write_q <= write || zero_write;
    channel_q <= zero_write ? ZERO_CHANNEL : write_channel;
    value_q <= zero_write ? '0 : write_value;
  end

  for (genvar j = 1; j < N_E; j++) begin : bank
    logic [3:0] slot_q;

    always_ff @(posedge clk)
      slot_q <= block + 4'(j);

    xfs_ebr store (
      .clk, .write(write_q), .write_address({slot_q, channel_q}), .write_data(value_q),
      .read_address({read_block, zero[j - 1] ? ZERO_CHANNEL : read_channel}), .read_data(older[j - 1])
    );
  end

endmodule
