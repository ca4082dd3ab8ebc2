// Channel history of one lane. Bank j keeps X_(a-j) at address {a mod 16, c}, so every
// value is written into all banks at once, each at its own block slot, and one read at
// {m mod 16, c} returns the taps X_(m-1) .. X_(m-14) of channel c in fixed positions. A
// value stays in a bank for 16 blocks, and the read port is free for the edge filter.
module xfs_history import das_pkg::*, das_coef_pkg::*; (
  input  logic clk,
  input  logic write,                 // written one cycle later
  input  logic [3:0] write_block,
  input  logic [4:0] write_channel,
  input  cplx18_t write_value,
  input  logic [3:0] read_block,
  input  logic [4:0] read_channel,
  input  logic [N_E-2:0] clear,      // with the address, zeroes older[i]
  output cplx18_t older [N_E - 1]     // older[i] = X_(m-1-i), two cycles after the address
);

  logic write_q;
  logic [4:0] channel_q;
  logic [35:0] value_q;

  always_ff @(posedge clk) begin
    write_q <= write;
    channel_q <= write_channel;
    value_q <= write_value;
  end

  for (genvar j = 1; j < N_E; j++) begin : bank
    (* ram_style = "block", no_rw_check *) logic [35:0] store [512];
    logic [3:0] slot_q;
    logic [35:0] value;

    always_ff @(posedge clk)
      slot_q <= write_block + 4'(j);

    always_ff @(posedge clk)
      if (write_q)
        store[{slot_q, channel_q}] <= value_q;

    always_ff @(posedge clk)
      if (clear[j - 1])
        value <= '0;
      else
        value <= store[{read_block, read_channel}];

    // The block RAM output is slow, so it goes straight into a register.
    always_ff @(posedge clk)
      older[j - 1] <= value;
  end

endmodule
