// Channel history of one lane. Bank j keeps X_(a-j) at address {a mod 16, c}, so every
// value is written into all banks at once, each at its own block slot, and one read at
// {m mod 16, c} returns the taps X_(m-1) .. X_(m-14) of channel c in fixed positions. A
// value stays in a bank for 16 blocks, and the read port is free for the edge filter. A tap
// that must read as zero is read at ZERO_CHANNEL, which the stream never writes on this lane.
module xfs_history import das_pkg::*, das_coef_pkg::*; #(
  parameter logic [4:0] ZERO_CHANNEL = 5'd2
) (
  input  logic clk,
  input  logic [3:0] next_block,      // block slot of the write in the next cycle
  input  logic write,
  input  logic [4:0] write_channel,
  input  cplx18_t write_value,
  input  logic [3:0] read_block,
  input  logic [4:0] read_channel,
  input  logic [N_E-2:0] zero,       // with the address, older[i] reads the zero channel
  output cplx18_t older [N_E - 1]     // older[i] = X_(m-1-i), two cycles after the address
);

  for (genvar j = 1; j < N_E; j++) begin : bank
    logic [3:0] slot_q;

    always_ff @(posedge clk)
      slot_q <= next_block + 4'(j);

    xfs_ebr store (
      .clk, .write, .write_address({slot_q, write_channel}), .write_data(write_value),
      .read_address({read_block, zero[j - 1] ? ZERO_CHANNEL : read_channel}), .read_data(older[j - 1])
    );
  end

endmodule
