// ===========================================================================
// vrob_reset_sync.sv  Two-flop reset synchroniser
// ===========================================================================
module vrob_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic [1:0] stage_q;

  // Asserted at once, released on the second clock edge
  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      stage_q <= 2'b11;
    end else begin
      stage_q <= {stage_q[0], 1'b0};
    end
  end

  assign reset = stage_q[1];

endmodule
