// Behavioural ECP5 DP16KD block RAM for netlist simulation, which the installed yosys library lacks
//
// Modelled: widths 1, 2, 4, 9 and 18 on either port and the 36-bit mode that yosys builds from
// DATA_WIDTH_A = 36 (write data and byte enables on port A, reads on port B), byte enables on
// AD1..AD0 at width 18 and AD3..AD0 at width 36, clock enable, clock inversion through CLKxMUX,
// write modes NORMAL, WRITETHROUGH and READBEFOREWRITE, REGMODE NOREG and OUTREG with OCE,
// RESETMODE SYNC and ASYNC on the output, and INITVAL_00..3F with INIT_DATA STATIC. A 36-bit
// read with OUTREG passes all 36 bits through one register, which holds only when both ports
// have OUTREG, one clock and the same OCE, because we do not know which port's register
// carries the low half on DOA.
//
// The simulation stops on what we cannot vouch for: a deselected port (CSDECODE), a reset in
// the same cycle as a write on that port, a reset with OUTREG, an asynchronous reset with
// synchronous release, WRITETHROUGH with a partial byte enable, widths 1, 2 or 4 against 9, 18
// or 36 on the other port, a write on the read port of the 36-bit mode, a 36-bit read whose
// ports differ in REGMODE, or with OUTREG in their clock or OCE, and every other pin
// multiplexer setting. A read of a word that the other port writes on the same clock edge
// returns the old word, where the device gives no defined result.
`timescale 1ns / 1ps
module DP16KD (DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0, ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0, CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0, DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0, DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0, ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0, CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0, DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter WID = 0;

  // pin multiplexers, of which only the clock inversion is modelled
  parameter DIA17MUX = "DIA17";
  parameter DIA16MUX = "DIA16";
  parameter DIA15MUX = "DIA15";
  parameter DIA14MUX = "DIA14";
  parameter DIA13MUX = "DIA13";
  parameter DIA12MUX = "DIA12";
  parameter DIA11MUX = "DIA11";
  parameter DIA10MUX = "DIA10";
  parameter DIA9MUX = "DIA9";
  parameter DIA8MUX = "DIA8";
  parameter DIA7MUX = "DIA7";
  parameter DIA6MUX = "DIA6";
  parameter DIA5MUX = "DIA5";
  parameter DIA4MUX = "DIA4";
  parameter DIA3MUX = "DIA3";
  parameter DIA2MUX = "DIA2";
  parameter DIA1MUX = "DIA1";
  parameter DIA0MUX = "DIA0";
  parameter ADA13MUX = "ADA13";
  parameter ADA12MUX = "ADA12";
  parameter ADA11MUX = "ADA11";
  parameter ADA10MUX = "ADA10";
  parameter ADA9MUX = "ADA9";
  parameter ADA8MUX = "ADA8";
  parameter ADA7MUX = "ADA7";
  parameter ADA6MUX = "ADA6";
  parameter ADA5MUX = "ADA5";
  parameter ADA4MUX = "ADA4";
  parameter ADA3MUX = "ADA3";
  parameter ADA2MUX = "ADA2";
  parameter ADA1MUX = "ADA1";
  parameter ADA0MUX = "ADA0";
  parameter CEAMUX = "CEA";
  parameter OCEAMUX = "OCEA";
  parameter CLKAMUX = "CLKA";
  parameter WEAMUX = "WEA";
  parameter RSTAMUX = "RSTA";
  parameter CSA2MUX = "CSA2";
  parameter CSA1MUX = "CSA1";
  parameter CSA0MUX = "CSA0";
  parameter DOA17MUX = "DOA17";
  parameter DOA16MUX = "DOA16";
  parameter DOA15MUX = "DOA15";
  parameter DOA14MUX = "DOA14";
  parameter DOA13MUX = "DOA13";
  parameter DOA12MUX = "DOA12";
  parameter DOA11MUX = "DOA11";
  parameter DOA10MUX = "DOA10";
  parameter DOA9MUX = "DOA9";
  parameter DOA8MUX = "DOA8";
  parameter DOA7MUX = "DOA7";
  parameter DOA6MUX = "DOA6";
  parameter DOA5MUX = "DOA5";
  parameter DOA4MUX = "DOA4";
  parameter DOA3MUX = "DOA3";
  parameter DOA2MUX = "DOA2";
  parameter DOA1MUX = "DOA1";
  parameter DOA0MUX = "DOA0";
  parameter DIB17MUX = "DIB17";
  parameter DIB16MUX = "DIB16";
  parameter DIB15MUX = "DIB15";
  parameter DIB14MUX = "DIB14";
  parameter DIB13MUX = "DIB13";
  parameter DIB12MUX = "DIB12";
  parameter DIB11MUX = "DIB11";
  parameter DIB10MUX = "DIB10";
  parameter DIB9MUX = "DIB9";
  parameter DIB8MUX = "DIB8";
  parameter DIB7MUX = "DIB7";
  parameter DIB6MUX = "DIB6";
  parameter DIB5MUX = "DIB5";
  parameter DIB4MUX = "DIB4";
  parameter DIB3MUX = "DIB3";
  parameter DIB2MUX = "DIB2";
  parameter DIB1MUX = "DIB1";
  parameter DIB0MUX = "DIB0";
  parameter ADB13MUX = "ADB13";
  parameter ADB12MUX = "ADB12";
  parameter ADB11MUX = "ADB11";
  parameter ADB10MUX = "ADB10";
  parameter ADB9MUX = "ADB9";
  parameter ADB8MUX = "ADB8";
  parameter ADB7MUX = "ADB7";
  parameter ADB6MUX = "ADB6";
  parameter ADB5MUX = "ADB5";
  parameter ADB4MUX = "ADB4";
  parameter ADB3MUX = "ADB3";
  parameter ADB2MUX = "ADB2";
  parameter ADB1MUX = "ADB1";
  parameter ADB0MUX = "ADB0";
  parameter CEBMUX = "CEB";
  parameter OCEBMUX = "OCEB";
  parameter CLKBMUX = "CLKB";
  parameter WEBMUX = "WEB";
  parameter RSTBMUX = "RSTB";
  parameter CSB2MUX = "CSB2";
  parameter CSB1MUX = "CSB1";
  parameter CSB0MUX = "CSB0";
  parameter DOB17MUX = "DOB17";
  parameter DOB16MUX = "DOB16";
  parameter DOB15MUX = "DOB15";
  parameter DOB14MUX = "DOB14";
  parameter DOB13MUX = "DOB13";
  parameter DOB12MUX = "DOB12";
  parameter DOB11MUX = "DOB11";
  parameter DOB10MUX = "DOB10";
  parameter DOB9MUX = "DOB9";
  parameter DOB8MUX = "DOB8";
  parameter DOB7MUX = "DOB7";
  parameter DOB6MUX = "DOB6";
  parameter DOB5MUX = "DOB5";
  parameter DOB4MUX = "DOB4";
  parameter DOB3MUX = "DOB3";
  parameter DOB2MUX = "DOB2";
  parameter DOB1MUX = "DOB1";
  parameter DOB0MUX = "DOB0";

  // initial contents, 16 words of 18 bits in 20-bit slots per row
  parameter INITVAL_00 = 320'h0;
  parameter INITVAL_01 = 320'h0;
  parameter INITVAL_02 = 320'h0;
  parameter INITVAL_03 = 320'h0;
  parameter INITVAL_04 = 320'h0;
  parameter INITVAL_05 = 320'h0;
  parameter INITVAL_06 = 320'h0;
  parameter INITVAL_07 = 320'h0;
  parameter INITVAL_08 = 320'h0;
  parameter INITVAL_09 = 320'h0;
  parameter INITVAL_0A = 320'h0;
  parameter INITVAL_0B = 320'h0;
  parameter INITVAL_0C = 320'h0;
  parameter INITVAL_0D = 320'h0;
  parameter INITVAL_0E = 320'h0;
  parameter INITVAL_0F = 320'h0;
  parameter INITVAL_10 = 320'h0;
  parameter INITVAL_11 = 320'h0;
  parameter INITVAL_12 = 320'h0;
  parameter INITVAL_13 = 320'h0;
  parameter INITVAL_14 = 320'h0;
  parameter INITVAL_15 = 320'h0;
  parameter INITVAL_16 = 320'h0;
  parameter INITVAL_17 = 320'h0;
  parameter INITVAL_18 = 320'h0;
  parameter INITVAL_19 = 320'h0;
  parameter INITVAL_1A = 320'h0;
  parameter INITVAL_1B = 320'h0;
  parameter INITVAL_1C = 320'h0;
  parameter INITVAL_1D = 320'h0;
  parameter INITVAL_1E = 320'h0;
  parameter INITVAL_1F = 320'h0;
  parameter INITVAL_20 = 320'h0;
  parameter INITVAL_21 = 320'h0;
  parameter INITVAL_22 = 320'h0;
  parameter INITVAL_23 = 320'h0;
  parameter INITVAL_24 = 320'h0;
  parameter INITVAL_25 = 320'h0;
  parameter INITVAL_26 = 320'h0;
  parameter INITVAL_27 = 320'h0;
  parameter INITVAL_28 = 320'h0;
  parameter INITVAL_29 = 320'h0;
  parameter INITVAL_2A = 320'h0;
  parameter INITVAL_2B = 320'h0;
  parameter INITVAL_2C = 320'h0;
  parameter INITVAL_2D = 320'h0;
  parameter INITVAL_2E = 320'h0;
  parameter INITVAL_2F = 320'h0;
  parameter INITVAL_30 = 320'h0;
  parameter INITVAL_31 = 320'h0;
  parameter INITVAL_32 = 320'h0;
  parameter INITVAL_33 = 320'h0;
  parameter INITVAL_34 = 320'h0;
  parameter INITVAL_35 = 320'h0;
  parameter INITVAL_36 = 320'h0;
  parameter INITVAL_37 = 320'h0;
  parameter INITVAL_38 = 320'h0;
  parameter INITVAL_39 = 320'h0;
  parameter INITVAL_3A = 320'h0;
  parameter INITVAL_3B = 320'h0;
  parameter INITVAL_3C = 320'h0;
  parameter INITVAL_3D = 320'h0;
  parameter INITVAL_3E = 320'h0;
  parameter INITVAL_3F = 320'h0;

  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0;
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0;
  input CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0;
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0;
  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0;
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0;
  input CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0;
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0;

  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [2:0] select_a = {CSA2, CSA1, CSA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [2:0] select_b = {CSB2, CSB1, CSB0};

  // Storage is 1024 words of 18 bits, in the order of INITVAL. Byte 0 is bits 8..0 and byte 1
  // bits 17..9. Widths 1, 2 and 4 use the eight data bits of each byte and skip bits 8 and 17.
  reg [17:0] memory [0:1023];

  task load_row(input integer row, input [319:0] value);
    integer slot;
    for (slot = 0; slot < 16; slot = slot + 1)
      memory[row * 16 + slot] = value[slot * 20 +: 18];
  endtask

  initial begin
    load_row(0, INITVAL_00);
    load_row(1, INITVAL_01);
    load_row(2, INITVAL_02);
    load_row(3, INITVAL_03);
    load_row(4, INITVAL_04);
    load_row(5, INITVAL_05);
    load_row(6, INITVAL_06);
    load_row(7, INITVAL_07);
    load_row(8, INITVAL_08);
    load_row(9, INITVAL_09);
    load_row(10, INITVAL_0A);
    load_row(11, INITVAL_0B);
    load_row(12, INITVAL_0C);
    load_row(13, INITVAL_0D);
    load_row(14, INITVAL_0E);
    load_row(15, INITVAL_0F);
    load_row(16, INITVAL_10);
    load_row(17, INITVAL_11);
    load_row(18, INITVAL_12);
    load_row(19, INITVAL_13);
    load_row(20, INITVAL_14);
    load_row(21, INITVAL_15);
    load_row(22, INITVAL_16);
    load_row(23, INITVAL_17);
    load_row(24, INITVAL_18);
    load_row(25, INITVAL_19);
    load_row(26, INITVAL_1A);
    load_row(27, INITVAL_1B);
    load_row(28, INITVAL_1C);
    load_row(29, INITVAL_1D);
    load_row(30, INITVAL_1E);
    load_row(31, INITVAL_1F);
    load_row(32, INITVAL_20);
    load_row(33, INITVAL_21);
    load_row(34, INITVAL_22);
    load_row(35, INITVAL_23);
    load_row(36, INITVAL_24);
    load_row(37, INITVAL_25);
    load_row(38, INITVAL_26);
    load_row(39, INITVAL_27);
    load_row(40, INITVAL_28);
    load_row(41, INITVAL_29);
    load_row(42, INITVAL_2A);
    load_row(43, INITVAL_2B);
    load_row(44, INITVAL_2C);
    load_row(45, INITVAL_2D);
    load_row(46, INITVAL_2E);
    load_row(47, INITVAL_2F);
    load_row(48, INITVAL_30);
    load_row(49, INITVAL_31);
    load_row(50, INITVAL_32);
    load_row(51, INITVAL_33);
    load_row(52, INITVAL_34);
    load_row(53, INITVAL_35);
    load_row(54, INITVAL_36);
    load_row(55, INITVAL_37);
    load_row(56, INITVAL_38);
    load_row(57, INITVAL_39);
    load_row(58, INITVAL_3A);
    load_row(59, INITVAL_3B);
    load_row(60, INITVAL_3C);
    load_row(61, INITVAL_3D);
    load_row(62, INITVAL_3E);
    load_row(63, INITVAL_3F);
  end

  // address decode
  function [9:0] word_index(input integer width, input [13:0] address);
    word_index = width == 36 ? {address[13:5], 1'b0} : address[13:4];
  endfunction

  function integer bit_offset(input integer width, input [13:0] address);
    case (width)
      9: bit_offset = 9 * address[3];
      4: bit_offset = 9 * address[3] + 4 * address[2];
      2: bit_offset = 9 * address[3] + 2 * address[2:1];
      1: bit_offset = 9 * address[3] + address[2:0];
      default: bit_offset = 0;
    endcase
  endfunction

  function [17:0] item_mask(input integer width);
    item_mask = width >= 18 ? 18'h3ffff : (18'h1 << width) - 18'h1;
  endfunction

  function [35:0] read_item(input integer width, input [13:0] address);
    reg [9:0] index;
    begin
      index = word_index(width, address);
      if (width == 36)
        read_item = {memory[index | 10'd1], memory[index]};
      else
        read_item = {18'h0, (memory[index] >> bit_offset(width, address)) & item_mask(width)};
    end
  endfunction

  // new content of an 18-bit word, by byte at widths 18 and 36
  function [17:0] merge(input integer width, input [13:0] address, input [17:0] word, input [17:0] data,
                        input [1:0] enables);
    reg [17:0] mask;
    begin
      if (width >= 18)
        mask = {{9{enables[1]}}, {9{enables[0]}}};
      else
        mask = item_mask(width) << bit_offset(width, address);
      merge = (word & ~mask) | ((width >= 18 ? data : data << bit_offset(width, address)) & mask);
    end
  endfunction

  // array output after a clock edge with the port enabled
  function [35:0] next_read(input integer width, input write_through, input read_first, input [13:0] address,
                            input [35:0] data, input write, input [35:0] held);
    if (!write || read_first)
      next_read = read_item(width, address);
    else if (write_through)
      next_read = {18'h0, data[17:0] & item_mask(width)};
    else
      next_read = held;
  endfunction

  // Width 18 takes its byte enables on AD1..AD0 and width 36 on AD3..AD0.
  function [3:0] byte_enables(input integer width, input [13:0] address);
    case (width)
      36: byte_enables = address[3:0];
      18: byte_enables = {2'b11, address[1:0]};
      default: byte_enables = 4'b1111;
    endcase
  endfunction

  function [2:0] chip_select(input [8*5-1:0] text);
    chip_select = {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
  endfunction

  function valid_select(input [8*5-1:0] text);
    valid_select = text[39:24] == "0b" && (text[23:16] == "0" || text[23:16] == "1") &&
                   (text[15:8] == "0" || text[15:8] == "1") && (text[7:0] == "0" || text[7:0] == "1");
  endfunction

  function valid_width(input integer width);
    valid_width = width == 1 || width == 2 || width == 4 || width == 9 || width == 18;
  endfunction

  function narrow(input integer width);
    narrow = width == 1 || width == 2 || width == 4;
  endfunction

  // configuration checks
  localparam WIDE = DATA_WIDTH_A == 36;
  localparam THROUGH_A = WRITEMODE_A == "WRITETHROUGH";
  localparam THROUGH_B = WRITEMODE_B == "WRITETHROUGH";
  localparam BEFORE_A = WRITEMODE_A == "READBEFOREWRITE";
  localparam BEFORE_B = WRITEMODE_B == "READBEFOREWRITE";
  localparam DEFAULT_PINS =
    DIA17MUX == "DIA17" && DIA16MUX == "DIA16" && DIA15MUX == "DIA15" && DIA14MUX == "DIA14" && DIA13MUX == "DIA13" && DIA12MUX == "DIA12" &&
    DIA11MUX == "DIA11" && DIA10MUX == "DIA10" && DIA9MUX == "DIA9" && DIA8MUX == "DIA8" && DIA7MUX == "DIA7" && DIA6MUX == "DIA6" &&
    DIA5MUX == "DIA5" && DIA4MUX == "DIA4" && DIA3MUX == "DIA3" && DIA2MUX == "DIA2" && DIA1MUX == "DIA1" && DIA0MUX == "DIA0" &&
    ADA13MUX == "ADA13" && ADA12MUX == "ADA12" && ADA11MUX == "ADA11" && ADA10MUX == "ADA10" && ADA9MUX == "ADA9" && ADA8MUX == "ADA8" &&
    ADA7MUX == "ADA7" && ADA6MUX == "ADA6" && ADA5MUX == "ADA5" && ADA4MUX == "ADA4" && ADA3MUX == "ADA3" && ADA2MUX == "ADA2" &&
    ADA1MUX == "ADA1" && ADA0MUX == "ADA0" && DOA17MUX == "DOA17" && DOA16MUX == "DOA16" && DOA15MUX == "DOA15" && DOA14MUX == "DOA14" &&
    DOA13MUX == "DOA13" && DOA12MUX == "DOA12" && DOA11MUX == "DOA11" && DOA10MUX == "DOA10" && DOA9MUX == "DOA9" && DOA8MUX == "DOA8" &&
    DOA7MUX == "DOA7" && DOA6MUX == "DOA6" && DOA5MUX == "DOA5" && DOA4MUX == "DOA4" && DOA3MUX == "DOA3" && DOA2MUX == "DOA2" &&
    DOA1MUX == "DOA1" && DOA0MUX == "DOA0" && DIB17MUX == "DIB17" && DIB16MUX == "DIB16" && DIB15MUX == "DIB15" && DIB14MUX == "DIB14" &&
    DIB13MUX == "DIB13" && DIB12MUX == "DIB12" && DIB11MUX == "DIB11" && DIB10MUX == "DIB10" && DIB9MUX == "DIB9" && DIB8MUX == "DIB8" &&
    DIB7MUX == "DIB7" && DIB6MUX == "DIB6" && DIB5MUX == "DIB5" && DIB4MUX == "DIB4" && DIB3MUX == "DIB3" && DIB2MUX == "DIB2" &&
    DIB1MUX == "DIB1" && DIB0MUX == "DIB0" && ADB13MUX == "ADB13" && ADB12MUX == "ADB12" && ADB11MUX == "ADB11" && ADB10MUX == "ADB10" &&
    ADB9MUX == "ADB9" && ADB8MUX == "ADB8" && ADB7MUX == "ADB7" && ADB6MUX == "ADB6" && ADB5MUX == "ADB5" && ADB4MUX == "ADB4" &&
    ADB3MUX == "ADB3" && ADB2MUX == "ADB2" && ADB1MUX == "ADB1" && ADB0MUX == "ADB0" && DOB17MUX == "DOB17" && DOB16MUX == "DOB16" &&
    DOB15MUX == "DOB15" && DOB14MUX == "DOB14" && DOB13MUX == "DOB13" && DOB12MUX == "DOB12" && DOB11MUX == "DOB11" && DOB10MUX == "DOB10" &&
    DOB9MUX == "DOB9" && DOB8MUX == "DOB8" && DOB7MUX == "DOB7" && DOB6MUX == "DOB6" && DOB5MUX == "DOB5" && DOB4MUX == "DOB4" &&
    DOB3MUX == "DOB3" && DOB2MUX == "DOB2" && DOB1MUX == "DOB1" && DOB0MUX == "DOB0";

  initial begin
    if (!(valid_width(DATA_WIDTH_A) || WIDE) || !(valid_width(DATA_WIDTH_B) || DATA_WIDTH_B == 36))
      $fatal(1, "DP16KD %m: DATA_WIDTH_A %0d or DATA_WIDTH_B %0d is not a width of the block", DATA_WIDTH_A, DATA_WIDTH_B);
    if (DATA_WIDTH_B == 36 && !WIDE)
      $fatal(1, "DP16KD %m: DATA_WIDTH_B 36 needs DATA_WIDTH_A 36");
    if (!valid_select(CSDECODE_A) || !valid_select(CSDECODE_B))
      $fatal(1, "DP16KD %m: CSDECODE_A or CSDECODE_B is not of the form 0bxxx");
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
      $fatal(1, "DP16KD %m: REGMODE must be NOREG or OUTREG");
    if (DATA_WIDTH_B == 36 && REGMODE_A != REGMODE_B)
      $fatal(1, "DP16KD %m: a 36-bit read with REGMODE_A %0s and REGMODE_B %0s is not modelled", REGMODE_A, REGMODE_B);
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "DP16KD %m: RESETMODE must be SYNC or ASYNC");
    if (ASYNC_RESET_RELEASE != "SYNC" && ASYNC_RESET_RELEASE != "ASYNC")
      $fatal(1, "DP16KD %m: ASYNC_RESET_RELEASE must be SYNC or ASYNC");
    if ((WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" && WRITEMODE_A != "READBEFOREWRITE") ||
        (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" && WRITEMODE_B != "READBEFOREWRITE"))
      $fatal(1, "DP16KD %m: WRITEMODE must be NORMAL, WRITETHROUGH or READBEFOREWRITE");
    if (INIT_DATA != "STATIC")
      $fatal(1, "DP16KD %m: only INIT_DATA STATIC is modelled");
    if ((CLKAMUX != "CLKA" && CLKAMUX != "INV") || (CLKBMUX != "CLKB" && CLKBMUX != "INV"))
      $fatal(1, "DP16KD %m: CLKAMUX and CLKBMUX must be the pin or INV");
    if (CEAMUX != "CEA" || OCEAMUX != "OCEA" || WEAMUX != "WEA" || RSTAMUX != "RSTA" ||
        CSA2MUX != "CSA2" || CSA1MUX != "CSA1" || CSA0MUX != "CSA0" ||
        CEBMUX != "CEB" || OCEBMUX != "OCEB" || WEBMUX != "WEB" || RSTBMUX != "RSTB" ||
        CSB2MUX != "CSB2" || CSB1MUX != "CSB1" || CSB0MUX != "CSB0" || !DEFAULT_PINS)
      $fatal(1, "DP16KD %m: a pin multiplexer other than CLKAMUX or CLKBMUX is set, which is not modelled");
  end

  // ports
  wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire selected_a = select_a == chip_select(CSDECODE_A);
  wire selected_b = select_b == chip_select(CSDECODE_B);
  wire async_reset_a = RESETMODE == "ASYNC" && RSTA;
  wire async_reset_b = RESETMODE == "ASYNC" && RSTB;
  wire sync_reset_a = RESETMODE == "SYNC" && RSTA;
  wire sync_reset_b = RESETMODE == "SYNC" && RSTB;
  wire write_a = CEA && WEA && selected_a;
  wire write_b = CEB && WEB && selected_b;
  wire [35:0] write_data_a = WIDE ? {data_in_b, data_in_a} : {18'h0, data_in_a};
  wire [3:0] enables_a = byte_enables(DATA_WIDTH_A, address_a);
  wire [3:0] enables_b = byte_enables(DATA_WIDTH_B, address_b);

  // array writes
  wire [9:0] index_a = word_index(DATA_WIDTH_A, address_a);
  wire [9:0] index_b = word_index(DATA_WIDTH_B, address_b);

  always @(posedge clock_a)
    if (write_a) begin
      memory[index_a] <= merge(DATA_WIDTH_A, address_a, memory[index_a], write_data_a[17:0], enables_a[1:0]);
      if (WIDE)
        memory[index_a | 10'd1] <= merge(DATA_WIDTH_A, address_a, memory[index_a | 10'd1], write_data_a[35:18], enables_a[3:2]);
    end

  always @(posedge clock_b)
    if (write_b) begin
      if (WIDE)
        $fatal(1, "DP16KD %m: write on port B, which is the read port of the 36-bit mode");
      memory[index_b] <= merge(DATA_WIDTH_B, address_b, memory[index_b], data_in_b, enables_b[1:0]);
    end

  // Yosys sets an idle port to width 18, so mixed widths are refused only once both ports work.
  localparam MIXED = narrow(DATA_WIDTH_A) != narrow(DATA_WIDTH_B);
  reg used_a = 1'b0;
  reg used_b = 1'b0;

  always @(posedge clock_a)
    if (CEA) used_a <= 1'b1;

  always @(posedge clock_b)
    if (CEB) used_b <= 1'b1;

  always @(posedge clock_a or posedge clock_b)
    if (MIXED && used_a && used_b)
      $fatal(1, "DP16KD %m: widths %0d and %0d mix the layouts with and without parity, which is not modelled",
             DATA_WIDTH_A, DATA_WIDTH_B);

  // Array output latches, loaded on the port's own clock. A synchronous reset clears the latch
  // whether or not CE is high, which is what the yosys mapping of the block expects.
  reg [35:0] latch_a = 36'h0;
  reg [35:0] latch_b = 36'h0;

  always @(posedge clock_a or posedge async_reset_a)
    if (async_reset_a) begin
      if (ASYNC_RESET_RELEASE != "ASYNC" || REGMODE_A == "OUTREG")
        $fatal(1, "DP16KD %m: asynchronous reset with synchronous release or OUTREG is not modelled");
      latch_a <= 36'h0;
    end else if (!selected_a && (CEA || RSTA))
      $fatal(1, "DP16KD %m: port A is used while CSDECODE_A deselects it, which is not modelled");
    else if (!WIDE) begin
      if (sync_reset_a) begin
        if (write_a || REGMODE_A == "OUTREG")
          $fatal(1, "DP16KD %m: synchronous reset of port A together with a write or OUTREG is not modelled");
        latch_a <= 36'h0;
      end else if (CEA) begin
        if (write_a && THROUGH_A && enables_a[1:0] != 2'b11)
          $fatal(1, "DP16KD %m: WRITETHROUGH with a partial byte enable on port A is not modelled");
        latch_a <= next_read(DATA_WIDTH_A, THROUGH_A, BEFORE_A, address_a, {18'h0, data_in_a}, write_a, latch_a);
      end
    end else if (RSTA)
      $fatal(1, "DP16KD %m: RSTA in the 36-bit mode is not modelled");

  always @(posedge clock_b or posedge async_reset_b)
    if (async_reset_b) begin
      if (ASYNC_RESET_RELEASE != "ASYNC" || REGMODE_B == "OUTREG")
        $fatal(1, "DP16KD %m: asynchronous reset with synchronous release or OUTREG is not modelled");
      latch_b <= 36'h0;
    end else if (!selected_b && (CEB || RSTB))
      $fatal(1, "DP16KD %m: port B is used while CSDECODE_B deselects it, which is not modelled");
    else begin
      if (sync_reset_b) begin
        if (write_b || REGMODE_B == "OUTREG")
          $fatal(1, "DP16KD %m: synchronous reset of port B together with a write or OUTREG is not modelled");
        latch_b <= 36'h0;
      end else if (CEB) begin
        if (write_b && THROUGH_B && enables_b[1:0] != 2'b11)
          $fatal(1, "DP16KD %m: WRITETHROUGH with a partial byte enable on port B is not modelled");
        latch_b <= next_read(DATA_WIDTH_B, THROUGH_B, BEFORE_B, address_b, {18'h0, data_in_b}, write_b, latch_b);
      end
    end

  // optional output registers on OCE
  reg [35:0] register_a = 36'h0;
  reg [35:0] register_b = 36'h0;

  always @(posedge clock_a)
    if (OCEA)
      register_a <= latch_a;

  always @(posedge clock_b)
    if (OCEB)
      register_b <= latch_b;

  // Either register may hold the low half of a 36-bit read, so both must load alike.
  always @(posedge clock_a or posedge clock_b)
    if (DATA_WIDTH_B == 36 && REGMODE_B == "OUTREG" && (clock_a !== clock_b || OCEA !== OCEB))
      $fatal(1, "DP16KD %m: a 36-bit read with OUTREG on two clocks or with OCEA %b and OCEB %b is not modelled",
             OCEA, OCEB);

  wire [35:0] port_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
  wire [35:0] port_b = REGMODE_B == "OUTREG" ? register_b : latch_b;

  // In the 36-bit mode the low half of a read leaves on DOA.
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
    DATA_WIDTH_B == 36 ? port_b[17:0] : WIDE ? 18'h0 : port_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
    DATA_WIDTH_B == 36 ? port_b[35:18] : port_b[17:0];

endmodule
