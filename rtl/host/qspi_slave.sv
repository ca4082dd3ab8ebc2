// QSPI slave on the host clock.
// A transfer is a command byte, a 16-bit register address and, for a write, 32 data bits, all
// four bits per SCK edge. The access is handed to the core with a request toggle, and its
// operands are held until the next hand-over. A read shifts out the value that the core side
// has fetched during the eight dummy cycles. The core's done toggle tells us whether it has
// finished the last hand-over, which it has not only while its clock is stopped in a core reset,
// and its echo of the lost toggle tells us whether it has seen the last held-back commit.
module qspi_slave (
  input  logic qspi_sck,
  input  logic qspi_cs_n,
  input  logic [3:0] qspi_io_in,
  output logic [3:0] qspi_io_out,
  output logic       qspi_io_oe,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  output logic        lost_toggle,
  input  logic        lost_echo,
  input  logic        done_toggle,
  input  logic [31:0] read_value
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ = 8'h0B;
  localparam int DUMMY_CYCLES = 8;
  localparam logic [15:0] PLAN_COMMIT = 16'h0020;

  // shift logic, cleared while CS# is high
  logic [5:0]  edge_count;
  logic [7:0]  command;
  logic [15:0] address;
  logic [27:0] write_data;
  logic [31:0] read_shift;
  logic        output_enable;

  // Request toggle and held operands. These are left out of every reset, so that neither a core
  // reset nor the CS# clear can make the receiver see a request that was never sent.
  /* verilator lint_off PROCASSINIT */
  logic        toggle = 1'b0;
  logic        held_write = 1'b0;
  logic [15:0] held_address = '0;
  logic [31:0] held_data = '0;
  logic        lost = 1'b0;
  (* async_reg = "true" *) logic [1:0] done_sync = '0;
  (* async_reg = "true" *) logic [1:0] echo_sync = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge qspi_sck or posedge qspi_cs_n) begin
    if (qspi_cs_n) begin
      edge_count <= '0;
      command <= '0;
      address <= '0;
      write_data <= '0;
    end else begin
      if (edge_count != 6'd63)
        edge_count <= edge_count + 6'd1;
      if (edge_count < 6'd2)
        command <= {command[3:0], qspi_io_in};
      else if (edge_count < 6'd6)
        address <= {address[11:0], qspi_io_in};
      else if (edge_count < 6'd14)
        write_data <= {write_data[23:0], qspi_io_in};
    end
  end

  // done toggle and lost echo of the core, through two flops each
  logic behind;
  logic lost_pending;

  always_ff @(posedge qspi_sck) begin
    done_sync <= {done_sync[0], done_toggle};
    echo_sync <= {echo_sync[0], lost_echo};
  end

  assign behind = done_sync[1] != toggle;
  assign lost_pending = echo_sync[1] != lost;

  // Hand over after the address (read) or the data (write). A transfer that finds the core
  // behind is not handed over, because a second flip would hide the first from the core and the
  // operands it has not read yet would be lost. Such a transfer falls in a core reset and has
  // no effect, but a commit among them flips the lost toggle. The same hazard applies to that
  // toggle, so it flips only once the core has echoed the last flip. A flip still pending is
  // seen in the reset it was made in, because the core clock must run for more than a thousand
  // cycles before the release, and the core counts it then.
  logic read_end, write_end;

  assign read_end = !qspi_cs_n && edge_count == 6'd5 && command == CMD_READ;
  assign write_end = !qspi_cs_n && edge_count == 6'd13 && command == CMD_WRITE;

  always_ff @(posedge qspi_sck) begin
    if (read_end && !behind) begin
      toggle <= ~toggle;
      held_write <= 1'b0;
      held_address <= {address[11:0], qspi_io_in};
    end else if (write_end && !behind) begin
      toggle <= ~toggle;
      held_write <= 1'b1;
      held_address <= address;
      held_data <= {write_data[27:0], qspi_io_in};
    end else if (write_end && address == PLAN_COMMIT && !lost_pending) begin
      lost <= ~lost;
    end
  end

  assign request_toggle = toggle;
  assign request_write = held_write;
  assign request_address = held_address;
  assign request_data = held_data;
  assign lost_toggle = lost;

  // Read data go out on rising edges, one SCK period ahead of the host's sampling edge, so
  // that the clock insertion delay of SCK (general routing from bank 4) comes out of a full
  // period rather than a half period. read_value comes from the core clock and has been
  // stable for several core cycles when rising edge 13 loads it, provided the core is done
  // with this read. Otherwise the core is in reset and the read returns zero.
  always_ff @(posedge qspi_sck or posedge qspi_cs_n) begin
    if (qspi_cs_n) begin
      read_shift <= '0;
      output_enable <= 1'b0;
    end else if (command == CMD_READ && edge_count == 6'(5 + DUMMY_CYCLES)) begin
      read_shift <= behind ? '0 : read_value;
      output_enable <= 1'b1;
    end else if (output_enable) begin
      read_shift <= {read_shift[27:0], 4'h0};
    end
  end

  assign qspi_io_out = read_shift[31:28];
  assign qspi_io_oe = output_enable;

endmodule
