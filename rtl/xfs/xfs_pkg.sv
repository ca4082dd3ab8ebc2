// Value formats inside the sub-band transform unit
package xfs_pkg;

  import das_pkg::*;

  // folded values, a sum or difference of two channel values
  localparam int FOLD_BITS = VALUE_BITS + 1;
  // U and V of a finished set
  localparam int SET_BITS = VALUE_BITS + 6;

  typedef struct packed {
    logic signed [FOLD_BITS-1:0] re;
    logic signed [FOLD_BITS-1:0] im;
  } cplx17_t;

  typedef struct packed {
    logic signed [SET_BITS-1:0] re;
    logic signed [SET_BITS-1:0] im;
  } cplx22_t;

  // folded inputs of one sub-band: S[f] and D[f], with D[4..7] crossed for k = 16
  typedef struct packed {
    cplx17_t [7:0] s;
    cplx17_t [7:0] d;
  } fold_t;

  // one finished sub-band; v[0] is zero
  typedef struct packed {
    logic         valid;
    logic [4:0]   k;
    logic [3:0]   context_id;
    logic [3:0]   block;
    cplx22_t [8:0] u;
    cplx22_t [7:0] v;
  } set_t;

  // an entry of the sub-band list with the loader's figures
  typedef struct packed {
    logic [2:0] subband;
    logic [4:0] width;
    logic [4:0] first;
    logic [1:0] steps;        // loader steps less one
    logic [2:0] half;         // highest fold index, (k - 1) / 2
    logic [4:0] top;          // c0 + k, for the second value of a fold
    logic [4:0] middle;       // c0 + k/2
  } entry_t;

  // conditioned values of block m can be read from S + T_READY
  localparam int T_READY = 31;
  localparam int READ_LATENCY = 2;

  // The loader picks the first step of a block at S + FIRST_PICK and folds a step
  // READ_LATENCY + 2 cycles after its pick. The widest sub-band of a block takes at most four
  // steps, and it shares the loader with the last sub-bands of the block before, so it needs
  // two cycles more than its own steps before the engine starts it at S + T_READY +
  // ENGINE_OFFSET + 1. A check of the loader over every pair of plans misses with one cycle
  // less. The sequencer issues sub-band i at S + ISSUE_OFFSET plus the beats of the sub-bands
  // before it, three cycles ahead of its first beat.
  localparam int FIRST_PICK = T_READY - 1;
  localparam int ENGINE_OFFSET = 6 + READ_LATENCY;
  localparam int ISSUE_OFFSET = T_READY + ENGINE_OFFSET - 2;

endpackage
