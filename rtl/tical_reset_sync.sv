// Reset synchronizer from an asynchronous active-low port.
module tical_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic sync_stage1;
  logic sync_stage2;

  // The port goes straight into the first stage and the output inverter
  // follows the second, so that both stages form a plain synchronizer chain.
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n;
    sync_stage2 <= sync_stage1;
  end

  assign rst = ~sync_stage2;

endmodule
