// First two stages of a reset synchronizer whose third stage is one reset_copy per unit
module reset_root (
  input  logic       clk,
  input  logic       async_rst,
  output logic [1:0] ahead      // bit 1 one cycle ahead of the copies, bit 0 two cycles
);

  (* keep *) logic [1:0] chain = '1;

  always_ff @(posedge clk or posedge async_rst) begin
    if (async_rst)
      chain <= '1;
    else
      chain <= {chain[0], 1'b0};
  end

  assign ahead = chain;

endmodule
