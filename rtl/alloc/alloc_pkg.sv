// Leads of the per-unit plan stages
package alloc_pkg;
  import das_pkg::*;

  // Each unit takes the new plan when it starts work on link frame F, and its stage switches
  // halfway between the unit's last take under the old plan and its first under the new one,
  // 16 cycles from each. The transform unit takes the plan at the first beat of each even
  // block, cycle 32(F - L_LINK) + T_C for frame F, with T_C = T_C_MAX at its input. The
  // reassembly unit takes its slot map in cycle 10 of link frame F - 2 for its output frames
  // and its sub-band table a cycle later.
  localparam int XFORM_SWITCH_FRAMES = L_LINK;
  localparam int XFORM_SWITCH_CYCLE = T_C_MAX - CYCLES_PER_BLOCK - 1;
  localparam int REASM_SWITCH_FRAMES = 3;
  localparam int REASM_SWITCH_CYCLE = 10 - CYCLES_PER_BLOCK + CYCLES_PER_FRAME - 1;

  // Transform values of block m arrive from 16m + T_V_EARLIEST to 16m + T_V - 1. The reassembly
  // unit places the values of blocks from 2(F - L_LINK) on by the pending plan from frame
  // F - L_LINK until its own take in cycle 10 of frame F - 2 has passed, and before the first
  // value of block 2(F - L_LINK) + 8, whose tag would read as an earlier block, at
  // 32(F - L_LINK + 4) + T_V_EARLIEST, which is 32(F - 2) + 31.
  localparam int REASM_EARLY_FRAMES = L_LINK;
  localparam int REASM_EARLY_END_FRAMES = 2;
  localparam int REASM_EARLY_END_CYCLE = 24;

endpackage
