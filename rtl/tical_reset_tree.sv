// One level of registered reset copies.
module tical_reset_tree #(
  parameter int COPIES = 2
) (
  input  logic              clk,
  input  logic              rst_in,
  output logic [COPIES-1:0] rst_out
);

  // Yosys merges equal flops unless the flop cell itself carries keep, and
  // only an attribute on the always_ff reaches the cell.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic rst_copy;

    (* keep *) always_ff @(posedge clk) begin
      rst_copy <= rst_in;
    end

    assign rst_out[copy] = rst_copy;
  end

endmodule
