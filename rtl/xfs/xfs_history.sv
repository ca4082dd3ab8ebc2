// Channel history of one lane. Bank j keeps X_(a-j) at address {a mod 16, c}, so every
// value is written into all banks at once, each at its own block slot, and one read at
// {m mod 16, c} returns the taps X_(m-1) .. X_(m-14) of channel c in fixed positions. A
// value stays in a bank for 16 blocks, and the read port is free for the edge filter.
module xfs_history import das_pkg::*, das_coef_pkg::*; (
  input  logic clk,
  input  logic write,                 // written one cycle later
  input  logic [3:0] write_block,
  input  logic [4:0] write_channel,
  input  cplx16_t write_value,
  input  logic [3:0] read_block,
  input  logic [4:0] read_channel,
  input  logic [N_E-2:0] clear,      // with the address, zeroes older[i]
  output cplx16_t older [N_E - 1]     // older[i] = X_(m-1-i), two cycles after the address
);

  logic write_q;
  logic [4:0] channel_q;
  cplx16_t value_q;

  always_ff @(posedge clk) begin
    write_q <= write;
    channel_q <= write_channel;
    value_q <= write_value;
  end

  // The block RAM registers its own output, so the clear follows the read through two
  // registers and is applied on the way out. The lanes meet in an OR in front of the edge
  // filter, and the clear goes into the same LUT.
  logic [N_E-2:0] clear_read, clear_out;

  always_ff @(posedge clk) begin
    clear_read <= clear;
    clear_out <= clear_read;
  end

  for (genvar j = 1; j < N_E; j++) begin : bank
    logic [3:0] slot_q;
    cplx16_t value;

    always_ff @(posedge clk)
      slot_q <= write_block + 4'(j);

    xfs_ebr #(.WIDTH($bits(cplx16_t))) store (
      .clk, .write(write_q), .write_address({slot_q, channel_q}), .write_data(value_q),
      .read_address({read_block, read_channel}), .read_data(value)
    );

    assign older[j - 1] = clear_out[j - 1] ? '0 : value;
  end

endmodule
