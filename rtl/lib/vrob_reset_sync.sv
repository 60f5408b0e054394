// ===========================================================================
// vrob_reset_sync.sv  Two-flop reset synchroniser
// ===========================================================================
// Only the first stage sees the asynchronous reset input. The second stage
// samples it like any other register, so the assertion reaches the domain at
// one clock edge, decided by one flop, and every register behind the output
// takes it at the same edge. Assertion and release each take the output
// through the second stage: it rises at the first clock edge after the input
// falls and falls at the second clock edge at which the input is high.
module vrob_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic stage0_q;
  logic stage1_q;

  // First stage: set at once, cleared by the first clock edge of a release
  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      stage0_q <= 1'b1;
    end else begin
      stage0_q <= 1'b0;
    end
  end

  // Second stage: the one flop that decides the edge of the assertion
  always_ff @(posedge clk) begin
    stage1_q <= stage0_q;
  end

  assign reset = stage1_q;

endmodule
