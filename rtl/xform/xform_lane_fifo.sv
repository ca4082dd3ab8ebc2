// Output queue of one transform lane, two writes and one read per cycle
module xform_lane_fifo #(
  parameter int W = 48
) (
  input  logic clk,
  input  logic rst,
  input  logic [1:0] push,            // push[1] only with push[0]
  input  logic [W-1:0] entry [2],
  output logic valid,
  output logic [W-1:0] head
);

  // entry n lives in bank n mod 2, so two consecutive pushes never share a bank
  logic [W-1:0] bank0 [16];
  logic [W-1:0] bank1 [16];
  logic [4:0] wr, rd;
  logic [4:0] next;

  assign next = wr + 5'd1;

  // one write port per bank, so each bank maps to distributed RAM
  logic first_odd;
  logic [3:0] addr0, addr1;
  logic [W-1:0] data0, data1;
  logic write0, write1;

  always_comb begin
    first_odd = wr[0];
    addr0 = first_odd ? next[4:1] : wr[4:1];
    addr1 = first_odd ? wr[4:1] : next[4:1];
    data0 = first_odd ? entry[1] : entry[0];
    data1 = first_odd ? entry[0] : entry[1];
    write0 = first_odd ? push[1] : push[0];
    write1 = first_odd ? push[0] : push[1];
  end

  always_ff @(posedge clk) begin
    if (write0) bank0[addr0] <= data0;
    if (write1) bank1[addr1] <= data1;
  end

  always_ff @(posedge clk)
    if (rst) begin
      wr <= '0;
      rd <= '0;
      valid <= 1'b0;
    end else begin
      wr <= wr + 5'(push[0]) + 5'(push[1]);
      valid <= rd != wr;
      if (rd != wr) begin
        head <= rd[0] ? bank1[rd[4:1]] : bank0[rd[4:1]];
        rd <= rd + 5'd1;
      end
    end

endmodule
