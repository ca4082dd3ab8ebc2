// The plan compiler beside the sort it replaces, for compile_tb.cpp
module xfs_compile_top import das_pkg::*, xfs_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic band,
  input  plan_t plan,
  input  plan_t pending,
  input  logic [1:0] taken,
  input  logic taken_valid,
  input  logic reference_start,
  output logic list_write,
  output logic [4:0] list_address,
  output entry_t list_entry,
  output logic count_write,
  output logic [1:0] count_version,
  output logic [3:0] count_value,
  output logic [3:0] count_engine,
  output logic reference_write,
  output logic [2:0] reference_address,
  output entry_t reference_entry,
  output logic reference_count_write,
  output logic [3:0] reference_count,
  output logic [3:0] reference_engine
);

  subband_cfg_t cfg [N_SUBBANDS];

  always_comb
    for (int s = 0; s < N_SUBBANDS; s++)
      cfg[s] = pending.subband[{band, 3'(s)}];

  xfs_compiler compiler (
    .clk, .rst, .band, .in_use(plan.version), .pending, .taken, .taken_valid,
    .list_write, .list_address, .list_entry, .count_write, .count_version, .count_value, .count_engine
  );

  xfs_sort_reference reference (
    .clk, .rst, .start(reference_start), .cfg,
    .list_write(reference_write), .list_address(reference_address), .list_entry(reference_entry),
    .count_write(reference_count_write), .count_value(reference_count),
    .count_engine(reference_engine)
  );

endmodule
