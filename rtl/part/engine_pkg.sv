// Codes used by every DFT engine unit.
package engine_pkg;

  // LANE OPERATIONS
  localparam logic [1:0] OP_MUL = 2'd0;          // chirp multiply, fixed shift of 18
  localparam logic [1:0] OP_FWD = 2'd1;          // decimation-in-frequency butterfly
  localparam logic [1:0] OP_FILT = 2'd2;         // sum or difference times a filter entry
  localparam logic [1:0] OP_INV = 2'd3;          // decimation-in-time butterfly, conjugate twiddle

  // WRITE ASSEMBLY
  localparam logic [1:0] ASM_PAIR = 2'd0;        // first outputs of two steps
  localparam logic [1:0] ASM_SWAP = 2'd1;        // two steps into two words, 2x2 transpose
  localparam logic [1:0] ASM_FWD = 2'd2;         // one step, {a0, a1, b0, b1}
  localparam logic [1:0] ASM_INV = 2'd3;         // one step, {a0, b0, a1, b1}

endpackage
