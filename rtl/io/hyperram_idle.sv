// HyperRAM pins held idle on the HyperRAM clocks until the memory controller takes them
module hyperram_idle (
  input  logic clk,
  input  logic clk90,
  input  logic async_rst,
  output logic ck,
  output logic ck_n,
  output logic cs_n,
  output logic reset_n,
  output logic drive
);

  // Domain resets for the controller. The synchronizer flops are kept, so that both PLL B
  // clocks reach real loads and are placed and timed as the controller will need them.
  logic rst;
  logic rst90;

  reset_sync reset (.clk, .async_rst, .rst);
  reset_sync reset90 (.clk(clk90), .async_rst, .rst(rst90));

  // idle levels
  assign cs_n = 1'b1;
  assign reset_n = 1'b0;
  assign ck = 1'b0;
  assign ck_n = 1'b1;
  assign drive = 1'b0;

endmodule
