// ECP5 primitives that the synthesis library has only as black boxes
`timescale 1ps / 1ps

// The library model of the I/O buffer compares T with Z, which Verilator
// takes for a tristate port and rejects. This file is read before the
// library, and Verilator keeps the first of two modules with one name.
module TRELLIS_IO #(
  parameter string DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);

  if (DIR == "INPUT") begin : g_input
    assign O = B;
  end else if (DIR == "OUTPUT") begin : g_output
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else begin : g_bidir
    assign B = T ? 1'bz : I;
    assign O = B;
  end

endmodule

// PLL with feedback from CLKOP. The output periods follow the measured CLKI
// period, and lock comes after 16 CLKI periods that agree within 100 ps.
module EHXPLLL #(
  parameter int    CLKI_DIV = 1,
  parameter int    CLKFB_DIV = 1,
  parameter string FEEDBK_PATH = "CLKOP",
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter int    CLKOP_DIV = 8,
  parameter int    CLKOP_CPHASE = 0,
  parameter int    CLKOP_FPHASE = 0,
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter int    CLKOS_DIV = 8,
  parameter int    CLKOS_CPHASE = 0,
  parameter int    CLKOS_FPHASE = 0,
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter int    CLKOS2_DIV = 8,
  parameter int    CLKOS2_CPHASE = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int    CLKOS3_DIV = 8,
  parameter int    CLKOS3_CPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
  parameter string PLLRST_ENA = "DISABLED",
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED",
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD"
) (
  input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);

  realtime input_period = 40000.0;
  realtime last_edge = 0.0;
  int      stable_edges = 0;
  bit      running = 1'b0;
  realtime vco_period;

  initial begin
    if (FEEDBK_PATH != "CLKOP") $fatal(1, "EHXPLLL model: only CLKOP feedback is modelled");
    {CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB} = '0;
  end

  always @(posedge CLKI) begin
    realtime period;
    period = $realtime - last_edge;
    last_edge = $realtime;
    if (period > input_period - 100.0 && period < input_period + 100.0) begin
      if (stable_edges < 16) stable_edges++;
    end else begin
      stable_edges = 0;
    end
    input_period = period;
    running = stable_edges == 16;
    LOCK = running;
  end

  assign vco_period = input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);

  // Each CPHASE step past DIV - 1 delays an output by one VCO period, each
  // FPHASE step by an eighth of one.
  function automatic realtime delay(input int divide, input int cphase, input int fphase);
    return vco_period * ((cphase - (divide - 1)) + fphase / 8.0);
  endfunction

  initial if (CLKOP_ENABLE == "ENABLED") begin
    wait (running);
    #(delay(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE));
    forever begin
      CLKOP = 1'b1;
      #(vco_period * CLKOP_DIV / 2.0);
      CLKOP = 1'b0;
      #(vco_period * CLKOP_DIV / 2.0);
    end
  end

  initial if (CLKOS_ENABLE == "ENABLED") begin
    wait (running);
    #(delay(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE));
    forever begin
      CLKOS = 1'b1;
      #(vco_period * CLKOS_DIV / 2.0);
      CLKOS = 1'b0;
      #(vco_period * CLKOS_DIV / 2.0);
    end
  end

  initial if (CLKOS2_ENABLE == "ENABLED") begin
    wait (running);
    #(delay(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE));
    forever begin
      CLKOS2 = 1'b1;
      #(vco_period * CLKOS2_DIV / 2.0);
      CLKOS2 = 1'b0;
      #(vco_period * CLKOS2_DIV / 2.0);
    end
  end

  initial if (CLKOS3_ENABLE == "ENABLED") begin
    wait (running);
    #(delay(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE));
    forever begin
      CLKOS3 = 1'b1;
      #(vco_period * CLKOS3_DIV / 2.0);
      CLKOS3 = 1'b0;
      #(vco_period * CLKOS3_DIV / 2.0);
    end
  end

endmodule

// Input delay line without its delay. The harness drives the USB inputs 1 ns
// after CLKOUT, which the input registers take correctly with no delay.
module DELAYG #(
  parameter string DEL_MODE = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  A,
  output Z
);

  assign Z = A;

endmodule

// Output DDR register: D0 shown while SCLK is high, D1 while it is low
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  SCLK, RST, D0, D1,
  output Q
);

  logic rise, fall;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise <= 1'b0;
      fall <= 1'b0;
    end else begin
      rise <= D0;
      fall <= D1;
    end
  end

  assign Q = SCLK ? rise : fall;

endmodule

// 18 x 18 multiplier, combinational mode only
module MULT18X18D #(
  parameter string REG_INPUTA_CLK = "NONE",
  parameter string REG_INPUTA_CE = "CE0",
  parameter string REG_INPUTA_RST = "RST0",
  parameter string REG_INPUTB_CLK = "NONE",
  parameter string REG_INPUTB_CE = "CE0",
  parameter string REG_INPUTB_RST = "RST0",
  parameter string REG_INPUTC_CLK = "NONE",
  parameter string REG_INPUTC_CE = "CE0",
  parameter string REG_INPUTC_RST = "RST0",
  parameter string REG_PIPELINE_CLK = "NONE",
  parameter string REG_PIPELINE_CE = "CE0",
  parameter string REG_PIPELINE_RST = "RST0",
  parameter string REG_OUTPUT_CLK = "NONE",
  parameter string REG_OUTPUT_CE = "CE0",
  parameter string REG_OUTPUT_RST = "RST0",
  parameter string CLK0_DIV = "ENABLED",
  parameter string CLK1_DIV = "ENABLED",
  parameter string CLK2_DIV = "ENABLED",
  parameter string CLK3_DIV = "ENABLED",
  parameter string HIGHSPEED_CLK = "NONE",
  parameter string GSR = "ENABLED",
  parameter string CAS_MATCH_REG = "FALSE",
  parameter string SOURCEB_MODE = "B_SHIFT",
  parameter string MULT_BYPASS = "DISABLED",
  parameter string RESETMODE = "SYNC"
) (
  input A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input SIGNEDA, SIGNEDB, SOURCEA, SOURCEB, CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0,
  input RST3, RST2, RST1, RST0,
  input SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8,
  input SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8,
  input SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
  output P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);

  initial begin
    if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_INPUTC_CLK != "NONE"
        || REG_PIPELINE_CLK != "NONE" || REG_OUTPUT_CLK != "NONE")
      $fatal(1, "MULT18X18D model: registered modes are not modelled");
  end

  logic [17:0] a, b;
  logic [35:0] product;

  assign a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  assign b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  assign product = $signed({SIGNEDA & a[17], a}) * $signed({SIGNEDB & b[17], b});
  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product;
  assign SIGNEDP = SIGNEDA | SIGNEDB;

endmodule

// Counters that the harness prints after a run
package ecp5_model_counts;
  int ebr_collisions = 0;
endpackage

// Block RAM in every width of the primitive. The library declares DP16KD as a
// black box, so without this model every EBR of the netlist reads zero. The
// 36-bit mode is the pseudo dual-port one: port A writes {DIB, DIA} with byte
// enables on ADA[3:0] and port B reads into {DOB, DOA}. An 18-bit port takes
// its byte enables on AD[1:0]. Bytes are 9 bits, the lower byte first, as the
// synthesis library maps them. Both ports must be of one family, 1 to 4 bits or
// 9 to 36 bits, and initial values are modelled only for the wide one.
module DP16KD #(
  parameter int    DATA_WIDTH_A = 18,
  parameter int    DATA_WIDTH_B = 18,
  parameter string REGMODE_A = "NOREG",
  parameter string REGMODE_B = "NOREG",
  parameter string RESETMODE = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_A = "0b000",
  parameter string CSDECODE_B = "0b000",
  parameter string WRITEMODE_A = "NORMAL",
  parameter string WRITEMODE_B = "NORMAL",
  parameter string CLKAMUX = "CLKA",
  parameter string CLKBMUX = "CLKB",
  parameter string GSR = "ENABLED",
  parameter string INIT_DATA = "STATIC",
  parameter int    WID = 0,
  parameter logic [319:0]
    INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0, INITVAL_04 = '0, INITVAL_05 = '0,
    INITVAL_06 = '0, INITVAL_07 = '0, INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0,
    INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0, INITVAL_10 = '0, INITVAL_11 = '0,
    INITVAL_12 = '0, INITVAL_13 = '0, INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0,
    INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0, INITVAL_1C = '0, INITVAL_1D = '0,
    INITVAL_1E = '0, INITVAL_1F = '0, INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0,
    INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0, INITVAL_28 = '0, INITVAL_29 = '0,
    INITVAL_2A = '0, INITVAL_2B = '0, INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0,
    INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0, INITVAL_34 = '0, INITVAL_35 = '0,
    INITVAL_36 = '0, INITVAL_37 = '0, INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
    INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8,
         DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
         ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8,
         DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8,
         DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
         ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8,
         DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam bit Wide = DATA_WIDTH_A >= 9;
  localparam logic [319:0] InitRows [64] = '{
    INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
    INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
    INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
    INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
    INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
    INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
    INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
    INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F
  };

  function automatic logic [2:0] chip_select(input string decode);
    logic [2:0] value;
    for (int i = 0; i < 3; i++) value[2 - i] = decode[2 + i] == "1";
    return value;
  endfunction

  function automatic bit legal_width(input int width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  // storage, 2,048 bytes of 9 bits or 16,384 bits
  logic [8:0] bytes [2048];
  logic       bits [16384];

  initial begin
    if (!legal_width(DATA_WIDTH_A) || !legal_width(DATA_WIDTH_B) || (DATA_WIDTH_B >= 9) != Wide)
      $fatal(1, "DP16KD model: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG" || REGMODE_B != "NOREG" && REGMODE_B != "OUTREG")
      $fatal(1, "DP16KD model: unknown REGMODE");
    for (int row = 0; row < 64; row++) begin
      for (int entry = 0; entry < 16; entry++) begin
        logic [17:0] value;
        value = InitRows[row][20 * entry +: 18];
        if (Wide) begin
          bytes[2 * (16 * row + entry)] = value[8:0];
          bytes[2 * (16 * row + entry) + 1] = value[17:9];
        end else if (value != '0) begin
          $fatal(1, "DP16KD model: initial values of the 1- to 4-bit modes are not modelled");
        end
      end
    end
    if (!Wide) for (int i = 0; i < 16384; i++) bits[i] = 1'b0;
  end

  // pins
  logic [17:0] data_in [2];
  logic [13:0] address [2];
  logic [2:0]  select [2];
  logic [1:0]  clock_pin, clock_enable, output_enable, write_enable, reset;
  logic [35:0] data_out [2];

  assign data_in[0] = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
      DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_in[1] = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
      DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address[0] = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
      ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address[1] = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
      ADB4, ADB3, ADB2, ADB1, ADB0};
  assign select[0] = {CSA2, CSA1, CSA0};
  assign select[1] = {CSB2, CSB1, CSB0};
  assign clock_pin = {CLKB, CLKA};
  assign clock_enable = {CEB, CEA};
  assign output_enable = {OCEB, OCEA};
  assign write_enable = {WEB, WEA};
  assign reset = {RSTB, RSTA};

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
      DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
    DATA_WIDTH_B == 36 ? data_out[1][17:0] : data_out[0][17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
      DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
    DATA_WIDTH_B == 36 ? data_out[1][35:18] : data_out[1][17:0];

  // first and last byte (or bit) of a word, and the bytes that a write takes
  function automatic int first_unit(input int width, input logic [13:0] where);
    case (width)
      36: return 4 * int'(where[13:5]);
      18: return 2 * int'(where[13:4]);
      9: return int'(where[13:3]);
      default: return int'(where) / width * width;
    endcase
  endfunction

  function automatic int last_unit(input int width, input logic [13:0] where);
    case (width)
      36: return first_unit(width, where) + 3;
      18: return first_unit(width, where) + 1;
      9: return first_unit(width, where);
      default: return first_unit(width, where) + width - 1;
    endcase
  endfunction

  function automatic logic [3:0] byte_enables(input int width, input logic [13:0] where);
    case (width)
      36: return where[3:0];
      18: return {2'b00, where[1:0]};
      9: return 4'b0001;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic logic [35:0] read_word(input int width, input logic [13:0] where);
    logic [35:0] word;
    int          first;
    word = '0;
    first = first_unit(width, where);
    if (width >= 9) for (int k = 0; k < width / 9; k++) word[9 * k +: 9] = bytes[first + k];
    else for (int k = 0; k < width; k++) word[k] = bits[first + k];
    return word;
  endfunction

  // Accesses of both ports to one word on one edge are counted. The read
  // returns the old word, because writes land after every read of the edge.
  realtime access_time [2] = '{-1.0, -1.0};
  int      access_first [2];
  int      access_last [2];
  bit      access_write [2];

  for (genvar port = 0; port < 2; port++) begin : g_port
    localparam int    Width = port ? DATA_WIDTH_B : DATA_WIDTH_A;
    localparam string WriteMode = port ? WRITEMODE_B : WRITEMODE_A;
    localparam bit    OutputRegister = (port ? REGMODE_B : REGMODE_A) == "OUTREG";
    localparam bit    InvertClock = (port ? CLKBMUX : CLKAMUX) == "INV";

    logic        clock;
    logic        enable;
    logic        reset_async;
    logic        reset_sync;
    logic [35:0] latch = '0;
    logic [35:0] register = '0;
    logic [35:0] write_data;

    assign clock = clock_pin[port] ^ InvertClock;
    assign enable = clock_enable[port] && select[port] == chip_select(port ? CSDECODE_B : CSDECODE_A);
    assign reset_async = RESETMODE == "ASYNC" && reset[port];
    assign reset_sync = RESETMODE != "ASYNC" && reset[port];
    assign write_data = Width == 36 ? {data_in[1], data_in[0]} : {18'b0, data_in[port]};
    assign data_out[port] = OutputRegister ? register : latch;

    always @(posedge clock or posedge reset_async) begin
      if (reset_async || reset_sync) begin
        latch <= '0;
        register <= '0;
      end else begin
        if (OutputRegister && output_enable[port]) register <= latch;
        if (enable) begin
          logic [35:0] old_word;
          logic [35:0] new_word;
          logic [3:0]  enables;
          int          first;
          int          other;

          old_word = read_word(Width, address[port]);
          enables = write_enable[port] ? byte_enables(Width, address[port]) : 4'b0000;
          first = first_unit(Width, address[port]);
          new_word = old_word;
          if (Width >= 9) begin
            for (int k = 0; k < Width / 9; k++) begin
              if (enables[k]) begin
                bytes[first + k] <= write_data[9 * k +: 9];
                new_word[9 * k +: 9] = write_data[9 * k +: 9];
              end
            end
          end else if (write_enable[port]) begin
            for (int k = 0; k < Width; k++) bits[first + k] <= write_data[k];
            new_word = write_data;
          end

          if (!write_enable[port] || WriteMode == "READBEFOREWRITE") latch <= old_word;
          else if (WriteMode == "WRITETHROUGH") latch <= new_word;

          other = 1 - port;
          access_time[port] = $realtime;
          access_first[port] = first;
          access_last[port] = last_unit(Width, address[port]);
          access_write[port] = enables != 4'b0000;
          if (access_time[other] == $realtime && access_first[other] <= access_last[port]
              && access_first[port] <= access_last[other] && (access_write[port] || access_write[other]))
            ecp5_model_counts::ebr_collisions++;
        end
      end
    end
  end

endmodule
