// Block RAM of 512 x 36 with one write and one read port, two cycles from the read address
// to the data, for the transform unit's histories. Words narrower than 36 bits leave the top
// bits of the block unused.
module xfs_ebr #(
  parameter int WIDTH = 36
) (
  input  logic clk,
  input  logic write,
  input  logic [8:0] write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic [8:0] read_address,
  output logic [WIDTH-1:0] read_data
);

`ifdef SYNTHESIS
  // The second cycle is the block's own output register, because the array output without it
  // takes 4.26 ns to leave the block. In the 36-bit mode the low half leaves on DOA, so both
  // ports get OUTREG and both output enables are held high, which registers all 36 bits
  // whichever port's register the device uses for that half. The pins and settings are
  // otherwise those of the yosys mapping.
  logic [17:0] write_low, write_high, read_low, read_high;
  logic [35:0] read_word;
  logic [13:0] write_pins, read_pins;

  assign {write_high, write_low} = 36'(write_data);
  assign write_pins = {write_address, 1'b0, {4{write}}};
  assign read_pins = {read_address, 5'b00000};
  assign read_word = {read_high, read_low};
  assign read_data = read_word[WIDTH-1:0];

  DP16KD #(
    .DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"), .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
    .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .GSR("DISABLED")
  ) ram (
    .DIA17(write_low[17]), .DIA16(write_low[16]), .DIA15(write_low[15]), .DIA14(write_low[14]), .DIA13(write_low[13]),
    .DIA12(write_low[12]), .DIA11(write_low[11]), .DIA10(write_low[10]), .DIA9(write_low[9]), .DIA8(write_low[8]),
    .DIA7(write_low[7]), .DIA6(write_low[6]), .DIA5(write_low[5]), .DIA4(write_low[4]), .DIA3(write_low[3]),
    .DIA2(write_low[2]), .DIA1(write_low[1]), .DIA0(write_low[0]),
    .DIB17(write_high[17]), .DIB16(write_high[16]), .DIB15(write_high[15]), .DIB14(write_high[14]), .DIB13(write_high[13]),
    .DIB12(write_high[12]), .DIB11(write_high[11]), .DIB10(write_high[10]), .DIB9(write_high[9]), .DIB8(write_high[8]),
    .DIB7(write_high[7]), .DIB6(write_high[6]), .DIB5(write_high[5]), .DIB4(write_high[4]), .DIB3(write_high[3]),
    .DIB2(write_high[2]), .DIB1(write_high[1]), .DIB0(write_high[0]),
    .ADA13(write_pins[13]), .ADA12(write_pins[12]), .ADA11(write_pins[11]), .ADA10(write_pins[10]), .ADA9(write_pins[9]),
    .ADA8(write_pins[8]), .ADA7(write_pins[7]), .ADA6(write_pins[6]), .ADA5(write_pins[5]), .ADA4(write_pins[4]),
    .ADA3(write_pins[3]), .ADA2(write_pins[2]), .ADA1(write_pins[1]), .ADA0(write_pins[0]),
    .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(read_pins[13]), .ADB12(read_pins[12]), .ADB11(read_pins[11]), .ADB10(read_pins[10]), .ADB9(read_pins[9]),
    .ADB8(read_pins[8]), .ADB7(read_pins[7]), .ADB6(read_pins[6]), .ADB5(read_pins[5]), .ADB4(read_pins[4]),
    .ADB3(read_pins[3]), .ADB2(read_pins[2]), .ADB1(read_pins[1]), .ADB0(read_pins[0]),
    .DOA17(read_low[17]), .DOA16(read_low[16]), .DOA15(read_low[15]), .DOA14(read_low[14]), .DOA13(read_low[13]),
    .DOA12(read_low[12]), .DOA11(read_low[11]), .DOA10(read_low[10]), .DOA9(read_low[9]), .DOA8(read_low[8]),
    .DOA7(read_low[7]), .DOA6(read_low[6]), .DOA5(read_low[5]), .DOA4(read_low[4]), .DOA3(read_low[3]),
    .DOA2(read_low[2]), .DOA1(read_low[1]), .DOA0(read_low[0]),
    .DOB17(read_high[17]), .DOB16(read_high[16]), .DOB15(read_high[15]), .DOB14(read_high[14]), .DOB13(read_high[13]),
    .DOB12(read_high[12]), .DOB11(read_high[11]), .DOB10(read_high[10]), .DOB9(read_high[9]), .DOB8(read_high[8]),
    .DOB7(read_high[7]), .DOB6(read_high[6]), .DOB5(read_high[5]), .DOB4(read_high[4]), .DOB3(read_high[3]),
    .DOB2(read_high[2]), .DOB1(read_high[1]), .DOB0(read_high[0])
  );
`else
  logic [WIDTH-1:0] memory [512];
  logic [WIDTH-1:0] latch;

  always_ff @(posedge clk)
    if (write)
      memory[write_address] <= write_data;

  always_ff @(posedge clk) begin
    latch <= memory[read_address];
    read_data <= latch;
  end
`endif

endmodule


`ifdef SYNTHESIS
// The installed black-box library has no DP16KD, so slang needs this declaration. Yosys
// replaces it with its own cell model after the frontend.
(* blackbox *)
module DP16KD #(
  parameter int DATA_WIDTH_A = 18,
  parameter int DATA_WIDTH_B = 18,
  parameter string REGMODE_A = "NOREG",
  parameter string REGMODE_B = "NOREG",
  parameter string RESETMODE = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_A = "0b000",
  parameter string CSDECODE_B = "0b000",
  parameter string WRITEMODE_A = "NORMAL",
  parameter string WRITEMODE_B = "NORMAL",
  parameter string GSR = "ENABLED"
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
endmodule
`endif
