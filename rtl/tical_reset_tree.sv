// One level of registered reset copies.
module tical_reset_tree #(
  parameter int COPIES = 2
) (
  input  logic              clk,
  input  logic              rst_in,
  output logic [COPIES-1:0] rst_out
);

  (* keep *) logic [COPIES-1:0] rst_copy;

  always_ff @(posedge clk) begin
    rst_copy <= {COPIES{rst_in}};
  end

  assign rst_out = rst_copy;

endmodule
