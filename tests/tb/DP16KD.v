// Gate-level simulation model of the ECP5 block RAM, in the configurations that yosys and readout_buffer use.
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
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
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0, INITVAL_04 = 0, INITVAL_05 = 0;
  parameter [319:0] INITVAL_06 = 0, INITVAL_07 = 0, INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0;
  parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0, INITVAL_10 = 0, INITVAL_11 = 0;
  parameter [319:0] INITVAL_12 = 0, INITVAL_13 = 0, INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0;
  parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0, INITVAL_1C = 0, INITVAL_1D = 0;
  parameter [319:0] INITVAL_1E = 0, INITVAL_1F = 0, INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0;
  parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0, INITVAL_28 = 0, INITVAL_29 = 0;
  parameter [319:0] INITVAL_2A = 0, INITVAL_2B = 0, INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0;
  parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0, INITVAL_34 = 0, INITVAL_35 = 0;
  parameter [319:0] INITVAL_36 = 0, INITVAL_37 = 0, INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0;
  parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0;

  localparam [20479:0] INITIAL_CONTENTS = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  localparam WIDTH = DATA_WIDTH_A;
  localparam WIDE = WIDTH == 36;              // port A writes, port B reads 36 bits
  localparam ADDRESS_LOW = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : WIDTH == 4 ? 2 : WIDTH == 2 ? 1 : 0;
  localparam PER_ROW = WIDTH >= 18 ? 1 : WIDTH == 9 ? 2 : 16 / WIDTH;

  // CHECKS
  initial begin
    if (DATA_WIDTH_B != WIDTH || !(WIDTH == 1 || WIDTH == 2 || WIDTH == 4 || WIDTH == 9 || WIDTH == 18 || WIDTH == 36)) begin
      $display("DP16KD model: widths %0d and %0d in %m are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
      $finish(1);
    end
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB") begin
      $display("DP16KD model: chip-select decode or clock inversion in %m is not modelled");
      $finish(1);
    end
    if (WIDTH < 9 && INITIAL_CONTENTS != 0) begin
      $display("DP16KD model: initial contents of a x%0d memory in %m are not modelled", WIDTH);
      $finish(1);
    end
  end

  // STORAGE
  // 1,024 rows of 18 bits in the order of the INITVAL words, which hold 18 bits in every 20.
  // A x36 word is two rows, low half first. Narrow words skip the two parity bits of a row.
  reg [17:0] row [0:1023];
  integer r;

  initial
    for (r = 0; r < 1024; r = r + 1)
      row[r] = INITIAL_CONTENTS[20 * r +: 18];

  function integer offset(input integer slot);
    offset = WIDTH * slot + ((WIDTH < 9 && WIDTH * slot >= 8) ? 1 : 0);
  endfunction

  function [17:0] narrow_word(input [17:0] value, input integer slot);
    integer k;
    begin
      narrow_word = 18'd0;
      for (k = 0; k < WIDTH && k < 18; k = k + 1) narrow_word[k] = value[offset(slot) + k];
    end
  endfunction

  function [17:0] narrow_write(input [17:0] value, input [17:0] data, input integer slot);
    integer k;
    begin
      narrow_write = value;
      for (k = 0; k < WIDTH && k < 18; k = k + 1) narrow_write[offset(slot) + k] = data[k];
    end
  endfunction

  function [17:0] byte_write(input [17:0] value, input [17:0] data, input [1:0] bytes);
    byte_write = {bytes[1] ? data[17:9] : value[17:9], bytes[0] ? data[8:0] : value[8:0]};
  endfunction

  // PORT SIGNALS
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] word_a = address_a >> ADDRESS_LOW;
  wire [13:0] word_b = address_b >> ADDRESS_LOW;
  wire [9:0]  row_a = WIDE ? {word_a[8:0], 1'b0} : word_a / PER_ROW;
  wire [9:0]  row_b = WIDE ? {word_b[8:0], 1'b0} : word_b / PER_ROW;
  wire [17:0] stored_a = row[row_a];
  wire [17:0] stored_b = row[row_b];
  wire [17:0] stored_b_high = row[row_b | 10'd1];
  wire [17:0] stored_a_high = row[row_a | 10'd1];
  wire        write_a = WEA && CEA && {CSA2, CSA1, CSA0} == 3'b000;
  wire        write_b = !WIDE && WEB && CEB && {CSB2, CSB1, CSB0} == 3'b000;
  wire        read_a = !WIDE && CEA && {CSA2, CSA1, CSA0} == 3'b000;
  wire        read_b = CEB && {CSB2, CSB1, CSB0} == 3'b000;

  // Row contents after a write, and the word a port reads
  wire [17:0] written_a = WIDTH >= 18 ? byte_write(stored_a, data_a, {ADA1, ADA0}) : narrow_write(stored_a, data_a, word_a % PER_ROW);
  wire [17:0] written_a_high = byte_write(stored_a_high, data_b, {ADA3, ADA2});
  wire [17:0] written_b = WIDTH >= 18 ? byte_write(stored_b, data_b, {ADB1, ADB0}) : narrow_write(stored_b, data_b, word_b % PER_ROW);
  wire [35:0] word_read_a = WIDTH >= 18 ? {18'd0, stored_a} : {18'd0, narrow_word(stored_a, word_a % PER_ROW)};
  wire [35:0] word_read_b = WIDE ? {stored_b_high, stored_b}
                          : WIDTH >= 18 ? {18'd0, stored_b} : {18'd0, narrow_word(stored_b, word_b % PER_ROW)};
  wire [35:0] through_a = WIDTH >= 18 ? {18'd0, written_a} : {18'd0, narrow_word(written_a, word_a % PER_ROW)};
  wire [35:0] through_b = WIDTH >= 18 ? {18'd0, written_b} : {18'd0, narrow_word(written_b, word_b % PER_ROW)};

  // PORTS
  // The output latches start at zero, as yosys assumes. A synchronous reset does not wait for
  // the clock enable. A read that meets a write of the other port on one row returns the old
  // contents, because both ports write the array with nonblocking assignments.
  reg [35:0] latch_a = 36'd0;
  reg [35:0] latch_b = 36'd0;
  reg [35:0] register_a = 36'd0;
  reg [35:0] register_b = 36'd0;

  task clock_a;
    begin
      if (write_a) begin
        row[row_a] <= written_a;
        if (WIDE) row[row_a | 10'd1] <= written_a_high;
      end
      if (RSTA) latch_a <= 36'd0;
      else if (read_a && !write_a) latch_a <= word_read_a;
      else if (read_a && WRITEMODE_A == "WRITETHROUGH") latch_a <= through_a;
      else if (read_a && WRITEMODE_A == "READBEFOREWRITE") latch_a <= word_read_a;
      if (RSTA) register_a <= 36'd0;
      else if (OCEA) register_a <= latch_a;
    end
  endtask

  task clock_b;
    begin
      if (write_b) row[row_b] <= written_b;
      if (RSTB) latch_b <= 36'd0;
      else if (read_b && !write_b) latch_b <= word_read_b;
      else if (read_b && WRITEMODE_B == "WRITETHROUGH") latch_b <= through_b;
      else if (read_b && WRITEMODE_B == "READBEFOREWRITE") latch_b <= word_read_b;
      if (RSTB) register_b <= 36'd0;
      else if (OCEB) register_b <= latch_b;
    end
  endtask

  generate
    if (RESETMODE == "ASYNC") begin : g_async_reset
      always @(posedge CLKA or posedge RSTA)
        if (RSTA) begin
          latch_a <= 36'd0;
          register_a <= 36'd0;
        end else begin
          clock_a;
        end

      always @(posedge CLKB or posedge RSTB)
        if (RSTB) begin
          latch_b <= 36'd0;
          register_b <= 36'd0;
        end else begin
          clock_b;
        end
    end else begin : g_sync_reset
      always @(posedge CLKA) clock_a;
      always @(posedge CLKB) clock_b;
    end
  endgenerate

  // OUTPUTS
  wire [35:0] out_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
  wire [35:0] out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;
  wire [17:0] do_a = WIDE ? out_b[17:0] : out_a[17:0];
  wire [17:0] do_b = WIDE ? out_b[35:18] : out_b[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = do_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = do_b;

endmodule
