// ===========================================================================
// vrob_reset_control.sv  Reset synchronisers and tracking reset pipeline
// ===========================================================================
module vrob_reset_control (
  input  logic vclk,
  input  logic cfg_clk,
  input  logic vrst_n,
  input  logic cfg_rst_n,

  output logic vclk_reset,
  output logic track_reset_early,
  output logic track_reset,
  output logic track_reset_seen,
  output logic cfg_reset
);

  logic track_reset_early_q;
  logic track_reset_q;
  logic track_reset_late_q;

  // Synchronisers
  vrob_reset_sync u_vclk_sync (
    .clk           (vclk),
    .reset_n_async (vrst_n),
    .reset         (vclk_reset)
  );

  vrob_reset_sync u_cfg_sync (
    .clk           (cfg_clk),
    .reset_n_async (cfg_rst_n),
    .reset         (cfg_reset)
  );

  // Tracking reset, two stages like the spine and lane input registers
  always_ff @(posedge vclk) begin
    track_reset_early_q <= vclk_reset;
    track_reset_q       <= track_reset_early_q;
    track_reset_late_q  <= track_reset_q;
  end

  assign track_reset_early = track_reset_early_q;
  assign track_reset       = track_reset_q;

  // The configuration domain samples every second vclk edge, so its view of
  // the tracking reset is stretched by one cycle to contain a cfg_clk edge.
  // It also starts with the early stage, because the event counts that the
  // configuration side compares are cleared from that stage.
  assign track_reset_seen = track_reset_early_q | track_reset_q | track_reset_late_q;

endmodule
