// Start phase of the core clock divider against the PLL.
// CLKDIVF can start in either of two phases of the link edge clock, which would move the core
// clock, and with it the ADC phase readings, by half a period between power-ups. We sample a
// core toggle on both edges of the 90 degree PLL clock and slip the divider until the core
// edge leads that clock by a quarter period, and only then release the core reset.
module core_clock_align #(
  parameter int SETTLE = 1024
) (
  input  logic phase90_clk,
  input  logic core_clk,
  input  logic async_rst,
  output logic align,
  output logic done
);

  /* verilator lint_off PROCASSINIT */
  logic toggle = 1'b0;
  logic rising = 1'b0;
  logic falling = 1'b0;
  logic changed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge core_clk)
    toggle <= ~toggle;

  always_ff @(posedge phase90_clk)
    rising <= toggle;

  always_ff @(negedge phase90_clk)
    falling <= toggle;

  always_ff @(posedge phase90_clk)
    changed <= rising ^ falling;

  logic rst;
  logic late;

  reset_sync reset (.clk(phase90_clk), .async_rst, .rst);
  sync_level late_sync (.clk(phase90_clk), .in(changed), .out(late));

  typedef enum logic [1:0] {WAIT, CHECK, SLIP, DONE} state_t;

  state_t state;
  logic [10:0] count;
  logic first;

  always_ff @(posedge phase90_clk) begin
    if (rst) begin
      state <= WAIT;
      count <= '0;
      align <= 1'b0;
      done <= 1'b0;
      first <= 1'b0;
    end else begin
      count <= count + 11'd1;
      case (state)
        WAIT: begin
          align <= 1'b0;
          if (count == 11'(SETTLE - 1)) begin
            count <= '0;
            first <= late;
            state <= CHECK;
          end
        end

        CHECK: begin
          if (late != first) begin
            count <= '0;
            first <= late;
          end else if (count == 11'd63) begin
            count <= '0;
            if (late)
              state <= SLIP;
            else
              state <= DONE;
          end
        end

        SLIP: begin
          align <= 1'b1;
          if (count == 11'd3) begin
            count <= '0;
            state <= WAIT;
          end
        end

        DONE: done <= 1'b1;
      endcase
    end
  end

endmodule
