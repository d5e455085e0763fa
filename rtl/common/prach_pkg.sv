// Shared sizes, codes and schedule figures of the PRACH front end.
package prach_pkg;

  // SIZING
  localparam int LANES = 1;                      // butterfly lanes, 1 or 2; 1 comes nearest the planned cells
  localparam int CYC_PER_PAIR = 2 / LANES;       // cycles per table pair and per butterfly pair slot
  localparam int DRAIN = 16;                     // cycles added to every engine phase

  // SAMPLE WORD
  localparam int SMP_W = 36;
  localparam int SMP_I_LSB = 0;
  localparam int SMP_Q_LSB = 16;
  localparam int SMP_TAG_LSB = 32;
  localparam int SMP_SOS_BIT = 34;
  localparam int SMP_PAR_BIT = 35;

  // TABLE WORD
  localparam int TBL_W = 39;                     // I[18:0], Q[37:19], even parity [38]
  localparam int TBL_ADDR_W = 11;
  localparam int TBL_BASE_CHIRP839 = 0;          // macro word addresses, same base in both macros
  localparam int TBL_BASE_CHIRP139 = 420;
  localparam int TBL_BASE_FILT2048 = 490;
  localparam int TBL_BASE_FILT512 = 1514;
  localparam int BC_LATENCY = 5;                 // table address register to partition input register

  // BROADCAST COMMANDS
  localparam logic [2:0] BC_NOP = 3'd0;
  localparam logic [2:0] BC_OCC_START = 3'd1;    // arg[0] apply pending settings, arg[1] long prefix (+32)
  localparam logic [2:0] BC_DFT_START = 3'd2;    // arg[1:0] antenna, arg[2] long size (839/2048)
  localparam logic [2:0] BC_FLUSH = 3'd3;        // drop every queued and waiting repetition

  // FORMAT CODES
  localparam logic [3:0] FMT_0 = 4'd0;
  localparam logic [3:0] FMT_1 = 4'd1;
  localparam logic [3:0] FMT_2 = 4'd2;
  localparam logic [3:0] FMT_3 = 4'd3;
  localparam logic [3:0] FMT_A1 = 4'd8;
  localparam logic [3:0] FMT_A2 = 4'd9;
  localparam logic [3:0] FMT_A3 = 4'd10;
  localparam logic [3:0] FMT_B1 = 4'd11;
  localparam logic [3:0] FMT_B4 = 4'd12;
  localparam logic [3:0] FMT_C0 = 4'd13;
  localparam logic [3:0] FMT_C2 = 4'd14;

  // CONFIGURATION BUS ADDRESSES
  localparam logic [7:0] CFG_NCO_BASE = 8'h00;   // 0x00 to 0x1F: {part[2:0], antenna[1:0]}
  localparam logic [7:0] CFG_FORMAT = 8'h20;
  localparam logic [7:0] CFG_CP_LEN = 8'h21;
  localparam logic [7:0] CFG_OCC = 8'h22;
  localparam logic [7:0] CFG_CTRL = 8'h23;
  localparam logic [7:0] CFG_STS_CLR_BASE = 8'h40;  // 0x40 to 0x47: partition number in [2:0]
  localparam logic [7:0] CFG_COMMIT = 8'h80;

  // STATUS FLAGS
  localparam int STS_PARITY = 0;
  localparam int STS_SEQUENCE = 1;
  localparam int STS_DROP = 2;
  localparam int STS_OVERRUN = 3;

  // RESULT BLOCK
  localparam logic [3:0] RES_MARK = 4'hA;
  localparam int RES_CREDITS = 4;

endpackage
