// Reset synchronizer

module tnr_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic sync_stage1_q;
  logic sync_stage2_q;

  // Synchronize both edges of the pin. ASAP7 scan flops have no asynchronous
  // reset, so assertion also waits for two clock edges.
  always_ff @(posedge clk) begin
    sync_stage1_q <= rst_n_async;
    sync_stage2_q <= sync_stage1_q;
  end

  assign rst_n_sync = sync_stage2_q;

endmodule
