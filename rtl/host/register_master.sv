// Core side of the host bus: turns each QSPI hand-over into one register bus request.
// The request toggle from the SCK side is synchronized, and a change of it issues a one-cycle
// reg_request_t from the output register. The replies of all units are ORed, and the OR is
// taken into the read value register exactly in the cycle the owner's reply is due, which the
// SCK side shifts out after the dummy cycles. The done toggle tells the SCK side when the
// request it handed over last has been taken or dropped and its read value is in place.
module register_master import das_pkg::*; #(
  parameter int UNITS = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  input  logic        lost_toggle,
  output logic        lost_echo,
  output logic        done_toggle,
  output reg_request_t request,
  input  reg_reply_t [UNITS-1:0] replies,
  output logic [31:0] read_value,
  output logic commit_dropped
);

  localparam logic [15:0] PLAN_COMMIT = 16'h0020;

  // toggle synchronizers, outside the reset
  (* async_reg = "true" *) logic [2:0] toggle_sync;
  logic toggle_seen;
  logic access;

  // The lost toggle is judged in every reset cycle, so its flops start equal.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [1:0] lost_sync = '0;
  logic lost_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    toggle_sync <= {toggle_sync[1:0], request_toggle};
    lost_sync <= {lost_sync[0], lost_toggle};
    lost_seen <= lost_sync[1];
  end

  // The SCK side flips the lost toggle again only once this echo has come back, so a second
  // flip cannot cancel one that we have not counted yet.
  assign lost_echo = lost_seen;

  // After a core reset the last-seen flop takes the synchronized sender level, so an odd
  // number of earlier transfers does not look like a new one.
  always_ff @(posedge clk) begin
    if (rst)
      toggle_seen <= toggle_sync[2];
    else if (access)
      toggle_seen <= toggle_sync[2];
  end

  assign access = !rst && (toggle_sync[2] != toggle_seen);

  // A request handed over while the core is in reset is dropped. A dropped plan commit is
  // reported to the allocator in the first cycle after the release, so that the host can
  // learn it from PLAN_STATUS. The operands are judged when the toggle arrives, because the
  // next transfer replaces them on the SCK side at its own hand-over, which can fall before
  // the release (a PLAN_STATUS read right behind the commit). Commits that the SCK side kept
  // back while our clock was stopped arrive as a change of the lost toggle instead. The flag
  // holds through the reset, so it starts cleared from configuration.
  /* verilator lint_off PROCASSINIT */
  logic missed_commit = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (rst)
      missed_commit <= missed_commit || lost_sync[1] != lost_seen ||
                       (toggle_sync[2] != toggle_seen && request_write && request_address == PLAN_COMMIT);
    else
      missed_commit <= 1'b0;

  always_ff @(posedge clk)
    commit_dropped <= !rst && missed_commit;

  // The held operands are stable from the hand-over until the next one, so they are sampled
  // here without a synchronizer.
  always_ff @(posedge clk) begin
    request.write <= request_write;
    request.address <= request_address;
    request.data <= request_data;
    if (rst)
      request.valid <= 1'b0;
    else
      request.valid <= access;
  end

  // reply due REG_READ_LATENCY cycles after the request leaves
  logic [REG_READ_LATENCY-1:0] read_due;
  reg_reply_t reply_any;

  always_comb begin
    reply_any = '0;
    for (int u = 0; u < UNITS; u++)
      reply_any = reply_any | replies[u];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_due <= '0;
      read_value <= '0;
    end else begin
      read_due <= {read_due[REG_READ_LATENCY-2:0], request.valid && !request.write};
      if (read_due[REG_READ_LATENCY-1])
        read_value <= reply_any;
    end
  end

  // The done toggle follows the last-seen toggle once nothing of that request is in flight,
  // so it moves a cycle after the read value is loaded, and in reset a cycle after the toggle
  // arrives. It is outside the reset like the toggle it answers.
  /* verilator lint_off PROCASSINIT */
  logic done = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (!access && !request.valid && read_due == '0)
      done <= toggle_seen;

  assign done_toggle = done;

  // bus rule check
`ifdef VERILATOR
  always_ff @(posedge clk)
    if (!rst && !read_due[REG_READ_LATENCY-1] && reply_any != '0)
      $error("register_master: reply 0x%08h outside the cycle of a read", reply_any);
`endif

endmodule
