// Elastic buffer from an ADC word clock into the core clock: 16 words of distributed RAM.
// The write side writes every word clock cycle. The core side samples the Gray write pointer
// on the clock edge the capture control selects, away from the pointer's own edge, and sets
// the read pointer from it at a restart, so the depth after a restart is always the same.
module elastic_buffer #(
  parameter int WIDTH = 28
) (
  input  logic wclk,
  input  logic wrst,
  input  logic [WIDTH-1:0] wdata,

  input  logic rclk,
  input  logic falling_select,
  input  logic restart,
  input  logic [3:0] restart_offset,
  output logic [WIDTH-1:0] rdata,
  output logic [3:0] fill
);

  logic [WIDTH-1:0] ram [16];

  // write side
  logic [3:0] wptr;
  logic [3:0] wgray;

  always_ff @(posedge wclk) begin
    ram[wptr] <= wdata;
    if (wrst) begin
      wptr <= '0;
      wgray <= '0;
    end else begin
      wptr <= wptr + 4'd1;
      wgray <= (wptr + 4'd1) ^ ((wptr + 4'd1) >> 1);
    end
  end

  // Gray pointer sampled on both core edges
  logic [3:0] rising_meta = '0;
  logic [3:0] rising_held = '0;
  logic [3:0] falling_meta = '0;
  logic [3:0] falling_held = '0;

  always_ff @(posedge rclk) begin
    rising_meta <= wgray;
    rising_held <= rising_meta;
  end

  always_ff @(negedge rclk)
    falling_meta <= wgray;

  always_ff @(posedge rclk)
    falling_held <= falling_meta;

  function automatic logic [3:0] to_binary(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int i = 2; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  logic [3:0] write_seen;

  always_ff @(posedge rclk)
    write_seen <= to_binary(falling_select ? falling_held : rising_held);

  // read side
  logic [3:0] rptr = '0;

  always_ff @(posedge rclk) begin
    if (restart)
      rptr <= write_seen + restart_offset;
    else
      rptr <= rptr + 4'd1;
    rdata <= ram[rptr];
  end

  assign fill = write_seen - rptr;

endmodule
