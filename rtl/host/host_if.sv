// Host unit: the QSPI slave on SCK and the register bus master on the core clock. Each
// transfer becomes one register bus request, and a read returns the ORed replies of the units.
// The SCK side runs while the core clock is stopped, so rst must assert at once, not on a
// core edge, and the master is in reset from the first edge after the clock restarts.
module host_if import das_pkg::*; #(
  parameter int UNITS = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic qspi_sck,
  input  logic qspi_cs_n,
  input  logic [3:0] qspi_io_in,
  output logic [3:0] qspi_io_out,
  output logic       qspi_io_oe,
  output reg_request_t request,
  input  reg_reply_t [UNITS-1:0] replies,
  output logic commit_dropped
);

  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [31:0] read_value;
  logic        lost_toggle;
  logic        lost_echo;
  logic        done_toggle;

  qspi_slave slave (
    .qspi_sck, .qspi_cs_n, .qspi_io_in, .qspi_io_out, .qspi_io_oe,
    .request_toggle, .request_write, .request_address, .request_data, .lost_toggle, .lost_echo,
    .done_toggle, .read_value
  );

  register_master #(.UNITS(UNITS)) master (
    .clk, .rst,
    .request_toggle, .request_write, .request_address, .request_data, .lost_toggle, .lost_echo,
    .done_toggle, .request, .replies, .read_value, .commit_dropped
  );

endmodule
