// Schedule constants of the transform unit, read by the loader check
module xfs_loader_constants import xfs_pkg::*; (
  output logic [7:0] first_pick,
  output logic [7:0] issue_offset,
  output logic [7:0] engine_offset
);

  assign first_pick = 8'(FIRST_PICK);
  assign issue_offset = 8'(ISSUE_OFFSET);
  assign engine_offset = 8'(ENGINE_OFFSET);

endmodule
