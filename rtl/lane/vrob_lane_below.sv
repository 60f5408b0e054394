// ===========================================================================
// vrob_lane_below.sv  Count of lane elements below a position
// ===========================================================================
module vrob_lane_below (
  input  logic [9:0] position,
  input  logic [2:0] lane_index,
  output logic [6:0] count
);

  // Lane-local index j holds element 8j + L, so the count is
  // ceil((position - L) / 8). With position = 8a + b that is a, plus one
  // when b > L. Callers limit the position to 512.
  assign count = position[9:3] + {6'd0, position[2:0] > lane_index};

endmodule
